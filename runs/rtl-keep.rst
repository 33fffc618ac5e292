Registers kept apart in synthesis
=================================

Cause
-----

The sign-off command's ``rtl`` check failed on the netlists of full-1 and full-2 (2 of 107 outputs and 2,138 of
17,744 register next states differ or are undecided; 286 RTL registers without a partner). Yosys ``opt_merge`` folds
registers with the same D input, clock and reset into one flip-flop:

- ``u_axil_slave.u_warning_sync`` and ``u_result_fifo.u_adc_reset_notice`` are both a ``sync_2ff`` of
  ``adc_reset_warn`` on ``clk_host_root`` with the reset tied off (``rtl/axil_slave.sv`` and
  ``rtl/result_fifo.sv``), and ``1_2_yosys.v`` keeps only the second pair. ``host_sees_adc_reset`` in the slave
  drives ``link_ready`` and ``settle_count_q``, and through them every differing point in ``u_axil_slave``.
- ``bresp_q[1]`` and ``rresp_q[1]`` always take the same next state, and the netlist drives ``s_axil_rresp[1]``
  from ``s_axil_bresp[1]`` through one buffer: the two differing outputs.
- The other unmatched registers are the same kind of pairs (the correlator bank's ``delay_plus`` and
  ``delay_minus``, ``cir_write_data`` and others): 311 in all.

Each merged pair is the same function of the same inputs. A co-simulation of the RTL against full-1's synthesized
netlist in Icarus, with random AXI4-Lite traffic and clk_adc resets in mid-access, found no mismatching bit over two
seeds of 20,000 clk_host cycles (17 SLVERR writes and 18 SLVERR reads), and found 2,105 with an inverter put on
``s_axil_rresp[1]``. That bench was a scratch run and is not in the repository.

Change and trial
----------------

``flow/synth_canonicalize.tcl`` (the platform's SYNTH_CANONICALIZE_TCL hook) runs ``proc`` and marks every
flip-flop and latch ``keep``, so that ``opt_merge`` leaves equal registers apart; constant flip-flops are still
removed and state machines still recoded. Synthesis then gave 17,872 flip-flops in place of 17,561, and 22,024 µm²
with the macros in place of 21,766 µm² (+1.2%).

``signoff run --only rtl`` on that synthesized netlist, through a copy of the configuration that names it as the
database, 4 threads:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 542 s
           note: compared only with scan_enable = 0, scan_mode = 0

All 107 outputs and 17,793 register next states were proved, with clocks, resets and 1,072 macro inputs. The
change is in the flow from commit ec3501c. Runs full-1 and full-2 were synthesized before it, so their netlists
still fail the check; the next full run is the first with it. Scan insertion, layout, ``equiv`` and ``gatesim`` have
not yet run on a netlist synthesized this way.
