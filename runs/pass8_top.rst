Top eighth pass
===============

Pass 8 runs the top from synthesis on the RTL of 2605542 (the drain merge
of 813c388 reverted to eight channel registers and one OR) against the
signed-off slice's views, with a floorplan designed against the two global
routing trials of passes 6 and 7 (``pass6_top_trials.rst``,
``pass7_top.rst``). The flow runs at 8 threads.

Run p8 r1
---------

Changes (5fafb4c):

- Each row's four drain channel registers are held in a region 6 to 46 um
  east of the array, within that row's height, instead of in the east strip
  with the release FIFO, so that each drain wire runs east near its own
  pin's height.
- The I4 copies, the pass bus stages I3 to I5 and the write launch I3 each
  have a 150 um stretch of their channel, away from the row channel
  crossing where g3 overflowed: the I4 copies beside the south row, the pass
  bus stages beside the north row, I3 below the I4 copy of column 1.
- The functional SDC drops the setup check from the ``scan_in`` ports to
  the slices' ``scan_in`` pins, whose views keep a check that inside the
  slice only a scan input selected by ``scan_en`` reads. The hold check
  stays. ``scripts/scan_shift.py`` now fails where a ``scan_in`` bit
  reaches anything but a scan flop's SI or a slice's ``scan_in`` pin
  (bad input ``tests/cases/scan_slice_input_read.v``); with its check that
  every scan flop's SE comes from ``scan_en``, that proves the exception.
  The signed-off slice's netlist passes (12 chains, 5,784 flops).

The regions took what they were meant to::

   [INFO FLW-0942] Region drain_north holds 1180 named instances and 1431 cells of their logic.
   [INFO FLW-0942] Region drain_south holds 1180 named instances and 1427 cells of their logic.
   [INFO FLW-0942] Region east_strip holds 3396 named instances and 11879 cells of their logic.

Placement. The repair after detailed placement ran on 2,325 endpoints and
stayed at -368.4 ps on a scan hop (``u_pass_bus.u_i3_cell.q[16]/SI``): the
functional SDC times SI pins, since the kit's scan flops carry their SI
checks without the ``scan_en`` condition, and the case analysis on
``scan_en`` does not remove them. Read with the top's wire model and the SI
checks left out, the placement's worst setup was -295.5 ps (TNS
-27,050 ps, ideal clocks), 295 of the 478 failing endpoints on the drain
channel registers (84 of them slice 0's) and 89 on the lookup and command
pins of slices 3 and 7. The functional SDC now drops setup at every SI pin
(13b451f), with the same proof; the shift mode times the hops at 10 ns. That
exception matches no pin before the scan flops are swapped in after the
floorplan, so placement is the same with it; the CTS stage of p8 r1 already
read it. The stage stamps of p8 r1's synthesis to tree stages were set by
hand after that SDC change, for this reason, so that its global route could
start from its tree stage.

Tree stage (``pass8/adularia_rpb_p8r1_cts_timing.txt``)::

   slow  setup wns   -320.5 ps  tns  -104807.3 ps  hold wns     11.0 ps
   fast  setup wns    -37.6 ps  tns     -124.5 ps  hold wns      9.7 ps

   -320.5  u_slice_0/dr_data[77]          ->  u_drain_merge.g_channel[0].u_cell.q[115]/D
   -319.4  u_cfg_core.cmd_client[6]/QN    ->  u_slice_3/cmd_client[6]
   -311.2  u_ingress.lk_bytes[1]/QN       ->  u_slice_3/lk_bytes[1]

The tree: 29 clock gates became 652 copies, 19 enable drivers moved to their
source, 110 group buffers; slice insertion delay 317.0 ps at SS; registers
balanced at 809.6 ps with a largest miss of 24.5 ps. From -545.1 ps (p7 r4)
and -348.1 ps (p6 r4) to -320.5 ps, with hold met at both corners and the
fast corner's setup at -37.6 ps.

The three worst paths are each a single hop across the array: slice 0's
drain pins to the drain registers east of column 3 (about 490 um), and the
lookup and command registers in the west to slice 3's west pins (about
480 um). Repeaters can stand only in the channels, about 159 um apart, and
the stage report's wire model is the platform's signal average. Read again
with M6's resistance and capacitance for every signal wire (the layer that
those buses take over the slices), the same three paths have +66.8 ps,
-20.2 ps and -3.1 ps. So the tree stage overstates these hops, and global
routing, which gives each wire its layer, is where they are judged.

