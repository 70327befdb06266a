# LAYOUT CONSTRAINTS
# Layout reads the functional constraints with the scan enable left free, so that it gets a
# buffer tree and the shift paths get hold repair. Sign-off's modes hold it by case analysis.
# The scan mode stays held at 0 here, since with it free the reset port would reach every reset
# through the synchronizer bypass at the core clock.
source [file join [file dirname [file normalize [info script]]] adularia_rpb.func.sdc]
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# The enable changes only between shift and capture, at the 10 ns shift clock, so it gets ten
# core cycles for setup and keeps the hold check of the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# The 1 ns bound between the clocks would otherwise take the enable's paths to the register
# port's flops, which the run after the tree of p3 r3 read at -1.9 ns. Those flops keep the same
# ten core cycles.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
