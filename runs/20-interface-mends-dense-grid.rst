TAP, BIST and APB mends on the dense grid
=========================================

Run 20 is the first full run of the RTL with the TAP's falling-edge updates, the BIST engine's done after an abort and the APB registers' first-edge transfer (commit 0cc80f9), on the power grid with M5 and M6 at half pitch and M7 at twice its density (commit aa56d95) and with the clock-tree stage that moves clock cells out of the macro channels (commit 68122f7).
The build folder was empty (``/var/cache``, linked as ``build``), and ``make signoff RECORD=1 THREADS=8`` ran it from synthesis, at commit 0cc80f9 for the flow and the RTL; the later commits of the run's session changed the bench, CI and the documents only.

Stages to the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
     - Run 18
   * - synthesis, scan
     - 128 s, 11 s
     - 15,423 um2 of cells with scan flops at the floorplan stage
     - 15,431.7 um2
   * - floorplan, grid, pins
     - 7 s, 116 s, 10 s
     - 51.93%, aspect 1.6000
     - 51.94%
   * - global and detailed placement
     - 1,056 s, 101 s
     - setup -0.64 ps
     - +0.46 ps
   * - clock tree
     - 514 s
     - 303 clock cells moved out of 6 macro channels under 20 um; 174 leaf buffers moved to their registers, 154 leaf nets split, 1,100 delay buffers; setup skew 249.0 ps
     - no channel move; 91 leaf buffers, 160 nets, 913 delay buffers; 296.4 ps
   * - repair after the tree
     - 647 s
     - hold -100.7 ps before repair, 2,117 hold buffers; setup -2.78 ps, hold -3.25 ps after
     - -95.0 ps, 2,721 buffers
   * - global route with repair
     - 946 s
     - no overflow; setup -46.6 ps before its setup repair and -12.4 ps after; hold -112.6 ps before its hold repair (shift paths into ``u_backsub`` and ``u_est_ingress``), 85 hold buffers; after repair setup -8.37 ps and hold +2.44 ps at FF
     - 56 buffers; +0.16 ps and +3.04 ps

Global route usage by layer: M2 44.8%, M3 36.1%, M4 27.9%, M5 14.1%, M6 25.2%, M7 3.3%; the denser straps leave M5 1,622,426 and M6 1,192,818 tracks of capacity (gcell edges).
A probe of the placed cells (not part of the flow) counted 150 clock cells in the factor store's channel between ``u_fstore1`` and ``u_fstore2`` (x 135.5 to 149.5 um), 120 of them BUFx12 and 13 ICGx2, against 326 in run 18 and 160 in run 19.
The global route's setup of -8.37 ps is at the near-met bar for the detailed route; the routed design and its ECO are judged below.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Violations
     - Time
     - Run 18
   * - first pass over the die
     - 35,471
     - 42.7 min
     - 29,628 in 28.6 min
   * - second pass over the die
     - 11,020
     - 58.3 min
     - 7,803 in 36.9 min
   * - repair passes 1 and 2
     - 3,099, 2,563
     - 49.9, 47.1 min
     - 839, 425 in 27.5, 15.5 min
   * - repair pass 3
     - 2,562 at 40% of the pass, when the run was stopped
     -
     - 318

The route ran on its 14 threads at up to 36.6 GB (the router's own peak), against 34.4 GB in run 18.
Every pass took 1.5 to 3 times run 18's, and the repair passes removed a fifth of the violations in two passes where run 18's removed half in each.
At that rate the three passes left would have ended near 2,000 violations after about 1.5 hours more, far above what the ECO's route has cleared, so the run was stopped in its third repair pass to compare the two grids on the same placement (below), and ``routed.odb`` was not written.
The router writes its violations only at the end, so their places are not known.

The run changed two things against run 18 in the back end: the denser grid, whose M5 straps at half pitch double the M2 to M5 via stacks that M3 and M4 must route around, and the clock cells moved out of the macro channels, which puts them at the channels' mouths.

Grid against route
------------------

A probe (not part of the flow) took run 20's ``groute.odb``, removed its supply wires, drew run 18's grid again (M5 and M6 at the kit pitch of 5.4 um with half pitch over the QR band, M7 at 10.8 um), routed it globally afresh and ran the route's first pass over the die on 14 threads.

.. list-table::
   :header-rows: 1

   * - Route's first pass
     - Violations
     - Time
   * - run 20's placement, run 20's grid (the run above)
     - 35,471
     - 42.7 min
   * - run 20's placement, run 18's grid (probe)
     - 29,767
     - 34.4 min
   * - run 18's placement and grid
     - 29,628
     - 28.6 min

The global route of the probe had no overflow, at 21.9% of its resources against 23.5% on run 20's grid.
The denser grid therefore accounts for the extra violations and time of the first pass, and the moved clock cells for none of it.
In the probe's first-pass report (28,706 entries), the 0.3 um bands at the M5 strap pairs' places on a 2.7 um pitch, where the M2 to M5 via stacks stand (on every other band outside the QR band on this grid), held 1.7 times the density of the rest of the pitch, and M2, M3 and M4 held 86% of the entries (12,728, 5,749 and 6,265).
The box at the mouth of the factor store's channel (x 125 to 160, y 90 to 110 um) held 3,064 of the 28,706 reported, eight times the die's mean density, which is where the clock-tree stage moves the channel's clock cells, so the move shifts the cluster of run 18 to the channel's open end rather than removing it.

Neither grid meets both the clock-tree drop and the route: the kit's pitch routed as in run 18, and the half pitch, which a probe put under the drop limit, slows and crowds the route.
The clock-tree drop lies in the M1 and M2 rails between a clock buffer and the nearest via stack, so denser stacks only where clock buffers stand, or clock buffers placed beside the strap pairs, are the candidates for the next run; neither has been tried.
