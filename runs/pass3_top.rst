Top third pass
==============

These runs take the top from the RTL of ce332c4 (east copy of the core reset,
registered FIFO write enables) through placement and the clock tree in the
flow, six threads, against the slice of run p2 r6 (views of its clock tree for
placement, views of the routed slice from the tree on). Setup is read at the
slow corner and hold at the fast corner, with estimated wires.

Placement
---------

Run p2 r11 had stopped in the legalizer with 30 repeaters over the slices. We
now move every cell whose centre lies over a slice to the nearest free side
of that slice before each detailed placement of the top
(``flow/scripts/top_off_slices.tcl``). In p3 r1 and r2 this moved 13,577 cells,
the farthest by 74.7 um, and the legalizer then placed everything in four
minutes.

The legalized placement of p3 r2 read -3,929 ps. The moves were not the
cause: the placement before them read -3,727 ps as well. The resizer had
buffered the east copy of the core reset, about 1,700 loads, as one chain of
100 load-splitting buffers::

   u_reset.east_reset$_DFF_P_/QN -> wire50388 -> load_slew50387 -> ... (100 buffers, 29 ps each)
   -> u_pass_bus.verdict_valid[4]$_SDFF_PP0_/D                               slack -3,727 ps

Every signal net of more than 48 loads now gets a balanced buffer tree before
the resizer (``flow/scripts/top_fanout_trees.tcl``, recursive bisection to
groups of 24). In p3 r3 this built trees on 38 nets with 1,378 buffers, and
the resizer's worst path fell to -473 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Run, step
     - WNS (ps)
     - TNS (ns)
     - Endpoints
   * - p3 r2, after the resizer
     - -3,727
     -
     -
   * - p3 r2, legalized
     - -3,929
     - -4,197
     - 2,730
   * - p3 r3, after the resizer (with trees)
     - -473
     - -28.5
     -
   * - p3 r3, placed (after the flow's repair)
     - -283.6
     - -12.0
     - 1,067

Hold after placement is +20.8 ps at the slow and +4.6 ps at the fast corner.
The worst paths of p3 r3 (``pass3/adularia_rpb_place_timing.txt``)::

   -283.6  u_reset.core_reset_n$_DFF_P_/QN  ->  u_cfg_core.answer_done[3]$_SDFF_PN0_/D
   -108.4  u_ingress.u_i4_data.q[62]$_DFF_P_/QN  ->  u_slice_7/wr_data[62]
   -107.6  u_drain_merge.g_channel[6].u_cell.q[33]$_SDFF_PN0_/QN  ->  u_cfg_core.answer_data[66]$_DFF_P_/SI
   -106.4  u_ingress.u_i2_cell.q[275]$_DFF_P_/QN  ->  u_pass_bus.u_i3_cell.q[275]$_DFF_P_/D

The core reset register settled at the west edge (11.8, 419.9), and the
register core's logic for each slice sits beside that slice's pins, so the
reset to ``answer_done[3]`` crosses about 630 um. Runs r8 and r9 of the
second pass held the register at the middle of the array, where such paths
read -36 ps. The write bus to the east column (slices 3 and 7) misses by about
110 ps.

The placement (``pass3/adularia_rpb_cts.png``, ingress cyan, pass bus yellow,
release FIFO and drain red, register port, register core and reset green,
spares violet, the rest grey) has the repeaters of the buses in the channels
beside the slices' pin bands.

Clock tree
----------

The first tree run (p3 r3) started its repair at -1,926 ps on the scan enable
pins of the register port's flops. The layout SDC leaves ``scan_en`` free
with ten core cycles, but the 1 ns bound between the two clocks also caught
the enable's paths into ``reg_clk``. Those flops now keep the same ten cycles
(``set_max_delay 10000 -ignore_clock_latency`` from the port). The run was
stopped and the tree redone as p3 r4.

After the tree and the repair of p3 r4 (``pass3/adularia_rpb_cts_timing.txt``)::

   slow  setup wns   -648.3 ps  tns  -168607.6 ps  hold wns     -7.3 ps
   fast  setup wns   -218.3 ps  tns     -253.4 ps  hold wns    -49.7 ps

   -648.3  u_pass_bus.stage_valid[3]$_SDFF_PN0_/QN  ->  clone_2_u_ingress.u_i4_data.u_clock_gate.u_icg/ENA
   -412.6  u_ingress.u_i1_cell.q[6]$_DFF_P_/QN  ->  u_ingress.u_i2_cell.q[6]$_DFF_P_/D
   -408.4  u_ingress.u_i2_cell.q[143]$_DFF_P_/QN  ->  u_pass_bus.u_i3_cell.q[143]$_DFF_P_/D
   -340.8  u_ingress.lk_bytes[4]$_DFF_P_/QN  ->  u_slice_4/lk_bytes[4]

The tree builder puts the 31 clock gates on the macro tree with the eight
slices, and the registers on a tree of their own with 1,187 sinks after
clustering, 12 to 13 levels deep and 619 um of average sink wire. The clock
arrivals at the slow corner, with estimated wires and before repair:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 15

   * - Sinks
     - Count
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - Register clock pins
     - 8,348
     - 91
     - 1,261
     - 1,475
   * - Clock gates
     - 31
     - 874
     - 1,101
     - 1,285
   * - Slice clock pins
     - 8
     - 827
     - 871
     - 925

The slices' pins come about 390 ps before the registers' median, which their
views' insertion delay about makes up. The clock gates, though, are balanced
with the slices and not with the registers that drive their enables, and the
builder cloned the gates of the ingress stages towards their far sinks, so
the enable paths lose about 400 ps of the cycle and then cross the die.

We built two more trees on the placement of p3 r3 in a scratch session, with
estimated wires and no repair after the tree, beside the flow's own settings:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Tree settings
     - WNS (ps)
     - TNS (ns)
     - Register median (ps)
     - Gate median (ps)
   * - the flow's (``-sink_clustering_enable -repair_clock_nets``)
     - -2,469
     - -214.1
     - 1,261
     - 1,101
   * - with ``-balance_levels``
     - -2,469
     - -214.1
     - 1,261
     - 1,101
   * - with ``-balance_levels``, clusters of 20 within 50 um, buffers 100 um apart
     - -2,543
     - -226.1
     - 1,140
     - 985

The worst eight paths of all three end at the enables of the ingress and pass
bus clock gates, so neither setting helps, and the gates need a place of
their own in the tree.

Global routing
--------------

Run p3 r4 went on into global routing and was stopped after ten extra
iterations of about five minutes each, with 13,249 of overflow listed, all
but three gcells horizontal (``pass3/adularia_rpb_grt_r4_congestion.txt``).
Over a slice only M6 runs horizontally, and the buses run at the height of
the slices' pin bands (y 300 to 370 um in the north row, 80 to 140 um in the
south row). 2,425 of the listed gcells have no capacity at all. They lie
under the M8 supply straps, where the stacks from the slices' M5 supply pins
to M8 stand every 3 um along each strap (12 stacks a net in a 20 um by 40 um
window over slice 1) and take every M6 track under the strap.

