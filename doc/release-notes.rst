Release 1.2
===========

Release 1.2 is the ``uwb_analyzer`` block as built by run release-1.2 (runs/release-1.2.rst). The layout is ``make -k
final NUM_CORES=12`` on a clean clone of commit e390a7c, where the RTL, constraints and flow are final. Later commits
change only CI, documents and run records.

.. FIGURES FROM RUN release-1.2

.. FIGURES FROM RUN release-1.2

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

.. FIGURES FROM RUN release-1.2

Open
----

- **RTL comparison** (sign-off command, ``rtl``): release 1.1 left 428 register next states unpaired or unproved, the
  readers of 52 RTL registers that synthesis renamed, merged or moved. With the names kept, the synthesized netlist of
  that change proved every register next state but two left to the random runs, with and without scan chains
  (runs/rtl-final-netlist.rst). The result on the final database, and with it the ``tool:`` row in
  ``signoff/pending``, come from the release run.

.. FIGURES FROM RUN release-1.2

- **Starting utilization** against 56% ± 1%, now counted on the netlist without ABC's fanout buffers. The outline is
  fixed.

.. FIGURES FROM RUN release-1.2

- **Clock-tree segment budget**, among its rows the macro clock lead against 25 ps (design review R24).

.. FIGURES FROM RUN release-1.2

- **Size** against the requirements' estimate of about 50,000 cells (specification, Planned size).

.. FIGURES FROM RUN release-1.2

- **Measured drift on overlapping paths**: where paths overlap, the slope term needs the drift from
  ``DRIFT_OVERRIDE`` with ``DEMOD_CORRECTION[1]`` at 0. With the measured ``CLOCK_DRIFT`` the model's sweep leaves
  ``CARRIER_STEP`` up to 1,040 units off at 20 ppm and 536 at 30 ppm. This is a limit of the specified estimator
  (specification, Estimation), and no bench case tracks overlapping paths with the measured drift.
- Design review rows open at release are listed in the review.

Known weaknesses of the checks:

- Mutant survivors follow the RTL's draw. Release 1.1's five are explained in runs/mutant-survivors.rst.

.. FIGURES FROM RUN release-1.2

- The scan shift simulation compares one random pattern.
- drift20 and track_results demodulate with measured corrections, so they compare decisions only.
- The bench's runs took 50 to 52 s in each bench run of the slope term on a shared machine (runs/carrier-estimate.rst),
  over the command's 40 s guide.

.. FIGURES FROM RUN release-1.2

- The specification's 15 ps rule for gate-enable setup at the tree step is reported, not enforced.

.. FIGURES FROM RUN release-1.2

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
``build`` may be a link to a folder elsewhere.

.. FIGURES FROM RUN release-1.2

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
