Integration notes
=================

``uwb_analyzer`` is delivered as one hardened block, and the tester ASIC places it four times, once for each RF port. These
notes give the top-level owner what is needed to place, connect, time, power and test it. Ports, registers and the outcome of
colliding requests are in the interface note, and the clocking plan is in the specification.

The figures come from run release-1.4, the build of release 1.4 (``runs/release-1.4.rst``). Its layout is ``make -k
final NUM_CORES=12 RUN=release-1.4`` on a clean clone of commit 2d6de1c, started at 08:46 UTC on 2026-12-25, and the
GDS was written at 11:28:22. The build folder was seeded with run release-1.3's synthesis, floorplan and placement
results, whose inputs are unchanged, so make started at the clock tree step. The sign-off command (``signoff run
signoff/uwb_analyzer.toml -j 8 --record``), ``scripts/handoff.py --jobs 3`` and the own-check make targets then ran
side by side in the same build folder on the same final results, not through one make command, on commit 827e2f1,
whose RTL, constraints and flow equal 2d6de1c's. Release 1.4 changes only the clock tree step (``runs/cts-insertion.rst``),
so the netlist differs from release 1.3's only in the clock trees and the hold buffers and repair that follow from
them, and the pins have not moved. Clock insertion, skew, arrivals, power and IR drop differ. The clock trees follow
the specification (Clock trees, scan and cells). Every tree cell is SLVT. The upper trees are rebuilt from the gates
and stage buffers up, with branch drivers only on the nets of the root buffer and the divider's buffer, and a builder
buffer that drives two buffers or fewer below a stage buffer is taken out where the stage buffer then drives at most
16 loads. Every branch is trimmed by delay buffers to its clock's target at SS, half a trim step (10 ps) below the
clock's latest register, with clk_adc and clk_cfg sharing one target. Slew is repaired at SS and FF on the global
routes. Timing figures rest on SRAM views that have a typical corner only, derated by 10%, so they are estimates.

