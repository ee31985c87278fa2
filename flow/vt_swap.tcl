source $::env(FLOW_HOME)/common.tcl

# LIBRARIES AT BOTH CORNERS
source $::env(FLOW_HOME)/both_corners.tcl

read_stage eco
set_flow_parasitics
read_spef -corner ss $build_dir/eco/$top.spef
read_spef -corner ff $build_dir/eco/$top.spef
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_HOME)/scan_enable_view.tcl

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build_dir/vt
set report $build_dir/vt/timing.rpt
set setup_target $::env(FLOW_VT_SETUP_TARGET_PS)
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN_PS)

proc report_timing_summary {title} {
  puts "\n== $title"
  foreach corner {ss ff} {
    puts [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Standard cells by flavour, without taps, fill and macros, as the final stage counts them
proc vt_mix {} {
  set counts {L 0 R 0 SL 0}
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return [format "cells %d: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" $cells \
    {*}[concat {*}[lmap vt {L R SL} {list [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]}]]]
}

utl::teeFileBegin $report
report_timing_summary "routed ECO database, extracted parasitics, before the swap"
puts [vt_mix]
set electrical [electrical_violations]
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $start_setup $start_hold $electrical]
puts [format "targets: setup at or above %.1f ps, hold at or above %.1f ps, no new slew or capacitance violation" \
  $setup_target $hold_margin]
utl::teeFileEnd
if {$start_setup < $setup_target || $start_hold < $hold_margin} {
  error "vt_swap: the ECO database is below a target before any swap"
}

# TWIN MASTERS
# A cell may take its RVT twin only where both have the same outline, pins and routing obstructions, so that the
# routes stay valid. The implant layers differ by design and are left out of the comparison.
proc routing_geometry {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getType] ne "IMPLANT"} {
      lappend shapes [list OBS [[$obstruction getTechLayer] getName] [$obstruction xMin] [$obstruction yMin] \
        [$obstruction xMax] [$obstruction yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set twins {}
proc rvt_twin {master} {
  set name [$master getName]
  if {![dict exists $::twins $name]} {
    set twin [$::db findMaster [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R]]
    if {$twin ne "NULL" && [routing_geometry $twin] ne [routing_geometry $master]} {
      set twin NULL
    }
    dict set ::twins $name $twin
  }
  return [dict get $::twins $name]
}

# CANDIDATES
# Clock network cells are those whose output carries a clock, which takes in buffers, inverters, gates and the tree's
# dummy loads. A register has a clock on its clock pin only and stays a candidate.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set candidates {}
set excluded {clock 0 dont_touch 0 twin 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![string match *_ASAP7_75t_L [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && ![dict exists $registers $name])} {
      if {[sta::is_clock [sta::find_pin [$iterm getName]]]} {
        set clock 1
      }
    }
  }
  if {$clock} {
    dict incr excluded clock
  } elseif {[$inst isDoNotTouch]} {
    dict incr excluded dont_touch
  } elseif {[rvt_twin $master] eq "NULL"} {
    dict incr excluded twin
  } else {
    lappend candidates $name
  }
}
set candidates [lsort $candidates]

proc swap_cells {names flavour} {
  foreach name $names {
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    if {$flavour eq "R"} {
      set new [rvt_twin $master]
    } else {
      set new [$::db findMaster [regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_L]]
    }
    if {![$inst swapMaster $new]} {
      error "vt_swap: $name does not take [$new getName]"
    }
  }
}

# DELAY INCREASE OF EACH CANDIDATE
# The setup cost of a swap is read at each signal pin of the cell: the change of the arcs into an output pin, and of
# the setup check at an input pin, at the SS max analysis point (the second delay of each arc, as the corners are
# defined ss then ff). Both delay calculations take every candidate in one flavour, so the input slews of the RVT
# reading are somewhat slower than a single swap would see.
proc pin_delays {name} {
  set delays {}
  foreach iterm [[$::block findInst $name] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {[sta::is_clock $pin]} {
      continue
    }
    set owner [$pin instance]
    set worst 0.0
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire hold removal} || [[$edge from_pin] instance] ne $owner} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          set worst [expr {max($worst, [lindex [$edge arc_delays $arc] 1])}]
        }
      }
      $edges finish
    }
    dict set delays [$iterm getName] [expr {$worst * 1e12}]
  }
  return $delays
}

