Integration notes
=================

``itzehoe_mmse`` is one detector slice, hardened flat, and the SoC places eight of them, two for each carrier.
It is delivered as GDS, LEF abstract, Liberty, netlist, SPEF and SDC for the two modes.
Ports, registers and ordering rules are in the Interface document, and the outline, pins, power grid and port budgets in the Physical design document.

.. list-table::
   :header-rows: 1

   * - Interface
     - Connects to
     - Edge
   * - sample stream
     - the SoC's fronthaul buffer
     - west
   * - estimate stream
     - the SoC's channel estimation
     - west
   * - crossing bus
     - the neighbour's 512-bit fronthaul bus, from the west neighbour to the east neighbour
     - west in, east out
   * - detected symbols
     - the SoC's symbol path after the detector
     - east
   * - APB3
     - the SoC's control bus, on ``pclk``
     - north
   * - JTAG
     - the SoC's test access, on ``tck``
     - north
   * - ``test_mode``, ``scan_en``, scan chains
     - the SoC's test controller
     - north
   * - ``clk``, ``rst_n``
     - the SoC's core clock and reset
     - north, centre

Traffic order
-------------

The block pairs the n-th estimate that names a slot with the n-th sample packet of that slot, and it holds at most 64 combining matrices.
The upstream must order its traffic to suit, and the rules are stated in the Interface document, section Pairing of estimates, slots and packets.
In practice the SoC does the following:

* It sends estimates in resource-block order for each reference symbol, one estimate for each block and reference symbol. Consecutive blocks go to different chains, which keeps all four busy.
* It sends samples block-major. A packet holds one block's elements from the data symbols that use one estimate, and the packets follow the order of their estimates.
* It keeps at most 64 slots open, a slot being open from the estimate that names it until its packet has been applied.
* It names a slot in a new estimate only after it has sent the last sample of that slot's previous packet.
* After a core reset or a BIST run it sends each block's estimate again before the block's samples.

The fronthaul delivers a slot's samples symbol by symbol, so the SoC's fronthaul buffer must reorder the data symbols that use one set of estimates into this block-major order.
A stream left in symbol order needs all 137 blocks open at once.
It stalls once 64 slots are open, at element 768 of the first symbol, and loses or repeats no sample.
It resumes only when a slot is freed, and the ``TLAST`` that would free one lies behind the stall.

Packets must follow the order of their estimates, because back-substitution serves estimates in the order in which they were accepted.
Take an estimate that reuses slot 0 and waits for the slot's current packet, followed by an estimate for slot 1.
If the packet of slot 1 is sent ahead of the packet of slot 0, the apply stage waits for the matrix of slot 1, that estimate waits behind the one for slot 0, and slot 0 is never freed.

Downstream of the detector, a packet cut off by a core reset or by BIST is not terminated.
The next SINR beat (``m_det_tuser[1:0]`` = 0) starts a new packet, and the receiver must drop the one left open.

Configuration
-------------

Software programs the configuration registers, commits them, and waits for the transfer to finish.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
   * - 1
     - write ``CTRL``, ``BETA``, ``ALPHA``, ``ALPHA_SIGMA``, ``SIGMA`` and ``NOISE_VAR``, in any order
   * - 2
     - write 1 to ``COMMIT``
   * - 3
     - read ``COMMIT`` until bit 0 (transfer pending) is 0
   * - 4
     - read ``STATUS`` bit 0 (core configured), which is 1 once the core holds a bundle

A new bundle applies to every estimate whose beat 0 is accepted after it arrives, and never to an estimate already started.
Registers may be written while a transfer is pending, and they go with the next ``COMMIT``.
A second ``COMMIT`` while one is pending has no effect and returns ``PSLVERR``, so software polls step 3 before committing again.

A core reset alone needs no software action, because the block fetches the last committed bundle itself.
After ``presetn`` nothing is sent until the next ``COMMIT``, and estimates are not accepted after a later core reset until then.

For ``lambda`` = 0.9 and ``sigma^2`` = 0.1, rounded to the nearest code:

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Code
   * - ``BETA``
     - ``sqrt(lambda) x 2^17``
     - 124,346
   * - ``ALPHA``
     - ``sqrt(1 - lambda) x 2^17``
     - 41,449
   * - ``ALPHA_SIGMA``
     - ``sqrt(1 - lambda) x sigma x 2^15``
     - 3,277
   * - ``SIGMA``
     - ``sigma x 2^15``
     - 10,362
   * - ``NOISE_VAR``
     - ``sigma^2 x 2^18``
     - 26,214

