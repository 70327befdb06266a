# Flat timing of the top with every slice read as its own routed netlist and parasitics, from the
# two levels' sign-off outputs. One corner and one mode a session.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_out $::env(FLAT_TOP_OUT)
set slice_out $::env(FLAT_SLICE_OUT)
set report_dir $::env(FLAT_REPORTS)

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
  return $path
}

# LIBRARIES
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set libs {}
# The kit holds a later SIMPLE_RVT_FF release too; the flow's releases are read.
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {LVT RVT SLVT} {
    lappend libs {*}[glob -nocomplain $kit_libs/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${release}.lib*]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libs [need $kit_libs/$macro.lib]
}
if {[llength $libs] != 18} {
  puts "FAIL: found [llength $libs] Liberty files for $corner, expected 18"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}

# NETLISTS
read_verilog [need $slice_out/layout/final.v]
read_verilog [need $top_out/layout/final.v]
link_design adularia_rpb

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
read_spef [need $top_out/parasitics/$process.spef]
set slices [get_cells -filter "ref_name == rpb_slice" *]
if {[llength $slices] != 8} {
  puts "FAIL: found [llength $slices] slice instances, expected 8"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] [need $slice_out/parasitics/$process.spef]
}
report_parasitic_annotation > $report_dir/annotation_${mode}_${corner}.rpt

# CHECKS
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/hold_${mode}_${corner}.rpt
puts [format "flat_timing: %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" \
  $mode $corner $setup $setup_tns $hold $hold_tns]
