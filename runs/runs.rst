Runs
====

Each row is a flow run whose figures decided something. WNS and TNS are setup at SS for clk_adc (clk_cfg
and clk_host met in every row but the first and cts-hold, see the records). Hold needs a clock tree, and overflow
and DRC need routing, which only the full runs have.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (µm²)
     - Record
   * - synth-32
     - synthesis
     -
     -
     -
     -
     -
     - 87,445
     - 11,942
     - synth-lanes.rst
   * - synth-24
     - synthesis
     -
     -
     -
     -
     -
     - 80,072
     - 10,840
     - synth-lanes.rst
   * - place-first
     - detailed placement
     - -95.8
     - -36,143
     - not run
     - not run
     - not run
     - 80,056
     - 12,187
     - place-first.rst
   * - place-fix
     - detailed placement
     - -76.3
     - -1,931
     - not run
     - not run
     - not run
     - 82,334
     - 11,245
     - place-timing.rst
   * - place-abc
     - detailed placement
     - -88.7
     - -5,488
     - not run
     - not run
     - not run
     - 81,782
     - 11,206
     - place-timing.rst
   * - place-repair
     - detailed placement
     - -3.3
     - -42.1
     - not run
     - not run
     - not run
     - 80,367
     - 12,551
     - place-timing.rst
   * - place-2a
     - detailed placement
     - -107.2
     - -2,677
     - not run
     - not run
     - not run
     - 83,600
     -
     - synth-abc.rst
   * - synth-abc
     - synthesis
     -
     -
     -
     -
     -
     - 89,127
     - 11,582
     - synth-abc.rst
   * - cts-2 to cts-8
     - clock tree, no repair
     -
     -
     -
     -
     -
     -
     -
     - cts-trials.rst
   * - full-1
     - global routing (detailed routing stopped)
     - -14.4
     - not reported
     - -105.8 (TNS -14,926)
     - 0
     - not run
     - 113,516
     - not measured
     - full-1.rst
   * - cts-hold
     - clock tree and shift stage
     - +1.2
     - 0
     - -3.0 at FF (2 endpoints)
     - not run
     - not run
     - 118,283
     - 15,811
     - cts-hold.rst
   * - full-2
     - GDS and the whole sign-off run
     - -37.3
     - -97.6
     - func -42.0 at FF; shift -318.6 at SS
     - 0
     - 0 (router and deck)
     - 113,527
     - 15,793
     - full-2.rst, route-layers.rst
   * - eco-1
     - hold repair sessions on full-2's routed database (routing stopped)
     - -37.3
     - -97.6
     - func +5.0 at SS and FF in its sessions
     - 
     - not run
     - 113,527 + 3,373
     - not measured
     - eco-hold.rst
   * - full-3
     - make signoff from a clean checkout, GDS and the whole sign-off run (hold repair stage stopped)
     - -13.3
     - -67.3
     - func -41.8 at SS; shift -325.0 at SS
     - 0
     - 0 (router and deck)
     - 115,711
     - 16,056
     - full-3.rst
   * - full-4
     - make signoff from a clean checkout in one go, GDS and the whole sign-off run
     - +18.0
     - 0
     - func -13.0 at FF; shift -95.0 at SS
     - 0
     - 0 (router and deck)
     - 105,090
     - 15,507
     - full-4.rst
   * - cts-19
     - clock tree with the tree step's repair, on full-3's placement (branch ctsbal)
     - +6.0
     - not measured
     - func +4.2 at SS
     - not run
     - not run
     - 106,511
     - 15,250
     - cts-balance.rst
   * - eco-route
     - ECO routing trial on full-3's router result, 366 hold buffers (detailed routing stopped)
     - -13.3
     - not measured
     - func +5.0 at SS in its session
     - 0
     - 26 (router, pass 5)
     - 115,711 + 366
     - not measured
     - eco-route.rst
   * - full-5
     - make signoff from a clean checkout, GDS and the whole sign-off run (stopped at the tree step and before the
       command, no stage redone)
     - +26.7
     - 0
     - func -0.4 at FF; shift -0.4 at FF
     - 0
     - 0 (router and deck)
     - 111,154
     - 16,145
     - full-5.rst
   * - full-6
     - make signoff from a clean checkout in three starts, GDS; the sign-off run lost with the machine
     - +26.0
     - 0
     - met at every corner in both modes (worst +1.6 at FF)
     - 0
     - 0 (router); deck not reported
     - not measured
     - not measured
     - full-6.rst
   * - tree-5
     - clock tree step alone on full-7's placement (branch tree-trial)
     - -22.9
     - -22.9
     - -79.7 at FF before the hold stage
     - not run
     - not run
     - 97,869
     - not measured
     - tree-structure.rst
   * - full-7
     - make signoff from a clean checkout in one go, GDS and the whole sign-off run
     - +28.9
     - 0
     - met at every corner in both modes (worst +2.7 at FF)
     - 0
     - 0 (router and deck)
     - 111,134
     - 16,135
     - full-7.rst
   * - fanout-64
     - full-7's tree-stage database through global and detailed routing with a fanout limit of 64, electrical and slack
       checks of the command
     - +28.6
     - 0
     - met at every corner in both modes (worst +2.3 at FF)
     - 0
     - 0 (router); deck not run
     - not measured
     - not measured
     - fanout-64.rst
   * - full-8
     - make signoff from a clean checkout in one go, GDS and the whole sign-off run
     - +28.6
     - 0
     - met at every corner in both modes (worst +2.3 at FF)
     - 0
     - 0 (router and deck)
     - 111,236
     - 16,147
     - full-8.rst
   * - spine-e
     - full-7's placement through the tree step with the upper tree rebuilt, the hold stage and global routing
     - +13.6
     - 0
     - +8.4 at FF on the global routes
     - 0
     - not run
     - not measured
     - not measured
     - tree-spine.rst
   * - full-9
     - make signoff from a clean checkout with the rebuilt upper tree, stopped in detailed routing for want of memory
     - +13.6
     - 0
     - +8.4 at FF on the global routes
     - 0
     - not run
     - not measured
     - not measured
     - full-9.rst
   * - full-10
     - make signoff from a clean checkout with the rebuilt upper tree; routed with 0 violations, electrical failed
       on 21 pins over 0.32 ns slew at SS and FF, no verdict (its machine was replaced during the sign-off run)
     - slack check passed
     - 0
     - no hold endpoint under 0 ps at FF and TT after routing
     - 0
     - electrical FAIL, verdict not reported
     - not measured
     - not measured
     - full-10.rst
   * - full-11
     - make signoff from a clean checkout with the rebuilt upper tree and the slew repair at SS and FF, GDS and the
       whole sign-off run: SIGNOFF PASS
     - +10.9
     - 0
     - met at every corner in both modes (worst +7.7 at FF in shift)
     - 0
     - 0 (router and deck)
     - 111,423
     - 16,261
     - full-11.rst
   * - spine-g
     - full-11's placement through the tree step with SLVT upper-tree buffers
     - -13.3
     - -14.0
     - not measured
     - not run
     - not run
     - 97,654
     - not measured
     - tree-spine.rst
   * - release-1.0
     - make signoff, hand-off and picture from a clean checkout of commit abc69c5 in one go, the final database byte for
       byte that of full-11: SIGNOFF PASS
     - +10.9
     - 0
     - met at every corner in both modes (worst +7.7 at FF in shift)
     - 0
     - 0 (router and deck)
     - 111,423
     - 16,261
     - release-1.0.rst
   * - spine-h4
     - release-1.0's placement through the tree step with every clock-tree cell SLVT, the builder's buffer out below
       every gate, slow gates split and crowded upper nets cut (``TREE_SLVT=1``)
     - +14.8
     - not measured
     - not measured
     - not run
     - not run
     - 97,673
     - not measured
     - tree-spine.rst
   * - full-12
     - make signoff, hand-off and picture with ``TREE_SLVT=1`` from a clean checkout of commit 36c1cb4 in one go:
       SIGNOFF PASS, clk_adc insertion at SS 331.2 ps
     - +18.8
     - 0
     - met at every corner in both modes (worst +2.6 at FF in shift)
     - 0
     - 0 (router and deck)
     - 110,644
     - 16,195
     - full-12.rst
   * - release-1.1
     - layout by make final from a clean checkout of commit 02fc6cf, then make signoff, hand-off and picture on commit
       cc83c17 in the same build folder: SIGNOFF FAIL on rtl alone, starting utilization 57.10%
     - +17.0
     - 0
     - met at every corner in both modes (worst +3.6 at FF)
     - 0
     - 0 (router and deck)
     - 111,653
     - 16,381
     - release-1.1.rst
   * - release-1.2-first
     - layout by make final from a clean clone of commit 5d864e7 on an earlier machine, then make signoff, hand-off and
       picture on commit 788183d: the slack check failed on hold at FF (-6.0 ps at two SI pins), clk_adc insertion at SS
       354.1 ps in the early hand-off; the machine was replaced before the command ended
     - +27.3
     - 0
     - -6.0 at FF in both modes, 2 of 37,835 endpoints
     - 0
     - 0 (router)
     - not kept
     - not kept
     - release-1.2.rst
   * - release-1.2
     - layout by make final on commit e390a7c (started on a clean clone of 788183d, restarted twice), then the sign-off
       command, hand-off and own checks side by side: SIGNOFF PASS, clk_adc insertion at SS 340.5 ps
     - +12.4
     - 0
     - met at every corner in both modes (worst +2.8 at FF in shift)
     - 0
     - 0 (router and deck)
     - 113,690
     - 16,595
     - release-1.2.rst
   * - release-1.3
     - layout by make final on a clean clone of commit 5f56651 in one go, then the sign-off command, hand-off and own
       checks side by side on 7e55c74: SIGNOFF PASS, clk_adc insertion at SS 364.1 ps against 350 (own check failed)
     - +8.1
     - 0
     - met at every corner in both modes (worst +2.0 at FF)
     - 0
     - 0 (router and deck)
     - 114,610
     - 16,708
     - release-1.3.rst
   * - cts-d
     - release-1.3's placement through the tree step alone with the tree step of 2d6de1c (trials cts-a to cts-d)
     - +0.8
     - 0
     - not repaired at this stage
     - not routed
     - not run
     - not measured
     - not measured
     - cts-insertion.rst
   * - release-1.4
     - layout by make final on a clean clone of commit 2d6de1c from the tree step, on release-1.3's placement, then the
       sign-off command, hand-off and own checks side by side on 827e2f1: SIGNOFF PASS, every own check passed
     - +20.0
     - 0
     - met at every corner in both modes (worst +0.7 at FF in shift)
     - 0
     - 0 (router and deck)
     - 114,008
     - 16,620
     - release-1.4.rst