Memory BIST
-----------

BIST runs from the TAP.
It stops the streams and clears the block's factors and slots, so it is run while the slice carries no traffic, or the upstream restarts its traffic afterwards.

.. list-table::
   :header-rows: 1

   * - Step
     - TAP action
   * - 1
     - load instruction ``BIST_CTRL`` (0b1000), shift 1 into its data register and pass Update-DR
   * - 2
     - wait about 2,600 ``clk`` cycles (2.7 us)
   * - 3
     - load ``BIST_STATUS`` (0b1001), then capture and shift out its four bits until bit 1 (done) is 1
   * - 4
     - read bit 2 (passed) and bit 3 (aborted)
   * - 5
     - load ``BIST_CTRL`` and shift 0, which clears the result and returns the streams to operation
   * - 6
     - send each block's estimate again before its samples

The configuration is kept across BIST.
APB ``STATUS`` bits 1 to 4 show the same running, done, passed and aborted flags.
A core reset during the run aborts it, and the request must return to 0 before another run can start.

Resets
------

The three resets ``rst_n``, ``presetn`` and ``trst_n`` are independent and may be asserted and released in any order.
``rst_n`` and ``presetn`` are sampled on their own clocks, so each must be held low across at least two rising edges of its clock, with the clock running.
``trst_n`` acts without ``tck``.
It must be low at power-up, and is best held low whenever the TAP is not in use, because the TAP's state and its BIST request are otherwise unknown.

A typical power-up sequence is:

1. Hold all three resets low with ``clk`` and ``pclk`` running, and ``test_mode`` and ``scan_en`` at 0.
2. Release ``presetn``, then program the configuration and write ``COMMIT``. This may be done while ``rst_n`` is still low, and the transfer completes after the core reset ends.
3. Release ``rst_n``. ``s_est_tready`` rises once the bundle has arrived.
4. Send estimates, then samples.

After a core reset in traffic the upstream resumes both streams at a packet start and sends estimates again before samples, as above.
The crossing bus runs through every reset.

``test_mode`` and ``scan_en`` are tied to 0 in operation.
``test_mode`` at 1 holds the synchronized resets inactive, so a reset has no effect during scan test.
During scan test ``trst_n`` is held low, which keeps the TAP and its BIST request constant.

Crossing bus
------------

``fh_out`` equals ``fh_in`` of exactly two ``clk`` cycles earlier.
Both stages are on this block's ``clk``, so the west neighbour's launching register and the east neighbour's capturing register must be on the same clock tree, balanced with the block's port registers.
The bus has no reset, no enable and no stall, and passes through every reset of the block and through BIST.
Its value is unknown for two cycles after ``clk`` starts.
Its flops are in the scan chains, so during scan test it carries chain data, and the neighbours must not rely on it.
Its input and output budgets are in the Physical design document.

Power and bumps
---------------

The block takes VDD and VSS from bumps on a 50 um grid over the whole block, with the two rails alternating in both directions.
The bumps land on the block's M9 power straps, and the SoC's bump map must match the grid origin, the pitch and the landing-pad size given in the Physical design document, because the block's IR drop is signed off with that feed.
The block's drop limit covers the path from the landing pads down to the cells.
The drop of the package, the bumps and the SoC's own grid adds to it and must be budgeted at the SoC level.

At the power-virus workload the block draws 110.3 mW at TT, 67.1 mW of it in the eleven macros (macro power as the requirements state it), and 9.7 mW in the clock network (run 17's routed design, sign-off's ``power`` check).
Its static drop there is 1.38% on VDD (8.67 mV) and 1.40% on VSS (8.82 mV) against 2.4% a rail, and the worst VDD drop plus VSS rise at one cell is 16.4 mV (2.6%) at the combining-store macro ``u_cstore1/u_macro``.
The supply budget and the drop maps are in the Physical design document, section Static IR drop.
The block is not signed off: the open items are listed in ``signoff/pending`` and in the README.

Port drivers and loads
----------------------

The block's port budgets assume the input drivers and output loads given in the Physical design document.
A weaker driver or a heavier load than assumed uses up part of the budget, and the SoC must time that port again with its own values.

Hand-off views
--------------

