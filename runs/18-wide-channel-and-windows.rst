Wide combining-store channel, route windows of 14 gcells
========================================================

Run 18 is the first full run on the 52% outline with the combining store's columns at x 154 and 235 of the reference core, a 27.6 um channel (P1, commit d09b499), with the detailed route's passes over the die in windows of 14 gcells (commit 918e1e1), and with repair passes that stop after a round without a new lowest count (commit 56e9a88).
It started from an empty build folder (``/var/cache``, linked as ``build``) at commit d1babcc with ``make build/itzehoe_mmse/groute.odb THREADS=8``, and after the global route had been read, ``make signoff RECORD=1 THREADS=8`` took it on from the same folder.
The power grid is that of run 17.

Stages to the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
     - Run 17
   * - synthesis, scan
     - 138 s, 14 s
     - 27,099.9 um2 chip area with macros, 15,431.7 um2 of cells with scan flops
     - same netlist
   * - floorplan, grid, pins
     - 9 s, 124 s, 10 s
     - 51.94%, aspect 1.6000
     - same outline
   * - global and detailed placement
     - 1,076 s, 73 s
     - setup +0.46 ps
     - -4.37 ps
   * - clock tree
     - 452 s
     - 91 leaf buffers moved to their registers, 160 leaf nets split, 913 delay buffers; setup skew 296.4 ps
     - 1,164 delay buffers, 284.6 ps
   * - repair after the tree
     - 500 s
     - hold -95.0 ps before repair, 2,721 hold buffers
     - -87.9 ps, 2,109 buffers
   * - global route with repair
     - 675 s
     - no overflow; hold -51.3 ps before its hold repair (shift paths into ``u_qr_engine/chain_factor`` flops), 56 hold buffers; after repair setup +0.16 ps and hold +3.04 ps at FF
     - 34 buffers; -7.78 ps and +5.16 ps

Global route usage by layer: M2 43.9%, M3 35.1%, M4 27.2%, M5 11.8%, M6 24.2%, M7 2.3%.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Violations
     - Time
     - Run 17
   * - first pass over the die
     - 29,628
     - 28.6 min
     - 45,348 in 32.6 min
   * - second pass over the die
     - 7,803
     - 36.9 min
     - 9,212 in 43.9 min
   * - repair passes 1 to 5
     - 839, 425, 318, 274, 245
     - 27.5, 15.5, 13.0, 12.7, 12.7 min
     - 1,205, 488, 212, 133, 92

The route ran on its 14 threads (the route and ECO stages pin their own count) and took 9,300 s at a peak of 35.3 GB (``/usr/bin/time``), against run 17's 8,096 s and 47.9 GB with windows of 7 gcells.
The router's own peak was 34.4 GB, reached in the second pass over the die.
The machine's swap was never used: with run 19's route started beside this one, the two together left under 1 GB free and no page went to swap, so run 19's route was stopped.
Two routes at once do not fit on this machine, and swap gives no room.

The first pass left a third fewer violations than run 17's, but the repair passes converged more slowly, and the 245 left all lie in two clusters in the factor store's channel between ``u_fstore1`` and ``u_fstore2`` (x 135.5 to 149.5 um): 139 at x 140 to 144, y 132 to 137 um, and about 80 at x 140 to 148, y 112 to 117 um.
Most are on M3 (58 spacings, 33 end-of-line keep-outs, 23 shorts), and the nets in them are mainly clock nets (``clknet_0_u_backsub/g_off[4].product_clk``, ``clknet_leaf_16_clk``, gated clocks of ``u_qr_engine``) and the factor store's read data.
The combining store's channel, where run 17's violations lay, holds none.

The routed design reads setup +2.91 ps at SS and hold -18.90 ps at FF (hold -31.6 ps over both corners on the flow's own extraction); wire length is 1,014,433 um (run 17: 1,092,324 um).

The two clusters are the QR engine's clock gates and the root buffers of their gated clocks.
A probe of the placed cells (not part of the flow) found, in the 9 x 10 um box at x 138 to 147, y 128 to 138 um, 296 cells on 53.7 um2 of 90 um2: 43 BUFx12, 23 ICGx2, 28 BUFx2 and 51 scan flops, among them ``clkbuf_0`` of every ``g_chain[n].g_off[k].off_clk`` of the four chains.
The box at x 138 to 149, y 110 to 119 um holds 38 BUFx12 and 12 ICGx2, the roots of every ``g_diag[k].recip_clk``.
The clock gates of the QR engine's groups are placed near the middle of the engine, which lies in this channel between two factor-store columns, and the tree builder puts each gated clock's root buffer beside its gate, so about 80 large buffers and 35 gates share a 14 um channel with the factor store's read data.
The clock nets of those buffers fan out in every direction on M2 and M3, so the router cannot clear the pin accesses there.
Keeping the clock gates and tree roots out of the macro channels (a placement blockage or a region for the gates) is the candidate fix; it is not in the flow yet.

ECO stage
---------

The ECO plan (323 s, 5.1 GB) read the routed database at setup +2.91 ps and hold -18.90 ps at FF, and found 28 buffers for slew on 24 nets, 3 resized cells, and 41 hold buffers.
On its own estimates, after legalization, it left setup at -13.61 ps and hold at -0.95 ps.

The first start of the ECO's route stopped with DRT-1231 at ``u_est_ingress/chain_rows[1207]_reg/SE``, a pin of a net without edits, 80 to 90% into its pass over the die (16.5 min).
The pass was then started again in the same process four gcells further on, as commit 2d0aef2 had it, and the router aborted at once in ``FlexDR::initDR_mergeBoundaryPin`` (signal 6).
The recipe did not restart the stage, because it looked for the pin in the router's log file, which does not hold the error.
Both are fixed (commit 167a035): a stop in the pass over the die ends the stage, and the recipe reads the pin from the stage's output, lists it and starts again, up to six times.
The second start, with that pin's net routed again, ran its pass over the die to 1,714 violations (24 min) at 35.4 GB, and its repair passes left 589, 304, 304 and 249.
The third repair pass stopped with DRT-1231 at ``u_qr_engine/chain_factor[603]_reg/SI``, and the fourth went on one gcell further without an abort, so the catch in the repair passes has now run once.
The stage grew to 42 GB, with 13 GB in swap, and was stopped in its fifth repair pass, so no ``eco.odb`` was written and run 18 has no sign-off.
With two routes started side by side, no page had gone to swap even at under 1 GB free; why the ECO's pages did go was not traced.
