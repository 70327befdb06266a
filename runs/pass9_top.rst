Top ninth pass
==============

Pass 9 starts from the tree database of p8 r3 (``pass8_top.rst``): the same
synthesis, floorplan, placement and tree, against the signed-off slice's
views. It changes only the global routing step and what follows it. The
flow runs at 8 threads up to global routing and at 14 in detailed routing.

Where the last overflow lies
----------------------------

Every gcell that p8 r6 left with overflow, and 184 of the 185 that it listed
after five extra iterations, is a horizontal gcell over a slice with a
capacity of 4 on M6 (the other is a gcell of capacity 1 in a row of M8 to M5
stacks). A gcell is 0.57 um tall and holds eight or nine M6 tracks (pitch
0.064 um). The router halves the capacity of a layer that takes fat vias in
every gcell above an obstruction of the layer below that crosses both a
gcell column and a gcell row boundary, and the slice abstract's M5 shapes do
that over part of each slice. 182 of the 185 lie in rows 18.24 um apart
(y = 34.77, 53.01, 107.73 um and so on: every 32nd gcell row, one of the
three rows in 32 that hold eight tracks). In the first route, 1,379 of the
2,024 gcells listed had a capacity of 1 (the rows of M8 to M5 stacks); after
five iterations one of them was left. A scratch route of the same
tree database with no extra iteration left 3,275 of overflow (2,369 on M6)
after 41 seconds, and the same route with the gcell grid's origin moved by
0.285 um in x and y gave the same gcells to the digit, so that option
changed nothing here.

Run p9 r1
---------

The global route with ten extra iterations and the repair after it allowed
on an overflowing route (b8c362a): the repair's two incremental routes with
the congestion allowed, the empty pair after the power recovery skipped.
The first route matched p8 r6's first ten iterations::

   M6            11248087       1326220           11.79%             1 /  0 / 25
   M7            12816263        617805            4.82%             0 /  1 /  4
   Total         47787420       4750941            9.94%             1 /  1 / 29

   listed after 5 extra iterations: 185 (184 of capacity 4); final: 24 gcells, all of capacity 4
   in the rows 18.24 um apart; 18 min 27 s; 2,888,250 um of wire

The repair of pin slew then ran at about 1,000 nets a minute for its first
27,000 nets and slowed to a few hundred a minute where it inserted buffers:
after 70 minutes it had passed 45,000 of the 57,203 nets with 545 buffers.
Five stack samples taken during it were all in the router's rerouting of
the changed nets (``FastRouteCore::run`` under ``updateDirtyRoutes``,
reached from the parasitic estimate of each new net), where the router's
maze rounds scan the whole grid for overflow. The run was stopped.

Run p9 r2
---------

The same, with no extra iteration for the routes of the repair. The first
route again left 29 (19 min 38 s). The repair went no faster: 15,000 nets
in 10.5 minutes, against about 13,000 at the same point of p9 r1, and the
stack samples were in the same rerouting (``getOverflow2Dmaze``,
``mazeRouteMSMD``), which runs its base maze rounds whatever the extra
iterations. The run was stopped. With overflow left anywhere, the repair
after global routing costs hours at this size, and the top's global route
does not end without overflow while the router halves M6 over the slices.
The repair therefore moves to the routed database, where it times with the
extraction (``flow/scripts/top_eco.tcl``, the stage ``flow-top-eco``), and
the global routing step skips it again on an overflowing route (d4baf01).

Run p9 r3
---------

The global route of p9 r1 without the repair after it (d4baf01), then
detailed routing at 14 threads and the finishing stage.

Detailed routing took 1 h 06 min at 14 threads, 21.3 GB at its peak, and
ended after seven iterations with no violation
(``pass9/adularia_rpb_p9r3_route.txt``)::

   iteration     0       1       2      3     4     5     6
   violations    20,754  2,345   1,666  57    3     2     0
   time          27 min  31 min  5 min  2 min 35 s  1 s   20 s

   Total wire length = 2696843 um.   Total number of vias = 728426.
   M2 425,598  M3 666,318  M4 254,051  M5 265,143  M6 753,894  M7 331,837 um

The 29 of overflow that global routing left were taken on without a
trace. p4 r3 had needed eleven iterations and 3 h 02 min at 12 threads.

Routed timing
-------------

