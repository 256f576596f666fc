Denser power grid, clock cells out of the macro channels
========================================================

Run 19 tries two fixes on run 18's netlist and floorplan: the power grid with M5 and M6 straps at half pitch and M7 at twice its density over the whole core (commit aa56d95), against the clock-tree drop of run 17, and a clock-tree stage that keeps clock gates and tree buffers out of the macro channels (P9), against the clusters that held all of run 18's route violations.
Its synthesis, scan and floorplan files are run 18's, copied into a folder of its own, since their inputs are the same; ``make`` started it at the grid stage.

Power grid
----------

A probe on run 17's routed design compared grids on the same placement (``analyze_power_grid`` with the bumps as sources and each cell's power from run 17's sign-off at 1.25 times, not part of the flow).
The grid was taken off and drawn again for each case.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop (mV)
     - Worst clock-tree buffer, VDD drop plus VSS rise (mV)
   * - run 17: kit pitch, half pitch over the QR band
     - 10.3
     - 15.3 (``clkbuf_leaf_146_clk_regs``, east edge)
   * - M5 at half pitch over the whole core
     - 8.8
     - 13.3
   * - M5 at half pitch, M7 twice as dense
     - 7.7
     - 12.1
   * - M5 and M6 at half pitch
     - 7.6
     - 11.7
   * - M5 and M6 at half pitch, M7 twice as dense
     - 6.7
     - 10.7

The limit is 12.6 mV.
The probe reads 15.3 mV where sign-off's results gave 16.73 mV at the same buffer, about 9% less, so only the last grid leaves a margin, and it is the one in the flow.
Denser M8 and M9 straps (0.48 um at a 1.12 um pitch, within the spacing of narrow metal) lowered the worst buffer by only 4% in an earlier probe with estimated power, so most of the drop lies below M8.

On the placed design the full-length straps take 908 of 6,192 M5 tracks (653 with run 18's grid), 828 of 2,902 M6 tracks (516) and 1,114 of 4,644 M7 tracks (574), counted from ``pdn.odb`` by a probe.
The 2,074 M6 tracks left hold the 512 of the crossing bus and the combining store's escape.
The global route of run 19's first placement had no overflow, with setup +0.19 ps at SS and hold +0.30 ps at FF after repair, and used M2 44.9%, M3 36.3%, M4 28.1%, M5 13.9%, M6 25.6% and M7 3.8% of their resources, against 43.9%, 35.1%, 27.2%, 11.8%, 24.2% and 2.3% on run 18's grid.
Its detailed route was started beside run 18's and stopped after 15 minutes, because the two together left under 1 GB of memory.

Clock cells out of the channels
-------------------------------

The clock-tree stage finds every channel narrower than 20 um between two macros (six on this floorplan) and moves each clock gate and each buffer or inverter on a clock net that stands in one to just beyond the channel's open end, right after the build. A second variant also legalized the balanced tree with the channels blocked while every other cell in them was held in place.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock cells in the channel between ``u_fstore1`` and ``u_fstore2`` after the tree stage
     - Of them clock gates, BUFx12
   * - run 18, no move
     - 326
     - 46, 207
   * - move after the build, then the stage's legalization
     - 160
     - 13, 112
   * - move, and legalization with the channels blocked
     - 0 (407 clock cells moved, 8,033 other cells held)
     -

In the first trial the legalizer put half of the moved cells back, and the later steps of the stage added leaf and delay buffers beside registers in the channel.
Its global route had no overflow, and after repair setup was +0.02 ps at SS and hold +5.29 ps at FF, with 2,367 hold buffers after the tree and 43 at the global route.
This variant is in the flow (commit 68122f7).

The second trial's first legalization failed on 237 cells with the legalizer's default reach, and passed with the reach of the flow's other legalizations (1,000 by 200).
With the clock cells out of the channels the tree was longer: the macros' targets rose from about 410 to 525 ps, the setup skew before repair from 296.4 to 350.7 ps, and setup before repair from -119.9 to -182.3 ps.
Hold before repair was -113.5 ps, and after the repair on the tree's global route -7.07 ps with setup -30.59 ps.
The global route stage then started at setup -84.2 ps, and its repair loop ended with congestion (GRT-0116), so the stage failed.
This variant is not in the flow; its trial was not kept in the repository.

The detailed route of run 19 has not started.
Its folder holds the second trial's tree, so the next run on it starts again from the clock-tree stage.
