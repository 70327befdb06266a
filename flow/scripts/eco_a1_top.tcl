source $::env(SCRIPTS_DIR)/load.tcl

# A0 TOP
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
read_spef $::env(ECO_SPEF)
source $::env(FLOW_SCRIPTS_DIR)/eco_a1_logic.tcl
set block [ord::get_db_block]
eco::index_registers
expr {srand(1)}
set mask $eco::mask

# Only the nets that change are routed again, with the derating of the top's global route. The
# first route of the top is not repeated, so its overflow does not stop the incremental one.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05
global_route -start_incremental

proc bits_of {name} {
  set bits {}
  for {set k 0} {[info exists eco::registers($name\[$k\])]} {incr k} {
    lappend bits $name\[$k\]
  }
  if {$bits eq {}} {
    utl::error FLW 1130 "Register $name has no bits in the database."
  }
  return $bits
}

proc equal_to {names c} {
  set vector $::eco::mask
  set k 0
  foreach name $names {
    set bit [eco::register_value $name]
    set vector [expr {$vector & (($c >> $k) & 1 ? $bit : ~$bit)}]
    incr k
  }
  return [expr {$vector & $::eco::mask}]
}

# The nearest net that carries a vector, in the polarity asked for.
proc nearest_match {vector sign near} {
  lassign $near fx fy
  set best ""
  set best_distance ""
  foreach entry [eco::matches $vector] {
    lassign $entry name found
    if {$found ne $sign} continue
    lassign [eco::location [eco::net $name]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [eco::net $name]
    }
  }
  return $best
}

# MULTICAST COMMAND TO EVERY SLICE
# Op 4 (MCAST) joins op_to_owner, so that the owner's answer is awaited and returned as for the
# other ops, and it is launched to all eight slices. A0 sends op 4 nowhere and answers UNKNOWN.
set wdata u_cfg_core.command_wdata
set op [lmap k {28 29 30 31} {string cat $wdata \[$k\]}]
set client [lmap k {25 26 27} {string cat $wdata \[$k\]}]
set address [bits_of u_cfg_core.command_addr]
set launch [bits_of u_cfg_core.launch_valid]
set pending [bits_of u_cfg_core.pending]
set answer_done [bits_of u_cfg_core.answer_done]
set states [bits_of u_cfg_core.state]
set reset_register u_reset.core_reset_n

eco::reset_values
foreach name [concat $launch $pending $answer_done] {
  eco::value [[[eco::register $name] findITerm D] getNet]
}
foreach name $states {
  eco::value [[[eco::register $name] findITerm D] getNet]
}
eco::value [[[eco::register u_cfg_core.result_status\[1\]] findITerm D] getNet]

proc op_is {op n} {
  return [equal_to $op $n]
}
set op_to_owner [expr {[op_is $op 1] | [op_is $op 2] | [op_is $op 3] | [op_is $op 5] | [op_is $op 6]}]
set op_mcast [op_is $op 4]
set command [expr {[eco::register_value u_cfg_core.command_write] & [equal_to $address 4]}]
set core_out_of_reset [eco::register_value $reset_register]
set reg_ready [eco::register_value u_reset.u_reg_ready_sync.stage2]

