Macro stack gap and spread leaf nets
====================================

Run 16 takes the two changes that run 15 led to through the flow: the lower combining-store pair 0.096 um below the upper one (commit 04c84ce), and the tree stage's ``spread_leaf_nets`` (commit ccc53f8).
It started from run 15's synthesis and scan netlist, whose inputs are unchanged, in a build folder of its own.
The stages from the floorplan to the global route ran with ``make groute THREADS=3`` beside run 15's sign-off. Their results therefore repeat only at three threads.
``make route THREADS=8`` (the detailed route pins 14 threads) followed, with the ECO plan, the ECO stage and ``make signoff RECORD=1 THREADS=12`` queued behind it.

Stages to the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (3 threads)
     - Result
     - Run 15 (8 threads)
   * - floorplan
     - 9 s
     - ``u_cstore2`` and ``u_cstore3`` at y 105.024 um, their tops at 151.824 um
     - 105.120 and 151.920 um
   * - global placement
     - 1,264 s
     -
     - 1,096 s
   * - detailed placement
     - 141 s
     - setup -0.22 ps (TNS -0.32 ps)
     - +3.74 ps
   * - clock tree
     - 644 s
     - 98 leaf buffers moved, 131 leaf nets split, 1,418 delay buffers; setup skew 277.3 ps
     - 1,329 delay buffers, 281.9 ps
   * - repair after the tree
     - 1,087 s
     - hold -76.9 ps on 4,596 endpoints before repair, -3.6 ps after on the repair's parasitics (area +2.6%); setup -21.1 ps, hold -40.0 ps (TNS -2.19 ns) on estimated wires after legalization
     - -74.6 ps before, 7,686 hold buffers; -33.5 ps and -25.7 ps after
   * - global route with repair
     - 975 s
     - no overflow, 1,300,800 um; hold -82.1 ps on 885 endpoints before its hold repair (worst ``u_cstore2``'s ``wd_in[189]``), 1,939 hold buffers; after repair setup -2.70 ps, hold -29.0 ps (TNS -0.49 ns), 30,885 um2
     - 1,300,301 um, -46.9 ps on 247 before, 347 buffers; +0.45 ps and -6.28 ps after

The repair after the tree reports 8 hold buffers in its summary line, but its area grew by 2.6%, as in runs that report thousands; the count was not traced.
A fresh global route of this ``groute.odb`` with the constraints read after the route's parasitics (probe ``gr_hold.tcl``, not part of the flow) read setup -12.8 ps (TNS -0.047 ns) and hold -16.5 ps on 21 endpoints (TNS -0.086 ns): ten ``u_qr_engine/chain_factor`` scan inputs and nine macro write-data pins.
Run 15's ``groute.odb`` read -18.4 ps and -46.7 ps on the same probe, and its extracted routed design -19.7 ps and -10.1 ps, so hold on the stage's own route is taken as near enough to start the detailed route.
Why the global route stage needed 1,939 hold buffers here, against 347 in run 15, was not traced.

Detailed route
--------------

The first pass over the whole die left 42,025 violations (run 15: 41,091) and the second 8,200 (run 15: 8,507), in 27.6 and 38.8 min (run 15: 26.5 and 38.9 min).
The stage was in its first repair pass when this record was written, and its ECO and sign-off had not started.

The machine stopped during the first repair pass, and the build folder was lost with it, so run 16 has no routed design. Run 17 carries both of its changes on the 52% outline.
