source $::env(SCRIPTS_DIR)/load.tcl

# A0 SLICE
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
read_spef $::env(ECO_SPEF)
source $::env(FLOW_SCRIPTS_DIR)/eco_a1_logic.tcl
set block [ord::get_db_block]
eco::index_registers
expr {srand(1)}

# Revision A1 changes only metal and vias above M1: spare gates are connected, and no cell is
# added, moved or resized. The fillers stay where they are.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.20
global_route -start_incremental

# Worst setup slack at a pin, for picking the cheaper of two places to change.
proc pin_slack {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
}

proc context_register {c field} {
  return "u_queue.g_context\[$c\].u_context.$field"
}

set contexts 0
while {[info exists eco::registers([context_register $contexts used])]} {
  incr contexts
}
if {$contexts == 0} {
  utl::error FLW 1110 "No queue context found."
}

# The open frame's context and the lookup stage's client and valid can keep the name of a
# register that synthesis merged them with.
proc first_register {names} {
  foreach name $names {
    if {[info exists eco::registers($name)]} {
      return $name
    }
  }
  utl::error FLW 1111 "None of [join $names {, }] is in the database."
}
proc bits_of {name} {
  set bits {}
  for {set k 0} {[info exists eco::registers($name\[$k\])]} {incr k} {
    lappend bits $name\[$k\]
  }
  if {$bits eq {}} {
    utl::error FLW 1112 "Register $name has no bits in the database."
  }
  return $bits
}

set open_ctx [bits_of [string range [first_register {u_verdict.open_ctx[0] u_verdict.close_ctx[0]}] 0 end-3]]
set lookup_client [bits_of [string range [first_register {u_verdict.lookup_client[0] u_verdict.b_client[0]}] 0 end-3]]
set lookup_valid [first_register {u_verdict.lookup_valid u_verdict.b_valid}]
set drain_ctx [bits_of u_drain.drain_ctx]
set open_kind [bits_of u_verdict.open_kind]

# RANDOM VECTORS
proc bias {name chance} {
  set vector [eco::random_vector $chance]
  eco::set_register $name $vector
  return $vector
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

proc all_zero {names} {
  set vector $::eco::mask
  foreach name $names {
    set vector [expr {$vector & ~[eco::register_value $name]}]
  }
  return [expr {$vector & $::eco::mask}]
}

set mask $eco::mask
set changes {}

# MULTICAST PASS BIT
# Op 4 loads arg[0] into a spare flop, which the core reset clears, and is answered OK with data 0
# (BUSY during the sweep, as every command, and then nothing is loaded). The flop keeps its clock,
# scan enable and chain, and its QN is the inverse of the bit.
set op [bits_of u_command.op_q]
set op_qn [lmap name $op {eco::qn $name}]
set valid [first_register {u_command.valid_q u_command.command_cycle}]
set argument [lindex [bits_of [string range [first_register {u_command.arg_q[0] u_command.release_tunnel[0]}] 0 end-3]] 0]

set near [eco::location [eco::register [lindex $op 0]]]
set spares [eco::take_spares {NAND2x1 NOR2x1 INVx2 INVx2 NAND3x1 AOI22x1 AND2x2 SDFHx1} $near]
lassign [dict get $spares INVx2] valid_inverter load_inverter
set bit_flop [dict get $spares SDFHx1]
set bit_qn [[$bit_flop findITerm QN] getNet]
if {$bit_qn eq "NULL" || [[[$bit_flop findITerm CLK] getNet] getSigType] ne "CLOCK"} {
  utl::error FLW 1117 "Spare flop [$bit_flop getName] is not on a clock net and a chain."
}
set low_ops [eco::gate [dict get $spares NAND2x1] a1_op_low [lrange $op_qn 0 1]]
set op_mcast [eco::gate [dict get $spares NOR2x1] a1_op_mcast [list [lindex $op_qn 2] $low_ops]]
set valid_net [eco::gate $valid_inverter a1_command_valid [list [eco::qn $valid]]]
set load_n [eco::gate [dict get $spares NAND3x1] a1_mcast_load_n [list $op_mcast $valid_net [eco::qn u_free_pool.sweeping]]]
set load [eco::gate $load_inverter a1_mcast_load [list $load_n]]
set hold [eco::gate [dict get $spares AOI22x1] a1_mcast_next [list $load [eco::qn $argument] $load_n $bit_qn]]

# The core's synchronous reset, as every register with a reset sees it.
eco::reset_values
set reset_pin [lindex [[ord::get_db_block] findBTerm rst_n] 0]
set scan_mode [eco::value [[[ord::get_db_block] findBTerm scan_mode] getNet]]
set reset_port [eco::value [$reset_pin getNet]]
set reset [expr {($scan_mode & ~$reset_port) | (~$scan_mode & ~[eco::register_value rst_q])}]
foreach name [list $valid u_command.cmd_done u_verdict.open_valid] {
  eco::value [[[eco::register $name] findITerm D] getNet]
}
set reset_n ""
set best_distance ""
lassign [eco::location $bit_flop] fx fy
foreach entry [eco::matches [expr {$reset & $mask}]] {
  lassign $entry name sign
  if {$sign ne "-"} continue
  lassign [eco::location [eco::net $name]] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best_distance $distance
    set reset_n [eco::net $name]
  }
}
if {$reset_n eq ""} {
  utl::error FLW 1118 "No net carries the inverse of the core reset."
}
set bit_d [eco::gate [dict get $spares AND2x2] a1_mcast_d [list $hold $reset_n]]
set d_iterm [$bit_flop findITerm D]
eco::touch [$d_iterm getNet]
$d_iterm disconnect
$d_iterm connect $bit_d

