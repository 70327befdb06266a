read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMin] / $dbu}]\t[expr {[$die yMin] / $dbu}]\t[expr {[$die xMax] / $dbu}]\t[expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP ENDCAP_BOTTOMLEFT}} continue
  set box [$inst getBBox]
  puts $out "[expr {[$master isBlock] ? "block" : "cell"}]\t[expr {[$box xMin] / $dbu}]\t[expr {[$box yMin] / $dbu}]\t[expr {[$box xMax] / $dbu}]\t[expr {[$box yMax] / $dbu}]\t[$inst getName]"
}
close $out
