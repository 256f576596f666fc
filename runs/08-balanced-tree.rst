Balanced tree and hold on the global route
==========================================

The flow was run again from synthesis, with the synthesis that keeps the RTL's register names, the tree that splits long nets and balances its branches, and hold repaired on the global route's parasitics (run 07 gives the causes).
The RTL is that of the freeze (408d893), and the flow is at commit 0a23dbe.

Synthesis and placement
-----------------------

Synthesis gave 104,004 cells and 27,100 um2 (104,114 and 27,129 before), and the outline of the freeze still holds the design at 48.5% with the scan flops.
Global placement took 28 minutes.
After detailed placement setup stood at -2.7 ps on one endpoint, against -1.6 ps in run 04.
The stitch made 17 chains, sixteen of 1,081 or 1,082 flops on ``clk`` and one of 268 on ``pclk``, and the floorplan check found all of them.

Clock tree
----------

``repair_clock_nets`` split 116 long nets, 64 nets were split between registers and other clock cells, and the balancing loop added 1,476 delay buffers in seven rounds.

.. list-table::
   :header-rows: 1

   * - Core register latency at SS
     - Run 08 without balancing
     - Run 08
   * - 1st percentile
     - 446 ps
     - 529 ps
   * - median
     - 508 ps
     - 561 ps
   * - 99th percentile
     - 572 ps
     - 591 ps

.. list-table::
   :header-rows: 1

   * - Before repair
     - Run 06
     - Run 08
   * - setup WNS / TNS
     - -168.2 ps / -19.1 ns
     - -151.4 ps / -11.3 ns
   * - hold WNS / TNS (both corners)
     - -104.9 ps / -95.0 ns
     - -77.4 ps / -116.4 ns

Repair after the tree
---------------------

Slew, capacitance and setup were repaired on placement estimates, then hold on the parasitics of a global route read back over the estimates.

.. code-block:: text

   repair_hold_over_route: hold -222.2694259756627 ps before repair
   [INFO RSZ-0046] Found 12125 endpoints with hold violations.
       final |       0 |   14942 |            0 |    +3.6% | -195.656 | -73316.031 | u_qr_engine/chain_factor[359]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   mend_hold: 3920 endpoints within 5.0 ps, 10215 buffers

On the route, hold stood at -222 ps on 12,125 endpoints, worse than the tree's estimate had shown (-77 ps), although the balancing had brought the core registers within 62 ps of each other on that estimate.
The global route lengthens some clock nets far beyond their estimate.
One example from run 07's route: ``delaynet_15_clk`` has a bounding box of 53 um and ten pins, yet at FF the clock took 102 ps from the output of its driver to the output of the next buffer, most of it in the wire.
Balancing on the estimate therefore does not carry over to the route, and hold repair then has to cover the skew of the route with data-path buffers: 25,157 in all, which cost setup.
After the stage setup stood at -120.4 ps (TNS -4.13 ns) on placement estimates, against -11.4 ps in run 06, and the design area grew to 31,713 um2 (53%).
The stage took 25 minutes.

The tree must therefore be balanced on the route's own parasitics, and the route should not detour clock nets.

Global route
------------

The global route of the stage, with the 25,157 hold buffers in, was still removing overflow after 47 minutes of extra iterations, and it was stopped there.
The run ends at the repaired tree, and no design went on to the detailed route.

Two trials on the tree of this run (``cts.odb``, after setup repair) looked for a tree that stays balanced on the route.

.. list-table::
   :header-rows: 1

   * - Branch latency of the core registers at SS
     - min
     - median
     - max
   * - tree's estimate
     - 544 ps
     - 559 ps
     - 606 ps
   * - global route, clocks on M4 to M7
     - 569 ps
     - 598 ps
     - 768 ps
   * - global route, clocks on M2 to M7
     - 575 ps
     - 594 ps
     - 778 ps
   * - balanced again on the first route (1,208 buffers), then routed again
     - 626 ps
     - 675 ps
     - 818 ps

Letting the clocks use M2 and M3 as well changed nothing, so the layer range is not what makes the late branches.
Balancing on one route does not hold on the next, since the new buffers change the routes of the clock nets, and hold on the second route was -270 ps (TNS -205 ns), against -223 ps (TNS -183 ns) before.
The late branches must be understood on the route itself before the tree is balanced again.

A route of the tree of this run, compared net by net with the estimate, shows where the delay is added.
Of its 4,215 clock nets, 76 gained more than 20 ps of wire delay at SS, and 9 more than 50 ps, at most 88 ps.
Nearly all of them are the first nets below clock gates of the QR engine and back-substitution, whose drivers stand within a few microns of each other near (150, 145): 33 of the 159 clock gates sit in one 20 by 20 um tile there, next to the registers they clock.
Each of these nets spans about 50 um from the same corner, so the clock nets crowd M4 and M5 there, and the route detours them.
The global router had kept 15% of the tracks of M4 to M7 in reserve.
Routed again without that reserve, the same tree showed the figures below, and the reserve is now taken off.

.. list-table::
   :header-rows: 1

   * - Global route of run 08's tree
     - M4 to M7 reserve 15%
     - no reserve
   * - clock nets more than 20 ps slower than estimated at SS
     - 76
     - 6
   * - largest increase of a clock net's wire delay at SS
     - 87.8 ps
     - 34.4 ps
   * - core register latency at SS, 99th percentile
     - 716 ps
     - 636 ps
   * - core register latency at SS, largest
     - 854 ps
     - 688 ps

Overflow, congestion and timing of the route without the reserve were not judged in this run.
The repair stage, started again on this setting, read hold on its own global route at -79.9 ps before repair, against -222.3 ps with the reserve, still with 11,980 endpoints inside the 10 ps margin.
Its result is left to the next run's record.
The next run repairs the tree and routes it with this setting, judged at global route, before the tree is balanced on the route's parasitics.