sta::find_delays
set lvt_delays {}
foreach name $candidates {
  dict set lvt_delays $name [pin_delays $name]
}
swap_cells $candidates R
sta::find_delays
set delay_increase {}
foreach name $candidates {
  dict for {pin delay} [pin_delays $name] {
    dict set delay_increase $pin [expr {max(0.0, $delay - [dict get $lvt_delays $name $pin])}]
  }
}
swap_cells $candidates L
unset lvt_delays

# SLACK OF EACH CANDIDATE
# The slack is the least setup slack at the cell's signal pins, and the fit is the least of each pin's slack less
# its delay increase. A cell whose fit is below the target cannot be swapped, since every other swap only adds delay.
proc slack_and_fit {name} {
  set slack 1e30
  set fit 1e30
  foreach iterm [[$::block findInst $name] getITerms] {
    if {![dict exists $::delay_increase [$iterm getName]]} {
      continue
    }
    set pin_slack [get_property [sta::find_pin [$iterm getName]] slack_max]
    if {![string is double -strict $pin_slack] || $pin_slack > 1e20} {
      continue
    }
    set slack [expr {min($slack, $pin_slack)}]
    set fit [expr {min($fit, $pin_slack - [dict get $::delay_increase [$iterm getName]])}]
  }
  return [list $slack $fit]
}

# TARGETS
# The first target that fails, or nothing when all hold
set evaluations 0
proc failed_target {} {
  incr ::evaluations
  set setup [sta::worst_slack -max]
  set ::evaluation [format "setup %.1f ps" $setup]
  if {$setup < $::setup_target} {
    return setup
  }
  set hold [sta::worst_slack -min]
  append ::evaluation [format ", hold %.1f ps" $hold]
  if {$hold < $::hold_margin} {
    return hold
  }
  if {[electrical_violations] > $::electrical} {
    return electrical
  }
  return ""
}

