Bench run time
==============

The sign-off command's bench check read 48.9 s of simulation for all runs together in the first sign-off run of
full-3 and 50.0 s in its second, against the 40 s that ``signoff help function`` asks for. We looked at where the
time goes, cut it on the bench side, and kept every check. The RTL, the cases and the mutant draw are unchanged.

Where the time goes
-------------------

Every run simulated at 21 to 26 µs a second. The reset and AXI4-Lite runs, in which the design mostly idles, were
no faster than the case runs, so the time follows the simulated time and not the design's activity. The case runs are bound
by their sample streams (drift20 needs 250,383 words, 200.6 µs, and ran for 206 µs), so cutting simulated time would
mean dropping frames. We therefore measured the cost of each simulated cycle under callgrind on the
``carrier_phase`` run alone (65 µs), where instruction counts do not depend on the machine's load:

- A process sitting in ``wait()`` is resumed at every evaluation of the Verilator 5.046 model. The bench had eleven
  such processes, the verdict, eight test processes waiting for their test code and the two AXI4-Lite masters. Each
  idle test process cost 2.1% of the run.
- STATUS was polled back to back through every operation.
- A clk_host edge cost about 25,000 instructions against some 37,000 for a clk_adc edge, and there are 1,600 of them
  a microsecond against 2,496.

Changes
-------

- Long waits are event controls in a loop, and the cycle counter, watchdog, sample driver and tready driver are
  ``always`` blocks (41155aa): 11.15 to 8.98 billion instructions.
- STATUS polls pause 256 clk_host cycles during tracking and demodulation, and during a CIR until 256 cycles ahead of
  the shortest end its passes allow (1,240 cycles each), so the reads that bracket both ends of the CIR stay dense;
  the further frames of demod_frames poll the same way (126eb7e): 8.63 billion.
- ``+host_period_ns=2.5`` runs clk_host at 400 MHz in fullscale, demod_frames, carrier_phase with spread and settle20
  with nextframe20, whose checks are results of the clk_adc side (502545c): 7.35 billion. The command asks that some
  run applies each clock's period, and reads ``the runs applied 1.25, 2.5 ns`` for clk_host. The workload, stream,
  reset, AXI4-Lite and dump runs, and drift20 and phr_rate (below), keep 1.25 ns.
- The reset run chains the dump reset test (c10cf2c), so the bench has eleven runs and the low-level pulse run can
  take the twelfth.

Scan_clk stopped in the case runs saved 0.4% and driving the samples on the rising edge saved nothing, so neither
was kept.

Before and after
----------------

