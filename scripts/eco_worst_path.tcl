source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl

read_db $::env(PATH_DB)
read_corner_libraries {SS}
set parasitics [load_timing {SS} $::env(PATH_SDC) $::env(PATH_SPEF) 0]
puts "eco_worst_path: [file tail [file dirname [file dirname $::env(PATH_DB)]]] with parasitics read from $::env(PATH_SPEF)"

# The worst setup path at SS, or the path between the given start and end points
if {$::env(PATH_FROM) eq ""} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "eco_worst_path: no setup path found"
  }
  set from [get_full_name [[[$path path] start_path] pin]]
  set to [get_full_name [$path pin]]
} else {
  set from $::env(PATH_FROM)
  set to $::env(PATH_TO)
}
puts "eco_worst_path: from $from to $to"
report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] \
  -fields {slew cap input_pins fanout} -digits 2
set path [lindex [find_timing_paths -path_delay max -from [get_pins $from] -to [get_pins $to]] 0]
if {$path eq ""} {
  error "eco_worst_path: no path from $from to $to"
}
puts [format "eco_worst_path: slack %.2f ps" [sta::time_sta_ui [$path slack]]]

# Each net of the path with its extracted wire and pin capacitance
foreach pin [[$path path] pins] {
  if {[$pin is_driver] && ![$pin is_top_level_port]} {
    report_net -digits 3 [get_full_name [get_nets -of_objects $pin]]
  }
}
