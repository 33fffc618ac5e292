Release run 1.1
===============

Run release-1.1 builds release 1.1, the design of release 1.0 with every clock-tree cell SLVT (``TREE_SLVT=1``, now
the default) and five RTL mends (tracking ends once its results are written, the demodulator's phase reference from
the searched CIR, ``CARRIER_STEP`` without the products across tracking moves, the pulse window at ``TRACK_POSITION``,
and record time stamps of their operations). It ran in two parts in one build folder, which started empty:

- The layout: ``make -k final NUM_CORES=12 RUN=release-1.1`` on a clean clone of commit 02fc6cf, from 2026-12-24
  03:06:49 to 06:41:44 UTC, in one go with no restart.
- The sign-off command, the own checks and the hand-off: ``make -k signoff handoff final NUM_CORES=12
  RUN=release-1.1`` on commit cc83c17 in the same clone, from 06:44:28 UTC. Between 02fc6cf and cc83c17 only the
  testbench, the reference model, its cases, the documents and the run records changed, so the content stamps rebuilt
  no stage. ``git diff 02fc6cf cc83c17 -- rtl flow constraints scripts signoff Makefile`` is empty.

The layout started before the testbench updates for the mends were in, so that the run would end in the session. The
hand-off folder was also written once beside the sign-off command, with ``scripts/handoff.py`` on the same results,
to have its timing summary early. The clone stood beside the project's own checkout, so the command found the locked
limits and compared them. Beside the layout ran the bench, coverage and mutant checks of the function checks, the
lanes regression and short bench builds; detailed routing took 2 h 37 min against full-12's 1 h 57 min with them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End (UTC)
     - Result
   * - Synthesis, floorplan, placement
     - 03:08:51, 03:09:39, 03:18:24
     -
   * - Clock trees
     - 03:26:57
     - 4,513 tree cells, 3,799 swapped to SLVT and 714 SLVT already; 109 gate copies for gate delay over 35 ps, 3
       upper nets cut, 897 trims; trim target 363 ps for clk_adc and clk_cfg, 232 ps for clk_host; 26 enable drivers
       changed; setup at SS at the gate enables -9.4 ps (``u_pulse_tracker/u_arm_gate``), other endpoints +16.9 ps
   * - Shift stage, hold stage
     - 03:29:18, 03:33:48
     - 5 SLVT landing buffers; func FF 12,247 cells, func SS 10, shift FF 893, shift SS 1
   * - Global routing
     - 03:49:32
     - no overflow, 826,527 µm; setup at SS after the repair: gate enables +18.1 ps, other endpoints +15.7 ps
   * - Hold and slew on the global routes
     - 03:49:32
     - guard 5,032 nets; func FF 6 cells and shift FF 2; 1,522 slew violators at SS before the design sessions, none
       after (design:SS 62 buffers and 31 resized cells, design:FF none)
   * - Detailed routing
     - 06:26:36
     - 2 h 37 min 11 s, 36.54 GB peak; violations after the router's iterations 28,873, 3,356, 2,339, 59, 5, 5, 0
   * - Flavour swap, fill, GDS, picture
     - 06:35:48, 06:36:45, 06:41:38, 06:41:44
     - no cell swapped, no slew or capacitance violator
   * - Sign-off command
     - 07:35 (3,045 s for its last check)
     - SIGNOFF FAIL: 27 checks passed, rtl failed
   * - Own checks
     - about 07:55
     - four-state pass, scan shift pass, layout checks pass, hold share and hold at TT pass, segment report 18 of 18 targets met with 11 of 63 rows over budget listed; floorplan check fails (starting utilization 57.10%)
   * - Hand-off
     - about 08:00 (280 s)
     - ``handoff: PASS 50 files``

