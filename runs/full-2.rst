Second full pass: routing to GDS and the whole sign-off run
===========================================================

Run full-2 is the flow of commit 53dd920 on 8 threads, ``make final HOLD_ECO=0``: the RTL of commit 00cf4ae and the
synthesis, floorplan, placement and clock trees of run full-1 (their content stamps were unchanged, so those
stages were not run again), the shift-mode stage run again because a comment in its script had changed (the same
685 scan_enable buffers and 872 hold buffers, hold -351.1 to +5.1 ps), then global routing with the per-layer
capacity of runs/route-layers.rst, detailed routing, fill, the final report and the GDS. The hold repair stage on
the routed database (runs/eco-hold.rst) was left out with ``HOLD_ECO=0`` so that the sign-off run could start in
time; it was run on a copy afterwards.

Routing
-------

Global routing took 17 minutes and had no overflow (runs/route-layers.rst). Detailed routing took 2 h 46 min at
a peak of 35.9 GB and ended with no violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after
     - Time
   * - 0
     - 28,550 (full-1: 38,478)
     - 46 min
   * - 1
     - 3,920
     - 50 min
   * - 2
     - 2,612
     - 32 min
   * - 3
     - 88
     - 17 min
   * - 4 to 7
     - 11, 11, 5, 0
     - 11 min

The routed design has 650,683 µm of signal wire and 1,078,618 vias. After fill the final report gives a design
area of 25,841 µm², 71% of the core.

.. image:: final.png

The picture (``runs/final.png``, written by ``make final`` through ``flow/save_image.py``) is the final
database: the 16 macros in two rows along the north and south edges, logic between them, the M9 supply straps.

Whole sign-off run
------------------

