# THE TOP'S CLOCK TREE
# A trunk from the clk port to the die centre, branches from there to every sink region, and one
# buffer chain to each slice's clock pin. The tree builder only makes the local trees below the
# taps (CTS_ARGS lists their nets). Right after it, every register group and slice pin is padded
# to its target (BALANCING below), ahead of the flow's repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  utl::error FLW 1001 "No clk port on the top."
}
set root_net [$clock_port getNet]

# Every buffer of the tree is SLVT. The flow's repair swaps slower clock buffers for SLVT ones
# where that helps a path, which undid the balance (the west strip came 60 ps early in a trial
# with LVT buffers), and the resizer cannot be kept off them without also keeping the repair off
# the gates' enable nets.
set trunk_cell BUFx16f_ASAP7_75t_SL
set branch_cell BUFx12_ASAP7_75t_SL
set buffer_spacing [expr {80 * $dbu}]

# SLICE ARRAY
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpb_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 1002 "Expected eight rpb_slice instances, found [llength $slices]."
}
set column_starts [lsort -integer -unique [lmap slice $slices {[$slice getBBox] xMin}]]
set column_ends [lsort -integer -unique [lmap slice $slices {[$slice getBBox] xMax}]]
set row_bottoms [lsort -integer -unique [lmap slice $slices {[$slice getBBox] yMin}]]
set row_tops [lsort -integer -unique [lmap slice $slices {[$slice getBBox] yMax}]]
if {[llength $column_starts] != 4 || [llength $row_bottoms] != 2} {
  utl::error FLW 1003 "Expected the slices in four columns and two rows."
}
set core [$block getCoreArea]
set ::rpb_tree_edges [list $column_starts $column_ends $row_bottoms $row_tops]

# Sink regions: the west, east and north strips, the three channels between slice columns, and
# the channel between the slice rows cut into four pieces, one under each slice column.
proc ::rpb_tree_region {x y} {
  lassign $::rpb_tree_edges starts ends bottoms tops
  if {$y > [lindex $tops 1]} { return north }
  if {$x < [lindex $starts 0]} { return west }
  if {$x > [lindex $ends 3]} { return east }
  for {set column 0} {$column < 3} {incr column} {
    if {$x > [lindex $ends $column] && $x < [lindex $starts [expr {$column + 1}]]} { return channel$column }
  }
  if {$y > [lindex $tops 0] && $y < [lindex $bottoms 1]} {
    for {set column 0} {$column < 4} {incr column} {
      if {$x >= [lindex $starts $column] && $x <= [lindex $ends $column]} { return row$column }
    }
  }
  return slice
}

# A point moved into its region's strip or channel, for a gate or tap at the centre of sinks
# that lie on both sides of a slice edge.
proc ::rpb_tree_into_region {region x y} {
  lassign $::rpb_tree_edges starts ends bottoms tops
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  switch $region {
    west { set x [expr {min($x, [lindex $starts 0] - $margin)}] }
    east { set x [expr {max($x, [lindex $ends 3] + $margin)}] }
    north { set y [expr {max($y, [lindex $tops 1] + $margin)}] }
    channel0 - channel1 - channel2 {
      set column [string index $region end]
      set x [expr {([lindex $ends $column] + [lindex $starts [expr {$column + 1}]]) / 2}]
    }
    row0 - row1 - row2 - row3 {
      set column [string index $region end]
      set x [expr {max([lindex $starts $column] + $margin, min($x, [lindex $ends $column] - $margin))}]
      set y [expr {([lindex $tops 0] + [lindex $bottoms 1]) / 2}]
    }
  }
  return [list $x $y]
}

proc ::rpb_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads ({item x y}) cut in halves along the longer side until each group spans at most span and
# holds at most size.
proc ::rpb_tree_split {loads span size} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($dx + $dy <= $span && [llength $loads] <= $size)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::rpb_tree_split [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
    [::rpb_tree_split [lrange $sorted $half end] $span $size]]
}

# Die centre: the middle channel at the height of the row channel
set centre_x [expr {([lindex $column_ends 1] + [lindex $column_starts 2]) / 2}]
set centre_y [expr {([lindex $row_tops 0] + [lindex $row_bottoms 1]) / 2}]
set north_y [expr {([lindex $row_tops 1] + [$core yMax]) / 2}]
set channel_half [expr {([lindex $column_starts 1] - [lindex $column_ends 0]) / 2}]

