Slice fourth pass: second ECO round
===================================

The first ECO round (third pass) met hold but left setup at -101.6 ps, since
``repair_timing -hold`` had put HB4 delay cells at the port end of the write
data wires. The second round starts again from the routed base slice of run
p2 r6 with three changes to ``flow/scripts/eco_timing.tcl`` (commit aae9f80):

- hold is repaired only by delay cells at the pins of the endpoints that are
  short of it, each sized up until hold is met or setup would drop under its
  margin;
- every register clock pin over 60 ps of slew at the slow corner gets its
  driver sized up, and, where that is not enough, a BUFx4 of its own at the
  centre of the slow sinks;
- slew repair aims 5% under the kit's limit of 320 ps.

The round ran as ``make flow-slice-eco`` on six threads, and its result was
signed off as a whole run of a copy of the configuration that names the
``eco`` variant's database and GDS (``build/signoff/rpb_slice_eco2``).

The round
---------

From the session log::

   before   worst slack max -31.4   min -16.2   tns max -289.0
   FLW-0976 clknet_leaf_25_u_verdict.g_write_data[1].u_data_gate.gated_clk: 1 sinks over 60 ps get a buffer of their own
   FLW-0976 clknet_leaf_82_clk_regs: 3 sinks over 60 ps get a buffer of their own
   RSZ      10 slew violations: 8 resized, 3 buffers
   RSZ      226 setup endpoints: 91 resized (85 Vt swaps)
   FLW-0983 hold rounds: 101, 9, 0 endpoints under the 10 ps margin
   after    worst slack max 4.2   min 10.2   tns max 0.0
   FLW-0981 Repair added 151 cells, resized or moved 98 and removed 0
   FLW-0982 Rerouting 447 nets, 296 of them with their old wires taken off

Both leaf drivers were already of the largest size, so neither was sized up.
Detailed routing took 41 minutes after 18 minutes of pin access, peaked at
18.8 GB and ended with no violation after five iterations (1,752, 155, 127, 7,
0).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - p2 r6 (base)
     - first round
     - second round
   * - Setup, func, SS
     - -44.7 ps, 86 endpoints
     - -101.6 ps, 38 endpoints
     - -33.1 ps, 12 endpoints
   * - Hold, func, SS, TT, FF
     - +10.5, -4.1, -16.2 ps
     - +35.0, +22.7, +8.1 ps
     - +34.6, +17.5, +2.1 ps
   * - Pins over 320 ps, SS
     - 4
     - 5
     - 0 (worst 314.7 ps)
   * - Clock pin slew, TT
     - 83.7 ps, 4 pins
     - 83.7 ps
     - 52.5 ps, none over
   * - Port skew, SS
     - 66.6 ps
     - 66.6 ps
     - 106.0 ps
   * - Static drop, VDD
     - 1.87%
     - 1.87%
     - 1.87%

Every other check of the run passes (DRC, LVS, routing, equivalence,
gate-level simulation, bench, coverage, mutants 29 of 30 and 20 of 20), and
the run ends ``SIGNOFF FAIL`` on ir, slack, clocks and record
(``pass4/rpb_slice_eco2_signoff.txt``). In ``pass4/rpb_slice_eco2.png`` the
148 delay cells and clock buffers of the round are drawn in white, most of
them in the band between the bank rows.

Two misses remain from the round itself:

- Setup still misses by 33.1 ps on 12 write data inputs (``wr_data[175]`` to
  ``u_verdict.store_data[431]``). The session read +4.2 ps, short of its own
  20 ps margin, and sign-off counts the west inputs' clock 13 ps later than
  the session does. The rest of the gap is the extracted wire of the nets
  that the round changed.
- The clock buffer given to ``u_verdict.store_data[498]`` made the latest
  port register later still (436.3 ps against a mean of 330.3 ps at SS), so
  port skew grew from 66.6 to 106.0 ps. That register was already the latest
  one, on the write data gate's branch. A port register whose clock is slow
  and late needs a place nearer the leaf driver or a branch of its own in the
  tree, not a buffer in series.

The base slice stays the deliverable, since the top of this pass is timed
with the views of p2 r6. The second round's result is the candidate for the
next top run, once the port register is moved back onto its leaf.
