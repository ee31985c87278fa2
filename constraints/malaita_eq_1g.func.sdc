# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan_en low. Every scan flop then samples D, and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take twice the cell derate
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# despreader interface, west edge
set despreader_inputs [get_ports {din_valid din_tag[*] din_i[*] din_q[*]}]
set_input_delay {*}$outside -max 400 $despreader_inputs
set_input_delay {*}$outside -min 0 $despreader_inputs
set_output_delay {*}$outside -max 400 [get_ports din_ready]
set_output_delay {*}$outside -min 0 [get_ports din_ready]

# decoder interface, east edge
set_input_delay {*}$outside -max 650 [get_ports dout_ready]
set_input_delay {*}$outside -min 0 [get_ports dout_ready]
set decoder_outputs [get_ports {dout_valid dout_llr[*]}]
set_output_delay {*}$outside -max 650 $decoder_outputs
set_output_delay {*}$outside -min 0 $decoder_outputs

# reset, south edge
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
