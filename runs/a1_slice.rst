Revision A1 of the slice, first build
=====================================

Run a1 r1 is the first metal-only A1 ECO of the signed-off slice: ``make
flow-slice-a1`` (the scripts of 524d64d, unchanged since) on
``eco/6_final.odb``, the delivered A0 slice after its timing ECO, then the
whole sign-off of the A1 configuration (``signoff run
signoff/rpb_slice_a1.toml -j 8``, 30 minutes). The A1 netlist for the
equivalence check is the patched RTL synthesized by ``make a1-synth``.
Files: ``a1/rpb_slice_a1r1_*``.

The ECO
-------

The logic script connects 124 spare cells (``a1/rpb_slice_a1r1_spares.txt``,
with each cell's place and the net that it drives): for each of the 16
contexts the new return-to-``PASS`` term (queue empty, no frame open or in
flight, outstanding count zero) at the root of its ``return_ready`` logic, and
the multicast bit with its command decode. 272 nets were routed, 148 of them
with their old wires taken off, and the wire added is
(``a1/rpb_slice_a1r1_wires_by_layer.txt``)::

   M2  3,084.65 um   M3  7,465.66 um   M4  2,790.01 um   M5  3,267.06 um   vias 12,643

Detailed routing of the ECO took 1 h 39 min at four threads: 4,497
violations after the first iteration, 43 after the fourth, and 6 left after
the twentieth (``a1/rpb_slice_a1r1_route_drc.txt``): four shorts on M2 to
M4 beside ``u_bank_2_lo`` at (42.0, 85.2) um, two on M2 between A1 nets and
a neighbour (one a clock leaf), and one M4 spacing marker at that macro.

The spare cells used are white in the picture (``a1/rpb_slice_a1r1_spares_used.png``;
the other spares purple, macros grey). Many of them are clusters in the
channels between the banks, 50 to 150 um from the queue and state table
logic that they join.

Timing of the changed paths
---------------------------

Each net that the ECO replaced, timed in A0, against the net that replaced
it, timed in A1 (flow extraction, slow corner)::

   a0 setup wns  -26.2 ps, tns   -458.0 ps (slow); hold wns 1.7 ps (fast)
   a1 setup wns -576.8 ps, tns -53977.1 ps (slow); hold wns 2.4 ps (fast)

   ready_14  a1_ready_14_0  -576.8  u_drain.drain_ctx[0]/QN -> u_state_table.u_macro/waddr_in[1]
   ready_13  a1_ready_13_0  -498.1  u_verdict.close_ctx[1]/QN -> u_state_table.u_macro/wmask_in[48]
   ready_4   a1_ready_4_0   -399.5  u_queue.g_context[4].u_context.outstanding[1]/QN -> u_state_table.u_macro/wmask_in[56]

The new term takes five or six spare gates for each context on a path that
read -26.2 ps at worst in A0 with the flow's extraction (sign-off read the
A0 slice at +5.2 ps), and their wires are long. The requirement is that
this path closes in one cycle on the A0 placement with the spare cells'
wires; this build misses it by 576.8 ps.

Sign-off
--------

``SIGNOFF FAIL rpb_slice-a1 (not signed off): 22 passed; failed: equiv,
rtl, frozen, routing, lvs, slack, electrical, record``
(``a1/rpb_slice_a1r1_signoff.txt``). Passing: the bench of the A1 RTL,
coverage, mutants, gate simulation of the A1 netlist (24 of 24), DRC, the
drop, power, the constraints and the clocks.

- slack: setup -576.8 ps at SS (247 of 12,997 endpoints), -233.8 ps at TT,
  -29.4 ps at FF; hold passes.
- electrical: 404 pins over the slew limit at SS, worst the inputs of
  ``spare_7_14_NAND3x1`` (1.116 ns); 5 outputs over the capacitance limit,
  worst ``u_queue.g_context[4].u_context.outstanding[1]`` (65.45 fF against
  46.08), which now drives the added wires as well.
- routing and lvs: the six router markers above, as three shorts in the
  trace.
