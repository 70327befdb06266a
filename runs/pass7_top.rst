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

Global routing trial g3
-----------------------

p7 r3's tree-stage database was routed globally in a scratch folder, as g1
was for p6 r3, to see what the drain merge and the channel regions did to
the overflow. After five extra iterations the router listed far more than
g1 at the same point, in both directions now::

   g1 (p6 r3)   5,289 gcells listed, overflow 5,674, all horizontal
   g3 (p7 r3)  20,000 gcells listed (the report's cap), overflow 41,196,
               10,000 horizontal and 10,000 vertical

   y 180-240 um  x 500-600 um   9,881      y 240-300 um  x 500-600 um   6,951
   y 180-240 um  x 700-800 um   8,626      y 240-300 um  x 700-800 um   7,356

After all ten extra iterations (1 h 20 min) g3 ended with 72,563 of
overflow, 47,210 of it on M6 and 12,086 on M7, against g1's 3,760
(``pass7/adularia_rpb_g3_congestion.txt`` against
``pass6/adularia_rpb_g1_congestion_it5.txt``). The overflow now sits at the
row channel beside columns 2 and 3, where the 36 um regions gather whole
277-bit and 256-bit stages into 12 um of channel, and where the drain
merge's OR gates settled. The merge made the drain path worse as well
(slice ``dr_valid`` to the drain cell register, -497.2 ps at the tree stage
against no drain path among p6 r4's worst), so it is reverted to the eight
channel registers of p6. The stage regions helped timing (no pass bus or
write data path among the worst after the walk fix) and hurt routing. The
next pass spreads each stage over the channel's height, between the two
rows' pin bands, rather than at the crossing.

Run p7 r4
---------

Run p7 r4 has the region walk that stops at registers, the accept context
copies (7c821f4) and still the drain merge of 813c388. The east strip took
10,923 cells of logic (12,419 in p7 r3), and the pass bus regions took the
inverters in front of their own stages (278 each for I4 and I5). Its tree
stage (``pass7/adularia_rpb_p7r4_cts_timing.txt``, picture
``pass7/adularia_rpb_p7r4_cts_cells.png`` with the channel stages in white)::

   slow  setup wns   -545.1 ps  tns  -193469.7 ps  hold wns     17.0 ps
   fast  setup wns   -218.6 ps  tns    -2543.0 ps  hold wns     14.3 ps

   -545.1  u_slice_4/dr_valid  ->  u_drain_merge.u_cell.q[36]$_SDFF_PP0_/D
   -432.9  scan_in[13]         ->  u_slice_1/scan_in[1]
   -410.8  u_drain_arbiter.dr_grant[3]$_SDFF_PP0_/QN  ->  u_cfg_core.command_wdata[25]$_DFFE_PP_/SI

No pass bus, write data or accept context path is left among the worst 20;
17 of them are the drain merge, which is reverted (2605542), and hold is met
at both corners. The total negative slack at SS fell from -301,367 ps
(p7 r3) to -193,470 ps. The scan inputs into the slices (400 ps of input
delay in the func mode, then the length of the die) and one scan hop from
the arbiter into the command unit come next. No global route was run on
p7 r4.
