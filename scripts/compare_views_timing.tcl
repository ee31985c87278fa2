source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set mode [expr {[info exists ::env(COMPARE_MODE)] ? $::env(COMPARE_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "COMPARE_MODE must be func or shift, not $mode"
}
# The func models and their flat timing keep the names they had before the shift models
set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set model_prefix [expr {[info exists ::env(COMPARE_MODEL)] ? $::env(COMPARE_MODEL) : "$views_dir/${top}_$name"}]
set work_dir $views_dir/check
set flat_file $work_dir/flat_$name.txt
set tolerance 0.0 ;# ps
file mkdir $work_dir

# PORT BUDGETS
# Both sides get the budgets at the clock port. The mode's view counts them from the clock pin of one register, so they
# are moved by that pin's arrival in flat timing, late for input max and output min, early for input min and output max.
set channel [open $views_dir/$top.$mode.sdc]
set sdc_lines [split [read $channel] "\n"]
close $channel
set budgets {}
set reference ""
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
         $line -> direction delay bound pin port]} {
    if {$reference ne "" && $pin ne $reference} {
      error "compare_views_timing: budgets count from two reference pins, $reference and $pin"
    }
    dict set budgets $port direction $direction
    dict set budgets $port $bound $delay
    set reference $pin
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    error "compare_views_timing: a port budget of an unexpected form: $line"
  }
}
if {$reference eq "" || ![dict size $budgets]} {
  error "compare_views_timing: $views_dir/$top.$mode.sdc gives no port budget"
}
dict for {port entry} $budgets {
  if {![dict exists $entry max] || ![dict exists $entry min]} {
    error "compare_views_timing: $port has no min and max budget"
  }
}

# The budgets at the clock port, from the reference pin's late and early arrival
proc set_port_budgets {late early} {
  dict for {port entry} $::budgets {
    if {[dict get $entry direction] eq "input"} {
      set_input_delay -clock clk -max [expr {[dict get $entry max] + $late}] [get_ports $port]
      set_input_delay -clock clk -min [expr {[dict get $entry min] + $early}] [get_ports $port] -add_delay
    } else {
      set_output_delay -clock clk -max [expr {[dict get $entry max] - $early}] [get_ports $port]
      set_output_delay -clock clk -min [expr {[dict get $entry min] - $late}] [get_ports $port] -add_delay
    }
  }
}

# Conditions: name, clock port slew, data port slew (ps), output load (fF)
# The second lies on points of the models' tables, the third between them
set conditions {
  ideal 0 0 10
  top 40 40 23.04
  between 30 60 60
}
proc set_condition {clock_slew data_slew load} {
  set_input_transition $clock_slew [get_ports clk]
  set_input_transition $data_slew [get_ports [dict keys [dict filter $::budgets script {port entry} {
    expr {[dict get $entry direction] eq "input"}
  }]]]
  set_load $load [get_ports [dict keys [dict filter $::budgets script {port entry} {
    expr {[dict get $entry direction] eq "output"}
  }]]]
}

# Worst setup and hold slack through a port, or "none" where no path is timed
proc port_slacks {port direction} {
  set slacks {}
  foreach bound {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $bound -group_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $bound -group_path_count 1]
    }
    lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  }
  return $slacks
}

# CLOCK INSERTION
# The clock's rising edge from the clock pin at zero slew, at every register and SRAM clock pin and at the registers
# that capture an input port or launch an output port, for the integration notes
set interfaces {
  despreader_in {din_valid din_tag[*] din_i[*] din_q[*]}
  despreader_ready {din_ready}
  decoder_out {dout_valid dout_llr[*]}
  decoder_ready {dout_ready}
  reset {rst_n}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}

proc clock_pin_of {pin} {
  set clock_pins [get_pins -quiet -filter "is_clock == 1" -of_objects [get_cells -of_objects $pin]]
  if {[llength $clock_pins] != 1} {
    error "compare_views_timing: [get_full_name $pin] belongs to a cell with [llength $clock_pins] clock pins"
  }
  return $clock_pins
}

proc insertion_figures {name pins corner} {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  foreach value [concat $late $early] {
    if {![string is double -strict $value] || $value > 1e6} {
      error "compare_views_timing: a $name clock pin has no clock arrival at $corner"
    }
  }
  set corner [string tolower $corner]
  puts "FIGURE ${name}_registers [llength $pins]"
  puts [format "FIGURE %s_early_min_%s_ps %.1f" $name $corner [tcl::mathfunc::min {*}$early]]
  puts [format "FIGURE %s_late_mean_%s_ps %.1f" $name $corner [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  puts [format "FIGURE %s_late_max_%s_ps %.1f" $name $corner [tcl::mathfunc::max {*}$late]]
}

proc report_insertion {corner} {
  # Spare flops have their clock pin tied low, so only registers of the block's clocks count
  set pins [all_registers -clock_pins -clock [all_clocks]]
  foreach macro $::env(FLOW_MACROS) {
    set cells [get_cells -quiet -filter "ref_name == $macro" *]
    if {[llength $cells]} {
      lappend pins {*}[get_pins -filter "is_clock == 1" -of_objects $cells]
    }
  }
  insertion_figures insertion [lsort -unique $pins] $corner
  foreach {interface patterns} $::interfaces {
    set sinks {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1]
        set side endpoint
      } else {
        set paths [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1000]
        set side startpoint
      }
      foreach path $paths {
        set pin [clock_pin_of [get_property $path $side]]
        dict set sinks [get_full_name $pin] $pin
      }
    }
    if {![dict size $sinks]} {
      error "compare_views_timing: no register behind the $interface ports"
    }
    insertion_figures port_$interface [dict values $sinks] $corner
  }
}

