Pulse operation length in CYCLES_4
==================================

With clk_host at 2.5 ns, the drift20 and phr_rate runs read ``CYCLES_4`` as 1,962, but the interface note gave a
fixed 1,963 cycles for a pulse operation that follows tracking (runs/bench-time.rst):

.. code-block:: text

   BENCH FAIL CYCLES_4 (pulse after tracking) is 1962 (0x7aa), expected 1963 (0x7ab) (t=210019.123 ns)

Both runs were left at 1.25 ns, where they passed, and the cause was not traced. In the 2.5 ns runs the trigger
fell on clk_adc cycle 1,180, and in the 1.25 ns runs on cycle 801.

Cause
-----

The pulse operation starts when tracking ends. The pulse correlator then waits in its RATE state for the estimator's
``rotation_ready``. The estimator runs on clk_cfg and needs the last tracked symbol, which reaches it as a clk_adc
toggle that it registers at the next clk_cfg edge. From there the estimator works in clk_cfg cycles. The correlator's
run takes a fixed number of clk_adc cycles after ``rotation_ready``, and the operation ends one cycle after the
estimator sets ``estimate_valid`` again. The operation's last cycle therefore always ends on a clk_cfg edge, but its
first cycle can fall in either phase. The wait for the first clk_cfg edge is one cycle longer when the start cycle does
not end on one.

Both cases ran alone on the bench with a scratch probe (bound to the bench, not in the repository) that prints the
pulse path's events by the bench's clk_adc cycle, with ``cfg_phase`` in the cycle of each event. drift20 at clk_host
1.25 ns and 2.5 ns, offsets from ``pulse_start``:

.. code-block:: text

   1.25 ns, trigger at cycle 801
   PROBE 77378 pulse_start cfg_phase=0 count=0
   PROBE 77380 estimator state 0 -> 1 cfg_phase=0 (+2)
   PROBE 77724 rotation_ready -> 1 cfg_phase=0 (+346)
   PROBE 78988 correlator_done cfg_phase=0 (+1610)
   PROBE 78994 estimate_valid -> 0 cfg_phase=0 (+1616)
   PROBE 79340 estimate_valid -> 1 cfg_phase=0 (+1962)
   PROBE 79341 pulse_done cfg_phase=1 count=1963 (+1963)

   2.5 ns, trigger at cycle 1,180
   PROBE 77757 pulse_start cfg_phase=1 count=0
   PROBE 77758 estimator state 0 -> 1 cfg_phase=0 (+1)
   PROBE 78102 rotation_ready -> 1 cfg_phase=0 (+345)
   PROBE 79366 correlator_done cfg_phase=0 (+1609)
   PROBE 79372 estimate_valid -> 0 cfg_phase=0 (+1615)
   PROBE 79718 estimate_valid -> 1 cfg_phase=0 (+1961)
   PROBE 79719 pulse_done cfg_phase=1 count=1962 (+1962)

Every step after the estimator's start moves with it. phr_rate gives the same pattern (start at cycle 62,482 with
``cfg_phase`` 0 and 1,963 cycles, start at 62,861 with ``cfg_phase`` 1 and 1,962 cycles), and so does the workload
case at 2.5 ns (start at 68,041 with ``cfg_phase`` 1, 1,962 cycles). At the end of each operation the sequencer's
counter held the figure that the bench then read, so the bench's read is not the cause.

The bench places the whole command against its trigger. ``TRACK_TIME`` is written as ``CAPTURE_FIRST`` less the
capture delay plus the case's tracking word, so tracking and the pulse start move with the trigger. That moves by
379 cycles, an odd number, between the two clk_host periods, because the trigger follows the STATUS reads that wait for
the capture to arm. The pulse start then falls in the other clk_cfg phase. The end of tracking also moves with the
tracked tap, by a quarter of a cycle for each sample. Counted from ``TRACK_TIME`` plus 1,240 cycles for each tracked
symbol, the pulse started 20 cycles later in phr_rate (tap 140), 36 in drift20 (tap 202) and 240 in workload (tap
1,020). The phase therefore can't be told from ``TRACK_TIME`` alone.

