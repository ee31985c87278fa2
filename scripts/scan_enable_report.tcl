source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
set corners {SS FF}
read_corner_libraries $corners
read_db $::env(SCAN_ENABLE_DB)
check_liberty_cells
puts "parasitics [load_timing $corners $::env(SCAN_ENABLE_SDC)]"

# PATHS FROM SCAN_EN
# A mode that holds scan_en by case analysis times none of its paths, and the report stops there
set port [get_ports scan_en]
foreach corner $corners {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      error "scan_enable_report: no $check path from scan_en at $corner"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "FIGURE scan_en_%s_slack_%s_ps %.1f" $check [string tolower $corner] $slack]
    puts "endpoint $check $corner [get_full_name [[lindex $paths 0] pin]]"
  }
}
report_checks -from $port -path_delay max -corner SS -fields {slew cap fanout}
report_checks -from $port -path_delay min -corner FF -fields {slew cap fanout}

# BUFFER TREE
# The tree is walked from the port through every buffer and inverter. Its sinks are the SE pins of the scan flops
# and the test enables of the clock gates.
proc repeater {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -quiet -of_objects $pin]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

set nets [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set repeaters 0
set sinks {}
set worst_fanout {0 none}
set worst_slew {0 none}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > [lindex $worst_fanout 0]} {
      set worst_fanout [list [llength $loads] [get_full_name $net]]
    }
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [get_full_name $pin]]
      }
      if {[repeater $pin]} {
        incr repeaters
        lappend next {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      } else {
        dict incr sinks [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]/[get_property $pin lib_pin_name]
      }
    }
  }
  set nets $next
}
set sink_count [tcl::mathop::+ {*}[dict values $sinks]]
if {!$sink_count} {
  error "scan_enable_report: scan_en reaches no sink"
}
dict for {kind count} $sinks {
  puts "sinks $kind $count"
}
puts "FIGURE scan_en_sinks $sink_count"
puts "FIGURE scan_en_repeaters $repeaters"
puts [format "FIGURE scan_en_worst_slew_ps %.1f" [lindex $worst_slew 0]]
puts "worst slew at [lindex $worst_slew 1]"
puts "FIGURE scan_en_worst_fanout [lindex $worst_fanout 0]"
puts "worst fanout on [lindex $worst_fanout 1]"

# LIMITS
set failed 0
foreach {figure value name} [list worst_slew_ps [format %.1f [lindex $worst_slew 0]] SCAN_ENABLE_MAX_SLEW_PS \
    worst_fanout [lindex $worst_fanout 0] SCAN_ENABLE_MAX_FANOUT] {
  if {![info exists ::env($name)] || $::env($name) eq ""} continue
  set limit $::env($name)
  if {$value > $limit} {
    puts "limit scan_en_$figure $value is above $limit, FAIL"
    set failed 1
  } else {
    puts "limit scan_en_$figure $value is within $limit"
  }
}
if {$failed} {
  error "scan_enable_report: the tree exceeds its limits"
}
