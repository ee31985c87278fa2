source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
source $::env(FLOW_HOME)/hold_wires.tcl
set eco_dir $::env(ECO_DIR)
set final_dir $eco_dir/final
set force [expr {$::env(ECO_FORCE) eq "1"}]

proc eco_error {message} {
  error "metal_eco: $message"
}

# Every cell with its master, place, orientation and status, fill and taps included
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc base_changes {before after} {
  set changes {}
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $after $name] ne $record} {
      lappend changes "$name $record -> [dict get $after $name]"
    }
  }
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name added"
    }
  }
  return $changes
}

proc find_inst {name line} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "line $line: no cell $name"
  }
  return $inst
}

proc find_net {name line} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_error "line $line: no net $name (a new one needs a net line first)"
  }
  return $net
}

proc find_signal_pin {inst pin line} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "line $line: [$inst getName] has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    eco_error "line $line: [$iterm getName] is a supply pin"
  }
  return $iterm
}

# PATCH
# One edit a line: net NAME, connect CELL PIN NET, disconnect CELL PIN, and the base-layer edits resize CELL MASTER
# and move CELL X Y (um), which change no metal alone and need ECO_FORCE=1
set edits {}
set argument_counts [dict create net 1 connect 3 disconnect 2 resize 2 move 3]
set channel [open $::env(ECO_PATCH)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set command [lindex $words 0]
  if {![dict exists $argument_counts $command] || [llength $words] != [dict get $argument_counts $command] + 1} {
    close $channel
    eco_error "line $number of $::env(ECO_PATCH) is not an edit: $line"
  }
  if {$command in {resize move} && !$force} {
    close $channel
    eco_error "line $number is a base-layer edit ($line), refused without ECO_FORCE=1"
  }
  lappend edits [list $number {*}$words]
}
close $channel
if {![llength $edits]} {
  eco_error "$::env(ECO_PATCH) holds no edit"
}

# START DATABASE
read_db $::env(ECO_START)
set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) \
  -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
file mkdir $final_dir
write_def $eco_dir/start.def

# SPARE MANIFEST
# Each line gives a spare's name, master, x and y in um and orientation, which must match the database
set spares {}
set channel [open $::env(ECO_SPARES)]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  lassign $words name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient
      || [$inst getLocation] ne [list [$block micronsToDbu $x] [$block micronsToDbu $y]]} {
    close $channel
    eco_error "the spare $name of $::env(ECO_SPARES) is not in the database as listed"
  }
  dict set spares $name 1
}
close $channel
puts "metal_eco: [dict size $spares] spares listed and found"

# EDITS
set before [base_layers]
global_route -start_incremental

set touched {}
set used_spares {}
set lifted {}
foreach edit $edits {
  set arguments [lassign $edit line command]
  switch $command {
    net {
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL"} {
        eco_error "line $line: the net $name exists already"
      }
      [odb::dbNet_create $block $name] setSigType SIGNAL
      dict set touched $name 1
    }
    connect - disconnect {
      lassign $arguments cell pin net_name
      set inst [find_inst $cell $line]
      set iterm [find_signal_pin $inst $pin $line]
      if {$command eq "connect"} {
        set net [find_net $net_name $line]
      }
      # dont_touch on a spare or its tie net blocks every connection, so it is lifted for the edit only
      set old [$iterm getNet]
      foreach object [list $inst $old [expr {$command eq "connect" ? $net : "NULL"}]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend lifted $object
        }
      }
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      if {$command eq "connect"} {
        $iterm connect $net
        dict set touched $net_name 1
      }
      if {[dict exists $spares $cell]} {
        dict set used_spares $cell 1
      }
    }
    resize - move {
      set inst [find_inst [lindex $arguments 0] $line]
      if {$command eq "resize"} {
        set master [[ord::get_db] findMaster [lindex $arguments 1]]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
          eco_error "line $line: [$inst getName] can't take the master [lindex $arguments 1]"
        }
      } else {
        lassign $arguments cell x y
        $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
}
foreach object [lsort -unique $lifted] {
  $object setDoNotTouch 1
}

# NET CHECKS
# A touched net needs one driver if anything reads it, and a net left with no pin at all is removed
set removed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    eco_error "the net $name has $drivers drivers after the patch"
  }
  if {$loads && !$drivers} {
    eco_error "the net $name has no driver after the patch"
  }
  if {!$loads && !$drivers} {
    lappend removed $name
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "metal_eco: [llength $edits] edits, [dict size $touched] nets touched, spares used: [lsort [dict keys $used_spares]]"
if {[llength $removed]} {
  puts "metal_eco: nets left without pins and removed: $removed"
}

# A Verilog module holds one name for a net and a cell, and Yosys stops on a netlist that uses one for both
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    eco_error "the net [$net getName] has the name of a cell, so the netlist can't be read"
  }
}

# BASE LAYERS
set changes [base_changes $before [base_layers]]
if {[llength $changes]} {
  if {!$force} {
    eco_error "the patch changed [llength $changes] base-layer cells, first [lindex $changes 0]"
  }
  puts "metal_eco: ECO_FORCE=1 keeps [llength $changes] base-layer changes: [lrange $changes 0 9]"
}

# REROUTE OF TOUCHED NETS
# Only the touched nets are left regular for the router, and every other net is held as special wiring. Without that,
# its first pass took up every net of the block and passed 10 GB on 4 threads. Nets that an earlier attempt of this
# patch freed are left regular too: a net with a pin without access loses its wire, and a neighbour of a spacing
# marker keeps it.
set freed_file $eco_dir/freed_nets.txt
set freed {}
if {[file exists $freed_file]} {
  set channel [open $freed_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [regexp -all -inline {\S+} $line] name reason
    dict set freed $name $reason
  }
  close $channel
}
set destroyed 0
set free $touched
dict for {name reason} $freed {
  dict set free $name 1
}
dict for {name value} $free {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $touched $name] || [dict get $freed $name] eq "pin_access"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set channel [open $eco_dir/patched_nets.txt w]
puts $channel [join [lsort [concat [dict keys $touched] $removed]] \n]
close $channel
puts "metal_eco: wires of $destroyed nets destroyed, [dict size $freed] nets freed by earlier attempts"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
set held [hold_wires $free]

# The router can stop on a pin without an access point (DRT-1231). The pin's net is freed, and the next attempt, in a
# new OpenROAD run, reroutes it too.
set route_log $eco_dir/detailed_route.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter 20 -verbose 1} message]
utl::teeFileEnd
release_wires $held
if {$failed} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [find_inst [string range $pin_name 0 [expr {$split - 1}]] -]
  set net_name [[[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet] getName]
  set channel [open $freed_file a]
  puts $channel "$net_name pin_access"
  close $channel
  eco_error "$pin_name has no access point, net $net_name is routed again by the next attempt"
}
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  write_db $eco_dir/${top}_violations.odb
  eco_error "detailed_route left $violations violations, see $eco_dir/drc.rpt"
}
set changes [base_changes $before [base_layers]]
if {[llength $changes] && !$force} {
  eco_error "routing changed [llength $changes] base-layer cells, first [lindex $changes 0]"
}

# FINAL FILES
write_def $final_dir/$top.def
write_verilog -remove_cells [physical_only_masters] $final_dir/$top.v
write_db $final_dir/$top.odb
