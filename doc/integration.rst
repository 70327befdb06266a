Integration notes
=================

Adularia-RPB is delivered as one hard block, ``adularia_rpb``, about
880 x 440 um in ASAP7, which contains its eight hardened slices. The chip
places it once. Port meanings, registers and reset behaviour are in the
Interface document, and the structure behind them is in the Specification.

Ports and budgets
-----------------

Budgets are the external share of the cycle in the ``func`` mode, counted from
the mean clock arrival at the block's port registers. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 10 24

   * - Interface
     - Ports
     - Clock
     - Edge
     - Budget
   * - ingress
     - ``ing_valid``, ``ing_data[255:0]``, ``ing_client[11:0]``,
       ``ing_sof``, ``ing_eof``, ``ing_mcast``, ``ing_bytes[5:0]``
     - ``clk``
     - west
     - 400 ps input
   * - pass
     - ``pass_valid``, ``pass_data[255:0]``, ``pass_client[11:0]``,
       ``pass_sof``, ``pass_eof``, ``pass_mcast``, ``pass_bytes[5:0]``
     - ``clk``
     - east
     - 400 ps output
   * - release
     - ``rel_valid``, ``rel_data[255:0]``, ``rel_tunnel[15:0]``,
       ``rel_client[11:0]``, ``rel_sof``, ``rel_eof``, ``rel_bytes[5:0]``
       out, ``rel_ready`` in
     - ``clk``
     - east
     - 450 ps input and output
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
       in, ``cfg_ack``, ``cfg_rdata[31:0]`` out
     - ``reg_clk``
     - north
     - 5 ns input and output
   * - clocks and resets
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     -
     - north
     -
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in[119:0]``, ``scan_out[119:0]``
     - ``clk``, ``reg_clk``
     -
     - ``shift`` mode only

``rel_ready`` is used in the cycle in which it arrives, without a register,
and the receiver may drive it from ``rel_valid`` in the same cycle. ``ing_``
and ``pass_`` have no backpressure. The side of the scan ports is set by the
top's pin placement and shown in its LEF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 20 25

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Relation
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     -
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

The block takes both clocks at its north edge and builds its own trees. Its
timing assumes 30 ps of setup and 8 ps of hold uncertainty.

Reset sequence
--------------

#. Assert ``rst_n`` and ``reg_rst_n`` low, in any order. Assertion is
   asynchronous.
#. Keep each low for at least 8 ``core_clk`` cycles and 4 ``reg_clk``
   cycles, whichever is longer (40 ns at the nominal clocks), with both
   clocks running.
#. Release them in any order. Release is synchronized inside the block.
#. The ingress port discards the cells of the first three ``clk`` edges at
   which ``rst_n`` is high and takes the cell of the fourth.
#. Each slice then runs a 128-cycle initialisation sweep. Clients pass during
   it, and commands are answered BUSY.

Either reset may also be asserted alone at any time with the same minimum
length. A core reset loses all stored cells. A register-port reset leaves the
cell traffic running and drops the acknowledge of a command in progress.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks. The resets follow their ports
       directly

Full scan has 120 chains of about 500 flops at most. ``scan_in`` and
``scan_out`` bits [12s+11:12s] belong to slice *s* (``u_slice_0`` to
``u_slice_7``), and bits [119:96] to the top's own flops. No chain mixes the
two clock domains. Only these two modes are timed.

Power
-----

The supply pins are ``VDD`` and ``VSS``. The block's mesh is on M8 and M9, and
its power pins are on M9 at feed points that stand for the chip's bump array.
The chip must connect its supply at those points. The block's static drop of
3% is counted from them, 2.3% in the top grid and 0.7% in the slices.

The macros alone draw about 300 mW. The power at the workload's activity is
given with the sign-off figures.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Use
   * - M1 to M5
     - slice signals and the slice grid (rails M1 and M2, straps M3 and M5)
   * - M6 and M7
     - top signals over the slices and in the strips and channels
   * - M8 and M9
     - top power mesh

Signals route up to M7. M8 and M9 carry the block's power over the whole
outline, so the chip routes no signal over the block.

Hand-off views
--------------

The Makefile builds these views for each revision from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - full layout, with the slices and macros merged
   * - LEF
     - abstract with pins, outline and blockages
   * - Liberty
     - timing view at the slow and at the fast corner, each written in a
       session with that corner alone
   * - netlist
     - Verilog netlist of the final layout
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

Revisions
---------

Both revisions are delivered with the same outline, pins and base layers. A1
differs from A0 in metal and vias above M1 only.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0
     - A1
   * - client returns to ``PASS``
     - when its last cell is read from the cell bank
     - when ``rel_`` accepts its last cell
   * - passed cell ahead of held cells
     - at most 96 cycles while ``rel_ready`` is high, unbounded while it is
       low
     - never
   * - command op 4
     - answered UNKNOWN
     - multicast pass control
   * - layout
     - base database
     - metal-only change of A0, base layers identical

With A0 the tunnel encapsulator must buffer a client's passed cells for the
overtaking window, as given under Ordering in the Interface document.
