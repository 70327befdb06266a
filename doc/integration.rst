Integration notes
=================

Adularia-RPB is delivered as one hard block, ``adularia_rpb``, of
956.1 x 490.3 um in ASAP7, which contains its eight hardened slices
(``rpb_slice``, 147.2 x 225.2 um each) and all 88 SRAM macros. The chip places
it once. Port meanings, registers and reset behaviour are in the Interface
document, and the structure behind them is in the Specification.

The block is not signed off. The figures below name the run that gave them,
and every known miss is listed at the end.

Pins
----

Pins are placed by edge in the floorplan (``flow/scripts/top_pins.tcl``):
horizontal pins on M4 on the west and east edges, vertical pins on M5 on the
north and south edges. The positions below were read from the routed top of
run p4 r3, counted from the lower left corner of the die. The placer chooses
the position within the edge, so they can move between layout runs, and the
LEF of the delivered revision is the reference.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 10 30

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position (um)
   * - west
     - M4
     - ``ing_*``
     - 278
     - y 264.0 to 389.5
   * - east
     - M4
     - ``pass_*``
     - 278
     - y 245.8 to 384.9
   * - east
     - M4
     - ``rel_*``, ``rel_ready`` included
     - 294
     - y 191.9 to 275.9
   * - north
     - M5
     - ``cfg_*``
     - 75
     - x 61.0 to 417.7
   * - north
     - M5
     - ``reg_clk``, ``reg_rst_n``
     - 2
     - x 417.4 to 417.5
   * - north
     - M5
     - ``rst_n``
     - 1
     - x 434.3
   * - north
     - M5
     - ``clk``
     - 1
     - x 934.4
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[119:0]``, ``scan_out[119:0]``
     - 242
     - x 0.8 to 928.8
   * - whole die
     - M9
     - ``VDD``, ``VSS``
     - 2
     - 48 straps each, north to south, y 1.1 to 489.2

The ``pass_`` and ``rel_`` bands overlap between y 245.8 and 275.9 um. Note
that ``clk`` sits at the east end of the north edge, about 500 um from the
other clock and reset pins.

Signals of the block route up to M7, those inside the slices up to M5. M8
and M9 carry its supply over the whole outline, so the chip routes no signal
over the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Relation
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     -
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

The block builds its own clock trees from the two pins and assumes 30 ps of
setup and 8 ps of hold uncertainty at the slow and fast corners. The chip
must run both clocks while either reset is asserted.

Both resets are asserted low. Assertion is asynchronous and release is
synchronized inside the block, in each clock domain.

- Each reset must stay low for at least 8 ``core_clk`` cycles and 4
  ``reg_clk`` cycles, whichever is longer (40 ns at the nominal clocks), alone
  or together.
- After power-up both resets must be asserted together.
- They may be released in either order. The ingress port discards the cells
  of the first three ``clk`` edges at which ``rst_n`` is high and takes the
  cell of the fourth, to within one edge, because the reset paths are bound
  only to 1 ns (Resets in the Interface document).
- Each slice then runs a 128-cycle initialisation sweep. Clients pass during
  it, and commands are answered BUSY.
- A core reset loses every stored cell. A register-port reset leaves the cell
  traffic running. An acknowledge due at the first ``reg_clk`` edge of the
  reset may still rise with its whole answer, and no later one is given.

The reset pins are timed for their spread only (1 ns, no hold check), since
the synchronizers take any arrival.

Port timing budgets
-------------------

