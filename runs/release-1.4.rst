Release run 1.4
===============

Run release-1.4 builds release 1.4: the release 1.3 design with the clock tree step of commit 2d6de1c (branch drivers
only on the root buffer's and the divider buffer's nets, the builder's pass-through level below a stage buffer
removed, and each trim target half a trim step below its clock's latest register; runs/cts-insertion.rst). The RTL,
constraints and every other flow file are those of release 1.3. It ran in two parts in one build folder:

- The layout: ``make -k final NUM_CORES=12 RUN=release-1.4`` on a clean clone of commit 2d6de1c, from 08:46:12 to
  11:28:51 UTC. The build folder was seeded with run release-1.3's synthesis, floorplan and placement results and
  their content stamps, whose inputs 2d6de1c leaves unchanged, so make started at the clock tree step.
- The sign-off command, the own checks and the hand-off, in the same clone moved forward to commit 827e2f1, whose RTL,
  constraints and flow are those of 2d6de1c (it adds documents), side by side from 11:29 UTC: the sign-off command as
  ``make signoff`` calls it (``signoff run signoff/uwb_analyzer.toml -j 8 --record``), ``scripts/handoff.py`` as ``make
  handoff`` calls it but with 3 jobs, and the own checks one make target at a time (``four-state``, ``scan-shift``,
  ``layout-checks``, ``hold-share``, ``clock-segments`` and ``hold-typical`` with ``NUM_CORES=4``, then the floorplan
  check). ``make -k signoff handoff final`` in one go was not run.

The clone stood beside the project's own checkout, so the command found the locked limits and compared them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Result
   * - Synthesis, floorplan, placement
     - from run release-1.3
     - starting utilization 56.92%; chains 2,693 or 2,694 flops each on clk_adc (0 to 5), 1,821 on clk_cfg, 259 on
       clk_host, 18,240 in all
   * - Clock trees
     - 08:55:51
     - 4,495 tree cells, 3,802 swapped to SLVT and 693 SLVT already; 132 gate copies for the groups and 128 for gate
       delay; 24 builder buffers out below stage buffers; 13 branch drivers on 11 nets; 761 trims in two passes to
       355 ps for clk_adc and clk_cfg (latest register 365 ps) and 184 ps for clk_host, then 253 trims out in three
       rounds (238, 10, 5), the latest clk_adc register at 361 ps after them; setup at SS at the gate enables +0.8 ps,
       other endpoints +8.7 ps
   * - Shift stage, hold stage
     - 08:57:42, 09:01:42
     - func FF 12,579 cells, func SS 4, shift FF 810, shift SS 13
   * - Global routing
     - 09:09:32
     - no overflow, 857,622 µm; setup repair inserted 12 buffers (one to split loads) and resized 48 cells; setup at
       SS after the repair: gate enables +15.3 ps, other endpoints +16.3 ps
   * - Hold and slew on the global routes
     - before 09:13
     - guard 6,203 nets; design:SS 76 buffers and 25 resized cells; func FF 3 cells, shift FF none, no guarded net
       released; TT none
   * - Detailed routing
     - 11:15:05
     - 1 h 58 min 24 s, 37,104,368 KB peak; violations after the router's iterations 28,980, 3,609, 2,425, 75, 2, 2, 0
   * - Flavour swap, fill, GDS, picture
     - 11:23:22, 11:28:22, 11:28:37
     - 13 cells to SLVT for 4 endpoints at SS; no slew or capacitance violator at SS, TT or FF

The flavour-swap sessions (``flow/eco_vt.tcl``) read the constraints before the parasitics, so an input delay that
counts from the mean clock arrival took that arrival from unannotated wires. In shift mode they read hold at -8.2 ps
at FF and -1.4 ps at TT, on ``rst_adc_n`` into the adc reset synchronizer and on ``scan_in[0]``. Scratch sessions on the
final database with ``open_timing_session`` of ``scripts/timing_session.tcl``, which reads the parasitics before the
constraints as the sign-off command does, read shift-mode hold at worst +0.7 ps at FF (``rst_adc_n``, with
``scan_in[0]`` at +5.8 ps) and +6.3 ps at TT, and the command agrees (below). In func mode the session's figures after the swap equal the hand-off's (setup +20.0 ps
and hold +23.5 ps at SS). No hold path led to a swap here, but a swap decision on a port path can rest on the wrong
figure. The session order is a weakness of the flow and is listed in the release notes. It was left as built, so that
the run stays what make rebuilds.

Clock insertion
---------------

Every insertion and skew target is met (``make layout-checks``, 25 of 25 pass). clk_adc reads 328.9 ps at SS against
350, 35.2 ps below release-1.3's 364.1 ps, and its skew 67.0 ps against 76.8. The tree step's own estimate predicted
most of it: on release-1.3's placement, trial cts-d read the latest clk_adc register as built at 344.4 ps against
375.8 ps for the tree of release-1.3 (runs/cts-insertion.rst).

Own checks
----------

The own checks ran one make target at a time beside the command, all on commit 827e2f1 and the run's final database,
and every one passed::

    FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
    SCAN_SHIFT PASS: 8 chains, 18240 flops, 2758 shift cycles, 455 s
    PASS insertion_clk_adc_SS             328.87 ps  limit 350
    PASS skew_clk_adc_SS                   67.01 ps  limit 80
    PASS insertion_clk_cfg_SS             333.00 ps  limit 420
    PASS skew_exchange_SS                  49.47 ps  limit 80
    PASS hold_buffer_share                  8.23 %   limit 10
    PASS slvt_share                        12.22 %   limit 35
    PASS hold_typical_func                 12.95 ps  limit 0
    PASS hold_typical_shift                 6.28 ps  limit 0
    layout: 25 of 25 pass
    PASS hold buffers and delay cells 1,368.4 um2 (13,408 cells) over 16,620.4 um2 of standard cells (114,008 cells): 8.23%, target under 10%
    PASS 18 of 18 targets met
    PASS hold at TT in func: 12.95 ps, target 0 or more
    PASS hold at TT in shift: 6.28 ps, target 0 or more
    PASS starting utilization 0.5692 (13919.3 um2 of cells, scan flops counted, over 24453.6 um2 placeable), target 0.56 +- 0.01
    PASS check_floorplan: 0 failures

The segment report (runs/clock-segments-release-1.4.txt) lists 6 of 63 rows over budget, against 11 in release-1.3:
at SS the clk_adc pin to root mux output (96.6 ps against 92), the root mux output to the gates (185.0 ps on clk_adc
and 204.4 ps on clk_cfg against 155, and 160.2 ps on clk_cfg at TT), the clk_adc gate output to its registers (65.3 ps
against 60) and the macro clock lead (26.3 ps against 25). A row over its budget fails no target.

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF, with the lock compared, from 11:29 to 12:27:55 UTC. Its
last checks and verdict::

    PASS  drc          3 of 3 items passed, 2881 s
    PASS  gatesim      22 of 22 items passed, 3418 s
    PASS  mutants      2 of 2 items passed, 3532 s
    SIGNOFF PASS uwb_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proved 107 of 107 outputs, 1,072 of 1,072 macro inputs and 18,337 of 18,337 register next states equal
to the RTL. The slack check passed 36 of 36 items (setup +20.0 ps at SS, hold +0.7 ps at FF in shift and +2.8 ps in
func), the clocks check 13 of 13 (clock slew 47.5 ps at TT, port register skew at most 12.3 ps on clk_host and 7.8 ps
on clk_adc), electrical 13 of 13 (slew at most 0.2939 ns at SS, capacitance at most 16.88 fF), and the static drop is
1.89% on VDD and 1.97% on VSS. Power in the workload is 106.71 mW, 21.01 mW of it in the clock network. The bench
passed 16 of 16 items in 71 s of runs, beside the own checks and the hand-off, and the gate-level bench 22 of 22.
Coverage is 98.9% of lines and 98.3% of branches, and mutants 26 of 30 and 19 of 20 with survivors 0, 1, 29, 30 and
97, as in release-1.3. DRC passed on the deck's 77 windows, with 42,824 markers in 14 rules that stock blocks break
too not judged.

Hand-off
--------

``scripts/handoff.py`` wrote the 50 files of the hand-off folder and its manifest in 434 s, each naming run release-1.4
and commit 827e2f1. Its timing summary (``reports/summary.txt``), each corner and mode in a session of its own:

.. code-block:: text

    mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing  outputs
    func   SS           20.0        0.0        0       23.5        0.0        0        0
    func   TT          152.8        0.0        0       13.0        0.0        0        0
    func   FF          200.0        0.0        0        2.8        0.0        0        0
    shift  SS         4428.2        0.0        0        5.1        0.0        0        0
    shift  TT         4573.5        0.0        0        6.3        0.0        0        0
    shift  FF         4650.2        0.0        0        0.7        0.0        0        0

    clock     corner  sinks  insertion            earliest              skew
    clk_adc   SS      16192      328.9 (  345.3)     261.9 (  248.8)    67.0 (   96.5)
    clk_adc   TT      16192      261.7 (  274.8)     207.6 (  197.2)    54.1 (   77.6)
    clk_adc   FF      16192      229.5 (  240.9)     179.0 (  170.0)    50.5 (   70.9)
    clk_cfg   SS       1821      333.0 (  349.6)     283.7 (  269.5)    49.3 (   80.1)
    clk_host  SS        259      165.7 (  174.0)     140.1 (  133.1)    25.6 (   40.9)

    exchange  SS       4268 paths between clk_adc and clk_cfg, skew 49.5 (51.9)

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.3
     - release-1.4
   * - Setup at SS / TT / FF, func
     - +8.1 / +118.0 / +176.0 ps
     - +20.0 / +152.8 / +200.0 ps
   * - Hold at SS / TT / FF, func; shift at SS / TT / FF
     - +25.3 / +13.4 / +2.0 ps; +16.8 / +10.5 / +2.0 ps
     - +23.5 / +13.0 / +2.8 ps; +5.1 / +6.3 / +0.7 ps
   * - clk_adc insertion and skew at SS
     - **364.1 ps**, 76.8 ps
     - 328.9 ps, 67.0 ps
   * - Trim target of the tree step, clk_adc
     - 387 ps
     - 355 ps (latest register 365 ps)
   * - Exchange skew at SS
     - 39.7 ps
     - 49.5 ps
   * - Hold-buffer share, SLVT share
     - 8.43%, 12.34%
     - 8.23%, 12.22%
   * - Standard cells, final
     - 114,610
     - 114,008
   * - Detailed routing
     - 2 h 11 min 1 s, 37.6 GB
     - 1 h 58 min 24 s, 37,104,368 KB

Shift-mode hold is thinner than in release-1.3. Its worst path at FF runs from ``rst_adc_n`` into the adc reset
synchronizer's first stage. The input delay counts from a reference register whose clock arrives at 195.2 ps at FF,
and the synchronizer's clock pin sits at 236.5 ps, so the input's 52 ps through its buffer and inverter leave +0.7 ps.
The margin is met at every corner, but it is the least of the run.

Open
----

- The own checks ran one target at a time beside the command, not as ``make signoff``, and the layout started from
  run release-1.3's placement.
- Segment rows over the specification's budget, listed in runs/clock-segments-release-1.4.txt.
