UWB modulation analyzer
=======================

``uwb_analyzer`` is one channel of the impulse-radio UWB modulation analyzer in a wireless connectivity tester. The tester ASIC
holds four copies, one per RF port. The block takes IEEE 802.15.4z HRP frames from the digitizer at 4.992 GS/s, captures a window
of them, builds a 1,024-tap channel impulse response (CIR) with a bank of correlator lanes, picks the four strongest taps as rake
fingers, demodulates the PHR and payload, and measures pulse quality, carrier error and chip clock error. The host programs it
over AXI4-Lite and reads its results as records on AXI4-Stream. Ports, registers and records are in the interface note, and the
faults found in the plan are in the design review.

We build it in ASAP7 with OpenROAD-flow-scripts as one flat block at 1,248 MHz. Level, top module and sign-off configuration are
all named ``uwb_analyzer``.

Signal format
-------------

- Four complex samples arrive in each clk_adc cycle on ``adc_data``, 8-bit I and Q. Sample k of a cycle sits at [16k+15:16k], I in
  the low byte, and sample 0 is the earliest.
- The chip rate is 499.2 MHz, so a chip is 10 samples or 2.5 cycles.
- The preamble uses a length-31 ternary code with each chip followed by 15 empty chips (L = 16). A preamble symbol is 496 chips,
  4,960 samples or 1,240 cycles.
- The payload is BPM-BPSK. A symbol has 32 burst slots of Ncpb chips (128, 16, 2 or 1 for 110 kb/s, 850 kb/s, 6.81 Mb/s and
  27.24 Mb/s at 15.6 MHz mean PRF). The data bit picks the half, slots 0 to 15 or 16 to 31. Within the half the burst sits at one
  of the first eight slots, and each chip has a polarity. Hop and polarity come from the scrambler, and the parity bit sets the
  sign of the whole burst. The PHR goes at 850 kb/s ahead of a faster payload, or at 110 kb/s with a 110 kb/s payload.

Function
--------

We number samples ``n`` from the time stamp, ``n = 4T + k``. Template ``t[n]`` for ``n = 0 .. 4959`` is ``c[j]`` when
``floor(n / 10) = 16j`` and 0 otherwise, where ``c[j]`` is code chip ``j`` (+1, -1 or 0) from ``CODE_PLUS`` and ``CODE_MINUS``.

CIR
   The capture holds 2,048 words, that is 8,192 samples ``xcap[m]``. With ``s0 = 4 w0`` from ``CIR_START``, lane k of pass p
   computes tap ``tau = B + k`` with ``B = p × lanes``:

   ``CIR[tau] = sum over m = 0 .. 4959 of xcap[(s0 + B + m) mod 8192] × t[(m - k) mod 4960]``

   I and Q are summed apart in 20 bits. For a preamble that repeats every 4,960 samples this is the circular correlation of the
   received symbol with the template, ``sum over n of x[s0 + tau + n] t[n]``. The result is exact, so the model gives it bit for bit.
Fingers
   The magnitude of a tap is ``|I| + |Q|``. Fingers are the four taps of largest magnitude at or above ``SEARCH_THRESHOLD``, in
   descending magnitude, with ties going to the lower tap. A CIR of P passes (``CIR_START`` [21:16]) gives lags 0 to
   ``P × lanes - 1`` only, and the search takes its fingers from those. A finger's weight is its tap shifted right by ``WEIGHT_SHIFT`` and
   saturated to 8 bits in I and Q.
Demodulation
   The scrambler is a 15-bit register ``r`` loaded from ``DEMOD_SEED``. Each step gives ``s = r[13] xor r[14]`` and shifts ``s``
   in at bit 0. Symbol k starts at scrambler output ``n_k``, the sum of Ncpb over the symbols before it. Its hop is
   ``s[n_k] + 2 s[n_k+1] + 4 s[n_k+2]`` and chip c of its burst has polarity ``1 - 2 s[n_k + c]``. PHR symbols use the PHR rate
   and the rest the payload rate. The scrambler and the symbol timing run on across the boundary. For each half b the burst sum
   ``Y`` is the sum over the burst's chips of the chip polarity times ``conj(w_f) x`` summed over the valid fingers, where finger f
   takes the one sample ``tap_f`` after the start of the chip. ``Y`` is summed in 26 bits. The metric ``Re(Y exp(-j phi))``, with
   the burst phase ``phi`` of the drift removal, is shifted right by ``DEMOD_SHIFT`` and saturated to signed 8 bits, and each
   saturation is counted. The decision is the half of larger magnitude and the sign of its metric.
