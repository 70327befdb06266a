# LOGIC OF A ROUTED DATABASE
# Synthesis keeps the names of registers but not of the gates between them, so the ECO finds the
# nets that it changes by what they compute. Every net is evaluated on a set of random vectors
# at once, one bit a vector, from the register outputs, macro outputs and ports, with the cell
# functions from Liberty. A register's value is taken as the inverse of its QN output, as the
# scan swap leaves every flop. A net is then found by comparing its vector with one that the
# script forms from register values. The same evaluation checks every net that the ECO builds.

namespace eval eco {
  variable width 1024
  variable mask [expr {(1 << 1024) - 1}]
  variable value
  variable fixed
  variable function
  variable registers
  variable used_spares {}
  variable touched {}
  variable record {}
}

proc eco::reset_values {} {
  variable value
  variable fixed
  array unset value
  array set value [array get fixed]
}

proc eco::uniform_vector {} {
  variable width
  set vector 0
  for {set bit 0} {$bit < $width} {incr bit 30} {
    set vector [expr {$vector | (int(rand() * (1 << 30)) << $bit)}]
  }
  return [expr {$vector & $::eco::mask}]
}

# Each bit is 1 with the given chance, to six binary places.
proc eco::random_vector {{chance 0.5}} {
  set digits {}
  for {set k 0} {$k < 6} {incr k} {
    set chance [expr {$chance * 2}]
    lappend digits [expr {$chance >= 1}]
    if {$chance >= 1} {
      set chance [expr {$chance - 1}]
    }
  }
  set vector 0
  foreach digit [lreverse $digits] {
    if {$digit} {
      set vector [expr {$vector | [eco::uniform_vector]}]
    } else {
      set vector [expr {$vector & [eco::uniform_vector]}]
    }
  }
  return $vector
}

proc eco::fix {net_name vector} {
  variable fixed
  variable mask
  set fixed($net_name) [expr {$vector & $mask}]
}

# Registers by their name in the RTL, without the suffix that synthesis adds.
proc eco::index_registers {} {
  variable registers
  array unset registers
  foreach inst [[ord::get_db_block] getInsts] {
    set qn [$inst findITerm QN]
    if {$qn eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    set registers($name) $inst
  }
}

proc eco::register {name} {
  variable registers
  if {![info exists registers($name)]} {
    utl::error FLW 1101 "Register $name is not in the database."
  }
  return $registers($name)
}

proc eco::qn {name} {
  set net [[[eco::register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1102 "Register $name has no QN net."
  }
  return $net
}

proc eco::set_register {name vector} {
  variable mask
  eco::fix [[eco::qn $name] getName] [expr {~$vector & $mask}]
}

proc eco::register_value {name} {
  variable mask
  return [expr {~[eco::value [eco::qn $name]] & $mask}]
}

# One Tcl procedure for each cell output, compiled from its Liberty function.
proc eco::cell_function {master pin} {
  variable function
  set key [$master getName]/$pin
  if {[info exists function($key)]} {
    return $function($key)
  }
  set function($key) ""
  if {[$master isBlock]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  set text ""
  foreach port [get_lib_pins -of_objects $lib_cell] {
    if {[get_name $port] eq $pin} {
      set text [$port function]
    }
  }
  if {$text eq "" || [string match *IQ* $text]} {
    return ""
  }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
  set body [string map {! ~ * & + |} $text]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
  set name ::eco::fn_[string map {/ _} $key]
  proc $name $inputs "expr {($body) & \$::eco::mask}"
  set function($key) [list $name $inputs]
  return $function($key)
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A source that was not fixed keeps the random vector that it gets first.
proc eco::source {name} {
  variable value
  variable fixed
  set fixed($name) [eco::random_vector]
  set value($name) $fixed($name)
  return $value($name)
}

proc eco::value {net} {
  variable value
  variable mask
  set name [$net getName]
  if {[info exists value($name)]} {
    return $value($name)
  }
  set driver [eco::driver $net]
  if {$driver eq ""} {
    return [eco::source $name]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set cell_function [eco::cell_function $master [[$driver getMTerm] getName]]
  if {$cell_function eq ""} {
    return [eco::source $name]
  }
  lassign $cell_function procedure inputs
  set arguments {}
  foreach pin $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend arguments 0
    } else {
      lappend arguments [eco::value [$iterm getNet]]
    }
  }
  set value($name) [$procedure {*}$arguments]
  return $value($name)
}

# Nets among those evaluated whose vector is the given one (+) or its inverse (-).
proc eco::matches {vector} {
  variable value
  variable mask
  set inverse [expr {~$vector & $mask}]
  set found {}
  foreach name [array names value] {
    if {$value($name) == $vector} {
      lappend found [list $name +]
    } elseif {$value($name) == $inverse} {
      lappend found [list $name -]
    }
  }
  return $found
}

proc eco::net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1103 "Net $name is not in the database."
  }
  return $net
}

proc eco::is_source {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [eco::cell_function $master [$mterm getName]] eq ""} {
      return 1
    }
  }
  return 0
}

