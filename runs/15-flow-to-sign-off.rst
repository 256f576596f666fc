Run 14's flow again, through to sign-off
========================================

The machine was replaced once more and run 14's build folder was not kept, so the flow of commit 4540f2d (unchanged at d77f4be) ran again from an empty folder, with the RTL of the freeze (408d893).
This machine is faster than run 14's: synthesis took 132 s where run 14 took 199 s.

The stages up to the global route ran with ``make groute THREADS=8``.
One background script then ran, each step once the one before it had ended: ``make route THREADS=8`` (the detailed route pins 14 threads), ``make build/itzehoe_mmse/eco_edits.tcl THREADS=8``, ``make eco THREADS=8`` (14 threads, pinned) and ``make signoff RECORD=1 THREADS=12``.

Stages to the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 132 s
     -
   * - power grid
     - 143 s
     -
   * - global placement
     - 1,096 s
     -
   * - detailed placement
     - 115 s
     - setup +3.74 ps, 29,055 um2, as in run 14
   * - clock tree
     - 517 s
     - 1,329 delay buffers ahead of early branches, setup skew 281.94 ps, as in run 14
   * - repair after the tree
     - 655 s
     - 7,686 hold buffers, setup -33.54 ps (TNS -0.456 ns), hold -25.70 ps, as in run 14
   * - global route with repair
     - 718 s
     - no overflow, 1,300,301 um on the first route (run 14: 1,298,427 um); after repair setup +0.45 ps (TNS 0) and hold -6.28 ps at FF, with 347 hold buffers (run 14: +0.05 ps, -5.8 ps, 364 buffers)

Every stage up to the repair after the tree gave run 14's figures exactly, at the same thread count.
The global route stage did not: its first route is 1,874 um longer, and its repair ended with other figures.
Its input database was not compared byte for byte with run 14's, which is lost, so where the two runs part was not traced further.

The estimated IR run on the placed design (``make ir``, one thread, 221 s) read run 14's figures: 6.74% on VDD and 7.83% on VSS.

Detailed route
--------------

The route ran on 14 threads in 6,928 s (1 h 55 min), at up to 47.8 GB with swap in use.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - Run 14
   * - pin access
     - 2.7 min
     -
     - 5.9 min
   * - first, whole die (stock row 0)
     - 26.5 min
     - 41,091
     - 40,664 in 56.6 min
   * - second, whole die (stock row 1)
     - 38.9 min
     - 8,507
     - 8,686 in 86.9 min
   * - repair 1
     - 19.1 min
     - 983
     - 941 in 49.4 min
   * - repair 2
     - 8.8 min
     - 398
     - 298 in 18.9 min
   * - repair 3
     - 6.6 min
     - 262
     -
   * - repair 4
     - 4.3 min
     - 150
     -
   * - repair 5
     - 3.4 min
     - 109
     -

The 109 violations left (``reports/route_drc.rpt``) are 43 shorts, 30 end-of-line keep-outs, 16 metal spacings, 14 cut spacings and 6 end-of-line spacings, many of them on M6 and M7 at the crossing bus's ``cs_rdata`` nets near x 234 um and x 249 um.
The extracted routed design read setup -19.7 ps (TNS -0.138 ns) and hold -10.1 ps (TNS -0.032 ns).

ECO
---

The plan (``make build/itzehoe_mmse/eco_edits.tcl THREADS=8``, 314 s) has 98 new cells, 100 placements and 13 swaps; on placement estimates for every net it read setup -23.5 ps and hold -16.2 ps.

