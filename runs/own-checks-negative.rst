Own checks on bad inputs
========================

Every check that the project writes must be seen to fail once. ``make own-checks-negative`` runs
``tests/negative/run.py``, which makes each bad input in the build folder from a good one by a small scripted
change, runs the check on it, and also runs the check on the good input. A case is shown only when the check exits
non-zero with its own failure lines for the item under test, and the same item passes on the good input. A missing
database, a tool that is not found, a time-out or a change that does not apply fails the case, so a crash is never
taken for the expected failure. The RTL, the constraints and the flow in the repository are not touched: the RTL
and constraint cases work on copies, and database changes are made by ``tests/negative/mutate_db.py`` on copies.

The run recorded here was ``make own-checks-negative`` on commit 16bd244. It used the databases of the layout run
that followed commit 05051f4, copied into the build folder: synthesis to detailed placement with the flow of
a28b4dc and the clock tree with that of 05051f4, on the same RTL. It took 40 minutes with at most 4 threads, and
ended ``NEGATIVE PASS: 17 of 17 cases fail as expected``. The scan shift runs take 7.5 minutes each and the layout
checks 3 minutes a database.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Bad input
     - What the check printed
   * - four_state_bvalid
     - RTL copy, ``bvalid_q`` in ``axil_slave.sv`` without reset
     - ``s_axil_bvalid is x at 19.376 ns``, ``FOUR_STATE FAIL: 2 unknown control values``
   * - four_state_tvalid
     - RTL copy, ``tvalid_q`` in ``result_fifo.sv`` without reset
     - ``m_axis_tvalid is x at 19.376 ns``, ``FOUR_STATE FAIL: 2 unknown control values``
   * - scan_shift_broken
     - Global placement with SI of flop 100 of chain 2 moved to the SI net of flop 99
     - chain 2 measured 2,604 flops against 2,605, ``SCAN_SHIFT FAIL: 1 failed checks over 8 chains``
   * - scan_shift_order
     - Chain file with flops 10 and 11 of chain 6 swapped
     - ``flop 10 (u_pulse_estimator/signal_sum_q[13]$_DFF_P_) holds 0, expected 1``
   * - floorplan_utilization
     - Global placement with the core 10% narrower
     - ``FAIL starting utilization 0.6364`` (0.5599 on the good input)
   * - floorplan_pin_side
     - Global placement with the ``clk_adc`` pin mirrored to the east edge
     - ``FAIL port clk_adc on the left edge on ['M4']``
   * - floorplan_macro_orientation
     - Global placement with soft-symbol bank 0 turned from MY to R180 in place
     - ``FAIL ...g_bank[0].u_bank/u_macro orientation R180``
   * - floorplan_chain
     - As scan_shift_broken
     - ``FAIL chain 2 stitched from scan_in[2] to scan_out[2], broken at [...data_q[29]$_DFF_P_/SI]``
   * - floorplan_chain_order
     - As scan_shift_order
     - ``FAIL chain 6 stitched from scan_in[6] to scan_out[6], broken at [...]``
   * - floorplan_routing_layers
     - ``config.mk`` copy with ``MAX_ROUTING_LAYER = M9``
     - ``FAIL signal routing layers M2 to M9 within M1 to M7``
   * - ci_output_delay
     - ``func.sdc`` copy without the AXI4-Stream output delays
     - ``ci: FAIL func outputs without delay``
   * - ci_macro_orientation
     - As floorplan_macro_orientation
     - ``ci: FAIL macro ...u_macro R180 LOCKED inside core 1``
   * - ci_supply_pin
     - Global placement with the VDD pin of one cell (``_085277_``) left open
     - ``ci: FAIL supply pin _085277_/VDD unconnected``
   * - layout_no_clock_tree
     - ``3_place.odb`` as it is
     - ``FAIL insertion_clk_adc_SS 12306.80 ps``, clk_cfg 12,193.6 ps, clk_host 748.0 ps, skew 6,567, 4,118 and
       557 ps, exchange skew 4,346.9 ps, ``FAIL hold_typical_func -2884.66 ps``, ``FAIL hold_typical_shift -5597.05 ps``
   * - layout_slvt_share
     - ``3_place.odb`` with 29,137 LVT cells swapped to their SLVT twins
     - ``FAIL slvt_share 40.00 %`` (7.11% on the good input)
   * - layout_hold_buffers
     - ``3_place.odb`` with 24,874 BUFx2 named ``hold...`` ahead of flop D pins
     - ``FAIL hold_buffer_share 12.00 %`` (0.00% on the good input)
   * - layout_late_clock
     - ``4_cts.odb`` with 20 BUFx2 ahead of the clock pin of ``u_host_reset_sync/stage2_q``
     - ``FAIL insertion_clk_host_SS 592.74 ps``, ``FAIL skew_clk_host_SS 408.22 ps`` (238.8 and 54.3 ps on the good
       input)

