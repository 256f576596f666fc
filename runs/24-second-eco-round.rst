Run 24: a second ECO round on run 23
====================================

Run 23's sign-off left three checks open on misses that an ECO could reach: setup -63.24 ps at SS on 14 endpoints, 14 pins over the slew limit, and 31 register clock pins over 60 ps of clock slew at TT with the port skew of ``clk`` at 68.1 ps.
The first ECO round had met setup on the placement estimates of its edits, and the routes of those edits undid it.
The clock slew misses sit on clock nets that reach across a factor-store macro: one leaf buffer at x 106.2 um fed registers at x 109 and x 140 um through 175 um of wire.

Run 24 ran a second ECO round (``make eco2``, commit f3e8f7f) on run 23's ECO result, with the flow's own extraction (``eco.odb``, ``eco.spef``).
Because the ECO scripts had changed, run 23's first round was kept with ``make -o`` for ``eco_edits.tcl`` and ``eco.odb``.

Plan
----

``flow/split_clock_nets.tcl`` split each clock net driven by a buffer that had a register over 55 ps of slew at SS, or a clock cell over 110 ps: a second buffer of the same size, fed from the same net, took the sinks beyond the widest gap, a gap with a macro in it first.
A first try held every clock pin to 55 ps and split 103 nets; hold at FF then read -75.6 ps (TNS -1.89 ns) on the plan's parasitics, so registers alone were held to 55 ps and other clock pins to twice that.
That split 55 nets, 39 of them at a macro, and left hold at -50.0 ps (TNS -0.85 ns) before repair.
The plan then repaired slew with a 10% margin (62 buffers in 54 nets), setup with a 15 ps margin (5 buffers, 255 resized, 242 of them Vt swaps) and hold (18 buffers).
Its edit list held 209 new cells, 255 swaps and 851 pin changes; it took 606 s and 6.6 GB.
Vt swaps no longer reroute a cell's nets, since the flavours differ only on their threshold-implant layers in the kit's LEF, so 483 nets were routed again, against 207 in the first round.

Route
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Violations
   * - pass over the die
     - 7,474 (first round: 2,144)
   * - repair passes 1 to 7
     - 4,808, 1,163, 737, 573, 445, 403, 379
   * - repair passes 8 to 14
     - 326, 275, 255, 207, 195, 187, 175
   * - repair passes 15 to 19
     - 172, 168, 161, 160, 160

The route took 3 hours on 14 threads and peaked at 47.8 GB, so swap was in use, and it was stopped in its 20th repair pass, since each pass of about 6 minutes now removed almost nothing.
The last count lay mostly on M6 (51 spacing violations and 51 shorts) and M5 (10 and 6), the layers on which the crossing bus and the clock reach over the factor store.
The router writes its violation report only at the end, so their places were not read.

Cause
-----

A probe of the edit list on ``eco.odb`` found that 21 of the 53 new buffers on existing nets stand on the far side of a macro from the driver of their input net, and that the new buffers stand a median 75.8 um (at most 152.4 um) from that driver.
The split does not take the clock off the macro: the far registers still take it from the same parent net, whose wire now reaches across instead, on M5 and M6 over the macro, where the 512-bit crossing bus has its tracks.
This is read from the edit list and the layer table, not from the violations' places.
A second probe, on run 23's final design, found that 57 of the 159 clock gates that drive registers have registers on both sides of a macro (40 in ``u_qr_engine``, 12 in ``u_backsub`` and 5 in ``u_apply``), counting a macro when registers of the gate stand west and east of it within its height.

Result
------

Run 24 has no routed result, so no figure of run 23 changed, and run 23 stays the design of the README.
The second round stays in the flow as ``make eco2``, outside the chain to the finish stage.
Registers of one gated group stand on both sides of a factor-store macro, so the remedy belongs at placement or in the tree stage.

A probe of the tree stage on run 22's placement (not in the flow) gave each side of a macro its own copy of such a clock gate before the tree was built, with the same clock, enable and test enable: 90 gates took 264 copies.
It made the tree worse, not better: 2,002 delay buffers ahead of early branches against 1,309, the latest register at 888.8 ps against 716.9 at the stage's end, setup skew 408.6 ps against 287.3, hold before repair -243.7 ps against -127.2, and 116 clock nets across a macro in ``cts.odb`` against 82.
The stage sends every clock cell but the leaf buffers out of the channels, and its first pass moved 995 clock cells out of channels and full bins, against 261, so the copies did not stay beside their registers, while the builder balanced far more gated branches.
A second probe let clock gates stay in the channels under the leaf buffers' limit of 4 in a 10 x 10 um bin.
Only 31 clock gates then stood in the channels at the stage's end, against 22, and 82 clock nets still reached across a macro, so the gates' places come mostly from global placement, not from the tree stage.
That probe's tree reached its latest register at 592.5 ps against 716.9, with setup skew 286.4 ps against 287.3, 1,631 delay buffers against 1,309, and setup -199.9 ps and hold -110.9 ps before repair against -214.5 and -127.2.
Neither probe was routed. Keeping a gated group's registers on one side of a macro is a matter for placement, and has not been tried.
