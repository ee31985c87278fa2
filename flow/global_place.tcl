source $::env(FLOW_HOME)/common.tcl
read_libraries
read_stage spares
read_flow_constraints
set_flow_parasitics
set_flow_dont_use

# Routability mode met its congestion target at its first check and left the placement unchanged, so it is left out
global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) \
  -pad_left $::env(FLOW_CELL_PAD) -pad_right $::env(FLOW_CELL_PAD)

global_connect
write_stage gplace