Global route. Started from the tree stage with the committed
``top_grt_pre.tcl`` and stopped after five extra iterations, which listed::

   6,068 congested gcells, overflow 7,053, 5,975 of them horizontal
   y 160-300 um: 5,026 of the horizontal overflow; x 650-800 um: 4,675
   y   0-60 um: 1,046, at x 300-600 um

(``pass8/adularia_rpb_p8r1_congestion_it5.txt``; g1 listed 5,674 at the
same point.) Nearly every listed gcell has a capacity of 3, where the M8
to M5 stacks stand on M6. The picture (``pass8/adularia_rpb_p8r1_cts_cells.png``,
drain registers and channel stages in white) shows why: within their row
regions the drain registers gathered toward the release FIFO, at y = 134 to
351 um, so the drain wires still turned east between those heights, over
column 3. The band at y = 0 to 60 um is the write launch I3, which its region
put at the bottom of the channel west of column 1, with its 768 wires to the
other three I4 copies over the south row's lowest 73 um.

Changes for p8 r2 (13b451f): each row's drain registers are split into
eight bands of its height, each bit in the band of the slice pin that it
captures (found through the gate in front of its D input, by the pin net
with the fewest loads); I3 shares the channel west of column 1 with that
column's I4 copy, each in half its width over the same 150 um.

Run p8 r2
---------

Placement from the floorplan of 13b451f. The drain bands took 132 to 168
registers each (80 in the middle band, with the four clock gates)::

   [INFO FLW-0942] Region drain_north_0 holds 132 named instances and 151 cells of their logic.
   [INFO FLW-0942] Region drain_north_4 holds 80 named instances and 81 cells of their logic.

and the drain registers now cover each row's height (picture
``pass8/adularia_rpb_p8r2_cts_cells.png``, drain registers, channel stages
and command registers in white): slice 0's between y = 238 and 447 um,
slice 4's between 28 and 227 um. Within their 150 um stretches the channel
stages still gathered at the end next to the row channel (I3 at y = 137 to
221 um, the I4 copy of column 3 at 149 to 222 um, the pass bus I4 at 245 to
346 um).

Tree stage (``pass8/adularia_rpb_p8r2_cts_timing.txt``)::

   slow  setup wns   -708.2 ps  tns  -226123.0 ps  hold wns     12.4 ps
   fast  setup wns   -314.0 ps  tns    -3101.4 ps  hold wns      7.7 ps

   -708.2  u_cfg_core.cmd_client[6]/QN  ->  u_slice_3/cmd_client[6]
   -630.7  u_cfg_core.cmd_client[3]/QN  ->  u_slice_3/cmd_client[3]
   -493.3  u_cfg_core.cmd_arg[0]/QN     ->  u_slice_3/cmd_arg[0]

The command unit, left free, sat in the west (its command registers at
x = 48 to 260 um), and the placement of ``cmd_client[6]`` shows two faults
of the floorplan. The bit's inverter was placed at (29.7, 49.4) um, in the
die's south-west corner, and the path ran back from there. The repeaters
then took the y of their rank in each channel, which the channel spreading
of ``top_off_slices.tcl`` gives every cell over the whole row height::

   (164, 293) -> (315, 410) -> (323, 296) -> (412, 235) -> (481, 294) -> (481, 388) -> pin (643, 290)

