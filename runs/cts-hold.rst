Hold repair one corner a session
================================

This trial's flow change is not in the flow: the tree step still repairs hold with both corners loaded, until the
shift stage gets the same treatment (last section). Trial cts-hold took full-1's placed database (``3_place.odb``) through the clock tree stage again on 4 threads, with
the functional hold repair moved out of the two-corner session. With the slow and fast corners loaded together,
OpenSTA gives clk_cfg the other corner's latency up to its divider, so full-1's tree step repaired hold misses that
neither corner has alone. It inserted 19,272 buffers and stopped at -105.7 ps (RSZ-0064).

The tree step (``flow/post_cts.tcl``) now repairs setup only. A step of its own after it runs ``flow/eco_hold.tcl``
on placement parasitics, first with the SS libraries alone and then with FF alone, the FF session with the late data
derate of 1.6 as a guard for slow-corner setup. A third session legalizes the new cells. The shift stage reads its
result.

Figures
-------

Each figure below comes from a session with one corner's Liberty, the constraints of one mode read with the tree
built, and placement parasitics with the clock wires at M5's RC, as in the tree step. full-1's databases were
measured the same way.

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - Hold WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Setup WNS at SS (ps)
     - Cells
     - Standard cell area (µm²)
   * - full-1 after the tree step
     - 19,272
     - -32.2 / -1,339 (113)
     - -30.9 / -4,434 (453)
     - -3.8
     - 119,411
     - 15,666
   * - cts-hold after the hold step
     - 16,773 (6,589 SS, 10,184 FF)
     - +9.9 / 0
     - +2.8 / 0
     - +1.5
     - 116,912
     - 15,484
   * - full-1 after the shift stage
     - 20,144
     - -32.3 / -1,137 (85)
     - -30.9 / -3,415 (387)
     - -171.3
     - 120,968
     - 16,007
   * - cts-hold after the shift stage
     - 17,459
     - +10.0 / 0
     - -3.0 / -3.2 (2)
     - -172.3
     - 118,283
     - 15,811

The hold figures are functional. In shift mode full-1 ends at -11.5 ps at FF (85 endpoints) and cts-hold at -3.0 ps
(2 endpoints), with SS met in both. Failing endpoints are in parentheses. Setup at SS in the two-corner session of
the tree step was +1.9 ps in both runs, as the setup repair there is unchanged. Utilization was 70% after the hold
step in both runs and 71% after the shift stage.

The hold step took about 6 minutes (SS 3, FF 2, legalization 1). The FF session began at -54.7 ps on the macros'
inputs, after the SS session had left FF with 6,520 failing endpoints. Legalization moved cells by at most 13.3 µm, and slack stayed above the 5 ps margin at SS
and positive at FF.

Shift stage and setup
---------------------

The shift stage costs 170 ps of functional setup at SS in both runs. It repairs hold in shift mode with both
corners loaded and no functional setup guard, and put 19 buffers between ``u_axil_slave/s_axil_bresp[1]`` and its
port::

   s_axil_bresp[1] (output)              564.58  736.83 -172.25 (VIOLATED)
   s_axil_bvalid (output)                564.58  732.01 -167.43 (VIOLATED)

The path group is clk_host. full-1's setup miss of -176.0 ps after global routing is probably the same paths, but
that was not checked. The two FF endpoints left after the shift stage were not looked at.

Not run
-------

Global routing and later stages were not run on this database, and neither was the sign-off command.

The change that the trial ran (setup only in the tree step's two-corner session, then ``flow/eco_hold.tcl`` on
placement parasitics, SS then FF, and a legalizing session) is kept for the next full run together with a shift
stage of one corner a session and a functional setup guard.
