source $::env(SCRIPTS_DIR)/load.tcl

# TIMING ECO OF THE ROUTED TOP
# One repair round on the routed top, the last stage of its flow: clock pin slew, pin slew and
# capacitance, setup, and hold beside each endpoint. Only new and resized cells move, and only
# the nets that the round changes are routed again.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
remove_fillers
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# Wires are estimated first, so that repair has a wire model for every net that it changes, and
# the flow's extraction of the routed top then replaces the estimate on every net. On the slice
# that extraction gave the same hold and clock slew at every pin as sign-off's (p6 r2).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# BEFORE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
# Each cell's master, place and status, and each signal net's pins, so that the cells and nets
# that the repair changes can be found afterwards.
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

# ROUTING SETTINGS
# The incremental route takes the settings of the top's global routing step: its layer and
# region adjustments, and new cells kept off the slices before each legalization.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS_DIR)/top_grt_pre.tcl
global_route -start_incremental

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps at the typical corner. Each leaf net with a
# clock pin over 60 ps at the slow corner first gets its driver sized up; sinks still over then
# get a clock buffer of their own at their centre, driven from that net.
set clock_slew_limit 60
proc slow_clock_pins {limit} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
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
      utl::info FLW 1201 "Clock net $net_name: [$driver getName] sized up to [lindex $clock_sizes [expr {$size + 1}]]."
    }
  }
}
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
  set count [llength $sinks]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name clkbuf_eco -net_name clknet_eco
  utl::info FLW 1202 "Clock net $net_name: $count sinks over $clock_slew_limit ps get a buffer of their own."
}
foreach net [$block getNets] {
  if {[string match clknet_eco* [$net getName]]} {
    $net setSigType CLOCK
  }
}
dict for {net_name sinks} [slow_clock_pins $clock_slew_limit] {
  utl::warn FLW 1203 "Clock net $net_name keeps [llength $sinks] pins over $clock_slew_limit ps."
}

# PIN SLEW AND CAPACITANCE
# The kit's slew limit is 320 ps. Repair aims 5% under it, since the extraction reads the routed
# wires a little longer than the repair's estimate of the nets that it changes.
repair_design -slew_margin 5 -cap_margin 5 -verbose

# LONG ROUTED NETS
# repair_design sizes nets by their estimated wire, and a routed net that detours is longer.
# Loads still over the limit get a buffer halfway between their driver and their centre,
# driving only them.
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
  utl::info FLW 1204 [format "Net %s: %d loads over the slew limit get a buffer at (%.1f, %.1f)." \
    $net_name [llength $iterms] $mx $my]
}

# SETUP
# The margins are the slice's (30 ps setup, 15 ps hold), whose rounds read sign-off up to 25 ps
# worse on setup and 11.5 ps on hold than the repairing session. Buffers are not removed, since
# the router then merges the two nets' routes.
set setup_margin 30
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# The platform bars every xp cell, the HB delay cells with them.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]

# HOLD AT THE ENDPOINTS
# repair_timing -hold puts its delay cells at the driver, which on the top is often the far end
# of a long wire. Each endpoint short of hold gets delay cells beside its own pin (for a slice
# pin, in the channel or strip beside it, where the legalizer moves cells off the slices), each
# sized up until hold is met or setup would drop under its margin, and a second or third in
# series if the largest is not enough.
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
  utl::info FLW 1205 "Round $round: [llength $short_pins] endpoints under the hold margin."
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
      utl::warn FLW 1206 "$pin keeps hold $hold ps at setup $setup ps, with [llength $cells] delay cells."
    } else {
      utl::info FLW 1207 "$pin: hold $hold ps, setup $setup ps, with [join $cells {, }]."
    }
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move (off the slices first),
# and get their own status back afterwards.
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  incr held
}
utl::info FLW 1208 "Held $held unchanged cells in place."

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
utl::info FLW 1209 "Repair added $added cells, resized or moved $changed and removed $removed."

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# Every signal wire is taken off, and the detailed router routes the whole top again from the
# global guides: the guides of the nets that changed come from the incremental global route
# below, and every other net keeps those of the flow's own global route, which the database
# holds. With the untouched wires kept (p9 r4's first ECO run), the router stopped 18 minutes
# into its first iteration on a pin beside a new cell that had lost its access point (DRT-1231),
# and its second try, after that net's wire was taken off, met 15,711 violations in its first
# tenth against 343; routing from the guides alone reads pin access afresh for every cell.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr destroyed [destroy_wire $net]
}
utl::info FLW 1210 "Rerouting [dict size $touched] changed nets globally; $destroyed wires taken off for detailed routing from the guides."

# ROUTE
# The router halves M6 over the slices (top_grt_pre.tcl), so the routed top reads as overflow
# there, and an incremental route that must end clean would stop (GRT-0116). The congestion is
# allowed, with no extra iteration (top_grt_pre.tcl).
::rpb_grt_global_route -end_incremental -allow_congestion -congestion_iterations 0 -verbose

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
    utl::warn FLW 1211 "No access point on $pin, so [$net getName] is routed again."
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

# FOR THE FINAL REPORT AND GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
