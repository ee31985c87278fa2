source $::env(FLOW_HOME)/common.tcl

# LIBRARIES AT BOTH CORNERS
source $::env(FLOW_HOME)/both_corners.tcl

read_stage place
read_flow_constraints
source $::env(FLOW_HOME)/scan_enable_view.tcl
set_flow_parasitics
set_flow_dont_use
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

set block [ord::get_db_block]

proc report_timing_summary {title} {
  puts "\n== $title"
  foreach corner {ss ff} {
    puts [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc report_vt_share {} {
  set cells 0
  set vt_cells {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_cells $vt
    }
  }
  set slvt_pct [expr {100.0 * [dict get $vt_cells SL] / $cells}]
  puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap vt {L R SL} {expr {100.0 * [dict get $vt_cells $vt] / $cells}}]]
  return $slvt_pct
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "disconnected [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins"

# CLOCK TREE
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(FLOW_CTS_BUFFER) -buf_list $::env(FLOW_CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin (25 fF) gets a tree buffer of its own beside the macro. The buffer is fed from the ungated tree net
# whose arrival, plus the buffer and the wire to it, comes nearest to the registers' mean arrival at SS.
proc ungated_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  return [lrange $nets 1 end]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk ss]
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach net [ungated_tree_nets [$block findNet [lindex $sram_clock_pins 1]]] {
  set driver [$net getFirstOutput]
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lappend candidates $net [[$driver getInst] getLocation] $arrival
}

set buffer_master [[ord::get_db] findMaster $::env(FLOW_CTS_BUFFER)]
set buffer_delay 25.0      ;# ps, BUFx12f into one SRAM pin at SS
set wire_delay 0.15       ;# ps per um of M5 from the feeding net
set index 0
foreach {iterm root} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach {net location arrival} $candidates {
    lassign $location x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set predicted [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    set cost [expr {abs($predicted - $target) + $wire_delay * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  set macro [[$iterm getInst] getBBox]
  set side [expr {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) ? -1 : 1}]
  set buffer_x [expr {double($pin_x) / $dbu + 2.0 * $side}]
  set buffer_y [expr {double($pin_y) / $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s: buffer clkbuf_sram_%d fed from %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $index [$best getName] $best_distance]
  incr index
}

# LATENCY BALANCING
# The tree builder balances each gate branch against the rest only by its mean arrival, and in steps of a whole tree
# buffer, so some branches reach their registers well ahead of the others. Working down from the root, a branch with
# a sink at SS more than the window ahead of the latest sink gets tree buffers in front of its input, enough to lift
# that sink into the window without pushing any of its sinks past the latest. A branch too wide for that is handled
# through its own branches. Passes repeat on the retimed tree until none inserts a buffer.
proc clock_output_net {inst} {
  if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
    return ""
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
    return ""
  }
  return [$output getNet]
}

# Records the earliest and latest sink arrival below each tree input pin and returns those of the net
proc arrival_range {net} {
  set range {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output_net [clock_output_net [$iterm getInst]]
    if {$output_net ne ""} {
      set below [arrival_range $output_net]
      if {$below eq ""} continue
      dict set ::branch_range $iterm $below
    } elseif {[dict exists $::sink_arrival $iterm]} {
      set arrival [dict get $::sink_arrival $iterm]
      set below [list $arrival $arrival]
    } else {
      continue
    }
    if {$range eq ""} {
      set range $below
    } else {
      set range [list [expr {min([lindex $range 0], [lindex $below 0])}] [expr {max([lindex $range 1], [lindex $below 1])}]]
    }
  }
  return $range
}

proc delay_branches {net latest window step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(FLOW_CTS_BUFFER)]
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $::branch_range $iterm]} continue
    lassign [dict get $::branch_range $iterm] early late
    set shortfall [expr {$latest - $window - $early}]
    if {$shortfall <= 0} continue
    set count [expr {int(ceil($shortfall / $step))}]
    if {$late + $count * $step > $latest} {
      set branches 0
      foreach load [[clock_output_net [$iterm getInst]] getITerms] {
        if {[dict exists $::branch_range $load]} {
          incr branches
        }
      }
      if {$branches} {
        incr inserted [delay_branches [clock_output_net [$iterm getInst]] $latest $window $step]
        continue
      }
      set count [expr {int(($latest - $late) / $step)}]
    }
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master clkbuf_balance_$::balance_index]
      set balance_net [odb::dbNet_create $block clknet_balance_$::balance_index]
      $balance_net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $balance_net
      [$buffer findITerm Y] connect $balance_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr ::balance_index
      incr inserted
    }
  }
  return $inserted
}

