Fanout limit in the repair after global routing
===============================================

Run full-7 failed the slew limit at FF on 8 loads of ``net3945``, a BUFx6f repair buffer driving 86 loads within
4.6 × 2.3 µm (runs/full-7.rst). The global routes estimated 139 ps at FF on the worst pin, and extraction gave 323.5 ps,
so the repair after global routing, which works on the estimate, left the net whole. We split nets of more than 64 loads
in that repair (``set_max_fanout 64`` ahead of ``repair_design`` in ``flow/post_global_route.tcl``). On full-7's final
database 688 signal nets had more than 32 loads, 187 more than 64 and 20 more than 80.

Trial fanout-64 took a copy of full-7's build folder and redid every stage from global routing on, with the flow of
commit ebca1bd and this one change (``make final NUM_CORES=12`` in a worktree, from 00:55). Its tree-stage database is
full-7's. The sign-off command then ran its electrical and slack checks alone
(``signoff run ... --only electrical,slack``).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-7
     - fanout-64
   * - Fanout repairs after global routing
     - none
     - 44 nets over 64 loads, 47 buffers in 45 nets
   * - Setup endpoints repaired in the same step
     - 111
     - 560, setup at SS +16.2 ps after it in both
   * - Guard nets under 100 ps of setup slack at SS
     - 5,030
     - 6,527
   * - Slew violators at SS before the design:SS session
     - 0
     - 1,625, repaired there with 47 buffers and 26 resized cells
   * - Hold cells on the global routes (func FF, shift FF)
     - 25, 10
     - 25, 10
   * - Detailed routing
     - 1 h 26 min, 0 violations
     - 1 h 28 min, 0 violations, 36.5 GB peak
   * - Setup at SS on the routed database, before the flavour swap
     - +22.1 ps, no swap
     - +22.5 ps, no swap
   * - electrical
     - 11 of 13; 8 pins at FF, worst 0.3235 ns
     - 13 of 13; worst slew 0.298 ns at SS, 0.2672 ns at TT, 0.2754 ns at FF
   * - slack, setup at SS / TT / FF (ps)
     - +28.9 / +133.7 / +186.6
     - +28.6 / +133.7 / +186.6
   * - slack, hold at SS / TT / FF, both modes (ps)
     - +23.6 / +9.0 / +2.7
     - +22.9 / +8.7 / +2.3

The setup repair of the global routing step removed 11 buffers, and the eco session after it read 1,625 pins over the
slew limit at SS, which the design:SS session of the hold stage on the global routes repaired. Without that session
this trial would have gone to routing with them.

Not checked in the trial: lvs, drc, clocks, the own checks and the other checks of the command; the trial's database
is not the run of record. The next full run carries the limit.