# SINKS OF THE ROOT NET
set gates {}
set slice_pins {}
set registers {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "rpb_slice"} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
utl::info FLW 1004 "clk drives [llength $registers] registers, [llength $gates] clock gates and [llength $slice_pins] slice clock pins."

# CLOCK GATES WITH THEIR REGISTERS
# Each gate's registers are grouped by region and then cut into clusters of at most 20 within
# 30 um, and every cluster gets a gate of its own (ICGx4) beside it that drives its registers
# directly. The first cluster keeps the gate, the others get copies with the same enable and test
# enable. No gated net then crosses a region, which the tree builder answers by copying the gate
# itself and feeding the copy from wherever the gate is, and no gate has a tree of its own, so a
# gate's clock leads its registers only by the gate's delay and the enable keeps most of the
# cycle.
set leaf_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
if {$leaf_gate eq "NULL"} {
  utl::error FLW 1009 "No ICGx4_ASAP7_75t_L in the libraries."
}
set gate_groups {}
set ::rpb_tree_gate_regions [dict create]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [::rpb_tree_centre [$iterm getInst]] x y
    dict lappend groups [::rpb_tree_region $x $y] [list $iterm $x $y]
  }
  set copies 0
  dict for {region members} $groups {
    foreach cluster [::rpb_tree_split $members [expr {30 * $dbu}] 20] {
      set count [llength $cluster]
      set x [expr {[tcl::mathop::+ {*}[lmap m $cluster {lindex $m 1}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap m $cluster {lindex $m 2}]] / $count}]
      if {$copies == 0} {
        set owner $gate
        $owner swapMaster $leaf_gate
      } else {
        set owner [odb::dbInst_create $block $leaf_gate "[$gate getName]_$copies"]
        foreach pin {CLK ENA SE} {
          [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_$copies"]
        $copy_net setSigType CLOCK
        [$owner findITerm GCLK] connect $copy_net
        foreach member $cluster {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      incr copies
      lassign [::rpb_tree_into_region $region $x $y] x y
      set box [$owner getBBox]
      $owner setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $owner setPlacementStatus PLACED
      lappend gate_groups [list $owner $region $count]
      dict set ::rpb_tree_gate_regions [$owner getName] $region
    }
  }
}
utl::info FLW 1005 "[llength $gates] clock gates became [llength $gate_groups], one a register cluster."

# GATE ENABLES
# The copies share their gate's enable net, which then reaches every cluster of the gate. In p6
# r3 the repair after the tree made one chain of buffers of the ingress's I3 enable: it ran from
# i2_valid to the inverter after it, which placement had left at the centre of its few loads of
# that time, and back, so that a copy 40 um from i2_valid was 20 buffers and 1.4 ns away. An
# inverter or buffer that drives an enable is now taken off the placement's repeaters and moved
# beside the register or gate that they repeat, and every group of copies within 60 um gets a
# buffer of its own on the enable.
set enable_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set enable_buffers 0
set enable_nets [dict create]
foreach gate $gates {
  set enable_net [[$gate findITerm ENA] getNet]
  if {$enable_net ne "NULL"} {
    dict set enable_nets [$enable_net getName] $enable_net
  }
}
set moved_drivers 0
dict for {name enable_net} $enable_nets {
  set driver [$enable_net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {[regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]] && $input ne "NULL"
        && [$input getNet] ne "NULL" && [$driver_inst getPlacementStatus] eq "PLACED"} {
      # Up through the placement's repeaters to the register or gate that they repeat.
      set source_net [$input getNet]
      while {[$source_net getFirstOutput] ne "NULL"} {
        set upstream [[$source_net getFirstOutput] getInst]
        set upstream_input [$upstream findITerm A]
        if {![string match BUF* [[$upstream getMaster] getName]] || $upstream_input eq "NULL"
            || [$upstream_input getNet] eq "NULL"} break
        set source_net [$upstream_input getNet]
      }
      if {[$source_net getFirstOutput] ne "NULL"} {
        if {$source_net ne [$input getNet]} {
          $input disconnect
          $input connect $source_net
        }
        lassign [::rpb_tree_centre [[$source_net getFirstOutput] getInst]] x y
        set box [$driver_inst getBBox]
        $driver_inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        incr moved_drivers
      }
    }
  }

  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [::rpb_tree_centre [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 8} continue
  foreach group [::rpb_tree_split $loads [expr {60 * $dbu}] 16] {
    if {[llength $group] < 2} continue
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap m $group {lindex $m 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap m $group {lindex $m 2}]] / $count}]
    set buffer [odb::dbInst_create $block $enable_cell "enable_buffer_$enable_buffers"]
    $buffer setLocation [expr {$x - [$enable_cell getWidth] / 2}] [expr {$y - [$enable_cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    set group_net [odb::dbNet_create $block "enable_net_$enable_buffers"]
    [$buffer findITerm Y] connect $group_net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr enable_buffers
  }
}
utl::info FLW 1023 "Gate enables: [dict size $enable_nets] nets, $moved_drivers drivers moved to their source, $enable_buffers buffers for groups of gate copies."

# BUFFER CHAINS
# A chain starts with a buffer at its first point and puts one at most every buffer_spacing along
# the path, the last one at its end. It returns the net of its last buffer.
proc ::rpb_tree_chain {name points input cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set stages [expr {int(ceil(double($length) / $::rpb_tree_spacing))}]
  set net $input
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set walk [expr {$stages ? $length * $stage / $stages : 0}]
    set x [lindex $points 0 0]
    set y [lindex $points 0 1]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$walk <= $piece} {
        set fraction [expr {$piece ? double($walk) / $piece : 0}]
        set x [expr {round([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}]
        set y [expr {round([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]
        break
      }
      set walk [expr {$walk - $piece}]
    }
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_${name}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend ::rpb_tree_nets $net
  }
  return $net
}
set ::rpb_tree_spacing $buffer_spacing
set ::rpb_tree_nets {}

# TRUNK
# Along the north strip to the middle channel, then down it to the die centre. Every sink comes
# off the root net, which is left with the port and the first trunk buffer.
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set hub [::rpb_tree_chain clock_trunk [list [list $port_x $north_y] [list $centre_x $north_y] \
  [list $centre_x $centre_y]] $root_net $trunk_cell]

# SINKS BY REGION
# Free registers and clock gates of a region hang on two taps of their own, so that the gated
# branch can be started earlier than the free one by what the gate and its tree add.
set region_sinks [dict create]
foreach iterm $registers {
  lassign [::rpb_tree_centre [$iterm getInst]] x y
  dict lappend region_sinks [::rpb_tree_region $x $y] [list free $iterm $x $y]
}
foreach entry $gate_groups {
  lassign $entry gate region count
  lassign [::rpb_tree_centre $gate] x y
  dict lappend region_sinks [::rpb_tree_region $x $y] [list gates [$gate findITerm CLK] $x $y]
}
if {[dict exists $region_sinks slice]} {
  foreach sink [dict get $region_sinks slice] {
    lassign $sink kind iterm x y
    utl::warn FLW 1008 "[[$iterm getInst] getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies over a slice."
  }
  utl::error FLW 1006 "[llength [dict get $region_sinks slice]] clock sinks lie over a slice."
}

# BRANCHES
# Each branch runs from the centre along the row channel, and up or down a channel or strip, to
# the centre of its region's sinks.
set ::rpb_tree_taps {}
set tap_nets {}
dict for {region sinks} $region_sinks {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap s $sinks {lindex $s 2}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap s $sinks {lindex $s 3}]] / $count}]
  lassign [::rpb_tree_into_region $region $x $y] x y
  switch -glob $region {
    west { set path [list [list $centre_x $centre_y] [list [expr {[lindex $column_starts 0] - $channel_half}] $centre_y] [list $x $y]] }
    east { set path [list [list $centre_x $centre_y] [list [expr {[lindex $column_ends 3] + $channel_half}] $centre_y] [list $x $y]] }
    north { set path [list [list $centre_x $centre_y] [list $centre_x $north_y] [list $x $north_y]] }
    default { set path [list [list $centre_x $centre_y] [list $x $centre_y] [list $x $y]] }
  }
  set branch_net [::rpb_tree_chain clock_branch_$region $path $hub $branch_cell]
  set tap_x [lindex $path end 0]
  set tap_y [lindex $path end 1]
  foreach kind {free gates} {
    set members {}
    foreach sink $sinks {
      if {[lindex $sink 0] eq $kind} {
        lappend members [lindex $sink 1]
      }
    }
    if {![llength $members]} continue
    set tap_net [::rpb_tree_chain clock_tap_${region}_$kind [list [list $tap_x $tap_y] [list $tap_x $tap_y]] \
      $branch_net $branch_cell]
    foreach iterm $members {
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lappend ::rpb_tree_taps [list $region $kind [$tap_net getName]]
  }
}

# SLICE CLOCK PINS
# One chain a slice from the centre to the channel or strip beside its clock pin, which the tree
# builder leaves alone. The balancing pads it until the pin leads the registers by the slice's
# own insertion delay.
set ::rpb_tree_slices {}
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set stub_x [expr {[[$inst getBBox] xMin] - $channel_half}]
  set net [::rpb_tree_chain clock_slice_[$inst getName] [list [list $centre_x $centre_y] [list $stub_x $centre_y] \
    [list $stub_x $pin_y]] $hub $branch_cell]
  $iterm connect $net
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend ::rpb_tree_slices [list [$inst getName] [[$driver getInst] getName]]
    }
  }
}

