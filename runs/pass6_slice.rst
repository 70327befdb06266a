Slice sixth pass
================

Run p6 starts from the placement of p5 r6 (``pass5_slice.rst``) and builds the
tree again three times. Each run is read at the tree stage, at global routing
and, for r2 and r3, routed. The misses of p5 r6 that it answers are the port
skew (71.1 ps against 50), setup on the write data inputs (-24.4 ps) and the
hold delay cells on those inputs, all three of which follow from where the
port registers sit in the tree.

Wire model
----------

The port registers of p5 r6 were within 33 ps of their mean at the tree stage
and 71 to 78 ps once routed. ``scripts/wire_calibration.py`` compares the
routed wires of p5 r6 with sign-off's extraction of them (slow corner):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Nets
     - Wire (um)
     - ohm/um
     - fF/um
   * - signal
     - 391,211
     - 42.2
     - 0.179
   * - clock, leaf (reach a register)
     - 16,075
     - 53.8
     - 0.180
   * - clock, between buffers
     - 8,055
     - 27.5
     - 0.176
   * - platform estimate, signal / clock (M5)
     -
     - 32.3 / 19.3
     - 0.173 / 0.172

The router keeps the clock layers (M4 and M5) for nets between buffers only.
Leaf nets take the signal layers and run on M2 and M3. The worst case was a
branch under write data gate 1 that drove 15 leaf buffers over 34 x 66 um:
14 ps of wire at the tree stage, 70 ps extracted (3.3 kOhm to the far leaf).
The tree stage now estimates with the extracted values, the port balance
reads leaf arrivals with the leaf values, and leaf clusters are held to 20 um
and 20 registers (the builder had chosen 50 um).

Run r1 also held the port balance to 20 um. The write data copies then came
within 40 ps of the mean, but the lookup and command registers below the state
table found no earlier leaf and stayed 50 to 55 ps late at global routing. They
hang on the free clock, whose leaves there are its latest (the clock detour
step had moved several leaf buffers onto one branch, which then drove 17 loads
at 114 ps of slew). Run r2 went back to 30 um.

Port registers with a leaf of their own
---------------------------------------

In r2 the same registers were still 45 to 66 ps late, since every free leaf
within reach was as late. From r3 on, each group of port registers still late
after the moves gets a leaf buffer of its own at its centre, driven from an
earlier net of the same source within 60 um. The eight latest such nets are
tried with every buffer size, and the pair nearest the mean is kept. Near the
state table these are SRAM clock nets. Tree stage of r3::

   [INFO FLW-1021] Port registers of clknet_leaf_2_clk_regs: 14 on a leaf of their own (BUFx3_ASAP7_75t_L) from clknet_sram_13, +0.7 ps from the mean.
   [INFO FLW-1021] Port registers of clknet_leaf_3_clk_regs: 16 on a leaf of their own (BUFx8_ASAP7_75t_L) from clknet_sram_13, -1.8 ps from the mean.
   [INFO FLW-1021] Port registers of clknet_leaf_1_clk_regs: 1 on a leaf of their own (BUFx8_ASAP7_75t_L) from clknet_sram_13, -0.1 ps from the mean.

Runs
----

Port skew is the largest distance of a port register's clock arrival from the
mean over all port registers at the slow corner. The flow's figures come from
its stage reports (``cts``, ``grt`` and ``final`` port latency), those of r2
from sign-off's timing groups (``signoff run --only timing``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage, figure
     - p5 r6
     - p6 r1
     - p6 r2
     - p6 r3
     -
   * - tree, port skew (ps, leaf model)
     - 32.9 (platform model)
     - 48.2 (platform model)
     - 54.3
     - 37.8 (trial of a first own-leaf step on the r2 placement)
     -
   * - global route, setup / hold (ps)
     -
     - -11.8 / +4.2
     - -9.1 / -12.1
     - stopped (GRT-0232)
     -
   * - global route, port skew (ps)
     -
     - 55.0
     - 65.9
     - stopped
     -
   * - routed (flow SPEF), setup / hold / port skew (ps)
     - / / 77.7
     - not routed
     - -26.2 / +1.7 / 53.5
     - not routed
     -
   * - sign-off, setup / hold / port skew (ps)
     - -24.4 / -13.6 / 71.1
     - not routed
     - -24.7 / +1.1 / 50.1
     - not routed
     -
   * - sign-off, clock slew TT / pins over 320 ps
     - 53.2 / 36
     - not routed
     - 161.8 / 11
     - not routed
     -