# op_to_owner: one net must carry it for the whole decode.
set roots {}
set same [eco::matches $op_to_owner]
set names [lmap entry $same {lindex $entry 0}]
foreach entry $same {
  set inside 0
  foreach input [eco::driver_inputs [eco::net [lindex $entry 0]]] {
    if {[$input getName] in $names} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend roots $entry
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 1131 "op_to_owner is not one net: $roots."
}
lassign [lindex $roots 0] owner_name owner_sign
set owner [eco::net $owner_name]
set owner_loads [eco::loads $owner]

# issue: DECODE with a write to the command register; the state code is the tree builder's.
set issue ""
foreach name $states {
  set candidate [expr {[eco::register_value $name] & $command}]
  foreach entry [eco::matches $candidate] {
    if {$issue eq ""} {
      set issue $entry
      set issue_vector $candidate
    }
  }
}
if {$issue eq ""} {
  utl::error FLW 1132 "No net carries the command issue."
}

set near [eco::location $owner]
set spares [eco::take_spares {NAND3x1 NOR2x1 OR2x2 NAND2x1 NOR2x1 INVx2 NAND2x1 INVx2} $near]
lassign [dict get $spares NOR2x1] first_nor second_nor
lassign [dict get $spares NAND2x1] first_nand second_nand
set inverters [dict get $spares INVx2]

# An inverter of the first cluster while one is left, else of the nearest other.
proc inverter {name input near} {
  global inverters
  if {$inverters eq {}} {
    lappend inverters [dict get [eco::take_spares {INVx2} $near] INVx2]
  }
  set inst [lindex $inverters 0]
  set inverters [lrange $inverters 1 end]
  return [eco::gate $inst $name [list $input]]
}
set op_qn [lmap name $op {eco::qn $name}]
set not_mcast_low [eco::gate [dict get $spares NAND3x1] a1_op_low \
  [list [lindex $op_qn 0] [lindex $op_qn 1] [lindex $op_qn 3]]]
set mcast [eco::gate $first_nor a1_op_mcast [list $not_mcast_low [lindex $op_qn 2]]]
set mcast_n [eco::gate [dict get $spares OR2x2] a1_op_mcast_n [list $not_mcast_low [lindex $op_qn 2]]]
eco::expect $mcast $op_mcast "op 4"

if {[lindex $issue 1] eq "+"} {
  set issue_net [eco::net [lindex $issue 0]]
} else {
  set issue_net [inverter a1_issue [eco::net [lindex $issue 0]] $near]
}
eco::reset_values
foreach name [concat $launch $pending] {
  eco::value [[[eco::register $name] findITerm D] getNet]
}
set out_of_reset [nearest_match $core_out_of_reset + [eco::location $issue_net]]
if {$out_of_reset eq ""} {
  set out_of_reset [inverter a1_core_out_of_reset [eco::qn $reset_register] $near]
}
set launch_n [eco::gate $first_nand a1_launch_all_n [list $issue_net $out_of_reset]]
set launch_all [eco::gate $second_nor a1_launch_all [list $launch_n $mcast_n]]
eco::expect $launch_all [expr {$issue_vector & $core_out_of_reset & $op_mcast}] "issue of op 4 out of reset"

if {$owner_sign eq "+"} {
  set owner_n [inverter a1_op_to_owner_n $owner $near]
  set patched [eco::gate $second_nand a1_op_to_owner [list $owner_n $mcast_n]]
  set want [expr {$op_to_owner | $op_mcast}]
} else {
  set spares [eco::take_spares {AND2x2} $near]
  set patched [eco::gate [dict get $spares AND2x2] a1_op_to_owner_n [list $owner $mcast_n]]
  set want [expr {~($op_to_owner | $op_mcast) & $mask}]
}
eco::move $owner_loads $patched
eco::expect $patched $want "op_to_owner with op 4"
set changes [list [list op_to_owner $owner_name [$patched getName]]]

# Every launch bit takes the issue of op 4 as well, at its register's D alone. The pending mask
# keeps the owner's bit only, since only its answer is awaited; it follows op_to_owner and must
# need nothing more.
eco::reset_values
foreach flop $launch s {0 1 2 3 4 5 6 7} {
  set d_pin [[eco::register $flop] findITerm D]
  set d [$d_pin getNet]
  set new_target [expr {($op_to_owner & [equal_to $client $s]) | $op_mcast}]
  set want [expr {$core_out_of_reset & $issue_vector & $new_target & $mask}]
  set patched [eco::or_gate a1_launch_$s $d $launch_all [eco::location [eco::register $flop]]]
  eco::move [list $d_pin] $patched
  eco::expect $patched $want "the A1 launch of slice $s"
  lappend changes [list launch_$s [$d getName] [$patched getName]]
}
foreach flop $pending s {0 1 2 3 4 5 6 7} done [lrange $answer_done 0 7] {
  set d [[[eco::register $flop] findITerm D] getNet]
  set owner_target [expr {($op_to_owner | $op_mcast) & [equal_to $client $s]}]
  set held [expr {[eco::register_value $flop] & ~[eco::register_value $done]}]
  set want [expr {$core_out_of_reset & $reg_ready & (($issue_vector & $owner_target) | (~$issue_vector & $held)) & $mask}]
  eco::expect $d $want "the A1 pending bit of slice $s"
}

# REROUTE
eco::reroute $::env(REPORTS_DIR)/eco_a1_route_drc.rpt

# RECORD
source $::env(FLOW_SCRIPTS_DIR)/eco_a1_record.tcl
eco::write_record $::env(REPORTS_DIR)/eco_a1 $changes

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