# TRUNK RULE AND LAYERS
# Double width and spacing on M4 to M7 for the trunk, the branches and the slice chains. Every
# clock net between buffers is routed on M6 and M7, the top's highest signal layers.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_trunk]
foreach net $::rpb_tree_nets {
  if {[$net getName] in $tap_nets} continue
  $net setNonDefaultRule $rule
}
set_routing_layers -clock M6-M7

# LOCAL TREES
# The tree builder gets the taps and the register port's clock, and nothing else, so that the
# trunk, the branches and the gates' own nets are kept as they are.
set local_nets $tap_nets
set reg_clock [$block findBTerm reg_clk]
if {$reg_clock ne "NULL"} {
  lappend local_nets [[$reg_clock getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets [join $local_nets " "] -buf_list $branch_cell -root_buf $branch_cell \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none]
utl::info FLW 1007 "Trunk and branches: [llength $::rpb_tree_nets] nets; local trees on [llength $local_nets] nets."

# BALANCING
# Right after the tree builder, every register group (the free registers of a region, and the
# registers of each clock gate) is padded to the latest group's mean arrival, and each slice
# chain until the slice's clock pin leads that arrival by the slice's insertion delay from its
# own views. Arrivals are taken midway between early and late, as the port budgets count them
# (signoff's sdc.tcl, which the mode's SDC sources too), with estimated wires, and averaged over
# the flow's corners. Pads are BUFx2 cells at the tap, at the gate's clock pin or ahead of the
# slice chain's last buffer, and the flow's detailed placement legalizes them.
set ::rpb_tree_block $block
set ::rpb_tree_dbu $dbu
set ::rpb_tree_pad_cell BUFx2_ASAP7_75t_SL

# The clock pins below a net, through buffers, inverters and clock gates. Each gate's own
# registers are kept in ::rpb_tree_gate_leaves as well.
proc ::rpb_tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[::rpb_tree_leaves $output]
      }
    } elseif {[string match ICG* $master]} {
      set below [::rpb_tree_leaves [[$inst findITerm GCLK] getNet]]
      dict set ::rpb_tree_gate_leaves [$inst getName] $below
      lappend leaves {*}$below
    } else {
      lappend leaves [get_full_name [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return $leaves
}

# Arrivals in seconds by pin and corner: the registers of core_clk and the slice clock pins.
proc ::rpb_tree_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [get_full_name $pin] $corners
  }
  foreach entry $::rpb_tree_slices {
    set pin [sta::find_pin [lindex $entry 0]/clk]
    dict set arrivals [get_full_name $pin] \
      [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
  }
  return $arrivals
}

# Mean arrival in ps over the corners. Pins that are no register clock (the tree builder's dummy
# loads) are left out.
proc ::rpb_tree_mean {arrivals pins corners} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    foreach corner $corners {
      if {[dict exists $arrivals $pin $corner]} {
        set sum [expr {$sum + [dict get $arrivals $pin $corner]}]
        incr count
      }
    }
  }
  return [expr {$sum / $count * 1e12}]
}

