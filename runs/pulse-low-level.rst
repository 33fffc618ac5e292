Pulse correlation at low levels
===============================

The bench case ``+test=corners +pulse_low_level`` failed on the RTL of commit 00cf4ae. It is a perfect match of a
rectangular pulse of amplitude 1, so every non-zero chip sum is 10 or -10 and the result must be 32,768:

.. code-block:: text

   BENCH INFO perfect pulse match, amplitude 1: PULSE_CORRELATION 32524, energies 0 and 150
   BENCH FAIL perfect pulse match, amplitude 1: PULSE_CORRELATION 32524, expected 32768 within 8 (t=51152.248 ns)

Cause
-----

We traced the case through the pulse correlator and the estimator with a scratch probe (not in the repository) on
the rotation and the arithmetic units. The energies, the root (38,400 for 150 × 150) and the division were exact. The sum of the rotated chips read
3,916 where 15 chips of 263 or 264 give 3,946.

- Code chip j is zero when both code bits are 0 or both are 1. A zero chip with both bits set keeps the negative
  flag, so its rotation starts with the half-turn flip, and the flip inverts the bits of its zero input to -1. Each
  such chip added -5 to the sum. The case has six of them, which is the whole 30-unit deficit.
- The chip sum entered the rotation with 4 fraction bits. Truncation in the eleven micro-rotations and the flip's
  inversion leave an error of up to about 5 rotation LSBs per chip, which is 2% of a chip sum of 10 and much more
  of a chip sum of 1. A bit-exact copy of the datapath in Python gave 32,524 for the failing case, as the RTL did, and
  errors of 747 at chip sums of 10 and 7,915 at chip sums of 1 over random codes. The errors fall below 8 only for
  chip sums of 1,000 and more.

Fix
---

- The chip sum enters the rotation with 16 fraction bits. The rotation is 37 bits wide, the two chip sums and the
  estimator's copy of them are 42 bits (still added in halves with a registered carry), the magnitude CORDIC is 42
  bits, and the multiplier takes a 48-bit multiplicand. The dividend now drops 11 bits of the magnitude product, so
  the scale constant is unchanged. Tracking uses the same magnitude CORDIC, and its angles are unchanged because its
  inputs fit the old width.
- A zero chip still runs its rotation, which keeps the phase steps in place, but its result is not added.

The RTL adds about 165 flip-flops by count of the changed registers. The change is on commit 4ddd10c. The bench
gained two cases under ``+pulse_low_level``, both with a single-sample pulse of 1, so every chip sum is 1: one chip
against 30 zero chips with both code bits set, and the failing case's codes. The design list now runs the corner
tests with ``+pulse_low_level`` in the chained run ``+test=dump_cut_host +then=corners +pulse_low_level``.

Results
-------

``signoff run signoff/uwb_analyzer.toml -j 3 --only lock,design,bench,coverage,mutants`` on commit 4ddd10c with the
design list of the next commit (folder ``build/signoff/test1``) ended SIGNOFF PARTIAL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  coverage     9 of 9 items passed, 198 s
   PASS  bench        17 of 17 items passed, 199 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 1200 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The mutant check drew the same survivors as full-3 (the pulse correlator's turn-back survivor now stands one line
lower), so it stays open under its existing row in ``signoff/pending``. The lock check was N/A.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Chip sums of 10, 15 chips, 6 zero chips with both bits set
     - 32,524 (bench)
     - 32,768 (bench)
   * - Chip sum of 1, one chip, 30 zero chips with both bits set
     - 65,535 (Python copy)
     - 32,768 (bench)
   * - Chip sums of 1, the same codes as the first row
     - 27,792 (Python copy)
     - 32,767 (bench)
   * - The six doublet cases of ``test_pulse_match``
     - 32,766 to 32,774 (full-3)
     - 32,768 each (bench)
   * - Workload case, model 32,535 within 4
     - 32,535 (full-3)
     - 32,535 (bench)
   * - drift20 case, model 32,494 within 4
     - 32,494 (full-3)
     - 32,494 (bench)
   * - Worst error over random codes at chip sums of 1 to 163,840, no carrier
     - 7,915 (Python copy)
     - 1 (Python copy)

The Python copy is a scratch script, not in the repository. With a carrier step it read at most 5 at chip sums of 1,
where the rounded inputs are no longer a perfect match and the turn-back angle error of about 0.001 rad shows.

Not checked
-----------

- The lock check was not applicable in that checkout, which has no lock folder beside it.
- The wider rotation adds 37-bit adds in one clk_adc cycle where it had 25-bit adds. Synthesis, timing, equivalence
  and the flow have not run on this RTL. The next full run is the first to do so.
- The bench runs took 57 s in all, against 48.9 s in full-3, with the machine shared with other jobs. The limit is
  40 s, and the bench was already over it.
