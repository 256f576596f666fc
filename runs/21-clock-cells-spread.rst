Clock cells spread out of piles
===============================

Run 21 takes run 20's synthesis, scan, floorplan, grid and placement, whose inputs are unchanged, and runs the clock-tree stage of commit 4be606f, which keeps every clock cell out of the macro channels and out of piles (``doc/physical.rst``, Clock tree), through the global route and the detailed route.
The files of run 20 up to ``stitched.odb`` were copied into a folder of their own under ``/var/cache``, and ``make`` started at the tree stage with 8 threads; the detailed route pins 14.

Clock-tree stage
----------------

Run 20 moved the clock cells of each channel under 20 um between two macros to just beyond the channel's open end.
A probe of run 20's tree (not part of the flow) counted 152 clock cells in the 10 x 10 um bin at the south mouth of the channel between ``u_fstore1`` and ``u_fstore2``, and 106 there at the global route, where the mean over the bins that hold any is about 7; the first pass of run 20's detailed route put eight times the die's mean density of violations at that mouth.
The stage now moves every clock cell out of the channels and out of any bin of 10 x 10 um that holds more than 24, to the nearest bin with room, weighing the wires from its driver and to its sinks.
Three trials of the rule were run on the same stitched design; the stage was stopped after its balancing had reported its target in the first two.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells moved after the build
     - Farthest move
     - Balanced latency target at SS
   * - run 20: channels only, to the open end
     - 303
     - up to the channel's height of 84 um, straight down
     - 508.1 ps
   * - 15 cells a bin, cells over macros moved too, bins chosen by the distance to the sinks
     - 661
     - 141.9 um
     - 786.2 ps
   * - 24 cells a bin, bins chosen by the move and a quarter of the distance to the sinks
     - 411
     - 104.0 um
     - 565.2 ps
   * - 24 cells a bin, from the root down, by the wires from the driver and to the sinks plus half the move (commit 4be606f)
     - 411
     - 85.2 um
     - 542.5 ps

