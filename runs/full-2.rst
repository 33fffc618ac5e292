Second full pass: routing to GDS and the whole sign-off run
===========================================================

Run full-2 is the flow of commit 53dd920 on 8 threads, ``make final HOLD_ECO=0``: the RTL of commit 00cf4ae and the
synthesis, floorplan, placement and clock trees of run full-1 (their content stamps were unchanged, so those
stages were not run again), the shift-mode stage run again because a comment in its script had changed (the same
685 scan_enable buffers and 872 hold buffers, hold -351.1 to +5.1 ps), then global routing with the per-layer
capacity of runs/route-layers.rst, detailed routing, fill, the final report and the GDS. The hold repair stage on
the routed database (runs/eco-hold.rst) was left out with ``HOLD_ECO=0`` so that the sign-off run could start in
time; it was run on a copy afterwards.

Routing
-------

Global routing took 17 minutes and had no overflow (runs/route-layers.rst). Detailed routing took 2 h 46 min at
a peak of 35.9 GB and ended with no violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after
     - Time
   * - 0
     - 28,550 (full-1: 38,478)
     - 46 min
   * - 1
     - 3,920
     - 50 min
   * - 2
     - 2,612
     - 32 min
   * - 3
     - 88
     - 17 min
   * - 4 to 7
     - 11, 11, 5, 0
     - 11 min

The routed design has 650,683 µm of signal wire and 1,078,618 vias. After fill the final report gives a design
area of 25,841 µm², 71% of the core.

.. image:: final.png

The picture (``runs/final.png``, written by ``make final`` through ``flow/save_image.py``) is the final
database: the 16 macros in two rows along the north and south edges, logic between them, the M9 supply straps.
