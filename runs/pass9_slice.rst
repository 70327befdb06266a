Slice ninth pass
================

Pass 9 lays the slice out from the RTL with all four mends (the drain mend
f3098f6 among them). Run p9 r3 is its first routed ECO round with a whole
sign-off, and run p9 r4 the first that is signed off (below).

Base layout
-----------

``make FLOW_CORES=12 flow-slice-final`` from an empty build folder, at
d7ee574 (run p9 r1, 1 h 44 min: the global route stage with its repair took
35 minutes and detailed routing 40) and again at a7f9fbb (run p9 r2, the
same inputs to the base, 1 h 45 min), and a third time from an empty build
folder at 1ede76a (1 h 23 min; the base of p9 r3 and p9 r4). All three
base layouts read the same
figures to the digit in the flow's final report (``final_timing.rpt``,
``pass9/rpb_slice_p9r1_base_timing.txt``), so the base repeats exactly at
12 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Note
   * - base, routed, flow extraction
     - -93.4 (SS)
     - -25.7 (FF)
     - TNS -2,505.2 ps; worst ``wr_data[33]`` to ``u_verdict.store_data[33]``; hold at ``spare_11_0_SDFHx1`` QN to ``u_verdict.store_data[366]`` SI; 1 router marker (M4 end-of-line keep-out between two ``state_read_data`` nets at 9.33, 59.40 um)
   * - tree database, estimate
     - -24.2 (SS)
     - +7.5 (FF)
     - read in a session of its own (``wr_data[33]`` +24.0 ps there)

The tree stage's hold repair put delay cells on the write data port nets
ahead of their input buffers, where they drive the wire to the registers.
``wr_data[33]`` reaches ``u_verdict.store_data[33]`` and ``[289]`` through
``hold10682`` (HB4xp67, 180.1 ps at SS into 7.8 fF, output slew 147 ps) and
then ``input281``. The repairs after the tree cannot resize these cells,
since the platform bars every xp cell and only the tree stage frees the
delay cells. The global route stage's repair stayed at -46.8 ps on
``u_verdict.store_data[296]`` (through ``hold7961`` and ``hold12536``, two
HB4xp67) for every iteration that its log shows.

ECO rounds
----------

Each round is ``make flow-slice-eco`` on the base layout
(``eco_closure.tcl``), read from its log's estimate after the repairs,
before legalization and routing.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Note
   * - p9 r1 (d7ee574, 14 threads)
     - -83.4
     - +15.0
     - TNS -279.9 ps; 7 clock leaves copied, 4 early port registers buffered, hold rounds of 520, 46 and 9 endpoints; routed in the build folder that was later lost, so no routed result or sign-off exists
   * - p9 r2 (a7f9fbb, 13 threads)
     - -83.4
     - +15.0
     - TNS -292.6 ps; 119 delay cells on paths under 30 ps of setup became BUFx2 (FLW-1054); hold rounds of 529, 48 and 9 endpoints, 45 endpoints left under their margin; worst ``wr_data[54]`` to ``u_verdict.store_data[54]``; stopped in detailed routing (20% of its first iteration, 16,702 markers), since the estimate already fails
   * - probe on p9's base (the round as committed after a7f9fbb, ``ECO_PROBE=1``, 4 threads)
     - -54.3
     - +12.7
     - the hold step estimates each new delay cell's two nets at once and takes out a cell that leaves setup under its margin; hold rounds of 529, 78 and 44 endpoints, 134 endpoints left under their margin; every ``hold_close`` net estimated again at the end read -55.3 ps, so the step's own timing holds; not legalized or routed
   * - p9 r3 (82a61c2, 14 threads)
     - +13.5
     - +12.7
     - TNS 0; the extraction is read before the SDC and port paths take a 25.9 ps hold margin (below); 137 delay cells became BUFx2; hold rounds of 445, 26 and 4 endpoints; routed (below)
   * - p9 r4 (f4f07cf, 10 threads)
     - +11.4
     - +12.7
     - probe of the same round (``ECO_PROBE=1``, 6 threads) before it was run; a slow clock branch split first (below); port registers 308.2 to 378.1 ps against a mean of 345.6 ps

Both rounds split the same seven clock leaves over 60 ps (FLW-1051), sized no
clock driver, found four late port registers with no clock input over 100 ps
above them (FLW-1034) and buffered four early ones (``u_verdict.store_data``
[253], [327], [34] and [71], 48 to 62 ps before the mean of 346.2 ps). The
port registers then read 304.5 to 378.1 ps, a spread of 41.7 ps below and
31.9 ps above the mean by estimate.

