Slice eighth pass
=================

Run p8 r1 lays the slice out again from a clean build folder at b962982,
with the same RTL as p7 r2. Two changes to the timing ECO went in:

- The ECO is one round, ``eco_closure.tcl``, on the base layout and its
  flow extraction. The two rounds before it in p7 (``eco_timing.tcl`` and
  ``eco_touchup.tcl``) each took every signal wire off and routed the slice
  again from the guides, so only the last route stayed, and they cost two
  detailed routes. Both scripts stay in ``flow/scripts`` outside the build;
  they last ran at 97eb9f8.
- A late port register's clock repeater goes to the middle of the shortest
  path whose legs all clear the macros, an L path or one that goes round a
  macro edge 2 um outside it. In p7 r2 both L paths of one wire crossed
  bank 2's low macro and the repeater went to the corner of one of them
  (88.2 ps of port skew).

The base went from synthesis to GDS with ``make FLOW_CORES=8
flow-slice-final`` (2 h 19 min, of which the global route stage with its
repair took 55 minutes and detailed routing an hour) and the ECO with ``make FLOW_CORES=14 flow-slice-eco``
(2 h 18 min).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 15 15 36

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Note
   * - base, routed, flow extraction
     - -103.6
     - -27.9
     - 1 router marker after 20 iterations (an M4 end-of-line keep-out between two ``state_read_data`` nets at 9.33, 59.40 um)
   * - ECO, estimate after repair
     - -5.3
     - +15.0
     - 408 cells added, 1,185 nets changed; port registers 315.4 to 403.6 ps, mean 354.6
   * - p8 r1, sign-off
     - -6.6 (SS)
     - -27.1 (FF)
     - no router marker

The ECO sized no clock driver, put four repeaters on clock wires above late
port registers, all on paths clear of the macros, and left one late group
alone because its clock input hangs on the clock port's net
(``delaybuf_10_core_clk``, FLW-1048). Hold took three rounds (349, 10 and 1
endpoints under the margin). Detailed routing from the guides went from
16,031 markers to none in 20 iterations.

The router's time doubled against the base: its first iteration took 4 h 04
min of processor time at 14 threads, against 1 h 52 min at 8 threads for
the base, because the stage holds malloc to two arenas for memory. The
threads then wait on the allocator.

Sign-off
--------

``signoff run signoff/rpb_slice.toml -j 5`` (whole run,
``pass8/rpb_slice_p8r1_signoff.txt``, 49 minutes):
``SIGNOFF FAIL rpb_slice (not signed off): 24 passed; failed: routing; open:
slack, clocks, electrical, record``. The one failure is the routing row of
``signoff/pending``, under which nothing fails any more, so the row is
removed: routing, DRC and LVS pass. IR drop, power (82.2 mW), equivalence,
gate simulation and the outline goal (33,147 um2) pass too. What stays
open:

- slack: setup -6.6 ps at SS on 12 endpoints, the link read address from
  ``u_verdict.store_ctx[1]`` and the client registers of context 12. Hold
  -27.1 ps at FF (7 endpoints) from ``wr_data[90]`` to
  ``u_verdict.store_data[346]``, the same write data registers as in p7 r2.
  The repeater ahead of their leaf buffer (``clkbuf_repeat13995``) adds
  61.8 ps at FF, so they are clocked late, and the hold repair read the
  repeater's wire by estimate.
- clocks: port skew 54.7 ps at SS against 50 (6 of 895, the latest
  ``u_free_pool.g_bank[1].u_recycle.entries[2][3]``). Clock pin slew
  127.2 ps at TT against 60 at ``u_verdict.a_client[8]`` (28 of 5,784
  pins). p7 r2's first round repaired clock pin slew on the leaf nets, and
  the ECO round left on its own has no such step, which the next run must
  carry.
- electrical: 41 pins over the 320 ps slew limit at SS (67 at FF), worst
  the scan input of ``u_queue.g_context[6].u_context.tunnel[11]`` at
  489.8 ps.
- record: hold slack and wire length (415,452 um) differ from the figures
  recorded for p6 r2, the last signed-off slice.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - p7 r2 (three rounds)
     - p8 r1 (one round)
   * - router markers
     - 3
     - 0
   * - setup
     - -10.4 ps at one output
     - -6.6 ps internal, 12 endpoints
   * - hold
     - -28.0 ps (FF)
     - -27.1 ps (FF)
   * - port skew
     - 88.2 ps
     - 54.7 ps
   * - clock pin slew
     - within 60 ps
     - 127.2 ps, 28 pins
   * - slew pins
     - 9 (FF)
     - 41 (SS), 67 (FF)

The bench, coverage, mutants and gate simulation checks of this run read the
working tree's bench while stimulus for the surviving mutants was being
added to it, uncommitted. They passed (bench 15 of 15, mutants 30 of 30 and
20 of 20, with one more proved equivalent), but their figures belong to that
working copy, not to b962982's bench. The layout checks read only the
layout and the committed scripts. The bench's release window read 998
cells per 1000 cycles, as in p7 r2; the slice's goals check judges only
the outline, so it passes.
