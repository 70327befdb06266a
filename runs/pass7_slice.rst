Slice seventh pass
==================

Run p7 r1 lays the slice out again from the mended verdict (commit 1fde6da):
a DROP of a client whose frame is being stored now ends the frame at its last
stored cell and discards the rest. The flow scripts are those that made p6 r2
and its ECO rounds, unchanged, and the run went from synthesis through both
ECO rounds with ``make FLOW_CORES=8 flow-slice-views`` on a clean build
folder. The verdict adds one compare of the open frame's client with the
forward registers, so the netlist barely moves (27,347 cells at synthesis),
but placement, the tree and routing start afresh and land elsewhere.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - global route, after repair
     - -29.2
     - +15.0
     - hold repair spent 470 iterations on ``spare_27_0`` SI pins
   * - routed (base), flow extraction
     - -112.3
     - -26.3
     - 1 router marker left after 20 iterations (25 min)
   * - ECO round 1, estimate after repair
     - -4.4
     - +15.0
     - sign-off's extraction of the base; 2 markers after routing
   * - ECO round 1, read by the touch-up
     - -34.0
     - -15.8
     - round 1's own extraction; port registers up to 76 ps late
   * - touch-up, sign-off
     - -27.8
     - -47.9
     - 7 router markers after 20 iterations

p6 r2 read -24.7 ps routed and +5.2 ps after the same two rounds. This time
the first round's routing took 55 minutes and the touch-up's 1 h 20 min, at
eight threads, with 9,493 and 3,950 markers at their first iteration: both
rounds reroute every signal net from the guides.

Sign-off
--------

``signoff run signoff/rpb_slice.toml`` with every check but the bench,
coverage, mutants and gate simulation (``pass7/rpb_slice_p7r1_signoff.txt``)
says FAIL, with 18 checks passing (equiv, rtl, structure, crossings, drc,
grid, ir, macros, placement, power, sdc, constrained, exceptions, corners,
parasitics, size, design, lock) and these failing:

- slack: setup -27.8 ps at SS from ``u_command.hold_client[5]`` to the client
  register of context 14 (51 endpoints); hold -47.9 ps at FF from
  ``scan_in[10]`` to a write data register's SI (70 endpoints), -19.2 ps at SS
  from ``cmd_arg[2]``.
- clocks: port skew 71.7 ps at SS against 50 (17 of 895 port registers, the
  latest ``u_verdict.store_data[90]`` at 420.6 ps against a mean of 348.9).
  The touch-up gives early port registers a buffer of their own but only
  warns of late ones (FLW-0994).
- electrical: one SI pin over the 320 ps slew limit (506 ps).
- routing and lvs: the 7 router markers, among them 4 shorts on M2, M3 and M5
  beside ``u_bank_2_lo`` (41.8, 85.1 um) and one on M3 to VSS.

Static drop and power pass (82.15 mW). The bench, coverage, mutants and gate
simulation ran in a second run on the same files, with its own output
folder, and all four pass (bench 15 of 15, gate simulation 24 of 24). Its
goals check errs because the die area is measured only by the first run, so
goals is judged by neither. The first run measured 33,147 um2 against the
outline goal of 33,710.

Run p7 r2: a third ECO round
----------------------------

p7 r2 keeps p7 r1's layout and both of its rounds and adds a third,
``flow/scripts/eco_closure.tcl``, timed with the flow's extraction of the
touch-up's layout (``make FLOW_CORES=8 flow-slice-eco``, 2 h 11 min). The
causes it goes after were read from p7 r1's paths and clock tree:

- The worst setup path was launched 50 ps late by a clock copy of the
  touch-up, a BUFx4 (``clkbuf_split_0``) driving 25 registers at 84 ps slew.
  Clock drivers weaker than BUFx12 whose sinks see over 45 ps are sized up
  (one).
- The late port registers hung below long clock wires, one of them a
  write data branch net routed over 4.7 kOhm and 80 um to its leaf. A port
  register over the mean by more than 35 ps has the slowest clock input
  above it split by a BUFx12 repeater at the middle of an L path (five),
  and early port registers get a buffer of their own as before.
