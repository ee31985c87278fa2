# DERIVATIVE SETTINGS
# Only what the 150 x 150 um slot asks for differs from the 900 MHz grade (scripts/check_compact.py)

# ECO 1's netlist of the 900 MHz grade, from the ECO root
FLOW_NETLIST := build/eco1/root/build/flow/synth/malaita_eq.v

# The released scripts place every macro and pin region from the core's corners (doc/compact_floorplan.rst)
FLOW_DIE_WIDTH := 150.000
FLOW_DIE_HEIGHT := 150.000

# Global placement leaves scan_en alone, and the placement stage builds its tree to these limits
FLOW_GPLACE_SCRIPT := compact_global_place.tcl
FLOW_PLACE_SCRIPT := compact_place.tcl
FLOW_PLACE_INPUTS := $(FLOW_HOME)/detail_place.tcl $(FLOW_HOME)/scan_enable_view.tcl
FLOW_SCAN_ENABLE_MAX_SLEW_PS := 150
FLOW_SCAN_ENABLE_MAX_FANOUT := 32
FLOW_SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
FLOW_PLACE_SETTINGS := FLOW_SCAN_ENABLE_MAX_SLEW_PS FLOW_SCAN_ENABLE_MAX_FANOUT FLOW_SCAN_ENABLE_BUFFER

export FLOW_SCAN_ENABLE_MAX_SLEW_PS FLOW_SCAN_ENABLE_MAX_FANOUT FLOW_SCAN_ENABLE_BUFFER

# The clock tree stage moves each leaf buffer that lies farther than this from its loads' centre to that centre
FLOW_CTS_SCRIPT := compact_cts.tcl
FLOW_CTS_INPUTS := $(FLOW_HOME)/cts.tcl
FLOW_CTS_LEAF_REACH := 15
FLOW_CTS_SETTINGS := FLOW_CTS_LEAF_REACH

export FLOW_CTS_LEAF_REACH
