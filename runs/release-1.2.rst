Release run 1.2
===============

Run release-1.2 builds release 1.2: the release 1.1 design with the shared-tap carrier products and the slope term in
``CARRIER_STEP``, RTL that keeps every register name through synthesis, ABC's fanout buffers removed when the
synthesized netlist is read, and two flow changes that came out of a first layout of the same RTL (below). It ran in
two parts in one build folder, which started empty:

- The layout: ``make -k final NUM_CORES=12 RUN=release-1.2`` on a clean clone of commit 788183d, from 2026-12-24
  19:48 UTC. It was stopped twice, the clone moved forward and the same command restarted in the same folder, so that
  the content stamps rebuilt only the stages after a changed input: at 20:40, in detailed routing, to commit 175e6b9
  (tree trims), and at 20:53, before the hold stage, to commit e390a7c (scan-input release in the hold sessions on the
  global routes). The three commits differ only in ``flow/cts_trim.tcl`` and ``flow/eco_hold.tcl``, so
  synthesis, floorplan and placement of the first start are those of e390a7c, which is the release's layout commit.
- The sign-off command, the own checks and the hand-off, in the same clone on the same commit from 23:55 UTC, side by
  side so that they would end in the session: the sign-off command as ``make signoff`` calls it (``signoff run
  signoff/uwb_analyzer.toml -j 8 --record``), ``scripts/handoff.py`` as ``make handoff`` calls it but with 3 jobs,
  and the own checks one make target at a time (``four-state``, ``scan-shift``, ``layout-checks``, ``hold-share`` and
  ``clock-segments`` with ``NUM_CORES=4``, then the floorplan check), with ``hold-typical`` after the command.
  ``make -k signoff handoff final`` in one go, as the release notes give it, was not run.

The clone stood beside the project's own checkout, so the command found the locked limits and compared them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Result
   * - Synthesis, floorplan, placement (first start)
     - 19:50:16, 19:52:05, 20:00:19
     - chains 2,683 flops each on clk_adc (0 to 5), 1,821 on clk_cfg, 259 on clk_host, 18,178 in all
   * - Clock trees (second start, from 20:40:59)
     - 20:51:03
     - 4,509 tree cells, 3,859 swapped to SLVT and 650 SLVT already; 138 gate copies; 967 trims in two passes to
       366 ps for clk_adc and clk_cfg and 195 ps for clk_host, then 207 trims out in three rounds (196, 8, 3), the
       latest clk_adc register at 371 ps before the last round; setup at SS at the gate enables +21.5 ps, other
       endpoints +1.2 ps
   * - Shift stage (second start), hold stage (third start, from 20:53:41)
     - 20:53:13, 20:58:29
     - 6 SLVT landing buffers; func FF 12,515 cells, func SS 1, shift FF 1,002, shift SS 0
   * - Global routing
     - 21:08:53
     - no overflow, 847,404 µm; setup at SS after the repair: gate enables +15.6 ps, other endpoints +15.1 ps
   * - Hold and slew on the global routes
     - 21:17:34
     - guard 7,498 nets; func FF 18 cells with 2 guarded nets released for their scan inputs (the worst at -27.4 ps),
       shift FF 2 cells with 1 released (-17.2 ps), TT none; design:SS 78 buffers and 28 resized cells, design:FF none;
       after the sessions hold +8.2 ps at FF, +18.6 ps at TT
   * - Detailed routing
     - 23:40:21
     - 2 h 22 min 54 s, 36.9 GB peak; violations after the router's iterations 28,873, 3,488, 2,169, 58, 6, 18, 4, 4, 0
   * - Flavour swap, fill, GDS, picture
     - 23:48:51, 23:49:07, 23:53:59, 23:54
     - setup at SS +4.7 ps before the swap, 9 cells to SLVT for 3 endpoints, +10.0 ps after; no slew or capacitance
       violator at SS or FF; hold after the swap +9.1 ps at FF in func and -0.2 ps at one endpoint in shift, with no
       swapped cell on its path