set command [eco::register_value $valid]
set sweeping [eco::register_value u_free_pool.sweeping]
set mcast_op [expr {[eco::register_value [lindex $op 2]] & ~[eco::register_value [lindex $op 1]] \
  & ~[eco::register_value [lindex $op 0]] & $mask}]
set loading [expr {$mcast_op & $command & ~$sweeping & $mask}]
eco::expect $load $loading "valid, not sweeping and op 4"
set bit [expr {~[eco::value $bit_qn] & $mask}]
eco::expect $bit_d [expr {~$reset & (($loading & [eco::register_value $argument]) | (~$loading & $bit)) & $mask}] \
  "the next multicast pass bit"
lappend changes [list mcast_bit - [$bit_d getName]]

# Both status bits are 0 (OK) or 2 (BUSY) for op 4, so each status register's D is held low while
# op 4 is loaded: bit 0 is already low while sweeping, and bit 1 is high then.
set status_flops [lmap k {0 1} {eco::register u_command.cmd_status\[$k\]}]
set status_d [lmap flop $status_flops {[$flop findITerm D] getNet}]
set near [eco::location [lindex $status_flops 0]]
set spares [eco::take_spares {AND2x2 INVx2 NOR2x1} $near]
set status_0 [eco::gate [dict get $spares AND2x2] a1_status_0 [list [lindex $status_d 0] $load_n]]
set status_1_n [eco::gate [lindex [dict get $spares INVx2] 0] a1_status_1_n [list [lindex $status_d 1]]]
set status_1 [eco::gate [dict get $spares NOR2x1] a1_status_1 [list $status_1_n $load]]
foreach flop $status_flops old $status_d new [list $status_0 $status_1] k {0 1} {
  set before [eco::value $old]
  eco::move [list [$flop findITerm D]] $new
  eco::expect $new [expr {$before & ~$loading & $mask}] "its A0 status bit with op 4 loading held low"
  lappend changes [list status_$k [$old getName] [$new getName]]
}

# While the bit is set, a HOLD or DRAIN client's frame whose first cell has lk_mcast takes the
# PASS verdict. The mode read at I4 is changed before the verdict logic: mode 1 and 2 read as 0
# under the bit and b_mcast, so that the frame is passed, neither stored nor counted, as a PASS
# client's frame is. The mode comes out of the state table, the forwarded write and the sweep.
eco::reset_values
foreach name $lookup_client {
  set client_bit($name) [bias $name 0.5]
}
set same [eco::random_vector 0.4]
set forward_client [bits_of u_verdict.forward_client]
foreach name $forward_client other $lookup_client {
  eco::set_register $name [expr {($same & $client_bit($other)) | (~$same & [eco::random_vector] & $mask)}]
}
bias u_verdict.forward_valid 0.5
bias u_free_pool.sweeping 0.2
eco::reset_values
set read_data {}
foreach iterm [[$block findInst u_state_table.u_macro] getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    regexp {\[(\d+)\]} [[$iterm getMTerm] getName] all index
    set read_data_net($index) [$iterm getNet]
  }
}
set forward [eco::register_value u_verdict.forward_valid]
foreach name $forward_client other $lookup_client {
  set forward [expr {$forward & ~([eco::register_value $name] ^ [eco::register_value $other])}]
}
set sweeping [eco::register_value u_free_pool.sweeping]
foreach j {0 1} {
  set lane_bit 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_bit [expr {$lane_bit | ([equal_to [lrange $lookup_client 0 2] $lane] \
      & [eco::value $read_data_net([expr {$lane * 8 + $j}])])}]
  }
  set entry [expr {($forward & [eco::register_value u_verdict.forward_entry\[$j\]]) | (~$forward & $lane_bit)}]
  set mode($j) [expr {$entry & ~$sweeping & $mask}]
}
foreach name {u_verdict.vd_pass u_verdict.store_valid} {
  eco::value [[[eco::register $name] findITerm D] getNet]
}
foreach name $open_kind {
  eco::value [[[eco::register $name] findITerm D] getNet]
}
foreach j {0 1} {
  set mode_roots($j) {}
  set same [eco::matches $mode($j)]
  set names [lmap entry $same {lindex $entry 0}]
  foreach entry $same {
    lassign $entry name sign
    set inside 0
    foreach input [eco::driver_inputs [eco::net $name]] {
      if {[$input getName] in $names} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend mode_roots($j) $entry
    }
  }
  if {[llength $mode_roots($j)] != 1} {
    utl::error FLW 1122 "Mode bit $j at I4 is not one net: $mode_roots($j)."
  }
  lassign [lindex $mode_roots($j) 0] name mode_sign($j)
  set mode_root($j) [eco::net $name]
  set mode_loads($j) [eco::loads $mode_root($j)]
}