Run p3 r5 derates M6 and M7 by 5% instead of a quarter, since their runs over
the slices are long and straight with no pin under them. The router's table
shows the change (M6 16.2% and M7 11.3% fewer tracks, against 29.9% and
32.5%), but the congested gcells kept the same capacities, and after ten extra
iterations r5 still listed 12,442 of overflow, against 13,249
(``pass3/adularia_rpb_grt_r5_congestion.txt``). The run was stopped there.
Counted on the placed p3 r3, the net segments whose pins lie within one
slice row and on both sides of a slice's centre line number 657, 914, 1,167
and 984 over slices 0 to 3, and 352, 652, 907 and 776 over slices 4 to 7.
A slice is 225.2 um high, 3,518 M6 tracks, or about 2,200 after the derating
and the straps. The demand fits the height but not the band: the slices'
pins are bunched in a band of about 70 um, and the repeaters that the buses
need were placed in the channels at the band's height, so every segment runs
straight across the next slice inside the band. Spreading the crossing
repeaters over the channel's height, or the slices' pins over more of their
edge, has to come before the top is routed.

Trial: channel repeaters spread over the row height
---------------------------------------------------

``flow/scripts/trial_spread_repeaters.tcl`` loads the tree database of p3 r4,
moves the 11,287 cells in the three channels between slice columns to even
heights over their slice row (in their order in y), legalizes, and routes
globally with three extra iterations and the M6 and M7 derating of r5. It ran
beside the same script with the cells left in place, four threads each:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Trial
     - M2 overflow
     - M4 overflow
     - M6 overflow
     - Wire length (mm)
   * - cells left in place
     - 47,537
     - 41,577
     - 300,838
     - 2.75
   * - channel cells spread
     - 0
     - 720
     - 39,115
     - 3.00

Total overflow after three iterations fell from 389,968 to 39,878, for 9%
more wire. The timing of the spread placement was not read. Spreading the
crossing repeaters, together with the repeaters of the west and east strips
and a wider use of each slice's pin edge, is the first change of the next
top run.

Checks on the placed top
------------------------

``make flow-top-check`` on the placed p3 r3: both modes' constraints check
clean, the floorplan, outline (956.1 x 490.3 um, 1.95:1), layers and channels
(widest 11.77 um) pass, the spares are 2.77% of the cell area (2,032 cells,
272.2 um2) and SLVT 4.7% of 45,449 cells.

Open
----

- Routing, GDS and the whole sign-off run of the top, which wait for the
  horizontal capacity over the slice rows.
- The clock gates of the top belong on the register tree, near the registers
  that drive their enables, and their clones have to stay near them.
- The core reset register at the middle of the array.
- The write bus to the east column.
