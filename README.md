# Adularia-RPB

Adularia-RPB is the roaming packet buffer and in-order handoff engine of a
converged access switch. While a wireless client roams, its downstream cells
are held in the block, and once the anchor handshake completes they leave in
order on the client's new tunnel. Cells of clients that are not roaming pass
straight through in 7 cycles. The block is built in ASAP7 for 1.0 GHz at the
slow corner as one top level (`adularia_rpb`) and eight copies of one
hardened slice (`rpb_slice`), with 88 SRAM macros in all.

![Top run p10 r1 (layout at 97eb9f8), the last finished top layout, of the RTL before the drain mend and on slice p7 r2's views](runs/pass10/adularia_rpb_p10r1_final.png)

![Slice run p9 r4 (base at f4f07cf, ECO at d88c833 and 2c87555), the RTL with all four mends, SIGNOFF PASS](runs/pass9/rpb_slice_p9r4_eco.png)

The slice of the current RTL is signed off (run p9 r4, `SIGNOFF PASS
rpb_slice`); the top and revision A1 are **not signed off**. The RTL of
both levels carries four mends, each with a test in the bench that fails before it and passes after
it in both revisions:

- Slice drain (f3098f6): when a walk ends, the next context of the drain
  order is popped and its first link read issued in the same cycle, so a
  slice keeps one cell per cycle on `rel_` across changes of context
  (bench run `drain_switch`, the second test of the `drop_in_frame` run).
- Slice verdict (1fde6da): a DROP of a client whose frame is being stored
  ends the frame at its last stored cell, and the rest of the frame is
  discarded and counted in no counter (bench run `drop_in_frame`).
- Register port (2eb75db, 5a668b2): each half sees the other domain's reset
  through one clock-synchronized view for every register of the handshake
  state; a register-port reset alone returns the core half to idle and
  leaves RESULT at 0; read data and the acknowledge phase synchronizer take
  no reset (bench run `register_reset`; `make reset-skew`, the register
  port as a gate netlist whose flops see their inputs with delays of their
  own, both resets swept).
- The A1 top configuration lists the functional-mode `scan_in` crossing as
  the A0 one does.

## State of the layouts

Each level's last finished layout and what its whole sign-off says. Every
check that a whole run fails is a row of `signoff/pending`.

| Level | Last finished layout | RTL | Sign-off |
|---|---|---|---|
| Slice, A0 | p9 r4 (base `make FLOW_CORES=12 flow-slice-final` at f4f07cf; ECO `make FLOW_CORES=14 flow-slice-eco` at d88c833, its last step again at 2c87555), `runs/pass9_slice.rst` | all four mends | `SIGNOFF PASS rpb_slice`, 28 checks pass; setup +3.2 ps at SS, hold +3.9 ps at FF, port skew 35.8 ps, release 1000 in the workload window; figures in `runs/signoff.csv` |
| Top, A0 | p10 r1 (97eb9f8, `make FLOW_CORES=12 flow-top-final` on slice p7 r2's views), `runs/pass10_top.rst` | before the drain mend | `SIGNOFF FAIL adularia_rpb`, 23 checks pass (routing, DRC, LVS, equivalence, gate simulation among them); open: slack (setup -294.3 ps, hold -14.8 ps), electrical (1,214 slew pins), clocks (port skew 54.1 ps), ir (4.40% / 4.08%), levels, goals (release 998 in the workload window), record |
| Slice, A1 | a1 r5 (69e31a9, `make FLOW_CORES=6 flow-slice-a1` on slice p8 r1), `runs/a1_slice.rst` | before the drain mend | `SIGNOFF FAIL rpb_slice-a1`, 21 checks pass (equivalence, RTL register check, LVS among them); open: slack (-495.7 ps), electrical, frozen, routing (1 marker), clocks |
| Top, A1 | not built | | |

The slice's ECO (`make flow-slice-eco`) is one repair round that routes
the slice again from the guides, then threshold swaps on the routed
database, timed with its own extraction, which move no cell or wire. On
p9's base the round's estimate read setup +11.4 ps and the routed round
-41.9 ps on the `u_command.hold_client` decode, and 22 swaps to faster
cells and 6 to slower ones closed both setup and hold
(`runs/pass9_slice.rst`). The top and A1 layouts of the current RTL are
in progress (below).

The ECO rounds of the slice up to p7 (`flow/scripts/eco_timing.tcl` and
`eco_touchup.tcl`) stay in the tree outside the build and last ran at
97eb9f8. The top's timing ECO stage (`make flow-top-eco`) last routed p9 r4
with no violation; sign-off, the hand-off and the A1 top read the top's
`base` variant, and the stage did not run on p10 r1.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Ingress rate | at least 1000 cells per 1000 cycles | 1000 | bench `workload`, ce332c4 |
| Release rate | at least 1000 cells per 1000 cycles | 1000 in the workload window; 1000 with no empty cycle at 15 changes of context in `drain_switch`, A0 and A1 | whole sign-off of slice p9 r4 (2c87555, current RTL); top p10 r1, before the drain mend, read 998 |
| Pass latency | at most 9 cycles | 7 | bench `workload`, ce332c4 |
| Pass latency spread | 0 cycles | 0 | bench `workload`, ce332c4 |
| A0 overtaking window, `rel_ready` high | at most 96 cycles (Interface) | 56 | bench `ready`, ce332c4 |
| Line and branch coverage | at least 90% | top 99.8% and 99.2%; slice 100% and 99.2% | sign-off runs of top p10 r1 and slice p9 r4 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20 (survivors argued equivalent); slice 30 of 30, 20 of 20 | sign-off runs of top p10 r1 and slice p9 r4 |
| Control outputs known after each reset | no X or Z | none in 2,162 core and 215 register cycles, 5 resets, with unknown clock gate enables open and then shut | `make reset-x`, 9e7966f |
| Slice setup and hold, routed, every mode and corner | no negative slack | setup +3.2 ps at SS (`u_drain.drain_ctx[1]` to context 7), hold +3.9 ps at FF (`wr_data[70]`), +14.8 ps at TT | sign-off of slice p9 r4 (2c87555) |
| Slice port skew and clock slew | at most 50 ps, at most 60 ps at TT | port skew 35.8 ps at SS, 39.1 ps at TT, 40.3 ps at FF; clock pin slew 55.0 ps at TT | sign-off of slice p9 r4 (2c87555) |
| Slice routing, DRC, LVS | clean | routing, DRC and LVS pass, 0 router markers | sign-off of slice p9 r4 |
| Slice outline | rectangular, written west, drained east | 147.2 x 225.2 um, every pin on its planned edge | `check_outline`, p9 r4 |
| Top outline | about 2:1, register port north | 956.1 x 490.3 um, 1.95:1, every pin on its planned edge | `check_outline` on the final database, p4 r3 |
| Slice utilization | 53% at RTL freeze | 53.9% at freeze (sign-off, macros counted); 50.5% placed in p9 (`check_utilization`) | p2 r6; p9 r4 |
| Spare cells | 2 to 3% of cell area per level | slice 2.37% (944 cells, 126.5 um2) after the ECO; top 2.39% final | `check_spares` slice p9 r4; top p4 r3 |
| SLVT share | at most 35% of cells per level | slice 10.8% of 36,916 cells after the ECO; top 6.3% of 54,588 cells final | `vt_share`, slice p9 r4; top p4 r3 |
| Channels between slices | at most 12 um | widest of 10 channels 11.77 um | `check_channels`, top p4 r3 |
| Routing layers | slice M1 to M5, top up to M7, M8 and M9 for power | both within | `check_layers`, slice p9 r4, top p4 r3 |
| Scan chains | every chain shifts in order | slice netlist after the touch-up of p6 r2: 12 chains, 5,784 flops, 546 shifts; top final netlist of p4 r3 with the slices' linked in: 120 chains, 54,864 flops, 546 shifts | `scan_shift.py rpb_slice`, p6 r2 after the touch-up; `make scan-top`, p4 r3 |
| Static IR drop | 0.7% slice, 2.3% top | slice 0.59% VDD, 0.62% VSS (p9 r4); top VDD 4.40%, VSS 4.08% at the slices' nodes (miss; the top's own cells 2.79% VDD in p9 r4) | sign-off of slice p9 r4 and top p10 r1 |
| Top setup and hold | no negative slack | setup -294.3 ps (SS), -64.6 ps (TT); hold -14.8 ps (FF), with the repair after global routing skipped on overflow (miss) | sign-off of top p10 r1 |
| Flat timing of both levels | no negative slack | func slow setup -819.4 ps (views -731.1), hold -238.4 ps (views -226.4); shift slow setup -1,002.3 ps | `scripts/flat_timing.py` on the sign-off outputs of p2 r6 and p4 r3 |
| Top routing, DRC, LVS | clean | global routing 48 of overflow (M6 over the slices); detailed routing 0 markers after 8 iterations; routing, DRC and LVS pass | top p10 r1 and its sign-off |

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
  `eco` variant, one round on the base layout that repairs and routes the
  slice again from the guides, then threshold swaps on the routed
  database with its own extraction; the two earlier rounds of p7,
  `eco_timing.tcl` and `eco_touchup.tcl`, stay in `flow/scripts` outside
  the build and last ran at 97eb9f8): the
  slice's views, sign-off, the top's merged GDS, the A1 start and the
  hand-off views all read the `eco` variant.