# Cells of a batch that lie on the paths below a target, up to 5 paths an endpoint. A setup path gives back its batch
# cells with the largest delay increase first until the increases of the cells given back cover its shortfall times
# the coverage. The increases were read with every candidate swapped and overstate a single swap, and other paths to
# the same endpoint come up once the worst is mended, so the coverage starts at 1.5 and grows by 1.5 with each failed
# evaluation of the same batch. A hold path gives back every batch cell on it, since only a register's own hold check
# or clock pin can have cost hold.
proc cells_on_failing_paths {batch target coverage} {
  set members {}
  foreach name $batch {
    dict set members $name 1
  }
  set returned {}
  if {$target eq "setup"} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 5 \
        -slack_max [expr {$::setup_target - 0.001}]] {
      set shortfall [expr {$coverage * ($::setup_target - [sta::time_sta_ui [$path_end slack]])}]
      set on_path {}
      set pins [[$path_end path] pins]
      foreach pin $pins {
        if {[$pin is_top_level_port] || !([$pin is_driver] || $pin eq [lindex $pins 0])} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]
        if {![dict exists $members $name] || ![dict exists $::delay_increase [$iterm getName]]} {
          continue
        }
        set increase [dict get $::delay_increase [$iterm getName]]
        if {[dict exists $returned $name]} {
          set shortfall [expr {$shortfall - $increase}]
        } else {
          lappend on_path [list $name $increase]
        }
      }
      foreach cell [lsort -real -decreasing -index 1 [lsort -index 0 $on_path]] {
        if {$shortfall <= 0} {
          break
        }
        lassign $cell name increase
        dict set returned $name 1
        set shortfall [expr {$shortfall - $increase}]
      }
    }
  } else {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$::hold_margin - 0.001}]] {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [dict exists $members [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
          dict set returned [[[sta::sta_to_db_pin $pin] getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $returned]
}

# A batch is swapped whole and kept if the targets hold. Otherwise the cells on the failing paths go back to LVT and
# are deferred to the next pass, and the rest is judged again. A failure that no path explains, such as a slew or
# capacitance violation, splits the batch in halves.
proc try_batch {batch} {
  set deferred {}
  set coverage 0.0
  swap_cells $batch R
  while {[set failed [failed_target]] ne ""} {
    set returned {}
    set coverage [expr {$coverage + 1.5}]
    if {$failed ne "electrical"} {
      set returned [cells_on_failing_paths $batch $failed $coverage]
    }
    puts "evaluation $::evaluations: [llength $batch] cells, $::evaluation, $failed fails, [llength $returned] go back"
    if {![llength $returned]} {
      swap_cells $batch L
      if {[llength $batch] == 1} {
        return [concat $deferred $batch]
      }
      set half [expr {[llength $batch] / 2}]
      return [concat $deferred [try_batch [lrange $batch 0 $half-1]] [try_batch [lrange $batch $half end]]]
    }
    swap_cells $returned L
    lappend deferred {*}$returned
    set returned_set {}
    foreach name $returned {
      dict set returned_set $name 1
    }
    set batch [lmap name $batch {if {[dict exists $returned_set $name]} continue; set name}]
    if {![llength $batch]} {
      return $deferred
    }
  }
  puts "evaluation $::evaluations: [llength $batch] cells, $::evaluation, kept"
  lappend ::swapped {*}$batch
  return $deferred
}

# PASSES
# Each pass orders the remaining candidates by slack, largest first and by name on ties, and swaps them in batches.
# The deferred cells come back in the next pass, in batches an eighth the size. Batches below 64 cells are not tried,
# since the first trials recovered a few dozen cells in minutes there.
set swapped {}
set left {}
set pool $candidates
set batch_size $::env(FLOW_VT_BATCH)
set pass 0
utl::teeFileAppendBegin $report
puts "\ncandidates [llength $candidates] LVT cells; left out: [dict get $excluded clock] clock network,\
  [dict get $excluded dont_touch] dont_touch, [dict get $excluded twin] without an RVT twin of the same layout"
utl::teeFileEnd
while {[llength $pool] && $batch_size >= 64} {
  incr pass
  set start [clock seconds]
  set first_evaluation $evaluations
  set first_swap [llength $swapped]
  set ordered {}
  set below 0
  foreach name $pool {
    lassign [slack_and_fit $name] slack fit
    if {$fit < $setup_target} {
      lappend left $name
      incr below
    } else {
      lappend ordered [list $name $slack]
    }
  }
  set ordered [lmap cell [lsort -real -decreasing -index 1 [lsort -index 0 $ordered]] {lindex $cell 0}]
  set pool {}
  for {set i 0} {$i < [llength $ordered]} {incr i $batch_size} {
    lappend pool {*}[try_batch [lrange $ordered $i [expr {$i + $batch_size - 1}]]]
  }
  utl::teeFileAppendBegin $report
  puts [format "pass %d batch %d: %d tried, %d swapped, %d deferred, %d left below the target fit, %d evaluations,\
    setup WNS %.1f ps TNS %.1f ps (ss), hold WNS %.1f ps (ff) %.1f ps (ss), %d s" $pass $batch_size \
    [llength $ordered] [expr {[llength $swapped] - $first_swap}] [llength $pool] $below \
    [expr {$evaluations - $first_evaluation}] [sta::worst_slack -max -corner ss] \
    [sta::total_negative_slack -max -corner ss] [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss] \
    [expr {[clock seconds] - $start}]]
  utl::teeFileEnd
  set batch_size [expr {$batch_size / 8}]
}
lappend left {*}$pool

# FILL
# Fill takes the implant of the cell to its left, so it goes in again. Its outline must not change, because the
# routes and the decap obstructions around it stay as they are.
proc fill_outline {} {
  set outline {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend outline [list {*}[$inst getLocation] [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]]
    }
  }
  return [lsort $outline]
}

set outline [fill_outline]
remove_fillers
filler_placement $::env(FLOW_FILL_CELLS)
if {[fill_outline] ne $outline} {
  error "vt_swap: the new fill does not take the place of the old"
}
check_placement -verbose
global_connect

# RESULT
set flops 0
foreach name $swapped {
  if {[dict exists $registers $name]} {
    incr flops
  }
}
utl::teeFileAppendBegin $report
report_timing_summary "after the swap, the ECO's extracted parasitics"
puts [vt_mix]
puts "swapped [llength $swapped] cells to RVT: $flops registers, [expr {[llength $swapped] - $flops}] other;\
  [llength $left] candidates stay LVT; $evaluations evaluations"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
utl::teeFileEnd

set broken {}
if {[sta::worst_slack -max] < $setup_target} {
  lappend broken [format "setup WNS %.1f ps below %.1f ps" [sta::worst_slack -max] $setup_target]
}
if {[sta::worst_slack -min] < $hold_margin} {
  lappend broken [format "hold WNS %.1f ps below %.1f ps" [sta::worst_slack -min] $hold_margin]
}
if {[electrical_violations] > $electrical} {
  lappend broken "[electrical_violations] slew or capacitance violations against $electrical before"
}
if {[llength $broken]} {
  error "vt_swap: [join $broken {, }]"
}
write_stage vt
