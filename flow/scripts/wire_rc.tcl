source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wire at 51 ohm/um, but the tree is routed on M4 and above, so
# take M5's resistance and capacitance instead.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the top's supply mesh and have no values in the platform, which stops the
# drop analysis (PSM-0021). Take the extraction rules' resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