CPU seconds of each run as the command reports them, ``signoff run signoff/uwb_analyzer.toml --only bench -j 4``:
before on commit 992e16c at 06:20 (build/so-bench0, load average 11), after on commit c10cf2c at 07:52
(build/so-final-bench, load average 16, full-4's detailed routing on 12 threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
     - Simulated before, after (µs)
   * - workload
     - 3.43
     - 2.44
     - 80, 80
   * - drift20
     - 8.63
     - 6.35
     - 206, 206
   * - fullscale (2.5 ns clk_host after)
     - 8.55
     - 5.47
     - 209, 214
   * - phr_rate
     - 4.60
     - 3.25
     - 109, 109
   * - demod_frames (2.5 ns after)
     - 7.73
     - 4.61
     - 191, 192
   * - carrier_phase, spread (2.5 ns after)
     - 5.29
     - 3.24
     - 125, 129
   * - settle20, nextframe20 (2.5 ns after)
     - 6.07
     - 3.73
     - 140, 142
   * - reset, dump_reset (two runs before, one after)
     - 0.31 + 0.55
     - 0.64
     - 8 + 14, 22
   * - axil
     - 0.47
     - 0.35
     - 12, 12
   * - dump_cut_host, corners
     - 4.74
     - 3.78
     - 109, 109
   * - stream
     - 2.94
     - 2.08
     - 68, 68
   * - All runs
     - 53.3
     - 35.9
     -

The command's own lines after the change:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
           pass clock/clk_host: period_ns is 1.25; the runs applied 1.25, 2.5 ns
           pass reset: rst_adc_n is low for 0.0235 to 2.11% of a run; some run must apply it, for under half its time
   figures: bench_cir_cycles=53339 ... rtl_simulation_s=35.933

The load moves these figures. Run one at a time, back to back at 07:48 to 07:50, the bench of 992e16c took
51.9 s and 51.1 s and the new one 38.1 s, 26% less. The low-level pulse fix (commit 4ddd10c) adds
``+pulse_low_level`` to the dump_cut_host run; the tree that merges it with this one, which git merges without a
conflict, passed the bench check in 37.5 s (``-j 2``, same load). Had it been a run of its own, a corners run with
``+pulse_low_level`` took 3.2 s alone, which fits in the twelfth run at this load with little to spare.

What each run checks
--------------------

No check was removed, and the expected values come from the same files. Every case run (workload, drift20,
fullscale, phr_rate, demod_frames, carrier_phase, spread, settle20, nextframe20 and stream) still compares these:

- STATUS done flags, operation, rejected and late start at the end of the command
- CYCLES_1 against 1,240 to 1,245 cycles a pass and against the STATUS reads that bracket the CIR
- CYCLES_2 (296) and, after tracking, CYCLES_4 (1,963)
- FINGER0 to FINGER3 against fingers.txt, and the pulse.txt keys within their tolerances
- DEMOD_SYMBOLS and DEMOD_SATURATIONS, and in demod_frames those of each further frame
- the dump, record by record, against the case files (1,024 CIR taps against cir.hex, soft decisions, exact soft
  values where the corrections are zero, capture words against the stream), with its word count, abort words and
  CUT_RECORDS
- fullscale's saturations and its soft symbols past 1,024.

The stream and AXI4-Lite checkers and the scan_out check run on every clk_host edge as before. The reset, dump
reset, AXI4-Lite, dump cut and corner tests run unchanged at 1.25 ns.

Two things are weaker than before, both in timing only:

- In the four runs at 2.5 ns the STATUS reads take twice as long, so the CIR bracket widens from 53,274 to 53,393
  cycles to 53,252 to 53,409 (CYCLES_1 is 53,339 in every run). The workload, drift20, phr_rate and stream runs
  keep the narrow bracket.
- During tracking and demodulation STATUS is read every 256 clk_host cycles instead of back to back.

Finding
-------

With clk_host at 2.5 ns, drift20 and phr_rate failed on the pulse length:

.. code-block:: text

   BENCH FAIL CYCLES_4 (pulse after tracking) is 1962 (0x7aa), expected 1963 (0x7ab) (t=210019.123 ns)

The trigger then fell on clk_adc cycle 1,180 in place of 801. The pulse operation ends when the clk_cfg estimator
has written its registers, so we take it that its length depends on the clk_cfg phase at the trigger, while the
interface note gives a fixed 1,963 cycles. This was not looked into further. Both runs keep 1.25 ns, where they pass,
and the discrepancy stays open for the pulse path's owner.

Mutants
-------

``signoff run --only mutants -j 4`` on 41155aa (build/so-mut1, 949 s) drew the same survivors as full-3, two of them
renumbered (29 is the capture read register, 30 the multiplier's clock enable): 25 of 30 over all modules and 18
of 20 in control logic. We simulated the command's mutated netlist (mutants/mutated.v) with each survivor switched
on and with none, in the twelve runs of the bench of 126eb7e. A scratch module bound to the top hashed every output
on every clk_host edge and printed each stream word. It is not in the repository.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outputs
     - Reading
   * - 0, 113
     - same in all runs
     - equivalent (runs/mutant-survivors.rst)
   * - 1
     - same in all runs
     - equivalent (runs/mutant-survivors.rst)
   * - 11
     - soft records differ: 79 of 3,337 words in drift20, 1 of 3,141 in phr_rate, 6 of 1,112 in demod_frames, by
       one LSB
     - not equivalent
   * - 29
     - same in all runs
     - equivalent (runs/mutant-survivors.rst, as 28)
   * - 30
     - same in all runs
     - equivalent (runs/mutant-survivors.rst, as 29)

Mutant 11 holds bit 4 of the reference offset's next value at 1 (pin Y of the reset multiplexer), so every CIR
whose ``CIR_START + 620`` has bit 4 clear takes its reference 16 words late. The demodulator's start phase is then
6 or 7 chips short, under 3 degrees at the largest carrier step, which moves soft values by one LSB and no
decision. Those runs apply carrier corrections, so the bench compares only their decisions, because the model's soft
values are floating point there and not the specification's rounded metric. A test that catches it needs soft values with
a carrier step as the specification's drift removal rounds them (phase to 1/256 turn, cosine and sine to 1/128), from
the model into soft.txt, after which the bench compares them as it does for workload. That is a change to the model
and the cases and was not made here. We found no test within the bench alone. A large effect needs a start less than 16 words
after the reference, and a demodulation armed after its CIR can only start that early when the capture's time stamp
is near zero, right after a clk_adc reset, which clears the fingers.

The score stays 25 of 30. The ``uwb_analyzer:mutants`` row of signoff/pending stands, though its reading of the five
survivors no longer holds for 11.

Test command
------------

The README's test command on c10cf2c, ``signoff run signoff/uwb_analyzer.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/so-test``, 07:53 to 08:06:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  coverage     9 of 9 items passed, 128 s
   OPEN  mutants      1 of 2 items passed, 806 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)
   figures: ... rtl_simulation_s=38.747 lines_percent=98.84 branches_percent=98.051 mutants_percent=83.333

The bench figure is higher than the 35.9 s above because coverage ran beside it. Coverage is as in full-3 (98.8%
of lines, 98.0% of branches), and the mutant check took 806 s against 949 s with the bench of 41155aa. The lock
check was not applicable in that checkout, which has no lock beside it, and is left out of the excerpt.

Not run or not checked
----------------------

- The gate-level runs were not repeated with the new bench.
- The cause of the 1,962-cycle pulse operation was not traced.
- Mutant 11 has no test. The proofs of the other survivors stay undecided in the command.
