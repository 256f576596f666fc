Accuracy
========

The detector's fixed-point arithmetic, as defined in the specification (section Datapath arithmetic) and computed by ``model/``, is compared here with a floating-point MMSE detector, ``W = (H^H H + sigma^2 I)^-1 H^H`` with the SINR ``1 / (sigma^2 P_kk) - 1``.
Both detectors see the same quantized channel ``H`` and the same quantized samples ``y``.

Measures
--------

Each trial draws a channel, a noise level and 32 resource elements of unit-power QPSK on four layers, with complex Gaussian noise of variance ``sigma^2`` on each antenna.

* Symbol error is the mean of ``|z - z_float|^2`` over elements and layers, relative to the unit signal power, in dB.
  The floating-point output is clipped to the Q1.15 range as the detected-symbol format is, so that clipping is not counted as error.
* SINR error is the largest ``|10 log10(SINR / SINR_float)|`` over the layers whose floating-point SINR lies between 0 and 30 dB.
  Below 0 dB the 2^-6 step of the SINR format alone exceeds the bound, and above 30 dB the format saturates.
* Loss is the largest ``10 log10(1 + e_k / m_k)`` over the layers, where ``e_k`` is the symbol error of layer ``k`` and ``m_k = 1 / (1 + SINR_float)`` is its own MMSE error, with the SINR limited to 30 dB.
  It is the loss of post-detection SINR that the arithmetic adds.

The target is a symbol error of at most -40 dB and a SINR error of at most 0.25 dB.
At -40 dB the arithmetic adds noise 10 dB below a layer at the 30 dB top of the SINR format, which costs that layer at most 0.4 dB.

Cases
-----

Channel parts are uniform within ``|Re|, |Im| < 0.5`` and ``sigma`` is log-uniform between 2^-5 and 1, except where the table says otherwise.
A tracking case starts with a restart on another channel and then runs tracking estimates of one constant test channel.
It runs at least 300 estimates and at least ``15 / (1 - lambda)``, so that the start has decayed to 3e-7 of its weight, which a small ``r_44`` needs.
At ``lambda`` = 0 one estimate suffices, because ``BETA`` = 0 clears the factor.
In the trials examined, every bit of the factor stays the same from one estimate to the next after about ten time constants.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10

   * - Case
     - Channel and update
     - Trials at scale 1
   * - restart
     - restart
     - 240
   * - lambda 0 to 0.99
     - tracking at lambda 0, 0.5, 0.75, 0.9, 0.95 and 0.99, 300 estimates (1,500 at 0.99, one at 0)
     - 120 to 24
   * - full scale
     - every part between 0.475 and 0.5 in magnitude, restart
     - 120
   * - weak channel
     - every part within a limit between 2^-5 and 2^-2, restart
     - 120
   * - weak layer
     - the parts of layer 0 below ``sigma`` down to ``sigma / 16``, restart
     - 120
   * - one antenna
     - layer 0 on antenna 0 alone, between ``sigma / 2`` and ``2 sigma`` in amplitude, the other layers off antenna 0, restart
     - 120
   * - alike layers
     - layer 1 equal to layer 0 within 2^-9 to 2^-5 a part, restart
     - 120
   * - equal layers
     - layer 1 equal to layer 0, full scale, restart
     - 60

Results
-------

Specified formats, worst trial of each case, seed 1, with 100 times the trials of scale 1 for the five cases of least margin and 25 times for the others:

.. list-table::
   :header-rows: 1

   * - Case
     - Trials
     - Symbol error (dB)
     - SINR error (dB)
     - Loss (dB)
     - Bound stated (dB)
   * - restart
     - 6,000
     - -50.9
     - 0.039
     - 0.042
     - -40, 0.25
   * - lambda 0
     - 3,000
     - -50.5
     - 0.035
     - 0.044
     - -40, 0.25
   * - lambda 0.5
     - 2,000
     - -51.0
     - 0.035
     - 0.057
     - -40, 0.25
   * - lambda 0.75
     - 1,500
     - -49.7
     - 0.039
     - 0.060
     - -40, 0.25
   * - lambda 0.9
     - 4,000
     - -39.8
     - 0.062
     - 0.172
     - -35, 0.25
   * - lambda 0.95
     - 3,000
     - -33.2
     - 0.089
     - 0.791
     - -31, 0.25
   * - lambda 0.99
     - 2,400
     - -17.6
     - 0.640
     - 9.280
     - -15, 1.0
   * - full scale
     - 3,000
     - -43.6
     - 0.024
     - 0.082
     - -40, 0.25
   * - weak channel
     - 3,000
     - -52.9
     - 0.049
     - 0.004
     - -40, 0.25
   * - weak layer
     - 3,000
     - -42.3
     - 0.037
     - 0.033
     - -38, 0.25
   * - one antenna
     - 3,000
     - -52.3
     - 0.035
     - 0.030
     - -40, 0.25
   * - alike layers
     - 12,000
     - -19.9
     - 0.058
     - 0.179
     - -15, 0.25
   * - equal layers
     - 6,000
     - -13.3
     - 0.016
     - 0.750
     - -9, 0.25

