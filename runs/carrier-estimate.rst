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
from about 160 to about 185 units, and twopath30 goes from 130 to 184 wrong decisions. The slope term below removes it.

Slope term
----------

Every product compares two symbols at one tap while the peak moves by the drift per symbol, delta samples. It
therefore takes in ``-delta s``, where ``s`` is the slope of the channel's phase against delay at that tap. On one
path ``s`` is 0. In the bench case twopath30 the +178 units a symbol at a delta of -0.149 sample correspond to a
slope of about 6.6 degrees a sample.

A trial in the sweep at commit 7403f35 added ``delta x mean(angle(L[k] conj E[k]) / 2)`` over every tracked symbol to
the shared-tap mean and brought the 30 ppm error to -14.0 to +8.8 units with the drift that ``DRIFT_OVERRIDE`` holds.
That term is now the design. The specification's Estimation section takes the slopes of symbols 1 to N-1, the same
symbols as the products, and the drift that the demodulator uses (``DRIFT_OVERRIDE``, or the measured ``CLOCK_DRIFT``
when ``DEMOD_CORRECTION[1]`` is 1), and the estimator writes ``CLOCK_DRIFT`` before ``CARRIER_STEP``. The model's
``estimate`` follows it from commit f43fa40, and every case was regenerated there. The sweep takes the model's
estimate from commit ebdf961. The RTL (commits a92687b and 031fdbf) adds a CORDIC pass each for the early and
late sums of every symbol, a slope sum, and a multiply of that sum by the drift in use before the carrier division.

Figures that changed in the cases (``python3 model/make_cases.py``, commit f43fa40). Every CLOCK_DRIFT,
TRACK_POSITION and DRIFT_SPAN, and every other case file, stays as it was.

.. list-table::
   :header-rows: 1

   * - Case
     - Drift in the slope term
     - CARRIER_STEP before
     - CARRIER_STEP after
     - Carrier
     - Other changes
   * - twopath30
     - ``DRIFT_OVERRIDE`` -9,751
     - 15,781
     - 15,599
     - 15,602.8
     - wrong decisions 184 to 0 of 219, so soft.txt now holds exact soft values (saturations 19);
       ``PULSE_CORRELATION`` 27,806 to 27,805
   * - twopath20
     - ``DRIFT_OVERRIDE`` -6,501
     - 10,510
     - 10,406
     - 10,401.9
     - exact soft values of 216 of 219 symbols
   * - phr_rate
     - ``DRIFT_OVERRIDE`` 1,625
     - -2,129
     - -2,130
     - -2,112.9
     - none
   * - drift20, track_results
     - measured ``CLOCK_DRIFT``
     - 10,399, 6,325
     - unchanged
     -
     - model means 10,399.2 to 10,399.1 and 6,324.6 to 6,325.0
   * - onepath20
     - ``DRIFT_OVERRIDE`` -6,501
     - -4,136
     - unchanged
     - -4,106.0
     - model mean -4,136.1 to -4,135.8

workload, settle20, nextframe20 and pulse_window track with a drift of 0 in use, so the term is 0 there. In drift20
and track_results the estimator's own CLOCK_DRIFT may differ from the model's within its tolerance, which moves
CARRIER_STEP by at most 0.020 unit. The generator now requires every case with the measured carrier to decide every
symbol right, and tracking to end within 640 cycles of the last symbol's word (was 480).

Bench lines, ``signoff run signoff/uwb_analyzer.toml --only bench``, with the cases of f43fa40. Before, the RTL of
a60ecf9 (``--out /var/cache/uwb/slopembuild/bench2``), after, the RTL of a92687b (``bench3``)::

    before  twopath30  BENCH INFO CARRIER_STEP 15781, CLOCK_DRIFT 12310, PULSE_CORRELATION 27806, TRACK_POSITION tap 199 moves 5 span 4
            twopath30  BENCH FAIL carrier_step off by 182, tolerance 2 (expected 15599)
            twopath30  BENCH FAIL DEMOD_SATURATIONS is 1 (0x1), expected 19 (0x13)
            twopath30  BENCH FAIL 184 of 219 soft decisions differ
            twopath30  BENCH FAIL 219 of 219 exact soft symbols differ
            twopath20  BENCH INFO CARRIER_STEP 10510, CLOCK_DRIFT -54130, PULSE_CORRELATION 0, TRACK_POSITION tap 199 moves 8 span 2
            twopath20  BENCH FAIL carrier_step off by 104, tolerance 2 (expected 10406)
            twopath20  BENCH FAIL 216 of 219 exact soft symbols differ
    after   twopath30  BENCH INFO CARRIER_STEP 15599, CLOCK_DRIFT 12310, PULSE_CORRELATION 27805, TRACK_POSITION tap 199 moves 5 span 4
            twopath20  BENCH INFO CARRIER_STEP 10406, CLOCK_DRIFT -54130, PULSE_CORRELATION 0, TRACK_POSITION tap 199 moves 8 span 2
            phr_rate   BENCH INFO CARRIER_STEP -2130, CLOCK_DRIFT 8723, PULSE_CORRELATION 32387, TRACK_POSITION tap 140 moves 0 span 3
            track_results  BENCH INFO command 0x2f: tracking ended 581 cycles after stream word TRACK_TIME + 1,240 N + tap / 4

