Ninth full pass: register groups and the rebuilt upper tree (stopped in detailed routing)
========================================================================================

Run full-9 is ``make signoff NUM_CORES=12 RUN=full-9`` on a clean clone of commit 6542d58, with an empty build folder,
started at 04:57 beside run full-8. It is the first full run with the register groups and the upper tree rebuilt
from the gates up on by default (runs/tree-spine.rst). It started before design review rows R27 to R34 were
written (R34).

To keep the two runs from routing at once, a scratch script outside the repository held full-9's detailed routing
with SIGSTOP from 05:42:09, when it began, to 05:49:02, when full-8's routing ended. At 06:14:39 the kernel stopped
full-9's router for want of memory (``Out of memory: Killed process ... (openroad.bin)``, 31.8 GB resident), while
full-8's sign-off command ran beside it; the router had run 32 min 36 s. Two detailed routings need about 37 GB each
on this 47 GB machine, and the sign-off command's sessions came on top of one. The run stopped there and was not
restarted in this session, since its routing and sign-off could not end before the records had to land.

Stages reached
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 04:59:29, 05:00:23, 05:12:38
     - ``3_place.odb`` bit for bit that of full-7 and full-8
   * - Clock trees
     - 05:18:35
     - 62 gates split into 96 copies, 54 stage buffers; 330 gates to ICGx5 with 303 first buffers out, 32 stage
       buffers to BUFx16f; clk_adc upper tree 43 + 8 buffers and the root buffer, clk_cfg 12; 19 branch drivers; trim
       targets at SS on M5's resistance clk_adc and clk_cfg 411 ps, clk_host 259 ps (full-8: 497 and 267 ps), as in
       trial spine-e
   * - Shift stage, hold stage
     - 05:20:41, 05:25:31
     - 13,319 hold cells (full-8: 14,200)
   * - Global routing
     - 05:35:04
     - no overflow; setup at SS -115.3 ps before the repair, +15.2 ps after it in the multi-corner session (full-8:
       -167.5 and +16.2 ps)
   * - Hold on the global routes
     - 05:42:05
     - setup at SS +13.6 ps, hold at FF +8.4 ps, at TT +23.8 ps in func and +17.6 ps in shift, 84 cells (full-8:
       +7.3, +4.7, +16.0 and +16.0 ps, 108 cells)
   * - Detailed routing
     - stopped
     - held 05:42 to 05:49, then stopped for want of memory after 32 min 36 s

The figures of these stages are those of trial spine-e, which ran the same flow at three threads from the same
placement (runs/tree-spine.rst).

Not checked
-----------

Everything after global routing: detailed routing, extraction, the sign-off command and the own checks. The next
session runs full-9 again, alone on the machine.