Read by the finishing stage with the flow's extraction, before the ECO
stage (``pass9/adularia_rpb_p9r3_final_timing.txt``)::

   slow  setup wns   -274.0 ps  tns   -18930.8 ps  hold wns    -26.5 ps  tns      -56.0 ps
   fast  setup wns     97.2 ps  tns        0.0 ps  hold wns    -16.8 ps  tns      -54.6 ps

   -274.0  u_cfg_core.cmd_arg[14]/QN    ->  u_slice_4/cmd_arg[14]
   -244.4  u_ingress.lk_client[6]/QN    ->  u_slice_7/lk_client[6]
   -229.6  u_slice_4/dr_data[13]        ->  u_drain_merge.g_channel[4].u_cell.q[51]/D
   -16.8   u_ingress.u_i1_cell.q[62]/QN ->  u_ingress.u_i2_cell.q[62]/D  (hold, fast)

p4 r3, the last routed top, read -731.1 ps and -228.9 ps the same way. The
worst paths are still the command and lookup buses into the far and south
slices and slice 4's drain bits, with the wire that global routing gave
them. ``rel_ready`` (DR-3), read on the same database and extraction:
setup +34.1 ps and hold +74.4 ps at the slow corner, setup +210.2 ps and
hold +21.2 ps at the fast one.

The finishing stage's own drop analysis, with the flow's default sources,
read 2.20% on VDD and 2.08% on VSS. It is not sign-off's analysis (the
feed points of ``signoff/adularia_rpb.feed.toml``, the slices' currents)
and is not used as a figure.

ECO stage, first try
--------------------

