Clock tree structure: the upper tree rebuilt from the gates up
===============================================================

Third attempt at the specification's clock tree budget, after the builder's tree balanced by measured arrival
(runs/cts-balance.rst, runs/full-7.rst) and the register groups at their own gate or stage buffer
(runs/tree-structure.rst). Every trial took run full-7's placed database (``3_place.odb``, bit for bit the same as run
full-8's) through the tree step alone (``make .../4_1_cts.odb``, two or three threads) with ``TREE_SPINE=1``; trial
spine-e was then taken through the hold stage and global routing (``make grt``, three threads). The step is
``flow/tree_spine.tcl``, sourced by ``flow/post_cts.tcl`` after the builder when ``TREE_SPINE`` is 1. Both
``TREE_SPINE`` and ``TREE_GROUPS`` are 1 by default from the commit that run full-9 builds (runs/full-9.rst).

Each database was measured by ``measure_m5.tcl`` (scratch, outside the repository: ``scripts/timing_session.tcl``'s
clock figures at SS with the clock wires estimated at M5's resistance, as the tree step's trims balance them and as
runs/cts-balance.rst found nearest the routed result), and by ``scripts/layout_figures.tcl`` and
``scripts/clock_segments.tcl`` at SS, TT and FF on placement parasitics with the platform's clock wire RC, whose
resistance is 2.7 times M5's. All clock figures are nominal arrivals, and the exchange skew is the register
figure of commit c5afe60 (paths into clock gate enables apart).

Cause
-----

In tree-5, the best structure so far, the latest branch ran through the builder's upper levels: four buffer
levels from the root mux to the gates, the last one driving 9 to 14 leaf buffers over up to 167 µm, 172 to 310 ps
from the root mux output to the gate clock pins at SS against 125 ps in the budget (runs/tree-structure.rst).
Below the gates the builder starts each tree with a buffer of its own behind an ICGx1, so that every gated
register sits at least two buffer levels below its gate.

Change
------

``flow/tree_spine.tcl`` makes four changes after the builder (with ``TREE_GROUPS=1``, register groups of at most 136
within 60 µm at their own gate or stage buffer, before the builder):

- Upper tree. The builder's buffers between the root and the first cells that drive registers (gates, stage
  buffers, leaf buffers) come out, and those cells are clustered bottom-up: groups of at most 16 loads within
  60 µm (half perimeter) at the lowest level, the span doubled at each level above, one BUFx16f at the centre of
  each group, and one BUFx24 beside the root mux driving the top level. For clk_adc in spine-e: 48 builder
  buffers and 39 dummy loads out, 284 sinks, 43 buffers at the lowest level and 8 above it. The clk_cfg tree below
  the divider's buffer is rebuilt the same way (94 sinks, 12 buffers).
- Gate drive. Each clock gate becomes an ICGx5 and each stage buffer a BUFx16f, and the builder's first buffer
  below it goes where that buffer drove at most 12 cells (303 of 330 gates, 32 of 54 stage buffers in spine-e).
- Branch drivers. Each load farther than 50 µm from the driver of an upper net gets a BUFx16f of its own beside
  that driver (19 on 10 nets in spine-e).
- Trunk. A BUFx16f SLVT beside the clk_adc pin; the trunk buffer that placement left halfway becomes a BUFx16f
  SLVT and the root mux an AO22x2 SLVT, as the specification's budget allows on these root cells.

Trials
------

