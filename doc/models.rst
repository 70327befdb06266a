Protocol models
===============

The ordering protocol of the slice decides where every cell of a client goes
while hold, release and drop commands, the ingress lookup, the drain and the
release output act on the same client at once. We check it in Murphi with
Rumur before the RTL is written, in two models under ``model/murphi/``:

- ``messages.m``, a message model of one slice. Commands, cells, frames,
  contexts, the drain, the flush and the release output each move in atomic
  steps, in any order.
- ``pipeline.m``, a cycle model of the slice's lookup pipeline, its tables and
  its drain, with only the stalls and bypasses that the specification states.

Both are sized at the smallest point where requests collide: two clients, two
contexts and a few cells. Every rule that a property depends on is a constant
of the model. Each such constant is also run switched off, and that run must
fail with the expected property, so every check is seen to fail once. The
counterexamples are written up as directed cases in
``tests/cases/murphi_*.txt``.

Running
-------

``make model`` calls ``model/murphi/run.sh``, which runs outside CI and takes
about 13 minutes. An argument limits the run to the configurations whose names
contain it (``run.sh pipeline_no``). For each configuration the script copies
the model into ``build/model/`` with its constants set, translates it with
``rumur --threads 2 --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it for at most 300 seconds.
``MODEL_BUILD``, ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` change the
folder, the thread count and the limit.

A configuration passes when its verifier reports no error, or, when a failure
is expected, when it reports the named property. Anything else fails: a
missing ``rumur`` or ``cc``, a translation or compile error, a crash, a
time-out, a pass where a failure is expected, or a failure on another
property. The script ends with ``model: N passed, N failed`` and exits
non-zero on any failure or when nothing ran.

We checked the runner on scratch copies outside the repository. Each of these
made it exit 1:

- an accept that does not count down ``outstanding`` (two passing
  configurations then fail on ``outstanding matches the release path``);
- ``KEEP_OPEN_TAIL`` made ineffective, so that ``messages_open_tail`` passes;
- a ``PATH`` without ``rumur``;
- a translator whose verifier raises SIGSEGV (``verifier exit 139``);
- a 5 second limit on ``pipeline_a1`` (``over 5 s``).

Every invariant, assertion and liveness property of the two models was also
seen to fail once. Those that no configuration breaks were broken by 40
scratch mutations of the models, for example an accept in the wrong context,
a cell counted twice, a free without the drain order updated, or a dropped
context that leaves its frame on ``rel_`` open for ever or closes it too
early.

Properties
----------

Both models check the same properties, except the lead, which needs cycles.

================================ ==============================================
Property                         Check
================================ ==============================================
cell owned once                  every stored cell is in exactly one queue, of
                                 a context of its own client, and no free cell
                                 is in a queue
context owned once               a held client owns exactly one context, and a
                                 context in use belongs to exactly one held
                                 client or waits for accepts after its return
context not leaked               a context that has returned its client is
                                 freed at the accept of its last cell
data                             each released cell is the oldest live cell of
                                 its client, the live cells of each client are
                                 counted, and every frame on ``rel_`` starts
                                 with ``rel_sof`` and ends with ``rel_eof``,
                                 except one that a DROP ends, after which the
                                 client's next frame starts afresh
order, A1                        no cell is passed while a cell of its client
                                 is stored or on the release path
order, A0                        no cell is passed while a cell of its client
                                 is stored; cells on the release path may be
                                 overtaken
lead, A0 (pipeline model)        while ``rel_ready`` stays high, the last
                                 overtaken cell leaves ``rel_`` at most
                                 ``LEAD_BOUND`` cycles after the pass verdict
deadlock                         the host may stop at any point, after which
                                 no cell or command arrives and ``rel_ready``
                                 stays high; from every such state a state is
                                 reachable (Rumur liveness) where the release
                                 path is empty and every context is free, in
                                 ``HOLD`` or waiting for an open frame, and no
                                 state is stuck
================================ ==============================================

A message that a state does not expect is an explicit error. Every command is
either carried out or answered REFUSED exactly as the interface table says,
and the host may send any command in any mode. An accept for a context with
nothing outstanding, a drain read of a context that is not in use and a store
or frame in a context that the client does not own stop the run. In the
message model, so does a drain read for ``rel_`` of a client that has been
dropped.

Message model
-------------

The slice in ``messages.m`` holds the following:

- clients 0 and 1 and contexts 0 and 1;
- a pool of 3 cells, frames cut at 2 stored cells and admitted with 2 free
  cells (standing for 80 and 80), and a quota of 2 cells;
- cells with any combination of ``ing_sof`` and ``ing_eof``, so frames without
  an end cell occur, and cells of other slices, which close the open frame;
- the command unit with HOLD, RELEASE and DROP;
- the drain order and the drain, the flush, and the release path as one FIFO
  of 2 cells (output FIFO and release FIFO) in front of ``rel_``, with
  ``rel_ready`` toggled by the host;
- the accept, which in this model is made in the step of the transfer;
- the return to ``PASS`` at the A0 or the A1 point.

It leaves out cycle timing, the state table and its forwarding, the link
memory and banks, byte counts, the counters, the register port and resets,
the A1 multicast control, and more than one slice. Those parts that matter
for ordering are in the pipeline model.

Pipeline model
--------------

``pipeline.m`` steps the slice one core clock at a time. Cycle numbers are
slice cycles, and a cell of cycle *t* is on ``lk_`` at the slice input
register in that cycle.

====== ====== ===============================================================
Cycle  Stage  Model
====== ====== ===============================================================
t      I3     state table read; a state write of the same cycle is forwarded
              into the read data, as the macro returns the old word
t+1    I4     frame rule, mode and admission, verdict registered
t+2    I5     store (bank write, link write, context update), frame open and
              close, pass verdict
====== ====== ===============================================================

The slice holds the following:

- clients 0 and 1 (a scalarset, so Rumur folds their symmetry) and contexts
  0 and 1;
- the state table (mode and context), one write port shared by commands and
  returns;
- context registers for head, tail, count, the tail's end-of-frame bit, open
  frame, outstanding cells and the frame state on ``rel_``;
- the link memory, with a read returning data in the next cycle and a read in
  the cycle of a write returning the old entry;
- two banks, with two cells in bank 0 and one in bank 1;
- the drain, one link read per cycle with the bank read one cycle behind, one
  chain at a time in the drain order;
- a release path of one cell, offered on ``rel_`` 8 cycles after its bank
  read, the earliest that DR-1 gives for one slice;
- ``dr_accept_ctx`` arriving at the slice one cycle after the transfer.

In each cycle the host chooses an idle cycle, a cell of another slice
(``lk_other``) or a cell of client 0 or 1 (a one-cell frame, a first cell or a
last cell), together with any HOLD or RELEASE that will be carried out, and
``rel_ready``. The only stalls and bypasses are those that the specification
states. The ingress never stalls, a store wins a bank over the drain, and the
store path is bypassed into the drain's link data.

The model leaves these out:

- DROP and FLUSH, refused commands, and cells in the middle of a frame, so
  also the 80-cell cut (all in the message model);
- the free lists and recycle FIFOs, since a store takes the lowest free row of
  its bank, so the free-list traffic on the link ports (DR-4) is not checked;
- the preference for a bank other than the tail's bank (SR-5);
- payload and byte counts;
- arbitration across eight slices and the release rate, since the release
  path has a fixed length and holds one cell;
- progress under continuous traffic, because liveness is checked only after
  the host stops, so a drain starved by stores is not covered.

A store goes to the bank with more free cells among those the drain does not
read, and the drain yields when no other bank has a free cell.

Results
-------

Figures from one run of ``make model`` on this machine with two threads. The
states of a failing run depend on the thread schedule.

=================================== ============================== ============================= ========= =========== =======
Run                                 Switches                       Expected                      States    Rules fired Seconds
=================================== ============================== ============================= ========= =========== =======
``messages_a1``                     none                           pass                          647,439   8,330,279   66
``messages_a0``                     A0, A0 order                   pass                          350,919   4,486,391   33
``messages_a0_overtake``            A0, A1 order                   passed cell overtakes         787       4,146       0
``messages_chain_last``             no outstanding count           passed cell overtakes         1,843     10,429      1
``messages_accept_client``          A0, accept names the client    accept with none outstanding  1,676     9,679       0
``messages_event_return``           return at events only          deadlock                      3,285     19,661      0
``messages_event_return_tail_drop`` return at events only, no DROP deadlock                      3,377     20,433      0
``messages_open_tail``              open tail may be sent          end of frame lost             583       2,872       0
``messages_close_requeue``          no re-queue on close           deadlock                      1,845     10,101      0
``messages_drop_finish_frame``      drain finishes frame on DROP   cell read after its DROP      2,869     18,036      0
``pipeline_a1``                     none                           pass                          698,083   10,796,175  100
``pipeline_a0``                     A0, A0 order, lead bound 5     pass                          1,032,607 16,414,939  159
``pipeline_a0_overtake``            A0, A1 order                   passed cell overtakes         44,224    401,940     4
``pipeline_a0_lead``                A0, A0 order, lead bound 4     overtaking bounded            145,226   1,340,443   12
``pipeline_chain_last``             no outstanding count           passed cell overtakes         693,969   8,728,254   74
``pipeline_event_return``           return at events only          liveness                      982,721   14,118,665  129
``pipeline_no_forward``             no I4 forward                  cell follows a freed context  654       1,236       0
``pipeline_return_in_flight``       return ignores I4 and I5       cell follows a freed context  148       210         0
``pipeline_no_bypass_read``         no bypass, read cycle          stale link entry              9,576     57,200      0
``pipeline_no_bypass_held``         no bypass, cycle after         head of queue lost            8,035     48,319      0
``pipeline_no_bypass_stalled``      no bypass, drain stalled       stale link entry              257,135   2,986,616   28
``pipeline_no_yield``               drain keeps its bank           store and drain in one bank   5,896     33,106      0
``pipeline_open_tail``              open tail may be sent          end of frame lost             17,547    110,711     1
=================================== ============================== ============================= ========= =========== =======

Findings
--------

These are the cases that the specification fixes, each but the A0 window
start reproduced by switching its rule off.

- DR-1 (``messages_a0_overtake``, ``pipeline_a0_overtake``). Under A0 a client
  returns when its last cell leaves the bank, and its next frame passes while
  that cell is on the release path, even with ``rel_ready`` high. With the
  model's 8-cycle path the passed cell is on ``pass_`` 3 cycles before the
  held cell can reach ``rel_`` (``murphi_pipeline_a0_overtake.txt``).
- A0 lead bound (``pipeline_a0_lead``). With ``rel_ready`` high the last
  overtaken cell leaves 5 cycles after the pass verdict, and a bound of 4
  fails. The model does not check the 96-cycle bound, which depends on the
  arbitration of eight slices.
- SR-1 (``messages_chain_last``, ``pipeline_chain_last``). Without the
  outstanding count, A1 returns a client while one of its cells is still on
  the release path. In the pipeline model this is the case of the review: a
  new frame is stored and read behind the chain-last cell, and the accept of
  that cell returns the client. The message model finds it sooner through a
  DROP that finds the queue empty after the last read.
- SR-2 (``messages_accept_client``). An accept that names the client lands on
  the new context after a re-hold and leaves the old one leaked.
- SR-3 (``messages_event_return``, ``messages_event_return_tail_drop``,
  ``pipeline_event_return``). When completion is looked at only after events,
  a queue that empties during a discarded frame, or a RELEASE that meets a
  tail-dropped cell still in the pipeline, leaves the client held for ever.
- SR-4 (``messages_open_tail``, ``pipeline_open_tail``,
  ``messages_close_requeue``). A drain that sends the tail of an open frame
  loses its end of frame when the frame is then closed by a first cell, in
  the pipeline case a cell of another slice. A drain that moves on and is not
  woken by the close leaves the tail stranded. The pipeline model without
  that wake fails its liveness property in the same way (scratch mutation).
- DR-7, same cycle (``pipeline_no_bypass_read``). The drain reads the link
  entry of a tail in the cycle the store links a cell behind it, gets the old
  word and follows it.
- DR-7, cycle after (``pipeline_no_bypass_held``). The drain sends the tail in
  the cycle the store links behind it, using the entry read in the cycle
  before, and loses the head of the queue.
- DR-7, stalled drain (``pipeline_no_bypass_stalled``). The drain stalls with
  a returned link entry on a full release path or a store that takes its
  bank, for any number of cycles, and a store that links behind that cell
  during the stall leaves the held entry stale. The model keeps the entry over
  the stall and takes a link written meanwhile from the store path. The design
  reads the entry again after the stall instead, as the Drain engine section
  states, which gives the same pointer.
- A0 window start. The first passed cell is on ``pass_`` at *r* + 5 at the
  earliest, because the return is made from the registered count in the cycle
  after the read and waits while a cell of the client is at I4 or I5. The A0
  window section counts the bound from *r* + 3 and states this start, so the
  bound of 96 cycles keeps 2 more cycles of margin.
- Forwarding (``pipeline_no_forward``). A return writes ``PASS`` in the cycle
  a first cell of the client reads the state table, and without the forward
  the cell follows the freed context.
- Cells in flight (``pipeline_return_in_flight``). The open flag of a frame
  is set when its first cell reaches I5, so a first cell at I4 is not yet
  visible in the context, and a return in that cycle frees the context under
  the cell.
- Yield (``pipeline_no_yield``). With bank 1 full, a store and the drain need
  bank 0 in the same cycle.
- DROP of a draining client (``messages_drop_finish_frame``). The Interface
  lets a DROP end such a release inside a frame, and ``FLUSH`` frees the
  stored cells without output. The model sends only the cells read before
  the DROP and lets their frame end without ``rel_eof``. A drain that goes
  on to finish the frame reads a cell that was still stored at the DROP.

Decisions for the specification
-------------------------------

The models needed these choices, and they pass with them.

- A return waits a cycle behind a command, because both write the state
  table through its one write port. Under A0 the return therefore comes in
  the cycle after the last bank read, and a RELEASE of an empty queue returns
  in the cycle after the command.
- "In flight in the slice pipeline" means a cell of the client at I4 or I5.
  A cell at I3 needs no wait, because the I4 compare covers the state write of
  its read cycle. The compare then needs no write of the I4 cycle itself. A
  command in that cycle takes effect after the cell, and a return cannot
  happen in it.
- Under A1 the outstanding count includes an accept still in the
  ``dr_accept`` input register. Under A0 the context is freed when the count
  reaches zero.
- A frame counts as open from its first cell to its close whether it is
  stored, dropped by tail drop or discarded under ``FLUSH``. Passed frames do
  not count. The flag is set and cleared at I5, together with the store.
- A DROP ends a frame being stored at its last stored cell, as a new first
  cell would. The rest of that frame is discarded rather than stored into the
  ``FLUSH`` context, and the frame stays open, with its client in ``FLUSH``,
  until it closes on ``ing_``. The message model cuts the frame in the step of
  the DROP, and the design one cycle after the command.
- After a DROP the drain reads no more cells of the client. Cells read before
  the DROP still leave ``rel_``, and under A1 the client returns only after
  their accepts. The frame that those cells belong to can end on ``rel_``
  without ``rel_eof``, and the client's next released frame starts with
  ``rel_sof`` once the last of them is accepted.
- When a store and the drain's own update meet on a context in one cycle, the
  re-queue is decided after the drain's update. When the drain sends the tail
  in the cycle a store links a cell behind it, the new head comes from the
  store path.
- Admission at I4 counts the cell at I5 as allocated and uses the free count
  at the start of the cycle, so a cell freed by the drain in the same cycle is
  counted a cycle later.
- Bank ties are free. The model sends them to bank 1, the only rule under
  which its three cells reach the yield.

What was not checked
--------------------

- The 96-cycle A0 bound and any figure that depends on eight slices.
- DR-4 (free-list traffic, recycle FIFOs, release rate), SR-5 (bank
  preference), DR-5's 80-cell cut at cycle level, byte counts and payload.
- The register port, both resets and the initialisation sweep.
- The A1 multicast control.
- Progress of the drain under continuous ingress.