``signoff run signoff/uwb_analyzer.toml -j 8 --record`` ran on the final database, its netlist and GDS, both modes at
SS, TT and FF, in 58 minutes, from a checkout of commit 53dd920 (so the lock check found no lock to compare and
reads N/A; the second run below compares it). Its verdict was FAIL, and every FAIL was the same item: a row of
``signoff/pending`` written for full-1's stopped run under which nothing fails any more ("remove the row"). The
checks whose items fail stand as OPEN (the run's check lines, the lock line left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   FAIL  antenna      0 of 1 items passed, 33 s
   FAIL  placement    4 of 5 items passed, 56 s
   PASS  size         2 of 2 items passed, 56 s
   FAIL  structure    7 of 8 items passed, 64 s
   PASS  design       14 of 14 items passed, 74 s
   FAIL  grid         7 of 8 items passed, 84 s
   FAIL  crossings    8 of 9 items passed, 215 s
   FAIL  equiv        6 of 7 items passed, 226 s
   PASS  coverage     9 of 9 items passed, 230 s
   PASS  bench        17 of 17 items passed, 331 s
   FAIL  macros       11 of 12 items passed, 419 s
   FAIL  lvs          7 of 8 items passed, 439 s
   OPEN  electrical   6 of 13 items passed, 475 s
   FAIL  parasitics   3 of 4 items passed, 479 s
   FAIL  corners      11 of 12 items passed, 482 s
   OPEN  slack        26 of 36 items passed, 483 s
   FAIL  exceptions   3 of 4 items passed, 1219 s
   FAIL  constrained  19 of 20 items passed, 1220 s
   OPEN  clocks       11 of 13 items passed, 1220 s
   FAIL  sdc          24 of 25 items passed, 1221 s
   FAIL  power        5 of 6 items passed, 1601 s
   FAIL  ir           2 of 3 items passed, 1884 s
   FAIL  routing      6 of 7 items passed, 2847 s
   FAIL  drc          3 of 4 items passed, 2883 s
   FAIL  gatesim      24 of 25 items passed, 3122 s
   OPEN  rtl          4 of 6 items passed, 3379 s
   OPEN  mutants      1 of 2 items passed, 3497 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s

So antenna, placement, structure, grid, crossings, equiv, macros, lvs, parasitics, corners, exceptions,
constrained, sdc, power, ir, routing, drc and gatesim now pass but for that item, and their rows are gone from
``signoff/pending``. The open items, each a row there:

- slack: setup in func at SS -37.3 ps on 7 of 36,403 endpoints (``u_ingress/start_time_q[31]`` to
  ``u_ingress/late_start``); func hold -35.6 ps at SS (272 endpoints), -38.2 ps at TT (599), -42.0 ps at FF
  (1,159); shift-mode hold -318.6 ps at SS (342), -246.1 ps at TT (669), -205.7 ps at FF (1,230), from
  ``u_result_fifo/cut_gray_q`` and others to clk_cfg registers behind the divider's clock gate, whose clock the
  flow's OpenSTA sessions do not propagate in shift mode; shift-mode output hold -209.7 ps at SS on 105 of 113
  outputs. Setup at TT (+110.7 ps) and FF (+167.6 ps) and in shift mode is met.
- electrical: slew over 0.32 ns on 29 pins at SS (14 at TT and FF), worst ``scan_out_gate_7/B`` at 0.519 ns, on
  nets that both modes hold constant (the scan_out gates, the root muxes' select inputs, the divider gate's test
  enable) and a few ``u_register_file`` nets; 16 ports meet logic with no buffer (``scan_clk``, ``scan_in``).
- clocks: clock slew at TT 67.6 ps against 60 ps on 25 of 17,561 clock pins.
- rtl: as on full-1 (runs/rtl-keep.rst gives the cause and the change that passes it).
- mutants: 25 of 30 against 26; control 18 of 20 (90%) passes.

Figures of the run (``runs/signoff.csv`` and ``report.json``): 113,527 placed cells, 15,793 µm² of standard cells
and 9,831 µm² of macros, 71.1% utilization; 650,684 µm of wire, 1,078,618 vias, no router violation; DRC 0
violations on the 77 of 384 windows that the deck ran on (47,205 markers in 16 rules that stock blocks break too are
not judged); 97.9 mW in the workload (73.0 mW of it the macro estimates) and 1.50% static drop (10.5 mV); bench 17
of 17 (62 s of simulation), coverage 98.8% of lines and 98.0% of branches; the bench passed on the synthesized and
the final netlist from three random starts and all ones.

Second whole run
----------------

With the pending list rewritten, ``signoff run signoff/uwb_analyzer.toml -j 8`` ran again on the same build from
the repository's checkout (commit fb9ec58; ``runs/signoff.csv`` from the first run), in 50 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  crossings    8 of 8 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  coverage     9 of 9 items passed, 326 s
   PASS  bench        17 of 17 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 367 s
   OPEN  electrical   6 of 13 items passed, 368 s
   OPEN  slack        26 of 36 items passed, 372 s
   PASS  corners      11 of 11 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  macros       11 of 11 items passed, 390 s
   PASS  power        5 of 5 items passed, 1656 s
   PASS  exceptions   3 of 3 items passed, 1956 s
   PASS  constrained  19 of 19 items passed, 1956 s
   OPEN  clocks       11 of 13 items passed, 1957 s
   PASS  sdc          24 of 24 items passed, 1957 s
   PASS  routing      6 of 6 items passed, 2152 s
   PASS  ir           2 of 2 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 2602 s
   PASS  gatesim      24 of 24 items passed, 2654 s
   OPEN  rtl          4 of 6 items passed, 2787 s
   OPEN  mutants      1 of 2 items passed, 3006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

   SIGNOFF OPEN uwb_analyzer (not signed off): 24 passed; open: mutants, rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every item that fails is on the pending list, and the run's figures lie within 2% of ``runs/signoff.csv``.

Own checks on the final database
--------------------------------

``make scan-shift``, ``make layout-checks`` and ``make four-state`` ran on the same build:

.. code-block:: text

   SCAN_SHIFT PASS: 8 chains, 17561 flops, 2670 shift cycles, 453 s
   FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end

   FAIL insertion_clk_adc_SS             684.03 ps  limit 350
   FAIL skew_clk_adc_SS                  185.63 ps  limit 80
   FAIL insertion_clk_cfg_SS             589.19 ps  limit 420
   FAIL skew_clk_cfg_SS                  143.33 ps  limit 80
   PASS insertion_clk_host_SS            229.82 ps  limit 350
   PASS skew_clk_host_SS                  50.75 ps  limit 80
   FAIL skew_exchange_SS                 210.28 ps  limit 80
   FAIL insertion_clk_adc_TT             510.17 ps  limit 350
   FAIL skew_clk_adc_TT                  141.87 ps  limit 80
   FAIL insertion_clk_cfg_TT             437.24 ps  limit 420
   FAIL skew_clk_cfg_TT                  106.42 ps  limit 80
   PASS insertion_clk_host_TT            166.94 ps  limit 350
   PASS skew_clk_host_TT                  35.54 ps  limit 80
   FAIL skew_exchange_TT                 155.81 ps  limit 80
   PASS hold_buffer_share                  7.64 %   limit 10
   PASS slvt_share                         6.17 %   limit 35
   FAIL hold_typical_func                -38.23 ps  limit 0
   FAIL insertion_clk_adc_FF             416.74 ps  limit 350
   FAIL skew_clk_adc_FF                  122.04 ps  limit 80
   PASS insertion_clk_cfg_FF             354.49 ps  limit 420
   FAIL skew_clk_cfg_FF                   88.61 ps  limit 80
   PASS insertion_clk_host_FF            132.82 ps  limit 350
   PASS skew_clk_host_FF                  28.33 ps  limit 80
   FAIL skew_exchange_FF                 124.67 ps  limit 80
   FAIL hold_typical_shift               -64.14 ps  limit 0

Insertion and skew are 5 to 60 ps below full-1's global-route figures, which used placement parasitics; they stay
far from the targets. The own TT shift-mode hold (-64.1 ps) is weaker than the command's (-246.1 ps): OpenSTA
passes no clock edge through the divider's clock gate while its test enable is held at 1, so the script, like the
flow, leaves the clk_cfg registers behind that gate untimed in shift mode. That weakness stands in
``signoff/pending`` under ``hold_typical_shift``.

Hold repair
-----------

The hold repair stage ran afterwards on a copy of the router's database (run eco-1, runs/eco-hold.rst): functional
hold at SS -35.6 to +5.0 ps with 486 buffers and at FF -36.8 to +5.0 ps with 2,887, in its own sessions. Its
routing session was stopped to keep memory for the sign-off run, so no final database has that repair yet.