The sign-off command gave ``SIGNOFF PASS uwb_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` on release-1.4. The own checks pass as well: the four-state run, the scan shift simulation, the
floorplan check, the clock segment report (18 of 18 targets), the layout checks (25 of 25 targets) and the hold-buffer
share of 8.23%. The run was not one ``make signoff`` from a clean checkout, since its layout started from release-1.3's
placement, and the command, the hand-off and the own checks ran side by side outside make. The clock tree segments
over their budget and one macro's clock lead are listed at the end with every other known weakness. The top level must
not count on a figure that stands there.

Hand-off folder
---------------

``make handoff RUN=NAME`` writes ``build/handoff`` from the final results of a ``make signoff`` run. ``manifest.tsv`` lists
every file with the run, the commit and its SHA-256. Release 1.4's folder was written by ``scripts/handoff.py`` with the
same arguments but three sessions at a time. It holds 50 files besides the manifest, each of run release-1.4 and commit
827e2f1.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``layout/uwb_analyzer.odb``, ``.def``, ``.gds``
     - Routed database, its DEF and the merged GDS
   * - ``layout/uwb_analyzer.lef``
     - Abstract: outline, pins, and obstructions over the whole block on M1 to M9
   * - ``netlist/uwb_analyzer.v``
     - Gate-level netlist with the scan flops, chains and clock trees
   * - ``netlist/uwb_analyzer_scan_chains.txt``
     - Scan ports, and each chain in order from ``scan_in`` to ``scan_out``, traced on the database
   * - ``parasitics/uwb_analyzer.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so sign-off extracts the same parasitics for SS, TT and
       FF and this one file serves all three corners
   * - ``constraints/func.sdc``, ``shift.sdc``
     - The constraints of both modes. The sign-off command's ``sdc.tcl``, which picks the port budgets' reference
       registers, is written in place, so that nothing outside the folder is read. They need OpenSTA or OpenROAD
   * - ``constraints/MODE_CORNER_as_read.sdc``
     - The same constraints as the timer holds them at one corner, in plain SDC, with each port budget's reference register
       written out
   * - ``liberty/uwb_analyzer_func_SS.lib``, ``_TT``, ``_FF``
     - Functional timing views, each written in a session with that corner alone, from ``liberty/func_view.sdc``
   * - ``liberty/func_view.sdc``
     - ``func.sdc`` without the driving cell and the derates. A driving cell on the clock port would be counted into every
       arc of the view, and the top level applies its own derates to the view's arcs
   * - ``reports/summary.txt``
     - Setup and hold at SS, TT and FF in both modes, clock insertion delay and skew, the mean clock arrivals, and the
       skew between the clk_adc and clk_cfg registers that exchange data
   * - ``reports/MODE_CORNER/``
     - Worst paths (``setup.rpt``, ``hold.rpt``), totals (``summary.rpt``), and every failing endpoint with its slack
       (``setup_failing.txt``, ``hold_failing.txt``, all empty in release-1.4)

On release-1.4's database the folder took 434 s with three sessions at a time, one thread each, while the sign-off
command and the own checks ran beside it. Each timing view took 134 to 165 s, each corner and mode of the reports 110
to 157 s, the abstract 11 s and the scan chains 9 s (``times.txt`` in the hand-off logs). Memory use was not
measured.

Outline and pins
----------------

The block is 239.76 µm by 159.84 µm, with the origin at its lower left corner, and the long side runs east-west. The sample bus
and ``clk_adc`` are on the west edge, to face the digitizer, and the host interfaces on the east edge.

The floorplan fixes each group's edge and layer, and the pin placer sets the positions along the edge from the
placement, so positions follow the netlist and change from one release to the next. The table is read from the pin
section of the DEF in release-1.4's hand-off folder, which holds all 262 signal pins and the 22 supply straps below.

.. list-table:: Signal pins, release-1.4 (pin shapes 0.084 × 0.024 µm on M4, 0.024 × 0.084 µm on M5)
   :header-rows: 1
   :widths: 34 10 8 48

   * - Ports
     - Edge
     - Layer
     - Position along the edge (µm)
   * - ``clk_adc``, ``rst_adc_n``
     - west
     - M4
     - y 24.876 and 22.572
   * - ``adc_data[63:0]``, ``adc_valid``
     - west
     - M4
     - y 100.140 to 120.300, with ``adc_valid`` at 112.140
   * - ``adc_trigger``
     - west
     - M4
     - y 34.860
   * - ``clk_host``, ``rst_host_n``
     - east
     - M4
     - y 24.876 and 21.516
   * - AXI4-Lite (``s_axil_*``, 106 pins)
     - east
     - M4
     - y 0.780 to 69.420, with ``s_axil_wdata`` at y 40.332 to 69.420 and ``s_axil_rdata`` at y 49.068 to 67.980
   * - AXI4-Stream (``m_axis_*``, 67 pins)
     - east
     - M4
     - y 4.332 to 22.476
   * - ``scan_clk``, ``scan_mode``, ``scan_enable``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x 2.220 to 208.140, with ``scan_enable`` at 2.220, ``scan_mode`` at 58.476 and ``scan_clk`` at 183.564, each
       chain's pins in the scan chain file

The supply pins are vertical straps on M9, 1.6 µm wide and 155.5 µm long (y 2.151 to 157.689), eleven for each rail at a
21.6 µm pitch: ``VSS`` at x 3.358 + 21.6 k µm and ``VDD`` at x 6.558 + 21.6 k µm (left edges, k = 0 to 10).

Keep-outs
~~~~~~~~~

- Signals route on M1 to M7 inside the block, and M8 and M9 carry its grid. Release-1.4's abstract obstructs every layer
  from M1 to M9, and the four threshold-voltage layers, across the full width from y 0 to 158.585 µm, so the top level
  routes no signal over the block and reaches the pins at the edges. Note that the obstruction stops 1.255 µm short of
  the north edge, and the top level should treat that strip as blocked too.
- The top level connects its grid to the M9 straps from above. Nothing of the top level may be placed inside the outline.
- Inside, each SRAM has a 1.08 µm halo in which the rows are cut, and a soft band on its pin edge. These are internal and need no
  action at the top level.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - Source
     - Period
     - Use at the top level
   * - clk_adc
     - port, west
     - 801.282 ps
     - From the port's digitizer. Setup uncertainty 24 ps and hold uncertainty 8 ps are assumed for jitter and the top's skew
   * - clk_cfg
     - inside
     - 1,602.564 ps
     - clk_adc divided by two inside the block. It has no port and reaches no port register
   * - clk_host
     - port, east
     - 1,250 ps
     - From the host fabric, asynchronous to clk_adc. Setup uncertainty 25 ps, hold 8 ps
   * - scan_clk
     - port, south
     - 10 ns
     - Shift mode only. In functional mode the port must be held low

Insertion delay is the propagated arrival at the register and macro clock pins from the clock port, and skew is the spread
of those arrivals. The clk_adc to clk_cfg skew is taken between the registers that exchange data across the two clocks.
The figures are nominal, with the constraints' 5% derates in brackets.

.. list-table:: Insertion delay and skew in ps, release-1.4, functional mode
   :header-rows: 1

   * - Clock
     - Insertion SS
     - TT
     - FF
     - Skew SS
     - TT
     - FF
     - Limit
   * - clk_adc
     - 328.9 (345.3)
     - 261.7 (274.8)
     - 229.5 (240.9)
     - 67.0 (96.5)
     - 54.1 (77.6)
     - 50.5 (70.9)
     - 350, 80
   * - clk_cfg
     - 333.0 (349.6)
     - 261.8 (274.9)
     - 223.7 (234.9)
     - 49.3 (80.1)
     - 36.3 (60.6)
     - 30.2 (51.1)
     - 420, 80
   * - clk_host
     - 165.7 (174.0)
     - 124.5 (130.7)
     - 101.8 (106.9)
     - 25.6 (40.9)
     - 19.0 (30.5)
     - 15.6 (25.0)
     - 350, 80
   * - clk_adc to clk_cfg
     -
     -
     -
     - 49.5 (51.9)
     - 38.5 (40.4)
     - 32.1 (33.7)
     - 80

The table is the timing summary of release-1.4's hand-off folder (``reports/summary.txt``). The clock segment report
(``make clock-segments``, ``runs/clock-segments-release-1.4.txt``) gives the same insertion and skew on the same
database (clk_adc 328.87 ps at SS). Every nominal figure meets its limit, and the layout checks pass all of their
insertion and skew targets at SS, TT and FF. The summary counts 16,192 clock pins on clk_adc, 1,821 on clk_cfg and 259
on clk_host, and takes the clk_adc to clk_cfg skew over the 4,268 register paths between the two. The 182 paths from one clock's registers into the other clock's clock gate enables are clock gating
checks, which the layout checks report apart and do not hold to the skew limit. In release-1.4 they read at most
66.11 ps at SS, 51.29 ps at TT and 43.65 ps at FF.

Every insertion delay has changed since the views of earlier releases, so a top-level clock balanced against those
must be balanced again.

The timing views give the insertion delay of each clock port as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so
the top level can balance its clock to each instance against the view.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, which the constraints measure at each corner (the
sign-off command's ``at_mean_arrival``, with the constraints' derates). An input with 360 ps of input delay must settle at the
pin no later than 360 ps after the clock edge has reached that mean register, and must not change before the same edge
reaches it (minimum delay 0). An output is valid at the pin from the edge at the mean register on, and settles by its output
delay before the next edge there. The top level therefore sees the mean insertion below added to every budget.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Ports
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
     - Driver and load
   * - ``adc_data``, ``adc_valid``, ``adc_trigger``
     - clk_adc
     - 360 / 0
     -
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - clk_host
     - 625 / 0
     - 625 / 0
     - as above
   * - ``s_axil_*``
     - clk_host
     - 880 / 0
     - 880 / 0
     - as above
   * - ``rst_adc_n``, ``rst_host_n``
     - none
     - 800 ps of delay to the synchronizer, no hold check
     -
     -
   * - every port, shift mode
     - scan_clk
     - 5,000 / 0
     - 5,000 / 0
     - as above

.. list-table:: Mean clock arrival at the registers in ps (derated), release-1.4
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk_adc
     - 300.7
     - 239.3
     - 207.0
   * - clk_cfg
     - 308.8
     - 244.1
     - 209.6
   * - clk_host
     - 150.0
     - 113.0
     - 92.8
   * - scan_clk, shift mode
     - 315.0
     - 247.2
     - 210.8

The table is read from the hand-off's ``reports/summary.txt``, and the sign-off command's clocks check gives the same
means. The port registers lie close to that mean. In release-1.4's sign-off run the widest gap at SS is 7.8 ps over the
66 clk_adc port registers, 12.3 ps over the 194 clk_host port registers and 68.2 ps over the 275 port registers of shift
mode, against 40.1, 62.5 and 500 ps allowed by the sign-off command.

Every input but ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` goes straight into a register, and every output
leaves one. Those three pass some logic ahead of their register (interface note, Ports).