Drift removal
   The carrier turns the received phase by ``CARRIER_STEP`` in each preamble symbol (4,960 samples or 496 chips). The weights
   carry the phase of the CIR, which we take at the middle of the correlated preamble symbol, the reference word
   ``R = F + CIR_START + 620``. ``F`` is the time stamp of capture word 0 (``CAPTURE_FIRST``), and both ``F`` and ``CIR_START``
   are the values at the start of the CIR that the fingers came from. The demodulator carries the phase from ``R`` to its start
   over ``n0`` whole chips and keeps it in chip time from there, in steps of ``CARRIER_STEP / 496`` a chip with 2^-32 turn
   resolution:

   ``n0 = floor((4 ((DEMOD_TIME - R) mod 2^24) + DEMOD_SAMPLE) / 10)``

   Every burst is turned back by the phase of its middle chip, separately in each half. Nominally that phase is

   ``phi = CARRIER_STEP / 496 × (n0 + c_k + (16 b + h_k) Ncpb + Ncpb / 2)`` in units of 2π/65,536

   where ``c_k`` is the first chip of symbol k counted from the start and ``h_k`` its hop. It holds for a start up to 2^24
   words (13.4 ms) after ``R``, which covers the longest preamble and SFD, and a start before ``R`` is always a late start.
   Over a longer span one unit of ``CARRIER_STEP`` error alone would turn the phase by more than 70 degrees.

   The demodulator forms the phase in integers, and the metric follows these steps exactly, with every floor taken on a
   signed value:

   - The chip step ``D`` in 2^-32 turn, nominally ``CARRIER_STEP × 2^12 / 31``, is the sum of five scaled copies of
     ``c = CARRIER_STEP``, each floored: ``D = 128 c + 4 c + floor(c / 8) + floor(c / 256) + floor(c / 8192)``. It is 132 for
     ``c = 1`` and -135 for ``c = -1``, and within 3 units of the nominal step.
   - The phase of symbol k is ``P_k = (D × (n0 + c_k) + 2^23) mod 2^32`` in 2^-32 turn. The added 2^23 is half an angle
     step, so the angle below is rounded to the nearest step.
   - With the burst step ``B = D × Ncpb`` and the hop bits ``h_k = h0 + 2 h1 + 4 h2``, the phase of the burst's middle
     chip in 2^-16 turn is
     ``u = (floor(P_k / 2^16) + floor(B / 2^17) + b floor(B / 2^12) + h0 floor(B / 2^16) + h1 floor(B / 2^15) + h2 floor(B / 2^14)) mod 2^16``.
     Each term is cut to 2^-16 turn on its own.
   - The angle is ``a = floor(u / 256)`` in 1/256 turn. ``C = round(128 cos(2π a / 256))`` and
     ``S = round(128 sin(2π a / 256))``, and no angle falls on a tie.
   - The metric before saturation is ``floor((Re(Y) C + Im(Y) S) / 2^(7 + DEMOD_SHIFT))``.

   With no carrier step ``a`` is 0, ``C`` is 128 and ``S`` is 0, so the metric is ``floor(Re(Y) / 2^DEMOD_SHIFT)``.

   At 20 ppm on channel 5 (129.8 kHz) the carrier turns 48 degrees in an 850 kb/s symbol, 384 degrees in a 110 kb/s symbol and
   12 degrees across its 128-chip burst, so the middle chip's phase leaves at most 6 degrees at a burst's ends. Weights turned
   once a symbol or every eight symbols decide wrongly. In the model's demod_frames case a turn every eight symbols gives 15
   wrong decisions of 32 at 850 kb/s, and one turn a symbol gives 2 of 8 at 110 kb/s.

   A demodulator that took the CIR's phase as the phase at its start would invert every polarity decision once the carrier had
   turned more than 90 degrees since the capture. In the model's carrier_phase case (-12.5 ppm on channel 5) the carrier turns
   134 degrees from ``R`` to the start, and all 72 decisions would be wrong. The CIR's own phase is the mean over the code's
   nonzero chips, which lies 356 samples (code 3) and 214 samples (code 4) from the middle of the symbol. The start phase is
   therefore off by at most 0.072 ``CARRIER_STEP``, which is 4 degrees at 20 ppm on channel 9.

   Chip clock error moves the chip grid by ``CLOCK_DRIFT`` samples in each preamble symbol, and the demodulator moves its sample
   points by one sample each time the summed drift passes half a sample. ``DEMOD_CORRECTION`` chooses between the measured
   values and the override registers. The slips follow clk_adc cycles, counted from the cycle of the start word (cycle 0):

   - The sum starts at 0 in cycle 0 and adds ``4 × CLOCK_DRIFT`` in every cycle, in units of 2^-16 / 4,960 sample.
   - When the sum of a cycle is above half a sample (4,960 × 2^15), one sample (4,960 × 2^16) is taken off as the next
     cycle's sum is formed, and a slip forward is flagged in that next cycle. Below minus half a sample one sample is added
     and a slip back is flagged.
   - Finger f takes chip j at sample ``4 DEMOD_TIME + DEMOD_SAMPLE + tap_f + 10 j + m_j`` in the cycle whose word holds it,
     where ``m_j`` is the finger's net count of slips. A slip flagged in cycle u counts from the second chip that the finger
     takes in a cycle after u.

   The slips therefore fall at the same time for every finger, not at the same chip. A finger keeps one pending slip until
   its next chip, so the rule holds only while no finger sees two slips before its first chip. That is the case for every
   finger up to tap 1,023 when the drift in use is within -479,909 to 479,909 (7.3 samples a preamble symbol, where 20 ppm is
   about 6,500), and larger values of ``CLOCK_DRIFT`` or ``DRIFT_OVERRIDE`` are not supported.