# The new gates read both mode bits inverted. A bit whose root has true polarity takes its spare
# inverter ahead of the gates, and the root's loads move to the gate's output.
set near [eco::location $mode_root(0)]
set spares [eco::take_spares {NOR2x1 AOI22x1 OAI22x1 INVx2 INVx2} $near]
lassign [dict get $spares INVx2] inverter(0) inverter(1)
foreach j {0 1} {
  if {$mode_sign($j) eq "+"} {
    set mode_n($j) [eco::gate $inverter($j) a1_mode_${j}_root_n [list $mode_root($j)]]
    eco::expect $mode_n($j) [expr {~$mode($j)}] "mode bit $j inverted"
  } else {
    set mode_n($j) $mode_root($j)
  }
}
set mcast [eco::gate [dict get $spares NOR2x1] a1_mcast_pass [list $bit_qn [eco::qn u_verdict.b_mcast]]]
set mode_next(0) [eco::gate [dict get $spares AOI22x1] a1_mode_0 [list $mcast $mode_n(1) $mode_n(0) $mode_n(0)]]
set mode_next(1) [eco::gate [dict get $spares OAI22x1] a1_mode_1 [list $mode_n(1) $mcast $mode_n(1) $mode_n(0)]]
set pass [expr {~[eco::value $bit_qn] & [eco::register_value u_verdict.b_mcast] & $mask}]
foreach j {0 1} {
  set want [expr {$mode($j) & ~($pass & ~$mode([expr {1 - $j}])) & $mask}]
  if {$mode_sign($j) eq "+"} {
    set new $mode_next($j)
  } else {
    set new [eco::gate $inverter($j) a1_mode_${j}_n [list $mode_next($j)]]
    set want [expr {~$want}]
  }
  eco::move $mode_loads($j) $new
  eco::expect $new $want "mode bit $j with the multicast pass"
  lappend changes [list mode_$j [$mode_root($j) getName] [$new getName]]
}

# RETURN TO PASS ON ACCEPT
# A0 writes PASS for context c once return_ready[c] holds (draining, queue empty, no frame open
# or at I4/I5). A1 also needs outstanding[c] at zero. Synthesis spreads return_ready[c] over a few
# nets (roots) inside the priority pick, so the change goes on one net that every root is an AND
# of and that reaches nothing but those roots, or else on each root.
foreach name $lookup_client {
  set client_bit($name) [bias $name 0.5]
}
bias $lookup_valid 0.5
bias u_verdict.open_valid 0.5
foreach name $open_kind {
  bias $name 0.3
}
foreach name $open_ctx {
  set open_bit($name) [eco::random_vector]
}
bias u_drain.drain_active 0.5
foreach name $drain_ctx {
  bias $name 0.5
}
bias u_free_pool.sweeping 0.2
for {set c 0} {$c < $contexts} {incr c} {
  bias [context_register $c used] 0.85
  bias [context_register $c returned] 0.15
  bias [context_register $c mode\[1\]] 0.8
  bias [context_register $c mode\[0\]] 0.5
  set zero [eco::random_vector 0.6]
  foreach name [bits_of [context_register $c count]] {
    eco::set_register $name [expr {~$zero & [eco::random_vector 0.3] & $mask}]
  }
  set zero [eco::random_vector 0.6]
  foreach name [bits_of [context_register $c outstanding]] {
    eco::set_register $name [expr {~$zero & [eco::random_vector 0.3] & $mask}]
  }
  set same [eco::random_vector 0.3]
  foreach name [bits_of [context_register $c client]] other $lookup_client {
    eco::set_register $name [expr {($same & $client_bit($other)) | (~$same & [eco::random_vector] & $mask)}]
  }
  set same [eco::random_vector 0.3]
  set k 0
  foreach name $open_ctx {
    set want [expr {($c >> $k) & 1 ? $mask : 0}]
    set open_bit($name) [expr {($same & $want) | (~$same & $open_bit($name) & $mask)}]
    incr k
  }
}
foreach name $open_ctx {
  eco::set_register $name $open_bit($name)
}
eco::reset_values

set kind_set 0
foreach name $open_kind {
  set kind_set [expr {$kind_set | [eco::register_value $name]}]
}
set frame_open_base [expr {[eco::register_value u_verdict.open_valid] & $kind_set}]
set drain_active [eco::register_value u_drain.drain_active]
set lookup_valid_value [eco::register_value $lookup_valid]

