Trial synthesis and the lane count
==================================

We synthesized the full RTL twice with the flow's settings (``make synth``, CORNER WC, empty adder map,
``-noabc``, LVT then SLVT) to count cells before choosing ``LANES``.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Cells
     - Flops
     - Clock gates
     - Buffers
     - Area with macros (µm²)
     - Time
   * - synth-32
     - 32
     - 87,445
     - 16,942
     - 232
     - 5,674
     - 21,773
     - 6 min 15 s
   * - synth-24
     - 24
     - 80,072
     - 15,390
     - 215
     - 5,223
     - 20,671
     - 5 min 49 s

From ``synth_stat.txt`` of synth-24::

    80072 2.07E+04 cells
    15390 4.49E+03   DFFHQNx1_ASAP7_75t_L
      215   56.425   ICGx1_ASAP7_75t_L
    Chip area for module '\uwb_analyzer': 20671.174340

Each step of eight lanes moves the count by about 7,400 cells, so no allowed lane count brings the block near
the planned 50,000 placed cells. We set ``LANES`` to 24, the smallest count accepted and the one nearest the
target. The CIR then takes 43 passes, 53,338 cycles at most by the correlator's own run (1,240.4 a pass).

The units outside the correlator are well over their planned sizes, and that is where the cells are. From the
unit synthesis runs made while the units were written (generic or quick ASAP7 mapping, no placement):

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Measured cells
     - Main cost
   * - ``correlator_bank`` (32 lanes)
     - 20,500
     - 28,100
     - 204 flops a lane for the three stages and the result register
   * - ``burst_demodulator``
     - 5,700
     - 15,400
     - 16-entry burst table of 58 bits in the metric combiner, shared multiplier
   * - ``finger_search``
     - 1,800
     - 7,100
     - five sorted lists of four
   * - ``pulse_tracker``, ``pulse_correlator``, ``pulse_estimator``
     - 6,300
     - 15,700
     - three 18-bit complex accumulators a lag, CORDIC units, serial divider and square root

The block is still within the sign-off bar (1.5 times the specification's 100,000 cells). Bringing it near
50,000 needs the unit reductions listed in the README's open items. Standard-cell area at synthesis is about
10,840 µm² (total less 9,831 µm² of macros), against 6,600 µm² in the plan, so the die grows with it.
SLVT cells at synthesis: 8,347 of 80,072 (10.4%).
