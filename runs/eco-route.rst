Routing an ECO on the routed database
=====================================

A hold repair on the routed database adds or resizes a few hundred cells, and only the nets on those cells
need new wires. In eco-1 and in full-3's hold stage the routing session instead walked the whole die: full-3's
detailed router read 1,161,855 guides, laid 519,969 vertical and 385,483 horizontal wires in track
assignment, counted 1,164,407 violations at 30% of its first pass and passed 41 GB before it was stopped. We
ran a trial on a copy of full-3's router result (``5_2_1_droute.odb``) to find out why and to route only the
changed nets. ``flow/eco_route.tcl`` is the routing session that came out of it. The flow does not call it
yet.

The ECO
-------

One session of ``flow/eco_hold.tcl`` (``ECO_STEP=repair``, SS libraries, ``constraints/func.sdc`` with the tree
built, parasitics extracted by OpenRCX) on 4 threads:

.. code-block:: text

   eco: SS func.sdc before
   worst slack min -41.8
   tns min -973.4
   [INFO RSZ-0046] Found 353 endpoints with hold violations.
   eco: SS func.sdc after
   worst slack min 5.0
   eco: 366 cells inserted at SS

It took 2 min 43 s and 2.7 GB. The 366 hold buffers touch 732 nets.

Cause
-----

The detailed router decides what to route from the guides and from the wires it finds. In OpenROAD's source
a net that still has its wires is marked as routed, and once any net is, the first three passes leave such
nets alone. Two things still made each pass cover the die:

- The database keeps the global router's guides of every net. Track assignment lays a wire along each guide,
  also for nets that keep their own wires. We take those wires to be full-3's violations, since 1,164,407
  violations against 1,161,855 guides differ by 0.2%, and b below, with the guides cleared, counted none in
  its first 10%.
- With the guides of untouched nets cleared, the first pass still builds every net in each of its windows
  across the die, routed or not. Attempt b below reached 10% of its first pass after 5 min 22 s at 14.3 GB
  (20.4 GB resident when stopped, rising by about 1.2 GB a minute). At that pace the pass would have taken
  about 54 minutes.

A non-incremental ``global_route`` was not the cause. In full-3's session it routed only the 4,613 nets that
had lost their wires (25 s).

Attempts
--------

All on 4 threads (``openroad -threads 4``), under ``/usr/bin/time -v``, in scratch sessions with the same
changed-cell list:

a. The usual incremental sequence: ``global_route -start_incremental``, legalization of the changed cells with
   every other cell locked, ``odb::dbWire_destroy`` on the 732 nets, ``global_route -end_incremental``,
   ``detailed_route``. The global router re-routed 567 of the 732 nets and the database still held guides for
   115,434 nets. Stopped by hand during pin access, since the guides alone repeat full-3's case.
b. As a, with the guides of the 114,702 nets that keep their wires cleared (the script at 47e6e28). The detailed router read 5,482
   guides, and track assignment laid 2,682 vertical and 1,803 horizontal wires. The first pass was on course
   for the 25 GB limit, so it was stopped at 10%.
c. The untouched nets held as special wiring, the usual way to keep other wires fixed in OpenROAD: each of the
   114,702 nets gets a special wire with its own shapes (1,992,307 boxes, 20 s) and loses its guides, and a
   plain ``global_route`` then routes the 732 regular nets that are left. The detailed router saw 832
   regular nets (the 732 and 100 single-pin nets) and 114,704 special ones.
d. ``flow/eco_route.tcl`` as committed, which does c but detaches each held net's wire and attaches it again
   after routing, with ``-droute_end_iter 3`` added so that it would end before 08:00.

.. list-table::
   :header-rows: 1

   * - Step
     - b
     - c
     - d
   * - loading (libraries, database, constraints)
     - 26.5 s
     - 28.8 s
     - 27.4 s
   * - legalization of 366 cells (max 17.2 µm)
     - 3.6 s
     - 3.3 s
     - 3.4 s
   * - holding 114,702 nets
     -
     - 20.0 s
     - 20.4 s
   * - global routing
     - 0.1 s, 567 nets
     - 1.2 s, 732 nets
     - 1.5 s, 732 nets
   * - pin access
     - 18 min 38 s
     - 8 min 20 s
     - 7 min 3 s
   * - track assignment
     - 10 s
     - 12 s
     - 10 s
   * - detailed routing, pass 0 (violations)
     - stopped at 10% (5 min 22 s)
     - 9 min 35 s, 334 violations
     - 7 min 19 s, 334
   * - pass 1
     -
     - 9 min 32 s, 65
     - stopped at 60% (4 min 51 s, 222)
   * - pass 2
     -
     - 32 s, 63
     -
   * - pass 3
     -
     - 15 s, 40
     -
   * - passes 4 and 5
     -
     - 13 s and 12 s, 26 and 26
     -
   * - whole session
     - 27 min 34 s (stopped)
     - 30 min 24 s (stopped in pass 6)
     - 21 min 2 s (stopped in pass 1)
   * - peak resident memory
     - 20.4 GB
     - 19.7 GB
     - 18.6 GB