# Every net of the pick, from the state table's write port and the registers that it sets.
set pick_ends {}
foreach iterm [[$block findInst u_state_table.u_macro] getITerms] {
  if {[$iterm isInputSignal] && [string match w* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend pick_ends [$iterm getNet]
  }
}
for {set c 0} {$c < $contexts} {incr c} {
  lappend pick_ends [[[eco::register [context_register $c returned]] findITerm D] getNet]
}
foreach net $pick_ends {
  eco::value $net
}

# The pick's registers and write port.
set pick_pins {}
foreach iterm [[$block findInst u_state_table.u_macro] getITerms] {
  if {[$iterm isInputSignal] && [string match w* [[$iterm getMTerm] getName]]} {
    lappend pick_pins $iterm
  }
}
foreach name [concat [bits_of u_verdict.forward_client] [bits_of u_verdict.forward_entry] \
  [list u_verdict.forward_valid]] {
  lappend pick_pins [[eco::register $name] findITerm D]
}
for {set c 0} {$c < $contexts} {incr c} {
  lappend pick_pins [[eco::register [context_register $c returned]] findITerm D]
}

# The clock gate of a context opens on (drainable and count_zero) so that the return can write
# returned, and synthesis may share that term with the pick. The gate keeps its A0 enable: the
# same gate clocks the context's head, tail and outstanding count, and in build a1 r1, where the
# changed term was allowed to reach the enable, it held those registers of the eight contexts
# whose changed net reached it whenever the count was not zero (rtl check: head, outstanding,
# queue_nonempty and sof_next of contexts 0, 1, 3, 4, 9, 11, 12 and 15). A changed net may still
# lead to the enable as well as to the pick, but only its loads that lead to the pick move to the
# new net; a gate that leads to both is copied from spares for the pick (FLW-1127), and where no
# recipe copies it the net is no place for the change. Each enable is checked to compute its A0
# value after the change.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [regexp {^u_queue\.g_context\\?\[(\d+)\\?\]\.u_context\.u_clock_gate} [$inst getName] all c]} {
    set gate_pin($c) [$inst findITerm ENA]
  }
}
for {set c 0} {$c < $contexts} {incr c} {
  if {![info exists gate_pin($c)]} {
    utl::error FLW 1123 "Context $c has no clock gate in the database."
  }
}

# A pin of the pick that context c's cell count reaches past every guarded net, or "". The client
# select reads terms of return_ready on some contexts by paths of its own, which must be guarded
# too, or the A0 return would stay there.
proc unguarded_pick_pin {c guarded} {
  global pick_pins
  set seen [dict create]
  set stack [lmap name [bits_of [context_register $c count]] {eco::qn $name}]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[$net getName] in $guarded} continue
    foreach iterm [eco::loads $net] {
      if {$iterm in $pick_pins} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set inst [$iterm getInst]
      if {[eco::is_source $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
          dict set seen [[$out getNet] getName] 1
          lappend stack [$out getNet]
        }
      }
    }
  }
  return ""
}

# The pins of the pick and the clock gate enables that a load's cone reaches, through gates only.
proc reached_ends {iterm} {
  global pick_pins gate_pin
  set ends [dict create]
  set seen [dict create]
  set stack [list $iterm]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$current in $pick_pins} {
      dict set ends pick 1
    }
    foreach c [array names gate_pin] {
      if {$current eq $gate_pin($c)} {
        dict set ends gate_$c 1
      }
    }
    set inst [$current getInst]
    if {[eco::is_source $inst]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [eco::loads $net] {
        lappend stack $load
      }
    }
  }
  return $ends
}

# Nets that context c's cell count reaches past every guarded net and that lead on to a pin of
# the pick, each driven by a gate.
proc bypass_nets {c guarded} {
  global pick_pins
  set reached [dict create]
  set stack [lmap name [bits_of [context_register $c count]] {eco::qn $name}]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$net getName]
    if {$name in $guarded || [dict exists $reached $name]} continue
    dict set reached $name $net
    foreach iterm [eco::loads $net] {
      set inst [$iterm getInst]
      if {[eco::is_source $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend stack [$out getNet]
        }
      }
    }
  }
  set found [dict create]
  set stack {}
  foreach iterm $pick_pins {
    if {[$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$net getName]
    if {![dict exists $reached $name] || [dict exists $found $name]} continue
    set inputs [eco::driver_inputs $net]
    if {$inputs eq {}} continue
    dict set found $name $net
    lappend stack {*}$inputs
  }
  return [dict values $found]
}

# Values of the pick's pins on the focus vectors of context c. Each place {net sign} is given the
# value that the change makes of it, and each context in forced has its cell count above zero
# wherever its outstanding count is not zero, which makes A0 pick as A1 does for that context.
# The evaluation is left as it was found.
proc pick_values {c places forced} {
  global focus pick_pins outstanding_zero mask
  set saved [array get ::eco::value]
  eco::reset_values
  set overrides $focus($c)
  foreach k $forced {
    set name [lindex [bits_of [context_register $k count]] 0]
    lappend overrides $name [expr {[eco::register_value $name] | (~$outstanding_zero($k) & $mask)}]
  }
  set kept {}
  foreach {name vector} $overrides {
    set qn [eco::qn $name]
    lappend kept $qn [eco::value $qn]
    eco::set_register $name $vector
  }
  eco::reset_values
  foreach place $places {
    lassign $place net sign
    set vector [eco::value $net]
    if {$sign eq "+"} {
      set ::eco::value([$net getName]) [expr {$vector & $outstanding_zero($c)}]
    } else {
      set ::eco::value([$net getName]) [expr {$vector | (~$outstanding_zero($c) & $mask)}]
    }
  }
  set values {}
  foreach iterm $pick_pins {
    if {[$iterm getNet] ne "NULL"} {
      lappend values [eco::value [$iterm getNet]]
    }
  }
  foreach {qn vector} $kept {
    eco::fix [$qn getName] $vector
  }
  array unset ::eco::value
  array set ::eco::value $saved
  return $values
}

