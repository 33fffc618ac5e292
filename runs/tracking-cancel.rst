Tracking where paths cancel
===========================

Until commit 5f56651 a tracked symbol settled whenever ``|E|`` and ``|L|`` differed by less than the threshold
(``rtl/pulse_tracker.sv``, ``move_later_q`` and ``move_earlier_q``), also on a tap whose ``|P|`` is below ``|E|`` or
``|L|``, which is no peak. The threshold is set from the slope of one path's peak. Where a later path near opposite
phase cancels the first, the magnitude between the paths falls to a flat trough in which the early-late difference is a
small fraction of the threshold, so a tracker that starts there stays there, and the carrier it measures takes in the
fast turn of the channel's phase at that tap.

Mend
----

Within the threshold, a symbol now also moves one tap toward the larger of ``|E|`` and ``|L|`` when that is above
``|P|`` and ``|P|`` exceeds the smaller by less than half the threshold (commit 5f56651, RTL and the reference model's
``track()``). The two added differences, ``|P| - |E|`` and ``|P| - |L|``, are formed in the same split-add steps as the
late-early difference, so the decision comes at the same step and the tracking latency is unchanged (bench
``test=track_results`` passes with the same cycle counts).

On one path ``|P|`` falls below a neighbour only for a peak more than half a sample off, and between 0.5 and 0.6
sample ``|P|`` exceeds the smaller neighbour by 0.84 to 0.92 of the threshold (``window_sum`` of the model at the
0.6-sample threshold). A one-path peak inside the threshold therefore still settles; every committed case, the noisy
and one-path ones among them, regenerates unchanged with the new model (``model/make_cases.py`` at commit 5f56651).

Bench
-----

Cases cancel14 and cancel24 (commit 1dce015) put ``tau_0`` where a second path cancels the first:

- cancel14: second path 2.8 samples after the first, 0.84 of its amplitude, turned 172 degrees, +14 ppm chip clock
  and a residual carrier of -4,238 units a symbol; the host places the tracked frame so that the first path lies 2.9
  samples before ``tau_0``.
- cancel24: second path 3.4 samples later, 0.87, turned 169 degrees, +24 ppm and a carrier of 81 units a symbol;
  tracking from the first symbol boundary after the 24-lane CIR and search, as twopath30.

Both demodulate 19 PHR symbols at 850 kb/s and 200 payload symbols at 6.81 Mb/s with the measured carrier and
``DRIFT_OVERRIDE`` at the signal's drift, and are checked against the transmitted bits.

``signoff run signoff/uwb_analyzer.toml --only bench`` with the testbench and cases of 1dce015, before on the RTL of
c4ebfe1 (``--out bench_oldrtl``), after on the RTL of 5f56651 (``bench_mend``)::

    before  cancel24  BENCH INFO CARRIER_STEP 160, CLOCK_DRIFT 0, PULSE_CORRELATION 0, TRACK_POSITION tap 200 moves 0 span 9
            cancel24  BENCH FAIL carrier_step off by -7, tolerance 2 (expected 167)
            cancel24  BENCH FAIL track_position off by 7, tolerance 0 (expected 193)
            cancel24  BENCH FAIL 118 of 219 exact soft symbols differ
            cancel14  BENCH INFO CARRIER_STEP -4139, CLOCK_DRIFT -4244, PULSE_CORRELATION 0, TRACK_POSITION tap 202 moves 2 span 7
            cancel14  BENCH FAIL carrier_step off by 45, tolerance 2 (expected -4184)
            cancel14  BENCH FAIL track_position off by 8, tolerance 0 (expected 194)
            cancel14  BENCH FAIL 214 of 219 exact soft symbols differ
    after   cancel24  BENCH INFO CARRIER_STEP 167, CLOCK_DRIFT -6013, PULSE_CORRELATION 0, TRACK_POSITION tap 193 moves 7 span 3
            cancel14  BENCH INFO CARRIER_STEP -4184, CLOCK_DRIFT 12681, PULSE_CORRELATION 0, TRACK_POSITION tap 194 moves 8 span 1
            PASS  bench  16 of 16 items passed

The runs took 56 s in all after, against 44 s before the two cases were added (``bench_new``, RTL of 5f56651).

