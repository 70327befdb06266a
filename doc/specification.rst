Specification
=============

Adularia-RPB holds the downstream cells of roaming wireless clients while the
anchor handshake runs, and then sends them in order on the client's new
tunnel. Cells of clients that are not roaming pass straight through with a
fixed latency. The block is built in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C) as one top level, ``adularia_rpb``, and eight copies of
one hardened slice, ``rpb_slice`` (``u_slice_0`` to ``u_slice_7``).

The ports, registers, commands, modes and the behaviour seen at the ports are
fixed in the Interface document. This document gives the structure behind
them and the budgets that the RTL, the testbench and the layout work to.

Function
--------

In normal operation one 32-byte cell arrives on ``ing_`` each cycle.

- The ingress stage on the west edge captures the cell and sends its header
  to all eight slices on the lookup bus. Client bits [11:9] name the slice
  that owns the client and bits [8:0] the client within it.
- The owning slice reads the client's mode from its state table and returns a
  one-bit verdict. Meanwhile the cell data moves east on the pass bus.
- At the east edge the pass output registers load the cell, and
  ``pass_valid`` is set from the verdict.
- A cell that is not passed is stored by its slice. The write bus brings its
  payload two cycles after the header, and the slice writes it into a cell
  bank and links it behind the other cells of the client's context.
- When the client is released, the slice's drain engine reads its chain in
  order into the slice output FIFO. An arbiter on the east edge merges the
  eight slices into the release FIFO, which drives ``rel_``. Once the chain
  is empty the client returns to ``PASS``.
- Commands arrive on the register port in the ``reg_clk`` domain, cross to
  the core and are carried out by the owning slice.

Ingress and release each sustain one cell per cycle. The workload run must
show at least 1,000 cells per 1,000 cycles on both (figures
``ingress_cells_per_kcycle`` and ``release_cells_per_kcycle``).

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Item
     - Name
     - Notes
   * - top level
     - ``adularia_rpb``
     - design and sign-off level
   * - slice
     - ``rpb_slice``
     - hardened once, placed eight times, 512 clients each
   * - core clock
     - ``core_clk`` on ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - register clock
     - ``reg_clk``
     - 10 ns in both modes, asynchronous to ``core_clk``
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - asserted low, asynchronous assertion, synchronized release
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``scan_mode`` at 1
   * - parameter
     - ``CONTEXTS``
     - contexts per slice, 16 in both revisions

Client modes
------------

The four modes (``PASS``, ``HOLD``, ``DRAIN``, ``FLUSH``) are defined under
Client modes in the Interface document. Each slice keeps the mode and the
context number of its 512 clients in its state table. The table below gives
the transitions. A status is the one returned in RESULT.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 12 18 18 18 20 14

   * - Mode
     - HOLD
     - RELEASE
     - DROP
     - Completion
     - Core reset
   * - ``PASS``
     - ``HOLD``, OK. ``PASS``, REFUSED when no context is free
     - ``PASS``, REFUSED
     - ``PASS``, REFUSED
     - does not apply
     - ``PASS``
   * - ``HOLD``
     - ``HOLD``, REFUSED
     - ``DRAIN``, OK
     - ``FLUSH``, OK
     - does not apply
     - ``PASS``
   * - ``DRAIN``
     - ``DRAIN``, REFUSED
     - ``DRAIN``, REFUSED
     - ``FLUSH``, OK
     - ``PASS``
     - ``PASS``
   * - ``FLUSH``
     - ``FLUSH``, REFUSED
     - ``FLUSH``, REFUSED
     - ``FLUSH``, REFUSED
     - ``PASS``
     - ``PASS``

During the initialisation sweep the slice answers each command BUSY and
changes nothing. QUERY and COUNTER do not change a mode. An undefined op is
answered UNKNOWN by the top and does not reach a slice.

Completion is a condition, not an event. The slice evaluates it each cycle for
each ``DRAIN`` and ``FLUSH`` context from that context's registers. It holds
when the queue is empty and no stored, tail-dropped or discarded frame of the
client is open or in flight in the slice pipeline. A frame of the client is in
flight while one of its cells is at I4 or I5. A passed frame is never open in
the context, but each of its cells at I4 holds the return for that cycle. A
cell at I3 needs no wait, because the I4 compare covers a state write made in
its read cycle. When completion holds, the slice writes ``PASS`` for the
client. This is the return point of revision A0. Because it is a level,
a RELEASE or DROP that finds the queue empty returns the client without waiting
for a last cell (DR-10), and a queue that empties while a tail-dropped frame of
the client is still arriving returns when that frame ends (SR-3).

A return and a command both write the state table through its one write
port, and the return waits one cycle behind a command. Returns that are due
together are written one a cycle, lowest context first. The A0 return is
therefore written in the cycle after the last bank read, and a RELEASE of an
empty queue returns the client in the cycle after the command.

The context itself is freed later, when its count of cells read from the banks
but not yet accepted on ``rel_`` (the outstanding count) has also reached zero.
The count includes a cell whose accept is still in the slice's ``dr_accept``
input register. For a ``DRAIN`` context that is when counter 4 counts a
completed release. Each drained cell carries its context on ``dr_ctx``, and the
top returns it on ``dr_accept_ctx`` when ``rel_`` accepts the cell. The slice
decrements the context that the cell came from. A client that has returned to
``PASS`` and been held again owns a new context, and a late accept for its old
context frees the old one and leaves the new one alone (SR-2).

A DROP can meet the completion of the same client's release in one cycle. The
client ends in ``PASS`` either way, and the DROP is answered OK or REFUSED.
The order is free there.

Ordering
--------

Within one client, stored cells leave ``rel_`` in arrival order. A context has
one chain, which one drain engine reads in order, and the output FIFO, the
arbiter and the release FIFO keep the order of each slice.

A0 window
~~~~~~~~~

In A0 a passed cell can leave before the last released cell of its client.
The Interface document bounds that lead at 96 cycles while ``rel_ready`` is
high. We derive the bound from the path depths below. Cycle *r* is the cycle
in which the drain engine reads the client's last cell from its bank.