# The first pin of the pick at which two lists of its values differ, or "".
proc pick_difference {values reference} {
  global pick_pins
  set k 0
  foreach iterm $pick_pins {
    if {[$iterm getNet] eq "NULL"} continue
    if {[lindex $values $k] != [lindex $reference $k]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr k
  }
  return ""
}

# A gate that leads to both the pick and a context's clock gate enable is copied from spare cells,
# so that the copy reads the changed net and the gate itself keeps its A0 inputs for the enable.
# Each type is built from the cells of one spare cluster: {cell output inputs} in order, the
# inputs being the gate's pins or outputs built before; the last output is the copy's.
array set clone_recipes {
  BUF   {{BUFx4 y A}}
  INV   {{INVx2 y A}}
  AND2  {{AND2x2 y A B}}
  OR2   {{OR2x2 y A B}}
  NAND2 {{NAND2x1 y A B}}
  NOR2  {{NOR2x1 y A B}}
  NAND3 {{NAND3x1 y A B C}}
  XOR2  {{XOR2x1 y A B}}
  AOI22 {{AOI22x1 y A1 A2 B1 B2}}
  OAI22 {{OAI22x1 y A1 A2 B1 B2}}
  AND3  {{NAND2x1 ab A B} {INVx2 cn C} {NOR2x1 y ab cn}}
  AND4  {{NAND2x1 ab A B} {NAND2x1 cd C D} {NOR2x1 y ab cd}}
  AND5  {{NAND2x1 ab A B} {NAND2x1 cd C D} {NOR2x1 abcd ab cd} {AND2x2 y abcd E}}
  OR3   {{NOR2x1 ab A B} {INVx2 cn C} {NAND2x1 y ab cn}}
  OR4   {{NOR2x1 ab A B} {NOR2x1 cd C D} {NAND2x1 y ab cd}}
  NOR3  {{OR2x2 ab A B} {NOR2x1 y ab C}}
}

proc clone_type {inst} {
  global clone_recipes
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]*)x} $master all type] || ![info exists clone_recipes($type)]} {
    return ""
  }
  return $type
}

# How a changed net's loads divide: those that lead only to the pick move to the new net, those
# that lead only to the context's enable stay, and each that leads to both is a gate to copy,
# whose output net divides in turn. Returns {ok moved copies}, copies being {load plan} pairs;
# ok is 0 when some such gate has no recipe.
proc split_plan {net c} {
  set moved {}
  set copies {}
  foreach load [eco::loads $net] {
    set ends [reached_ends $load]
    if {![dict exists $ends gate_$c]} {
      lappend moved $load
    } elseif {[dict exists $ends pick]} {
      set inst [$load getInst]
      if {[clone_type $inst] eq ""} {
        return [list 0 {} {}]
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output [$iterm getNet]
        }
      }
      set inner [split_plan $output $c]
      if {![lindex $inner 0]} {
        return [list 0 {} {}]
      }
      lappend copies [list $load $inner]
    }
  }
  return [list 1 $moved $copies]
}

proc plan_copies {plan} {
  set count 0
  foreach copy [lindex $plan 2] {
    incr count [expr {1 + [plan_copies [lindex $copy 1]]}]
  }
  return $count
}

# Carries out a plan once the new net exists.
proc apply_plan {plan new_net prefix} {
  global clone_recipes
  lassign $plan ok moved copies
  eco::move $moved $new_net
  set k 0
  foreach copy $copies {
    lassign $copy load inner
    set inst [$load getInst]
    set recipe $clone_recipes([clone_type $inst])
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    dict set pins [[$load getMTerm] getName] $new_net
    set cells [lmap step $recipe {lindex $step 0}]
    set spares [eco::take_spares $cells [eco::location $inst]]
    set name ${prefix}_copy$k
    foreach step $recipe {
      set cell [lindex $step 0]
      set spare [lindex [dict get $spares $cell] 0]
      dict set spares $cell [lrange [dict get $spares $cell] 1 end]
      set inputs [lmap pin [lrange $step 2 end] {dict get $pins $pin}]
      set out [eco::gate $spare ${name}_[lindex $step 1] $inputs]
      dict set pins [lindex $step 1] $out
    }
    utl::info FLW 1127 "[$inst getName] ([[$inst getMaster] getName]) copied from [llength $recipe] spare cells for the pick."
    apply_plan $inner [dict get $pins y] $name
    incr k
  }
}