- The slice of the current RTL (p9 r4): `SIGNOFF PASS rpb_slice`, its
  figures recorded in `runs/signoff.csv`.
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

- Sign-off of the top of A0 and of both levels of A1 from the current
  RTL (state above). The top must be laid out on the views of slice p9
  r4, with the repair that its flow skips on overflow made part of the
  database that sign-off reads; A1 of both levels follows from those
  layouts. The top on p9 r4's views (p11 r1, `runs/pass11_top.rst`) and
  the A1 slice on p9 r4 (a1 r6, `runs/a1_slice.rst`) were stopped in
  detailed routing, with no result; the A1 slice ECO's logic search
  passes every self-check on p9 r4.
- The release rate in a top-level whole sign-off run: the slice's whole
  sign-off of p9 r4 reads 1000 cells per 1000 cycles in the workload
  window and `drain_switch` 1000; the last top run, p10 r1, is of the RTL
  before the drain mend and reads 998. A park costs the cycle in which the
  walk finds its tail open, and a FLUSH walk frees cells without sending
  any, so a slice's `rel_` output pauses for its length once the output
  FIFO is empty.
- A1: the frozen check's M1 finding (new V1 enclosures on cell pins) and
  the new return term's setup stand on a1 r5.
- Mutants: the top's two survivors (a bank's write enable stuck at 1 and
  the queue clock enable term `sendable && !in_order` stuck at 1) change
  no port and are argued equivalent in the specification's Testbench
  table, which is not a proof. The slice's draw leaves none.
