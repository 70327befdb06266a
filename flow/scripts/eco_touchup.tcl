source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED SLICE AFTER THE FIRST ROUND
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
remove_fillers
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
source $::env(LAYER_PARASITICS_FILE)

# The flow's own extraction of the first round equals sign-off's (p6 r2: the same hold and clock
# slew at every pin), so this round reads it for every net that it leaves alone.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SNAPSHOT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.20
global_route -start_incremental

# CLOCK PIN SLEW
# After the first round of p6 r2, one write data leaf read 89 ps at six registers 28 um south of
# its driver. A buffer in series, as in the first round, clocks its sinks 30 ps later, which cost
# hold on the write data inputs. The leaf driver is copied instead: the copy hangs on the same
# input net, stands at the centre of the slow sinks, and takes every sink nearer to it than to
# the driver, besides the slow sinks themselves, so those sinks keep about the same arrival.
set clock_slew_limit 60
set slow_leaves [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
  if {[get_property [sta::find_pin [$inst getName]/CLK] slew_max] > $clock_slew_limit} {
    dict lappend slow_leaves [[$iterm getNet] getName] $iterm
  }
}

set copies 0
dict for {net_name slow_sinks} $slow_leaves {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    utl::warn FLW 990 "Clock net $net_name: its driver is no buffer, so it is left as it is."
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set sx 0
  set sy 0
  foreach iterm $slow_sinks {
    lassign [$iterm getAvgXY] found px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  set cx [expr {$sx / [llength $slow_sinks]}]
  set cy [expr {$sy / [llength $slow_sinks]}]

  set copy_name clkbuf_split_$copies
  set copy_net_name clknet_split_$copies
  incr copies
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $copy_name]
  $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block $copy_net_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $copy_net

  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found px py
    if {[lsearch -exact $slow_sinks $iterm] >= 0
        || abs($px - $cx) + abs($py - $cy) < abs($px - $dx) + abs($py - $dy)} {
      $iterm disconnect
      $iterm connect $copy_net
      incr moved
    }
  }
  utl::info FLW 991 [format "Clock net %s: %d sinks over %d ps; a copy of its driver at (%.1f, %.1f) takes %d sinks." \
    $net_name [llength $slow_sinks] $clock_slew_limit [expr {$cx / $dbu}] [expr {$cy / $dbu}] $moved]
}

# The resizer does not follow cells and nets made in the database (EST-0104 at the next
# insert_buffer), so the parasitics are estimated and read again. The split nets keep their
# extracted wires until they are routed again.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# PORT REGISTERS
# Sign-off holds every port register within 50 ps of the mean clock arrival at the slow corner,
# taken midway between early and late. One write data register of p6 r2 was 50.1 ps early, on a
# leaf of three registers. This session's mean over the port registers read 8.4 ps under
# sign-off's (341.6 against 350.0 ps), so a register more than 40 ps early here gets a clock
# buffer of its own in series. One that is late is only reported, since it would need a place
# higher in the tree.
source $::env(FLOW_SCRIPTS_DIR)/port_latency.tcl
set port_window 40
set port_pins [port_register_clocks slow]
set arrivals {}
foreach pin $port_pins {
  set corners [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] core_clk]
  lappend arrivals [list $pin [expr {[dict get $corners slow] * 1e12}]]
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
utl::info FLW 992 [format "Port registers: %d, mean clock arrival %.1f ps." [llength $arrivals] $mean]
foreach entry [lrange [lsort -real -index 1 $arrivals] 0 2] {
  utl::info FLW 996 [format "Early port register %s: %.1f ps." {*}$entry]
}
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival < $mean - $port_window} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found px py
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name clkbuf_port -net_name clknet_port
    utl::info FLW 993 [format "Port register %s: %.1f ps, early by %.1f ps, gets a clock buffer." \
      $pin $arrival [expr {$mean - $arrival}]]
  } elseif {$arrival > $mean + 50} {
    utl::warn FLW 994 [format "Port register %s: %.1f ps, late by %.1f ps." $pin $arrival [expr {$arrival - $mean}]]
  }
}
foreach net [$block getNets] {
  if {[string match clknet_port* [$net getName]]} {
    $net setSigType CLOCK
  }
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
  set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
  if {$slew > $clock_slew_limit} {
    utl::warn FLW 995 [format "%s/CLK keeps a clock slew of %.1f ps." [$inst getName] $slew]
  }
}

# HOLD AT THE ENDPOINTS
# As in the first round, delay cells go beside the endpoint's own pin. The margins are smaller,
# since only the new nets are estimated here.
set setup_margin 10
set hold_margin 10
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]

proc pin_slack {pin side} {
  return [get_property [sta::find_pin $pin] slack_$side]
}

proc delay_at_pin {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [sta::find_pin $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_touch -net_name hold_touch_net
  foreach net_iterm [[$iterm getNet] getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set delay [[$net_iterm getInst] getName]
    }
  }
  set kept [lindex $::delay_cells 0]
  foreach cell [lrange $::delay_cells 1 end] {
    if {[pin_slack $pin min] >= $::hold_margin} break
    replace_cell $delay $cell
    if {[pin_slack $pin max] < $::setup_margin} {
      replace_cell $delay $kept
      break
    }
    set kept $cell
  }
  return "$delay ($kept)"
}

for {set round 1} {$round <= 3} {incr round} {
  set short_pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
      lappend short_pins [get_full_name $pin]
    }
  }
  utl::info FLW 983 "Round $round: [llength $short_pins] endpoints under the hold margin."
  if {$short_pins eq ""} break
  foreach pin $short_pins {
    set cells {}
    while {[llength $cells] < 3 && [pin_slack $pin min] < $hold_margin
           && [pin_slack $pin max] >= $setup_margin} {
      lappend cells [delay_at_pin $pin]
    }
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$hold < $hold_margin} {
      utl::warn FLW 984 "$pin keeps hold $hold ps at setup $setup ps, with [llength $cells] delay cells."
    } else {
      utl::info FLW 985 "$pin: hold $hold ps, setup $setup ps, with [join $cells {, }]."
    }
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# LEGALIZE
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  incr held
}
utl::info FLW 980 "Held $held unchanged cells in place."
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}

# CHANGED NETS
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set destroyed 0
foreach name [dict keys $touched] {
  incr destroyed [destroy_wire [$block findNet $name]]
}
utl::info FLW 982 "Added $added cells; rerouting [dict size $touched] nets, $destroyed of them with their old wires taken off."

# ROUTE
global_route -end_incremental -verbose

# A pin of an untouched net beside a new cell can lose its access point (DRT-1231). That net's
# wire is taken off too and the route is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_touchup_drc.rpt -droute_end_iter 20 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt == 3 || $pins eq ""} {
    error "Detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "Detailed routing failed on $pin, which is no cell pin: $message"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    destroy_wire $net
    utl::warn FLW 986 "No access point on $pin, so [$net getName] is routed again."
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
