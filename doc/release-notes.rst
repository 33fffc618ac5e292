Release 1.3
===========

Release 1.3 is the ``uwb_analyzer`` block as built by run release-1.3 (runs/release-1.3.rst). The layout is ``make -k
final NUM_CORES=12 RUN=release-1.3`` on a clean clone of commit 5f56651, in one go in an empty build folder, where the
RTL, constraints and flow are final. The sign-off command, the hand-off script and the own checks ran side by side in
that build folder on commit 7e55c74, which changes no RTL, constraint or flow file, and hold-share and layout-checks
ran again on commit 7555f45, which mends their cell classes. They were not run as the one command under Rebuilding.

The sign-off command ran in full in both modes at SS, TT and FF on the release run's final database and gave
**SIGNOFF PASS** (28 checks passed, 6 not applicable). The own layout checks miss one target, the clk_adc insertion
delay at SS (364.1 ps against 350), so release 1.3 is **not signed off**. Every other own check passed, and the miss
stands in ``signoff/pending``.

Changes since release 1.2
-------------------------

- Tracking: within the threshold, a symbol now also moves one tap toward the larger of ``|E|`` and ``|L|`` when that
  is above ``|P|`` and ``|P|`` exceeds the smaller by less than half the threshold (commit 5f56651). The three sums then
  form no peak, as where a later path near opposite phase cancels the first, and tracking used to settle there with
  ``|P|`` a fifth to a third of the peak's. On one path a peak within the threshold still settles, since ``|P|`` then
  exceeds the smaller neighbour by 0.84 to 0.92 of the threshold. The decision comes at the same step, so tracking
  still ends about 581 cycles after the last symbol's word and a pulse operation after it still takes 1,626 cycles.
- Testbench: cases cancel14 and cancel24 put ``tau_0`` where a second path cancels the first, and are chained after
  nextframe20 and pulse_window (commit 1dce015). On the RTL of release 1.2 both fail on their tracking results and
  exact soft values (cancel24 stays on its first tap for all 10 symbols); on this RTL both reach the peak and decide
  every symbol as transmitted. The bench keeps eleven runs.
- Model: ``model/make_cases.py`` places a tracked frame at a given peak offset, and ``model/carrier_sweep.py`` adds
  288 random two-path frames tracked with ``tau_0`` on finger 0 and 2 to 6 samples from it (commits a1b2e7e and
  5b4d6f1, output in runs/carrier-sweep-release-1.3.txt).
- Documents: the specification's Tracking gives the move rule and restates the pull-in for overlapping paths, and its
  Estimation says that the slope term takes out only the part of the channel's phase change that is linear over the
  drift and gives what remains from the sweep. The interface note's ``CARRIER_STEP`` row points there, and the
  test-case notes no longer let the one-channel twopath figures stand for the two-path accuracy. The specification
  gives no older run's figures as the design's (macro placement, planned size, clock segments).

Met
---

Every figure is from the release run, on its final database with the extracted parasitics.

- Setup in both modes at every corner: func +8.1 / +118.0 / +176.0 ps at SS / TT / FF, shift +4,388.6 ps at SS.
- Hold in both modes at every corner: func +25.3 / +13.4 / +2.0 ps, shift +16.8 / +10.5 / +2.0 ps.
- Skew at SS: clk_adc 76.8 ps, clk_cfg 54.1 ps, clk_host 44.5 ps, and 39.7 ps between the clk_adc and clk_cfg
  registers that exchange data (limit 80). Insertion at SS: clk_cfg 367.3 ps (limit 420), clk_host 171.8 ps (350).
- Hold-buffer share 8.43%, SLVT share 12.34%, hold at TT +13.36 ps in func and +10.54 ps in shift.
- Starting utilization 56.92% (13,919.3 µm² of cells over 24,453.6 µm² placeable) against 56% ± 1%.
- RTL against the final netlist: 107 of 107 outputs, 1,072 of 1,072 macro inputs and 18,337 of 18,337 register next
  states proved equal to the RTL.
- Bench 16 of 16 items, gate-level bench 22 of 22, coverage 98.9% of lines and 98.3% of branches, mutants 26 of 30
  and 19 of 20.
- Slew at most 0.298 ns at SS (0.32 allowed), capacitance at most 17.53 fF, clock slew 45.9 ps at TT (60 allowed),
  static drop 1.93% on VDD and 1.69% on VSS, 0 router violations, LVS and DRC pass.
- Power in the workload 108.47 mW, 22.75 mW of it in the clock network.
- CIR exact at 24 and 48 lanes (``make lanes-regression`` on the RTL of 5f56651), scan shift through all 8 chains
  (18,240 flops) and the four-state run pass.

