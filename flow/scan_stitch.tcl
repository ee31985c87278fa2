source $::env(FLOW_HOME)/common.tcl
read_stage gplace

set block [ord::get_db_block]
set chain_count $::env(FLOW_SCAN_CHAINS)
set max_length $::env(FLOW_SCAN_MAX_LENGTH)

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# FLOPS BY LOCATION AND CLOCK GATE
# A flop's clock group is the clock gate that drives its clock pin, or the clock port for a free-running flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set group [expr {$clock_driver eq "NULL" ? "clk" : [[$clock_driver getInst] getName]}]
    lappend flops [list [center_x $inst] [center_y $inst] [$inst getName] $inst $group]
  }
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $max_length} {
  error "$flop_count scan flops do not fit $chain_count chains of $max_length"
}

# The die is cut into as many vertical stripes of equal flop count as there are chains. Within its stripe a chain
# takes the flops of one clock group after another, so that neighbours in the chain share a gate branch and mostly
# a leaf buffer of the tree. The groups are ranked by mean height. The chain climbs through every other group and
# comes back down through the rest, so both of its ends lie near the south edge.
proc group_order {stripe} {
  set members {}
  foreach flop $stripe {
    dict lappend members [lindex $flop 4] $flop
  }
  set groups {}
  dict for {group group_flops} $members {
    set height [expr {[tcl::mathop::+ {*}[lmap flop $group_flops {lindex $flop 1}]] / double([llength $group_flops])}]
    lappend groups [list $group $height]
  }
  set climb {}
  set descent {}
  foreach {up down} [lsort -real -index 1 $groups] {
    lappend climb {*}[lsort -integer -index 1 [lsort -integer -index 0 [dict get $members [lindex $up 0]]]]
    if {$down ne ""} {
      set descent [concat [lsort -integer -decreasing -index 1 [lsort -integer -index 0 [dict get $members [lindex $down 0]]]] $descent]
    }
  }
  return [concat $climb $descent]
}

set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
set stripes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend stripes [group_order [lrange $flops $first $last]]
}

# Chains are given to port pairs in the west-to-east order of the pairs on the south edge
set pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend pairs [list $chain [expr {([port_x scan_in\[$chain\]] + [port_x scan_out\[$chain\]]) / 2}]]
}
set pairs [lsort -integer -index 1 $pairs]

# STITCHING
# SDFHx* has only QN, so each flop's SI takes the inverted state of the flop before it
set delay_master [[ord::get_db] findMaster $::env(FLOW_SCAN_IN_DELAY_CELL)]
set delay_count $::env(FLOW_SCAN_IN_DELAY_COUNT)
set tie_nets {}
foreach stripe $stripes pair $pairs {
  set chain [lindex $pair 0]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $previous
  }

  # A chain's first flop took its scan_in pin straight, which held by 3 ps in flat timing at FF, and by -5.7 ps with
  # two BUFx2 there, where the flop's clock came late. Two hold buffers (HB4, about 34 ps each at FF) beside the flop
  # give the margin that a top level needs.
  set first [lindex $stripe 0 3]
  lassign [$first getLocation] first_x first_y
  for {set stage 0} {$stage < $delay_count} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master scan_in_delay_${chain}_$stage]
    set delayed [odb::dbNet_create $block scan_in_delayed_${chain}_$stage]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $first_x $first_y
    $buffer setPlacementStatus PLACED
    set previous $delayed
  }
  foreach flop $stripe {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_QN]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out comes from the RTL tied low, through a buffer or straight from the tie cell
  set tied [$scan_out getNet]
  set driver ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match TIELO* [[$driver_inst getMaster] getName]]} {
    $scan_out disconnect
    $scan_out connect $previous
    lappend tie_nets $tied
  } elseif {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set buffer_input [$driver_inst findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    error "scan_out\[$chain\] is driven by [[$driver_inst getMaster] getName], not by a tie"
  }
  set groups [llength [lsort -unique [lmap flop $stripe {lindex $flop 4}]]]
  puts "scan chain $chain: [llength $stripe] flops in $groups clock groups"
}

# TIE CLEANUP
foreach net [lsort -unique $tie_nets] {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

write_stage stitch
