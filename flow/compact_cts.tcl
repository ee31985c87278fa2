# CLOCK TREE OF THE DERIVATIVE
# The tree builder puts each buffer of a gated branch's H-tree at a point of the branch's bounding box. In the square,
# the survivor banks' capture branches span the banks, so some leaf buffers landed on a macro or in the channel between
# the bank columns, where there is no row, and legalization moved them up to 50 um from their registers: the first
# sign-off read 67.7 ps of clock slew at TT on bank_word registers, against 60 (runs/compact_trials.rst). Here each
# leaf buffer of the tree whose loads' centre lies more than FLOW_CTS_LEAF_REACH um away moves to that centre, with
# the dummy loads on its net, as soon as the tree is built. The released stage (flow/cts.tcl) then goes on unchanged:
# SRAM buffers, balancing, repair and legalization all see the moved buffers.
rename clock_tree_synthesis build_clock_tree

proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  move_leaf_buffers $::env(FLOW_CTS_LEAF_REACH)
}

# A dummy load is a cell the tree builder hangs on a net for its capacitance alone, with no output net
proc dummy_load {iterm} {
  set output [[$iterm getInst] getFirstOutput]
  return [expr {[string match clkload* [[$iterm getInst] getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")}]
}

proc move_leaf_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set leaves 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    set loads {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      if {[dummy_load $iterm]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {!$leaf || ![llength $loads]} continue
    incr leaves
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round($sum_x / [llength $loads])}]
    set centre_y [expr {round($sum_y / [llength $loads])}]
    lassign [$output getAvgXY] found x y
    set distance [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
    if {$distance <= $reach} continue
    # The cell's origin goes where its output pin would put the pin on the centre
    lassign [$inst getLocation] origin_x origin_y
    set new_x [expr {$origin_x + $centre_x - $x}]
    set new_y [expr {$origin_y + $centre_y - $y}]
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation $new_x $new_y
      $cell setPlacementStatus PLACED
    }
    puts [format "leaf buffer %s moved %.1f um to its %d loads' centre (%.1f, %.1f), %d dummy loads with it" \
      [$inst getName] $distance [llength $loads] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
      [llength $dummies]]
    set worst [expr {max($worst, $distance)}]
    incr moved
  }
  puts [format "leaf buffers: %d of %d moved, farthest %.1f um" $moved $leaves $worst]
}

source $::env(FLOW_HOME)/cts.tcl
