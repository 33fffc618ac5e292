Third full pass: make signoff from a clean checkout
==================================================

Run full-3 is ``make signoff NUM_CORES=12`` on a clean clone of commit a4f103d, with an empty build folder: the
RTL of commit 00cf4ae, synthesis with the flip-flops kept apart (runs/rtl-keep.rst), and every stage from there to
GDS, then the sign-off command in full and the own checks. It started at 00:22 and reached the end of detailed
routing at 02:50. The hold repair stage on the routed database, then on by default, failed in its routing session
and was stopped at 03:16. The same make was started again with ``HOLD_ECO=0`` on the same build. Every stamp up to
detailed routing was unchanged, so it ran only the copy of the router's database, fill, the final report, the GDS,
the sign-off command and the own checks. The flow's default is now ``HOLD_ECO=0``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1 min 30 s
     - 92,488 cells by the sign-off command's count, 12,007 µm² of logic (22,024 µm² with the macros)
   * - Floorplan
     - 40 s
     - 239.76 × 159.84 µm die; the step removed 115 unused instances
   * - Placement
     - 8 min
     -
   * - Clock trees and repair
     - 7 min 45 s
     - 4,519 hold buffers, hold repair stopped short (RSZ-0064)
   * - Shift-mode stage
     - 1 min 20 s
     - 691 buffers on scan_enable, 504 hold buffers, hold -390.2 to +5.0 ps (flow's view)
   * - Global routing
     - 10 min 25 s
     - no overflow, 862,333 µm; setup -3.3 ps and hold -115.3 ps in the flow's two-corner view
   * - Detailed routing
     - 1 h 58 min, 38.1 GB
     - 27,912, 3,945, 2,677, 102, 5, 0 violations after the passes
   * - Hold repair stage
     - 24 min, stopped
     - see below
   * - Fill, final report, GDS
     - 5 min
     -

Twelve threads took detailed routing from 2 h 46 min (full-2, 8 threads) to 1 h 58 min. Its first pass took 20 min
in place of 46, and the second 47 min in place of 50.

Hold repair stage
-----------------

The four repair sessions ran as in eco-1 (runs/eco-hold.rst), one corner and one mode each. The lines of their logs
that give the slack (ps) and the cells, in order:

.. code-block:: text

   eco: SS func.sdc before
   worst slack max -13.3
   worst slack min -41.8
   eco: SS func.sdc after
   worst slack max -13.3
   worst slack min 5.0
   eco: 366 cells inserted at SS
   eco: FF func.sdc before
   worst slack max 70.8
   worst slack min -31.1
   eco: FF func.sdc after
   worst slack max 70.8
   worst slack min 5.0
   eco: 2179 cells inserted at FF
   eco: SS shift.sdc before
   worst slack min 18.5
   eco: 0 cells inserted at SS
   eco: FF shift.sdc before
   worst slack min -9.1
   eco: FF shift.sdc after
   worst slack min 5.2
   eco: 6 cells inserted at FF

The routing session legalized the 2,551 new cells, stripped the wires of the 4,613 nets on them, and routed
those nets globally (29,405 µm). The detailed router then read 1,161,855 route guides, far more than those nets
have, which points to the guides of every net that the first global route stored beside their wires::

   [INFO DRT-0157] Number of guides:     1161855
       Completing 20% with 0 violations.
       Completing 30% with 1164407 violations.

It had passed 41 GB at 30% of its first pass and was stopped. A scratch session on eco-1's database of full-2 that
clears the guides of every net it did not strip (branch econext) read 49,409 guides, but its first pass walked the whole die as well, at
21.9 GB by 10% on 4 threads, and was stopped to leave memory for the sign-off run. A routing session after a
hold repair thus costs about as much as the first detailed route. Hold is to be repaired one corner a session
before detailed routing in the next run, and the stage stays off by default until then.

Whole sign-off run
------------------

``signoff run signoff/uwb_analyzer.toml -j 8 --record`` ran from the clone, so the lock check found nothing to
compare and read N/A (its line is left out of the excerpt):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  crossings    8 of 8 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  coverage     9 of 9 items passed, 176 s
   PASS  bench        17 of 17 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 318 s
   OPEN  electrical   6 of 13 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 374 s
   OPEN  slack        26 of 36 items passed, 377 s
   PASS  corners      11 of 11 items passed, 377 s
   PASS  macros       11 of 11 items passed, 791 s
   PASS  exceptions   3 of 3 items passed, 970 s
   PASS  constrained  19 of 19 items passed, 970 s
   OPEN  clocks       11 of 13 items passed, 971 s
   PASS  sdc          24 of 24 items passed, 971 s
   PASS  power        5 of 5 items passed, 1305 s
   PASS  routing      6 of 6 items passed, 1588 s
   PASS  ir           2 of 2 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  gatesim      24 of 24 items passed, 2590 s
   OPEN  rtl          5 of 6 items passed, 2734 s
   OPEN  mutants      1 of 2 items passed, 2917 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   SIGNOFF OPEN uwb_analyzer (not signed off): 22 passed; open: mutants, rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open items, each a row of ``signoff/pending``:

- slack: setup in func at SS -13.3 ps on 7 of 36,819 endpoints (``u_finger_search/request_finger[0][5]`` to
  ``u_finger_search/finger_q[73]``); func hold -41.8 ps at SS (164 endpoints), -35.6 ps at TT (460), -39.2 ps at
  FF (951); shift-mode hold -325.0 ps at SS (235), -244.5 ps at TT (531), -199.9 ps at FF (1,037), from
  ``u_result_fifo/host_cut_gray_q[3]`` to ``u_register_file/u_cut_records_sync/stage1_q[11]`` behind the divider
  gate and others; shift-mode output hold -257.5 ps at SS on 105 of 113 outputs. Setup at TT (+112.3 ps) and FF
  (+168.8 ps) and in shift mode is met.
- electrical: slew over 0.32 ns on 25 pins at SS (7 at TT, 6 at FF), worst ``scan_out_gate_7/B`` at 0.434 ns,
  mostly on nets that both modes hold constant; 16 scan ports meet logic with no buffer.
- clocks: clock slew at TT 71.5 ps against 60 ps on 35 of 17,769 clock pins.
- rtl: outputs, clocks, resets and the 1,072 macro inputs are proved equal to the RTL, but 421 of 17,856 register
  next states are not: 3 differ, 434 are undecided, and 418 RTL registers have no partner in the final netlist
  (``u_finger_search.finger_magnitude``, ``finger_q`` and ``finger_i`` among them), while 85 netlist registers carry
  generated names. The synthesized netlist had 17,872 flip-flops and the final one has 17,769 scan flip-flops, and the
  floorplan step reports ``Removed 115 unused instances and 115 unused nets``. Synthesis with the same script and RTL passed the check on
  its own netlist (runs/rtl-keep.rst), so the layout steps are the place to look; the cause was not found in this run.
- mutants: 25 of 30 against 26, the same survivors as in full-2 (runs/mutant-survivors.rst); control 18 of 20.

Figures of the run (``runs/signoff.csv``): 115,711 placed cells, 16,056 µm² of standard cells and 9,831 µm² of macros,
70.9% utilization; 660,875 µm of wire, 1,111,117 vias, no router violation; DRC 0 on 77 of the deck's
384 windows (48,156 markers in 14 rules that stock blocks break too, not judged); 98.3 mW in the workload (73.0 mW of
it the macro estimates) and 1.38% static drop (9.7 mV); bench 17 of 17 (48.9 s of simulation), coverage 98.8% of lines
and 98.0% of branches; gatesim on the synthesized and final netlists.

.. image:: final.png

The picture (``runs/final.png``) is the final database, written by the ``final.png`` rule of the Makefile.

Own checks
----------

``make signoff`` ran the own checks after the command, on the same build:

.. code-block:: text

   SCAN_SHIFT PASS: 8 chains, 17769 flops, 2703 shift cycles, 408 s
   FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
   PASS starting utilization 0.5600 (13695.0 um2 of cells, scan flops counted, over 24453.6 um2 placeable), target 0.56 +- 0.01
   PASS check_floorplan: 0 failures

   FAIL insertion_clk_adc_SS             735.03 ps  limit 350
   FAIL skew_clk_adc_SS                  201.13 ps  limit 80
   FAIL insertion_clk_cfg_SS             672.06 ps  limit 420
   FAIL skew_clk_cfg_SS                  173.89 ps  limit 80
   PASS insertion_clk_host_SS            234.85 ps  limit 350
   PASS skew_clk_host_SS                  51.31 ps  limit 80
   FAIL skew_exchange_SS                 247.52 ps  limit 80
   FAIL insertion_clk_adc_TT             549.13 ps  limit 350
   FAIL skew_clk_adc_TT                  151.64 ps  limit 80
   FAIL insertion_clk_cfg_TT             495.63 ps  limit 420
   FAIL skew_clk_cfg_TT                  126.44 ps  limit 80
   PASS insertion_clk_host_TT            172.74 ps  limit 350
   PASS skew_clk_host_TT                  37.76 ps  limit 80
   FAIL skew_exchange_TT                 182.43 ps  limit 80
   PASS hold_buffer_share                  7.64 %   limit 10
   PASS slvt_share                         6.71 %   limit 35
   FAIL hold_typical_func                -35.55 ps  limit 0
   FAIL insertion_clk_adc_FF             444.71 ps  limit 350
   FAIL skew_clk_adc_FF                  124.08 ps  limit 80
   PASS insertion_clk_cfg_FF             398.31 ps  limit 420
   FAIL skew_clk_cfg_FF                  101.70 ps  limit 80
   PASS insertion_clk_host_FF            138.06 ps  limit 350
   PASS skew_clk_host_FF                  30.61 ps  limit 80
   FAIL skew_exchange_FF                 145.62 ps  limit 80
   FAIL hold_typical_shift               -96.85 ps  limit 0

The chains hold 2,638 or 2,639 clk_adc flops each in chains 0 to 5, 1,677 clk_cfg flops in chain 6 and 259 clk_host
flops in chain 7. The tree figures are 5 to 83 ps above full-2's, with the new netlist's 208 more flip-flops and the
same tree step. The own TT hold check in shift mode reads -96.85 ps where the command reads -244.5 ps, because it
leaves the registers behind clock gates untimed like the flow; the script of branch econext, which times them, read
-244.53 ps on this database (runs/shift-gates.rst).

The make ended with status 2, from the layout checks that fail; every failing figure is a row of
``signoff/pending``. It took 2 h 28 min to the end of detailed routing, and 1 h 5 min from the restart to the end,
48 min of it the sign-off run.

``make handoff NUM_CORES=4 HOLD_ECO=0`` then wrote the hand-off views from the final database: GDS, netlist, SPEF,
both SDC files, the abstract LEF and the Liberty views at slow and fast, each corner in a session of its own.

Second whole run
----------------

With the pending list rewritten from the first run, ``signoff run signoff/uwb_analyzer.toml -j 8`` ran again on the
same build from the repository's checkout, in 47 minutes. The lock check now compares the locked files, and the
record check compares the figures with ``runs/signoff.csv`` of the first run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  crossings    8 of 8 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        17 of 17 items passed, 228 s
   PASS  coverage     9 of 9 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  parasitics   3 of 3 items passed, 389 s
   OPEN  electrical   6 of 13 items passed, 390 s
   OPEN  slack        26 of 36 items passed, 393 s
   PASS  corners      11 of 11 items passed, 393 s
   PASS  exceptions   3 of 3 items passed, 1022 s
   PASS  constrained  19 of 19 items passed, 1023 s
   OPEN  clocks       11 of 13 items passed, 1023 s
   PASS  sdc          24 of 24 items passed, 1023 s
   PASS  routing      6 of 6 items passed, 1474 s
   PASS  macros       11 of 11 items passed, 1763 s
   PASS  power        5 of 5 items passed, 1866 s
   PASS  ir           2 of 2 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  gatesim      24 of 24 items passed, 2581 s
   OPEN  rtl          5 of 6 items passed, 2623 s
   OPEN  mutants      1 of 2 items passed, 2812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN uwb_analyzer (not signed off): 24 passed; open: mutants, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every item that fails is on the pending list, and the figures lie within 2% of the first run's.

Not run or not judged
---------------------

- The routed result of the hold repair stage, as above.
- No setup repair ran after detailed routing.
- The make did not run in one go: the restart with ``HOLD_ECO=0`` reused the stages up to detailed routing through
  their content stamps, which is what a clean checkout of the new default runs, but that was not run again from an
  empty folder.