Seeds 2 and 3 with the same counts give the worst trials below for the five cases of least margin.
In the other cases seed 2 stays below -40 dB and 0.25 dB.
The weak layer, the closest of them to the target, was also run with 12,000 trials at each of seeds 1 to 3, and its worst trial is -40.3 dB (seed 2).

.. list-table::
   :header-rows: 1

   * - Case
     - Seed 2 (dB)
     - Seed 3 (dB)
   * - lambda 0.9
     - -39.7, 0.056
     - -41.6, 0.065
   * - lambda 0.95
     - -35.3, 0.086
     - -35.1, 0.090
   * - lambda 0.99
     - -17.4, 0.665
     - -19.0, 0.746
   * - alike layers
     - -20.0, 0.065
     - -19.8, 0.066
   * - equal layers
     - -11.4, 0.032
     - -13.1, 0.023

Single trials of other seeds are worse than all three runs in two cases, with -36.9 dB at ``lambda`` = 0.9 (trial seed 6770635, ``sigma`` = 0.0327) and -17.5 dB for alike layers (trial seed 5770581).

The target of -40 dB and 0.25 dB is met by restart, by tracking with ``lambda`` up to 0.75, and by channels of any amplitude, in every trial run, although the weak layer meets it by only 0.3 dB.
Tracking at ``lambda`` = 0.9, the top of the operating range, misses it, and so do layers whose channels are nearly or exactly equal.
The bounds stated for those cases, for the weak layer and for tracking above the operating range are set about 2 dB outside the worst symbol error found, and 1.0 dB of SINR error at 0.99 is a third above the worst found there.
They are measured over the trials counted here, not proven, and a rarer trial can exceed them.
The model's tests hold the specified formats to them.

.. list-table::
   :header-rows: 1

   * - Condition
     - Symbol error
     - SINR error
   * - restart, or tracking with ``lambda`` up to 0.75
     - -40 dB
     - 0.25 dB
   * - restart with one layer below ``sigma`` (weak layer)
     - -38 dB
     - 0.25 dB
   * - tracking at ``lambda`` = 0.9
     - -35 dB
     - 0.25 dB
   * - tracking at ``lambda`` = 0.95, outside the operating range
     - -31 dB
     - 0.25 dB
   * - tracking at ``lambda`` = 0.99, outside the operating range
     - -15 dB
     - 1.0 dB
   * - two layers equal within 2^-9 to 2^-5 a part
     - -15 dB
     - 0.25 dB
   * - two layers exactly equal at full scale
     - -9 dB
     - 0.25 dB

Word widths
-----------

Each stored format was narrowed alone, by one or two fraction bits (``f-1``, ``f-2``) or by one or two integer bits (``i-1``, ``i-2``), and held to the bound of every case, with seed 1 and the 1,254 trials of scale 1.
Each entry gives the symbol error of the case with the least margin to its bound, and whether every case still meets its bound.
A SINR error counts ten times its distance to the bound in that margin, so the case named is often ``lambda`` = 0.95, whose SINR error is the largest.

.. list-table::
   :header-rows: 1

   * - Value
     - Specified
     - f-1
     - f-2
     - i-1
     - i-2
   * - factor ``r``, row ``x``
     - Q3.15
     - -31.2 dB, fails (weak layer)
     - -29.7 dB, fails (weak layer)
     - -30.8 dB, fails (full scale)
     - +2.4 dB, fails (full scale)
   * - reciprocal ``d``
     - Q5.13
     - -41.1 dB, meets (lambda 0.95)
     - -6.4 dB, fails (equal layers)
     - -2.8 dB, fails (weak layer)
     - -1.2 dB, fails (alike layers)
   * - inverse factor ``a``
     - Q8.12
     - -41.1 dB, meets (lambda 0.95)
     - -36.0 dB, fails (weak layer)
     - -41.1 dB, meets (lambda 0.95)
     - +0.6 dB, fails (equal layers)
   * - ``P`` entry
     - Q11.13
     - -41.3 dB, meets (lambda 0.95)
     - -41.5 dB, meets (lambda 0.95)
     - -3.0 dB, fails (weak layer)
     - +2.2 dB, fails (alike layers)
   * - coefficient ``w``
     - Q6.9
     - -41.4 dB, meets (lambda 0.95)
     - -37.9 dB, fails (full scale)
     - -41.1 dB, meets (lambda 0.95)
     - -18.6 dB, fails (one antenna)

