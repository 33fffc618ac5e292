RTL comparison of the final netlist
===================================

The sign-off run of full-3 failed its ``rtl`` check on the final netlist, while full-3's synthesized netlist
(identical to the one of runs/rtl-keep.rst apart from source paths) passes the same check. The ``equiv`` check of
that run proved the final netlist equal to the synthesized one, register by register, so we looked for the layout
step after which the comparison with the RTL breaks. It is the stitching of the scan chains
(``scan_stitch_chains`` in ``flow/scan_insert.tcl``, run by ``flow/post_global_place_skip_io.tcl`` in step
3_1_place_gp_skip_io). The floorplan step's removal of 103 unread flip-flops is not the cause.

Stage
-----

Each netlist was compared with ``signoff run <copy of the configuration> -D stage=... --only rtl -j 2``, with the
copy's ``files.odb`` pointing at the database in question. The databases marked 1_synth are full-3's
``1_synth.odb`` with one or more of the floorplan and placement sub-steps applied in a scratch OpenROAD session
(``eliminate_dead_logic``, ``scan_swap_flops``, ``scan_stitch_chains`` from ``flow/scan_insert.tcl``, or the swap
with SE and SI tied to scan_enable).

.. list-table::
   :header-rows: 1

   * - Database
     - Scan
     - Unread flops removed
     - Register next states
     - Time
   * - 1_synth, dead logic removed
     - none
     - yes
     - 17,793 of 17,793 proved
     - 448 s
   * - 1_synth, SDFH swap, SE and SI on scan_enable
     - scan cells, no chains
     - no
     - 17,793 of 17,793 proved
     - 440 s
   * - 1_synth, SDFH swap and chains
     - chains
     - no
     - 421 of 17,957 differ
     - 679 s
   * - full-3 2_1_floorplan.odb
     - scan cells, SE and SI unconnected
     - yes
     - 17,660 of 17,894 differ
     - 255 s
   * - full-3 3_place.odb
     - chains
     - yes
     - 421 of 17,856 differ
     - 660 s
   * - full-3 4_cts.odb
     - chains
     - yes
     - 421 of 17,856 differ
     - 668 s
   * - full-3 6_final.odb (sign-off run)
     - chains
     - yes
     - 421 of 17,856 differ
     - 2,623 s

The floorplan database cannot be judged on its own, because its scan flops have unconnected SE pins until the
chains are stitched. From 3_place on, and with the chains alone, points.txt lists the same 3 differing and 418
unmatched registers as the sign-off run. Only the undecided points vary from run to run. The swap to SDFH does
not change the result, and neither does the removal of the unread flip-flops.

Cause
-----

We find no functional difference in the netlist. What differs from the RTL is the names of 52 RTL registers,
which have no flip-flop of the same name in the synthesized or the final netlist:

.. list-table::
   :header-rows: 1

   * - RTL registers
     - Bits
     - In the netlist
   * - ``u_finger_search.request_finger[1]``, ``[2]``
     - 4
     - the 3 x 2-bit unpacked array becomes a memory, whose flops are named ``request_finger[0][0]`` to
       ``[0][5]``, so ``[0][2]`` to ``[0][5]`` hold RTL stages 1 and 2
   * - ``u_finger_search.phase``
     - 3
     - state machine recoded to ``phase[1]`` to ``phase[5]``
   * - ``u_burst_demodulator.u_combiner.cosine_magnitude``, ``sine_magnitude``
     - 18
     - bit 8 is always 0 and is removed, and ``memory_dff`` moves registers to the read ports of the two
       tables, eight flops with generated names (``_160496_`` to ``_160503_``)
   * - ``finger_valid``
     - 4
     - named ``u_finger_search/finger_valid`` in the netlist and after the top-level net in the RTL
   * - ``cir_write_mask[3:1]``
     - 3
     - equal to bit 0 (``{4{...}}``) and merged with it
   * - ``cir_write_data[255:244]``
     - 12
     - sign copies of bit 243 and merged with it
   * - ``u_pulse_correlator.rotation_x_q[24:23]``, ``rotation_y_q[24:23]``
     - 4
     - sign copies, merged
   * - ``u_pulse_tracker.arm_offset_q[10:9]``
     - 2
     - sign copies after the shift, merged
   * - ``u_burst_demodulator.u_combiner.completion_first[35]``, ``half_term[15]``
     - 2
     - copies of the bit below, merged

The 33 netlist registers without a partner are the other side of the same list: the 8 generated names,
``cosine_magnitude[7:0]``, ``sine_magnitude[7:0]``, ``u_finger_search.finger_valid[3:0]`` and
``u_finger_search.phase[5:1]``. The 418 registers listed as unmatched are the readers of these 52. For example,
``u_finger_search.finger_i[0]`` has a flop of that name in the final netlist, and it reads ``request_finger[2]``
through ``finger_bank``. The readers are the finger search's finger_i, finger_q, finger_magnitude, finger_tap,
phase and search_done (``request_finger``), the demodulator's active, delay and weighted, ``response_data[31]`` and
``fifo_write_data[63]`` (``finger_valid``), the combiner's cosine and sine, ``phase_first[15]`` and
``rotated[35]``, the CIR banks' request_q and bank 3's write_data_q, the rotation's x_out and y_out, and the
tracker's arm_time_q and arm_carry_q. The three differing registers read or hold the renamed bits.
``request_finger[0]`` in the netlist is 6 bits wide where the RTL's is 2, and ``cosine_magnitude`` and
``sine_magnitude`` are fed from the generated flops where the RTL feeds them from ``angle``.

