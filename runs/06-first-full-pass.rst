First full pass
===============

Run 04's placed database (commit 20f500a, the RTL of 408d893) was taken through scan stitching, the clock tree, repair, global and detailed routing, finish and the GDS, and the sign-off ran on the result.
The back end is at commit 9c23f06.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold FF (ps)
     - Hold TNS (ns)
     - Overflow
     - Run time
   * - stitched, ideal clocks
     - -1.6
     - 0.003
     - +11.5
     - 0
     -
     - 25 s
   * - clock tree, before repair
     - -168.2
     - -19.1
     - -104.9
     - -95.1
     -
     - 416 s
   * - clock tree, after repair
     - -11.4
     - -0.12
     - +2.3
     - 0
     -
     - 1,355 s
   * - global route, before repair
     - -237.9
     - -9.83
     - -105.3
     - -38.3
     - 0
     -
   * - global route, after setup repair
     - -21.3
     - -0.11
     -
     -
     - 0
     -
   * - global route, hold mended (first pass)
     -
     -
     - 3,279 endpoints, 11,772 buffers
     -
     - 0
     - about 45 min
   * - global route, hold mended (second pass)
     -
     -
     - 1,693 endpoints, 4,194 buffers
     -
     - not known
     -

The pass did not reach detailed routing within the session, so there is no routed database, no GDS and no sign-off verdict yet.

Scan stitching made seventeen chains: sixteen of 1,085 or 1,086 flops on ``clk`` and one of 268 on ``pclk``.
Each ``scan_in`` now has a port buffer, and each ``scan_out`` buffer is fed by an AND of the chain's last flop and ``scan_en``, because chains that end on an unreset datapath flop left ``scan_out`` unknown after reset.
On a netlist written from the stitched database the scan shift simulation passes through all 17 chains, the four-state simulation finds none of the 32 control outputs unknown after reset, and signoff's ``crossings`` (14 of 14), ``structure`` and ``equiv`` pass.
Signoff's ``rtl`` fails there, with 1,209 registers that differ from the RTL, 281 unmatched and 148 undecided, mostly the carry-save product registers.

The clock tree first hung the macro clock pins on leaf nets of the register tree.
Three macros on one leaf then arrived 100 ps after the leaf's registers, behind 60 um of wire and 75 fF of pins, and the hold at their data inputs started at -130 ps.
Each macro now has its own buffer beside its clock pin, fed from the tree net whose arrival matches its launching registers, and the pins arrive within 20 ps of them.

.. code-block:: text

   cts: u_cstore1/u_macro from u_backsub/delaynet_17_clk, 48.6 um away; clock pin 475.7 ps, launching registers 488.1 ps (368)
   cts: u_fstore2/u_macro from clknet_5_27_0_clk_regs, 54.0 um away; clock pin 501.6 ps, launching registers 500.3 ps (442)

Repair after the tree inserted 976 hold buffers and stopped at -44 ps (RSZ-0064) on 185 scan inputs, where a chain steps from a gated branch of the tree (``u_apply`` coefficient registers at 247 ps at FF) to a free one (``u_fh_east`` at 342 ps).
The mending pass closed them with 485 more buffers.
The tree's insertion is about 500 ps at SS, 140 ps of it in five delay buffers at the root that balance the free branches against the gated ones.

Global routing ended without overflow in 8 minutes, with usage of 44% on M2, 35% on M3 and at most 30% above.
On its parasitics setup fell to -238 ps, mostly from slow slews on nets that are longer than placement estimated, and repair brought it to -21 ps on 12 endpoints.
Hold fell to -105 ps on 3,583 endpoints, because the routed clock wires are slower than the tree's estimate at some leaves.
``repair_timing -hold`` on global-route parasitics reroutes the design for every buffer it adds, and it had not finished its first iteration after 30 minutes, so the stage now mends hold with buffer strings on placement estimates and routes globally again.
Its first pass added 11,772 buffers in front of 3,279 endpoints.
The global route that follows took about 45 minutes, against 8 for the first, and wrote no congestion report, so it ended without overflow.
On its parasitics 1,693 endpoints were still short of hold, and the second pass added 4,194 more buffers.
Mending on global-route parasitics therefore does not converge here, and the third route had not ended when the session did.

What follows: the hold misses should be removed at their cause rather than mended.
The chains should keep to one branch of the tree where they can, and the tree's wire estimate should match the global route's clock wires, so that repair after the tree sees the skew that routing gives.
Then the detailed route, the ECO stage on the routed database, and the full sign-off.

Two databases were marked up to date by hand during the run, because their scripts changed only in ways that do not change their result: ``cts_repaired.odb`` after the mending pass learned to read all slacks before its first edit, and ``groute_setup.odb`` after the global-route script was split at the point where it had been written.
