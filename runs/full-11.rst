Eleventh full pass: slew repair at both corners, SIGNOFF PASS
=============================================================

Run full-11 is ``make signoff NUM_CORES=12 RUN=full-11`` on a clean clone with an empty build folder, started at
18:09. It repeats run full-10 (the rebuilt upper tree, on by default) with one change, the slew repair that full-10
lacked. The clone was started at commit a5883a0 and brought to 5149b34 during placement, so make was stopped twice
and started again. Each restart resumed at the first stage whose result was missing (placement resize at 18:19, the
shift stage at 18:26), and the content stamps of every stage are those of 5149b34. No other run shared the machine
but CI on 5149b34 (18:37 to 18:58) and three short sessions that tried the slew step on the placed and tree-stage
databases.

Cause and fix
-------------

Full-10's sign-off run failed electrical on 21 pins at 0.3263 ns at SS and 0.3292 ns at FF, against 0.32 ns.
The worst two, ``_099064_/B1`` and ``_099012_/B2``, are AOI22 and AO32 inputs of the slot-select decode in
``u_result_reader``. Full-8 read the same pin at 0.2754 ns at FF, so the net was close to the limit before the tree
changed. The slew repair on the global routes ran at SS alone with 10% margin. Those pins read at most 0.288 ns there,
and the extracted result came out at least 13% higher, more at FF. Two changes followed:

- Commit 8a1af0f repairs slew on the global routes at SS and at FF, to 20% inside the limit (``HOLD_GRT_SLEW_MARGIN``).
- Commit 5149b34 adds slew sessions at SS and FF to the flavour swap on the routed database. Each gives the LVT
  driver of a net over the limit its SLVT twin, which needs no new wire. A trial on full-11's tree-stage database
  with placement parasitics and a 100 ps limit swapped 414 of 430 drivers in its first round and listed the 166
  drivers still over the limit after it, which had no faster twin.

On full-11 the SS session inserted 70 buffers and resized 30 cells, and the FF session found nothing more to do. No
pin was over the limit on the extracted parasitics, so the slew sessions of the flavour swap swapped nothing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 18:11:19, 18:12:10, 18:21:05
     - starting utilization 56.74% (``scripts/check_floorplan.py``)
   * - Clock trees
     - 18:26:44
     - as full-10: 330 gates to ICGx5, clk_adc upper tree 284 sinks, clk_cfg 94, 19 branch drivers
   * - Shift stage, hold stage
     - 18:28:54, 18:32:58
     - func FF 12,591 cells, func SS 3, shift FF 715, shift SS 10
   * - Global routing
     - 18:39:56
     - no overflow; 51 buffers in 47 nets in the repair after global routing
   * - Hold and slew on the global routes
     - 18:47:13
     - guard 6,769 nets; func FF 4 cells, shift FF 2, TT none; 1,755 slew violators at SS before the design
       sessions, none after (design:SS 70 buffers and 30 resized cells, design:FF none); setup at SS +13.6 ps, hold at
       FF +8.4 ps
   * - Detailed routing
     - 20:45:25
     - 1 h 52 min 51 s, 35.75 GB peak, 0 violations after 7 iterations (28,179, 3,388, 2,297, 45, 3, 3, 0)
   * - Flavour swap
     - 20:51:53
     - setup at SS +10.9 ps, no cell swapped; no slew or capacitance violator at SS, TT or FF; no hold endpoint under
       0 ps at FF or TT in either mode
   * - Fill, final report, GDS
     - 20:56:31
     -
   * - Sign-off command
     - about 21:45 (2,412 s for its last check)
     - SIGNOFF PASS, 27 checks passed
   * - Own checks
     - 21:56
     - four-state pass, scan shift pass, floorplan check pass; layout checks 24 of 25, segment budget 18 of 72 rows
       over; hold share and hold at TT pass

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF::

    PASS  electrical   13 of 13 items passed, 517 s
    PASS  slack        36 of 36 items passed, 520 s
    PASS  clocks       13 of 13 items passed, 1824 s
    PASS  drc          3 of 3 items passed, 2060 s
    PASS  routing      6 of 6 items passed, 2231 s
    PASS  rtl          6 of 6 items passed, 2380 s
    PASS  mutants      2 of 2 items passed, 2412 s
    SIGNOFF PASS uwb_analyzer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable, since from the clone's folder the command found no locked copy of the limits to
