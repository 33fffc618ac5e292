Hold repair one corner at a time
================================

Cause
-----

The flow's stages load the slow and fast corners into one OpenSTA session. There the divided clock clk_cfg takes
the other corner's latency up to its divider, so hold between clk_cfg and clk_adc reads wrong at both corners. On
the full-1 global-route database, with global-route parasitics and the functional constraints read with the tree
built (scratch sessions, not flow scripts):

.. list-table::
   :header-rows: 1

   * - Session
     - Corner
     - Hold misses by clock pair (count, worst)
   * - slow and fast loaded
     - SS
     - clk_cfg to clk_adc 258, -105.8 ps; clk_adc to clk_adc 65, -32.6 ps
   * - slow alone
     - SS
     - clk_adc to clk_adc 65, -32.6 ps; nothing from clk_cfg
   * - slow and fast loaded
     - FF
     - clk_cfg group down to -52.1 ps (``u_register_file/response_data[12]``)
   * - fast alone
     - FF
     - clk_adc to clk_adc 493, -34.8 ps; clk_cfg to clk_adc 2, -13.2 ps; clk_cfg to clk_cfg 6, -4.0 ps;
       clk_host 1, -1.0 ps

So the flow's hold repair chased misses that do not exist at any single corner: in full-1 the tree step inserted
19,272 hold buffers and still ended at -105.7 ps, and the repair after global routing never ended. The sign-off
command times one corner at a time.

The stage
---------

``flow/eco_hold.tcl`` repairs hold on the routed database with one corner and one mode in each OpenROAD session:
functional at SS, functional at FF, shift at SS, shift at FF. Each session reads one corner's Liberty, the database,
one mode's constraints with the tree built, and parasitics that OpenRCX extracts from the router's wires. At FF the
late data delays are derated by 1.6 (about the slow-to-fast ratio of clock insertion, 1.53 for clk_adc and 1.58 for
clk_cfg in full-1) so that a buffer that would cost setup at the slow corner is refused. Shift-mode sessions leave
the functional ports' paths alone, because a session with the shift constraints cannot see functional setup at the
ports. A last session legalizes the new cells with every other cell locked, removes the wires of each net on a new
cell, and routes again. ``make`` runs it between detailed routing and fill; ``HOLD_ECO=0`` skips it.

Trials on the full-1 global-route database
------------------------------------------

With placement parasitics in place of extraction (that database has no detailed wires), 4 threads:

.. code-block:: text

   func FF   before: setup (derated) 75.7 ps, hold -60.1 ps, TNS -14,255.8 ps, 2,717 endpoints
             after:  setup (derated) 75.7 ps, hold +5.0 ps, TNS 0, 3,527 buffers, 3 minutes
   shift FF  (run full-2 global-route database) hold +4.1 ps before, 3 buffers to +5.1 ps

The functional repair passed 2,000 iterations with its worst endpoint (``u_ingress/stream_data[44]/SI``) unchanged
at -22.9 ps while the TNS fell, and then ended at the margin. The legalizing session moved the 3,527 new cells by at
most 12.9 µm (1% more HPWL) and global routing had no overflow.

Run eco-1 on the routed database of full-2
------------------------------------------

The stage's sessions, with the commands of the Makefile at commit 53dd920, ran on a copy of full-2's router result
(``5_2_1_droute.odb``) on 4 threads, beside the sign-off run of full-2. Parasitics were extracted by OpenRCX in each
session:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS before / after (ps)
     - Hold TNS before (ps)
     - Buffers
   * - func SS
     - -37.3
     - -35.6 / +5.0
     - -2,748.5
     - 486
   * - func FF (late data derate 1.6)
     - +69.1
     - -36.8 / +5.0
     - -9,124.7
     - 2,887
   * - shift SS
     - 
     - +12.3 / +12.3
     - 0
     - 0
   * - shift FF
     - 
     - +5.1 / +5.1
     - 0
     - 0

At SS the sessions read what the sign-off command read on the un-repaired final database: setup -37.3 ps and hold
-35.6 ps (runs/full-2.rst). Two things are open:

- The shift-mode sessions see no miss where the sign-off command finds 342 at SS, down to -318.6 ps. Those end on
  clk_cfg registers, whose clock passes the divider's clock gate. With its test enable held at 1 in shift mode,
  OpenSTA passes no clock edge through that gate, so the flow's sessions leave those registers untimed; the
  sign-off command times them. The flow needs a view of shift mode that times them before it can repair them.
- The routing session legalized the 3,373 new cells and removed the wires of 5,848 nets, and was stopped at 10% of
  the router's first pass (27 GB) to keep memory for the sign-off run. So the repaired database was not routed, and
  no sign-off run has read it.

Setup at SS is not repaired by this stage; the seven misses (worst ``u_ingress/start_time_q[31]`` to
``u_ingress/late_start``) need a setup session on the extracted parasitics ahead of the hold sessions.