First layout
------------

The same RTL (commit 5d864e7) was laid out once before, on 2026-12-20, under the same run name on an earlier machine,
which was replaced before its results were kept. We call it release-1.2-first here. Its figures below are those that
its logs, its sign-off output and an early hand-off folder gave at the time; no file of it is left.

- Layout from 15:38:48 to 18:51 UTC: detailed routing 2 h 15 min 35 s at 12 threads, 37.1 GB peak, 0 violations;
  global routing without overflow, 847,828 µm, setup at SS +15.1 ps.
- Tree step: 4,509 tree cells, 3,859 of them swapped to SLVT, 138 gate copies, 967 trims, trim targets 366 ps for
  clk_adc and clk_cfg and 195 ps for clk_host.
- Sign-off command: lock, size, placement, structure, design, crossings, equiv, bench, coverage, grid, lvs,
  electrical, parasitics and corners passed. The slack check failed on hold at FF in both modes, 2 of 37,835 endpoints,
  both scan inputs fed straight from a register output: ``u_capture_buffer/capture_read_data[53]`` QN into
  ``u_burst_demodulator/drift_remainder[23]`` SI (-6.0 ps) and ``u_burst_demodulator/u_combiner/partial_b[1]`` QN
  into ``u_correlator_bank/g_lane[20].u_lane/accumulator_q[13]`` SI (-2.1 ps). The checks rtl, clocks, mutants,
  gatesim and drc had not ended when the machine was replaced.
- Early hand-off summary: setup +27.3 / +131.2 / +184.4 ps at SS / TT / FF, hold +15.1 / +3.1 / -6.0 ps in both modes,
  clk_adc insertion 354.1 / 281.3 / 242.9 ps and skew 67.9 / 52.2 / 44.8 ps, clk_cfg insertion 344.8 ps at SS,
  clk_host 182.4 ps, exchange skew 28.5 ps at SS. clk_adc misses its 350 ps insertion limit at SS by 4.1 ps.
- The routed-database hold repair, tried on a copy of its results, stopped in the detailed router
  (runs/eco-route.rst).

