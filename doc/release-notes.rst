Release 1.1
===========

Release 1.1 is the ``uwb_analyzer`` block as built by run release-1.1 (runs/release-1.1.rst). The layout is ``make -k
final NUM_CORES=12`` on a clean clone of commit 02fc6cf with an empty build folder, from 2026-12-24 03:06:49 to 06:41:44 UTC.
The sign-off command, the own checks and the hand-off then ran in the same build folder with ``make -k signoff handoff
final NUM_CORES=12 RUN=release-1.1`` on commit cc83c17, which changes the testbench, the reference model, its
cases and the documents but no RTL, constraint, flow setting or flow script against 02fc6cf, so no stage was rebuilt.

The sign-off command gave **SIGNOFF FAIL** with 27 checks passed and its RTL comparison failed, and the floorplan
check misses starting utilization by 0.1%, so release 1.1 is **not signed off**. Both stand in ``signoff/pending``. The
other own checks pass: four-state run, scan shift simulation, layout checks (every insertion and skew target, clk_adc
347.3 ps at SS against 350), both hold reports and the segment report's targets.

Changes since release 1.0
-------------------------

- Clock trees. Every clock-tree cell of the three domains takes its SLVT twin, the builder's buffer below each gate
  comes out, a gate slower than 35 ps at SS is split across copies named after it, and a gate-enable driver with less
  than 20 ps of slack at the tree step takes its SLVT twin or a larger size. This is the default build
  (``TREE_SLVT=1``), and the specification's clock structure and segment budget describe it.
- RTL, five mends:

  - Tracking ends once the estimator has written ``TRACK_POSITION``, ``CARRIER_STEP`` and ``CLOCK_DRIFT`` (commit
    e5218b5), so a demodulation or dump later in the same command, and a read after ``STATUS`` shows done, use the new
    figures. Tracking now takes about 450 cycles longer, and the pulse operation after it 1,626 cycles.
  - The demodulator takes its phase reference from the CIR that the last search read (commit 2062286).
  - ``CARRIER_STEP`` leaves out the products across a tracking move (commit 1e04c7c).
  - The pulse window sits at ``TRACK_POSITION`` in every pulse operation (commit 864f463).
  - Each record carries the time stamp of the operation that produced its data (commit d6ac8d3).

- Testbench: five new runs chained after existing ones (``track_results``, ``pulse_window``, ``later_cir``,
  ``record_stamps`` and ``twopath30``), each failing on the RTL before its mend. The reference model follows the new
  ``CARRIER_STEP`` rule, and its cases were regenerated.
- Documents: the interface note, specification and integration notes state the register, reset, accuracy and timing
  behaviour that the design has.

Met
---

Every figure is from the release run, on its final database with the extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Release 1.1
   * - Setup at SS, TT and FF, func
     - met
     - +17.0 / +120.8 / +176.7 ps
   * - Hold at SS, TT and FF, func and shift
     - met
     - func +32.1 / +19.5 / +3.6 ps, shift +27.7 / +16.7 / +3.6 ps
   * - Hold at TT, both modes (own report)
     - met
     - func +19.46 ps, shift +16.68 ps, equal to the command's TT figures
   * - Hold buffers and delay cells
     - under 10% of standard-cell area
     - 8.19%
   * - Insertion delay at SS, clk_adc / clk_cfg / clk_host
     - 350 / 420 / 350 ps
     - 347.3 / 342.3 / 215.7 ps
   * - Skew at SS, clk_adc / clk_cfg / clk_host
     - 80 ps
     - 68.4 / 49.7 / 32.4 ps
   * - Skew between the clk_adc and clk_cfg registers that exchange data, SS / TT / FF
     - 80 ps
     - 37.6 / 26.2 / 19.6 ps
   * - Slew and capacitance
     - 0.32 ns, 23.04 fF
     - 0.2861 ns at SS and 0.2626 ns at FF, 17.43 fF
   * - Clock slew at TT
     - 60 ps
     - 49.7 ps
   * - SLVT share of cells
     - at most 35%
     - 11.70%
   * - Static IR drop, VDD / VSS
     - 3% per rail
     - 1.95% / 1.82%
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC 0 on the deck's 77 windows, LVS pass
   * - Bench, gate-level bench, coverage, mutants
     - the limits' scores
     - bench 16 of 16 items and the gate-level bench pass, coverage 98.9% of lines and 98.3% of branches, mutants 26 of 30 and 19 of 20
   * - Scan shift through all eight chains, four-state run
     - pass
     - pass, 8 chains, 18,138 flops

