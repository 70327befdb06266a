proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set_io_pin_constraint -region left:* -pin_names [port_names {ing_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {pass_* rel_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {cfg_* clk rst_n reg_clk reg_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_*}]
