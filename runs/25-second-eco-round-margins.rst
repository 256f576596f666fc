Run 25: a second ECO round with margins only
============================================

After run 24, the second ECO round was run again on a copy of run 23's build, with no clock-net split (``ECO_CLOCK_SLEW=0``, commit 454656b).
The round repairs slew with a margin of 10% and setup with a margin of 15 ps on run 23's ECO result and its extraction.
Run 23's first round was kept with ``make -o`` for ``eco_edits.tcl`` and ``eco.odb``.

The plan wrote 73 new cells, 36 swaps (18 upsizes) and 414 pin changes.
Its route rerouted 194 nets (run 23's first round: 207) and went from 2,182 violations after the pass over the die to 824, 43, 5 and 0 in four repair passes, in 5,232 s at a peak of 48.9 GB.

.. list-table::
   :header-rows: 1

   * - Flow's extraction, SS
     - Run 23 (first round)
     - Run 25 (second round)
   * - setup (ps)
     - -63.24
     - -60.00
   * - setup TNS (ns)
     - -0.313
     - -0.293
   * - hold at FF (ps)
     - +0.08
     - +0.02
   * - worst slew (ps)
     - 380.17 at ``u_qr_engine/_11302_/B2``
     - 396.04 at the same pin

The flow's extraction read run 23 exactly as sign-off did (-63.24 ps), so run 25 was not taken through the finish stage or sign-off: it is not better than run 23 where it matters.
The worst path is run 23's, from ``u_qr_engine/act_r_select[8]_reg`` to ``u_qr_engine/u_rotator/multiplicand[55]_reg``.
The round swapped ``place14759`` to SLVT, but the 170 ps of that stage come from the wire into it, on a 66.5 fF net with 12 loads, which the plan estimates from placement and the router detours.
The worst slew pin is driven by ``u_qr_engine/chain_factor[968]_reg``, a register in the factor store's channels whose loads lie beyond a macro.

Both runs of the second round show that a repair found on placement estimates does not hold for nets that are routed round or over the factor-store macros.
These misses, like the clock nets of run 24, come from registers of the QR engine that stand on both sides of a macro.
