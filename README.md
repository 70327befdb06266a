# Adularia-RPB

Adularia-RPB is the roaming packet buffer and in-order handoff engine of a
converged access switch. While a wireless client roams, its downstream cells
are held in the block, and once the anchor handshake completes they leave in
order on the client's new tunnel. Cells of clients that are not roaming pass
straight through in 7 cycles. The block is built in ASAP7 for 1.0 GHz at the
slow corner as one top level (`adularia_rpb`) and eight copies of one
hardened slice (`rpb_slice`), with 88 SRAM macros in all.

![Routed slice of the second full pass](runs/pass2/rpb_slice_final.png)

![Routed top of the fourth pass, run p4 r3](runs/pass4/adularia_rpb_final.png)

The design is **not signed off**. Revision A0 is in its fourth full pass. The
RTL is frozen at commit ce332c4 (`runs/rtl_freeze.rst`): slice outline
147.2 x 225.2 um at 53.9% utilization, top outline 956.1 x 490.3 um.

- The slice (run p2 r6, commit 89eb075) is routed to GDS with no router
  violation and has had a whole `signoff run` in both modes
  (`runs/pass2_slice.rst`). It misses setup by 44.7 ps and hold by 16.2 ps on
  a few paths, and port skew, clock slew, pin slew and static drop. The second
  scripted ECO round (`make flow-slice-eco`, commit aae9f80,
  `runs/pass4_slice.rst`) met hold, clock slew and pin slew and left setup at
  -33.1 ps, but took port skew to 106.0 ps. Its result is not used yet.
- The top (run p4 r3, commit 49af028 for the flow, RTL of ce332c4) is
  routed to GDS with no router violation (`runs/pass4_top.rst`). Global
  routing left 217 of overflow over the slices, which detailed routing
  cleared in eleven iterations (3 h 02 min at twelve threads). With the
  flow's extraction it reads -731.1 ps setup and -228.9 ps hold. Nearly all
  of it is the clock tree: the top's registers see 1,599 ps of latency at the
  slow corner against 729 ps at the slices' clock pins. Its whole
  `signoff run` in both modes (commit 6725546, below) passes equivalence,
  the RTL comparison, the gate-level bench, structure, crossings, placement,
  grid, routing, DRC, power, parasitics and corners. It fails LVS on 9
  shorts and misses IR drop, slack, clocks, electrical and the slice LEF
  check.

