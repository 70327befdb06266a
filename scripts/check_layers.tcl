read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc layer_name {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
  return "level $level"
}

# TARGETS
# The flow's settings, the pins and the supply mesh are held to the layer targets. The routed
# wires themselves are held to the top layers by sign-off's routing check, so they are not read
# here. At the top, both supply nets must have straps on M8 and on M9.
if {$design eq "rpb_slice"} {
  set top_layer M5
  set top_supply_layer M5
  set mesh_layers {}
} elseif {$design eq "adularia_rpb"} {
  set top_layer M7
  set top_supply_layer M9
  set mesh_layers {M8 M9}
} else {
  puts "FAIL: no layer targets for $design"
  exit 1
}
set signal_limit [layer_number $top_layer]
set supply_limit [layer_number $top_supply_layer]

# FLOW SETTINGS
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "the flow routes up to $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {[$block getMaxRoutingLayer] > $signal_limit} {
  fail "the database routes signals up to [layer_name [$block getMaxRoutingLayer]], not $top_layer"
}

# PINS
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        fail "pin [$bterm getName] is on [$layer getName], above [layer_name $limit]"
      }
    }
  }
}

# SUPPLY MESH
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set straps [[$box getTechLayer] getRoutingLevel] 1
      }
    }
  }
  foreach mesh $mesh_layers {
    if {![dict exists $straps [layer_number $mesh]]} {
      fail "supply net [$net getName] has no wire on $mesh"
    }
  }
}

if {$failures > 0} {
  puts "check_layers $design: $failures failures"
  exit 1
}
puts "check_layers $design: flow, pins and mesh within $top_layer and $top_supply_layer"
