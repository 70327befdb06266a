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
foreach entry $stuck {
  utl::info FLW 981 "Port register left in place: $entry ps."
}
set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
