source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl

read_db $::env(ENDPOINT_DB)
read_corner_libraries {SS FF}
set parasitics [load_timing {SS FF} $::env(ENDPOINT_SDC) $::env(ENDPOINT_SPEF) 0]
puts "eco_endpoints: [file tail $::env(ENDPOINT_DB)] with parasitics read from $::env(ENDPOINT_SPEF)"

# NETS OF THE PATCH
# Every net that a connect line names, and the net on each pin that it moves, in the database at hand. The new nets
# exist only after the ECO, and a moved pin's old net only before it.
set block [ord::get_db_block]
set nets {}
set patch [open $::env(ENDPOINT_PATCH)]
foreach line [split [read $patch] "\n"] {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[lindex $fields 0] ne "connect" || [llength $fields] != 4} {
    continue
  }
  lassign $fields - cell pin net
  dict set nets $net 1
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "the patch names $cell, which the database does not hold"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set nets [[$iterm getNet] getName] 1
  }
}
close $patch

# ENDPOINTS BEHIND THEM
# A net without a timed path (a tie net) adds no endpoint
set endpoints {}
set timed 0
foreach name [dict keys $nets] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach scene {SS FF} {
    foreach side {max min} {
      foreach path [find_timing_paths -through $net -scenes $scene -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
        incr timed
      }
    }
  }
}
if {!$timed} {
  error "no timed path runs through the nets of $::env(ENDPOINT_PATCH)"
}

# SLACK OF EACH ENDPOINT
proc worst_slack {pin scene side} {
  set paths [find_timing_paths -to $pin -scenes $scene -path_delay $side]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(ENDPOINT_OUT) w]
puts $out "endpoint\tSS_setup\tFF_setup\tSS_hold\tFF_hold"
foreach name [lsort [dict keys $endpoints]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set row [list $name]
  foreach scene {SS FF} {
    lappend row [worst_slack $pin $scene max]
  }
  foreach scene {SS FF} {
    lappend row [worst_slack $pin $scene min]
  }
  puts $out [join $row "\t"]
}
close $out
puts "eco_endpoints: [dict size $endpoints] endpoints behind [dict size $nets] nets written to $::env(ENDPOINT_OUT)"