Tracking
   From ``T = 4 × TRACK_TIME``, early, prompt and late correlations are summed over each of N preamble symbols at taps
   ``tau_k - 1``, ``tau_k`` and ``tau_k + 1``. At tap ``tau`` the correlation of symbol k is
   ``sum over n of x[T + 4,960 k + tau + n] t[n]``, so the window moves with the tap, and its magnitude is ``|I| + |Q|``
   (``|P|`` for the prompt). A tap below 0 reads samples before ``T``, and taps are reported modulo 1,024. ``tau_0`` is
   finger 0. When the early magnitude exceeds the late one by more than
   the threshold, the next symbol uses ``tau_k - 1``, and ``tau_k + 1`` in the opposite case. Within the threshold the
   three sums form no peak when the larger of ``|E|`` and ``|L|`` is above ``|P|`` and ``|P|`` exceeds the smaller by less
   than half the threshold, and the next symbol then moves one tap toward the larger (toward neither when they are
   equal). A symbol whose decision keeps the tap is settled.

   On one path ``|P|`` falls below ``|L|`` or ``|E|`` only for a peak more than half a sample off, and up to the 0.6-sample
   offset ``|P|`` then exceeds the smaller by 0.84 to 0.92 of the threshold, so a peak within the threshold settles as
   before. Where a later path cancels the first near opposite phase, the magnitude between them falls to a flat trough
   in which the early-late difference is a small fraction of the threshold. Without the second rule the tracker would
   settle there: in bench ``test=cancel14`` (second path 2.8 samples later at 0.84 and 172 degrees, the peak about 6
   samples before ``tau_0``) it would hold ``tau_0`` for 9 symbols with ``|P|`` at 1,020 to 1,453, and in
   ``test=cancel24`` (3.4 samples, 0.87, 169 degrees, 24 ppm, from the first symbol after the search) for all 10
   symbols with ``|P|`` at 1,869 to 2,023. With it the first makes 8 moves and the second 7, and their last three symbols
   hold ``|P|`` of 3,909 to 5,189 and 5,757 to 5,785, at the peak of the two paths.

   The peak drifts between the capture and ``T`` by the chip clock error times the symbols in between. After a 24-lane CIR
   and the search, tracking in the captured frame starts about 46 symbols after the CIR's symbol, where 20 ppm has moved
   the peak 4.6 samples. The tracker then moves by one sample a symbol until it has caught up. With the threshold set for
   a 0.6-sample offset, the early-late difference of one path stays above it out to about 12 samples, so the host must
   place the peak within 10 samples of ``tau_0`` at ``T``. On overlapping paths the tracker climbs to the nearest maximum
   of ``|P|`` on the side of the larger of ``|E|`` and ``|L|``, and where a second path cancels the first, that can be a
   small side lobe of the cancellation rather than the peak. In the model's carrier sweep (run record on tracking where paths cancel)
   no frame ends below half the largest magnitude within 10 taps when ``tau_0`` is finger 0 and tracking starts at the
   first symbol after the search at 10 to 20 ppm. With ``tau_0`` 2 to 6 samples from finger 0, 24 of 288 two-path frames
   end below half of it and 15 below 0.3, on a side lobe or still catching up.

   A next frame is timed by the transmitter's clock, so it misses its predicted place by the clock error times the frame
   interval, 100 samples at 20 ppm over 1 ms. Tracking at the old finger 0 would see only noise in E, P and L. The host
   therefore tracks a next frame with one command of capture, CIR, search and tracking on that frame. The capture is
   placed by ``CAPTURE_TIME`` and ``CIR_START`` so that the predicted peak falls in the middle of a CIR of a few passes.
   At 24 lanes 10 passes give lags 0 to 239, so the frame may be 120 samples early or late, and the search puts finger 0
   on its peak. Tracking then starts at the first symbol boundary after the search, about 12 symbols into the frame.
   A 16-symbol preamble leaves 3 symbols to track. That gives the position, and CARRIER_STEP from two products (bench
   ``test=nextframe20``, 9 units below the carrier error), but CLOCK_DRIFT spans at most two symbols there and has no
   useful accuracy.
Estimation
   After the last tracked symbol the estimator writes ``CLOCK_DRIFT`` and then ``CARRIER_STEP``.

   ``CLOCK_DRIFT`` is the change in position from the first to the last settled symbol, divided by the symbols between them (``DRIFT_SPAN``). Position is ``tau_k``
   plus an early-late fraction ``(|L| - |E|) / (2 (|P| - min(|E|, |L|)))`` clipped to half a sample. With fewer than two
   settled symbols both are 0. Symbols that move are left out because the catch-up steps after the capture are not
   drift. Taking them in read 2.4 times the clock error at 20 ppm over 30 symbols (bench ``test=settle20``). The fraction is linear only near the
   centre and reads about ``2x / (1 + 2|x|)`` for a peak x samples off, so each end of the span can be up to 0.18 sample
   off. CLOCK_DRIFT can therefore be off by about 0.35 sample over the span, plus noise.

   ``CARRIER_STEP`` is formed from every tracked symbol k from 1 to N - 1:

   - the product ``a[k]``, the angle of ``S[k] conj(P[k-1])``, where ``S[k]`` is the sum of symbol k at the tap of
     ``P[k-1]``: ``P[k]`` when the tap stayed, ``E[k]`` when it moved one sample later (``tau_k = tau_{k-1} + 1``)
     and ``L[k]`` when it moved one sample earlier
   - the slope ``sigma[k]``, the angle of ``L[k] conj(E[k])``
   - the drift ``d`` that the demodulator uses, in 2^-16 sample a symbol: ``DRIFT_OVERRIDE`` when
     ``DEMOD_CORRECTION[1]`` is 0, and the ``CLOCK_DRIFT`` of the same tracking when it is 1.

   ``CARRIER_STEP = (sum a[k] + d / 65,536 × sum sigma[k] / 2) / (N - 1)``

   in units of 2π/65,536, rounded to nearest and saturated to 16 bits. Each angle is the difference of two CORDIC
   angles, wrapped to (-π, π]. With one tracked symbol ``CARRIER_STEP`` reads 0.

   A product never compares two taps, which differ in channel phase on a multipath channel, and the catch-up moves
   after the capture still give products. Between the two symbols of a product the peak moves by the drift, so each
   product also takes in the change of the channel's phase at the tap over that move. ``E`` and ``L`` lie two samples
   apart, so ``sigma[k] / 2`` is the channel's phase slope against delay at the tap, and the second term takes out the
   part of the change that is linear over the drift. The slope is near 0 on one path. In bench ``test=twopath30`` (two
   paths 5.5 samples apart, 30 ppm, ``DRIFT_OVERRIDE`` -9,751) the slope is 6.7 degrees a sample, the second term is
   -182 units a symbol, and ``CARRIER_STEP`` reads 15,599 against the carrier's 15,603. Without the second term it
   would read 15,781, and 184 of 219 decisions would be wrong. In bench ``test=onepath20`` a carrier of -4,106 units a
   symbol is set apart from the 20 ppm chip clock error and every tracked symbol but the last moves, and
   ``CARRIER_STEP`` reads -4,136.

   On overlapping paths the rest of the change remains: its curvature over the drift, and the fast turn of the phase
   where a second path near opposite phase cancels the first, which the catch-up moves cross. The model's carrier
   sweep (run record on tracking where paths cancel) tracks 288 random two-path frames, the second path 1.5 to 9.5 samples later at
   0.3 to 0.9 of the first, half of them at any phase and half within 40 degrees of opposite phase, at 10 to 20 ppm of
   either sign, with the signal's drift in ``DRIFT_OVERRIDE`` and 200-symbol 6.81 Mb/s payloads:

   - ``tau_0`` on finger 0 and tracking from the first symbol after the search: ``CARRIER_STEP`` is at most 41.6 units
     off, and no frame decides a symbol wrong.
   - ``tau_0`` 2 to 6 samples from finger 0, so that the tracker catches up through the region where the paths
     cancel: up to 786 units off, 16 frames more than 100 units off, and 11 frames with wrong decisions, 8 of them
     with the second path within 7 samples and 40 degrees of opposite phase. With the signal's carrier none is wrong.
     The largest error in a frame whose decisions all hold is 131.6 units.

   An error of more than about 100 units a symbol can therefore turn 6.81 Mb/s decisions wrong over a 200-symbol
   payload in this flow. It arises where the tracked symbols cross or stop in a cancellation, as when ``tau_0`` lies
   several samples from the peak, and the registers do not flag it. On channels with a strong second path within a
   few samples, the measured carrier serves where ``tau_0`` is finger 0 and tracking starts at the first symbol after
   the search; elsewhere the host gives the carrier in ``CARRIER_OVERRIDE`` with ``DEMOD_CORRECTION[0]`` at 0. In bench
   ``test=cancel14`` and ``test=cancel24``, whose catch-up crosses a cancellation, ``CARRIER_STEP`` reads -4,184
   against -4,238 and 167 against 81, and every decision holds.

   The measured ``CLOCK_DRIFT`` is not accurate on overlapping paths, because few symbols settle while the peak
   crosses them. On twopath30's channel, over 16 frames each of the model's carrier sweep, it reads -64,969 to
   +4,070 at 20 ppm and -42,686 to +15,417 at 30 ppm, against -6,501 and -9,751, and with it the slope term leaves
   ``CARRIER_STEP`` -1,040 to +171 and -536 to +498 units off, where the override's drift leaves -7.3 to +14.1 and
   -10.8 to +12.8. Where paths overlap, the host must therefore give the drift in ``DRIFT_OVERRIDE`` and set
   ``DEMOD_CORRECTION[1]`` to 0, as bench ``test=twopath30`` and ``test=twopath20`` do.
