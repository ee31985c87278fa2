source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/corners.tcl
set corners {TT}
read_corner_libraries $corners
read_db $::env(CLOCK_SLEW_DB)
check_liberty_cells
if {![clock_tree_built]} {
  error "clock_slew_report: $::env(CLOCK_SLEW_DB) has no clock tree"
}
puts "parasitics [load_timing $corners $::env(CLOCK_SLEW_SDC) $::env(CLOCK_SLEW_SPEF) 0]"

# CLOCK PIN SLEW AT TT
# The rising slew at every register clock pin that a clock reaches and at every SRAM clock pin, the latter with its
# tree buffer and the distance between them. It reports and judges nothing: sign-off's clocks check judges the
# registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers [list [get_property $pin slew_max_rise] [get_full_name $pin]]
  }
}
if {![llength $registers]} {
  error "clock_slew_report: no register clock pin"
}
set registers [lsort -real -decreasing -index 0 $registers]
lassign [lindex $registers 0] worst name
puts [format "FIGURE clock_slew_registers_tt_ps %.1f" $worst]
puts "worst register clock pin $name, of [llength $registers]"

set srams [get_cells -filter "ref_name =~ fake*" *]
if {![llength $srams]} {
  error "clock_slew_report: no SRAM macro"
}
foreach pin [get_pins -of_objects $srams -filter "name =~ *clk"] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  puts [format "FIGURE clock_slew_sram_tt_ps %.1f %s driven by %s, %.1f um away" [get_property $pin slew_max_rise] \
    [get_full_name $pin] [[$driver getInst] getName] [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}