The tree step missed the gate enables at -9.4 ps on placement parasitics, against +32.4 ps in full-12. The worst
enable path starts at ``u_pulse_tracker/state_q[2]`` and reaches the tracker's arm gate through an INVx1 with 15 loads
and a NOR2x1, placed further apart than in full-12 by the new netlist. The repair after global routing took the
enables to +18.1 ps, and the routed database meets setup at SS with +17.0 ps.

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF, with the lock compared. Its last checks and verdict::

    PASS  drc          3 of 3 items passed, 2489 s
    PASS  routing      6 of 6 items passed, 2787 s
    FAIL  rtl          5 of 6 items passed, 3006 s
            fail registers: 428 of 18254 registers' next states differ from the RTL: u_burst_demodulator.u_combiner.cosine_magnitude, u_burst_demodulator.u_combiner.sine_magnitude, u_finger_search.request_finger[0], u_burst_demodulator.active[0], u_burst_demodulator.active[1] and 423 more
    PASS  gatesim      22 of 22 items passed, 3038 s
    PASS  mutants      2 of 2 items passed, 3045 s
    SIGNOFF FAIL uwb_analyzer (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check's other items pass: 107 of 107 outputs, 1,072 of 1,072 macro inputs, and the clocks and resets of
18,029 registers proved equal to the RTL. Its ``points.txt`` lists 3 differing registers, 425 unmatched ones, 447
undecided ones (correlator lane sums and CORDIC outputs, which rest on the random runs) and 91 registers with no
partner on one side. These are the names of runs/rtl-final-netlist.rst: the finger search's request pipeline packed
into a memory and its recoded state register, the combiner's table read registers moved by synthesis, ``finger_valid``
and the merged sign copies, with the same readers unmatched. The same command with ``files.odb`` set to this run's
``1_synth.odb``, before scan, failed the same way (``--only rtl -j 2``, 473 s, 428 of 18,254), so on this RTL the
pairing fails on synthesis's names and not on the scan chains, unlike full-3. Release 1.0's RTL paired in full from
full-4 to full-12. We did not find which of the mends moves the pairing. The item stands in ``signoff/pending`` as a
limit of the command's pairing, with its other proofs, equiv and the gate-level bench standing in.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
   * - Setup, func, SS / TT / FF (ps)
     - +17.0 / +120.8 / +176.7
   * - Hold, func, SS / TT / FF (ps)
     - +32.1 / +19.5 / +3.6
   * - Hold, shift, SS / TT / FF (ps)
     - +27.7 / +16.7 / +3.6
   * - Worst slew, SS / TT / FF (ns, limit 0.32)
     - 0.2861 / 0.2552 / 0.2626
   * - Capacitance (fF, limit 23.04)
     - 17.43
   * - Clock slew at TT (ps, limit 60)
     - 49.7
   * - Static drop, VDD / VSS
     - 1.95% / 1.82%
   * - Power in the workload (mW)
     - 109.84, clock network 24.13, leakage 2.48
   * - Coverage, lines / branches
     - 98.9% / 98.3%
   * - Mutants
     - 26 of 30 (survivors 0, 1, 29 and 30) and 19 of 20 (survivor 97)
   * - RTL simulation of the bench runs
     - 46.6 s
   * - CIR time in the workload
     - 53,339 cycles in 43 passes

Own checks
----------

``make signoff`` ran the four-state run, the scan shift simulation, the layout checks, both hold reports, the segment
report and the floorplan check after the command, and exited 1 on the floorplan check::

    FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
    SCAN_SHIFT PASS: 8 chains, 18138 flops, 2751 shift cycles, 433 s
    PASS insertion_clk_adc_SS             347.33 ps  limit 350
    PASS skew_clk_adc_SS                   68.37 ps  limit 80
    PASS insertion_clk_cfg_SS             342.29 ps  limit 420
    PASS skew_exchange_SS                  37.59 ps  limit 80
    PASS hold_buffer_share                  8.19 %   limit 10
    PASS slvt_share                        11.70 %   limit 35
    PASS 18 of 18 targets met
    FAIL starting utilization 0.5710 (13963.8 um2 of cells, scan flops counted, over 24453.6 um2 placeable), target 0.56 +- 0.01

The segment report (runs/clock-segments-release-1.1.txt) lists 11 of 63 rows over budget, among them the macro clock
lead of 38.61 ps at SS against 25 and clk_adc's root mux output to the gates at 197.45 ps against 155. The hold
reports are runs/hold-share-release-1.1.txt (13,143 cells, 1,341.4 µm², 8.19%) and runs/hold-typical-release-1.1.txt
(+19.46 ps in func and +16.68 ps in shift at TT, equal to the command's TT sessions). The starting utilization rose
from release 1.0's 56.74% by the 88.8 µm² of cells that the mends added, and the outline is fixed.

Hand-off
--------

``make handoff RUN=release-1.1`` wrote the 50 files of the hand-off folder and its manifest, each naming run
release-1.1 and commit cc83c17. The same script, run beside the sign-off command on the same results, took 397 s with
four sessions at a time; each Liberty view was written in a session with its corner alone:

.. code-block:: text

    liberty_SS 158 s   timing_func_SS 162 s   timing_shift_SS 136 s
    liberty_TT 148 s   timing_func_TT 154 s   timing_shift_TT 130 s
    liberty_FF 144 s   timing_func_FF 156 s   timing_shift_FF 107 s
    lef 18 s   scan 11 s   total 397 s

Its timing summary (``reports/summary.txt``):

.. code-block:: text

    mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing  outputs
    func   SS           17.0        0.0        0       32.1        0.0        0        0
    func   TT          120.8        0.0        0       19.5        0.0        0        0
    func   FF          176.7        0.0        0        3.6        0.0        0        0
    shift  SS         4393.5        0.0        0       27.7        0.0        0        0
    shift  TT         4553.8        0.0        0       16.7        0.0        0        0
    shift  FF         4636.1        0.0        0        3.6        0.0        0        0

    clock     corner  sinks  insertion            earliest              skew
    clk_adc   SS      16152      347.3 (  364.7)     279.0 (  265.0)    68.4 (   99.7)
    clk_adc   TT      16152      279.0 (  293.0)     221.4 (  210.4)    57.6 (   82.6)
    clk_adc   FF      16152      243.4 (  255.6)     190.9 (  181.3)    52.6 (   74.3)
    clk_cfg   SS       1759      342.3 (  359.4)     292.6 (  278.0)    49.7 (   81.4)
    clk_cfg   TT       1759      269.1 (  282.6)     231.0 (  219.4)    38.1 (   63.1)
    clk_cfg   FF       1759      230.1 (  241.6)     197.8 (  187.9)    32.3 (   53.7)
    clk_host  SS        259      215.7 (  226.5)     183.3 (  174.1)    32.4 (   52.3)
    clk_host  TT        259      162.6 (  170.8)     136.5 (  129.6)    26.2 (   41.1)
    clk_host  FF        259      133.9 (  140.6)     110.8 (  105.2)    23.2 (   35.4)

    exchange  SS       4268 paths between clk_adc and clk_cfg, skew 37.6 (39.5)
    exchange  TT       4268 paths between clk_adc and clk_cfg, skew 26.2 (27.5)
    exchange  FF       4268 paths between clk_adc and clk_cfg, skew 19.6 (20.6)

Against full-12
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-12 (release 1.0 RTL)
     - release-1.1
   * - clk_adc insertion at SS / TT / FF (ps)
     - 331.2 / 263.6 / 228.4
     - 347.3 / 279.0 / 243.4
   * - clk_adc skew at SS (ps)
     - 62.1
     - 68.4
   * - clk_cfg / clk_host insertion at SS (ps)
     - 342.5 / 209.4
     - 342.3 / 215.7
   * - Setup at SS, func (ps)
     - +18.8
     - +17.0
   * - Hold at FF, func / shift (ps)
     - +6.4 / +2.6
     - +3.6 / +3.6
   * - Hold share, SLVT share
     - 7.88%, 11.30%
     - 8.19%, 11.70%
   * - Power (mW)
     - 108.63
     - 109.84
   * - Macro clock lead at SS (ps)
     - 35.8
     - 38.6

clk_adc insertion at SS rose by 16.1 ps against full-12 with the new netlist and placement, and the trim target
of the tree step rose from 351 to 363 ps with it. We did not trace which sinks set the new latest arrival; the tree step's latest clk_adc sink sat at
363 ps on placement parasitics in both trim passes, against 351 ps in full-12.

Not checked
-----------

- The run was not made in one command: the layout on 02fc6cf, then the sign-off on cc83c17 in the same build folder.
  A rebuild from a clean checkout of the release commit with the command of the release notes was not run.
- The flow at 12 threads repeats byte for byte (full-11 and release-1.0, spine-h4 and full-12), but this netlist was
  built once, so its repeat is not shown.
- The routed-database ECO stays off (``HOLD_ECO=0``), and the flavour swap had nothing to swap.
