Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it. They worked concrete cases through it and recomputed its budgets, and
each finding below comes with the case that failed. The DR rows are from that
review and the SR rows from a second review of the revised architecture. The
fixes are part of the Specification and the Interface document.

Each row names the bench run (by its ``+test`` and ``+seed`` in
``design.json``, or ``+next`` and ``+next_seed`` for the second test of a
line), the Murphi model or the layout run that shows the case, and
an entry marked open has no such run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 29 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In A0 a client returns to ``PASS`` when its last cell is read from the
       bank. Its next frame is on ``pass_`` a few cycles later, while the last
       cell still has to pass the output FIFO, arbitration and the release
       FIFO, and leaves tens of cycles later when all slices drain.
     - serious
     - The A0 lead is bounded at 96 cycles while ``rel_ready`` is high,
       derived from the path depths, and has no bound while it is low. A1
       returns the client on the acceptance of its last cell.
     - ``ready`` (seed 4) measures a lead of 56 cycles against 96, pass.
       Murphi ``messages_a0_overtake`` and ``pipeline_a0_overtake`` reproduce
       the case. The A1 bench (``signoff/adularia_rpb_a1.toml``, ``ready``
       with sections where ``rel_ready`` stays low for long periods) counts
       zero passed cells ahead of held ones on the patched RTL; the A0 RTL
       shows 457 in the same section. The A1 netlist run is open
   * - DR-2
     - Two clients of one slice are released back to back with one-cell
       frames, and both last cells are between bank read and acceptance at
       once. One stored client number is overwritten, so one client returns
       early and the other keeps its context.
     - serious
     - Each drained cell carries its context through the output FIFO and the
       release FIFO, and each accept returns it (``dr_ctx``,
       ``dr_accept_ctx``). Each context counts its cells read but not yet
       accepted.
     - ``chains`` (seed 5) releases back-to-back one-cell chains at 1,000
       cells per 1,000 cycles, pass. ``drain_switch`` (seed 15) releases
       fifteen chains behind a streaming chain with ``rel_ready`` high and
       reads 1,000 cells per 1,000 cycles with no empty cycle at a change of
       context, pass
   * - DR-3
     - A release FIFO that pops on the previous cycle's ``rel_ready`` offers
       a taken cell again and skips one that was not taken. Dropping
       ``rel_valid`` every other cycle to avoid it halves the release rate.
     - serious
     - ``rel_ready`` acts on the pop in the same cycle. 520 ps remain for
       that path after the 450 ps budget and 30 ps uncertainty.
     - ``ready`` (seed 4) with random and long-low ``rel_ready``, every cell
       exactly once and in order, pass. In the placed top of run p2 r10
       (estimated wires, slow corner) the ``rel_ready`` paths have +51.2 ps
       to ``u_release_fifo.rel_valid`` and +62.6 ps to the FIFO head. In the
       routed top of run p4 r3 (the flow's extraction, slow corner) the
       worst ``rel_ready`` path misses by 290.8 ps at the FIFO head. The
       port budget counts from the mean register clock arrival (1,344 ps),
       the head's clock arrives at 1,115 ps, and a 162 ps hold buffer sits
       on the input. Hold is +51.9 ps at the fast corner. The path stays
       open until the top's clock tree is rebuilt
   * - DR-4
     - With one link read port for all banks, a full-rate drain blocks
       free-list pops for the other banks. A hard rule that a new cell avoids
       its tail's bank then makes the drain yield every few cycles (release
       at 0.89, or 0.76 with one-cell frames). A pool of 75, 5, 0 and 0 free
       cells per bank passes the 80-cell test but can place only 11 cells,
       and a frame admitted a cycle earlier is not counted yet.
     - serious
     - The link memory is split by bank pair, and pops and pushes for the
       other pair use the other macro's ports. A new cell goes to a bank that
       the drain is not reading, the drain yields only when no such bank has
       a cell ready, recycle FIFOs are kept at two or more, and admission
       counts allocations in flight. The drain also holds back while all
       recycle FIFOs together have one ready row or none and a free list can
       refill one. Without that hold, a drain on the only pair with free-list
       cells let a store find no bank, and the cell was linked without being
       written.
     - ``workload`` (seed 1) stores at full rate into slice 3 while it drains,
       with 1,000 cells per 1,000 cycles on ingress and release, pass.
       ``chains`` (seed 5, ``+pool_starve``) fills banks 2 and 3 of slice 0
       and stores into the bank that the drain reads. In slice 6 it then goes
       on storing behind that drain until only the hold keeps a row ready,
       pass. Before the hold this run lost the stored chain (cells out of
       order, wrong byte counts)
   * - DR-5
     - An 81-cell frame stores 80 cells without an end-of-frame bit, and the
       client's next frame is linked behind it, so the tunnel sees the two as
       one frame. A missing end cell followed by a new first cell does the
       same.
     - serious
     - The 80th stored cell is marked as the last and later cells are cut
       and counted. A frame closed by another frame's cell ends on its last
       stored cell, whose metadata stays in the context until the next cell
       is linked.
     - ``limits`` (seed 3) with oversize frames and frames missing their end
       or first cell, for held and draining clients, pass
   * - DR-6
     - The core raises its acknowledge and is reset 0.4 ns later. The
       register side has already captured it and raises ``cfg_ack`` with the
       reset value of the status. When only the register side is reset during
       a long command, the next request is answered by the old acknowledge
       and never runs.
     - serious
     - Request and acknowledge carry phase bits, and each domain sees the
       other's reset through a synchronizer. ``cfg_ack`` stays low while the
       core is in reset, the core half returns to idle on a register-side
       reset, and a release is answered on acceptance with its completion read
       from counter 4. Minimum reset lengths are 8 ``core_clk`` and 4
       ``reg_clk`` cycles.
     - ``resets`` (seed 6) and ``sweep`` (seeds 7 and 8) with each reset
       alone in mid-traffic, both at minimum length, and a reset in each
       ``reg_clk`` cycle of a register transfer, pass
   * - DR-7
     - A draining client holds one cell *c*. A new cell is linked behind *c*
       in the cycle in which the drain reads the old link entry of *c*, and
       the drain follows a stale pointer onto the client's tunnel.
     - serious
     - When the drain reads the link entry of a tail in the cycle it is
       written, or the cycle after, it takes the entry from the store path.
     - ``chains`` (seed 5) feeds a draining tail at every cycle offset, and
       behind a tail while the drain waits on a full output FIFO, pass.
       Murphi ``pipeline_no_bypass_read``, ``pipeline_no_bypass_held`` and
       ``pipeline_no_bypass_stalled`` reproduce the case
   * - DR-8
     - Eight pass bus stages between the ingress and output registers give a
       latency of ten cycles, over the limit of nine.
     - minor
     - Six stages (I1 to I6), which give 7 cycles at the ports.
     - ``workload`` (seed 1) measures a pass latency of 7 cycles with a
       spread of 0, pass
   * - DR-9
     - ``lk_mcast`` is unused in A0. Synthesis removes the slice's multicast
       flops, and A1 would need new flops at I3 and I4.
     - minor
     - A0 counts stored multicast frames (counter 3), which keeps the flag
       registered through the verdict stage. Spare cells sit beside the
       verdict logic.
     - The A1 ECO script (``flow/scripts/eco_a1_slice.tcl``) builds the
       change from spare gates and one spare flop and reads ``b_mcast`` from
       the A0 verdict register; its routed database is open
   * - DR-10
     - A held client that received nothing is released. No last cell ever
       comes, and it keeps its context.
     - minor
     - Completion is a level condition, and a RELEASE or DROP of an empty
       queue returns the client at once.
     - ``chains`` (seed 5) releases and drops empty contexts until every
       context has been reused, pass
   * - DR-11
     - No failing case. The pointer-chase loop was 0.81 to 0.93 ns at the
       slow corner when it also drove the bank address with RVT cells. The
       top's static drop reached 3.4% in a scaled estimate with a single feed
       point, against 1.6% with points shaped like pads.
     - risk
     - The bank address is registered from the pointer and the loop may use
       LVT cells. The drop is split as 0.7% in the slice and 2.3% in the top,
       with feed points that stand for the bump array.
     - Slice placement at the slow corner, before the clock tree, has a
       worst slack of +53.8 ps and +54.1 ps on the loop from the
       ``u_link_0`` read data to its read address. The routed slice of run
       p2 r6 reads a static drop of 1.87% on VDD and 1.77% on VSS against its
       0.7% share, worst at the state table in the west strip, so the slice
       misses its share. The routed top of run p4 r3 reads 10.73% on VDD
       and 11.10% on VSS against its 2.3% share at 700.9 mW, worst at the
       south slices, and its own cells reach 5.4% beside slice 5, so the top
       misses its share too. With denser straps over the register files and
       the feed points at the top's M8 crossings, the routed p2 r6 slice reads
       0.59% and 0.62% in a trial; the top's grid trial t3 reads 8.72% at the
       slices' centre nodes, with the top's own cells at most 1.79%
       (``runs/pass5_slice.rst``, ``runs/pass5_top_trials.rst``)
   * - SR-1
     - In A1 a draining client's last cell waits in the release FIFO while a
       new frame of the client is stored and read. If the return follows the
       accept of the cell that was last when read, the client returns while
       the new frame is still in flight, and its next frame passes ahead of
       it.
     - serious
     - A1 returns the client only when its context's outstanding count is
       zero, its queue is empty and no frame is open or in flight.
     - ``ready`` (seed 4), pass. Murphi ``messages_chain_last`` and
       ``pipeline_chain_last`` reproduce the case. The A1 bench's ``ready``
       run on the patched RTL passes (the ECO'd netlist run is open)
   * - SR-2
     - In A0 a client returns to ``PASS`` and is held again into a new context
       before the accept of its old last cell arrives. An accept that names
       the client frees the new context and loses its frames.
     - serious
     - The accept carries the context number the cell was read from, and only
       that context is decremented and freed.
     - ``ready`` (seed 4), pass. Murphi ``messages_accept_client``
       reproduces the case
   * - SR-3
     - A released client's queue empties while one of its frames is arriving
       and being tail-dropped. A return triggered once by the last read is
       blocked by the open frame, nothing triggers it again, and the client
       stays in ``DRAIN``.
     - serious
     - Completion is evaluated each cycle from the context's state, and the
       client returns when the frame ends.
     - ``limits`` (seed 3) releases a client of every free context during a
       frame that the pool drops, pass. Murphi ``messages_event_return``,
       ``messages_event_return_tail_drop`` and ``pipeline_event_return``
       reproduce the case
   * - SR-4
     - A frame's end cell never comes, and the drain has caught up with the
       queue. The drain sends the tail cell without ``rel_eof``, and when the
       frame is closed by a first cell of another slice, the owning slice
       does not see the close at all.
     - serious
     - The drain does not send a tail cell whose frame is open. Each slice
       sees each cell (``lk_valid`` or ``lk_other``), and any first cell
       closes the open frame.
     - ``limits`` (seed 3), pass. Murphi ``messages_open_tail``,
       ``pipeline_open_tail`` and ``messages_close_requeue`` reproduce the
       case
   * - SR-5
     - With the bank of most free cells as the only choice, all cells of one
       queue can land in one bank. When that queue drains while stores go on
       and the other banks are nearly full, the stores take the drain's bank
       and the release rate falls.
     - serious
     - Among the banks that the drain does not read, a bank other than the
       queue's tail bank is preferred, then the bank with the most free
       cells. The preference does not force the drain to yield.
     - ``chains`` (seed 5) releases 1,000 cells per 1,000 cycles while 160
       frames are dropped on an exhausted pool, pass
