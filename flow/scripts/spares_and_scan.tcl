# After the first global placement: spare clusters first, so that their flops join the chains
# that are stitched by location next.
source $::env(FLOW_SCRIPTS_DIR)/spare_cells.tcl
source $::env(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