The RTL follows the specification. clk_cfg is clk_adc divided by two, the estimator is a clk_cfg unit, and clk_adc
events seen by clk_cfg logic are levels or are held over a cycle pair, so clk_cfg takes them at its next edge. A pulse
operation that waits for the estimator must therefore end on a clk_cfg edge, and its length depends by one cycle on the
phase in which it starts. No requirement asks for the operations to start in a fixed clk_cfg phase, and making them do
so would add logic with no function. The bench's runs all read 1,963 when the pulse operation was made to wait for the
estimator (commit a107365), and that figure went into the interface note as a fixed one.

The Python model gives no operation lengths, so it is not the source of the figure. Its case generator spaces
demodulation after tracking with a guard that allowed 1,300 cycles for the pulse operation and 30 cycles for the end of
tracking, less than the 1,963 cycles measured and the up to 256 cycles that a tap of 1,023 samples adds. No case was
affected. The tightest, workload, starts demodulation about 8,960 cycles after its pulse operation ends (the probe run
at 2.5 ns).

Fix
---

- The interface note gives 1,962 or 1,963 cycles for a pulse operation after tracking, says which phase gives which,
  and tells the host to expect either figure.
- The bench accepts 1,962 and 1,963 and fails on any other figure. It can't see the clk_cfg phase, so it can't pick
  one of the two.
- The case generator's guard allows 1,963 cycles for the pulse operation and adds a quarter of the tracked tap to the end
  of tracking. The regenerated cases are identical to those in ``tests/cases``.
- phr_rate runs at clk_host 2.5 ns, as the bench-time change had meant it to. The bench then reads 1,962 in phr_rate and
  1,963 in workload, drift20 and stream, so both figures are in the sign-off runs. drift20 stays at 1.25 ns, so
  workload, drift20 and stream keep the narrow CIR bracket of the STATUS reads.

The RTL is unchanged, so the sign-off command's mutant draw is as it was.

Results
-------

The bench built by the sign-off command's Verilator line, with the probe added, run alone from the worktree's root:

.. list-table::
   :header-rows: 1

   * - Run
     - clk_host
     - Trigger cycle
     - ``cfg_phase`` at the pulse start
     - CYCLES_4
     - Old bench
     - New bench
   * - drift20
     - 1.25 ns
     - 801
     - 0
     - 1,963
     - pass
     - pass
   * - drift20
     - 2.5 ns
     - 1,180
     - 1
     - 1,962
     - fail
     - pass
   * - phr_rate
     - 1.25 ns
     - 801
     - 0
     - 1,963
     - pass
     - pass
   * - phr_rate
     - 2.5 ns
     - 1,180
     - 1
     - 1,962
     - fail
     - pass
   * - workload
     - 2.5 ns
     - 1,180
     - 1
     - 1,962
     -
     - pass

The new check was seen to fail on a bad input. A scratch copy of the bench with 1,963 as the lowest figure failed
phr_rate at 2.5 ns with ``BENCH FAIL CYCLES_4 (pulse after tracking) is 1962, expected 1963 or 1963``.

The README's test command, ``signoff run signoff/uwb_analyzer.toml -j 3 --only lock,design,bench,coverage,mutants``
(three jobs, not the six of ``make test``), on the tree of commit defe569 (folder ``build/signoff/test``, 16.5
minutes, load average 5 to 7) ended SIGNOFF PARTIAL. Its lock row read N/A, since that checkout had no copy of the
locked limits beside it; the other rows:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 174 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     9 of 9 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 988 s
   figures: bench_cir_cycles=53339 bench_cir_passes=43

The bench read ``CYCLES_4 = 1962`` in ``test=phr_rate,host_period_ns=2.5`` and 1,963 in workload, drift20 and stream.
The mutant score was 26 of 30 (86.7%) and 18 of 20 in control logic, with the same survivors as full-4, and
coverage 98.8% of lines and 98.1% of branches. The bench's 45 s were taken with coverage running beside it on a shared
machine, so they can't be set against the 35.9 s of runs/bench-time.rst.

Not checked
-----------

- The gate-level runs (gatesim) were not run with the changed run list.
- The test command ran before the case generator's commit, which changes no case file. It was not run again.
- The bench time of phr_rate alone at each clk_host period was not measured.
- The lane regression (``make lanes-regression``) runs phr_rate at 1.25 ns at 24 and 48 lanes and was not run. Its
  pulse start may fall in either phase, which the bench now accepts.
- Only the pulse operation after tracking was traced. A pulse operation without tracking this command is not checked
  by the bench, and its length was not looked at.