The integer bits of ``r``, ``d`` and ``P`` are needed, because ``r_kk`` reaches ``sqrt(8 * 0.5 + 1)``, and ``d`` and ``P`` reach ``1 / sigma`` and ``1 / sigma^2`` for a silent layer.
The fraction bits of ``r`` are needed, and ``a`` has one fraction bit of margin.
``d`` and ``w`` each meet the bounds with one fraction bit fewer in these trials, but these trials are far fewer than those that set the bounds, so they do not show that the bit can be spared.
``w`` reaches ``1 / (2 sigma)``, 16 at ``sigma = 2^-5``, for a layer that reaches one antenna at the noise level.
Q5.9 holds that with at most one step of clipping and Q4.9 does not.
``T`` reaches 45.3 for two equal layers at full scale and ``sigma = 2^-5`` (36.2 with both layers at ``(0.4, 0.4)`` on every antenna).
Q7.12 holds that, so Q8.12 has one integer bit of margin, and Q6.12 overflows.
The fraction bits of ``P`` have two bits of margin against these bounds.

Limits
------

Tracking drifts at the top of the operating range and above it.
Every rounding of a converged update repeats in the next, because the channel and the factor are the same, and the forgetting multiplies it by ``1 / (1 - lambda)``.
The centred table of ``isqrt`` keeps the mean error of a segment within 1.7e-5, a quarter of the 6.2e-5 of the uncentred table, and its error changes sign in every segment.
At ``lambda`` = 0.99 the settled factor is still far enough off that a layer near 30 dB loses up to 9.3 dB, so the SINR reported there is correct to 1.0 dB but the layer's detected symbols are not as clean as its SINR says.

Nearly equal layers lose precision in the back-substitution.
The factor of two layers with nearly the same channel has ``r_22`` near ``sigma`` beside an ``r_12`` of up to 2, and ``W`` then depends on the rounding of ``r`` and ``d`` with a gain of up to about ``1 / sigma^2``.
On the worst alike trial found (trial seed 5770581), ``d`` in Q5.19 gains 6 dB, while ``a`` in Q8.14 or Q8.16 gains 0.4 dB and ``P`` in Q11.15 nothing.
The layers themselves have an MMSE error near 0 dB, so the added error cost them at most 1.1 dB of SINR in the trials run.

Reproducing
-----------

The Results table comes from the two commands below, run from the repository root.
``--specified`` leaves out the narrower formats, ``--scale`` multiplies the trial counts of scale 1, and ``--case`` selects a case.
The first command takes about 16 minutes on three cores and the second about 4.
The figures of seeds 2 and 3 come from the same commands with ``--seed 2`` and ``--seed 3`` (seed 3 for the first command only), and the weak layer's 12,000 trials from ``--scale 100 --case "weak layer"``.

.. code-block:: sh

   python3 model/error_analysis.py --specified --seed 1 --scale 100 --workers 3 \
       --case "lambda 0.9" --case "lambda 0.95" --case "lambda 0.99" --case "alike layers" --case "equal layers"
   python3 model/error_analysis.py --specified --seed 1 --scale 25 --workers 3 \
       --case restart --case "lambda 0" --case "lambda 0.5" --case "lambda 0.75" \
       --case "full scale" --case "weak channel" --case "weak layer" --case "one antenna"

The word-width table comes from the whole analysis at scale 1, which takes about five minutes on one core.

.. code-block:: sh

   python3 model/error_analysis.py --seed 1 --workers 1

A single trial is ``trial((seed, lambda, kind, [SPEC]))`` of the same module.
Trial ``n`` of a case has the trial seed ``1000003 seed + 10007 c + n``, where ``c`` is the case's index, from 0, in the list of cases.
The figures for wider formats come from the same function with other formats.

The model's tests (``python3 -m pytest tests/model``) hold the restart and tracking results to these bounds.
