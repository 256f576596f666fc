Rows reserved in front of the macro pins, and the first sign-off verdict
=======================================================================

The flow was run from an empty build folder on a new machine.
Synthesis, the scan swap, the floorplan, the power grid and the pins ran at commit 4972166; from global placement on, the flow was that of commit dc3674e, which keeps the rows in front of each macro's pin edge free through placement.
Those first five stages have the same scripts at both commits.
The RTL is that of the freeze (408d893).
Synthesis, placement, the stitch, the tree and the global route ran on 8 threads, the detailed route and the ECO stage on 14.

The same flow without the reserve (commit 4972166) was run beside it up to the repair after the tree, on the same netlist, and repeated run 10 to the figure: setup -2.7 ps after detailed placement, hold -91.7 ps on the global route before repair, 5,901 hold buffers.

Time
----

This machine took 199 s for synthesis against 88 s in run 10, and global placement took 1,451 s against 914 s, with the trial without the reserve running beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 199 s
     - 0.4 GB
   * - power grid
     - 187 s
     - 2.4 GB
   * - global placement
     - 1,451 s
     - 1.4 GB
   * - detailed placement
     - 185 s
     - 1.2 GB
   * - clock tree
     - 807 s
     - 2.5 GB
   * - repair after the tree
     - 1,195 s
     - 4.2 GB
   * - global route with repair
     - 1,387 s
     - 4.5 GB

Placement
---------

``flow/global_place.tcl`` put a placement blockage over the rows in front of each of the 11 macros' pin edges, 2.7 um beyond the halo, and ``flow/detail_place.tcl`` removed all 11 after detailed placement.
Setup after detailed placement read +3.7 ps (TNS 0), against -2.7 ps without the reserve, and the design area was 29,055 um2 against 29,037.

Tree and repair after it
------------------------

The tree put 1,329 delay buffers ahead of the early branches.

.. list-table::
   :header-rows: 1

   * - Repair after the tree
     - Without the reserve (run 10, repeated)
     - With the reserve
   * - hold violators on the global route before repair
     - 2,561 (1,194 at macro write-data pins)
     - 2,433 (1,268 at macro write-data pins)
   * - hold on the global route before repair
     - -91.7 ps
     - -148.7 ps, at ``u_qr_engine/chain_factor[1098]_reg/SI``
   * - endpoints inside the 10 ps margin
     - 4,879
     - 4,391
   * - hold buffers
     - 5,901
     - 12,375
   * - setup after the stage, placement estimates
     - -45.3 ps, TNS -0.55 ns
     - -33.5 ps, TNS -0.57 ns
   * - hold after the stage, placement estimates
     - -19.8 ps, TNS -0.67 ns
     - -33.4 ps, TNS -1.73 ns
   * - design area
     - 30,817 um2
     - 30,796 um2

With the reserve the worst hold misses gathered at the flops of ``u_qr_engine/chain_factor[1093]`` to ``[1104]``, fed from ``u_qr_engine/u_boundary/d_out``, and the repair took twice the buffers.
Of all hold cells, 1,124 stood more than 8 um from their nearest load after the stage, 516 of them at a macro pin, against 1,516 and 490 without the reserve; the probe that counted them is not part of the flow.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Global route
     - setup WNS at SS
     - hold WNS at FF
     - design area
   * - first route
     - -44.7 ps, TNS -1.45 ns
     - -47.2 ps
     - 30,796 um2
   * - after slew and setup repair
     - +0.1 ps, TNS 0
     - -43.7 ps
     - 30,812 um2
   * - after hold repair on this route, mended in place
     - +0.1 ps, TNS 0
     - -26.4 ps, TNS -0.04 ns
     - 30,856 um2

The route ended without overflow, with usage of 43% on M2, 33% on M3 and 25% on M4, and 1,300,414 um of wire.
Hold repair met 370 endpoints with 547 buffers.
Setup held at +0.1 ps after it, where run 10 fell to -208.7 ps at ``u_cstore1``'s write-data pins.
Where the hold cells of this repair were legalized was not measured.

Detailed route
--------------

