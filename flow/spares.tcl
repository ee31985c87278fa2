source $::env(FLOW_HOME)/common.tcl
read_libraries
read_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(FLOW_SPARE_PITCH) * $dbu)}]
set reach [expr {$::env(FLOW_SPARE_REACH) * $dbu}]
set tie_master [[ord::get_db] findMaster $::env(FLOW_SPARE_TIE)]
set tie_fanout $::env(FLOW_SPARE_TIE_FANOUT)
set masters {}
foreach name $::env(FLOW_SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  lappend masters $master
}

# ROW SEGMENTS
# The rows are cut around the macros by the tap stage. Each row keeps a sorted list of the intervals that fixed
# cells (taps and end caps) already hold.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc segment_free {row_index x width} {
  lassign [lindex $::rows $row_index] y x_min x_max
  if {$x < $x_min || $x + $width > $x_max} {
    return 0
  }
  if {[dict exists $::occupied $y]} {
    foreach interval [dict get $::occupied $y] {
      lassign $interval low high
      if {$x < $high && $low < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

# Two cluster rows must be stacked rows that both cover the cluster's span
proc row_above {row_index} {
  lassign [lindex $::rows $row_index] y x_min x_max orient site y_max
  for {set other [expr {$row_index + 1}]} {$other < [llength $::rows]} {incr other} {
    lassign [lindex $::rows $other] other_y other_min other_max
    if {$other_y > $y_max} break
    if {$other_y == $y_max && $other_min <= $x_min && $other_max >= $x_max} {
      return $other
    }
  }
  for {set other [expr {$row_index + 1}]} {$other < [llength $::rows]} {incr other} {
    lassign [lindex $::rows $other] other_y
    if {$other_y == $y_max} {
      return $other
    }
    if {$other_y > $y_max} break
  }
  return -1
}

# CLUSTER SHAPE
# The cells are dealt to two rows so that both rows have nearly the same width
set lines {{} {}}
set widths {0 0}
set index 0
foreach master $masters {
  set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset lines $line [concat [lindex $lines $line] [list [list $index $master]]]
  lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
  incr index
}
set inputs 0
foreach master $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set tie 0} {$tie < $ties} {incr tie} {
  set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset lines $line [concat [list [list tie$tie $tie_master]] [lindex $lines $line]]
  lset widths $line [expr {[lindex $widths $line] + [$tie_master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# Finds the nearest free place for a cluster whose centre is wanted at (x, y), within the given distance
proc find_place {x y limit} {
  set best ""
  for {set row_index 0} {$row_index < [llength $::rows]} {incr row_index} {
    lassign [lindex $::rows $row_index] row_y x_min x_max orient site row_top
    set distance_y [expr {abs(($row_y + $row_top) / 2 - $y)}]
    if {$distance_y > $limit} continue
    set upper [row_above $row_index]
    if {$upper < 0} continue
    set start [expr {$x_min + (($x - $::cluster_width / 2 - $x_min) / $site) * $site}]
    for {set step 0} {$step * $site <= $limit} {incr step} {
      foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        set cost [expr {$distance_y + abs($candidate + $::cluster_width / 2 - $x)}]
        if {$cost > $limit || ($best ne "" && $cost >= [lindex $best 0])} continue
        if {[segment_free $row_index $candidate $::cluster_width] && [segment_free $upper $candidate $::cluster_width]} {
          set best [list $cost $row_index $upper $candidate]
        }
      }
    }
  }
  return $best
}

proc place_cluster {cluster place} {
  lassign $place cost lower upper x
  set nets {}
  foreach line $::lines row_index [list $lower $upper] {
    lassign [lindex $::rows $row_index] y x_min x_max orient
    set cell_x $x
    foreach entry $line {
      lassign $entry tag master
      set inst [odb::dbInst_create $::block $master spare_c${cluster}_$tag]
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus LOCKED
      set cell_x [expr {$cell_x + [$master getWidth]}]
    }
    dict lappend ::occupied $y [list $x [expr {$x + $::cluster_width}]]
  }
  lappend ::clusters [list $cluster [expr {$x + $::cluster_width / 2}] [lindex [lindex $::rows $upper] 0]]
}

# GRID
# Cluster centres lie on a regular grid over the core. A grid point over a macro or its halo gets no cluster, and
# the coverage pass below adds clusters wherever a row is still farther than the reach from every cluster.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set grid_rows [expr {int(ceil(double($core_height) / $pitch))}]
set clusters {}
set cluster 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + round(($grid_row + 0.5) * $core_height / $grid_rows)}]
    set place [find_place $x $y [expr {$pitch / 4}]]
    if {$place eq ""} continue
    place_cluster $cluster $place
    incr cluster
  }
}
set grid_clusters $cluster

# COVERAGE
proc nearest_cluster {x y} {
  set best ""
  foreach entry $::clusters {
    lassign $entry name cluster_x cluster_y
    set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set sample [expr {round(1.0 * $dbu)}]
while {1} {
  set worst ""
  foreach row $rows {
    lassign $row y x_min x_max
    for {set x $x_min} {$x <= $x_max} {incr x $sample} {
      set distance [nearest_cluster $x $y]
      if {$worst eq "" || $distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
      }
    }
  }
  lassign $worst distance x y
  if {$distance <= $reach} break
  set place [find_place $x $y [expr {$reach / 2}]]
  if {$place eq ""} {
    error [format "spares: no free place for a cluster near (%.2f, %.2f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  place_cluster $cluster $place
  incr cluster
}

# TIES
# Every input of a cluster is tied low through the cluster's own tie cells, and every output is left open
set spare_cells 0
foreach entry $clusters {
  set name [lindex $entry 0]
  set tie_nets {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    set net [odb::dbNet_create $block spare_c${name}_low$tie]
    [[$block findInst spare_c${name}_tie$tie] findITerm L] connect $net
    lappend tie_nets $net
  }
  set pin 0
  foreach master $masters index [lsearch -all $masters *] {
    set inst [$block findInst spare_c${name}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      [$inst findITerm [$mterm getName]] connect [lindex $tie_nets [expr {$pin / $tie_fanout}]]
      incr pin
    }
    incr spare_cells
  }
}
global_connect

# Repair, the tree builder and the ECO stage leave a dont_touch cell and net as they are, which is set only now
# because such a cell can no longer be connected
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# MANIFEST
file mkdir $build_dir/spares
set manifest [open $build_dir/spares/spares.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_c* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $manifest [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $manifest
puts [format "spares: %d clusters (%d on the grid), %d spare cells and %d tie cells, cluster %.3f um wide" \
  [llength $clusters] $grid_clusters $spare_cells [expr {[llength $clusters] * $ties}] [expr {double($cluster_width) / $dbu}]]

write_stage spares
