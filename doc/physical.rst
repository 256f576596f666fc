Physical design
===============

``itzehoe_mmse`` is hardened flat in ASAP7 as one block with eleven macros and one core clock.
The flow is the project's own: Yosys for synthesis and one OpenROAD script a stage, driven by the ``Makefile``.
Every macro, region and pin is placed by a script that finds its object by name, so a change of the netlist moves nothing by hand.

Outline
-------

The core area is the synthesized cell area, with the scan flops already swapped in, plus the macro area, divided by 0.52.
The low starting utilization leaves room for the crossing bus, the clock tree and the hold buffers on the 1,766 macro inputs.
The core is a 1.6 : 1 rectangle with the long side east to west.
Its height is a whole number of 2.16 um, so that the rows (0.27 um), the M4 pin tracks of the macros (0.048 um) and the north-edge macros line up.
The die adds a margin of 2.16 um on every side, which gives the outermost rails room for their vias and keeps the same alignment.

The width is rounded to the 0.054 um placement grid, and nothing else moves the outline, so the bump grid is laid on the die as it comes.
The floorplan script computes the outline from the netlist's areas in this way, and stops if the cells differ by more than 1% from those of the RTL freeze (Specification, RTL freeze).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area after the scan swap, at the freeze (commit 408d893)
     - 15,465 um2
   * - cell area after the scan swap, at the floorplan stage now
     - 15,423 um2
   * - macro area (4 x 687.97, 3 x 1,375.94, 4 x 1,517.41)
     - 13,247 um2
   * - core area at 52%
     - 55,215 um2
   * - core
     - 297.216 x 185.760 um (55,211 um2, 86 x 2.16 um high, aspect 1.600)
   * - die
     - 301.536 x 190.080 um (57,316 um2)
   * - starting utilization
     - 51.9%

The project's utilization check (``make check-utilization``) holds the starting utilization to 52% within 0.5 points and the aspect ratio to 1.6 within 1%, and requires the figure above to agree with the floorplan within 0.5 points.
Its planted outlines, one at 1.7 : 1 and one at 50.5%, are drawn by ``tests/cases/outline_faults.tcl`` and must fail.
An earlier outline of 304.776 x 196.560 um (47.9%) was grown until a bump row and a bump column lay within 10 um of every edge.
That rule was a means to IR margin and is dropped, because run 15 measured 1.37% on VDD against 2.4% with it.

Floorplan
---------

The floorplan is drawn on a reference core of 256 x 160 um, and every coordinate of it is scaled to the real core.
Macros keep their sizes and the 14 um channels, so their groups are anchored to the scaled reference positions.
Coordinates below are those of the die (the core starts at 2.16, 2.16).

.. list-table::
   :header-rows: 1

   * - Instance
     - Store
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_fstore0/u_macro``
     - F0
     - MY
     - 88.074, 103.920
     - 104.794, 187.920
   * - ``u_fstore1/u_macro``
     - F1
     - R0
     - 118.794, 103.920
     - 135.514, 187.920
   * - ``u_fstore2/u_macro``
     - F2
     - R0
     - 149.514, 103.920
     - 166.234, 187.920
   * - ``u_cstore0/u_macro``
     - W0
     - MY
     - 194.522, 141.120
     - 227.772, 187.920
   * - ``u_cstore1/u_macro``
     - W1
     - R0
     - 241.772, 141.120
     - 275.022, 187.920
   * - ``u_cstore2/u_macro``
     - W2
     - MY
     - 194.522, 94.224
     - 227.772, 141.024
   * - ``u_cstore3/u_macro``
     - W3
     - R0
     - 241.772, 94.224
     - 275.022, 141.024
   * - ``u_sbuf0/u_macro``
     - S0
     - MY
     - 180.142, 2.160
     - 196.862, 44.160
   * - ``u_sbuf1/u_macro``
     - S1
     - R0
     - 210.862, 2.160
     - 227.582, 44.160
   * - ``u_sbuf2/u_macro``
     - S2
     - MY
     - 227.582, 2.160
     - 244.302, 44.160
   * - ``u_sbuf3/u_macro``
     - S3
     - R0
     - 258.302, 2.160
     - 275.022, 44.160

The kit's macros have all their pins on the west edge in M4, so they are placed in R0 (pins west) or MY (pins east) only.
Each pin edge faces a channel of at least 14 um, because narrower rows beside a macro get no tap cells.
F0 and F1 face one channel, and F2 faces the channel behind F1.
The two columns of the combining store face one channel, 27.6 um wide, since their 2,084 pins need more M4 tracks and rows than a 14 um channel holds (P1 in the design review); the columns stand at x 154 and 235 of the reference core. The macros of each sample-buffer pair face one 14 um channel.
The factor and combining stores stand flush with the north edge of the core and the sample buffer with the south edge.
The lower pair of the combining store (W2, W3) stands two M4 tracks (0.096 um) below the upper pair, which keeps its pins on the tracks.
Abutted, as up to run 15, the wires to the upper macros' lowest pins (``rd_out[0]``, 0.048 um above their edge) lay 0.048 um from the lower macros' obstructions, which M4's spacing table treats as wide metal (0.072 um); no router pass could move them.
No macro touches the west or east edge.
The combining store and the sample buffer end at x 235 of the reference core, which leaves the east strip to the egress and the second bus stage.
The factor store starts at x 74 of the reference core, or further west where the outline is too narrow for it, so that F2's back never overlaps the combining store.
A gap narrower than 14 um between a macro's back and a neighbour or the core edge is covered by a placement blockage.
Rows stop 1.08 um beside and 0.54 um above and below each macro.

The crossing bus stages are held in inclusive regions: ``u_fh_west`` in the west strip (x 0 to 20 of the reference core) and ``u_fh_east`` in the east strip (x 236 to 256). Other cells may share the strips.
The other units are placed freely, and the pins and macros pull them to the places of the reference core.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Place
   * - west
     - M6
     - ``fh_in[511:0]``
     - below and above the QR band's height (y 32 to 78 of the reference core), bit 0 lowest
   * - west
     - M4
     - sample stream, then estimate stream
     - within the QR band's height
   * - east
     - M6
     - ``fh_out[511:0]``
     - each bit at the height of its ``fh_in`` bit
   * - east
     - M4
     - detected-symbol stream
     - within the QR band's height
   * - north
     - M5
     - ``test_mode``, ``scan_en``, scan ports, JTAG, APB
     - x 2 to 70 of the reference core, over the estimate ingress and back-substitution
   * - north
     - M5
     - ``clk``, ``rst_n``
     - the middle of the edge, in the channel between F1 and F2