Lines from c's log:

.. code-block:: text

   Number of snets:          114704
   Number of nets:           832
   [INFO DRT-0267] cpu time = 00:32:38, elapsed time = 00:08:20, memory = 3440.00 (MB), peak = 3536.59 (MB)
   [INFO DRT-0157] Number of guides:     5159
   [INFO DRT-0184] Done with 2577 vertical wires in 9 frboxes and 1686 horizontal wires in 6 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:00:02, memory = 4478.36 (MB).
       Completing 100% with 277 violations.
       elapsed time = 00:09:35, memory = 18550.77 (MB).
   [INFO DRT-0199]   Number of violations = 334.

d was ended at 07:38:30 by a SIGTERM that this session did not send, as full-4's detailed routing started, so
it wrote no database. Its passes repeat c's counts (334 after pass 0). To check the hold and release steps on
their own, the committed script ran once more with the global and detailed routing left out (1 thread, 1 min
10 s, 2.4 GB). Its DEF matched, net for net, the DEF that c wrote just before holding: all 115,534 nets
identical. A separate comparison of each net's metal boxes and vias, from ``odb::dbWirePathItr``, found the
114,804 untouched nets of the repaired database equal to full-3's router result. The repair session had
split 20,565 of them into more segments at junctions, with the same metal.

Findings
--------

- The global router is not the problem either way. Incremental, it re-routed 567 of the 732 nets and left
  the other 165 with the guides they had. A plain run with the untouched nets held routed all 732 in 1.5 s.
- Holding the untouched nets as special wiring cut the detailed router to the changed nets: 5,159 guides in
  place of 1,161,855, and a first pass that finished. Its windows still cover the die, so passes 0 and 1 took
  7 to 9.5 minutes each and 18 to 19 GB. From pass 2 on it works only round the violations, in seconds.
- Pin access still covers every cell, 7 to 8.5 minutes on 4 threads, under half of b's 18.6, which also had
  every regular net to serve.
- No pass stopped with DRT-1231, so the remedy for it (destroying the wires of the nets it names as well, which
  ``ECO_NETS`` feeds in) was not exercised.

So routing only the changed nets is practical here only with the untouched nets held, and even then it is not
yet proven: c reached 26 violations after five passes (about 30 minutes on 4 threads, 19.7 GB) and was stopped
before it ended. About 20 GB does not fit beside a layout run's detailed routing (38 GB of 47), so an ECO
session must run while no such run is routing.

Not checked
-----------

- Setup and hold after routing. No parasitics were extracted from the new wires and no sign-off run read the
  result.
- Antennas, and the rule deck's DRC on a GDS. The violation counts above are the detailed router's own.
- c was stopped by hand in pass 6, with 26 violations, to free its threads for d, so whether the router
  closes them is not known. The types of the 26 were not read, since the router writes its report only at
  the end. d was limited to four passes.
- Whether the held shapes stand for the original wires exactly in the router's checks (a special wire has no
  end extensions of its own, so each box was copied as drawn).
- Fill and the steps after it, and the flow's use of this session (the Makefile still runs
  ``flow/eco_hold.tcl`` for routing, off by default).
- Whether the detailed router leaves a held net's special wire alone. No run with routing between hold and
  release reached its end.

On the first release 1.2 layout
-------------------------------

The first layout of the release 1.2 RTL (runs/release-1.2.rst) missed hold at FF at two scan inputs, by up to 6.0 ps.
We ran the routed-database hold repair once on a copy of its flow folder, with the routing step of
``flow/eco_hold.tcl`` replaced by ``flow/eco_route.tcl`` in a change to the Makefile that was not committed, and the
sessions ``hold:FF shift:FF`` on 8 threads:

- The FF sessions inserted 2 buffers (``hold21352`` and ``hold21353``).
- ``flow/eco_route.tcl`` held 113,057 nets as special wiring and routed the 4 nets on the new cells with 0 violations.
- At the end of ``detailed_route`` the session stopped with a segmentation fault in
  ``drt::io::Writer::updateDbAccessPoints``, in ``dbITerm::setAccessPoint``, and wrote no database.

Two trials on the same database, in scratch sessions, stopped the same way: ``pin_access`` alone stopped in the same
function, and ``detailed_route -no_pin_access`` stopped in ``initGuide``. We take the held nets, which are special in
these sessions while their pins still carry access points, to be the trigger, but did not show it. The machine was
replaced before the crash was traced further, and the change to the Makefile was lost with it. The routed-database
repair stays off (``HOLD_ECO=0``), and ``flow/eco_route.tcl`` stays outside the flow.
