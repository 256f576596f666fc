Itzehoe-MMSE specification
==========================

Itzehoe-MMSE is one detector slice of a 5G uplink receiver with eight antennas and four layers.
It keeps a QR factor of the regularized channel for every resource block of its sub-band, turns each updated factor into a 4x8 MMSE combining matrix and per-layer SINR, and applies that matrix to the received samples.
The level is ``itzehoe_mmse``, hardened flat in ASAP7 with one core clock of 983.04 MHz.
Ports, registers and ordering rules are in the interface document.
The floorplan, the power grid and the port budgets are in the Physical design document.

Place in the receiver
---------------------

The SoC receives four 100 MHz carriers on eight antennas.
Two slices serve each carrier, eight in all, and each slice detects four layers on the resource blocks of one half of its carrier.
A slot of 0.5 ms sets the subcarrier spacing to 30 kHz, so a carrier holds 273 resource blocks and a slice serves at most 137 of them.
A slot has fourteen symbols, four of which carry reference signals, and the upstream sends one channel estimate for every block and reference symbol.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - sample rate of a carrier
     - 122.88 MHz
     - 4096 x 30 kHz
   * - core clock ``clk``
     - 983.04 MHz
     - 8 x 122.88 MHz
   * - cycles in a slot
     - 491,520
     - 983.04 MHz x 0.5 ms
   * - element period
     - 16 cycles
     - 983.04 MHz / (122.88 MHz / 2)
   * - elements in a slot, upper bound
     - 23,016
     - 137 blocks x 12 subcarriers x 14 symbols
   * - estimates in a slot
     - 548
     - 137 blocks x 4 reference symbols
   * - estimate period
     - 896.9 cycles
     - 491,520 / 548

The element period follows from the sample rate.
An OFDM symbol never yields more frequency-domain elements than it has time-domain samples, so a carrier delivers at most 122.88 M elements/s and each of its two slices at most 61.44 M elements/s.
Because the clock runs at eight times the sample rate, one element every 16 cycles keeps up with any use of the slice's half of the carrier.
The blocks that a slice actually serves need one element every 21.4 cycles, even with all fourteen symbols counted, and the difference absorbs gaps in the sample stream.

Data flow
---------

Estimates enter on the estimate stream in resource-block order.
``mmse_est_ingress`` decodes block, slot and mode from beat 0, takes the estimate's copy of the configuration, and writes the sixteen beats into the row buffer of chain ``b mod 4``.
The QR engine absorbs the eight antenna rows, and in tracking mode the four regularization rows, into the chain's working factor.
Antenna rows are scaled by ``ALPHA`` as they leave the row buffer, which keeps the unscaled rows for back-substitution.
After every row the factor word is written back to the factor store at the block's address.

When the last row has been written back, the chain requests back-substitution.
``mmse_backsub`` serves the requests in the order in which the estimates were accepted.
It takes the chain's working factor and unscaled rows, computes ``W`` and the SINR, and writes them into the combining-store slot that the header named, once that slot is free.
It then releases the chain, whose row buffer accepts the chain's next estimate.

Samples enter on the sample stream in block-major order.
``mmse_smp_ingress`` writes beat ``e`` of each element into sample macro ``Se`` at the element's ring index and queues one entry for each packet.
``mmse_apply`` takes elements in the order received.
It waits until the element's slot holds a matrix, reads the element's four sample words and the slot's four combining words, and passes them to the lanes.
``mmse_det_egress`` sends one SINR beat ahead of each packet's first element, then two beats for each element.
The element that carries ``TLAST`` releases its slot for the next estimate that names it.

QR update and forgetting
------------------------

For every block the engine keeps an upper-triangular factor ``R`` with a real, non-negative diagonal, such that ``R^H R`` tracks the regularized Gram matrix ``H^H H + sigma^2 I``.
A row is absorbed by a sequence of complex Givens rotations.
The boundary cell of column ``k`` computes the rotation that annihilates element ``k`` of the row against ``r_kk``, and the internal cells apply it to the rest of row ``k`` of ``R`` and of the incoming row (Shepherd and McWhirter, Systolic Adaptive Beamforming, in Radar Array Processing, section 5.4).
The triangular array of that reference is folded onto one boundary unit and one rotator, which the four chains share in time.
This is the linear-array trade of throughput for cells (same chapter, section 5.11.1).

The exponentially weighted estimate ``M(k) = lambda M(k-1) + (1 - lambda) x* x^T`` (Park, Cha and Youn, section IV, equation 4.1) is applied once for each estimate, with the estimate's ``H^H H + sigma^2 I`` in place of the outer product.
On the factor this takes three steps:

* ``R`` is scaled by ``beta = sqrt(lambda)``.
* The eight antenna rows are absorbed, scaled by ``alpha = sqrt(1 - lambda)``.
* Four rows ``alpha sigma e_k``, k = 1 to 4, are absorbed.

