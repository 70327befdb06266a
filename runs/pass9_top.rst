Top ninth pass
==============

Pass 9 starts from the tree database of p8 r3 (``pass8_top.rst``): the same
synthesis, floorplan, placement and tree, against the signed-off slice's
views. It changes only the global routing step and what follows it. The
flow runs at 8 threads up to global routing and at 14 in detailed routing.

Where the last overflow lies
----------------------------

Every gcell that p8 r6 left with overflow, and 184 of the 185 that it listed
after five extra iterations, is a horizontal gcell over a slice with a
capacity of 4 on M6 (the other is a gcell of capacity 1 in a row of M8 to M5
stacks). A gcell is 0.57 um tall and holds eight or nine M6 tracks (pitch
0.064 um). The router halves the capacity of a layer that takes fat vias in
every gcell above an obstruction of the layer below that crosses both a
gcell column and a gcell row boundary, and the slice abstract's M5 shapes do
that over part of each slice. 182 of the 185 lie in rows 18.24 um apart
(y = 34.77, 53.01, 107.73 um and so on: every 32nd gcell row, one of the
three rows in 32 that hold eight tracks). In the first route, 1,379 of the
2,024 gcells listed had a capacity of 1 (the rows of M8 to M5 stacks); after
five iterations one of them was left. A scratch route of the same
tree database with no extra iteration left 3,275 of overflow (2,369 on M6)
after 41 seconds, and the same route with the gcell grid's origin moved by
0.285 um in x and y gave the same gcells to the digit, so that option
changed nothing here.

Run p9 r1
---------

The global route with ten extra iterations and the repair after it allowed
on an overflowing route (b8c362a): the repair's two incremental routes with
the congestion allowed, the empty pair after the power recovery skipped.
The first route matched p8 r6's first ten iterations::

   M6            11248087       1326220           11.79%             1 /  0 / 25
   M7            12816263        617805            4.82%             0 /  1 /  4
   Total         47787420       4750941            9.94%             1 /  1 / 29

   listed after 5 extra iterations: 185 (184 of capacity 4); final: 24 gcells, all of capacity 4
   in the rows 18.24 um apart; 18 min 27 s; 2,888,250 um of wire

The repair of pin slew then ran at about 1,000 nets a minute for its first
27,000 nets and slowed to a few hundred a minute where it inserted buffers:
after 70 minutes it had passed 45,000 of the 57,203 nets with 545 buffers.
Five stack samples taken during it were all in the router's rerouting of
the changed nets (``FastRouteCore::run`` under ``updateDirtyRoutes``,
reached from the parasitic estimate of each new net), where the router's
maze rounds scan the whole grid for overflow. The run was stopped.

Run p9 r2
---------

The same, with no extra iteration for the routes of the repair. The first
route again left 29 (19 min 38 s). The repair went no faster: 15,000 nets
in 10.5 minutes, against about 13,000 at the same point of p9 r1, and the
stack samples were in the same rerouting (``getOverflow2Dmaze``,
``mazeRouteMSMD``), which runs its base maze rounds whatever the extra
iterations. The run was stopped. With overflow left anywhere, the repair
after global routing costs hours at this size, and the top's global route
does not end without overflow while the router halves M6 over the slices.
The repair therefore moves to the routed database, where it times with the
extraction (``flow/scripts/top_eco.tcl``, the stage ``flow-top-eco``), and
the global routing step skips it again on an overflowing route (d4baf01).

Run p9 r3
---------

The global route of p9 r1 without the repair after it (d4baf01), then
detailed routing at 14 threads and the finishing stage.

Detailed routing took 1 h 06 min at 14 threads, 21.3 GB at its peak, and
ended after seven iterations with no violation
(``pass9/adularia_rpb_p9r3_route.txt``)::

   iteration     0       1       2      3     4     5     6
   violations    20,754  2,345   1,666  57    3     2     0
   time          27 min  31 min  5 min  2 min 35 s  1 s   20 s

   Total wire length = 2696843 um.   Total number of vias = 728426.
   M2 425,598  M3 666,318  M4 254,051  M5 265,143  M6 753,894  M7 331,837 um

The 29 of overflow that global routing left were taken on without a
trace. p4 r3 had needed eleven iterations and 3 h 02 min at 12 threads.
