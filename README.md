# Adularia-RPB

Adularia-RPB is the roaming packet buffer and in-order handoff engine of a
converged access switch. While a wireless client roams, its downstream cells
are held in the block, and once the anchor handshake completes they leave in
order on the client's new tunnel. Cells of clients that are not roaming pass
straight through in 7 cycles. The block is built in ASAP7 for 1.0 GHz at the
slow corner as one top level (`adularia_rpb`) and eight copies of one
hardened slice (`rpb_slice`), with 88 SRAM macros in all.

![Top level after placement: eight slices in four columns and two rows](runs/trial1/adularia_rpb_place.png)

The design is **not signed off**. It has been synthesized and placed at both
levels (revision A0, trial netlist). Clock trees, routing, GDS and the full
sign-off run come next.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Ingress rate | at least 1000 cells per 1000 cycles | 1000 | bench `workload`, CI set at c90437a |
| Release rate | at least 1000 cells per 1000 cycles | 1000 | bench `workload`, CI set at c90437a |
| Pass latency | at most 9 cycles | 7 | bench `workload`, CI set at c90437a |
| Pass latency spread | 0 cycles | 0 | bench `workload`, CI set at c90437a |
| A0 overtaking window, `rel_ready` high | at most 96 cycles (Interface) | 56 | bench `ready`, CI set at c90437a |
| Line and branch coverage | at least 90% | 99.6% and 99.2% | CI set at c90437a |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | CI set at c90437a |
| Slice placed worst slack, slow corner | about -50 ps or better (trial) | -4.4 ps (TNS -12.7 ps) | `runs/trial1` (slice r3), c90437a |
| Top placed worst slack, slow corner | about -50 ps or better (trial) | -3.0 ps (TNS -9.8 ps) | `runs/trial1`, top RTL of 1f7c758 |
| Slice cells at synthesis | about 22,000 | 26,995 | `runs/trial1` |
| Top cells at synthesis | about 15,000 | 24,435 | `runs/trial1` |
| Slice utilization | 53% at RTL freeze | 54.3% (trial floorplan) | `runs/trial1` |
| SLVT share | at most 35% of cells per level | 14.3% slice, 5.5% top | `runs/trial1` |
| Static IR drop | 0.7% slice, 2.3% top | not run | open |
| Setup and hold in every mode, routed | no negative slack | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| Spare cells | 2 to 3% of cell area per level | not placed yet | open |

The figures come from the runs named in the last column. `runs/index.rst`
holds the table of layout runs and a record of each run that decided
something. The top's placement used the views of an earlier slice placement
that was made from RTL in progress, so it must be repeated against a
committed slice.

## What is closed and what is open

Closed for the trial netlist:

- Interface, specification, review table and protocol models (`doc/`).
- Full-size RTL of both levels with all 88 macros behind wrappers.
- Self-checking bench with twelve runs, written from the interface, with the
  reference model in `model/`. All runs pass, coverage and mutants meet their
  bars, and the workload meets the four locked goals.
- Murphi models of the ordering protocol (`make model`), 23 of 23
  configurations as expected.
- Constraints for both levels in the `func` and `shift` modes, the flow
  through placement with the project's floorplan, pin, macro, grid, tap and
  scan hooks, and the early sign-off of both levels.

Open:

- Clock trees, routing, GDS, extraction and the full `signoff run` at both
  levels, in both modes (the next step).
- `CONTEXTS` stays at 16 for this trial. At 16 the slice synthesizes to
  26,995 cells against the estimate of 22,000. A synthesis at 8
  contexts has not been run yet.
- Surviving mutants with no test yet: 1, 17, 29, 93, 106 and 108 of the
  current draw (listed in `build/signoff/ci/adularia_rpb/mutants/mutants.csv`
  after `make bench`).
- The stalled-drain case of the store bypass (model configuration
  `pipeline_no_bypass_stalled`) has no directed bench case yet.
- Revision A1 (ECO scripts, spare cells, A1 bench and sign-off) has not
  started.
- Scan shift simulation, the four-state reset simulation, flat timing across
  the hierarchy and the own target scripts for spare cells and channels are
  still to be written.
- The message model lets the drain finish a frame that it has started when a
  DROP arrives (`messages_drop_mid_frame`), while the Interface allows a DROP
  to end a release inside a frame. The two must be brought into line.
- The slice's global placement reports a routability congestion estimate of
  1.42, which global routing has to confirm or disprove.


Every check that a full sign-off run would fail today is listed in
`signoff/pending`.

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, KLayout and Python 3. `make model` also needs the
Debian package `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI set: bench with coverage and mutants at the top, bench at the slice, the slice flow through placement with its checks, the top netlist, and the early sign-off of both levels |
| `make flow-slice-place`, `make flow-top-place` | each level through detailed placement |
| `make model` | the Murphi models, outside CI (about 13 minutes) |
| `make docs` | the documents as HTML in `build/doc/` |

The test command of this project is `make test`, and `.ci/run` calls it. From
a clean checkout of d9a3faa with an empty build folder, `.ci/run` passed in
18 minutes 23 seconds with `make -j2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `lib/` wrappers for macros, clock gates and synchronizers; `slice/`; `top/`; `macros/` models of the register files |
| `tb/`, `model/` | the bench and its reference model; `model/murphi/` the protocol models |
| `flow/` | configuration by level, SDC by level and mode, hook scripts, the make fragment |
| `scripts/` | floorplan, constraint and Vt checks on a placed database |
| `signoff/` | the specification's limits, the sign-off configurations and the pending list |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | test inputs written here (protocol-model traces) |