Pulse quality
   From capture word ``PULSE_START`` the pulse correlator takes, for each code chip j, the ten samples that start ``tau + 160 j``
   samples in, where ``tau`` is the prompt tap in ``TRACK_POSITION`` (0 before any tracking). It sums them against the pulse
   shape from ``PULSE_SHAPE0`` to ``PULSE_SHAPE2`` times ``c[j]`` to give a cross sum ``X_j``, and it sums the signal energy
   ``Es`` over the same samples where ``c[j]`` is not 0. The estimator turns each ``X_j`` back by ``j / 31`` of the carrier step,
   adds them, and divides the magnitude by ``sqrt(Es × Er)``, where ``Er`` is the energy of the ideal pulse train.
   ``PULSE_CORRELATION`` is 32,768 for a perfect match.

Units and pipeline
------------------

Data flows west to east. The lane count ``LANES`` is set in one package, ``uwb_pkg``, and reported in ``HWCONFIG``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Clock
     - Job
   * - ``ingress``
     - adc
     - Port registers, 48-bit time stamp, trigger and start time, capture write
   * - ``capture_buffer``
     - adc
     - Eight ``sram_256x64`` banks, word w in bank w[10:8], registered read mux
   * - ``replay``
     - adc
     - The only reader of the capture. Replays CIR passes back to back, the pulse window and the capture dump
   * - ``code_generator``
     - adc
     - Periodic ternary template, four values a cycle, period 1,240 cycles
   * - ``correlator_bank``
     - adc
     - Shared code delay line, ``LANES`` correlator lanes, result collector and CIR write
   * - ``correlator_lane``
     - adc
     - Ternary sign-select, four-sample sum and clearable accumulator
   * - ``cir_buffer``
     - adc
     - Four ``sram_256x64`` banks, tap t in bank t mod 4 at address t div 4
   * - ``finger_search``
     - adc
     - Four strongest taps at or above the threshold, four taps read a cycle
   * - ``burst_demodulator``
     - adc
     - Four fingers on the live samples, drift removal, BPM-BPSK metrics, ``soft_buffer`` of four ``sram_256x32`` banks
   * - ``pulse_tracker``
     - adc
     - Early, prompt and late correlations per preamble symbol
   * - ``pulse_correlator``
     - adc
     - Capture window against the ideal pulse train, cross sums and energies
   * - ``pulse_estimator``
     - cfg
     - Carrier step, chip clock drift and normalized correlation
   * - ``register_file``
     - cfg
     - Configuration, status and commands
   * - ``sequencer``
     - adc
     - Runs the selected operations in order and counts their cycles
   * - ``axil_slave``
     - host
     - AXI4-Lite protocol and the request handshake to clk_cfg
   * - ``result_reader``
     - adc
     - Builds records into the result FIFO
   * - ``result_fifo``
     - adc, host
     - 16-entry asynchronous FIFO and the AXI4-Stream master
   * - ``clock_reset``
     - all
     - Root clock muxes, clock divider and reset synchronizers

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper (``sram_256x64``, ``sram_256x32``, ``clock_gate``,
``clock_mux``, ``clock_divider``, ``sync_2ff``, ``reset_sync``).

Capture
   The port register takes the sample bus on edge 1, the write register takes bank, address and data on edge 2, the wrapper's
   input register beside the macro pins takes them on edge 3, and the array is written on edge 4. That meets the limit of four
   cycles from the pins to the array exactly, so no register stage may be added on this path. Capture starts at a time stamp or a programmed delay after the trigger, and
   the time stamp of capture word 0 is reported, so the host can place the capture against the tester's trigger.
