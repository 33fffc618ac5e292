Release run 1.3
===============

Run release-1.3 builds release 1.3: the release 1.2 design with the pulse tracker's move toward the larger of
``|E|`` and ``|L|`` where the three sums form no peak (commit 5f56651, runs/tracking-cancel.rst). It ran in two parts in
one build folder, which started empty:

- The layout: ``make -k final NUM_CORES=12 RUN=release-1.3`` on a clean clone of commit 5f56651, in one go from
  2026-12-25 02:54 to 06:02:34 UTC.
- The sign-off command, the own checks and the hand-off, in the same clone moved forward to commit 7e55c74, whose RTL,
  constraints and flow are those of 5f56651 (it adds the testbench cases, the model, the sweep and documents), side by
  side from 06:03 UTC: the sign-off command as ``make signoff`` calls it (``signoff run signoff/uwb_analyzer.toml -j 8
  --record``), ``scripts/handoff.py`` as ``make handoff`` calls it but with 3 jobs, and the own checks one make target
  at a time (``four-state``, ``scan-shift``, ``layout-checks``, ``hold-share`` and ``clock-segments`` with
  ``NUM_CORES=4``, then the floorplan check), with ``hold-typical`` after the command. ``make -k signoff handoff
  final`` in one go was not run.

The clone stood beside the project's own checkout, so the command found the locked limits and compared them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Result
   * - Synthesis, floorplan, placement
     - 02:56:00, 02:57:32, 03:05:49
     - starting utilization 56.92%; chains 2,693 or 2,694 flops each on clk_adc (0 to 5), 1,821 on clk_cfg, 259 on
       clk_host, 18,240 in all
   * - Clock trees
     - 03:16:10
     - 4,522 tree cells, 3,829 swapped to SLVT and 693 SLVT already; 132 gate copies; 883 trims in two passes to
       387 ps for clk_adc and clk_cfg and 194 ps for clk_host, then 192 trims out in three rounds (190, 2, 0), the
       latest clk_adc register at 396 ps after them; setup at SS at the gate enables +18.4 ps, other endpoints
       +2.5 ps
   * - Shift stage, hold stage
     - 03:18:20, 03:22:50
     - func FF 12,946 cells, func SS 0, shift FF 834, shift SS 8
   * - Global routing
     - 03:39:14
     - no overflow, 859,392 µm; setup repair inserted 8 buffers (one to split loads, named ``split``); setup at SS
       after the repair: gate enables +18.6 ps, other endpoints +15.7 ps
   * - Hold and slew on the global routes
     - before 03:44
     - guard 7,029 nets; design:SS 76 buffers and 22 resized cells; func FF 10 cells and shift FF 1, no guarded net
       released; TT none; hold +8.3 ps at FF after the sessions
   * - Detailed routing
     - 05:56:55
     - 2 h 11 min 1 s, 37.6 GB peak; violations after the router's iterations 29,699, 3,723, 2,435, 90, 2, 2, 0
   * - Flavour swap, fill, GDS, picture
     - 05:57:09, 05:57:34, 06:01:56, 06:02
     - setup at SS +9.8 ps before the swap, 7 cells to SLVT for 1 endpoint, +15.2 ps after; no slew or capacitance
       violator at SS or FF; hold after the swap +2.0 ps at FF in both modes, +13.4 and +10.5 ps at TT

Clock insertion
---------------

clk_adc misses its insertion limit at SS: 364.1 ps against 350 (``make layout-checks``, 24 of 25 pass). Skew, 76.8 ps,
and every other insertion and skew target are met. The latest registers are result FIFO entries, reached through four
trims on one upper-tree branch (the sign-off corner SS, nominal, on the extracted parasitics)::

    92.9 ^ u_clock_reset/u_adc_root/u_cell/Y (AO22x2_ASAP7_75t_SL)
   176.9 ^ clkbuf_spine_clk_adc_1_5/Y (BUFx16f_ASAP7_75t_SL)
   214.6 ^ trimbuf7599/Y (BUFx12_ASAP7_75t_SL)
   234.5 ^ trimbuf6910/Y (BUFx12_ASAP7_75t_SL)
   254.2 ^ trimbuf6911/Y (BUFx12_ASAP7_75t_SL)
   275.1 ^ clkbuf_spine_clk_adc_0_22_half/Y (BUFx16f_ASAP7_75t_SL)
   300.8 ^ trimbuf6913/Y (BUFx12_ASAP7_75t_SL)
   321.8 ^ u_result_fifo/g_entry[4].u_gate/u_cell_copy_3/GCLK (ICGx5_ASAP7_75t_SL)
   348.1 ^ u_result_fifo/g_entry[4].data_q[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

(the clock path of a hold check from that register, in a session of our own on the final database; the segment
report gives its insertion as 364.1 ps). The trims bring every branch up to the latest register arrival of the tree
step, taken before any trim. In this run that was ``u_capture_buffer/u_bank3/write_data_q[45]`` at 387 ps on placement
parasitics, against 366 ps in release-1.2, so the trim target and with it every trimmed branch sat about 21 ps later,
and the root mux output to the gates reads up to 218.3 ps at SS against 193.5 ps in release-1.2. The tree step differs
from release 1.2's only through placement, which the added tracker cells moved (132 gate copies against 118, 372
clock gates against 358).

