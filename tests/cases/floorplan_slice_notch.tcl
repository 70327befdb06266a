set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] - 40 * $dbu}]
set notch_y [expr {[$die yMax] - 50 * $dbu}]
# The die polygon goes in through a DEF, because odb takes no polygon from Tcl.
set def_file [file join [file dirname $::env(BAD_ODB)] notch.def]
set channel [open $def_file w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN [$block getName] ;"
puts $channel "UNITS DISTANCE MICRONS $dbu ;"
puts $channel "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMin] [$die yMax] ) ( $notch_x [$die yMax] )\
  ( $notch_x $notch_y ) ( [$die xMax] $notch_y ) ( [$die xMax] [$die yMin] ) ;"
puts $channel "END DESIGN"
close $channel
read_def -floorplan_initialize $def_file