Budgets are the external share of the cycle, counted from the mean clock
arrival at the block's own port registers. The minimum is 0 for every port.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
10 fF load. The hand-off SDC of each mode gives each budget against a
reference clock pin of the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 38 14 16 16 16

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Left inside (``func``)
   * - ``ing_*`` in
     - ``clk``
     - 400 ps
     - 4 ns
     - 570 ps
   * - ``pass_*`` out
     - ``clk``
     - 400 ps
     - 4 ns
     - 570 ps
   * - ``rel_*`` out
     - ``clk``
     - 450 ps
     - 4 ns
     - 520 ps
   * - ``rel_ready`` in
     - ``clk``
     - 450 ps
     - 4 ns
     - 520 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in;
       ``cfg_ack``, ``cfg_rdata`` out
     - ``reg_clk``
     - 5 ns
     - 5 ns
     - 4.97 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[118:0]`` in;
       ``scan_out[118:0]`` out
     - ``clk``
     - 400 ps (no setup check on ``scan_out``)
     - 2 ns
     -
   * - ``scan_in[119]`` in, ``scan_out[119]`` out
     - ``reg_clk``
     - 5 ns
     - 2 ns
     -
   * - ``rst_n``, ``reg_rst_n``
     - own clock
     - spread of 1 ns
     - spread of 1 ns
     -

``rel_ready`` acts on the release FIFO's pop in the cycle in which it arrives,
so the receiver may drive it from ``rel_valid`` in the same cycle. ``ing_``
and ``pass_`` have no backpressure.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks, with the resets taken straight
       from their pins

Full scan has 120 chains of about 500 flops at most. ``scan_in`` and
``scan_out`` bits [12s+11:12s] belong to slice *s*, and bits [119:96] to the
top's own flops, of which chain 119 is the ``reg_clk`` chain. No chain mixes
the two clocks. The scan shift of the top's final netlist with the slices
linked in shifted all 120 chains (54,864 flops) in order (``make scan-top``,
run p4 r3). Only these two modes are timed.

Power
-----

The supply is ``VDD`` and ``VSS``, 0.7 V nominal. The block's mesh is on M8 and M9,
dropped through M5 to the slices' M5 straps and to the top's own rows. Its
supply pins are its M9 straps, which run north to south over the whole
height: 2.0 um wide, 8 um apart on each rail. The M8 straps are 1.6 um wide at
the slice row pitch over 14 (16.8 um), each VDD strap 2.802 um above a slice
row's south edge plus a whole number of pitches and its VSS strap 2 um above
it, so that every slice is fed where its own drop analysis takes its supply.
The pitches follow the floorplan script (``flow/scripts/top_pdn.tcl``), and the
LEF of the delivered revision gives the straps.

We assume the chip's bump array at one bump per rail every 40 um in both
directions, with the VSS array offset by half a pitch. Each bump has a 16 um
pad that lies on two M9 straps of its own rail, and the IR analysis draws it
as feed points over the pad's footprint on those straps
(``signoff/adularia_rpb.feed.toml``, 4,608 VDD and 4,416 VSS points). The chip
must feed the M9 mesh at least that densely.

The static drop limit of 3% of the supply is shared between the levels,
because their drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Share
     - Limit
     - Measured, VDD and VSS
     - Run
   * - slice, its pins to its cells
     - 0.7% (4.9 mV)
     - 0.59% and 0.62%
     - slice sign-off, p6 r2 after its ECO
   * - top, feed points to the slice pins and the top's rows
     - 2.3% (16.1 mV)
     - 4.40% and 4.08%, worst at the slices' own nodes; the top's own cells
       2.79% and 1.96%
     - top sign-off, p9 r4

The block draws 700.9 mW at the workload's activity (top sign-off of p4 r3,
each slice counted with the 81.91 mW of its own run). The SRAMs' share, about
300 mW, is taken from the Specification's assumed macro power, since their
models carry none.

Revisions and the tunnel encapsulator
-------------------------------------

Both revisions have the same outline, pins and base layers. A1 differs from
A0 in metal and vias above M1 only.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0
     - A1
   * - client returns to ``PASS``
     - when its last cell is read from the cell bank
     - when ``rel_`` accepts its last cell
   * - passed cell ahead of the client's last released cell
     - at most 96 cycles while ``rel_ready`` is high (56 measured, bench run
       ``ready`` at ce332c4), no bound while it is low
     - never, except in frames that the multicast control passes
   * - command op 4
     - answered UNKNOWN
     - MCAST, multicast pass control for held clients
   * - layout
     - the slice's ``eco`` and the top's ``base`` variant
     - metal-only change of A0, base layers identical