set sink_pins [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]]
set clock_net [[$block findBTerm clk] getNet]
set balance_window 40.0    ;# ps at SS
set balance_step 18.0      ;# ps, one tree buffer into one tree buffer at SS, late derate included
set balance_index 0
for {set pass 0} {$pass < 12} {incr pass} {
  estimate_parasitics -placement
  set sink_arrival {}
  foreach pin $sink_pins {
    dict set sink_arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set branch_range {}
  lassign [arrival_range $clock_net] earliest latest
  set inserted [delay_branches $clock_net $latest $balance_window $balance_step]
  puts [format "balancing pass %d: sinks at SS from %.1f to %.1f ps, %d buffers inserted" $pass $earliest $latest $inserted]
  if {!$inserted} break
}

# CLOCK BUFFER SPREAD
# Each SRAM buffer starts beside its pin and each balance buffer on the cell it feeds, so the survivor banks' buffers
# piled up at the end of one short row by the core's north edge, the worst static drop of release 1.1. Every such
# buffer is moved along its column, away from the nearer core edge, until no other one lies within the spacing. The
# SRAM buffers go first, so that they stay nearest their pins.
set core [$block getCoreArea]
set spread_x [expr {round(4.0 * $dbu)}]
set spread_y [expr {round(2.16 * $dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set kept {}
set moved 0
set spread_names {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(sram|balance)_} [$inst getName]]} {
    lappend spread_names [$inst getName]
  }
}
foreach name [concat [lsort -dictionary [lsearch -all -inline $spread_names clkbuf_sram_*]] \
    [lsort -dictionary [lsearch -all -inline $spread_names clkbuf_balance_*]]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set step [expr {$y > $core_middle ? -$spread_y : $spread_y}]
  set y [expr {max([$core yMin] + $spread_y, min($y, [$core yMax] - 2 * $spread_y))}]
  for {set attempt 0} {$attempt < 40} {incr attempt} {
    set clash 0
    foreach place $kept {
      lassign $place other_x other_y
      if {abs($other_x - $x) < $spread_x && abs($other_y - $y) < $spread_y} {
        set clash 1
        break
      }
    }
    if {!$clash} break
    set y [expr {$y + $step}]
  }
  if {[list $x $y] ne [$inst getLocation]} {
    $inst setLocation $x $y
    incr moved
  }
  lappend kept [list $x $y]
}
puts "clock buffer spread: [llength $kept] SRAM and balance buffers, $moved moved"

# TREE REPORT
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_HOME)/scan_enable_view.tcl
set report $build_dir/cts/timing.rpt
file mkdir $build_dir/cts
utl::teeFileBegin $report
report_cts
foreach corner {ss ff} {
  puts [format "%s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_latency
foreach corner {ss ff} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
set srams [get_cells -filter "ref_name =~ fake*" *]
foreach pin [get_pins -of_objects $srams -filter "name =~ *clk"] {
  puts [format "%s clock arrival %.1f to %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
report_timing_summary "clock tree built, before repair"
utl::teeFileEnd

# TIMING REPAIR
# Repair runs without SLVT first, and takes SLVT only for the setup paths that are still failing
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -verbose
if {[sta::worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  set_flow_dont_use
  repair_timing -setup -verbose
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS) -verbose
}

# LEGALIZATION
# optimize_mirroring is left out. It visits nets in the order of a table keyed by memory address, so cells whose flips
# tie were mirrored in one run and not in another from the same database (runs/repeatability.rst).
detailed_placement
check_placement -verbose
estimate_parasitics -placement

utl::teeFileAppendBegin $report
report_timing_summary "repaired and legalized"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1
set slvt_pct [report_vt_share]
utl::teeFileEnd
if {$slvt_pct > $::env(FLOW_SLVT_MAX_PCT)} {
  error "SLVT share [format %.1f $slvt_pct]% is above $::env(FLOW_SLVT_MAX_PCT)%"
}

global_connect
write_stage cts
