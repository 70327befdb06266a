# PORT REGISTERS IN THE TREE
# The port budgets count from the mean clock arrival at the port registers, so a port register
# that the tree clocks late loses setup on its input, or needs hold delay there, and one clocked
# early does the same on its output. Each port register further than PORT_BALANCE_PS from the
# mean clock arrival is moved to the net of the same clock source (the clock port or one clock
# gate) whose arrival, plus this register's own wire, comes nearest the mean, among the nets
# whose driver stands within PORT_BALANCE_RADIUS of it and reaches it clear of the macros
# (clock_detours.tcl). A net one level up the tree makes a late register earlier, and no buffer
# is added in series. A second round measures again after the first round's moves have changed
# the loads.
source $::env(FLOW_SCRIPTS_DIR)/port_latency.tcl

proc ::clock_source {net} {
  # The net at the head of the buffer chain above a clock net: the clock port's net or a clock
  # gate's output.
  while {1} {
    if {[llength [$net getBTerms]] > 0} { return $net }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

proc ::pin_arrival {pin} {
  # The latest rising clock arrival at a pin over the loaded corners, in ps.
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
  return $arrival
}

proc ::driver_pin {net} {
  # The STA pin of the cell that drives a clock net; none for the clock port's own net.
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {$::env(PORT_BALANCE_PS) * 1.0}]
set radius [expr {round($::env(PORT_BALANCE_RADIUS) * $dbu)}]

# Leaf clock nets are routed on the signal layers M2 and M3 (the router keeps the clock layers for
# nets between buffers), where the sign-off extraction of run p5 r6 gave 53.8 ohm/um and
# 0.180 fF/um. Only clock arrivals are read here, so the estimate takes those values while the
# registers are moved, and the stage's signal values after.
set_wire_rc -signal -resistance 5.38E-02 -capacitance 1.80E-01
foreach round {1 2} {
  estimate_parasitics -placement
  set arrivals [dict create]
  set total 0.0
  foreach name [port_register_clocks slow] {
    set arrival [::pin_arrival [get_pins $name]]
    if {$arrival eq ""} continue
    dict set arrivals $name $arrival
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]

  # CLOCK NETS BY SOURCE
  # Each net with the arrival at its driver's output and the driver's place.
  set candidates [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pin [::driver_pin $net]
    if {$pin eq ""} continue
    set arrival [::pin_arrival $pin]
    if {$arrival eq ""} continue
    lassign [[$net getFirstOutput] getAvgXY] found x y
    dict lappend candidates [[::clock_source $net] getName] [list $net $x $y $arrival]
  }

  set moved 0
  set stuck {}
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) <= $window} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set own_pin [::driver_pin $net]
    if {$own_pin eq ""} {
      lappend stuck [format "%s %.1f" $name $arrival]
      continue
    }
    set wire [expr {$arrival - [::pin_arrival $own_pin]}]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    foreach candidate [dict get $candidates [[::clock_source $net] getName]] {
      lassign $candidate other x y other_arrival
      if {$other eq $net} continue
      if {abs($x - $px) + abs($y - $py) > $radius || ![::clear_path $x $y $px $py $::clock_macros]} continue
      set error [expr {abs($other_arrival + $wire - $mean)}]
      if {$error < $best_error - 5.0} {
        set best $other
        set best_error $error
      }
    }
    if {$best eq ""} {
      lappend stuck [format "%s %.1f" $name $arrival]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  utl::info FLW 980 [format "Port registers, round %d: mean clock arrival %.1f ps; moved %d to another clock net, %d left outside %.0f ps." \
    $round $mean $moved [llength $stuck] $window]
}

# LEAVES OF THEIR OWN
# Port registers on the free clock sit on its latest leaves and stay late when no leaf of their
# own source near them is earlier (the lookup registers below the state table, 55 to 66 ps late
# in run p6 r1). Each such group gets a leaf buffer of its own at its centre, driven from a net
# of the same source one or more levels up. Of the nets whose driver stands within twice the
# balance radius and arrives 15 to 150 ps before the mean (an SRAM's clock net among them),
# the eight latest are tried with each buffer size, and the pair that brings the group's mean
# arrival nearest the port registers' mean is kept. The registers still pass one leaf buffer.
set leaf_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_radius [expr {round(2 * $::env(PORT_BALANCE_RADIUS) * $dbu)}]
set late_groups [dict create]
foreach entry $stuck {
  lassign $entry name arrival
  if {$arrival < $mean + $window} continue
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  dict lappend late_groups [[$iterm getNet] getName] $iterm
}

proc ::group_error {iterms mean} {
  estimate_parasitics -placement
  set sum 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [::pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $iterms] - $mean}]
}

set new_leaves 0
dict for {net_name iterms} $late_groups {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  set cx [expr {round($sx / [llength $iterms])}]
  set cy [expr {round($sy / [llength $iterms])}]
  set source [[::clock_source [$block findNet $net_name]] getName]

  set upstream {}
  foreach candidate [dict get $candidates $source] {
    lassign $candidate other x y other_arrival
    if {$other_arrival > $mean - 15.0 || $other_arrival < $mean - 150.0} continue
    if {abs($x - $cx) + abs($y - $cy) > $leaf_radius || ![::clear_path $x $y $cx $cy $::clock_macros]} continue
    lappend upstream [list $other $other_arrival]
  }
  set upstream [lrange [lsort -real -decreasing -index 1 $upstream] 0 7]
  if {$upstream eq ""} {
    utl::warn FLW 1020 "No upstream clock net near the late port registers of $net_name."
    continue
  }

  set leaf_name "clkbuf_port_$new_leaves"
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $leaf_cells 0]] $leaf_name]
  $leaf setLocation $cx $cy
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "clknet_port_$new_leaves"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  global_connect

  set best {}
  set best_error 1e9
  foreach entry $upstream {
    set other [lindex $entry 0]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $other
    foreach cell $leaf_cells {
      replace_cell $leaf_name $cell
      set error [::group_error $iterms $mean]
      if {abs($error) < abs($best_error)} {
        set best [list $other $cell]
        set best_error $error
      }
    }
  }
  lassign $best other cell
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $other
  replace_cell $leaf_name $cell
  utl::info FLW 1021 [format "Port registers of %s: %d on a leaf of their own (%s) from %s, %+.1f ps from the mean." \
    $net_name [llength $iterms] $cell [$other getName] $best_error]
  incr new_leaves
}
estimate_parasitics -placement

foreach entry $stuck {
  utl::info FLW 981 "Port register left in place: $entry ps."
}
set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
