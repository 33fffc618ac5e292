Shift-mode timing through the clock gates
=========================================

In shift mode every clock gate's test enable is held at 1, and OpenSTA then passes no clock edge through the
ICG, so every register behind a gate went untimed in the flow's shift-mode sessions and in the own TT hold check.
The sign-off command times them, which is why full-2's sign-off run read shift-mode hold of -318.6 ps at SS
(342 endpoints) where the flow saw hold met. A case value of 0 on each gate's SE pin, set in the session after
the shift constraints, lets the clock through with the gate's own delay (branch econext). OpenSTA warns (STA-1521) that the
propagated 1 differs from the pin's value and keeps the pin's value. The constraints themselves are unchanged.

Trials
------

All at SS with the shift constraints, one corner a session.

.. list-table::
   :header-rows: 1

   * - Database
     - Case values
     - Hold WNS (ps)
     - Endpoints below 0
   * - full-2 routed, after eco-1's shift session, eco-1's parasitics
     - scan_mode and scan_enable only, as before
     - -78.8
     - 7
   * - same
     - and 0 on the divider gate's SE
     - -318.0
     - 24
   * - same
     - and 0 on all 235 gates' SE
     - -318.0
     - 174 (64 D pins, 5 SI pins, 105 outputs)

The worst path is the one the sign-off command reported, ``u_result_fifo/cut_gray_q[2]`` (clk_host tree, clock
at 210 ps) to ``u_register_file/u_cut_records_sync/stage1_q[2]/D`` (behind the divider gate, clock at 581 ps).

The own TT hold check (``scripts/layout_figures.tcl``) with the same case values read -246.07 ps in shift mode on
full-2's final database, where the sign-off command read -246.1 ps and the check without them -64.1 ps.

Shift-mode stage on full-3's tree
---------------------------------

``flow/shift_hold.tcl`` with the gates timed, the functional ports left alone, the scan ports buffered and the
scan_mode and scan_enable nets repaired, run on full-3's ``4_1_cts.odb`` (3 threads, slow and fast corners,
placement parasitics), against full-3's own shift stage:

.. list-table::
   :header-rows: 1

   * - Shift stage
     - Hold WNS before (ps)
     - Endpoints
     - Hold buffers
     - Area
   * - full-3, flow of a4f103d
     - -390.2
     - 182
     - 504
     - 
   * - trial
     - -385.5
     - 2,486
     - 4,796
     - +1.3%
   * - trial, on the balanced tree of cts-19 (runs/cts-balance.rst)
     - -174.4
     - 2,480
     - 3,604
     - 

All three ended at +5.0 ps. Most of the new endpoints are D pins of registers that take data from another tree
(synchronizer first stages, ``u_register_file/local_data_q``), which shift mode clocks from one scan_clk through
trees of 230 to 680 ps. They are repaired rather than excepted, because the capture cycle of a scan test clocks
the same paths with scan_enable low. All 19 scan ports then meet a buffer (BUFx4, or a hold buffer that the
repair put ahead of it). The trial stopped at the stage's database; no later stage was run on it.

Not run: the routed result of either change. The buffer count follows the clock arrival gap between the trees
(insertion 230 ps for clk_host against 684 ps for clk_adc in full-2), so a balanced tree would cut it.