The magnitudes per symbol come from the model (``model/make_cases.py``, the cases' tracking, with the old rule in a
copy of ``uwb_model.py`` at c4ebfe1):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case
     - Old rule
     - New rule
   * - cancel14
     - tap 200 for 9 symbols, ``|E|/|P|/|L|`` of symbol 0 1,624 / 1,265 / 1,583, ``|P|`` 1,020 to 1,453;
       ``CARRIER_STEP`` -4,139 (99 off), no decision wrong in the model
     - taps 200 to 193 in 7 moves, then 194; ``|P|`` of the last three symbols 3,909 to 5,189; ``CARRIER_STEP``
       -4,184 (54 off), no decision wrong
   * - cancel24
     - tap 200 for all 10 symbols, symbol 0 2,173 / 1,890 / 1,930, ``|P|`` 1,869 to 2,023; ``CARRIER_STEP`` 160 (79
       off), no decision wrong in the model
     - taps 200 to 193 in 7 moves; ``|P|`` of the last three symbols 5,757 to 5,785; ``CARRIER_STEP`` 167 (86 off),
       no decision wrong

In this project's frame model the stall leaves ``CARRIER_STEP`` 40 to 120 units off and the payload still decodes
in both cases, so the old RTL fails these cases on its tracking results and exact soft values, not on the decisions.
Over 960 host-placed frames (14 and 20 ppm, turns 166 to 184 degrees, first path 2.5 to 4 samples before ``tau_0``)
and 792 captured frames (22 to 30 ppm, turns 165 to 185 degrees) of the two channels, one frame decided a symbol
wrong with the old rule, at 30 ppm; the report's frames, where the stall turned 153 and 29 of 219 decisions wrong, were not
reproduced in this model. These trial grids ran from scripts outside the repository and are not kept.

Carrier sweep
-------------

``model/carrier_sweep.py`` on commit 5b4d6f1 (runs/carrier-sweep-release-1.3.txt) adds inputs R and S: 288 random
two-path frames each, the second path 1.5 to 9.5 samples after the first at 0.3 to 0.9 of its amplitude, even frames
at any phase and odd ones within 40 degrees of opposite phase, 10 to 20 ppm of either sign, ``DRIFT_OVERRIDE`` at the
signal's drift, N = 10. R tracks with ``tau_0`` on finger 0 from the first symbol after the search; S places
``tau_0`` 2 to 6 samples after finger 0 in the drift's direction, so the tracker starts further from the peak, in or
beyond the region where the paths cancel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Old rule (c4ebfe1 model)
     - New rule (5b4d6f1)
   * - R: largest CARRIER_STEP error, frames with wrong decisions
     - 40.6 units, 0
     - 41.6 units, 0
   * - R: last ``|P|`` under 0.5 of the largest within 10 taps
     - 0
     - 0
   * - S: largest error, largest where all decisions hold
     - 746.3, 131.6 units
     - 785.9, 131.6 units
   * - S: frames with wrong decisions (with the signal's carrier)
     - 12 (0)
     - 11 (0)
   * - S: last ``|P|`` under 0.5 / under 0.3 of the largest within 10 taps
     - 25 / 18
     - 24 / 15

The old-rule column ran ``carrier_sweep.py R S`` of 5b4d6f1 with the ``uwb_model.py`` of c4ebfe1. The rule does not change the sweep's totals much: in S it moves some frames off a trough and into
a catch-up through the cancellation, which leaves the carrier error of the slope term's remainder (specification,
Estimation), and the tracker still stops on a side lobe of the cancellation where the gradient leads it there. Of the
S frames that end below 0.3 of the largest magnitude, 11 of 15 moved 2 or 3 taps onto a small lobe between the
cancellation's null and ``tau_0``; that lobe is a maximum of ``|P|`` and settles under either rule.

Open
----

- Tracking reaches the nearest maximum of ``|P|``, not always the peak: in sweep S 15 of 288 frames end below 0.3 of
  the largest magnitude within 10 taps. The specification's pull-in statement now says so.
- The two frames of the report (Input A, 24 lanes; Input B, 48 lanes, 22 passes) were not reproduced: in this model,
  with those channels, the search puts finger 0 about 3 samples before the first path and tracking from the first
  symbol after the search starts on the peak's slope, not in the trough. The bench cases hold the same channels with
  a host placement (cancel14) or a larger drift (cancel24) that puts ``tau_0`` in the trough, and both run at 24
  lanes.
- The carrier error of frames whose catch-up crosses a cancellation remains (specification, Estimation).