- DR-2 with `rel_ready` high: the `chains` run releases eight one-cell
  chains of one slice behind a streaming chain and reads 1000 cells per
  1000 cycles; it reports the figure and does not judge it, and
  `drain_switch` judges the same case.
- Register port, listed weaknesses: no check simulates the 10th `reg_clk`
  edge that the Interface allows for the first request after a
  register-port reset ending inside the synchronizer's recovery window;
  the arrival-spread check covers only the request phase at the
  acknowledge edge for the register sweep, and its slice stub answers
  slower than the slice.
- Flat timing of both levels has not been run since p4 r3; its port paths
  count their budgets from a mean that includes the slices' registers, so
  they are not compared.
- The stage stamps: during one pass the slice's placement hash changed
  content between two make runs with none of its inputs changed; the cause
  was not found, and a rebuild from an empty build folder is not affected
  (p9's base repeated to the digit from one).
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
| `make flow-slice-eco` | the slice's timing ECO round on its routed database and the threshold swaps after it, as the `eco` variant, which is the delivered slice |
| `make a1-rtl`, `make a1-synth`, `make bench-a1` | the A1 sources (A0 plus `eco/a1/` patches) in `build/a1/src`, their netlists, and the A1 bench at both levels and on the A0 RTL |
| `make flow-slice-a1`, `make flow-top-a1` | the metal-only A1 ECO on each level's final A0 database, as the `a1` variant, run again from its start (at most three times) when its routing stops on a pin without access point |
| `make handoff-a0`, `make handoff-a1` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level into `build/handoff/LEVEL/REV` |
| `make feed-points` | regenerates `signoff/*.feed.toml` from the floorplans' straps |
| `make model` | the Murphi models, outside CI (about 13 minutes) |
| `make docs` | the documents as HTML in `build/doc/` |

The test command of this project is `make test`, and `.ci/run` calls it
with `make -j4`, so that the two levels' bench runs go side by side. From a
clean clone of ec77665 with an empty build folder and an empty home folder,
`.ci/run` passed (33 min, beside two layout runs). Flow runs are pinned at
`FLOW_CORES` threads. Slice p9's base was built at 12 threads from
synthesis to its base GDS (`make FLOW_CORES=12 flow-slice-final`) and
repeated to the digit four times, and the signed-off p9 r4's ECO round at
14 threads (`make FLOW_CORES=14 flow-slice-eco`); top p10 r1 at 12 threads
from the floorplan to GDS (`make FLOW_CORES=12 flow-top-final`).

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
