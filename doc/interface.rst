Interface
=========

This document states what is seen at the ports and registers of ``itzehoe_mmse``.
The arithmetic behind the detected symbols is in the specification, section
Datapath arithmetic.
Every rule that a testbench needs is stated here once.

Ports
-----

All stream ports are AXI4-Stream on ``clk``.
A transfer takes place on a rising edge of ``clk`` where ``TVALID`` and ``TREADY`` are both 1.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_smp_tdata``
     - in
     - 64
     - ``clk``
     - samples of two antennas
   * - ``s_smp_tuser``
     - in
     - 9
     - ``clk``
     - beat index, slot and packet start (below)
   * - ``s_smp_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a sample packet
   * - ``s_smp_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_smp_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``s_est_tdata``
     - in
     - 64
     - ``clk``
     - two channel coefficients
   * - ``s_est_tuser``
     - in
     - 20
     - ``clk``
     - beat index, mode, slot and block (below)
   * - ``s_est_tlast``
     - in
     - 1
     - ``clk``
     - last beat of an estimate; not used for framing
   * - ``s_est_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_est_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_det_tdata``
     - out
     - 64
     - ``clk``
     - detected symbols of two layers, or four SINR values
   * - ``m_det_tuser``
     - out
     - 8
     - ``clk``
     - beat kind and slot (below)
   * - ``m_det_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a detected packet
   * - ``m_det_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_det_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``fh_in``
     - in
     - 512
     - ``clk``
     - crossing bus, west side
   * - ``fh_out``
     - out
     - 512
     - ``clk``
     - crossing bus, east side, ``fh_in`` delayed by exactly two cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     -
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     -
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - always 1, no wait states
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response (below)
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, 25 MHz, asynchronous to ``clk`` and ``pclk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low, asynchronous
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge; 0 when not shifting
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation; 1 during scan test
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in operation
   * - ``scan_in``
     - in
     - 17
     - per chain
     - chain 16 is on ``pclk``, chains 0 to 15 on ``clk``
   * - ``scan_out``
     - out
     - 17
     - per chain
     - 0 in the RTL and whenever ``scan_en`` is 0; the chains are stitched after synthesis

Sample stream
~~~~~~~~~~~~~

One resource element is four beats.
Beat ``e`` (0 to 3) carries antennas ``2e`` and ``2e+1``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``s_smp_tdata``
     - 15:0, 31:16
     - I and Q of antenna ``2e``, Q1.15
   * -
     - 47:32, 63:48
     - I and Q of antenna ``2e+1``, Q1.15
   * - ``s_smp_tuser``
     - 1:0
     - beat index ``e``
   * -
     - 7:2
     - slot (0 to 63)
   * -
     - 8
     - packet start: 1 only on beat 0 of the first element of a packet

A sample packet holds all elements, in order, that use the combining matrix of one slot.
``s_smp_tlast`` is 1 on beat 3 of its last element.
The slot is taken from the packet's first beat.
Elements with beat indices out of order are a framing error: the sample ingress then discards beats until the next packet start.
A packet start in the middle of a packet is a framing error too, and starts the new packet.
A packet cut off by a framing error keeps its complete elements and ends at the last of them, which then carries ``m_det_tlast`` and releases the slot.
A cut-off packet with no complete element is dropped and uses no estimate.
The newest element of an open packet is applied only once the next element or ``TLAST`` has arrived, because until then it is not known to be complete or last.
``s_smp_tlast`` on a beat other than beat 3 is ignored.
Beats after ``TLAST`` are discarded until the next packet start.

Estimate stream
~~~~~~~~~~~~~~~

One estimate is sixteen beats, the eight antenna rows of the 8x4 channel ``H`` in row order.
Beat ``b`` (0 to 15) carries row ``b/2`` (integer division), layers ``2(b mod 2)`` and ``2(b mod 2)+1``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``s_est_tdata``
     - 15:0, 31:16
     - I and Q of ``H[row][2(b mod 2)]``, Q1.15
   * -
     - 47:32, 63:48
     - I and Q of ``H[row][2(b mod 2)+1]``, Q1.15
   * - ``s_est_tuser``
     - 3:0
     - beat index ``b``
   * -
     - 5:4
     - mode: 0 restart, 1 time tracking, 2 frequency tracking, 3 taken as restart
   * -
     - 11:6
     - slot (0 to 63) that receives the combining matrix
   * -
     - 19:12
     - resource block (0 to 255)

Block, slot and mode are taken from beat 0.
A beat with index 0 always starts a new estimate, and an estimate that it interrupts is dropped.
A beat whose index is not the next expected one drops the estimate, and the ingress discards beats until the next index 0.
``s_est_tlast`` is expected on beat 15 and is otherwise ignored.

