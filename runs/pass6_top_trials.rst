Top sixth pass, trials
======================

Run p6 r1 took the top through placement and the scripted tree with the p5 r6
slice views, to try the fixes of pass 5 on a placement of its own. It was not
meant to be routed: the slice's views change once the slice is final, and the
top is then laid out again from its floorplan.

Stage 3 valid register
----------------------

Tree trial r5 (``pass5_top_trials.rst``) missed setup by 452.6 ps on the
enable of the ingress's I4 write data gates. Synthesis had merged
``u_ingress.i3_valid`` into ``u_pass_bus.stage_valid[3]``, since both register
``i2_valid`` under the same reset, and the merged register enabled both the
pass bus's I4 gate and the 46 copies of the ingress's gate in the west strip.
The synthesis script now keeps both (``top_blackbox.tcl``). In p6 r1 no path of
that enable is among the worst 20 at the tree stage.

Core reset distribution
-----------------------

Placement report of p6 r1 (slow corner, ideal clocks)::

   -552.9  u_reset.core_reset_n$_DFF_P_/QN  ->  u_slice_4/rst_n
   -542.1  u_reset.core_reset_n$_DFF_P_/QN  ->  u_cfg_core.answer_done[3]$_SDFF_PN0_/D
   -496.0  u_reset.core_reset_n$_DFF_P_/QN  ->  u_slice_5/rst_n

The one distribution register for the west strip, the channels, the north
strip and all eight slices was placed at (65, 393) among the ingress loads,
and reached slice 4's pin through 21 buffers and 1.1 ns. At the tree stage the
same path read -658.4 ps. The RTL now loads one copy for each region in the
same cycle (f861e38), and the bench, the four-state check and the random-start
reset check pass on it. Run p6 r2 placed the top on that RTL (still with the
p5 r6 slice views). No reset path is among its worst 20 at placement, and
the worst setup went from -552.9 to -345.7 ps::

   -345.7  u_ingress.u_i2_cell.q[238]$_DFF_P_/QN  ->  u_ingress.u_i3_data.q[217]$_DFF_P_/D
   -318.2  u_ingress.u_i2_cell.q[248]$_DFF_P_/QN  ->  u_ingress.u_i3_data.q[227]$_DFF_P_/D
   -198.3  u_ingress.u_i4_data.q[206]$_DFF_P_/QN  ->  u_slice_7/wr_data[206]
   -195.5  u_ingress.u_i4_data.q[206]$_DFF_P_/QN  ->  u_slice_3/wr_data[206]

The I2 to I3 hop inside the ingress and the write data bus to the far column
(slices 3 and 7) are what the next top run has to answer; neither was read
further in this pass.

Tree
----

Tree stage of p6 r1, with the leaf wire values of the extraction while
balancing::

   [INFO FLW-1004] clk drives 1077 registers, 26 clock gates and 8 slice clock pins.
   [INFO FLW-1005] 26 clock gates became 624, one a register cluster.
   [INFO FLW-1013] Slice insertion delay at the slow corner: 333.3 ps (min 263.2, max 403.4).
   [INFO FLW-1015] Balancing round 4: registers at 826.5 ps, largest miss 23.7 ps, 0 pads.

Hold after the tree's repair was -0.4 ps at the slow corner and -8.9 ps at
the fast one (three scan inputs into slice 7). Besides the reset, the worst
setup path is the write data bus from the ingress to slice 3 (-406.7 ps at
``u_slice_3/wr_data[128]``), timed with the platform's single wire value for
a route that will run on M6 and M7.

Global routing
--------------

The global route of p6 r1 was stopped after 70 minutes. With the slice's
real M5 shapes in its abstract M6 lost 12.7% of its tracks (it was halved
before), but overflow was left after the ten extra iterations, and the router
then began to take the double-spacing rule off the tree's branch nets one at a
time, each followed by ten more iterations::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_clock_branch_channel2_1

No congestion report was written before the stop, so where the overflow lies
is not known. This is open for the next top run.

Run p6 r3, against the ECO'd slice
----------------------------------

Run p6 r3 is the first top run with the views of the delivered slice (p6 r2
after its ECO, LEF with 7,382 real M5 shapes) and with the regional reset
copies. It was started at the end of the pass and reached the tree stage.
Placement and the first repair ended at -223.5 ps (worst
``u_ingress.u_i3_data.q[207]/D``), the tree built itself as designed::

   [INFO FLW-1005] 26 clock gates became 682, one a register cluster.
   [INFO FLW-1013] Slice insertion delay at the slow corner: 317.0 ps (min 248.8, max 385.1).
   [INFO FLW-1015] Balancing round 3: registers at 813.1 ps, largest miss 21.4 ps, 0 pads.

