# Adularia-RPB

Adularia-RPB is the roaming packet buffer and in-order handoff engine of a
converged access switch. While a wireless client roams, its downstream cells
are held in the block, and once the anchor handshake completes they leave in
order on the client's new tunnel. Cells of clients that are not roaming pass
straight through in 7 cycles. The block is built in ASAP7 for 1.0 GHz at the
slow corner as one top level (`adularia_rpb`) and eight copies of one
hardened slice (`rpb_slice`), with 88 SRAM macros in all.

![Slice run p7 r1 after its two ECO rounds, the first layout of the current slice RTL](runs/pass7/rpb_slice_p7r1_eco.png)

![Signed-off slice of the RTL before the verdict mend: run p6 r2 after its ECO rounds](runs/pass6/rpb_slice_p6r2_eco_signed_off.png)

The design is **not signed off**. Three RTL mends were made after the last
layouts, so every database has to be built again:

- Slice verdict (1fde6da): a DROP of a client whose frame is being stored
  ends the frame at its last stored cell, and the rest of the frame is
  discarded and counted in no counter. Before, the rest was stored into the
  `FLUSH` context and counted in counter 7, and in counter 2 past 80 cells.
- Register port (2eb75db): each half sees the other domain's reset through
  one clock-synchronized view (`core_ready`, `reg_ready`) for every register
  of the handshake state, and the asynchronous views only hold off
  `cfg_ack` or the start of a command. A register-port reset alone returns
  the core half to idle, drops the answer of a command already sent and
  leaves RESULT at 0.
- The A1 top configuration lists the functional-mode `scan_in` crossing as
  the A0 one does.

Each mend has a test that fails before it and passes after it, in both
revisions: the bench runs `drop_in_frame` and `register_reset` (4de9fc2),
and the reset arrival-spread check `make reset-skew` (6d055d8), which
simulates the register port as a gate netlist whose flops see their inputs
with delays of their own, since a zero-delay simulation cannot show the
reset race. The A1 patches are rebased on the mends.

State of the layout (commit of this README, records `runs/pass7_slice.rst`
and `runs/index.rst`):

- Slice p7 r1, the mended RTL through the unchanged flow and both ECO
  rounds: `SIGNOFF FAIL rpb_slice`. Setup -27.8 ps at SS (51 endpoints),
  hold -47.9 ps at FF (70), port skew 71.7 ps against 50, one slew pin and
  7 router markers (4 shorts, so LVS fails too). Equiv, rtl, structure,
  crossings, DRC, grid, static drop, power, placement and the constraint
  checks pass, and so do the bench, coverage, mutants and gate simulation
  (in a second run on the same files). p6 r2 met timing after the same two
  rounds; the touch-up round has no step for late port registers, and the
  markers need a repair pass that keeps the clean wires.
