Clock tree structure: register groups at their own gate or stage
=================================================================

Every trial took run full-7's placed database (``3_place.odb``, copied with its stamps) through the tree step
alone (``make .../4_1_cts.odb NUM_CORES=2``) and stopped before the shift and hold stages, but for the hold stage
run below. tree-0 is the step as committed on ac3f73a, and its database is bit for bit full-7's own
``4_1_cts.odb``. Each database was measured by
``scripts/layout_figures.tcl`` at SS, TT and FF in ``func`` on placement parasitics with the platform's clock wire RC,
nominal arrivals as the script reports them, and by ``scripts/clock_segments.tcl`` at SS with no SPEF (it runs on
a tree-stage database). The path, gate and net figures below come from scratch sessions outside the repository
on the same corner settings.

Cause
-----

The trims raise every branch to the latest register, so clk_adc insertion is the latest branch as built. In
tree-0 that is the tree below u_pulse_tracker's run gate (arrivals at SS in ps)::

    130.3 ^ u_clock_reset/u_adc_root/u_cell/Y (AO22x2_ASAP7_75t_L)
    172.9 ^ clkbuf_0_clk_adc_root/Y (BUFx12_ASAP7_75t_L)
    211.7 ^ clkbuf_1_0_0_clk_adc_root/Y (BUFx8_ASAP7_75t_L)
    259.3 ^ clkbuf_2_0_0_clk_adc_root/Y (BUFx12_ASAP7_75t_L)
    301.7 ^ clkbuf_leaf_1_clk_adc_root/Y (BUFx12_ASAP7_75t_L)
    325.4 ^ u_pulse_tracker/u_run_gate/u_cell/GCLK (ICGx1_ASAP7_75t_L)
    357.0 ^ clkbuf_0_u_pulse_tracker/run_clk/Y (BUFx12_ASAP7_75t_L)
    395.6 ^ clkbuf_1_1__f_u_pulse_tracker/run_clk/Y (BUFx16f_ASAP7_75t_L)
    514.4 ^ clkbuf_split_8/Y (BUFx12_ASAP7_75t_L)

Below a gate the builder builds a tree of its own, and its delay follows the spread of the gate's registers. Of
the 234 gates, 218 got two levels, 15 got three and one, on a single register, none:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Spread, half perimeter (µm)
     - Below the gate at SS, trims taken out (ps)
   * - u_pulse_tracker/u_run_gate
     - 576
     - 171.8
     - 195.9
   * - u_correlator_bank/u_collector_gate
     - 244
     - 173.5
     - 133.9
   * - u_pulse_correlator/u_run_gate
     - 523
     - 175.5
     - 124.3
   * - u_pulse_estimator/u_cordic/u_gate (clk_cfg)
     - 136
     - 132.3
     - 118.6
   * - 24 lane pipeline gates
     - 136
     - 35.3 to 64.0
     - 69.9 to 86.5
   * - every other gate of at most 32 registers
     - up to 32
     - up to 69.8
     - 49.1 to 65.4

With the trims taken out, clk_adc registers would arrive from 351.7 to 521.4 ps (median 400.5), and only 1% after
465.8 ps. The trims pad the rest: 795 BUFx12, 88.3 ps on average in front of gated registers and 119.9 ps in front
of the 3,848 ungated ones and the macros, which sit on the builder's separate register tree. That is where the
builder's delay buffers were, before the step removed them (118 here).

The other items looked at:

- Upper tree. The gates' clock pins sit four buffer levels below the root mux. The last of them is the weak
  stage: one buffer drives 9 to 11 leaf buffers over 118 to 158 µm, for example
  ``clknet_2_2_0_clk_adc_root`` (BUFx12, 11 loads, 133.3 µm, 61.0 ps slew, 31.4 ps of wire to its far load).
- Divider gate. It stands beside the root mux and takes 30.2 ps, its buffer 26.7 ps. The latest clk_cfg
  branch (486.8 ps without trims) is the tree below the cordic gate in the table above, not the divider.
- Gate sizes. Every gate is an ICGx1 and drives one buffer, 15.2 to 29.7 ps from CLK to GCLK against 35.
- Exchange skew. The 146.0 ps at SS is a clock gating check, from a clk_adc register to a clk_cfg gate whose
  clock pin is 146 ps earlier. The worst pair of registers that exchange data differs by 42.4 ps::

    launch 492.2 capture 346.1 u_clock_reset/delay_q[7]$_DFF_P_/CLK -> u_pulse_estimator/u_cordic/u_gate/u_cell/CLK

