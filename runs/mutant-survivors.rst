Mutant survivors
================

The tracker's no-peak move of release 1.3 adds two differences and their comparisons to ``pulse_tracker.sv``. The
check on commit 27ba200, whose RTL is that of 5f56651, beside the 12-thread global-route hold steps of run
release-1.3 (``signoff run signoff/uwb_analyzer.toml -j 3 --only lock,design,bench,coverage,mutants``, mutants 931 s),
gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 931 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

The survivors are again 0 (``pulse_estimator.sv:465``), 1, 29, 30 and 97, at the lines of release 1.2, and no mutant
of the draw falls in the new tracker lines.

Release 1.4 changes no RTL. The sign-off command of run release-1.4, on commit 827e2f1, gave
the same scores and survivors (26 of 30 and 19 of 20; survivors 0, 1, 29, 30 and 97).

The estimator of release 1.2 takes three angles a symbol and forms the drift before the carrier, which moves its lines
again. The check on commit 5d864e7, at a load of about 15 beside the 12-thread tree and hold steps of run release-1.2
(``signoff run signoff/uwb_analyzer.toml -j 3 --only lock,design,bench,coverage,mutants``, mutants 759 s), gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 759 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

The survivors are again 0, 1, 29, 30 and 97. Mutant 0 is the same mutation, now at ``pulse_estimator.sv:465``: the
fraction-done condition stuck at 1 for ``last_tap_q``. It stays equivalent by reading on the new sequence. A settled
symbol always ends its angle passes with the fraction step, where ``last_tap_q`` takes the same ``tap_q``, a symbol
that is not settled does not enable the write, and the work clock stops in IDLE. Mutant 30 was left undecided beside
the layout run, as before.

The RTL mends of release 1.1 moved the lines of the estimator but left the draw's survivors where they were. The
mutant check on commit f25169d, at a load average of about 13 beside a 12-thread routing run
(``signoff run signoff/uwb_analyzer.toml -j 3 --only mutants``, 899 s), gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 899 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

The survivors are 0, 1, 29, 30 and 97 of the table below, with 0 now at ``pulse_estimator.sv:378``. Mutant 30 was left
undecided beside the routing run, which is the 26 of 30 worked out below. Mutant 97 was simulated again on this RTL
(section "Mutant 97 on the release 1.1 RTL").

Survivor 12 of the earlier runs is caught now, by exact soft values in the runs with a carrier step. The mutant check
on commit 2ab67b7 passed in 584 s, at a load average of 12 to 16 with a 12-thread routing run on the machine
(``signoff run signoff/uwb_analyzer.toml -j 3 --only mutants``). Its line, and its two items as its report.json
gives them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 584 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The draw is the same as in the mutant run on commit 9d1118b, which read 26 of 30 with 12 surviving and 30 proved. It
holds the survivors of full-2 and full-3, but its numbers have moved since full-2, whose 11, 28 and 29 are 12, 29 and
30 here. Mutant 30 was proved equivalent and replaced in this run too. Where its proof is left undecided, as in the
full-2 sign-off run and a CI run beside a placement (commit 85bfaad), it stays a survivor, and with 12 caught the score
would read 26 of 30 (86.7%), which still passes. That case was not run on this commit.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - Mutant
     - Draw
     - Change
     - Outcome
   * - 0
     - all
     - ``pulse_estimator.sv:371``, the fraction-done condition stuck at 1 for ``last_tap_q``
     - equivalent by reading
   * - 113
     - control
     - the same condition stuck at 1 for ``last_index_q``
     - equivalent by reading
   * - 1
     - all
     - ``correlator_bank.sv:225``, ``g_group[0].active_q`` stuck at 1
     - clock enable only, no test possible
   * - 12
     - all
     - ``carrier_start_phase.sv:94``, bit 4 of the next value of ``reference_offset`` stuck at 1
     - caught by ``test=phr_rate``
   * - 29
     - all
     - ``capture_buffer.sv:111``, ``read_valid_q2`` stuck at 1
     - equivalent under legal stimulus
   * - 30
     - all
     - ``serial_multiplier.sv:27``, ``busy_q`` stuck at 1 in the multiplier's clock enable
     - proved equivalent in this run, clock enable only
   * - 97
     - control
     - ``pulse_correlator.sv:407``, ``chip_complete`` inverted for the low half of ``phase_q``
     - below the output's resolution

Survivor 12
-----------

The mutant holds bit 4 of the multiplexer output, which is the register's next value at every load, so a CIR whose
``CIR_START + 620`` has bit 4 clear takes its reference 16 words late. ``n0`` then falls by 6.4 chips, and the start
phase moves by ``D`` times that, under 3 degrees at the largest carrier step of the cases. After the angle is rounded
to 1/256 turn, a few soft values move by one LSB and no decision changes. The bench compared only the decisions of the
runs with a carrier step, because the model's soft values were floating point there. The specification gave the
rounding of ``phi``, ``C`` and ``S`` but not how ``D`` and the burst phase are formed.

