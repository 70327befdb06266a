Top fourth pass
===============

Run p4 r1 takes the top from the RTL of ce332c4 (unchanged since the third
pass) through every stage of the flow, eight threads, against the routed
slice of run p2 r6. The third pass had stopped at global routing, with M6
over the slice rows overflowing. This pass changes the supply stacks over the
slices and spreads the channel cells before anything else.

Supply stacks over the slices
-----------------------------

Over a slice only M6 runs horizontally. The M8 straps, 1.6 um wide at a 20 um
pitch, drop onto the slices' M5 supply pins every 3 um, and pdngen gave each
stack a full array of cuts (20 rows), so its pads on M6 and M7 were 1.5 um
tall. Every M6 track under an M8 strap was lost, and 2,425 of the congested
gcells of p3 r4 had no capacity at all. ``add_pdn_connect -max_rows`` now
limits each stack from M5 to M8, over the slices and in the top's own rows,
to two rows of cuts, and the pads on M6 are 0.13 um tall (checked by pdngen
on the p3 floorplan: 11,943 stacks, ``via6_7_120_1600_2_1_78_78``).

Channel cells over the row height
---------------------------------

Before every detailed placement of the place and tree steps, the cells in the
three channels between slice columns keep their order in y but are spread
evenly over the height of their slice row, 5 um clear of its ends
(``flow/scripts/top_off_slices.tcl``). Clock tree cells, flops, clock gates
and spares stay where they are. The global routing step leaves the cells
where the tree step put them.

Scratch routes of the p3 r4 tree database decided both changes, each on its
own copy with the flow's layer settings:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Scratch route of p3 r4
     - Extra iterations
     - Overflow
     - Wire (mm)
   * - cells in place, full arrays (p3 trial)
     - 3
     - 389,968
     - 2.75
   * - channel cells spread, full arrays (p3 trial)
     - 3
     - 39,878
     - 3.00
   * - channel cells spread, four rows of cuts
     - 3
     - 17,865
     - 2.93
   * - channel cells spread, two rows of cuts
     - 10
     - 831
     - 3.36

With four rows, 9,732 of the 10,000 listed gcells had a capacity of 3 on M6
and an overflow of 1 or 2. Global routing of the top now takes fifteen extra
iterations, and where overflow is left after them the flow skips its repair
after global routing (the incremental routes after it stop on any overflow)
and leaves the rest to detailed routing (``FLW-0994``).

Placement
---------

The spreading costs setup: the repeaters of a bus no longer stand at the
height of the pins that they drive. Placed with estimated wires
(``pass4/adularia_rpb_place_timing.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold, fast (ps)
   * - p3 r3, channel cells in place
     - -283.6
     - -12.0
     - +4.6
   * - p4 r1, channel cells spread
     - -330.3
     - -38.3
     - +4.6

The picture (``pass4/adularia_rpb_place.png``, same colours as in the third
pass) shows the channels filled evenly over each slice row.
