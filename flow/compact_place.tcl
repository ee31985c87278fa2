# Detailed placement as for the released levels, which writes the stage once, reaches scan_en unbuffered, since
# global placement and that stage leave the net alone. This stage then owns the tree.
source $::env(FLOW_HOME)/detail_place.tcl

# SCAN ENABLE TREE
# The tree is built in the flow view, where scan_en has the shift mode's multicycle, and every net below its root is
# then not to be touched, so that the clock tree, routing, ECO and leakage stages keep its shape
source $::env(FLOW_HOME)/scan_enable_view.tcl

set block [ord::get_db_block]
set max_slew $::env(FLOW_SCAN_ENABLE_MAX_SLEW_PS)
set max_fanout $::env(FLOW_SCAN_ENABLE_MAX_FANOUT)

proc scan_enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set tree_nets {}
  set buffers 0
  set levels 0
  set fanout 0
  set slew 0.0
  set sinks 0
  while {[llength $nets]} {
    incr levels
    set next {}
    foreach net $nets {
      lappend tree_nets $net
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach iterm $loads {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $cell is_buffer]} {
          incr buffers
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
    }
    set nets $next
  }
  return [dict create nets $tree_nets buffers $buffers levels $levels fanout $fanout slew $slew sinks $sinks]
}

proc report_tree {title tree} {
  puts [format "scan_en tree %s: %d buffers, %d levels, largest fanout %d, worst slew %.1f ps, %d sinks" $title \
    [dict get $tree buffers] [dict get $tree levels] [dict get $tree fanout] [dict get $tree slew] [dict get $tree sinks]]
}

estimate_parasitics -placement
set port_net [[$block findBTerm scan_en] getNet]
report_tree "after detailed placement" [scan_enable_tree]
if {[llength [$port_net getITerms]] < 2} {
  error "scan_en drives [llength [$port_net getITerms]] pins after detailed placement, where the stage expects the unbuffered net"
}

# ROOT
# The rebuffer rebuilds the tree below a driver that is a cell, never below a port, so a root buffer inside the core
# by the port takes every load first. The command takes its place in metres.
unset_dont_touch [get_nets [$port_net getName]]
set port_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
rsz::insert_buffer_after_driver_cmd [get_nets [$port_net getName]] [get_lib_cells */$::env(FLOW_SCAN_ENABLE_BUFFER)] \
  [expr {1e-6 * [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]}] \
  [expr {1e-6 * [ord::dbu_to_microns [$core yMin]]}] 1 scan_enable_root scan_enable_root
set root [lindex [get_cells scan_enable_root*] 0]
set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]

# TREE
# The limits hold on the design for this stage alone. Electrical repair gives the first tree, with every other net
# held, and the rebuffer then rebuilds it below the root for slack within the limits. The rebuffer finds no solution
# on the unbuffered net itself.
set_max_transition $max_slew [current_design]
set_max_fanout $max_fanout [current_design]
set held {}
foreach net [$block getNets] {
  if {$net ne $root_net && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_tree "repaired" [scan_enable_tree]

rsz::fully_rebuffer [get_pins -of_objects $root -filter "direction == output"]
estimate_parasitics -placement
report_tree "rebuilt" [scan_enable_tree]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set tree [scan_enable_tree]
report_tree "legalized" $tree
if {[dict get $tree slew] > $max_slew || [dict get $tree fanout] > $max_fanout} {
  error "the scan_en tree exceeds its limits of $max_slew ps and $max_fanout loads"
}
# The port's net stays free, so that hold repair can delay the whole tree at its root, as it did in the released
# levels. Sign-off's shift mode times scan_en from the port with no minimum delay.
foreach net [lrange [dict get $tree nets] 1 end] {
  $net setDoNotTouch 1
}
puts "scan_en: [expr {[llength [dict get $tree nets]] - 1}] nets of the tree below the root are not to be touched"

global_connect
write_stage place
