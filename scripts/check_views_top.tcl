source $::env(FLOW_HOME)/common.tcl
set views_dir $::env(VIEWS_DIR)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "VIEWS_MODE must be func or shift, not $mode"
}
set model_prefix [expr {$mode eq "func" ? "$views_dir/$top" : "$views_dir/${top}_$mode"}]
set work_dir $views_dir/check
file mkdir $work_dir

# TRIVIAL TOP
# One instance of the block with every signal pin on a top port of the same name, read from the block's own LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "check_views_top: $views_dir/$top.lef has no macro $top"
}
set ports {}
set connections {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set base [regsub {\[\d+\]$} $name {}]
  dict lappend ports $base [list $name [string tolower [$mterm getIoType]]]
}
set top_file [open $work_dir/top.v w]
puts $top_file "module view_top ("
puts $top_file "  [join [dict keys $ports] {, }]);"
dict for {base members} $ports {
  set direction [lindex $members 0 1]
  if {[llength $members] > 1 || [string match {*\[*} [lindex $members 0 0]]} {
    set indices [lmap member $members {regsub {^.*\[(\d+)\]$} [lindex $member 0] {\1}}]
    puts $top_file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
  } else {
    puts $top_file "  $direction $base;"
  }
  lappend connections ".$base\($base\)"
}
puts $top_file "  $top u_block ([join $connections {, }]);"
puts $top_file "endmodule"
close $top_file

# MODELS AT EACH CORNER
# Each corner has a model for max analysis and one for min analysis in each mode
define_corners SS FF
foreach corner {SS FF} {
  read_liberty -corner $corner -max ${model_prefix}_${corner}_max.lib
  read_liberty -corner $corner -min ${model_prefix}_${corner}_min.lib
}
read_verilog $work_dir/top.v
link_design view_top
set cell [get_cells u_block]
if {[get_property $cell ref_name] ne $top} {
  error "check_views_top: the block did not link to its timing model"
}
# ARCS
# Every pin but the clock needs an arc to the clock in the models, except the constant outputs, which have none.
# VIEWS_CONSTANT_OUTPUTS lists them, dout_llr[0] when it is not set.
set constant_outputs [expr {[info exists ::env(VIEWS_CONSTANT_OUTPUTS)] ? $::env(VIEWS_CONSTANT_OUTPUTS) : {dout_llr[0]}}]
set outputs {}
foreach pin [get_pins u_block/*] {
  if {[get_property $pin direction] eq "output"} {
    lappend outputs [get_name $pin]
  }
}
foreach name $constant_outputs {
  if {$name ni $outputs} {
    error "check_views_top: the constant output $name is no output pin of $top"
  }
}
set clock [get_pins u_block/clk]
set missing {}
foreach pin [get_pins u_block/*] {
  set name [get_name $pin]
  if {$pin eq $clock || $name in $constant_outputs} continue
  if {![llength [get_timing_edges -from $clock -to $pin]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "check_views_top: no arc to the clock in the $mode models for [join $missing {, }]"
}
puts "check_views_top: $top linked from its LEF and its SS and FF $mode models, [llength [get_pins u_block/*]] pins with their arcs"