The client's next frame can pass as soon as the ``PASS`` write is made. The
write is forwarded to lookups in flight, and the pass output register is three
stages after the state-table read. The first passed cell is on ``pass_`` no
earlier than *r* + 3. The pipeline model puts it at *r* + 5 at the earliest,
because the return is written in the cycle after the read and waits while a
cell of the client is at I4 or I5, so the bound of 96 holds with 2 more
cycles of margin than the count below.

The last cell takes the latest path when its slice output FIFO is full and
all eight slices have cells to send.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of the last cell
     - Cycle, at the latest
   * - bank read started, ``dr_push`` at the slice pins one cycle later
     - *r* + 1
   * - counted by the arbiter after the push channel register
     - *r* + 2
   * - granted. At most 8 cells of the slice lie between bank read and grant,
       because the drain reads only while it holds one of the 8 output FIFO
       entries. A slice with cells is granted at least once in any 8
       consecutive cycles of the round robin, and 8 grants take at most 64
       cycles
     - *r* + 66
   * - ``dr_grant`` at the slice pins after the grant register and the grant
       channel register
     - *r* + 68
   * - cell on ``dr_`` at the slice pins (two cycles after the grant)
     - *r* + 70
   * - written into the release FIFO after the drain channel register
     - *r* + 72
   * - accepted on ``rel_`` behind at most 7 cells, one per cycle
     - *r* + 79

The lead is at most 79 - 3 = 76 cycles. While ``rel_ready`` is high the
release FIFO pops each cycle. The arbiter can then grant each cycle, and the
round-robin step above holds. Each further pipeline register
on ``dr_push``, ``dr_grant`` or the ``dr_`` bus adds one cycle, and the bound
of 96 keeps 20 cycles for such registers. While ``rel_ready`` is low
the lead has no bound, and the tunnel encapsulator must buffer for it.

A1 order
~~~~~~~~

A1 writes ``PASS`` only when the context is freed, that is when ``rel_`` has
accepted all cells read from it. No passed cell then leaves before a held
cell of its client. A1 uses the outstanding count and not a last-cell flag,
because a chain can grow after its last cell was read. The client is still in
``DRAIN`` at that point. A new frame is then stored and read behind the cell
in flight, and only its accept may return the client (SR-1).

Tail drop and long frames
-------------------------

The rules seen at the ports are under Tail drop and long frames and Malformed
frames in the Interface document. Inside the slice they are kept as follows.

- Each slice has one open-frame register with the client, the decision of the
  frame's first cell (pass, store in context *c*, or discard) and the count of
  stored cells. One register is enough because frames never interleave on
  ``ing_``.
- A frame is admitted at its first cell if its context holds fewer cells than
  its quota and the slice has at least 80 free cells, with cells allocated but
  not yet written counted as used. Since only one frame can be in progress,
  an admitted frame always finds room for its 80 cells at most (2,560 bytes).
- Admission takes the free count at the start of the cycle and counts the
  cell at I5 as allocated. A cell freed by the drain in the same cycle is
  counted one cycle later.
- Every slice sees every cell. The owning slice gets it on ``lk_valid`` and
  the others on ``lk_other``. Any cell that opens a new frame then closes
  the open frame in whichever slice holds it (SR-4).
- A DROP ends a frame that is being stored at its last stored cell, as a new
  first cell would. The verdict stage sees the DROP's state-table write
  through its forward registers one cycle after the command, whether or not a
  cell of the frame is at I4, so a cell admitted in the command's cycle is
  still stored and becomes the last. The rest of the frame is discarded and
  counted in no counter. The frame stays open, and its client in ``FLUSH``,
  until it closes on ``ing_``. A frame already cut at 80 cells is not
  affected, and its later cells are still counted as cut.
- The end-of-frame bit and byte count of a context's tail cell stay in its
  context registers until the next cell is linked behind it. A frame closed by
  another frame's cell can still mark its last stored cell as the end of
  frame.
- The drain engine never sends a tail cell whose frame is still open, because
  its end is not known yet. It moves on to other contexts, and the context
  rejoins the drain order when its next cell is stored or its frame closes
  (SR-4).

Resets and initialisation
-------------------------

Structure
~~~~~~~~~

- ``rst_n`` enters an ``rpb_reset_sync`` in the ``core_clk`` domain. Its output
  loads eleven distribution registers in the top in the same cycle, one for
  each region: one for each slice, placed beside its ``rst_n`` pin (the slice
  registers it once more at its edge), one for the ingress stage in the west
  strip, one for the pass bus stages and the command unit, and one for the
  east strip (drain channel registers, arbiter, release FIFO, pass bus stage
  6, verdict pipeline registers and pass output registers). Every region thus
  leaves reset at the same edge, so the edge counts under Resets in the
  Interface document hold for every register, and no reset net crosses the
  die. The east copy holds the inverted value, and the synthesis script keeps
  the others apart, because synthesis would otherwise merge equal registers.
- ``reg_rst_n`` enters an ``rpb_reset_sync`` in the ``reg_clk`` domain, which
  resets the register side of the register port.
- Each half of the register port sees the other domain's reset pin in two
  views of its own clock. An ``rpb_reset_sync`` gives ``core_out_of_reset``
  (``reg_clk``) and ``reg_out_of_reset`` (``core_clk``), which fall as the pin
  falls and so at any time relative to the clock. They only hold off a step,
  the rise of ``cfg_ack`` on the register side and the start of a command in
  the core half, so a fall close to an edge can only delay that step. An
  ``rpb_sync`` gives ``core_ready`` and ``reg_ready``, which change at a clock
  edge. Every register that keeps handshake state reads them, so all of them
  see a reset at the same edge. These are the request phase, busy and reissue
  flags, the request data enable and ``cfg_ack`` on the register side, and the
  sequence, handshake phases, pending mask and RESULT in the core half.
