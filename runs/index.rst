Runs
====

Every layout run that decided something is listed here, failed ones too.
Setup slack is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
corner, with 5% derates and the locked uncertainty. The trial runs were read
from the flow's placement report with ideal clocks. The first full pass reads
them from the flow's own report at the end of the clock tree step, with the
tree propagated and estimated wires. Overflow is global routing's total.
Records: ``trial1_slice.rst``, ``trial1_top.rst``, ``pass1_slice.rst``, ``pass1_top.rst``,
``pass2_slice.rst``, ``pass2_top.rst``, ``pass3_slice.rst``, ``pass3_top.rst``, ``pass4_slice.rst`` and
``pass4_top.rst``, ``pass5_slice.rst``, ``pass5_top_trials.rst``, ``pass6_slice.rst``, ``pass6_top_trials.rst``, ``pass7_top.rst``, ``pass8_top.rst``, ``pass9_top.rst``, ``pass7_slice.rst``, ``pass8_slice.rst`` and ``pass9_slice.rst``, and the first A1 build of the slice ``a1_slice.rst``; the RTL freeze is recorded in ``rtl_freeze.rst``. Pass 2 runs of
the slice from r6 on are read from the flow's stage report in a session of its own, with the
extracted SPEF at the final stage. Pass 3 and 4 runs of the top are read from the flow's stage
reports with estimated wires, except p4 r3, which is read at the final stage with the flow's
extracted SPEF. ECO rounds of the slice are read from their whole sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 10 10 24

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area, source
   * - slice r1
     - placement
     - -142.4
     - -5901.3
     - 8.2
     - n/a
     - n/a
     - RTL in progress before f10a1c3; record `trial1_slice.rst`
   * - slice r2
     - placement
     - +53.8
     - 0.0
     - 8.0
     - n/a
     - n/a
     - 28,826 cells at synthesis, 54.4% utilization; RTL in progress after
       f10a1c3; record `trial1_slice.rst`
   * - slice r3
     - placement
     - -4.4
     - -12.7
     - 8.0
     - n/a
     - n/a
     - 26,995 cells at synthesis, 54.3% utilization, SLVT 14.3%; commit c90437a, the CI set's own run; record `trial1_slice.rst`
   * - top r1
     - placement
     - -1.7
     - -3.2
     - 38.3
     - n/a
     - n/a
     - stub slice views; record `trial1_top.rst`
   * - top r2
     - placement
     - -74.2
     - -651.5
     - 32.2
     - n/a
     - n/a
     - real slice views; record `trial1_top.rst`
   * - top r3
     - placement
     - -101.9
     - -4011.6
     - 37.4
     - n/a
     - n/a
     - 24,435 cells at synthesis, 60.4% utilization; top RTL of d8028dc;
       record `trial1_top.rst`
   * - top r4
     - placement
     - -3.0
     - -9.8
     - 30.2
     - n/a
     - n/a
     - 24,435 cells at synthesis, 60.5% utilization, SLVT 5.5%; top RTL of 1f7c758 with the views of slice r2; record `trial1_top.rst`
   * - slice p1 r1
     - clock tree
     - -290.7
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped in hold repair (RSZ-0060, 7,462 buffers); context gate enable fed from the state table read; RTL of 44263f8 before the fix
   * - slice p1 r2
     - clock tree
     - -153.6
     - n/a
     - n/a
     - n/a
     - n/a
     - gate enable fed by the order push pick; stopped; RTL of 44263f8
   * - slice p1 r3
     - clock tree
     - -13.7
     - n/a
     - +14.7
     - n/a
     - n/a
     - 4,460 hold buffers; RTL of e9c4506; ``scan_en`` unbuffered (5,540 pins), stopped at global routing
   * - slice p1 r4
     - clock tree
     - -259.9
     - n/a
     - n/a
     - n/a
     - n/a
     - layout SDC with ``scan_mode`` free; stopped
   * - slice p1 r5
     - global route
     - -13.7
     - n/a
     - +14.7
     - 87,951 (scratch, no rip-up)
     - n/a
     - 4,461 hold buffers, ``scan_en`` tree of 263 buffers; did not converge, stopped
   * - slice p1 r6
     - global route
     - +2.2
     - n/a
     - -21.1
     - not converging
     - n/a
     - pin channels 20 um, SRAM clock leaves two levels up; stopped
   * - slice p1 r7
     - global route
     - -16.5
     - n/a
     - -4.7
     - 28,990 (allowed)
     - n/a
     - band 55 um, slice 147.2 x 225.2 um, 1,226 hold buffers; commit 2ce324d; incremental routing after the global-route repair did not end in 90 minutes, stopped
   * - top p1 r1
     - global place
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - taller outline 919.8 x 490.3 um; first global placement diverged (GPL-0307) at an overflow of about 0.33
   * - top p1 r2, r3
     - global place
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - smaller Nesterov steps, then a stop at 0.35: diverged again
   * - top p1 r4
     - detailed place
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - first placement quadratic only; global placement ended, detailed placement had not ended after 95 minutes, stopped
   * - slice p2 r1
     - placement
     - -8.5
     - -41.8
     - n/a
     - 15,744 (scratch, 10 rounds)
     - n/a
     - write data per pin channel, read multiplexer by channel, vertical scan bands; record ``pass2_slice.rst``
   * - slice p2 r2
     - placement
     - -29.3
     - -151.2
     - n/a
     - 16,884 (scratch)
     - n/a
     - west pins in the band; DR-4 fix in progress
   * - slice p2 r3
     - placement
     - +1.4
     - 0.0
     - n/a
     - 2,383 (scratch, 30 rounds)
     - n/a
     - small macros in a 20 um west strip
   * - slice p2 r4
     - placement
     - +0.5
     - 0.0
     - n/a
     - 198 (scratch)
     - n/a
     - west strip 24 um; spares 3.08% placed
   * - slice p2 r5
     - placement
     - -757
     - n/a
     - n/a
     - n/a
     - n/a
     - spare share 3.0%; routability loop, stopped in placement repair
   * - slice p2 r6
     - final
     - -31.4
     - -289.0
     - -12.0
     - 0
     - 0
     - routability off, M2 derated 0.20; 607 hold buffers at global routing; stage report with SPEF; commits 89eb075 (layout) and ce332c4 (same slice RTL); sign-off run in ``pass2_slice.rst``
   * - top p2 r1 to r9
     - placement
     - -266.4 (r7)
     - -35.3 (r7)
     - +4.8 (r7)
     - n/a
     - n/a
     - scratch runs on the first pass's slice views; outline 956.1 x 490.3 um; record ``pass2_top.rst``
   * - top p2 r10
     - placement
     - -128.6
     - -29,433.6
     - +6.2
     - n/a
     - n/a
     - the flow's run at ebdd203 on slice p2 r6's views (slew limit in the views), top RTL before ce332c4; place stage 35 min
   * - top p2 r11
     - detailed place
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the flow's run at ce332c4 (east reset copy, registered FIFO write enables); 18,336 repair buffers, 30 left unplaced over the slices (DPL-0036), stopped
   * - top p3 r1, r2
     - detailed place
     - -3,929 (r2)
     - -4,196,827 (r2)
     - n/a
     - n/a
     - n/a
     - repeaters moved off the slices before legalization (13,577); the east reset copy chained through 100 buffers by the resizer; stopped in repair
   * - top p3 r3
     - placement
     - -283.6
     - -12,016.9
     - +4.6
     - n/a
     - n/a
     - buffer trees on 38 nets of more than 48 loads (1,378 buffers); 45,449 cells, spares 2.77%, SLVT 4.7%; commit 156609e; the tree run stopped on the scan enable bound (-1.9 ns)
   * - top p3 r4
     - clock tree
     - -648.3
     - -168,607.6
     - -49.7
     - 13,249 (after 10 extra iterations)
     - n/a
     - scan enable keeps ten cycles to ``reg_clk``; clock gates on the slices' macro tree, register latency up to 1,475 ps; global routing stopped
   * - top p3 r5
     - global route
     - n/a
     - n/a
     - n/a
     - 12,442 (after 10 extra iterations)
     - n/a
     - M6 and M7 derated 5%; horizontal overflow on M6 in the slices' pin bands; stopped
   * - slice p4 eco
     - ECO, routed
     - -33.1
     - -125.5
     - +2.1
     - n/a
     - 0
     - second ECO round on p2 r6 (commit aae9f80): hold by delay cells at the endpoints' pins only, buffers on clock pins over 60 ps; 151 cells added, 447 nets rerouted; whole sign-off: hold, clock slew and pin slew met, port skew 106.0 ps; not in use; record ``pass4_slice.rst``
   * - top p4 r1
     - global route
     - -606.9
     - -245,067.3
     - -185.8
     - 383 (after 15 extra iterations)
     - n/a
     - supply stacks to two rows of cuts, channel cells spread over the row height (commits 6bbaac9 to cac629b); placed -330.3 ps; ended with GRT-0116 at the incremental route after the power recovery, no database; record ``pass4_top.rst``
   * - top p4 r2
     - global route
     - n/a
     - n/a
     - n/a
     - 1,368 (after 10 extra iterations)
     - n/a
     - global routing again from the p4 r1 tree, incremental routes allowed the congestion (commit 8f8a964); ended with EST-0005 after the incremental route, no database
   * - top p4 r3
     - GDS
     - -731.1
     - -275,159.5
     - -228.9
     - 217 (after 10 extra iterations)
     - 0 router violations
     - M6 not derated (the router halves it over the slices' M5 obstruction), incremental routes skipped after the overflowing route (commit 49af028); detailed routing at twelve threads, eleven iterations, 3 h 02 min, 2,980 mm of wire; design area 277,429 um2 (60%); routed timing from the flow's extraction, register latency 1,599 ps against 729 ps at the slices; whole sign-off (6725546): FAIL, 22 checks pass, routing and DRC pass, LVS 9 shorts (clock tree stage slice LEF), IR 10.73%, flat setup -819.4 ps; record ``pass4_top.rst``
   * - slice p5 r5
     - global route
     - -138.1
     - -12,775.0
     - -145.7
     - 0
     - n/a
     - drain pins spread over the east edge, lookup and command pins below the state table, register file grid at 0.496 um, port registers balanced (commits e6ea72d, 777662e); a branch clock net round bank 2 (296 um) stalled the repair after global routing for 40 min, stopped; record ``pass5_slice.rst``
   * - slice p5 r6
     - tree
     - -18.1
     - n/a
     - +3.5
     - n/a
     - n/a
     - clock sinks kept on their drivers' side of the macros (commit 900c0cb); global routing with no overflow, 472.3 mm, repair ended at -13.2 ps setup and +15.0 ps hold (estimated from the global route); record ``pass5_slice.rst``
   * - slice p5 r6
     - GDS
     - -24.4
     - -539.8
     - -13.6
     - 0
     - 0 router violations
     - detailed routing at ten threads, nine iterations, 46 min, 409.9 mm; design area 17,575 um2 (54%); whole sign-off: 24 checks pass, drop 0.59% / 0.62% and clock slew 53.2 ps now pass; open setup, hold (6 endpoints), port skew 71.1 ps, 36 slew pins; record ``pass5_slice.rst``
   * - top tree r5
     - tree (trial)
     - -452.6
     - -239,675.4
     - +4.6
     - n/a
     - n/a
     - scripted tree on the p4 r3 placement (commit 231ebe4): port skew 36.6 ps, clock slew 57.3 ps at TT; record ``pass5_top_trials.rst``
   * - slice p6 r1
     - global route
     - -11.8
     - -36.3
     - +4.2
     - 0
     - n/a
     - tree with the extracted wire model, 20 um leaf clusters, port balance within 20 um (commit f95ab65); port skew 55.0 ps at global route (lookup registers 50 to 55 ps late), stopped for r2; record ``pass6_slice.rst``
   * - slice p6 r2
     - GDS
     - -24.7
     - -426.1
     - +1.1
     - 0
     - 0 router violations
     - port balance within 30 um; detailed routing at nine threads; sign-off timing groups only: port skew 50.1 ps (one register over by 0.1 ps), clock slew 161.8 ps at TT on two write data registers hung on a branch net, 11 slew pins; goes to the ECO stage; record ``pass6_slice.rst``
   * - slice p6 r3
     - global route (stopped)
     - n/a
     - n/a
     - -8.3
     - GRT-0232
     - n/a
     - late port registers on leaves of their own (within 2 ps of the mean at the tree stage); the incremental route after the hold repair stopped on congestion after 47 min; step taken out (00edae6); record ``pass6_slice.rst``
   * - top p6 r1
     - tree (trial)
     - -658.4
     - -325,308.2
     - -8.9
     - not finished
     - n/a
     - p5 r6 slice views; stage 3 valid registers kept apart; the one core reset distribution register 1.1 ns from slice 4 (-552.9 ps at placement), answered by the regional copies of f861e38; global route stopped after 70 min while the router took the tree's rule off branch nets one at a time; record ``pass6_top_trials.rst``
   * - top p6 r2
     - placement (trial)
     - -345.7
     - -31,108.5
     - +4.8
     - n/a
     - n/a
     - regional core reset copies (f861e38), p5 r6 slice views; no reset path among the worst 20; worst the ingress I2 to I3 hop and the write data bus to slices 3 and 7 (-198.3 ps); record ``pass6_top_trials.rst``
   * - top p6 r3
     - tree
     - -589.2
     - -270,533.5
     - -7.4
     - n/a
     - n/a
     - first run with the ECO'd slice's views and the regional reset copies; placement -223.5 ps; tree balanced to 813 ps with a largest miss of 21.4 ps; its repair went from -912.7 to -364.5 ps in its session, worst the enable of the ingress I3 data gate copies; stage report with the platform's wire values; record ``pass6_top_trials.rst``
   * - slice p6 r2 ECO
     - ECO, routed
     - +5.2
     - 0
     - +11.8
     - 0
     - 0 router violations
     - two rounds on p6 r2: eco_timing.tcl (9592f5b), then the touch-up (d5414de: copy of a slow leaf's driver, clock buffers on the two earliest port registers, hold beside the endpoints, 28 cells); whole sign-off SIGNOFF PASS, 28 checks, port skew 45.5 ps, clock slew 52.7 ps, recorded in ``signoff.csv``; the delivered slice; record ``pass6_slice.rst``
   * - top p6 r4
     - tree
     - -348.1
     - -184,287.3
     - -9.8
     - n/a
     - n/a
     - p6 r3's placement with the gate enables off the placement's repeaters and buffered by group (8272724); repair session ended at -201.0 ps; worst the one I4 set to the far slices; record ``pass6_top_trials.rst``
   * - top g1
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 3,760
     - n/a
     - p6 r3's tree stage in a scratch folder, 49 min at four threads; 3,723 of the overflow on M6, horizontal, y 180 to 300 um over the east columns, from the eight drain buses; record ``pass6_top_trials.rst``
   * - top p7 r1
     - tree
     - -357.6
     - -224,768.0
     - -13.3
     - n/a
     - n/a
     - I4 for each column (f61ba3e) and the drain merge's OR ahead of one register (813c388); placement -227.9 ps with all four I4 copies in the west strip and the merge taken into the east strip region; record ``pass7_top.rst``
   * - top p7 r2
     - placement
     - -906.4
     - n/a
     - n/a
     - n/a
     - n/a
     - signed-off slice's views; I4 copies in their regions, drain merge's cone left free; pass bus I3 to I7 in the east strip, I2 to I3 across the die (-496.2 ps with the top's wire model); stopped at the tree stage; record ``pass7_top.rst``
   * - top p7 r3
     - tree
     - -560.2
     - -301,367.0
     - +9.2
     - n/a
     - n/a
     - regions for the pass bus I3 to I5 and the write launch; the inverters between the pass bus stages left in the east strip by the region walk (-560.2 ps on I3 to I4); first top tree stage with hold met; record ``pass7_top.rst``
   * - top g3
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 72,563
     - n/a
     - p7 r3's tree stage in a scratch folder; horizontal and vertical overflow at the row channel beside columns 2 and 3, where the 36 um channel regions and the drain merge's OR gates sit (g1: 3,760); 1 h 20 min at four threads; the drain merge is reverted; record ``pass7_top.rst``
   * - top p7 r4
     - tree
     - -545.1
     - -193,469.7
     - +14.3
     - n/a
     - n/a
     - region walk stopped at registers, accept context per column (7c821f4); 17 of the worst 20 on the drain merge (reverted in 2605542); no pass bus, write data or accept context path among them; record ``pass7_top.rst``
   * - top p8 r1
     - tree; global route stopped
     - -320.5
     - -104,807.3
     - +9.7
     - 7,053 listed after 5 extra iterations (stopped)
     - n/a
     - drain channel registers by row east of the array, channel stages along the channels, func SDC without setup at scan inputs (5fafb4c, 13b451f); fast corner -37.6 ps; record ``pass8_top.rst``
   * - top p8 r2
     - tree; global route stopped
     - -708.2
     - -226,123.0
     - +7.7
     - 4,155 listed after 5 extra iterations (stopped)
     - n/a
     - drain registers in bands at their pins' heights, write launch I3 beside column 1's I4 copy (13b451f); worst on the command bus from the west strip to slice 3; record ``pass8_top.rst``
   * - top p8 r3
     - global route
     - -18.5 (tree); -524.9 (global route's wires)
     - -87.1 (tree); -200,905.5
     - +11.4 (tree); +1.8
     - 2,276 (M6 and M7 derated 5%)
     - n/a
     - stages in bit bands, command unit and lookup launch in the row channel, long-net wire model, spreading bounded to 20 um (94a7187); overflow at the M8 stacks, detours on M2; record ``pass8_top.rst``
   * - top p8 r4
     - global route
     - -284.9 (global route's wires)
     - -32,584.4
     - +1.8
     - 37 (M6 not derated)
     - n/a
     - p8 r3's tree database routed again with M6 not derated (b006a9f); repair after global routing skipped on the 37 left; record ``pass8_top.rst``
   * - top p8 r5
     - global route
     - -356.9 (global route's wires)
     - -96,846.0
     - +1.8
     - 16 (5 on M6, 11 on M7), twenty extra iterations
     - n/a
     - as p8 r4 with twenty extra iterations (f517ce1); repair after global routing skipped; record ``pass8_top.rst``
   * - top p8 r6
     - global route
     - -407.4 (global route's wires)
     - -84,345.6
     - +1.8
     - 7 (3 on M6, 4 on M7), M6 and M7 not derated, twenty extra iterations
     - n/a
     - as p8 r5 with M7 not derated (31252c5); repair after global routing skipped; fast corner setup -42.7 ps; record ``pass8_top.rst``
   * - top p9 r1
     - global route (stopped in the repair)
     - n/a
     - n/a
     - n/a
     - 29 (25 on M6, 4 on M7), ten extra iterations
     - n/a
     - p8 r3's tree database, repair after global routing allowed on an overflowing route (b8c362a); pin-slew repair past 45,000 of 57,203 nets after 70 min, every stack sample in the router's rerouting of changed nets; stopped; record ``pass9_top.rst``
   * - top p9 r2
     - global route (stopped in the repair)
     - n/a
     - n/a
     - n/a
     - 29
     - n/a
     - as p9 r1 with no extra iteration in the repair's routes; no faster; stopped; record ``pass9_top.rst``
   * - top p9 r3
     - global route
     - -252.1 (global route's wires)
     - -32,751.4
     - +1.8
     - 29 (25 on M6, 4 on M7), ten extra iterations, all in gcells of capacity 4
     - n/a
     - p8 r3's tree database, repair after global routing skipped on the overflow (d4baf01); fast corner setup +130.9 ps; detailed routing at 14 threads follows; record ``pass9_top.rst``
   * - slice a1 r1
     - A1 ECO, whole sign-off
     - -576.8
     - -53,980
     - +2.4 (flow); hold passes at sign-off
     - n/a
     - 6 router markers (5 shorts, 1 spacing); sign-off routing and LVS fail on them, DRC passes
     - first metal-only A1 ECO of the signed-off slice (eco/6_final.odb), 124 spare cells, 16.6 mm of new wire; SIGNOFF FAIL: equiv, rtl, frozen, routing, lvs, slack, electrical, record; record ``a1_slice.rst``
   * - top p9 r4
     - routed, finished (GDS)
     - -265.0 (routed, flow extraction; -303.1 on the global route's wires)
     - -19,206.6
     - -15.5 (SS), -11.1 (FF)
     - 25 at global route, ten extra iterations
     - 0 after 7 iterations
     - tree stage again from p8 r3's placement with the open clock pin repaired (471f092), tree stage -18.5 ps as p8 r3; repair after global routing skipped on the overflow; 2,692 mm of wire; record ``pass9_top.rst``
   * - top p9 r4 ECO, first run
     - ECO stage, detailed routing (stopped)
     - -19.0 (estimate after the repair, flow extraction)
     - -1,374.8 (estimate)
     - met in the estimate
     - 0 on the incremental global route
     - stopped on DRT-1231, then 15,711 violations at 10% of the retry's first iteration
     - 1,216 cells added, 430 resized or moved, 3,160 nets routed again, untouched wires kept; the stage now routes from the guides (4846486); record ``pass9_top.rst``
   * - top p9 r4 ECO, second run
     - ECO stage, routed (GDS)
     - not read
     - not read
     - not read
     - 0 on the incremental global route
     - 0 after 8 iterations
     - every signal wire taken off and routed from the guides (4846486); its timing was not read; record ``pass9_top.rst``
   * - slice p7 r1
     - GDS, two ECO rounds
     - -27.8 (sign-off; -112.3 routed before the rounds, flow extraction)
     - -365.3
     - -47.9 (FF), -19.2 (SS)
     - 0
     - 7 router markers (4 shorts)
     - first layout of the mended verdict (1fde6da), p6 r2's flow unchanged; port skew 71.7 ps, 1 slew pin; SIGNOFF FAIL on routing, lvs, slack, clocks, electrical, 18 checks pass; record ``pass7_slice.rst``
   * - slice p7 r2
     - GDS, three ECO rounds
     - -10.4 at one output (sign-off; internal setup met)
     - -17.7
     - -28.0 (FF), -18.3 (TT)
     - 0
     - 3 router markers (no short between nets)
     - p7 r1 with a third round (``eco_closure.tcl``) that sizes weak clock drivers, splits long clock wires above late port registers, repairs and routes the whole slice again from the guides; port skew 88.2 ps from one misplaced clock repeater, 9 slew pins at FF; SIGNOFF FAIL on lvs (pending row to remove) and record, open on routing, slack, clocks, electrical, 23 checks pass; record ``pass7_slice.rst``
   * - top p10 r1
     - GDS (base)
     - -294.3 (sign-off, SS)
     - -22,530
     - -14.8 (FF)
     - 48
     - 0 after 8 iterations
     - first top layout of the current RTL (2eb75db, 5a668b2) against slice p7 r2's views, p9 r4's flow unchanged, 1 h 45 min at 12 threads; tree -29.1 / -12.4 ps; repair after global routing skipped on overflow; SIGNOFF FAIL on clocks (port skew 54.1 ps) and goals (release 998), open on ir, slack, electrical, levels, record; routing, drc and lvs pass; record ``pass10_top.rst``
   * - slice p8 r1
     - GDS, one ECO round
     - -6.6 (sign-off)
     - -51.1
     - -27.1 (FF)
     - 0
     - 0 after 20 iterations of the ECO's route
     - the current RTL from a clean build folder (b962982), base at 8 threads (1 marker, -103.6 / -27.9 ps, flow extraction), then ``eco_closure.tcl`` alone on the base at 14 threads, its clock repeaters on paths clear of the macros; port skew 54.7 ps, clock pin slew 127.2 ps at TT (no clock pin slew step), 41 slew pins at SS; SIGNOFF FAIL only on the routing row of the pending list (removed), open on slack, clocks, electrical, record; routing, drc, lvs pass; record ``pass8_slice.rst``
   * - slice p9 r1
     - GDS (base)
     - -93.4 (flow extraction)
     - -2,505.2
     - -25.7 (FF)
     - 0
     - 1 after 20 iterations
     - the RTL with all four mends (d7ee574) from an empty build folder, 12 threads, 1 h 44 min; worst ``wr_data[33]`` through a tree-stage delay cell (HB4xp67, 180 ps at SS); its ECO round estimated -83.4 / +15.0 ps before routing, and its routed result was lost with the build folder; record ``pass9_slice.rst``
   * - slice p9 r2
     - ECO round, estimate
     - -83.4 (estimate)
     - -292.6
     - +15.0
     - n/a
     - n/a
     - base rebuilt at a7f9fbb from an empty build folder, 12 threads, the same figures to the digit as p9 r1; ECO at 13 threads with the delay cells on setup paths swapped for BUFx2; worst ``wr_data[54]`` behind the hold step's own three delay cells; stopped in detailed routing; record ``pass9_slice.rst``
   * - slice p9 r3
     - GDS, one ECO round
     - -9.0 (sign-off)
     - -334.3
     - -39.5 (FF)
     - 0
     - 0 (the ECO's route, 19 minutes)
     - base rebuilt at 1ede76a from an empty build folder (same figures to the digit); ECO at 82a61c2, 14 threads, with the extraction read before the SDC and a 25.9 ps port hold margin, estimate +13.5 / +12.7 ps; every hold miss and the latest port register on one slow branch net of the ``g_write_data[1]`` gate (291 ps of slew at its far leaf inputs); port skew 79.7 ps; SIGNOFF FAIL only on the electrical row of the pending list (removed), open on slack, clocks, record; routing, drc, lvs, bench (release 1000) pass; record ``pass9_slice.rst``
   * - slice p9 r4
     - GDS, one ECO round and threshold swaps
     - +3.2 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0 (the ECO's route, 44 minutes)
     - base rebuilt at f4f07cf from an empty build folder (same figures to the digit); ECO at d88c833 with the slow clock branch split (f4f07cf), routed setup -41.9 ps on the ``hold_client`` decode against +11.4 by estimate, then 22 cells to a faster and 6 to a slower threshold on the routed database; extraction in its own session at 2c87555 so the patches stay; ``SIGNOFF PASS rpb_slice``, port skew 35.8 ps, release 1000; figures recorded; record ``pass9_slice.rst``
   * - top p11 r1
     - stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - 44
     - n/a
     - the current RTL on slice p9 r4's views, 10 threads, at 2c87555; tree balanced to a 35.1 ps largest miss; repair after global routing skipped on overflow; stopped in the first routing iteration; record ``pass11_top.rst``
