First placement of the full design
==================================

The first run of the flow on the full RTL at 24 lanes went through synthesis, the generated floorplan, scan
insertion and timing-driven placement (flow run place-first, 8 threads, with the RTL of commit 21fb837 and the
flow of this commit's parent). Every CI check of the flow passed, and ``signoff run --early`` on the placed
database gave SIGNOFF PARTIAL with its five checks passing.

.. image:: place-first.png

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 233.28 × 155.52 µm (1.5:1)
   * - Core
     - 225.5 × 151.2 µm
   * - Standard cells at synthesis, scan flops counted
     - 12,161.5 µm²
   * - Macros and keep-outs
     - 9,831.4 µm² and 2,549.1 µm²
   * - Starting utilization over placeable area
     - 0.5600 (target 0.56)
   * - Placed cell area
     - 12,187.0 µm² (0.5612)
   * - Scan chains
     - 6 × 2,303 to 2,304 on clk_adc, 1,331 on clk_cfg, 236 on clk_host

Placed timing at SS
-------------------

From ``place_timing.txt`` (slow corner, placement parasitics, derates and uncertainty of ``func.sdc``)::

    setup clk_adc   wns    -95.8 ps  tns   -36142.9 ps  failing endpoints 790
    setup clk_cfg   wns   -172.2 ps  tns    -2898.9 ps  failing endpoints 19
    setup clk_host  wns    172.3 ps  tns        0.0 ps  failing endpoints 0

The failing paths grouped by unit, each with its worst path:

.. list-table::
   :header-rows: 1

   * - Clock
     - Unit
     - Endpoints
     - Worst (ps)
     - Worst path
   * - clk_adc
     - ``u_pulse_tracker``
     - 27
     - -95.8
     - ``negative_i_q`` to ``late_magnitude_q[17]``, absolute values and the magnitude add in one stage
   * - clk_adc
     - ``u_burst_demodulator``
     - 212
     - -83.8
     - ``u_combiner/partial_negative`` to ``u_combiner/write_product[33]``, the multiplier's last add and negate
   * - clk_adc
     - ``u_pulse_correlator``
     - 45
     - -79.7
     - ``phase_q[5]`` to ``phase_q[31]``, a 32-bit phase accumulator
   * - clk_adc
     - ``u_finger_search``
     - 490
     - -72.7
     - ``threshold[0]`` to ``g_bank[0].u_ranking/entry_magnitude[20]``, threshold compare and list insertion in one stage
   * - clk_adc
     - ``u_correlator_bank``
     - 16
     - -26.5
     - ``g_lane[21].u_lane/sum_q[0]`` to ``accumulator_q[19]``, the one-cycle accumulator loop
   * - clk_cfg
     - ``u_pulse_tracker`` to ``u_pulse_estimator``
     - 19
     - -172.2
     - ``track_late_magnitude[1]`` to ``u_divider/divisor_q[16]``, estimator logic on a clk_adc to clk_cfg path, which has one clk_adc period

The worst paths are logic depth in the RTL, not placement: each has 25 to 30 gate levels where the budget is
about 20. The fix is in the RTL, one more stage on each of the first four and a register at the clk_cfg side
of every clk_adc to clk_cfg hand-off. The accumulator loop is a fixed one-cycle latency and stays inside the
-40 ps target as it is.

Stage times (8 threads): synthesis 5 min 22 s, floorplan 3 min 19 s, placement without pins and scan
stitching 1 min 25 s, pin placement 19 s, timing-driven global placement 9 min 26 s, resizing 1 min 19 s,
detailed placement 1 min 30 s. ``make ci-flow`` took about 25 minutes.

Not checked in this run: hold (no clock tree yet), the shift mode's timing (the flow times ``func`` only),
and routability.