The rows add ``alpha^2 (H^H H + sigma^2 I)`` to ``beta^2 R^H R``, so for a steady channel ``R^H R`` settles at ``H^H H + sigma^2 I`` whatever ``lambda`` is, and the regularization keeps its MMSE weight.
The factor's memory is about ``1 / (1 - lambda)`` estimates, about ten at ``lambda`` = 0.9.

A restart loads ``R = sigma I`` and absorbs the eight antenna rows unscaled, which gives ``R^H R = H^H H + sigma^2 I`` from one estimate.
The upstream uses a restart for a block's first estimate and wherever the channel has changed too much to track.
Time tracking continues from the block's own stored factor, across the reference symbols and slots of that block.
Frequency tracking starts from the stored factor of block ``b - 4``, the previous block of the same chain and 48 subcarriers away, and suits a channel that is flat over that distance.
The cases in which a tracking estimate falls back to a restart are in the Interface document, section Chains.

Back-substitution inverts the factor rather than the Gram matrix.
With ``A = R^-1``, ``P = A A^H = (R^H R)^-1``, which approximates ``(H^H H + sigma^2 I)^-1``.
This is the factored inverse covariance of Park, Cha and Youn, section III, equation 3.3, with an upper-triangular factor.
``W = P H^H`` is then the MMSE combining matrix, and ``sigma^2 P_kk`` is the mean-square error of layer ``k``.

Row schedule
------------

Chain ``n`` issues to the boundary unit and the rotator, and accesses the factor store, only in cycles equal to ``n`` modulo 4.
Every latency in the row is a multiple of four, so every result returns in its own chain's slot.
Each shared unit then accepts one operation a cycle from the four chains in turn, the single-port factor macros see at most one access a cycle, and no chain ever waits for another.
A latency of any other length would move a chain's later steps into another chain's slot, where its write-back meets that chain's read on the factor macros.

The critical path of a row runs through the four boundary operations and the first element of each rotator operation.
The rotator issues element ``j = k + 1`` first, because the next boundary operation needs it.

.. list-table::
   :header-rows: 1

   * - Step
     - Start cycle
     - Cycles
   * - factor read (address register, macro, data register, ``beta`` scaling)
     - 0
     - 4
   * - ``B1``
     - 4
     - 12
   * - ``R1``, element 2 (elements 3 and 4 follow at 20 and 24)
     - 16
     - 4
   * - ``B2``
     - 20
     - 12
   * - ``R2``, element 3 (element 4 follows at 36)
     - 32
     - 4
   * - ``B3``
     - 36
     - 12
   * - ``R3``, element 4
     - 48
     - 4
   * - ``B4``
     - 52
     - 12
   * - write-back
     - 64
     - 4
   * - row period (4 + 4 x 12 + 3 x 4 + 4)
     -
     - 68
   * - limit for one row, SRAM read and write-back included
     -
     - 80

Every later element of a rotator operation is finished before the step that needs it.
The alpha weighting of a row's elements runs on the rotator's x channel in the chain's first slots, so the row buffer keeps the unscaled estimate for back-substitution.
Only the first row of a tracking estimate reads the factor store, and every row writes back, so the working registers and the store agree after each row.
That first row takes 76 cycles from the read to the write-back, because the beta scaling of the source factor uses the rotator's free slots, with the two real diagonals of a pair packed as one complex value, before ``B1`` can use the scaled ``r_11``.
Every other row takes 68.
The next row of the chain starts its factor read at cycle 68.
A tracking estimate of twelve rows takes 816 cycles in the engine and a restart of eight rows 544.

``L_B`` = 12 and ``L_R`` = 4 are parameters of the RTL.
``L_B`` reaches 12 only with the table-based reciprocal square root of section Datapath arithmetic and with squares in place of general products where an operand is real.
If ``L_B`` grew to the next multiple of four, the row would take 84 cycles and break the limit.
``L_R`` could grow to 8 and meet the limit exactly.

Back-substitution timing
------------------------

Back-substitution uses one complex multiply-accumulate.

.. list-table::
   :header-rows: 1

   * - Step
     - Products
   * - inverse factor ``A``, six off-diagonal entries, each a sum and a scaling by ``d_k``
     - 16
   * - ``P = A A^H``, the upper half
     - 20
   * - ``W = P H^H``, 4 layers x 8 antennas x 4 terms
     - 128
   * - ``A_kk``, one product each
     - 4
   * - SINR, three real products for each layer
     - 12
   * - total
     - 180

The sequencer issues 180 products: the four ``A_kk`` also pass through the multiplier, and each SINR takes three products (``V``, the table interpolation with ``T0`` folded in, and ``Y^2``).
A result can feed a product issued five cycles later, and the table orders the steps so that the waits where a row of ``A`` depends on the rows below it are filled.
An estimate takes 188 cycles from the request to the combining words, and one more to write them.