In p9 r2 the swap of the delay cells took ``wr_data[33]`` off the worst
paths, but the hold step then put three delay cells of its own at
``u_verdict.store_data[54]`` D (``hold_close14217`` HB4xp67,
``hold_close14218`` HB2xp67, ``hold_close14219`` HB1xp67, 220.2 ps at SS
together) behind ``hold8916`` (HB4xp67, 104.7 ps) and ``input304``. The step
logged that pin at setup -9.7 ps and hold 60.1 ps after its third cell,
whose insertion its guard did not check, and the final estimate read
-83.4 ps: by then ``input304`` drove 16.8 fF with a 19.6 ps wire to the first
cell's input at 100.3 ps of slew. The extraction has no node for a new
cell's input (STA-1651), so until the driver's net is estimated the cell is
timed as if it sat on the driver. The 45 endpoints left under their hold
margin are port registers (``u_verdict.a_client``, ``u_command.hold_client``
and ``release_tunnel``, ``u_verdict.state_read_enable``) at 37 to 47 ps
against the 50 ps port margin, with setup between -18 and +6 ps: at these
registers the delay that the fast corner's hold needs costs about 2.5 times
as much at the slow corner.

The probe's worst setup endpoints are all port registers:
``u_verdict.store_data[54]`` (-55.3 ps), ``store_data[386]``, ``[402]``,
``[443]`` and more from ``wr_data``, ``u_command.release_tunnel[14]``
(-38.8 ps) from ``cmd_arg[14]``, and ``u_verdict.a_bytes[4]`` (-35.2 ps) from
``lk_bytes[4]``. A version of the step that made every delay invalid after
each new cell (``sta::delays_invalid``) took about five minutes for 28
endpoints and was stopped.

The reference register of the port budgets
------------------------------------------

The SDC's port budgets count from the register that ``at_mean_arrival``
finds nearest the mean clock arrival at both corners, with the delays that
the session has when the SDC is read. The ECO round read the SDC before the
extraction. A probe on p9's base (the round's first lines, in two sessions)
found that it then took ``u_output_fifo.g_entry[5].entry[237]``, 6.4 ps before
the mean at SS and 5.9 ps before it at FF; with the extraction read first it
takes ``u_output_fifo.g_entry[2].entry[121]``, +0.7 ps at SS and -0.5 ps at
FF. Read first, the base's setup reads -100.5 ps (against -93.4 ps). The
round at 82a61c2 reads the extraction first, reports the reference
register's offsets (FLW-1057) and gives paths from input ports a hold
margin of 25 ps plus the register's lateness at FF (25.9 ps in p9 r3) in
place of 50 ps. The 50 ps had been set on an offset of 32.5 ps measured on
p7 r1's touch-up, which this probe does not repeat on p9's base. A probe
with a port margin of 15 ps plus the lateness read the same worst setup
and hold (+13.5 and +12.7 ps).

Run p9 r3
---------

``make FLOW_CORES=14 flow-slice-eco`` at 82a61c2 on p9's base, then
``make FLOW_CORES=8 flow-slice-views`` and
``signoff run signoff/rpb_slice.toml -j 5``. The round added 516 cells,
changed 1,654 nets and routed the slice again from the guides in 19 minutes
to 0 markers; the stage took 29 minutes in all.

Sign-off (``pass9/rpb_slice_p9r3_signoff.txt``): ``SIGNOFF FAIL
rpb_slice``, 25 checks pass, routing, DRC, LVS, equivalence, gate
simulation, IR drop and the bench among them. The bench's workload window
reads 1000 released cells per 1000 cycles, and ``drain_switch`` 1000 at
both of its figures, so the goals check passes.

- electrical: every slew, capacitance and fanout item passes; the check
  fails only because the pending row for it has nothing left to hold.
- slack: setup -9.0 ps at SS, 121 of 12,996 endpoints and -334.3 ps in
  all, from ``u_command.hold_client[2]`` through 17 levels to
  ``u_queue.g_context[10].u_context.quota[7]`` (the round's estimate read
  +13.5 ps); hold -39.5 ps at FF (53 endpoints, -664.1 ps in all) and
  -19.8 ps at TT (3), worst ``spare_11_0_SDFHx1`` QN to
  ``u_verdict.store_data[366]`` SI, in both modes.
- clocks: port skew 79.7 ps at SS, 77.3 ps at TT and 77.0 ps at FF against
  50, 65 of 894 port registers over, latest
  ``u_verdict.store_data[366]``. Clock pin slew passes.
- record: the hold figure and three new bench figures differ from the
  recorded pass.

Every hold miss at FF is a ``u_verdict.store_data`` register clocked from
one net of the write data gate ``g_write_data[1]``: ``clknet_1_1__leaf``,
driven by one BUFx24 at (81.7, 104.6) um, reaches 16 leaf buffers over
268 um of routed wire (175.6 um on M5, 89.0 um on M4); the flow's
extraction of p9's base gives its far leaf inputs up to 292 ps of slew and
arrivals up to 97.6 ps after its driver at SS, and that of p9 r3 the same
(291 ps). ``clkbuf_leaf_22`` at (105.0, 42.1) um, which clocks
``store_data[366]``, takes 138.5 ps at FF from its driver's output, wire
included. The round's leaf copies (FLW-1051) put three more buffers on that
net, and the step after them estimates the net from the placement, which
read its registers within 32 ps of the mean; so the step for long clock
wires above late port registers found none there, and the hold step gave
too little delay. The flow's own report of the base had shown the
registers (``final_port_latency.rpt``: ``store_data`` up to 86.2 ps after
the mean).

Run p9 r4
---------

