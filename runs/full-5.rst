Fifth full pass: hold margins from measured losses, shift-mode hold at the inputs, long leaf nets cut
===================================================================================================

Run full-5 is ``make signoff NUM_CORES=12`` on a clean clone of commit 0caf1a6, with an empty build folder, started at
12:50. It changes the flow of run full-4 at five causes that full-4's sign-off run showed (runs/full-4.rst); the RTL,
constraints, placement and routing settings are full-4's.

It did not run in one go. The tree step stopped at 13:05 on an error of the new leaf cut (a setting read as a global
variable where the platform's tree step sources ``flow/post_cts.tcl`` inside a procedure). The fix is commit f95dd21,
and the same clone, pulled to it, went on from the tree step at 13:12 with ``make signoff NUM_CORES=12``: the stamps of
synthesis, floorplan and placement were unchanged, so those stages of the first start stand. The make was stopped again
when it reached the sign-off command at 15:31, and the pending list was rewritten from the final database
(commit 1e027be) before ``make signoff NUM_CORES=12 RUN=full-5`` ran the command and the own checks from 15:38 on the same
build, without redoing a stage.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Full-4 miss
     - Cause found
     - Change in full-5
   * - Clock slew 78.2 ps at TT on 18 pins
     - the builder left one leaf net behind u_pulse_correlator's run_clk gate on 30 registers over 99.8 × 14.9 µm
     - flow/leaf_split.tcl: a leaf net of at least 8 registers spanning more than 60 µm (half perimeter) is cut in
       two, the far half on a copy of its driver at that half's centre, before the buffer sizes and trims
   * - Functional hold -13.0 ps at FF (41 endpoints), -9.2 ps at SS (1)
     - 29 of the 41 FF misses start at clk_cfg registers of the register file, the worst into clk_adc registers of
       u_finger_search; they lost up to 24 ps between the placement estimate and the extracted result against
       the 12 ps margin. The SS miss, a scan-stitch path, lost 29.2 ps against 20.
     - hold repaired to 32 ps at SS and 18 ps at FF, with a session-only hold uncertainty of 22 ps (the
       constraints' 8 and 14 more) between clk_adc and clk_cfg
   * - Shift hold -95.0 ps from rst_host_n, about -20 ps from the AXI4-Lite inputs and -10 ps from m_axis_tready
     - the shift-mode hold sessions left every functional input alone, to protect functional setup at the ports
     - the functional SS session writes every endpoint of a functional input with its functional setup slack at
       SS; the shift-mode sessions repair hold from the inputs except into the endpoints with less than 100 ps
   * - Slew 0.3211 ns against 0.32 ns on one pin
     - the repair after global routing repairs to the limit, and the extracted wire ran over it
     - ``repair_design -slew_margin 10 -cap_margin 10`` after global routing
   * - Macro clock pins led their registers by 40 ps (the specification allows 25)
     - the branch trims aimed them 40 ps ahead
     - the trims aim them 25 ps ahead (flow/cts_trim.tcl)

Trials on full-4's databases
----------------------------

Each trial read a full-4 database (read only) in a session of 4 threads with one corner loaded and wrote to a
scratch folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Leaf cut on ``4_1_cts.odb``, TT, placement parasitics (clock wires at M5)
     - 6 leaf nets cut (the run_clk leaf of u_pulse_correlator twice); estimated worst clock slew at TT 68.0 ps at
       u_pulse_correlator/pulse_sum_i[41] before, 67.8 ps at u_pulse_estimator/u_cordic/arctangent[9] after
       (that net read under 60 ps once extracted in full-4); clock pins over 50 ps from 63 to 54
   * - Functional input endpoints, ``4_3_hold_func_SS.odb``, SS
     - 226 endpoints written, 11.2 ps (u_result_fifo/cut_gray_q[6]) to 738.5 ps (the clk_host reset synchronizer);
       the first attempt used all_fanout, which this OpenSTA does not have, and a search from the ports in a
       shift-mode session did not end in 15 min (as flow/config.mk records), so the shift sessions read the
       functional session's list
   * - Shift SS session with the list, same database
     - 47 of 226 endpoints under 100 ps left alone; worst shift hold -99.8 ps at the reset synchronizer, now in
       the repair's reach
   * - Hold sessions, uniform 28 ps at FF and 32 at SS (``4_2_shift_hold.odb``)
     - 18,145 cells at FF, +7.5% of cell area (about 11% hold share); setup at SS after it -24.8 ps
   * - FF 20 ps with the 22 ps exchange uncertainty
     - 14,362 cells, +5.9%; SS setup after it -3.3 ps (full-4: -3.2 ps)
   * - FF 18 ps with the 22 ps exchange uncertainty, SS 32 ps, both shift sessions (the committed settings)
     - FF 12,737 cells (+5.3%), SS 2, shift FF 1,096, shift SS 1; 63 of 226 input endpoints under 100 ps of
       functional setup slack; shift hold after: +18.0 ps at FF and +32.1 ps at SS on placement parasitics

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2 min 1 s
     - the netlist of full-4 (same RTL and settings)
   * - Floorplan
     - 53 s
     - the fixed outline, 239.76 × 159.84 µm
   * - Placement
     - 9 min 53 s
     - global placement 6 min 25 s on an otherwise idle machine (14 min 15 s in full-4 under load)
   * - Clock trees
     - 6 min 11 s
     - 118 builder delay buffers removed; 6 leaf nets cut (the run_clk leaf of u_pulse_correlator twice, the
       others 53 to 61 µm wide); 27 tree buffers one size up; 863 trim buffers in two passes; trim targets
       clk_adc and clk_cfg 476 ps, clk_host 259 ps at SS on placement parasitics (full-4: 488 ps)
   * - Shift stage
     - 2 min 34 s
     - clk_host mean arrival in shift mode 325.6 ps against 515.4 ps over 17,904 registers, 8 landing buffers,
       527.8 ps after
   * - Hold stage
     - 6 min 1 s
     - func FF 13,166 cells (worst hold after it +12.8 ps with the exchange uncertainty, setup at SS +7.1 ps in the
       next session); func SS 1; shift FF 1,021; shift SS 0 (no violation); 226 endpoints of functional inputs, 61
       of them under 100 ps of functional setup slack and left alone in shift mode; 14,188 cells legalized, largest
       move 11.2 µm
   * - Global routing
     - 9 min 11 s
     - 1 slew repair, setup repair on 83 endpoints (5 buffers, 53 resized, 43 of them to another threshold
       voltage, 3 clones); setup at SS +18.1 ps
   * - Detailed routing
     - 1 h 50 min 43 s, 37.1 GB
     - 27,939, 3,095, 1,953, 41, 1, 1 and 0 violations in seven passes
   * - Fill, final report, GDS
     - 4 min 19 s
     - the final database at 15:27, the GDS at 15:31

Hold on the global routes
-------------------------

While the router ran, ``5_1_grt.odb`` was timed with global-route parasitics, one corner and one mode a session
(3 threads each, a scratch script outside the repository, read only). Worst hold: func +0.5 ps at FF (one endpoint,
u_result_fifo/g_entry[2].data_q[54] SI; the next at 6.6 ps) and +28.1 ps at SS; shift -0.55 ps at FF
(u_result_fifo/m_axis_tvalid from m_axis_tready, then abort_pending_q at +0.4 and the same SI pin at +0.5) and
+8.7 ps at SS. Setup at SS +19.5 ps. Full-4's FF hold read -9.0 ps at the same point.

On the final database
---------------------

Before the sign-off command, the final database was timed with its extracted parasitics in the project's own
sessions (``scripts/timing_session.tcl``, one corner and mode each, 2 threads): hold -0.4 ps at FF in both modes on
the one SI pin above (0.4 ps of TNS), met at TT (func +9.0, shift +3.6 ps) and SS (func +23.4, shift +13.6 ps); no
slew or capacitance violator at SS; setup +26.7 ps at SS; clock pins over 60 ps at TT: 14, worst 80.3 ps at
u_result_fifo/g_entry[0].data_q[23]. That leaf net, clknet_3_5_0_u_result_fifo/g_entry[0].entry_clk, has 14
registers within 19 × 9 µm and its BUFx8 driver 21 to 40 µm west of them: the leaf cut looks at the registers'
spread only.

Sign-off command
----------------

``signoff run signoff/uwb_analyzer.toml -j 8 --record`` in the make, on the final database, with the pending list of
commit 1e027be (15:38 to 16:19). Summary, in the order the checks ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no copy of the locked limits beside the clone, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  crossings    8 of 8 items passed, 119 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 272 s
   PASS  parasitics   3 of 3 items passed, 355 s
   PASS  electrical   13 of 13 items passed, 355 s
   OPEN  slack        34 of 36 items passed, 358 s
   PASS  corners      11 of 11 items passed, 358 s
   PASS  coverage     9 of 9 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 940 s
   PASS  constrained  19 of 19 items passed, 940 s
   OPEN  clocks       11 of 13 items passed, 940 s
   PASS  sdc          24 of 24 items passed, 941 s
   PASS  bench        16 of 16 items passed, 972 s
   PASS  macros       11 of 11 items passed, 1117 s
   PASS  power        5 of 5 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  gatesim      22 of 22 items passed, 2164 s
   PASS  rtl          6 of 6 items passed, 2357 s
   PASS  mutants      2 of 2 items passed, 2409 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN uwb_analyzer (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two open items, as the command gives them:

.. code-block:: text

   fail hold/func/FF: -0.000443 ns (at least 0), u_correlator_bank/cir_write_data[191]$_DFF_P_/QN to
     u_result_fifo/g_entry[2].data_q[54]$_DFF_P_/SI; 1 of 37025 endpoints miss, by 0.000443 ns in all
   fail hold/shift/FF: -0.000443 ns (at least 0), the same path; 1 of 37094 endpoints miss
   fail slew/func/TT: 80.281 ps (at most 60), u_result_fifo/g_entry[0].data_q[23]$_DFF_P_/CLK; 14 of 17904 pins over
   fail slew/shift/TT: 80.281 ps (at most 60), the same pin; 14 of 17904 pins over

Worst slack per mode and corner (``timing/MODE/CORNER/sta.tsv`` of the run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Hold misses
   * - func
     - SS / TT / FF
     - +26.7 / +147.0 / +196.6
     - +23.4 / +9.0 / -0.4
     - 0 / 0 / 1
   * - shift
     - SS / TT / FF
     - +4,418.9 / +4,564.8 / +4,645.4
     - +13.6 / +3.6 / -0.4
     - 0 / 0 / 1

Other figures: bench 11 runs, 32.9 s of simulation; mutants 26 of 30 (86.7%) and 18 of 20 in control logic, survivors
0, 1, 12 and 29 as in full-4; RTL comparison 107 of 107 outputs, 19,018 of 19,018 register next states, 18,996 clocks
and resets and 1,072 macro inputs proved; gate-level bench on the synthesized and final netlists, 11 runs each from
four initial states; static drop 1.80% on VDD (12.6 mV) and 1.66% on VSS; power 98.2 mW; cell area 16,144.9 µm²; wire
635,654 µm; DRC 0 on the deck's 77 windows; LVS pass. The lock row is N/A because the clone holds no copy of the
locked limits beside it.

Own checks
----------

In the same make, after the command (16:19 to 16:41):

- ``make four-state``: FOUR_STATE PASS, 15 control outputs known from clk_host edge 16 of reset to the end.
- ``make scan-shift``: SCAN_SHIFT PASS, 8 chains, 17,904 flops, 2,715 shift cycles (399 s).
- ``make layout-checks`` (``build/layout_checks/layout_checks.txt``), 19 of 25 rows pass (full-4: 15):

.. code-block:: text

   FAIL insertion_clk_adc_SS             466.79 ps  limit 350
   FAIL skew_clk_adc_SS                   89.33 ps  limit 80
   FAIL insertion_clk_cfg_SS             454.60 ps  limit 420
   PASS skew_clk_cfg_SS                   60.73 ps  limit 80
   PASS insertion_clk_host_SS            240.35 ps  limit 350
   PASS skew_clk_host_SS                  33.90 ps  limit 80
   FAIL skew_exchange_SS                 146.60 ps  limit 80
   PASS insertion_clk_adc_TT             345.94 ps  limit 350
   PASS skew_clk_adc_TT                   64.72 ps  limit 80
   PASS insertion_clk_cfg_TT             341.40 ps  limit 420
   PASS skew_clk_cfg_TT                   46.44 ps  limit 80
   PASS insertion_clk_host_TT            176.83 ps  limit 350
   PASS skew_clk_host_TT                  25.81 ps  limit 80
   FAIL skew_exchange_TT                 107.42 ps  limit 80
   PASS hold_buffer_share                  8.97 %   limit 10
   PASS slvt_share                         6.81 %   limit 35
   PASS hold_typical_func                  9.02 ps  limit 0
   PASS insertion_clk_adc_FF             281.88 ps  limit 350
   PASS skew_clk_adc_FF                   55.32 ps  limit 80
   PASS insertion_clk_cfg_FF             278.88 ps  limit 420
   PASS skew_clk_cfg_FF                   39.11 ps  limit 80
   PASS insertion_clk_host_FF            141.54 ps  limit 350
   PASS skew_clk_host_FF                  21.65 ps  limit 80
   FAIL skew_exchange_FF                  84.69 ps  limit 80
   PASS hold_typical_shift                 3.60 ps  limit 0

- ``make hold-share RUN=full-5``: 8.97%, PASS (runs/hold-share-full-5.txt): 14,187 cells, 1,447.9 µm² over
  16,144.9 µm² of standard cells (full-4: 5.44%).
- ``make hold-typical RUN=full-5``: PASS, func +9.02 ps and shift +3.60 ps, equal to the command's TT sessions
  endpoint for endpoint (runs/hold-typical-full-5.txt).
- ``make clock-segments RUN=full-5``: FAIL, 23 of 72 rows over budget (runs/clock-segments-full-5.txt). At SS: clk_adc pin to root mux
  98.6 ps against 90, root to the gates up to 284.4 ps against 125, gate to register up to 156.9 ps against 90, ungated
  registers up to 359.2 ps against 250; clk_cfg root to gates up to 325.9 ps; the gates 28.6 ps at most against 35;
  clk_host within every row. Macro lead 4.7 to 34.0 ps at SS (25 allowed; full-4 26.4 to 55.6), within 25 ps at TT and FF.
- ``scripts/check_floorplan.py``: PASS, 0 failures; starting utilization 56.74% (13,875.0 µm² of cells over 24,453.6 µm²
  placeable).

Afterwards the own rows of the pending list were rewritten from these figures: the two TT rows of clk_adc went, since
they pass, the other clock rows carry full-5's figures, and a row for the segment budget came in. The command's rows
(slack, clocks) are the ones it ran with.

What full-5 changed
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Full-4
     - Full-5
   * - Functional hold, worst at SS / TT / FF
     - -9.2 / -12.4 / -13.0 ps (1 / 12 / 41 endpoints)
     - +23.4 / +9.0 / -0.4 ps (0 / 0 / 1)
   * - Shift hold, worst at SS / TT / FF
     - -95.0 / -75.6 / -62.6 ps (64 / 76 / 106)
     - +13.6 / +3.6 / -0.4 ps (0 / 0 / 1)
   * - Setup at SS
     - +18.0 ps
     - +26.7 ps
   * - Slew limit
     - one pin at 0.3211 ns against 0.32
     - met
   * - Clock slew at TT
     - 78.2 ps on 18 pins (run_clk leaf of u_pulse_correlator)
     - 80.3 ps on 14 pins (entry 0 leaf of u_result_fifo)
   * - clk_adc insertion / skew at SS, nominal
     - 481.4 / 108.7 ps
     - 466.8 / 89.3 ps
   * - clk_adc to clk_cfg skew at SS / TT / FF
     - 173.4 / 128.0 / 102.0 ps
     - 146.6 / 107.4 / 84.7 ps
   * - Hold-buffer share
     - 5.44% (8,263 cells)
     - 8.97% (14,187 cells)
   * - Sign-off command
     - OPEN, 25 passing; slack, clocks, electrical open
     - OPEN, 25 passing; slack, clocks open

Remaining causes and what follows
---------------------------------

- The one hold miss at FF is a scan stitch into a register of the result FIFO whose capture clock is about 70 ps later than
  the launch clock at FF. The hold sessions repaired it to 18 ps on placement parasitics; the global routes read 0.5 ps and
  the extraction -0.4 ps. It is a clock-skew case, like the exchange paths, that the margin at FF does not cover.
- The clock slew miss is a leaf net whose driver stands 21 to 40 µm from its 14 registers. The leaf cut needs to judge
  the span of the net with its driver, or to move a leaf driver to its registers.
- The trees stay over the specification's insertion and skew limits at SS and over the segment budget: the remedy is a
  tree built to the budget, not a further trim.

From the repository, and CI
---------------------------

A second whole sign-off run from the repository (``signoff run signoff/uwb_analyzer.toml -j 6`` in the working copy of
commit 50c67c7, with ``build`` on full-5's build folder, so that the lock is compared) started at 16:41 beside the CI run
of the same commit. Before it was stopped at 16:57 to give the machine to CI, it had lock PASS (2 of 2), slack OPEN and
placement, size, structure, grid, design, equiv, crossings, LVS, parasitics, electrical, corners, bench and coverage
PASS; the other checks had not ended. It gave no verdict.

The CI run of commit 50c67c7 beside it failed on the mutant score: 25 of 30 (83.3%, at least 85), where full-5's run read
26 of 30. Mutant 30 (``busy_q`` stuck at 1 in the multiplier's clock-gate enable) was proved equivalent in full-5's run and
counted as a survivor in CI's (``mutants.csv`` of each), and the bench's runs took 51 s there against 32.9 s: with the
machine loaded (load average 18 on 15 cores) the command did not decide that mutant's equivalence. The score so depends on
the load of the machine it runs on. CI was run again alone on the next commit (README).
