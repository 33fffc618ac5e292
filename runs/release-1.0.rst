Release run 1.0
===============

Run release-1.0 builds release 1.0. It is ``make -k signoff handoff final NUM_CORES=12 RUN=release-1.0`` on a clean
clone of commit abc69c5 with an empty build folder, started at 2026-12-22 23:33:53 and ended at 2026-12-23 03:19:45
UTC (3 h 45 min 52 s), in one go with no restart. Stage times below are UTC. ``-k`` lets the hand-off and the layout picture follow ``make signoff``, which exits 1 while a layout check or
the segment report misses. The clone stood beside the project's own checkout, so the sign-off command found the locked
limits and compared them. No other run shared the machine.

The design is that of run full-11: the upper clock trees rebuilt from the gates up, slew repair at SS and FF on the
global routes, and the slew sessions of the flavour swap on the routed database, with ``TREE_SLVT`` off. Full-11 was
stopped and resumed twice, so it could not serve as the release run. Every stage of release-1.0 made the same cell
counts as full-11's (12,591 hold cells at FF in func, 70 buffers and 30 resized cells in the slew session at SS, 51
buffers after global routing, 827,727 µm of global wire, 28,179 router violations after the first pass), and the final
database, netlist and DEF are byte for byte those of full-11::

    d19cc0fb77fdf7a66f52107c2c898014fd67f28e0da62bd5586f16f17d175c17  6_final.odb (full-11 and release-1.0)
    e658f5874996b50623e45699df36f269cf22e8982e18c9fd9da8a29108a13ce3  6_final.v
    6c4340bfee68c0fcbe49e60199c12a6b4343389950c9563e4ebbe34498505de2  6_final.def

Two builds at 12 threads, full-11 and this one, gave the same database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 23:35:42, 23:36:37, 23:44:34
     - starting utilization 56.74% (``scripts/check_floorplan.py``)
   * - Clock trees
     - 23:50:19
     - as full-11
   * - Shift stage, hold stage
     - 23:52:18, 23:56:22
     - func FF 12,591 cells, func SS 3, shift FF 715, shift SS 10
   * - Global routing
     - 00:03:25
     - no overflow, 51 buffers in 47 nets in the repair after global routing
   * - Hold and slew on the global routes
     - 00:10:26
     - func FF 4 cells, shift FF 2; the slew session at SS 70 buffers and 30 resized cells, at FF none
   * - Detailed routing
     - 02:12:13
     - 1 h 57 min 02 s, 36.08 GB peak, 0 violations
   * - Flavour swap
     - 02:18:11
     - no cell swapped
   * - Fill, final report, GDS
     - 02:22:16
     -
   * - Sign-off command
     - 02:59:25 (2,227 s for its last check)
     - SIGNOFF PASS, 28 checks passed
   * - Own checks
     - 03:15:07
     - four-state pass, scan shift pass, floorplan check pass; layout checks 24 of 25, segment budget 18 of 72 rows
       over; hold share and hold at TT pass
   * - Hand-off, picture
     - 03:19:45
     - ``handoff: PASS 50 files``, 265 s; the picture is the same file as full-11's, byte for byte

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF. Its summary, with the lines of its last checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 721 s
    PASS  ir           2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1947 s
    PASS  routing      6 of 6 items passed, 2024 s
    PASS  gatesim      22 of 22 items passed, 2045 s
    PASS  rtl          6 of 6 items passed, 2146 s
    PASS  mutants      2 of 2 items passed, 2227 s
    SIGNOFF PASS uwb_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against full-11's sign-off run, every figure and every item text of its ``report.json`` is the same but for the check
times, the RTL simulation time (24.9 s against 30.4 s) and the lock check, which full-11's clone could not run, since
it found no locked copy of the limits beside it. ``runs/signoff.csv`` came out unchanged. The figures are therefore
those of runs/full-11.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
   * - Setup, func, SS / TT / FF (ps)
     - +10.9 / +142.3 / +193.8, the worst path at SS ending at the enable of ``clkgate_group_43``
   * - Hold, func, SS / TT / FF (ps)
     - +30.8 / +22.8 / +9.3
   * - Hold, shift, SS / TT / FF (ps)
     - +16.3 / +13.2 / +7.7
   * - Worst slew, SS / TT / FF (ns, limit 0.32)
     - 0.2964 / 0.2837 / 0.2934
   * - Capacitance (fF, limit 23.04)
     - 14.14
   * - Clock slew at TT (ps, limit 60)
     - 50.5
   * - Static drop, VDD / VSS
     - 1.83% / 1.69%
   * - Power in the workload (mW)
     - 104.09
   * - Coverage, lines / branches
     - 98.8% / 98.1%
   * - Mutants
     - 27 of 30 (survivors 0, 1 and 29) and 18 of 20
   * - RTL against the final netlist
     - 107 of 107 outputs and 19,018 of 19,018 register next states proved
   * - CIR time in the workload
     - 53,339 cycles in 43 passes