# One pad more in front of all loads of a net, or of one pin.
proc ::rpb_tree_pad {where} {
  lassign $where kind name
  set loads {}
  if {$kind eq "net"} {
    foreach iterm [[$::rpb_tree_block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      } else {
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  } else {
    lassign [[sta::sta_to_db_pin [sta::find_pin $name]] getAvgXY] found x y
    lappend loads [sta::find_pin $name]
  }
  insert_buffer -buffer_cell $::rpb_tree_pad_cell -load_pins $loads \
    -location [list [expr {double($x) / $::rpb_tree_dbu}] [expr {double($y) / $::rpb_tree_dbu}]] \
    -buffer_name clkpad -net_name clknet_pad
}

proc ::rpb_tree_balance {} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block $::rpb_tree_block
  set dbu $::rpb_tree_dbu
  set corners $::env(CORNERS)

  # SLICE INSERTION DELAY
  # Midway between the min and max clock tree paths of the clk pin, in the slice's view of each
  # corner.
  set slice_insertion 0.0
  foreach corner $corners {
    set slice_lib ""
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *rpb_slice*.lib $lib]} {
        set slice_lib $lib
      }
    }
    if {$slice_lib eq ""} {
      utl::error FLW 1010 "No slice view among the $corner corner's Liberty files."
    }
    set channel [open $slice_lib]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      utl::error FLW 1011 "$slice_lib has no time unit of 1ps."
    }
    set insertion {}
    foreach kind {min max} {
      set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 1012 "No ${kind}_clock_tree_path on the clk pin of $slice_lib."
      }
      lappend insertion $value
    }
    set middle [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
    set slice_insertion [expr {$slice_insertion + $middle / [llength $corners]}]
    utl::info FLW 1013 [format "Slice insertion delay at the %s corner: %.1f ps (min %.1f, max %.1f)." \
      $corner $middle {*}$insertion]
  }

  # CLOCK SLEW
  # The tree builder leaves some sparse leaves (spare flops in the channels, the ingress data
  # stages spread over the west strip) on nets over 100 um long, with edges up to 160 ps at the
  # slow corner, and a few gate clusters are too much for the gate. Every leaf net with a
  # register or gate clock pin slower than 55 ps there has its loads cut into groups of at most
  # 40 um, each with a BUFx12 of its own at its centre. The padding below evens out the stage.
  for {set pass 0} {$pass < 2} {incr pass} {
    set slow_nets [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      if {[get_property [sta::find_pin [$inst getName]/CLK] slew_max] > 55.0} {
        dict set slow_nets [[[$inst findITerm CLK] getNet] getName] 1
      }
    }
    set split 0
    foreach net_name [dict keys $slow_nets] {
      set loads {}
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach group [::rpb_tree_split $loads [expr {40 * $dbu}] 16] {
        set count [llength $group]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($count) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($count) / $dbu}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [lmap load $group {lindex $load 0}] \
          -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
        incr split
      }
    }
    estimate_parasitics -placement
    utl::info FLW 1018 "[dict size $slow_nets] clock nets over 55 ps at the slow corner got $split buffers."
  }

  # GROUPS
  set ::rpb_tree_gate_leaves [dict create]
  set places [dict create]
  foreach tap $::rpb_tree_taps {
    lassign $tap region kind tap_net
    set leaves [::rpb_tree_leaves [$block findNet $tap_net]]
    dict set places "$kind $region" [list [list net $tap_net] $leaves]
  }
  dict for {gate leaves} $::rpb_tree_gate_leaves {
    dict set places "gate $gate" [list [list pin $gate/CLK] $leaves]
  }
  foreach entry $::rpb_tree_slices {
    lassign $entry slice driver
    dict set places "slice $slice" [list [list pin $driver/A] [list [get_full_name [sta::find_pin $slice/clk]]]]
  }

  # PADDING ROUNDS
  # A round measures every tap group and slice pin against the latest tap group (all free or
  # all gated registers of a region), or the latest slice pin plus the insertion delay where
  # that is later, and pads each by the whole steps it lacks, a tenth of a step short so that no
  # group passes the target and raises it. From the third round single
  # gates are padded too, but only those more than 20 ps short, to within 10 ps. A pad's step
  # is taken as 20 ps at first, then from what the last round's pads gave at that place. The
  # last round rounds to the nearest step.
  set steps [dict create]
  set added [dict create]
  set previous [dict create]
  set rounds 6
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [::rpb_tree_arrivals]
    set means [dict create]
    set target -1e9
    dict for {name place} $places {
      dict set means $name [::rpb_tree_mean $arrivals [lindex $place 1] $corners]
      if {[regexp {^(free|gates) } $name]} {
        set target [expr {max($target, [dict get $means $name])}]
      } elseif {[string match slice* $name]} {
        set target [expr {max($target, [dict get $means $name] + $slice_insertion)}]
      }
    }
    set share [expr {$round == $rounds - 1 ? 0.5 : 0.1}]
    set pads 0
    set worst 0.0
    dict for {name place} $places {
      lassign $name kind
      set mean [dict get $means $name]
      switch $kind {
        slice { set lack [expr {$target - $slice_insertion - $mean}] }
        gate {
          set lack [expr {$target - $mean}]
          if {$round < 2 || $lack <= 20.0} {
            set lack 0.0
          } else {
            set lack [expr {$lack - 10.0}]
          }
        }
        default { set lack [expr {$target - $mean}] }
      }
      if {[dict exists $added $name] && [dict get $added $name] > 0} {
        set gain [expr {($mean - [dict get $previous $name]) / [dict get $added $name]}]
        if {$gain > 2.0} {
          dict set steps $name $gain
        }
      }
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 20.0}]
      set miss [expr {$target - $mean - ($kind eq "slice" ? $slice_insertion : 0.0)}]
      set worst [expr {max($worst, abs($miss))}]
      set count [expr {max(0, int(floor($lack / $step + $share)))}]
      for {set i 0} {$i < $count} {incr i} {
        ::rpb_tree_pad [lindex $place 0]
      }
      dict set added $name $count
      dict set previous $name $mean
      incr pads $count
    }
    utl::info FLW 1015 [format "Balancing round %d: registers at %.1f ps, largest miss %.1f ps, %d pads." \
      $round $target $worst $pads]
    if {$pads == 0 && $round < $rounds - 2} {
      set round [expr {$rounds - 2}]
    }
    estimate_parasitics -placement
  }
}