Open
----

- **clk_adc insertion delay**: 364.1 ps at SS against 350 (``make layout-checks``, runs/release-1.3.rst). The tree
  step's trims raised every branch to a latest register that read 387 ps on placement parasitics, 21 ps later than in
  release 1.2; the cause of that one late branch was not found in this run, and no new layout followed.
- **Clock-tree segment budget**: 11 of 63 rows over budget (runs/clock-segments-release-1.3.txt), among them
  clk_adc's root mux output to the gates at 218.3 ps against 155 and the macro clock lead at 28.9 ps against 25.
- **Size**: 96,965 cells after synthesis and 114,610 standard cells on the final database, taps, fill and decap
  apart, against the requirements' estimate of about 50,000 (specification, Planned size).
- **Carrier on overlapping paths**: where the tracked symbols cross or stop in a cancellation of two paths,
  ``CARRIER_STEP`` can be several hundred units off; in the model's sweep with ``tau_0`` 2 to 6 samples from finger 0,
  11 of 288 two-path frames decide symbols wrong (specification, Estimation). With ``tau_0`` on finger 0 and tracking
  from the first symbol after the search, none does.
- **Tracking on overlapping paths** reaches the nearest maximum of ``|P|``, which can be a side lobe of a
  cancellation: 15 of 288 frames of the same sweep end below 0.3 of the largest magnitude within 10 taps
  (specification, Tracking).
- **Measured drift on overlapping paths**: the slope term needs the drift from ``DRIFT_OVERRIDE`` with
  ``DEMOD_CORRECTION[1]`` at 0 there (specification, Estimation).
- The routed-database hold repair stays off (``HOLD_ECO=0``, runs/eco-route.rst).
- Design review rows open at release are listed in the review.

Known weaknesses of the checks:

- Mutant survivors follow the RTL's draw: 0, 1, 29, 30 and 97, as in release 1.2 (runs/mutant-survivors.rst).
- The scan shift simulation compares one random pattern.
- drift20 and track_results demodulate with measured corrections, so they compare decisions only.
- The bench's runs took 56 s in this release, over the command's 40 s guide.
- The specification's 15 ps rule for gate-enable setup at the tree step is reported, not enforced. The tree step read
  +18.4 ps at the enables in this run.
- The trim step's 25 ps room for the earliest register was chosen on one tree database.
- The two frames of the tracking report were not reproduced in the model: cancel14 and cancel24 hold their channels
  with a host placement and a larger drift, and on the old RTL they fail on tracking results and exact soft values,
  not on decisions (runs/tracking-cancel.rst). They, onepath20 and twopath20 run at 24 lanes only.
- The carrier sweep uses floating-point metrics and the model's frames only.
- No bench run writes ``DEMOD_CORRECTION`` or ``DRIFT_OVERRIDE`` while tracking runs.
- Timing figures rest on SRAM views with a typical corner only, derated by 10%, so they are estimates.

Rebuilding
----------

The build needs the installed ``signoff`` command (version 1.6d), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with ``read_slang``, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. From a clean checkout:

.. code-block:: sh

   make -k signoff handoff final NUM_CORES=12 RUN=release-1.3

``-k`` lets the hand-off and the picture follow where ``make signoff`` exits 1 on an own check. Runs repeat exactly
only at one thread count, so ``NUM_CORES=12`` gives this release's databases. The build folder needs about 11 GB, and
``build`` may be a link to a folder elsewhere. In run release-1.3 the layout took 3 h 8 min at 12 threads, detailed
routing 2 h 11 min of it at a peak of 37.6 GB, and the sign-off command 53 min (3,176 s for its last check).

Release 1.2
===========

Release 1.2 was built by run release-1.2 (runs/release-1.2.rst), with the layout on commit e390a7c and the sign-off
command, own checks and hand-off on the same commit. It brought the shared-tap carrier products and the slope term in
``CARRIER_STEP``, RTL that keeps every register name, ABC's fanout buffers removed at synthesis read, the trim
overshoot removal in the tree step and the release of guarded nets for their scan inputs. The sign-off command gave
**SIGNOFF PASS** (28 checks passed, 6 not applicable) and every own check passed, so release 1.2 was **signed off**.
Setup was met by +12.4 ps at SS and hold by +2.8 ps at FF, clk_adc insertion read 340.5 ps at SS, the hold-buffer
share 8.29% and starting utilization 56.60%. Power in the workload was 109.37 mW.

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
