Top second full pass
====================

These runs place the top on the widened outline against the slice views of
the first pass's clock tree (the slice outline is unchanged). Six threads.
None of them reached the clock tree, so the top has no routing or GDS in this
pass. Setup is read at the slow corner with estimated wires.

Outline
-------

The die is 956.1 x 490.3 um (1.95:1), up from 919.8 um (1.88:1), which
``check_outline`` rejected. The slice array is unchanged and centred, so each
strip is about 165 um wide. ``check_outline`` and ``check_channels`` pass on
the placed top (widest channel 11.77 um).

Global placement
----------------

The first pass had diverged (GPL-0307) and then placed with the quadratic
start only, after which the legalizer ran 61 minutes and left 5,443 cells
unplaced (DPL-0036). Two causes were found in the logs:

- ``-skip_nesterov_place`` reached the main global placement as well, so
  resizing added 18,067 buffers onto cells still stacked together.
- The strip regions covered the whole strips, and the placer keeps every
  cell that is not a member out of a region. About 20,000 top cells were
  left 29.6k um² of rows, the channels and margins.

The regions became bands along the die edge (20 um west, 80 um east), and
global placement stops at an overflow of 0.25 with routability-driven
placement off and the timing-driven passes only reweighting nets. The
legalizer's reach is 80 um, since a cell left over a slice can be half a
slice width from the nearest channel.

Timing at placement
-------------------

The worst paths after resizing were long for three reasons:

- the slice views had no slew limit, so a net that loads only slice pins was
  never buffered, and the write bus reached ``u_slice_7/wr_data[61]`` with a
  2.4 ns edge (slack -1,648 ps). Runs r6 and r7 set a limit of 320 ps on the
  whole design in the floorplan's constraints; the views now carry the kit's
  default limit of 320 ps themselves (``flow/scripts/write_views.tcl``), so
  the next run has the limit at the slice pins only;
- the drain channel registers and the verdict registers were in no region and
  settled beside their slices, so the next cycle crossed the die
  (``u_drain_merge.channel_valid`` to ``u_release_fifo.head``, -1,620 ps);
- the region members were found by name, so their unnamed logic was kept
  out of the band beside them. A region now also takes every cell whose loads
  all lie in it, back through the logic.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Endpoints
   * - r5, after legalization (first outline fixes)
     - -1,644
     - -1,953
     - 4,253
   * - r6, after resizing (slew limit, drain and verdict registers east)
     - -951
     - -467
     - 2,036
   * - r7, after resizing (region logic, 80 um band)
     - -668
     - -345
     - 2,045
   * - r7, placed (after the flow's repair)
     - -266.4
     - -35.3
     - 507

The placed r7 (``pass2/adularia_rpb_place.png``, ingress cyan, pass bus
yellow, release FIFO and drain merge red, buffers grey) has 42,730 cells,
9,651 um² of them, 19,329 buffers (5,131 um²), and 4.8% of the rows outside
the slices. Hold is +21.0 ps at the slow and +4.8 ps at the fast corner. The
place stage took 53 minutes, 22 of them in the legalizer with about 13,500
repeaters over the slices and 21 in the repair after it, which ended with
RSZ-0062.

Worst remaining paths of r7:

- the core reset register to the east strip's registers, -266 ps. The
  register drives every synchronous reset on the die and settled at
  (82, 347), about 850 um from its east loads;
- ingress I2 to pass bus I3, -148 ps;
- the write bus to the slices, -143 ps;
- ``channel_valid`` to the release FIFO's head, -108 ps. The push decode and
  the write select fanout take about 550 ps before the FIFO's own
  multiplexers, so this path will need a registered write strobe per entry.

Runs r8 and r9 held the reset register at the middle of the array, where the
channels cross (-36 ps on the reset paths after resizing), but their first
placement, which stops at an overflow of 0.25, left ingress I2 to I4 at the
east side, and the scan chains stitched from it held them there (write bus
-523 ps). Both were stopped in the legalizer, and the floorplan script stays
at r7.

Run r10 in the flow
-------------------

Run r10 is the flow's own place stage (``make flow-top-place``, six threads)
at commit ebdd203, with the timing views written from the slice's clock tree
of its second pass, which carry the slew limit, and the top RTL from before
the reset and FIFO changes of ce332c4. It took 35 minutes in the legalizer
and repair. Setup is -128.6 ps (TNS -29.4 ns), hold +23.6 ps at the slow and
+6.2 ps at the fast corner::

   -128.6  u_reset.core_reset_n$_DFF_P_/QN  ->  u_pass_bus.verdict_valid[4]$_SDFF_PN0_/D
   -123.6  u_release_fifo.dr_accept_ctx[2]$_DFF_P_/QN  ->  u_slice_0/dr_accept_ctx[2]
   -121.5  u_reset.core_reset_n$_DFF_P_/QN  ->  u_drain_arbiter.push_seen[4]$_SDFF_PN0_/D
   -121.0  u_ingress.u_i4_data.q[226]$_DFF_P_/QN  ->  u_slice_4/wr_data[226]

The reset paths are those that the east copy of the reset in ce332c4
removes. The accept context to the far slices and the write bus remain. The
59 spare clusters (944 cells, 126.5 um²) were placed against 4,507 um² of
cells at global placement.

Run r11 with the reset and FIFO changes
---------------------------------------

Run r11 is the flow's place stage at ce332c4, with the east copy of the core
reset and the registered FIFO write enables. Resizing inserted 18,336
buffers on 2,994 nets, and the legalizer left 30 repeaters unplaced
(DPL-0036, 30 placement failures), all ``wire`` buffers that the resizer had
put over the slices beyond the 80 um reach. The stage stopped there, so the
RTL change has no placed timing yet. The repeaters on the long buses have to
be kept off the slices, for example by a wire estimate on M6 and M7 for the
top, which spaces them further apart, or by placement blockages that let
the resizer see where a buffer can stand.

Open
----

- The reset register's place, the FIFO write strobe, and scan stitching from
  a converged placement.
- Repeaters every 50 um on the drain buses, because the wire estimate uses
  about the M3 resistance for every signal. The top's long buses run on M6
  and M7.
- Spare clusters: a grid point over a slice takes the first row segment east
  of it that has room, so 35 of 59 clusters land at the west end of the east
  strip. ``spare_cells.tcl`` has to search both ways and take the nearest spot.
- Clock tree, routing, GDS and the whole sign-off run of the top.
