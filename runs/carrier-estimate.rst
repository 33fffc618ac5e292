Carrier estimate
================

The pulse-quality unit's ``CARRIER_STEP`` is what the demodulator turns its weights by when ``DEMOD_CORRECTION[0]`` is
1. Until commit 72304c3 it was the mean angle of ``P[k] conj(P[k-1])`` over the symbols that kept the prompt tap of
the symbol before, and 0 when none did. Tracking in the captured frame starts at the first symbol boundary after the
CIR and search, where 20 ppm has moved the peak 4.6 samples, so the first symbols are catch-up moves. With five tracked
symbols all but the last move, no product is kept, and ``CARRIER_STEP`` reads 0 whatever the carrier.

Mend
----

Every tracked symbol k from 1 on now gives one product, taken at the tap it shares with symbol k-1: the prompt when
the tap stayed, the early sum after a move one sample later and the late sum after a move one sample earlier. The
model (commit 0c1734f) and the estimator (commit 72304c3, a second CORDIC pass for the prompt angle of a moved symbol)
follow the specification's Estimation section. Every soft.txt now gives the transmitted decisions, so a run with the
measured carrier is checked against the transmitted bits. New cases onepath20 (one path, carrier -4,106 units a symbol
set apart from a +20 ppm chip clock, N = 5 with four moves) and twopath20 (twopath30's channel at 20 ppm) are chained
onto existing runs, so the bench keeps eleven runs.

Bench lines, ``signoff run signoff/uwb_analyzer.toml --only bench``, before on the RTL of 13027b5 with the testbench
and cases of 331aaf1 (``--out /var/cache/uwb/estbuild/bench3``), after with the RTL of 72304c3 (``bench4``)::

    before  onepath20  BENCH INFO CARRIER_STEP 0, CLOCK_DRIFT 0, PULSE_CORRELATION 0, TRACK_POSITION tap 199 moves 4 span 0
            onepath20  BENCH FAIL carrier_step off by 4136, tolerance 2 (expected -4136)
            onepath20  BENCH FAIL 72 of 119 soft decisions differ
            twopath20  BENCH FAIL carrier_step off by -53, tolerance 2 (expected 10510)
            twopath30  BENCH FAIL carrier_step off by -21, tolerance 2 (expected 15781)
            twopath30  BENCH FAIL 130 of 219 soft decisions differ
    after   onepath20  BENCH INFO CARRIER_STEP -4136, CLOCK_DRIFT 0, PULSE_CORRELATION 0, TRACK_POSITION tap 199 moves 4 span 0
            twopath20  BENCH INFO CARRIER_STEP 10510, CLOCK_DRIFT -54130, PULSE_CORRELATION 0, TRACK_POSITION tap 199 moves 8 span 2
            twopath30  BENCH INFO CARRIER_STEP 15781, CLOCK_DRIFT 12310, PULSE_CORRELATION 27806, TRACK_POSITION tap 199 moves 5 span 4
            twopath30  BENCH FAIL 184 of 219 soft decisions differ

Before, drift20 and nextframe20 also failed on the earlier rule's CARRIER_STEP (3 and 25 units off the new expected
values). After, ten of eleven runs pass, and the drift20 run fails on twopath30 alone. The runs
simulated 48.5 s before and 39.4 s after on a shared machine. With the twopath30 row in ``signoff/pending`` the bench
reads OPEN, 15 of 16 items, and the runs took 41 s (commit 664934a, ``bench5``).

Model sweep
-----------

``python3 model/carrier_sweep.py`` at commit f78bc6c (about 10 s). Each frame has 1.5 LSB noise, a random carrier phase
and random bits, and is demodulated with ``DRIFT_OVERRIDE`` at the true drift and the floating-point metrics. Errors are
in units of 2π/65,536 a symbol against the signal's carrier. The signal's own carrier decides every symbol right in
every frame.

.. list-table::
   :header-rows: 1

   * - Input
     - Frames
     - Error before
     - Error after
     - Frames with wrong decisions, before
     - Frames with wrong decisions, after
   * - A, one path, 24 lanes, N = 5
     - 12
     - reads 0 in all
     - -14.7 to +17.8
     - 12 (62 to 73 of 119)
     - 0
   * - A, one path, 48 lanes, 22 passes, N = 3
     - 12
     - reads 0 in all
     - -32.7 to +25.5
     - 12 (49 to 69 of 119)
     - 0
   * - B, two paths, 20 ppm, N = 10
     - 16
     - +62 to +145, reads 0 in one
     - +100 to +130
     - 5 (11 to 114 of 219)
     - 4 (14 to 47 of 219)
   * - B, two paths, 30 ppm, N = 10
     - 16
     - +124 to +189, reads 0 in one
     - +165 to +202
     - 15 (17 to 203 of 219)
     - 16 (102 to 218 of 219)

