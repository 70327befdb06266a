source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
# REPORT_SPEF names the extracted parasitics, or is global_routing for the wires of the global
# route, or is empty for wires estimated from the placement.
if {$::env(REPORT_SPEF) eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set stage $::env(REPORT_STAGE)
set report [open $::env(FLOW_REPORT)/${stage}_timing.rpt w]

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# WORST PATHS
puts $report "\nworst setup endpoints (slow): slack, start point, end point"
set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
foreach path [lrange $paths 0 19] {
  puts $report [format "%8.1f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "\nworst hold endpoints (fast): slack, start point, end point"
set paths [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
foreach path [lrange $paths 0 19] {
  puts $report [format "%8.1f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_clock_skew > $::env(FLOW_REPORT)/${stage}_skew.rpt
source $::env(FLOW_SCRIPTS_DIR)/port_latency.tcl
report_port_latency $::env(FLOW_REPORT)/${stage}_port_latency.rpt slow

# PICTURE
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_REPORT)/${stage}.png