In r2 the write data registers' spread fell from 128 ps (p5 r6) to 70 ps, and
one early write data register (``store_data[373]``, 299.7 ps against a mean
of 349.9 ps) was the only port register over, by 0.1 ps. Two write data
registers far south of their gate's other registers (``store_data[498]`` and
``[351]``) hang straight on a branch net 110 um away, which gives 161.8 ps of
clock slew and the 510 ps data slew on their inputs.

Run r3 stopped in global routing, 47 minutes in. The hold repair after the
route had taken hold from -66.8 ps to -8.3 ps, and the incremental route after
it then found congestion that it may not leave (the flow allows overflow in
the first route only)::

   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 18%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Whether the own leaves caused the extra hold buffers there was not measured.
The own-leaf step is taken out of the flow again, and the slice goes on from
r2, whose tree script is the committed one (00edae6). r3's tree stage
database overwrote r2's ``4_cts.odb`` in the build folder, so r2's tree-stage
database is not kept; every later stage of r2 is.

The remaining misses of r2 go to the timing ECO stage (``flow/eco.mk``), whose
result is the delivered slice from this pass on.

Timing ECO on r2
----------------

The ECO stage (``flow/scripts/eco_timing.tcl``) reads r2's routed database
with sign-off's extraction of it, repairs clock pin slew, data slew, setup
and hold, legalizes only new and resized cells, and routes the changed nets
again. Its first round ran in a scratch folder with the stage's own inputs
(the database and both SPEF files compared equal to the stage's, apart from
the SPEF date line) and was carried into the build folder. In the session it
went from -26.2 ps setup and +1.1 ps hold to +18.1 ps and +10.2 ps, with
five clock nets given buffers for sinks over 60 ps, 124 cells added and 577
nets routed again (0 router violations). Whole sign-off of that round::

   SIGNOFF OPEN rpb_slice (not signed off): 25 passed; open: slack, clocks, electrical, record
   fail setup/func/SS: -0.007145 ns, _46473_/QN to u_drain.park_head[2]$_DFFE_PP_/D; 1 of 12996 endpoints miss
   fail hold/func/FF: -0.001544 ns, wr_data[20] to u_verdict.store_data[276]$_DFF_P_/D; 1 of 12996 endpoints miss
   fail port_skew/func/SS/core_clk: 0.050034 ns (at most 0.05), u_verdict.store_data[373]$_DFF_P_/CLK at 0.2996, mean 0.3496
   fail slew/func/TT: 65.839 ps (at most 60), u_verdict.store_data[15]$_DFF_P_/CLK; 3 of 5784 pins over
   fail slew/func/SS: 2 pins over; worst u_verdict.store_data[351]$_DFF_P_/D 0.51 ns (at most 0.32)

Routing, DRC, LVS, equivalence, the static drop (0.59% VDD, 0.62% VSS),
power (82.15 mW), the bench, coverage, mutants and gate simulation pass. The
two slew pins are the loads of one input buffer whose routed wire detours
round a macro (305 um), which repair_design sized by its shorter estimate;
the setup and hold endpoints read 25 ps and 11.5 ps worse at sign-off than in
the session. The stage now buffers loads still over the limit halfway to
their driver, and its margins are 30 ps for setup and 15 ps for hold. The
full list is in ``pass6/rpb_slice_p6r2_eco1_signoff.txt``.