That is 540 um of vertical detour on a 480 um path.

Global route, stopped after five extra iterations
(``pass8/adularia_rpb_p8r2_congestion_it5.txt``)::

   3,938 congested gcells, overflow 4,155 (p8 r1: 7,053), 3,935 of them horizontal
   y 200-260 um: 1,955; y 0-60 um: 667; x 500-750 um: 2,886

The drain bands took the overflow from 7,053 to 4,155. Nearly all of what
is left sits in gcells of capacity 3 at the M8 to M5 stacks, and the most
of it between y = 200 and 260 um, where each channel stage gathered next to
the row channel. Over a south slice of column 3, the buses that cross it
add up to about 960 wires in 225 um, 4.3 a micron against about 13.6 M6
tracks, so the overflow is where the wires bunch, not a lack of tracks.

Changes for p8 r3 (94a7187):

- The I4 copies, the write launch I3 and the pass bus stages I3 to I5 each
  take five bands of their 150 um stretch, by bit: bit *i* of a stage of
  width *w* goes to band *i* x 5 / *w*, so that the same bits of successive
  stages share a height.
- The command unit and the lookup launch registers (I2) are held in the row
  channel over columns 1 and 2, within about 420 um of every slice's command
  and lookup pins, rather than about 500 um from column 3's.
- The channel spreading moves each cell at most 20 um, which keeps the
  order of the cells and takes out the detours.
- Placement and the tree stage take the wire values of the signal nets of
  100 um or more in p4 r3's extraction, 17.83 ohm/um and 0.165 fF/um
  (``scripts/wire_calibration.py`` with a length floor, over 8,838 nets and
  1,819 mm), instead of the platform's 32.3 ohm/um at placement and the
  average of all signal nets, 23.8 ohm/um, at the tree stage.

Run p8 r3
---------

Placement from the floorplan of 94a7187, with the banded stages, the
command unit and lookup launch in the row channel (picture
``pass8/adularia_rpb_p8r3_cts_cells.png``, the same groups in white, and the
command and lookup registers)::

   [INFO FLW-0942] Region i4_column_3_0 holds 52 named instances and 0 cells of their logic.
   [INFO FLW-0942] Region pass_i4_0 holds 56 named instances and 56 cells of their logic.
   [INFO FLW-0942] Region command_lookup holds 350 named instances and 517 cells of their logic.

The repair after detailed placement, with the long-net wire values, started
at -290.2 ps on 726 endpoints and ended at +0.3 ps with none failing, in
86 seconds (p8 r1: 2,045 seconds, ending at -368.4 ps).

Tree stage (``pass8/adularia_rpb_p8r3_cts_timing.txt``)::

   slow  setup wns    -18.5 ps  tns      -87.1 ps  hold wns     15.9 ps
   fast  setup wns    196.0 ps  tns        0.0 ps  hold wns     11.4 ps

   -18.5  u_cfg_core.cmd_op[0]/QN      ->  u_slice_0/cmd_op[0]
   -12.2  u_ingress.lk_bytes[1]/QN     ->  u_slice_3/lk_bytes[1]
   -12.1  u_ingress.lk_client[2]/QN    ->  u_slice_3/lk_client[2]
   -10.5  u_cfg_core.cmd_arg[3]/QN     ->  u_slice_7/cmd_arg[3]

Ten endpoints fail, all on the command and lookup buses into the slices,
by at most 18.5 ps. The tree: 29 gates became 719 copies, 150 group buffers,
registers at 815.8 ps with a largest miss of 29.0 ps. From -708.2 ps (p8 r2)
and -320.5 ps (p8 r1), and setup now within the 50 ps at which detailed
routing may start, once global routing leaves no overflow.