Correlator
   Lane k computes lag ``B + k``. Each pass replays 1,240 words from ``w0 + B / 4``, wrapping round the window, against the
   template, which runs on unrotated. A pass is one template period, so the code delay line already holds the template's tail
   for the lanes' first samples and passes run back to back. The lane sign-selects four samples (stage 1), sums them (stage 2) and
   accumulates (stage 3) in a one-cycle loop, ``acc <= clear ? sum : acc + sum``. At the pass boundary each lane copies its total
   to a result register while it clears, and the collector writes four taps a cycle into the CIR banks during the next pass. Lags
   of 1,024 and above are not written. The pass count is copied at the start. A count of 0, or one above
   ceil(1,024 / lanes), runs every pass.
Finger search
   Reads four taps a cycle for 256 cycles, keeps a sorted list of four for each bank, then merges the sixteen candidates.
   Words from ``P × lanes / 4`` up, which the last CIR did not write, are read but never become candidates.
Demodulator
   Each finger follows its own timeline on the live samples, since fingers lie up to 1,023 samples apart. It has its own delayed
   chip counter, scrambler (hop and polarity), rate change and grid slip, and hands each burst sum to the combiner tagged with
   its burst number. The combiner weights the sums and adds them into a table of 16 bursts (eight symbols), burst j in entry
   j mod 16. Bursts complete in order, each once every valid finger has added to it, and are then turned, shifted and
   saturated, so a symbol is written only after its latest finger. The latest finger lags the earliest by at most 1,026
   samples (tap 1,023 and the start sample), about 103 chips, and a completion takes at most 25 cycles (10 chips). At Ncpb 1,
   with 32-chip symbols, the earliest finger ends at most seven further bursts in those 113 chips, so at most eight entries are
   in use, and fewer at the slower rates. Bursts of one finger end at least 9 chips (22 cycles) apart, and the combiner takes a
   finger's four products within 20 cycles.
   A 32-bit bank word holds two soft symbols, so the banks hold 2,048 symbols.
   While it arms, the demodulator forms the eight weights and the start phase. The start phase takes about 60 cycles: three
   for the elapsed words in two 12-bit parts, 26 for the division by 10 one bit a cycle, 23 for the product with ``D`` low bit
   first in 8-bit parts whose carries enter the next part a cycle later, and four to add the last term and carries. The
   reference ``R`` is added up in 12-bit parts in the two cycles after the CIR starts.
Pulse quality
   The tracker runs on the live samples from its start time. The pulse correlator runs after tracking on one replayed window.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Derivation
   * - Accumulator, 20 bits
     - 160 non-zero template samples a symbol times 128 gives 20,480, within 16 bits. The plan keeps 20 for a longer template.
   * - Metric, 26 bits
     - 128 chips × 4 fingers × 2 products × 128 × 128 = 2^24, so 25 bits and a sign.
   * - CIR time
     - 1,240 × ceil(1,024 / lanes) cycles plus a fixed latency under 30. At 32 lanes 39,680 + latency, or 31.8 µs. A CIR of P
       passes takes 1,240 × P plus the latency.
   * - Preamble needed
     - Capture (1.7 symbols), CIR (32 symbols) and search (0.2 symbol) take 34 preamble symbols at 32 lanes, and 46 at 24
       lanes (43 passes). Tracking N symbols in the captured frame needs that plus N, plus about one symbol per sample of
       drift to catch up. A shorter preamble is tracked on a next frame, with a CIR of a few passes on that frame to
       find its peak (10 passes and about 12 symbols at 24 lanes).
   * - Capture
     - 2,048 words × 64 bits, eight 256x64 banks.
   * - CIR
     - 1,024 taps × 64 bits, four 256x64 banks.
   * - Soft symbols
     - 2,048 symbols × 16 bits, four 256x32 banks. The longest BPRF frame needs about 1,230.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - clk_adc
     - Port ``clk_adc``, west
     - 801.282 ps
     - Sample path, capture, correlator, CIR, search, demodulator, tracker, pulse correlator, result reader
   * - clk_cfg
     - clk_adc divided by two on the block
     - 1,602.564 ps
     - Register file, pulse estimator
   * - clk_host
     - Port ``clk_host``, east
     - 1,250 ps
     - AXI4-Lite slave, AXI4-Stream master, FIFO read side
   * - scan_clk
     - Port ``scan_clk``, south
     - 10 ns
     - Every flop, in scan shift only

- clk_cfg comes from a clock gate at the clk_adc root whose enable register toggles every cycle. Its rising edges are every other
  clk_adc rising edge. The divider exports ``cfg_phase``, which is 1 in the clk_adc cycle that ends on a clk_cfg edge.
- clk_adc and clk_cfg are synchronous and timed both ways in one clk_adc period. A clk_cfg signal is taken by clk_adc logic once,
  in a cycle with ``cfg_phase`` set, and clk_adc events seen by clk_cfg logic are levels or held over a cycle pair.
- clk_host is asynchronous to both. Only these signals cross: the AXI4-Lite request and acknowledge levels with their held
  registers, the result FIFO's Gray pointers and words, the reset notices both ways, the FIFO flush request and acknowledge, and the
  two Gray-coded counts of cut records. Each passes a ``sync_2ff`` or is held data qualified by one. Every path between clk_host and the
  clk_adc family is bounded at 0.8 ns without clock latency and has no hold check. We use no clock groups, since clk_adc and clk_host
  edges come as close as 32 ps (39 × 801.282 = 25 × 1,250 ps).
- Every flop has a synchronous reset or none, because the kit's scan flops have no asynchronous reset. Both clocks must run during
  a reset. The reset outcomes at the ports are in the interface note.
- ``rst_adc_n`` alone warns the clk_host side at once and resets the clk_adc and clk_cfg logic eight clk_adc cycles later, with
  the divider passing every edge. ``rst_host_n`` alone resets the AXI4-Lite slave and the stream master, and the clk_adc side
  drops the rest of the dump it was writing. A record that this cuts is counted on clk_host by flops that ``rst_host_n`` does
  not clear, so the count survives the reset that makes it.

Modes
-----

- ``func``: ``scan_mode`` = 0 and ``scan_enable`` = 0 by case analysis. Clocks clk_adc, clk_cfg and clk_host. Scan ports are
  untimed, since ``scan_out`` is forced low.
