Interface
=========

Adularia-RPB has two clocks. ``clk`` carries ``core_clk`` (1.0 ns in the
``func`` mode, 10 ns in ``shift``) and ``reg_clk`` carries the register clock
(10 ns), which is asynchronous to ``core_clk``. Only the nominal periods are
specified, with any phase between the two clocks and the drift of independent
oscillators. Every port except the clocks and resets is sampled or driven at
the rising edge of its own clock. Cycle numbers below count rising edges of
that clock.

Top-level ports
---------------

Ingress (``core_clk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ==== ==============================================
Port                Dir   Bits Meaning
=================== ===== ==== ==============================================
``ing_valid``       in    1    a cell is present; no backpressure
``ing_data``        in    256  cell payload, byte 0 in bits [7:0]
``ing_client``      in    12   client; [11:9] owning slice, [8:0] client in slice
``ing_sof``         in    1    first cell of a frame
``ing_eof``         in    1    last cell of a frame
``ing_mcast``       in    1    multicast or broadcast frame (read on the first cell)
``ing_bytes``       in    6    valid bytes of the cell, 1 to 32
=================== ===== ==== ==============================================

The sender keeps to these rules. Cells of one frame arrive in order, and
frames of different clients never interleave, so at most one frame is in
progress at any time. A frame holds at most 80 cells (2,560 bytes). A frame
that breaks a rule is still handled as described under `Malformed frames`_.

Pass output (``core_clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ==== ==============================================
Port                Dir   Bits Meaning
=================== ===== ==== ==============================================
``pass_valid``      out   1    a passed cell is present; no backpressure
``pass_data``       out   256  as ``ing_data``
``pass_client``     out   12   as ``ing_client``
``pass_sof``        out   1    as ``ing_sof``
``pass_eof``        out   1    as ``ing_eof``
``pass_mcast``      out   1    as ``ing_mcast``
``pass_bytes``      out   6    as ``ing_bytes``
=================== ===== ==== ==============================================

A passed cell leaves exactly unchanged. A cell sampled on ``ing_`` at rising
edge *t* is driven on ``pass_`` from rising edge *t* + 7 until edge *t* + 8,
for every client and every slice. The pass latency is therefore 7 cycles,
counted from the edge that samples the cell to the edge that launches it,
with no spread. ``pass_valid`` is low in every cycle that carries no passed
cell, and the other ``pass_`` outputs are then undefined.

Release output (``core_clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ==== ==============================================
Port                Dir   Bits Meaning
=================== ===== ==== ==============================================
``rel_valid``       out   1    a released cell is offered
``rel_ready``       in    1    the receiver takes the offered cell
``rel_data``        out   256  cell payload
``rel_tunnel``      out   16   tunnel given by the client's release command
``rel_client``      out   12   client
``rel_sof``         out   1    first cell of a stored frame
``rel_eof``         out   1    last cell of a stored frame
``rel_bytes``       out   6    valid bytes, 1 to 32
=================== ===== ==== ==============================================

A cell is transferred at each rising edge where ``rel_valid`` and
``rel_ready`` are both high. While ``rel_valid`` is high and ``rel_ready`` is
low, every ``rel_`` output holds its value. ``rel_ready`` may be driven from
``rel_valid`` in the same cycle. Each stored cell leaves exactly once, and the
cells of one client leave in the order in which they arrived. Cells of
different clients may interleave on ``rel_``. Released frames are always well
formed: ``rel_sof`` marks the first cell of every stored frame and
``rel_eof`` its last, including frames that were cut or closed (see
`Tail drop and long frames`_). The one exception is a DROP of a draining
client, which can end its release inside a frame.

Register port (``reg_clk``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ==== ==============================================
Port                Dir   Bits Meaning
=================== ===== ==== ==============================================
``cfg_req``         in    1    request, four-phase
``cfg_ack``         out   1    acknowledge, four-phase
``cfg_write``       in    1    1 for a write, 0 for a read
``cfg_addr``        in    8    byte address, word aligned
``cfg_wdata``       in    32   write data
``cfg_rdata``       out   32   read data or command result, valid while ``cfg_ack`` is high
=================== ===== ==== ==============================================

The handshake is four-phase. The initiator raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until it
sees ``cfg_ack`` high. It then lowers ``cfg_req``, and the block lowers
``cfg_ack`` after that. The initiator must not raise ``cfg_req`` again before
it has seen ``cfg_ack`` low. ``cfg_ack`` is a register output and
``cfg_rdata`` is stable while it is high.

``cfg_ack`` rises by the 9th rising edge of ``reg_clk`` after ``cfg_req``
rises (the 10th for the first request after a register-port reset that ends
inside the synchronizer's recovery window, see Resets), or within 30 ``reg_clk`` cycles after ``rst_n`` rises for a request
that waited through a core reset, and falls at the first rising edge of
``reg_clk`` that samples ``cfg_req`` low.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ==== ==============================================
Port                Dir   Bits Meaning
=================== ===== ==== ==============================================
``clk``             in    1    ``core_clk``
``rst_n``           in    1    core reset, asserted low, asynchronous assertion
``reg_clk``         in    1    register clock
``reg_rst_n``       in    1    register-port reset, asserted low, asynchronous assertion
``scan_en``         in    1    shift enable; also the clock gates' test enable
``scan_mode``       in    1    test mode; resets follow their ports directly
``scan_in``         in    120  scan chain inputs (bits [95:0] to the slices, 12 each)
``scan_out``        out   120  scan chain outputs
=================== ===== ==== ==============================================

``scan_en`` and ``scan_mode`` are held at 0 in functional operation. In the
``shift`` mode both are 1. Chains never mix the two clock domains.

Registers
---------

=========== ======== ==== ====================================================
Address     Name     Acc  Contents
=========== ======== ==== ====================================================
``0x00``    ID       RO   ``0x5250_4201``
``0x04``    COMMAND  WO   [31:28] op, [27:16] client, [15:0] argument;
                          reads return 0
``0x08``    RESULT   RO   [31:16] data, [1:0] status of the last command
other       none     RO   reads return 0; writes are acknowledged and ignored
=========== ======== ==== ====================================================

A write to COMMAND issues one command. Its acknowledge is given only when
the command has been carried out, and ``cfg_rdata`` during that acknowledge
holds the new RESULT value. A write to any other address is acknowledged
without effect, with ``cfg_rdata`` at 0. Every request, reads of ID
included, is served through the core. A read returns the register in ``cfg_rdata``. RESULT is 0
after either reset.

Commands
~~~~~~~~

==== =========== =============================================================
Op   Name        Effect
==== =========== =============================================================
1    HOLD        ``PASS`` to ``HOLD``; a free context is allocated and its quota
                 set to argument [10:0] cells
2    RELEASE     ``HOLD`` to ``DRAIN``; the context's tunnel is set to the argument
3    DROP        ``HOLD`` or ``DRAIN`` to ``FLUSH``
5    QUERY       reads the client's mode and context; no change
6    COUNTER     reads counter argument [2:0] of the client's slice; no change
==== =========== =============================================================

Every other op, op 4 included, is answered with status UNKNOWN and changes
nothing, also during the sweep. In revision A1, op 4 (MCAST) is defined: the top sends it to all
eight slices, each stores argument bit 0 as its multicast pass control and
answers OK with data 0, and the answer of the slice named by client [11:9] is
returned. While the control is set, frames with ``ing_mcast`` set of
``HOLD`` and ``DRAIN`` clients pass, and ``FLUSH`` clients still discard
them. The order between such a passed frame and the client's stored frames is
free. Revision A0 answers op 4 with UNKNOWN.

========== ========= ========================================================
Status     Name      Meaning
========== ========= ========================================================
0          OK        carried out
1          REFUSED   the client's mode does not allow it, or no context is free
2          BUSY      the slice has not finished its initialisation sweep
3          UNKNOWN   the op is not defined
========== ========= ========================================================

A refused, busy or unknown command changes nothing. RESULT data is 0 except
for QUERY and COUNTER with status OK:

- QUERY: [1:0] mode (0 ``PASS``, 1 ``HOLD``, 2 ``DRAIN``, 3 ``FLUSH``), [6:2]
  context (0 in ``PASS``), [7] a frame of the client is open in its slice.
- COUNTER: the 16-bit value below. Counters 0 to 4 and 7 count events,
  saturate at 0xFFFF and are cleared only by the core reset. Values 5 and 6
  are present levels.

==== ==========================================================================
Arg  Counter of the client's slice
==== ==========================================================================
0    frames dropped at their first cell because the context was at its quota
1    frames dropped at their first cell because the slice had under 80 free cells
2    cells cut from frames that ran past 80 stored cells
3    frames with ``ing_mcast`` set that were stored
4    releases completed (a ``DRAIN`` context freed; a DROP is not counted)
5    free cells in the slice, allocations in flight counted as used
6    free contexts
7    cells freed without output by ``FLUSH``
==== ==========================================================================

Client modes
------------

Each client is in one of four modes. After the core reset every client is in
``PASS``.

- ``PASS``: its cells go to ``pass_``.
- ``HOLD``: its frames are stored in its context, subject to tail drop.
- ``DRAIN``: its frames are still stored behind the held ones, and the stored
  cells leave on ``rel_`` in order with the context's tunnel.
- ``FLUSH``: stored cells are freed without output, and new frames are
  discarded.

The mode is read by the first cell of each frame, and every later cell of
that frame follows the decision of its first cell. A frame whose first cell
passed therefore passes whole even if a hold arrives during it.

A ``DRAIN`` or ``FLUSH`` client returns to ``PASS`` when its queue is empty
and no frame of it that is stored, tail-dropped or discarded is open or in
flight inside its slice. A passed frame does not hold the return, but the
return waits for a cycle in which no cell of the client is being looked up in
its slice, so a passed frame whose cells arrive in consecutive cycles delays
it until its last cell. The cells already read from the cell banks at that
point are still delivered on ``rel_``, also after a DROP. In revision A0 the
return happens when the last cell is read from its cell bank, and the context
is freed, and the release counted as complete, when ``rel_`` has accepted
every cell read from it. A RELEASE or a DROP that finds the queue empty with
no frame open returns the client at once.

A returning client is in ``PASS`` for every frame whose first cell is sampled
12 or more ``core_clk`` cycles after the last of these: the acknowledge of its
RELEASE or DROP, the close of its last open frame, the freeing of its last
stored cell after a DROP, and the accept on ``rel_`` of its last cell read from
the cell banks. In revision A0 it can return earlier, while up to 16 of its
read cells have not yet left ``rel_``. After a DROP the slice frees the stored
cells without output, at most one a cycle, once its drain engine reaches the
client's context. The engine serves the slice's released and dropped contexts
one at a time and can stay with a draining context for as long as cells keep
arriving for it, so no time bound is given for the freeing.

A command takes effect at one point in the ingress order. Every frame whose
first cell is sampled on ``ing_`` after the rising edge of ``reg_clk`` that
raises ``cfg_ack`` for the command follows the new mode, and every frame
whose first cell was sampled before ``cfg_req`` rose follows the old one.
Frames that start in between follow either mode, and the order is free there.
Once a frame has followed the new mode, every later frame of the client does
too.

Ordering
~~~~~~~~

Within one client, the stored cells leave ``rel_`` in arrival order, and
every frame stored after a hold leaves ``rel_`` after the frames stored before
it. In revision A0 a passed cell can leave on ``pass_`` before the last
released cell of its client has left on ``rel_``. While ``rel_ready`` is high
in every cycle from 120 cycles before the passed cell until the client's last
released cell leaves, the passed cell leads by at most 96 cycles. While
``rel_ready`` is low the lead has no bound, and the encapsulator must buffer
for it. Revision A1 closes this window: a client then returns to ``PASS`` only
when ``rel_`` has accepted its last cell, and no passed cell leaves before a
held cell of its client.

Tail drop and long frames
~~~~~~~~~~~~~~~~~~~~~~~~~

Tail drop is decided for each frame at its first cell. A frame of a ``HOLD``
or ``DRAIN`` client is stored if its context holds fewer cells than its quota
(its cells not yet read from the cell banks) and its slice has at least 80
free cells, counting cells that are allocated but not yet written. Otherwise
the whole frame is dropped and counted, by quota first. A stored frame is
stored whole, so a context can exceed its quota by at most one frame. When a
frame reaches its 80th stored cell, that cell is marked as its last, and any
further cells of the frame are dropped and counted as cut.

A DROP ends a frame that is being stored at its last stored cell, and the rest
of the frame is discarded and counted in no counter. The frame stays open, and
its client in ``FLUSH``, until it closes on ``ing_``.

Malformed frames
~~~~~~~~~~~~~~~~

A cell opens a new frame if ``ing_sof`` is set, or if it does not belong to
the frame in progress (another client, or no frame in progress). The frame in
progress is closed by its ``ing_eof`` cell or by any cell that opens a new
frame, whichever slice owns that cell. The 80-cell cut ends the stored part
of a frame, and its later cells are dropped and counted as cut until the
frame closes. A stored frame
closed by another frame's cell ends on its last stored cell, which then
leaves ``rel_`` with ``rel_eof`` set. A stored cell is held in its slice until
the cell after it is stored or its frame is closed, so the end of a frame is
known before it leaves. Passed frames leave as they came, malformed or not.

Resets
~~~~~~

Each reset is asserted asynchronously and released synchronously to its own
clock, and both clocks must run while either reset is asserted. The reset
paths are bound only to 1 ns from the clock pin, with no hold check, and the
synchronizers are clocked up to about 1 ns after the clock pin. At the pins
the synchronizer's recovery window therefore runs from 1,000 ps before to
1,000 ps after each rising edge of the reset's own clock. The edge counts
below assume that the reset rises or falls outside that window, and otherwise
they can be one edge earlier or later. At the 1 ns core period every change of
``rst_n`` lies in such a window, so the core edge counts hold to within one
edge. The minimum length of each reset is 8 cycles of ``core_clk`` and 4
cycles of ``reg_clk``, whichever is longer (40 ns at the nominal clocks), so
that each domain also sees the other's reset.

- Core reset alone (``rst_n``): every client returns to ``PASS``, every
  stored cell and cell in flight is lost, and the counters are cleared.
  ``pass_valid`` and ``rel_valid`` are low from the second rising edge of
  ``clk`` after ``rst_n`` falls. Between the fall of ``rst_n`` and that edge
  ``pass_`` and ``rel_`` are undefined, and the receiver must ignore them.
  Cells sampled at the first three rising edges at which ``rst_n`` is high
  are discarded; the cell sampled at the fourth is handled normally. Each
  slice then sweeps its state table and links its free lists for 128
  cycles. During the sweep every client is treated as ``PASS`` and commands
  are answered BUSY. A request raised 128 or more ``core_clk`` cycles after
  ``rst_n`` rises is not answered BUSY.
- While the core is in reset, ``cfg_ack`` does not rise and a request
  waits. An acknowledge that is already high stays high until ``cfg_req``
  falls. A request whose acknowledge has not been given when the core
  reset starts is carried out again once the core leaves reset (BUSY during
  the sweep), whether or not the core had already acted on it, and its
  acknowledge carries the result of that second execution.
- After power-up both resets must be asserted together, because the
  handshake registers of the core half are cleared by the register-port
  reset.
- Register-port reset alone (``reg_rst_n``): an acknowledge due at the first
  rising edge of ``reg_clk`` after ``reg_rst_n`` falls may still rise there,
  with its whole answer. From the next edge ``cfg_ack`` is low until the
  reset ends, and no other acknowledge of a command in progress is given. A
  command in progress in the core is either carried out or not, and the order
  is free there. The initiator keeps ``cfg_req`` low while ``reg_rst_n`` is
  low. The first request after the reset ends is carried out normally, even
  in the first ``reg_clk`` cycle. Traffic on ``ing_``,
  ``pass_`` and ``rel_`` is not affected.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================== =====================================
Requests                                 Outcome
======================================== =====================================
a command and a first cell of its client the point given under `Client modes`_
a state write and a lookup of one client the lookup sees the write once it is
                                         made; forwarded inside the slice
a store and a drain read in one bank     the store wins; the drain waits a cycle
two slices ready in one arbiter cycle    round robin from the last granted slice
a release and the drain of that client   the drain starts after the mode is set
a command and a core reset               acknowledged before the reset, or
                                         carried out again after it
a DROP and the return of a draining      the client ends in ``PASS``; the DROP
client                                   is answered OK or REFUSED; free order
a command and a register-port reset      made or not; an acknowledge due at
                                         the edge of the fall may still rise,
                                         with its whole answer, and none later
two requests on ``cfg_``                 impossible: one request at a time
======================================== =====================================

Slice ports
-----------

The slice ``rpb_slice`` sits eight times in the top as ``u_slice_0`` to
``u_slice_7``. Every slice input and output is a register at the slice. The
slice's cycle *t* below is a cycle at its pins.

============================ ===== ==== =====================================
Port                         Dir   Bits Meaning
============================ ===== ==== =====================================
``clk``                      in    1    ``core_clk``
``rst_n``                    in    1    the top's synchronized core reset, registered again
``scan_en``, ``scan_mode``   in    1    as at the top
``scan_in``                  in    12   scan chain inputs
``scan_out``                 out   12   scan chain outputs
``lk_valid``                 in    1    a cell for this slice
``lk_other``                 in    1    a cell for another slice
``lk_client``                in    9    client in the slice
``lk_sof``, ``lk_eof``       in    1    frame flags
``lk_mcast``                 in    1    multicast flag
``lk_bytes``                 in    6    valid bytes
``wr_data``                  in    256  payload of the cell of ``lk_`` two cycles earlier
``vd_valid``                 out   1    verdict for the cell of ``lk_`` three cycles earlier
``vd_pass``                  out   1    the cell is to be passed
``dr_push``                  out   1    one more cell taken for the output FIFO
``dr_grant``                 in    1    pop one cell; it appears on ``dr_`` two cycles later
``dr_valid``                 out   1    a drained cell
``dr_data``                  out   256  payload
``dr_tunnel``                out   16   tunnel
``dr_client``                out   9    client in the slice
``dr_ctx``                   out   5    context the cell was read from
``dr_sof``, ``dr_eof``       out   1    frame flags
``dr_bytes``                 out   6    valid bytes
``dr_accept``                in    1    ``rel_`` accepted a cell of this slice
``dr_accept_ctx``            in    5    its context
``cmd_valid``                in    1    a command, one cycle
``cmd_op``                   in    3    op as in `Commands`_
``cmd_client``               in    9    client
``cmd_arg``                  in    16   argument
``cmd_done``                 out   1    answer, exactly once for each command
``cmd_status``               out   2    status
``cmd_data``                 out   16   RESULT data
============================ ===== ==== =====================================

``lk_valid`` and ``lk_other`` are never high together. For a cell on
``lk_`` in cycle *t*, ``wr_data`` carries its payload in cycle *t* + 2 and
``vd_valid`` with ``vd_pass`` is driven in cycle *t* + 3. ``vd_valid`` is high
for every ``lk_valid`` cell, passed or not.

The top keeps a count of announced cells for each slice and grants at most
one slice in each cycle, only while the release FIFO has room for every cell
in flight. A grant is never given for a slice whose count is zero. The slice
announces a cell when it starts the cell's bank read, and the cell is in the
output FIFO before the earliest grant for it can arrive. The cell
popped by a grant in cycle *g* is on ``dr_`` in cycle *g* + 2, for every
slice. ``dr_accept`` comes once for each cell, in the order in which the
cells of the slice leave ``rel_``. The top sends one command at a time and
waits for ``cmd_done``.
