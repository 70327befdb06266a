set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Functional operation holds both test pins low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# INGRESS (west edge)
set_input_delay {*}$core_outside -max 400 [get_ports {ing_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ing_*}]

# PASS OUTPUT (east edge)
set_output_delay {*}$core_outside -max 400 [get_ports {pass_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {pass_*}]

# RELEASE CHANNEL (east edge)
set_input_delay {*}$core_outside -max 450 [get_ports rel_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rel_ready]
set release_outputs [get_ports {rel_valid rel_data[*] rel_tunnel[*] rel_client[*] rel_sof rel_eof rel_bytes[*]}]
set_output_delay {*}$core_outside -max 450 $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs

# REGISTER PORT (north edge)
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 5000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# RESETS
# The reset pins are asynchronous to both clocks, so their 1 ns bound counts from the clock port
# and not from the registers' mean clock arrival, which the top's tree would add to it.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Both resets assert asynchronously and are released through synchronizers in each domain, so
# only their spread matters. It is bound to 1 ns above, and the hold check is dropped below.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The register port hands request, acknowledge and reset views across through two-flop
# synchronizers, with command data held stable until the synchronized request is seen. Every
# crossing, in both directions, is bound to 1 ns, one functional core cycle, so that held data
# settles before it is sampled.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Hold between the asynchronous clocks has no meaning, since the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same holds from the core clock to the register clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# SCAN CHAINS
# The flow stitches chains 0 to 118 on core_clk and chain 119 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 119} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 400 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 5000 [get_ports {scan_in[119]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[119]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {scan_out[119]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[119]}]
# scan_out follows the last flop of each chain, which the tester reads only while shifting at
# 10 ns. The functional mode keeps the hold check and drops the setup check.
set_false_path -setup -to [get_ports {scan_out[*]}]
# The slices' views keep the setup check of each scan input pin, whose first flop inside the
# slice selects it only while scan_en is high, and functional operation holds scan_en low. The
# shift mode times these paths at its 10 ns period; here the hold check stays.
set_false_path -setup -from [get_ports $core_scan_in] -to [get_pins {u_slice_*/scan_in[*]}]
# The flow swaps the scan flops in after the floorplan, so the synthesized netlist has no SI pin
# and the exception below applies from the floorplan on.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs] > 0} {
  # Functional operation holds scan_en low, and every scan flop's SE comes from scan_en, as the
  # scan shift script checks, so no flop selects its scan input. The kit's scan flops keep their
  # setup check at SI without that condition, so it is dropped; the shift mode times the hops.
  set_false_path -setup -to $scan_inputs
}