Detected-symbol stream
~~~~~~~~~~~~~~~~~~~~~~

For each sample packet the egress sends one SINR beat, then two beats per element, in the order of the samples.

.. list-table::
   :header-rows: 1

   * - Beat kind (``m_det_tuser[1:0]``)
     - ``m_det_tdata``
   * - 0, SINR
     - SINR of layers 0 to 3 in bits 15:0, 31:16, 47:32, 63:48, unsigned Q10.6
   * - 1, layers 0 and 1
     - I and Q of layer 0 in 15:0 and 31:16, of layer 1 in 47:32 and 63:48, Q1.15
   * - 2, layers 2 and 3
     - the same for layers 2 and 3

``m_det_tuser[7:2]`` is the slot of the packet.
``m_det_tlast`` is 1 on the kind-2 beat of the packet's last element.
Once ``m_det_tvalid`` is 1, the beat is held unchanged until it is accepted, also when BIST is requested.
Beats already computed but not yet presented are cleared by a BIST run.
A core reset withdraws it, and the packet that the reset cuts off is not terminated.

Crossing bus
~~~~~~~~~~~~

``fh_out`` equals ``fh_in`` of exactly two ``clk`` cycles earlier.
The bus has no reset, no enable and no stall, and passes through every reset of the block and through BIST.
Its first register stage is at the west edge and its second at the east edge.

Normal operation
----------------

Pairing of estimates, slots and packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each estimate names a slot.
The n-th estimate accepted that names slot ``s`` (since the last core reset or BIST run) gives the combining matrix and SINR for the n-th sample packet of slot ``s``.
Back-substitution writes a slot only while it is free.
A slot becomes occupied when its matrix is written, and free again when the element that carries the packet's ``TLAST`` has been applied.
An estimate that names an occupied slot waits in back-substitution until the slot is freed.
Back-substitution serves estimates in the order in which they were accepted, whatever the order in which their chains finish, so that an estimate waiting for a slot never holds up one that an earlier packet needs.

The apply stage takes elements strictly in the order received.
An element waits until its slot is occupied.
Detected beats leave in the same order.

The upstream must therefore:

* send estimates in resource-block order, at most one estimate per block and reference symbol;
* send exactly one sample packet for each estimate, because an estimate without samples shifts the pairing of its slot by one;
* send samples block-major: all elements that use one matrix as one packet, with at most 64 slots open (named by an estimate and not yet released);
* name a slot in a new estimate only after the last sample of the slot's previous packet has been sent;
* send sample packets in the order of their estimates, because back-substitution writes matrices in that order and an estimate that waits for its slot holds up every later one;
* send each block's estimate again before its samples after a core reset or a BIST run;
* send again, whole, any estimate or packet that a framing error dropped, before any later estimate or packet of its slot, since otherwise the pairing of that slot is lost until the next core reset or BIST run.

A stream that opens more than 64 slots, such as samples in symbol order, stalls: the ring of 256 elements or the packet queue of 64 entries fills, ``s_smp_tready`` stays 0, and nothing is lost or repeated.
It resumes as soon as matrices for the waiting packets are written.

Chains
~~~~~~

Block ``b`` belongs to chain ``b mod 4``.
A chain takes one estimate at a time, in the order of the stream.
The estimate ingress holds ``s_est_tready`` at 0 from beat 1 of an estimate until the row buffer of the estimate's chain is free, and then accepts the remaining beats.
The row buffer is free again once back-substitution has finished the chain's previous estimate.

Header modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Source factor
     - Rows absorbed
   * - restart (0, 3)
     - ``sigma I``
     - eight antenna rows, unscaled
   * - time tracking (1)
     - block ``b``'s own stored factor, scaled by ``beta``
     - eight antenna rows scaled by ``alpha``, then four rows ``alpha_sigma e_k``, k = 1 to 4
   * - frequency tracking (2)
     - the stored factor of block ``b - 4``, scaled by ``beta``
     - as time tracking

A tracking estimate runs as a restart when its source factor is not valid, when ``b < 4`` in frequency tracking, or when its enable in ``CTRL`` is 0.
Each such estimate adds one to ``RESTART_COUNT``.
The result is always written to block ``b``, whose factor is then valid.

Configuration per estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each estimate takes a copy of the core's current configuration bundle when its beat 0 is accepted, and uses that copy for all of its rows and for its back-substitution.
A bundle that arrives in the same cycle as beat 0 applies to that estimate.
A new bundle never changes an estimate already started.

Throughput
~~~~~~~~~~