The round at f4f07cf splits, before any other clock change and by the
extraction, each clock net whose buffer inputs read over 200 ps of slew: a
copy of its driver, on the driver's own input net, stands at the centre of
those inputs and takes them and every sink nearer to it. On p9's base only
``clknet_1_1__leaf`` qualifies (the next slowest buffer input on a clock
net reads 161 ps); the copy stands at (110.0, 101.0) um and takes 8 of its
16 sinks. Its probe read setup +11.4 ps and hold +12.7 ps before
legalization. A first run of this round at 10 threads stopped in detailed
routing with its build folder.

The base was rebuilt from an empty build folder at f4f07cf (1 h 37 min, the
same figures to the digit as p9 r1), and the round ran with
``make FLOW_CORES=14 flow-slice-eco`` at d88c833, whose ``eco_closure.tcl``
is that of f4f07cf with its database written under a new name. It added
639 cells, changed 2,015 nets and routed to 0 markers (detailed routing
43 min 46 s). Timed with the extraction of the routed round, the write data
gate's slow branch no longer shows, and hold reads -0.8 ps at FF. Setup reads -41.9 ps at SS on 453 endpoints (-5,815.7 ps in
all), every one behind ``u_command.hold_client``, against +11.4 ps by the
round's estimate (``pass9/rpb_slice_p9r4_eco_timing.txt``)::

   launch u_command.hold_client[2] CLK     400.3 ps (clk_regs branch)
   place7622 (BUFx10, 32 loads)  -> _29683_ XOR2x2   130.7 ps with its wire
   place5748 (BUFx10, 29 loads)  -> _43385_ NAND2x2  121.5 ps with its wire
   capture u_queue.g_context[2].u_context.tunnel[14] CLK  320.3 ps (context 2 gate)
   slack -41.9 ps

The decode of ``hold_client`` reaches all 16 contexts through two buffers
whose wires the estimate reads short, and the launch clock arrives 80 ps
after the capture clock. This is the step that the estimate cannot see, so
the ECO now ends with threshold swaps on the routed database
(``eco_vt_swap.tcl``, at d88c833): a cell on a path under 3 ps of setup at
SS takes the same cell of a faster threshold, and a cell on a path under
3 ps of hold at FF that of a slower one, each kept only where the other
check through the cell stays at its margin. No wire or cell moves, and the
swaps are timed with the same extraction as the final report. They swapped
22 cells for setup, the worst path's two fanout buffers ``place7622`` and
``place5748`` among them, and 6 input buffers for hold, and the slice read
setup +3.2 ps and hold +3.4 ps.

The first database of the swaps came from a session that ran the
extraction itself, which drops the router's patches from the wires in
memory, and was written after it: its sign-off failed routing (15,348
minimum area markers on M2 and corner spacing on M2 to M4) and LVS (7 wire ends of the database
missing from the GDS, at register D and SI pins). At 2c87555 the extraction
runs in a session of its own that writes no database, and the swaps'
database keeps every patch. The swaps read the same figures, and the
views' Liberty is the same to the byte; the abstract's LEF differs by the
patches on M5.

Then ``make FLOW_CORES=4 flow-slice-views`` and
``signoff run signoff/rpb_slice.toml -j 5 --record`` (61 minutes beside
the top's layout): ``SIGNOFF PASS rpb_slice``, 28 checks pass, and the
rows of the slice leave ``signoff/pending``
(``pass9/rpb_slice_p9r4_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - p9 r3
     - p9 r4
   * - setup, SS
     - -9.0 ps (121 endpoints)
     - +3.2 ps (``u_drain.drain_ctx[1]`` to context 7's ``count[4]``)
   * - hold, FF
     - -39.5 ps (53 endpoints)
     - +3.9 ps (``wr_data[70]`` to ``u_verdict.store_data[70]``)
   * - hold, TT
     - -19.8 ps
     - +14.8 ps
   * - port skew, SS
     - 79.7 ps (65 of 894 over 50)
     - 35.8 ps (latest ``u_command.hold_client[0]``)
   * - clock pin slew, TT
     - passes
     - 55.0 ps against 60
   * - release in the workload window
     - 1000
     - 1000, and ``drain_switch`` 1000 at both of its figures
   * - wire length
     - 412,650 um
     - 412,547 um
   * - power
     - 82.09 mW
     - 82.09 mW

The run wrote its figures to ``runs/signoff.csv`` in place of those of
p6 r2.

Pictures: ``pass9/rpb_slice_p9r1_base.png`` (base layout, the same for
p9 r1 to p9 r4), ``pass9/rpb_slice_p9r3_eco.png`` (p9 r3 after its ECO
round) and ``pass9/rpb_slice_p9r4_eco.png`` (p9 r4, delivered). Excerpts:
``pass9/rpb_slice_p9r1_base_timing.txt`` (base, flow report),
``pass9/rpb_slice_p9r3_signoff.txt`` (p9 r3's sign-off summary and worst
paths), ``pass9/rpb_slice_p9r4_eco_timing.txt`` (p9 r4's routed round
before and after the swaps) and ``pass9/rpb_slice_p9r4_signoff.txt``.
