read_db $::env(CHECK_ODB)
set design [[ord::get_db_block] getName]
set limit 35.0

# Taps, end caps, fill and decap carry no logic and are left out, as are macros.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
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
  puts [format "vt_share %s: SLVT %.1f%% of %d cells, over %.0f%%" $design $share $total $limit]
  exit 1
}
puts [format "vt_share %s: SLVT %.1f%% of %d cells, within %.0f%%" $design $share $total $limit]