A crossing-bus bit has its west and east pins on one M6 track, so that its wire can run straight across the block above the macros, which block M1 to M4 only.
Pins are spread evenly over the free tracks of their range, and tracks under a supply strap are skipped.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     -
     - 0.54
   * - M5
     - vertical straps
     - 0.12
     - 0.072
     - 2.7
   * - M6
     - horizontal straps
     - 0.288
     - 0.096
     - 2.7
   * - M7
     - vertical straps from M6 to M8
     - 0.544
     - 0.544
     - 5.4
   * - M8
     - horizontal straps, 62% of the layer
     - 1.6
     - 1.0
     - 5.2
   * - M9
     - vertical straps, 62% of the layer, block pins
     - 1.6
     - 1.0
     - 5.2

M5 and M6 run at half the kit's pitch of 5.4 um, and M7 at half its earlier 10.8 um, over the whole core.
Up to run 18 the kit's pitch held everywhere except over the QR band, where a second set of M5 and M6 straps lay midway between the others.
On run 17's routed design that grid let the clock-tree buffers drop 2.65% at 1.25 times the workload's power, at a leaf buffer near the east edge and far from the band.
A probe fed each cell its power from that run's sign-off and compared grids on the same placement, with the bumps as sources (``analyze_power_grid``, not part of the flow).
Its worst drop of any clock-tree buffer, VDD drop plus VSS rise, was 15.3 mV for the grid of run 17, 13.3 mV with M5 at half pitch, 12.1 mV with M7 denser as well, and 10.7 mV with M5, M6 and M7 all denser, against 12.6 mV.
The probe reads about 9% below sign-off's sources at that buffer, so only the last grid leaves a margin.
The denser M5 and M6 straps take about twice the tracks of the kit's grid on those layers, and the M2 to M5 via stacks block an M3 track under each M5 strap.
M8 and M9 carry power only, and their straps (1.6 um at a 5.2 um pitch) are as wide as the layer's spacing table allows at its 1.0 um minimum spacing for wide metal.
The core's M5 straps run across every macro and are joined by vias to the macro's M4 supply pins.
The core grid draws no via inside a macro's halo in the grid generator, which is 0.5 um on every side.
The floorplan keeps rows to 0.54 um of a macro's top and bottom edges, so the rails of the row nearest a macro lie outside that halo and get their M2 to M5 vias where the M5 straps cross them.
With the 1 um halo of the earlier runs they did not: in run 12's power grid the rows under ``u_cstore2`` and ``u_cstore3`` and over the four sample buffers had no M2 to M5 via along the macros' width, and every cell over sign-off's IR limit stood in the row under ``u_cstore2`` and ``u_cstore3``; with 0.5 um those rows have 39, 36 and 18 via shapes along each macro (a probe on ``pdn.odb``, not part of the flow).
Run 15, the first sign-off on this grid, read a static drop of 1.37% on VDD and 1.26% on VSS at the workload's power, against 2.4%, and 1.71% at 1.25 times that power.
The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the generator's default arrays break the V6 and V8 spacing rules.
The kit gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm/um, the values of the extraction rules, before any drop analysis.

Bumps
~~~~~

VDD and VSS bumps lie on a 50 um grid centred on the die, alternating in both directions, so the bump at column i and row j is VDD where i + j is even.
Each direction holds as many bumps as its side holds pitches, rounded, so the die of 301.536 x 190.080 um has six columns and four rows, 24 bumps in all.
The first bump sits at x 25.768 and y 20.040 um from the south-west corner, so the outer columns lie 25.8 um inside the west and east edges and the outer rows 20.0 um inside the north and south edges.
The landing pad of a bump is assumed to be 16 um square, and each rail is fed at its M9 straps under the pads of its own bumps.
The SoC's bump map must match this origin, pitch and pad size.

``scripts/bump_sources.py`` places a feed point every 4 um along the middle of each strap under a pad, 160 for VDD and 168 for VSS, and writes them to ``signoff/bumps.toml`` as the sources of the sign-off IR check.
``make signoff`` writes them again from ``final.odb``, and sign-off fails if they differ from the committed file.

Static IR drop
~~~~~~~~~~~~~~

The drop is judged at the workload's power by sign-off's ``ir`` check, fed at the bump pads, and at 1.25 times that power by ``make check-ir-margin`` and ``make check-clock-drop`` on the same run's results.
The figures below are run 23's finished design, with its ECO stage and fill, judged by ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Rail
     - At the workload's power (sign-off's ``ir``)
     - At 1.25 times (``scripts/ir_margin.py``)
     - Worst clock-tree cell at 1.25 times (``scripts/clock_tree_drop.py``)
   * - VDD
     - 0.85%, 5.36 mV at the macro ``u_cstore3/u_macro`` (combining store)
     - 1.06%
     - 6.36 mV at ``clkbuf_0_u_apply/g_lane[0].u_lane/accumulate_clk`` (x 276.6 um)
   * - VSS
     - 0.97%, 6.13 mV at the output buffer ``output1272`` (x 179.6, y 179.3 um)
     - 1.22%
     - 7.19 mV at ``wire15602`` (x 209.1, y 8.6 um)
   * - both, at one clock-tree cell
     -
     -
     - 11.79 mV, 1.87% of 0.63 V, at ``wire15602`` (VDD drop 4.61 mV, VSS rise 7.19 mV), against 2%

The power is 109.8 mW at SS over the workload's window (sign-off's ``power`` check).
The margin and clock-tree figures come from the two scripts run by hand on that run's ``ir`` folder, since under ``make`` they stopped on the run's absolute build path (``runs/23-channel-leaf-buffers.rst``).
Every limit holds. Run 17, on the kit's grid with half-pitch straps over the QR band only, read 1.38% and 1.40% a rail and 2.65% at a clock-tree cell; the denser M5, M6 and M7 straps over the whole core brought the last under its limit.

.. image:: drop_vdd.png

.. image:: drop_vss.png

