# Adularia-RPB

Adularia-RPB is the roaming packet buffer and in-order handoff engine of a
converged access switch. While a wireless client roams, its downstream cells
are held in the block, and once the anchor handshake completes they leave in
order on the client's new tunnel. Cells of clients that are not roaming pass
straight through in 7 cycles. The block is built in ASAP7 for 1.0 GHz at the
slow corner as one top level (`adularia_rpb`) and eight copies of one
hardened slice (`rpb_slice`), with 88 SRAM macros in all.

![Slice after the clock tree of the first full pass](runs/pass1/rpb_slice_cts.png)

The design is **not signed off**. Revision A0 is in its first full pass: the
slice has been taken through the clock tree and global routing, and the top's
placement on the taller outline has not finished. No level has reached
detailed routing or GDS, no whole `signoff run` exists, and the RTL is not
frozen. `signoff/pending` lists every check that a whole run is known to fail,
with its figure where one exists.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Ingress rate | at least 1000 cells per 1000 cycles | 1000 | bench `workload`, e9c4506 |
| Release rate | at least 1000 cells per 1000 cycles | 1000 | bench `workload`, e9c4506 |
| Pass latency | at most 9 cycles | 7 | bench `workload`, e9c4506 |
| Pass latency spread | 0 cycles | 0 | bench `workload`, e9c4506 |
| A0 overtaking window, `rel_ready` high | at most 96 cycles (Interface) | 56 | bench `ready`, e9c4506 |
| Line and branch coverage | at least 90% | 99.6% and 99.2% | CI set at c90437a |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | CI set at c90437a |
| Control outputs known after each reset | no X or Z | none in 2,162 core and 215 register cycles, 5 resets | `make reset-x`, 44263f8 |
| Slice clock tree, slow and fast corners | no negative slack | setup -16.5 ps, hold -4.7 ps | `runs/pass1_slice.rst` r7, 2ce324d |
| Slice global routing | no overflow | 28,990 (allowed in this pass) | `runs/pass1_slice.rst` r7, 2ce324d |
| Slice outline | rectangular, written west, drained east | 147.2 x 225.2 um | 2ce324d |
| Top outline | about 2:1, register port north | 919.8 x 490.3 um, 1.88:1 (miss) | 2ce324d |
| Slice utilization | 53% at RTL freeze | 50.3% at placement | `check_utilization`, `runs/pass1_slice.rst` r7 |
| Spare cells | 2 to 3% of cell area per level | slice 2.55% placed, 2.2% after the tree | `check_spares`, r7 |
| SLVT share | at most 35% of cells per level | slice 12.2% placed | `vt_share`, r7 |
| Scan chains | every chain shifts in order | slice after the tree: 12 chains, 5,512 flops | `make scan`, r7 |
| Static IR drop | 0.7% slice, 2.3% top | not run | open |
| Setup and hold in every mode, routed | no negative slack | not run | open |
| DRC, LVS, antennas | clean | not run | open |

The figures come from the runs named in the last column. `runs/index.rst`
holds the table of layout runs and a record of each run that decided
something.

## What is closed and what is open

Closed:

- Interface, specification, review table and protocol models (`doc/`).
- Full-size RTL of both levels with all 88 macros behind wrappers.
- Self-checking bench with twelve runs, written from the interface, with the
  reference model in `model/`.
- Murphi models of the ordering protocol (`make model`).
- Constraints for both levels in the `func` and `shift` modes, and a layout
  SDC per level with the scan enable free.
- The flow through GDS at both levels in content-hashed stages: floorplan,
  spare clusters, scan swap and stitching by location, placement, clock tree
  with the SRAM clock pins on leaves of their own, repair, routing, fill,
  extraction, GDS, and the slice's timing views for the top.
- The four-state reset check in Icarus (`make reset-x`), the scan shift
  simulation of every chain (`make scan`, self-test in CI), the supply feed
  points from the floorplans (`make feed-points`) and the flat timing script
  (run by `make signoff`).

Open:

- The slice's global routing overflows: the read data of the banks that face
  pin channel 0 and the store data that joins the two pin channels of a row
  cross the back-to-back bank macros, where M2 and M4 have no capacity. This
  pass routes with the overflow allowed and detailed routing bounded, and the
  floorplan has to remove it (`runs/pass1_slice.rst`).
- The top's placement on the taller outline (its first global placement
  diverged three times, and detailed placement did not finish in 45 minutes),
  its clock tree, routing and GDS, and whole `signoff run`s of both levels in
  both modes, with flat timing, IR, the targets and the scan shift on the
  final netlists.
- The spare share falls from 2.7% at global placement to about 2.2% after the
  slice's tree, so the clusters need a larger start.
- The top outline is 1.88:1 after the slice grew to 225.2 um. The outline
  check allows 1.9 to 2.1.
- RTL freeze. Two RTL changes came from the clock tree runs (the context
  gate enables, commits 44263f8 and e9c4506). The floorplan change that the
  routing asks for may bring more.
- Revision A1 (ECO scripts, A1 bench and sign-off) has not started.

Every check that a full sign-off run would fail today is listed in
`signoff/pending`.

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also needs the Debian package `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI set: bench with coverage and mutants at the top, bench at the slice, the four-state reset check, the scan self-test, the slice flow through placement with its checks, the top netlist, and the early sign-off of both levels |
| `make all` | both levels through GDS, the slice first, and the slice's timing views for the top |
| `make signoff` | `make all`, then `signoff run` on both levels, flat timing and the scan shift of both levels |
| `make flow-slice-final`, `make flow-top-final` | one level through GDS; `-place`, `-cts`, `-grt` and `-route` stop earlier |
| `make reset-x`, `make scan` | the four-state reset check, the scan shift of every chain |
| `make feed-points` | regenerates `signoff/*.feed.toml` from the floorplans' straps |
| `make model` | the Murphi models, outside CI (about 13 minutes) |
| `make docs` | the documents as HTML in `build/doc/` |

The test command of this project is `make test`, and `.ci/run` calls it. From
a clean clone of 0e29dce with an empty build folder and an empty home folder,
`.ci/run` passed in 17 minutes 34 seconds with `make -j2`. Flow runs are pinned at `FLOW_CORES` threads (8 for the slice and
6 for the top in the runs recorded here).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `lib/` wrappers for macros, clock gates and synchronizers; `slice/`; `top/`; `macros/` models of the register files |
| `tb/`, `model/` | the bench and its reference model; `tb/reset_x/` and `tb/scan/` the benches of the reset and scan checks; `model/murphi/` the protocol models |
| `flow/` | configuration by level and stage, SDC by level and mode, hook scripts, the make fragment |
| `scripts/` | floorplan, constraint, target, feed-point, scan-shift, reset and flat-timing scripts |
| `signoff/` | the specification's limits, the sign-off configurations, the feed points and the pending list |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | test inputs written here (protocol-model traces, bad inputs of the project's checks) |
