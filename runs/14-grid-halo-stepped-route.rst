Power grid halo and the stepped detailed route
==============================================

The machine was replaced before this run and its build folder was not kept, so the flow ran again from an empty folder, with the RTL of the freeze (408d893).
Two changes from run 12's flow (commit 4540f2d):

- ``flow/pdn.tcl``: the macro grid's halo is 0.5 um instead of 1 um, so that the row nearest each macro's top and bottom edge gets its M2 to M5 vias (the cause of run 12's IR misses, ``runs/12-eco-replay.rst``);
- ``flow/route.tcl``: the detailed route steps the router, with its stock first two passes over the whole die and then at most ``ROUTE_REPAIR_PASSES`` (5) repair passes (``flow/route_steps.tcl``), in place of ``-droute_end_iter``.

The stages up to the global route ran with ``make groute THREADS=8``, the detailed route on 14 threads.
The project's CI (``.ci/run`` in a fresh clone with an empty ``HOME``) ran beside the first stages at commit 4540f2d and passed.

Power grid
----------

A probe (``pdn.odb`` read in OpenROAD's Python, counting the supply nets' via shapes on the rails of the nearest row along each macro's width; not part of the flow) compared the grid with both halos on the same floorplan:

.. list-table::
   :header-rows: 1

   * - Row
     - Halo 1 um
     - Halo 0.5 um
   * - under ``u_cstore2``, y 104.22 um
     - 0
     - 39
   * - under ``u_cstore3``, y 104.22 um
     - 0
     - 36
   * - under ``u_fstore0``, y 113.67 um
     - 20
     - 38
   * - over ``u_sbuf0``, y 44.82 um
     - 0
     - 18

Both grids were connected (PSM-0040 on both nets), and both logs hold the same 122 PDN-0110 warnings about M4 to M5 vias at the macros' pins.

The estimated IR run on the placed design (``make ir``, one thread: activity 0.25 on the inputs and 1.0 on the crossing bus, the specification's macro powers, 403 mW in all) read 6.74% on VDD and 7.83% on VSS (run 04, on the old grid: 7.60% and 7.24% at 376 mW).
The worst cells are now in ``u_apply/g_lane[1]`` around x 258 um, y 69 um, and the row under ``u_cstore2`` and ``u_cstore3`` drops at most 15.6 mV on VSS, against 49.3 mV at the worst cell.
This run's load is far above sign-off's workload (110.3 mW in run 12), so it ranks places rather than predicting sign-off's figure.

Stages to the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 199 s
     -
   * - power grid
     - 189 s
     -
   * - global placement
     - 1,587 s
     -
   * - detailed placement
     - 206 s
     - setup +3.7 ps, 29,055 um2, as in run 11
   * - clock tree
     - 865 s
     - 1,329 delay buffers ahead of early branches, as in run 11
   * - repair after the tree
     - 1,323 s
     - hold -74.6 ps on the global route before repair (run 11: -148.7 ps), 4,288 endpoints, 7,686 hold buffers (run 11: 12,375); after the stage setup -33.5 ps (TNS -0.46 ns) and hold -25.7 ps on placement estimates
   * - global route with repair
     - 1,279 s
     - no overflow, 1,298,427 um; setup +0.05 ps (TNS 0) and hold -5.8 ps (TNS -0.01 ns) at FF after repair, with 364 hold buffers

Placement and the tree are those of run 11, figure for figure.
The repair after the tree starts from a global route of its own, and that route differs from run 11's: the hold misses on it were half as deep, and the repair took 38% fewer buffers.
The power grid's new vias are the only input that changed before it; how they changed the route was not traced.

Leaf nets of the clock tree
---------------------------

A probe on ``cts.odb`` (not part of the flow) measured the spread of the sinks of every clock net that drives registers: of 1,932 such nets, 75 span more than 50 um (half-perimeter of the sinks' box) and 2 more than 70 um.
The widest are the gated product clocks of ``u_backsub/g_off[*]`` and ``g_diag[*]`` and the ``off_clk`` of the QR engine's chains, 9 to 14 registers over up to 51 by 23 um, each driven by one ``BUFx12_ASAP7_75t_L``.
These are the registers whose clock pins missed sign-off's 60 ps slew limit at TT in run 12.
A probe ran the clock-tree stage again on this run's stitched design, in a folder of its own and on one thread, with ``-sink_clustering_max_diameter 30`` added to ``clock_tree_synthesis``.
It made the tree worse for this purpose: 1,093 register nets instead of 1,932, of which 169 span more than 50 um, and the widest gated product clocks were unchanged (74.0 um for ``u_backsub/g_off[5].product_clk``), since those nets are built as branches of their gate's small tree, not as clusters.
The change is not made.
A second probe took ``repair_clock_nets`` down from 50 to 25 um: it inserted 1,208 buffers in 459 nets where 50 um inserts 158 in 117, and the latency of the core registers' tree grew (setup skew 370 ps against 282 ps on estimated wires), so it is not made either.
A third probe timed the register clock pins of both trees at SS on placement estimates (``estimate_parasitics -placement``, the tree propagated): of 17,787, only 4 exceed 60 ps on this run's tree (worst 62.0 ps at ``u_qr_engine/chain_factor[84]_reg/CLK``), and one on the 25 um tree (80.4 ps).
The tree itself therefore meets the slew limit even at SS on estimated wires; run 12's 176.5 ps at TT came with the detailed route's wires, where the worst leaf net ran largely on M3 with segments of 622 and 838 ohms although the global route gives clock nets M4 to M7.
That points at the detailed route's layers for clock nets, which the extracted design of this run will show.

Detailed route
--------------

It runs on 14 threads; its passes are recorded below as they end.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - Run 11, stock iterations
   * - pin access
     - 5.9 min
     -
     -
   * - first, whole die (stock row 0)
     - 56.6 min
     - 40,664
     - 40,853 in 59 min
   * - second, whole die (stock row 1)
     - 86.9 min
     - 8,686
     - 8,714 in 84 min
   * - repair 1
     - 49.4 min
     - 941
     - (run 13's ECO route: 10,327 to 2,139 in 83 min)
   * - repair 2
     - 18.9 min
     - 298
     - (run 13's ECO route: 2,139 to 418 in 27 min)

The router held up to 47.6 GB in these two passes, with up to 16 GB in swap; the machine has 47 GB.
The two passes match run 11's stock iterations 0 and 1 to within 0.5%, on a design whose power grid and hold buffers differ, so stepping the router by hand costs nothing against its own schedule.
The first repair pass, in the same process, took the route from 8,686 violations to 941 in 49 minutes.
Repair pass 2 left 298.
Repair passes 3 to 5, the write of ``routed.odb``, the extraction and the ECO plan were still to run when this record was written.
