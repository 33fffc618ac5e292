Twelfth full pass: the whole SLVT clock tree, SIGNOFF PASS with clk_adc at 331 ps
==================================================================================

Run full-12 is ``make -k signoff handoff final NUM_CORES=12 RUN=full-12 TREE_SLVT=1`` on a clean clone of commit
36c1cb4 with an empty build folder, in one go from 14:45 to 18:41. It builds release 1.0's design with the
plan's revision after release 1.0: every clock-tree cell takes its SLVT twin, the builder's buffer below every gate
comes out, gates slower than 35 ps at SS are split across copies, and upper nets that the copies crowd are cut
(runs/tree-spine.rst, trial spine-h4). ``TREE_SLVT`` is 0 by default at 36c1cb4, so the variable is given on make's
command line. No other run shared the machine but short timing sessions on this run's results.

Its placement and tree step equal those of the trials: ``4_1_cts.odb`` is byte for byte spine-h4's (sha1
70ea56b521bd...), and the placement is the one on which spine-h0 repeats run release-1.0's tree step.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 14:46:26, 14:47:08, 14:54:07
     -
   * - Clock trees
     - 15:00:57
     - 4,462 tree cells, 3,751 swapped to SLVT; 86 gate copies for gate delay, 3 upper nets cut, 885 trims; trim
       target 351 ps for clk_adc and clk_cfg, 220 ps for clk_host; one enable driver (NAND2x1) to SLVT; setup at SS
       at the gate enables +32.4 ps, other endpoints +22.5 ps
   * - Shift stage, hold stage
     - 15:02:48, 15:06:26
     - 5 SLVT landing buffers; func FF 11,738 cells, func SS 1, shift FF 761, shift SS 0
   * - Global routing
     - 15:12:36
     - setup at SS after the repair +15.1 ps; gate enables +38.1 ps (``grt: setup at SS, gate enables ...``)
   * - Hold and slew on the global routes
     - 15:19:23
     - guard 5,554 nets; func FF 4 cells (+6.3 to +9.1 ps), shift FF 1 (+1.8 to +9.1 ps), func TT +20.9 ps and
       shift TT +13.5 ps with none; 1,786 slew violators at SS before the design sessions, none after (design:SS 71
       buffers and 32 resized cells, design:FF none); hold at SS func +34.6 ps
   * - Detailed routing, flavour swap, fill, GDS
     - 17:31:53
     - 0 violations after the router's iterations (27,957, 3,261, 2,236, ..., 5, 5, 0)
   * - Sign-off command
     - about 18:20 (2,634 s for its last check)
     - SIGNOFF PASS, 28 checks passed
   * - Own checks, hand-off, picture
     - see below
     -

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF, with the lock compared::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 906 s
    PASS  clocks       13 of 13 items passed, 1850 s
    PASS  ir           2 of 2 items passed, 1929 s
    PASS  drc          3 of 3 items passed, 2121 s
    PASS  routing      6 of 6 items passed, 2356 s
    PASS  mutants      2 of 2 items passed, 2627 s
    PASS  rtl          6 of 6 items passed, 2634 s
    SIGNOFF PASS uwb_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - full-12
   * - Setup, func, SS / TT / FF (ps)
     - +10.9 / +142.3 / +193.8
     - +18.8 / +135.9 / +187.3
   * - Hold, func, SS / TT / FF (ps)
     - +30.8 / +22.8 / +9.3
     - +34.7 / +20.1 / +6.4
   * - Hold, shift, SS / TT / FF (ps)
     - +16.3 / +13.2 / +7.7
     - +10.2 / +7.4 / +2.6
   * - Clock slew at TT (ps, limit 60)
     - 50.5
     - 52.4
   * - Clock skew, port skew (ps)
     - not recorded
     - 63.4, 46.3
   * - Static drop, worse rail
     - 1.83% (VDD)
     - 2.00%
   * - Power in the workload, total / clock / leakage (mW)
     - 104.09 / 18.4 / not recorded
     - 108.63 / 22.92 / 2.47
   * - Mutants
     - 27 of 30 and 18 of 20
     - 27 of 30 (survivors 0, 1 and 29) and 18 of 20

