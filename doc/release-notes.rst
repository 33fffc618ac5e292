Release 1.4
===========

Release 1.4 is the ``uwb_analyzer`` block as built by run release-1.4 (runs/release-1.4.rst). The layout is ``make -k
final NUM_CORES=12 RUN=release-1.4`` on a clean clone of commit 2d6de1c, where the RTL, constraints and flow are final,
started at the clock tree step from run release-1.3's synthesis, floorplan and placement results, whose inputs
2d6de1c leaves unchanged. The sign-off command, the hand-off script and the own checks ran side by side in that build
folder on commit 827e2f1, which changes no RTL, constraint or flow file. They were not run as the one command under
Rebuilding.

The sign-off command ran in full in both modes at SS, TT and FF on the release run's final database and gave
**SIGNOFF PASS** (28 checks passed, 6 not applicable). Every own check passed, among them the clk_adc insertion delay
that release 1.3 missed (328.9 ps at SS against 350), so release 1.4 is **signed off**. The specification's clock-tree
segment budget, which guides the build and fails no target, has 6 of 63 rows over and stands in ``signoff/pending``.

Changes since release 1.3
-------------------------

- Clock tree step (commit 2d6de1c): branch drivers stand only on the root buffer's and the divider buffer's nets, a
  builder buffer that drives two buffers or fewer below a stage buffer comes out where the stage buffer then drives at
  most 16 loads, and each trim target lies half a trim step (10 ps) below its clock's latest register. In release 1.3
  the latest untrimmed clk_adc registers sat behind two branch drivers in series and that pass-through level, and the
  trims raised every branch to them. The clk_adc insertion at SS fell from 364.1 to 328.9 ps (runs/cts-insertion.rst).
- Documents: the specification's clock structure gives the new rules.

Met
---

Every figure is from the release run, on its final database with the extracted parasitics.

- Setup in both modes at every corner: func +20.0 / +152.8 / +200.0 ps at SS / TT / FF, shift +4,428.2 ps at SS.
- Hold in both modes at every corner: func +23.5 / +13.0 / +2.8 ps, shift +5.1 / +6.3 / +0.7 ps.
- Insertion at SS: clk_adc 328.9 ps, clk_host 165.7 ps (limit 350), clk_cfg 333.0 ps (limit 420). Skew at SS: clk_adc
  67.0 ps, clk_cfg 49.3 ps, clk_host 25.6 ps, and 49.5 ps between the clk_adc and clk_cfg registers that exchange data
  (limit 80).
- Hold-buffer share 8.23%, SLVT share 12.22%, hold at TT +12.95 ps in func and +6.28 ps in shift.
- Starting utilization 56.92% (13,919.3 µm² of cells over 24,453.6 µm² placeable) against 56% ± 1%.
- RTL against the final netlist: 107 of 107 outputs, 1,072 of 1,072 macro inputs and 18,337 of 18,337 register next
  states proved equal to the RTL.
- Bench 16 of 16 items, gate-level bench 22 of 22, coverage 98.9% of lines and 98.3% of branches, mutants 26 of 30
  and 19 of 20.
- Slew at most 0.2939 ns at SS (0.32 allowed), capacitance at most 16.88 fF, clock slew 47.5 ps at TT (60 allowed),
  static drop 1.89% on VDD and 1.97% on VSS, 0 router violations, LVS and DRC pass.
- Power in the workload 106.71 mW, 21.01 mW of it in the clock network.
- CIR exact at 24 and 48 lanes (``make lanes-regression`` on the RTL of 5f56651, the RTL of this release), scan shift
  through all 8 chains (18,240 flops) and the four-state run pass.

Open
----

- **Clock-tree segment budget**: 6 of 63 rows over budget (runs/clock-segments-release-1.4.txt), among them
  clk_adc's root mux output to the gates at 185.0 ps and clk_cfg's at 204.4 ps against 155, and the macro clock lead
  at 26.3 ps against 25.
- **Size**: 96,965 cells after synthesis and 114,008 standard cells on the final database, taps, fill and decap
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

Known weaknesses of the checks and the flow:

- Mutant survivors follow the RTL's draw: 0, 1, 29, 30 and 97, as in release 1.3 (runs/mutant-survivors.rst).
- The scan shift simulation compares one random pattern.
- drift20 and track_results demodulate with measured corrections, so they compare decisions only.
- The bench's runs took 71 s in this release, over the command's 40 s guide.
- The specification's 15 ps rule for gate-enable setup at the tree step is reported, not enforced. The tree step read
  +0.8 ps at the enables in this run, and +15.3 ps after the global-route repair.
- The trim step's 25 ps room for the earliest register, and its half-step aim, were chosen on the tree databases of
  one placement (runs/cts-insertion.rst).
- The flavour-swap sessions (``flow/eco_vt.tcl``) read the constraints before the parasitics, so port paths whose
  delay counts from the mean clock arrival read wrong there: shift hold at FF read -8.2 ps in the session against
  +0.7 ps at sign-off. No swap followed from it in this run (runs/release-1.4.rst).
- Shift-mode hold at FF is met by +0.7 ps, on ``rst_adc_n`` into the adc reset synchronizer.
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

   make -k signoff handoff final NUM_CORES=12 RUN=release-1.4

``-k`` lets the hand-off and the picture follow where ``make signoff`` exits 1 on an own check. Runs repeat exactly
only at one thread count, so ``NUM_CORES=12`` gives this release's databases; the tree step gave the same figures at
four threads in trial cts-d. The build folder needs about 11 GB, and ``build`` may be a link to a folder elsewhere. In
run release-1.4 the stages from the clock tree to the picture took 2 h 43 min at 12 threads, detailed routing 1 h 58
min of it at a peak of 37.1 GB, and the sign-off command 59 min (3,532 s for its last check). Synthesis to placement took 11 min in run
release-1.3.

Release 1.3
===========

Release 1.3 was built by run release-1.3 (runs/release-1.3.rst), with the layout on a clean clone of commit 5f56651 and
the sign-off command, own checks and hand-off on commit 7e55c74. It brought the pulse tracker's move toward the larger
of ``|E|`` and ``|L|`` where the three sums form no peak, the testbench cases cancel14 and cancel24, and the two-path
carrier sweep. The sign-off command gave **SIGNOFF PASS** (28 checks passed, 6 not applicable), but the own layout
checks missed the clk_adc insertion delay at SS (364.1 ps against 350), so release 1.3 was **not signed off**. Setup
was met by +8.1 ps at SS and hold by +2.0 ps at FF, the hold-buffer share was 8.43% and starting utilization 56.92%.
Power in the workload was 108.47 mW.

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
