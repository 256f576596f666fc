Chains by clock net, and the first routed design
================================================

The flow was run from an empty build folder at commit adea667: synthesis, placement, the stitch that orders each chain by clock net, the tree, its repair, the global route with hold repaired on its own route, and the detailed route.
The RTL is that of the freeze (408d893).
Synthesis, placement, stitch and the tree ran on 8 threads, the detailed route on 14.

Synthesis and placement
-----------------------

Synthesis took 88 s, global placement 914 s and detailed placement 62 s.

Stitch
------

The stitch takes each chain's flops one clock net at a time: on the west half the groups of flops that share a leaf of the tree are walked from south to north by their centroid, on the east half from north to south, and each group is walked by location.
The 17 chains hold 1,081 or 1,082 flops on ``clk`` and 268 on ``pclk``, and the stitched-design check passed.
A chain now steps between clock nets 826 times in all, at most 87 times in one chain (chain 6), and the chains' wire grew from 28 mm to 81 mm over the 17.

Repair after the tree
---------------------

The tree was that of run 08 (1,476 delay buffers ahead of the early branches in seven rounds).

.. list-table::
   :header-rows: 1

   * - Repair after the tree
     - Run 09
     - Run 10
   * - hold on the global route before repair
     - -79.9 ps
     - -91.7 ps
   * - endpoints inside the 10 ps margin
     - 11,980
     - 4,879
   * - hold buffers from ``repair_timing -hold``
     - 7,588 endpoints left short (RSZ-0064)
     - 5,901, all endpoints within the margin
   * - mended afterwards
     - 3,314 endpoints, 7,149 buffers
     - none
   * - setup after the stage, placement estimates
     - -56.4 ps, TNS -0.83 ns
     - -45.3 ps, TNS -0.55 ns
   * - design area
     - 31,497 um2
     - 30,817 um2
   * - time
     - 21 min
     - 8 min

The steps between clock nets were most of the hold misses of run 09, and with the chains ordered by clock net the repair needed fewer than half the endpoints and no mending.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Global route
     - setup WNS at SS
     - hold WNS at FF
     - design area
   * - first route
     - -51.8 ps
     - -103.4 ps
     - 30,817 um2
   * - after slew and setup repair
     - -33.9 ps
     - -69.4 ps
     - 30,832 um2
   * - after hold repair on this route, mended in place
     - -208.7 ps, TNS -2.17 ns
     - -1.4 ps
     - 30,866 um2

The route ended without overflow, with usage of 44% on M2, 33% on M3 and 26% on M4, and 1,324,771 um of wire; the stage took 13 minutes.
Hold repair met 220 endpoints, and the route then held its hold (-1.4 ps), where run 09's fresh route after the repair had read -72 ps.

Setup fell to -208.7 ps, all of it at the write-data pins of ``u_cstore1``'s macro.
Its pins face west, and the unit's 974 hold cells, most of them from the tree's repair, fill the rows in front of them.
Legalization put the new hold cells on the far side of the macro: ``u_cstore1/hold19286``, which drives ``wd_in[219]``, stands just east of the macro, 9 um across it from the pin, and its wire adds 92 ps at SS, with 165 ps in the ``AO21x1`` before it, which now drives 29 fF.
A second setup repair after the hold repair, by sizing and new buffers only, changed nothing (RSZ-0062).
Of the 13,202 hold cells, 406 stand more than 8 um from a load, 137 of them in front of a macro pin.

The hold cells in front of the macros need room that placement leaves free, which the next run must give before the tree.

Detailed route
--------------

The detailed route was started below the route's setup floor (``ROUTE_SETUP_FLOOR=-250``), with at most three iterations (``ROUTE_ITERATIONS=3``), so that the first sign-off verdict, with every miss, comes out of this run.

The route took 103 minutes on 14 threads, 48.9 GB at its peak, so the machine swapped up to 27 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 20.6 min
     - 48,666
   * - 1
     - 31.7 min
     - 11,950
   * - 2
     - 21.8 min
     - 3,186

Of the 3,186 violations left, 1,211 are end-of-line keep-outs, 734 shorts and 579 metal spacings, spread over M2 to M7.
On the extracted routed design setup read -275.1 ps (TNS -3.41 ns) at SS and hold -11.9 ps (TNS -0.28 ns) at FF, with 1,123,632 um of wire, and one capacitance miss at ``u_backsub/w_write_data[309]_reg/QN`` (62 fF against 46).

The run ends at the routed database.
The ECO stage, finish, the GDS, the views and the sign-off did not run on it, so there is still no sign-off verdict.
The detailed route converges quickly once it starts (three iterations from 48,666 to 3,186), so a full route of up to 64 iterations fits a session.
Before the next route the macros' pin sides need room for hold cells, and the setup at ``u_cstore1`` has to be met at global route.