# Literals whose AND is context c's outstanding count at zero: the widest disjoint parts of it
# that the A0 netlist decodes in the clock gate enable's cone, then the QN of each bit that they
# leave out.
proc zero_literals {c} {
  global gate_pin mask
  set bits [bits_of [context_register $c outstanding]]
  set qnames [lmap name $bits {[eco::qn $name] getName}]
  eco::reset_values
  set enable [$gate_pin($c) getNet]
  eco::value $enable
  set parts {}
  foreach net [eco::fanin [list $enable]] {
    set leaves {}
    set inside 1
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack] > 0} {
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      set inputs [eco::driver_inputs $current]
      if {$inputs eq {}} {
        set k [lsearch -exact $qnames [$current getName]]
        if {$k < 0} {
          set inside 0
          break
        }
        lappend leaves $k
        continue
      }
      lappend stack {*}$inputs
    }
    set leaves [lsort -unique -integer $leaves]
    if {!$inside || [llength $leaves] < 2} continue
    if {[eco::value $net] != [all_zero [lmap k $leaves {lindex $bits $k}]]} continue
    lappend parts [list $net $leaves]
  }
  eco::reset_values
  set parts [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $parts]
  set covered {}
  set literals {}
  foreach part $parts {
    lassign $part net leaves
    if {[llength [lmap k $leaves {expr {$k in $covered ? $k : [continue]}}]] > 0} continue
    lappend literals $net
    lappend covered {*}$leaves
  }
  for {set k 0} {$k < [llength $bits]} {incr k} {
    if {$k ni $covered} {
      lappend literals [eco::qn [lindex $bits $k]]
    }
  }
  utl::info FLW 1126 "Context $c: the count at zero is the AND of\
    [join [lmap net $literals {$net getName}] {, }]."
  return $literals
}

# Spare cells, all from one cluster, that put the count at zero on a changed net: an AND with it
# (+) or an OR with its inverse (-), from n literals (l0 ...). The changed net passes one gate.
proc zero_recipe {n sign} {
  set plus {
    1 {{AND2x2 y net l0}}
    2 {{NAND2x1 zn l0 l1} {INVx2 z zn} {AND2x2 y net z}}
    3 {{NAND3x1 zn l0 l1 l2} {INVx2 z zn} {AND2x2 y net z}}
    4 {{NAND2x1 a l0 l1} {NAND2x1 b l2 l3} {NOR2x1 z a b} {AND2x2 y net z}}
    5 {{NAND2x1 a l0 l1} {NAND3x1 b l2 l3 l4} {NOR2x1 z a b} {AND2x2 y net z}}
    6 {{NAND3x1 a l0 l1 l2} {NAND2x1 b l3 l4} {INVx2 c l5} {OR2x2 bc b c} {NOR2x1 z a bc} {AND2x2 y net z}}
  }
  set minus {
    1 {{INVx2 b l0} {OR2x2 y net b}}
    2 {{NAND2x1 b l0 l1} {OR2x2 y net b}}
    3 {{NAND3x1 b l0 l1 l2} {OR2x2 y net b}}
    4 {{NAND2x1 a l0 l1} {NAND2x1 c l2 l3} {NOR2x1 z a c} {INVx2 b z} {OR2x2 y net b}}
    5 {{NAND2x1 a l0 l1} {NAND3x1 c l2 l3 l4} {NOR2x1 z a c} {INVx2 b z} {OR2x2 y net b}}
    6 {{NAND3x1 a l0 l1 l2} {NAND2x1 c l3 l4} {NOR2x1 z a c} {NAND2x1 b z l5} {OR2x2 y net b}}
  }
  set table [expr {$sign eq "+" ? $plus : $minus}]
  if {![dict exists $table $n]} {
    utl::error FLW 1128 "No recipe for the count at zero from $n literals."
  }
  return [dict get $table $n]
}

# The enables' A0 values, taken apart from the search below, which looks among evaluated nets.
eco::reset_values
for {set c 0} {$c < $contexts} {incr c} {
  set gate_before($c) [eco::value [$gate_pin($c) getNet]]
}
eco::reset_values

# FOCUS VECTORS
# The pick serves the lowest context that requests, so on the vectors above a high context seldom
# shows at its pins. Each context gets vectors of its own in which the other contexts are mostly
# returned, and on them the A1 pick is A0's with every context's cell count forced above zero
# wherever its outstanding count is not. The change of each context must show there.
for {set c 0} {$c < $contexts} {incr c} {
  set outstanding_zero($c) [all_zero [bits_of [context_register $c outstanding]]]
}
set all_contexts {}
for {set c 0} {$c < $contexts} {incr c} {
  lappend all_contexts $c
}
for {set c 0} {$c < $contexts} {incr c} {
  set focus($c) {}
  foreach k $all_contexts {
    if {$k != $c} {
      lappend focus($c) [context_register $k returned] [eco::random_vector 0.9]
    }
  }
}
for {set c 0} {$c < $contexts} {incr c} {
  set pick_a1($c) [pick_values $c {} $all_contexts]
  set others [lmap k $all_contexts {expr {$k == $c ? [continue] : $k}}]
  if {[pick_difference [pick_values $c {} $others] $pick_a1($c)] eq ""} {
    utl::error FLW 1120 "The focus vectors of context $c never show its return at the pick."
  }
}

