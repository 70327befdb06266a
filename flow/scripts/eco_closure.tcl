source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED SLICE
# The timing ECO of the slice, one round on the base layout, timed with the flow's extraction of
# it, which reads the same figures as sign-off's. Its steps answer what routed slices have shown:
# clock buffers too weak for their leaves (a BUFx4 driving 25 registers at 84 ps launched the
# worst setup path of run p7 r1 50 ps late); long clock wires above late port registers (a write
# data branch net routed over 4.7 kOhm and 80 um clocked 17 port registers up to 76 ps after the
# mean); loads over the slew limit by their routed wire; and setup and hold at the endpoints.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
remove_fillers

# PARASITICS BEFORE THE CONSTRAINTS
# The port budgets count from the register that the SDC finds nearest the mean clock arrival at
# both corners, with the delays that it sees when it is read. Read before any parasitics, on the
# base of p9 it took a register 6.4 ps before the mean at SS and 5.9 ps before it at FF, so port
# paths read that much less hold and more setup than sign-off's (setup -93.4 against -100.5 ps).
# With the extraction read first, the register lies within 0.7 ps of the mean at both corners.
# The SDC's output loads are read after the extraction, which is therefore read again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
source $::env(FLOW_SCRIPTS_DIR)/sdc_after_tree.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

proc reference_offsets {} {
  # How far the SDC's reference register lies from the mean clock arrival at each corner, in ps.
  set names [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $names] != 1} {
    utl::error FLW 1056 "Expected one reference register of core_clk, found [llength $names]."
  }
  set pin $::clock_arrival::chosen([lindex $names 0])
  set means [lindex [::clock_arrival::measure core_clk] 2]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk]
  set offsets {}
  foreach corner {slow fast} {
    dict set offsets $corner [expr {([dict get $arrivals $corner] - [dict get $means $corner]) * 1e12}]
  }
  utl::info FLW 1057 [format "Reference register %s: %+.1f ps from the mean at SS, %+.1f ps at FF." \
    [string range [lindex $names 0] 9 end] [dict get $offsets slow] [dict get $offsets fast]]
  return $offsets
}
reference_offsets

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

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

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# The base extraction keeps a split clock net's whole wire and has no node for the new buffer's
# input (STA-1651), so that input is timed as if it sat on the driver. In run p8 r1 the repeater
# above u_verdict.store_data[346] read 15.7 ps at the fast corner against sign-off's 61.8, and the
# hold step saw +65.5 ps where sign-off found -27.1. Every net on a clock buffer made here, and the
# net that a copied driver keeps, is therefore estimated again after the extraction is read.
set split_pins {}
proc estimate_split_nets {} {
  set pins $::split_pins
  foreach inst [get_cells -quiet {clkbuf_branch_* clkbuf_copy_* clkbuf_repeat* clkbuf_port*}] {
    lappend pins [get_pins [get_full_name $inst]/A] [get_pins [get_full_name $inst]/Y]
  }
  foreach pin $pins {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  sta::delays_invalid
  utl::info FLW 1052 "Estimated the nets at [llength $pins] pins of split clock nets again."
}

# SLOW CLOCK BRANCHES
# The tree stage can leave one buffer driving leaf buffers over a wide area. On p9's base,
# clknet_1_1__leaf of the write data gate g_write_data[1] drove 16 leaf buffers over 268 um of
# routed wire (M4 and M5) from (81.7, 104.6), and its far leaf inputs read up to 292 ps of slew
# and 100 ps of wire delay at SS. In run p9 r3 the latest port register at sign-off
# (u_verdict.store_data[366], 80 ps after the mean against the 50 ps limit) and all 53 of its hold
# misses at FF hang on that net. Copies of leaf drivers made later hang on such a net, after which it is timed
# by estimate, which read those registers within 32 ps of the mean. So, first and by the
# extraction: a clock net whose buffer inputs read over 200 ps of slew gets a copy of its driver,
# on the driver's own input net, at the centre of those inputs; the copy takes them and every
# sink nearer to it than to the driver. On p9's base only that one net is over 200 ps; the next
# slowest buffer input on a clock net reads 161 ps.
set branch_slew_limit 200
set branches 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set slow_sinks {}
  foreach iterm [clock_sinks $net] {
    if {[[[$iterm getInst] getMaster] isSequential]} continue
    if {[get_property [sta_pin $iterm] slew_max] > $branch_slew_limit} { lappend slow_sinks $iterm }
  }
  if {$slow_sinks eq ""} continue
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
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_branch_$branches]
  $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block clknet_branch_$branches]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $copy_net
  lappend split_pins [sta_pin $driver]
  incr branches
  set moved 0
  foreach iterm [clock_sinks $net] {
    lassign [$iterm getAvgXY] found px py
    if {[lsearch -exact $slow_sinks $iterm] >= 0
        || abs($px - $cx) + abs($py - $cy) < abs($px - $dx) + abs($py - $dy)} {
      $iterm disconnect
      $iterm connect $copy_net
      incr moved
    }
  }
  utl::info FLW 1059 [format "Clock net %s: %d buffer inputs over %d ps; a copy of its driver at (%.1f, %.1f) takes %d sinks." \
    [$net getName] [llength $slow_sinks] $branch_slew_limit [expr {$cx / $dbu}] [expr {$cy / $dbu}] $moved]
}
utl::info FLW 1060 "Split $branches slow clock branches."
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
estimate_split_nets

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps at the typical corner. In run p8 r1 a BUFx24
# leaf driver fed 36 registers, 25 of them up to 126 ps. A buffer in series would clock the slow
# sinks about 30 ps later, which costs hold on the port registers, so the leaf driver is copied:
# the copy hangs on the same input net, stands at the centre of the slow sinks, and takes every
# sink nearer to it than to the driver, besides the slow sinks themselves.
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
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
      || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
    utl::warn FLW 1050 "Clock net $net_name: its driver is no buffer, so it is left as it is."
    continue
  }
  set input [[$driver getInst] findITerm A]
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

  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_copy_$copies]
  $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block clknet_copy_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $copy_net
  lappend split_pins [sta_pin $driver]
  incr copies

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
  utl::info FLW 1051 [format "Clock net %s: %d sinks over %d ps; a copy of its driver at (%.1f, %.1f) takes %d sinks." \
    $net_name [llength $slow_sinks] $clock_slew_limit [expr {$cx / $dbu}] [expr {$cy / $dbu}] $moved]
}

