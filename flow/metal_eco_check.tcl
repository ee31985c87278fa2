source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/final/$top.odb
set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words]} {
        dict set names [lindex $words 0] 1
      }
    }
    close $channel
  }
  return $names
}
set patched [read_names $eco_dir/patched_nets.txt]
set free [dict merge $patched [read_names $eco_dir/freed_nets.txt]]

# SPACING TO HELD NETS
# The router missed a corner spacing on M3 between a new wire and a held net, which sign-off found, and its checker
# missed it too in the routing run. This run's checker sees every net as regular, and runs over the guides
# of the nets that were routed and 2 um around them. A marker on such a net frees the other net for the next
# attempt. Markers between other objects are the checker's own at the window's edge and stood before the patch.
set margin [$block micronsToDbu 2]
set window {}
dict for {name value} $free {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$window eq {}} {
      set window $edges
    }
    lassign $window x1 y1 x2 y2
    set window [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
      [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
  }
}
if {$window eq {}} {
  error "metal_eco: no routed net has a guide, so the spacing check has no window"
}
lassign $window x1 y1 x2 y2
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
  [expr {$y2 + $margin}]] -output_file $eco_dir/spacing.rpt
set channel [open $eco_dir/spacing.rpt]
set text [read $channel]
close $channel

set others 0
set neighbours {}
foreach {-> type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
  set routed {}
  set untouched {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source]} {
      continue
    }
    set name [string range $source 4 end]
    if {[dict exists $free $name]} {
      lappend routed $name
    } else {
      lappend untouched $name
    }
  }
  if {![llength $routed]} {
    incr others
  } elseif {![llength $untouched]} {
    error "metal_eco: $type on $routed with no other net to free, see $eco_dir/spacing.rpt"
  } else {
    foreach name $untouched {
      if {[$block findNet $name] eq "NULL"} {
        error "metal_eco: the checker names a net $name that the database does not hold"
      }
      dict set neighbours $name "$type with $routed"
    }
  }
}
if {[dict size $neighbours]} {
  set channel [open $eco_dir/freed_nets.txt a]
  dict for {name marker} $neighbours {
    puts $channel "$name spacing"
    puts "metal_eco: $marker frees $name"
  }
  close $channel
  error "metal_eco: [dict size $neighbours] nets next to markers on routed nets are routed again by the next attempt"
}
puts "metal_eco: no marker on the routed nets, $others markers between other objects in the window"

# TIMING
set corners {SS FF}
read_corner_libraries $corners
set parasitics [load_timing $corners $::env(FLOW_SDC) $eco_dir/$top.spef]
utl::teeFileBegin $eco_dir/timing.rpt
puts "$top metal ECO [file tail $::env(ECO_PATCH)], mode func, parasitics $parasitics"
puts [format "%-6s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
  set figures {}
  foreach side {-max -min} {
    lappend figures [sta::worst_slack $side -scene $corner] [sta::total_negative_slack $side -scene $corner]
  }
  puts [format "%-6s %12.1f %12.1f %12.1f %12.1f" $corner {*}$figures]
}
puts "(ps)"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach name [lsort [dict keys $patched]] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  puts "\n== paths through $name"
  report_checks -through $net -scenes SS -path_delay max -format end
  report_checks -through $net -scenes FF -path_delay min -format end
}
utl::teeFileEnd
