set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# CLOCK PORT DRIVE
# write_timing_model folds the clock port's driving cell into every arc (about 25 ps), which the
# top would count twice. Read the mode's SDC with the driving cell kept off clock ports.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# PARASITICS AND CLOCKS
# The routed slice brings its extracted SPEF. Views written from the clock tree stage, which let
# the top be placed before the slice is routed, take estimated wires.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set view_lib $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_lib

# PIN SLEW LIMIT
# The written model has no slew limit, so the top's repair left whole buses into the slices
# unbuffered (a 2.4 ns edge at wr_data of the far slice). The view takes the kit's default
# limit of 320 ps, in the model's own time unit.
set channel [open $view_lib]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] ||
    ![regsub {library \([^)]*\) \{\n} $text "&  default_max_transition : 320;\n" text]} {
  utl::error FLW 971 "No library header with a time unit of 1ps in $view_lib."
}
set channel [open $view_lib w]
puts -nonewline $channel $text
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