A chain holds its row buffer from the estimate's first beat until back-substitution releases it.
For a tracking estimate this is 16 beats, 824 cycles of rows and 189 cycles of back-substitution, or about 1,029 cycles.
Estimates in block order feed the four chains in turn, so four estimates complete every 1,029 cycles, one every 257 cycles. The bench measures 260.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles an estimate
   * - required, 548 estimates in a slot
     - 896.9
   * - four chains in block order, tracking
     - 257
   * - back-substitution alone
     - 189
   * - one chain fed back to back, tracking
     - 1,029

The last row shows why the upstream sends estimates in block order.
A stream that feeds one chain at a time misses the required rate.

Apply stage
-----------

Each element needs 32 complex products, eight antennas for each of four layers.
``LANES`` lanes of ``mmse_mac_lane`` each perform one complex multiply-accumulate a cycle, so an element takes ``32 / LANES`` cycles.
``LANES`` is 2 or 4, the values that divide the 32 products evenly.
It is 2 until the first synthesis, which sets it to the value whose cell count comes nearest the planned size.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cycles an element
     - Elements/s
   * - 2
     - 16
     - 61.44 M
   * - 4
     - 8
     - 122.88 M

The apply stage reads the four sample macros in one cycle and the four combining macros in one cycle.
The sample ingress loses the cycle in which the apply stage reads the sample buffer, one in every 16, which leaves it ample time for the element's four beats.
The output needs two beats an element and one more a packet.
The ring of 256 elements holds 4,096 cycles of samples at the element period.

Crossing bus
------------

The neighbour's 512-bit fronthaul bus passes through two register stages on ``clk``, ``u_fh_west`` at the west edge and ``u_fh_east`` at the east edge.
It is exactly two cycles long, has no reset, no enable and no clock gate, and runs on through every reset and through BIST.
The path between the two stages crosses the whole block in one cycle.
Its flops are in the scan chains, so in shift mode ``fh_out`` carries chain data.

Datapath arithmetic
-------------------

This section defines every value that reaches an output, bit for bit.
The reference model in ``model/`` computes exactly this, and the RTL must agree with it on every bit.
How a step is pipelined or shared is free, as long as its result is the one defined here.

Notation
~~~~~~~~

Values are two's-complement integers with an implied scale.
``Qm.f`` has ``m`` integer bits, the sign included for a signed format, and ``f`` fraction bits.
Products and sums before a rounding are exact.

* ``rnd(v, k)`` for ``k > 0`` is ``floor((v + 2^(k-1)) / 2^k)``: round half up, an arithmetic right shift after adding half.
* ``sat_s(v, w)`` clamps ``v`` to ``[-2^(w-1), 2^(w-1) - 1]``, and ``sat_u(v, w)`` to ``[0, 2^w - 1]``.
* A complex value is a pair of such integers, real and imaginary, each rounded and saturated alone.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - channel coefficient ``h``, sample ``y``, detected symbol ``z``
     - signed 16 bits, Q1.15
     - 2^-15
   * - factor entry ``r`` and row element ``x`` (each part)
     - signed 18 bits, Q3.15
     - 2^-15
   * - diagonal reciprocal ``d``
     - unsigned 18 bits, Q5.13
     - 2^-13
   * - rotation ``c`` and ``s`` (each part)
     - signed 18 bits, Q2.16
     - 2^-16
   * - ``BETA``, ``ALPHA``
     - unsigned 18 bits, Q1.17
     - 2^-17
   * - ``SIGMA``, ``ALPHA_SIGMA``
     - unsigned 18 bits, factor format
     - 2^-15
   * - ``NOISE_VAR``
     - unsigned 18 bits
     - 2^-18
   * - inverse factor ``a``
     - signed 20 bits, Q8.12
     - 2^-12
   * - ``P`` entry
     - signed 24 bits, Q11.13
     - 2^-13
   * - combining coefficient ``w``
     - signed 15 bits, Q6.9
     - 2^-9
   * - SINR
     - unsigned 16 bits, Q10.6
     - 2^-6

A channel coefficient enters the factor format by sign extension, since both have the scale 2^-15.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``isqrt(M)`` takes an unsigned 36-bit integer ``M > 0`` and returns ``(Y, e)``:

1. ``L`` is the number of leading zeros of ``M`` in 36 bits, ``sh = L - (L mod 2)``, ``e = sh / 2``, and ``N = M * 2^sh``, so that ``2^34 <= N < 2^36``.
2. ``i = floor(N / 2^29)`` (bits 35:29, 32 to 127) and ``f = floor(N / 2^17) mod 2^12`` (bits 28:17).
3. With ``g(v) = 1 / sqrt(v)``, ``a = i / 128``, ``b = (i + 1) / 128`` and the chord's deviation at the segment's middle ``D = (g(a) + g(b)) / 2 - g((a + b) / 2)``: ``T0[i] = round(2^16 (g(a) - D / 2))`` and ``T1[i] = round(2^16 g(a)) - round(2^16 g(b))``, where ``round`` is to nearest with halves up, computed in double precision. The chord is lowered by half its deviation so that the error of the table changes sign within each segment. A one-sided error would scale every boundary operation the same way and, through the forgetting, bias the tracked factor by about twelve times that error divided by ``1 - lambda``.
4. ``Y = T0[i] - rnd(T1[i] * f, 12)``.

``Y * 2^-16`` approximates ``1 / sqrt(N * 2^-36)`` within about 5e-5 of its value.
The table has 96 entries.
``model/rsqrt_table.py`` writes it as ``rtl/mmse_rsqrt_table.svh``.

Boundary operation
~~~~~~~~~~~~~~~~~~

The boundary operation of column ``k`` takes the diagonal ``r = r_kk`` (never negative) and the row element ``x = x_k``, with integers ``R``, ``XR``, ``XI``.

* ``M = R^2 + XR^2 + XI^2``, 36 bits unsigned (``m = M * 2^-30``).
* If ``M = 0``: ``r' = 0``, ``d = 2^18 - 1``, ``C = 2^16``, ``S = 0``.
* Otherwise ``(Y, e) = isqrt(M)``, ``NH = floor(N / 2^18)``, and

  * ``C = sat_s(rnd(R * Y, 18 - e), 18)``
  * ``SR = sat_s(rnd(XR * Y, 18 - e), 18)``, ``SI = sat_s(rnd(XI * Y, 18 - e), 18)``
  * ``r' = sat_s(rnd(NH * Y, 16 + e), 18)``
  * ``d = sat_u(Y * 2^(e - 6), 18)`` for ``e >= 6``, else ``sat_u(rnd(Y, 6 - e), 18)``.

``r'`` replaces ``r_kk`` and ``d`` replaces ``d_k``.
``C`` and ``S = SR + j SI`` go to the internal operations of row ``k``.
Since ``e <= 17``, every shift of ``C`` and ``S`` is at least 1.

Internal operation
~~~~~~~~~~~~~~~~~~

The internal operation of row ``k`` and column ``j > k`` takes ``(C, S)``, ``r = r_kj`` and ``x = x_j``:

* ``r' = c r + conj(s) x``
* ``x' = -s r + c x``

Each part is one exact sum of products, then ``sat_s(rnd(sum, 16), 18)``:

* ``r'_re = C RR + SR XR + SI XI``, ``r'_im = C RI + SR XI - SI XR``
* ``x'_re = C XR - SR RR + SI RI``, ``x'_im = C XI - SR RI - SI RR``

A three-multiplier complex product gives the same bits, because the sums are exact.

Row absorption
~~~~~~~~~~~~~~

A row ``x = (x_1, x_2, x_3, x_4)`` is absorbed by, in order, ``B1``, ``R1`` for ``j`` = 2, 3, 4, ``B2``, ``R2`` for ``j`` = 3, 4, ``B3``, ``R3`` for ``j`` = 4, and ``B4``.
``Bk`` is the boundary operation on ``(r_kk, x_k)``.
``Rk`` is the internal operation on ``(r_kj, x_j)``, with ``x_j`` as updated by the earlier rows of the sequence.
The results of one element never feed another element of the same ``Rk``, so their order is free.

Estimate update
~~~~~~~~~~~~~~~

The estimate's configuration copy gives ``BETA``, ``ALPHA``, ``ALPHA_SIGMA``, ``SIGMA`` and ``NOISE_VAR``.

* Restart: ``r_kk = SIGMA``, every off-diagonal 0, every ``d_k`` 0. The eight antenna rows are absorbed in row order, each element ``x_j = H[row][j]``.
* Tracking: every ``r_kk`` and every part of every off-diagonal of the source factor becomes ``sat_s(rnd(BETA * r, 17), 18)``. ``d_k`` is kept. Then the eight antenna rows, each element ``x_j = sat_s(rnd(ALPHA * h, 17), 18)`` part by part, and then for ``k`` = 1 to 4 the row whose element ``k`` is ``(ALPHA_SIGMA, 0)`` and whose other elements are 0.

Together: ``R^H R <- lambda R^H R + (1 - lambda)(H^H H + sigma^2 I)`` (Park, Cha and Youn, section IV, equation 4.1).
The result, with the last row's ``d_k``, is written to block ``b``.

Back-substitution
~~~~~~~~~~~~~~~~~

The inputs are the block's factor word as written, the estimate's unscaled rows ``H`` and the estimate's ``NOISE_VAR``.
The steps below run in this order.

Inverse factor ``A = R^-1``, upper triangular:

* ``A_kk = rnd(d_k, 1)``, real.
* For ``k`` = 3, 2, 1 and then ``j`` = ``k + 1`` to 4: ``T = sat_s(rnd(sum_{m=k+1..j} r_km A_mj, 15), 20)``, complex, and ``A_kj = sat_s(rnd(-d_k T, 13), 20)``.

Product ``P = A A^H``, for ``k <= l``:

* ``P_kl = sat_s(rnd(sum_{m=l..4} A_km conj(A_lm), 11), 24)``. ``P_kk`` is real, and ``P_lk = conj(P_kl)``.

Combining matrix ``W = P H^H``, for layer ``k`` and antenna ``i``:

* ``W_ki = sat_s(rnd(sum_{l=1..4} P_kl conj(H[i][l]), 19), 15)``, with ``P_kl = conj(P_lk)`` for ``l < k``.

SINR of layer ``k``, ``1 / (sigma^2 P_kk) - 1``:

* ``V = min(rnd(NOISE_VAR * max(P_kk, 0), 1), 2^36 - 1)``.
* If ``V = 0``: ``SINR = 2^16 - 1``.
* Otherwise ``(Y, e) = isqrt(V)``, ``Z = rnd(Y^2, 32 - 2e)`` for ``2e < 32``, else ``Y^2 * 2^(2e - 32)``, and ``SINR = sat_u(Z - 64, 16)``.

Apply
~~~~~

For each element, layer ``k`` gets ``z_k = sat_s(rnd(sum_{i=0..7} W_ki y_i, 9), 16)``, each part from one exact sum.

Accuracy
~~~~~~~~

The operating range is channel coefficients with ``|Re|, |Im| < 0.5``, ``2^-5 <= sigma < 1`` and ``0 <= lambda <= 0.9``.
The error of tracking grows with ``lambda``, because every rounding of a converged update repeats and the forgetting multiplies it by ``1 / (1 - lambda)``.
Above 0.9 the block still tracks, with the larger error that the accuracy document gives.
``SIGMA`` and ``ALPHA_SIGMA`` must be below 2^17, since they enter signed factor entries.
The model's error analysis compares these formats with a floating-point MMSE detector over that range.
The accuracy document gives the worst error of each case over a stated number of random trials and a bound set outside it.
These bounds are measured, not proven, and tracking at 0.9 has a looser bound than restart.

Memories and word maps
----------------------

Every memory is single-port, with a registered read one cycle after the access.
Each sits behind a wrapper that also holds the BIST multiplexer.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Word
     - Address
   * - sample buffer ``S0`` to ``S3``
     - ``fakeram_256x64``
     - 4
     - ``Se`` holds beat ``e`` of an element: antennas ``2e`` and ``2e+1``
     - ring index of the element
   * - factor store ``F0`` to ``F2``
     - ``fakeram_256x128``
     - 3
     - ``Fq`` holds bits ``128q+127 : 128q`` of the 384-bit factor word
     - resource block
   * - combining store ``W0`` to ``W3``
     - ``fakeram7_64x256``
     - 4
     - ``Wk`` holds layer ``k``'s row of ``W`` and its SINR
     - slot

Factor word, 384 bits, 18 bits a value, real part first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 71:0
     - ``r_11``, ``r_22``, ``r_33``, ``r_44`` from bit 0 up
   * - 287:72
     - ``r_12``, ``r_13``, ``r_14``, ``r_23``, ``r_24``, ``r_34``, each real then imaginary, from bit 72 up
   * - 359:288
     - ``d_1``, ``d_2``, ``d_3``, ``d_4`` from bit 288 up
   * - 383:360
     - written as 0

Combining word of layer ``k``, 256 bits: antenna ``i`` (0 to 7) holds ``Re W_ki`` in bits ``30i+14 : 30i`` and ``Im W_ki`` in ``30i+29 : 30i+15``; bits 255:240 hold the layer's SINR.

Units
-----