- The register side's own reset falls as ``reg_rst_n`` falls, so its flops
  can take that fall one edge apart. The read data therefore takes no reset
  and loads only when an answer is seen, and the acknowledge phase
  synchronizer takes no reset either, so that this load changes only at a
  ``reg_clk`` edge. An acknowledge given at the first edge after the fall
  then carries its whole answer. After the reset, busy holds the load off
  until the core's acknowledge phase, reset with the core half, is seen
  again, a few edges of each clock, well within the minimum reset length.
- Core and register flops use synchronous reset. The reset synchronizers
  are the only flops with an asynchronous reset, and they stay off the scan
  chains. The two phase synchronizers of the handshake take no reset.
- With ``scan_mode`` at 1 the reset synchronizers pass their ports straight
  through, which gives the tester direct control of both resets.
- Placement. The six reset synchronizers are held in the north strip under the
  reset pins. The placer sets each distribution register among its loads,
  and each drives a buffer tree of its own region. The hop from the
  synchronizer to each distribution register, up to about 770 um to the
  south slices, and the hop from each distribution register to its loads are
  timed as any other core path, in one cycle. A single distribution register
  for the west strip, the channels and the slices was placed in the west
  strip in run p6 r1, 380 um and 1.1 ns of buffers from slice 4's pin
  (-552.9 ps at placement).
- Timing. Both reset pins are asynchronous to both clocks. Their paths to
  the synchronizers are bound to 1 ns counted from the clock pin, not from the
  registers' mean clock arrival, and have no hold check. The synchronizers'
  own release is timed as a recovery check at their clock.

Behaviour
~~~~~~~~~

What each reset does at the ports is under Resets in the Interface document.
Inside the block the resets act as follows.

- Core reset alone. The contexts, open-frame registers, output FIFOs,
  arbiter counts, release FIFO and counters are cleared. While the register
  side sees the core in reset it keeps ``cfg_ack`` low and holds its request
  phase at its reset value. A pending request is then presented as a new
  one when the core is back.
- Register-port reset alone. The core half sees it, returns to idle and takes
  the register side's reset phase values. A command already sent to a slice
  is still answered once on ``cmd_done``, and the core half discards that
  answer. Cell traffic goes on.
- Both together. Each domain does both of the above, and they may be released
  in either order.

Minimum length
~~~~~~~~~~~~~~

We require each reset to stay asserted until it has reached, through the
synchronous path, all registers that it clears in its domain, and until the
other domain has seen it and acted on it. The second part keeps the
request and acknowledge phases of the two domains aligned whichever reset
ends first. We count one cycle wherever a reset enters a synchronizer from the
port or from the other clock, because the first stage can miss an edge that
falls in its setup window. The asynchronous clear of the synchronizers would
let a shorter pulse work in the core, but we do not count on it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - ``core_clk`` cycles
     - ``reg_clk`` cycles
   * - ``rst_n`` to the top's registers: port sampling (1), two synchronizer
       stages (2), distribution register (1)
     - 4
     -
   * - on to the slices: slice edge register (1), slice registers (1)
     - 6 in all
     -
   * - ``rst_n`` seen by the register side: sampling (1), two synchronizer
       stages (2), handshake registers and ``cfg_ack`` (1)
     -
     - 4
   * - ``reg_rst_n`` in the register side: sampling (1), two synchronizer
       stages (2), ``cfg_ack`` register (1)
     -
     - 4
   * - ``reg_rst_n`` seen by the core half: sampling (1), two synchronizer
       stages (2), sequence, phase, pending and RESULT registers (1)
     - 4
     -

The longest paths are 6 ``core_clk`` cycles and 4 ``reg_clk`` cycles. The
Interface document sets the minimum at 8 ``core_clk`` cycles and 4 ``reg_clk``
cycles, whichever is longer. The 2 spare core cycles cover a pipeline register
that the floorplan may add on the slices' reset input between the distribution
register and the slice edge.

Initialisation sweep
~~~~~~~~~~~~~~~~~~~~

After the core reset each slice writes ``PASS`` into all 64 words of its
state table (all eight lanes by mask) and links its free lists. Each link
macro has 128 words of four entries, and both are written in parallel, one
word per cycle, which makes the sweep 128 cycles long. A free list links the
rows of its bank in order. The state table is done in the first 64 of those
cycles. Right after the sweep the free-pool logic fills each recycle FIFO to
two entries or more from the free lists. Counter 5 then reads 1,024 and
counter 6 reads ``CONTEXTS``.

Ingress and pass pipeline
-------------------------

Edge *T* is the rising edge at which the ingress registers sample a cell.

.. list-table::
   :header-rows: 1
   :widths: 8 17 10 65

   * - Stage
     - Place
     - Loads at
     - Action
   * - I0
     - top, west strip
     - *T*
     - ingress registers capture ``ing_``
   * - I1
     - top, west strip
     - *T* + 1
     - header launch (``lk_valid`` decoded per slice from client [11:9],
       ``lk_other`` for the other slices), pass bus stage 1
   * - I2
     - top, channel
     - *T* + 2
     - lookup pipeline register drives the slices' ``lk_`` pins, pass bus
       stage 2
   * - I3
     - slice, west edge
     - *T* + 3
     - slice input register, state-table read address. In the top, pass bus
       stage 3 and the write-bus launch register
   * - I4
     - slice
     - *T* + 4
     - state table read, compare with the state writes in flight. In the
       top, pass bus stage 4 and the write-bus channel register, which
       drives ``wr_data``
   * - I5
     - slice
     - *T* + 5
     - verdict register (mode, frame rule, tail drop) drives ``vd_``, and
       ``wr_data`` is captured with it. In the top, pass bus stage 5
   * - I6
     - top, channel
     - *T* + 6
     - verdict pipeline register, pass bus stage 6 at the east strip
   * - I7
     - top, east strip
     - *T* + 7
     - pass output registers load the cell, ``pass_valid`` from the owning
       slice's ``vd_pass``

The pass latency is 7 cycles counted at the ports, as the Interface document
defines it, for all clients and slices. That is 2 cycles under the limit of
9. All slices see the same number of stages, and the workload run must show a
spread of 0 (figures ``pass_latency_max_cycles`` and
``pass_latency_spread_cycles``).

