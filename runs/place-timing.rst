Placed timing after the RTL fixes
=================================

Three more placement runs followed the first (runs/place-first.rst). The first two ran the full flow from
synthesis, and the third repeated placement on the synthesis of the second.

place-fix
   The RTL of commit 572475d and the search and demodulator fixes of the next one: one more stage on the
   tracker's magnitude, the correlator's phase and sum adds, the rotation CORDIC, the finger threshold
   compare, the list insertion and the combiner's multiplier, and a clk_cfg register on every clk_adc to
   clk_cfg hand-off. Synthesis gave 82,334 cells.
place-abc
   The same RTL with the constant part-select and tracker clear fixes, and ABC's delay target lowered from
   801 ps to 560 ps. Synthesis gave 81,782 cells.
place-repair
   The synthesis of place-abc, with setup repair (``repair_timing -setup`` at the slow corner, then detailed
   placement again) added after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_adc WNS (ps)
     - clk_adc TNS (ps)
     - Failing
     - clk_cfg WNS (ps)
     - clk_host WNS (ps)
   * - place-first
     - -95.8
     - -36,143
     - 790
     - -172.2
     - +172.3
   * - place-fix
     - -76.3
     - -1,931
     - 111
     - +203.5
     - +157.8
   * - place-abc
     - -88.7
     - -5,488
     - 298
     - +100.6
     - +184.9
   * - place-repair
     - -3.3
     - -42.1
     - 36
     - +100.4
     - +184.9

The RTL fixes removed nearly all of the failing endpoints and every clk_cfg failure. What is left reads the
same way in every unit: from ``place_timing.txt`` of place-abc, the worst finger-search path is a 20-bit
magnitude add mapped as a chain of 20 MAJx2 cells, 35 ps each::

    0.0 ^ u_finger_search/absolute_q[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   71.9 v _084625_/Y (OR2x2_ASAP7_75t_SL)
  107.3 v _084626_/Y (MAJx2_ASAP7_75t_L)
  ...
  751.3 v _084766_/Y (MAJx2_ASAP7_75t_L)
  784.7 ^ u_finger_search/magnitude[1][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -45.0   slack (VIOLATED)

The other worst paths (the combiner's bypass compare, -88.7 ps, the rotation CORDIC's angle add, -35.7 ps,
and the lane accumulator, -10.7 ps) are ripple carries of the same kind. ABC maps each stage against its
own delay target without wires, derates or the flop's 105 ps, so a ripple carry that fits its target misses
after placement. Lowering the target to 560 ps did not change the structure (place-abc), so the remaining
fix at this stage is timing repair on the placed database: sizing, buffering and swaps to SLVT, which the
stock flow leaves until after the clock tree.

place-repair did that. From its log::

    [INFO RSZ-0094] Found 298 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 12 buffers.
    [INFO RSZ-0051] Resized 173 instances: 40 up, 0 up match, 0 down, 133 VT
    Took 808 seconds: repair_timing -repair_tns 100 -setup -verbose

and from its ``place_timing.txt``::

    setup clk_adc   wns     -3.3 ps  tns      -42.1 ps  failing endpoints 36
    setup clk_cfg   wns    100.4 ps  tns        0.0 ps  failing endpoints 0
    setup clk_host  wns    184.9 ps  tns        0.0 ps  failing endpoints 0

Placed timing at SS is now within 5% of every period (clk_adc -3.3 ps against the -40 ps bound). The
placed database holds 80,367 standard cells besides 7,329 taps and the 16 macros, 12,551 µm² of cell area,
and 4,120 SLVT cells (5.1%). The repair took 13.5 minutes of the 15.5 of detailed placement, so CI stops
at global placement. The ABC target stays at 560 ps, since the reasoning for it holds; place-abc showed no
gain from it on its own.

.. image:: place.png

Not checked in these runs: hold, clock tree, the shift mode's timing and routability.