for {set c 0} {$c < $contexts} {incr c} {
  set used [eco::register_value [context_register $c used]]
  set returned [eco::register_value [context_register $c returned]]
  set draining [eco::register_value [context_register $c mode\[1\]]]
  set count_zero [all_zero [bits_of [context_register $c count]]]
  set frame_open [expr {$frame_open_base & [equal_to $open_ctx $c]}]
  set lookup_here $lookup_valid_value
  foreach name [bits_of [context_register $c client]] other $lookup_client {
    set lookup_here [expr {$lookup_here & ~([eco::register_value $name] ^ [eco::register_value $other])}]
  }
  set drain_here [expr {$drain_active & [equal_to $drain_ctx $c]}]
  set ready($c) [expr {$used & ~$returned & $draining & $count_zero & ~$frame_open & ~$lookup_here \
    & ~$drain_here & $mask}]

  foreach net $pick_ends {
    eco::value $net
  }
  set same [eco::matches $ready($c)]
  if {$same eq {}} {
    utl::error FLW 1113 "No net computes return_ready of context $c."
  }
  set names [lmap entry $same {lindex $entry 0}]
  set roots {}
  foreach entry $same {
    lassign $entry name sign
    set net [eco::net $name]
    set inside 0
    foreach input [eco::driver_inputs $net] {
      if {[$input getName] in $names} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend roots [list $net $sign]
    }
  }
  set root_nets [lmap root $roots {lindex $root 0}]
  set root_names [lmap net $root_nets {$net getName}]

  # Nets that stand for return_ready: each is an AND term of it (+) or a blocking term (-) that
  # nothing but the pick reads, and it covers the roots that are false whenever it is 0 (or 1).
  # The fewest such nets are taken, by the most roots covered and then the most slack, and a root
  # that none covers is changed itself. Every path from the context's cell count into the pick
  # must then pass one of them or a root.
  set candidates {}
  foreach net [eco::fanin $root_nets] {
    set vector [eco::value $net]
    foreach {sign held} [list + 0 - $mask] {
      if {$sign eq "+" && ($ready($c) & ~$vector & $mask) != 0} continue
      if {$sign eq "-" && ($ready($c) & $vector) != 0} continue
      set covered {}
      foreach root $roots value [eco::values_with $net $held $root_nets] {
        set want [expr {[lindex $root 1] eq "+" ? 0 : $mask}]
        if {$value == $want} {
          lappend covered [[lindex $root 0] getName]
        }
      }
      if {$covered eq {} || ![eco::private $net $root_names [concat $pick_pins [list $gate_pin($c)]]]} continue
      set plan [split_plan $net $c]
      if {![lindex $plan 0]} continue
      lappend candidates [list $net $sign $covered [pin_slack [eco::driver $net]] [plan_copies $plan]]
    }
  }
  set places {}
  set left $root_names
  while {[llength $left] > 0} {
    set best ""
    foreach candidate $candidates {
      set gain [llength [lmap name [lindex $candidate 2] {expr {$name in $left ? $name : [continue]}}]]
      if {$gain == 0} continue
      if {$best eq "" || $gain > [lindex $best 5] || ($gain == [lindex $best 5] &&
          ([lindex $candidate 4] < [lindex $best 4] || ([lindex $candidate 4] == [lindex $best 4] &&
          [lindex $candidate 3] > [lindex $best 3])))} {
        set best [concat $candidate $gain]
      }
    }
    if {$best eq ""} break
    lappend places [lrange $best 0 1]
    set left [lmap name $left {expr {$name in [lindex $best 2] ? [continue] : $name}}]
  }
  foreach root $roots {
    if {[[lindex $root 0] getName] in $left} {
      lappend places $root
    }
  }

  # A path into the pick that bypasses them takes a candidate of its own: each candidate that
  # moves the first unguarded pin is added, until none is left.
  set guarded [concat $root_names [lmap place $places {[lindex $place 0] getName}]]
  foreach candidate $candidates {
    set before [unguarded_pick_pin $c $guarded]
    if {$before eq ""} break
    set name [[lindex $candidate 0] getName]
    if {$name in $guarded} continue
    if {[unguarded_pick_pin $c [concat $guarded [list $name]]] ne $before} {
      lappend places [lrange $candidate 0 1]
      lappend guarded $name
    }
  }

  # Synthesis can form return_ready a second time for the OR of the requests, and that copy then
  # reaches the pick by a path that passes no root (in the A0 slice of p7 r2, context 13 repeats
  # the AND5 of its count and folds the rest into an AO21 of the OR). A net on such a path is
  # taken as a place when the change of it and of every place so far, simulated on the focus
  # vectors, gives the A1 pick. The sign test alone would also admit the OR of several contexts'
  # requests.
  set later [lrange $all_contexts [expr {$c + 1}] end]
  if {[unguarded_pick_pin $c $guarded] ne ""} {
    set bypass {}
    foreach net [bypass_nets $c $guarded] {
      set vector [eco::value $net]
      foreach sign {+ -} {
        if {$sign eq "+" && ($ready($c) & ~$vector & $mask) != 0} continue
        if {$sign eq "-" && ($ready($c) & $vector) != 0} continue
        if {![eco::private $net $root_names [concat $pick_pins [list $gate_pin($c)]]]} continue
        set plan [split_plan $net $c]
        if {![lindex $plan 0]} continue
        lappend bypass [list $net $sign [plan_copies $plan] [pin_slack [eco::driver $net]]]
      }
    }
    set bypass [lsort -real -decreasing -index 3 $bypass]
    set bypass [lsort -integer -increasing -index 2 $bypass]
    foreach candidate $bypass {
      set before [unguarded_pick_pin $c $guarded]
      if {$before eq ""} break
      set name [[lindex $candidate 0] getName]
      if {$name in $guarded} continue
      if {[unguarded_pick_pin $c [concat $guarded [list $name]]] eq $before} continue
      set trial [concat $places [list [lrange $candidate 0 1]]]
      if {[pick_difference [pick_values $c $trial $later] $pick_a1($c)] ne ""} continue
      lappend places [lrange $candidate 0 1]
      lappend guarded $name
      utl::info FLW 1129 "Context $c: $name carries return_ready into the pick past every root."
    }
  }
  set pin [unguarded_pick_pin $c $guarded]
  if {$pin ne ""} {
    utl::error FLW 1119 "Context $c reaches $pin from its cell count past every net that can be changed."
  }

  set q [lmap name [bits_of [context_register $c outstanding]] {eco::qn $name}]
  if {[llength $q] != 6} {
    utl::error FLW 1114 "Context $c has [llength $q] outstanding bits, 6 expected."
  }

  # The A0 netlist decodes parts of the count at zero for the free request and the clock gate
  # enable (outstanding_zero[c]). The change reads the widest of those parts, and the register
  # outputs (QN) of the bits that they leave, as literals whose AND is the count at zero, so
  # that it takes three to five spare cells instead of seven and its changed net passes one.
  set literals [zero_literals $c]

  set final_roots($c) $roots
  set part 0
  foreach place $places {
    lassign $place net sign
    set plan [split_plan $net $c]
    if {![lindex $plan 0]} {
      utl::error FLW 1124 "[$net getName] leads to both the pick and the clock gate of context $c through a gate that no spare cells copy."
    }
    set vector [eco::value $net]
    set prefix a1_ready_${c}_$part
    set recipe [zero_recipe [llength $literals] $sign]
    set cells [lmap step $recipe {lindex $step 0}]
    set spares [eco::take_spares $cells [eco::location $net]]
    set pins [dict create net $net]
    set k 0
    foreach literal $literals {
      dict set pins l$k $literal
      incr k
    }
    foreach step $recipe {
      set cell [lindex $step 0]
      set spare [lindex [dict get $spares $cell] 0]
      dict set spares $cell [lrange [dict get $spares $cell] 1 end]
      set out [eco::gate $spare ${prefix}_[lindex $step 1] [lmap pin [lrange $step 2 end] {dict get $pins $pin}]]
      dict set pins [lindex $step 1] $out
    }
    set patched [dict get $pins y]
    if {$sign eq "+"} {
      set want [expr {$vector & $outstanding_zero($c)}]
    } else {
      set want [expr {$vector | (~$outstanding_zero($c) & $mask)}]
    }
    apply_plan $plan $patched $prefix
    eco::expect $patched $want "its A0 net with the outstanding count at zero"
    set index [lsearch -exact $root_nets $net]
    if {$index >= 0} {
      lset final_roots($c) $index 0 $patched
    }
    lappend changes [list ready_$c [$net getName] [$patched getName]]
    incr part
  }
  set pin [pick_difference [pick_values $c {} $later] $pick_a1($c)]
  if {$pin ne ""} {
    utl::error FLW 1121 "$pin does not take the A1 return of context $c."
  }
  utl::info FLW 1115 "Context $c: return_ready has [llength $roots] roots; changed at\
    [join [lmap place $places {string cat [[lindex $place 0] getName] ([lindex $place 1])}] {, }]."
}

