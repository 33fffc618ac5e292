Setup repair on the routed database
===================================

full-2's sign-off run left setup at SS at -37.3 ps on seven endpoints, all ``u_ingress/start_time_q[31]`` to
``u_ingress/late_start``. The path's AOI211x1 (``_153311_``) drives 20.4 fF and its output slews 0.369 ns, over
the 0.32 ns limit; the routed wire is longer than the global route's estimate, and no stage after detailed routing
repaired setup or slew::

     2   20.4068    0.3693    0.1611    1.2489 ^ _153311_/Y (AOI211x1_ASAP7_75t_L)

On branch econext the repair stage on the routed database starts with one session at SS in function mode that runs
``repair_design`` and ``repair_timing -setup`` (no pin swaps, cloning or buffer removal, so that no existing
net loses its driver), ahead of the hold sessions. Resized cells are listed with the inserted ones, so the
routing session legalizes them and routes their nets again.

Trial on full-2's routed database (``5_2_1_droute.odb``, 3 threads, OpenRCX parasitics):

.. list-table::
   :header-rows: 1

   * - 
     - Setup WNS at SS (ps)
     - Hold WNS at SS (ps)
   * - before
     - -37.3
     - -35.6
   * - after the setup session
     - +0.6
     - -35.6

``repair_design`` found 5 slew violations and put 4 buffers on 5 nets; ``repair_timing`` resized 7 cells
(1 up, 6 to a faster threshold voltage). The session took 4 minutes. Its routing session was not run, so the
figures are before routing the changed nets.