The write data is taken from the pass bus, launched at I3 and registered once
more near the slices at I4. I4 has one copy for each slice column, enabled by
its own I3 valid, so that each copy stands in the channel beside the two
slices that it writes. The data is on the slice pins two cycles after the
header, so it reaches the slice together with the verdict, and the delay line
sits once in the top and not in each slice.

A lookup takes the client's mode from the youngest state write of that client
that the macro cannot return yet. The macro returns the old word when it is
read in the cycle of a write. The compare covers that write and any still in
the write pipeline. Ingress does not stall. The first cell of a frame decides
for the whole frame. It passes if the mode is ``PASS`` or the sweep is
running, is stored or dropped by the tail-drop rule in ``HOLD`` and
``DRAIN``, and is discarded in ``FLUSH``. ``vd_valid`` is driven for each
``lk_valid`` cell.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - state table
     - one ``fakeregfile_64x64`` (two-port), 8 bits per client: mode (2),
       context (5), spare (1). The word is client [8:3], the lane client
       [2:0], written by mask
   * - contexts
     - ``CONTEXTS`` register groups: head, tail, count, tunnel, quota,
       client, tail cell metadata, open-frame flag, outstanding count
   * - link memory and free pool
     - two ``fakeregfile_128x64`` (two-port), banks 0 and 1 in the first and
       banks 2 and 3 in the second, 512 entries of 16 bits each as four lanes
       a word. One free list per bank threaded through the link memory, and a
       small recycle FIFO per bank in flops
   * - cell banks
     - eight ``fakeram_256x128`` (single-port). Bank *b* is two macros for
       the low and high 128 bits, and a cell address is bank (2) and row (8),
       1,024 cells
   * - drain engine
     - serves released contexts in command order, one chain at a time, one
       cell per cycle
   * - output FIFO
     - 8 entries of data (256), tunnel (16), client (9), context (5), start
       and end of frame, byte count (6)
   * - command unit
     - carries out HOLD, RELEASE, DROP, QUERY and COUNTER and answers each
       on ``cmd_done``
   * - counters
     - the eight counters under Commands in the Interface document, 16 bits,
       saturating

Link memory and free pool
~~~~~~~~~~~~~~~~~~~~~~~~~

A link entry holds the next pointer (10 bits) and the end-of-frame bit and
byte count minus one (1 + 5 bits) of the cell itself. It is written when the
next cell is linked behind the cell. The free lists use the same entries.

A freed cell goes into its bank's recycle FIFO and is pushed onto the free
list only when that FIFO is full. A slice that stores and drains in the same
cycle then needs no free-list access. Because the link memory is split by bank
pair, pops and pushes for the pair that the drain is not reading use the other
macro's ports in any cycle. Those for the pair that the drain reads use its
ports when the drain or the store leaves them idle. Recycle FIFOs are kept at
two entries or more per bank from the free lists whenever a link read port is
idle, starting right after the sweep.

The drain holds back in any cycle in which the four recycle FIFOs together
have one ready row or none and some bank can be refilled from its free list.
It then neither reads a link entry nor takes a cell, so both link read ports
are free for refills and every store finds a ready row. Without the hold, a
drain that keeps reading one link macro while the other pair's free lists are
empty leaves the stores only the drained bank. Each cycle in which the drain
yields that bank and then reads its link entry again costs one ready row,
until a cell of an admitted frame finds no bank at all (DR-4). The hold is
decided from the FIFO levels and the free-list counts, which are registers.

Cell banks and bank choice
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank does one access per cycle, and a store and a drain read must use
different banks. The store always wins, because ingress cannot stall. A new
cell is placed by these rules, in order:

#. Only banks that the drain does not read in that cycle and that have a cell
   ready in their recycle FIFO are candidates.
#. Among them, a bank other than the bank of the queue's tail cell is
   preferred, so that consecutive cells of a chain use different banks
   (SR-5).
#. Among those, the bank with the most free cells is taken.
#. If there is no candidate, the drain gives up its bank for that cycle, and
   the idle link read port pops a free list to refill a recycle FIFO.

The preference in rule 2 does not make the drain give up a cycle, which keeps
the release rate that DR-4 lost with a hard rule.

Drain engine
~~~~~~~~~~~~

The drain engine keeps the released contexts in a FIFO of context numbers and
serves them in that order. For each cell it reads the link entry, and in the
next cycle the cell bank, whose address is registered from the same pointer.
The link read data goes through the macro and lane select and the store bypass
into the next link read address. This loop is the slice's critical path.

- When the drain reads the link entry of a tail in the cycle in which it is
  written, or in the cycle after, it takes the pointer, end-of-frame bit and
  byte count from the store path (DR-7).
- The drain reads only when the output FIFO has an entry free, counting the
  reads in flight.
- ``dr_sof`` is set on the first cell of a context's queue and on each cell
  after an end-of-frame cell.
- ``FLUSH`` contexts are walked the same way, but their cells are freed
  without a bank read or an output.
- A ``DRAIN`` context that receives cells after its chain was read goes back
  into the drain order.
- A walk ends with the take of its chain's last cell or with a park at a tail
  whose frame is still open. In that cycle the engine pops the next context
  from the drain order and issues its first link read, so that the next
  context's first cell is taken in the cycle after the last cell of the walk
  before (bench run ``drain_switch``). An idle engine pops and, with an
  output FIFO entry free, reads in the same cycle. The pop at the end of a walk waits for a cycle with an output
  FIFO entry free, counting the reads in flight, and no drain hold. The
  cycle in which a walk finds its tail still open carries no cell.