Own checks
----------

``make signoff`` ran the four-state run, the scan shift simulation, the layout checks, both hold reports, the segment
report and the floorplan check after the command, and exited 1 on the layout checks and the segment report::

    FOUR_STATE PASS: 15 control outputs known from clk_host edge 16 of reset to the end
    SCAN_SHIFT PASS: 8 chains, 17904 flops, 2715 shift cycles, 306 s
    FAIL insertion_clk_adc_SS             384.44 ps  limit 350
    PASS skew_clk_adc_SS                   66.98 ps  limit 80
    PASS insertion_clk_cfg_SS             400.65 ps  limit 420
    PASS skew_exchange_SS                  38.33 ps  limit 80
    PASS hold_buffer_share                  8.36 %   limit 10
    PASS slvt_share                         6.98 %   limit 35
    FAIL 18 of 72 rows over budget
    PASS starting utilization 0.5674 (13875.0 um2 of cells, scan flops counted, over 24453.6 um2 placeable), target 0.56 +- 0.01

The other 19 rows of the layout checks pass, with insertion and skew at TT and FF as in full-11 (clk_adc 295.89 and
248.60 ps). The miss stays where full-11 left it: the root mux output reaches the clk_adc gates in up to 232.65 ps at SS
against 125 (runs/clock-segments-release-1.0.txt).

Hold reports
------------

Both reports were written by ``make signoff`` with ``RUN=release-1.0`` and are committed beside this record. Below their
headers, which name the run, the commit and the hashes of the database and parasitics, they are the same as full-11's.

- runs/hold-share-release-1.0.txt: ``PASS hold buffers and delay cells 1,359.8 um2 (13,324 cells) over 16,261.4 um2 of
  standard cells (111,423 cells): 8.36%, target under 10%``. Taps, fill and decap are left out, and with them in the
  share would read 5.40%.
- runs/hold-typical-release-1.0.txt: hold at TT +22.85 ps in func and +13.23 ps in shift, no failing endpoint, the same
  worst slack as the command's TT sessions in both modes.

Hand-off
--------

``make handoff RUN=release-1.0`` ran inside the same command, on the release run's final results, and wrote the
50 files of the hand-off folder and its manifest in 265 s with four sessions at a time (``handoff: PASS``). Each file
in ``manifest.tsv`` names run release-1.0 and commit abc69c5 with its SHA-256. Against full-11's folder, 47 files
have the same hash. The other three are the GDS, whose 146 differing records are all BGNLIB and BGNSTR records that
carry the time of writing, the SPEF, which differs in its ``*DATE`` line alone, and ``reports/summary.txt``, which
names its run. The Liberty views at SS, TT and FF, each written in a session with that corner alone, are the same as
full-11's.

.. code-block:: text

    liberty_SS 100 s   timing_func_SS 108 s   timing_shift_SS 87 s
    liberty_TT  98 s   timing_func_TT 103 s   timing_shift_TT 82 s
    liberty_FF  93 s   timing_func_FF 102 s   timing_shift_FF 82 s
    lef 10 s   scan 5 s   total 265 s

The pin section of the folder's DEF gives every one of the 262 signal pins the position and layer that the
integration notes list. The folder is not committed, since it holds a routed database, GDS and SPEF, and the hand-off
target rebuilds it from a final database.

Not checked
-----------

- The routed-database ECO stays off (``HOLD_ECO=0``, runs/eco-route.rst), and the slew sessions of the flavour swap
  had nothing to swap, so this run shows neither mending a violation.
- Memory was read for detailed routing alone (36.08 GB peak). The build folder took 10 GB at the end.
- The clock-tree targets of the pending list stay missed, as in full-11. No change to the trees was tried in this run.