Cases on the final database
---------------------------

Four cases were added with the hold reports and the hand-off scripts. They ran on copies of full-3's final results
(``6_final.odb``, ``6_final.spef`` and the flow's chain record) with the scripts of commit 6918619, and the scan chain case
again after the trace was made to name its chain (``tests/negative/run.py --only ...``, at most 4 threads). Each failed as
expected, and its item passed on the good input.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Bad input
     - What the check printed
   * - hold_share_over
     - ``6_final.odb`` with 6,927 BUFx2 named as hold repair names them ahead of flop D pins
     - ``FAIL hold buffers and delay cells 1,987.3 um2 (27,254 cells) over 16,560.8 um2 ...: 12.00%, target under 10%``
       (9.23% on the good input), 8 s
   * - hold_share_name
     - ``6_final.odb`` with one hold buffer renamed ``spare_buffer_1``
     - ``hold: FAIL 1 buffers of no known origin, prefixes ['spare_buffer']``, 6 s
   * - hold_typical_parasitics
     - ``6_final.spef`` without the section of its first loaded net (``_000000_``)
     - ``timing: 1 loaded drivers without parasitics, _106770_/Y``, with ``Parasitics: every loaded net annotated`` on the
       good input, 238 s
   * - scan_trace_broken
     - ``6_final.odb`` with SI of flop 100 of chain 2 moved to the SI net of flop 99
     - ``scan: FAIL chain 2: after u_result_fifo/g_entry[1].data_q[22]$_DFF_P_ the chain reaches 2 scan inputs``, with
       ``scan: PASS 8 chains, 17769 scan flip-flops, 0 lockup latches`` on the good input, 4 s

The layout check's own cases were run again after its procedures were shared with the reports (commit 30d1c44), on full-3's
``3_place.odb`` and ``4_cts.odb``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Case
     - What the check printed
   * - layout_no_clock_tree
     - ``FAIL insertion_clk_adc_SS 12051.50 ps``, clk_cfg 11,963.2 ps, clk_host 663.2 ps, skew 6,006.5, 3,259.8 and 466.7 ps,
       exchange skew 3,279.7 ps, ``FAIL hold_typical_func -3157.04 ps``, ``FAIL hold_typical_shift -6739.43 ps``. On
       ``4_cts.odb``: ``PASS insertion_clk_host_SS 232.87 ps``, ``PASS skew_clk_host_SS 30.55 ps``. 231 s
   * - layout_slvt_share
     - 29,106 cells swapped to SLVT: ``FAIL slvt_share 40.00 %`` (7.83% on the good input). 277 s
   * - layout_hold_buffers
     - 25,321 BUFx2 named as hold repair names them: ``FAIL hold_buffer_share 12.00 %`` (0.00% on the good input). 285 s
   * - layout_late_clock
     - 20 BUFx2 ahead of the clock pin of ``u_host_reset_sync/stage2_q``, named as the tree builder names its buffers:
       ``FAIL insertion_clk_host_SS 587.19 ps``, ``FAIL skew_clk_host_SS 384.87 ps`` (232.9 and 30.6 ps on the good input).
       207 s. Its first run at 30d1c44 stopped with ``layout: buffer late_clock_negative_0 has no known origin``, since the
       check now fails on such a buffer, and the mutation was renamed (commit e9b356e)

Clock segment cases
-------------------

``make clock-segments`` (``scripts/clock_segments.py``) has three cases, run on full-4's final database and parasitics
with the scripts and cases of commit e8fd297 (``tests/negative/run.py --only clock_segments_root
clock_segments_inverted clock_segments_missing --threads 3``, with ``--results`` and ``--work`` on full-4's flow
folder, which was only read). The mutated copies were written to the build folder. Each case runs the slow corner
alone (``--corners SS``), since every corner takes a session of its own. The run ended ``NEGATIVE PASS: 3 of 3 cases
fail as expected`` in 306 s.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Bad input
     - What the check printed
   * - clock_segments_root
     - ``6_final.odb`` with the clk_host root mux ``u_clock_reset/u_host_root/u_cell`` swapped from AO22x2 to AO22x1
     - ``clk_host clock pin to root mux output 1 74.67 74.67 74.67 60 FAIL`` and ``FAIL 13 of 24 rows over budget``
       (58.98 ps and ``PASS`` on the good input), 107 s
   * - clock_segments_inverted
     - ``6_final.odb`` with the first clk_host tree buffer ``clkbuf_0_clk_host_root`` swapped for an INVx11
     - ``segments: FAIL clock_segments.tcl failed: ... u_result_fifo/u_output_gate/u_cell/CLK (ICGx1_ASAP7_75t_L) on
       the clk_host tree is no rising gate clock pin``, 86 s
   * - clock_segments_missing
     - No database at the given path
     - ``segments: FAIL .../clock_segments_missing/6_final.odb does not exist``

A swapped cell keeps its pins and nets, so the extracted parasitics still annotate every net and only the cell's
drive changes. The good input fails the check as a whole, since full-4 misses 12 of the 24 rows at SS. The root
case therefore judges one row that passes on full-4. The rows that fail there (clk_adc's pin to root mux, root to
gates, gate to register, ungated registers and insertion on clk_adc and clk_cfg, and the macro lead) have no good
input that passes them.

Weaknesses
----------

- The scan shift simulation misses a chain file in which two neighbouring flops that hold the same bit are swapped.
  It compares one random pattern, so a swap shows only where the two bits differ. A probe with flops 4 and 5 of
  chain 6 (``sum_q_q[13]`` and ``sum_q_q[11]`` of the pulse estimator) swapped gave ``SCAN_SHIFT PASS``, and 830 of
  the 1,676 neighbouring pairs of chain 6 hold equal bits in the good run. ``scripts/check_floorplan.py`` traces SI
  to QN in the database and fails on the same file (``FAIL chain 6 stitched ... broken at``), so CI catches it.
  Case scan_shift_order uses a pair whose bits differ.
- No database passes hold at TT. ``3_place.odb`` gives -2,884.7 ps (func) and -5,597.1 ps (shift), and ``4_cts.odb``
  gives -53.4 ps and -166.0 ps. So ``hold_typical_func`` and ``hold_typical_shift`` are seen to fail, but no case shows
  them passing on a good input. The same holds for insertion and skew on clk_adc and clk_cfg and for the clk_adc to
  clk_cfg skew, which fail on both databases. Only the clk_host figures and the two shares have a good input that
  passes.
- The hold-buffer share counted cells whose name begins with ``hold`` or whose master is an HB or DLY cell. It missed the
  3,503 hold buffers that the repair put under the SRAM wrappers' hierarchy in full-3 (``u_capture_buffer/u_bank0/hold9178``),
  and read 7.64% where the share is 9.23% (runs/handoff-full-3.rst). It now matches the last part of the name, and a buffer
  whose name is of no known origin fails the check (case hold_share_name).
- The TT hold report fails on its real input too, since full-3 misses hold at TT in both modes. The case for it therefore
  judges the parasitics check, which passes on full-3, and not the hold figure.

Not run
-------

- The layout cases match the SS lines only. TT and FF lines were printed but not matched one by one.
- ``check_floorplan.py``: keep-out rows and soft bands, macros fixed and flush, channel partners, every flop a scan
  flop, chain membership and balance, the ``scan_out`` gate, supply pin layer and strap layers.
- ``ci_checks.tcl``: unclocked registers, multiple clocks, loops, generated clocks, unconstrained endpoints, placement
  legality, the power grid analysis, and the shift mode. The ``ci-flow`` recipe's own test for STA warnings after the
  constraints are read (a name that matches nothing) is not run.
- The four-state cases remove the reset of a register that drives a port. A register without reset deeper in the
  design was not tried.
- The clock segment cases ran at SS only. No case removes a clock net from the parasitics or a pin that the
  segment check names (a root mux, the divider gate or its buffer). The session stops on each of these with an
  error, but that was seen only by reading the script.
- The layout check's cases ran with placement parasitics, and the scan shift simulation on the global placement. Only
  the cases of the hold reports and the chain trace ran on a routed database with its parasitics (full-3's).