The tree databases of both runs (``4_1_cts.odb``), timed at SS as the tree step times them (placement parasitics, clock
wires at M5's resistance, no derates), show where that register's branch lost its time. These are the databases
after the whole tree step, so the figures differ from the trim step's own (387 ps for this register in its first
pass), and only the comparison between the runs is read from them. Arrivals in ps from the clock edge::

    release-1.3                                                    release-1.2
    102 u_clock_reset/u_adc_root/u_cell/Y                          102 u_clock_reset/u_adc_root/u_cell/Y
    131 clkbuf_spine_clk_adc_root/Y (9 loads)                      130 clkbuf_spine_clk_adc_root/Y (8 loads)
    156 clkbuf_branch_0_4/Y                                        153 clkbuf_branch_0_4/Y
    211 clkbuf_spine_clk_adc_1_1/Y (BUFx24, 28.9 fF, 54.6 ps)      190 clkbuf_spine_clk_adc_1_3/Y (BUFx24, 33.9 fF, 37.0 ps)
    235 clkbuf_branch_6_0/Y (branch driver)
    267 clkbuf_spine_clk_adc_0_11_half/Y                           227 clkbuf_spine_clk_adc_0_13_half/Y
    292 clkbuf_stage_14/Y                                          254 clkbuf_stage_16/Y
                                                                   277 trimbuf6538/Y
    338 u_capture_buffer/u_bank3/write_data_q[45]/CLK             320 u_capture_buffer/u_bank3/write_data_q[45]/CLK

In release-1.3 the rebuilt upper tree reaches that corner of the capture banks through one more level, a branch
driver that the tree step added below a spine buffer (16 branch drivers on 11 nets, against 15 on 10), and the spine
buffer above it takes 54.6 ps into its loads against 37.0 ps. That branch then needs no trim and sets the target for
every other. The fix belongs in the spine and branch-driver step (``flow/tree_spine.tcl``), or in a trim target that
leaves one such branch late instead of raising the rest; neither was tried. A new layout from the tree step takes
about three hours here and would not have ended within the session, so none was started. The miss stands in
``signoff/pending``.

Own checks
----------

The own checks ran one make target at a time beside the command. hold-share and layout-checks first stopped with
``buffer split has no known origin``: the global-route setup repair names its first load-splitting buffer ``split``
with no number, which the cell classes did not take as a repair buffer. Commit 7555f45 accepts the prefixes with or
without a number, and both checks ran again from a clean clone of 7555f45 on the same final database, with the
command lines of their make targets::

    FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
    SCAN_SHIFT PASS: 8 chains, 18240 flops, 2758 shift cycles, 402 s
    FAIL insertion_clk_adc_SS             364.13 ps  limit 350
    PASS skew_clk_adc_SS                   76.81 ps  limit 80
    PASS insertion_clk_cfg_SS             367.34 ps  limit 420
    PASS skew_exchange_SS                  39.66 ps  limit 80
    PASS hold_buffer_share                  8.43 %   limit 10
    PASS slvt_share                        12.34 %   limit 35
    PASS hold_typical_func                 13.36 ps  limit 0
    PASS hold_typical_shift                10.54 ps  limit 0
    layout: 24 of 25 pass, failing insertion_clk_adc_SS
    PASS hold buffers and delay cells 1,408.3 um2 (13,799 cells) over 16,708.4 um2 of standard cells (114,610 cells): 8.43%, target under 10%
    FAIL 1 of 18 targets missed
      SS clk_adc insertion 364.13 ps, limit 350
    PASS starting utilization 0.5692 (13919.3 um2 of cells, scan flops counted, over 24453.6 um2 placeable), target 0.56 +- 0.01
    PASS check_floorplan: 0 failures