Cells and areas of synth-32, synth-24, synth-abc, place-fix and place-abc are synthesized figures from
``synth_stat.txt``, with the macros taken off the area. place-first gives the synthesized cells and the
placed cell area, and place-repair the placed standard cells without taps and their area. full-1's WNS and hold are the
worst over all clocks at the flow's corners on the global routes, and its cells are those of that database.
full-2's figures are the sign-off command's on the final database (func setup at SS; hold worst over modes and
corners), and its area is that of the standard cells, as are full-3's. cts-hold's figures are from single-corner sessions on
placement parasitics, and its area is that of the standard cells with taps. Its clk_host outputs miss setup at SS by
172 ps after the shift stage (cts-hold.rst). cts-19's figures are from ``scripts/layout_figures.tcl`` at SS on
placement parasitics (worst over all clocks), and its area is that of the standard cells.
full-4's figures are the sign-off command's on the final database, and its cells are the standard cells without taps,
fill and decap (runs/hold-share-full-4.txt).
full-5's figures are the sign-off command's, its cells and area those of runs/hold-share-full-5.txt. full-6's setup
and hold are the sign-off command's slack check (36 of 36 items passed), with the worst figures from the project's own
sessions on the final database (runs/full-6.rst).
tree-5's figures are from ``scripts/layout_figures.tcl`` at SS (hold at FF) on placement parasitics, worst over all
clocks, and its cells are the standard cells without taps.
full-7's figures are the sign-off command's, its cells and area those of runs/hold-share-full-7.txt. fanout-64's are the
command's slack check on its final database.
full-8's figures are the sign-off command's, its cells and area those of runs/hold-share-full-8.txt. spine-e's and
full-9's are those of the single-corner sessions on the global routes (setup at SS after the sessions, hold at FF in
func).
full-11's figures are the sign-off command's, its cells and area those of runs/hold-share-full-11.txt. spine-g's setup and cells are those of
``scripts/layout_figures.tcl`` at SS on placement parasitics with the platform's clock wire RC.
release-1.0's figures are the sign-off command's, its cells and area those of runs/hold-share-release-1.0.txt.
spine-h4's setup and cells are those of ``scripts/layout_figures.tcl`` at SS on placement parasitics with the platform's
clock wire RC. full-12's figures are the sign-off command's, its cells and area those of runs/hold-share-full-12.txt.
release-1.1's figures are the sign-off command's, its cells and area those of runs/hold-share-release-1.1.txt.
release-1.2-first's setup and hold are those of its early hand-off folder's timing summary, since its sign-off command did
not end (runs/release-1.2.rst). release-1.2's figures are the sign-off command's, its cells and area those of
runs/hold-share-release-1.2.txt. release-1.3's figures are the sign-off command's, its cells and area those of
runs/hold-share-release-1.3.txt. cts-d's setup is the tree step's own
report at SS on placement parasitics (the gate enables; other endpoints +8.7 ps). release-1.4's figures are the sign-off
command's, its cells and area those of runs/hold-share-release-1.4.txt.
