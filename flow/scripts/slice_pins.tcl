proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# CENTRAL BAND
# The bank macros block M2 and M4, the only horizontal layers, so a west pin beside a bank row
# could reach the logic only around the macros. The constraints are set at the floorplan, before
# the macros are placed, so the band comes from the core and the bank height.
set core [[ord::get_db_block] getCoreArea]
set bank_height 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_bank_* [$inst getName]]} {
    set bank_height [[$inst getMaster] getHeight]
  }
}
if {$bank_height == 0} {
  utl::error FLW 963 "No bank macro found for the central band."
}
set band_bottom [expr {([$core yMin] + $bank_height) / double($dbu) + 1}]
set band_top [expr {([$core yMax] - $bank_height) / double($dbu) - 1}]

# WEST EDGE
# Lookup, write data and the command bus enter beside the state table. Clock and reset sit at
# the middle of the band, so that both trees start between the bank rows.
set_io_pin_constraint -region "left:$band_bottom-$band_top" \
  -pin_names [port_names {lk_* wr_data[*] cmd_* scan_en scan_mode scan_in[*]}]
set_io_pin_constraint -region "left:[expr {$die_middle - 4}]-[expr {$die_middle + 4}]" -pin_names [port_names {clk rst_n}]

# EAST EDGE
set_io_pin_constraint -region right:* -pin_names [port_names {vd_* dr_* scan_out[*]}]
