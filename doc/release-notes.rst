Release 1.2
===========

Release 1.2 is the ``uwb_analyzer`` block as built by run release-1.2 (runs/release-1.2.rst). The layout is ``make -k
final NUM_CORES=12`` on commit e390a7c, where the RTL, constraints and flow are final (the run record gives how it was
started on a clean clone and restarted). Later commits
change only CI, documents and run records.

The sign-off command ran in full in both modes at SS, TT and FF on the release run's final database and gave **SIGNOFF
PASS** (28 checks passed, 6 not applicable), and every own check passed, so release 1.2 is **signed off**. The
sign-off command, the hand-off script and the own checks ran side by side in the layout's build folder on commit
e390a7c, not as the one command under Rebuilding.

Changes since release 1.1
-------------------------

- Carrier estimate:

  - Every tracked symbol after the first gives one product at the tap it shares with the symbol before, its prompt
    when the tap stayed and its early or late sum after a move (commit 72304c3). A move no longer drops the product,
    so one path with catch-up moves now measures the carrier, where ``CARRIER_STEP`` read 0 when every tracked symbol
    moved.
  - ``CARRIER_STEP`` adds a slope term, half the sum of the late-early angles of symbols 1 to N-1 times the drift that
    the demodulator uses (commits a92687b and 031fdbf). It takes out the channel's phase slope, which each product
    picks up as the peak drifts past the tap on overlapping paths. The drift is ``DRIFT_OVERRIDE``, or the measured
    ``CLOCK_DRIFT`` of the same tracking when ``DEMOD_CORRECTION[1]`` is 1, and ``CLOCK_DRIFT`` is now written before
    ``CARRIER_STEP``.
  - Tracking now ends about 581 cycles after the last symbol's word instead of 425, and ``CYCLES_3`` of a tracking is
    113 to 156 cycles longer.
  - The estimator reads ``DEMOD_CORRECTION`` and ``DRIFT_OVERRIDE`` once, after the last tracked symbol, so they are
    written before the command.

- RTL that keeps every register name through synthesis, so the sign-off command's RTL comparison pairs each register
  by its name (commits bfaab98, 8a4bd6c, 4c3daca and aa4bc5a). The finger search's request pipelines are packed and
  its state register is kept out of FSM recoding, the combiner's magnitudes are 8 bits wide, and every sign-extended
  or replicated value is held once and extended where it is read (runs/rtl-final-netlist.rst).
- Flow: ABC's fanout buffers are removed when the synthesized netlist is read, as timing-driven global placement did
  before it placed (commit 16bcdf7). The floorplan and the starting utilization now count the netlist that placement
  starts from.
- Clock trees: once the trims are in, the topmost trim of a chain comes out where the latest register below it lands 5
  ps or more past the target and the earliest would stay within 25 ps of it (commit 175e6b9). A first layout of this
  RTL missed the clk_adc insertion limit at SS by 4.1 ps behind trims that had overshot (runs/release-1.2.rst).
- Hold on the global routes: a net that the setup guard keeps from the hold repair is released where every load under
  the margin is a scan input, so that those SI pins are buffered alone (commit e390a7c). The first layout missed hold at
  FF at two such SI pins.
- CI: every floorplan miss fails ``ci-flow`` again, one listed in ``signoff/pending`` included (commit 59c2a78).
- Testbench: cases onepath20 and twopath20 are chained after fullscale and after twopath30, ``+then`` takes a comma
  list, and a chained case checks its own configuration errors only (commit 331aaf1). onepath20, twopath20 and
  twopath30 take their carrier from ``CARRIER_STEP`` and are checked against the transmitted bits. The bench keeps
  eleven runs.
- Model and cases: the reference model follows the shared-tap products (commit 0c1734f) and the slope term (commit
  f43fa40), where ``model/make_cases.py`` regenerated the cases. Tracking must end within 640 cycles of the last
  symbol's word (was 480, commit 0d0ed49). ``model/carrier_sweep.py`` compares the carrier rules against the
  transmitted bits over one-path and two-path frames (commits f78bc6c, 7403f35 and ebdf961).
- Documents: the specification's Estimation and the interface note state the shared-tap products, the slope term,
  the order of the two results, the tracking time and the limit of the measured drift on overlapping paths. The
  specification's clock structure counts the estimator's bits from clk_adc to clk_cfg again (223 with no logic between
  the registers). The test-case notes follow the cases, and the run records cover the carrier estimate and the RTL
  comparison.

Met
---

Every figure is from the release run, on its final database with the extracted parasitics.

- Setup in both modes at every corner: func +12.4 / +119.8 / +175.6 ps at SS / TT / FF, shift +4,407 ps at SS.
- Hold in both modes at every corner: func +29.3 / +18.6 / +9.1 ps, shift +15.8 / +10.5 / +2.8 ps.
- Clock insertion at SS: clk_adc 340.5 ps, clk_cfg 339.0 ps, clk_host 167.5 ps (limits 350, 420, 350). Skew at SS:
  70.4, 56.3 and 31.2 ps, and 28.1 ps between the clk_adc and clk_cfg registers that exchange data (limit 80).
- Hold-buffer share 8.29%, SLVT share 11.92%, hold at TT +18.62 ps in func and +10.52 ps in shift.
- Starting utilization 56.60% (13,841.1 µm² of cells over 24,453.6 µm² placeable) against 56% ± 1%.
- RTL against the final netlist: 107 of 107 outputs, 1,072 of 1,072 macro inputs and 18,275 of 18,275 register next
  states proved equal to the RTL (runs/rtl-final-netlist.rst).