Global route of p8 r3, with the committed ``top_grt_pre.tcl`` (M6 and M7
derated 5%), ten extra iterations in 42 minutes at 8 threads
(``pass8/adularia_rpb_p8r3_congestion.txt``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             9813678       1220577           12.44%             3 /  0 / 2268
   M7            11375720        834970            7.34%             0 /  3 / 8
   Total         44912468       5114762           11.39%             3 /  3 / 2276

   after five extra iterations 2,384 listed (p8 r2: 4,155; p8 r1: 7,053)
   final: 2,112 gcells listed, 1,990 of capacity 3, y 0-40 um: 1,102, y 200-260 um: 768

What is left is nearly all an overflow of 1 in gcells of capacity 3 at the
M8 to M5 stacks, where the 5% derating floors about four free M6 tracks to
three. The rows of them that hold the most (y = 162.4, 53.0, 34.8, 399.6
and 344.9 um after five iterations) are those of the stacks, and the nets
in them are mostly the drain buses and their repeaters.

The global route was read with its own wires
(``pass8/adularia_rpb_p8r3_grt_timing.txt``; with overflow the flow skips
the repair after global routing)::

   slow  setup wns   -524.9 ps  tns  -200905.5 ps  hold wns     11.0 ps
   fast  setup wns   -159.9 ps  tns   -18912.4 ps  hold wns      1.8 ps

   -524.9  u_slice_0/dr_data[131]  ->  u_drain_merge.g_channel[0].u_cell.q[169]/D
   -468.7  u_slice_0/dr_valid      ->  u_release_fifo.write_enable[2]/D

The worst path shows what the overflow costs. The segment from the
repeater in the channel west of column 3, at (640, 421) um, to the bit's
gate in its drain band at (810, 361) um, takes 430.6 ps. Its global route
climbs the channel to y = 472 um, above the array, and runs 147 um east on
M2 over the north strip (172 um of its guides on M2, 82 on M3, 13 on M6),
around the congested M6 over column 3. The 17.83 ohm/um of the tree stage
holds for wires on M6 and M7, not for such detours. The next global route
takes the derating off M6 (b006a9f), as p4 r3 did, where 217 were left and
detailed routing ended clean.

``rel_ready`` (DR-3) at p8 r3's tree stage, with the tree propagated and the
tree stage's wire values: setup +8.0 ps at SS (to
``u_release_fifo.rel_valid``), hold +20.6 ps at FF. It is met there but
close; it has not been read on a routed top since p4 r3.

Run p8 r4
---------

