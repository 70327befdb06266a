Slice second full pass
======================

This pass gives the slice a floorplan that global routing can close, then
takes it through the clock tree, routing and GDS to sign-off. Eight threads,
the same flow settings as the first pass. Overflow figures in the first table
come from a scratch global route of the placed database (``M2-M5`` derated by
a quarter, ten rounds of rip-up, the clock nets as signals), which is how the
floorplans were compared.

Floorplan
---------

In the first pass 28,990 of overflow were left after global routing. Listing
the nets in the congestion report and the places of their pins showed three
groups:

- write data nets. ``store_data[i]`` drove ``wd_in[i]`` of the low macros of
  banks 0 and 1, which face different pin channels at the same height, so the
  Steiner tree and the repair buffers joined the two channels straight across
  ``u_bank_0_hi`` and ``u_bank_1_lo``, where M2 and M4 have no capacity;
- scan links. The chains walked horizontal bands, so a link went from the west
  strip to the east strip across a whole bank row;
- the band beside the link macros, which took 33.6 um of the 55 um band at the
  mouth of pin channel 0.

The runs took these one at a time. Run r2 included the DR-4 change to the
drain while it was being written; runs r3 and r4 have the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14

   * - Run
     - Change
     - Overflow
     - Setup at placement (ps)
   * - pass 1 r7
     - first-pass floorplan (30 rounds)
     - 23,211
     - n/a
   * - r1
     - write data register per pin channel, read multiplexer by channel,
       vertical scan bands
     - 15,744
     - -8.5
   * - r2
     - west pins within the band (r1 had them over the whole edge, since the
       constraint was set before the macros were placed)
     - 16,884
     - -29.3
   * - r3
     - small macros out of the band, in a 20 um west strip beside the bank rows
       (30 rounds)
     - 2,383
     - +1.4
   * - r4
     - west strip 24 um
     - 198
     - +0.5

In r2 the read multiplexer had been mapped as one chain of AND-OR gates over
all four banks, so the channel order of the RTL was lost and one gate of
bank 1's data sat in the west strip of the north row. The pair buses are kept
through mapping since r3. The overflow that r3 left was nearly all in the
south row's west strip (1,671 horizontal across ``u_bank_2_lo`` and 461
vertical beside the state table), where the 11.6 um beside the state table
carried its 210 pins and the lookup logic. A 24 um strip leaves 15.6 um there.

A variant with a band of 75 um (slice 147.2 x 245.4 um) was placed beside r3
and stopped in timing repair, once r3 showed that the band's height was not
the limit.

Global routing of r4 in the scratch session (``pass2/rpb_slice_place_grt_congestion.txt``)::

   Layer    Resource    Demand    Usage (%)    Total Overflow
   M2         549479    125859       22.91%               149
   M3         686149    313241       45.65%                 3
   M4         547376    141743       25.89%                29
   M5         513126    161052       31.39%                17

The placed slice of r4 (``pass2/rpb_slice_place.png``) and, for comparison, r1
(``pass2/rpb_slice_place_r1.png``) with the small macros in the band.

Placement and clock tree
------------------------

Run r5 changed only the spare share (3.2% to 3.0%, since r4's placed slice
held 3.08%) and came out of placement repair at -757 ps, with a path from a
context's ``outstanding`` register to ``u_command.u_releases_done`` strung
over five repeaters of long wire. The placed runs r3 to r5 had each spent
3,500 iterations or more in the routability-driven loop, which inflated the
cells by 86 to 109% and went back to its snapshot twenty times or more. The
same floorplan gave +0.5 ps once and -757 ps once, so the placement was not
stable. The congestion that loop reacts to is the band's, which the
floorplan sets, and run r6 turns it off (``GPL_ROUTABILITY_DRIVEN = 0``).
Global placement then converged in 328 iterations.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - r6
     - Setup (ps)
     - Hold (ps)
     - Buffers
   * - placement, after the flow's repair
     - +10.3
     - n/a
     - n/a
   * - after the tree and repair (flow, margins 5 and 15 ps)
     - +5.6
     - +15.0
     - 323 hold
   * - after the tree, stage report in its own session
     - +4.9
     - +10.4
     -
   * - after global routing and repair (flow)
     - +5.0
     - +15.0
     - 607 hold

The stage report after the tree now agrees with the flow. In the first pass
it read -73.2 ps on input-port paths against the flow's -16.5 ps; that
placement had the west pins spread over the whole edge, and the difference
has not come back with the pins in the band.

Global routing
--------------

The first global route after the tree left 33 of overflow, 30 of it on M2
at single gcells, and the incremental route after the repair stopped on it
(GRT-0232). M2 is now derated by a fifth instead of a quarter
(``flow/scripts/grt_pre.tcl``), and global routing of r6 ended with no
overflow (``pass2/rpb_slice_grt_congestion.txt``). The repair after it found
763 setup and 451 hold endpoints with global-routing parasitics and ended at
the margins.