# The resizer does not follow cells and nets made in the database, so the parasitics are
# estimated and read again.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
estimate_split_nets

# WEAK CLOCK DRIVERS
# A clock buffer sized for a few sinks can come to drive many (in run p7 r1 a BUFx4 copy drove 25
# registers at 84 ps). A clock net driven by a buffer under BUFx12 whose
# slowest sink reads over 45 ps of slew gets a BUFx12 in its driver's place.
set weak_clock_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[lsearch -exact $weak_clock_cells [[$inst getMaster] getName]] < 0} continue
  set worst 0.0
  foreach iterm [clock_sinks $net] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst > 45} {
    utl::info FLW 1030 [format "Clock net %s: %d sinks, slowest %.1f ps; %s (%s) becomes a BUFx12." \
      [$net getName] [llength [clock_sinks $net]] $worst [$inst getName] [[$inst getMaster] getName]]
    replace_cell [$inst getName] BUFx12_ASAP7_75t_L
    incr sized
  }
}
utl::info FLW 1031 "Sized up $sized clock drivers."
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
estimate_split_nets

# LONG CLOCK WIRES ABOVE LATE PORT REGISTERS
# Sign-off holds every port register within 50 ps of the mean clock arrival at the slow corner.
# A port register more than 35 ps after the mean is followed up its clock path to the buffer or
# gate input with the slowest slew; over 100 ps that input is at the far end of a long wire,
# which gets a BUFx12 repeater at the middle of the shortest path clear of the macros, driving
# only that input. Splitting the wire takes about half its RC delay off every register below.
source $::env(FLOW_SCRIPTS_DIR)/port_latency.tcl

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