Change
------

``flow/tree_groups.tcl``, sourced by ``flow/pre_cts.tcl`` before the build, cuts each gate's registers into
groups of at most 136 within 60 µm (half perimeter), the figures under which the builder's tree below a gate stayed
at two levels and 87 ps in tree-0. A gate of at most 32 registers keeps them all. The first group keeps the gate,
and each further group gets a copy of it, on the same clock, enable and test enable, at the group's centre. The
ungated clk_adc and clk_cfg registers are grouped the same way, each group behind a BUFx4 stage buffer at its
centre, so every register is one gate or stage below the upper tree and the register tree goes. In tree-5 this
gives 96 gate copies (62 gates split) and 54 stage buffers::

    cts: 62 clock gates split, 96 gate copies added, each gate at the centre of its group; 54 stage buffers for the ungated registers
    cts: trim pass 1, latest clk_adc sink u_burst_demodulator/u_soft_buffer/g_bank[3].u_bank/write_data_q[14]$_DFF_P_/CLK at 465 ps
    cts: trim targets clk_adc 465 clk_cfg 465 clk_host 267 ps

The steps that led there, at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups
     - clk_adc insertion / skew (ps)
     - clk_cfg insertion / skew (ps)
     - Exchange skew (ps)
     - Tree buffers
   * - tree-0
     - none (the step as committed)
     - 536.7 / 91.3
     - 526.7 / 64.8
     - 146.0
     - 2,946
   * - tree-1
     - every gate and the ungated registers, 20 registers in 30 µm
     - 544.8 / not measured
     - 552.3 / not measured
     - not measured
     - not measured
   * - tree-2
     - the same, 64 registers in 60 µm
     - 545.5 / 98.5
     - 540.2 / 82.3
     - 106.1
     - 3,911
   * - tree-3
     - gates only, 136 in 60 µm, 32 kept whole; every gate moved to its registers
     - 516.5 / 83.5
     - 543.4 / 78.0
     - 101.8
     - 3,095
   * - tree-4
     - tree-3 with the gates that are not split left where placed
     - 516.5 / 83.5
     - 543.4 / 78.0
     - 101.8
     - 3,091
   * - tree-5
     - tree-4 with stage buffers for the ungated registers (committed)
     - 503.1 / 93.2
     - 517.4 / 89.3
     - 111.9
     - 3,540

tree-1's figures are the latest arrivals from the path session. Small groups put 1,312 stages on the clk_adc root
net (479 in tree-2), and the builder's last upper level then drove 14 leaf buffers over up to 167 µm::

    clknet_2_2_0_clk_adc_root  BUFx12  14 loads  154.9 um  slew 74.9 ps  wire to the far load 61.3 ps   (tree-2)

So the upper tree lost more than the trees below the gates gained. With 136-register groups the root net keeps
285 stages. In tree-3 the clk_cfg tree got a level-1 net of 11 loads over 179.3 µm (72.6 ps of wire), which set
clk_cfg's insertion. It comes with the split of clk_cfg's gates, since tree-4, which moves no other gate, reads
the same.

Before and after
----------------

tree-0 against tree-5, ``layout_figures.tcl`` on placement parasitics. Clock slew is the worst at a register or
macro clock pin at TT. Hold is before the hold stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before / after
     - TT before / after
     - FF before / after
   * - clk_adc insertion (ps)
     - 536.7 / 503.1
     - 419.2 / 396.9
     - 353.8 / 337.9
   * - clk_adc skew (ps)
     - 91.3 / 93.2
     - 86.2 / 86.3
     - 83.1 / 82.6
   * - clk_cfg insertion (ps)
     - 526.7 / 517.4
     - 407.9 / 408.8
     - 341.0 / 349.5
   * - clk_cfg skew (ps)
     - 64.8 / 89.3
     - 53.0 / 82.1
     - 48.3 / 79.5
   * - clk_adc to clk_cfg skew (ps)
     - 146.0 / 111.9
     - 103.9 / 83.6
     - 80.4 / 74.0
   * - clk_host insertion / skew (ps)
     - 273.8 / 43.0, unchanged
     - 209.4 / 38.2, unchanged
     - 173.2 / 35.8, unchanged
   * - setup WNS (ps)
     - +26.7 / -22.9 (1 endpoint)
     - +229.0 / +205.9
     - +259.2 / +262.3
   * - hold WNS (ps), failing endpoints
     - -65.8 (2,118) / -68.6 (1,297)
     - -60.1 (3,537) / -74.2 (2,765)
     - -55.1 (5,339) / -79.7 (4,308)