Before, the bench read OPEN, 15 of 16 items, with the drift20 run (drift20, twopath30, twopath20) failing under its
``signoff/pending`` row. On the new RTL with that row still in (``bench1``) every run passed and the command failed
the row itself ("nothing fails under the pending row"). With the row removed at commit 7c154ca the bench passes 16
of 16 items (``bench3``). Tracking now ends 581 cycles after the last symbol's word instead of 425, and each
tracking's ``CYCLES_3`` grows by 113 to 156 cycles. The runs took 50 to 52 s in each of the three bench runs on a
shared machine, against 41 s before (``estbuild/bench5``), over the command's 40 s guide.

Sweep, ``python3 model/carrier_sweep.py`` at commit ebdf961 (11 s). The old same-tap column is as in the first table.
Its summary lines at 30 ppm::

       shared: error +165.3 to +202.2, wrong decisions largest 218, frames with any 16
          new: error -10.8 to +11.2, wrong decisions largest 0, frames with any 0
     measured: error -536.0 to +388.0, wrong decisions largest 219, frames with any 15

.. list-table::
   :header-rows: 1

   * - Input
     - Error, shared-tap mean
     - Error, design (``DRIFT_OVERRIDE`` drift)
     - Error, slope term at the measured drift
     - Frames with wrong decisions (shared-tap, design, measured drift)
   * - A, one path, 24 lanes, N = 5
     - -14.7 to +17.8
     - -13.5 to +16.8
     - -14.7 to +17.8
     - 0, 0, 0
   * - A, one path, 48 lanes, 22 passes, N = 3
     - -32.7 to +25.5
     - -31.3 to +26.1
     - -32.7 to +25.5
     - 0, 0, 0
   * - B, two paths, 20 ppm, N = 10
     - +100.1 to +129.8
     - -7.3 to +14.1
     - -1,039.5 to +171.2
     - 4 (14 to 47 of 219), 0, 14 (38 to 219)
   * - B, two paths, 30 ppm, N = 10
     - +165.3 to +202.2
     - -10.8 to +11.2
     - -536.0 to +388.0
     - 16 (102 to 218 of 219), 0, 15 (101 to 219)

With the drift that ``DRIFT_OVERRIDE`` holds the two-path error falls within the one-path spread and every frame
decodes. On one path the term changes the estimate by at most 1.5 units, since the slope is near 0, and the measured
drift reads 0 there (no two settled symbols). The measured drift cannot serve on two paths. Few symbols settle, so
``CLOCK_DRIFT`` reads -64,969 to +4,070 at 20 ppm and -42,686 to +11,910 at 30 ppm (0 in 2 and 5 of 16 frames)
against -6,501 and -9,751, and the term with it is worse than none. The specification therefore states this as a
limit of the measured drift, and the two-path cases keep ``DEMOD_CORRECTION`` 1 (measured carrier, drift from the
override).

Not checked
-----------

- The sweep uses the floating-point metrics, not the demodulator's integer rules, and one channel for B.
- The bench ran onepath20 and twopath20 at its default of 24 lanes only. Their timing holds up to 48 lanes, since
  ``track_word`` follows a 24-lane CIR and search and the taps do not depend on the lane count, but the lanes regression
  runs workload and phr_rate alone. At 48 lanes the first boundary after the search comes about 21 symbols earlier,
  which the sweep's N = 3 rows cover in the model only.
- The slope term was checked on B's one channel in the sweep, on the bench's twopath30 and twopath20, and on the
  one-path cases only.
- No bench case tracks two overlapping paths with the measured drift in the slope term. The sweep alone shows that
  limit.
- The estimator reads ``DEMOD_CORRECTION`` and ``DRIFT_OVERRIDE`` after the last tracked symbol, and takes the
  magnitude and sign of the drift some 32 cycles apart, so a write during the estimator's last steps gives a
  ``CARRIER_STEP`` of no meaning. No bench run writes them during tracking.
- Only the bench ran on the RTL of a92687b. Lint, gate-level bench, mutants, coverage, equivalence and the layout
  were not run on it. No gate-level bench, mutant or coverage run was made on 72304c3 either, and release 1.1's layout
  contains neither.