At SS with the clock wires at M5's resistance (ps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_adc insertion / skew
     - clk_cfg insertion / skew
     - Exchange skew (gating paths)
   * - tree-0
     - full-7's tree step as committed
     - 489.9 / 66.0
     - 488.3 / 51.9
     - 25.9 (159.8)
   * - tree-5
     - register groups (runs/tree-structure.rst)
     - 459.4 / 70.2
     - 461.0 / 55.6
     - 24.4 (119.8)
   * - spine-a
     - upper tree rebuilt, no groups
     - 476.8 / 64.5
     - 474.0 / 52.6
     - 28.4 (149.3)
   * - spine-b
     - upper tree rebuilt with groups
     - 425.7 / 67.3
     - 424.2 / 58.0
     - 27.6 (127.0)
   * - spine-c
     - spine-b, gate drive with every first buffer out, and one BUFx24 at the pin driving the whole trunk
     - 413.5 / 66.8
     - 409.1 / 53.7
     - 22.4 (86.1)
   * - spine-d
     - spine-c with at most 4 loads a net above the lowest level
     - 412.2 / 67.3
     - 410.1 / 53.3
     - 26.2 (96.5)
   * - spine-e
     - spine-c with branch drivers, the trunk kept halfway and SLVT, first buffers out only up to 12 cells
     - 406.8 / 68.0
     - 405.3 / 56.1
     - 23.2 (97.1)

What each step showed, from the clock paths of the latest registers at SS on the same estimate:

- spine-a: without the groups, the latest registers are behind the large gates (u_pulse_tracker's run gate,
  195.9 ps below it); the upper tree alone gains 13 ps.
- spine-c: the BUFx24 at the pin drove 150 µm of trunk alone, and its far end reached the root mux with a 199 ps
  edge on the platform's RC: the root mux output went from 121.5 to 146.8 ps there. An ICGx5 on 16 loads took 51
  ps, about what the ICGx1 and the builder's buffer took together.