# FLAT TIMING
# The routed block on its own extraction with the view's constraints and derates, less the driving cells
if {$side eq "flat"} {
  read_corner_libraries $corner
  read_db $build_dir/final/$top.odb
  check_liberty_cells
  read_spef $views_dir/${top}_$corner.spef
  set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_(driving_cell|input_delay|output_delay)\s}]
  set copy [open $work_dir/flat_$name.sdc w]
  puts $copy [join $kept "\n"]
  close $copy
  read_sdc $work_dir/flat_$name.sdc
  sta::worst_slack -max
  set pin [get_pins $reference]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late < $early} {
    error "compare_views_timing: no clock arrival at $reference ($late, $early)"
  }
  set_port_budgets $late $early
  # The clock insertion figures of the integration notes come from the func mode
  if {$mode eq "func"} {
    set_condition {*}[lrange $conditions 1 3]
    report_insertion $corner
  }
  set channel [open $flat_file w]
  puts $channel "reference $late $early"
  foreach {condition clock_slew data_slew load} $conditions {
    set_condition $clock_slew $data_slew $load
    dict for {port entry} $budgets {
      puts $channel "$condition $port [port_slacks $port [dict get $entry direction]]"
    }
  }
  close $channel
  puts [format "compare_views_timing: flat timing of %d ports in the %s mode at %s written, reference arrival %.1f ps late, %.1f ps early" \
    [dict size $budgets] $mode $corner $late $early]
  exit
}
if {$side ne "model"} {
  error "COMPARE_SIDE must be flat or model, not $side"
}

# MODEL TIMING
# The corner's max and min models at the trivial top of check_views_top.tcl, without derates, so that the models must
# carry the block's OCV themselves
if {![file exists $flat_file]} {
  error "compare_views_timing: no flat timing at $flat_file"
}
if {![file exists $work_dir/top.v]} {
  error "compare_views_timing: no trivial top at $work_dir/top.v (check_views_top.tcl writes it)"
}
set channel [open $flat_file]
set flat {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[lindex $line 0] eq "reference"} {
    lassign [lrange $line 1 end] late early
  } else {
    dict set flat [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
  }
}
close $channel

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$top.lef
define_corners $corner
read_liberty -corner $corner -max ${model_prefix}_max.lib
read_liberty -corner $corner -min ${model_prefix}_min.lib
read_verilog $work_dir/top.v
link_design view_top
if {[get_property [get_cells u_block] ref_name] ne $top} {
  error "compare_views_timing: the block did not link to its timing model"
}
# The clock and its uncertainty as the view gives them, with the clock propagated as at a top level after its tree
foreach line $sdc_lines {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
    eval $line
  }
}
set_propagated_clock [get_clocks clk]
set_load 10 [all_outputs]
set_port_budgets $late $early

# COMPARISON
# A model slack above flat timing fails
set optimistic {}
set differences {}
foreach {condition clock_slew data_slew load} $conditions {
  set_condition $clock_slew $data_slew $load
  puts "condition $condition: clock slew $clock_slew ps, data slew $data_slew ps, load $load fF"
  puts [format "%-14s %9s %9s %9s %9s %9s %9s" port "setup" "model" "diff" "hold" "model" "diff"]
  dict for {port entry} $budgets {
    if {![dict exists $flat $condition $port]} {
      error "compare_views_timing: no flat timing of $port at condition $condition"
    }
    lassign [dict get $flat $condition $port] flat_setup flat_hold
    lassign [port_slacks $port [dict get $entry direction]] model_setup model_hold
    set row [list $port]
    foreach flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] kind {setup hold} {
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        # A model check that flat timing does not have is pessimism; the reverse is a missing arc
        if {$model_slack eq "none" && $flat_slack ne "none"} {
          lappend optimistic "$condition $port $kind: flat [format %.1f $flat_slack] ps, no check in the model"
        }
        lappend row $flat_slack $model_slack -
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
    dict lappend differences $kind $difference
      if {$difference > $tolerance} {
        lappend optimistic [format "%s %s %s: model %.1f ps against flat %.1f ps" $condition $port $kind $model_slack $flat_slack]
      }
      lappend row [format %.1f $flat_slack] [format %.1f $model_slack] [format %+.1f $difference]
    }
    puts [format "%-14s %9s %9s %9s %9s %9s %9s" {*}$row]
  }
}
foreach item $optimistic {
  puts "OPTIMISTIC $item"
}
if {[llength $optimistic]} {
  error "compare_views_timing: the $corner $mode model is more optimistic than flat timing on [llength $optimistic] checks"
}
foreach kind {setup hold} {
  set values [dict get $differences $kind]
  puts [format "compare_views_timing: %s %s %s slack of the model minus flat timing %+.1f to %+.1f ps over %d checks" $corner $mode $kind \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
puts "compare_views_timing: the $corner $mode model is nowhere more optimistic than flat timing"