The detailed route was started with ``ROUTE_ITERATIONS=1``, the default setup floor of -60 ps, so that the ECO stage, finish, the GDS, the views and the sign-off could follow in the same session on this slower machine.
With that limit the router ran two iterations, 0 and 1, not one.
The stage took 9,505 s (2 h 38 min) on 14 threads and 48.9 GB at its peak, with up to 23 GB in swap.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 59 min
     - 40,853
   * - 1
     - 84 min
     - 8,714

Of the 8,714 violations, 3,400 are end-of-line keep-outs, 1,976 metal spacings, 1,096 rechecks, 1,045 shorts, 750 end-of-line spacings and 447 cut spacings, most of them on M2 to M4.
The route has 1,099,851 um of wire.

.. list-table::
   :header-rows: 1

   * - Extracted routed design
     - Run 10
     - Run 11
   * - setup WNS at SS
     - -275.1 ps
     - -18.0 ps
   * - setup TNS
     - -3.41 ns
     - -0.06 ns
   * - hold WNS at FF
     - -11.9 ps
     - -30.4 ps
   * - hold TNS
     - -0.28 ns
     - -0.17 ns
   * - slew and capacitance misses
     - one capacitance miss, 62 fF against 46
     - one slew miss, ``u_backsub/place15188/A``, 384 ps against 320

Setup on the extracted route fell by 18 ps from the global route, and hold by 4 ps, inside the floor's allowance; the ECO stage takes both.

ECO stage
---------

The ECO stage failed at its first setup repair on the routed database: ``[ERROR RSZ-0074] Failed to build tree from global routes`` for the net ``u_apply/g_lane[0].u_lane/net12661``, driven by ``u_apply/g_lane[0].u_lane/place12662/Y``, whose route reached one of its nine pins.
The stage had not run before on a routed design.
Two changes were tried on a copy of the routed database, each stopped before the detailed route, and both failed with the same error on the same net:

- estimating the nets that repair edits from placement (``estimate_parasitics -placement``, then the extracted SPEF read over it), after ``global_route -start_incremental``;
- a full global route in the same process before ``global_route -start_incremental``.

Neither is committed; the stage is as it was, and it stays open.

Sign-off on the routed design without the ECO stage
---------------------------------------------------

So that every miss of the layout would be known in this session, the stages after the ECO were run by hand on the routed database, in a folder of their own outside the flow's build folder: the routed database stood in for ``eco.odb``, and ``flow/finish.tcl``, the GDS, both views and the bump sources were made from it with the flow's own scripts and make rules (``make -o`` on ``final.odb``).
Then ``signoff run signoff/itzehoe_mmse.toml`` ran on that folder with every check, and the project's own checks after it, without ``--record``.
This is not the ``make signoff`` of the flow, since the ECO stage is missing, and ``runs/signoff.csv`` was not recorded.

Finish took 12 minutes; it placed 970,024 fillers, every row site was taken, and both supply nets were connected.
On the finished design setup read -18.0 ps and hold -30.4 ps, as on the routed one.

The sign-off had not ended when this record was written; these are the checks that had reported, after 63 minutes on 8 workers:

- pass: lock, rebuilt, size, design, structure, bench, coverage, equiv, crossings, placement, gatesim (22 runs on the synthesized and the final netlist, the BIST runs among them), mutants (survivors 5, 6, 28 and 96, as before), grid, rtl, power, macros, parasitics, corners; antenna was not applicable (the kit has no antenna rules);
- fail, lvs: 361 shorts, from the unfinished detailed route;
- fail, drc: 14 of 17 rule items, on 131 of the die's 651 windows, among them 203 M4 bends, 156 and 188 M4 spacings and 44 V4 spacings;
- fail, electrical: 122 pins over the 320 ps slew limit at SS, worst ``u_backsub/place15188/A`` at 384 ps, and one at TT and FF (``output956/A``, 348 and 334 ps);
- fail, slack: setup -18.0 ps at SS on 12 of 37,103 endpoints (``u_apply`` lane sums), hold -30.4 ps at FF on 52 endpoints and -14.8 ps at TT on 2, the worst at ``u_cstore2``'s ``wd_in[221]``, in both modes.

IR, the clocks, routing, levels, goals and the project's own checks had not reported; they, and the verdict, are left for the next run.
Every miss above is in ``signoff/pending``.