# Each root, or the net that replaces it, must now compute return_ready with outstanding_zero,
# each context's clock gate enable its A0 value, and every pin of the pick its A1 value on the
# focus vectors of each context.
eco::reset_values
for {set c 0} {$c < $contexts} {incr c} {
  if {[eco::value [$gate_pin($c) getNet]] != $gate_before($c)} {
    utl::error FLW 1125 "The clock gate enable of context $c no longer computes its A0 value."
  }
  set want [expr {$ready($c) & $outstanding_zero($c)}]
  foreach root $final_roots($c) {
    lassign $root net sign
    set expected [expr {$sign eq "+" ? $want : ~$want & $mask}]
    if {[eco::value $net] != $expected} {
      utl::error FLW 1116 "[$net getName] does not compute the A1 return of context $c."
    }
  }
}
for {set c 0} {$c < $contexts} {incr c} {
  set pin [pick_difference [pick_values $c {} {}] $pick_a1($c)]
  if {$pin ne ""} {
    utl::error FLW 1121 "$pin does not take the A1 return of context $c."
  }
}

# REROUTE
eco::reroute $::env(REPORTS_DIR)/eco_a1_route_drc.rpt

# RECORD
source $::env(FLOW_SCRIPTS_DIR)/eco_a1_record.tcl
eco::write_record $::env(REPORTS_DIR)/eco_a1 $changes

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