The specification's drift removal now gives the demodulator's integer rule, read from ``burst_demodulator.sv``,
``carrier_start_phase.sv``, ``metric_combiner.sv`` and ``rake_finger.sv``:

- ``D`` is the sum of five floored scaled copies of ``CARRIER_STEP`` (132 for 1, -135 for -1).
- The symbol phase carries a half angle step, so the angle is rounded. Each burst phase term is cut to 2^-16 turn on
  its own, and the angle to 1/256 turn.
- ``C`` and ``S`` are ``round(128 cos)`` and ``round(128 sin)`` of the angle, which is the RTL's quarter table.
- The grid slips are flagged by clk_adc cycle from the start word and reach each finger from its second chip after
  the flag. This had to be written down too. The model's slip by each finger's own chip count put 47 finger samples
  of demod_frames frame 0 and 226 of frame 1 one sample away from the design's, since the design slips every finger
  in the same cycle.

``exact_soft_symbols`` in the model follows this rule. The generator writes soft values and saturation counts for every
frame whose corrections come from the override registers and checks that they give the transmitted decisions. The
cases without carrier and drift came out the same byte for byte. The testbench already compared soft values exactly
wherever a case gives them, so it is unchanged but for one information line. drift20 uses measured corrections,
which the model knows only within their tolerances, and still compares decisions only.

.. list-table::
   :header-rows: 1

   * - Run
     - CIR_START + 620
     - Soft values compared exactly, before
     - After
     - Moved by mutant 12 in the model
   * - phr_rate
     - 1,320 (bit 4 clear)
     - none
     - 438
     - 1
   * - demod_frames, frame 0
     - 770 (bit 4 clear)
     - none
     - 64
     - 6
   * - demod_frames, frame 1
     - 770 (bit 4 clear)
     - none
     - 16
     - 1
   * - carrier_phase
     - 720 (bit 4 set)
     - none
     - 144
     - 0
   * - drift20
     - 740 (bit 4 clear)
     - none
     - none (measured corrections)
     -

We applied the mutant by hand to a scratch copy of the RTL outside the repository (reset value 16, and the load at a
CIR start ORed with 16) and built the bench against it with Verilator. phr_rate and demod_frames fail:

.. code-block:: text

   BENCH FAIL soft symbol 189 has metrics 1, 21, expected exactly 0, 21 (t=113564.123 ns)
   BENCH FAIL phr_rate: 1 errors (1 bench, 0 stream, 0 axi4-lite)

   BENCH FAIL soft symbol 0 has metrics -113, -1, expected exactly -112, -1 (t=82779.123 ns)
   BENCH FAIL soft symbol 9 has metrics -1, 96, expected exactly -1, 97 (t=82779.123 ns)
   ...
   BENCH FAIL demod_frames: 7 errors (7 bench, 0 stream, 0 axi4-lite)

demod_frames fails on the six values of frame 0 that the model predicts, and stops before frame 1. The scratch bench
was built before the information line of drift20 was reworded and is otherwise the bench of commit 2ab67b7, and these
runs read that commit's case files. The command's own run of mutant 12 on that commit failed phr_rate with the same
first line (``mutants/runs/12.log`` in its folder).

On the unchanged RTL, the bench, design and coverage checks on commit 2ab67b7 passed
(``signoff run signoff/uwb_analyzer.toml -j 3 --only design,bench,coverage``), with 24.2 s of simulation for the
eleven runs together at a load average of about 12. Each run simulates the same time as on commit 9d1118b.

Reasoning on the others
-----------------------

- 0 and 113. The estimator loads its last settled tap and index on every clock of its work group while the
  symbol is settled, instead of at the end of the fraction division. The tap and index copies change only when a
  symbol is taken in the idle state, so the same value is loaded, only earlier. Both are read only by the drift
  division and the drift update of the last symbol, which come after that symbol's fraction, and only while
  ``settled_seen_q`` is set, which happens with the load. Every tracking operation starts at symbol 0, also
  after a clk_adc reset in mid-operation, and symbol 0 clears ``settled_seen_q`` before any read.
- 1. Every group and lane clock runs while the bank is idle, so the group registers, lane pipelines and
  accumulators take the replay bus while no CIR runs. A CIR clears the template delay line at its start, and its
  first pass clear reloads every accumulator. The copy to the result registers that goes with it is never unloaded.
  The result registers change only on a clear or while unloading, and both happen only while the CIR runs.
- 29. The capture read register loads every cycle instead of after each accepted read. The pulse correlator and
  the result reader take replay words only with ``replay_valid``, and the register holds the same word in that
  cycle. The correlator bank takes the bus on every cycle of a CIR, but the words outside the valid ones land before
  the first pass clear or after the flush, and no unload reads them. A capture write that met a replay read would
  show the mutant, because the dropped read leaves the design on the previous word. The sequencer never lets the
  two meet, and replay holds come only from the dump, which runs alone.