Clock slew at TT, clk_adc / clk_cfg: 40.6 / 27.9 ps before, 33.0 / 28.9 ps after, no pin over 60 ps. Tree buffers
(builder, trims, macro and stage buffers, without the builder's dummy loads) go from 2,946 to 3,540 (637.9 to
769.7 µm²), trim buffers from 795 to 767, dummy loads from 1,157 to 1,758, clock gates from 235 to 331. The
trims in front of ungated clk_adc registers fall from 119.9 to 48.8 ps on average. The tree step took 330 s
against 300 s.

By segment at SS (``clock_segments.tcl``), root mux output to gate clock pins goes from 172.4 to 310.1 ps to
210.6 to 306.7 ps, gate to register from at most 211.3 ps (mean 89.4) to 113.0 ps (mean 69.3), ungated registers
from 343.0 to 390.3 ps to 321.0 to 381.8 ps, and clk_cfg gate to register from 158.5 to 115.5 ps. The macro lead
goes from 16.1 to 41.1 ps to -1.0 to 34.5 ps.

With the clock wires estimated at M5's resistance, as the step balances them and nearer the routed result
(runs/cts-balance.rst), clk_adc goes from 489.9 / 66.0 to 459.4 / 70.2 ps, clk_cfg from 488.3 / 51.9 to
461.0 / 55.6 ps and the exchange skew from 159.8 to 119.8 ps at SS.

Hold stage
----------

tree-5 was also taken through the shift and hold stages of the flow (``make cts``), against those of run full-7 on
tree-0. The hold sessions inserted 12,810 cells at FF, 3 at SS and 789 in shift mode at FF, against 13,112, 3 and
1,085, so 13,602 hold cells (8.52% of cell area) against 14,200 (8.98%). The functional SS session, on M5's
resistance, read setup at -26.8 ps after the FF repair, against +3.9 ps. On the platform's RC the database after
the stage reads setup -24.5 ps (20 endpoints) against -18.3 ps (10) at SS, and hold -16.2 ps (187 endpoints)
against -14.0 ps (31) at FF.

What failed and what was not checked
------------------------------------

- The insertion limits stay far off: 503.1 and 517.4 ps at SS on this estimate (350 and 420 allowed). The
  latest branch is now the builder's last upper level, as in tree-2: the output of ``clkbuf_leaf_24_clk_adc_root``
  comes 113 ps after that of its driver ``clkbuf_2_2_0_clk_adc_root``, and grouping does not touch that stage.
- clk_cfg skew rises over 80 ps at SS and TT on this estimate (55.6 ps with M5's resistance). The trims reach
  clk_cfg's target through trim buffers that drive long wires, 112 ps for ``trimbuf6494`` at SS, which the step,
  measuring with M5's resistance, counts at far less.
- tree-6 took on that stage after the build: each builder's net of at least four buffers or gates spanning more
  than 60 µm was cut like a long leaf net, each half on a copy of its driver at the half's centre (32 nets). The
  trims' first pass then found clk_adc at 548 ps and clk_cfg at 555 ps, against 465 and 447 ps in tree-5, since
  the copies carry the long wires onto the level above. The step was stopped there and the cut is not kept.
- The worst register pair between clk_adc and clk_cfg goes from 42.4 to 67.5 ps. The exchange figure is still
  set by the gating check from ``u_clock_reset/delay_q[7]``.
- One setup miss at SS, -22.9 ps from ``u_result_fifo/write_flush`` to ``u_result_fifo/write_space[4]``, comes from
  the wider clk_adc spread. The step's own repair, on M5's resistance, saw it met.
- ``u_cir_buffer/u_bank2`` is now clocked 1.0 ps after its registers, against a lead of up to 25 ps.
- Nothing was routed or extracted. Shift-mode arrivals were not measured beyond the hold stage's sessions. The
  equivalence of the gate copies (the sign-off command proves clock gates as enables) and the scan chain
  simulation were not run. clk_host is left as it was.

The change is not taken into the next full run as it stands. It takes 34 ps off clk_adc insertion and 34 ps off
the exchange figure at SS, about a fifth of the way to the limits on this estimate, and 598 hold cells, but costs
the clk_cfg skew limit and about 30 ps of setup at SS. The next step is the builder's last upper level, and the
trim buffers that stand at the start of long wires.

The step is kept in the flow behind ``TREE_GROUPS`` (``make cts TREE_GROUPS=1``), off by default, so that the trial
can be repeated from a clean checkout.
