source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED SLICE
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
remove_fillers
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
source $::env(LAYER_PARASITICS_FILE)

# SIGN-OFF PARASITICS
# Wires are estimated first so that repair has a wire model for every net it changes, and the
# extracted parasitics then replace the estimate on every net of the routed slice. The fillers go
# before the estimate, which otherwise stops the first repair (EST-0104), and the SDC is read
# before both, because a load set after the SPEF is timed wrongly until the SPEF is read again.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# BEFORE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators

# SNAPSHOT
# Each cell's master, place and status, and each signal net's pins, so that the cells and nets
# that the repair changes can be found afterwards.
set block [ord::get_db_block]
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

# REPAIR
# The incremental route keeps the M2 derating that grt_pre.tcl gives the slice.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.20
global_route -start_incremental

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps at the typical corner. In p2 r6 three spare
# flops at the far end of one leaf net read 83.7 ps, and one write data register 62 ps. Each leaf
# net with a clock pin over 60 ps at the slow corner first gets its driver sized up; sinks still
# over then get a clock buffer of their own at their centre, driven from that net.
set clock_slew_limit 60
proc slow_clock_pins {limit} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
    if {$slew > $limit} {
      dict lappend pins [[$iterm getNet] getName] [list $iterm $slew]
    }
  }
  return $pins
}
set clock_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
dict for {net_name sinks} [slow_clock_pins $clock_slew_limit] {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set size [lsearch $clock_sizes [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
      replace_cell [$driver getName] [lindex $clock_sizes [expr {$size + 1}]]
      utl::info FLW 975 "Clock net $net_name: [$driver getName] sized up to [lindex $clock_sizes [expr {$size + 1}]]."
    }
  }
}
set clock_buffers 0
dict for {net_name sinks} [slow_clock_pins $clock_slew_limit] {
  set x 0
  set y 0
  set loads {}
  foreach sink $sinks {
    lassign $sink iterm slew
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    lappend loads [sta::find_pin [[$iterm getInst] getName]/CLK]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $sinks]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name clkbuf_eco -net_name clknet_eco
  incr clock_buffers
  utl::info FLW 976 "Clock net $net_name: $count sinks over $clock_slew_limit ps get a buffer of their own."
}
foreach net [$block getNets] {
  if {[string match clknet_eco* [$net getName]]} {
    $net setSigType CLOCK
  }
}
foreach {net_name sinks} [slow_clock_pins $clock_slew_limit] {
  utl::warn FLW 977 "Clock net $net_name keeps [llength $sinks] pins over $clock_slew_limit ps."
}

# The kit's slew limit is 320 ps. Repair aims 5% under it, since the extraction reads the
# routed wires a little longer than the repair's estimate of the nets it changes.
repair_design -slew_margin 5 -verbose

# LONG ROUTED NETS
# repair_design sizes nets by their estimated wire, and a routed net that detours round a macro
# can be twice as long. In p6 r2 one input buffer drove two write data registers over 305 um of
# routed wire (510 ps at store_data[351]/D) while its estimate met the limit. Loads still over
# the limit get a buffer halfway between their driver and their centre, driving only them.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set long_loads [dict create]
foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  dict lappend long_loads [[$iterm getNet] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name iterms} $long_loads {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  set sx 0
  set sy 0
  set loads {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set mx [expr {($dx + $sx / [llength $iterms]) / 2.0 / $dbu}]
  set my [expr {($dy + $sy / [llength $iterms]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $mx $my] \
    -buffer_name slew_eco -net_name slew_eco_net
  utl::info FLW 1022 [format "Net %s: %d loads over the slew limit get a buffer at (%.1f, %.1f)." \
    $net_name [llength $iterms] $mx $my]
}

# This session puts the clock arrival that the west inputs count from 13 ps earlier than sign-off
# does (343 against 356 ps at the slow corner), so their setup reads that much better here and the
# margin covers it. Buffers are not removed, because the global router then merges the two nets'
# routes, which stopped on this slice with GRT-0703. After the round on p6 r2, sign-off read one
# path 25 ps worse than this session (_46473_ to u_drain.park_head[2], -7.1 ps) and one hold
# endpoint 11.5 ps worse (wr_data[20] to store_data[276], -1.5 ps), so the margins are 30 and 15.
set setup_margin 30
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# The platform bars every xp cell, the HB delay cells with them.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]

# HOLD AT THE ENDPOINTS
# repair_timing -hold puts its delay cells at the driver. In the first round (p3 eco) that was the
# port end of the write data wires, 40 to 100 um long: an HB4 then drove the whole wire, read a
# 354 ps slew at sign-off and took setup to -101.6 ps, where the session, timing the new nets by
# estimate, had read +20 ps. Hold is therefore repaired only here: each endpoint short of hold
# gets delay cells beside its own pin, each sized up until hold is met or setup would drop under
# its margin, and a second or third in series if the largest is not enough.
proc pin_slack {pin side} {
  return [get_property [sta::find_pin $pin] slack_$side]
}

proc delay_at_pin {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [sta::find_pin $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_pin -net_name hold_pin_net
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

# A cell added here can move other endpoints under the margin, so the search is repeated.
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
report_check_types -max_slew -violators

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move, and get their own status
# back afterwards.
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
set added 0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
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
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 981 "Repair added $added cells, resized or moved $changed and removed $removed."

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
utl::info FLW 982 "Rerouting [dict size $touched] nets, $destroyed of them with their old wires taken off."

# ROUTE
global_route -end_incremental -verbose

# The router can stop on a pin of an untouched net that has lost its access point beside a new
# or moved cell (DRT-1231). The wire of that pin's net is taken off too and the route run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 20 -verbose 1]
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

# FOR THE FINAL REPORT AND GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