Cause and fix: insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The trims raise every branch to the latest register arrival of the tree step (366 ps on placement parasitics with the
clock wires at M5's resistance, for clk_adc and clk_cfg). We read the tree database of this run's first start, whose
tree step repeats release-1.2-first's line for line (the same trim lines, 967 trims), with the trims in place. The
untrimmed branches' latest registers read 353.8 ps, and the trimmed ones spread from 340 to 381.7 ps, 21 of them at
380 ps or more, behind two trims of one result FIFO entry:

.. code-block:: text

   clkbuf_spine_clk_adc_1_4/Y (BUFx16f_ASAP7_75t_SL)          217.2
   trimbuf6594/Y (BUFx12_ASAP7_75t_SL)                        256.5
   clkbuf_spine_clk_adc_0_22_half/Y (BUFx16f_ASAP7_75t_SL)    280.0
   trimbuf7218/Y (BUFx12_ASAP7_75t_SL)                        312.9
   u_result_fifo/g_entry[2].u_gate/u_cell_copy_3/GCLK         342.5
   clkbuf_2_3__f_u_result_fifo/g_entry[2].entry_clk/Y         372.4
   u_result_fifo/g_entry[2].data_q[22]$_DFF_P_/CLK            381.7

A trim counts as 20 ps, but its delay with its wire and the spread of the registers below it put the latest ones past
the target. The tree step now takes out the topmost trim of a chain where the latest register below it lands 5 ps or
more past the target and the earliest would stay within 25 ps of it, for up to three rounds on a fresh estimate
(``flow/cts_trim.tcl``, commit 175e6b9). On the same tree database that took 212 trims out and the latest clk_adc
register from 381.7 to 372 ps, with the earliest at 325 ps against 340. A limit of 20 ps in place of 25 left 377 ps.

Cause and fix: hold at the scan inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold sessions on the global routes leave alone every net whose driver has less than 100 ps of functional setup
slack at SS. In this run's first start the FF functional session kept off 7,174 nets and ended at -0.2 ps against its
8 ps margin, at ``g_lane[20].u_lane/accumulator_q[13]`` SI, one of release-1.2-first's two misses. A guarded net whose
loads under the margin are all scan inputs is now released to the repair, which then buffers those SI pins alone
(``flow/eco_hold.tcl``, commit e390a7c). On the same global-route database the FF session released 3 nets and ended at
+8.2 ps with 16 cells, setup in its derated view unchanged at +105.5 ps. Two other ways to split the SI pin off, by
``insert_buffer`` and by database edits, stopped the session with a floating-point exception and with EST-0104.

The other miss, ``drift_remainder[23]`` SI, read +34.1 ps at FF on that database, with its driver's QN at 117 ps of
slew and 286 ps at SS against 0.32 ns. We take it to have lost its slack once routed, in the flavour swap that gives
the LVT driver of a net over the slew limit its SLVT twin, which no hold session puts back. The first layout's swap
log is lost, so this was not shown.

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF, with the lock compared. Its last checks and verdict::

    PASS  drc          3 of 3 items passed, 2676 s
    PASS  gatesim      22 of 22 items passed, 3096 s
    PASS  mutants      2 of 2 items passed, 3177 s
    SIGNOFF PASS uwb_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proved 107 of 107 outputs, 1,072 of 1,072 macro inputs and 18,275 of 18,275 register next states equal
to the RTL. The slack check passed 36 of 36 items, the clocks check 13 of 13 (clock slew 52.3 ps at TT), electrical
13 of 13 (slew at most 0.3048 ns at SS), and the static drop is 1.94% on VDD. Power in the workload is 109.37 mW.

Own checks and hand-off
-----------------------

The own checks, one make target at a time beside the command, all passed::

    FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
    SCAN_SHIFT PASS: 8 chains, 18178 flops, 2747 shift cycles, 404 s
    PASS insertion_clk_adc_SS             340.50 ps  limit 350
    PASS skew_clk_adc_SS                   70.40 ps  limit 80
    PASS insertion_clk_cfg_SS             339.00 ps  limit 420
    PASS skew_exchange_SS                  28.10 ps  limit 80
    PASS hold_buffer_share                  8.29 %   limit 10
    PASS slvt_share                        11.92 %   limit 35
    PASS hold_typical_func                 18.62 ps  limit 0
    PASS hold_typical_shift                10.52 ps  limit 0
    layout: 25 of 25 pass
    PASS hold buffers and delay cells 1,375.9 um2 (13,481 cells) over 16,595.2 um2 of standard cells (113,690 cells): 8.29%, target under 10%
    PASS 18 of 18 targets met
    PASS starting utilization 0.5660 (13841.1 um2 of cells, scan flops counted, over 24453.6 um2 placeable), target 0.56 +- 0.01
    PASS check_floorplan: 0 failures

The segment report (runs/clock-segments-release-1.2.txt) lists 6 of 63 rows over budget, against 11 in release-1.1: at
SS the clk_adc pin to the root mux output at 97.86 ps against 92, the root mux output to the gates at 193.52 ps
(clk_adc) and 216.05 ps (clk_cfg) against 155, and the macro clock lead at 31.17 ps against 25. The hold-buffer share
is in runs/hold-share-release-1.2.txt. The TT hold report (runs/hold-typical-release-1.2.txt, run after the command) reads +18.62 ps in func and
+10.52 ps in shift.

``scripts/handoff.py`` wrote the 50 files of the hand-off folder and its manifest in 431 s, each naming run release-1.2
and commit e390a7c. Its timing summary (``reports/summary.txt``), each corner and mode in a session of its own:

.. code-block:: text

    mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing  outputs
    func   SS           12.4        0.0        0       29.3        0.0        0        0
    func   TT          119.8        0.0        0       18.6        0.0        0        0
    func   FF          175.6        0.0        0        9.1        0.0        0        0
    shift  SS         4407.0        0.0        0       15.8        0.0        0        0
    shift  TT         4545.0        0.0        0       10.5        0.0        0        0
    shift  FF         4615.1        0.0        0        2.8        0.0        0        0

    clock     corner  sinks  insertion            earliest              skew
    clk_adc   SS      16130      340.5 (  357.5)     270.1 (  256.6)    70.4 (  100.9)
    clk_adc   TT      16130      274.5 (  288.2)     216.3 (  205.5)    58.2 (   82.8)
    clk_adc   FF      16130      240.4 (  252.4)     187.3 (  178.0)    53.1 (   74.5)
    clk_cfg   SS       1821      339.0 (  355.9)     282.7 (  268.6)    56.3 (   87.3)
    clk_cfg   TT       1821      267.1 (  280.5)     222.0 (  210.9)    45.1 (   69.6)
    clk_cfg   FF       1821      231.3 (  242.9)     189.4 (  179.9)    42.0 (   63.0)
    clk_host  SS        259      167.5 (  175.9)     136.3 (  129.5)    31.2 (   46.4)
    clk_host  TT        259      127.4 (  133.7)     102.9 (   97.7)    24.5 (   36.0)
    clk_host  FF        259      105.5 (  110.8)      84.4 (   80.2)    21.1 (   30.6)

    exchange  SS       4268 paths between clk_adc and clk_cfg, skew 28.1 (29.5)
    exchange  TT       4268 paths between clk_adc and clk_cfg, skew 25.3 (26.6)
    exchange  FF       4268 paths between clk_adc and clk_cfg, skew 28.1 (29.6)

The flavour swap's own session read -0.2 ps of shift-mode hold at FF at one endpoint, on the flow's extraction with
the shift session's port settings; the hand-off's session read +2.8 ps, and the sign-off command's slack check passed.
We did not find which endpoint the flavour swap's session read.

Against the first layout
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2-first
     - release-1.2
   * - Setup, func, SS / TT / FF (ps)
     - +27.3 / +131.2 / +184.4
     - +12.4 / +119.8 / +175.6
   * - Hold, func, SS / TT / FF (ps)
     - +15.1 / +3.1 / -6.0
     - +29.3 / +18.6 / +9.1
   * - Hold, shift, SS / TT / FF (ps)
     - +15.1 / +3.1 / -6.0
     - +15.8 / +10.5 / +2.8
   * - clk_adc insertion, SS / TT / FF (ps, limit 350)
     - 354.1 / 281.3 / 242.9
     - 340.5 / 274.5 / 240.4
   * - clk_adc skew, SS / TT / FF (ps, limit 80)
     - 67.9 / 52.2 / 44.8
     - 70.4 / 58.2 / 53.1
   * - clk_cfg / clk_host insertion at SS (ps)
     - 344.8 / 182.4
     - 339.0 / 167.5
   * - Exchange skew at SS (ps)
     - 28.5
     - 28.1
   * - Trims in the tree
     - 967
     - 760

The trim step took 13.6 ps off clk_adc's insertion at SS and 6.8 ps at TT, and raised its skew by 2.5 ps at SS and 8.3
ps at FF, since the branches that lost a trim now arrive early. Setup at SS fell by 14.9 ps with the new clock
arrivals; the flavour swap brought three endpoints from +4.7 ps back to +10.0 ps on the flow's extraction.

Not checked
-----------

- The run was not made in one command, and the sign-off, hand-off and own checks ran side by side rather than as
  ``make -k signoff handoff final``. A rebuild from a clean checkout of the release commit with the command of the
  release notes was not run.
- The flow at 12 threads repeated release-1.2-first's trim lines with the same RTL, but the run after the flow
  changes was built once, so its repeat is not shown.
- The cause of ``drift_remainder[23]``'s miss in release-1.2-first was not shown (above). In this run that SI pin
  reads +9.3 ps at FF in shift mode on the final database, in a session with the shift constraints and the clock
  gates' test enable at 0.
- The routed-database hold repair stays off (``HOLD_ECO=0``).
