source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/both_corners.tcl
read_db $::env(CLASS_DB)
set_flow_parasitics
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_HOME)/scan_enable_view.tcl

# PARASITICS
# A placed or clock-tree database is timed on global routes, as the global route stage times it before repair. A
# routed database is timed on its extracted SPEF (CLASS_SPEF), read for both corners.
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(CLASS_SPEF)
  }
  puts "parasitics read from $::env(CLASS_SPEF)"
} else {
  foreach {layer adjustment} $::env(FLOW_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  puts "parasitics estimated from global routes"
}

# ENDPOINTS
# CLASS_SLACK_MAX 0 takes the failing endpoints only; a large value takes every endpoint, for the worst slack of
# each class after repair
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0}]

# CLASSES
# First match wins: the endpoint's pin or cell, then the startpoint's
set classes {
  "clock gate enables"       {end {*u_icg/ENA}}
  "SRAM read and write"      {end {*u_macro/*} start {*u_macro/*}}
  "port paths"               {port 1}
  "add-compare-select loop"  {end {u_acs.*}}
  "branch-metric broadcast"  {end {u_branch_metric.*} start {u_branch_metric.*}}
  "LMS and write-back"       {end {u_lms.* u_context.writeback*}}
  "FIR"                      {end {u_fir.*}}
  "traceback and survivor"   {end {u_traceback.* u_survivor.*}}
  "ingress and sample buffer" {end {u_ingress.* u_sample_buffer.*}}
  "egress"                   {end {u_egress.*}}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach corner {ss} {
  set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
  set counts {}
  set worst {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [sta::time_sta_ui [$path slack]]
    set class other
    foreach {name rule} $classes {
      if {[dict exists $rule port] && ([get_ports -quiet $end] ne "" || [get_ports -quiet $start] ne "")
          || [dict exists $rule end] && [matches $end [dict get $rule end]]
          || [dict exists $rule start] && [matches $start [dict get $rule start]]} {
        set class $name
        break
      }
    }
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
  }
  puts "endpoints at $corner with setup slack below $slack_max ps: [llength $paths], setup WNS [format %.1f [sta::worst_slack -max -corner $corner]] ps, TNS [format %.1f [sta::total_negative_slack -max -corner $corner]] ps"
  foreach {name rule} $classes {
    if {[dict exists $counts $name]} {
      lassign [dict get $worst $name] slack start end
      puts [format "class %-26s %5d endpoints, worst %6.1f ps, %s -> %s" $name [dict get $counts $name] $slack $start $end]
    }
  }
  if {[dict exists $counts other]} {
    lassign [dict get $worst other] slack start end
    puts [format "class %-26s %5d endpoints, worst %6.1f ps, %s -> %s" other [dict get $counts other] $slack $start $end]
  }
}

# WORST PATHS
# CLASS_PATHS=1 prints the worst path of each class with fanout, load and slew, to find its cause
proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  return [expr {$port ne "" ? $port : [get_pins $name]}]
}
if {[info exists ::env(CLASS_PATHS)] && $::env(CLASS_PATHS)} {
  foreach class [dict keys $worst] {
    lassign [dict get $worst $class] slack start end
    puts "worst path of class $class"
    report_checks -path_delay max -corner ss -through [pin_or_port $start] -to [pin_or_port $end] \
      -fields {fanout cap slew} -format full_clock_expanded -digits 1
  }
}
