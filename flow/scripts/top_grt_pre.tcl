# BEFORE THE TOP'S GLOBAL ROUTING
# Repeaters of the repair after global routing are kept off the slices as well. The channel cells
# were spread in the placement and tree steps and stay put here.
source $::env(FLOW_SCRIPTS_DIR)/top_off_slices.tcl
set ::rpb_spread_channels 0
source $::env(FLOW_SCRIPTS_DIR)/grt_pre.tcl

# M6 AND M7 CAPACITY
# Over the slices only M6 and M7 are free, so every bus that crosses a slice runs on M6 and turns
# on M7. Those runs are long and straight with no pin under them, and the platform's derating of a
# quarter left M6 three tracks a gcell: run p3 r4 still had 13,249 of horizontal overflow after ten
# extra iterations, all of it on M6 in the pin bands of the slice rows. Both layers keep 5%.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