- ``shift``: ``scan_mode`` = 1 and ``scan_enable`` = 1. A root mux on each port clock selects scan_clk, the divider is bypassed and
  the reset synchronizers are held inactive. Every port has 5 ns.

Timing budget
-------------

At SS, 0.63 V and 100 °C the clk_adc period is 801 ps. Uncertainty takes 24 ps, clock to output and setup of a scan flop about
91 ps, and 5% OCV on data and the unshared clock about 55 ps. That leaves about 630 ps of logic and wire, or about 20 LVT gates of
26 to 40 ps. The accumulator's 20-bit add with its clear mux needs about 12. The capture read path is about 480 ps (240 ps clock
to output with the typical-only derate, 8:1 mux and wire), less the lead of up to 25 ps by which the macros are clocked. Multiplies and
squares are split over two stages. clk_cfg paths get 1,603 ps, and paths between clk_adc and clk_cfg one clk_adc period.

Port budgets count from the mean clock arrival at the port registers: 360 ps input delay on the sample bus, 625 ps in and out on
AXI4-Stream and 880 ps on AXI4-Lite, with minimum delays of 0, driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. In shift
mode every port has 5 ns.

Floorplan
---------

The die is a 1.5:1 rectangle, long side east-west. Starting utilization is 56%, taken as standard-cell area (synthesized, flops
counted as scan flops, no taps or fill) over the placeable core, that is the core less the macros and their keep-outs. The
floorplan script derives the core from the synthesized area and the keep-outs it draws.

.. code-block:: text

                                   north
    +---------------------------------------------------------------------+
    | CAP0>|<CAP1 CAP2>|<CAP3    lanes    CIR0>|<CIR1   SS0>|<SS1         |
  W | ingress   replay      correlator lanes 0 .. LANES-1     demodulator  | E
    | ------------------------- code delay line ------------------------- |
    | CAP4>|<CAP5 CAP6>|<CAP7    lanes    CIR2>|<CIR3   SS2>|<SS3  tracker |
    +---------------------------------------------------------------------+
                                   south: scan ports

- Macros stand in two rows, flush with the north and south core edges. All fakeram pins are on one 42 µm side on M4, so macros are
  paired with pin sides facing a shared vertical channel (``>|<``), mirrored about the y axis and never rotated. Capture banks are
  in the west half beside the ingress, CIR banks east of centre where the lanes end, soft-symbol banks near the east edge.
- The band between the rows holds the lanes in lane order, west to east, with the code delay line and the sample broadcast
  along it. The register file, AXI4-Lite slave and result FIFO sit at the east edge.
- Pins: sample bus, ``clk_adc`` and ``rst_adc_n`` on the west edge; AXI4-Lite, AXI4-Stream, ``clk_host`` and ``rst_host_n`` on the
  east edge; scan ports on the south edge.
- Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 and M2 rails, straps on M5 to M9 and block power pins on
  M9. The static IR budget is 3% of the supply on each rail, with each 256x64 macro counted at 1.2 mW and each 256x32 at 0.7 mW,
  17.2 mW of macros in all.

As built, the die is 239.76 µm by 159.84 µm and the core runs from (1.458, 2.160) to (238.302, 157.680) µm. The outline
was fixed at RTL freeze from 56% starting utilization of the frozen RTL, and the floorplan script keeps it. The script
places the macros as below (lower left corners; ``MY`` is mirrored about the y axis, so its pins face east), as read
from the floorplan database of run release-1.4.

.. list-table:: Macro placement (µm)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Banks
     - x, north row at y 115.68
     - x, south row at y 2.16
     - Orientation
   * - Capture 0 to 3 (north), 4 to 7 (south)
     - 12.528, 38.428, 66.204, 92.104
     - 12.528, 38.428, 66.204, 92.104
     - ``MY``, ``R0``, ``MY``, ``R0``
   * - CIR 0 and 1 (north), 2 and 3 (south)
     - 129.384, 155.284
     - 129.384, 155.284
     - ``MY``, ``R0``
   * - Soft symbols 0 and 1 (north), 2 and 3 (south)
     - 197.532, 213.884
     - 197.532, 213.884
     - ``MY``, ``R0``

Planned size
~~~~~~~~~~~~

The plan put the block at about 45,000 synthesized and 50,000 placed cells at 32 lanes. At 24 lanes, the smallest count
the requirements accept, synthesis gives 96,965 cells and the final database holds 114,008 standard cells, taps, fill and
decap apart (run release-1.4). The planned size is therefore about 97,000 synthesized cells. The correlator bank is about a
third over its estimate, and the units after it are two to four times theirs: the burst demodulator needs its 16-entry burst table and
a multiplier, the finger search five sorted lists, and the pulse units three complex accumulators a lag with the CORDIC,
divider and square root (runs/synth-lanes.rst). The block is neither padded nor cut to reach the estimate, and the die
does not grow during closure.

Clock trees, scan and cells
---------------------------

- Insertion delay is at most 350 ps on clk_adc and clk_host and 420 ps on clk_cfg. Skew is at most 80 ps within each domain and
  between clk_adc and clk_cfg flops that exchange data.
- The SRAM clock pins hang on the register tree and lead their wrapper registers by at most 25 ps, so that the lead and the
  spread of the register arrivals fit in 80 ps together. The macros need 50 ps of hold on every input at every corner, 1,056
  inputs in all. The lead meets part of it, and a small delay cell on most inputs at FF covers the rest, about 0.4% of the
  cell area. Each macro takes its clock through two buffers of its own, fed from the tree net two levels above its
  registers' leaf, one beside that net's driver, so that the wire to the macro loads no net of the tree, and one beside the
  macro's clock pin. The branch trims aim the macro pins 25 ps ahead of the registers.