Every unit runs on ``clk`` unless stated, with the synchronous active-high ``clear``, which is the synchronized core reset or the BIST clear.
Each module is one file in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``itzehoe_mmse``
     - top: reset synchronizers, the eleven memory wrappers, the units below, tie-offs of the scan outputs
   * - ``mmse_fh_stage``
     - one 512-bit register stage of the crossing bus; instances ``u_fh_west`` and ``u_fh_east``
   * - ``mmse_est_ingress``
     - estimate framing, header decode, the four 1024-bit row buffers, the configuration copy of each chain
   * - ``mmse_qr_engine``
     - the four chains, their working factors and rows, the schedule, the factor store port, the factor-valid vector
   * - ``mmse_boundary``
     - boundary operation, 12-cycle pipeline
   * - ``mmse_rotator``
     - internal operation, 4-cycle pipeline, one element a cycle
   * - ``mmse_backsub``
     - inverse factor, ``P``, ``W`` and SINR with one complex multiply-accumulate
   * - ``mmse_smp_ingress``
     - sample framing, the ring of 256 elements, the packet queue
   * - ``mmse_apply``
     - slot state, combining store port, ``LANES`` lanes, element order
   * - ``mmse_mac_lane``
     - one complex multiply-accumulate lane
   * - ``mmse_det_egress``
     - SINR beat and symbol beats, output register
   * - ``mmse_apb_regs``
     - APB registers, holding register, status on ``pclk``
   * - ``mmse_cfg_cdc``
     - configuration bundle to ``clk`` and status bundle to ``pclk``, request and acknowledge through two-flop synchronizers
   * - ``mmse_tap``
     - JTAG TAP on ``tck``, BIST request and status
   * - ``mmse_bist``
     - March C- over all memories, the stop and clear sequence
   * - ``mmse_sram_256x64``, ``mmse_sram_256x128``, ``mmse_sram_64x256``
     - macro wrappers with the BIST multiplexer
   * - ``mmse_clock_gate``
     - the kit's integrated clock gate, enabled by the group enable or the reset, test enable on ``scan_en``
   * - ``mmse_sync``, ``mmse_reset_sync``
     - two-flop synchronizers

Internal interfaces
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Meaning
   * - ``cfg_bundle[91:0]``, ``cfg_valid``
     - ``mmse_cfg_cdc`` to ``mmse_est_ingress``
     - current configuration: ``CTRL[1:0]`` in 1:0, then ``BETA``, ``ALPHA``, ``ALPHA_SIGMA``, ``SIGMA``, ``NOISE_VAR``, 18 bits each, from bit 2 up; ``cfg_valid`` is 1 once a bundle has arrived since the core reset
   * - ``stream_stop``
     - ``mmse_bist`` to both ingress units and the egress
     - inputs not ready; the egress completes a valid beat and starts no other
   * - ``det_idle``
     - ``mmse_det_egress`` to ``mmse_bist``
     - no detected beat is valid or in flight
   * - ``chain_mode[4][1:0]``, ``chain_block[4][7:0]``, ``chain_config[4][91:0]``
     - ingress to engine
     - the estimate's header and its copy of the configuration bundle
   * - ``chain_row[4][127:0]``, ``row_advance[3:0]``
     - ingress to engine, engine to ingress
     - the oldest beat pair of each row buffer, and a pulse that turns the buffer by one beat; the engine turns it by two beats a row, so the buffer is back in its original order when the last row is done
   * - ``bs_request[3:0]``
     - engine to ``mmse_backsub``
     - chain ``n`` has written its last row; its factor, rows, slot and ``NOISE_VAR`` are stable until release
   * - ``chain_factor[4][383:0]``
     - engine to ``mmse_backsub``
     - the chain's working factor, in the factor-word map
   * - ``chain_rows[4][1023:0]``
     - ingress to ``mmse_backsub``
     - the row buffer, unscaled: beat ``b``'s data in bits ``64b+63 : 64b``
   * - ``chain_slot[4][5:0]``, ``chain_noise_var[4][17:0]``
     - ingress to ``mmse_backsub``
     - the estimate's slot and its copy of ``NOISE_VAR``
   * - ``est_accepted``, ``est_chain[1:0]``
     - ingress to ``mmse_backsub``
     - one-cycle pulse when the last beat of a complete estimate is accepted; back-substitution serves chains in this order
   * - ``bs_release[3:0]``
     - ``mmse_backsub`` to engine and ingress
     - one-cycle pulse: chain ``n``'s results are written, its row buffer is free
   * - ``w_write_valid``, ``w_write_slot[5:0]``, ``w_write_data[1023:0]``, ``w_write_ready``
     - ``mmse_backsub`` to ``mmse_apply``
     - the four combining words of a slot, layer ``k`` in bits ``256k+255 : 256k``; written in the cycle where valid and ready are 1, and ready only while the slot is free
   * - ``elem_avail``, ``elem_last``, ``elem_read``, ``pkt_avail``, ``pkt_slot[5:0]``, ``pkt_pop``
     - sample ingress and ``mmse_apply``
     - the next complete element of the ring and its last flag, and the head of the packet queue
   * - ``det_room``, ``det_reserve``, ``det_reserve_sinr``, ``det_push``, ``det_push_data[63:0]``, ``det_push_user[7:0]``, ``det_push_last``
     - ``mmse_apply`` and egress
     - beats are reserved in the egress queue before an element starts, so that the lanes never stall in mid-element, and pushed when computed
   * - memory ports ``*_ce``, ``*_we``, ``*_addr``, ``*_wdata``, ``*_rdata``
     - units to the wrappers in the top
     - one set for the factor store (three macros together), one a macro for the sample buffer, one for the combining store (four macros together)

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Relation
   * - core
     - ``clk``
     - 1017.2 ps (983.04 MHz)
     - 10 ns
     - asynchronous to ``pclk`` and ``tck``
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk`` and ``tck``
   * - JTAG
     - ``tck``
     - 40 ns
     - 10 ns
     - asynchronous to ``clk`` and ``pclk``

