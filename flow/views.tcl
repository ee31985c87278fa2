source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
set view $::env(FLOW_VIEW)
set views_dir $build_dir/views
set final_db $build_dir/final/$top.odb
file mkdir $views_dir

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  # The obstructions end at the last shape, 3.8 um below the top edge, which would leave a channel over the block
  # open to the top's router. Every obstruction is widened to the whole outline.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set channel [open $views_dir/$top.lef]
  set abstract [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $abstract -> body]} {
    error "views: the abstract has no obstructions"
  }
  set obstructions [string range $abstract {*}$body]
  set layers [regexp -all -inline {LAYER \S+ ;} $obstructions]
  if {![llength $layers]} {
    error "views: the abstract's obstructions name no layer"
  }
  set widened [join [lmap layer $layers {string cat "    $layer\n     $outline"}] "\n"]
  set abstract [string replace $abstract {*}$body $widened]
  set channel [open $views_dir/$top.lef w]
  puts -nonewline $channel $abstract
  close $channel
  write_verilog -remove_cells [physical_only_masters] $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/$top.pg.v
  exit
}

# MODE CONSTRAINTS
# The port budgets are resolved against this layout's clock arrival at SS, so the written SDC needs no helper
if {$view in {func shift}} {
  read_corner_libraries SS
  read_db $final_db
  check_liberty_cells
  puts "parasitics [load_timing SS $::env(FLOW_MODE_SDC) $views_dir/${top}_SS.spef 0]"
  write_sdc -no_timestamp $views_dir/$top.$view.sdc
  exit
}

# TIMING MODELS
# write_timing_model gives one clock-to-output delay for both checks and drops the OCV derates, so its arcs were up to
# 70 ps optimistic (runs/views_check.rst). Its model gives only the pins and the clock tree path here. The arcs are
# measured in flat timing below, and views_model.py writes a max and a min model from them.
if {$view ni {SS FF}} {
  error "FLOW_VIEW must be abstract, func, shift, SS or FF, not $view"
}
# The func models keep their released names. A shift session reads the SPEF that the corner's func session extracted.
set mode [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : "func"}]
if {$mode eq "func"} {
  set mode_sdc $::env(FLOW_SDC)
  set name ${top}_$view
} elseif {$mode eq "shift"} {
  set mode_sdc $::env(FLOW_SHIFT_SDC)
  set name ${top}_shift_$view
} else {
  error "FLOW_VIEW_MODE must be func or shift, not $mode"
}
read_corner_libraries $view
read_db $final_db
check_liberty_cells

# The budgets and driving cells are left out: arcs count from the clock port and the ports' own slew
file mkdir $views_dir/work
set model_sdc $views_dir/work/$top.${mode}_$view.sdc
set source [open $mode_sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_(driving_cell|input_delay|output_delay)\s}]
close $source
set copy [open $model_sdc w]
puts $copy [join $kept "\n"]
close $copy

puts "parasitics [load_timing $view $model_sdc $views_dir/${top}_$view.spef [expr {$mode eq "func"}]]"
write_timing_model -scene $view -library_name $name -cell_name $top $views_dir/work/$name.outline.lib

# PORT ARCS
# Every port is timed from and to the clock port with zero delay, zero uncertainty and scan_en free, so that shift
# paths count too. The clock port's slew moves the tree; the data ports' slew and the outputs' load move the arcs.
set clock_slews {5 20 40 80}
set data_slews {5 10 20 40 80 160 320}
set loads {2.88 5.76 11.52 23.04 46.08 92.16 184.32}
set clock [get_clocks clk]
set period [get_property $clock period]
set clock_names [lmap pin [get_property $clock sources] {get_full_name $pin}]
set clock_ports [get_ports $clock_names]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# An unconstrained port reads as a slack of about 1e30 and gives no arc
proc port_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value]} {
    error "views: $property of [get_full_name $port] reads $value"
  }
  return [expr {abs($value) > 1e6 ? "none" : $value}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set arcs [open $views_dir/work/$name.arcs w]
puts $arcs "# Port arcs of $top in the $mode mode at $view in flat timing, ps and fF, written by flow/views.tcl"
puts $arcs "area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]"
puts $arcs "clock $clock_names"
puts $arcs "clock_slews $clock_slews"
puts $arcs "data_slews $data_slews"
puts $arcs "loads $loads"
foreach clock_slew $clock_slews clock_index [lsearch -all $clock_slews *] {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews load $loads index [lsearch -all $loads *] {
    set_input_transition $data_slew $inputs
    set_load $load $outputs
    foreach port $inputs {
      foreach edge {rise fall} {
        set setup [port_value $port slack_max_$edge]
        set hold [port_value $port slack_min_$edge]
        puts $arcs [join [list input [get_full_name $port] $edge $clock_index $index \
          [expr {$setup eq "none" ? "none" : $period - $setup}] [expr {$hold eq "none" ? "none" : -$hold}]]]
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        set late [port_value $port slack_max_$edge]
        set early [port_value $port slack_min_$edge]
        puts $arcs [join [list output [get_full_name $port] $edge $clock_index $index \
          [expr {$late eq "none" ? "none" : $period - $late}] [expr {$early eq "none" ? "none" : $early}] \
          [get_property $port slew_max_$edge] [get_property $port slew_min_$edge]]]
      }
    }
  }
}
close $arcs
puts "views: port arcs of [llength $inputs] inputs and [llength $outputs] outputs in the $mode mode at $view measured"