compare against. The pending list then held only the project's own rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-8
     - full-10
     - full-11
   * - Setup, func, SS / TT / FF (ps)
     - +28.6 / +133.7 / +186.6
     - slack check passed
     - +10.9 / +142.3 / +193.8
   * - Hold, func, SS / TT / FF (ps)
     - +22.9 / +8.7 / +2.3
     - slack check passed
     - +30.8 / +22.8 / +9.3
   * - Hold, shift, SS / TT / FF (ps)
     - +22.9 / +8.7 / +2.3
     - slack check passed
     - +16.3 / +13.2 / +7.7
   * - Worst slew, SS / TT / FF (ns, limit 0.32)
     - 0.298 / 0.2672 / 0.2754
     - 0.3263 / not read / 0.3292
     - 0.2964 / 0.2837 / 0.2934, at ``_099003_/B2``
   * - Clock slew at TT (ps, limit 60)
     - 43.2
     - not read
     - 50.5
   * - Static drop, VDD / VSS
     - 1.80% / 1.66%
     - 1.55% (final report)
     - 1.83% / 1.69%
   * - Power in the workload (mW)
     - 98.35
     - not read
     - 104.09

The worst setup path at SS is ``u_clock_reset/delay_q[7]`` to the enable of ``clkgate_group_43``. Capacitance is at
most 14.14 fF (23.04 allowed). The RTL comparison proved 107 of 107 outputs and 19,018 of 19,018 register next states.
Mutants read 27 of 30 (survivors 0, 1 and 29) and 18 of 20. Port skew is 9.9 ps for clk_adc and 12.0 ps for
clk_host at SS.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - full-8
     - full-11
   * - Insertion at SS, clk_adc / clk_cfg / clk_host (350 / 420 / 350 ps)
     - 491.8 / 480.6 / 249.4
     - 384.4 / 400.7 / 237.8; at TT 295.9 / 303.3 / 174.6; at FF 248.6 / 250.2 / 139.4
   * - Skew at SS, clk_adc / clk_cfg / clk_host (80 ps each)
     - 91.9 / 69.3 / 38.5
     - 67.0 / 66.3 / 30.1; at TT 47.4 / 46.7 / 23.9; at FF 40.9 / 38.9 / 20.8
   * - Skew between clk_adc and clk_cfg registers that exchange data (80 ps)
     - 42.7 / 32.8 / 27.8
     - 38.3 / 25.4 / 21.6 at SS / TT / FF on 4,102 paths; the 168 clock gating paths read 96.0 / 77.8 / 67.8
       (not judged)
   * - Hold at TT, func / shift
     - +8.75 / +8.75
     - +22.85 / +13.23, equal to the command's TT figures (runs/hold-typical-full-11.txt)
   * - Hold-buffer share
     - 8.99%
     - 8.36%, 13,324 cells (runs/hold-share-full-11.txt)
   * - SLVT share
     - 6.82%
     - 6.98%
   * - Tree segments over budget
     - 25 of 72
     - 18 of 72 (runs/clock-segments-full-11.txt)
   * - Layout checks
     - 21 of 25
     - 24 of 25, failing insertion_clk_adc_SS

The rebuilt upper tree takes clk_adc insertion at SS from 491.8 to 384.4 ps, and clk_adc skew, clk_cfg insertion
and clk_adc insertion at TT now meet their limits. It stays the flow's default. The remaining clk_adc miss at SS
lies in the path from the root mux output to the gates, up to 232.7 ps against 125 in the budget::

    clk_adc   clock pin to root mux output                   1    91.52    91.52    91.52      90  FAIL
    clk_adc   root mux output to gate clock pins           233   151.79   202.79   232.65     125  FAIL
    clk_adc   gate output to register clock pins         12054    25.00    47.54   105.26      90  FAIL
    clk_adc   insertion, against the limit               15918   331.98   366.56   384.44     350  FAIL

Hand-off
--------

``scripts/handoff.py`` of commit 5149b34 ran on full-11's final results outside make, so that no flow stage could
start. It wrote the 50 files of the hand-off folder in 300 s with four sessions at a time (``handoff: PASS``). Its
mean clock arrivals at the registers, from which the port budgets count, read (derated, ps)::

    clock           SS       TT       FF
    clk_adc      357.1    275.2    229.6
    clk_cfg      362.9    275.9    228.0
    clk_host     224.6    164.3    130.4
    scan_clk     368.3    280.0    230.8

The folder is not committed; the hand-off target rebuilds it from a final database.

Not checked
-----------

- The routed-database ECO stays off (``HOLD_ECO=0``, runs/eco-route.rst). The slew sessions on the routed
  database had nothing to swap, so this run does not show them mending a violation.
- The run was stopped and resumed twice during placement and the tree stage, so it is not a run in one go and
  cannot serve as the release run.