proc leg_blocked {x0 y0 x1 y1} {
  # A horizontal or vertical leg that runs through a macro's inside.
  foreach box $::macro_boxes {
    if {$y0 == $y1} {
      if {$y0 > [$box yMin] && $y0 < [$box yMax] && max($x0, $x1) > [$box xMin]
          && min($x0, $x1) < [$box xMax]} { return 1 }
    } elseif {$x0 > [$box xMin] && $x0 < [$box xMax] && max($y0, $y1) > [$box yMin]
              && min($y0, $y1) < [$box yMax]} { return 1 }
  }
  return 0
}

proc port_arrivals {} {
  # Sign-off also holds the ends of the scan chains to the skew limit (895 registers against the
  # 884 of port_register_clocks in run p8 r1), such as u_free_pool.g_bank[1].u_recycle.entries[2][3]
  # at scan_out[2], 54.7 ps after the mean.
  set clock_pins [port_register_clocks slow]
  foreach path [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay max -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "output"} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    if {$clock_pin ne ""} { lappend clock_pins [get_full_name $clock_pin] }
  }
  foreach port [get_ports {scan_out[*]}] {
    set path [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0]
    if {$path eq ""} continue
    set start [get_property $path startpoint]
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
    if {$clock_pin ne ""} { lappend clock_pins [get_full_name $clock_pin] }
  }
  set arrivals {}
  foreach pin [lsort -unique $clock_pins] {
    set corners [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] core_clk]
    lappend arrivals [list $pin [expr {[dict get $corners slow] * 1e12}]]
  }
  return $arrivals
}

proc register_mean {} {
  # Sign-off's mean is over every register of the tree, not over the port registers alone.
  return [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e12}]
}

proc clock_path_inputs {iterm} {
  # The clock inputs of the buffers and gates above a register's clock pin, nearest first.
  set inputs {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    lappend inputs $input
    set net [$input getNet]
  }
  return $inputs
}

proc path_length {points} {
  set length 0
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc path_clear {points} {
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    if {[leg_blocked {*}[lrange $points $i [expr {$i + 3}]]]} { return 0 }
  }
  return 1
}

proc path_middle {points} {
  set half [expr {[path_length $points] / 2.0}]
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$half <= $leg} {
      if {$y0 == $y1} { return [list [expr {$x0 + ($x1 > $x0 ? $half : -$half)}] $y0] }
      return [list $x0 [expr {$y0 + ($y1 > $y0 ? $half : -$half)}]]
    }
    set half [expr {$half - $leg}]
  }
  return [lrange $points end-1 end]
}

