Release 1.0
===========

Release 1.0 is the ``uwb_analyzer`` block as built by run release-1.0: ``make -k signoff handoff final NUM_CORES=12
RUN=release-1.0`` on a clean clone of commit abc69c5 with an empty build folder, in one go from 2026-12-22 23:33:53 to
2026-12-23 03:19:45 UTC (runs/release-1.0.rst). Its final database, netlist and DEF are byte for byte those of run
full-11, which had the same design but was stopped and resumed during placement. The commits after abc69c5 add this
run's records and documents and change no RTL, constraint, flow setting, script or sign-off configuration, so a
rebuild of either gives the same databases.

The sign-off command gave SIGNOFF PASS on the release run, and the project's hold reports, scan shift simulation,
four-state run and floorplan check pass. The block is not signed off against the specification's clock-tree targets:
clk_adc insertion delay at SS and the segment budget of the trees are missed, and the trunks are not held to M6 and M7.
Each stands in ``signoff/pending`` with its figure and cause.

Contents
--------

- RTL in ``rtl/``, one module per file, at 24 correlator lanes (``rtl/uwb_pkg.sv``). The RTL was frozen at commit 00cf4ae
  and has two changes since, each for a failing report or test: the 103 registers that nothing read are gone (commit
  b13b0d5), and the pulse correlation is exact at low levels (commit 4ddd10c, runs/pulse-low-level.rst).
- The self-checking testbench in ``tb/``, the Python reference model in ``model/`` and its cases in ``tests/cases/``.
- Constraints of the two modes, ``constraints/func.sdc`` and ``constraints/shift.sdc``.
- The flow in ``flow/`` and the ``Makefile``: synthesis, scan insertion and stitching, floorplan, power grid, placement, the
  clock trees, hold and slew repair, routing, and the flavour swap on the routed database.
- The sign-off configuration in ``signoff/``, with the specification's locked limits and the pending list.
- The project's own checks in ``scripts/``: layout checks, clock-tree segments, hold reports, scan shift, four-state run,
  floorplan check and the hand-off script.
- Documents in ``doc/``: the specification, the interface note, the integration notes, the design review and these notes.
- The run table and records in ``runs/``, with the release run's record, its two hold reports and its segment report.

The hand-off folder is not committed. ``make handoff RUN=release-1.0`` builds it from the release run's final results
(``build/handoff``, 50 files and ``manifest.tsv``): the routed database, DEF and GDS, the SPEF, the
gate-level netlist with scan and the scan chain file, the abstract LEF, Liberty views of ``func`` at SS, TT and FF, the
constraints of both modes and the timing reports by corner and mode. The integration notes describe each file.

Met
---

Every figure is from the release run, on its final database with the extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Release 1.0
   * - Setup at SS, TT and FF, func
     - met
     - +10.9 / +142.3 / +193.8 ps
   * - Hold at SS, TT and FF, func and shift
     - met
     - func +30.8 / +22.8 / +9.3 ps, shift +16.3 / +13.2 / +7.7 ps
   * - Hold at TT, both modes (own report)
     - met
     - func +22.85 ps, shift +13.23 ps, equal to the command's TT figures
   * - Hold buffers and delay cells
     - under 10% of standard-cell area
     - 8.36%
   * - Skew at SS, clk_adc / clk_cfg / clk_host
     - 80 ps
     - 67.0 / 66.3 / 30.1 ps
   * - Skew between the clk_adc and clk_cfg registers that exchange data, SS / TT / FF
     - 80 ps
     - 38.3 / 25.4 / 21.6 ps
   * - Insertion delay at SS, clk_cfg / clk_host
     - 420 / 350 ps
     - 400.7 / 237.8 ps
   * - Slew and capacitance
     - 0.32 ns, 23.04 fF
     - 0.2964 ns at SS and 0.2934 ns at FF, 14.14 fF
   * - Starting utilization
     - 56%
     - 56.74% (13,875.0 µm² of cells over 24,453.6 µm² placeable)
   * - SLVT share of cells
     - at most 35%
     - 6.98%
   * - Static IR drop, VDD / VSS
     - 3% per rail
     - 1.83% / 1.69%
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC 0 on the deck's 77 windows, LVS pass
   * - Bench, gate-level bench, coverage, mutants
     - the limits' scores
     - bench 16 of 16 items and the gate-level bench pass, coverage 98.8% of lines and 98.1% of branches, mutants 27 of 30 and 18 of 20
   * - RTL against the final netlist
     - proved
     - 107 of 107 outputs and 19,018 of 19,018 register next states proved equal
   * - Scan shift through all eight chains, four-state run
     - pass
     - pass, 8 chains, 17,904 flops