The maps (``doc/drop_vdd.png``, ``doc/drop_vss.png``, drawn by ``scripts/drop_map.py`` from the voltage files of run 23's ``ir`` check, black at 10 mV, macros in blue, bumps as dots) show the deepest drop in the east: over the apply lanes, between the two columns of the combining store and along the sample buffers, where the combining-store macros (4.5 mW each) and the lanes draw the most current per area and the outer bump column stands 25.8 um inside the east edge.
The west half, with the factor store and the QR engine around it, shows less drop, although the plan expected the QR arithmetic to draw the densest current.

Supply budget
~~~~~~~~~~~~~

Setup is signed off with the kit's slow corner at 0.63 V, 10% (70 mV) under the nominal 0.7 V, so timing holds wherever a cell sees at least 0.63 V between its VDD and VSS pins.
The 70 mV are shared out as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - Measured
   * - the block's static drop, VDD drop plus VSS rise at one cell, at the workload's power
     - 4.8% (30.2 mV), 2.4% a rail
     - 16.4 mV (2.6%) at the macro ``u_cstore1/u_macro``, and 14.0 mV among the standard cells, at the east end of row 372 (run 17, sign-off's ``ir`` check)
   * - regulator tolerance, package, bumps and the SoC's grid up to the landing pads
     - the remaining 39.8 mV
     - not part of this block

So the slow corner covers the block's own static drop as long as the SoC keeps its share to 39.8 mV at the pads, and the cells of the block then see at least 0.63 V.
The margin at 1.25 times the power (3% a rail, and 2% for clock-tree cells, VDD drop and VSS rise together) covers activity above the workload.
Dynamic drop is not analysed, and the SoC's grid and package drop must be confirmed at the SoC level.

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

Sign-off's power and IR checks take their activity from the testbench's ``+test=workload`` run, between the figures ``virus_start_ns`` and ``virus_end_ns``.
In that window all four chains absorb tracking estimates in block order, both lanes apply full-scale samples (``0x7FFF`` and ``0x8000``) whose sign alternates from element to element, every macro is read and written, and the crossing bus carries a word and its complement on alternate cycles.
The bench measures each of these over the window and fails the run when one is missed.
Chains are counted from the factor store's write-backs, where block ``b`` belongs to chain ``b mod 4``, and a chain may go at most 400 cycles without one.
Macro accesses are counted by the macro models in ``sim/``.
The lanes are not observed one by one: their activity follows from the element rate and from the sample data that the bench has delivered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - window
     - 5,563.4 to 25,500.0 ns, 19,584 cycles
   * - rows absorbed per chain
     - 227, 227, 226 and 225, at most 292 cycles between write-backs
   * - elements detected
     - 1,224, each from four sample beats at full scale with the sign of the element before inverted
   * - reads and writes per macro
     - sample buffers 1,224 and 1,224, factor store 75 and 905, combining store 72 and 75
   * - crossing-bus bits toggling
     - every bit of ``fh_in`` and ``fh_out`` in every cycle

The figures are those of the bench on the RTL (``signoff run`` with ``--only lock,design,bench,coverage,mutants,faults``, all passing).
``make virus-faults`` checks that the committed workload files equal the generator's output and that the bench reports each of five planted misses: a chain left without estimates, a factor store never read, half-scale samples, samples that keep their sign, and random crossing-bus words.
It takes about 11 minutes and is not part of CI.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, through ``at_mean_arrival`` of the sign-off package.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - sample stream (``s_smp_*``), ``m_det_tready``
     - ``clk``
     - 460
     - 510 (``s_smp_tready``)
   * - estimate stream (``s_est_*``)
     - ``clk``
     - 410
     - 510 (``s_est_tready``)
   * - detected-symbol stream (``m_det_*``)
     - ``clk``
     -
     - 510
   * - ``fh_in``, ``fh_out``
     - ``clk``
     - 410
     - 410
   * - APB
     - ``pclk``
     - 5,000
     - 5,000
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20,000
     - 10,000
   * - ``scan_in``, ``scan_out``, chains 0 to 15
     - ``clk``
     - 508.6
     - 508.6
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 5,000
     - 5,000

The ready signals take the budgets of the streams that they pace: the upstream samples ``s_*_tready`` as the downstream samples ``m_det_*``, and ``m_det_tready`` comes from the downstream as the samples come from the upstream.
APB inputs and outputs have half the ``pclk`` period each.
``tdo`` leaves on the falling edge of ``tck``, so 10 ns of output delay leaves 10 ns inside the block.
Scan ports are idle in operation and get half a period of their chain's clock.
In ``shift`` every input and output of a clock has half the 10 ns period, and ``tdo`` a quarter, as it leaves on the falling edge.

Every input is driven by ``BUFx4_ASAP7_75t_L``, the clocks included, and every output drives 6 fF.
The load is one ``BUFx4_ASAP7_75t_L`` input (0.53 fF) at the neighbour's edge plus 25 um of M4 or M5 wire at 0.19 fF/um (4.75 fF).
A driver of four is what the neighbouring blocks' port buffers give, and it keeps the port nets free of slew repair.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF.
Both derate every cell and net by 5% early and late, and the macros' own delays by 10%, because the kit has a typical view of them only.
That view is a placeholder, and the flow reads it into both corners.
Every timing figure of a path that starts or ends at a macro, and every figure of the macro clocks, is therefore an estimate until a characterized view replaces it.
Uncertainty is 30 ps for setup and 8 ps for hold on every clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 1017.2 ps, ``pclk`` 10 ns, ``tck`` 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - all three at 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay`` 1017.2 ps from ``rst_n``, ``presetn``, ``trst_n``, and ``set_false_path -hold`` from them
     - ``rst_n`` and ``presetn`` enter two-flop synchronizers, and ``trst_n`` is the TAP's asynchronous reset. Only the wire is bounded, and there is no hold relation to a clock.
   * - ``set_max_delay`` 1017.2 ps ``-ignore_clock_latency`` between ``clk`` and ``pclk``, both ways, with ``set_false_path -hold``
     - only two-flop synchronizers and bundles held still from request to acknowledge cross, so the bundle must settle within one core period, well before the synchronized request arrives
   * - the same between ``tck`` and ``clk``, both ways
     - the BIST request and the BIST status levels cross through two-flop synchronizers
   * - case analysis on ``test_mode`` and ``scan_en``
     - tied to 0 in operation and held at 1 by the tester during shift

No false path covers a whole clock, and no clock group is declared.
There is no path between ``pclk`` and ``tck``.
In ``shift`` the chains never mix clocks, so the crossing bounds there serve only the paths into the TAP's flops, which are not scan flops.

The flow reads ``func.sdc`` for placement and repair.
A constraint that names no object stops the stage, as does any finding of ``check_setup``.
For repair only, the flow removes the case analysis on ``scan_en`` and ``test_mode``, so that the scan enable's tree is buffered and the scan paths get hold repair.

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``synth``
     - ``flow/synth.tcl``
     - ``build/itzehoe_mmse/synth.v``
   * - ``scan``
     - ``flow/scan.tcl``
     - ``scan.odb``, ``scan.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
   * - ``io``
     - ``flow/io.tcl``
     - ``io.odb``
   * - ``global``
     - ``flow/global_place.tcl``
     - ``global.odb``
   * - ``place``
     - ``flow/detail_place.tcl``
     - ``placed.odb``
   * - ``report``
     - ``flow/report.tcl``
     - ``reports/``
   * - ``ir``
     - ``flow/ir.tcl``
     - ``reports/ir.rpt``
   * - ``ci-place``
     - the checks below
     - none

Synthesis maps at the slow corner (SS, 0.63 V, 100 C) for a 1017.2 ps clock, with Booth multipliers, carry-save trees and Kogge-Stone carries, to LVT cells.
Flops are mapped only to cells with a scan twin, so ``DFFHQx4`` and ``DFFLQx4`` are in the don't-use list, and the kit's clock gate stays where the RTL instantiates it.
No clock gate is inferred.
Register arrays are mapped to flops before the generic synthesis, and state machines keep the encoding of the RTL.
Otherwise the memory passes drop constant bit lanes, join words and move read registers, and the state machines are recoded one-hot, so flops would carry the names of other words and bits than the RTL's and signoff's ``rtl`` check would pair them wrongly.
The netlist keeps its modules, so every cell of the linked design carries its instance path (``u_qr_engine/...``), and every flop is named after its register (``u_qr_engine/u_rotator/r_im_3[38]_reg``).
The scan script swaps every ``DFFHQN`` for the ``SDFH`` of the same drive and ties its scan input to its own output until the chains are stitched.

Global placement is timing driven, at a target density of 62% with one site of padding either side of each cell.
Before it, ``flow/global_place.tcl`` puts a placement blockage over the rows in front of each macro's pin edge, 2.7 um beyond the 1.08 um halo and as tall as the macro, and marks it with the property ``pin_reserve``.
``flow/detail_place.tcl`` removes these blockages after detailed placement, so the rows in front of the pins are empty when the clock tree and hold repair add their cells.
A combining-store macro has 521 signal pins on its 46.8 um pin edge, and both columns of the combining store face one 14 um channel.
Without the reserve that channel was full after placement, and legalization put the last hold cells of ``u_cstore1`` on the far side of the macro.
Setup after hold repair at global route then read -208.7 ps, TNS -2.17 ns, at that macro's write-data pins (run 10).
With the reserve it read +0.1 ps, TNS 0 (run 11).

The zones at the open ends of the channels under 20 um between two macros, 20 um deep and 4 um wider than the channel on each side (``flow/channels.tcl``), get a partial blockage that takes cells to at most 40% of their rows during global placement, marked with the property ``mouth_limit``; ``flow/detail_place.tcl`` removes it before its repairs and legalization, which would read it as a full blockage.
The channel between ``u_fstore1`` and ``u_fstore2`` carries both macros' pins, and at its south mouth the QR engine's gated clock roots start: run 21's detailed route left 451 of its 685 violations in a strip 6 um wide there, in rows 55 to 88% full.
Global placement keeps the zones below their limit, since it also spreads to its own target of 62%: on run 20's netlist the zone at that mouth held 20% cells after it, against 49% without the limit, and the placed design's setup read -0.31 ps against -0.64 (run 22).

``make ci-place`` runs the flow through global placement, reads ``shift.sdc`` on the placed design, and runs ``scripts/check_floorplan.py``.
That script holds the design to the outline, utilization, macro, channel and pin rules above, to scan flops throughout outside the TAP, and to signal routing up to M7.
The stitch stage runs it again on ``stitched.odb`` with ``--stitched``, where it must find all 17 chains, and ``make floorplan-faults`` checks that this fails on the unstitched design.
``tests/cases/floorplan_faults.tcl`` plants a turned macro, two overlapping macros, a bus pin in the band and a stream pin on the wrong edge, and the check must name each.
``make ci-place`` also runs the utilization check on the floorplan database, and ``make floorplan-faults`` requires it to refuse the outline of ``tests/cases/outline_faults.tcl`` at 50.5%, so CI fails on an outline outside 52% within 0.5 points.

Scan chains
-----------

``flow/stitch.tcl`` stitches the scan flops on the detail-placed design, since their final places give the shortest chains.
Every ``SDFH`` flop is in a chain, and the TAP's asynchronous-reset flops are the only flops left out.
The chain of a flop follows the clock that reaches it in ``func``, so the gated branches of ``clk`` join the ``clk`` chains.

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain, current netlist
   * - 0, 2, 5, 8, 10, 13
     - ``clk``
     - 1,081
   * - 1, 3, 4, 6, 7, 9, 11, 12, 14, 15
     - ``clk``
     - 1,082
   * - 16
     - ``pclk``
     - 268

The 17,306 ``clk`` flops are sorted from west to east and cut into sixteen strips of equal count, chain 0 in the west, and the rounding gives some strips one flop more.
Within a strip the flops are taken one clock net at a time: all the flops behind one clock gate, or all those on the free clock, follow each other in the chain.
A step of a chain from one clock net to another meets the skew between the two branches of the tree, and with no logic between ``QN`` and ``SI`` nearly any skew misses hold.
On run 09's balanced tree, with placement estimates, 4,723 scan inputs missed hold where the chain stepped between clock nets and 95 where it did not; with the chains ordered by clock net, hold repair after the tree met 4,879 endpoints in place of 11,980 (run 10).
A chain runs south through the west half of its strip and back north through the east half, so both of its ends lie near the north edge, where the scan ports are: the clock nets whose flops lie, on average, west of the strip's middle are taken from north to south, the others from south to north.
Each net's flops are walked in bands of 2.16 um (eight rows), and the direction along a band alternates.
The ``pclk`` chain is ordered the same way over all of its flops.
The stitch prints each chain's length and its number of steps between clock nets: in run 10 the chains take 81 mm of wire by Manhattan distance (28 mm when they were ordered by place alone), with 826 steps between clock nets over all sixteen ``clk`` chains.

A flop passes the complement of its scan input to the next, because ``SDFH`` has only ``QN``.
A chain of odd length (the chains of 1,081 flops) therefore returns the complement of the pattern shifted in, and the others return it unchanged.
A synchronizer's first stage (an instance named ``*stage1*``) never ends a chain, because in operation it must feed its second stage alone.
Where the order would end on one, it is swapped with the flop before it.

The scan inputs have no load before the stitch, so placement gives them no port buffer.
The stitch adds one for each chain (``scan_in_buffer_n``, ``BUFx2``), placed in the top row of the core under the pin, and it drives the chain's first ``SI``.
In the RTL ``scan_out`` is tied low, and placement gives each bit a port buffer, which the stitch keeps.
The buffer's input is moved from the tie net to ``scan_out_gate_n``, an ``AND2x2`` of the last flop's ``QN`` and ``scan_en`` behind the port buffer of ``scan_en``.
A tie cell that is left without a load is removed.

The gate holds ``scan_out`` at 0 in operation, as in the RTL.
Without it, a chain that ends on a datapath flop that no reset reaches would leave ``scan_out`` unknown after reset.
Taking ``scan_en`` behind its port buffer leaves the port with one load, as every other input has.

The stitch then traces every chain from its ``scan_in`` buffer through ``SI`` and ``QN`` to its gate and port buffer, and stops on any difference from the order that it wrote.

The order is written to ``reports/scan_chains.tsv`` in the build folder, one flop a line, for the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - 0 to 16
   * - ``clock``
     - ``clk`` or ``pclk``
   * - ``position``
     - 0 at ``scan_in``, counting towards ``scan_out``
   * - ``instance``
     - the flop's instance name in the database

Clock tree
----------

``flow/cts.tcl`` builds one tree for ``clk`` from its pin in the middle of the north edge, and small trees for ``pclk`` and ``tck``.
Every buffer of the trees is ``BUFx12_ASAP7_75t_L``, and the sinks are clustered.
Clock wires are estimated with the resistance and capacitance of M5 (``set_wire_rc -clock -layer M5``), because the platform's clock estimate of 51 ohm/um is far above M5's 19.
The global router keeps M4 to M7 for the clock nets that drive no register; a leaf net, which drives registers, is routed as a signal net on M2 to M7 (run 15: 29,974 um of the clock nets' 75,476 um lay on M2 and M3).
The clock gates (``ICGx2``) are sinks of the ``clk`` tree, and each gated branch gets a tree of its own below its gate.
``repair_clock_nets -max_wire_length 50`` then splits every net of the tree that spans much more than 50 um.
On run 06's tree, 164 nets spanned more than 60 um, and the global route made some of them up to 64 ps slower at FF than their estimate, because wire delay grows with the square of length.
The leaf nets therefore have to be short.
The builder left some leaf buffers up to 30 um outside their registers' box, and some leaf nets spread over more than 50 um, so that in run 15 130 register clock pins of the extracted routed design exceeded 60 ps of slew at SS, at most 222 ps, on leaf nets with up to 81 um of M3.
Once registers that share a net with other clock cells have their own buffer (below), each leaf buffer that stands more than 5 um outside its registers' box moves to their median, and each leaf net whose registers span more than 40 um (half-perimeter) is halved along its longer side, with a copy of its buffer on the same input net driving the far half from that half's median (``spread_leaf_nets`` in ``flow/balance_tree.tcl``).
On run 15's stitched design this moved 96 buffers and split 132 nets; on a global route of the result 11 register clock pins exceeded 60 ps at SS, at most 92 ps, against 154 and 200 ps on a global route of run 15's own tree (probes, ``runs/15-flow-to-sign-off.rst``).
Before that, a leaf net whose registers stand on both sides of a macro is parted at the gap that holds the macro, and again for each part until none has a macro between its registers (``split_leaf_nets_at_macros``): a leaf buffer's far part gets a copy of the buffer on the same input net, and a clock gate's leaf net gets a ``BUFx12_ASAP7_75t_L`` for each part, so that both parts keep one delay below the gate.
The QR engine's gated groups stand in the channels on both sides of a factor-store column, and in run 23 a leaf net that reached across ``u_fstore1`` through 175 um of wire gave 191 ps of clock slew at TT and 68.1 ps of port skew; parting such nets on the routed design as an ECO (run 24) moved the crossing to the parent nets, and that route stalled over the macros on M5 and M6, so the parting stands in the tree stage, ahead of the global route.
On run 22's placement it added 41 leaf buffers, and the clock nets that drive registers on both sides of a macro went from 53 to 6 at the stage's end (run 26).

Clock cells are kept out of the macro channels and out of piles.
The QR engine's clock gates are placed near the engine's middle, which is the channel between ``u_fstore1`` and ``u_fstore2``, and the builder puts the roots of the gated trees there too, since each upper level stands at the centroid of its sinks: in run 18 that 14 um channel held about 80 ``BUFx12`` roots and 35 gates in two clusters, and all 245 violations that the detailed route left (P9).
Moving each of them to just beyond the channel's open end (runs 19 and 20) left one bin of 10 x 10 um at the mouth with 152 clock cells, where the first pass of run 20's detailed route left eight times the die's mean density of violations.
Legalizing the tree with the channels blocked and every other cell in them held left no clock cell there, but the tree grew longer (setup -182 ps before repair against -120) and the global route's repair loop ended with congestion, so that variant is not in the flow.

Right after the build, every clock gate and every buffer or inverter on a clock net leaves the channels under 20 um between two macros, except leaf buffers (whose clock output drives registers and macros only), of which each 10 x 10 um bin in a channel keeps at most 4; each other bin of the core keeps at most 24 clock cells, against a mean of 7 over the bins that hold any (those farthest from their sinks go).
Each cell that goes moves to the nearest bin with room off the macros and channels (a leaf buffer may take a channel bin with room), at the least wire from its driver and to its sinks plus half its move, from the root down so that each cell's driver already stands where it stays; where no bin within three has room, it joins the emptiest of them.
The QR engine's registers stand in the factor store's channels, and a leaf buffer sent out of them stands behind a macro or at the channel's end, up to 90 um from its registers: on run 22's placement, with every clock cell sent out, 93 leaf buffers stood more than 40 um outside their registers' box, and a shift path into ``u_qr_engine/chain_factor[968]_reg``, whose leaf buffer the second pass had put 91.5 um outside its five registers' box, west of ``u_fstore0``, was left at -128.4 ps of hold after the global route's repair.
With the leaf buffers kept, at most 4 a bin (run 23, same placement), 5 stood more than 40 um outside their box, the latest 1% of the core registers arrived after 646.6 ps at SS on the stage's estimate against 659.1 ps, and the global route ended at setup -11.23 ps and hold +2.09 ps, against -16.95 and -128.39 ps, with 2,457 hold buffers after the tree against 1,364.
The bound matters because a late branch is matched by the balancing below across the whole tree: a trial with 15 cells a bin that chose bins by the distance to the sinks alone moved cells up to 142 um and raised the balanced latency from 508 to 786 ps, and one that moved parents and children independently to 565 ps; the stage's rule gives 542.5 ps (run 21).
The same pass runs again before the stage's legalization for the leaf and delay buffers that the later steps add.
The zones at the channels' open ends, which placement leaves about 20% full (Flow), keep their clock cells: on run 22's placement a tree that emptied them too took 1,561 delay buffers against 1,330, and at the stage's end its setup skew was 311.8 ps against 287.2 and its latest register arrived at 791.3 ps against 576.8.
In run 21 the first pass moved 411 cells and the second 611, up to 95 um, since the second also empties the channels of the leaf buffers that ``spread_leaf_nets`` put beside their registers; at the stage's end the latest register arrived 146 ps after the balanced target, and the setup skew was 296.1 ps against run 20's 249.0.
A variant whose second pass left the channels alone and moved cells within three bins only gave 261.0 ps of skew, but setup -121.6 ps after the repair that follows the tree, against -25.2 ps, so it is not in the flow.
At run 21's global route the channel between ``u_fstore1`` and ``u_fstore2`` held 45 clock cells (run 20: 150), the box at its south mouth 157 (run 20: 278), and no 10 x 10 um bin more than 55 (run 20: 106).

The builder balances the gated branches against the free ones only coarsely, and the core registers arrived from 446 to 572 ps at SS (first to 99th percentile).
The stage therefore balances the tree itself.
A register that shares its net with other clock cells first gets a ``BUFx12_ASAP7_75t_L`` of its own, so that a delay ahead of one branch reaches no other.
Each branch is then the subtree below a clock gate, or below a leaf buffer where no gate is above it.
In rounds, every branch whose mean latency lies more than 8 ps before the 95th percentile of all core registers gets one more ``BUFx2_ASAP7_75t_L`` at its input.
In run 08 the loop ended after seven rounds with 1,476 of these buffers, and the core registers then arrived from 529 to 591 ps at SS.

The eleven macros' clock pins are taken off ``clk`` while the tree is built, so the builder makes no macro tree of its own, which would clock the macros apart from the registers that feed them.
After the build each macro gets its own ``BUFx12_ASAP7_75t_L`` beside its clock pin, in the channel that its pins face.
The pin alone loads its net with 25 fF, and three macros hung on one leaf net had arrived up to 100 ps after the leaf's registers, behind 60 um of wire.
The macro's clock is aimed 80 ps ahead of the mean arrival at SS of the registers that launch into it, and the tree target allows 20 ps either way (Tree targets).
The buffer's input is joined to the net of the register tree whose driver's arrival, plus the buffer's own delay, comes nearest to that aim, among the nets within 60 um.
The choice is refined three times, since the buffer's delay follows its wire, and each macro keeps the net that came nearest.

The advance is derived from the macros' typical placeholder view.
A macro input needs 50 ps of hold in that view and a register's clock-to-output at FF is about 20 ps, so with the macros clocked with their launching registers the 1,766 macro inputs took about four hold buffers each (run 15).
The view's clock-to-output of 218 ps keeps the macros' reads clear of hold with the clock 80 ps early.
The advance must be derived again from a characterized view of the macros.

Once the tree stands, the stage sets ``::clock_tree_built`` and reads ``func.sdc`` again, so that every port budget counts from the mean arrival of the registers' clock (``at_mean_arrival``).
``flow/cts_repair.tcl`` then repairs slew, capacitance and setup on placement estimates, with the macros' typical views read into both corners.
Hold is repaired on the parasitics of a global route, because the clock arrivals of the route differ from the estimate by up to 119 ps at FF.
``repair_timing -hold`` under a global route reroutes the design for every buffer that it adds, so the route's parasitics are written to SPEF and read back over placement estimates, and repair estimates only the nets that it edits.
Hold is repaired to 10 ps above the limit, because sign-off extracts its own parasitics.
The scan enable is left free, as in placement, so the shift paths get their hold repair.
``repair_timing -hold`` leaves some endpoints (RSZ-0064).
``flow/mend_hold.tcl`` gives each endpoint still within 5 ps of its hold limit a string of ``BUFx2_ASAP7_75t_R`` in front of its pin, one for each 10 ps of the miss, where the setup slack at that pin is at least four times the added delay.
A final detailed placement may move a cell up to 1,000 um, because the hold cells gather in front of the macro pins, and with the default reach of 27 um the placement failed (DPL-0036).

Tree targets
~~~~~~~~~~~~

``make clock-tree`` (``flow/clock_tree_report.tcl``, run by ``make signoff``) reads the final design and its SPEF with the SS corner alone and writes ``reports/clock_tree.txt``.
Arrivals are those of ``clk`` at the ``CLK`` pins of the scan flops, with propagated clocks and the sign-off constraints of operation.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Target
     - Run 17, extracted routed design
   * - insertion delay, mean over the core registers
     - at most 600 ps
     - 515.0 ps (467.9 to 639.9)
   * - arrival spread among the core registers, 1st to 99th percentile
     - at most 60 ps
     - 107.7 ps (172.0 ps in all)
   * - each macro's clock ahead of the mean of its launching registers
     - 80 ps, within 20, an estimate on the macros' placeholder view
     - 34.7 to 113.4 ps
   * - setup skew of ``clk`` as the timer reports it
     - reported
     - 262.9 ps
   * - cells of the tree
     - reported
     - 2,277 buffers, 1,489 dummy loads, 159 clock gates, 1,015 balancing buffers, 197 split and spread buffers, 65 delay buffers of the builder, 11 macro buffers

The insertion target keeps the block's latency within what the SoC's tree can match at the ``clk`` pin, and the spread target bounds what the registers lose to skew beyond the 30 ps of setup uncertainty.
The timer's setup skew is not a register-to-register figure on this design: its worst pair is a clock gate's enable check, from ``u_backsub/sum_dest[1]_reg`` (514.4 ps) to the gate ``u_backsub/u_gate_combining/u_icg`` (278.1 ps), because a gate stands higher in the tree than the registers that compute its enable.
The 1,489 dummy loads and 1,015 balancing buffers are what the builder and the balance loop add to even out the branches, about half of the tree's cells.

Routing
-------

Global routing is judged before the much longer detailed route starts.
``make groute`` (``flow/route.tcl``, ``groute.odb``) routes globally, repairs slew, capacitance and setup, then repairs hold, and after each repair legalizes and mends the route only where a net changed (incremental global route).
Setup is repaired there to 30 ps above the limit, and slew to 15% below it, because the detailed route detours nets that the global route draws straight: from the global route to the extracted routed design setup fell from -19.32 to -44.44 ps in run 21 and from -11.23 to -50.47 ps in run 23, and run 23's routed design had 14 pins over the slew limit at SS, up to 380.2 ps against 320 (from run 26 on).
``make route`` runs the detailed route only if the setup slack after global route is at least ``ROUTE_SETUP_FLOOR`` (-60 ps by default); the ECO stage takes the rest.
The detailed route runs on 14 threads, pinned, and steps the router by hand (``detailed_route -single_step_dr``, then ``drt::step_dr``): two passes that cover the whole die and rip up every net in each window, as the first two of its stock schedule do, then at most ``ROUTE_REPAIR_PASSES`` (5 by default) repair passes, which open only the windows that hold a violation (``flow/route_steps.tcl``, shared with the ECO stage, below).
The passes over the die use windows of 14 gcells where the stock schedule uses 7, to bring the router's memory down: a pass keeps the routing grids of a whole batch of windows until it writes the batch back, and each window's grid carries a margin around its box, so at 7 gcells run 17's route held up to 46.8 GB, and a probe at 14 gcells held 11.2 GB against 19.4 GB at 10% of the first pass (``runs/17-outline-at-52.rst``). No full route has yet run with the larger window.
The repair passes here are bounded because the router forgets its violations when its process ends: the ECO stage passes over the whole die once more to find them, and its repair passes take what this stage left together with what the edits add.
Runs 10 to 12 passed ``ROUTE_ITERATIONS`` to the router as ``-droute_end_iter`` instead; set to 1 in run 11, it ran the same two passes and no repair pass.

Hold is repaired as after the tree, on the route's parasitics read back over placement estimates, to 5 ps above the limit.
``repair_timing -hold`` directly on the global route had not finished its first iteration after 30 minutes.
The route is not laid again from scratch after the repair: in run 09 a fresh global route after hold repair detoured some clock nets differently and took hold from +5 ps back to -72 ps.
Legalization after each repair may move a cell up to 1,000 sites and 200 rows, because the hold cells in front of the macro data pins crowd there and the default limit left some unplaced (DPL-0036, run 10).
A last slew and capacitance repair mends the strings of hold cells.

Signals route on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry only the supply straps.
The global router takes half of M2's tracks and 35% of M3's away for pin access, and none of M4 to M7.
A reserve of 15% there made the route detour the clock nets that crowd below the QR engine's clock gates, 33 of which stand in one 20 um tile, and 76 clock nets came out more than 20 ps slower at SS than their estimate, at most 88 ps.
Without the reserve, 6 nets did, at most 34 ps (run 08).
A trial route of the stitched design before the tree, with the reserve of 15%, ended without overflow after ten extra iterations, with the usage below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks left to the router
     - Usage
   * - M2
     - 831,271
     - 41.5%
   * - M3
     - 1,373,598
     - 33.2%
   * - M4
     - 1,433,112
     - 26.9%
   * - M5
     - 1,517,853
     - 14.6%
   * - M6
     - 1,112,131
     - 28.6%
   * - M7
     - 1,168,394
     - 4.6%

M2 carries the most demand against the fewest tracks, so its adjustment stays at half.
M6 holds the crossing bus above the macros, and M7 is nearly empty, so the upper layers keep most of their tracks.

The channel between the two columns of the combining store takes the 1,056 pins of those macros and, after the tree, most of their hold cells.
It is where the global route overflows first once the hold cells are in, with M6 and M4 the most crowded layers there.

After global route the stage repairs slew, capacitance and setup on the global-route parasitics, legalizes, and reroutes the changed nets.
The rows are filled only after routing, with ``FILLER`` and ``FILLERxp5``, which carry no shape but the rails.
The detailed router's memory grows with every instance, and with the rows filled beforehand it took 45 GB at six threads.
The kit's decap cells carry M1 shapes of their own, which the router would have to avoid, so the block has no decap cells.
The kit's technology LEF has no antenna rules, so ``check_antennas`` stays clean and no diode is inserted.
The routed database is written before extraction, which drops the router's patches.

The ECO stage works on the extracted routed design in two processes.
``flow/eco_plan.tcl`` reads the routed database, takes the wires and guides off every signal net, reads the routed SPEF over placement estimates, and repairs slew and capacitance, then setup (sizing, Vt swaps, buffers and clones, no buffer removal), then hold to 5 ps above the limit, and mends what hold repair leaves with buffer strings.
Legalization moves only the new and resized cells: every other cell is locked while it runs.
The script writes the edits, new nets, new cells, master swaps, placements and pin connections, to ``eco_edits.tcl`` in the build folder.
The resizer cannot work on the routed database itself: it estimates an edited net from the global router's routes, and a database read back holds only the router's guides, so in run 11 it stopped with RSZ-0074 when the router was started incrementally first, and crashed in the router's dirty-net callback when it was not.
On a copy without wires it estimates the nets that it edits from placement, and every other net keeps its extracted parasitics.
On run 11's database the plan took setup at SS from -18.0 to -9.6 ps and hold at FF from -30.4 to +5.0 ps, with 185 hold buffers and 71 Vt swaps, on those parasitics.
``flow/eco.tcl`` reads the routed database, starts the global router incrementally, makes the edits, takes the wires off every net that an edited cell touches, and lets the router route those nets again.
The detailed router starts from the wires that it finds, but it still works through every region of the die in each iteration: in run 12 its iteration 0 took 70 minutes, as long as the first route's, and ended with 10,327 violations, against 40,853 after the first route's iteration 0 and 8,714 in the routed database it started from.
The router's stock schedule opens with three such passes over the whole die, which on a routed database route only the nets without wires (ripup mode 3); later passes open only the windows of 7 by 7 gcells that hold a violation, 28% of the windows for run 12's 8,472 violations, and rip up only the nets in them.
So the ECO's route runs the router one step at a time (``detailed_route -single_step_dr``, then ``drt::step_dr``): one pass over the whole die, which routes the edited nets and finds every violation, then up to ``ECO_REPAIR_PASSES`` (42 by default) repair passes, until none is left.
Each round of seven repair passes shifts the windows by one gcell a pass, so that a violation on the edge of one window lies inside the next, and raises the costs of shapes and violations from round to round.
The router reads no violations back from a database: on run 12's ``eco.odb``, which stores its 8,472, a repair pass found none and did nothing, so the pass over the whole die cannot be skipped.
In run 15 the ECO's router stopped twice with DRT-1231 (a pin without an access point), at the ``SE`` pins of two ``SDFHx1`` registers on nets that the edits had not touched, once in the pass over the whole die and once in a repair pass.
The router keeps only the access points inside a window's routing box, so a pin whose one access point lies just across the window's edge stops it when its net is routed there.
The router cannot go on after that error in the same process: in run 18 the pass over the die, started again four gcells further on, aborted in ``initDR_mergeBoundaryPin``.
So a stop in the pass over the die ends the stage, and its recipe lists the pin in ``eco_reroute.txt`` and starts the stage again with that pin's net routed again too (``flow/backend.mk``, at most ``ECO_ATTEMPTS``, 6).
The recipe reads the pin from the stage's output, since the router's log file does not hold the error.
A repair pass still ends at such a stop and the next goes on one gcell further (``flow/route_steps.tcl``); in run 18 the third repair pass stopped so, and the fourth went on without an abort.
In run 17 the ECO's route stopped four times so, each at another pin on a net without edits, and the fifth start met no stop.
From its second repair pass on, the router works along the guides of the nets in violation on about two cores, and each pass takes 8 to 13 minutes however few violations are left, so the repair passes stop after a round of seven without a new lowest count, or after ``ECO_REPAIR_PASSES`` (42).
The stage then extracts ``eco.spef`` and reports timing and slew on it.

A second round (``make eco2``) runs both scripts again on ``eco.odb`` and ``eco.spef`` and writes ``eco2_edits.tcl``, ``eco2.odb`` and ``eco2.spef``; the finish stage takes its result with ``FINISH_FROM=eco2``, and the first round's otherwise.
Run 23's first round met setup on the placement estimates of its edits and read -63.2 ps once they were routed, with 14 pins over the slew limit and 31 register clock pins over 60 ps of clock slew at TT.
So the second round repairs slew with a margin of 10% and setup with a margin of 15 ps, and before those repairs it can split clock nets (``flow/split_clock_nets.tcl``, with ``ECO_CLOCK_SLEW`` above 0; by default it does not).
A clock net driven by a buffer is split when one of its registers has more than 55 ps of slew at SS on the extracted wires, or one of its clock cells more than 110 ps.
A second buffer of the same size, fed from the same net as the first, takes the sinks beyond the widest gap between them, and a gap that holds a macro is taken first, so that neither buffer drives across it.
On run 23's ECO result 55 nets were split, 39 of them at a macro (a first try that held every clock pin to 55 ps split 103).
The plan then starts the estimator again, since the splits are made on the database directly, and reads the SPEF once more.
A swap between the threshold-voltage flavours of a cell leaves its wires as they are, in both rounds, because the flavours differ only in their threshold-implant layers.
On run 23 the second round's route left 160 violations after 19 repair passes and 3 hours, most of them on M5 and M6, and was stopped (``runs/24-second-eco-round.rst``).
A split does not take the clock off a macro: the far registers still take it from the same parent net, whose wire then reaches across the macro instead, over the tracks of the crossing bus.

``flow/finish.tcl`` reads ``eco.odb`` (or ``eco2.odb``), fills every gap, connects the supplies, and stops unless every site of every row is taken.
It writes ``final.odb``, ``final.def`` and the netlist ``final.v`` without fill, decap and tap cells, extracts ``final.spef``, and reports timing at both corners.
It runs in the viewer, offscreen, and saves ``reports/final.png`` without the supply nets and M8 and M9.
The GDS is streamed by KLayout from the build folder with the platform's layer map, in a technology file whose LEF paths count from that folder, and the kit's cell GDS is merged in with the cells kept as instances.
The kit has no layout of the fakeram macros, so their cells stay empty in the GDS.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``stitch``
     - ``flow/stitch.tcl``
     - ``stitched.odb``, ``reports/scan_chains.tsv``
   * - ``cts``
     - ``flow/cts.tcl``
     - ``tree.odb``, ``cts.odb``
   * - ``cts-repair``
     - ``flow/cts_repair.tcl``, ``flow/mend_hold.tcl``
     - ``cts_repaired.odb``
   * - ``groute``
     - ``flow/route.tcl``, ``flow/mend_hold.tcl``
     - ``groute.odb``
   * - ``route``
     - ``flow/route.tcl``
     - ``routed.odb``, ``routed.spef``
   * - ``eco``
     - ``flow/eco_plan.tcl``, ``flow/eco.tcl``
     - ``eco_edits.tcl``, ``eco.odb``, ``eco.spef``
   * - ``eco2``
     - ``flow/eco_plan.tcl``, ``flow/split_clock_nets.tcl``, ``flow/eco.tcl``
     - ``eco2_edits.tcl``, ``eco2.odb``, ``eco2.spef``
   * - ``finish``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``reports/final.png``
   * - ``gds``
     - KLayout
     - ``final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``: abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC
   * - ``clock-tree``
     - ``flow/clock_tree_report.tcl``
     - ``reports/clock_tree.txt``
   * - ``bist-netlist``
     - ``flow/bist.mk``
     - ``bist/``: the benches on ``final.v`` and their logs
   * - ``signoff``
     - ``signoff run``, then ``own-checks``, ``own-check-faults`` and ``bist-netlist``
     - ``build/signoff/itzehoe_mmse/``, ``bumps.toml``

``make bist-netlist`` runs the testbench's memory BIST on the final netlist ``final.v`` in Verilator: ``+test=bist`` and ``+test=bist_traffic`` must pass on clean arrays (``+test=bist`` then plants a stuck cell in one macro of each kind, and each of those runs must end done and not passed), and with the stuck bit of ``tests/faults/bist_stuck_bit.patch`` in the 256x64 model ``+test=bist`` must end with ``BIST_STATUS`` 0010 (done, not passed).
The cells are functional models without delay, written by Yosys from the SS Liberty of the three flavors, with the clock gates and the flop with asynchronous set and reset modelled in ``sim/asap7_cells.v``, because ``read_liberty`` cannot build the first and the second must apply a reset that is low from the start.
No SDF is read, so the run checks function and not timing, which the timing sign-off covers.
On a netlist written from run 17's routed database it built in about 8 minutes at 2 GB and each run took seconds.

Every stage reads its database from the build folder and writes its own, so ``make`` restarts from the last one that is still up to date.
A new checkout dates every file afresh, so ``scripts/keep_dates.py`` runs each time the Makefile is read.
It keeps each committed file's content hash and date in ``file_dates.json`` in the build folder and gives a file whose content is unchanged its recorded date back, so a stage is rebuilt only when the content of an input changed.
``THREADS`` and ``BUILD`` work as for the earlier stages.
