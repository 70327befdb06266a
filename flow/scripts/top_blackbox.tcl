# SLICE PARAMETERS
# OpenROAD's netlist reader takes no parameters on an instance. The slice is hardened with its
# defaults, so drop whatever the front end attached to each copy, loop variables included.
set dump [tee -q -s result.string dump t:rpb_slice]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:rpb_slice
}