Detailed routing and GDS
------------------------

Detailed routing of r6 ended with no violation after five iterations (14,636
after the first, 2,664, 2,140, 9, then 0), in about 45 minutes at eight
threads. Wire length 382,124 um (M2 59,275, M3 150,733, M4 92,256, M5 79,859),
389,211 vias, and no antenna violation. The routed slice is
``pass2/rpb_slice_final.png``.

The flow's final report with the extracted SPEF::

   slow  setup wns  -31.4 ps  tns -289.0 ps   hold wns  10.5 ps
   fast  setup wns  164.5 ps  tns    0.0 ps   hold wns -12.0 ps
   -31.4  wr_data[149]  ->  u_verdict.store_data[149]$_DFF_P_/D
   -12.0  spare_12_1_SDFHx1/QN  ->  u_verdict.store_data[485]$_DFF_P_/SI

The project's checks on the final database (``make targets-slice``): outline
147.2 x 225.2 um with every pin on its edge, spares 944 cells and 126.5 um²,
2.41% of the standard-cell area, SLVT 11.1% of 35,907 cells, routing within
M5. The scan shift of the final netlist (``make scan-slice``) passed: 12
chains, 5,784 flops, 546 shifts.

Sign-off
--------

The whole ``signoff run`` of r6 (both modes, SS, TT and FF) ended in SIGNOFF
FAIL. Most failed checks failed only because ``signoff/pending`` still held
the first pass's rows for them, which a check with nothing failing rejects.
The misses themselves:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Miss
   * - slack
     - setup -44.7 ps at SS, ``wr_data[149]`` to
       ``u_verdict.store_data[149]``, 86 of 12,996 endpoints; hold -16.2 ps
       at FF and -4.1 ps at TT, ``spare_12_1_SDFHx1/QN`` to the SI pin of a
       ``store_data`` register, 3 endpoints
   * - clocks
     - port skew 66.6 ps at SS against 50 (``store_data[498]``, 5 of 897
       port registers); clock slew 83.7 ps at TT against 60 at
       ``spare_9_0_SDFHx1/CLK`` (4 pins)
   * - electrical
     - 4 pins over 320 ps at SS, worst ``input60/A`` 329.5 ps
   * - structure
     - ``dr_ctx[4]`` is a constant output (16 contexts in a five-bit field),
       now listed under ``[[allow]]``
   * - ir
     - the feed points were those of the first pass's grid, and a point lay
       on no wire. With points regenerated from r6's floorplan, a run of
       ``power`` and ``ir`` alone read a static drop of 1.87% on VDD and
       1.77% on VSS against 0.7%, worst at ``u_state_table.u_macro``
       (5.2, 71.0 um), which now stands in the west strip
   * - record
     - no figures recorded yet

Everything else passed: lock, design, bench (15 of 15), coverage (lines
100%, branches 99.2%), mutants (96.7%, control 100%), size, gate simulation,
equivalence, RTL, crossings, placement, macros, grid, routing (no router
violation), antennas, power (81.9 mW in the workload, 76.6 mW of it the
macros' stated power), DRC (none judged, 36,255 markers in the twelve rules
that stock blocks break too, on 69 of 345 windows), LVS as far as ASAP7
allows (metal and vias traced to the pins, no device extraction), corners,
parasitics, SDC, constrained and exceptions. Sign-off reads 53.9%
utilization with the macros counted, against 50.4% from
``check_utilization`` on the placed database.

The input-port setup misses come from the write data copies: each copy
stands at the mouth of its pin channel, 40 to 100 um from the west pins,
and the port budget leaves the slice 370 ps. The hold and slew misses are
single pins. They are left to a scripted ECO round on the routed database,
and the port skew and the spare flop's clock slew to the next tree.

A first ECO round on a copy of the routed database (repair with sign-off's SS
and FF parasitics, unchanged cells locked, incremental global routing) was
tried and not finished, so it is not part of the flow:

- ``repair_design`` fixed the three slew pins it found (3 buffers, 2
  resized);
- setup repair with a 25 ps margin resized 152 cells on 352 endpoints and
  left none under the margin in that session, which read setup 13 ps better
  than sign-off;
- hold repair added 83 buffers and left about -21.8 ps at
  ``u_verdict.store_data[478]/D`` (RSZ-0064). The setup repair had made hold
  on the ``wr_data`` to ``store_data`` paths worse, and these paths need a
  change on the clock side or a buffer after the hold cell that drives the
  40 to 100 um wire;
- 236 cells moved (15.3 um at most) and 190 nets were rerouted globally with
  no overflow, but detailed routing of the whole slice needs about 19 GB and
  was stopped, so no GDS or sign-off figure exists for the round.

