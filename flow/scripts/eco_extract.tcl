source $::env(SCRIPTS_DIR)/load.tcl

# EXTRACTION OF THE ROUTED ROUND
# A session of its own, which writes no database: extract_parasitics drops the router's patches
# from the wires in memory, and a database written after it lost them (run p9 r4: 15,348 minimum
# area markers on M2 at sign-off).
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_eco_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco_route.spef
file delete $::env(DESIGN_NAME).totCap