The clock path of the latest register of the second trial (``u_qr_engine/chain_factor[1406]_reg``, 923.8 ps against 491.5 ps in run 20's tree) showed a gated tree's clock gate and its root buffer, which stood together in the channel, moved 62 um apart, with the next level 78 um further on; hence the rule of the flow, which moves parents first and weighs the wire from each cell's driver.

The stage's second pass, before legalization, moved 611 cells, up to 95.1 um, since it also empties the channels of the leaf buffers that ``spread_leaf_nets`` put beside their registers.
At the stage's end the latest register (``u_qr_engine/chain_factor[141]_reg``) arrived at 688.6 ps against the balanced 542.5 ps, and the setup skew was 296.1 ps (run 20: 249.0 ps), with 967 delay buffers (run 20: 1,100).
A variant whose second pass left the channels alone and moved cells within three bins only (not committed) gave 261.0 ps of skew, but setup -121.6 ps and hold -15.27 ps at FF after the repair that follows the tree, against run 21's -25.2 and -15.13 ps, so it was stopped there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
     - Run 20
   * - clock tree
     - 434 s
     - 411 and 611 clock cells moved in the two passes; 205 leaf buffers moved to their registers, 154 leaf nets split, 967 delay buffers; setup skew 296.1 ps
     - 303 moved; 174, 154, 1,100; 249.0 ps
   * - repair after the tree
     - 536 s
     - 2,485 hold buffers; setup -25.20 ps, hold -15.13 ps at FF after
     - 2,117 buffers; -2.78 ps and -3.25 ps
   * - global route with repair
     - 564 s
     - no overflow (24.06% of the resources; M2 45.0%, M3 36.5%, M4 28.4%, M5 14.9%, M6 27.0%, M7 3.0%), 1,244,971 um of wire; setup -48.5 ps before repair and -19.32 ps after (TNS -0.145 ns); hold -46.9 ps before, 48 hold buffers, -11.71 ps at FF after (TNS -0.022 ns)
     - no overflow (23.5%); -8.37 ps and +2.44 ps; 85 hold buffers

At the global route a probe of the placed cells (not part of the flow) counted 45 clock cells in the channel between ``u_fstore1`` and ``u_fstore2`` (run 20: 150), 157 in the box at its south mouth (x 125 to 160, y 90 to 110 um; run 20: 278), and at most 55 in a 10 x 10 um bin (run 20: 106), at x 80 to 90, y 90 to 100 um, the south mouth of the next channel west.
The global route's setup and hold are further from met than run 20's; the route's floor is -60 ps, and the ECO is left the rest.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Violations
     - Time
     - Run 20
   * - first pass over the die
     - 37,649
     - 34.3 min
     - 35,471 in 42.7 min
   * - second pass over the die
     - 10,646
     - 45.4 min
     - 11,020 in 58.3 min
   * - repair passes 1 to 5
     - 2,259, 1,139, 888, 772, 685
     - 38.8, 20.8, 13.8, 14.8, 16.4 min
     - 3,099 and 2,563 in 49.9 and 47.1 min, then stopped

The route took 11,456 s on its 14 threads at a peak of 35.8 GB (``/usr/bin/time``) and wrote ``routed.odb``.
Its passes ran 20 to 55% faster than run 20's, and its repair passes removed half of the violations in the first two, where run 20's removed a fifth, but the last three slowed to 12 to 22% a pass.
On the flow's extraction the routed design reads setup -44.44 ps at SS (TNS -0.283 ns) and hold -16.92 ps at FF (TNS -0.057 ns), with one slew over 320 ps (484.1 ps at ``u_backsub/g_off[4].u_gate_inverse/u_icg/SE``).

The router's report of the 685 violations left (a probe binned it, not part of the flow): 237 end-of-line keep-outs, 174 metal spacings and 168 shorts, 216 on M2, 165 on M3 and 149 on M4.
451 of them lie in one strip 6 um wide, x 146 to 152 and y 86 to 106 um, just south of the channel between ``u_fstore1`` and ``u_fstore2`` and below ``u_fstore2``'s west edge (x 149.5 um), and 60 more within 10 um of it; the rest lie in a few 10 um tiles south of the macro row, 61 of them at x 210 to 220, y 90 to 100 um, and 43 at x 120 to 130, y 90 to 100 um.
The nets named most often are the roots of the QR engine's gated trees (``clknet_0_u_qr_engine/g_chain[*]...``), the supply nets (43), and nets of ``u_backsub`` and ``u_qr_engine``.
A probe of the rows there found them 55 to 88% full (the core as a whole is 55% full at this stage) with 52 clock cells in the box of x 140 to 150, y 85 to 105 um, against 15 to 29% in the rows of the channel above.
The west channel's mouth (x 60 to 110, y 80 to 110 um) holds as many clock cells (341 against 331 in x 120 to 170) and three violations, so the count of clock cells alone does not explain the strip: it is where the two factor macros' pin channel, whose pins both macros face, opens south, where the tree's gated roots start, and where the rows are fullest.
The spreading rule therefore removed the pile of run 20 but left its place the hardest on the die; a density limit on the rows at the open end of that channel during placement, and keeping clock cells out of that zone, are the candidates for the next run.

Grid against the clock-tree drop
--------------------------------

Run 20's probe found that the kit's M5 pitch routes faster, and that M5 at half pitch doubles the M2 to M5 via stacks.
A probe on run 21's global-routed placement (not part of the flow) asked whether denser M6 and M7 alone, which add no via stack below M5, could keep the clock cells' drop: the grid was taken off and drawn again for each case, and ``analyze_power_grid`` ran with the bumps of ``flow/ir.tcl`` and its estimated activity (a quarter of the inputs toggling each cycle), not sign-off's workload, so only the ratios between the rows mean anything.
The worst clock cell was ``clkbuf_0_u_det_egress/g_spare[0].entry_clk`` in every case.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst clock cell, VDD drop plus VSS rise (mV, estimated activity)
     - 99th percentile of the clock cells (mV)
   * - the flow's: M5 and M6 at 2.7 um, M7 at 5.4 um
     - 58.5
     - 46.1
   * - M5 at 5.4 um, M6 at 2.7 um, M7 at 5.4 um
     - 84.6
     - 60.9
   * - the kit's pitch: M5 and M6 at 5.4 um, M7 at 10.8 um
     - 109.1
     - 86.9

Denser M6 and M7 recover about half of the gap between the kit's grid and the flow's.
Scaled onto run 19's probe with sign-off's power (10.7 mV on the flow's grid, 15.3 mV on run 17's), that is about 13.1 mV, and sign-off read about 9% more than that probe, against a limit of 12.6 mV, so M5 stays at half pitch.

ECO stage
---------

The ECO plan (288 s, 5.3 GB) read the routed database at setup -44.44 ps and hold -16.92 ps at FF and found 34 buffers on 41 nets for slew, 11 resized cells and 77 hold buffers; on placement estimates of every net its edits left setup -25.62 ps and hold -8.04 ps, so even a clean ECO route would not meet timing.
The ECO's route (245 nets to route again) ran on 14 threads beside run 22's stages, at a lower priority: its pass over the die left 3,102 violations (run 18's: 1,714) and its first repair pass 1,793, and it was stopped in its second repair pass, so run 21 has no ``eco.odb``.
