Clock tree balance by measured arrival
======================================

All trials took run full-3's placed database (``3_place.odb``, 3,848 ungated clk_adc registers, 226 clock gates)
through the tree step of the flow (ORFS ``do-4_1_cts`` on 3 threads) and stopped before timing repair, except
cts-19, which ran the step as committed, repair included. Each was measured by ``scripts/layout_figures.tcl`` at
SS in ``func`` with placement parasitics and the platform's clock wire RC, as in runs/cts-trials.rst. cts-10 is
the flow as it stood on commit 8a711ee.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_adc insertion / skew (ps)
     - clk_cfg insertion / skew (ps)
     - clk_adc to clk_cfg skew (ps)
     - Setup / hold WNS at SS (ps)
     - Tree buffers
   * - cts-10
     - the flow before this change
     - 792 / 207
     - 680 / 156
     - 239
     - -118 / -131
     - 2,569
   * - cts-11
     - cts-10 with ``-no_insertion_delay``
     - 594 / 307
     - 722 / 248
     - 326
     - +10 / -187
     - 2,413
   * - cts-12
     - delay buffers removed, divider gate on the root mux output, every branch trimmed
     - 580 / 155
     - 592 / 123
     - 106
     - -23 / -66
     - 3,270
   * - cts-13
     - cts-12 with the divider gate beside the root mux
     - 570 / 157
     - 588 / 121
     - 147
     - -2 / -55
     - 3,281
   * - cts-14
     - cts-13 with a BUFx16f after the divider gate
     - 552 / 148
     - 558 / 125
     - 136
     - -28 / -71
     - 3,235
   * - cts-15
     - cts-14 with 53 loaded tree buffers one size up
     - 538 / 149
     - 539 / 114
     - 114
     - -6 / -80
     - 3,147
   * - cts-16
     - cts-15 with a second buffer at each SRAM clock pin
     - 544 / 152
     - 539 / 114
     - 114
     - -9 / -75
     - 3,180
   * - cts-17
     - cts-16 with deep gated branches moved up, three rounds (75 gates)
     - 567 / 166
     - 544 / 127
     - 122
     - -26 / -68
     - 3,329
   * - cts-18
     - the same, one round (7 gates)
     - 520 / 144
     - 537 / 137
     - 137
     - -24 / -65
     - 3,193
   * - cts-19
     - the step as committed (cts-16), after its timing repair
     - 544 / 152
     - 539 / 114
     - 114
     - +6 / +4
     - 3,180

clk_host stays at 254 ps insertion and 58 ps skew from cts-12 on (245 and 52 in cts-10). Tree buffers are the
builder's, the delay and trim buffers and the macro buffers. The builder's 1,586 dummy loads (201 µm²) are in
every tree and not counted. Branch ctsbal (commit 3692fb0) takes cts-16; the flow on the main line does not yet.

Cause
-----

The path to an ungated register in cts-10 shows where its 747 ps go::

    132.9 ^ u_clock_reset/u_adc_root/u_cell/Y (AO22x2_ASAP7_75t_L)
    167.4 ^ delaybuf_116_clk_adc/Y (BUFx12_ASAP7_75t_L)
    ...
    449.8 ^ delaybuf_128_clk_adc/Y (BUFx12_ASAP7_75t_L)
    473.3 ^ clkbuf_regs_0_clk_adc/Y (BUFx12_ASAP7_75t_L)
    ...
    747.2 ^ clkbuf_leaf_126_clk_adc_root_regs/Y (BUFx12_ASAP7_75t_L)

The builder balances each register tree against the gated branches by their average arrival in its own estimate
and pads the earlier side in steps of 23 ps. The deepest branch is clk_cfg: from the root mux through four levels
of the gate tree to the divider gate, which ends about 60 µm from the mux, then the clk_cfg gate tree, a second
gate and that gate's own levels. The divider gate is an ICGx1 and drove its tree with a 93 ps edge. In cts-10 the
padding overshoots: the ungated registers arrive from 685 to 792 ps, after the gated clk_adc groups (means from
673 to 753 ps) and the clk_cfg groups (607 to 679 ps). ``-no_insertion_delay`` (cts-11) removes the padding but
puts the gates among the registers in one tree of 4,000 sinks, so every gated register comes one gate and up to
three buffer levels (about 160 ps) after the ungated ones.

Fix
---

``flow/post_cts.tcl`` on branch ctsbal takes the builder's tree apart where it is slow and balances it by measurement:

- The builder's delay buffers are removed (134 on full-3).
- The divider gate takes its clock from the root mux output and goes back beside the mux, with a BUFx16f of its
  own driving the clk_cfg tree. The buffer moved the latest clk_cfg register from 541 to 478 ps.
- Clock buffers with an edge over 40 ps at SS take the next size up (48 on full-3).
- ``flow/cts_trim.tcl`` walks the trees from the clock ports, reads each register's and macro's late arrival at
  SS, and sets one target per clock: the later of the latest clk_adc and clk_cfg registers for both, and the
  latest clk_host register for clk_host. In front of the highest cell whose whole fanout is early it inserts
  BUFx12 delay buffers, rounded down on a first pass and to the nearest on a second. SRAM clock pins are aimed
  40 ps ahead.
