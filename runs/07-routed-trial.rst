Routed trial and the causes of the hold misses
==============================================

Run 06 stopped while hold was being mended at global route.
This run took its global route after setup repair (``groute_setup.odb``, without any hold mending) through detailed routing, finish and the GDS, and ran the sign-off on the result, so that every check has a figure.
In parallel, the clock arrivals of the global route were compared with the tree's estimate, and the cause of signoff's ``rtl`` failure was found.

Clock arrivals on the global route
----------------------------------

The repaired tree of run 06 (``cts_repaired.odb``) was routed globally as the flow does it, and the FF arrival at every register and macro clock pin was read on placement estimates and on the global route.

.. list-table::
   :header-rows: 1

   * - Arrival on the global route less the estimate
     - ps at FF
   * - median over 17,714 clock pins
     - +13.3
   * - 90th percentile
     - +63.0
   * - 99th percentile
     - +89.0
   * - largest
     - +118.8

The late pins sit below a few long nets of the tree, whose wire delay grew by up to 64 ps.
``clknet_5_30_0_clk_regs`` spans 139 um, because a dummy load of the tree stands 110 um from the leaf buffers that it drives, and ``clknet_5_28_0_clk_regs`` spans 160 um.
The net from the root's delay buffers to the QR engine's leaves (``delaynet_15_clk``) adds 54 ps.
Wire delay grows with the square of length, so the detours of the global route cost most on these nets.
Of the tree's 2,538 nets, 164 span more than 60 um and 16 more than 100 um.

On the global route, hold missed at 1,812 endpoints, at worst by 113 ps: 825 data inputs of registers, 773 scan inputs and 214 macro inputs.
Repair after the tree had seen none of this, because it timed the tree on the estimate.

The flow now repairs hold on the global route's own parasitics, both after the tree and after the setup repair at global route.
``repair_timing -hold`` under global routing reroutes the design for every buffer that it adds, so the route's parasitics are written to SPEF and read back over placement estimates; repair then estimates only the nets that it edits.
``repair_clock_nets -max_wire_length 50`` on the tree of run 06 split the 116 longest nets with 145 buffers, which left no net of the tree longer than 81 um.

Register names and the rtl check
--------------------------------

Signoff's ``rtl`` check pairs the layout's flops with the RTL's registers by name, and 5,799 of 17,530 failed.
Synthesis had reshaped register arrays: the memory passes dropped a constant bit lane of ``product_carry_2`` in the rotator (netlist bit k held RTL bit k+1), joined the eight sample words of the apply unit into two, and moved ``pkt_slot`` across a memory read.
Its ``fsm`` pass recoded four state machines one-hot, and with ``test_mode`` free the BIST controller's codes no longer matched, which reached the output ``s_est_tready``.
Synthesis now maps register arrays to flops before the generic pass and keeps the RTL's state encodings.
On the netlist of that script ``rtl`` passes (545 s), with 68 boundary-unit registers left to the random runs, and it passes after the scan swap too (562 s).
Cell area went from 27,129 to 27,100 um2 and the flops from 17,703 to 17,628.
The layout of this run still comes from the earlier synthesis.

Detailed route of run 06's global route
---------------------------------------

The detailed route ran on six threads, with the rows filled (decap and fillers) beforehand as the flow then did.
Its first iteration took 1 h 51 min and left 39,555 violations, most of them on M2 (end-of-line keep-out 9,797, shorts 2,048) and M3.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39555.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Short                0      1   2048     51    732     47   1297     67    541
   eolKeepOut           0      0   9797      0   1179      0   2183      0    438
   [INFO DRT-0267] cpu time = 10:43:11, elapsed time = 01:50:51, memory = 45364.72 (MB), peak = 46210.30 (MB)

The router held 46 GB, which is all the memory of the machine, and the machine had to swap to let the rest of the work go on.
It was stopped 14 minutes into the second iteration, which then stood at 10%, because it could not end within the session.
The rows are now filled only after routing, with fillers alone, which takes several hundred thousand instances out of the router's database, and the detailed route is to have the machine to itself.
No routed database, GDS or sign-off verdict came out of this run.
