RTL freeze
==========

We freeze the RTL at commit ce332c4. The slice's RTL is unchanged since
commit 89eb075, from which slice run p2 r6 was built, and the top's RTL since
ce332c4, from which the fourth pass of the top was built. After freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure at freeze
     - Value
     - Run
   * - Slice outline
     - 147.204 x 225.180 um
     - slice p2 r6
   * - Slice utilization, macros counted
     - 53.9%
     - whole sign-off run of p2 r6
   * - Slice utilization, standard cells in the rows that the macros leave
     - 50.4%
     - ``check_utilization``, p2 r6
   * - Top outline
     - 956.1 x 490.3 um (1.95:1), register port on the north edge
     - ``check_outline``, top p4 r3

Why no further RTL change is needed
-----------------------------------

The first full pass took both levels through routing and GDS and through a
whole ``signoff run`` in the ``func`` and ``shift`` modes (slice p2 r6, top
p4 r3). We read every miss for a cause in the RTL and found none:

- The top's setup and hold misses follow its clock tree. Its registers see
  1,599 ps of latency at the slow corner against 729 ps at the slices' clock
  pins, and the gated ingress registers sit on a branch 370 ps earlier than
  their ungated neighbours. With ideal clocks the placed top was at
  -330.3 ps, from the core reset register's fanout and bus wires across the
  die, and no reported path is long in logic.
- The slice's setup miss (-44.7 ps, -33.1 ps after the second ECO round) is
  on the write data inputs at the pin channels, and its port skew on one
  clock gate's branch.
- The static drop of the slice is at the small macros' supply connections.
- The top's first final netlist showed twelve constant ``cfg_rdata`` bits.
  They are the bits that neither RESULT nor ID uses, as the register map
  defines them, and are listed as such in the sign-off configuration. The
  register port's crossings are the planned handshake: phase bits through
  two-stage synchronizers and held request and response words.
- The one start seed of 20 that had failed the bench's ``resets`` run from
  random register contents was a simulator artifact: a reset that starts low
  gives Verilator no falling edge, where the kit's flop clears on the level.
  With a real falling edge all 40 seeds pass (``make reset-random``).

The last top RTL changes (ce332c4) came from the top's placement reports:
registered release FIFO write enables, cleared drain channels, and an east
copy of the core reset.
