Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 first synthesis
     - d019487
     - synthesis
     -
     -
     -
     -
     -
     - 14,273
   * - 02 first placement
     - d019487
     - detailed placement
     - -74.1
     - -3.38
     - +11.5
     - not routed
     - not routed
     - 17,255
   * - 03 carry-save product stages
     - b4c112e
     - detailed placement
     - +0.8
     - 0
     - +11.5
     - not routed
     - not routed
     - 15,794
   * - 04 registered operand selects
     - 20f500a
     - detailed placement
     - -1.6
     - -0.003
     - +11.5
     - not routed
     - not routed
     - 15,752
   * - 05 first back-end trial, on run 02's placement
     - d019487
     - global route after the tree, stopped
     - -96.5
     - -4.76
     - -46.5 at FF
     - 2,489
     - not routed
     - 19,319
   * - 06 first full pass
     - 20f500a, back end 9c23f06
     - global route, first hold-mending pass
     - -21.3
     - -0.11
     - -105 before mending
     - 0
     - not routed
     - 17,799 before the hold buffers of global route
   * - 07 routed trial, on run 06's global route
     - 20f500a, back end da5dc76
     - detailed route, first iteration; stopped
     - -21.3 at global route
     - -0.11
     - -105 at global route
     - 0
     - 39,555 after the first iteration
     - 17,799
   * - 08 names kept in synthesis, balanced tree
     - 0a23dbe
     - global route after the tree's repair; stopped
     - -120.4 on estimates
     - -4.13
     - -222 on the route before repair
     - not removed after 47 min
     - not routed
     - 18,466 after the hold buffers
   * - 09 no route reserve on M4 to M7
     - c757ed7
     - global route with hold repair
     - -71.4 on the fresh route after hold repair
     - -0.15 before hold repair
     - -72.3 on the fresh route after hold repair
     - 0
     - not routed
     - 31,790 with the macros
   * - 10 chains by clock net, hold repaired on the final global route
     - adea667
     - detailed route, three iterations
     - -275.1 extracted
     - -3.41
     - -11.9 extracted
     - 0
     - 3,186 router violations
     - 30,866 with the macros
   * - 11 rows reserved in front of the macro pins
     - dc3674e
     - detailed route, two iterations
     - -18.0 extracted
     - -0.06
     - -30.4 extracted
     - 0
     - 8,714 router violations
     - 30,856 with the macros
   * - 12 ECO found without wires, replayed on the routed design
     - 66bc4bc
     - ECO with two router iterations, finish, GDS, views, sign-off
     - -11.2 extracted
     - -0.12
     - -1.2 extracted
     - 0
     - 8,472 router violations
     - 30,882 with the macros
   * - 13 ECO route with repair passes
     - 331defb
     - ECO route, in its tenth repair pass when last read; lost with the build folder before its end
     -
     -
     -
     - 0
     - 26 router violations after eight repair passes
     -
   * - 14 power grid halo 0.5 um, stepped detailed route
     - 4540f2d
     - detailed route; lost with the build folder in its repair passes
     - +0.05 at global route
     - 0
     - -5.8 at global route
     - 0
     - 8,686 router violations after the two passes over the whole die, 941 and 298 after the first two repair passes
     - 30,825 with the macros, at global route
   * - 15 run 14's flow again, through to sign-off
     - 4540f2d, ECO stage 2d55f86
     - sign-off: FAIL on three stale pending rows only; routing, slack, electrical and clocks open
     - +0.45 at global route, -19.7 extracted, +3.7 in sign-off
     - 0 in sign-off
     - -10.1 extracted, -2.3 in sign-off (one endpoint)
     - 0
     - 109 router violations after the detailed route's five repair passes, 2 after the ECO route (M4 spacing at the stacked combining-store macros); LVS and DRC pass
     - 30,833 with the macros, after the ECO
   * - 16 macro stack gap, spread leaf nets
     - 04c84ce (stages to the global route at THREADS=3)
     - detailed route; lost with the build folder in its first repair pass
     - -2.70 at global route
     - -0.003 at global route
     - -29.0 at global route
     - 0
     - 42,025 router violations after the first pass over the die, 8,200 after the second
     - 30,885 with the macros, at global route
   * - 17 outline at 52%, macros clocked ahead, delay cells for hold
     - 88062b1
     - detailed route; the ECO stage was stopped after six repair passes at 27 violations, and the routed database went through finish, views and sign-off as it stood (diagnostic, no ECO)
     - -7.78 at global route, -18.10 extracted
     - -0.034 at global route
     - +5.16 at global route, -2.71 extracted
     - 0
     - 45,348 router violations after the first pass over the die, 9,212 after the second, 92 after five repair passes
     - 30,255 with the macros, at global route
   * - 18 wide combining-store channel, route windows of 14 gcells
     - d1babcc; route passes 56e9a88, ECO restart 167a035
     - ECO route, stopped in its fifth repair pass
     - +0.16 at global route, +2.91 after the detailed route (flow's extraction)
     - 0 at global route
     - +3.04 at global route, -18.90 after the detailed route (flow's extraction)
     - 0
     - 29,628 router violations after the first pass over the die, 7,803 after the second, 245 after five repair passes, all in the factor store's channel; 1,714 after the ECO's pass over the die, 249 after four repair passes
     - 30,157 with the macros, at global route
   * - 19 denser power grid, clock cells out of the macro channels
     - aa56d95 (grid), 68122f7 (clock tree)
     - global route; the route was stopped for memory, and a second clock-tree variant failed at the global route with congestion
     - +0.02 at global route
     - 0 at global route
     - +5.29 at global route
     - 0
     - not routed
     - 30,179 with the macros, at global route
   * - 20 TAP, BIST and APB mends on the dense grid
     - 0cc80f9
     - detailed route, stopped in its third repair pass; a probe compared the grids on its placement
     - -0.64 after placement, -8.37 at global route
     - -0.032 at global route
     - +2.44 at global route
     - 0
     - 35,471 router violations after the first pass over the die, 11,020 after the second, 3,099 and 2,563 after two repair passes; 29,767 after the first pass on run 18's grid (probe)
     - 30,142 with the macros, at global route
   * - 21 clock cells spread out of channels and piles
     - 4be606f, on run 20's placement
     - ECO stage: its route's pass over the die left 3,102 violations and its first repair pass 1,793; stopped
     - -19.32 at global route, -44.44 after the detailed route (flow's extraction)
     - -0.145 at global route, -0.283 after the detailed route
     - -11.71 at global route, -16.92 after the detailed route
     - 0
     - 37,649 router violations after the first pass over the die, 10,646 after the second, 685 after five repair passes, 451 of them in one strip at the south mouth of the factor store's channel
     - 30,217 with the macros, at global route
   * - 22 density limit at the channels' open ends
     - e735be8, tree 4aca466, on run 20's floorplan
     - global route
     - -0.31 after placement, -16.95 at global route
     - -0.193 at global route
     - -128.39 at global route (at SS; -105.01 at FF), on one shift path
     - 0
     - not routed
     - 30,283 with the macros, at global route
   * - 23 leaf buffers kept in the macro channels
     - ca8bcc4, on run 22's placement
     - sign-off (``make signoff``): SIGNOFF FAIL, open on slack, clocks and electrical; routing, drc and lvs clean
     - -11.23 at global route, -50.47 after the detailed route and -63.24 after the ECO (flow's extraction and sign-off)
     - -0.035 at global route, -0.219 after the detailed route, -0.313 after the ECO
     - +2.09 at global route, -13.00 after the detailed route (at SS; -3.83 at FF), +0.08 after the ECO
     - 0
     - 16 router violations after the detailed route (1.6 hours), none in run 21's strip; 0 after the ECO's route; sign-off's deck clean on its 124 windows
     - 30,259 with the macros, at global route
   * - 24 second ECO round on run 23
     - f3e8f7f, on run 23's ECO result
     - second ECO round's route, stopped after 19 repair passes
     - not extracted
     -
     -
     -
     - 7,474 router violations after the pass over the die, 160 after 19 repair passes (3 hours), mostly on M5 and M6
     - not routed to the end
   * - 25 second ECO round with margins only, on run 23
     - 454656b, on run 23's ECO result
     - second ECO round (finish stage and sign-off not run)
     - -60.00 after the round (flow's extraction)
     - -0.293
     - +0.02
     -
     - 2,182 router violations after the pass over the die, 0 after four repair passes (1.5 hours)
     - 30,284 with the macros
   * - 26 leaf nets parted at macros, repair margins at the global route
     - 884fe9a, from an empty build folder on a slower machine
     - detailed route, stopped in its first repair pass
     - -16.09 at global route
     - -0.050 at global route
     - +5.67 at global route
     - 0
     - 33,286 router violations after the first pass over the die and 8,109 after the second (2.6 hours on 14 threads); not routed to the end
     - 30,335 with the macros, at global route