The mend removes the first fault (A) completely. It does not remove the second (B). Within each product the peak still
drifts past the tap by one symbol's drift, so the channel phase slope of the overlapping paths times the drift adds to
every product, and it now adds to all of them instead of to the few that stayed at one tap. At 30 ppm the error grows
from about 160 to about 185 units, and twopath30 goes from 130 to 184 wrong decisions. The twopath30 run stands in
``signoff/pending``.

Remaining two-path error
------------------------

Every product compares two symbols at one tap while the peak moves by the drift per symbol, delta samples. It
therefore takes in ``-delta s``, where ``s`` is the slope of the channel's phase against delay at that tap. On one
path ``s`` is 0. In the bench case twopath30 the +178 units a symbol at a delta of -0.149 sample correspond to a
slope of about 6.6 degrees a sample.

As a trial in the model only, the sweep adds ``delta x mean_k(angle(L[k] conj E[k]) / 2)`` to the shared-tap mean
(converted to units of 2π/65,536), which removes the slope measured from the early and late sums of each symbol.
``python3 model/carrier_sweep.py`` at commit 6abb901 (11 s) prints it twice, once with delta from the drift that
``DRIFT_OVERRIDE`` holds (the true drift, -6,501 and -9,751 units at 20 and 30 ppm) and once with the estimator's
measured ``CLOCK_DRIFT`` of the same tracking. Its summary lines at 30 ppm::

          new: error +165.3 to +202.2, wrong decisions largest 218, frames with any 16
    corrected: error -14.0 to +8.8, wrong decisions largest 0, frames with any 0
     measured: error -549.7 to +391.5, wrong decisions largest 219, frames with any 16

.. list-table::
   :header-rows: 1

   * - Input
     - Error, shared-tap mean
     - Error, corrected with the true drift
     - Error, corrected with the measured drift
     - Frames with wrong decisions (shared-tap, true drift, measured drift)
   * - A, one path, 24 lanes, N = 5
     - -14.7 to +17.8
     - -13.8 to +17.0
     - -14.7 to +17.8
     - 0, 0, 0
   * - A, one path, 48 lanes, 22 passes, N = 3
     - -32.7 to +25.5
     - -31.5 to +25.7
     - -32.7 to +25.5
     - 0, 0, 0
   * - B, two paths, 20 ppm, N = 10
     - +100.1 to +129.8
     - -9.1 to +12.2
     - -1,060.6 to +171.8
     - 4 (14 to 47 of 219), 0, 14 (38 to 219)
   * - B, two paths, 30 ppm, N = 10
     - +165.3 to +202.2
     - -14.0 to +8.8
     - -549.7 to +391.5
     - 16 (102 to 218 of 219), 0, 16 (2 to 219)

With the true drift the correction brings the two-path error within the one-path spread and every frame decodes. On
one path it changes little, since the slope is near 0, and the measured drift reads 0 there (no two settled symbols).
The measured drift cannot serve on these frames. Few symbols settle, so ``CLOCK_DRIFT`` reads -64,969 to +4,070 at
20 ppm and -42,686 to +11,910 at 30 ppm (0 in 2 and 5 of 16 frames) against -6,501 and -9,751, and the correction
with it is worse than none.

The correction is in neither the RTL nor the model's ``estimate``. ``CARRIER_STEP`` is still the shared-tap mean, so
the bench's twopath30 case fails against the transmitted bits (184 of 219 decisions, ``bench4``) and stays listed in
``signoff/pending``.

Not checked
-----------

- The sweep uses the floating-point metrics, not the demodulator's integer rules, and one channel for B.
- The bench ran onepath20 and twopath20 at its default of 24 lanes only. Their timing holds up to 48 lanes, since
  ``track_word`` follows a 24-lane CIR and search and the taps do not depend on the lane count, but the lanes regression
  runs workload and phr_rate alone. At 48 lanes the first boundary after the search comes about 21 symbols earlier,
  which the sweep's N = 3 rows cover in the model only.
- No gate-level bench, mutant or coverage run was made on the mended estimator.
- The slope correction was tried in the sweep alone, in floating point and on B's one channel. No case or bench run
  covers it.
