# BEFORE THE TOP'S CLOCK TREE
# Repeaters and clock buffers are kept off the slices at every detailed placement of the step.
source $::env(FLOW_SCRIPTS_DIR)/top_off_slices.tcl
source $::env(FLOW_SCRIPTS_DIR)/cts_pre.tcl

# TRUNK, BRANCHES AND GATES
# The tree builder is left only the local trees below the taps, and its call is followed by the
# balancing (top_clock_tree.tcl).
source $::env(FLOW_SCRIPTS_DIR)/top_clock_tree.tcl

# WIRE MODEL OF THE TOP'S TREE STAGE
# cts_pre.tcl leaves the slice's values; the top takes its own, from the extraction of run p4 r3
# (scripts/wire_calibration.py, slow corner): clock nets between buffers 23.1 ohm/um and
# 0.152 fF/um, and leaf clock nets 49.4 and 0.159, since the router keeps the clock layers for
# nets between buffers only and runs the leaves on M2 and M3. Signal nets take the values of the
# nets of 100 um or more, as in placement (top_wire_rc.tcl): over all signal nets the same
# extraction gives 23.8 and 0.169, but the short nets that pull that figure up carry little of
# any path's delay, and the long ones carry most of it (in p8 r1 the three worst tree-stage paths
# read -320.5, -319.4 and -311.2 ps with 23.8, and +66.8, -20.2 and -3.1 ps with M6's values).
# The balancing reads clock arrivals with the leaf values (top_clock_tree.tcl); the repair after
# the tree takes the signal values.
set ::signal_wire_rc $::top_signal_wire_rc
set ::leaf_wire_rc {4.94E-02 1.59E-01}
set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
set_wire_rc -clock -resistance 2.31E-02 -capacitance 1.52E-01
