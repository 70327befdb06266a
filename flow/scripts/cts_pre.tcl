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

# WIRE MODEL OF THE TREE STAGE
# The platform's wire values read 30% to 40% under the sign-off extraction of the routed slice
# (run p5 r6, scripts/wire_calibration.py over its slow-corner SPEF): signal nets 42.2 ohm/um and
# 0.179 fF/um against 32.3 and 0.173, clock nets between buffers (routed on M4 and M5) 27.5 ohm/um
# and 0.176 fF/um against M5's 19.3 and 0.172. With the platform's values a 15-load branch net
# under a write data gate was estimated at 14 ps here and extracted at 70 ps, and the port
# registers' clock arrivals spread from 33 ps to 128 ps once routed. The tree, the port balance
# and the repair after it take the extracted values.
set ::signal_wire_rc {4.22E-02 1.79E-01}
set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
set_wire_rc -clock -resistance 2.75E-02 -capacitance 1.76E-01