- frozen: ``layer/M1`` lists 268 changes, each a new VIA12 on a spare
  cell's or a tapped cell's M1 pin. Every connection to a cell pin of this
  kit lands a V1 via on the M1 pin; the check counts a via's M1 enclosure as
  an M1 change. The other eight items (base layers, placement, clock tree,
  ports, pins, pin order, outline, V0) pass.
- equiv: 465 of 5,730 registers and 140 of 1,548 macro inputs differ from
  the A1 netlist: the queue registers of every context (head, tail,
  outstanding, ``sof_next``, ``queue_nonempty``, ``in_order``), the drain
  state, and the link macros' address and data. Among them are nine of the
  sixteen read-side registers that synthesis names by counter (``_46464_``
  to ``_46475_`` in the A0 netlist, ``_46422_`` to ``_46437_`` in the A1
  one), which the check does not pair.
- rtl: 144 of 5,754 registers differ from the A1 RTL: head, outstanding,
  ``queue_nonempty`` and ``sof_next`` of contexts 0, 1, 3, 4, 9, 11, 12 and
  15, none of which the change is meant to touch. The gate simulation of the
  same netlist passes the bench, so the bench does not reach the difference.
  These eight contexts are those whose changed net reaches the context's
  clock gate enable (read on the A1 database: within three to seven gates;
  the changed nets of the other eight reach no enable within six gates,
  fourteen for contexts 2 and 5). The script let the changed term reach the
  enable on the assumption that every other update of the context has a term
  of its own there; it has not, so the gate that clocks head, tail and the
  outstanding count closed whenever the count was not zero.
- record: no row, since the run was not recorded.

The ECO script after a1 r1
--------------------------

The script now records every context's clock gate enable before the change
and stops unless each still computes its A0 value afterwards (FLW-1125), and
it moves to the new net only the loads of a changed net that lead to the
pick, stopping where one load leads both to the pick and to the enable
(FLW-1124). Run on the same A0 database without rerouting, in a scratch
folder: with the loads moved as in a1 r1 it stops at FLW-1125 on context 0,
so the check catches the fault of a1 r1; with the new rule it stops at
FLW-1124 on context 0 (``_29477_/D`` leads to both). The gates shared below
that change point (an AND4, a NAND2, an OR3 and their loads) are of types
that the spares do not include (AND2, AOI22, BUF, INV, NAND2, NAND3, NOR2,
OAI22, OR2, XOR2, the scan flop and a tie cell), so A1 needs another change
point for such contexts, or each enable restored by a term built from
spares, before it can be built again. With the enable left out of the places that may be changed, it
stopped at FLW-1119 on context 4 (a path from the cell count into the write
address that passes no changeable net). No A1 database has been built since.

What is still open in A1
------------------------

The A1 slice is not signed off. Open, in order: the rtl difference on the
queue registers of eight contexts (the clock gate enables above; the script
needs another change point or a restored enable for those contexts, and the
bench a case that reaches the difference); the setup miss of the new
term, which needs spares placed and chosen by distance to the logic that
they join, or the term built from fewer gates; the slew and capacitance of
the long new wires; the six router markers; the read-side registers named
by counter, which the equivalence check does not pair across the two
netlists; and the frozen check's count of V1 vias on M1 pins.

The ECO script after the probe of the change points
----------------------------------------------------

The logic part of the script was run on the A0 database, stopping before
the reroute, with the loads of each candidate net read for the pick and the
context's clock gate enable. With the old rule, sixteen nets in eight
contexts were set aside because one of their loads leads to both (AND3,
AND4, AND5, OR3 and OR4 gates, a NOR2 and four repeaters), and contexts 4
and 11 were left with no change point (FLW-1119). The script now
(f9440d1):

- takes as a change point only a net whose loads divide cleanly, or whose
  shared gates a recipe copies from the cells of one spare cluster; the
  copy reads the changed net and drives the pick's side, and the gate keeps
  its A0 inputs for the enable (FLW-1127). Contexts 4 and 11 each copy one
  repeater (``place6182``, ``place6187``), and every context finds its
  change point with each enable at its A0 value (FLW-1125) and every root
  computing the A1 return (FLW-1116);
