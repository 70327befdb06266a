Top trial placement
===================

These runs place ``adularia_rpb`` at 1.0 ns on a die of about 880 x 440 um,
with the eight slices as hard macros in four columns and two rows, 12 um
channels, the ingress stage in the west strip, the arbiter and release FIFO
in the east strip and the register port in the north strip. The slice views
are written from the placed slice, one corner per session.

Runs r1 and r2
--------------

Run r1 placed the top against stub slice views and missed by 1.7 ps on the
reset distribution register. Run r2, the first against the placed slice's
views, missed by 74 ps, and every failing path ended on a ``rel_`` output::

   -74.2  u_release_fifo.read_select[5]  ->  rel_data[234]
   -56.0  u_release_fifo.read_select[1]  ->  rel_data[7]
   -49.9  u_release_fifo.read_select[2]  ->  rel_data[219]

Run r3
------

Run r3 (top RTL of commit d8028dc) missed by 102 ps on the same paths::

   slow  setup wns -101.9 ps  tns -4011.6 ps  hold wns 37.4 ps
   fast  setup wns   42.8 ps  tns     0.0 ps  hold wns 15.3 ps

   -101.9  u_release_fifo.read_select[6]  ->  rel_data[223]
    -95.9  u_release_fifo.read_select[7]  ->  rel_tunnel[1]
    -95.1  u_release_fifo.read_select[2]  ->  rel_data[63]

The cause is structural. ``rel_data`` was an 8-to-1 mux of the FIFO entries
behind the read pointer, so each output bit had a one-hot select, a wide OR
and the wire to the east pins inside the 520 ps that the 450 ps output budget
leaves. Placement cannot fix that, so the RTL was changed (commit 1f7c758):
the entry that heads the FIFO in the next cycle is prepared for both outcomes
of the pop and loaded into an output register, and ``rel_ready`` only picks
one of the two. This adds 297 flops. The bench shows no change in behaviour, and the release figure stays at 1000 cells per 1000
cycles.

Run r4
------

Run r4 places the top RTL of commit 1f7c758 against the views of slice r2::

   slow  setup wns  -3.0 ps  tns -9.8 ps  hold wns 30.2 ps
   fast  setup wns 150.1 ps  tns  0.0 ps  hold wns 12.2 ps

   -3.0  u_drain_merge.g_channel[4].u_cell.q[161]  ->  u_release_fifo.head[161]
   -2.0  rel_ready                                 ->  u_release_fifo.head[211]
   -1.3  u_drain_merge.channel_valid[7]            ->  u_release_fifo.head[141]

The ``rel_`` outputs no longer appear among the failing paths. The worst
paths end on the new output register, from the drain channel registers and
from ``rel_ready``, 3 ps short. Synthesis gives 24,435 cells against the
estimate of 15,000; utilization with the slices counted is 60.5% and SLVT is
5.5%. The floorplan, constraint and Vt checks pass.

The slice views of this run come from slice r2, not from a committed slice,
so the top has to be placed again against the views of a committed slice.

.. image:: trial1/adularia_rpb_place.png
   :width: 480