A walk that stalls keeps its pointer but not its link entry. A full output
FIFO holds it before its next link read, and any other stall (a store taking
its bank, its bank's recycle FIFO above 6 of 8 entries, or the drain hold)
drops the entry and reads it again later, so a link written during the stall
comes from the macro or from the bypass above (``pipeline_no_bypass_stalled``,
bench run ``chains``).

The head of the next context, a pending read's pointer and the new cell
behind the tail are chosen from registers and the store path before the one
select through which the link read data reaches the read address, so the
change of context adds no logic to the loop.

The loop has 1,000 - 30 - 218 - 50 = 702 ps for the selects, the bypass and
the wire between the link macros, taking the clock-to-output time (218 ps)
and setup (50 ps) of the kit's abstract SRAM model. With the 10% derate that
sign-off applies to typical-only views it has 675 ps. That model is
typical-only, and these figures are estimates. The two link macros sit side by
side next to the chase logic, and the loop may use LVT cells.

The slice output FIFO of 8 entries sustains one cell per cycle from a single
slice, across changes of context as within one chain. An entry is held from
the bank read to the pop, which takes 6 cycles when the arbiter grants the
slice at once, and 8 entries cover that round trip with 2 to spare.

Command unit
~~~~~~~~~~~~

The top sends one command at a time, and the slice answers each exactly once
on ``cmd_done`` with ``cmd_status`` and ``cmd_data``. State writes from
commands, completions and the sweep share the state table's write port. HOLD
allocates a free context and sets its quota, RELEASE sets its tunnel, and the
counters are read by COUNTER.

Top
---

- The ingress stage in the west strip holds the I0 registers, the header
  launch, the write-data launch and the start of the pass bus.
- One lookup bus is shared by the eight slices and registered at I2. The
  write bus is registered at I3 for all slices and at I4 once for each slice
  column. The layout buffers or duplicates them further as needed.
- The pass bus has six stages (I1 to I6) of about 280 bits (data, client,
  frame flags, multicast flag, byte count and valid), clock gated by stage
  valid.
- The arbiter in the east strip keeps a count per slice of cells announced by
  ``dr_push`` and not yet granted. It grants at most one slice per cycle, in
  round-robin order from the last granted slice, and only while the release
  FIFO has room for all cells in flight. All slices have the same number of
  stages on ``dr_``.
- The release FIFO has 8 entries and drives ``rel_`` from its head.
  ``rel_ready`` acts on the pop in the same cycle without a register (DR-3).
  ``rel_client`` is the slice number followed by ``dr_client``. For each
  accepted cell the top returns ``dr_accept`` with ``dr_accept_ctx`` to the
  cell's slice. The ``dr_accept_ctx`` register has one copy for each slice
  column.
- A drain channel register holds zeros whenever it holds no cell. It is
  cleared in the cycle after its cell and during reset, so the merge of the
  eight channels is a plain OR with no valid select.
- Each release FIFO entry has a write enable register of its own. It is
  decoded one cycle ahead from ``dr_valid`` at the channel inputs and the
  one-hot write pointer of the next cycle, so the push decode and its fanout
  stay off the path from the channel registers to the entries and the head.
  The cycle in which a cell is written and the latency from ``dr_valid`` to
  ``rel_valid`` are unchanged.
- The register port sits in the north strip. Its register side captures each
  request and holds its address and data, and a request phase bit crosses to
  the core through an ``rpb_sync``. The core command unit decodes the op,
  sends ops 1, 2, 3, 5 and 6 to the slice named by client [11:9], answers
  other ops UNKNOWN itself, and waits for ``cmd_done``. It updates RESULT and
  sends an acknowledge phase bit back, and the register side then raises
  ``cfg_ack``. A phase bit that does not match the request in progress is
  ignored, and a stale acknowledge cannot complete a new request (DR-6).

The release FIFO sustains one cell per cycle while the latency from a grant
decision to the FIFO entry stays at 7 cycles or less. It is 5 cycles without
channel registers (the grant register, two cycles in the slice, the top's
input register and the FIFO write). This leaves room for up to two channel
registers on ``dr_grant`` and ``dr_`` together.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice contains eight bank macros and three register files.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 20 20

   * - Macro
     - Count
     - Size (um)
     - Area each (um²)
     - Area (um²)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - 1,404.5
     - 11,235.8
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - 280.9
     - 561.8
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.00
     - 234.1
     - 234.1
   * - total
     - 11
     -
     -
     - 12,031.7

All fakeram pins are on the west edge on M4. The two macros of a bank
therefore face each other across a shared pin channel of 20 um, one mirrored
(MY) and one not (R0). The channel serves 2 x 267 = 534 signal pins, and
nearly all of them leave it through its mouth at the central band. Across
20 um, M3 and M5 give 555 + 416 = 971 vertical tracks. The router derates
each layer by a quarter and the M5 straps take another tenth of M5, which
leaves about 690, so the pins take about three quarters of them. With 15 um
channels the first full pass overflowed in global routing. A bank is then
16.72 + 20 + 16.72 = 53.4 um wide and 84 um tall.

- Banks 0 and 1 form the north row, and banks 2 and 3 the south row, mirrored
  in Y. Two bank rows and a central band of 31 um give the first-cut height
  of 199 um.
- The two banks of a row take 106.9 um. The west strip, 24 um wide, holds the
  three small macros flush with the core edge and their logic beside them.
  The link macros are stacked in the north row, so that the pointer chase
  between their read ports stays within about 35 um, and the state table sits
  in the south row against the band.
- Write data, lookup and the command bus enter on the west edge within the
  height of the band. The output FIFO and the ``dr_`` and ``vd_`` pins are at
  the east edge.
- The slice routes on M1 to M5 only, and top wiring crosses it on M6 and M7.

The first cut is 147 x 199 um = 29,253 um². The macros take 41% of it. At the
utilization target of 53%, with macros counted, macros and cells fill
15,504 um², which leaves 3,472 um² for standard cells. That is what 22,000
cells take at 0.158 um² on average, which was the estimate for the first cut.
After the first synthesis the core is redone as (12,032 + cell area) / 0.53
with the height kept at 199 um, and only the width changes. The redone outline
and the cell area it was computed from are given in the runs table.

The first full pass showed that the height is set by routing, not by area.
The slice has only M2 and M4 for horizontal wiring, and the macros block
both, so every west-to-east wire crosses in the central band. About 2,000
nets cross any vertical line through the bank rows. With the small macros
at the band's west end, a band of 40 um left about 6 um beside them and
global routing overflowed by 87,951. A band of 55 um with the macros still
there left 28,990, most of it on write data nets that joined the two pin
channels of a row straight across the macros, and on scan links between the
west and east strips. The slice is now 147.2 x 225.2 um with a band of 55 um
that holds no macro:

- the small macros stand in the west strip, as above;
- each pin channel gets a write data register of its own, so that no write
  data net joins the two channels;
- the banks of a channel are selected first in the read multiplexer, so that
  one 256-bit bus leaves each channel's mouth;
- the west pins lie within the height of the band;
- the scan chains run in vertical bands, so that no scan link crosses a bank
  row.

Top outline
~~~~~~~~~~~

The slices form four columns and two rows, all written from the west, with
12 um channels between them. With the first-cut slice the array is
4 x 147 + 3 x 12 = 624 um wide and 2 x 199 + 12 = 410 um tall. The north
strip for the register port and the core margins bring the height to 440 um,
and the 2:1 outline then gives 880 um. The remaining 256 um of width is shared
by the west strip (ingress stage) and the east strip (arbiter, release FIFO
and pass outputs). The strips are far larger than their cells need, and the
east strip gives the eight drain buses room to converge on the arbiter. The
outline follows the redone slice with the same channels. With the slice of
147.2 x 225.2 um, the array is 624.8 x 462.4 um and the die is 490.3 um tall.
The earlier width of 919.8 um would give 1.88:1, so the die is widened to
956.1 um (1.95:1). The array is centred, which leaves each strip about 165 um
wide.

- Channels. A 12 um channel between two slice columns is about
  12 x 410 = 4,900 um² of rows.
  A pass bus stage of about 280 scan flops takes about 100 um² (an SDFHx1 is
  0.36 um²). A channel holds its bus registers, repeaters and taps with
  most of its area left for pin access to the slice edges. Its rows are
  shorter than the stock tap step serves, and the floorplan script places
  the taps there.
- Routing over the slices. M6 gives about 3,100 horizontal tracks across a
  slice row of 199 um. The heaviest place is over the east column, where
  three drain buses of about 300 wires, the write and lookup buses, the pass
  bus and the command wires add up to about 1,600 wires, about half of the
  tracks.
- Pass bus. The bus crosses about 880 um in seven register-to-register hops,
  with its stages in the strips and channels. The longest hop is then one
  slice column and a channel, about 160 um. With the platform's M6 values
  (0.0119 kΩ/um, 0.176 fF/um) that wire has 0.38 RC = 20 ps, against a cycle
  of 1 ns. One unrepeated wire across the die would take about 615 ps. The
  six stages are therefore set by the verdict path and not by the wire.
- Lookup and write buses. From the west strip to the west edge of the far
  column and on to the far row is about 680 um. With a repeater each 150 to
  200 um, the wire adds about 20 ps a piece, about 90 ps in all, before the
  repeaters' delay.
- Placement regions. The floorplan script (``flow/scripts/top_macros.tcl``)
  holds each register stage where its data flow puts it, and with it every
  cell whose loads all lie in that region:

  * west strip: ingress capture I0, in a 20 um band along the west edge;
  * channels: each column's I4 write data copy in the channel west of its
    column beside the south row, over 150 um up to the row channel; the
    write launch I3 beside column 1's copy, each in half that channel's
    width; the pass bus stages I3, I4 and I5 in the channels west of
    columns 1, 2 and 3 beside the north row. Each of these stages is set in
    five bands of its 150 um by bit, bit *i* of a stage of width *w* in band
    *i* x 5 / *w*, so that the same bits of successive stages share a height
    and their wires spread over it. The crossing with the row channel is
    left to the wires;
  * row channel over columns 1 and 2: the command unit and the lookup
    launch registers (I2), which drive every slice's command and lookup
    pins, within about 420 um of all of them;
  * drain channel registers: in a 40 um column just east of the array,
    each row's registers in eight bands of that row's height, each bit in
    the band of the slice pin that it captures, so that every drain wire
    crosses the array at about its own pin's height;
  * east strip: release FIFO, drain arbiter and merge, pass bus stages 6
    and 7 with the verdict pipeline, in an 80 um band along the east edge;
  * north strip: the register port and the reset synchronizers.

  Repeaters are kept off the slices, in the nearest channel or strip, and
  within each channel they are evened out over the row's height by at most
  20 um each, keeping their order.

Port margins
~~~~~~~~~~~~

The cycle left inside the block for each port path is the period minus the
external budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - External budget
     - Left inside
     - Inside path
   * - ``ing_``
     - 400 ps input
     - 570 ps
     - to the I0 registers
   * - ``pass_``
     - 400 ps output
     - 570 ps
     - from the I7 registers
   * - ``rel_`` outputs
     - 450 ps output
     - 520 ps
     - from the release FIFO head
   * - ``rel_ready``
     - 450 ps input
     - 520 ps
     - through the pop decision to the FIFO pointers and head registers
   * - ``cfg_``
     - 5 ns on ``reg_clk``
     - 4.97 ns
     - to and from the register-port registers

The 520 ps on ``rel_ready`` is the tightest of these. It is enough for an input
buffer, the pop decision and the load enable of the head and pointer
registers, and placed timing of that path must confirm it.

The slice's own port budgets follow from the rule that every signal between
the top and a slice is a register at both ends. Each hop has 970 ps after the
30 ps uncertainty. The slice side is short, because its port registers sit at
its pins: about 60 ps of buffer and wire and 55 ps of scan-flop setup for an
input, and clock-to-output plus one buffer into 10 fF (120 to 190 ps) for an
output. The top side crosses a 12 um channel and up to 100 um along the slice
edge (about 120 ps with a repeater), with about 60 ps of clock-to-output and
up to 50 ps of skew against the slice's mean clock arrival. We give the
outside 600 ps and the slice 370 ps on every port in the ``func`` mode, with a
minimum of 0. In the ``shift`` mode the functional ports get 6 ns and the scan
ports 3 ns, of which the top's own scan pins take 2 ns.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Contents
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the register side of the register port
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - register side of the register port

The clocks are asynchronous. The only crossings are the request and
acknowledge phase bits, each through an ``rpb_sync``, the data that those bits
announce, and the views of each reset in the other domain. The announced data
is set before its phase bit changes and held until the answer, so it is stable
whenever the receiving side samples it after the two synchronizer stages. The uncertainty is 30 ps
for setup and 8 ps for hold at the slow and fast corners.

- Clock gates are the kit's ICG behind ``rpb_clock_gate``. They sit on each
  context's register group, on each output FIFO entry and release FIFO entry,
  and on each pass bus stage. Their test enable is ``scan_en``, which opens
  them in shift mode. A gated register that has a reset gets its gate
  enabled during reset.
- Each level has one ``core_clk`` tree. The SRAM clock pins are taken off the
  clock net while the tree is built, and each then gets a leaf buffer of its
  own on the branch net that feeds the leaf of its nearest ungated register.
  Hung on a loaded leaf, an SRAM clock pin came about 60 ps after the
  registers, and every SRAM input needed that much more hold on top of the
  macro's own 50 ps. With its own leaf the SRAM is clocked slightly ahead of
  its neighbours.
- A context gate's enable holds only terms that are known early in the cycle.
  The cell count, which the late admit decision changes, runs on the free
  clock, and the order push, the return to ``PASS`` and the free open the
  gate of every context that their priority picks could choose. The
  registers behind a gate keep their own enables, so the wider enable
  changes no state.
- The top's ``core_clk`` tree has a trunk from the ``clk`` pin on the north
  edge to the die centre, and BUFx12 branches from there along the row channel
  to every sink region: the west, east and north strips and the three column
  channels. Trunk, branches and the chains to the slices' clock pins run on
  M6 and M7. They are built with a double-width, double-spacing rule, which is
  taken off before global routing, since the router drops it one net at a
  time under overflow. Each clock gate is copied
  for every cluster of at most 20 of its registers within 30 um, so that it
  stands with them. Every register group and gate cluster is padded to one
  mean arrival, built to about 950 ps at the slow corner, 760 ps at typical
  and 655 ps at fast with estimated wires, and every port register lies within
  50 ps of it at every corner. Each slice's clock pin is padded to lead that
  mean by the slice's own insertion delay, taken midway between the minimum
  and maximum clock tree paths of its timing views. Clock pins are built to
  at most 55 ps of slew at the slow corner, against the 60 ps limit at
  typical.
- In the slice, each port register lies within 20 ps of the mean clock
  arrival of the port registers after the tree (the port budgets count from
  that mean). A port register further off is moved to the clock net of the
  same source whose arrival comes nearest the mean, within 30 um, and no
  buffer is added in series. No clock sink is left on a net whose driver
  cannot reach it without crossing a macro.
- Both trees are built and balanced with wire values measured against
  sign-off's extraction of the routed level (``scripts/wire_calibration.py``),
  not the platform's single values. The router keeps the clock layers for
  nets between buffers only, so leaf nets run on M2 and M3 at about
  50 ohm/um, twice the platform's estimate. Leaf clusters are held to 20 um
  and 20 registers at both levels, so that no leaf wire is long enough for
  that difference to matter.

Power
-----

Each slice has rails on M1 and M2 and straps on M3 and M5, which reach the
fakeram supply pins on M4. The top has a mesh on M8 and M9, dropped to the
slices' M5 straps and to the top's rows. Feed points on M9 stand for the
chip's bump array, not whole straps.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20

   * - Macro
     - Count
     - Power each (mW)
     - Per slice (mW)
   * - ``fakeram_256x128``
     - 8
     - 4
     - 32
   * - ``fakeregfile_128x64``
     - 2
     - 2
     - 4
   * - ``fakeregfile_64x64``
     - 1
     - 1.5
     - 1.5
   * - total
     -
     -
     - 37.5

The macros alone draw 37.5 mW per slice, 54 mA at 0.7 V, and 300 mW for the
block. Over the first-cut slice that is 1.28 W/mm². A bank row is denser. Its
four macros and two pin channels cover 106.9 x 84 = 8,980 um² and draw 16 mW,
which is 1.8 W/mm².

The chip's bump array is taken as one bump per rail every 40 um in both
directions, with the VSS array offset from the VDD array by 20 um in x and in
y. Each bump pad is 16 um square. The top's M9 straps are 2.0 um wide at 8 um
a rail, so every pad lies on two straps of its own rail along its whole
length, and the feed points of the analysis are these footprints. The M8
straps are 1.6 um wide and drop onto each slice's M5 pins through about 640
stacks a rail, two cuts a via layer, and each channel between slice columns
carries two M5 strap pairs. The feed points are generated from the
floorplans' straps (``make feed-points``).

The slice is fed where the top's M8 straps cross its M5 straps, and both
levels are built to the same crossings. A VDD strap of M8 is centred 2.802 um
above each slice's south edge and then every 16.817 um, and each VSS strap
2 um above its VDD strap. The pitch is the top's slice row pitch (235.44 um)
divided by 14, so that both rows see the same crossings, and the phase puts a
strap pair over the centre of the state table and within 3 um of the centre
of each link macro.

The analysis takes each SRAM's current in at its centre, on its M4 supply
bars, which are 96 nm wide. Over the three register files the slice's M5
straps therefore stand at 0.496 um, a sixth of the core pitch of 2.976 um, so
that a via lies within 0.25 um of any point on a bar, and these straps are
supply pins too. With only the core straps over it, the state table dropped
13.1 mV (1.87%) in run p2 r6. The same routed slice with the denser straps
and the real M8 crossings dropped 4.14 mV on VDD and 4.35 mV on VSS (0.59%
and 0.62%).

The static drop is limited to 3% of the supply, and the drops of the two
levels add. We give 0.7% (4.9 mV at 0.7 V) to the slice, from its pins to its
cells, and 2.3% (16.1 mV) to the top, from the feed points to the slice pins
and the top's rows. The slice's paths are short but carry the bank rows'
density. The top gets the larger share because its drop depends most on how
the bumps feed M9. The logic's share of the power comes from the workload's
activity and is given with the sign-off figures.

Test
----

Every flop except the synchronizers, spare flops included, is on a scan
chain. Chains are stitched by location after placement and stay within one
clock domain. At the top a chain takes a horizontal band of flops. In the
slice a chain takes a vertical band, walked north and south, because the bank
rows leave no horizontal wiring between the west and east strips.

.. list-table::
   :header-rows: 1
   :widths: 25 12 38 25

   * - Level
     - Chains
     - Ports at the top
     - Flops per chain
   * - each slice
     - 12
     - ``scan_in`` and ``scan_out`` bits [12s+11:12s] for ``u_slice_s``
     - about 500
   * - top registers
     - 24
     - bits [119:96]
     - up to about 500
   * - total
     - 120
     - ``scan_in[119:0]``, ``scan_out[119:0]``
     -

- The ``reg_clk`` flops of the register port form separate chains among
  the top's 24.
- Every chain stays within one clock and one clock edge, so no chain needs a
  lockup latch. Hold between distant branches of one tree is met by the
  flow's hold repair, which sees the shift paths because the flow leaves the
  scan enable free.
- No chain ends on a synchronizer, and the synchronizers are not on chains.
- Spare cells take 2 to 3% of the cell area at each level. They are placed
  after the first global placement as clusters on a regular grid over the
  core, so that every part of the logic, the command decode and the
  state-table write that the A1 changes touch included, has a cluster within
  about 20 um. A cluster holds two scan flops, two each of NAND2, NOR2 and
  INV, and one each of BUF, AOI22, OAI22, AND2, OR2, XOR2 and NAND3, with
  its inputs on a tie-low cell of its own. Spare flops are on the
  ``core_clk`` tree and on scan chains.
- SLVT cells are held to 35% of the cells at each level.

Testbench
---------

The self-checking testbench drives the top level as the Interface document
describes it, and the reference model checks every port. Sign-off runs its
twelve runs at both levels and draws mutants at each level. The mutants below
survived a draw of the RTL. The top's draw at 5da19c4 leaves the first two,
and the third survived an earlier draw. We judge each one equivalent by the
argument given, which is not a proof.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level
     - Mutant
     - Why no port can see it
   * - top
     - ``we_in`` of ``u_bank_2_hi`` in slice 3 stuck at 1
     - Every access to the macro also writes. A store writes anyway. A drain
       read returns the old word, because the kit's model of the macro reads
       before it writes, and the row that it overwrites is freed by that
       read. No read sees that row again before a store writes both halves
       of it.
   * - top
     - term ``sendable && !in_order`` of the clock enable of context 12 in
       slice 4 stuck at 1
     - The gate opens in more cycles. Every register behind it has its own
       enable, and the enable as designed already opens the gate in each
       cycle in which one of those is true, so the extra edges change no
       state.
   * - top
     - reset term of ``open_client`` in the verdict stage of slice 7 stuck
       at 0
     - ``open_client`` is read only together with ``open_valid``, by the
       continuation compare and by the QUERY open-frame bit. The reset still
       clears ``open_valid``, and the only branch that sets it also loads
       ``open_client``, so a value left over from reset is never read.

Protocol models
---------------

The ordering protocol is model-checked in Murphi at the smallest size where
requests collide. The ``messages`` model covers commands, frames of two
clients, the context pool and a stalling release channel. The ``pipeline``
model covers the lookup path cycle by cycle with the state table, the
contexts, the drain engine and both return points. What the models leave out,
what they found and the decisions they needed are given in the Protocol models
document, and each counterexample is a directed testbench case.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Level
     - Cells (estimate)
     - Macros
     - Main contributors
   * - ``rpb_slice``
     - 22,000
     - 11
     - contexts, recycle FIFOs, output FIFO, write and read data registers
   * - ``adularia_rpb`` without slices
     - 15,000
     - 8 slices
     - pass bus stages, release FIFO, arbiter merge
   * - whole block
     - 191,000
     - 88 SRAMs
     -

These are estimates. ``CONTEXTS`` moves the slice size most, at about 80
flops and their update logic per context.

Revision A1
-----------

A0 is closed with spare cells in both levels. A1, the next stepping, adds two
changes by metal only, and both revisions are delivered. A1 changes only vias
and metal above M1. No cell is added, moved or resized, and a base-layer
comparison must show no difference from A0. The A1 netlist is proven
equivalent to the A0 RTL with the A1 change applied.

Return to ``PASS`` on acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the slice, the ``PASS`` write takes its enable from the condition that
frees a context (queue empty, no frame open or in flight, outstanding count
zero) instead of the A0 completion condition. A0 already computes both next
to the state-table write, because it frees the context and counts the release
on that condition. The client then returns when ``rel_`` accepts its last
cell, which closes the A0 window. The change sits on the slice's path from the
``dr_accept`` input register through the outstanding count to the state-table
write port, which must still close in one cycle on the A0 placement.

Multicast pass control
~~~~~~~~~~~~~~~~~~~~~~

Command op 4 (MCAST) sets a control bit that lets the multicast and broadcast
frames of held clients pass. A0 answers op 4 UNKNOWN.

- In A1 the top's command decode accepts op 4 and sends it to all eight
  slices at once. All slices leave reset in the same cycle and answer alike,
  so the top returns the answer of the slice named by client [11:9], as for
  the other ops.
- Each slice writes argument bit 0 into a spare flop, the multicast pass bit,
  and answers OK with data 0. The flop already sits on a ``core_clk`` leaf and
  a scan chain, and the core reset clears it.
- While the bit is set, a frame of a ``HOLD`` or ``DRAIN`` client whose first
  cell has ``lk_mcast`` set passes at the verdict stage. ``FLUSH`` clients
  still discard. The order between a client's passed multicast frames and its
  stored frames is free.
- A0 already registers ``lk_mcast`` through the verdict stage, because it
  counts stored multicast frames (counter 3). No flop is added on that path
  (DR-9).
