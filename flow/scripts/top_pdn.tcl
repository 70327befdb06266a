# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 mesh carries the chip's supply from the bumps on M9. The top's own rows reach it
# through M5 straps, and M6 and M7 stay free for the buses that cross the slices.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.952 -offset 1.488
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
# The default via arrays on V6 stand 34 nm apart where the rules want 45, and those on V8 break
# the layout's wire checks, so both get a wider cut pitch. The stacks from M5 to M8 keep two rows
# of cuts, as over the slices (below), since the buses cross the channels on M6 too.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 2
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice offers its M5 straps as supply pins. The M8 straps above drop onto them.
# The stacks stand every 3 um along each M8 strap, and with a full array they covered the strap's
# whole width on M6 and M7: every M6 track under an M8 strap was lost, 2,425 of the congested
# gcells of run p3 r4 had no capacity, and M6 is the only horizontal layer over the slices. With
# four rows of cuts (0.29 um pads) a scratch route of the p3 r4 tree still listed 9,732 congested
# gcells of capacity 3 at the pads after three extra iterations. Two rows keep the pads on M6 and
# M7 at 0.13 um, two or three tracks. A slice draws its current through about 540 stacks a net.
define_pdn_grid -name slice_grid -voltage_domains CORE -macro -cells {rpb_slice} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slice_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 2