With A0 the tunnel encapsulator must queue a returning client's passed cells
until that client's last released cell has arrived on ``rel_``. Since
``pass_`` carries at most one cell per cycle for all clients together, the
queue needs room for 96 cells (3,072 bytes of payload, with each cell's
client, flags and byte count) while ``rel_ready`` is held high, and for one
cell more for every cycle in which the encapsulator holds ``rel_ready`` low
inside that window. With A1 the window is closed and the queue is not needed.
The A1 testbench passes at both levels and shows no overtaking.

Hand-off views
--------------

``make handoff-a0`` and ``make handoff-a1`` (both with ``make handoff``)
write the views of each level and revision into
``build/handoff/LEVEL/REV/`` (``rpb_slice`` and ``adularia_rpb``, ``a0`` and
``a1``). The views are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout; the top merges the slice's GDS. The SRAM cells are empty,
       since the kit's abstract SRAMs have no layout
   * - ``LEVEL.lef``
     - abstract with pins, outline and every used layer blocked, from the
       final database. The slice's M5 is blocked by its real shapes, as in
       the LEF that the top is floorplanned with
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model, each written in a session with that corner alone, from
       the ``func`` SDC without driving cells
   * - ``LEVEL.v``
     - netlist of the final database
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the flow's extraction of the final database. The kit has one set of
       extraction rules, so the three files are the same extraction, and it
       equals sign-off's own apart from its date line (checked on p2 r6 and
       p4 r3)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints as read on the routed layout, with every port
       budget resolved to a delay against a reference clock pin

The top's Liberty reads the slice through the slice's Liberty of the same
revision.

A Liberty view gives each input one setup and one hold value. They are
measured at the view's pin slew limit of 320 ps for setup and with a step
edge for hold, with the SDC's derates (5%, and 10% on the SRAMs) on the path
inside the block, so that each value holds for any edge within the limit.
The chip must keep every input of the block within 320 ps, and need not
derate the block's setup and hold values again. The clock pin is taken with
a step edge. A real edge there delays the block's own tree, which makes the
view pessimistic for setup at the inputs and optimistic for hold at the
inputs and for the clock-to-output delays. On the slices of p4 r3 at the slow
corner, a 123 ps edge at a slice's clock pin gave away up to 47.9 ps of hold
at its inputs (record of the fourth top pass). The chip's clock edge at
``clk`` should be sharp for the same reason.

How to rebuild the views:

#. ``make all`` builds both levels of A0 through GDS from a clean checkout.
#. ``make handoff-a0`` writes the A0 views from those databases: the slice's
   ``eco`` variant, which ``make flow-slice-eco`` makes, and the top's
   ``base`` variant, which ``make flow-top-final`` makes.
#. ``make handoff-a1`` writes the A1 views from the A1 databases
   (``results/asap7/LEVEL/a1/6_final.odb`` of each level), which the A1 ECO
   stage makes. It stops with a message while either is missing.

Each view file is remade when the database, the level's configuration, its
SDC or the view scripts change (by content). A database elsewhere can be
given on the command line, for example
``make handoff-a0 HANDOFF_RESULTS_adularia_rpb_a0=DIR``.

Known misses
------------

Every check that a whole sign-off run is known to fail stands in
``signoff/pending`` with its figure and the run that gave it, and the table
below is made from that file by ``scripts/known_misses.py``, which ``make
docs`` runs to check that the two agree. ``make handoff-a0`` takes the
slice's ``eco`` variant and the top's ``base`` variant, the databases of the
slice and top rows, and ``make handoff-a1`` takes each level's ``a1``
variant, those of the A1 rows.