- The tree builder's delay buffers are removed after it runs. The divider gate takes its clock from the root mux output, and
  every branch is brought up to its clock's target at SS by delay buffers, with clk_adc and clk_cfg sharing one target.
  The target lies half a trim step (10 ps) below the clock's latest register arrival, since the second trim round rounds
  each chain to the nearest step. A trim's delay depends on its wires, so once the trims are in, the topmost trim of a
  chain comes out where the latest register below it lands 5 ps or more past the target and the earliest would stay
  within 25 ps of it, for up to three rounds on a fresh estimate.
- Before the tree builder runs, the registers of each clock gate are cut into groups of at most 136 within 60 µm (half
  perimeter); the first group keeps the gate and each further group gets a copy of it on the same clock, enable and test
  enable, at the group's centre. A copy is named after its gate with the suffix ``_copy_N``. Ungated clk_adc and clk_cfg registers are grouped the same way, each group behind a stage buffer. Every
  register is so one gate or one stage below the upper tree.
- After the builder, its buffers between the root and the cells that drive registers come out, and the upper tree is
  rebuilt from those cells up: groups of at most 16 loads within 60 µm under one BUFx16f each, the span doubled at each
  level above, one BUFx24 beside the root mux, and a BUFx16f branch driver beside the root buffer and beside the divider's
  buffer for each of their loads more than about 50 µm away; the clk_cfg tree below the divider's buffer is rebuilt the
  same way. The branch drivers stay because one long net behind a single strong buffer misses the 60 ps clock slew at TT.
  The lower upper-tree nets take none, since there a driver costs about 26 ps at SS for a wire of 40 to 60 µm. Every
  clock gate is an ICGx5 and every stage buffer a BUFx16f, and the builder's first buffer below a gate or stage goes where
  it drove at most 12 cells, and with the SLVT tree below every gate and stage buffer, since a gate over its segment is
  then split (below). Below a stage buffer, a builder buffer that drives two buffers or fewer goes too where the stage
  buffer then drives at most 16 loads, so that the registers behind it sit one leaf buffer below the stage buffer, as
  gated registers sit below their gate. In trial spine-h the latest clk_adc registers sat behind such a kept buffer. Larger gates load the lowest
  upper level with a 5.7 fF clock pin and made clk_adc later at the tree step (421.6 against 406.8 ps at SS in trial spine-f). A BUFx16f stands beside the clk_adc pin. This structure is on
  from commit 6542d58 (runs/tree-spine.rst); ``TREE_GROUPS=0`` and ``TREE_SPINE=0`` build the earlier one.
- A leaf net of at least eight registers that spread over more than 60 µm (half perimeter of their box) is cut in two
  after the tree is built, the half away from its driver on a copy of the driver at that half's centre, so that the leaf
  slew stays under 60 ps at TT. A leaf buffer that stands more than 10 µm from the box of its registers' clock pins moves
  to their centre, with the tree builder's dummy loads on its net, so that the long wire is on the net above it, which a
  larger buffer drives; the builder leaves some leaf buffers of a gated branch beside the branch's first buffer.
- Once the tree is complete, a clock gate whose CLK to GCLK delay exceeds 35 ps at SS has the loads of its output split
  in two along the longer side of their box, the second half on a copy of the gate at its centre, named as above. A half
  that is still too slow is split again. The divider's gate is left alone. An upper-tree net that the copies bring
  over 16 loads is then cut in two the same way, the second half on a copy of its buffer fed from the buffer's input,
  to keep the gate clock pins within the clock slew limit.
- The clock trees are routed on M5 to M7, the upper half of each tree at double spacing. The trunk from each clock pin
  to its root mux is held to its segment of the budget, not to a layer, and is routed at double spacing on M5 to M7
  with the rest of the tree.
- Full scan: every flop becomes an SDFH scan flop through a database script. Eight chains are built per clock tree: chains 0 to 5
  on clk_adc, 6 on clk_cfg and 7 on clk_host. No chain ends on a synchronizer's first stage. In run release-1.4 chains 0, 1, 3
  and 4 hold 2,693 flops each, chains 2 and 5 hold 2,694, chain 6 holds 1,821 and chain 7 holds 259, 18,240 in all,
  with no lockup latch, since no chain changes tree. The integration notes give each chain's ports.
- Clock gating uses ``clock_gate`` wrappers on every register group with an enable.
- Every clock-tree cell uses its SLVT twin: the root cells (the buffer at the clk_adc pin, the trunk buffers and the
  root muxes), the upper-tree buffers and branch drivers, the clock gates and their copies, the divider's gate and
  buffer, the stage and macro buffers, the branch trims, the clk_host landing chain (buffers on scan_clk ahead of the
  clk_host root mux, which land that tree with the others in shift mode) and the leaf buffers. The trees then have one
  threshold voltage at every level in all three domains, and they track one another across corners and in shift mode,
  where scan_clk passes through all three. A twin has the footprint and pin loads of its LVT cell, so no wire changes.
  Data cells are LVT first, with SLVT only where timing needs it. At most 35% of cells are SLVT. The SLVT share is 12.22% in
  run release-1.4 (``make layout-checks``).
- The flow builds the SLVT tree by default (``TREE_SLVT=1``). ``TREE_SLVT=0`` keeps LVT below the clk_adc root cells.
- Hold buffers and delay cells stay under 10% of the standard-cell area. Hold buffers are the cells that hold repair
  inserts, in every stage that runs it, and delay cells are the kit's HB cells. Standard-cell area leaves out the macros
  and the taps, fill and decap.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is the propagated arrival of a clock's rising edge at a register or macro clock pin, from the clock's source
port. Skew is the spread of those arrivals, latest minus earliest, within a domain, and between the clk_adc and clk_cfg
registers on either end of a path between the two clocks, which are the flops that exchange data. A path from one clock
into the enable of the other clock's gate is a clock gating check, captured at the gate's clock pin, which stands a gate and
its subtree above that gate's registers by design: those paths are counted and their widest skew is reported beside the
limit, not held to it, and the sign-off command times them as setup and hold checks. We measure both at SS, TT and FF on the routed database with the
extracted parasitics, one corner a session, macros included. The limits apply to the nominal arrivals, without the timing
derates, because OCV belongs in the timing checks, where the common part of the tree cancels. The derated figures are reported
beside the nominal ones.

