Global routing capacity by layer
================================

Cause
-----

In run full-1 the global router ran with the platform's adjustment of 0.25 on every layer from M2 to M7. It left
M2 at 43.8% and M3 at 37.9% of their derated capacity and M7 at 1.4% (``5_1_grt.log``, final congestion report),
and the first pass of detailed routing ended with 38,478 violations, most of them on M2 where the cells' pins are
reached:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1751      0    441      0    287      0     36
   Metal Spacing      167      0    974      0   2243      0    754      0    147
   Recheck             37      0   6604      0   4379      0   1052      0    178
   Short                0      2   3572    139   1029     30    710     39    141
   eolKeepOut           0      0   9600      0   1507      0   1470      0    165

That pass took 39 minutes on 8 threads and 30.5 GB, and the second pass was stopped at 30% with 28,963.

Trial on the full-1 tree database
---------------------------------

Global routing alone (``global_route -congestion_iterations 30``, 4 threads, no pin access step) on the full-1
database after the tree and the shift-mode stage, with per-layer adjustments in place of the flat 0.25:

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 / M5-M7
     - M2 demand
     - M3 demand
     - M7 usage
     - Wire (µm)
     - Overflow
   * - 0.25 flat (full-1, with pin access)
     - 301,235
     - 370,591
     - 1.40%
     - 818,974
     - 0
   * - 0.5 / 0.4 / 0.2 / 0.2
     - 224,933
     - 317,734
     - 2.30%
     - 833,519
     - 0
   * - 0.6 / 0.45 / 0.3 / 0.15
     - 181,033
     - 299,990
     - 3.39%
     - 858,157
     - 0

The last row takes 40% of the M2 demand and 19% of the M3 demand off those layers for 4.8% more wire, and is the
setting in ``flow/pre_global_route.tcl``. It is set before global routing only, since the placer reads the
platform's setting as well.

Run full-2, global routing
--------------------------

Run full-2 is full-1's database from the shift-mode stage on (same RTL, synthesis, placement and tree; the
shift-mode stage ran again because a comment in its script changed) with the new adjustments. Global routing gave
no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              334040        185946           55.67%             0 /  0 /  0
   M3              667782        302777           45.34%             0 /  0 /  0
   M4              673790        266822           39.60%             0 /  0 /  0
   M5              940304        185664           19.75%             0 /  0 /  0
   M6              713574        173181           24.27%             0 /  0 /  0
   M7              721366         26259            3.64%             0 /  0 /  0
   Total          4050856       1140649           28.16%             0 /  0 /  0

Timing on that database with global-route parasitics, one corner loaded at a time (scratch OpenSTA sessions, not
the flow's report): setup at SS -4.75 ps (TNS -20.7 ps, an ICG enable in u_finger_search and the clk_host
outputs s_axil_arready and s_axil_bresp[1]); hold at SS -31.1 ps (TNS -2,034 ps) and at FF -44.6 ps
(TNS -10,943 ps). The flow's own report of the stage, with both corners loaded, read setup -38.1 ps and hold
-128.5 ps; runs/eco-hold.rst gives the cause of that difference.