- reads the count at zero from the parts of it that A0 already decodes in
  the enable's cone (outstanding_zero feeds the free request and the
  enable), with the QN of each bit that they leave, so each change point
  takes two to five spare cells and the changed net passes one gate
  (FLW-1126; e.g. context 7: the decode of bits 0 to 4 and bit 5's QN);
- in all, 86 spare cells and 188 nets, against 124 and 272 in a1 r1.

A build with this script (a1 r2) was started and stopped in its detailed
routing (18.9 GB at its peak at four threads), to leave the memory to the
top's ECO stage; it is not built yet.

Reading the A1 GDS of a1 r1 against A0's on the M1 drawing layer shows
where the frozen check's M1 changes lie: 253 small M1 shapes added and
167 removed, each about 18 by 11 nm at the end of a cell pin, the bottom
enclosures of V1 vias that reach past the pin, new ones on the connected
pins and old ones of the nets whose wires were taken off. V0 is unchanged.
So the M1 mask does change, and the reroute would have to reuse the A0
access points or keep the vias of the pins that stay connected.

The A1 ECO on slice p7 r2
-------------------------

The slice of the mended verdict (p7 r2, ``pass7_slice.rst``) is the A0 that
A1 now starts from. On it the change-point search stopped on context 13
(FLW-1119, ``u_verdict.forward_valid`` reached from the cell count past
every candidate). Synthesis builds context 13's return term twice, once for
its own pick and once inside the OR of all requests that drives the state
table's write enable, ``forward_valid`` and the client select, where the
last step is folded into an AO21 (``_24267_`` into ``_45511_/A2``). That
path passes no root, and the candidates came only from the roots' fan-in.
The script now also takes nets on such a path (FLW-1129). A net is taken
only when the change of it and of the places already chosen, simulated on
vectors in which the other contexts are mostly returned, gives the A1 pick
at every pick pin (FLW-1120 stops when a context never shows there, and
FLW-1121 checks each pin after each context and again at the end), since
the sign test alone would also admit the OR of several contexts. On p7 r2
the search finds all 16 contexts (context 13 at ``_11961_`` and
``_24267_``) with 64 spare cells; each new check was seen to fail on a
broken copy of the script (a removed step, removed checks, a context
without focus vectors, the simulation test removed).

Run a1 r3 on p7 r2 then failed in its routing in a way the stage did not
catch. Detailed routing stopped in its first iteration on a pin of an
untouched scan net (DRT-1231 at
``u_queue.g_context[7].u_context.client[4]/SI``), which left the database
without the wires of the nets that the router had read, and the retry
routed only that net, so the stage finished with 150 of 37,271 signal nets
wired and 2,699 markers. The stage now records which untouched nets have
wires before routing and stops if any loses it (FLW-1143). On DRT-1231 the
script names the pin's net in ``eco_reroute_nets.txt`` and stops, and the
stage (``flow/eco_a1.mk``) runs the ECO again from its start, at most three
times, with those nets routed among the changed ones.
Run a1 r4 is the mended stage on p7 r2 (``make FLOW_CORES=6 flow-slice-a1``).
That run did not finish: the machine it ran on was replaced with its build
folder, so no result of it stands.

The A1 ECO on slice p8 r1
-------------------------

Run a1 r5 is the same stage on slice p8 r1 (``pass8_slice.rst``), the A0
slice of the one-round ECO, with ``make FLOW_CORES=6 flow-slice-a1``
(1 h 38 min). The change-point search found all 16 contexts (context 13
again through FLW-1129), with 64 spare cells
(``a1/rpb_slice_a1r5_spares.txt``). The first attempt routed without
stopping: 151 nets, 88 of them with their old wires taken off, every
untouched net keeping its wire. The wire added
(``a1/rpb_slice_a1r5_wires_by_layer.txt``)::

   M2  1,337.33 um   M3  3,411.36 um   M4  1,762.32 um   M5  2,655.37 um   vias 7,702

Detailed routing went from 2,993 markers at its first iteration to 1 after
the twentieth (``a1/rpb_slice_a1r5_route_drc.txt``), an M3 spacing between
``_18742_`` and VSS at (14.42, 62.78) um. Picture:
``a1/rpb_slice_a1r5_final.png``.

Timing of the changed paths, flow extraction, slow corner
(``a1/rpb_slice_a1r5_changed_paths_a0.txt`` and ``_a1.txt``)::

   a0 setup wns  -36.6 ps, tns   -161.9 ps (slow); hold wns  -8.2 ps (fast)
   a1 setup wns -495.7 ps, tns -66451.0 ps (slow); hold wns -11.0 ps (fast)

   ready_4   a1_ready_4_0_y   -495.7  u_verdict.lookup_client[1]/QN -> u_state_table.u_macro/wmask_in[63]
   ready_4   a1_ready_4_1_y   -466.9  u_queue.g_context[4].u_context.count[2]/QN -> u_state_table.u_macro/wmask_in[39]
   ready_13  a1_ready_13_1_y  -439.7  u_queue.g_context[13].u_context.count[4]/QN -> u_queue.g_context[12].u_context.returned/D

The new return term misses its cycle by up to 495.7 ps, as in a1 r1
(-576.8 ps): the spare cells that build it stand far from the queue and
state table logic that they join, and their wires are long.

``signoff run signoff/rpb_slice_a1.toml -j 6`` (whole run, 50 minutes,
``a1/rpb_slice_a1r5_signoff.txt``): ``SIGNOFF FAIL rpb_slice-a1 (not signed
off): 21 passed; failed: equiv, rtl, lvs, clocks; open: frozen, routing,
slack, electrical, record``. Equivalence with the A1 netlist, the register
comparison with the A1 RTL and LVS now pass, so their rows of a1 r1 are
removed: the ECO script of f9440d1 and after keeps every clock gate enable
at its A0 value. DRC, IR drop, power, gate simulation (24 of 24), bench,
coverage and mutants pass. What stays open:

- clocks: A0 p8 r1's port skew (54.8 ps) and clock pin slew (127.4 ps at
  TT on 28 pins), which the ECO leaves as they are; a new row.