Clock uncertainty is 30 ps for setup and 8 ps for hold on every clock in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift, all three clocks driven by the tester at 100 MHz

The SDC of each mode holds ``test_mode`` and ``scan_en`` at these values by case analysis.

Each domain has its own active-low reset, and a reset of one domain leaves the other two running.
The effects seen at the ports are stated in the Interface document, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Clears
     - Left running
   * - ``rst_n``
     - ``mmse_reset_sync`` on ``clk``, then synchronous
     - every unit on ``clk`` through ``clear``: chains and factor-valid vector, back-substitution, both ingress units, ring and packet queue, slots, egress, BIST engine, the core's configuration and status, and raises config-needed when the reset ends
     - APB registers and holding register, TAP, crossing bus
   * - ``presetn``
     - ``mmse_reset_sync`` on ``pclk``, then synchronous
     - APB registers, holding register, the ``pclk`` side of both handshakes
     - the core with its configuration, TAP, crossing bus
   * - ``trst_n``
     - none, asynchronous
     - TAP state, instruction register, BIST request
     - the core and APB, though a running BIST stops as when its request falls

``rst_n`` and ``presetn`` are sampled by two flops in their own domain and then act as synchronous resets, because the kit has no scan flop with an asynchronous reset.
A reset therefore needs its clock running, takes effect two cycles after its port falls, and ends two cycles after it rises.
In ``test_mode`` the synchronized resets are held inactive, so that the chains shift whatever the reset ports do.
``trst_n`` resets the TAP without ``tck``, as IEEE 1149.1 requires.
A synchronous reset would never act while ``tck`` is parked, and a TAP that powered up with its BIST request set would then start BIST in operation.

After a core reset alone the configuration returns without software.
The core raises config-needed when its reset ends and holds it until it accepts a bundle, and the APB side sends the holding register again whenever it sees that level.
A reset of ``presetn`` alone leaves the core running with its configuration, but empties the holding register, so a later core reset waits for the next ``COMMIT``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Synchronizer
   * - configuration request
     - ``pclk`` to ``clk``
     - two flops, level, with the bundle held in the holding register until acknowledged
   * - configuration acknowledge
     - ``clk`` to ``pclk``
     - two flops, level
   * - config-needed
     - ``clk`` to ``pclk``
     - two flops, level
   * - status request
     - ``clk`` to ``pclk``
     - two flops, level, with the status bundle held by the core until acknowledged
   * - status acknowledge
     - ``pclk`` to ``clk``
     - two flops, level
   * - BIST request
     - ``tck`` to ``clk``
     - two flops, level, no reset
   * - BIST running, done, passed, aborted
     - ``clk`` to ``tck``
     - two flops each, level, reset by ``trst_n``

Configuration and status cross as bundles that stay still from request to acknowledge, and no bit of a bundle passes a synchronizer.
The BIST status bits cross one by one as levels.
The BIST request synchronizer has no reset, so that a request which the TAP still holds after a core reset is seen as 1 at once and never as a new rising edge.
The BIST engine starts a run only on a rising edge of the synchronized request.
After a core reset with the request at 1 it reports aborted, and done one ``clk`` cycle later, until the request falls.
The engine sets passed and aborted at least one ``clk`` cycle before done, so that a capture which sees done also sees the result.

Memory BIST and TAP
-------------------

The TAP (``mmse_tap``) holds the BIST request level and the status capture.
Its controller, instruction register, ``IDCODE``, ``BYPASS`` and its capture and update edges follow IEEE 1149.1, but the block has no boundary-scan register.
Its instructions and registers are in the Interface document, section JTAG TAP and memory BIST.

The BIST engine (``mmse_bist``) runs on ``clk``.
On a rising edge of the synchronized request it asserts ``stream_stop``, waits for ``det_idle``, and clears the core as a core reset does, the configuration excepted.
It then switches the eleven memory wrappers to their BIST multiplexers and runs March C- over all macros at once.
March C- makes ten accesses an address, so the 256-word macros take 2,560 cycles, and the whole run about 2,600.
Passed means that every read of every macro returned the expected word.
The result holds until the request falls, which returns the wrappers to the units and releases ``stream_stop``.

Scan and clock gating
---------------------

Full scan uses the kit's mux-D scan flop ``SDFH``, which the project's scan script swaps in after synthesis and stitches into chains.
Chains never mix clocks, and the gated branches of a clock belong to that clock's chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 15
     - ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 16
     - ``pclk``
     - ``scan_in[16]``, ``scan_out[16]``

