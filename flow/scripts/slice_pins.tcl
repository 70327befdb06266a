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

# WEST EDGE
# Lookup, write data and the command bus enter beside the state table. Clock and reset sit at
# the middle of the band, so that both trees start between the bank rows.
set_io_pin_constraint -region left:* -pin_names [port_names {lk_* wr_data[*] cmd_* scan_en scan_mode scan_in[*]}]
set_io_pin_constraint -region "left:[expr {$die_middle - 4}]-[expr {$die_middle + 4}]" -pin_names [port_names {clk rst_n}]

# EAST EDGE
set_io_pin_constraint -region right:* -pin_names [port_names {vd_* dr_* scan_out[*]}]
