source $::env(FLOW_HOME)/common.tcl
read_libraries
read_stage stitch
read_flow_constraints
set_flow_parasitics
set_flow_dont_use

# CLOCK GATES AT THEIR REGISTERS
# Global placement leaves many clock gates tens of microns from the registers they clock. Each one is moved to the
# centre of its registers, so that its branch of the tree starts among them, and is legalized below.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks} continue
  set box [$inst getBBox]
  $inst setLocation [expr {$sum_x / $sinks - [$box getDX] / 2}] [expr {$sum_y / $sinks - [$box getDY] / 2}]
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(FLOW_PORT_BUFFER)
repair_design
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# LEGALIZATION
# optimize_mirroring is left out. It visits nets in the order of a table keyed by memory address, so cells whose flips
# tie were mirrored in one run and not in another from the same database (runs/repeatability.rst).
detailed_placement
check_placement -verbose

global_connect
write_stage place
