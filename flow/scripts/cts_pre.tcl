# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own and clocks them well apart from the flops.
# Take the SRAM clock pins off the clock net before the tree is built; cts_post.tcl hangs each
# on a leaf of the register tree beside it. Only pins on an ungated clock net are moved.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^(clk|rclk|wclk|CLK)$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] == 0} {
      utl::error FLW 950 "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net."
    }
    lappend ::sram_clock_pins [list $inst [[$iterm getMTerm] getName] $net]
    $iterm disconnect
  }
}
utl::info FLW 951 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