Power in the workload is 109.84 mW (release 1.0: 104.09 mW), 24.13 mW of it in the clock network and 2.48 mW leakage.

Open
----

- **RTL comparison** (sign-off command, ``rtl``): 428 of 18,254 register next states not proved, 3 differing and 425
  unmatched, the readers of 52 RTL registers that synthesis renames, merges or moves. The same 428 are left on the
  synthesized netlist before scan. Every output and macro input is proved, equiv passes and the gate-level bench passes.
  It is listed as a limit of the command's register pairing ('tool:'), and the RTL change that keeps those names
  (runs/rtl-final-netlist.rst) needs a new layout run.
- **Starting utilization**: 57.10% against 56% ± 1%. The outline is fixed, and the mends added 88.8 µm² of cells.
- **Clock-tree segment budget**: 11 of 63 rows over (runs/clock-segments-release-1.1.txt), among them the macro clock
  lead of up to 38.6 ps at SS against 25 (design review R24).
- **Size**: 94,619 synthesized cells and 111,653 in the final database, against the requirements' estimate of about
  50,000 (specification, Planned size).
- **Estimator limit**: on two overlapping paths with clock drift ``CARRIER_STEP`` reads 157 units a symbol high, so bench
  ``test=twopath30`` decides 130 of 219 symbols wrong against the transmitted bits. The design matches the reference
  model exactly there; the limit is the specified estimator's (specification, Estimation).
- Design review rows open at release are listed in the review with their release-1.1 figures.

Known weaknesses of the checks:

- Of the five surviving mutants, 1 and 30 change only clock enables, 0 and 29 are equivalent by reading and under legal
  stimulus, and 97 moves no value the host reads (runs/mutant-survivors.rst).
- The scan shift simulation compares one random pattern.
- drift20 demodulates with measured corrections, so it compares decisions only.
- The bench's runs took 46.6 s together in the sign-off run, over the command's 40 s guide, with other work on the
  machine.
- Gate-enable setup read -9.4 ps at the tree step and +18.1 ps after global routing; the 15 ps rule of the specification
  is reported, not enforced.
- Timing figures rest on SRAM views with a typical corner only, derated by 10%, so they are estimates.

Rebuilding
----------

The build needs the installed ``signoff`` command (version 1.6d), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with ``read_slang``, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. From a clean checkout:

.. code-block:: sh

   make -k signoff handoff final NUM_CORES=12 RUN=release-1.1

``-k`` lets the hand-off and the picture follow where ``make signoff`` exits 1 on an own check. Runs repeat exactly
only at one thread count, so ``NUM_CORES=12`` gives this release's databases. On this machine (15 cores, 47 GB) the layout took 3 h 35 min to the GDS and picture, of which detailed routing
took 2 h 37 min 11 s at 36.54 GB peak beside other work. The sign-off command then took 51 min, and the own checks
and hand-off 25 min. The build folder needs about
10 GB, and ``build`` may be a link to a folder elsewhere.

Release 1.0 is tagged ``release-1.0`` at commit abc69c5, where the default build was ``TREE_SLVT=0``. The same
command with ``RUN=release-1.0`` on a checkout of that tag rebuilds it.

Release 1.0
===========

Release 1.0 was built by run release-1.0: ``make -k signoff handoff final NUM_CORES=12 RUN=release-1.0`` on a clean
clone of commit abc69c5 with an empty build folder, in one go from 2026-12-22 23:33:53 to 2026-12-23 03:19:45 UTC
(runs/release-1.0.rst). The sign-off command gave SIGNOFF PASS. The block missed clk_adc insertion delay at SS (384.4
ps against 350 ps), the tree's segment budget (18 of 72 rows over) and the trunk layers of the specification as it then
stood. Power in the workload was 104.09 mW and the hold-buffer share 8.36%.
