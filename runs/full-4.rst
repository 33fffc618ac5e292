Fourth full pass: hold one corner a session before routing
==========================================================

Run full-4 is ``make signoff NUM_CORES=12`` on a clean clone of commit 00aaa9a, with an empty build folder. It is the
first full run with the trees balanced by measured arrival (runs/cts-balance.rst), the clock gates' test enables at 0
in every shift-mode session (runs/shift-gates.rst), hold repaired one corner and one mode a session before global
routing, clk_host landed at the mean scan_clk arrival in shift mode, the scan ports buffered, the die outline fixed,
and the RTL without the 103 unread registers and with the low-level pulse correlation fixed (runs/pulse-low-level.rst).
It started at 06:50 and ran in one go.

An earlier start of the same flow at 06:21 was stopped in placement when the pulse fix was merged, so that the run
took the RTL that lands with it.

Hold stage trials
-----------------

The hold stage was tried on full-3's databases before the run, one corner loaded, 3 or 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - FF func on global-route parasitics, 20 ps margin, buffers only (``5_1_grt.odb``)
     - 13,867 endpoints under the margin, WNS -40.7 ps; stopped after 28 min at iteration 7,720 with 10,491 buffers
       and WNS -2.8 ps
   * - The design routed globally again in a session of its own, one cell legalized (``5_1_grt.odb``)
     - setup at SS -1.8 to -122.2 ps and hold -29.4 to -60.0 ps; 862,333 to 879,099 µm of wire and 14 extra
       congestion iterations against 6; the session had no pin access step, which the platform's runs first
   * - FF func on placement parasitics, 20 ps, buffers only (``4_2_shift_hold.odb``)
     - 16,174 endpoints under the margin; stopped at iteration 13,160 with 15,516 buffers (+4.3% area), WNS +3.0 ps
   * - FF func on placement parasitics, 12 ps, HB delay cells freed
     - 6,082 endpoints, 5,639 cells, WNS -34.0 to +12.0 ps in 3 min 22 s at 1.5 GB; legalization 44 s, largest move
       22.4 µm
   * - clk_host landing chain in shift mode (``4_1_cts.odb``)
     - mean arrival 306.7 ps against 693.5 ps over 17,769 registers, 16 buffers, 699.0 ps after

So the stage runs before global routing on placement parasitics, with HB cells, at 20 ps (SS) and 12 ps (FF).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2 min 30 s
     - 94,393 cells, 17,904 flip-flops (17,872 in full-3, less the 103 unread, plus the wider pulse path)
   * - Floorplan
     - 1 min
     - the fixed outline, 239.76 × 159.84 µm; starting utilization 56.74% (floorplan.json)
   * - Placement
     - 20 min
     - global placement took 14 min 15 s while the machine carried other jobs (6 min in full-3)
   * - Clock trees
     - 6 min 50 s
     - 118 builder delay buffers removed, 28 tree buffers one size up, 722 trim buffers; trim target 488 ps for
       clk_adc and clk_cfg and 259 ps for clk_host at SS on placement parasitics
   * - Shift-mode stage
     - 2 min 45 s
     - 19 scan port buffers, 293 buffers on the constant nets, 9 landing buffers: clk_host mean arrival 325.6 to
       551.2 ps against 527.6 ps over 17,904 registers
   * - Hold, one corner a session
     - 4 min 25 s
     - func FF 8,128 cells (8,769 endpoints, -53.7 to +12.0 ps), func SS 1, shift FF 137 (89 endpoints, -44.5 to
       +12.0 ps), shift SS none; 8,266 cells legalized
   * - Global routing
     - 10 min 40 s
     - no overflow, 808,424 µm; setup +16.1 ps at SS
   * - Detailed routing
     - 2 h 0 min 34 s, 36.1 GB
     - 26,627, 3,017, 1,923, 40, 2, 2, 0 violations after the passes
   * - Fill, final report, GDS
     - 6 min
     -

