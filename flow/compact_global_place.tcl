# GLOBAL PLACEMENT OF THE DERIVATIVE
# As flow/global_place.tcl, with scan_en held out of the timing-driven iterations. Their repair_design and rebuffer
# time scan_en in the functional view, where the port has 1111 ps less its 445 ps budget and no shift multicycle, and
# they built the released levels' tree (runs/scan_enable_tree.rst). The net stays untouched here and in scan stitching
# and detailed placement, whose buffer_ports and repair_design pass a net that is not to be touched, and the placement
# stage builds the tree in the shift view (flow/compact_place.tcl).
source $::env(FLOW_HOME)/common.tcl
read_libraries
read_stage spares
read_flow_constraints
set_flow_parasitics
set_flow_dont_use

set_dont_touch [get_nets scan_en]

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) \
  -pad_left $::env(FLOW_CELL_PAD) -pad_right $::env(FLOW_CELL_PAD)

set scan_enable [[ord::get_db_block] findNet scan_en]
puts [format "scan_en: %d loads on the port's net, not to be touched: %d" [llength [$scan_enable getITerms]] \
  [$scan_enable isDoNotTouch]]

global_connect
write_stage gplace
