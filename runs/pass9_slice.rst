Slice ninth pass
================

Pass 9 lays the slice out from the RTL with all four mends (the drain mend
f3098f6 among them). No run of this pass has reached a routed ECO layout or
a sign-off run; the slice's last whole sign-off stays that of p8 r1
(``pass8_slice.rst``), which is of the RTL before the drain mend.

Base layout
-----------

``make FLOW_CORES=12 flow-slice-final`` from an empty build folder, at
d7ee574 (run p9 r1, 1 h 44 min: the global route stage with its repair took
35 minutes and detailed routing 40) and again at a7f9fbb (run p9 r2, the
same inputs to the base, 1 h 45 min). Both base layouts read the same
figures to the digit in the flow's final report (``final_timing.rpt``,
``pass9/rpb_slice_p9r1_base_timing.txt``), so the base repeats exactly at
12 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Note
   * - base, routed, flow extraction
     - -93.4 (SS)
     - -25.7 (FF)
     - TNS -2,505.2 ps; worst ``wr_data[33]`` to ``u_verdict.store_data[33]``; hold at ``spare_11_0_SDFHx1`` QN to ``u_verdict.store_data[366]`` SI; 1 router marker (M4 end-of-line keep-out between two ``state_read_data`` nets at 9.33, 59.40 um)
   * - tree database, estimate
     - -24.2 (SS)
     - +7.5 (FF)
     - read in a session of its own (``wr_data[33]`` +24.0 ps there)

The tree stage's hold repair put delay cells on the write data port nets
ahead of their input buffers, where they drive the wire to the registers.
``wr_data[33]`` reaches ``u_verdict.store_data[33]`` and ``[289]`` through
``hold10682`` (HB4xp67, 180.1 ps at SS into 7.8 fF, output slew 147 ps) and
then ``input281``. The repairs after the tree cannot resize these cells,
since the platform bars every xp cell and only the tree stage frees the
delay cells. The global route stage's repair stayed at -46.8 ps on
``u_verdict.store_data[296]`` (through ``hold7961`` and ``hold12536``, two
HB4xp67) for every iteration that its log shows.

ECO rounds
----------

Each round is ``make flow-slice-eco`` on the base layout
(``eco_closure.tcl``), read from its log's estimate after the repairs,
before legalization and routing.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Note
   * - p9 r1 (d7ee574, 14 threads)
     - -83.4
     - +15.0
     - TNS -279.9 ps; 7 clock leaves copied, 4 early port registers buffered, hold rounds of 520, 46 and 9 endpoints; routed in the build folder that was later lost, so no routed result or sign-off exists
   * - p9 r2 (a7f9fbb, 13 threads)
     - -83.4
     - +15.0
     - TNS -292.6 ps; 119 delay cells on paths under 30 ps of setup became BUFx2 (FLW-1054); hold rounds of 529, 48 and 9 endpoints, 45 endpoints left under their margin; worst ``wr_data[54]`` to ``u_verdict.store_data[54]``; stopped in detailed routing (20% of its first iteration, 16,702 markers), since the estimate already fails
   * - probe on p9's base (the round as committed after a7f9fbb, ``ECO_PROBE=1``, 4 threads)
     - -54.3
     - +12.7
     - the hold step estimates each new delay cell's two nets at once and takes out a cell that leaves setup under its margin; hold rounds of 529, 78 and 44 endpoints, 134 endpoints left under their margin; every ``hold_close`` net estimated again at the end read -55.3 ps, so the step's own timing holds; not legalized or routed

Both rounds split the same seven clock leaves over 60 ps (FLW-1051), sized no
clock driver, found four late port registers with no clock input over 100 ps
above them (FLW-1034) and buffered four early ones (``u_verdict.store_data``
[253], [327], [34] and [71], 48 to 62 ps before the mean of 346.2 ps). The
port registers then read 304.5 to 378.1 ps, a spread of 41.7 ps below and
31.9 ps above the mean by estimate.

In p9 r2 the swap of the delay cells took ``wr_data[33]`` off the worst
paths, but the hold step then put three delay cells of its own at
``u_verdict.store_data[54]`` D (``hold_close14217`` HB4xp67,
``hold_close14218`` HB2xp67, ``hold_close14219`` HB1xp67, 220.2 ps at SS
together) behind ``hold8916`` (HB4xp67, 104.7 ps) and ``input304``. The step
logged that pin at setup -9.7 ps and hold 60.1 ps after its third cell,
whose insertion its guard did not check, and the final estimate read
-83.4 ps: by then ``input304`` drove 16.8 fF with a 19.6 ps wire to the first
cell's input at 100.3 ps of slew. The extraction has no node for a new
cell's input (STA-1651), so until the driver's net is estimated the cell is
timed as if it sat on the driver. The 45 endpoints left under their hold
margin are port registers (``u_verdict.a_client``, ``u_command.hold_client``
and ``release_tunnel``, ``u_verdict.state_read_enable``) at 37 to 47 ps
against the 50 ps port margin, with setup between -18 and +6 ps: at these
registers the delay that the fast corner's hold needs costs about 2.5 times
as much at the slow corner.

The probe's worst setup endpoints are all port registers:
``u_verdict.store_data[54]`` (-55.3 ps), ``store_data[386]``, ``[402]``,
``[443]`` and more from ``wr_data``, ``u_command.release_tunnel[14]``
(-38.8 ps) from ``cmd_arg[14]``, and ``u_verdict.a_bytes[4]`` (-35.2 ps) from
``lk_bytes[4]``. A version of the step that made every delay invalid after
each new cell (``sta::delays_invalid``) took about five minutes for 28
endpoints and was stopped.

What the next round needs
-------------------------

At these port registers the hold that the fast corner needs and the setup
that the slow corner needs leave less than the delay cells' ratio between
the corners allows, so more delay cells, or cells further from the pin, do
not close both. The round must shift the balance at the registers
themselves (their clock arrival against the mean, or the port nets' input
buffers and wire, so that a delay cell drives only its pin), and it has to
be judged by this probe's estimate before it is routed.

Pictures: ``pass9/rpb_slice_p9r1_base.png`` (base layout, the same for
p9 r1 and p9 r2). Timing excerpt: ``pass9/rpb_slice_p9r1_base_timing.txt``.