# Input nets of the cell that drives a net.
proc eco::driver_inputs {net} {
  set driver [eco::driver $net]
  if {$driver eq "" || [eco::is_source [$driver getInst]]} {
    return {}
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return $inputs
}

# Combinational nets in the fan-in of a list of nets.
proc eco::fanin {nets} {
  set seen [dict create]
  set stack $nets
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    set inputs [eco::driver_inputs $net]
    if {$inputs eq {}} continue
    dict set seen $name $net
    lappend stack {*}$inputs
  }
  return [dict values $seen]
}

# True when every path from a net to a register, macro or port passes one of the stop nets or
# ends on one of the allowed pins.
proc eco::private {net stop_names {allowed {}}} {
  set seen [dict create [$net getName] 1]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[$current getName] in $stop_names} continue
    if {[llength [$current getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || $iterm in $allowed} continue
      set inst [$iterm getInst]
      if {[eco::is_source $inst]} {
        return 0
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
          dict set seen [[$out getNet] getName] 1
          lappend stack [$out getNet]
        }
      }
    }
  }
  return 1
}

# Values of some nets with one net held at a vector.
proc eco::values_with {held vector nets} {
  variable value
  variable fixed
  set saved [array get value]
  eco::reset_values
  set value([$held getName]) $vector
  set result [lmap net $nets {eco::value $net}]
  array unset value
  array set value $saved
  return $result
}

# SPARE CELLS
# spare_<cluster>_<k>_<CELL>, placed in clusters with their inputs on spare_<cluster>_tie.
proc eco::spare_clusters {} {
  variable clusters
  if {[info exists clusters]} {
    return $clusters
  }
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([A-Za-z0-9]+)$} [$inst getName] all cluster k cell]} continue
    if {$cell eq "TIELOx1"} continue
    dict lappend clusters $cluster [list $cell $inst]
  }
  if {[dict size $clusters] == 0} {
    utl::error FLW 1104 "The database has no spare cells."
  }
  return $clusters
}

proc eco::location {object} {
  if {[string match *dbNet* $object]} {
    set driver [eco::driver $object]
    if {$driver eq ""} {
      set bterm [lindex [$object getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found x y
      return [list $x $y]
    }
    set object [$driver getInst]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest cluster that still has every cell in the list free, as its distance and its free
# cells; empty when there is none.
proc eco::find_cluster {cells near} {
  variable used_spares
  lassign $near x y
  set best ""
  dict for {cluster members} [eco::spare_clusters] {
    set free [dict create]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member cell inst
      lassign [eco::location $inst] cx cy
      incr sum_x $cx
      incr sum_y $cy
      if {$inst in $used_spares} continue
      dict lappend free $cell $inst
    }
    set enough 1
    foreach cell [lsort -unique $cells] {
      set need [llength [lsearch -all $cells $cell]]
      if {![dict exists $free $cell] || [llength [dict get $free $cell]] < $need} {
        set enough 0
      }
    }
    if {!$enough} continue
    set count [llength $members]
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $free]
    }
  }
  return $best
}

# Takes the cells of the list from the nearest cluster; returns cell -> instances.
proc eco::take_spares {cells near} {
  variable used_spares
  set best [eco::find_cluster $cells $near]
  if {$best eq ""} {
    utl::error FLW 1105 "No spare cluster has [join $cells {, }] free."
  }
  set free [lindex $best 1]
  set taken [dict create]
  foreach cell $cells {
    set inst [lindex [dict get $free $cell] 0]
    dict set free $cell [lrange [dict get $free $cell] 1 end]
    dict lappend taken $cell $inst
    lappend used_spares $inst
  }
  return $taken
}

# An OR of two nets from the nearer of an OR2 and a NOR2 with an inverter.
proc eco::or_gate {name a b near} {
  set single [eco::find_cluster {OR2x2} $near]
  set pair [eco::find_cluster {NOR2x1 INVx2} $near]
  if {$single ne "" && ($pair eq "" || [lindex $single 0] <= [lindex $pair 0])} {
    set spares [eco::take_spares {OR2x2} $near]
    return [eco::gate [dict get $spares OR2x2] $name [list $a $b]]
  }
  set spares [eco::take_spares {NOR2x1 INVx2} $near]
  set inverse [eco::gate [dict get $spares NOR2x1] ${name}_n [list $a $b]]
  return [eco::gate [dict get $spares INVx2] $name [list $inverse]]
}

proc eco::touch {net} {
  variable touched
  if {[$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

# A spare gate driving a new net from the given input nets, pins in Liberty order.
proc eco::gate {inst name inputs} {
  variable record
  set block [ord::get_db_block]
  set pins {}
  set output ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 1106 "[$inst getName] has [llength $pins] inputs, [llength $inputs] given."
  }
  # The spares are dont_touch, which the change needs lifted while their pins move.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach pin $pins net $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      eco::touch $old
      $iterm disconnect
    }
    $iterm connect $net
    eco::touch $net
  }
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1107 "Net $name exists already."
  }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $output] connect $net
  $inst setDoNotTouch $kept
  eco::touch $net
  lassign [eco::location $inst] x y
  lappend record [format "%-26s %-14s %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name]
  return $net
}