The ECO stage's first attempt stopped 16 minutes into its first pass, at 60 to 70% of the die, with ``DRT-1231``: the pin ``u_est_ingress/chain_rows[2512]_reg/SE`` had no access point.
Its net was not among the 209 nets that the edits touched, and none of the cells in its row within 2 um of it had been moved or added.
A probe (the ECO script up to the route, then ``pin_access``; not part of the flow) found no standard-cell pin on a signal net without a preferred access point on the edited database, that pin included, so the router's stop could not be foreseen there.
The ECO stage now lists such a pin and starts again, with the pin's net routed again as well (``flow/eco.tcl``, ``flow/backend.mk``, commit 4c91b23).
The pin of the first attempt was put on that list from its log by the same ``sed`` line, since that attempt ran before the recipe had its loop; the second attempt (``make eco THREADS=8``) then started at 01:16.

Clock slew on the routed design
-------------------------------

Run 12 missed sign-off's clock slew limit (60 ps at TT) on 66 clock pins, at up to 176.5 ps, and run 14's probes found that the tree meets it on estimated wires.
Probes on this run's routed database (not part of the flow; OpenROAD's Python and Tcl on ``routed.odb`` and ``routed.spef``) traced the cause:

- at SS on the extracted routed design, 130 of 17,787 register clock pins exceed 60 ps; the worst are nine ``u_qr_engine/chain_factor`` registers at 208 to 222 ps, all on the leaf net of ``clkbuf_2_2_0_u_qr_engine/g_chain[0].g_off[0].off_clk``, a ``BUFx12`` at (150, 151) um whose registers lie at x 171 to 183 um and y 138 to 161 um, with 30.1 fF of wire;
- of the 75,476 um of wire on the 4,081 clock nets, 29,974 um lie on M2 and M3; that leaf net has 80.8 um on M3 of its 150.1 um;
- the global router gives its clock layers (M4 to M7, ``flow/routing_layers.tcl``) only to clock nets that drive no register pin; a leaf net is routed as a signal net, and the guides of the clock nets hold 24,185 boxes on M3 and 36,694 on M2 against 15,271 on M4.