proc repeater_point {x0 y0 x1 y1} {
  # The middle of the shortest path from (x0, y0) to (x1, y1) whose legs all clear the macros:
  # either L path (horizontal leg first on a tie), or a path that goes round a macro with one leg
  # 2 um outside one of its edges. In run p7 r2 both L paths of one clock wire crossed bank 2's
  # low macro; the repeater went to the corner of one of them, and the router took its wire round
  # the macro's top at 159 ps of slew. An empty list if no such path clears the macros.
  set margin [expr {2 * $::dbu}]
  set die [$::block getDieArea]
  set candidates [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
  foreach box $::macro_boxes {
    foreach x [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] {
      if {$x > [$die xMin] && $x < [$die xMax]} {
        lappend candidates [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
      }
    }
    foreach y [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]] {
      if {$y > [$die yMin] && $y < [$die yMax]} {
        lappend candidates [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
      }
    }
  }
  set best {}
  foreach points $candidates {
    if {![path_clear $points]} continue
    if {$best eq "" || [path_length $points] < [path_length $best]} { set best $points }
  }
  if {$best eq ""} { return {} }
  return [path_middle $best]
}

set arrivals [port_arrivals]
set mean [register_mean]
utl::info FLW 1032 [format "Port registers: %d, mean clock arrival at the registers %.1f ps." \
  [llength $arrivals] $mean]
set long_inputs [dict create]
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival <= $mean + 35} continue
  set slowest ""
  set slowest_slew 0.0
  foreach input [clock_path_inputs [sta::sta_to_db_pin [get_pins $pin]]] {
    set slew [get_property [sta_pin $input] slew_max]
    if {$slew > $slowest_slew} {
      set slowest $input
      set slowest_slew $slew
    }
  }
  if {$slowest ne "" && $slowest_slew > 100} {
    dict set long_inputs "[[$slowest getInst] getName]/[[$slowest getMTerm] getName]" \
      [list $slowest $slowest_slew]
    utl::info FLW 1033 [format "Late port register %s: %.1f ps; slowest clock input above it %s/%s at %.1f ps." \
      $pin $arrival [[$slowest getInst] getName] [[$slowest getMTerm] getName] $slowest_slew]
  } else {
    utl::warn FLW 1034 [format "Late port register %s: %.1f ps, and no clock input above it over 100 ps." \
      $pin $arrival]
  }
}
dict for {name entry} $long_inputs {
  lassign $entry input slew
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 1048 "Clock input $name hangs on the clock port's net and gets no repeater."
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$input getAvgXY] found sx sy
  set point [repeater_point $dx $dy $sx $sy]
  if {$point eq ""} {
    utl::warn FLW 1049 "Clock input $name: no path to its driver clears the macros, so it gets no repeater."
    continue
  }
  lassign $point mx my
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [sta_pin $input] \
    -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
    -buffer_name clkbuf_repeat -net_name clknet_repeat
  utl::info FLW 1035 [format "Clock input %s (%.1f ps, %.1f um from its driver) gets a repeater at (%.1f, %.1f)." \
    $name $slew [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}] \
    [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
}
foreach net [$block getNets] {
  if {[string match clknet_repeat* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# The resizer does not follow nets made in the database, so the parasitics are estimated and read
# again, and the split nets estimated once more.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
estimate_split_nets

# EARLY PORT REGISTERS
# A port register more than 40 ps before the mean gets a clock buffer of its
# own in series. A late one is reported.
set arrivals [port_arrivals]
set mean [register_mean]
utl::info FLW 1036 [format "Port registers after the repeaters: mean clock arrival %.1f ps." $mean]
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival < $mean - 40} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found px py
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name clkbuf_port -net_name clknet_port
    utl::info FLW 1037 [format "Port register %s: %.1f ps, early by %.1f ps, gets a clock buffer." \
      $pin $arrival [expr {$mean - $arrival}]]
  } elseif {$arrival > $mean + 40} {
    utl::warn FLW 1038 [format "Port register %s: %.1f ps, late by %.1f ps." $pin $arrival [expr {$arrival - $mean}]]
  }
}
foreach net [$block getNets] {
  if {[string match clknet_port* [$net getName]]} {
    $net setSigType CLOCK
  }
}
estimate_split_nets

# SLEW
# The kit's limit is 320 ps. repair_design sizes by estimate, so loads still over the limit by
# their extracted wire get a buffer halfway between their driver and their centre. A net whose
# driver it resizes is timed by estimate from then on, so the loads over the limit are listed
# before the repair as well, and those whose net it leaves with the same pins get the buffer too.
# In run p8 r1 it sized up the driver of u_queue.g_context[6].u_context.tunnel[11] SI, whose wire
# is routed round the bottom edge at three times its length, and the pin signed off at 489.8 ps.
# The reroute added 38 to 51 ps to three buffer trees that read 275 to 289 ps here, so the
# margin is 15%.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::teeStringEnd]
  set loads [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
    set pin_object [sta::find_pin $pin]
    if {$pin_object eq "" || [get_property $pin_object direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin_object]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    dict lappend loads [[$iterm getNet] getName] $iterm
  }
  return $loads
}