# Clock pins of registers and clock gates, by instance name, with the net on each.
proc ::rpb_tree_clock_pins {} {
  set pins [dict create]
  foreach inst [$::rpb_tree_block getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    dict set pins [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

# OPEN CLOCK PINS AFTER THE TREE BUILDER
# The tree builder can leave a sink of a tap net with no net at all: in p8 r3 the clock pin of
# copy 9 of the pass bus stage 3 gate (17 registers) was on its tap net before the builder and on
# none after it, so those registers were unclocked through routing and sign-off (p9 r3: structure,
# crossings, equiv and rtl). Each such pin is put on the net of the nearest sink that shared its
# tap net and is still clocked, which the balancing then pads like any other; a pin with no such
# neighbour stops the step. After the balancing every register and gate clock pin must be on a
# net.
proc ::rpb_tree_reconnect {before} {
  set after [::rpb_tree_clock_pins]
  set block $::rpb_tree_block
  dict for {name net} $before {
    if {$net eq "" || ![dict exists $after $name] || [dict get $after $name] ne ""} continue
    set inst [$block findInst $name]
    lassign [::rpb_tree_centre $inst] x y
    set best ""
    set best_distance 0
    dict for {other other_net} $before {
      if {$other_net ne $net || $other eq $name || ![dict exists $after $other]} continue
      if {[dict get $after $other] eq ""} continue
      lassign [::rpb_tree_centre [$block findInst $other]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 1024 "The tree builder left the clock pin of $name open, with no clocked neighbour from $net."
    }
    set leaf [$block findNet [dict get $after $best]]
    [$inst findITerm CLK] connect $leaf
    utl::warn FLW 1025 "The tree builder left the clock pin of $name open; it now hangs on [$leaf getName] beside $best."
  }
}

proc ::rpb_tree_check_clock_pins {} {
  set open {}
  dict for {name net} [::rpb_tree_clock_pins] {
    if {$net eq ""} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 1026 "[llength $open] clock pins of registers and gates are on no net: [lrange $open 0 4]."
  }
}

# The flow's own clock_tree_synthesis call, with CTS_ARGS, is followed by the balancing.
if {[info commands ::rpb_tree_clock_tree_synthesis] eq ""} {
  rename ::clock_tree_synthesis ::rpb_tree_clock_tree_synthesis
  proc ::clock_tree_synthesis {args} {
    set before [::rpb_tree_clock_pins]
    uplevel 1 [list ::rpb_tree_clock_tree_synthesis {*}$args]
    ::rpb_tree_reconnect $before
    if {[info exists ::leaf_wire_rc]} {
      set_wire_rc -signal -resistance [lindex $::leaf_wire_rc 0] -capacitance [lindex $::leaf_wire_rc 1]
    }
    ::rpb_tree_balance
    ::rpb_tree_check_clock_pins
    if {[info exists ::signal_wire_rc]} {
      set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
    }
  }
}