``flow/scripts/top_eco.tcl`` was run on this database in a scratch folder,
at 8 threads, to try the stage before it goes into ``make``. Its repair,
timed with the flow's extraction for the nets that it leaves and estimates
for those that it builds, took setup from -274.0 to -24.0 ps (TNS -320.7 ps)
and hold from -26.5 to +15.0 ps, with 1,272 cells added (hold cells at
their endpoints, buffers on the long nets) and 422 resized or moved. It
then rerouted 3,222 nets: its global routing of them took about 20 minutes
and left 2 of overflow on M6, and its detailed routing had 6,018
violations at 20% of its first iteration when the kernel stopped it for
memory (22.7 GB, with p9 r4's detailed routing and the sign-off beside it).
The stage has not yet run to its end.

Sign-off, first checks
----------------------

A sign-off run of this layout without the DRC deck (``signoff run ...
--only`` every check of the layout and logic groups but drc, bench,
coverage, mutants, gatesim) found a fault of the tree stage: the clock pin
of one clock gate copy is open.

- structure: ``u_pass_bus.u_i3_cell.u_clock_gate.u_icg_9.CLK`` is undriven.
- crossings: the 17 registers behind that gate have a clock pin that can
  switch and takes no clock of the SDC.
- equiv and rtl: the same 17 registers' clocks differ from the netlist and
  the RTL.

The tree script (``top_clock_tree.tcl``) gives each region's cluster of a
gate's registers a copy of the gate, connected to the gate's clock, enable
and test enable; copy 9 of the pass bus stage 3 gate (17 registers) has no
clock net in the tree database of p8 r3 already (``4_cts.odb``), while its
26 siblings hang on pad, split and tap nets of the tree. The tree stage of
p8 r3 was run again from its placement in a scratch folder with the pin's
net printed after each step::

   DBG after_gates: u_icg_9 CLK on clk
   DBG after_branches: u_icg_9 CLK on clknet_clock_tap_channel0_gates_0
   DBG after_stock_cts: u_icg_9 CLK on NONE

So the tree builder (``clock_tree_synthesis`` on the tap nets, with sink
clustering and clock net repair) takes the pin off its tap net and puts it
on none. The tree database of p8 r3 and every run of pass 9 carry it, and
those 17 registers were untimed in them; the tree databases of p8 r1 and r2
were not kept to check. The tree script now puts any clock pin that the
builder leaves open on the leaf net of its nearest clocked neighbour from
the same tap, with a warning (FLW-1025), and stops the step if any register
or gate clock pin is on no net after the balancing (FLW-1026); that check,
run on p8 r3's tree database, fails on ``u_icg_9`` (471f092). The
functional mode's ``scan_in`` crossings are listed in the top's sign-off
configuration with the reason of the SDC exception (scheme ``other``).

Run p9 r4
---------

The tree stage again from p8 r3's placement with that repair (471f092),
then global routing, detailed routing at 14 threads and finishing, with the
flow of p9 r3 otherwise.


The same run also lists 96 crossings from the ``scan_in`` ports to the
slices' ``scan_in`` pins as unlisted: the functional SDC of pass 8 drops
the setup check on them, and the check then takes the ports as
asynchronous.

Sign-off of p9 r3, without the DRC deck
---------------------------------------

``signoff run signoff/adularia_rpb.toml -j 7 --only`` every check but drc,
bench, coverage, mutants and gatesim, on p9 r3 (commit d4baf01 for the
layout; the configuration of 17edd6f), in ``build/signoff/adularia_rpb_p9r3``
(``pass9/adularia_rpb_p9r3_signoff.txt``):

- pass: lock, size, design, grid, placement, parasitics, corners, sdc,
  exceptions, and macros, clocks and lvs on every measured item (each of
  those three fails only on its pending row, which nothing fails under
  now: the slice LEF check passes with the final LEF, port skew and clock
  slew meet their limits, and the GDS trace finds no short or open, where
  p4 r3 had 9 shorts at the slices' edge bands). The rows are removed.
- slack: setup -274.0 ps at SS (321 of 12,330 endpoints, TNS -19.0 ns;
  the flow read the same -274.0 ps), -40.3 ps at TT; hold -26.5 ps at SS,
  -13.5 ps at TT, -18.5 ps at FF, on 5 to 11 endpoints each.
- electrical: 1,201 pins over the slew limit at SS (worst 706 ps), 425 at
  TT, 352 at FF: the repair after global routing did not run.
- structure, crossings, equiv, rtl, constrained: the 17 registers behind
  the open gate copy.
- power and ir: not run, since the gate-level workload that gives them
  their activity fails on this netlist (a passed cell corrupted at edge
  241), from the same 17 registers.
- routing: pass (no router marker, open or short; 2,697 mm, as the router
  reported).
- levels: open: the slice's sign-off report says PASS but is older than
  three files of the top RTL that its bench reads (the slice is tested
  through the top), so the slice's whole run is due again on the current
  files.
- goals: the bench figures were not measured, since the run left the bench
  out.

Verdict of this partial run (1 h 28 min at 7 jobs): ``SIGNOFF FAIL
adularia_rpb (not signed off): 10 passed; failed: equiv, rtl, structure,
crossings, macros, power, lvs, clocks, constrained, goals; open: ir, slack,
electrical, levels`` (macros, lvs and clocks fail only on their pending
rows, now removed). Figures: port skew 58.7 ps and clock slew 56.6 ps as
the clocks check measured them (it passes them), setup -274.0 ps (SS),
hold -26.5 ps (SS), die 468,807 um2.

Its tree stage took the open pin onto a leaf net of its tap (FLW-1025:
``u_icg_9`` now hangs on ``clknet_3_5_0_clknet_clock_tap_channel0_gates_0``
beside a sibling copy) and read as p8 r3 did: setup -18.5 ps and hold
+15.9 ps at SS, +11.4 ps hold at FF. Its global route, ten extra
iterations, left 25 of overflow and reads setup -303.1 ps and hold
+10.9 ps at SS on its wires (+149.5 ps and +1.8 ps at FF;
``pass9/adularia_rpb_p9r4_grt_timing.txt``). Detailed routing started at
04:52 at 14 threads.

Its detailed routing ended after seven iterations with no violation
(20,289 after the first, 83 after the fourth, 9, 9, 0), 1 h 20 min at 14
threads on a machine shared with two sign-off runs, 25.2 GB at its peak,
2,692 mm of wire and 707,109 vias. Its finishing stage, stopped at the end
of one working session, was run again from the routed database (``make
FLOW_CORES=14 flow-top-final``, 32 min, most of it in the flow's own drop
analysis, which reads 2.23% on its own model). Routed timing with the flow's
extraction (``pass9/adularia_rpb_p9r4_final_timing.txt``, picture
``pass9/adularia_rpb_p9r4_final.png``)::

   slow  setup wns -265.0 ps  tns -19,206.6 ps  hold wns -15.5 ps  tns -30.3 ps
   fast  setup wns  121.3 ps  tns       0.0 ps  hold wns -11.1 ps  tns -35.0 ps

   -265.0  u_cfg_core.cmd_client[5]   ->  u_slice_4/cmd_client[5]
   -254.6  u_ingress.lk_bytes[5]      ->  u_slice_7/lk_bytes[5]
   -245.6  u_ingress.lk_client[3]     ->  u_slice_7/lk_client[3]
   -185.1  u_slice_4/dr_data[10]      ->  u_drain_merge.g_channel[4].u_cell.q[48]

The worst paths are those of p9 r3 (the command bus into slice 4, the
lookup bus into slice 7, slice 4's drain bits); hold misses are scan hops
from spare flops and one ingress stage (at most 11.1 ps at FF, 15.5 ps at
SS). The top ECO stage (``make flow-top-eco``) repairs them on this
database.

The slice's whole sign-off was run again on the current files for the top's
levels check (``signoff run signoff/rpb_slice.toml -j 4 --record``):
``SIGNOFF PASS rpb_slice: 28 passed``, with the same figures in
``runs/signoff.csv`` as its signed-off run.

First run of the top ECO stage on p9 r4
---------------------------------------

``make FLOW_CORES=14 flow-top-eco`` on p9 r4's finished database (commit
e74358b for the stage script), timed with the flow's own extraction of
that database (``eco`` variant):

- Slew: 290 nets got a buffer for their loads over the limit
  (FLW-1204), most of them long drain and lookup wires at the slices'
  edge bands (x about 396, 553 and 728 um).
- Setup repair: from -163.1 ps (the slow corner after the slew buffers) to
  -19.0 ps on 16 endpoints, worst ``u_slice_7/cmd_arg[3]`` (31 buffers,
  413 cells resized, 336 of them to a faster Vt, 6 cloned).
- Hold: 188 endpoints under the margin in the first round, 6 in the
  second, none in the third (delay cells before scan inputs and one
  ingress stage).
- In all 1,216 cells added and 430 resized or moved; 3,160 nets routed
  again globally (no overflow on the incremental route), 1,944 of them
  with their old wires taken off.

Detailed routing kept every untouched wire. It stopped 18 minutes into its
first iteration, at 40% with 12,696 violations, on a pin that a new cell
beside it had left without an access point (DRT-1231 on
``u_release_fifo.g_entry[5].u_entry.q[14]/SE``). The script took that net's
wire off and started again, and the second try read 15,711 violations
after its first tenth, against 343 in the first try. The run was stopped
there (1 h 57 min in; 23.4 GB at its peak).

The stage now takes every signal wire off and routes the top again from the
global guides (4846486): those of the changed nets from the incremental
global route, those of every other net from the flow's own global route,
which the database keeps (55,209 of 55,234 nets have both guides and wires
in p9 r4's finished database). That is the cost of one detailed route of the
top (1 h 06 min at 14 threads for p9 r3), and pin access is read afresh
for every cell. It was started again at 8 threads beside the sign-off of
p9 r4.

Sign-off of p9 r4 without DRC
-----------------------------

``signoff run signoff/adularia_rpb.toml -j 7 --only`` every check but drc,
bench, coverage, mutants and gatesim, on p9 r4's finished database (commit
4846486), in ``build/signoff/adularia_rpb_p9r4``
(``pass9/adularia_rpb_p9r4_signoff.txt``), 1 h 52 min:

- structure, crossings, equiv, rtl, power and constrained now fail only
  because nothing fails under their pending rows: the open clock pin of
  p9 r3 is repaired. Those six rows are removed.
- pass: lock, size, design, grid, macros, parasitics, corners, placement,
  clocks, exceptions, sdc, lvs, routing.
- slack: setup -265.0 ps at SS (337 of 12,365 endpoints, 19.21 ns in all),
  -40.9 ps at TT; hold -15.5 ps at SS, -7.3 ps at TT, -12.1 ps at FF (3 to
  7 endpoints, scan hops from spare flops).
- electrical: 1,212 pins over the slew limit at SS, 428 at TT, 372 at FF.
- ir (first layout with the committed grid): 4.40% VDD and 4.08% VSS at the
  slices' nodes; the top's own cells 2.79% VDD (clock buffers of the
  channel at 319.8, 165.0 um) and 1.96% VSS, read from the check's
  ``ir/*.voltage.csv``.
- levels and goals: the top is not signed off, and the bench was left out.

The ECO stage, routed from the guides (4846486, 8 threads beside this
sign-off), ended with no router violation after eight iterations (27,679
after the first, then 2,463, 1,571, 40, 7, 2, 2, 0) and finished into
``eco/6_final``; its timing and sign-off are not yet read.