The second round (9592f5b) buffered the detoured net halfway (one buffer at
31.3, 65.0) and repaired with the new margins: +23.6 ps setup and +15.0 ps
hold in the session, 249 cells added, 0 router violations. Whole sign-off of
the second round::

   SIGNOFF FAIL rpb_slice (not signed off): 25 passed; failed: electrical; open: slack, clocks, record
   fail pending/*: nothing fails under the pending row rpb_slice:electrical: remove the row
   fail hold/func/FF: -0.009476 ns (at least 0), wr_data[20] to u_verdict.store_data[276]$_DFF_P_/D; 9 of 12996 endpoints miss
   fail port_skew/func/SS/core_clk: 0.050148 ns (at most 0.05), u_verdict.store_data[373]$_DFF_P_/CLK at 0.2999, mean 0.35
   fail slew/func/TT: 85.197 ps (at most 60), u_verdict.store_data[231]$_DFF_P_/CLK; 11 of 5784 pins over

The one failed item is the stale pending row for the electrical check, which
now passes in full, and the row is removed. Setup is met (+5.2 ps), and
routing, DRC, LVS, equivalence, the static drop (0.59% VDD, 0.62% VSS),
power (82.17 mW), the bench, coverage, mutants and gate simulation pass.
Hold and clock slew are worse than after the first round, and the early
write data register is still the one over on port skew. The clock pins over
60 ps are on leaf 8 of write data gate 0, which drives 34 sinks over
40 x 33 um: the tree built it for at most 20, and the port balance moved
write data registers onto it because its arrival lay near the mean. The ECO
gave five of them a buffer of their own; the rest were under its limit at
the slow corner in the session and over 60 ps at typical in sign-off. The
next slice pass needs a load cap on the leaves that the port balance fills.
Why hold moved from -1.5 to -9.5 ps was not read. The full list
is in ``pass6/rpb_slice_p6r2_eco2_signoff.txt``.

A tree-stage trial on r2's placement held every leaf that the port balance
fills to 24 sinks (a copy of ``port_balance.tcl`` in a scratch folder, not in
the flow). Leaf 8 of write data gate 0 then kept 24 sinks, against 38 in r2
before its ECO, and the port skew read with the leaf wire values was 52.7 ps
against r2's 54.3 ps at the same stage; the lookup registers were still the
late ones. The cap and the own leaves together are the tree changes for the
next slice pass, with the global routing congestion of r3 to be read first.

Touch-up round
--------------

The ECO stage now has two rounds. The first is the one above, as the variant
``eco_r1`` (its database, extraction and report carried over unchanged, since
its inputs are the same). The second, ``flow/scripts/eco_touchup.tcl``,
reads the first round's layout with the flow's own extraction of it. Read
into the same session, that SPEF and sign-off's gave the same figures
(setup +4.7 ps, hold -11.4 ps against sign-off's own -9.5 ps, and the same
13 clock pins over 60 ps at the slow corner). Only the nets that the round
changes are estimated. It mends three things:

- Clock slew. Leaf 8 of write data gate 0 had 13 clock pins over 60 ps at
  the slow corner, six of them 28 um south of the leaf driver. A buffer in
  series, as the first round gives, clocks its sinks about 30 ps later, and
  that is what took hold on ``wr_data`` from -1.5 to -9.5 ps (the registers
  behind the first round's buffer on leaf 20 of gate 1). The round copies
  the leaf driver instead: the copy hangs on the same input net at the
  centre of the slow sinks and takes them and every sink nearer to it.
- Port skew. A port register more than 40 ps earlier than the mean at the
  slow corner, counted midway between early and late as sign-off counts it,
  gets a clock buffer of its own. The session's mean is 8.4 ps under
  sign-off's (884 against 897 port registers), hence 40 and not 44.
- Hold. Delay cells beside each endpoint's pin, as in the first round, with
  10 ps margins for setup and hold.

::

   [INFO FLW-0991] Clock net clknet_leaf_8_u_verdict.g_write_data\[0\].u_data_gate.gated_clk: 13 sinks over 60 ps; a copy of its driver at (53.0, 100.0) takes 13 sinks.
   [INFO FLW-0992] Port registers: 884, mean clock arrival 341.5 ps.
   [INFO FLW-0993] Port register u_verdict.store_data[373]$_DFF_P_/CLK: 299.9 ps, early by 41.6 ps, gets a clock buffer.
   [INFO FLW-0993] Port register u_verdict.store_data[491]$_DFF_P_/CLK: 300.5 ps, early by 40.9 ps, gets a clock buffer.
   [INFO FLW-0983] Round 1: 25 endpoints under the hold margin.
   [INFO FLW-0983] Round 2: 0 endpoints under the hold margin.
   [INFO FLW-0982] Added 28 cells; rerouting 56 nets, 28 of them with their old wires taken off.

Detailed routing went over the whole slice again (162 violations after the
first pass, 0 after the fifth, 43 minutes at 8 threads). The resizer does not
follow cells made in the database, so the round estimates and reads the
extraction again after the copy; the first attempt stopped there with
EST-0104.

.. list-table::
   :header-rows: 1

   * - whole sign-off
     - second round of p6 r2
     - touch-up round
   * - setup, SS
     - +5.2 ps
     - +5.2 ps
   * - hold, every corner
     - -9.5 ps (FF, 9 endpoints)
     - +11.8 ps
   * - port skew, SS
     - 50.15 ps
     - 45.5 ps
   * - clock slew, TT
     - 85.2 ps at 11 pins
     - 52.7 ps
   * - static drop VDD / VSS
     - 0.59% / 0.62%
     - 0.59% / 0.62%
   * - power
     - 82.17 mW
     - 82.17 mW

Every check passed except three pending rows (slack, clocks, record), which
now fail as stale, and the record, which asks for a recorded run. The rows
are removed and the run is recorded (``pass6/rpb_slice_p6r2_eco3_signoff.txt``
holds the list of the first run).

The signed-off layout is pictured in ``pass6/rpb_slice_p6r2_eco_signed_off.png``
(the flow's own final picture of the ``eco`` variant).