set extracted_loads [slew_violators]
set extracted_pins [dict map {net_name iterms} $extracted_loads { net_pins [$block findNet $net_name] }]
repair_design -slew_margin 15 -verbose
set long_loads [slew_violators]
dict for {net_name iterms} $extracted_loads {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [dict exists $long_loads $net_name]
      || [net_pins $net] ne [dict get $extracted_pins $net_name]} continue
  utl::info FLW 1053 "Net $net_name: [llength $iterms] loads over the slew limit by extraction, left as they were by repair_design."
  dict set long_loads $net_name $iterms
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
    lappend loads [sta_pin $iterm]
  }
  set mx [expr {($dx + $sx / [llength $iterms]) / 2.0 / $dbu}]
  set my [expr {($dy + $sy / [llength $iterms]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $mx $my] \
    -buffer_name slew_close -net_name slew_close_net
  utl::info FLW 1039 [format "Net %s: %d loads over the slew limit get a buffer at (%.1f, %.1f)." \
    $net_name [llength $iterms] $mx $my]
}

# DELAY CELLS ON SETUP PATHS
# The tree stage's hold repair puts delay cells on port nets ahead of the input buffer, where
# they drive the wire to the registers: on the base of run p9 r1, HB4xp67 hold10682 on wr_data[33]
# took 180 ps at SS into 7.8 fF, and u_verdict.store_data[33] read -93.4 ps. The later repairs
# cannot resize them, since the platform bars the xp cells, so a delay cell on a path under the
# setup margin becomes a BUFx2 here, and the hold step below gives its endpoints the hold they
# need at their own pins, where a delay cell drives only that pin.
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set slow_delays [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 30 -group_path_count 5000 \
                -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [get_cells -of_objects $pin]
    if {[lsearch -exact $delay_masters [get_property $inst ref_name]] >= 0} {
      dict set slow_delays [get_full_name $inst] [get_property $inst ref_name]
    }
  }
}
dict for {name master} $slow_delays {
  replace_cell $name BUFx2_ASAP7_75t_R
}
utl::info FLW 1054 "[dict size $slow_delays] delay cells on paths under the setup margin become BUFx2."

# SETUP
# The changed nets are timed by estimate, which read 25 to 30 ps better than the routed result in
# the first round of p7 r1 (-4.4 against -34.0 ps), so the margin is 30 ps.
set setup_margin 30
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# HOLD AT THE ENDPOINTS
# Delay cells go beside the endpoint's own pin, each sized up until hold
# is met or setup would drop under its margin. The margin is 15 ps, and 25 ps on paths from an
# input port, whose nets are the longest that the reroute changes. The clock steps above move the
# mean and may move the reference register with it: where the register now lies after the mean at
# FF, port paths read that much more hold here than at sign-off, and their margin grows by as much.
# Until p9 the SDC was read before the extraction and the port margin was 50 ps; at the write data
# port registers the delay that it took at FF cost 2.5 times as much at SS, and setup failed there.
set setup_margin 10
set hold_margin 15
set reference_fast [dict get [reference_offsets] fast]
set port_hold_margin [expr {25 + max(0.0, $reference_fast)}]
utl::info FLW 1058 [format "Hold margin %d ps, on paths from input ports %.1f ps." $hold_margin $port_hold_margin]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]

proc pin_slack {pin side} {
  return [get_property [sta::find_pin $pin] slack_$side]
}