- Bench 16 of 16 items, gate-level bench 22 of 22, coverage 98.9% of lines and 98.2% of branches, mutants 26 of 30
  and 19 of 20.
- Slew at most 0.3048 ns at SS (0.32 allowed), capacitance at most 14.95 fF, clock slew 52.3 ps at TT (60 allowed),
  static drop 1.94% on VDD and 1.92% on VSS, 0 router violations, LVS and DRC pass.
- Power in the workload 109.37 mW, 23.73 mW of it in the clock network.
- CIR exact at 24 and 48 lanes (``make lanes-regression`` on commit e390a7c), scan shift through all 8 chains (18,178
  flops) and the four-state run pass.

Open
----

- **Clock-tree segment budget**: 6 of 63 rows over budget (runs/clock-segments-release-1.2.txt), among them the macro
  clock lead at 31.2 ps against 25 at SS (design review R24) and clk_adc's root mux output to the gates at 193.5 ps
  against 155. Every insertion and skew target is met.
- **Size**: 96,454 cells after synthesis and 113,690 standard cells on the final database, taps, fill and decap
  apart, against the requirements' estimate of about 50,000 (specification, Planned size).
- **Measured drift on overlapping paths**: where paths overlap, the slope term needs the drift from
  ``DRIFT_OVERRIDE`` with ``DEMOD_CORRECTION[1]`` at 0. With the measured ``CLOCK_DRIFT`` the model's sweep leaves
  ``CARRIER_STEP`` up to 1,040 units off at 20 ppm and 536 at 30 ppm. This is a limit of the specified estimator
  (specification, Estimation), and no bench case tracks overlapping paths with the measured drift.
- The routed-database hold repair stays off (``HOLD_ECO=0``): its routing session stopped in the detailed router on the
  first layout of this RTL (runs/eco-route.rst).
- Design review rows open at release are listed in the review.

Known weaknesses of the checks:

- Mutant survivors follow the RTL's draw. The check on this RTL kept release 1.1's five, 0, 1, 29, 30 and 97
  (runs/mutant-survivors.rst).
- The scan shift simulation compares one random pattern.
- drift20 and track_results demodulate with measured corrections, so they compare decisions only.
- The bench's runs took 53 to 57 s in the sign-off and CI runs of this release, over the command's 40 s guide.
- The specification's 15 ps rule for gate-enable setup at the tree step is reported, not enforced. The tree step read
  +21.5 ps at the enables in this run.
- The trim step's 25 ps room for the earliest register was chosen on one tree database, the first layout's; a limit of
  20 ps was tried there and kept the latest register 5 ps later.
- onepath20 and twopath20 run at 24 lanes only, and the slope term was checked on one two-path channel in the model's
  sweep, with floating-point metrics, and on the bench's twopath30 and twopath20.
- No bench run writes ``DEMOD_CORRECTION`` or ``DRIFT_OVERRIDE`` while tracking runs.
- Timing figures rest on SRAM views with a typical corner only, derated by 10%, so they are estimates.

Rebuilding
----------

The build needs the installed ``signoff`` command (version 1.6d), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with ``read_slang``, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. From a clean checkout:

.. code-block:: sh

   make -k signoff handoff final NUM_CORES=12 RUN=release-1.2

``-k`` lets the hand-off and the picture follow where ``make signoff`` exits 1 on an own check. Runs repeat exactly
only at one thread count, so ``NUM_CORES=12`` gives this release's databases. The build folder needs about 10 GB, and
``build`` may be a link to a folder elsewhere. In run release-1.2 the layout took about 4 h at 12 threads, detailed
routing 2 h 23 min of it at a peak of 36.9 GB, and the sign-off command 53 min (3,177 s for its last check).

Release 1.1
===========

Release 1.1 was built by run release-1.1 (runs/release-1.1.rst), with the layout on a clean clone of commit 02fc6cf and
the sign-off command, own checks and hand-off on commit cc83c17, which changes no RTL, constraint or flow file. It
brought SLVT clock trees (``TREE_SLVT=1``) and five RTL mends to tracking, the demodulator's phase reference,
``CARRIER_STEP``, the pulse window and the record time stamps. The sign-off command gave **SIGNOFF FAIL** on its RTL
comparison alone (428 of 18,254 register next states not proved) and starting utilization read 57.10% against 56% ± 1%,
so release 1.1 was **not signed off**. Setup was met by +17.0 ps at SS and hold by +3.6 ps at FF, every insertion and
skew target was met (clk_adc insertion 347.3 ps at SS against 350), and the hold-buffer share was 8.19%. Power in the
workload was 109.84 mW.

Release 1.0
===========

Release 1.0 was built by run release-1.0: ``make -k signoff handoff final NUM_CORES=12 RUN=release-1.0`` on a clean
clone of commit abc69c5 with an empty build folder, in one go from 2026-12-22 23:33:53 to 2026-12-23 03:19:45 UTC
(runs/release-1.0.rst). The sign-off command gave SIGNOFF PASS. The block missed clk_adc insertion delay at SS (384.4
ps against 350 ps), the tree's segment budget (18 of 72 rows over) and the trunk layers of the specification as it then
stood. Power in the workload was 104.09 mW and the hold-buffer share 8.36%. The same command with
``RUN=release-1.0`` on a checkout of commit abc69c5, whose default build was ``TREE_SLVT=0``, rebuilds it.