``make views`` builds the views from the final design, which the flow's finish stage writes (``final.odb``, ``final.def``, ``final.v``, ``final.spef``) and its GDS stage streams (``final.gds``).
They are placed in ``views/`` of the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``itzehoe_mmse.gds``
     - KLayout, streamed from ``final.def`` with the kit's cell layouts merged in
   * - LEF abstract
     - ``itzehoe_mmse.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session of ``flow/views.tcl``
   * - Liberty at SS
     - ``itzehoe_mmse_slow.lib``
     - ``write_timing_model`` in the SS session of ``flow/views.tcl``
   * - Liberty at FF
     - ``itzehoe_mmse_fast.lib``
     - ``write_timing_model`` in the FF session of ``flow/views.tcl``
   * - netlist
     - ``itzehoe_mmse.v``
     - the finish stage, without fill, decap and tap cells
   * - SPEF
     - ``itzehoe_mmse.spef``
     - the finish stage, extracted with the kit's RC rules
   * - SDC, operation
     - ``itzehoe_mmse_func.sdc``
     - ``write_sdc`` in ``flow/view_constraints.tcl``
   * - SDC, scan shift
     - ``itzehoe_mmse_shift.sdc``
     - ``write_sdc`` in ``flow/view_constraints.tcl``

Each Liberty view is written in a session that reads one corner only, because with both corners loaded the FF model would take the SS clock-to-output delays.
The models carry the operating constraints with the extracted parasitics, but without the port drivers, since the integrating level brings its own.
Scan shift is not modelled.
The macros have a typical view only, which both corners read.
``write_timing_model`` gives the supply ports ``VDD`` and ``VSS`` plain input pins without timing arcs.

The SDC views are the constraints of each mode as the final design is timed with them, at both corners with the SPEF.
The port budgets of ``constraints/func.sdc`` and ``constraints/shift.sdc`` refer to the mean clock arrival at the registers, and ``write_sdc`` resolves each of them to the register clock pin that was chosen for it, so the views need no script of their own.
They keep the port drivers and loads that the budgets assume.
The ports are listed bit by bit.

The kit has no layout of the fakeram macros, so their cells are empty in the GDS.

Read check
----------

``make views-check`` reads every view back once with the tools of the integrating level, and ``make signoff`` runs it after the views are built.
It fails when a read fails, when a reader warns, or when a view is empty or disagrees with the others.
Each read prints one line of counts (``views:``), and ``VIEWS PASS`` closes a good run.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Checked
   * - LEF abstract
     - OpenROAD, after the kit's technology LEF
     - one macro of class ``BLOCK`` named ``itzehoe_mmse`` with a size, every pin with a shape, supply pins present
   * - Liberty at SS and FF
     - OpenROAD (OpenSTA)
     - the cell exists, its signal and supply pins are exactly the LEF's, it has timing arcs
   * - netlist
     - OpenROAD, linked against the kit's LEF and SS Liberty and the macros' views
     - the link completes, cells and macros are present, the ports are exactly the LEF's signal pins in name and direction
   * - SPEF
     - OpenROAD, ``read_spef`` on the linked netlist
     - every name is found, no net is partly annotated, and a driver without parasitics is the only terminal of its net (an unread input, for example), since such a net has no wire
   * - SDC of each mode
     - OpenROAD, on the linked netlist, one session a mode
     - no error or warning (so every object is found), at least one clock, and ``check_setup`` finds no port without a delay, no register with no clock or with two, no combinational loop and no stray generated clock
   * - GDS
     - KLayout
     - one top cell ``itzehoe_mmse``, whose box equals the LEF abstract's die, no empty cell but the macros, and as many logic cells and macros placed as the netlist has

OpenSTA keeps one set of constraints in a session, so the netlist is read again to carry each mode's SDC.
The endpoints that a mode leaves unconstrained are counted and printed, but not judged, because timing coverage belongs to sign-off.

The read check does not compare timing.
It leaves out the Liberty delays against a timing run on the netlist and SPEF, the parasitic values, and the SDC views against the committed constraints.
It does not compare the LEF pins' shapes, layers and obstructions with the GDS, nor run DRC, LVS or equivalence on the views, which sign-off does on the final design.

On run 17's routed design (without its ECO stage) the read check passed: 1,388 signal pins in the LEF, both Liberty views and the netlist, 2,066 timing arc sets in each Liberty view, 113,286 cells and 11 macros in the netlist and the GDS, parasitics on all 114,184 nets with more than one terminal, and no port without a delay in either mode's SDC.

``make views-check-faults`` plants six faults in copies of the views and requires each to fail the check for its own reason: a netlist, a SPEF and a GDS cut to half their length, a SPEF without its first net, a LEF abstract 310 um wide, and an operating SDC whose first reference pin names no register.
On run 17's views each of the six failed for its own reason.