proc delay_at_pin {pin margin} {
  # The new cell's two nets are estimated at once: the extraction has no node for the cell's input
  # (STA-1651), so that input would be timed as if it sat on the driver. On the p9 base, without
  # this, u_verdict.store_data[54] left the step at setup -9.7 ps and read -83.4 ps once its
  # driver's net was estimated. A cell that takes setup under the margin is taken out again, and
  # an empty string returned.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  set load_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [sta::find_pin $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_close -net_name hold_close_net
  set new_net [$iterm getNet]
  foreach net_iterm [$new_net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set delay_inst [$net_iterm getInst]
    }
  }
  set delay [$delay_inst getName]
  est::estimate_parasitic_net [sta::find_net [$load_net getName]]
  est::estimate_parasitic_net [sta::find_net [$new_net getName]]
  if {[pin_slack $pin max] < $::setup_margin} {
    $iterm disconnect
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $new_net
    $iterm connect $load_net
    est::estimate_parasitic_net [sta::find_net [$load_net getName]]
    return ""
  }
  set kept [lindex $::delay_cells 0]
  foreach cell [lrange $::delay_cells 1 end] {
    if {[pin_slack $pin min] >= $margin} break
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
  # A slack query renews the search and frees the path ends, so the pins are listed first.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $port_hold_margin] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set margin $hold_margin
    if {[[get_property $path_end startpoint] is_top_level_port]} {
      set margin $port_hold_margin
    }
    lappend candidates [list [get_full_name $pin] $margin]
  }
  set short_pins {}
  foreach entry $candidates {
    lassign $entry pin margin
    if {[pin_slack $pin min] < $margin} {
      lappend short_pins $entry
    }
  }
  utl::info FLW 1040 "Round $round: [llength $short_pins] endpoints under the hold margin."
  if {$short_pins eq ""} break
  foreach entry $short_pins {
    lassign $entry pin margin
    set cells {}
    while {[llength $cells] < 3 && [pin_slack $pin min] < $margin
           && [pin_slack $pin max] >= $setup_margin} {
      set cell [delay_at_pin $pin $margin]
      if {$cell eq ""} break
      lappend cells $cell
    }
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$hold < $margin} {
      utl::warn FLW 1041 "$pin keeps hold $hold ps against $margin at setup $setup ps, with [llength $cells] delay cells."
    } else {
      utl::info FLW 1042 "$pin: hold $hold ps, setup $setup ps, with [join $cells {, }]."
    }
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
set arrivals [port_arrivals]
set mean [register_mean]
set sorted [lsort -real -index 1 $arrivals]
utl::info FLW 1043 [format "Port registers before routing: mean %.1f ps, earliest %.1f ps, latest %.1f ps." \
  $mean [lindex $sorted 0 1] [lindex $sorted end 1]]

# A probe (ECO_PROBE=1) ends here, before the database is changed for routing.
if {[info exists ::env(ECO_PROBE)] && $::env(ECO_PROBE) eq "1"} {
  utl::info FLW 1055 "Probe: the round stops before legalization and routing."
  exit
}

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
utl::info FLW 1044 "Held $held unchanged cells in place."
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

# ROUTE
global_route -end_incremental -verbose

# Every signal wire is then taken off, and the router routes the whole slice again from the
# guides, as the base route does. The changed nets have new guides from the incremental route
# above and every other net keeps its own. The wires go only after that route, which otherwise
# takes every net as changed and stops on congestion (GRT-0232). With the untouched wires kept,
# the second round of p7 r1 ended with 7 markers after 20 iterations, and the first run of its
# third round still had 90 after 28, the later ones 13 minutes each; the base route from the same
# guides ended with 1.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr destroyed [destroy_wire $net]
}
utl::info FLW 1046 "Added $added cells; [dict size $touched] nets changed; $destroyed wires taken off for routing from the guides."

# The later iterations, with few markers left, take seconds each, so this round allows 40.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_closure_drc.rpt -droute_end_iter 40 -verbose 1]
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
    utl::warn FLW 1047 "No access point on $pin, so [$net getName] is routed again."
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

# The threshold swaps (eco_vt_swap.tcl) read this database and write the round's 6_1_fill.odb.
write_db $::env(RESULTS_DIR)/6_1_eco_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_eco_route.sdc
