Slice third pass: timing ECO round
===================================

The slice of run p2 r6 is routed, and its whole sign-off run missed setup by
44.7 ps at SS (86 endpoints, all ``wr_data`` to the ``store_data`` copies) and
hold by 16.2 ps at FF (three scan inputs), with four pins over the slew limit.
This pass adds a scripted timing ECO round on that routed database as a stage
of the flow (``make flow-slice-eco``, ``flow/eco.mk`` and
``flow/scripts/eco_timing.tcl``) and runs it once, six threads, at commit
3ffecc1. The base database is not changed, and the top still reads the base
slice.

The round
---------

The stage first runs sign-off's extraction of the final slice in a folder of
its own (``--only parasitics``), then loads the routed database with those SS
and FF parasitics and repairs:

- slew: 2 cells resized, 3 buffers added;
- setup, with a 20 ps margin and no buffer removal: 97 cells resized (91 of
  them Vt swaps), session slack +20.1 ps;
- hold, with the HB delay cells freed: 106 endpoints found, 65 HB4 cells
  inserted by ``repair_timing -hold``, which stopped with RSZ-0064;
- the endpoints still under a 10 ps hold margin then got 28 delay cells at
  their own D pins (three rounds), session hold +10.1 ps.

96 cells were added and 273 resized, and 357 nets were routed again with the
other 35,809 cells locked. Detailed routing needed 18 minutes of pin access
and 1 h 19 min of routing, peaking at 20.1 GB, and ended with no violation
after six iterations (2,107, 154, 85, 19, 19, 0).

Sign-off
--------

A whole ``signoff run`` of the ECO result (a copy of the configuration with
the database and GDS of the ``eco`` variant, ``build/signoff/rpb_slice_eco``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - p2 r6
     - ECO round
   * - Setup, func, SS
     - -44.7 ps, 86 endpoints
     - -101.6 ps, 38 endpoints
   * - Setup, func, TT and FF
     - +87.5 and +156.7 ps
     - +57.2 and +138.7 ps
   * - Hold, func, SS, TT and FF
     - +10.5, -4.1 and -16.2 ps
     - +35.0, +22.7 and +8.1 ps
   * - Pins over 320 ps, SS
     - 4
     - 5
   * - Port skew, SS
     - 66.6 ps
     - 66.6 ps
   * - Clock slew, TT
     - 83.7 ps
     - 83.7 ps
   * - Static drop, VDD
     - 1.87%
     - 1.87%
   * - Routing, DRC, LVS
     - pass
     - pass

Hold is met at every corner, but setup is worse. The new worst path::

   wr_data[143] (in)                               0.9759
   hold8974/Y (BUFx4_ASAP7_75t_SL)                 1.0135
   input147/Y (BUFx2_ASAP7_75t_L)                  1.0568
   hold13305/Y (HB4xp67_ASAP7_75t_R)   15.1 fF     1.2979   slew 354 ps
   u_verdict.store_data[143]$_DFF_P_/D             1.3055   slack -101.6 ps

``repair_timing -hold`` put its HB4 cells at the driver end, where they
drive the 40 to 100 um wire to the write data copies. In the ECO session the
net that such a cell drives is new, so it has no extracted parasitics and is
timed with an estimate, which showed +20 ps where sign-off reads -101.6 ps.
The next round has to leave hold to the delay cells at the pins, and extract
or re-estimate every net that it changes before it judges setup.

Open
----

- The ECO result does not replace the base slice: the flow's views, the top's
  GDS and ``signoff/rpb_slice.toml`` still read the base variant.
- Port skew and the spare flops' clock slew are unchanged. On the extracted
  wires the three spares on ``clknet_leaf_82_clk_regs`` see 86 ps of slew and
  28 ps of wire delay; one added clock buffer near them gave 21 ps on
  estimated wires.
- Static drop, unchanged at 1.87%.
