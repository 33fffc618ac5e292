Eighth full pass: fanout limit in the repair after global routing
=================================================================

Run full-8 is ``make signoff NUM_CORES=12 RUN=full-8`` on a clean clone of commit 801898e, with an empty build folder,
started at 03:37 and run in one go. It changes the flow of run full-7 at one point: the repair after global routing
splits nets of more than 64 loads (commit e3522db, trial fanout-64). Its placed and tree-stage databases are bit for
bit full-7's. Trial spine-e and run full-9 ran beside it on the same machine from 03:40 (runs/tree-spine.rst,
runs/full-9.rst), so its stage times are longer than full-7's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 03:37:06, 03:38:02, 03:47:45
     - ``3_place.odb`` bit for bit full-7's
   * - Clock trees
     - 03:53:51
     - ``4_1_cts.odb`` bit for bit full-7's; trim targets at SS clk_adc and clk_cfg 497 ps, clk_host 267 ps
   * - Shift stage, hold stage
     - 03:55:45, 04:00:17
     - func FF 13,112 cells, func SS 3, shift FF 1,085, shift SS 0; 14,200 in all, as in full-7
   * - Global routing
     - 04:07:34
     - no overflow; the fanout limit and slew repair inserted 47 buffers in 45 nets; setup at SS -167.5 ps before the
       setup repair, +16.2 ps after it in the multi-corner session
   * - Hold on the global routes
     - 04:13:17
     - guard: 6,527 nets of 112,197 drivers under 100 ps of setup slack at SS; func FF 25 cells, shift FF 10, TT none;
       setup at SS +7.3 ps, hold +4.7 ps at FF and +16.0 ps at TT in func; the design:SS session repaired 1,625 slew
       violators at SS with 47 buffers and 26 resized cells (108 cells in all)
   * - Detailed routing
     - 05:48:49
     - 1 h 35 min 39 s in the router, 37.1 GB peak, 0 violations after 7 iterations; 12 threads beside the trial
       and full-9's stages
   * - Flavour swap
     - 05:54:26
     - setup at SS +22.5 ps on the extracted parasitics, so no cell was swapped; hold +2.3 ps at FF and +8.7 ps at TT;
       no max-slew or max-capacitance violator at SS, TT or FF
   * - Fill, final report, GDS
     - 05:59:22
     -
   * - Sign-off command
     - 06:43 (2,625 s)
     - SIGNOFF FAIL, 26 checks passed; electrical failed on its pending row alone
   * - Own checks
     - about 06:55
     - four-state pass, scan shift pass (8 chains, 17,904 flops), floorplan check pass; layout checks and the hold
       share of commit 801898e stopped on the fanout buffers (below)

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF. Every slew and capacitance item passed; the electrical check
failed on one item, the pending row of 801898e that named full-7's slew miss, which the command asks to remove once
nothing fails under it::

    PASS  lvs          7 of 7 items passed, 377 s
    FAIL  electrical   13 of 14 items passed, 496 s
            fail pending/*: nothing fails under the pending row uwb_analyzer:electrical: remove the row
    PASS  slack        36 of 36 items passed, 501 s
    PASS  clocks       13 of 13 items passed, 1188 s
    PASS  drc          3 of 3 items passed, 2179 s
    PASS  rtl          6 of 6 items passed, 2528 s
    PASS  mutants      2 of 2 items passed, 2625 s
    SIGNOFF FAIL uwb_analyzer (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +28.6
     - +133.7
     - +186.6
   * - Hold, func and shift (ps)
     - +22.9
     - +8.7
     - +2.3
   * - Worst slew (ns, limit 0.32)
     - 0.298 at ``_125831_/A1``
     - 0.2672 at ``_099064_/B1``
     - 0.2754 at ``_099064_/B1``
   * - Worst capacitance (fF, limit 23.04)
     - 16.34
     - 16.39
     - 16.45
   * - Clock slew at TT
     -
     - 43.2 ps on ``u_pulse_tracker/symbol_q[5]``, no pin over 60 ps
     -

Shift setup is +4,412 ps at SS. Port skew at the port registers is 13.7 ps for clk_adc and 17.1 ps for clk_host at SS.
Static drop is 1.80% on VDD and 1.66% on VSS, power in the workload 98.35 mW. The RTL comparison proved 107 of 107
outputs and 19,018 of 19,018 register next states. Mutants read 27 of 30 (survivors 0, 1 and 29) and 18 of 20.
The figures match trial fanout-64, which redid full-7 from global routing with the same limit (runs/fanout-64.rst).

The command's whole run on full-8's build folder again, with the electrical row taken out of the pending list (commit
228f978), is in section Sign-off with the pending list of 228f978: it gave no verdict.

Own checks
----------

The own checks of 801898e stopped on full-8's final database: ``layout: func at SS failed`` and ``hold: FAIL 46 buffers
of no known origin, prefixes ['fanout']``, since the fanout limit names its buffers ``fanoutN``, a name the cell classes
did not know. Commit 86dd88f counts them as repair buffers. The checks were then run on full-8's final database and
extracted parasitics by the scripts of commits c5afe60 to cf8077d, outside make (so no flow stage could start),
writing runs/hold-share-full-8.txt, runs/hold-typical-full-8.txt and runs/clock-segments-full-8.txt. The exchange skew of
c5afe60 is taken on the registers that exchange data, as the specification defines it; the clock gating paths between
the two clocks are reported beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion at SS, clk_adc / clk_cfg / clk_host (350 / 420 / 350 ps)
     - 491.8 / 480.6 / 249.4 ps; at TT 366.9 / 357.3 / 182.2; at FF 297.3 / 291.5 / 144.4
   * - Skew at SS, clk_adc / clk_cfg / clk_host (80 ps each)
     - 91.9 / 69.3 / 38.5 ps; at TT 68.4 / 49.4 / 28.4; at FF 56.4 / 41.7 / 23.0
   * - Skew between clk_adc and clk_cfg registers that exchange data (80 ps)
     - 42.7 / 32.8 / 27.8 ps at SS / TT / FF on 4,102 paths; the 158 clock gating paths read 172.8 / 127.2 / 100.7 ps
       (not judged)
   * - Hold at TT, func / shift
     - +8.75 / +8.75 ps, equal to the sign-off command's TT figures (runs/hold-typical-full-8.txt)
   * - Hold-buffer share
     - 8.99%, 14,224 delay cells and hold buffers (runs/hold-share-full-8.txt)
   * - SLVT share
     - 6.82%
   * - Tree segments
     - 25 of 72 rows over budget (runs/clock-segments-full-8.txt)
   * - Layout checks
     - 21 of 25 pass; failing insertion_clk_adc_SS, skew_clk_adc_SS, insertion_clk_cfg_SS, insertion_clk_adc_TT

The clock trees are full-7's, so their figures differ from full-7's by the routing alone (clk_adc 490.9 ps at SS in
full-7).

Sign-off with the pending list of 228f978
-----------------------------------------

``signoff run signoff/uwb_analyzer.toml -j 8 --record`` ran from a clean clone of commit 228f978 on full-8's build
folder, started at 07:04. By 07:35 its log showed the ir and routing checks passed. The machine was shut down before
the run ended, so it gave no verdict, and full-8's build folder went with the machine. Nothing in this record rests on
that run. Run full-10 (``runs/full-10.rst``) runs the command with this pending list on a full build of the current
flow.

Hand-off
--------

``scripts/handoff.py`` of commit 228f978 on full-8's final results (outside make, so that no flow stage could start)
wrote the 50 files of the hand-off folder in 290 s with four sessions at a time (``handoff: PASS``). Its exchange
lines read 4,102 paths between clk_adc and clk_cfg with 42.7 / 32.8 / 27.7 ps of skew at SS / TT / FF (derated 44.8 /
34.5 / 29.1 ps). The folder is not committed; the hand-off target rebuilds it from a final database.

Not checked
-----------

- The routed-database ECO stays off (``HOLD_ECO=0``, runs/eco-route.rst).
- Stage times are not comparable with full-7's: other runs shared the machine.
