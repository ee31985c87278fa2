source $::env(FLOW_HOME)/common.tcl

read_db $::env(SCRATCH_START)
set_routing_layers -signal $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) \
  -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set out_dir $::env(SCRATCH_DIR)
file mkdir $out_dir
source $::env(FLOW_HOME)/hold_wires.tcl
global_route -start_incremental

# SPARE CLUSTER
# One cluster of a tie cell and three gates, placed in the nearest run of RVT fill to the given point
set cluster 0
set masters {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set needed [$tie_master getWidth]
foreach name $masters {
  set needed [expr {$needed + [[[ord::get_db] findMaster $name] getWidth]}]
}
lassign $::env(SCRATCH_NEAR) near_x near_y
set near_x [$block micronsToDbu $near_x]
set near_y [$block micronsToDbu $near_y]

# Abutting fill cells of the RVT flavour form runs, keyed by row and sorted by x
set fill_by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" || ![string match *_ASAP7_75t_R [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [expr {$x + [$master getWidth]}] $inst]
}
set best {}
set best_distance inf
dict for {y cells} $fill_by_row {
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
      set run {}
    }
    lappend run $cell
    set start [lindex $run 0 0]
    if {[lindex $cell 1] - $start >= $needed} {
      set distance [expr {abs($start - $near_x) + abs($y - $near_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $run
      }
      set run [lrange $run 1 end]
    }
  }
}
if {$best eq {}} {
  error "no run of RVT fill holds [$block dbuToMicrons $needed] um"
}

set x [lindex $best 0 0]
set y [lindex [[lindex $best 0 2] getLocation] 1]
set orient [[lindex $best 0 2] getOrient]
foreach cell $best {
  odb::dbInst_destroy [lindex $cell 2]
}

# The tie net can't take the tie cell's name, because a Verilog module holds one name for both, and Yosys stops on
# the netlist
set tie_name spare_c${cluster}_tie0
set tie [odb::dbInst_create $block $tie_master $tie_name]
set tie_net [odb::dbNet_create $block ${tie_name}_net]
$tie_net setSigType SIGNAL
[$tie findITerm L] connect $tie_net
set placed [list $tie]
set index 0
foreach name $masters {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_c${cluster}_$index]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend placed $inst
  incr index
}
foreach inst $placed {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
filler_placement $::env(FLOW_FILL_CELLS)
check_placement -verbose

# Supplies are connected ahead of dont_touch, which global_connect skips
global_connect
foreach inst $placed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      error "[$iterm getName] has no supply net"
    }
  }
  $inst setDoNotTouch 1
}

# MANIFEST
set manifest [open $out_dir/spares.txt w]
foreach inst [lrange $placed 1 end] {
  lassign [$inst getLocation] x y
  puts $manifest [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y] [$inst getOrient]]
}
close $manifest

# TIE NET ROUTE
global_route -end_incremental
set held [hold_wires {}]
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 20 -verbose 1
set violations [drt::detailed_route_num_drvs]
release_wires $held
if {$violations != 0} {
  error "detailed_route left $violations violations, see $out_dir/drc.rpt"
}
write_db $out_dir/$::top.odb