- spine-b and spine-c: on the platform's RC the BUFx24 at the root reached its eight level-1 buffers 57 to 88 ps
  after its own output in spine-b (84 ps on spine-c's latest path), since the first wires of that net carry the
  load of every branch behind them. Splitting the upper levels into
  nets of four loads (spine-d) added a level and gained 1.3 ps. spine-e's branch drivers gave each long wire its
  own driver.
- spine-e, latest path of its trim pass, at SS on M5's resistance: root mux output 98.6 ps, root buffer 38.2 ps,
  branch driver 26.6 ps and 27.1 ps of wire, level-1 buffer 41.1 ps, lowest level 33.1 ps, gate at 277.9 ps, that is
  179.3 ps from the root mux output to the gate against 125. Below the gate: ICGx5 26.7 ps, the builder's
  buffer (16 cells, kept) 34.4 ps, the leaf buffer 37.1 ps, register at 382.3 ps.

spine-e, ``layout_figures.tcl`` and ``clock_segments.tcl`` on placement parasitics with the platform's clock wire RC,
against tree-5 (before the hold stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS tree-5 / spine-e
     - TT tree-5 / spine-e
     - FF tree-5 / spine-e
   * - clk_adc insertion (ps)
     - 503.1 / 475.0
     - 396.9 / 383.2
     - 337.9 / 333.1
   * - clk_adc skew (ps)
     - 93.2 / 98.7
     - 86.3 / 86.0
     - 82.6 / 81.5
   * - clk_cfg insertion (ps)
     - 517.4 / 453.7
     - 408.8 / 357.5
     - 349.5 / 304.7
   * - clk_cfg skew (ps)
     - 89.3 / 79.2
     - 82.1 / 67.3
     - 79.5 / 60.9
   * - setup WNS (ps)
     - -22.9 / -2.2 (1 endpoint)
     - +205.9 / +216.4
     - +262.3 / +248.3

spine-e's segments at SS on that estimate: pin to root mux output 121.6 ps (90 allowed), root mux output to the gates
168.5 to 281.1 ps (125), gate 21.0 to 44.3 ps (35), gate to register 24.9 to 106.1 ps (90), ungated registers
289.7 to 341.2 ps (250), macro lead 1.8 to 31.1 ps (25); clk_cfg root to gates 194.3 to 268.2 ps, gate to register
at most 97.9 ps. On the platform's resistance the long upper wires weigh 2.7 times as much as on M5's, so the skew
the trims left at 68.0 ps on M5's estimate reads 98.7 ps here.

Hold stage and global routing
-----------------------------

spine-e went on through the flow's hold stage and global routing of commit 801898e, with this record's tree step,
beside run full-8 (the same flow on the builder's tree, full-7's tree-stage database):

.. list-table::
   :header-rows: 1

   * - Figure
     - full-8
     - spine-e
   * - hold cells of the hold stage
     - 14,200
     - 13,319
   * - setup WNS at SS before the repair after global routing (ps)
     - -167.5 (560 endpoints)
     - -115.3 (517 endpoints)
   * - after the global-route sessions, setup at SS / hold at FF / hold at TT, func (ps)
     - +7.3 / +4.7 / +16.0
     - +13.6 / +8.4 / +23.8
   * - hold cells of the global-route sessions
     - 108
     - 84
   * - global-route overflow
     - 0
     - 0

On ``5_1_grt.odb`` with placement parasitics and the platform's RC (``layout_figures.tcl``): hold-buffer share
8.36%, SLVT share 6.98%, 3,367 tree cells, clk_adc 470.7 / 380.1 ps at SS / TT, clk_cfg 449.4 / 354.5 ps, exchange
skew 51.6 ps at SS.

What failed and what was not checked
------------------------------------

- The limits stay out of reach on these estimates: clk_adc 406.8 ps at SS on M5's resistance (350 allowed), and
  root to gate at 179 ps against 125. The path from the root mux at the die centre to the farthest gates is about
  170 µm through five cells (root buffer, branch driver, two cluster levels and the gate's cluster), 25 to 40 ps each
  at SS; the budget has room for about three. Inverter stages (an INVx13 takes 16 to 20 ps on 20 fF at SS against 31
  to 34 ps for a BUFx16f, from the kit's tables) are the next structure to try; not tried.
- The trunk change gained nothing visible on the platform's RC (root mux output 121.6 against 121.5 ps in
  spine-b); on M5's resistance the root mux output is at 98.6 ps.
- The gate segment exceeds 35 ps where an ICGx5 drives up to 12 cells (44.3 ps at SS).
- Nothing was routed in detail or extracted here; the routed trial and the sign-off command's checks on this tree
  are open. The gate copies and the ICGx5 swap were not checked by the equivalence check or the scan simulation.
- ``-balance_levels`` is obsolete in this OpenROAD version (CTS-0132 in every trial's log); the flow still passes it.

Guard on gate copies
--------------------

Since commit 1e9657d ``flow/tree_groups.tcl`` stops when a gate it copies has CLK, ENA or SE unconnected (design
review R30). A scratch session that read full-7's ``3_place.odb``, took the SE pin of ``u_pulse_tracker/u_run_gate``
off its net and sourced the script stopped with ``cts: u_pulse_tracker\/u_run_gate\/u_cell has no net on SE, so a copy
of it would float``; on the same database unchanged it split 62 gates into 96 copies and stopped on nothing.

Inverter levels and gate sizing (spine-f)
-----------------------------------------

Fourth attempt at the budget, two changes to the tree step tried one at a time on spine-e (commit 80d71bc, both off
by default):

- ``TREE_INVERT=1``: the cluster levels of the rebuilt upper tree take an INVx13 in place of the BUFx16f. Every sink
  passes one cell of each level, so the levels keep an even count of inversions (clk_adc: two levels, the BUFx24 at
  the root stays; clk_cfg: one level, left as buffers). Branch drivers stay buffers. The step stops if a tree would
  end with an odd count.
- ``TREE_GATE_SIZE=1``: a clock gate that drives more than four cells once the builder's buffer is out takes an
  ICGx8DC in place of the ICGx5 (64 of 330 gates).

Each trial took the placed database of run full-10 through the tree step alone (``make .../4_1_cts.odb``, two
threads each, 14 to 15 min, 2.3 GB). That database gives spine-e's figures to the tenth of a picosecond (its tree
step, the flow's default, measured here as the baseline). Figures at SS, nominal arrivals, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - spine-e
     - spine-f1 (inverter levels)
     - spine-f2 (gate sizing)
   * - clk_adc insertion / skew, M5's resistance
     - 406.8 / 68.0
     - 422.4 / 88.8
     - 421.6 / 70.8
   * - clk_cfg insertion / skew, M5's resistance
     - 405.3 / 56.1
     - 419.5 / 57.1
     - 415.9 / 53.9
   * - exchange skew (gating paths), M5's resistance
     - 23.2 (97.1)
     - not read
     - 24.7 (125.4)
   * - clk_adc insertion / skew, platform RC
     - 475.0 / 98.7
     - 495.9 / 106.5
     - 479.1 / 94.3
   * - clk_cfg insertion / skew, platform RC
     - 453.7 / 79.2
     - 467.1 / 78.4
     - 465.5 / 79.0
   * - exchange skew (gating paths), platform RC
     - 51.6 (117.9)
     - 64.4 (134.0)
     - 44.8 (144.2)
   * - setup WNS at SS, platform RC
     - -2.2
     - -14.1
     - +1.2
   * - cells in the design
     - 97,646
     - 97,529
     - 97,704

Neither change gains. Both make clk_adc later by 15 ps on M5's resistance.

- spine-f1: the INVx13 input is 7.2 fF against 2.3 fF for a BUFx16f (kit tables), so every driver of a cluster
  level carries about three times the pin load. The root BUFx24 drives eight INVx13s and each level-1 inverter up to
  16. The faster stage does not pay for its heavier input; the skew grows by 20.8 ps. The kit's 16 to 20 ps figure
  holds only on a light load. An inverter level would need a fanout of four or less at the upper levels, which adds
  levels again.
- spine-f2: the ICGx8DC clock pin is 5.7 fF against 2.1 fF, so the lowest cluster level slows for every gate that
  grew, and that level sits on the latest branch. The exchange skew of the registers improves at the platform's RC
  (44.8 against 51.6 ps), but the gating paths worsen (144.2 against 117.9 ps).

Not measured for the two trials, for want of time: the figures at TT and FF, ``clock_segments.tcl`` (root to gate
and gate segments, macro lead), the tree cell count apart from the design's cell count, hold, and the exchange skew
of spine-f1 on M5's resistance. spine-e's segments on this database repeat the figures above (root mux output
121.6 ps, root to gate 168.5 to 281.1 ps, gate 21.0 to 44.3 ps). Neither trial went through the hold stage or
global routing. The count of four loads for the ICGx8DC is a single setting that was not varied.

Neither change merits a routed run. spine-e stays the tree step, and ``TREE_INVERT`` and ``TREE_GATE_SIZE`` stay at 0.

SLVT upper tree (spine-g)
-------------------------

Fifth attempt, after run full-11 routed spine-e at 384.4 ps for clk_adc at SS (runs/full-11.rst), where the root mux
output to the gates took up to 232.7 ps against 125. ``TREE_SLVT=1`` (commit of this section, off by default) gives
the 83 buffers of the rebuilt upper trees and their branch drivers their SLVT twins. Unlike spine-f's cells, the
twin has the same footprint and input pin load as the LVT cell, so no level carries more load.

The trial took full-11's placed database (its stamps and results copied into a build folder of its own) through the
tree step alone (``make .../4_1_cts.odb TREE_SLVT=1``, four threads, 5 min 52 s, 2.3 GB). The tree step's trims,
which balance on M5's resistance, aim at 382 ps for clk_adc and clk_cfg against 411 ps in full-11. Both databases
were then measured by ``scripts/layout_figures.tcl`` at SS, TT and FF on placement parasitics with the platform's
clock wire RC (two threads each). Nominal arrivals in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-11 tree step (spine-e)
     - spine-g
   * - clk_adc insertion, SS / TT / FF
     - 475.0 / 383.2 / 333.1
     - 440.0 / 359.1 / 317.1
   * - clk_adc skew, SS / TT / FF
     - 98.7 / 86.0 / 81.5
     - 97.6 / 85.5 / 80.6
   * - clk_cfg insertion, SS / TT / FF
     - 453.7 / 357.5 / 304.7
     - 424.2 / 339.1 / 293.7
   * - clk_cfg skew, SS
     - 79.2
     - 71.1
   * - exchange skew (gating paths), SS
     - 51.6 (117.9)
     - 47.0 (105.7)
   * - setup WNS at SS
     - -2.2
     - -13.3
   * - SLVT share of cells
     - 7.94%
     - 8.03%

The SLVT upper tree takes 35.0 ps off clk_adc at SS on this estimate and 29 ps off the trims' target, while skew
stays where it was. Full-11's routed figure was 90.6 ps below its tree-step estimate at SS (384.4 against 475.0).
If the saving carries over, a routed spine-g would read about 350 ps, at the limit, so it needs a full run to
show. Setup at SS worsens by 11.1 ps on this estimate. The setup repair after global routing met 13.6 ps in
full-11, but whether it meets this estimate's loss was not shown.

The specification allows SLVT on the root cells alone, and LVT elsewhere first. Making ``TREE_SLVT=1`` the default
extends that allowance to the upper tree and so changes the specification's clock structure, which needs a
review of its own before the change. Not measured: ``clock_segments.tcl``, hold, the trial's global routing,
and clock power.

Whole SLVT tree (spine-h)
-------------------------

Sixth attempt, for release 1.1, on the plan's revision after release 1.0: every clock-tree cell takes its SLVT twin.
``TREE_SLVT=1`` now covers the whole tree (``flow/tree_vt.tcl``, sourced by ``flow/post_cts.tcl`` once the leaf nets are
split): the cells below clk_adc, clk_host and scan_clk down to the register and macro clock pins, both root muxes
included, and the trims and the clk_host landing chain, which are SLVT BUFx12 at about 20 ps a step. spine-g's
upper-tree-only variant is rebuilt by ``TREE_SLVT=1`` at its own commit (739b8b2).

Placement was rebuilt on this machine from commit 3196381 (``make place``, 12 threads), and each trial took that
``3_place.odb`` through the tree step alone in a build folder of its own. h0 is the default tree step (``TREE_SLVT=0``)
and gives spine-e's and run release-1.0's tree-step figures to the tenth of a picosecond, so the placement is
release-1.0's. The trials were measured with ``scripts/layout_figures.tcl`` and ``scripts/clock_segments.tcl`` at SS, TT
and FF on placement parasitics with the platform's clock wire RC (2.7 times M5's resistance), as spine-e and spine-g
were, and by a scratch script for the trim count, the longest trim chain and the worst clock pin slew at TT.

- h1: every tree cell SLVT. A gate slower than 35 ps from CLK to GCLK at SS gets its loads split across copies (47
  copies in two rounds, the slowest gate 39.9 ps before and 34.9 ps after).
- h2: h1, and a gate enable with less than 20 ps of setup slack at the tree step gets its driver's SLVT twin, then a
  larger size. In h1 the worst enable read 6.8 ps: ``u_pulse_estimator/u_cordic/u_gate`` and its four copies hang on
  one NAND2x1 with a 355 ps edge. Its SLVT twin gave 33.3 ps. The tree is the same as h1's.
- h3: h2, and the builder's first buffer comes out below every gate and stage buffer, not only where it drove at most
  12 cells. In h1 the latest clk_adc registers (``u_correlator_bank/g_lane[0].u_lane``) sat behind such a buffer on 16
  leaf buffers, 25.8 ps below the gate. The gate split then makes 86 copies in three rounds (12 gates still 35.0 to
  35.8 ps).
- h4: h3, and an upper-tree net that the copies bring over 16 loads is cut in two on a copy of its buffer. In h3 one
  BUFx24 drove 21 gates, and three gate clock pins read 69 to 75 ps of clock slew at TT. h4 cut three nets (21, 18 and
  18 loads). It ran at 12 threads, as the full runs do; h0 to h3 ran at 4.

Nominal arrivals in ps, placement parasitics with the platform's clock wire RC:

.. list-table::
   :header-rows: 1

   * - Figure
     - h0 (release 1.0)
     - h1
     - h3
     - h4
   * - clk_adc insertion, SS / TT / FF
     - 475.0 / 383.2 / 333.1
     - 431.6 / 357.7 / 320.5
     - 416.4 / 348.5 / 314.7
     - 408.3 / 340.9 / 306.7
   * - clk_adc skew, SS / TT / FF
     - 98.7 / 86.0 / 81.5
     - 87.8 / 80.0 / 78.0
     - 91.1 / 85.0 / 83.9
     - 88.0 / 79.8 / 76.7
   * - clk_cfg insertion, SS / TT / FF
     - 453.7 / 357.5 / 304.7
     - 415.9 / 338.7 / 298.5
     - 401.3 / 327.6 / 289.1
     - 394.8 / 322.3 / 284.8
   * - clk_cfg skew, SS
     - 79.2
     - 71.6
     - 68.8
     - 67.5
   * - clk_host insertion / skew, SS
     - 262.6 / 36.9
     - 229.0 / 35.3
     - 229.0 / 35.3
     - 229.0 / 35.3
   * - exchange skew (gating paths), SS / TT / FF
     - 51.6 (117.9) / 52.0 / 51.6
     - 40.3 (110.7) / 40.3 / 41.9
     - 43.3 (81.5) / 46.2 / 48.6
     - 37.0 (99.0) / 34.6 / 37.3
   * - trim target of the tree step (M5's resistance)
     - 411
     - 372
     - 358
     - 351
   * - gate enables / other endpoints, setup at SS in the tree step's log
     - 32.7 / 12.8
     - 6.8 / 15.6
     - 27.2 / 0.4
     - 32.4 / 22.5
   * - setup WNS at SS
     - -2.2
     - +2.3
     - -7.9
     - +14.8
   * - worst clock pin slew at TT
     - 41.4
     - 66.2
     - 74.6
     - 66.1
   * - clock gates (copies)
     - 331 (96)
     - 378 (143)
     - 417 (182)
     - 417 (182)
   * - trims, longest chain
     - 899, 4
     - 1,038, 4
     - 966, 3
     - 885, 4
   * - SLVT share, cells
     - 7.94%, 97,646
     - 12.92%, 97,832
     - 12.85%, 97,751
     - 12.8%, 97,673

h4's segments at SS on this estimate: clk_adc pin to root mux output 121.8 ps, root mux output to the gates up to 237.2
ps, gate up to 33.3 ps, gate to register up to 70.6 ps, ungated registers up to 277.1 ps, macro lead up to 41.3 ps (34.2
at TT, 31.0 at FF); clk_cfg root to the gates up to 228.2 ps, gate to register up to 58.0 ps; clk_host root mux 58.5
ps, root to the gates up to 109.9 ps. The tree step's log for h4: 4,462 tree cells before the trims, 3,751 of them
swapped to SLVT and 711 SLVT already, 86 gate copies, 3 upper nets cut, 7 buffers one size up, 885 trims, and one
enable driver (the NAND2x1 above) to its SLVT twin.

h4 takes 66.7 ps off clk_adc at SS against h0 on this estimate. In full-11 the routed, extracted insertion was 90.6 ps
below the tree step's estimate at SS (384.4 against 475.0). If that offset holds, h4 routes at about 318 ps, against
the aim of 345 and the limit of 350. h4 is the tree of run full-12 (runs/full-12.rst), which takes the same placement
and tree step at 12 threads.

What failed or was not checked:

- The worst clock pin slew at TT reads 66.1 ps on this estimate against the 60 ps limit, at
  ``u_result_fifo/g_entry[11].u_gate/u_cell`` CLK, 47 µm from its BUFx24, whose net also carries 13 trims. h1 read 66.2
  ps at the same pin. h0 read 41.4 ps here, and release-1.0 read 50.5 ps routed and extracted, so this estimate does
  not bound the routed figure from either side. The routed figure is full-12's.
- The macro lead grows from 31.1 ps (h0) to 41.3 ps at SS on this estimate, against 25 ps: with the builder's buffer
  gone below the gates, the registers sit one level nearer the root, while each macro keeps its tap two levels above
  its registers' leaf net.
- 12 gates stay 35.0 to 35.8 ps from CLK to GCLK on the tree step's estimate after three rounds; on the platform's RC
  the gate row reads at most 33.3 ps.
- No trial went through the hold stage or global routing on its own. h2's enable fix and h3's change were each judged
  on one trial.
