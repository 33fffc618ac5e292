Seventh full pass: setup guard for the hold sessions on the global routes, extraction kept off the database
============================================================================================================

Run full-7 is ``make signoff NUM_CORES=12 RUN=full-7`` on a clean clone of commit ebca1bd, with an empty build folder,
started at 21:58 and run in one go. It changes the flow of run full-6 at the three faults that full-6 showed
(runs/full-6.rst). The RTL, constraints, placement, tree and routing settings are full-6's, and every database up to the
global routes was identical to full-6's in its figures. The bench is that of ebca1bd: the exact soft-value checks that
catch mutant 12 came later (commit 2ab67b7), so this run's mutant figure is the old bench's.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Full-6 fault
     - Cause found
     - Change in full-7
   * - SS setup -41.8 ps on the global routes after the hold sessions
     - a delay cell from the FF session on ``u_clock_reset/delay_q[7]``, ahead of the combiner's gate enables; the FF
       session's derate does not scale the clock skew into the gates
     - a guard:SS session lists the nets whose drivers have less than 100 ps of setup slack at SS, and the hold
       sessions leave them alone (commit ac3f73a)
   * - lvs: 17 wires of the database on M2 missing from the GDS
     - the flavour swap's setup session extracted with OpenRCX and then wrote its database; OpenRCX encodes every wire
       again and leaves out the router's patch shapes (617 patch rectangles in a DEF before extraction, 59 after, on
       the platform's small test block)
     - an extract session writes the SPEF alone, and the swap sessions read it (commit 8e75e7c)
   * - electrical: slew over the limit on 17 pins at SS
     - not known when the run started; the hold cells added after the global routing step's own repair were suspected
     - a design:SS session repairs slew and capacitance with 10% margins after the hold sessions, and every session
       logs its violator count (commit ac3f73a)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Synthesis, floorplan, placement
     - 22:00:22, 22:01:05, 22:08:11
     - 7 min 6 s of placement
   * - Clock trees
     - 22:12:37
     - 14 leaf nets cut, 109 leaf drivers moved; trim targets at SS on placement parasitics clk_adc and clk_cfg 497 ps,
       clk_host 267 ps, as in full-6
   * - Shift stage, hold stage
     - 22:14:25, 22:18:17
     - func FF 13,112 cells, func SS 3, shift FF 1,085, shift SS 0; 14,200 in all
   * - Global routing
     - 22:24:23
     - setup at SS +16.2 ps in the multi-corner session
   * - Hold on the global routes
     - 22:29:25
     - guard: 5,030 nets of 112,142 drivers under 100 ps of setup slack at SS; func FF -6.0 to +4.7 ps with 25 cells,
       shift FF 10 cells, TT none; setup at SS +7.3 ps in its single-corner session before and after (full-6: +16.7 to
       -41.8 ps); the design:SS session found no slew or capacitance violator
   * - Detailed routing
     - 23:59:44
     - 1 h 26 min in the router, 36.7 GB peak, 0 violations
   * - Flavour swap
     - 00:04:32
     - setup at SS +22.1 ps on the extracted parasitics, so no cell was swapped; hold +2.7 ps at FF and +9.0 ps at TT in
       both modes; 8 max-slew violators at FF, none at SS or TT
   * - Fill, final report, GDS
     - 00:08:33
     -
   * - Sign-off command
     - 00:49 (2,291 s)
     - SIGNOFF FAIL, 26 checks passed, electrical failed
   * - Own checks
     - 01:00
     - four-state pass, scan shift pass (8 chains, 17,904 flops), layout checks 18 of 25, floorplan check pass

Sign-off run
------------

