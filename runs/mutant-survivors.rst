Mutant survivors of full-2
==========================

The mutant check of the full-2 sign-off run caught 25 of the 30 mutants drawn over all modules, one short of 26,
and 18 of the 20 drawn in control logic. The command's proof left every survivor undecided. We read the RTL
around each one against the ports, and simulated one of them. None changes a port output, a register read or a
result record under stimulus that the interface specification allows, so no test was added for them. Mutant numbers
are those of the run's report.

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
     - equivalent
   * - 113
     - control
     - the same condition stuck at 1 for ``last_index_q``
     - equivalent
   * - 1
     - all
     - ``correlator_bank.sv:225``, ``g_group[0].active_q`` stuck at 1
     - equivalent
   * - 11
     - all
     - ``carrier_start_phase.sv:94``, bit 4 of the reset value of ``reference_offset`` stuck at 1
     - equivalent
   * - 28
     - all
     - ``capture_buffer.sv:111``, ``read_valid_q2`` stuck at 1
     - equivalent
   * - 29
     - all
     - ``serial_multiplier.sv:27``, ``busy_q`` stuck at 1 in the clock enable of the estimator's multiplier
     - equivalent
   * - 97
     - control
     - ``pulse_correlator.sv:404``, ``chip_complete`` inverted for the low half of ``phase_q``
     - below the output's resolution

Reasoning
---------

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
- 11. ``reference_offset`` is read only in the two cycles after a CIR start, which loads it, and its clock is off
  at every other time. A demodulation with no CIR since the reset reads ``reference_time`` alone, which is 0 in both.
- 28. The capture read register loads every cycle instead of after each accepted read. The pulse correlator and
  the result reader take replay words only with ``replay_valid``, and the register holds the same word in that
  cycle. The correlator bank takes the bus on every cycle of a CIR, but the words outside the valid ones land before
  the first pass clear or after the flush, and no unload reads them. A capture write that met a replay read would
  show the mutant, because the dropped read leaves the design on the previous word. The sequencer never lets the
  two meet, and replay holds come only from the dump, which runs alone.
- 29. The multiplier's clock runs while it is idle, so ``step_q`` counts up to 31 after a reset and stays there.
  A start loads ``step_q`` with 0 before ``busy_q`` rises, ``done`` needs ``busy_q``, and the operand registers
  change only on a start or while busy. This is the design with the gate's test enable high.
- 97. The low half of the carrier turn-back phase adds the rate on every cycle of the operation but the chip-sum
  cycle. The high half still adds the rate's high half once per chip, with a carry from the wrong low half, so
  the angle of chip j is off by at most j units of 2^-16 turn plus the low byte, under 0.2 degrees at chip 30.
  ``PULSE_CORRELATION`` is a magnitude, and a turn this small moves it by about 0.05 of a unit. Only a rounding
  boundary could move it by one unit, and the specification allows 4.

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

Correction
----------

The reading of 11 above is wrong. The mutant holds bit 4 of the multiplexer output, which is the register's next
value at every load and not only in reset, so a CIR whose ``CIR_START + 620`` has bit 4 clear takes its reference
16 words late. A simulation of the command's mutated netlist later moved soft record words by one LSB in drift20,
phr_rate and demod_frames, where the bench compares decisions only (runs/bench-time.rst).

Not run
-------

No proof was run on any survivor outside the command. The mutants other than 97 were not simulated beyond the
sign-off run's own bench runs. The mutant check was not run again, since the bench is unchanged and the score
stays 25 of 30.