`signoff/pending` lists every check that a whole run is known to fail, with
its figure.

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
| Line and branch coverage | at least 90% | top 100% and 99.5%, slice 100% and 99.2% | top: bench at ce332c4; slice: sign-off p2 r6 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, 19 of 20; slice 29 of 30, 20 of 20 | top: ce332c4; slice: sign-off p2 r6 |
| Control outputs known after each reset | no X or Z | none in 2,162 core and 215 register cycles, 5 resets, with unknown clock gate enables open and then shut | `make reset-x`, 9e7966f |
| Slice setup and hold, routed, every mode and corner | no negative slack | setup -44.7 ps (SS), hold -16.2 ps (FF); second ECO round: setup -33.1 ps, hold +2.1 ps (not used) | sign-off p2 r6, 89eb075; ECO: sign-off of the eco variant, aae9f80 |
| Slice routing and DRC | clean | no router violation, no DRC judged | sign-off p2 r6 |
| Slice outline | rectangular, written west, drained east | 147.2 x 225.2 um | p2 r6 |
| Top outline | about 2:1, register port north | 956.1 x 490.3 um, 1.95:1, every pin on its planned edge | `check_outline` on the final database, p4 r3 |
| Slice utilization | 53% at RTL freeze | 53.9% (sign-off, macros counted), 50.4% placed (`check_utilization`) | p2 r6 |
| Spare cells | 2 to 3% of cell area per level | slice 2.41% final; top 2.39% final | `check_spares` p2 r6; top p4 r3 |
| SLVT share | at most 35% of cells per level | slice 11.1% of 35,907 cells; top 6.3% of 54,588 cells final | `vt_share`, p2 r6; top p4 r3 |
| Channels between slices | at most 12 um | widest of 10 channels 11.77 um | `check_channels`, top p4 r3 |
| Routing layers | slice M1 to M5, top up to M7, M8 and M9 for power | both within | `check_layers`, slice p2 r6, top p4 r3 |
| Scan chains | every chain shifts in order | slice final netlist: 12 chains, 5,784 flops; top final netlist with the slices' linked in: 120 chains, 54,864 flops, 546 shifts | `make scan-slice`, p2 r6; `make scan-top`, p4 r3 |
| Static IR drop | 0.7% slice, 2.3% top | slice VDD 1.87%, VSS 1.77% (miss), at the state table; top VDD 10.73%, VSS 11.10% (miss) at 700.9 mW | sign-off p2 r6; top sign-off p4 r3 |
| Top setup and hold | no negative slack | placed: setup -330.3 ps, hold +4.6 ps; routed (flow's extraction): setup -731.1 ps, hold -228.9 ps | placed p4 r1; routed p4 r3, 49af028 |
| Flat timing of both levels | no negative slack | func slow setup -819.4 ps (views -731.1), hold -238.4 ps (views -226.4); shift slow setup -1,002.3 ps | `scripts/flat_timing.py` on the sign-off outputs of p2 r6 and p4 r3 |
| Top routing, DRC, LVS | clean | global routing 217 of overflow; detailed routing 0 violations after 11 iterations; sign-off routing and DRC pass (DRC on 960 of 4,800 windows); LVS 9 shorts | top p4 r3, sign-off at 6725546 |

The figures come from the runs named in the last column. `runs/index.rst`
holds the table of layout runs and a record of each run that decided
something.

## What is closed and what is open

Closed:

- Interface, specification, review table and protocol models (`doc/`).
- Full-size RTL of both levels with all 88 macros behind wrappers.
- Self-checking bench with twelve runs, written from the interface, with the
  reference model in `model/`, and the Murphi models of the ordering
  protocol (`make model`).
- Constraints for both levels in the `func` and `shift` modes, and a layout
  SDC per level with the scan enable free.
- The flow's stages through GDS for both levels, content-hashed, with the
  slice's timing views for the top, one corner a session, carrying a slew
  limit. Both levels have been through all of them and through a whole
  `signoff run` in both modes (slice p2 r6, top p4 r3), with the flat timing,
  scan shift and four-state scripts run on the results.
- The slice floorplan: a central band with no macro, write data per pin
  channel, west pins within the band, vertical scan bands; global routing
  with no overflow and detailed routing with no violation.
- The four-state reset check (`make reset-x`), the scan shift of every chain
  (`make scan`), the supply feed points (`make feed-points`) and the flat
  timing script (run by `make signoff`).
- The top's placement in the flow: buffer trees on nets of more than 48 loads
  ahead of the resizer, and repeaters moved off the slices before every
  detailed placement; every placement check of the top passes (p3 r3).
- A scripted timing ECO stage of the slice on its routed database
  (`make flow-slice-eco`), routed with no violation in both rounds.
- The four-state reset check also runs with unknown clock gate enables held
  shut, which catches a drain channel register that reset does not clear
  (`tests/cases/reset_x_drain_merge_clear.sv`); the bench and the first form
  of the check both passed such RTL.
- The top's supply stacks from M5 to M8 with two rows of cuts, and its
  channel cells spread over each slice row before every detailed placement.
- The random-start reset check (`make reset-random`, below), which settles
  the one start seed of 20 that had failed the bench's `resets` run.
- RTL freeze at ce332c4, after the first full pass of both levels found no
  miss with a cause in the RTL (`runs/rtl_freeze.rst`). An RTL change now
  needs a reason from a report, a review or a failing test, named in its
  commit.

Open:

- The slice's remaining misses: setup on the write data input paths, hold on
  three scan-in pins, port skew on the write data copies' gate branch, clock
  slew on four spare flops, pin slew on four pins. The second ECO round
  (`runs/pass4_slice.rst`) met hold, clock slew and pin slew, and left setup
  at -33.1 ps on 12 write data endpoints. Its clock buffer on the latest port
  register took port skew from 66.6 to 106.0 ps, so a late port register needs
  a place in the tree, not a buffer in series.
- The slice's static drop is 1.87% against its 0.7% share, worst at the state
  table in the west strip.
- The top's clock tree, which sets its timing. Its 31 clock gates sit on the
  slices' macro tree and the builder clones the ingress gates towards far
  sinks (-731.1 ps on their enables, routed); register latency reaches
  1,599 ps against 729 ps at the slices' clock pins, so every path into a
  slice starts 860 ps late; hold is -228.9 ps on scan hops from the gated
  ingress registers. The core reset register still sits at the west edge.
- The top's global routing leaves 217 of overflow over the slices (the
  router halves M6 above the slices' M5 obstruction), so the flow's repair
  after global routing is skipped. Detailed routing clears it. The slices'
  pins are bunched in a band of about 55 um on both edges, which a slice with
  its east pins spread would relieve.
- The top's slews (`scan_mode` unbuffered, since the flow holds it constant,
  and long routed wires with no repair after global routing), recovery from
  `rst_n` to the register side's reset synchronizers, and a top floorplan
  made with the slice's final LEF.
- The top's static drop (10.73% against 2.3%) and its LVS shorts (a new
  top run with the final slice LEF).
- The slice's IR is worst at the centre nodes of the small macros in the west
  strip, where three M5 straps cross an 8.4 um wide macro; denser straps over
  those macros are the next step.
- Revision A1 (ECO scripts, A1 bench and sign-off) has not started.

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
| `make test` | the CI set: bench with coverage and mutants at the top, bench at the slice, the four-state and random-start reset checks, the scan self-test, the slice flow through placement with its checks, the top netlist, and the early sign-off of both levels |
| `make all` | both levels through GDS, the slice first, and the slice's timing views for the top |
| `make signoff` | `make all`, then `signoff run` on both levels, flat timing and the scan shift of both levels |
| `make flow-slice-final`, `make flow-top-final` | one level through GDS; `-place`, `-cts`, `-grt` and `-route` stop earlier |
| `make reset-x`, `make scan` | the four-state reset check, the scan shift of every chain |
| `make reset-random` | the bench's `resets` run in Verilator from random register contents, 40 start seeds |
| `make flow-slice-eco` | the slice's timing ECO round on its routed database, as the `eco` variant |
| `make feed-points` | regenerates `signoff/*.feed.toml` from the floorplans' straps |
| `make model` | the Murphi models, outside CI (about 13 minutes) |
| `make docs` | the documents as HTML in `build/doc/` |

The test command of this project is `make test`, and `.ci/run` calls it.
From a clean clone of 16756af with an empty build folder and an empty home
folder, `.ci/run` passed in about 24 minutes with `make -j2`, on a shared
machine. Flow runs are pinned at `FLOW_CORES` threads: 8 for the slice's full
runs, 6 for its ECO rounds and the top's third pass, and 8 for the top's
fourth pass up to global routing, 12 for its detailed routing and finishing
(p4 r3).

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