The segment report (runs/clock-segments-release-1.3.txt, make target on 7e55c74) lists 11 of 63 rows over budget, and
its one failing target is the clk_adc insertion.

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF, with the lock compared, from 06:02:34 to 06:55:40 UTC. Its
last checks and verdict::

    PASS  drc          3 of 3 items passed, 2487 s
    PASS  gatesim      22 of 22 items passed, 3168 s
    PASS  mutants      2 of 2 items passed, 3176 s
    SIGNOFF PASS uwb_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proved 107 of 107 outputs, 1,072 of 1,072 macro inputs and 18,337 of 18,337 register next states equal
to the RTL. The slack check passed 36 of 36 items (setup +8.1 ps at SS, hold +2.0 ps at FF in both modes), the clocks
check 13 of 13 (clock slew 45.9 ps at TT, port register skew at most 15.5 ps on clk_adc), electrical 13 of 13 (slew at
most 0.298 ns at SS, capacitance at most 17.53 fF), and the static drop is 1.93% on VDD and 1.69% on VSS. Power in
the workload is 108.47 mW. The bench passed 16 of 16 items with cancel14 and cancel24, and the gate-level bench 22 of
22. The command does not judge insertion delay, so its pass stands beside the own checks' miss.

Hand-off
--------

``scripts/handoff.py`` wrote the 50 files of the hand-off folder and its manifest in 362 s, each naming run release-1.3 and commit 7e55c74. Its timing summary (``reports/summary.txt``), each
corner and mode in a session of its own:

.. code-block:: text

    mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing  outputs
    func   SS            8.1        0.0        0       25.3        0.0        0        0
    func   TT          118.0        0.0        0       13.4        0.0        0        0
    func   FF          176.0        0.0        0        2.0        0.0        0        0
    shift  SS         4388.6        0.0        0       16.8        0.0        0        0
    shift  TT         4539.1        0.0        0       10.5        0.0        0        0
    shift  FF         4623.8        0.0        0        2.0        0.0        0        0

    clock     corner  sinks  insertion            earliest              skew
    clk_adc   SS      16192      364.1 (  382.3)     287.3 (  273.0)    76.8 (  109.4)
    clk_adc   TT      16192      289.5 (  303.9)     227.4 (  216.1)    62.0 (   87.9)
    clk_adc   FF      16192      249.6 (  262.0)     195.5 (  185.7)    54.1 (   76.3)
    clk_cfg   SS       1821      367.3 (  385.7)     313.2 (  297.6)    54.1 (   88.1)
    clk_host  SS        259      171.8 (  180.4)     127.3 (  121.0)    44.5 (   59.5)

    exchange  SS       4268 paths between clk_adc and clk_cfg, skew 39.7 (41.6)

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - Setup at SS / TT / FF, func
     - +12.4 / +119.8 / +175.6 ps
     - +8.1 / +118.0 / +176.0 ps
   * - Hold at SS / TT / FF, func; shift at FF
     - +29.3 / +18.6 / +9.1 ps; +2.8 ps
     - +25.3 / +13.4 / +2.0 ps; +2.0 ps
   * - clk_adc insertion and skew at SS
     - 340.5 ps, 70.4 ps
     - **364.1 ps**, 76.8 ps
   * - Trim target of the tree step, clk_adc
     - 366 ps
     - 387 ps
   * - Exchange skew at SS
     - 28.1 ps
     - 39.7 ps
   * - Hold-buffer share, SLVT share
     - 8.29%, 11.92%
     - 8.43%, 12.34%
   * - Starting utilization
     - 56.60%
     - 56.92%
   * - Standard cells, final
     - 113,690
     - 114,610
   * - Detailed routing
     - 2 h 22 min 54 s, 36.9 GB
     - 2 h 11 min 1 s, 37.6 GB

Open
----

- clk_adc insertion at SS, 364.1 ps against 350, with the cause above. The next layout needs the tree step's target
  taken from a branch that does not stand out, or that branch brought earlier, before the trims.
- The own checks ran one target at a time and on two commits (7e55c74 for the make targets, 7555f45 for hold-share
  and layout-checks), not as ``make signoff``.
