Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in it, working concrete cases through it.
Findings R1 to R12 come from that review, and S1 to S5 from a later review of the same design, whose fixes are stated in the Interface document.
P1 to P8 come from a review of the floorplan and power grid at the 52% outline, and P9 from run 18's detailed route. The review worked the changed plan's cases with the kit's LEFs and a resistive model of the M8 and M9 mesh fitted to run 15's IR figures (within 10%).
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Regularization rows were absorbed without the ``alpha`` weight, and a restart absorbed them on top of ``sigma I``. ``R^H R`` settled at ``H^H H + sigma^2 / (1 - lambda) I``. At ``lambda`` = 0.9 and ``sigma^2`` = 0.1, in floating point with a random 8x4 channel, ``W`` after a restart was 5.4 times the MMSE matrix and the SINR was off by 2 to 10 dB.
     - serious
     - Tracking scales ``R`` by ``beta`` and absorbs ``alpha``-scaled antenna rows and rows ``alpha sigma e_k``. A restart loads ``sigma I`` and absorbs the antenna rows unscaled. The boundary unit returns ``c`` = 1, ``s`` = 0 when ``r_kk`` and ``x_k`` are both 0.
     - model tests in ``tests/model/`` of ``W`` and SINR against the direct MMSE formula, after a restart and in steady state, for ``lambda`` of 0, 0.75, 0.9 and 0.99, and ``+test=workload``, ``+test=traffic`` (two seeds) and ``+test=config`` against the model
   * - R2
     - With samples sent one symbol at a time, all 137 blocks of the slice hold an open matrix through each data symbol. With 64 slots the apply stage stopped at element 768 of the symbol and the ring filled long before the ``TLAST`` that would free a slot.
     - serious
     - Samples arrive block-major, slots are taken in sample order with at most 64 open, the SoC reorders data symbols, and the stall of a symbol-ordered stream is specified.
     - ``+test=slots``: more than 64 slots opened, stall checked with no sample lost or repeated
   * - R3
     - With contiguous sub-bands and estimates in block order, only one chain worked at a time. The stream then took about 938 cycles an estimate, against 896.9 required. A chain field in the header also let two chains update one block at once.
     - serious
     - Chain ``n`` serves blocks ``b`` with ``b mod 4 = n``, the chain field is removed, and frequency tracking starts from block ``b - 4``.
     - ``+test=estimates``: estimates back to back in block order, accepted at least once every 897 cycles
   * - R4
     - A 2-cycle factor read and a 1-cycle write-back moved a chain out of its modulo-4 slot. Its write-back then met another chain's read on the single-port factor macros, and the row period drifted to 68 to 72 cycles.
     - minor
     - A 4-cycle read that includes the ``beta`` scaling, the write-back in the chain's own slot, and a row period of 68 cycles.
     - ``+test=workload`` with all four chains busy, figure ``bench_row_cycles`` held to 80
   * - R5
     - Clock gates inferred by synthesis dropped the priority of the synchronous reset, so gated registers were reset only on enabled edges. Ring pointers and slot-valid bits stayed unknown after power-up, and a core reset in traffic left the write pointer at its old value.
     - serious
     - Clock gates only through ``mmse_clock_gate``, whose enable is the group enable or the reset. Synthesis infers no gates.
     - ``+test=core_reset`` and ``+test=resume`` on the RTL and on the synthesized netlist (signoff's gate-level runs), and the four-state Icarus simulation (``make check-xprop``), which passes on the stitched netlist of run 06; both are still to be run on the final netlist
   * - R6
     - A synchronous TAP reset never acts while ``tck`` is parked, so a power-up value could start BIST in operation. A core reset during BIST cleared the core side while the TAP still requested, and BIST restarted after the ports were ready and overwrote an accepted beat.
     - serious
     - TAP flops reset asynchronously from ``trst_n`` and stay outside the chains. A core reset aborts BIST, which reports aborted, and the streams stay not ready until the synchronized request is 0.
     - ``+test=bist`` with ``trst_n`` pulsed and ``tck`` parked during a run, and a core reset during a run, then traffic; ``+test=bist_traffic`` with ``trst_n`` pulsed in traffic; ``+test=bist_abort``: core resets in the March run, while an output beat is held and under a rising request, each polled until done with aborted, then a run requested with ``tck`` stopped after its falling edge in Update-DR
   * - R7
     - A core reset after beat 2 of an element made beats 3 and 4 the start of the next element, shifting every later element. The apply stage then waited for a matrix lost with the reset, and the ring filled in 4,096 cycles. A tracking estimate after the reset read a factor that was not valid.
     - serious
     - A beat index in each stream's ``TUSER``. After a core reset or BIST each ingress discards beats until a packet start, and the factor-valid vector and the slots are cleared. A tracking estimate with an invalid source runs as a restart and is counted. Estimates are sent again before samples.
     - ``+test=core_reset`` and ``+test=resume``: ``rst_n`` in mid-packet on each stream, an access in the first cycle after the reset, a tracking estimate after it
   * - R8
     - After ``rst_n`` was pulsed alone, the core's copy of the configuration returned to reset values and no APB write resent it. The next estimates used ``alpha`` and ``sigma`` of 0 while APB read back the programmed values. Separate transfers could also combine a new ``beta`` with an old ``alpha``.
     - serious
     - The configuration crosses as one bundle. The APB side sends it again after a core reset, ``s_est_tready`` stays 0 until it has arrived, and APB writes complete on ``pclk``.
     - ``+test=core_reset``, ``+test=config`` and ``+test=apb_reset``: ``lambda`` programmed, ``rst_n`` pulsed alone in traffic, outputs checked against the model, APB writes while ``rst_n`` is held, and in ``+test=apb_reset`` ``COMMIT``, a ``VERSION`` read and an unlisted address at the first ``pclk`` edge out of the ``presetn`` reset
   * - R9
     - With VDD and VSS bumps alternating on the 50 um grid, each rail's bumps are 70.7 um apart. A sheet model fitted to a drop measured on this kit gave about 2.6% at the block's floor of 1.05 W/mm2 from macros and bus, against 2.4% at power-virus load, and more under the north-edge macros.
     - serious
     - The bump pattern is kept. M8 and M9 are wide power straps over most of both layers, and each rail is fed at the M9 straps under its bumps' pads. A rule that put a bump row and column within 10 um of every die edge is dropped with the 52% outline, because run 15 measured 1.37% (VDD) and 1.26% (VSS) with it, and P3 finds the longer reach to the edges within the limit.
     - signoff's IR check at power-virus load, fed at the bump pads, with ``make check-ir-margin`` and ``make check-clock-drop`` on its results: all three on run 15's outline (1.37%, 1.26%, the clock-tree drop failing at 2.92%); none yet on a routed design of the 52% outline, which has only the estimated IR run on its placed design (``make ir``)
   * - R10
     - The combining store's macro group covered part of the back-substitution region, leaving about 630 um2 of rows for 1,167 um2 of cells in a strip that was also a factor macro's pin channel.
     - serious
     - Back-substitution moves to the north-west beside the row buffers that it reads, and its write of ``W`` is registered on the way east.
     - floorplan script, checked by the CI floorplan check and ``signoff run --early``
   * - R11
     - The size table left out about 5,000 hold buffers on the 1,766 memory inputs and undercounted the QR engine's products, about 18 of 18 bits. The block landed nearer 65,000 cells than 49,000, and the QR band filled to 94%.
     - serious
     - The table counts the products and the hold buffers, the memory clock pins hang on the register tree, and the word widths are the smallest that the model allows. The planned size is corrected if the first synthesis with ``LANES`` = 2 is still above it.
     - cell count of each unit at the first synthesis, in the run records, and the hold buffers counted after the clock tree and after global route (run 06)
   * - R12
     - The 84 um factor macros, flush with the north edge, reached into the QR band, and the band reached the sample buffer. Pin channels of 6 and 12 um beside macros got no tap cells.
     - minor
     - The QR band ends at y = 74 um, the sample buffer moves east, and every pin channel is at least 14 um wide.
     - tap rule of ``signoff run --early`` on the placed design, and the CI floorplan check
   * - S1
     - After a core reset in the middle of a sample packet, the ingress resumed at the next beat with index 0. That beat starts an element, not a packet, so the rest of the cut packet was taken as a new packet and paired with the wrong estimate.
     - serious
     - A packet-start bit, ``s_smp_tuser[8]``, on beat 0 of a packet's first element. The ingress discards beats until it sees that bit.
     - ``+test=resume``: four core resets at different beats of a packet, the old tail discarded
   * - S2
     - The APB side resent the configuration when it saw the core reset end. A core reset shorter than a ``pclk`` period could pass unseen, so nothing was resent and ``s_est_tready`` stayed 0 until the next ``COMMIT``.
     - serious
     - The core holds config-needed from its reset until it accepts a bundle, and the APB side resends whenever it sees that level.
     - ``+test=core_reset`` with a core reset of three cycles that falls between two ``pclk`` edges
   * - S3
     - A new bundle applied at one chain's estimate boundary reached the other three chains in the middle of their estimates. Their rows mixed two values of ``beta`` and ``alpha``, and the results matched neither configuration.
     - serious
     - Each estimate copies the configuration when its beat 0 is accepted and uses that copy for all its rows and its back-substitution.
     - ``+test=config``: ``COMMIT`` in traffic, each estimate checked against the model with the bundle current at its beat 0
   * - S4
     - BIST started in traffic withdrew a valid detected beat, which AXI4-Stream forbids, and could take the memories while accepted beats were still on their way in.
     - serious
     - The inputs stop first, a valid output beat completes, and the block is then cleared as by a core reset with the configuration kept. The packet that BIST interrupts is not terminated.
     - ``+test=bist_traffic``
   * - S5
     - It was not defined which APB writes form one bundle. A write during a pending transfer could change the bundle while it crossed, and separate writes could reach the core as a mix of old and new values.
     - serious
     - Writes go to the registers, and a write to ``COMMIT`` copies them into the holding register, which stays unchanged while the transfer is pending. A second ``COMMIT`` while pending has no effect and returns ``PSLVERR``.
     - ``+test=config``: writes and a second ``COMMIT`` while a transfer is pending
   * - P1
     - The combining store's 14 um channel served 2,084 pins on every M4 track of four 46.8 um edges, against 1,952 M4 tracks in the channel, and about 434 vertical tracks left its south mouth for 1,024 read bits. A capture flop for every read bit needed 149 um2 of cells where the rows in front of one data group held 122 um2.
     - serious
     - The two columns stand at x 154 and 235 of the reference core, so the channel is 27.6 um wide. F2's back then lies 14.7 um from W0 and W2.
     - a trial of the floorplan stage with that change (W0 and W2 at x 180.954 um); in the flow since run 17; run 23's routed design has it, and sign-off's routing, DRC and LVS checks pass on it
   * - P2
     - 512 crossing-bus tracks on M6 must be clear across the whole width. Outside the band 1,737 M6 tracks are free after the straps, but the combining store's pin groups take 750 of the northern ones for their escape over the macros.
     - minor
     - The count holds, with 1,225 tracks spare. The pin placement spreads the bus over the free tracks outside the band, and no M6 strap outside the band is shorter than the core.
     - global route overflow and detailed route of each run
   * - P3
     - The bumps' outer rows lie 20 um inside the north and south edges and the outer columns 26 um inside the west and east edges. The model gave 0.8 to 0.9% under the north-edge macros, at most 0.7% at the east edge, and 1.7 to 1.9% per rail at the corners that lack a bump of their own rail, against 2.4%.
     - minor
     - None for the per-rail target. The outline had never had an IR run, so one is required on the placed design of the 52% outline before routing.
     - ``make ir`` on the placed design (estimated activity, 377 mW: VDD 5.97%, VSS 7.21%, against 6.74% and 7.83% for run 14's outline on the same estimate); signoff's IR check on run 23's finished design: VDD 0.85%, VSS 0.97% at the workload's 109.8 mW
   * - P4
     - The QR band is 5,942 um2 for 6,401 um2 of QR engine, so a region that held the rotator and boundary unit (4,602 um2) in it would start at 77.5%. The clock-tree limit of 2% at 1.25 times the power is VDD drop plus VSS rise, and in the model it fails over about a third of the free area, in the band, the back-substitution and the north-west corner.
     - serious
     - The arithmetic is not fenced. Run 17 showed that the deepest drop lay in the east, not under the arithmetic, so M5 and M6 straps run at half pitch and M7 at twice its density over the whole core (Physical design, Power grid). In run 20 that grid made the route's first pass 19% longer in violations and 24% in time than run 18's grid on the same placement, so a grid that also routes is still open.
     - ``scripts/clock_tree_drop.py`` on sign-off's IR results: 1.87% on run 23's finished design with the denser grid, at ``wire15602``, run by hand on that run's ``ir`` folder (``runs/23-channel-leaf-buffers.rst``). On run 17's routed design the check failed at 2.65%, at a leaf buffer near the east edge, and the drop maps put the deepest drop of both rails over the apply lanes, the combining store and the sample buffers, while the rotator and the boundary unit were placed in the north-west and the south (Physical design, Static IR drop). A probe on run 17's placement read 10.7 mV at the worst buffer with the denser grid, against 15.3 mV
   * - P5
     - The crossing-bus stages' regions cover the west and east strips over the whole height, which would leave the estimate ingress 118% dense if the regions were exclusive.
     - none
     - The regions are inclusive: they hold the bus stages in, and other cells may share the strips. The plan states this.
     - ``flow/floorplan.tcl`` (region type), read
   * - P6
     - The plan put the half-pitch straps over the QR band, but the grid draws the M5 ones over the band's width for the whole core height and the M6 ones over its height for the whole width.
     - minor
     - The Physical design document stated the straps as drawn. The band is gone since the half-pitch straps cover the whole core (P4).
     - ``flow/pdn.tcl``, read
   * - P7
     - The 14 um channel was justified by tap cells, but the kit's tap placement puts end caps at both ends of every row segment and taps every 25 um, so narrow rows also get taps.
     - minor
     - The channel width rests on pin escape and on rows for the cells in front of the pins. Which narrow rows get taps in this flow was not checked.
     - none yet
   * - P8
     - The M8 and M9 straps (1.6 um at 5.2 um) leave exactly the kit's 1.0 um minimum spacing for wide metal.
     - minor
     - The spacing is stated as 1.0 um, so that a change of width is seen to break it.
     - signoff's DRC, which passed on runs 15 and 23
   * - P9
     - The QR engine's clock gates sit near the middle of the engine, which is the 14 um channel between the factor-store columns ``u_fstore1`` and ``u_fstore2``, and the tree builder puts each gated clock's root buffer beside its gate. In run 18 about 80 BUFx12 roots and 35 gates stood in two boxes of that channel, and all 245 violations left by the detailed route lay there.
     - serious
     - The tree stage moves every clock cell but the leaf buffers out of the channels under 20 um between two macros, keeps at most 4 leaf buffers in a 10 x 10 um bin of a channel and at most 24 clock cells in any other bin, and moves each cell that goes to the nearest bin with room, weighing the wires from its driver and to its sinks, from the root down. The leaf buffers stay because the QR engine's registers stand in the channels (run 23). Runs 19 and 20 only moved the channels' cells to the open end, where they piled up (152 in one bin at run 20's tree, and eight times the mean density of violations in the first pass of its detailed route). At run 21's global route the channel held 45 clock cells (run 20: 150), the box at its south mouth 157 (278), and no bin more than 55 (106); the tree's setup skew rose to 296.1 ps (249.0). Run 21's detailed route still left 451 of its 685 violations in a strip at the channel's south mouth, in rows 55 to 88% full; placement now limits the density there (``doc/physical.rst``, Flow), and run 23 is the first detailed route with that limit.
     - the detailed route's violation report of each run; run 23's route left 16 violations, none in the channel's mouth, and sign-off's routing check passed on its finished design