With ``m_det_tready`` held at 1 and matrices ready, the block sends one element every ``32 / LANES`` cycles, 16 with two lanes, also across packet boundaries.
A chain absorbs one row in 68 cycles, from the factor read to the write-back.
Back-substitution takes about 180 cycles an estimate.
In block order, estimates are accepted at least once every 897 cycles.

Resets
------

Each domain has its own reset, and a reset of one domain leaves the others running.
``rst_n`` and ``presetn`` must be held low across at least two rising edges of their running clock, ``trst_n`` for at least 10 ns.
``rst_n`` and ``presetn`` pass a two-flop synchronizer, so each acts at the second rising edge of its clock after its port falls and ends at the second after the port rises, counting the first edge after the change as one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - After its two-flop synchronizer: chains, back-substitution, ingress and egress return to idle; every factor-valid bit and every slot is cleared; the ring and packet queue are emptied; a running BIST is aborted. A transfer can still take place at the second rising edge of ``clk`` after the port falls, where the reset acts. After that edge ``s_smp_tready``, ``s_est_tready`` and ``m_det_tvalid`` are 0 until the reset ends, so no beat is accepted or sent from the third edge on. The configuration is lost and requested again (below). The crossing bus runs on.
   * - ``presetn``
     - After its two-flop synchronizer: all APB registers return to their reset values and the holding register is marked empty. ``STATUS`` and the counters read 0 until their next refresh. The core keeps its configuration and goes on.
   * - ``trst_n``
     - Asynchronous: the TAP goes to Test-Logic-Reset, the instruction becomes IDCODE, and the BIST request is 0. A BIST in progress stops, as when the request falls.

After ``rst_n`` ends:

* ``s_est_tready`` stays 0 until a configuration bundle has arrived and the synchronized BIST request is 0;
* ``s_smp_tready`` stays 0 until the synchronized BIST request is 0, and rises at most two ``clk`` cycles after the reset ends or, if later, after that request falls;
* each ingress discards beats until a packet start: index 0 on the estimate stream, bit 8 of ``s_smp_tuser`` on the sample stream.

A stream beat offered in the first cycle after the synchronized reset ends is not accepted if the above holds ``TREADY`` at 0.
No beat is accepted while its logic is in reset.

An APB transfer whose setup phase falls at the edge where ``presetn`` ends, so that its access phase is the first edge out of reset, is carried out in full, with its write or ``COMMIT``, its read data and its ``pslverr``.
A write or ``COMMIT`` whose access phase falls in the reset has no effect.

Configuration
-------------

The configuration registers live on ``pclk``, and writes to them complete at once.
A write of 1 to ``COMMIT`` copies them into the holding register and starts a transfer of the whole bundle to the core.
While the transfer is pending, the holding register does not change.
A second ``COMMIT`` while one is pending has no effect and completes with ``pslverr`` = 1.

The core raises a request level, config-needed, when its reset ends and keeps it until it accepts a bundle.
Whenever the APB side sees config-needed (through its synchronizer), holds a committed bundle, and has no transfer pending, it sends the holding register again.
A core reset of any length therefore gets the last committed configuration back, and a core reset alone never loses it.
Until the first ``COMMIT`` after ``presetn``, nothing is sent, and estimates are not accepted after a core reset.

APB registers
-------------

``pready`` is always 1.
An access to an address not listed completes with ``pslverr`` = 1, writes nothing and reads 0.
Writes to read-only registers are ignored without error.
Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x0001_0000
     - design version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 time tracking enable, bit 1 frequency tracking enable
   * - 0x008
     - ``BETA``
     - RW
     - 0
     - bits 17:0, ``beta = sqrt(lambda)``, unsigned Q1.17
   * - 0x00C
     - ``ALPHA``
     - RW
     - 0
     - bits 17:0, ``alpha = sqrt(1 - lambda)``, unsigned Q1.17
   * - 0x010
     - ``ALPHA_SIGMA``
     - RW
     - 0
     - bits 17:0, ``alpha sigma``, unsigned in the factor format (Q3.15)
   * - 0x014
     - ``SIGMA``
     - RW
     - 0
     - bits 17:0, ``sigma``, unsigned in the factor format (Q3.15)
   * - 0x018
     - ``NOISE_VAR``
     - RW
     - 0
     - bits 17:0, ``sigma^2``, unsigned, value times 2^18
   * - 0x01C
     - ``COMMIT``
     - RW
     - 0
     - write: bit 0 = 1 commits, and a write with bit 0 = 0 has no effect. Read: bit 0 transfer pending, bit 1 holding register loaded
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - bit 0 core configured, bit 1 BIST running, bit 2 BIST done, bit 3 BIST passed, bit 4 BIST aborted
   * - 0x024
     - ``RESTART_COUNT``
     - RO
     - 0
     - bits 15:0, tracking estimates run as restart, wrapping
   * - 0x028
     - ``ESTIMATE_COUNT``
     - RO
     - 0
     - bits 15:0, whole estimates accepted, wrapping (a dropped estimate is not counted)
   * - 0x02C
     - ``ELEMENT_COUNT``
     - RO
     - 0
     - bits 15:0, elements detected, wrapping