- Each SRAM clock pin gets a second buffer beside it. From the one buffer beside the tapped tree net's driver,
  over 30 to 90 µm of wire into the macro's 25 fF, the edge at the pin reached 175 ps at TT.

The trims pad early branches only, so insertion is set by the latest branch as built, and each change above
shortened that branch. In cts-16 the flow's own estimate (clock wires at M5's RC) puts the latest registers at
476 ps for clk_adc (``u_pulse_correlator/phase_q[2]``, behind the run gate's three buffer levels) and 465 ps for
clk_cfg::

    cts: 134 delay buffers removed
    cts: 48 clock buffers one size up
    cts: trim pass 1, latest clk_adc sink u_pulse_correlator/phase_q[2]$_SDFFE_PP0P_/CLK at 476 ps
    cts: trim pass 1, latest clk_cfg sink u_pulse_estimator/u_cordic/angle_out[16]$_SDFFCE_PP0P_/CLK at 465 ps
    cts: trim pass 1, 355 buffers added
    cts: trim pass 2, 373 buffers added

cts-17 and cts-18 moved the gates whose registers came within 25 ps of the latest one level up the gate tree.
Three rounds (75 gates) loaded the upper gate tree and made it later. One round (7 gates) took 25 ps off clk_adc
insertion, but the moved gates' clock pins then came up to 170 ps before the clk_adc registers that drive their
enables, and ``layout_figures.tcl`` counts those gating checks in the clk_adc to clk_cfg skew::

    launch 462.8 capture 293.1 u_clock_reset/delay_q[7]$_DFF_P_/CLK -> u_pulse_estimator/u_cordic/u_gate/u_cell/CLK

So the gates stay where the builder hangs them.

Estimates
---------

The figures above use the platform's clock wire RC (51 ohm/µm), the flow balances with M5's (19 ohm/µm), since
the tree is routed on M5 to M7. On full-2's final database at SS, placement estimates with M5's RC came 14 ps over
the extracted clk_adc arrivals on average, with a standard deviation of 17 ps from sink to sink; the platform's RC
came 38 ps over, with 20 ps. With M5's RC the trees read:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_adc insertion / skew (ps)
     - clk_cfg insertion / skew (ps)
     - clk_adc to clk_cfg skew (ps)
   * - cts-10
     - 738 / 176
     - 650 / 150
     - 256
   * - cts-16
     - 493 / 121
     - 490 / 93
     - 112
   * - cts-18
     - 468 / 115
     - 470 / 94
     - 170

Skew here is the late arrival at the latest sink less the early one at the earliest, as the script measures it,
so 5% OCV on each side takes about 50 ps at 500 ps of insertion, and the SRAM clock pins, 40 ps ahead by design,
are the earliest sinks. At this insertion the skew target cannot be met, whatever the spread.

Cost and what was not checked
-----------------------------

cts-16 has 611 more tree buffers than cts-10 (3,180 against 2,569, 690 against 545 µm², 1.0% of the standard-cell
area), and the CPU time of the tree step without repair grows from 2.7 to 9.8 minutes, most of it in the trims. Before
repair, setup WNS at SS goes from -118 to -9 ps and hold WNS from -131 to -75 ps. With the step's own repair
(cts-19 against full-3's tree step on the same placement), in the step's two-corner session:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Setup WNS before / after repair (ps)
     - Hold WNS before / after repair (ps)
     - Hold buffers in the database
     - Cells
     - Standard cell area (µm²)
   * - full-3 (12 threads)
     - -261.9 (610 endpoints) / -35.1
     - -246.1 / -140.7 (RSZ-0064)
     - 16,420
     - 114,556
     - 15,738
   * - cts-19 (3 threads)
     - -41.5 (4 endpoints) / +8.4
     - -91.7 / +5.0
     - 10,393
     - 106,511
     - 15,250

Measured alone at SS by ``layout_figures.tcl``, full-3's tree step ends at -25.2 ps setup and -54.1 ps hold with
7.6% of the area in hold buffers, cts-19 at +6.0 and +4.2 ps with 5.0%. With placement parasitics at TT, no
register or macro clock pin of cts-19 is over 60 ps (worst 56.1 ps, a leaf of ``u_result_fifo`` entry 11), where
cts-10 had 14 macro clock pins over it (worst 175.6 ps).

Not run or not checked:

- No trial was routed or extracted. The calibration above leaves about 17 ps of scatter from sink to sink, and
  full-2's 25 register clock pins over 60 ps at TT appeared only on its final database.
- Only SS was measured for the tree figures, and TT for clock slew. FF and the shift mode were not, nor were the
  shift stage and the hold repair stage that follow the tree step.
- The insertion and skew targets are still missed: clk_adc insertion is about 490 ps with M5's RC (350 allowed),
  and skew is 93 to 121 ps (80 allowed). The floor is the gated branches behind the root mux (122 ps from the
  pin), four gate-tree levels and up to three levels of their own.
- clk_host was not brought up towards clk_adc. It would shorten the shift-mode hold paths between the trees, but
  clk_host's own insertion limit of 350 ps leaves no room to reach 490 ps.
- No full run has taken this change, so ``signoff/pending`` holds full-3's figures.
