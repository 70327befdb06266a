Top first full pass
===================

These runs place ``adularia_rpb`` on the taller outline of 919.8 x 490.3 um
that the slice's 225.2 um height asks for, with the slice views from the
slice's clock tree database (pass 1 r7 of the slice). Six threads.

The first global placement, which only places the cells roughly for the pin
placer and the scan stitcher, diverged in r1 once the top-level cells were
nearly spread::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum, and the HPWL has significantly worsened.

The overflow had come down to about 0.33 when the wire length jumped by half
in ten iterations. Smaller Nesterov steps (``-max_phi_coef 1.03``, r2) moved
the divergence later, and a stop at an overflow of 0.35 (r3) did not stop it.
In r4 that placement keeps the initial quadratic placement only
(``-skip_nesterov_place``). The main global placement then ended without
divergence, but detailed placement had not ended after 95 minutes and the run
was stopped. On the earlier outline (trial run r4) the same step took a few
minutes, so the cause lies in the new outline or in the placement that
global placement left, and it has not been found.

Before the next run:

- Look at the global placement's picture and the density at the strip
  regions' edges and in the 12 um channels, where detailed placement is
  likeliest to search without end.
- Check that the strip regions still leave room beside the taller slice rows.