The worst setup path at SS is ``u_clock_reset/delay_q[7]`` to ``u_burst_demodulator/u_start_phase/reference_offset[7]``,
a register path; no gate enable is the worst path at SS. The shift-mode hold slack is the smallest of the run (+2.6
ps at FF, ``m_axis_tready`` to ``u_result_fifo/m_axis_tvalid``), against +7.7 ps in release-1.0. The SLVT tree costs
4.5 mW of clock power in the workload.

Own checks
----------

``make signoff`` ran the four-state run, the scan shift simulation, the floorplan check, the layout checks, both hold
reports and the segment report after the command::

    FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
    SCAN_SHIFT PASS: 8 chains, 17904 flops, 2715 shift cycles, 420 s
    layout: 25 of 25 pass

.. list-table::
   :header-rows: 1

   * - Check
     - release-1.0
     - full-12
   * - Insertion at SS, clk_adc / clk_cfg / clk_host (350 / 420 / 350 ps)
     - 384.4 / 400.7 / 237.8
     - 331.2 / 342.5 / 209.4
   * - Insertion at TT
     - 295.9 / 303.3 / 174.6
     - 263.6 / 270.4 / 158.7
   * - Insertion at FF
     - 248.6 / 250.2 / 139.4
     - 228.4 / 232.2 / 131.1
   * - Skew at SS / TT / FF, clk_adc (80 ps)
     - 67.0 / 47.4 / 40.9
     - 62.1 / 50.6 / 45.3
   * - Skew at SS / TT / FF, clk_cfg
     - 66.3 / 46.7 / 38.9
     - 56.4 / 43.9 / 38.5
   * - Skew at SS / TT / FF, clk_host
     - 30.1 / 23.9 / 20.8
     - 33.7 / 27.0 / 23.2
   * - Skew between clk_adc and clk_cfg registers that exchange data, SS / TT / FF (80 ps)
     - 38.3 / 25.4 / 21.6
     - 33.2 / 27.3 / 24.1 on 4,102 paths; the 174 clock gating paths read 80.2 / 65.9 / 59.6 (not judged)
   * - Hold at TT, func / shift
     - +22.85 / +13.23
     - +20.15 / +7.39
   * - Hold-buffer share
     - 8.36%
     - 7.88%, 12,505 hold cells on the final database at SS
   * - SLVT share
     - 6.98%
     - 11.30%

The routed, extracted clk_adc insertion at SS is 77.1 ps below the tree step's estimate on placement parasitics with
the platform's clock wire RC (331.2 against 408.3 ps in spine-h4), against 90.6 ps in full-11. clk_adc meets the 350 ps
limit with 18.8 ps to spare and the plan's 345 ps aim with 13.8 ps.

The segment report passes its 18 targets and lists 8 of 63 rows over their budget (runs/clock-segments-full-12.txt).
The clk_adc root mux output reaches the gates in up to 185.1 ps at SS against 155, and a gate reaches its registers in
up to 68.0 ps against 60. Neither costs the insertion limit. The pin to the root mux output reads 90.7 ps against 92.
The macro lead reads up to 35.8 ps at SS (u_capture_buffer/u_bank3), 28.6 ps at TT and 25.4 ps at FF, against 25 ps
(release-1.0: 32.7 ps at SS). With the builder's buffer gone below the gates, the registers sit one level nearer the
root while each macro keeps its tap two levels above its registers' leaf net.

Hand-off and picture
--------------------

``make handoff`` wrote the 50 files of the hand-off folder (``handoff: PASS 50 files``, 305 s). They are not
committed; release 1.1's hand-off comes from its release run. The layout picture of the final database is
runs/full-12.png.

Not checked or open
-------------------

- The default is still ``TREE_SLVT=0``. Release 1.1 needs the default changed and a release run on that commit, which
  at 12 threads should repeat this run; it was not made here.
- The macro lead misses the specification's 25 ps at SS, TT and FF (R24). The macros' 50 ps input hold is met (slack
  check), so the miss costs setup margin at the macro inputs only.
- Shift-mode hold is met with less margin than in release 1.0 (+2.6 ps at FF against +7.7).
- The routed-database ECO stays off (``HOLD_ECO=0``).
- The gate-enable rule of 15 ps at the tree step is reported in the log, and no check fails on it.
