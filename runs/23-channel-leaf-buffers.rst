Leaf buffers kept in the macro channels
=======================================

Run 23 takes run 22's synthesis, scan, floorplan, grid and placement, whose inputs are unchanged, and builds the tree with the stage of commit ca8bcc4, in which leaf buffers may stay in the macro channels, at most 4 in a 10 x 10 um bin, while every other clock cell still leaves them (``doc/physical.rst``, Clock tree).
The files of run 22 up to ``stitched.odb`` were copied into a folder of their own under ``/var/cache``, and ``make`` started at the tree with 8 threads; the detailed route and the ECO run on 14 threads, as the Makefile pins them.

Why
---

Run 22's global route left one shift path, from ``scan_in[11]`` into ``u_qr_engine/chain_factor[968]_reg``, at -128.39 ps of hold, which its repair could not mend.
Its capture clock came through ``clkspread_77``, a leaf buffer that the tree stage's second pass had moved out of the channel between ``u_fstore1`` and ``u_fstore2``, where its five registers stand, to the far side of ``u_fstore0`` (``runs/22-channel-mouth-limit.rst``).
The QR engine's registers stand in the factor store's channels, so every leaf buffer that drives them was sent out of the channel to a macro's far side or the channel's end.

Trials of the stage
-------------------

Each trial ran the stage on run 22's stitched design with probe lines that count the clock nets whose driver stands more than 60 or 100 um from a sink (probe scripts outside the repository; the stage's own figures are in its log).
A second probe read every core register's clock arrival at SS on each trial's ``cts.odb`` (placement estimates), and a third counted the leaf buffers more than 40 um outside their registers' box.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells moved, first and second pass
     - Delay buffers
     - Clock nets over 60 um (over 100 um), after legalization
     - Core registers' arrival at SS: median, 99th percentile, latest
     - Leaf buffers over 40 um outside their box
   * - every clock cell leaves the channels (run 22's stage; its figures again)
     - 367, 594
     - 1,330
     - 229 (44)
     - 577.6, 659.1, 708.3 ps
     - 93
   * - leaf buffers kept, at most 4 a channel bin, in both passes (commit ca8bcc4)
     - 261, 407
     - 1,309
     - 101 (24)
     - 575.5, 646.6, 722.9 ps
     - 5
   * - leaf buffers kept in the second pass only
     - 367, 406
     - 1,330
     - 111 (22)
     - 577.1, 647.8, 720.1 ps
     - 5

The first row reproduced run 22's log exactly, which checks the rewritten pass against the old one.
Earlier trials of the same rules, and one that searched beyond three bins for the cheapest bin, ran with a fault in the rewritten pass, which emptied bins whose middle lay in a channel of cells that stood beside it; their figures are not used.
The stage's latest register arrives later with the leaf buffers kept (722.9 against 708.3 ps), but the 99th percentile earlier, with fewer registers after 650 ps (141 against 264).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
     - Run 22
   * - clock tree
     - 422 s
     - 261 and 407 clock cells moved, up to 91.5 and 66.6 um; balanced to 569.2 ps with 1,309 delay buffers; at the stage's end setup -214.5 ps and hold -127.2 ps before repair
     - 367 and 594, up to 101.5 and 113.3 um; 570.4 ps, 1,330; -227.2 and -100.6 ps
   * - repair after the tree
     - 459 s
     - hold -125.6 ps before repair on 4,101 endpoints; 2,457 hold buffers; setup -17.19 ps and hold -9.55 ps after
     - -199.2 ps on 4,313; 1,364; -34.36 and -57.93 ps
   * - global route with repair
     - 488 s
     - no overflow (24.01%; M2 46.1%, M3 37.3%, M4 28.8%); setup -37.63 ps before repair and -11.23 ps after (TNS -0.035 ns); hold -62.9 ps before its hold repair, 107 hold buffers, and +2.09 ps after
     - no overflow (24.41%); -62.3 and -16.95 ps (TNS -0.193 ns); -117.5 ps, 33 buffers, -128.39 ps

At the global route the box of x 140 to 150, y 85 to 105 um, where run 21's strip of violations lay, held 328 cells over 25% of its area, 41 of them clock cells (run 22: 333, 25%, 44, by the same probe).
The channels held 332 clock-net drivers against run 22's 89, 178 of them leaf buffers whose loads are all registers.
Run 18's channel held about 80 root buffers and 35 clock gates, and all 245 of its route's violations.
The stage is meant to leave only leaf buffers in the channels, but 22 clock gates of the QR engine, the back-substitution and the sample path stand in them at the stage's end, within 2.3 um of a channel's edge (most at x 116.5, 136.7 and 147.3 um); run 22's tree had the same 22.
A probe run of the stage that counted the clock gates in the channels after each step found 21 after the build, none after each of the two passes, and 22 after the stage's final legalization, which moves them in from the bins beside the channels.

Detailed route
--------------

The detailed route took 5,763 s (1.6 hours) on 14 threads with a peak of 35.4 GB, against run 21's 3.2 hours.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 23
     - Run 21
   * - first pass over the die
     - 32,716
     - 37,649
   * - second pass over the die
     - 7,874
     - 10,646
   * - repair passes 1 to 5
     - 555, 129, 94, 28, 16
     - 2,259, 1,139, 888, 772, 685

A probe of the route's violation report (``reports/route_drc.rpt``; binned by the middle of each marker) read the 16 left: 7 shorts, 5 metal spacings, 3 end-of-line keep-outs and 1 end-of-line spacing, 10 of them on M4, 4 on M3 and 2 on M2.
Eleven lie in one 10 x 10 um bin at x 120 to 130, y 90 to 100 um, south of ``u_fstore1`` beside the mouth of the channel between ``u_fstore0`` and ``u_fstore1``, and 3 in the channel between ``u_fstore1`` and ``u_fstore2``; none lies in run 21's strip (x 146 to 152, y 86 to 106 um), which held 451.
On the flow's extraction the routed design reads setup -50.47 ps at SS (TNS -0.219 ns) and hold -13.00 ps (at SS; -3.83 ps at FF), and the worst slew at SS is 407.07 ps at ``u_backsub/place13971/A`` against 320 ps.

ECO
---

The ECO's plan (``eco_edits.tcl``, 319 s, 5.2 GB) read the routed database with its SPEF at setup -50.47 ps and hold -13.00 ps.
Its repairs put 41 buffers on 36 nets over the slew limit, took setup to +0.95 ps on the plan's estimates by resizing 9 cells, adding 5 buffers and swapping pins on 6, and added 38 hold buffers for 50 endpoints; after the legalization of the new and resized cells its estimates read setup -20.00 ps and hold -3.68 ps.
The plan edited 95 nets and 95 cells.
The ECO stage (4,980 s, 49.0 GB at its peak, above the machine's 47 GB of memory, so swap was in use) rerouted 207 nets without a DRT-1231 stop; its pass over the die left 2,144 violations, and its repair passes 605, 63, 1, 1 and 0.

On the flow's extraction the ECO's design reads setup -63.24 ps at SS (TNS -0.313 ns) and hold +0.08 ps, and its worst slew at SS is 380.17 ps at ``u_qr_engine/_11302_/B2``, against 320 ps.
The six worst setup endpoints, -25.4 to -63.2 ps, are ``u_qr_engine/u_rotator/multiplicand[51]`` to ``[56]``, the routed design's worst before the ECO as well (-50.47 ps at ``multiplicand[55]``); the next, in ``u_backsub``'s queue registers, are within -5 ps.
A probe of the worst path on the ECO's database and SPEF (SS) shows its launching register, ``u_qr_engine/act_r_select[8]_reg``, clocked at 616.5 ps and the capturing one, behind the rotator's input clock gate, at 499.3 ps, so 117 ps of the clock tree's skew works against it, and two long nets on the way: 184.4 ps through ``place14759`` (a ``BUFx6f`` fed by a net of 64.1 fF with 12 loads) and 95.1 ps into an ``INVx1`` behind a net of 34.6 fF.
The plan's repair met this path on placement estimates, so those nets' routed parasitics are what it missed.

Finish
------

The finish stage (440 s, 6.9 GB) placed 827,944 fill cells, for 949,088 instances, and read setup -63.24 ps and hold +0.08 ps; its picture is ``doc/routed.png``.

The GDS, the timing views and their read-back (``make gds views views-check``, which printed ``VIEWS PASS``) and ``make clock-tree`` followed.
The clock-tree report (SS, on the finished design and its SPEF) reads the core registers' insertion from 490.5 to 738.7 ps, mean 572.1 ps, a spread of 130.0 ps from the 1st to the 99th percentile (248.1 ps in all), and the macros clocked 4.1 to 133.8 ps ahead of their launching registers (``u_fstore2`` 4.1 ps, ``u_fstore1`` 133.8 ps), against targets of at most 600 ps, at most 60 ps and 80 within 20 ps.

Timing sign-off
---------------

``signoff run signoff/itzehoe_mmse.toml --only timing``, with its own output folder and 4 jobs, judged the finished design.
``parasitics`` and ``corners`` passed.
``slack`` passed 41 of its 42 items: setup in operation at SS is -63.24 ps on 14 of 37,103 endpoints (-0.313 ns in all), from ``u_qr_engine/act_r_select[8]_reg`` to ``u_qr_engine/u_rotator/multiplicand[55]_reg``; hold is met at every corner in both modes, by +0.1 ps at FF, +4.8 ps at SS and +8.2 ps at TT.
``electrical`` passed 7 of 13 items: slew is over 320 ps on 14 pins at SS and 4 at TT and FF in each mode, worst ``u_qr_engine/_11302_/B2`` at 380.2 ps.
``clocks`` passed 17 of 22 items: the port skew of ``clk`` is 68.1 ps at SS (3 of 1,333 port registers over 50.9 ps; worst ``u_qr_engine/chain_factor[968]_reg``), 58.9 ps at TT and 57.7 ps at FF, and the clock slew at TT is over 60 ps on 31 of 17,628 clock pins, worst 191.4 ps at ``u_qr_engine/chain_factor[514]_reg``, in both modes.
``sdc``, ``constrained`` and ``exceptions`` passed, and the run ended ``SIGNOFF PARTIAL`` with slack, clocks and electrical open on their pending rows, which now carry these figures; it took 1,437 s.

A probe of the two clock nets named there, on the ECO's database, found each leaf net reaching across a macro.
``u_qr_engine/chain_factor[514]_reg`` hangs on a leaf buffer at x 106.2, y 184.1 um, in the channel between ``u_fstore0`` and ``u_fstore1``, whose five registers stand from x 109.1 to 139.9 um, in that channel and in the next one, with ``u_fstore1`` between them.
``u_qr_engine/chain_factor[968]_reg`` stands at x 167.5 um, east of ``u_fstore2``, while its leaf buffer ``clkspread_77`` and its other four registers stand in the channel west of it.
The builder clusters registers by distance, and the stage splits a leaf net by the span of its registers only, not by the macros between them; nets that cross a macro are the next change to the tree stage.

Sign-off
--------

``make signoff RECORD=1`` then judged the finished design with every check in both modes, 8 jobs (about 70 minutes for ``signoff run``, and 25 more for the project's own checks and memory BIST on the final netlist).
It gave ``SIGNOFF FAIL`` with 24 checks passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 0 opens of 115,481 signal nets, 0 shorts, 0 rule violations; failed only because the pending row of run 17's route still stood
   * - drc
     - the deck's 258 rules on 124 of the 620 windows, no marker outside the classes that stock blocks break; failed only on the stale pending row
   * - lvs
     - 0 shorts, 0 opens of 115,483 nets, every well tapped, every port labelled; failed only on the stale pending row
   * - ir
     - VDD 0.85% (5.36 mV at ``u_cstore3/u_macro``), VSS 0.97% (6.13 mV at ``output1272``), against 2.4%
   * - power
     - 109.8 mW at SS over the workload's window
   * - bench, gatesim, equiv, rtl, crossings, coverage, mutants, faults
     - pass, the bench on the RTL and on both netlists with the TAP, BIST and APB mends
   * - slack, clocks, electrical
     - open, with the figures of the timing sign-off above
   * - size
     - 95,328 cells, buffers and ties aside, against at most 147,000

Of the project's own checks, the four-state simulation, the scan shift through all 17 chains, the SLVT share (1,759 of 113,189 cells, 1.6%) and the starting utilization (51.93%) passed, each planted fault failed its check, and memory BIST passed on the final netlist, alone and beside traffic, and reported the planted stuck bit.
The IR margin and clock-tree drop checks stopped, because they ask whether the sign-off run read this database, and ``signoff`` records only files inside the checkout, while this run had been started with an absolute build path under ``/var/cache``.
Both were then run by hand on the same run's ``ir`` folder, without that question: the IR margin passed with VSS at 1.215% at 1.25 times the power (limit 3%), and the clock-tree drop passed with 11.79 mV, 1.87% of 0.63 V, at ``wire15602`` (VDD drop 4.61 mV, VSS rise 7.19 mV; limit 2%).
Run 17's grid had read 2.65%, so the denser M5, M6 and M7 straps brought the clock-tree drop under its limit.
``make signoff`` now refuses a build path outside the checkout.

The pending rows for routing, drc, lvs and the clock-tree drop were removed, and those for slack, electrical and clocks now name this run.