The hold sessions take about a third as many cells as full-3's two-corner repairs (8,266 against 20,327 by the
hold-share report's count) and leave the hold-buffer share at 5.44% of standard-cell area
(runs/hold-share-full-4.txt). The slow-corner session found a single endpoint under its 20 ps margin, since the
balanced trees leave SS hold with room: the SS hold of the one-corner view was +18.0 ps before it.

On the global routes, in one-corner sessions read after the run, hold was -2.4 ps at SS (one endpoint,
``u_cir_buffer/cir_read_data[41]`` SI) and -9.0 ps at FF (TNS -82.6 ps), setup +16.1 ps at SS. The FF margin of
12 ps on placement parasitics was about 21 ps short of what the global routes show at FF.

Whole sign-off run
------------------

The make's own run of the sign-off command (``--record``, 8 jobs, 46 min) ended SIGNOFF FAIL with 22 checks passing,
because the pending list still held the full-3 rows of ``rtl`` and ``mutants``, which now pass:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  bench        16 of 16 items passed, 287 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   OPEN  electrical   11 of 13 items passed, 377 s
           fail slew/func/SS: 1 pins over; worst _155789_/A1 0.3211 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed, 381 s
           fail hold/func/SS: -0.009161 ns (at least 0), u_burst_demodulator/g_finger[2].u_finger/sample_negate$_DFF_P_/QN
                to u_cir_buffer/cir_read_data[41]$_DFF_P_/SI; 1 of 37025 endpoints miss
           fail hold/func/FF: -0.01302 ns (at least 0), ...; 41 of 37025 endpoints miss, by 0.1797 ns in all
           fail hold/shift/SS: -0.094973 ns (at least 0), rst_host_n to u_clock_reset/u_host_reset_sync/stage1_q$_DFF_P_/D;
                64 of 37094 endpoints miss, by 0.6295 ns in all
   OPEN  clocks       11 of 13 items passed, 1090 s
           fail slew/func/TT: 78.17 ps (at most 60), u_pulse_correlator/pulse_sum_i[41]$_SDFFE_PP0P_/CLK; 18 of 17904 pins over
   PASS  ir           2 of 2 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 2318 s
   PASS  gatesim      22 of 22 items passed, 2564 s
   FAIL  rtl          6 of 7 items passed, 2866 s
           fail pending/*: nothing fails under the pending row uwb_analyzer:rtl: remove the row
   FAIL  mutants      2 of 3 items passed, 2901 s
           fail pending/*: nothing fails under the pending row uwb_analyzer:mutants: remove the row

Setup is met in both modes at every corner: func +18.0 ps at SS, +191.2 ps at TT and +244.5 ps at FF, worst on
``u_result_fifo/m_axis_tdata``; full-3's miss on ``u_finger_search/finger_q`` is gone after the 15 ps setup margin at
global routing. The RTL comparison proved 107 of 107 outputs and 19,018 of 19,018 register next states equal. The
mutant score is 26 of 30 over all modules (survivors 0, 1, 12 and 29) and 18 of 20 in control logic. Figures of the run
(``runs/signoff.csv``): 94,393 synthesized cells, 15,507 µm² of standard cells, 624,145 µm of wire, 97.9 mW in the
workload (73.0 mW of it in the macros by the command's power analysis), static drop 1.79% on VDD and 1.64% on VSS, coverage 98.8% of lines and
98.1% of branches.

The shift-mode misses are at functional inputs: ``rst_host_n`` into the clk_host reset synchronizer (-95.0 ps at SS) and
the AXI4-Lite inputs into clk_host registers (about -18 ps). The landing chain put the clk_host registers at the mean
scan_clk arrival, which cleared full-3's output hold on 105 outputs and left these inputs, which the shift sessions do not
repair. The worst clock slew is on ``clknet_leaf_15_u_pulse_correlator/run_clk``, a BUFx16f driving 30 registers from
x = 47 to 147 µm with 27.6 fF of wire: the leaf behind the run gate was not held to the 30 µm cluster limit.

Own checks
----------

The same make ran the own scripts on the final database after the sign-off command (the layout checks, TT hold and
hold-share reports at the scripts of commits f9cdc25 and 76c140a, which the clone had taken in by then; the flow's files were those of
00aaa9a throughout):

.. code-block:: text

   FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
   SCAN_SHIFT PASS: 8 chains, 17904 flops, 2715 shift cycles, 443 s
   PASS check_floorplan: 0 failures   (starting utilization 0.5674, target 0.56 +- 0.01)
   PASS hold buffers and delay cells 843.3 um2 (8,263 cells) over 15,507.0 um2 of standard cells: 5.44%
   FAIL hold at TT in func: -12.37 ps   (12 endpoints, the sign-off command's -12.38 ps on the same 12)
   FAIL hold at TT in shift: -75.58 ps  (76 endpoints, the sign-off command's -75.58 ps on the same 76)

Layout checks, nominal arrivals on the extracted parasitics (ps; the limits are 350 ps of insertion for clk_adc and
clk_host, 420 ps for clk_cfg, 80 ps of skew):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion clk_adc / clk_cfg / clk_host
     - Skew clk_adc / clk_cfg / clk_host
     - clk_adc to clk_cfg skew
   * - SS
     - 481.4 / 467.5 / 240.1
     - 108.7 / 63.9 / 35.1
     - 173.4
   * - TT
     - 358.4 / 350.6 / 176.2
     - 81.3 / 50.7 / 26.5
     - 128.0
   * - FF
     - 292.0 / 285.3 / 140.7
     - 69.0 / 43.7 / 21.9
     - 102.0

Full-3 read 700.0 ps of clk_adc insertion and 138.0 ps of clk_adc skew at SS on the same definition. The SLVT share is
7.19%. The make ended with status 2, from the sign-off run's verdict and the own checks that fail; every failing figure
is a row of ``signoff/pending``.

``make hold-share`` first stopped on 750 buffers of no known origin: the trims (trimbuf), the clk_host landing chain
(landbuf) and the scan port buffers (port_buffer_) are new in this flow. The report now names them as clock tree and
repair buffers (commit f9cdc25). ``make handoff RUN=full-4`` first stopped in the scan chain description at
the new scan_out port buffers, which the trace now passes; it then wrote 50 files and the manifest in 655 s, with 8
chains of 17,904 flops and no lockup latch. The manifest names commit 76c140a, the scripts' commit; the layout is that of
00aaa9a.

Second whole run
----------------

With the pending list rewritten from the first run, ``signoff run signoff/uwb_analyzer.toml -j 8 --record`` ran again on
full-4's build from the repository, where the lock is compared: it ended SIGNOFF OPEN with 25 checks passing
in 45 min, with the same figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 2651 s
   PASS  mutants      2 of 2 items passed, 2704 s
   SIGNOFF OPEN uwb_analyzer (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every item that fails is on the pending list. The slew miss is the net ``_043366_``, an INVx1 driving 22.7 fF of wire to
three loads, which the repair after global routing passed by.

Not run or not judged
---------------------

- The hold sessions' margins were set from the tree trials' spread, not measured on this run's placement; the spread
  from placement parasitics to the extracted result at FF was not measured per endpoint.
- The routed-database ECO stage was not run (``HOLD_ECO=0``); its routing part is judged in runs/eco-route.rst only.
- The shift-mode sessions leave hold at functional ports alone, so the misses at the clk_host inputs were expected
  from the tree-stage check (-62.8 ps at TT on placement parasitics) and not repaired.
- The per-segment clock arrivals (pin to root, root to gates, gate, gate to register) are not measured by a committed
  script.
- The hold reports and the layout checks ran at later commits of the scripts than the flow (f9cdc25 and 76c140a against
  00aaa9a); the flow's files are the same at all three.
- The first start of this flow at 06:21 was stopped in placement and not used.
