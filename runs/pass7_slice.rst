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

What is open
------------

The slice is not signed off, so the top has not been laid out against it,
and the A1 ECO of the slice has not been run on it. The late port registers
need a step that the touch-up lacks (a move to an earlier leaf, as the tree
stage's port balance does), and the markers need a routing pass that keeps
the clean wires and repairs only the marked areas. Neither has been written.
