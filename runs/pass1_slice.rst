Slice first full pass
=====================

These runs take ``rpb_slice`` from synthesis through the clock tree, routing
and GDS at 1.0 ns, with spare clusters, the scan chains, the SRAM clock
leaves and the repair after the tree. Eight threads, ORFS with
``CORNERS = slow fast``, a setup margin of 5 ps and a hold margin of 15 ps.

Clock tree r1 and r2
--------------------

The first tree run, r1, stopped in hold repair with RSZ-0060 after 7,462 hold
buffers. Setup had two causes, both in the RTL::

   -290.7  u_state_table.u_macro/rdata_out[12]  ->  u_queue.g_context[4].u_context.u_clock_gate.u_icg/ENA
   -153.6  u_drain.drain_ctx[0]                 ->  u_queue.g_context[3].u_context.u_clock_gate.u_icg/ENA

The tree builder clocks the 27 clock gates from a tree of their own, about
200 ps ahead of the registers, so that the gated branches come out level
with the free ones. A gate's enable therefore has about 200 ps less than a
register's input. The context gate enables carried the admit decision, which
comes from the state table read, and three priority picks over all sixteen
contexts (order push, return to ``PASS``, free). The cell count, the only
register that the admit changes, now runs on the free clock, and each pick
is replaced in the enable by its per-context request (commits 44263f8 and
e9c4506). Run r2 had the first of the two changes and stopped at the second
path. The bench passes unchanged.

Measured on the tree of r1 in a scratch session, the latencies at the slow
corner were balanced at their medians (free registers 360 ps, gated 351 ps)
but the SRAM clock pins, hung on loaded leaves, came at 391 to 451 ps. Each
SRAM input then needed about 110 ps of hold. Each SRAM clock pin now gets a
leaf buffer of its own on the branch net above the nearest register leaf,
and the hold repair may use the kit's HB delay cells, which the platform's
dont-use list bars with every xp cell.

Trying ``-delay_buffer_derate 0.3`` and ``0`` changed nothing, and
``-no_insertion_delay`` made the gated branches 260 ps later than the free
ones, so the stock tree settings stay.

Clock tree r3 to r5
-------------------

With both RTL changes the tree step of r3 ended at -13.7 ps setup and +14.7 ps hold
at the slow and fast corners, with 4,460 hold buffers. Global routing then
showed ``scan_en`` as one net of 5,540 pins: the flow had read the functional
SDC, whose case analysis holds the scan enable, so no buffer tree was built.
From the tree on, the flow reads ``flow/sdc/rpb_slice.flow.sdc``, the
functional constraints with the scan enable free and ten cycles for its
setup, and repairs the design before timing. Global routing of r3 was
stopped.

In r4, a first version of that SDC also freed ``scan_mode``. The reset port then
reached every reset through the synchronizer bypass at the core clock
(-259.9 ps, ``rst_n`` to a context gate's enable), a path that exists only in
shift mode at 10 ns. The scan mode stays held at 0 in the flow.

In r5 the scan enable got a tree of 263 buffers. Setup and hold after the tree are
those of r3, -13.7 ps and +14.7 ps, with 4,461 hold buffers.

Global routing r5 and r6
------------------------

Global routing of r5 did not converge. In a scratch run without extra
iterations its overflow was 87,951, nearly all of it at gcells of zero
capacity: M2 and M4 are the slice's only horizontal layers, and the macros
block both, so every wire that crosses a bank row has to do so in the
central band. The three small macros sit at the band's west end and left
about 6 um of it free. The bank pin channels, at 15 um, were full as well.

Run r6 widened the pin channels to 20 um, which cut the channels' share of the
overflow but left the band as it was, and its global routing did not converge
either. Run r7 made the band 55 um tall (slice 147.2 x 225.2 um, top
919.8 x 490.3 um) and hung each SRAM clock leaf two levels above the nearest
register leaf.

Run r7
------

After the tree r7 stood at -16.5 ps setup and -4.7 ps hold, with 1,226 hold
buffers against 4,461 in r5, since the SRAMs are now clocked ahead of their
registers and their inputs need little hold. Global routing of the placed
database in a scratch run, 30 iterations at a layer derating of 0.15, still
ended with 23,211 of overflow:

.. list-table::
   :header-rows: 1

   * - Where
     - Overflow
   * - horizontal, over the bank macros (zero capacity)
     - 16,165
   * - horizontal, in the central band
     - 3,308
   * - vertical, over the bank macros
     - 1,967
   * - vertical, in the band
     - 680
   * - pin channels
     - 401

The wires over the macros are mostly the read data of the macros that face
pin channel 0 (``u_bank_0_hi.rdata``, ``u_bank_2_hi.rdata``), which run east
at the height of their pins across the back-to-back pair of bank 0 hi and
bank 1 lo, and the store data that joins the two pin channels of a row.
The floorplan has to give them a horizontal path: the read multiplexer of
the four banks placed in the band, a taller band, or pin channels on both
sides of each macro pair. That is left to the next pass. This pass routes
with the overflow allowed (``flow/scripts/grt_pre.tcl``) and detailed
routing bounded at 20 iterations (``flow/scripts/drt_pre.tcl``), so that
sign-off shows every class of violation.

The stage report after the tree (``flow/scripts/stage_report.tcl``, excerpt in
``pass1/rpb_slice_cts_timing.txt``), in a session of its own with the layout
SDC read again, gives -73.2 ps at the slow corner on input-port paths
(``cmd_client[5]`` to ``u_command.hold_client[5]``) and -4.4 ps of hold at the
fast corner. Why it differs from the flow's -16.5 ps has not been found; the
port budgets count from the mean clock arrival, which both sessions take from
the built tree.

Global routing of r7 with the overflow allowed
-----------------------------------------------

With five rounds of rip-up and the clock tree's double-spacing rule taken off
its 63 nets (the router had been dropping it one net at a time, five minutes
a net), global routing of r7 ended in 80 s with 28,990 of overflow, 23,213 of
it on M2 (``pass1/rpb_slice_grt_congestion.txt``)::

   Layer    Resource    Demand    Usage (%)    Total Overflow
   M2         551891    191565       34.71%             23213
   M3         685868    345570       50.38%               807
   M4         549248    136039       24.77%              4767
   M5         508736    116009       22.80%               203

The repair that follows in the same step inserted its buffers, and the
incremental routing of the changed nets then ran for about 90 minutes without
ending. The run was stopped there, so detailed routing, GDS and sign-off were
not reached in this pass. The next pass needs the floorplan change first; the
incremental routing of a design with this much overflow is not worth waiting
for.

Checks on r7
------------

- ``make flow-slice-check`` on the placed database failed. Every spare cell's
  supply pins were open: the spares are dont_touch, and ``global_connect``
  leaves dont_touch instances alone. ``flow/scripts/spare_cells.tcl`` now
  joins them to VDD and VSS when it creates them, which takes effect from the
  next placement, so r7 keeps the open pins. The check also still expected
  pin channels of 15 um and now expects 20.
- The scan shift simulation of the netlist after the clock tree, with the
  hold buffers and the ``scan_en`` tree, passed: 12 chains, 5,512 flops, 524
  shifts in 39 s. The netlist was written from the tree database with the
  physical-only cells taken out, as the flow's final netlist is.