The global route of p8 r3's tree database again, with M6 not derated
(b006a9f), M7 still derated 5% (``pass8/adularia_rpb_p8r4_congestion.txt``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6            11248087       1333359           11.85%             1 /  0 / 26
   M7            11375720        576158            5.06%             0 /  3 / 11
   Total         46346877       4742096           10.23%             1 /  3 / 37

   after five extra iterations 237 listed, all in gcells of capacity 4; final 37

So the derating was the overflow: the stacks' gcells now have capacity 4,
and 37 are left after ten iterations of about a minute each (the whole step
24 minutes). Any overflow left still skips the repair after global routing,
so the global route was read as it stands
(``pass8/adularia_rpb_p8r4_grt_timing.txt``)::

   slow  setup wns   -284.9 ps  tns   -32584.4 ps  hold wns     11.9 ps
   fast  setup wns     90.2 ps  tns        0.0 ps  hold wns      1.8 ps

   -284.9  u_cfg_core.cmd_arg[3]/QN    ->  u_slice_7/cmd_arg[3]
   -274.8  u_cfg_core.cmd_client[8]/QN ->  u_slice_4/cmd_client[8]
   -147.8  u_slice_0/dr_valid          ->  u_release_fifo.write_enable[2]/D

The drain paths went from -524.9 ps to -147.8 ps with the detours gone.
The command and lookup buses into the south slices are now worst, by up to
274 ps more than at the tree stage. ``cmd_arg[3]`` to slice 7 shows why: its
buffer tree runs from the row channel west to the channel west of column 1,
down it to y = 16 um and back east to column 3, and its last segment, 250 um
of guides (164 on M6, 46 on M5, 27 on M7) from the channel west of column 2,
takes 240.8 ps. The clock moved little between the two readings (the
command register's capture latency 919.4 ps at the tree stage and 898.5 ps
here, slice 7's clock pin 597.6 and 556.2 ps). The repair after global
routing, which sizes and buffers on the global route's wires, is meant for
such paths, and runs only without overflow. The next global route allows
twenty extra iterations (f517ce1).

Run p8 r5
---------

The same global route with twenty extra iterations (f517ce1), 56 minutes
in all (``pass8/adularia_rpb_p8r5_congestion.txt``)::

   M6            11248087       1311049           11.66%             1 /  0 /  5
   M7            11375720        674580            5.93%             0 /  3 / 11
   Total         46346877       4878176           10.53%             1 /  3 / 16

   listed after 10 extra iterations: 20; after 15: 5; final: 16 (5 on M6, 11 on M7)

The ten more iterations took M6 from 26 to 5 and left M7's 11, which are
vertical, in gcells of capacity 3: M7 is still derated 5%, which floors its
stack gcells as it did M6's. Read on its wires
(``pass8/adularia_rpb_p8r5_grt_timing.txt``)::

   slow  setup wns   -356.9 ps  tns   -96846.0 ps  hold wns     11.9 ps
   fast  setup wns      6.9 ps  tns        0.0 ps  hold wns      1.8 ps

   -356.9  u_ingress.lk_bytes[1]/QN  ->  u_slice_3/lk_bytes[1]
   -337.4  u_ingress.lk_bytes[5]/QN  ->  u_slice_7/lk_bytes[5]
   -284.6  u_slice_1/dr_valid        ->  u_release_fifo.write_enable[2]/D

Setup is 72 ps worse than after ten iterations, since the router clears
the last overflow by longer routes, and the repair after global routing is
still skipped. The next global route takes the derating off M7 as well.

Run p8 r6
---------

The same global route with M7 not derated either (31252c5), twenty extra
iterations, 56 minutes (``pass8/adularia_rpb_p8r6_congestion.txt``)::

   M6            11248087       1300878           11.57%             1 /  0 /  3
   M7            12816263        732570            5.72%             0 /  1 /  4
   Total         47787420       4908803           10.27%             1 /  1 /  7

   listed after 5 extra iterations: 185; after 10: 32; final: 7
   the two M6 gcells left: y = 53.0 um (a stack row), x = 579 and 770 um, drain bits and their repeaters

Seven are left, and the repair after global routing is skipped again. Read
on its wires (``pass8/adularia_rpb_p8r6_grt_timing.txt``)::

   slow  setup wns   -407.4 ps  tns   -84345.6 ps  hold wns      9.0 ps
   fast  setup wns    -42.7 ps  tns      -42.7 ps  hold wns      1.8 ps

   -407.4  u_ingress.lk_bytes[1]/QN  ->  u_slice_3/lk_bytes[1]
   -299.5  u_slice_0/dr_data[128]    ->  u_drain_merge.g_channel[0].u_cell.q[166]/D
   -273.8  u_slice_0/dr_valid        ->  u_release_fifo.write_enable[2]/D

Each step toward no overflow (37, 16, 7 in p8 r4 to r6) was bought with
longer routes, and setup on the global route's wires went from -284.9 to
-356.9 and -407.4 ps, with one fast corner path now failing too. The
remaining overflow is a few gcells in the stack rows, on the drain buses.
The pass ends here, with no global route free of overflow, so detailed
routing was not started. The next steps are in the README: take the last
gcells out at their cause (the drain bits whose pins lie in a stack row, or
the stacks' cut rows over the slices, each measured against the drop), so
that the repair after global routing can run on the shorter routes of ten
iterations, then route.
