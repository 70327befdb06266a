set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models are characterised at the typical corner only, so their delays get twice the usual margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# TEST PINS
# Shifting holds scan_en high, which selects every flop's scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Shifting holds scan_mode high, which hands the reset to its port
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {rst_n lk_* wr_data[*] cmd_valid cmd_op[*] cmd_client[*] cmd_arg[*] dr_grant dr_accept dr_accept_ctx[*]}]
set_input_delay {*}$outside -max 6000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {cmd_done cmd_status[*] cmd_data[*] vd_valid vd_pass dr_push dr_valid dr_data[*] dr_tunnel[*] dr_client[*] dr_ctx[*] dr_sof dr_eof dr_bytes[*]}]
set_output_delay {*}$outside -max 6000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