# Moves input pins from one net to another.
proc eco::move {iterms net} {
  foreach iterm $iterms {
    set old [$iterm getNet]
    eco::touch $old
    $iterm disconnect
    $iterm connect $net
  }
  eco::touch $net
}

proc eco::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Checks a built net against the vector that it must have.
proc eco::expect {net vector what} {
  variable mask
  eco::reset_values
  set got [eco::value $net]
  if {$got != ($vector & $mask)} {
    utl::error FLW 1108 "[$net getName] does not compute $what."
  }
}

# ROUTING OF THE CHANGED NETS
# The incremental global route must be started before the first pin moves, so that it sees the
# nets that change. Each of them then loses its wire and gets a global route of its own. The
# database holds the guides of every net from the flow's own route, and the detailed router takes
# up each net that has guides, so the guides of all other nets are cleared: they keep their wires,
# which the router reads as routed. The router can stop on a pin of an untouched net that has
# lost its access point beside a new wire (DRT-1231), and a router that stops leaves the database
# without the wires of every net that it had read (a1 of p7 r2: 150 of 37,271 signal nets kept
# a wire). Such a net is then written to ECO_REROUTE_NETS with the marker file ECO_REROUTE_RETRY,
# and the stage runs the ECO again from its start, where the net is taken off, put back on its
# driver, which marks it for the global router, and routed with the changed nets.
proc eco::reroute {drc_report} {
  variable touched
  set block [ord::get_db_block]
  set extra {}
  if {[file exists $::env(ECO_REROUTE_NETS)]} {
    set file [open $::env(ECO_REROUTE_NETS)]
    set extra [split [string trim [read $file]] "\n"]
    close $file
  }
  foreach name $extra {
    set net [eco::net $name]
    set driver [eco::driver $net]
    if {$driver eq ""} {
      set driver [lindex [$net getITerms] 0]
    }
    $driver disconnect
    $driver connect $net
    eco::touch $net
  }

  set wired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $touched} {
      lappend wired $net
    }
  }
  set destroyed 0
  foreach name $touched {
    set net [eco::net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1140 "[llength $touched] nets to route ([llength $extra] named by an earlier attempt),\
    $destroyed with their old wires taken off."
  global_route -end_incremental -verbose
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched || [llength [$net getGuides]] == 0} continue
    $net clearGuides
    incr cleared
  }
  utl::info FLW 1141 "Guides of $cleared untouched nets cleared."

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$pins eq ""} {
      error "Detailed routing failed: $message"
    }
    set names $extra
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "Detailed routing failed on $pin, which is no cell pin: $message"
      }
      set name [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
      if {$name in $names} {
        error "Detailed routing failed again on $pin of $name: $message"
      }
      lappend names $name
      utl::warn FLW 1142 "No access point on $pin, so $name is routed with the changed nets in the next attempt."
    }
    set file [open $::env(ECO_REROUTE_NETS) w]
    puts $file [join $names "\n"]
    close $file
    close [open $::env(ECO_REROUTE_RETRY) w]
    error "Detailed routing stopped on [expr {[llength $pins] / 2}] pins without access point."
  }

  # Every untouched net must keep the wire that it had.
  set lost [lmap net $wired {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {[llength $lost] > 0} {
    utl::error FLW 1143 "[llength $lost] untouched nets lost their wires in routing, first [lindex $lost 0]."
  }
}
