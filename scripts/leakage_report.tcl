source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
set corner $::env(LEAKAGE_CORNER)
read_corner_libraries [list $corner]
read_db $::env(LEAKAGE_REPORT_DB)
check_liberty_cells

# Leakage needs no parasitics. The SDC is read for its clock, which marks the clock network, and the port budgets that
# it measures on the unextracted database are not used.
set ::clock_tree_built [clock_tree_built]
read_sdc $::env(LEAKAGE_REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set scene [sta::cmd_scene]

# CELL CLASSES
# Clock network cells are those whose output carries a clock, as the Vt swap stage counts them
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc cell_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return physical
  }
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && ![dict exists $::registers $name])} {
      if {[sta::is_clock [sta::find_pin [$iterm getName]]]} {
        return clock
      }
    }
  }
  if {[dict exists $::registers $name]} {
    return flop
  }
  return other
}

# LEAKAGE BY INSTANCE
set flavours {L LVT R RVT SL SLVT}
set classes {flop clock other}
set leakage {}
set counts {}
foreach key [concat macro [concat {*}[lmap flavour [dict values $flavours] {lmap class $classes {list $flavour $class}}]]] {
  dict set leakage $key 0.0
  dict set counts $key 0
}
set physical 0
set physical_leakage 0.0
set read 0
foreach cell [get_cells *] {
  incr read
  set inst [sta::sta_to_db_inst $cell]
  set power [sta::instance_power $cell $scene]
  set cell_leakage [lindex $power 2]
  if {[llength $power] != 4 || ![string is double -strict $cell_leakage] || $cell_leakage != $cell_leakage} {
    error "leakage_report: no leakage figure for [$inst getName] ([[$inst getMaster] getName]): $power"
  }
  set class [cell_class $inst]
  if {$class eq "physical"} {
    incr physical
    set physical_leakage [expr {$physical_leakage + $cell_leakage}]
    continue
  }
  if {$class eq "macro"} {
    set key macro
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    set key [list [dict get $flavours $flavour] $class]
  } else {
    error "leakage_report: [$inst getName] ([[$inst getMaster] getName]) has no threshold flavour"
  }
  dict incr counts $key
  dict set leakage $key [expr {[dict get $leakage $key] + $cell_leakage}]
}

# Every instance of the database must have been read, and the instances must add up to the design's own total, which
# report_power prints. OpenSTA adds up in single precision, which left its total 0.002% below the sum of the
# instances on this block, so the two may differ by 0.01%.
if {$read != [llength [[ord::get_db_block] getInsts]]} {
  error "leakage_report: $read instances read of [llength [[ord::get_db_block] getInsts]] in the database"
}
set design_leakage [lindex [sta::design_power $scene] 2]
set instance_sum [expr {[tcl::mathop::+ {*}[dict values $leakage]] + $physical_leakage}]
if {![string is double -strict $design_leakage] || $design_leakage <= 0} {
  error "leakage_report: no design leakage at $corner: $design_leakage"
}
if {abs($instance_sum - $design_leakage) > 1e-4 * $design_leakage} {
  error "leakage_report: the instances add up to $instance_sum W against the design's $design_leakage W"
}

# REPORT
set tag [string tolower $corner]
puts "\nleakage_report: $::env(LEAKAGE_REPORT_DB), corner $corner, $physical taps and fill left out"
puts "report_power: the leakage column is the figure here, and the other columns come from default activities"
report_power
puts [format "%-6s %-6s %8s %12s" flavour class cells leakage_uw]
puts [format "%-6s %-6s %8d %12.2f" macro - [dict get $counts macro] [expr {[dict get $leakage macro] * 1e6}]]
set standard 0.0
set cells 0
set by_flavour {}
foreach flavour [dict values $flavours] {
  dict set by_flavour $flavour 0
  foreach class $classes {
    set key [list $flavour $class]
    puts [format "%-6s %-6s %8d %12.2f" $flavour $class [dict get $counts $key] [expr {[dict get $leakage $key] * 1e6}]]
    puts [format "FIGURE leakage_%s_%s_%s_uw %.2f" $tag [string tolower $flavour] $class [expr {[dict get $leakage $key] * 1e6}]]
    set standard [expr {$standard + [dict get $leakage $key]}]
    incr cells [dict get $counts $key]
    dict incr by_flavour $flavour [dict get $counts $key]
  }
}
puts [format "FIGURE leakage_%s_total_uw %.2f" $tag [expr {$design_leakage * 1e6}]]
puts [format "FIGURE leakage_%s_macros_uw %.2f" $tag [expr {[dict get $leakage macro] * 1e6}]]
puts [format "FIGURE leakage_%s_standard_cells_uw %.2f" $tag [expr {$standard * 1e6}]]

# VT MIX
# Standard cells without taps and fill, as the final stage counts them
puts "FIGURE cells $cells"
dict for {flavour count} $by_flavour {
  puts [format "FIGURE cells_%s %d" [string tolower $flavour] $count]
  puts [format "FIGURE cells_%s_pct %.1f" [string tolower $flavour] [expr {100.0 * $count / $cells}]]
}