Resets
------

Both resets are active low and asynchronous to their clocks at the port. Each enters a two-flop synchronizer on its own clock,
so the top level may drive them from any domain. ``rst_host_n`` must be low at four or more rising edges of clk_host and
``rst_adc_n`` at two or more of clk_adc (interface note, Resets). Held low for fewer edges, ``rst_host_n`` can reset the
slave and the stream master after its release, so a fabric released with it can take an old word or read response.
Both clocks must run during a reset and for 16 cycles after it. The testbench holds both resets low for 24 cycles of each
clock, releases ``rst_adc_n``, then ``rst_host_n`` one clk_host cycle later, and waits 20 cycles before the first access.
``scan_mode`` must be 0 for the resets to act, since shift mode holds the synchronizers inactive.

What each reset alone does at the ports (the interface note, Resets, gives every case):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - At the ports
   * - ``rst_adc_n``
     - Two to three clk_host cycles after the synchronized reset, ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready`` stay low, so new requests wait. An access already accepted ends with SLVERR. The sample bus is
       ignored. A record cut on the stream is ended by an abort word with ``m_axis_tlast``. After release every register
       reads its reset value and waiting requests are served
   * - ``rst_host_n``
     - The AXI4-Lite slave and the stream master reset, and ``m_axis_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` go
       low. A request the register file has already seen completes and its response is dropped. The dump in progress ends
       without an abort word, and the next word on the stream is a header. A request in the first clk_host cycle after the
       reset ends is served normally

Time stamps count clk_adc cycles from the release of ``rst_adc_n``. Time stamp 0 is the cycle that begins 12 rising edges
after the first edge that samples the port high, or 13 where the synchronizer's first stage resolves late at that edge.

Scan
----

The block has full scan in eight chains, built per clock tree, with no lockup latch. Every scan flop is an SDFH, which has only
an inverted output, so each flop inverts what it passes on. ``scan_out[i]`` is ``scan_mode`` AND the last stage, so it is low
in functional mode. Every scan port has a buffer of its own beside its pin, and on ``scan_out`` it follows the AND gate
(``port_buffer_scan_out_*``).

.. list-table:: Chains, release-1.4 (``netlist/uwb_analyzer_scan_chains.txt`` in the hand-off folder)
   :header-rows: 1

   * - Chain
     - Tree
     - Flops
     - ``scan_in`` x (µm)
     - ``scan_out`` x (µm)
   * - 0
     - clk_adc
     - 2,693
     - 5.388
     - 62.892
   * - 1
     - clk_adc
     - 2,693
     - 110.700
     - 78.348
   * - 2
     - clk_adc
     - 2,694
     - 112.716
     - 113.484
   * - 3
     - clk_adc
     - 2,693
     - 146.892
     - 148.812
   * - 4
     - clk_adc
     - 2,693
     - 179.148
     - 185.196
   * - 5
     - clk_adc
     - 2,694
     - 208.140
     - 207.660
   * - 6
     - clk_cfg
     - 1,821
     - 58.380
     - 53.100
   * - 7
     - clk_host
     - 259
     - 114.060
     - 94.092

Shift sequence:

#. Set ``scan_mode`` to 1. It stays 1 for the whole test. Every flop is then clocked from ``scan_clk`` through the root
   clock muxes, the divider is bypassed and the reset synchronizers are held inactive. The clk_host tree is shorter than
   the others, so a chain of buffers on its root mux's ``scan_clk`` input (eight SLVT BUFx12 in release-1.4) delays it in
   shift mode only. The clk_host registers are then clocked at about the mean ``scan_clk`` arrival, from which the
   shift-mode port budgets count. The functional clk_host tree does not pass these buffers.
#. Set ``scan_enable`` to 1 and give 2,694 ``scan_clk`` cycles at up to 100 MHz to fill the longest chain, with
   ``scan_in[i]`` driving chain i and ``scan_out[i]`` reading it.
#. Only shift is constrained. A capture cycle with ``scan_enable`` at 0 uses the same clocks, but no capture mode is timed.
#. Set ``scan_mode`` to 0 and reset both domains before functional use.

In functional mode the top level must hold ``scan_mode``, ``scan_enable``, ``scan_in`` and ``scan_clk`` at 0. The functional
constraints assume it by case analysis, so a toggling scan input is not timed. The four instances can share ``scan_clk``,
``scan_mode`` and ``scan_enable``. Their chains can be brought out side by side (32 chains of up to 2,694 flops). A chain
that continues into another instance needs a lockup latch at the top level, since the two instances' ``scan_clk`` arrivals
differ.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``, both on the M9 straps above. Inside, M1 and M2 rails follow the rows,
and straps run on M5 to M9.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Width (µm)
     - Pitch (µm)
   * - M1, M2
     - 0.018 rails
     - 0.54
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 10.8
   * - M8, M9
     - 1.6
     - 21.6

The SRAMs have typical views only. Each view charges a fixed energy to every clock edge, and the sign-off command adds
the requirements' estimate on top: 1.2 mW for each of the twelve 256x64 macros and 0.7 mW for each of the four 256x32
macros. The sign-off run of release-1.4 gives 106.71 mW in the workload at TT. The sign-off command's power analysis
counts 72.98 mW of it to the macros and 21.01 mW (19.7%) to the clock network. Of the macro figure, 17.2 mW is the
estimate and 55.78 mW the views' own power, about 3.49 mW for each macro whatever its traffic (the power check's
instance table), so the macro power counts both and is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out.

The static drop inside the block, with each rail held ideal at its eleven M9 straps, is 1.89% (13.3 mV) on ``VDD`` and
1.97% (13.8 mV) on ``VSS`` in release-1.4's sign-off run. The worst ``VDD`` point lies near the north edge, at the clock
buffer ``clkbuf_macro_pin_6`` (x 84.564, y 157.41 µm), and the worst ``VSS`` point at ``landbuf7904`` (x 207.684,
y 35.64 µm), a buffer of the clk_host landing chain. Of the 3% allowed on each rail, 1.11% (``VDD``) and 1.03% (``VSS``)
are left for the levels above: the chip grid to the straps, the bumps and the package. The drops add, so the top level
must hold each instance's straps within that share at the block's full current.

Four instances on one chip
--------------------------

They share:

- ``clk_host`` and ``rst_host_n``, from the host fabric, with each instance on its own balanced branch.
- ``scan_clk``, ``scan_mode`` and ``scan_enable``.
- ``clk_adc`` only where the four digitizers run from one clock. Each instance still gets its own branch, balanced against its
  view.

They must not share:

- The AXI4-Lite address space. Each instance decodes only 12 address bits, so it needs a 4 KB window of its own. ``ID`` reads
  the same constant in every instance, so only the window tells them apart.
- The AXI4-Stream outputs, the sample buses and the scan chain pins.
- ``rst_adc_n``, where time stamps are compared between ports. The time stamp counts from the release of ``rst_adc_n``, so
  instances on one clk_adc whose resets are released in the same cycle count alike, or one apart where a synchronizer's
  first stage resolves late, and a separate release puts an offset between them. A capture waiting for a trigger or a start
  time, and any operation waiting for its start time, ends only with ``rst_adc_n``, which also restarts the time stamp.
- Supply margin. Each instance draws its own current through the chip grid, and its 1.89% on ``VDD`` and 1.97% on
  ``VSS`` are measured with its straps ideal (release-1.4).

Known misses
------------

Every figure here is release-1.4's (``runs/release-1.4.rst``). The sign-off command passes all 28 of its checks that
apply, among them the comparison of the final netlist with the RTL (every output, register and macro input proved equal)
and the bench runs on both netlists (22 of 22). Setup is met in both modes at every corner (+20.0 ps at SS), and so is
hold (+2.8 ps at FF in func, +0.7 ps at FF in shift). Every slew and capacitance item is met at every corner, with the
worst slew 0.2939 ns at SS and 0.2498 ns at FF against 0.32 ns, and the clock slew at TT is at most 47.5 ps against
60 ps. Hold at TT is +12.95 ps in func and +6.28 ps in shift (``runs/hold-typical-release-1.4.txt``, equal to
the sign-off command's TT sessions). The four-state run and the scan shift simulation pass, and the floorplan check
passes with a starting utilization of 56.92% (13,919.3 µm² of cells, scan flops counted, over 24,453.6 µm² placeable).
The layout checks pass all 25 of their targets, with the clk_adc insertion at 328.87 ps at SS against 350 ps, the
hold-buffer share at 8.23% (``runs/hold-share-release-1.4.txt``) and the SLVT share at 12.22%. The clock segment report
meets all 18 of its targets.

- Clock tree segments: 6 of 63 rows over the specification's segment budget (``make clock-segments``,
  ``runs/clock-segments-release-1.4.txt``). In the clk_adc tree at SS, the pin to the root mux takes 96.6 ps against
  92, root to the gates up to 185.0 ps against 155 and a gate to its registers up to 65.3 ps against 60. In the
  clk_cfg tree, root to the gates takes up to 204.4 ps at SS and 160.2 ps at TT against 155. The insertion delay and
  skew that these rows feed meet their limits at every corner, so the report passes, and the rows stand as misses of
  the build against its budget.
- Macro clock lead (design review R24), counted in the segment rows above: a macro's clock pin leads the mean arrival
  at the registers that drive its inputs by up to 26.25 ps at SS (``u_cir_buffer/u_bank0``) against 25 ps. No other
  macro leads by more than 25 ps at SS, and the lead is at most 21.71 ps at TT and 19.55 ps at FF.
- Hold at FF: the margins are thin. In func the worst path (+2.8 ps) is a scan stitch from
  ``u_capture_buffer/capture_read_data[61]`` to the SI pin of ``u_correlator_bank/g_group[0].data_q[5]``. In shift it
  runs from the port ``rst_adc_n`` into the first stage of its synchronizer (+0.7 ps), timed with the shift-mode
  minimum input delay of 0 from the mean scan_clk arrival, so in shift mode a change of ``rst_adc_n`` must reach the
  port no earlier than that mean arrival after the scan_clk edge that launches it.
