Hand-off and hold reports on full-3's final database
====================================================

The hold reports and the hand-off folder were written from full-3's final results (``6_final.odb``, ``.def``, ``.gds``,
``.v`` and ``.spef``), copied into a folder of their own, with the scripts of commit 6918619 called directly, since a make
with the build folder pointing at full-3's would have restarted its stages. ``make hold-share``, ``make hold-typical`` and
``make handoff`` run the same scripts with the paths of ``$(RESULTS)``. The machine carried another layout run and two
sign-off runs at the time, with a load of 13 to 25 on 15 cores.

.. code-block:: text

   python3 scripts/hold_reports.py share --db full3/6_final.odb --run full-3 --out runs/hold-share-full-3.txt
   python3 scripts/hold_reports.py typical --db full3/6_final.odb --spef full3/6_final.spef --run full-3 \
     --out runs/hold-typical-full-3.txt --work build/hold_typical --signoff <full-3 sign-off run folder>
   python3 scripts/handoff.py --results full3 --run full-3 --record full3/scan_chains.txt --out build/handoff --jobs 4

Hold-buffer share
-----------------

``runs/hold-share-full-3.txt``: 20,327 hold buffers, 1,482.4 µm² of 16,055.8 µm² of standard cells, 9.23%, under the 10%
limit. Taps, fill and decap are left out (9,142.2 µm²). With them in, the share would read 5.88%. Every hold buffer is a
BUFx2 to BUFx6f named ``hold`` and a number by the hold repair, and the kit's HB delay cells are not used, since the flow's
list of cells not to use bars every ``*xp*`` cell.

The own layout check had read 7.64% on the same database. It matched names that begin with ``hold`` and so left out the
3,503 hold buffers that the repair put under the SRAM wrappers' hierarchy (2,321 in ``u_capture_buffer/u_bankN``, 786 in
``u_cir_buffer/u_bankN`` and 396 in the soft-symbol banks, 255.4 µm²), which are the delay cells on the macro inputs. The
count by stage, on full-3's stage databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - Under a wrapper
   * - ``4_1_cts.odb``, after the tree and its repair
     - 19,920
     - 3,500
   * - ``4_2_shift_hold.odb``, after the shift-mode stage
     - 20,424
     - 3,503
   * - ``5_1_grt.odb`` and ``6_final.odb``
     - 20,327
     - 3,503

The repair's own log line counts 4,519 at the tree stage (``RSZ-0032``), far fewer than it left in the database, so the
share is taken from the database only. The name does not tell the stages apart. The layout check now counts by the last
part of the name and fails on a buffer of unknown origin.

Hold at TT
----------

``runs/hold-typical-full-3.txt``, each mode in a session of its own with the TT libraries alone:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold WNS (ps)
     - Failing endpoints
     - Sign-off command, full-3
   * - func
     - -35.55
     - 460
     - -35.6 ps, 460
   * - shift
     - -244.53
     - 636 (531 registers, 105 outputs)
     - -244.5 ps, 531 and 105 outputs

The endpoints are the same on both sides, and no slack differs by more than 0.01 ps. Two settings made the difference
on the way there. The first session set the case value of 0 on each clock gate's test enable after reading the shift
constraints, and every output and scan input then read 12.4 ps off sign-off's: the constraints take the mean scan_clk
arrival over the registers when they are read, and with the gates still closed that mean left out every register behind a
gate. The case values are now set before the constraints. The layout check also read setup in func at TT 8.6 ps below
sign-off's (103.7 against 112.3 ps), because it read the parasitics only after the constraints, so the port budgets' reference
registers were chosen from arrivals without wire delay. The sessions now read them before and after, and read 112.35 ps.

Sign-off times the registers behind the gates with Liberty copies whose clock gate arcs have no condition. The reports get
the same result from the kit's Liberty and the case values.

Hand-off folder
---------------

``python3 scripts/handoff.py`` wrote 50 files with their manifest in 898 s, four sessions at a time with one thread each.
The largest session took 2.1 GB.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
   * - Copies of the database, DEF, GDS, netlist and SPEF
     - 0
   * - Scan chains traced on the database (8 chains, 17,769 flops, no lockup latch, equal to the flow's record)
     - 10
   * - Abstract LEF
     - 23
   * - Timing view at SS, TT, FF
     - 330, 318, 294
   * - Timing reports, func at SS, TT, FF
     - 346, 312, 315
   * - Timing reports, shift at SS, TT, FF
     - 301, 281, 286

Setup and hold at every corner and mode equal the sign-off run's (``reports/summary.txt``). The mean clock arrivals from which
the port budgets count equal the sign-off run's figures to 0.1 ps. Insertion delay and skew, nominal and with the derates:

.. code-block:: text

   clock     corner  sinks  insertion            earliest              skew
   clk_adc   SS      15865      700.0 (  735.0)     562.0 (  533.9)   138.0 (  201.1)
   clk_adc   TT      15865      523.0 (  549.1)     418.4 (  397.5)   104.6 (  151.6)
   clk_adc   FF      15865      423.5 (  444.7)     337.5 (  320.6)    86.0 (  124.1)
   clk_cfg   SS       1677      640.1 (  672.1)     524.4 (  498.2)   115.7 (  173.9)
   clk_cfg   TT       1677      472.0 (  495.6)     388.6 (  369.2)    83.4 (  126.4)
   clk_cfg   FF       1677      379.3 (  398.3)     312.2 (  296.6)    67.1 (  101.7)
   clk_host  SS        259      223.7 (  234.9)     193.2 (  183.5)    30.5 (   51.3)
   exchange  SS       4220 paths between clk_adc and clk_cfg, skew 235.7 (247.5)

The derates widen the skew by half, since they push the late arrival up and the early one down.

Not run or not checked
----------------------

- ``make handoff``, ``make hold-share`` and ``make hold-typical`` ran once each afterwards, in a build folder of their own that
  held links to the copies of full-3's final results, with ``make -o $(RESULTS)/6_final.gds`` so that no flow stage was
  started. ``make handoff RUN=full-3`` wrote the same 50 files in 780 s, ``make hold-share`` passed, and ``make hold-typical``
  (with ``HOLD_SIGNOFF`` set to full-3's sign-off run folder) wrote the same report and failed, as full-3 misses hold at TT.
  The two reports in ``runs/`` are from those makes. A build that ``make signoff`` made itself was not used.
- The timing views were not read back into a top-level session, and no flat timing of four instances was run.
- The GDS, DEF and netlist are copies of full-3's and were not checked again. The flattened constraints were read by the
  report sessions, which gave sign-off's figures, but not by any other tool.
