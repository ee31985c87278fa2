source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
set corners {SS FF}
read_corner_libraries $corners
read_db $::env(CLOCK_REPORT_DB)
check_liberty_cells

# A database without a tree has nothing to measure, and ideal clocks would print a perfect tree
if {![clock_tree_built]} {
  error "clock_report: $::env(CLOCK_REPORT_DB) has no clock tree (register clock pins sit on a clock port's net)"
}
puts "parasitics [load_timing $corners $::env(CLOCK_REPORT_SDC)]"

# SINKS
# An SRAM write clock has setup and hold checks but no output arc, so all_registers leaves it out and it is added
# here. Spare flops have their clock pin tied low and are left out.
set pins [all_registers -clock_pins -clock [all_clocks]]
if {![llength $pins]} {
  error "clock_report: the design has no register"
}
foreach macro $::env(FLOW_MACROS) {
  set cells [get_cells -quiet -filter "ref_name == $macro" *]
  if {[llength $cells]} {
    lappend pins {*}[get_pins -filter "is_clock == 1" -of_objects $cells]
  }
}
set pins [lsort -unique $pins]

# ARRIVALS
# The late arrival of the clock's rising edge at each sink, with the SDC's derate. The path iterators read stored
# arrivals only, so the timing is brought up to date first.
sta::worst_slack_cmd max
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] != 1} {
  error "clock_report: expected one clock, found [llength $clocks]"
}
set arrivals {}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] || $clock ne $clocks} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    set key [list $corner [get_full_name $pin]]
    if {![dict exists $arrivals {*}$key] || $time > [dict get $arrivals {*}$key]} {
      dict set arrivals {*}$key $time
    }
  }
  $paths finish
}

# FIGURES
puts "FIGURE clock_sinks [llength $pins]"
foreach corner $corners {
  set times {}
  if {[dict exists $arrivals $corner]} {
    set times [dict values [dict get $arrivals $corner]]
  }
  if {[llength $times] != [llength $pins]} {
    error "clock_report: [expr {[llength $pins] - [llength $times]}] register clock pins have no rising $clocks edge at $corner"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set name [string tolower $corner]
  puts [format "FIGURE clock_insertion_min_%s_ps %.1f" $name $low]
  puts [format "FIGURE clock_insertion_mean_%s_ps %.1f" $name $mean]
  puts [format "FIGURE clock_insertion_max_%s_ps %.1f" $name $high]
  puts [format "FIGURE clock_skew_%s_ps %.1f" $name [expr {$high - $low}]]
}
