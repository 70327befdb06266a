Top seventh pass
================

Pass 7 places the top on two RTL changes that answer the pass 6 trials
(``pass6_top_trials.rst``): each slice column has its own I4 write data
register and I3 valid (f61ba3e), and the drain merge ORs the eight slice
buses ahead of one cell register (813c388). The tree script of pass 6 with
its enable buffering (8272724) is used as it is. The slice views are still
those of p6 r2 after its second ECO round.

Run p7 r1
---------

Placement and the repair after it ended at -227.9 ps, worst
``u_slice_3/wr_data[229]``. The four I4 copies did not move to their
columns: they settled in the west strip next to I3, each drawn only by its
two slices' pins against I3 and the scan chain::

   I3       256  x   2-163 um  mean  82
   I4 col0  256  x  52-149 um  mean 104
   I4 col1  256  x  36-137 um  mean  87
   I4 col2  256  x   2-142 um  mean  59
   I4 col3  256  x   2-161 um  mean  62

The tree built as in p6 r4 (22 gates became 708 copies, 19 enable drivers
moved, 162 group buffers, registers at 810.9 ps with a largest miss of
18.8 ps). Its stage report reads -357.6 ps setup at SS and -13.3 ps hold at
FF (``pass7/adularia_rpb_p7r1_cts_timing.txt``, picture
``pass7/adularia_rpb_p7r1_cts.png``). The worst paths are the column 3 copy
to slice 3 (-357.6 ps), the release FIFO's ``dr_accept_ctx`` registers to
slices 7 and 3 (-353.6 ps), and I2 to the pass bus's I3 stage (-267.5 ps).

The drain merge did not spread either. The east strip region takes every
cell whose loads all lie in it, back through the logic cone, and the OR in
front of the one cell register was taken in whole, so the eight buses still
ran to the east strip. Its global route was not run.

The floorplan now holds each I4 copy in the channel west of its column
where that crosses the row channel (a 12 x 36 um region each), and leaves
the cone of the drain cell register out of the east strip region.

Run p7 r2
---------

Run p7 r2 placed the top with the four I4 regions and the drain merge's cone
left free, against the signed-off slice's views. The regions took what they
were meant to, and the east strip took 1,774 cells less logic::

   [INFO FLW-0942] Region east_strip holds 3676 named instances and 12419 cells of their logic.
   [INFO FLW-0942] Region i4_column_0 holds 257 named instances and 2 cells of their logic.

   I4 col0  256  x 161-165 um  mean 164   y 215-249 um
   I4 col3  256  x 631-636 um  mean 632   y 215-249 um

Placement and its repair ended at -906.4 ps in the flow's report (worst
``u_pass_bus.u_i3_cell.q[152]/D``); it was stopped at the tree stage. Read
with the top's wire model, the worst classes after placement were::

   -496.2   49 endpoints  u_ingress.u_i2_cell    ->  u_pass_bus.u_i3_cell
   -255.6   59 endpoints  I4 copies and release FIFO  ->  slice pins
   -244.1  167 endpoints  slice dr_ pins         ->  u_drain_merge.u_cell

The pass bus stages I3 to I7 were all in the east strip (x = 872 to 940 um),
in p6 r3's placement as well, so the hop from I2 in the west crossed the die
in one cycle (973.8 ps slew on its last wire). The drain merge's OR gates
settled between the slices, and slice 3's bus ran west to its gate and back
east to the cell register (about 560 ps of wire before the OR). The pass bus
stages I3 to I5 and the write data launch register now have regions of their
own in the channels west of columns 1 to 3 (``top_macros.tcl``).

Run p7 r3
---------

Run p7 r3 adds the regions for the pass bus stages I3 to I5 and the write
data launch register. They took their stages::

   u_ingress.u_i3_data     x 313-324 um   y 204-214 um
   u_pass_bus.u_i3_cell    x 315-324 um   y 251-282 um
   u_pass_bus.u_i4_cell    x 479-483 um   y 251-285 um
   u_pass_bus.u_i5_cell    x 638-642 um   y 251-286 um
   u_pass_bus.u_i6_cell    x 876-930 um   (east strip)

Right after the resizer, read with the top's wire model, the pass bus hops
met (+194.1 ps from I3 to I4) and the worst classes were all in the east:
the drain cell register (-342.2 ps, 292 endpoints), ``dr_accept``
(-235.8 ps) and the arbiter's grant registers (-195.1 ps). After the flow's
repair the pass bus hop from I3 to I4 read -337.1 ps again, and the path
showed why: the inverter between I3's QN and I4's D stood in the east strip
(x = 874 um), on the east strip region's list. The region's walk back
through the loads had passed through registers, so in p6 r3 and p7 r2 it had
taken the pass bus stages I3 to I5 into the east strip with I6, which is
why they sat there. Regions of their own took the registers out again, but
not the inverters between them. The walk now stops at registers and clock
gates.

The tree stage of p7 r3 (``pass7/adularia_rpb_p7r3_cts_timing.txt``)
reads -560.2 ps setup at SS, all of the worst 20 but one on the pass bus
hop from I3 to I4 through those inverters, and +9.2 ps hold at FF, the first
top tree stage with hold met. The next class is the drain merge
(``u_slice_2/dr_valid`` to the drain cell register, -497.2 ps). The
registers stay in their channels, but detailed placement spreads them along
the channel beyond their 36 um boxes (pass bus I3 at y = 249 to 367 um), as
the picture shows (``pass7/adularia_rpb_p7r3_cts_cells.png``: the I4 copies
and the pass bus I3 stage in white, the drain and release logic in red).