- slack: setup -495.7 ps at SS on the new return term (359 endpoints);
  hold -27.4 ps at FF, A0's.
- electrical: 133 pins over the slew limit at SS on the spare gates' long
  wires, 2 outputs over the capacitance limit.
- frozen: 145 new V1 vias on M1 cell pins counted as M1 changes.
- routing: the one marker above.

The bench checks of this run read ``build/a1/src`` as made from a working
copy of the bench that carried the stimulus for the surviving slice
mutant, which landed after the run with the same content.

The A1 ECO on slice p9 r4
-------------------------

Slice p9 r4 (``pass9_slice.rst``) is the first A0 slice of the current RTL.
On it the stage stopped in its logic search: the root of mode bit 1 at I4
is a net of true polarity in this netlist (``_19191_``, driven by an
AOI211x1), and the script took only inverted roots (FLW-1122). At 1b3b77e a
true root takes its spare inverter ahead of the new gates, and its loads
move to the gate's true output; bit 0 keeps an inverted root
(``_19175_``). The change list now starts before the multicast bit, so the
A1 timing report lists the multicast, status and mode nets as well.

Run a1 r6 is ``make FLOW_CORES=4 flow-slice-a1`` at 1b3b77e on p9 r4. The
search found all 16 contexts (context 10 again through FLW-1127) and every
self-check passed; 166 nets were to be routed, 96 of them with their old
wires taken off (FLW-1140). Detailed routing went from 118 markers after
its first optimization iteration to 22 after the third and fourth, and the
run was stopped in the fifth, after about two hours at four threads beside
the slice's sign-off and the top's layout. It has no result, so the A1
rows of ``signoff/pending`` still give a1 r5's figures.
