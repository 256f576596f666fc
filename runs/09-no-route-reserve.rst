Global route without the M4 to M7 reserve
=========================================

The flow of run 08 was run on from its stitched design with the global route keeping no reserve on M4 to M7 (commit c757ed7), through the tree's repair and the global route with hold repair.
The RTL is that of the freeze (408d893).
The run's databases were lost with its machine; the figures below are from its logs, read before that.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Repair after the tree
     - Run 08
     - Run 09
   * - hold on the global route before repair
     - -222.3 ps
     - -79.9 ps
   * - endpoints inside the 10 ps margin
     - 12,125
     - 11,980
   * - left by ``repair_timing -hold``
     - -195.7 ps (RSZ-0064)
     - -54.4 ps (RSZ-0064)
   * - mended afterwards
     - 3,920 endpoints, 10,215 buffers
     - 3,314 endpoints, 7,149 buffers
   * - setup after the stage, placement estimates
     - -120.4 ps, TNS -4.13 ns
     - -56.4 ps, TNS -0.83 ns
   * - hold after the stage, placement estimates
     -
     - -13.4 ps
   * - design area
     - 31,713 um2
     - 31,497 um2
   * - time
     - 25 min
     - 21 min

Without the reserve the route keeps the tree much nearer its estimate, and hold before repair fell from -222 to -80 ps.
The repair still met almost 12,000 endpoints inside the margin.

Global route
------------

The global route ended without overflow, with usage of 43% on M2, 34% on M3 and 27% on M4, and 1,415,543 um of wire.
On its parasitics setup read -363 ps before repair and -28.0 ps (TNS -0.15 ns) after; hold then read -109.7 ps.
Hold repair on that route (the stage then in ``flow/groute_hold.tcl``) met 1,528 endpoints from -108.6 ps and inserted 2,950 buffers, which brought it to +5.0 ps.
The stage then legalized and laid a new global route, and on that route setup read -71.4 ps and hold -72.3 ps (TNS -7.2 ns), with one slew of 668 ps left at a back-substitution register (``u_backsub/w_write_data[974]_reg/D``).
The route took 25 minutes.

A fresh global route detours some clock nets differently from the last one, so hold repaired on one route does not hold on the next.
Hold is therefore now repaired on the route that the detailed route will follow, and that route is only mended where the repair changed a net (``global_route -start_incremental`` and ``-end_incremental``).

Where hold is short
-------------------

A probe on this run's tree, on placement estimates, sorted the hold misses by the pin they end on:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold misses
   * - scan input, where the chain steps from one clock net to another
     - 4,723
   * - scan input, within one clock net
     - 95
   * - data input of a flop
     - 995
   * - other (macro data pins, output ports)
     - about 1,250

Most misses are scan inputs, where the chain steps between leaves of the tree whose arrivals differ.
The stitch now orders each chain by clock net (run 10).
