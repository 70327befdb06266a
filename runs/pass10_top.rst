Top tenth pass
==============

Run p10 r1 is the first top layout of the current RTL: the register port
with one clock-synchronized view of each reset for its handshake state
(2eb75db) and with read data and the acknowledge phase synchronizer out of
reset (5a668b2), against the views of slice p7 r2, the slice of the mended
verdict (``pass7_slice.rst``). The flow scripts are those of p9 r4, so the
run shows what the same flow makes of the new netlist and slice. It went
from the floorplan to GDS with ``make FLOW_CORES=12 flow-top-final`` in
1 h 45 min.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - tree, flow estimate
     - -29.1
     - -12.4
     - p9 r4 read -18.5 and +11.4
   * - global route
     - not read
     - not read
     - 48 of overflow (M6 44 horizontal, M7 4 vertical), so the repair after it is skipped
   * - detailed route
     -
     -
     - 20,781 markers at the first iteration, 0 after the eighth, 52 min at 12 threads
   * - sign-off
     - -294.3 (SS)
     - -14.8 (FF)
     - 406 setup endpoints; 1,214 slew pins at SS

The overflow lies where p9's did, in horizontal M6 gcells of capacity 4 over
the slices, on the rows 18.24 um apart (``pass10/adularia_rpb_p10r1_congestion.txt``)::

   M6            11245630       1316546           11.71%             3 /  0 / 44
   M7            12816158        624943            4.88%             0 /  3 /  4
   Total         47810218       4778568            9.99%             3 /  3 / 48

With overflow left, the flow skips the repair after global routing, so the
routed top carries the global route's wires unrepaired, as p9 r3 and r4 did,
and the worst setup path is again a lookup bus into a far slice
(``u_ingress.lk_sof`` to ``u_slice_7/lk_sof``). The top's ECO stage (``make
flow-top-eco``) repairs on the routed database, but sign-off and the A1 top
read the ``base`` variant, and the stage was not run on p10 r1.

Sign-off
--------

``signoff run signoff/adularia_rpb.toml -j 10`` (whole run,
``pass10/adularia_rpb_p10r1_signoff.txt``):

``SIGNOFF FAIL adularia_rpb (not signed off): 23 passed; failed: clocks,
goals; open: ir, slack, electrical, levels, record`` (about 1 h 35 min).

- pass: lock, size, design, equiv, rtl, structure, crossings, placement,
  grid, macros (the slice LEF check), parasitics, corners, exceptions,
  constrained, sdc, routing (no marker, open or short), drc, lvs (no short
  or open in the GDS trace), power (702.5 mW), bench, coverage, mutants
  and gate simulation.
- slack: setup -294.3 ps at SS (406 of 12,368 endpoints), -64.6 ps at TT;
  hold -13.0 ps at SS, -11.9 ps at TT, -14.8 ps at FF, scan hops from
  ``scan_in[105]`` into an ingress cell register; shift mode setup -78.4 ps
  from ``rst_n`` to a core reset distribution register. p9 r4 read -265.0
  and -15.5 ps.
- electrical: 1,214 pins over the slew limit at SS, 482 at TT, 410 at FF.
- clocks: port skew 54.1 ps at SS against 50, one port register
  (``u_ingress.i0_valid``) of 883. p9 r4 passed.
- ir: 4.40% on VDD and 4.08% on VSS at the slices' nodes, as in p9 r4.
- goals: the bench's release window reads 998 cells per 1000 cycles
  against 1000. The slice's whole run of p7 r2 reads the same figure. The
  first commit that reads 998 is 2eb75db, whose register port takes the
  first request 20 cycles later. That moves the window and the random
  traffic so that the window holds slice 3's switch from one released
  context to the next, 2 cycles without a cell at ``rel_`` (cycles 3645
  and 3646), which the output FIFO does not cover because the drain never
  runs ahead. Over 4000 cycles from the same start the count is 3998.
- levels: the slice's whole run says FAIL. record: no top row in
  ``runs/signoff.csv``.

Excerpt::

  OPEN  slack   fail setup/func/SS: -0.29425 ns, u_ingress.lk_sof$_DFF_P_/QN to u_slice_7/lk_sof; 406 of 12368 endpoints miss
  FAIL  clocks  fail port_skew/func/SS/core_clk: 0.054097 ns (at most 0.05), u_ingress.i0_valid$_SDFF_PN0_/CLK at 0.9826, mean 0.9285
  PASS  routing 6 of 6 items passed
  PASS  lvs     7 of 7 items passed
  FAIL  goals   fail bench_release_cells_per_kcycle: 998 (at least 1000)

What is open
------------

The top's timing and slew need the repair that the flow skips on overflow.
The ECO stage does it on the routed database and routed p9 r4 with no
violation, so the next step is to make its result the database that
sign-off, the hand-off and the A1 top read. Whether a context switch of a lone draining slice meets the release rate
is to be settled before any layout change.

The layout is pictured in ``pass10/adularia_rpb_p10r1_final.png``.