- Slew, setup (30 ps margin) and hold (15 ps, and 50 ps on paths from input
  ports, since the flow's fast corner reads the input delay 32 ps later
  than sign-off) are repaired at pins, 131 hold cells in three rounds.
- Every signal wire is then taken off and the slice is routed again from
  the guides. Keeping the untouched wires had left 90 markers after 28
  iterations at 13 minutes each, and that run was stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Note
   * - p7 r1 touch-up, sign-off
     - -27.8
     - -47.9
     - port skew 71.7 ps, 7 markers
   * - third round, estimate after repair
     - +22.2
     - +15.0
     - port registers 317.5 to 390.1 ps, mean 348.7
   * - p7 r2, sign-off
     - -10.4 (output)
     - -28.0
     - port skew 88.2 ps, 3 markers

Detailed routing went from 3,366 markers to 3 in 40 iterations. The
whole sign-off run (``pass7/rpb_slice_p7r2_signoff.txt``, 47 min at four
jobs) says ``SIGNOFF FAIL rpb_slice``, with 23 checks passing, bench,
coverage, mutants, gate simulation and goals among them, and LVS clean
now that no router marker is a short between two nets. Internal setup is
met at every corner. What fails:

- clocks and slack: ``u_verdict.store_data[348]`` is clocked 88.2 ps after
  the port register mean, and its hold from ``wr_data[92]`` misses by
  28.0 ps at FF (7 endpoints). Its clock buffer lies at (9.0, 44.3 um),
  west of bank 2's low macro, and its driver at (50.9, 85.1 um), east of
  it. Both L paths between them cross the macro, and the script placed the
  repeater at the corner of the second without checking that path, at
  (50.9, 44.6 um). The router then took the repeater's wire round the
  macro's top, 159 ps of slew and 52 ps of wire delay, which the
  placement estimate (straight through the macro) did not show.
- slack: ``cmd_data[7]`` misses its output budget by 10.4 ps at SS (3 of
  328 outputs).
- electrical: 9 pins at up to 322.7 ps against 320 at FF.
- routing: 3 markers at two spots beside ``u_bank_2_lo``, the via of
  ``u_bank_2_lo.rdata[23]`` on the first M3 track past the macro's top
  right corner (a short and a spacing to the macro's own shapes) and an
  M3 spacing to VSS two microns to the right. The same corner held 4 of
  p7 r1's 7 markers.
- record: hold slack and wire length differ from p6 r2's recorded figures.

Excerpt of the sign-off output::

  OPEN  slack        31 of 36 items passed
    fail output_setup/func/SS: -0.010389 ns, u_command.cmd_data[7] to cmd_data[7]; 3 of 328 endpoints
    fail hold/func/FF: -0.028019 ns, wr_data[92] to u_verdict.store_data[348]/D; 7 of 12996 endpoints
  OPEN  clocks       7 of 10 items passed
    fail port_skew/func/SS/core_clk: 0.088234 ns (at most 0.05), u_verdict.store_data[348]/CLK at 0.4314, mean 0.3432
  OPEN  routing      5 of 7 items passed
    fail rules/Short/M2: 1: inst:u_bank_2_lo.u_macro and u_bank_2_lo.rdata[23] at 41.721 85.050 um

A reroute of the 62 signal nets whose guides cross the markers' routing
cells, the rest of the slice kept and the macro markers covered by a
routing obstruction, met 842 markers at its first iteration and 23 GB, and
was stopped after an hour. Its script is not kept in the flow.

The layout is pictured in ``pass7/rpb_slice_p7r2_eco.png``. The top is
laid out against p7 r2's views in run p10 r1 (``pass10_top.rst``).

What is open
------------

The slice is not signed off. The repeater of a clock wire must be placed on
a path that clears the macros, round the nearer macro edge where neither L
path does, and the markers at bank 2's top right corner need a cause found
in the router's view of that corner (the same spot fails in every run of
this floorplan since p7 r1). A change of either moves the slice's views, so
the top is laid out again after it.
