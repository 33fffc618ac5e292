Tenth full pass: the rebuilt upper clock tree, routed
=====================================================

Run full-10 is ``make signoff NUM_CORES=12 RUN=full-10`` on a clean clone of commit 8c5c0a9, with an empty build
folder, started at 11:36. It is the first full run of the flow's default tree since commit 6542d58 (register groups
and the rebuilt upper tree of runs/tree-spine.rst), which run full-9 did not take past detailed routing. Trial
spine-f (runs/tree-spine.rst) and two CI runs shared the machine with it, so its stage times are longer than
full-8's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 11:40:04, 11:41:57, 11:58:05
     -
   * - Clock trees
     - 12:07:56
     - 62 clock gates split into 96 copies, 54 stage buffers; clk_adc upper tree 284 sinks, clk_cfg 94 sinks,
       19 branch drivers; 330 gates to ICGx5
   * - Shift stage, hold stage
     - 12:11:51, 12:19:44
     -
   * - Global routing and its hold sessions
     - 12:42:42
     - no overflow
   * - Detailed routing
     - 16:20:13
     - 3 h 37 min 41 s, 35.9 GB peak, 0 violations; 28,140 after the first pass and 3,378 after the second, whose
       82 minutes ran beside the trial and CI
   * - Flavour swap
     - 16:30:40
     - no hold endpoint under 0 ps at FF or TT in either mode, no cell swapped; 21 max-slew violators at SS and FF
       before and after, none at TT
   * - Fill, final report, GDS
     - 16:34
     - static drop 1.55% (final report)
   * - Sign-off command
     - running at 17:10
     - see below

Sign-off run
------------

The command was still running when this record was written. By 17:10 its log held 15 checks passed (slack 36 of
36 items, both modes at SS, TT and FF) and one failure::

    FAIL  electrical   9 of 13 items passed, 848 s
            fail slew/func/SS: 21 pins over; worst _099064_/B1 0.3263 ns (at most 0.32), _099012_/B2 0.3262 ns (at most 0.32)
            fail slew/func/FF: 21 pins over; worst _099064_/B1 0.3292 ns (at most 0.32), _099012_/B2 0.3291 ns (at most 0.32)

The same 21 pins fail in shift. Full-8, on the builder's tree, had no slew violator at any corner. The flavour swap
saw the 21 violators and did not repair them, since it swaps flavours only. Which net drives the 21 pins, and why
the slew repair after global routing left it, was not read. The command's verdict will be SIGNOFF FAIL on
electrical at least, and its clocks, routing, drc, rtl, gatesim and mutants checks, the own checks, the hold share
and the hold check at TT had not reported. None of full-10's figures enters the README's target table or
``signoff/pending``, which stay those of full-8.

The machine was replaced before the command ended, and full-10's build folder went with it, so it gave no verdict and none
of the checks listed below ever ran. Run full-11 (``runs/full-11.rst``) repeats the run with the slew repair of commits
8a1af0f and 5149b34.

Not checked
-----------

- The routed clock insertion and skew of the rebuilt tree (own layout checks and tree segments) did not run
  before this record.
- The hand-off target did not run.
