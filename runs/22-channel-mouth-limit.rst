Density limit at the channels' open ends
========================================

Run 22 takes run 20's synthesis, scan, floorplan and grid, whose inputs are unchanged, and places again with the density limit on the zones at the macro channels' open ends (commit e735be8, ``doc/physical.rst``, Flow), against the strip at the south mouth of the factor store's channel that held 451 of run 21's 685 route violations.
The files of run 20 up to ``io.odb`` were copied into a folder of their own under ``/var/cache``, and ``make`` started at global placement with 8 threads, beside run 21's ECO stage.

Placement
---------

The seven zones, 20 um deep and 4 um wider than their channels on each side, take cells to at most 40% of their rows during global placement.
A probe of the placed cells (not part of the flow) read the share of each zone's area under cells:

.. list-table::
   :header-rows: 1

   * - Zone (um)
     - Run 20, global placement
     - Run 22, global placement
     - Run 21, routed
   * - x 131.5 to 153.5, y 83.9 to 103.9 (south of ``u_fstore1`` and ``u_fstore2``)
     - 49%
     - 20%
     - 56%, 119 clock cells
   * - x 100.8 to 122.8, y 83.9 to 103.9
     - 49%
     - 18%
     - 54%, 108 clock cells
   * - x 162.2 to 185.0, y 83.9 to 103.9
     - 42%
     - 14%
     - 48%, 126 clock cells
   * - x 192.9 to 214.9 and x 240.3 to 262.3, y 44.2 to 64.2
     - 45%, 45%
     - 19%, 19%
     - 46%, 46%
   * - two zones beside ``u_fstore2`` at y 121.1 to 161.0
     - 25%, 23%
     - 7%, 7%
     - 26%, 25%

Global placement took 1,125 s (run 20: 1,056 s) and ended at setup -78.4 ps on its estimate (run 20: -75.1 ps); after detailed placement and its repairs setup read -0.31 ps (TNS -0.43 ps) against run 20's -0.64 ps, at 52% utilization.

Clock tree
----------

The stage of commit e735be8 also moved every clock cell out of the zones.
That tree balanced to 576.2 ps (run 21: 542.5 ps) with 1,561 delay buffers (967); its second pass moved 775 cells, up to 111.3 um, and at the stage's end the latest register, ``u_qr_engine/chain_factor[708]_reg``, arrived at 791.3 ps with a setup skew of 311.8 ps (run 21: 688.6 and 296.1 ps).
The stage was run again with the zones keeping their clock cells (commit 4aca466; the first tree's log is kept as ``cts_zones.out`` in the run's folder).
That tree balanced to 570.4 ps with 1,330 delay buffers; its passes moved 367 and 594 cells, up to 101.5 and 113.3 um, and at the stage's end the setup skew was 287.2 ps, with the latest register, ``u_core_reset/stage2_reg``, at 576.8 ps.
The balanced latency therefore rose with the new placement (run 21: 542.5 ps), not with the zones' clock cells, whose removal cost 6 ps there but 215 ps at the latest register after the second pass.
The comment of commit 4aca466 compared the first tree with run 21's, across the two placements; commit e2250ea states the comparison on the same placement, and since that changes ``flow/cts.tcl`` the stage runs again from the tree in the next start of ``make`` on this folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads, beside run 21's ECO stage)
     - Result
     - Run 21
   * - clock tree, again
     - about 11 min
     - 367 and 594 clock cells moved; 1,330 delay buffers; setup skew 287.2 ps
     - 411 and 611; 967; 296.1 ps
   * - repair after the tree
     - 612 s
     - hold -199.2 ps before repair on 4,313 endpoints, the worst on the shift paths into ``u_qr_engine/chain_factor``; 1,364 hold buffers, and the repair stopped at -119.2 ps ("unable to repair all hold checks within margin"); setup -34.36 ps and hold -57.93 ps at FF after
     - -141.9 ps before, 2,485 buffers; -25.20 and -15.13 ps
   * - global route with repair
     - 698 s
     - no overflow (24.41%; M2 46.1%, M3 37.6%, M4 29.2%); setup -62.3 ps before repair and -16.95 ps after (TNS -0.193 ns); hold -117.5 ps before, 33 hold buffers, and -128.39 ps after (at SS; -105.01 ps at FF), on one endpoint, ``u_qr_engine/chain_factor[968]_reg/SI``, which the repair left at -128.0 ps
     - no overflow (24.06%); -19.32 ps; -11.71 ps

At the global route the zone at the factor store's south mouth was 26% under cells (run 21, routed: 56%), and the box of x 140 to 150, y 85 to 105 um, where run 21's strip lay, held 325 cells over 25% of its area with 45 clock cells, against 662 cells over 55% with 52 in run 21's routed design.
The one hold miss of -128 ps is on the shift path from ``scan_in[11]`` into ``u_qr_engine/chain_factor[968]_reg``, whose input delay counts from the mean clock arrival.
A probe of its clock arrivals on the global route's database (placement estimates, FF) put that register's clock 113 ps after the launching reference, behind ``clkspread_77``: the tree stage's second pass had moved that leaf buffer out of the channel between ``u_fstore1`` and ``u_fstore2``, where its five registers stand, to x 86, y 126 um, west of ``u_fstore0`` and 91.5 um outside their box, with 143 ps of slew at the register.
Run 22's tree left 93 leaf buffers more than 40 um outside their registers' box; run 23 keeps leaf buffers in the channels.
The stage was run again from the tree at commit e2250ea and gave the same figures at the global route; its detailed route was not started, in favour of run 23's.
