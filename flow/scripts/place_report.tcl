source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(FLOW_REPORT)/place_timing.rpt w]

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# WORST PATHS AT THE SLOW CORNER
puts $report "\nworst endpoints (slow): slack, start point, end point"
set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 40 -endpoint_path_count 1]
foreach path [lrange $paths 0 39] {
  puts $report [format "%8.1f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $::env(FLOW_REPORT)/place_paths.rpt

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_REPORT)/place.png