``STATUS`` and the counters are core values, returned to ``pclk`` by a handshake and refreshed continuously.
A read shows a value at most 1 us old.
A core reset sets them to 0, and a BIST run sets the three counters to 0.

JTAG TAP and memory BIST
------------------------

The block has no boundary-scan register, so the TAP lacks EXTEST, SAMPLE and PRELOAD, which IEEE 1149.1 makes mandatory, and does not comply with the standard as a whole.
The parts that it has follow the standard: the TAP controller, the four-bit instruction register with capture value 0b0001, ``IDCODE``, ``BYPASS``, and the edges of capture and update.
Capture and shift take place on the rising edge of ``tck``.
The instruction is latched on the falling edge of ``tck`` in Update-IR and becomes ``IDCODE`` in Test-Logic-Reset.
The BIST request is latched on the falling edge of ``tck`` in Update-DR, so a request takes effect with ``tck`` stopped low in Update-DR, and it returns to 0 in Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x0000_1001 (version 0, part 0x0001, manufacturer field 0 until assigned)
   * - ``BIST_CTRL``
     - 0b1000
     - 1 bit, the BIST request level, which Capture-DR captures as it stands and Update-DR sets
   * - ``BIST_STATUS``
     - 0b1001
     - 4 bits, captured at Capture-DR: bit 0 running, bit 1 done, bit 2 passed, bit 3 aborted
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

Setting the request to 1 starts one March C- run over all eleven memories at once.
Before the run takes the memories, both input streams are stopped (``TREADY`` 0) and a detected beat that is already valid is held until accepted.
Beats accepted between the request and the stop of the streams, about four ``clk`` cycles, are cleared by the run.
The block then clears as a core reset does, except that the configuration is kept.
The packet that this interrupts is not terminated.
The run takes about 2,600 ``clk`` cycles.
Running is 1 from the request until done.
Done, passed and aborted hold until the request returns to 0, which clears them and returns the streams to operation, with every factor-valid bit and slot cleared.

A request that falls before the memories are taken stops the run and clears nothing, and traffic goes on.
A request that falls after the memories are taken and before done stops the run with nothing reported, and the streams return to operation with every factor-valid bit and slot cleared.
A core reset while the request is 1 aborts the run, as does a request that rises during a core reset.
An aborted run reports running 0 and aborted 1, then done 1 one ``clk`` cycle later, and these hold until the request falls.
No further run starts until the request has been 0.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Chain read and write of the factor store
     - Chain ``n`` reads and writes only in cycles equal to ``n`` modulo 4, so two chains never meet. A chain's write-back precedes its next read.
   * - Back-substitution and chains on the factor store
     - Back-substitution takes the factor word from the chain's working registers while the chain waits for it, and never accesses the factor store.
   * - Frequency tracking from block ``b - 4`` while ``b - 4`` is updated
     - Cannot occur: both belong to the same chain, which takes estimates in order.
   * - Sample ingress write and apply read of the sample buffer
     - The apply read wins. ``s_smp_tready`` is 0 in that cycle, and the beat is accepted later. Reads and writes never meet on one address, because an element is read only after all four beats are written.
   * - Back-substitution write and apply read of the combining store
     - The write wins and the read follows in the next cycle. They never meet on one address, because a slot is written only while free and read only while occupied.
   * - Slot release and a waiting write to the same slot
     - The write follows the release by at least one cycle.
   * - BIST request and traffic
     - As above: inputs stop, a valid output beat completes, then the memories are taken.
   * - APB access while the core is in reset
     - Completes normally on ``pclk``. ``COMMIT`` starts a transfer that completes after the core reset ends, unless a transfer is already pending (an automatic resend included), in which case it completes with ``pslverr`` = 1.
   * - ``COMMIT`` while a transfer is pending
     - No effect, ``pslverr`` = 1.
   * - ``COMMIT`` in the cycle where an automatic resend would start
     - The ``COMMIT`` wins: it loads the holding register, completes with ``pslverr`` = 0, and its transfer carries the new bundle.
   * - ``m_det_tdata``, ``m_det_tuser`` and ``m_det_tlast`` while ``m_det_tvalid`` is 0
     - Undefined; a receiver must ignore them.
   * - Configuration bundle and beat 0 of an estimate in one cycle
     - The estimate takes the new bundle.