``SDFH`` has only an inverted output, ``QN``, in both capture and shift, so every flop passes the complement of its scan input to the next.
A chain with an odd number of flops therefore returns the complement of the pattern shifted in, and the scan shift simulation expects it.
Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``, so it reads 0 in operation even where the chain ends on a datapath flop that no reset reaches.
The TAP's flops, the status synchronizer on ``tck`` included, are asynchronous-reset flops and the only flops outside the chains.
``trst_n`` is held low during scan test, so that the TAP's outputs stay constant.

Register groups that share an enable take their clock from ``mmse_clock_gate``, a wrapper around the kit's ``ICGx2`` cell.
The gate opens on the group's enable or on the reset, and its test enable is ``scan_en``, which opens every gate while shifting.
In the core the reset input of every gate is ``clear``, so the BIST clear also opens it.
Synthesis infers no further clock gates.
A gate inferred from a register's enable drops the priority of the synchronous reset, so a gated register would be reset only on an enabled edge.
Pointers and slot-valid bits would then stay unknown after power-up, and a core reset in traffic would leave them at their old values.
The crossing bus and the reset synchronizers are never gated.

Size
----

The synthesis of the complete RTL with ``LANES`` = 2, by the project's synthesis script at the slow corner, gives the counts below (commit 408d893).
They replace the planned 49,000 cells, because the count is above it even at the smallest ``LANES``, so ``LANES`` stays 2 and no function is removed.
The first synthesis, before the product stages were rewritten as carry-save trees, gave 108,487 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - QR engine: boundary unit 14,942, rotator 18,789, working factors, rows and schedule 10,793
     - 44,524
     - 22,000
   * - estimate ingress and four row buffers of 1024 bits
     - 10,722
     - 6,000
   * - back-substitution: multiply-accumulate 9,862, sequencer, registers and row select 10,432
     - 20,294
     - 7,000
   * - apply stage with two lanes of 4,708
     - 15,696
     - 8,000
   * - sample ingress 4,513 and detected-symbol egress 823
     - 5,336
     - 4,000 with the wrappers
   * - memory wrappers with 1,766 BIST multiplexers
     - 2,265
     -
   * - crossing bus, 1,024 flops
     - 2,048
     - 1,500
   * - APB registers 1,097, configuration crossing 546, TAP 194, BIST engine 1,347, reset synchronizers 10
     - 3,194
     - 3,000
   * - synthesized total, with the top's own cells
     - 104,114
     - 51,500

The plan underestimated three things.
A two-stage 18 x 18 product with Booth recoding and a Kogge-Stone final adder costs about 1,950 cells, against 650 to 1,300 assumed, and the QR engine, back-substitution and lanes hold 24 of them.
Every flip-flop of the kit that has a scan twin has only an inverted output, so a register that feeds another register or a port keeps an inverter.
Operand selection from the four chains' row buffers and working factors is registered, which adds flops.
The cell area is 13,882 um2 without the memories, so the outline follows from that area and not from the count.

The memories have 1,766 inputs (chip enable, write enable, address and data): 4 x 74 on the sample buffer, 3 x 138 on the factor store and 4 x 264 on the combining store.
Each needs about 50 ps of hold at every corner, or three to five buffers, 5,300 to 8,800 in all, on top of the synthesized count.
The lower figure assumes that the memory clock pins hang on the register tree, which keeps the clock skew to the macros small.

RTL freeze
----------

The RTL is frozen at commit 408d893, whose synthesis gives the sizes above.
Later RTL changes need a reason from a report, a review or a failing test, and each is recorded with its reason in the run records.

The outline is fixed from that synthesis.
The cell area with the scan flops swapped in is 15,465 um2 and the macro area 13,247 um2, so 52% starting utilization needs a core of 55,215 um2.
The core is the smallest rectangle of at least that area, with an aspect ratio between 1.55 and 1.65 and the long side east to west, whose die fits the 50 um bump grid (Physical design, Outline).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 304.776 x 196.560 um, 59,907 um2
   * - die
     - 309.096 x 200.880 um, 62,091 um2
   * - starting utilization
     - 47.9%

Margins
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Limit
     - Margin
   * - row absorption (bench figure ``bench_row_cycles``)
     - 68 cycles, 76 for the first row of a tracking estimate
     - 80 cycles
     - 4 cycles, 5%, on the first tracking row
   * - element period (bench figure ``bench_element_cycles``), ``LANES`` = 2
     - 16 cycles
     - 16 cycles
     - none against the limit, 25% against the 21.4 cycles that the served blocks need
   * - estimate period, block order
     - 257 cycles
     - 896.9 cycles
     - 3.5 times
   * - back-substitution
     - 189 cycles
     - 896.9 cycles
     - 4.7 times

The row margin covers ``L_R`` up to 8 but not one more step of ``L_B``, as derived in section Row schedule.
The element period has no margin of its own, because it is the slice's share of the sample rate.
