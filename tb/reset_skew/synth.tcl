# LEAF CELLS AND MACROS
# Only their ports are needed, because every module that holds them is kept as a black box.
foreach file [split [string trim $::env(SKEW_LIB_FILES)]] {
  yosys read_verilog -lib $file
}

# REGISTER PORT AND RESETS
# Everything of the top except the register port and the reset controller is a black box, and
# the slices are replaced in simulation by a behavioural model.
set outside {rpb_slice rpb_ingress rpb_pass_bus rpb_drain_merge rpb_drain_arbiter rpb_release_fifo}
set options {}
foreach module $outside {
  lappend options --blackboxed-module $module
}
yosys read_slang --top adularia_rpb {*}$options {*}[split [string trim $::env(SKEW_RTL_FILES)]]
yosys hierarchy -check -top adularia_rpb

# The datapath blocks go, and their outputs become constant 0, so that only the logic that serves
# the register port and the slices' resets and commands is left.
yosys delete t:rpb_ingress t:rpb_pass_bus t:rpb_drain_merge t:rpb_drain_arbiter t:rpb_release_fifo
yosys setundef -undriven -zero

# The front end attaches loop variables to the slice instances, which the model does not declare.
set dump [yosys tee -q -s result.string dump t:rpb_slice]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  yosys setparam -unset $name t:rpb_slice
}

# GENERIC GATES
# Enables and synchronous resets are turned into logic ahead of D, so that each flop's delay on D
# also covers its reset and enable terms.
yosys synth -flatten -top adularia_rpb
yosys dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
yosys opt_clean
yosys rename -wire

# CHECKS
set allowed {rpb_slice $_DFF_P_ $_DFF_PN0_ $_DFF_PN1_ $_NOT_ $_BUF_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_
  $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_ $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
set pattern {}
foreach type $allowed {
  lappend pattern t:$type
  if {[llength $pattern] > 1} {
    lappend pattern %u
  }
}
yosys select -assert-none t:* {*}$pattern %d
yosys select -assert-count 8 t:rpb_slice
yosys select -assert-min 1 adularia_rpb/u_cfg_port.* {t:$_DFF_P_} %i
yosys stat

yosys write_verilog -noexpr -noattr $::env(SKEW_NETLIST)