.. known-misses-begin (made by scripts/known_misses.py from signoff/pending)

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Level
     - Check
     - Figure and run
   * - top
     - electrical
     - p10 r1 (runs/pass10\_top.rst): 1,214 pins over the 320 ps slew limit at SS (worst \_39486\_/C 813 ps), 482 at TT, 410 at FF; the flow skips the repair after global routing on the global route's 48 of overflow (M6 over the slices), and the top's ECO stage (make flow-top-eco), which repairs on the routed database, is not what sign-off reads (the base variant)
   * - top
     - slack
     - p10 r1: setup -294.3 ps at SS (406 of 12,368 endpoints, 22.53 ns in all; worst u\_ingress.lk\_sof to u\_slice\_7/lk\_sof), -64.6 ps at TT; hold -13.0 ps at SS, -11.9 ps at TT, -14.8 ps at FF (scan\_in[105] to an ingress cell register's SI, 3 to 12 endpoints); shift mode setup -78.4 ps from rst\_n to u\_reset.g\_slice[4].copy\_n; the wires are the unrepaired global route's, as for electrical
   * - top
     - clocks
     - p10 r1: port skew 54.1 ps at SS against 50 (1 of 883 port registers, u\_ingress.i0\_valid); p9 r4 met it
   * - top
     - ir
     - p10 r1: 4.40% VDD and 4.08% VSS against 2.3%, as in p9 r4, worst at the slices' own nodes (u\_slice\_7, u\_slice\_0), which the check feeds with each slice's whole current at one node tied to the middle of its M5 pin straps; in p9 r4 the top's own cells read 2.79% VDD (at the clock buffers of the channel at 319.8, 165.0 um) and 1.96% VSS, so the miss is the design's as well as the model's
   * - top
     - levels
     - p10 r1: laid out on slice p7 r2's views, of the RTL before the drain mend; the slice of the current RTL, p9 r4 (runs/pass9\_slice.rst), is signed off, and no top on its views has a whole sign-off yet
   * - top
     - goals
     - p10 r1, of the RTL before the drain mend: the bench's workload run read 998 released cells in its 1000-cycle window against at least 1000, because each change of context in a slice's drain left 2 cycles without a cell; the drain mend (f3098f6) takes the next context's first cell in the cycle after the last cell of the one before, and the whole sign-off of slice p9 r4 (current RTL) reads 1000; no whole sign-off of a top of the current RTL has run yet
   * - top
     - record
     - no signed-off top figures recorded in runs/signoff.csv
   * - both levels
     - flat timing
     - p4 r3: flat setup -819.4 ps at the slow corner in func (views -731.1, worst lk\_client into slice 7's verdict register) and -1,002.3 ps in shift; flat hold -238.4 ps (views -226.4)
   * - slice A1
     - frozen
     - a1 r5 (runs/a1\_slice.rst): layer/M1 counts 145 new VIA12 on cell pins as M1 changes; every connection to a cell pin of the kit lands a V1 via on its M1 pin, and the reroute does not reuse the A0 access points; the other eight items pass
   * - slice A1
     - routing
     - a1 r5: 1 router marker left after 20 iterations, an M3 spacing between \_18742\_ and VSS at 14.42, 62.91 um
   * - slice A1
     - slack
     - a1 r5: setup -495.7 ps at SS (359 of 12,997 endpoints), -173.0 ps at TT, on the new return term (u\_verdict.lookup\_client[1] to the state table's write mask), whose spare gates stand far from the logic that they join; hold -27.4 ps at FF from wr\_data[90] to u\_verdict.store\_data[346], as in A0 p8 r1
   * - slice A1
     - electrical
     - a1 r5: 133 pins over the slew limit at SS (worst spare\_14\_14\_NAND3x1/C 1.284 ns), 87 at TT, 90 at FF; 2 outputs over the capacitance limit (outstanding[5] of context 2, 60.23 fF against 46.08), which drive the added wires as well
   * - slice A1
     - clocks
     - a1 r5: as A0 p8 r1, port skew 54.8 ps at SS against 50 (6 of 895 port registers, latest u\_free\_pool.g\_bank[1].u\_recycle.entries[2][3]) and clock pin slew 127.4 ps at TT at u\_verdict.a\_client[8] (28 pins); the ECO leaves the clock tree as it is
   * - slice A1
     - record
     - no passing A1 run to record; a1 r5 on slice p8 r1 (runs/a1\_slice.rst) is open on frozen, routing, slack, electrical and clocks

.. known-misses-end
