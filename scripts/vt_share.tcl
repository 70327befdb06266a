read_db $::env(CHECK_ODB)
set limit 35.0

# Taps, fill and decap carry no logic and are left out, as are macros.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "FAIL: [$inst getName] is a [$master getName], of no known threshold flavour"
    exit 1
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no standard cells in $::env(CHECK_ODB)"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-4s %7d cells %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL: SLVT is %.1f%% of %d cells, over %.0f%%" $share $total $limit]
  exit 1
}
puts [format "vt_share: SLVT %.1f%% of %d cells, within %.0f%%" $share $total $limit]