The command ran in full in both modes at SS, TT and FF. Lock is N/A in a clone that has no lock to compare. The
pending list of ebca1bd had no electrical row, so the verdict is FAIL::

    PASS  lvs          7 of 7 items passed, 250 s
    FAIL  electrical   11 of 13 items passed, 324 s
            fail slew/func/FF: 8 pins over; worst _110844_/B 0.3235 ns (at most 0.32), _110845_/A2 0.3235 ns (at most 0.32)
            fail slew/shift/FF: 8 pins over; worst _110844_/B 0.3235 ns (at most 0.32), _110845_/A2 0.3235 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 327 s
    PASS  clocks       13 of 13 items passed, 717 s
    PASS  drc          3 of 3 items passed, 1920 s
    PASS  mutants      2 of 2 items passed, 2291 s
    SIGNOFF FAIL uwb_analyzer (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +28.9
     - +133.7
     - +186.6
   * - Hold, func and shift (ps)
     - +23.6
     - +9.0
     - +2.7
   * - Worst slew at ``_110844_/B`` (ns, limit 0.32)
     - 0.3159
     - 0.3105
     - 0.3235
   * - Clock slew at TT
     -
     - 43.9 ps on ``u_correlator_bank/cir_write_data[235]``, no pin over 60 ps
     -

The worst hold endpoint is ``u_cir_buffer/u_bank3/write_data_q[27]`` from ``u_correlator_bank/cir_write_data[219]`` at
every corner and in both modes. Shift setup is +4,412.4 ps at SS. Static drop is 1.80% on VDD and 1.66% on VSS, power in
the workload 98.3 mW. Mutants read 26 of 30 with the bench of ebca1bd (survivors 0, 1, 12 and 29, mutant 30 proved
equivalent) and 18 of 20.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion at SS, clk_adc / clk_cfg / clk_host (350 / 420 / 350 ps)
     - 490.9 / 480.7 / 248.4 ps; at TT 366.1 / 359.0 / 181.4; at FF 296.7 / 293.1 / 143.7
   * - Skew at SS, clk_adc / clk_cfg / clk_host / exchange (80 ps each)
     - 91.1 / 69.4 / 38.1 / 172.6 ps; at TT 67.7 / 51.1 / 28.1 / 127.1; at FF 55.9 / 43.6 / 22.7 / 100.8
   * - Hold at TT, func / shift
     - +8.98 / +8.98 ps (runs/hold-typical-full-7.txt)
   * - Hold-buffer share
     - 9.00%, 14,224 delay cells and hold buffers (runs/hold-share-full-7.txt)
   * - SLVT share
     - 6.83%
   * - Tree segments
     - 26 of 72 rows over budget (runs/clock-segments-full-7.txt)

The leaf moves of full-6 brought clock slew at TT under 60 ps, but they raised the trim target from 476 to 497 ps, and
insertion and exchange skew are worse than full-5's (clk_adc 466.8 ps at SS and 345.9 ps at TT, exchange 146.6 ps at
SS): clk_adc insertion at TT now misses too.

Hand-off
--------

``make handoff RUN=full-7`` on the same build wrote the 50 files of the hand-off folder in 312 s with four sessions at a
time (``handoff: PASS``). Its timing summary agrees with the sign-off run::

    mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing  outputs
    func   SS           28.9        0.0        0       23.6        0.0        0        0
    func   TT          133.7        0.0        0        9.0        0.0        0        0
    func   FF          186.6        0.0        0        2.7        0.0        0        0
    shift  SS         4412.4        0.0        0       23.6        0.0        0        0

The folder is not committed; ``make handoff`` rebuilds it from the final database.

The slew miss
-------------

The eight pins are loads of one net, ``net3945``. Its driver, the repair buffer ``place3946`` (BUFx6f, SLVT), drives 86
loads that lie within 4.6 × 2.3 µm, over 20.3 µm of wire on M2 to M4 with 268 vias. The same pins were full-6's worst.
A session of the project on the global routes (``5_1_grt.odb``, the flow's layer settings) read 139.2 ps at FF and
179.4 ps at SS at ``_110844_/B``, so the repair after global routing, with its 10% margin, had no reason to touch the net.
Extracted, the pin reads 323.5 ps at FF, and the driver's own output 62.2 ps. Swapping the four SLVT loads of the net
to LVT took only 1.0 ps off, and the driver has no stronger cell of its footprint, so no repair without new wires was
found. 688 signal nets have more than 32 loads, 187 more than 64 and 20 more than 80. With a fanout limit of 64 in the
repair after global routing, trial fanout-64 from full-7's tree-stage database met every slew and capacitance limit
(runs/fanout-64.rst).

Not checked
-----------

- The cause of the gap between the estimate on the global routes and the extracted slew on dense nets such as
  ``net3945``.
- Whether the SS slew figures, under the FF figures on the same net, come from the libraries' slew thresholds; the
  command's figures are taken as they stand.
