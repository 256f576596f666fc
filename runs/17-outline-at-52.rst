Outline at 52%, macros clocked ahead, delay cells for hold
==========================================================

Run 17 is the first on the outline of the requirements: a core of 297.216 x 185.760 um at 51.94% starting utilization and 1.600 : 1, in a die of 301.536 x 190.080 um (57,316 um2, against run 15's 62,091 um2), with the bumps on the 50 um grid centred on the die (commit 0dadc08).
It also carries two changes to the clock tree and hold repair (commit 88062b1):

- each macro's clock buffer is fed from the tree net whose arrival comes nearest to 80 ps (SS) ahead of the registers that launch into the macro, where it was at their mean latency;
- the kit's delay cells HB1xp67 to HB4xp67 are allowed during hold repair only.

The cause was read from the kit: the macros need 50 ps of hold at every corner on their inputs, and a register's clock-to-output at FF is about 20 ps, so a macro clocked with its launching registers needed about four BUFx2 on each of its 1,766 inputs.
Its reads lose nothing, because read data leaves a macro 218 ps after its clock.

The build folder of run 16 was lost, so run 17 started from an empty one (``/var/cache``, linked as ``build``) with ``make place THREADS=8`` and then ``make groute THREADS=8``, ``make route``, the ECO plan and the ECO stage in one chain.

Stages to the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
     - Run 15
   * - synthesis, scan
     - 109 s, 12 s
     - 15,431.7 um2 of cells with scan flops (freeze: 15,465 um2)
     -
   * - floorplan, grid, pins
     - 11 s, 121 s, 10 s
     - 51.94%, aspect 1.6000; the floorplan and utilization checks pass
     - 47.9%, aspect 1.551
   * - global placement
     - 1,146 s
     -
     - 1,096 s
   * - detailed placement
     - 82 s
     - setup -4.37 ps (TNS -0.005 ns)
     - +3.74 ps
   * - clock tree
     - 484 s
     - 104 leaf buffers moved, 132 leaf nets split, 1,164 delay buffers; setup skew 284.6 ps; the eleven macro clock pins within -20 to +32 ps of their targets
     - 1,329 delay buffers, 281.9 ps
   * - repair after the tree
     - 562 s
     - hold -87.9 ps before repair, 2,109 hold buffers; setup -17.0 ps (TNS -0.18 ns), hold -7.5 ps (TNS -0.06 ns) on estimated wires after legalization
     - -74.6 ps before, 7,686 hold buffers; -33.5 ps and -25.7 ps after
   * - global route with repair
     - 628 s
     - no overflow; hold -15.9 ps before its hold repair, 34 hold buffers; after repair setup -7.78 ps (TNS -0.034 ns), hold +5.16 ps at FF, 30,255 um2
     - -46.9 ps before, 347 buffers; +0.45 ps and -6.28 ps after

Hold repair after the tree and on the global route added 2,143 buffers, against run 15's 8,033 and run 16's 1,939 at the global route alone.
The two changes went in together, so their shares of that are not separated.
The tree itself is unchanged: its setup skew is still about 285 ps, and 1,164 delay buffers balance its branches.

An IR estimate on the placed design (``flow/ir.tcl``: a quarter of the inputs toggling, 377 mW, far above the workload's 110 mW) read 5.97% on VDD and 7.21% on VSS.
Run 14's outline read 6.74% and 7.83% on the same estimate.
Its worst cells lie in the apply lanes (``u_apply/g_lane[1]``), east of the sample buffer, and in the north-west, where the estimate ingress and back-substitution sit (``scripts/drop_map.py`` on the estimate's voltage files).

Detailed route
--------------

The detailed route runs on 14 threads.
The router's own lines place the memory in its first pass over the die, not in its setup: 1.6 GB at the end of pin access, 3.6 GB at the start of detailed routing, then 19.4 GB at 10% of the first pass, 30.4 GB at 20%, 35.3 GB at 30%, a peak of 45.1 GB at 80%, and 36.2 GB at the pass's end.
With the other work on the machine about 20 GB went to swap.
Memory that grows with the windows routed so far and falls back before the pass ends points at the router's windows in flight or at the allocator's per-thread arenas, not at the design's own data (3.6 GB).

The first pass over the die left 45,348 violations (run 16: 42,025) in 32.6 min:

.. list-table::
   :header-rows: 1

   * - Type
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - vias
   * - end-of-line keep-out
     - 10,083
     - 1,223
     - 3,374
     - 707
     - 294
     - 27
     -
   * - recheck
     - 5,272
     - 3,455
     - 1,359
     - 467
     - 126
     - 15
     -
   * - metal spacing
     - 760
     - 2,838
     - 2,067
     - 712
     - 272
     - 28
     - 151 on M1
   * - short
     - 2,220
     - 779
     - 2,122
     - 944
     - 598
     - 42
     - 300
   * - end of line
     - 1,628
     - 329
     - 646
     - 108
     - 55
     - 8
     -
   * - cut spacing
     -
     -
     -
     -
     -
     -
     - 2,315 (V3 937, V4 1,100, V5 228, V6 50)

M2 holds 44% of them, most of them end-of-line keep-outs beside the cells' pins, and M4 a fifth.

The route ended in 8,096 s (2 h 15 min) at a peak of 47.9 GB with swap in use (``/usr/bin/time``), against run 15's 6,928 s and 47.8 GB:

.. list-table::
   :header-rows: 1

   * - Step
     - Violations
     - Time
     - Router's memory at its end (peak)
     - Run 15
   * - first pass over the die
     - 45,348
     - 32.6 min
     - 36.2 GB (46.0 GB)
     - 40,664
   * - second pass over the die
     - 9,212
     - 43.9 min
     - 43.9 GB (46.8 GB)
     - 8,686
   * - repair passes 1 to 5
     - 1,205, 488, 212, 133, 92
     - 20.5, 9.8, 8.2, 6.8, 5.3 min
     - 40.5 GB
     - 941, 298, ..., 109

The 92 left lie on M3 to M6, 40 of them on M6 (19 shorts and 15 end-of-line keep-outs) and 32 on M5; they were not traced.
The extracted routed design reads setup -18.10 ps and hold -2.71 ps at FF, with one slew over 320 ps (``place13185/A``, 423.2 ps); wire length is 1,092,324 um.
The ECO stage could not start in the same session; ``routed.odb`` was kept in the build folder for it (below).

Router memory probes
--------------------

With the machine free, the router was started again on the same ``groute.odb`` and stopped at 10% of its first pass, to compare memory against the route's own 19.4 GB at that point on 14 threads (probe ``drt_mem.sh``, not part of the flow).
Two probes ran:

- 14 threads with ``MALLOC_ARENA_MAX=2``, to limit glibc's per-thread arenas: pin access alone had not ended after 16.5 min (the route's took 2.4 min), so the probe was stopped. Limiting the arenas serializes the router's allocations and is not a usable fix.
- 8 threads with the stock allocator: pin access took 4.4 min, and the sampler read 33.3 GB of resident memory 14.7 min after the start, in the first pass. The router's log was still buffered, so the share of the pass that had been routed is not known. The probe was then stopped.

So the memory does not scale with the thread count alone, since eight threads held about as much as fourteen did at 30% of the pass.

Two more probes ran once the ECO stage was stopped, both on ``groute.odb`` with the flow's routing layers and stopped at 10% of the first pass:

.. list-table::
   :header-rows: 1

   * - Probe
     - Threads
     - Memory at 10% of the first pass
   * - the route itself (window of 7 gcells)
     - 14
     - 19.4 GB
   * - jemalloc in place of glibc's allocator (``LD_PRELOAD``)
     - 14
     - 18.2 GB
   * - window of 14 gcells (``drt::step_dr 14 0 3 ...``)
     - 8
     - 11.2 GB

Another allocator saves little, so the memory is held, not merely kept by the allocator.
The router's source (``FlexDR::optimizationFlow``) explains it: the workers of a pass are created for every window at once and grouped into checkerboard sets and, within each, batches of a fixed size, and each batch is written back only when all of its windows are routed.
A batch's windows therefore hold their routing grids together, which grow with the area that they cover and not with the thread count.
Each window also carries a margin around its routing box, so small windows hold more grid per square micron of the die than large ones, and the window of 14 gcells took 42% less at the same point.
The router's batch size has no command option in this build.
A route with the larger window in its two passes over the die is the candidate for the next run; its violations and its run time against the window of 7 are not known yet.

ECO stage
---------

The ECO plan (``make build/itzehoe_mmse/eco_edits.tcl``, 374 s, 5.3 GB) read the routed database with its SPEF at setup -18.10 ps (TNS -0.171 ns) and hold -2.71 ps.
It inserted 34 buffers for slew, swapped 199 cells to faster flavors for setup, and inserted 28 hold buffers: 62 new cells, 203 swaps and 66 moves in all.
On its own estimates, after legalization of the new and resized cells, it left setup at -8.87 ps (TNS -0.035 ns) and hold at -5.13 ps.

The stage's route then stopped four times in its pass over the whole die with ``DRT-1231``, each time at a pin of a net that the edits had not touched, and each start costs 15 to 25 minutes before the stop:

.. list-table::
   :header-rows: 1

   * - Start
     - Pin without an access point
     - Share of the pass routed
   * - 1
     - ``u_est_ingress/chain_rows[3711]_reg/SE``
     - 10 to 20%
   * - 2
     - ``u_est_ingress/chain_rows[3280]_reg/SE``
     - 30 to 40%
   * - 3
     - ``u_backsub/g_diag[2].inverse[12]_reg/D``
     - not kept
   * - 4
     - ``u_est_ingress/chain_rows[2999]_reg/SE``
     - 80 to 90%

Routing a listed pin's net again cured that pin, but another one stopped the next start, so the recipe's four starts ran out.
``flow/eco.tcl`` now catches a stop in the pass over the die too, and runs the pass again over windows two gcells further on (commit 2d0aef2), since the windows already routed keep their wires and ``design_is_routed`` still guards the end.
The fifth start, with the nets of five listed pins routed again, met no stop, so the catch has still not run on this design.
Its pass over the die took 28.3 min and left 2,941 violations, and its repair passes left 1,004 (33.1 min), 134 (10.4 min), 41 (8.6 min), 29 (10.0 min), 27 and 27.
From the second repair pass on, the router chose its tiles along the guides of the nets in violation and ran on about two cores, so each pass took 8 to 10 minutes however few violations were left.
With up to 42 such passes allowed, the stage could have run for several more hours, so it was stopped after the sixth, without writing ``eco.odb``.
Run 17 therefore has no ECO stage.
To read the grid, the tree and the electrical checks on this outline, the routed database was taken through the finish, GDS, views and sign-off steps in a folder of its own, as ``eco.odb`` (below); that design carries the route's 92 violations and none of the ECO's repairs.

Diagnostic sign-off of the routed database
------------------------------------------

The routed database was copied as ``eco.odb`` into a folder of its own and taken through ``make finish gds views views-check clock-tree`` with ``eco.odb`` held old (``make -o``), then ``make signoff-run`` with ``-j 12`` and the project's own checks; the finish and views ran with the scripts of commit 24c46a4 and ``signoff run`` at commit d09b499.
The finish stage took 637 s at 5.7 GB and left 949,688 instances, 836,402 of them fill and tap cells.
This is not a sign-off of record: the design has none of the ECO's repairs.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17's routed design, no ECO
     - Run 15's final design
   * - lock, rebuilt, size, structure, design, bench, equiv, coverage, crossings, gatesim, grid, mutants, rtl, placement, power, macros, parasitics, corners, exceptions, constrained, sdc, ir, faults
     - pass (23 checks)
     - pass
   * - ir
     - VDD 1.38% (8.67 mV at ``u_cstore0/u_macro``), VSS 1.40% (8.82 mV at ``u_sbuf1/u_macro``) at 110.28 mW
     - VDD 1.37%, VSS 1.26% at 110.18 mW
   * - routing
     - open: 18 rule items and 26 shorts, nearly all between ``cs_rdata`` nets in the combining store's channel
     - 2 M4 spacings
   * - lvs
     - fails: 15 shorts, from the same violations
     - pass
   * - drc
     - fails: 2 M4.S.1 beside a VSS strap at (83.46, 71.26) um, on the deck's 124 windows
     - pass
   * - slack
     - open: setup -18.1 ps (21 endpoints), hold -2.7 ps at FF (1) and -1.5 ps at SS (3)
     - setup +3.7 ps, hold -2.3 ps
   * - electrical
     - open: 95 pins over 320 ps at SS, worst ``place13185/A`` 423.2 ps
     - 16 pins, 347.5 ps
   * - clocks
     - open: clock slew at TT 85.8 ps on 2 of 17,628 pins; port skew of ``clk`` 93.7 ps against 50.9 at ``u_qr_engine/chain_factor[327]_reg``
     - clock slew 219.8 ps on 93 pins; port skew 47.9 ps
   * - goals
     - fails only on its stale row: the die of 57,316 um2 meets the goal
     - 62,091 um2
   * - record
     - fails: ``runs/signoff.csv`` holds run 15's figures, and this run was not recorded
     -

The sign-off run took 4,091 s to its verdict, ``SIGNOFF FAIL``.
The clock slew at TT fell from 93 pins over 60 ps to 2, with the leaf buffers kept in their registers' box and wide leaf nets split (commit ccc53f8).
The port skew of ``clk`` is new: ``u_qr_engine/chain_factor[327]_reg``, a port register, is clocked 94 ps after the mean at SS; it was not traced.
The routing misses confirm P1: the combining store's channel holds 2,084 pins and their hold cells in 14 um.

The project's checks on the same design: four-state simulation (0 of 32 control outputs unknown), scan shift (17 chains, 17,574 flops), SLVT share (1.9%), starting utilization (51.94%) and memory BIST on ``final.v`` (both runs pass, the stuck bit reported) pass; the read check of the views passes, and each of its six planted faults fails it.
The IR margin and clock-tree drop checks need a report that records the database, which a run with the build folder outside the checkout does not, so the ``ir`` check was run again with the folder linked into it (``--only ir``, 974 s): IR margin passes (VSS 1.75% at 1.25 times the power, against 3%), and the clock-tree drop fails at 16.73 mV (2.65% of 0.63 V) at ``clkbuf_leaf_146_clk_regs`` near the east edge, against 2% (run 15: 2.92%).
``own-check-faults`` did not run on this design.