In the final netlist each of these flops is an SDFH cell whose SI pin reads its neighbour in the chain. For
example, at 6_final.v line 353625, ``_160496_`` has SI from ``_002446_``, the QN of
``u_burst_demodulator/u_combiner/write_valid``. At line 407719, ``cosine_magnitude[0]`` has SI from the QN of
``cosine_magnitude[2]``. Their D nets are the same as in 1_2_yosys.v (lines 507073 and 517868). Without chains the check finds partners for the 52 registers by their function. With the chains in place
it does not, and their readers fail. We did not look into how the command pairs registers.

That pairing is fragile without scan too. A synthesis trial with ``SYNTH_ARGS = -noabc -nofsm -nordff`` left
31 RTL registers without a partner, the merged, packed and top-level bits above. It failed with no scan at all
(404 of 17,906 differ, ``request_finger[0]`` differing and the same finger search and demodulator readers). The
cosine and sine registers and the state machine paired by name in that trial.

The 434 undecided points (correlator lane sums and CORDIC outputs) rest on the random runs and are not among the
421 that fail. The passing runs proved them.

Fix
---

The RTL now holds every register under a name that synthesis keeps, so the comparison never depends on pairing by
function:

- The finger search writes its ``request_finger`` and ``request_address`` pipelines as packed arrays, so they are not
  memories, and keeps ``phase`` out of FSM recoding (commit bfaab98).
- The combiner holds ``cosine_magnitude`` and ``sine_magnitude`` at 8 bits, reads the cosine table once per magnitude,
  and holds ``completion_first`` and ``half_term`` without their sign copies (commit 8a4bd6c).
- The pulse correlator holds ``rotation_x_q`` and ``rotation_y_q`` at the chip sum's 19 bits, and the tracker holds
  ``arm_offset_q`` at 9 bits, each extended where it is read (commit 4c3daca).
- The top level reads each half word of the CIR banks from its 20 significant bits and the write mask from one bit
  (commit aa4bc5a).

The synthesis settings are unchanged (no ``-nordff`` or ``-nofsm``). ``finger_valid`` pairs without a new name once
the others keep theirs.

A comparison after synthesis must run on a netlist with the chains stitched, because the unstitched synthesized
netlist of full-3 passed (runs/rtl-keep.rst) while the stitched one failed. The recipe is ``1_synth.odb``, then
``scan_swap_flops`` and ``scan_stitch_chains`` from ``flow/scan_insert.tcl`` in a scratch OpenROAD session, then
``--only rtl``.

Name-keeping RTL after synthesis
--------------------------------

The trial RTL is that of commit 13027b5 with the changes of bfaab98, 8a4bd6c, 4c3daca and aa4bc5a, so it has
neither the estimator's shared-tap products (72304c3) nor its slope term (a92687b, 031fdbf). It was synthesized
by the flow before the buffer removal of commit 16bcdf7 and compared with ``signoff run <copy of the configuration>
--only rtl``, the copy's ``files.odb`` pointing at the database in question.

.. list-table::
   :header-rows: 1

   * - Database
     - Register next states
     - Outputs, macro inputs
     - Time
   * - 1_synth, no scan
     - 18,155 of 18,157 proved, 2 on the random runs, 0 differ, 0 unpaired
     - 107 of 107, 1,072 of 1,072
     - 446 s
   * - 1_synth, ``scan_swap_flops`` and ``scan_stitch_chains``
     - 18,239 of 18,241 proved, 2 on the random runs, 0 differ, 0 unpaired
     - 107 of 107, 1,072 of 1,072
     - 545 s

Both runs passed the check. The two points on the random runs are ``u_pulse_correlator.square_i_high[11]`` and
``square_q_high[11]``, with 0 differences in 64 runs of 20,000 cycles. The final database of the released RTL
(commit 5d864e7) is compared in run release-1.2:

107 of 107 outputs, 1,072 of 1,072 macro inputs and 18,275 of 18,275 register next states proved equal to the RTL, and
the check passed, with no entry in ``signoff/pending``.

Not run
-------

For full-3, the rtl check was not run on 5_1_grt.odb or on the final database again. The sign-off run's figure for
that final database stands, and 3_place and 4_cts give the same list. How the command pairs registers was not
examined. The co-simulation of rtl-keep was not repeated on the final netlist.

The name-keeping trial was not run with the estimator changes, and it was not placed or timed. Run release-1.2 is
the first layout of the name-keeping RTL.

Full-4 and an earlier trial
---------------------------

Run full-4, with the 103 unread registers removed from the RTL and the pulse path widened, passed the ``rtl`` check
on its final netlist with the chains stitched: 107 of 107 outputs and 19,018 of 19,018 register next states proved
equal (runs/full-4.rst). We did not find which change brought the pairing back.

Before that result was in, the same kind of change was tried on the RTL of that time: packed ``request_finger`` and
``request_address`` pipelines, the combiner's magnitudes at 8 bits with the cosine table read once, each
sign-extended or replicated value held once, and the finger search's state register kept out of FSM recoding. On a
synthesized netlist with the chains stitched in a scratch session it passed the ``rtl`` check (17,921 of 17,922 next
states proved, one on the random runs, 609 s), with 93,738 cells and 17,809 flip-flops against full-4's 94,393 and
17,904. Its bench, coverage, four-state and lane runs passed, but its mutant run scored 25 of 30, one short, since the
draw follows the RTL. That trial was not placed or timed.