- 30. The multiplier's clock runs while it is idle, so ``step_q`` counts up to 31 after a reset and stays there.
  A start loads ``step_q`` with 0 before ``busy_q`` rises, ``done`` needs ``busy_q``, and the operand registers
  change only on a start or while busy. This is the design with the gate's test enable high.
- 97. The low half of the carrier turn-back phase adds the rate on every cycle of the operation but the chip-sum
  cycle. The high half still adds the rate's high half once per chip, with a carry from the wrong low half, so
  the angle of chip j is off by at most j units of 2^-16 turn plus the low byte, under 0.2 degrees at chip 30.
  ``PULSE_CORRELATION`` is a magnitude, and a turn this small moves it by about 0.05 of a unit. Only a rounding
  boundary could move it by one unit, and the specification allows 4.

Survivors 1 and 30 change only whether a group's clock runs while its unit is idle. An assertion that each enable is
low while its unit is idle cannot serve. The design check rejects a bench that reaches inside the design, by a
hierarchical name or by ``bind`` (``fail bench/inside``), and the mutant check runs the bench on a flattened Yosys
netlist of the mutated design, in which ``group_enable``, ``busy_q`` and ``active_q`` no longer exist. Built with the
check's own Verilator command line, such an assertion stopped the build:

.. code-block:: text

   %Error: tb/uwb_analyzer_tb.sv:3348:14: Can't find definition of 'u_pulse_estimator' in dotted scope/variable: 'dut.u_pulse_estimator'

Neither mutant reaches a port, a register read or a record. The command replaces a power-saving enable whose extra
loads nothing uses once its proof decides it, as it did for 30 here.

Simulation of mutant 97
-----------------------

We built the bench against a copy of the RTL with mutant 97 applied by hand, and against an unchanged copy,
with the pulse correlator printing its two sums at the end of the operation. That bench was a scratch run and is
not in the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Rate (2^-32 turn a chip)
     - Sums, RTL
     - Sums, mutant
     - ``PULSE_CORRELATION``
   * - test=drift20
     - -21,986,271
     - -14,169,631 / -11,999,494
     - -14,166,711 / -12,002,986
     - 32,494 in both
   * - test=phr_rate
     - 4,500,843
     - 937,803 / 12,985,671
     - 937,803 / 12,985,671
     - 32,387 in both

In drift20, at 20 ppm the largest carrier error of the cases, the magnitude of the sum moves by 29 in 18,567,884
and its phase by 0.014 degrees. Both runs end ``BENCH PASS`` on the mutant.

Mutant 97 on the release 1.1 RTL
--------------------------------

We applied the mutant by hand to a copy of the RTL of commit 0107ce2 (only the enable of ``phase_q[15:0]`` inverted, as
in the command's mutated netlist) and ran the eleven bench runs of ``design.json`` against it and against an unchanged
copy. Every ``BENCH INFO`` and ``FIGURE`` line is the same in both, and every run ends ``BENCH PASS``. The pulse
figures with a carrier are ``PULSE_CORRELATION`` 32,494 (drift20), 32,387 (phr_rate) and 27,806 (twopath30) in both.

A bit-exact model of the pulse correlator and the estimator's pulse arithmetic, kept outside the repository, gives these
three figures exactly. With the mutant the angle of a chip moves by at most 347 units of 2^-24 turn (0.0074 degrees).
The rotated sums of phr_rate and twopath30 stay bit for bit the same, and drift20's turn by about 327 units of 2^-24
turn, which moves its magnitude by 0.03 LSB. Over all 65,536 starting values of the low half, the figure before
rounding moves by at most 0.037, 0.135 and 0.086 LSB in the three cases, against 0.22, 0.17 and 0.44 LSB to the
nearest rounding boundary, so no value the host reads changes. A check that could see the mutant would need a case
whose figure lies within about 0.1 LSB of a rounding boundary, which would test this mutant's timing rather than the
design, so none was written.

Not run
-------

- The gate-level check was not run on commit 2ab67b7. The RTL is unchanged, and the bench differs from full-5's in
  its case files and one information line.
- The mutant check was run once on this commit, with mutant 30 proved. The score with 30 undecided is worked out
  above, not measured.
- drift20's soft values are still not compared, so a fault that moves soft values only with measured corrections
  is seen only through decisions.
- The slip rule is exercised by one to seven slips a frame (one in phr_rate and carrier_phase, three in
  demod_frames frame 0 and seven in frame 1), all with override drifts.
- No proof was run on any survivor outside the command, and survivors 0, 1, 29 and 30 were not simulated beyond
  the command's own bench runs.
