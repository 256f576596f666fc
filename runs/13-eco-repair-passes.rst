ECO route with repair passes
============================

Run 13 starts from run 12's build folder: every stage up to the ECO plan (``routed.odb``, ``eco_edits.tcl``) is run 12's, so the edits are the same 293 cells, 74 master swaps and 725 rerouted nets.
Only the ECO stage's detailed route changed (``flow/eco.tcl`` of commit 331defb): instead of ``detailed_route -droute_end_iter``, which runs the router's stock schedule, it steps the router by hand.
``make eco`` ran it on 14 threads, with ``ECO_REPAIR_PASSES`` at its default of 42, while the sign-off of run 12's final design ran beside it.

Why the stock schedule is slow here
-----------------------------------

The router's stock schedule opens with three iterations whose windows cover the whole die; on a database that is already routed, they route only the nets without wires (ripup mode 3), yet each still builds and checks every window.
In run 12 those iterations took 70 and 63 minutes and went from 8,714 violations in the routed database to 10,327 and 8,472.
Later iterations open only the windows that hold a violation and rip up the nets in them.

The router does not read violations back from a database.
A probe on run 12's ``eco.odb``, which stores its 8,472 violations as markers, initialized the router one step at a time (``detailed_route -single_step_dr``) and ran one repair pass (``drt::step_dr`` with ripup mode 0): the router saw no violation and the pass did nothing, so a pass over the whole die must come first.
Run 12's 8,472 violations lay in 1,118 to 1,143 of the die's 3,978 to 4,029 windows of 7 by 7 gcells, 28%, depending on the window offset.

Schedule
--------

One pass over the whole die routes the edited nets and finds every violation: windows of 7 gcells, three maze passes, ripup mode 3, along the guides.
Then repair passes follow, each on windows of 7 gcells with eight maze passes and ripup mode 0, off the guides, until no violation is left or ``ECO_REPAIR_PASSES`` have run.
A round of seven passes shifts the window origin by one gcell a pass, from 0 to -6, so that a violation on one window's edge lies inside another; from round to round the cost of shapes doubles (8 up to 128), the cost of a violation doubles every second round (32 up to 128), and the cost of fixed shapes grows by 16 (16 up to 80).
These are the project's settings, not the router's stock rows.

Route
-----

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - first pass, whole die
     - 63 min (pin access 6.5 min before it)
     - 10,327
   * - repair 1
     - 83 min
     - 2,139
   * - repair 2
     - 27 min
     - 418
   * - repair 3
     - 13 min
     - 264
   * - repair 4
     - 9 min
     - 146
   * - repair 5
     - 8 min
     - 126
   * - repair 6
     - 9 min
     - 58
   * - repair 7
     - 12 min
     - 29
   * - repair 8, second round
     - 10 min
     - 26
   * - repair 9
     - about 15 min
     - 26

The first pass gave the same count as run 12's iteration 0, on the same inputs and thread count.
The first repair pass left a quarter of the violations that the stock second iteration left from the same start (2,139 against 8,472), in 20 minutes more.
Its windows are fewer, but each runs eight maze passes against three.
The router held up to 45.9 GB in the first pass; with the sign-off beside it, swap reached 29 GB.

From the third repair pass on, the router worked only in the windows around the violations ("guides tiles" and "stubborn tiles" in its log), and the passes took 8 to 13 minutes.
After repair pass 8 the 26 violations left were on M3 to M6: 12 metal spacings, 8 shorts, 3 end-of-line keep-outs, 2 cut spacings and one end-of-line spacing; the route had 1,101,047 um of wire.

The route was still running when this record was written, over four and a half hours into the stage, in repair pass 10; pass 9 left 26 violations, as pass 8 did, and the loop has no stop for a round without progress; its end, the extracted timing and the sign-off of its result are left to the next record of this run.
Until the stage ends, ``eco.odb`` in the build folder is still run 12's.

End of the run
--------------

The stage never wrote ``eco.odb``: the machine that held the build folder was replaced while the route ran, and the folder was not kept, so this run's result after pass 9, its extraction and its sign-off are lost.
What it decided stands: the repair passes converge from 10,327 violations to a few dozen in under three hours, where the stock schedule needs over an hour a pass for its first three passes.
Run 14 takes the repair passes into the detailed route stage as well, on a flow rebuilt from an empty folder.