Clock tree budget
~~~~~~~~~~~~~~~~~

Each tree is built to a latency budget at SS, segment by segment, and each segment is reported after each run. The
targets are the insertion delay and skew limits above. The rows guide the build, and a row over its figure is listed
as a miss where the insertion delay or skew that it feeds misses its limit. We aim clk_adc at 345 ps at SS on the routed
database, so that the scatter between the tree step's estimate and the extracted result does not decide the verdict
against 350 ps.

The clk_adc and clk_cfg rows follow the structure as built, with every tree cell SLVT; SLVT tree cells are 16 to 18%
faster at SS than their LVT twins in the kit's tables.

.. list-table:: Nominal latency budget at SS (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Segment
     - clk_adc
     - clk_cfg
     - clk_host
   * - Clock pin to root mux output: a BUFx16f at the pin, the trunk and its buffers, and the AO22x2 root mux
     - 92
     - 92, shared with clk_adc
     - 60
   * - Root mux output to the clock pins of the clock gates: one balanced upper tree. For clk_cfg the divider gate and its
       buffer take the place of the top levels
     - 155
     - 155
     - 125
   * - Clock gate, ICGx5, CLK to GCLK
     - 35
     - 35
     - 35
   * - Gate to register: leaf clusters small enough for 60 ps clock slew at TT
     - 60
     - 60
     - 90
   * - Total
     - 342
     - 342
     - 310

- Each run's measured segments against these rows are in its clock-segment report (``make clock-segments``,
  runs/clock-segments-RUN.txt).
- Every register sits exactly one clock gate below its root, the divider aside. A group of ungated registers takes an
  equal-delay stage in place of a gate, so no branch is padded with a chain of delay buffers.
- The divider gate takes its clock from the clk_adc root output, beside the root mux, and drives the clk_cfg tree through a
  strong buffer of its own. The clk_cfg tree is built shorter by the divider's delay, so that clk_cfg registers land within
  20 ps of the clk_adc registers. In the pulse estimator 223 bits pass from clk_adc registers straight into clk_cfg
  registers: the track capture registers (index, last, tap, next tap, moves and the three magnitudes, 92 bits) and the
  pulse capture registers (the in-phase and quadrature cross sums, the signal sum and the reference sum, 131 bits).
  These and the register writes into the lane code and threshold flops have no logic between the registers, so their
  hold closes only when the two trees land together. With clk_cfg 60 ps late they fail by about 30 ps at SS and FF. The
  early, late and prompt sums reach the 36 bits of the angle operand register (``operand_i_q``, ``operand_q_q``) through
  a mux, and the two hand-off toggles through their reset gating.
- clk_host is built to the same latency below its root mux as clk_adc, and scan_clk reaches the three root muxes at equal
  delay. The divider gate stays in the clk_cfg path in shift mode, so the trees land within the skew budget of one another
  there too. Port budgets count from the mean arrival of each clock, so the longer clk_host tree costs no port margin.

The SLVT tree brings the gate clocks earlier, which leaves the clock gating checks at the gate enables less time. The
tree step keeps at least 15 ps of setup slack at SS on those checks and reports them apart from the register paths
(its log line ``cts: setup at SS, gate enables ...``). One enable net feeds every copy of a gate, and each copy stays at
the centre of its registers. A failing enable path is fixed at its driver, by its SLVT twin, a stronger cell or a copy
of the enable register beside each gate copy (which the RTL comparison must then prove), never by slowing the tree.
The tree step does the first two. Where a gate enable keeps less than 20 ps of setup slack after its setup repair, the
driver of the enable net takes its SLVT twin and then the next size of its function, in up to three rounds.

Hold is repaired before detailed routing, one corner and one mode a session, at FF and then at SS, to a margin that covers
the spread between the placement estimate and the extracted result at that corner: 32 ps at SS and 18 ps at FF, and 14 ps
more on the paths between clk_adc and clk_cfg, whose two trees are estimated apart. The margins come from the losses
measured in run full-4 (29.2 ps at SS, 24 ps at FF between the two clocks and up to 17 ps at FF on other paths, one
scan-stitch path aside at 25 ps), held down at FF by the 10% limit on hold cells. In shift mode, hold from the functional inputs is repaired too, except into registers
with less than 100 ps of functional setup slack at SS, where a delay would cost functional setup at the port. After global
routing, hold is repaired once more to 8 ps at FF and at TT in both modes, on parasitics estimated from the global routes:
in run full-5 the 15 worst FF endpoints of each mode lost at most 5.6 ps from that estimate to the extracted result,
where its last miss had lost 18 ps from the placement estimate. The new cells are legalized alone and their nets routed
globally again before detailed routing. Those sessions leave alone every net whose driver has less than 100 ps of
functional setup slack at SS, because their derate does not scale the clock skew into the clock gates (in run full-6
one delay cell cost 58.5 ps of setup at SS there). A net left alone so is still repaired where every load under the
margin is a scan input, since the repair then buffers those SI pins alone and leaves the functional loads on their net.
Slew and capacitance are repaired after them at SS and at FF, 20% inside
the limits, because the extracted slew of a net came out at least 13% above its global-route estimate in run full-10. The
repair after global routing also splits
nets of more than 64 loads, since a dense net of 86 loads read 139 ps of slew on the global routes and 323.5 ps once
extracted in run full-7.
On the routed database, LVT cells on the data paths of endpoints with less than
10 ps of setup slack at SS take their SLVT twins, which share footprint and pins, so that no wire changes; a swapped cell
goes back to LVT where it lies on a path that misses hold at FF or TT in either mode. The LVT driver of a net over the slew
limit at SS or FF takes its SLVT twin in the same way. The parasitics for those sessions come from an extraction whose
database is not kept, since the extractor encodes the wires again without the router's patch shapes. The hold repair on
the routed database, which needs new wire, is off (``HOLD_ECO=0``), since no trial has rerouted the nets it changed and no
others (runs/eco-route.rst).
