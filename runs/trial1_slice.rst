Slice trial placement
=====================

These runs place ``rpb_slice`` at 1.0 ns with the project's floorplan (banks
0 and 1 in the north row, banks 2 and 3 in the south row, the state table and
the two link macros at the west end of the central band), scan flops swapped
in after the floorplan and 12 chains stitched after global placement. Four
threads, ORFS with ``CORNERS = slow fast``.

Run r1
------

The first placement of the full slice missed by 142 ps. The worst paths ran
from one context's ``returned`` flag through the completion scan of all 16
contexts into another context's mode register::

   -142.4  u_queue.g_context[6].u_context.returned  ->  u_queue.g_context[9].u_context.mode[1]
   -107.8  u_queue.g_context[6].u_context.returned  ->  u_queue.g_context[3].u_context.mode[1]
    -61.2  u_queue.g_context[12].u_context.mode[1]  ->  u_state_table.u_macro/wmask_in[48]

The cause is in the RTL: the return to ``PASS`` was picked from all contexts
and fed back into the contexts in the same cycle, through about twenty gates
and a long buffer tree. The context and completion logic was revised before
commit f10a1c3, and run r2 shows the result. The revision was not recorded
step by step, so this record gives only the paths before and after.

Run r2
------

The revised slice placed with positive slack at both corners::

   slow  setup wns  53.8 ps  tns 0.0 ps  hold wns   8.0 ps
   fast  setup wns 201.2 ps  tns 0.0 ps  hold wns  -9.6 ps

   53.8  u_verdict.vd_valid               ->  vd_valid
   54.1  u_link_0.u_macro/rdata_out[15]   ->  u_link_0.u_macro/raddr_in[6]
   66.0  u_verdict.close_ctx[1]           ->  u_state_table.u_macro/wmask_in[56]

The pointer-chase loop (link read data through lane select and bypass to the
next read address) has 54 ps of slack after 240 ps of macro clock-to-output,
so the loop of DR-11 fits in one cycle. Synthesis gave 28,826 cells
(15,563 um2 of cells); utilization with macros counted is 54.4%. The Vt
split is 33.6% LVT, 53.8% RVT and 12.6% SLVT of 29,185 placed cells. Global
placement ended with a weighted routability congestion of 1.42, which has to
be watched at global routing.

The fast-corner hold figure is before the clock tree and before hold repair.

Not checked in these runs: clock tree, routing, congestion by global route,
IR drop. Both runs were made from RTL that was being changed, so neither is
reproducible from one commit.

Run r3
------

Run r3 is the placement that ``make test`` made from a clean checkout of
commit c90437a, with an empty build folder::

   slow  setup wns  -4.4 ps  tns -12.7 ps  hold wns  8.0 ps
   fast  setup wns 229.5 ps  tns   0.0 ps  hold wns -8.5 ps

   -4.4  u_drain.drain_ctx[0]  ->  u_bank_0_lo.u_macro/addr_in[3]
   -4.0  u_drain.drain_ctx[0]  ->  u_link_0.u_macro/raddr_in[1]
   -2.3  u_drain.drain_ctx[0]  ->  u_link_0.u_macro/raddr_in[0]

The slice synthesizes to 26,995 cells (15,346 um2), and 28,826 cells are
placed. Utilization with macros counted is 54.3%, and SLVT is 14.3% of the
cells. The floorplan, constraint and Vt checks and the early sign-off run
pass. The worst paths now start at the drain's context register and end on
the bank and link addresses, 4 ps short, well inside the trial's margin of
50 ps. The routability congestion estimate is again 1.42.

The slice is 23% over the estimate of 22,000 cells with ``CONTEXTS`` at 16.
A synthesis with fewer contexts has not been run.

.. image:: trial1/rpb_slice_place.png
   :width: 360