- The top has no routed database of the current RTL. A run on p7 r1's
  views (`make FLOW_CORES=8 flow-top-final`) read setup -20.9 ps and hold
  -13.1 ps at its tree stage (the flow's estimate) and was in global
  routing when this was written. Its last routed layout, p9 r4 of
  the RTL before the mends, read setup -265.0 ps, hold -15.5 ps, 1,212 slew
  pins and IR 4.40% / 4.08% in its sign-off without DRC
  (`runs/pass9_top.rst`); its ECO stage routed with no violation, and its
  timing was not read.
- Revision A1 has not been built on the new A0 at either level. The ECO
  scripts of both levels, and the top's timing ECO stage (`make
  flow-top-eco`), are kept as they ran on p6 r2 and p9 r4 (commit e84e915);
  the A1 top script now expects the pending mask to be cleared by
  `reg_ready` as well (dc6d1c5).

The slice figures in the tables below are those of p6 r2, the last
signed-off slice, whose RTL differs from the current one in the verdict
only. `signoff/pending` lists every check that a whole run is known to
fail, with its figure.

## Sign-off of the top, run p4 r3

| Check | Result | Figure |
|---|---|---|
| lock, design, size, bench, coverage, mutants | pass | coverage and mutants as in the table below |
| equiv, rtl, gatesim | pass | scan compared with `scan_en` and `scan_mode` at 0 |
| structure, crossings | pass | 12 constant `cfg_rdata` bits listed; register port handshake listed |
| placement, grid, parasitics, corners, sdc, constrained, exceptions, goals | pass | |
| routing | pass | no router marker, open or short on the database; 2,980 mm, 754,436 vias |
| drc | pass | the deck ran on 960 of the die's 4,800 windows, as the command draws them |
| power | pass | 700.9 mW; each slice counts with the 81.91 mW of its own run |
| antenna | n/a | the kit has no antenna rules |
| lvs | fail | 9 shorts in the GDS trace, where top wires run in a slice's edge band that the clock tree stage LEF left free |
| macros | open | the slice master is from the slice's clock tree stage (11 obstruction layers differ from the final LEF) |
| ir | open | 10.73% on VDD, 11.10% on VSS against 2.3%, worst at the south slices' own nodes; the top's cells reach 5.4% |
| slack | open | setup -731.1 ps (func, SS), -1,063 ps (shift, SS, from `rst_n`); hold -235.6 ps (TT); recovery -282.8 ps (SS) from `rst_n` |
| clocks | open | port skew 227.2 ps, clock slew 151.9 ps at one pin |
| electrical | open | 1,708 pins over 320 ps slew at SS, worst the unbuffered `scan_mode` (4.05 ns) |
| levels, record | open | the slice's whole run says FAIL; no recorded figures |

The verdict is `SIGNOFF FAIL adularia_rpb (not signed off): 22 passed;
failed: lvs; open: macros, ir, slack, clocks, electrical, levels, record`
(run of commit 6725546, 2 h 12 min at 15 jobs). The flow now floorplans the
top with the slice's final LEF (98f8f25), the cause of the LVS and macro
findings; no top run has been made with it yet.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Ingress rate | at least 1000 cells per 1000 cycles | 1000 | bench `workload`, ce332c4 |
| Release rate | at least 1000 cells per 1000 cycles | 1000 | bench `workload`, ce332c4 |
| Pass latency | at most 9 cycles | 7 | bench `workload`, ce332c4 |
| Pass latency spread | 0 cycles | 0 | bench `workload`, ce332c4 |
| A0 overtaking window, `rel_ready` high | at most 96 cycles (Interface) | 56 | bench `ready`, ce332c4 |
| Line and branch coverage | at least 90% | top 100% and 99.5%, slice 100% and 99.2% | top: bench at ce332c4; slice: signed-off run of p6 r2 after the touch-up |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, 19 of 20; slice 29 of 30, 20 of 20 | top: ce332c4; slice: signed-off run of p6 r2 after the touch-up |
| Control outputs known after each reset | no X or Z | none in 2,162 core and 215 register cycles, 5 resets, with unknown clock gate enables open and then shut | `make reset-x`, 9e7966f |
| Slice setup and hold, routed, every mode and corner | no negative slack | setup +5.2 ps (SS), hold +11.8 ps | signed-off run of p6 r2 after the touch-up (d5414de) |
| Slice port skew and clock slew | at most 50 ps, at most 60 ps at TT | port skew 45.5 ps (SS); clock slew 52.7 ps | signed-off run of p6 r2 after the touch-up |
| Slice routing, DRC, LVS | clean | no router violation; routing, DRC and LVS pass | signed-off run of p6 r2 after the touch-up |
| Slice outline | rectangular, written west, drained east | 147.2 x 225.2 um | p2 r6 |
| Top outline | about 2:1, register port north | 956.1 x 490.3 um, 1.95:1, every pin on its planned edge | `check_outline` on the final database, p4 r3 |
| Slice utilization | 53% at RTL freeze | 53.9% at freeze (sign-off, macros counted); 50.4% placed in p5 (`check_utilization`) | p2 r6; p5 r6 |
| Spare cells | 2 to 3% of cell area per level | slice 2.39% (944 cells, 126.5 um2) after the ECO; top 2.39% final | `check_spares` slice p6 r2 after the touch-up; top p4 r3 |
| SLVT share | at most 35% of cells per level | slice 11.8% of 36,339 cells after the ECO; top 6.3% of 54,588 cells final | `vt_share`, slice p6 r2 after the touch-up; top p4 r3 |
| Channels between slices | at most 12 um | widest of 10 channels 11.77 um | `check_channels`, top p4 r3 |
| Routing layers | slice M1 to M5, top up to M7, M8 and M9 for power | both within | `check_layers`, slice p6 r2 after the touch-up, top p4 r3 |
| Scan chains | every chain shifts in order | slice netlist after the touch-up of p6 r2: 12 chains, 5,784 flops, 546 shifts; top final netlist of p4 r3 with the slices' linked in: 120 chains, 54,864 flops, 546 shifts | `scan_shift.py rpb_slice`, p6 r2 after the touch-up; `make scan-top`, p4 r3 |
| Static IR drop | 0.7% slice, 2.3% top | slice VDD 0.59%, VSS 0.62% at 82.17 mW (p6 r2 after the touch-up); top VDD 10.73%, VSS 11.10% (miss) at 700.9 mW, 8.72% / 8.73% in grid trial t3 with the top's own cells at most 1.79% | slice signed-off run p6 r2 after the touch-up; top sign-off p4 r3, trial t3 (`runs/pass5_top_trials.rst`) |
| Top setup and hold | no negative slack | routed, sign-off extraction, before the ECO stage: setup -274.0 ps (SS), -40.3 ps (TT), hold -26.5 ps (SS), -18.5 ps (FF); global route's wires: setup -252.1 ps, hold +1.8 ps; tree stage: setup -18.5 ps, hold +11.4 ps | sign-off of p9 r3 without DRC (layout d4baf01); tree p8 r3 (94a7187) |
| Flat timing of both levels | no negative slack | func slow setup -819.4 ps (views -731.1), hold -238.4 ps (views -226.4); shift slow setup -1,002.3 ps | `scripts/flat_timing.py` on the sign-off outputs of p2 r6 and p4 r3 |
| Top routing, DRC, LVS | clean | global routing 29 of overflow (all in gcells of capacity 4 on M6 over the slices); detailed routing 0 violations after 7 iterations; sign-off of p9 r3: routing and LVS pass (no short or open); DRC not run; last whole sign-off (p4 r3, 6725546): routing and DRC pass, LVS 9 shorts | p9 r3 (d4baf01); p4 r3 |

The figures come from the runs named in the last column. `runs/index.rst`
holds the table of layout runs and a record of each run that decided
something.

## What is closed and what is open

Closed:

- Interface, specification, review table and protocol models (`doc/`).
- Full-size RTL of both levels with all 88 macros behind wrappers, frozen at
  ce332c4 (`runs/rtl_freeze.rst`). An RTL change now needs a reason from a
  report, a review or a failing test, named in its commit.
- Self-checking bench with twelve runs, written from the interface, with the
  reference model in `model/`, and the Murphi models of the ordering
  protocol (`make model`).
- Constraints for both levels in the `func` and `shift` modes, one reason
  above each exception, and a layout SDC per level with the scan enable free.
  The top's functional mode drops the setup check at scan inputs (every SI
  pin, and the slices' `scan_in` pins from the ports), with the hold check
  kept; `scripts/scan_shift.py` proves both exceptions on the netlist (every
  scan flop's SE from `scan_en`, every `scan_in` bit reaching only scan
  inputs), and its bad input `tests/cases/scan_slice_input_read.v` is caught.
- The flow's stages through GDS for both levels, content-hashed, with the
  slice's timing views for the top (one corner a session, setup and hold
  measured again with the derates) and the slice abstract with its real M5
  shapes.
- The slice floorplan of run p5: write data in the central band, lookup and
  command pins below the state table, drain pins spread over the east edge,
  and a register file grid that meets the slice's drop share in a trial on
  the routed p2 r6 slice (0.59% VDD, 0.62% VSS).
- The slice's port registers balanced in the tree, and its clock sinks kept
  on their drivers' side of the macros.
- The tree stage's wire model from sign-off's extraction of the routed
  level (`scripts/wire_calibration.py`), 20 um leaf clusters at both levels,
  a stage report at global routing (`grt_*.rpt`), and the top's stages
  following the content of the slice's views rather than the slice's own
  stage chain.
- The slice's timing ECO as its last stage (`make flow-slice-eco`, the
  `eco_r1` and `eco` variants, a repair round and a touch-up round): the
  slice's views, sign-off, the top's merged GDS, the A1 start and the
  hand-off views all read the ECO'd slice.
- The slice of the RTL before the verdict mend (p6 r2): `SIGNOFF PASS rpb_slice`, recorded in `runs/signoff.csv`.
- The top's clock tree as a script and its grid placed against the slice
  array (trials in `runs/pass5_top_trials.rst`).
- The four-state reset check (`make reset-x`), the random-start reset check
  (`make reset-random`), the scan shift of every chain (`make scan`), the
  supply feed points (`make feed-points`) and the flat timing script.
- Revision A1 sources and bench (`eco/a1/`, `make a1-rtl`, `make bench-a1`),
  its sign-off configurations and its metal-only ECO scripts of both levels
  (`make flow-slice-a1`, `make flow-top-a1`).
- Hand-off views (`make handoff-a0`, `make handoff-a1`) and the integration
  notes (`doc/integration.rst`).

Open:

- Layout of the mended RTL: slice p7 r1 fails sign-off on slack, clocks,
  electrical, routing and LVS (`runs/pass7_slice.rst`); the top and both A1
  builds have not been made on it. The older items below describe the
  layouts of the RTL before the mends.
- The top is routed (p9 r3) but not signed off. Its global route cannot
  end without overflow while the router halves M6 over the slices' M5
  shapes, so the repair after global routing is skipped and the timing is
  repaired on the routed database by the ECO stage (`make flow-top-eco`),
  which is written but not yet part of `make all`: its first try on p9 r3
  estimated -24.0 ps setup and +15.0 ps hold after its repair and was
  stopped for memory in its detailed routing. The routed
  top reads -274.0 ps setup and -26.5 ps hold with the flow's extraction
  before it. A sign-off run of p9 r3 without the DRC deck (LVS and the
  slice LEF check included, the first with the final slice LEF) was
  started. Its first checks found a fault of the tree stage: the clock pin
  of one copy of the pass bus stage 3 clock gate (`u_icg_9`, 17 registers)
  is open, already in p8 r3's tree database, so structure, crossings,
  equiv and rtl fail on it, those registers were untimed, and the
  gate-level workload of the power and drop checks corrupts a passed cell.
  The tree builder itself takes that pin off its tap net (shown by a rerun
  of the tree stage with the pin printed after each step). The tree script
  now puts such a pin on its nearest clocked neighbour's leaf net and stops
  if any clock pin is left open (FLW-1026, seen to fail on p8 r3's tree
  database), and run p9 r4 takes the top from the tree stage to GDS again
  with it: its tree stage repaired the pin and read -18.5 ps as before,
  its global route left 25 of overflow and reads -303.1 ps on its wires,
  and its detailed routing ended with no violation. Otherwise the
  sign-off of p9 r3 reads setup -274.0 ps at SS (321 endpoints) and hold
  -26.5 ps, 1,201 pins over the slew limit (no repair after global
  routing), and passes the slice LEF check (macros), port skew and clock
  slew (clocks), LVS (no short or open in the GDS trace; p4 r3 had 9),
  routing, grid, placement and parasitics (`runs/pass9_top.rst`). Its
  levels check found the slice's passing report older than three top RTL
  files that the slice's bench reads; the slice's whole run was made again
  on the current files and says `SIGNOFF PASS rpb_slice: 28 passed` with
  the same figures. p9 r4's detailed routing ended with no violation; its
  finishing stage was running when this was written. The `scan_in`
  ports to the slices' `scan_in` pins, which the functional SDC's setup
  exception made asynchronous, are now a listed crossing. The top's drop check takes each
  slice's current in at one node at its centre, which the pending row
  records as a fault of the check (signoff 1.6d); p9 r3 is the first
  layout with the committed grid to try it on again. `rel_ready` (DR-3)
  reads setup +34.1 ps and hold +74.4 ps at SS, +210.2 ps and +21.2 ps at
  FF on p9 r3 with the flow's extraction.
- Flat timing: the views now measure setup and hold with the derates, which
  took the worst setup by views from -731.1 to -794.5 ps against -819.4 ps
  flat on p4 r3; port paths of the flat script count their budgets from a
  mean that includes the slices' registers, so they are not compared.
- Revision A1: the slice's first build (a1 r1) fails sign-off on equiv,
  rtl, frozen, routing, lvs, slack, electrical and record
  (`runs/a1_slice.rst`). Its rtl difference (queue registers of eight
  contexts) comes from the change reaching those contexts' clock gate
  enables; the script now stops there (FLW-1124) until the change point is
  redesigned. The new term misses setup by 576.8 ps with spares 50 to
  150 um from its logic. Equivalence also leaves unpaired the read-side
  registers that synthesis names by counter (nine of sixteen), which
  differ in name between the two netlists. The frozen check counts each
  new V1 via on a cell's M1 pin as an M1 change. The top's A1 logic passes
  equivalence; no top A1 database exists.
- The stage stamps: during this pass the slice's placement hash changed
  content between two make runs with none of its inputs changed (scripts,
  tool versions, the stage before), so every later slice stage read as out
  of date. The cause was not found. The stamps were set back by hand after
  checking that no input of those stages had changed since their runs; a
  rebuild from a clean build folder is not affected.
- Release 1.0 is not made.

Every check that a full sign-off run would fail today is listed in
`signoff/pending`.

## Random-start reset check

`make reset-random` compiles the bench in Verilator and runs its `resets` run
from random register contents (`+verilator+rand+reset+2`) for start seeds 1
to 40. Each seed runs twice. With `+reset_edge_start` both resets start high
and fall 1 ps after time zero, and this start is the one judged. The usual
start holds both resets low from time zero, and Verilator then sees no falling
edge, so the reset synchronizers keep their random value until the first edge
of their clock. The kit's asynchronous-clear flop (`DFFASRHQNx1`, whose
Liberty clear is the level `!RESETN`) clears at once in silicon. Failures of
the usual start inside the 40 ns power-up reset are printed as `KNOWN MISS`:
seeds 12, 21 and 33 with Verilator 5.046 (`rel_valid` high at edge 2, through
`u_core_reset_sync.stage2` and `u_reset.east_reset`). The edge start passes
all 40 seeds. The bad input `tests/cases/reset_random_sync_clear.sv`, a reset
synchronizer with a synchronous clear, is caught on 7 of the 40 seeds and runs
with `make signoff`. The check takes about 4 minutes with two threads.

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also needs the Debian package `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI set: bench with coverage and mutants at the top, bench at the slice, the four-state, arrival-spread and random-start reset checks, the scan self-test, the slice flow through placement with its checks, the top netlist, and the early sign-off of both levels |
| `make all` | both levels through GDS, the slice first with its timing ECO, and the slice's timing views for the top |
| `make flow-slice-final`, `make flow-top-final` | one level through GDS; `-place`, `-cts`, `-grt` and `-route` stop earlier |
| `make reset-x`, `make scan` | the four-state reset check, the scan shift of every chain |
| `make reset-skew` | the register port as a gate netlist with a delay of its own on each flop's input, `rst_n` swept across the handshake's `reg_clk` edges and `reg_rst_n` across the edges of a command in flight, after its two bad inputs |
| `make reset-random` | the bench's `resets` run in Verilator from random register contents, 40 start seeds |
| `make flow-slice-eco` | the slice's timing ECO on its routed database, as the `eco` variant, which is the delivered slice |
| `make a1-rtl`, `make a1-synth`, `make bench-a1` | the A1 sources (A0 plus `eco/a1/` patches) in `build/a1/src`, their netlists, and the A1 bench at both levels and on the A0 RTL |
| `make flow-slice-a1`, `make flow-top-a1` | the metal-only A1 ECO on each level's final A0 database, as the `a1` variant |
| `make handoff-a0`, `make handoff-a1` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level into `build/handoff/LEVEL/REV` |
| `make feed-points` | regenerates `signoff/*.feed.toml` from the floorplans' straps |
| `make model` | the Murphi models, outside CI (about 13 minutes) |
| `make docs` | the documents as HTML in `build/doc/` |

The test command of this project is `make test`, and `.ci/run` calls it
with `make -j4`, so that the two levels' bench runs go side by side. From a
clean clone of 4de9fc2 with an empty build folder and an empty home folder,
`.ci/run` passed. Flow runs are pinned at
`FLOW_CORES` threads. Slice p7 r1 was built at 8 threads from synthesis through both ECO rounds
(`make FLOW_CORES=8 flow-slice-views`). The last signed-off slice (p6 r2) was built at 9 threads
from the tree stage through detailed routing, on the placement of p5 r6,
and its ECO at 8 threads.
The top's fourth pass ran at 8 threads up to global routing and 12 for its
detailed routing and finishing (p4 r3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `lib/` wrappers for macros, clock gates and synchronizers; `slice/`; `top/`; `macros/` models of the register files |
| `tb/`, `model/` | the bench and its reference model; `tb/reset_x/` and `tb/scan/` the benches of the reset and scan checks; `model/murphi/` the protocol models |
| `flow/` | configuration by level and stage, SDC by level and mode, hook scripts, the make fragment |
| `scripts/` | floorplan, constraint, target, feed-point, scan-shift, reset and flat-timing scripts, and the placement pictures and congestion summaries of the run records |
| `signoff/` | the specification's limits, the sign-off configurations, the feed points and the pending list |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | test inputs written here (protocol-model traces, bad inputs of the project's checks) |