Missed
------

- **clk_adc insertion delay at SS**: 384.4 ps against 350 ps (at TT 295.9, at FF 248.6). The
  root mux output reaches the clock gates through the five cells of the rebuilt upper tree in up to 232.7 ps
  against 125 in the budget, and the pin reaches the root mux output in 91.5 ps against 90. Best earlier
  figures: the builder's tree balanced by measured arrival, 466.8 ps (full-5), and the same rebuilt tree, 384.4 ps
  (full-11). SLVT twins for the upper tree's buffers took 35.0 ps off at the tree step (runs/tree-spine.rst, spine-g),
  but the specification allows SLVT on the root cells only, so they would need a change to the specification and a
  review of it first, and they have not been routed.
- **Clock-tree segment budget**: 18 of 72 rows over at SS, TT and FF (runs/clock-segments-release-1.0.txt). The
  cause is the one above, and the gates' subtrees are built by the builder from the leaf clusters, not to the budget.
- **Clock trunks on M6 and M7**: the trunks from the clock pins to the root muxes are routed at double spacing on M5 to
  M7 with the rest of the tree, because the global router gives no single net a layer range.
- **Size**: 94,393 synthesized cells and 111,423 standard cells in the final database, against the
  requirements' estimate of about 50,000 placed cells. The specification gives the corrected planned size and its reason
  (Planned size), and the block is neither padded nor cut to reach the estimate.
- Design review rows open at release: R15, R23, R24 (macro lead up to 32.7 ps against 25), R25 (landing of the two
  trees within 20 ps not shown), R26 (the routed-database ECO is off), R27, R28, R29 (gate copies do not carry their
  gate's name), R32 and R33, and R4 in part. The review gives each with its figure.

Known weaknesses of the checks:

- Of the three surviving mutants, mutant 1 changes only a clock enable, which no bench of the command can see. Mutants 0
  and 29 are equivalent by reading and under legal stimulus (runs/mutant-survivors.rst).
- The scan shift simulation compares one random pattern.
- The RTL comparison passes although some RTL registers reach the netlist under other names (runs/rtl-final-netlist.rst).
- drift20 demodulates with measured corrections, so it compares decisions only.
- The lanes regression at 24 and 48 lanes last ran on the RTL of commit 00aaa9a, which this release keeps unchanged.
- Timing figures rest on SRAM views with a typical corner only, derated by 10%, so they are estimates.

Rebuilding
----------

The build needs the installed ``signoff`` command (version 1.6d), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with ``read_slang``, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. From a clean checkout:

.. code-block:: sh

   make -k signoff handoff final NUM_CORES=12 RUN=release-1.0

``-k`` lets the hand-off and the picture follow, since ``make signoff`` exits 1 while a layout check or the segment
report misses. Runs repeat exactly only at one thread count, so ``NUM_CORES=12`` gives this release's databases. On
this machine (15 cores, 47 GB) the run took 3 h 45 min 52 s. It reached the GDS in 2 h 48 min 23 s, of which detailed
routing took 1 h 57 min 02 s at 36.08 GB peak. The sign-off command then took 37 min, and the own checks,
hand-off and picture 20 min. The build folder needs about 10 GB, and ``build`` may be a link to a
folder elsewhere.