The tree builder leaves some leaf buffers outside their registers' box, and some leaf nets span more than 50 um, so the long wire lies in the leaf net, on the layers of signal nets.
A probe ran the global route on this run's ``cts_repaired.odb`` (four threads, in a folder of its own) and timed the register clock pins at SS on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 60 ps at SS
     - Worst
   * - as built (this run)
     - 154
     - 208.5 ps
   * - 76 leaf buffers that stood more than 5 um outside their registers' box moved to the registers' median
     - 74
     - 136.7 ps
   * - the same, and 132 leaf nets whose registers span more than 40 um split in two, with a copy of the buffer on the same input net for the far half
     - 14
     - 105.8 ps (a clock gate's clock pin)

The global route's estimate reproduces the routed design's misses (154 pins against 130 in the extraction), so it serves to judge such changes.
The probes moved cells after the repair of the tree, without balancing the branches again or repairing hold, so their slack figures are not comparable.

The change was then made in the tree stage (``spread_leaf_nets`` in ``flow/balance_tree.tcl``, called from ``flow/cts.tcl`` after the registers that share a net with other clock cells get their own buffer, and before the branches are balanced), and the stages from the tree to the global route ran with it on this run's ``stitched.odb``, on four threads, in a folder of their own:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - With the change
   * - leaf buffers moved, leaf nets split
     -
     - 96, 132
   * - delay buffers ahead of early branches
     - 1,329
     - 1,361
   * - setup skew of the core registers (estimated wires)
     - 281.94 ps
     - 282.04 ps
   * - hold buffers after the tree
     - 7,686
     - 9,386
   * - after the repair after the tree (estimated wires)
     - setup -33.5 ps, hold -25.7 ps (TNS -0.89 ns)
     - setup -32.8 ps, hold -34.1 ps (TNS -2.25 ns)
   * - global route stage, after repair
     - setup +0.45 ps, hold -6.28 ps, 347 hold buffers, 30,822 um2
     - setup +0.14 ps, hold -7.04 ps (TNS -0.010 ns), 548 hold buffers, 30,671 um2, no overflow
   * - a fresh global route of ``groute.odb``: register clock pins over 60 ps at SS
     - 154, worst 200.2 ps
     - 11, worst 92.2 ps
   * - the same fresh route: setup and hold
     - -18.4 ps, -46.7 ps
     - -79.6 ps, -33.7 ps

The fresh global route (probe ``gr_slew.tcl``, not part of the flow) lays every net again, where the stage mends its route only where a repair changed a net, so its slack differs from the stage's.
Its 61 ps worse setup with the change came from the probe itself: it read the constraints before it estimated the new route's parasitics, so the port budgets, which count from the registers' mean clock arrival at the time the SDC is read, were measured on other wires than the paths were timed on; the worst path ran from ``s_est_tvalid`` to a clock gate in ``u_est_ingress``.
With the constraints read after the estimate, as ``flow/route.tcl`` does (probe ``gr_path2.tcl``), the fresh route read setup -18.4 ps (TNS -0.114 ns) without the change and -21.6 ps (TNS -0.269 ns) with it, and hold -46.7 ps and -33.7 ps as before.
The detailed route follows the stage's own route.
The change is in the flow from commit ccc53f8 on; this run did not use it, and its ECO and sign-off are run with that file held old (below), so that make does not rebuild its design from the tree.

ECO route and sign-off
----------------------

The second attempt of the ECO stage passed the place of the first one's stop.
Its first pass over the whole die took 26.2 min and left 2,091 violations, and its first repair pass, 27.4 min, left 842.
It then stopped in its second repair pass, again with ``DRT-1231``, at ``u_est_ingress/chain_rows[2823]_reg/SE``, on the net ``net16407``, which the edits had not touched either.
Both pins are the ``SE`` pin of an ``SDFHx1_ASAP7_75t_L`` placed ``MX`` in ``u_est_ingress``, each with a single preferred access point on M1 at the same offset in the cell, on scan-enable nets of about 50 registers; why the router finds no access point there in the ECO's process, and did not in the detailed route's, was not traced.
The router's source (its worker's setup of a net's pins) keeps only the access points that lie inside the window's routing box and stops with this error when a pin in the window has none left, so a pin whose one access point lies just across a window's edge stops it whenever its net is routed in that window; this reading was not tested on the design.
The stage's recipe listed the pin and started a third attempt at 02:20, with both nets routed again.
Each attempt costs about an hour before it reaches its repair passes, so routing one more net an attempt may not reach the end of the stage.
That attempt was therefore stopped after six minutes, and the repair passes now end a pass that the router stops with DRT-1231 and go on with the next, whose windows lie one gcell further on (``flow/route_steps.tcl``, commit 2d55f86); a stop in the first pass is still left to the recipe's new attempt.
The stage then ran again from 02:26 with both listed nets routed again, as ``make eco THREADS=8 -o flow/cts.tcl -o flow/balance_tree.tcl -o flow/route_steps.tcl``, since the detailed route stage reads ``flow/route_steps.tcl`` too and make would otherwise have routed the design again.
The machine stopped a few minutes later, in the router's setup; the build folder was kept, and the same command, with ``make signoff RECORD=1 THREADS=12`` and the same three files held old behind it, ran again from 02:58 on the next start.

The ECO stage ended this time, in 6,405 s (1 h 47 min), at up to 48.9 GB with swap in use:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - first, whole die
     - 24.1 min
     - 2,136
   * - repair 1
     - 27.0 min
     - 819
   * - repair 2 to 4
     - 8.7, 4.2 and 3.2 min
     - 202, 111, 86
   * - repair 5 to 10
     - 11.4 min down to 1.9 min
     - 57, 57, 21, 21, 3, 3
   * - repair 11 to 42
     - under a minute each, most of them skipped by the router as unchanged
     - 2

The router did not stop with DRT-1231 in any pass, so the catch in the repair passes was not exercised on this design.
The two violations left (``reports/eco_drc.rpt``) are M4 metal spacings at (234.70, 151.92) um and (248.74, 151.92) um, between the nets ``cs_rdata[0]`` and ``cs_rdata[256]`` and the macros ``u_cstore2`` and ``u_cstore3``.
Probes (not part of the flow) traced them: those nets leave the lowest pins (``rd_out[0]``, 0.048 um above the macro's edge) of ``u_cstore0`` and ``u_cstore1``, which stood on ``u_cstore2`` and ``u_cstore3`` with no gap, so the M4 wire that reaches each pin from the channel lies 0.048 um from the lower macro's obstruction; M4's spacing table asks 0.072 um between wide and minimum metal, and no route to that pin can keep it.
The floorplan now sets the lower pair two M4 tracks (0.096 um) lower (``flow/floorplan.tcl``, commit 04c84ce).
On the extracted design the ECO stage read setup +2.41 ps and hold -2.32 ps at FF, 30,833 um2, and one slew over its limit, ``u_backsub/w_write_data[676]_reg/D`` at 347 ps.

Sign-off
--------

``make signoff RECORD=1 THREADS=12`` built the finished database, the GDS and the timing views in 16 minutes and then ran ``signoff run`` with every check in both modes (6,356 s to its last check), then the project's own checks.
The verdict was ``SIGNOFF FAIL``: 23 checks passed, four were open on their rows in ``signoff/pending``, and three failed only because their rows had nothing left to list.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 15's final design
     - Run 12's final design
   * - lock, rebuilt, size, structure, design, bench, equiv, coverage, crossings, mutants, placement, gatesim, rtl, parasitics, corners, grid, power, constrained, exceptions, sdc, macros, goals, faults
     - pass
     -
   * - lvs
     - every item passes (0 shorts, 0 of 124,767 nets open); fails only on its stale row
     - 401 shorts
   * - drc
     - the deck's items pass on its 131 windows; fails only on its stale row
     - 14 rule items
   * - ir
     - VDD 1.37% (8.62 mV at ``wire16933``), VSS 1.26% (7.97 mV at ``wire16931``) against 2.4%; fails only on its stale row
     - VDD 2.88%, VSS 3.32%
   * - routing
     - open: the two M4 spacings above
     - 34 of 38 rule items, 982 shorts
   * - slack
     - setup +3.7 ps; open: hold -2.3 ps at FF in both modes on 1 of 36,999 endpoints, the scan path ``u_backsub/w_write_data[489]_reg/QN`` to ``w_write_data[945]_reg/SI``
     - setup -11.2 ps, hold -1.2 ps
   * - electrical
     - open: 16 pins over 320 ps of slew at SS in both modes, worst ``u_backsub/w_write_data[676]_reg/D`` at 347.5 ps and ``u_cstore3/hold21216/A`` at 332.7 ps
     - 7 pins, worst 373 ps
   * - clocks
     - port skew of ``clk`` 47.9 ps against 50.9 at SS (passes); open: clock slew at TT up to 219.8 ps against 60 on 93 of 17,628 pins, worst ``u_qr_engine/chain_factor[95]_reg/CLK``
     - 176.5 ps on 66 pins, port skew 60.2 ps

The project's own checks on the same database: four-state simulation, scan shift (17 chains, 17,574 flops), SLVT share (1.8%), IR margin (VDD 1.71% at 1.25 times the power, against 3%) and starting utilization pass; clock-tree drop fails at 18.42 mV (2.92% of 0.63 V) at ``u_backsub/delaybuf_21_clk`` at 1.25 times the power, against 2%.
Each own check's planted faults were caught.
The power at the workload is 110.18 mW, and the routed wire is 1,099,931 um (``runs/signoff.csv``).

``signoff/pending`` now has a row for each miss of this run with its figures, and no rows for lvs, drc, ir and the IR margin.
No sign-off run has been made with those rows; the next whole run is to show ``SIGNOFF OPEN`` if they are right.
The layout picture in the README is this run's final design (``reports/final.png``, reduced to 1,000 pixels).
