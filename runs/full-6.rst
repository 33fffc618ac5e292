Sixth full pass: leaf drivers at their registers, hold on the global routes, flavour swap after routing
=========================================================================================================

Run full-6 is ``make signoff NUM_CORES=12 RUN=full-6`` on a clean clone of commit c778d38, with an empty build folder,
started at 18:02. It changes the flow of run full-5 at the three misses of full-5's sign-off run (runs/full-5.rst). The
RTL, constraints, placement and routing settings are full-5's, and its placed database was identical to full-5's.

It did not run in one go, and its sign-off run did not finish:

- The first start, on c778d38, was stopped at 18:58 in detailed routing. Its global routes read 81.2 ps of clock slew
  at TT on ``clknet_3_3_0_u_pulse_tracker/config_clk``, whose BUFx8 driver stood beside a dummy load of the tree
  builder 50 µm from its 9 registers. The leaf move skipped every net with such a load. Commit 8d37b7b counts those
  nets as leaf nets and moves their dummy loads with the driver.
- The second start, on 8d37b7b, went on from the tree step at 18:59 (the stamps of synthesis, floorplan and
  placement were unchanged) through detailed routing.
- The third start, on 9625114, went on from the routed database at 21:22 with the flavour swap, then fill, final
  report and GDS. The pending list was rewritten from the final database (commit 9d1118b), and
  ``make signoff NUM_CORES=12 RUN=full-6`` ran the command on the same build from 21:38 without redoing a stage.
- The machine was replaced while the command ran. The build folder, the command's report, the hand-off folder and
  the layout picture went with it, so no picture of full-6 is committed. The figures below were read from the logs
  and reports of the run before the loss.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Full-5 miss
     - Cause found
     - Change in full-6
   * - Clock slew 80.3 ps at TT on 14 pins
     - the leaf driver of ``u_result_fifo/g_entry[0].entry_clk`` stood 21 to 40 µm from its registers; 17 leaf drivers
       stood over 10 µm off, up to 45.0 µm
     - flow/leaf_split.tcl moves a leaf driver that stands more than 10 µm from its registers' box to their centre,
       with any dummy load of the builder on its net (commits c778d38, 8d37b7b)
   * - Hold -0.4 ps at FF on one scan-stitch pin in both modes
     - the hold stage repairs on placement parasitics; that pin read 18 ps there, 0.5 ps on the global routes and
       -0.4 ps extracted
     - hold repaired again on the global routes, one corner and mode a session, to 8 ps at FF and TT (commit c778d38)
   * - Setup margin at SS (+26.7 ps in full-5, with -28.6 ps reached in this run before the swap)
     - the hold cells of the global-route sessions cost setup at SS (below)
     - LVT cells on the data paths of SS endpoints under 10 ps swapped to SLVT on the routed database, swaps taken
       back where hold fails at FF or TT (flow/eco_vt.tcl, commit 9625114)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 18:04:47, 18:05:49, 18:16:25
     - placed database identical to full-5's
   * - Clock trees (second start)
     - 19:05:06
     - 14 leaf nets cut, 109 leaf drivers moved; trim targets at SS on placement parasitics clk_adc and clk_cfg 497 ps,
       clk_host 267 ps (full-5: 476 and 259 ps)
   * - Shift stage
     - 19:07:14
     -
   * - Hold stage
     - 19:12:00
     - func FF 13,112 cells, func SS 3, shift FF 1,085, shift SS 0; 14,200 in all
   * - Global routing
     - 19:19:25
     - setup at SS +16.2 ps in the multi-corner session
   * - Hold on the global routes
     - 19:23:00
     - func FF -6.0 to +8.2 ps with 26 cells, shift FF 9 cells, TT +16.0 ps with none; 35 cells; worst clock slew at
       TT on the global routes 48.5 ps
   * - Detailed routing
     - 21:21:30
     - 1 h 58 min, 36.9 GB peak, 0 violations
   * - Flavour swap (third start)
     - 21:28:13
     - SS func -28.6 ps on 79 endpoints under 10 ps, +26.0 ps after 100 swaps to SLVT; hold FF +1.6 ps and TT +8.0 ps
       in both modes after them, no swap taken back
   * - Fill, final report, GDS
     - 21:32:04
     -

The SS setup loss
-----------------

Setup at SS read +16.7 ps on the global routes before the hold sessions and -41.8 ps after them. The FF session had put
a HB4 delay cell (``hold21450``) on ``u_clock_reset/delay_q[7]``, which feeds the enables of the combiner's clock gates.
The FF session, with its data paths slowed by 1.6, read +119.8 ps of setup on that path, because the skew from the
launch register to the gate, about 80 ps at FF and about 200 ps at SS, is not scaled by the derate. The flavour swap
after routing recovered the loss at SS, so it did not show in the sign-off run.

A trial on full-6's global routes (scratch script, 4 threads, not in the flow of this run) listed from an SS session
the 4,670 of 107,654 nets whose drivers had less than 100 ps of setup slack, and kept the FF session's hold repair off
them: FF hold went from -6.0 to +4.7 ps with 25 cells and SS setup stayed at +16.7 ps. Commit ac3f73a puts that guard
in the flow for run full-7.

Sign-off run
------------

The command's output as far as it came (lock is N/A in a clone that has no lock to compare):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, structure, grid, crossings, equiv, design, bench, coverage, parasitics, corners, macros
     - pass
   * - slack
     - pass, 36 of 36: setup and hold met at SS, TT and FF in both modes
   * - lvs
     - fail, ``gds/wires``: 17 wires, vias or pins of the database on M2 not found in the GDS, among them at
       (180.696, 15.615), (108.876, 52.335), (152.754, 65.997), (204.636, 72.477) and (46.734, 81.657) µm
   * - electrical
     - fail, 7 of 13 items: slew over the limit on 17 pins at SS, 10 at TT and 20 at FF in both modes, worst
       ``_110844_/B`` at 333.8 ps against 320 ps at SS, then ``_110845_/A2``, ``_110835_/B``, ``_156105_/A2`` and
       ``_162364_/B``
   * - clocks, drc, ir, power, gatesim, mutants, rtl and the rest, own checks
     - not reported before the loss

The project's own sessions on the final database with its extracted parasitics (one corner and mode each) read setup
+26.0 ps at SS, hold +22.5 / +8.0 / +1.6 ps at SS / TT / FF in both modes, worst register clock slew 42.4 ps at TT
(49.4 ps at SS), and 17 max-slew violators at SS, which the command then confirmed.

Causes found after the run
--------------------------

- The 17 wires missing from the GDS. The flavour swap's setup session extracted parasitics with OpenRCX and then
  wrote its database. OpenRCX encodes every wire it extracts again in path order and leaves out the router's patch
  shapes: on the platform's small test block, routed by the stock flow, a DEF written before extraction held 617
  patch rectangles and one written after it 59. Full-5 wrote no database after an extraction, and its lvs passed.
  From commit 8e75e7c an extract session writes the SPEF alone and the swap sessions read it.
- The slew violators sit on synthesized cells' inputs, not on tree or swap cells. The hold cells that the
  global-route sessions add after the global routing step's own slew repair are one likely source, and the
  re-encoded wires another; the full-6 database is lost, so neither was confirmed. From commit ac3f73a slew and
  capacitance are repaired after those sessions, and every session logs its violator count.
