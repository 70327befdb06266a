source $::env(FLOW_SCRIPTS_DIR)/wire_rc.tcl

# TOP SIGNAL WIRES
# The platform's single signal value (32.3 ohm/um) is that of the lower layers, but the paths that
# decide the top's timing are its long nets over the slices, on M4 to M7. Signal nets of 100 um or
# more in the extraction of the routed run p4 r3 (scripts/wire_calibration.py with a 100 um floor)
# have 17.83 ohm/um and 0.165 fF/um, over 8,838 nets and 1,819 mm of wire. Placement and its
# repair take those values; the tree stage takes them too (top_cts_pre.tcl).
set ::top_signal_wire_rc {1.783E-02 1.65E-01}
set_wire_rc -signal -resistance [lindex $::top_signal_wire_rc 0] -capacitance [lindex $::top_signal_wire_rc 1]
