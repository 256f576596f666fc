Leaf nets parted at the macros, and repair margins at the global route
=====================================================================

Run 26 is the first full run from an empty build folder on a new machine: ``make`` from synthesis on, with the flow of commit 884fe9a, 8 threads up to the global route and 14 for the detailed route, as the Makefile pins them.
This machine's cores are slower than run 23's: synthesis took 226 s (run 15: 132 s) and the tree stage 986 s (run 23: 422 s).

What changed
------------

Two changes, each to a cause that run 23's sign-off read (``runs/23-channel-leaf-buffers.rst``):

- The tree stage parts every leaf net whose registers stand on both sides of a macro at the gap that holds the macro, before the leaf nets are spread and the branches balanced (``split_leaf_nets_at_macros`` in ``flow/balance_tree.tcl``; ``doc/physical.rst``, Clock tree).
  Run 23's clock slew (191.4 ps at TT against 60) and port skew (68.1 ps against 50.9) lay on leaf nets that reached across a factor-store macro.
  Run 24 parted such nets as an ECO on the routed design, and its route stalled over the macros; here the global and detailed routes see the parted tree from the start.
- The global route repairs setup to 30 ps above the limit and slew to 15% below it (``flow/route.tcl``; ``doc/physical.rst``, Routing).
  Run 23 lost 39 ps of setup from the global route to the extracted routed design (run 21: 25 ps), and its routed design had pins over the slew limit that the global route had not shown.

Synthesis, scan, floorplan, grid and placement have the inputs of run 22, and global placement ended at setup -78.43 ps (TNS -1.518 ns) on its estimate, as run 22's did (-78.4 ps); after detailed placement and its repairs setup read -0.31 ps (TNS -0.43 ps), as in run 22.

Up to the global route
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Run 26
     - Run 23 (same placement)
   * - clock tree
     - 986 s
     - 261 clock cells moved in the first pass, up to 91.5 um; 70 register nets split off clock cells; 41 leaf buffers added at macros; 115 leaf buffers moved and 136 leaf nets halved; balanced to 571.1 ps in eight rounds with 1,350 delay buffers; setup -214.41 ps and hold -109.76 ps before repair
     - 261 moved, up to 91.5 um; no parting at macros; 1,309 delay buffers, balanced to 569.2 ps; -214.5 and -127.2 ps
   * - repair after the tree
     - 1,043 s
     - hold -119.2 ps before repair on 4,458 endpoints; the log counts 96 hold buffer insertions (+1.7% of area), and the database then holds 4,862 ``HB4xp67`` hold cells and 18 mend buffers; setup -35.63 ps and hold -6.26 ps after
     - -125.6 ps on 4,101 endpoints; the log counts 2,457 hold buffers, and the baseline's database holds 4,320 ``HB4xp67`` hold cells; -17.19 and -9.55 ps
   * - global route with repair
     - 1,515 s
     - no overflow (24.09%); setup -67.33 ps before repair, -20.00 ps after the setup repair, and -16.09 ps (TNS -0.050 ns) at the end; hold -10.33 ps before its repair and +5.67 ps after; 4,913 hold cells
     - no overflow (24.01%); -37.63 ps before repair and -11.23 ps after (TNS -0.035 ns); hold -62.9 and +2.09 ps; 4,423 hold cells in the baseline's database

The run 23 column holds run 23's recorded figures; the baseline below, run 23's stages rerun on this placement, repeated them to every digit recorded at the tree stage and the global route, and gave the hold-cell counts, which run 23's record had not read off its database.
Run 26 has 542 more hold cells than the baseline after the tree.

The setup repair at the global route did not reach its 30 ps margin: it ended at -20.00 ps on the route's parasitics, and the last repair, after hold, at -16.09 ps.

Probes of the tree (scripts outside the repository):

- On ``cts.odb``, 6 clock nets that drive registers still have sinks on both sides of a macro (counting a macro whose width lies wholly between two of a net's sinks and whose height overlaps theirs, with the builder's dummy loads among the sinks), and 95 nets that drive only clock cells do.
  The baseline, the stages of commit 6404d11 (run 23's flow) run by the same ``make`` from run 26's stitched design to the global route, in a folder of its own with one thread, left 53 and 91; its logs repeat run 23's figures (407 cells moved before legalization, up to 66.6 um; 1,309 delay buffers; setup -214.51 ps and hold -127.15 ps before repair; at the global route's end setup -11.23 ps and hold +2.09 ps).
- Of the 6, a probe that ran the stage's steps one by one on ``tree.odb`` found none left after the parting and 4 after ``spread_leaf_nets``: each was a half of a leaf net whose registers stood west of ``u_fstore0``, south of it and in the channel east of it, which the parting does not count as a crossing, since no macro lies wholly between two of its registers' x positions; halved at the median of y, the half without the southern registers has the macro between them. The fifth is a net whose dummy load the builder put east of ``u_fstore1``, with its registers west of it; the sixth drives one register just north of ``u_sbuf2`` from a buffer that stands, with its dummy load, west of ``u_sbuf1`` and within its height. A second parting after the spreading, and dummy loads kept beside their drivers, would take the first five; neither is in run 26's flow.
- On ``groute.odb`` with the SPEF that the global route's hold repair wrote (before its last repair), the register clock pins' slew (the larger of SS and FF) reads:

  .. list-table::
     :header-rows: 1

     * - Register clock pins of 17,574
       - Run 26
       - Baseline
     * - over 60 ps
       - 36
       - 37
     * - over 80 ps
       - 13
       - 24
     * - over 100 ps
       - 2
       - 13
     * - over 150 ps
       - 0
       - 5
     * - worst
       - 101.7 ps at ``u_qr_engine/chain_factor[673]_reg``
       - 191.3 ps at ``u_qr_engine/chain_factor[514]_reg``, the register of run 23's worst clock slew at sign-off

  Sign-off judges clock slew at TT against 60 ps, and only the extracted routed design will show whether run 26 meets it.
- On the same, the timer's setup skew of ``clk`` is 333.3 ps, from ``u_qr_engine/chain_factor[934]_reg`` (774.1 ps) to ``u_fstore1/u_macro`` (466.7 ps); the baseline's is from ``u_qr_engine/chain_factor[878]_reg`` (776.6 ps) to ``u_fstore0/u_macro`` (441.9 ps).
- The worst setup endpoints on that SPEF are twelve clock-gate enables in ``u_est_ingress`` (-28.0 ps to -0.8 ps), on paths from the input ``s_est_tuser`` whose gates are clocked at about 338 ps, against the 599.4 ps of the registers' mean arrival from which the port's budget counts.

Detailed route
--------------

The detailed route ran on 14 threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 26
     - Run 23
   * - first pass over the die
     - 33,286 (1 h 11 min)
     - 32,716
   * - second pass over the die
     - 8,109 (1 h 27 min, 22 minutes of it beside a CI run on 8 threads)
     - 7,874
   * - first repair pass
     - 5,083 at 60% of its windows, about 40 minutes in
     - 555

Its memory peaked at 33.8 GB in the second pass.
The route was stopped in its first repair pass, since the time left on the machine would not have taken it and the ECO to the end: run 23's whole route took 1.6 hours on 14 threads, and this machine took 2.6 hours for the two passes alone.
Run 26 therefore has no ``routed.odb``, and no figure of run 23 changed.

Next
----

``make route`` from run 26's ``groute.odb`` (at least four hours on this machine), then the ECO, the finish stage and ``make signoff``.
Before the next full run, the tree stage's parting should also run after ``spread_leaf_nets`` and keep dummy loads beside their drivers, which would take five of the six nets left.
