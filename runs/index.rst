Runs
====

Every layout run that decided something is listed here, failed ones too.
Slack is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates
and the locked uncertainty, read from the flow's placement report. No run has
reached clock tree synthesis, so hold figures are before the tree and no
overflow or DRC figure exists yet.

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