and the repair after the tree started from -912.7 ps on the enable of the
copies of the ingress's I3 data gate (``u_icg_30/ENA``), which ``i2_valid``
drives together with the pass bus's I3 gate. It ended at -364.5 ps setup and
-8.4 ps hold in its own session (the top's extracted wire values). The tree
stage's report, which estimates with the platform's single wire values,
reads -589.2 ps setup at the slow corner and -7.4 ps hold at the fast one,
every one of the worst 20 paths from ``u_ingress.i2_valid`` to a copy of the
I3 data gate (``pass6/adularia_rpb_p6r3_cts_timing.txt``, picture
``pass6/adularia_rpb_p6r3_cts.png``). Global routing was not started. The I3 and I4 data registers sit between
the ingress and the slices that they feed (the I2 to I3 hop read -345.7 ps in
p6 r2's placement), and the gate copies follow them, so this enable and the
write data bus are one placement question for the next top pass.

Run p6 r4, gate enables
-----------------------

Run p6 r4 is the tree stage of p6 r3 again, on the same placement, with the
enable change of ``top_clock_tree.tcl`` (8272724). The path that r3 missed
by 589.2 ps ran from ``i2_valid`` through the placement's repeaters to the
inverter after it, which placement had left at the centre of its few loads of
that time, and from there back through the repair's chain to the gate copies,
20 buffers and 1.4 ns in all to a copy 40 um from ``i2_valid``. Each
inverter or buffer that drives a gate enable is now taken off those repeaters
and put beside the register that it repeats, and every group of copies
within 60 um gets a buffer of its own::

   [INFO FLW-1023] Gate enables: 25 nets, 15 drivers moved to their source, 161 buffers for groups of gate copies.
   [INFO FLW-1015] Balancing round 3: registers at 813.1 ps, largest miss 21.4 ps, 0 pads.

.. list-table::
   :header-rows: 1

   * - tree stage
     - p6 r3
     - p6 r4
   * - setup at SS, stage report
     - -589.2 ps
     - -348.1 ps
   * - setup at FF, stage report
     - -281.8 ps
     - -38.9 ps
   * - hold at FF, stage report
     - -7.4 ps
     - -9.8 ps
   * - setup at the end of the repair session
     - -364.5 ps
     - -201.0 ps

No gate enable is left among the worst 20 paths. All of them now run from
the single I4 write data register set to the far slices' ``wr_data`` pins
(``u_slice_3`` and ``u_slice_4``, 8 buffers and 600 ps for the wire), and
the hold misses are on ``rel_ready`` into the release FIFO
(``pass6/adularia_rpb_p6r4_cts_timing.txt``, picture
``pass6/adularia_rpb_p6r4_cts.png``). The RTL now gives each slice column
its own I4 copy (f61ba3e), which the next top run places.

Global routing trial g1
-----------------------

The overflow that stopped p6 r1 was located with a global route of p6 r3's
tree-stage database in a scratch folder (the flow's ``do-5_1_grt`` with the
committed ``top_grt_pre.tcl``, four threads, 49 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             9814383       1430082           14.57%             3 /  0 / 3723
   M7            11375720        695219            6.11%             1 / 10 / 35
   Total         44918680       5287391           11.77%             5 / 10 / 3760

Every overflowed gcell is horizontal, nearly all on M6, and 3,300 of the
3,725 listed lie between y = 180 and 300 um and x = 400 and 800 um: the
inner edges of the two slice rows and the row channel, over the east half
of the array (``pass6/adularia_rpb_g1_congestion.txt``). Over a slice only
M6 runs east and west. That band carries the drain buses. Each of the eight
slices has its own 294-bit channel register in ``rpb_drain_merge``, and the
eight are merged by one OR in front of the release FIFO. Placement put all
eight registers in the east strip (x = 877 um), stacked between y = 75 and
400 um with their means at 174 to 289 um, so about 2,350 wires run east from
the slices' east edges and bunch toward the middle of the die over the east
columns. Merging in the channels (each column's two slices, then the column
to the west) would bring that to 294 wires across each column boundary. That
is a change to the drain merge and was not made in this pass.
