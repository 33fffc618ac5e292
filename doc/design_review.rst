Design review
=============

The plan was reviewed against the requirements before design work began. The table keeps each fault that was shown with a
failing case, its severity, the fix now in the specification, the test or run that covers it, and its state at release 1.4,
read on run release-1.4 (``runs/release-1.4.rst``). Bench runs are named by their plusargs, and every bench run named here
passes in the release run's sign-off command, which ends::

    SIGNOFF PASS uwb_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same run's own checks all pass on its final database: ``make layout-checks`` (25 of 25), ``make clock-segments``
(18 of 18 targets), the hold-buffer share, hold at TT, the scan shift and four-state simulations, and the floorplan
check. The run laid the design out from the clock tree step on, over the synthesis, floorplan and placement of run
release-1.3, whose inputs are unchanged. A row marked open belongs in the release notes, and where it is a target of the
specification it also belongs in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by, and state at release 1.4
   * - R1
     - A template rotated for each pass leaves the previous rotation in the code delay line, so the first k samples of lane k use
       the wrong code. At 24 lanes pass 33 drops the chip-26 term from lags 800 to 815, and with a 10-sample chip window 54
       lane-passes are wrong even at 32 lanes.
     - serious
     - The template runs on unrotated. Each pass starts its replay B/4 words into the window and wraps. Lanes are a multiple of 4.
     - Bench ``test=workload``, whole CIR bit-exact against the model, and ``make lanes-regression`` at 24 and 48 lanes.
       Closed: the bench passes in release-1.4, and the lanes regression passed at 24 and 48 lanes (workload and
       phr_rate) on release 1.4's RTL (that of commit 5f56651), run from the tree of commit 27ba200.
   * - R2
     - Capture, CIR and search end at preamble symbol 34 (45 at 24 lanes), so a PSR 16 frame has nothing left to track. At 20 ppm
       the peak drifts 3.4 samples off a fixed prompt and the early-late slope inverts.
     - serious
     - Tracking starts at a programmed time stamp at the peak's preamble phase, moves one sample on the early-late threshold and can
       use the next frame. The minimum preamble is 34 + N symbols at 32 lanes.
     - Bench ``test=drift20``, tracking at 20 ppm on the next frame. Closed: passes in release-1.4.
   * - R3
     - Capture-time weights and delays. At 2 ppm on channel 5 the carrier turns by a further π every 300 symbols at 6.81 Mb/s, and
       at 20 ppm the chips slip 9 samples by the payload.
     - serious
     - Weights turn by the measured phase step at least every eight symbols. The chip grid slips one sample per half sample of drift.
     - Bench ``test=drift20``, 1,000-symbol payload at 20 ppm, every decision equal to the model's. Closed: passes in
       release-1.4.
   * - R4
     - One finger on one full-scale chip gives 32,768, over a 16-bit metric, and at 16 and 128 chips a burst nearly every symbol
       clips. A 127-octet PSDU needs about 1,230 symbols where the banks held 1,024.
     - serious
     - 26-bit accumulation, programmed right shift, signed 8-bit saturation with a count, two symbols a word, 2,048 symbols.
     - Bench ``test=fullscale``, 110 kb/s full-scale symbols and 1,043 stored symbols. Closed in part: passes in
       release-1.4. A whole 127-octet frame does not fit the bench's stream length, so the 1,024-symbol boundary is
       crossed but 1,230 symbols are not stored in one run.
   * - R5
     - A 6.81 Mb/s frame sends its PHR at 850 kb/s. One burst length per operation demodulates either the PHR or the payload wrongly.
     - serious
     - PHR rate, payload rate and PHR length are configured, and the scrambler runs on across the boundary.
     - Bench ``test=phr_rate``. Closed: passes in release-1.4.
   * - R6
     - Reset notices and the cut-record count cross between clk_host and the clk_adc family outside the bounded crossings. Since
       39 × 801.282 = 25 × 1,250 ps, the timer sees a 32 ps window and every such path fails setup.
     - serious
     - Every crossing is listed, passes a ``sync_2ff`` or is held data qualified by one, and every path between the clocks has a
       0.8 ns bound with no hold check.
     - The sign-off command's crossings and constrained checks, and ``signoff run --early`` in CI. Closed: crossings 8
       of 8 and constrained 19 of 19 in release-1.4.
   * - R7
     - After ``rst_adc_n`` the host side learns of the reset 2 to 3 cycles late and accepts writes into logic in reset. After
       ``rst_host_n`` a toggle handshake makes a phantom access with reset address and data.
     - serious
     - The clk_adc family enters reset eight cycles after the warning. Requests in flight end with SLVERR. The handshake is
       four-phase, and the request address and data have no reset.
     - Bench ``test=reset``, each reset in turn, with an access in the first cycle after each. Closed: passes in
       release-1.4.
   * - R8
     - ``rst_adc_n`` during a dump with the FIFO full resets a Gray pointer in one step. The reader sees empty or stale entries and the
       cut record has no tlast. A short ``rst_host_n`` resends words.
     - serious
     - The flush is a request and acknowledge, both pointers clear together, a word stays valid until accepted, and a cut record
       ends with a counted abort word carrying tlast.
     - Bench ``test=dump_reset``, each reset in turn, with ``m_axis_tready`` held low and a checker on every word.
       Closed: passes in release-1.4.
   * - R9
     - At 48 lanes the last pass makes lags 1,024 to 1,055, whose addresses wrap and overwrite taps 0 to 31 (0 to 7 at 24 lanes).
     - serious
     - The last pass masks lags of 1,024 and above.
     - Bench ``test=workload`` checks taps 0 to 31, and ``make lanes-regression`` runs 24 and 48 lanes. Closed: the
       bench passes in release-1.4, and the lanes regression passed at 24 and 48 lanes on release 1.4's RTL (that of
       commit 5f56651), run from the tree of commit 27ba200 (53,339 cycles in 43 passes at 24 lanes, 27,308 cycles in
       22 passes at 48).
   * - R10
     - Clocking macros 40 ps late adds 40 ps to every macro-input hold check. At FF the 1,056 inputs need 4,200 to 5,300 delay cells.
     - serious
     - Macros are clocked about 40 ps before their wrapper registers. The write path has about 600 ps to spare.
     - Hold-buffer share on the routed database (``make hold-share``) and macro-pin hold in the sign-off timing. Closed:
       the share is 8.23% in release-1.4 (runs/hold-share-release-1.4.txt). Hold, macro pins included, is met at every
       corner in both modes. The least macro-pin slack is +6.1 ps at FF in both modes, at
       ``u_capture_buffer/u_bank2/u_macro/wd_in[63]`` (hand-off timing reports). The macro-pin figures are estimates,
       since the macros' timing views are typical only. The specification now holds the lead to 25 ps (R24).
   * - R11
     - 56% over the core less macros leaves out about 2,300 µm² of keep-outs, so placement starts at 70% and ends near 79%.
     - serious
     - Utilization is taken over the placeable area, the core less macros and their keep-outs.
     - Floorplan check on the placed database (``scripts/check_floorplan.py``, in CI and in ``make signoff``). Closed:
       starting utilization 56.92% in release-1.4 (13,919.3 µm² of cells over 24,453.6 µm² placeable) against 56% ±
       1%, and the floorplan check passes on the release run with no failure.
   * - R12
     - 32 passes take 39,680 cycles with no pipeline. Fill, copy and the last drain add about 20, and 24 or 48 lanes round up to
       whole passes.
     - minor
     - The figure is 1,240 × ceil(1,024 / lanes) plus a fixed latency, at most 1,245 cycles a pass.
     - Sign-off goal ``cir_cycles_per_pass`` on the workload's figures. Closed: 53,339 cycles in 43 passes (1,240.4 a
       pass, at most 1,245) in release-1.4.
   * - R13
     - Scan flop overhead is 91 ps and OCV about 55 ps, so a clk_adc stage holds about 20 LVT gates, not 25.
     - minor
     - Budget restated. Multiplies and squares are pipelined.
     - Placed timing at SS within 5% of the period (runs/place-timing.rst, run place-repair). Closed: routed setup at SS
       is +20.0 ps in release-1.4.
   * - R14
     - Carrier error over the 962 ns pulse window scales the normalized correlation by 0.968 at 20 ppm on channel 9.
     - minor
     - Each chip's cross sum is turned back by the measured carrier phase before the sum.
     - Bench ``test=drift20``, pulse figures against the model. Closed: passes in release-1.4.
   * - R15
     - From the west pin to the east banks is about 200 µm, which puts the clk_adc insertion floor near 300 ps against 350. Not
       shown to fail.
     - risk
     - Root mux and divider at the die centre, fed by a trunk from the pin that is held to its segment of the budget,
       not to a layer, and routed with the tree on M5 to M7.
     - Insertion delay at SS on the routed database (``make layout-checks``, and ``make clock-segments``, which also
       judges it). Closed: clk_adc reads 328.9 ps at SS in release-1.4, under 350, in the layout checks, the segment
       report and the hand-off timing summary alike. The pin to the root mux output takes 96.6 ps of it, 4.6 ps over
       its segment figure (R23), and the upper tree below the root takes up to 185.0 ps to the gates (R27).
   * - R16
     - Weights turned every eight symbols fall behind normal carrier error. At 20 ppm on channel 5 (130 kHz) the carrier turns
       48 degrees in an 850 kb/s symbol and 384 degrees in a 110 kb/s symbol, so metrics fade and change sign between updates,
       and the two halves of a 110 kb/s symbol differ by half a turn.
     - serious
     - The phase runs in chip time from the start, and every burst is turned by the phase of its middle chip in each half. This
       replaces the eight-symbol rule of R3. The model decides 15 of 32 symbols wrongly at 850 kb/s with a turn every eight
       symbols, and 2 of 8 at 110 kb/s with one turn a symbol.
     - Bench ``test=demod_frames``, frames 0 (850 kb/s) and 1 (110 kb/s) at 20 ppm, every decision equal to the
       transmitted bit. Closed: passes in release-1.4.
   * - R17
     - Fingers further apart than the guard interval take different symbols at once. At Ncpb 1 a symbol is 320 samples, so with
       fingers at taps 100 and 500 the late finger takes symbol n while the early one is in symbol n + 1. One symbol sequence and
       one metric pair would combine different symbols.
     - serious
     - Each finger has its own chip timeline and scrambler. The combiner holds 16 bursts and completes each in order after its
       latest finger. At the largest lag, 1,026 samples, at most eight entries are in use.
     - Bench ``test=demod_frames``, frames 2 (6.81 Mb/s) and 3 (27.24 Mb/s) with fingers at taps 100, 500, 1009 and
       1010, exact soft values. Closed: passes in release-1.4.
   * - R18
     - A response ended by a registered bready, or a registered handshake, keeps ``bvalid`` high for one cycle after its
       transfer, so a master whose bready is still high then takes the write response twice. Reads do the same on rready.
     - serious
     - bready and rready pass one gate into the next state of their own valid flop and are listed with ``m_axis_tready`` as the
       exceptions to the port register rule. Both keep the 880 ps input delay of the AXI4-Lite inputs.
     - Bench ``test=axil``: ready raised after valid, then 24 writes and 24 reads back to back with both readies held
       high and every response counted; port timing of the two paths in the sign-off slack and constrained checks.
       Closed: all pass in release-1.4.
   * - R19
     - A ``rst_host_n`` in mid-record clears the FIFO pointers. Unless the clk_adc reader is told, it resumes with a payload word
       where the host expects a header. The count of cut records lives on clk_host, so the reset that cuts a record clears it.
     - serious
     - The flush makes the result reader end the dump, so the stream restarts at a header. Records cut by ``rst_host_n`` are
       counted in ``CUT_RECORDS`` [15:8] by flops that only ``rst_adc_n`` clears.
     - Bench ``test=dump_cut_host``, host resets after 300 words of a CIR record and of a capture record in flowing
       traffic, and between records. Closed: passes in release-1.4.
   * - R20
     - The tracker starts at finger 0 about 46 symbols after the capture (24 lanes), when 20 ppm has moved the peak 4.6
       samples. It catches up by one sample a symbol, and a drift taken from the first to the last symbol counts those steps
       as drift. Bench ``test=settle20`` on the earlier estimator read -15,780 for -6,501 over 30 symbols.
     - serious
     - CLOCK_DRIFT runs from the first to the last settled symbol, one whose decision kept the tap, and ``DRIFT_SPAN``
       reports the symbols between them.
     - Bench ``test=settle20``, CLOCK_DRIFT against the clock error itself. Closed: passes in release-1.4.
   * - R21
     - A preamble shorter than the CIR is tracked on the next frame, placed by time stamp at finger 0. That frame is timed by
       the transmitter's clock and comes 100 samples off at 20 ppm over 1 ms, far outside the 12 samples from which the
       early-late pair pulls in, so E, P and L are noise and the figures have no meaning.
     - serious
     - ``CIR_START`` takes a pass count. The host captures the next frame at a time stamp, runs a 10-pass CIR with the
       predicted peak at lag 120 and a search over those lags, and tracks from finger 0. At 24 lanes a 16-symbol preamble
       then leaves 3 symbols to track, enough for the carrier and position but not for CLOCK_DRIFT.
     - Bench ``test=nextframe20``, frame 100 samples early after a whole CIR on the frame before. Closed: passes in
       release-1.4.
   * - R22
     - The demodulator took the carrier phase at its start to be the CIR's, and nothing carried the phase from the capture to
       the start. A real transmitter's carrier runs on through the frame, so with carrier error the phase at the start differs
       from the CIR's by the turn in between. At -12.5 ppm on channel 5 that is 134 degrees, and the RTL decided all 72 symbols
       wrongly (8 of 8 in the 110 kb/s frame of demod_frames, at -101 degrees).
     - serious
     - While it arms, the demodulator multiplies its chip step by the whole chips from the middle of the CIR's symbol to the
       start, modulo one turn (about 60 cycles, in 12-bit and 8-bit parts). The CIR's capture time stamp and start word are kept when
       the CIR starts, and the demodulator takes those of the CIR that the last search read.
     - Bench ``test=carrier_phase`` (134 degrees) and ``test=demod_frames`` frame 1 (-101 degrees), which both failed
       before the fix, every decision equal to the transmitted bit and every soft value equal to the specification's
       metric. drift20 and phr_rate run on one carrier phase too, at +43 and +51 degrees, and ``test=later_cir`` runs a
       second CIR without a search before the demodulation. Closed: all pass in release-1.4.

Review of the revision after the first full pass
------------------------------------------------

Run full-3 showed the block at about 92,000 synthesized cells and the clock trees far from their limits, so the plan was
revised (specification, clock tree budget and hold). The revision was reviewed the same way, against the requirements, with
the measured figures of full-3 and of the tree trials and the cell delays of the kit's Liberty files at SS, TT and FF. The
rows below are its findings and those of the later changes to the clock trees, each with its state at release 1.4.
Figures name their run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by, and state at release 1.4
   * - R23
     - The segment from the clock pin to the root mux output was budgeted at 70 ps. A BUFx16f at the pin driving 120 µm of
       M7 trunk (27 ps), the wire (14 ps) and the AO22x2 root mux (38 to 42 ps) give 84 to 88 ps, and 99 to 103 ps with the
       M5 wire estimate. The clk_adc total then reaches 349 to 368 ps against 350, and 366 to 386 ps with the 5% late derate.
     - serious
     - The segment is budgeted at 90 ps from the cells and the clock gate at 35 ps (ICGx4 to ICGx8). Insertion delay and skew
       are nominal propagated arrivals at each corner, with the derated figures reported beside them.
     - ``make layout-checks`` (insertion nominal and derated at SS, TT and FF on the routed database) and ``make
       clock-segments`` (each segment of the budget). Closed for the insertion: release-1.4 reads clk_adc 328.9 ps at SS
       against the 350 ps limit, 345.3 ps with the derates. Open for the segments: against the budget as restated with
       SLVT (92, 155, 35 and 60 ps, R36), the pin to the root mux reads 96.6 ps, the root mux to the gates up to
       185.0 ps on clk_adc and 204.4 ps on clk_cfg (160.2 ps on clk_cfg at TT), and a gate to its registers up to
       65.3 ps on clk_adc, while the ungated registers are within 250 ps (227.5 ps on clk_adc, 227.9 ps on clk_cfg).
       6 of 63 rows are over, 5 of them at SS, and none feeds a missed limit (runs/clock-segments-release-1.4.txt).
   * - R24
     - A macro lead of 40 ps, with the spread of the 15,833 clk_adc registers and OCV, leaves under 10 ps of the 80 ps clk_adc
       skew for the register spread, while the scatter from the placement estimate to the extracted result alone is 17 ps per
       sink.
     - serious
     - The macro clock pins lead their wrapper registers by at most 25 ps. The macros' 50 ps input hold takes a small delay
       cell on most inputs at FF (about 0.4% of cell area), counted in the hold-buffer share.
     - clk_adc skew with the macros included (``make layout-checks``), macro-pin hold in the sign-off timing, the
       hold-buffer share and the macro lead of ``make clock-segments``. Open: in release-1.4 the macro pins lead by -9.3
       to 26.3 ps at SS against 25 (``u_cir_buffer/u_bank0`` the most, and
       ``u_burst_demodulator/u_soft_buffer/g_bank[3]`` 9.3 ps behind its registers), and by up to 21.7 ps at TT and
       19.6 ps at FF. clk_adc skew is 67.0 ps at SS in the segment report and the hand-off timing summary, macro-pin
       hold is met at every corner (+6.1 ps at FF, an estimate), and the hold-buffer share is 8.23%.
   * - R25
     - With clk_cfg landing 60 ps after clk_adc, the 223 bits that pass from clk_adc registers straight into clk_cfg registers
       in the pulse estimator, and the lane-code writes, need about 107 ps of hold at SS against about 76 ps of clock to
       output and wire. They miss by about 31 ps at SS and 27 ps at FF, in both modes, since the divider stays in the clk_cfg
       path in shift mode.
     - serious
     - The clk_cfg tree is built shorter by the divider's delay, so clk_cfg registers land within 20 ps of clk_adc registers.
       Both directions then close without delay cells (the lane-code copy, with no logic, has +11 ps at FF).
     - Exchange skew (``make layout-checks``) and func and shift hold at SS, TT and FF in the sign-off run. In
       release-1.4 the exchange skew is 49.5 / 38.5 / 32.1 ps at SS / TT / FF on the 4,268 register paths that exchange
       data, under the 80 ps limit, and the 182 clock gating paths between the two clocks read at most 66.1 / 51.3 /
       43.7 ps (reported apart, not judged). Hold is met in both modes. Open: the landing within 20 ps is not shown, and
       the exchanging paths were not searched for delay cells in release-1.4.
   * - R26
     - The plan relied on the hold repair on the routed database, but its routing session walked the whole die in each of
       three attempts (eco-1, full-3, and a session with the other nets' guides cleared) and was stopped at 21.9 to 41 GB. A
       5 ps hold margin before routing cannot cover a 17 ps per-sink estimate scatter, which left -41.8, -35.6 and -39.2 ps
       on 164, 460 and 951 endpoints at SS, TT and FF after routing in full-3.
     - serious
     - Hold is repaired before detailed routing at FF and then at SS, to a margin set from the measured scatter at that
       corner, and its buffers count against the 10% share. The repair on the routed database is relied on only once a run
       shows it rerouting the changed nets alone.
     - Hold at SS, TT and FF after routing, with the ECO stage recorded. Closed for hold: release-1.4 meets it with
       +23.5 / +13.0 / +2.8 ps in func and +5.1 / +6.3 / +0.7 ps in shift at SS / TT / FF. The share is 8.23%. The
       flavour swap's sessions on the routed database, which time an extraction of their own that is not kept, read
       shift hold at -8.2 ps at FF and -1.4 ps at TT, where the final parasitics give +0.7 and +6.3 ps, so the shift
       margin at FF is under 1 ps. Open: the hold repair on the routed database stays off (``HOLD_ECO=0``), since no
       session of it has yet written a database with the changed nets rerouted alone (runs/eco-route.rst). The flavour
       swap on the routed database needs no new wire.
   * - R27
     - The tree step of runs/tree-spine.rst (register groups, the upper tree rebuilt from the gates up) still misses the
       budget on its own estimates: clk_adc 406.8 ps at SS on M5's resistance, root mux output to the gates 168.5 to
       281.1 ps against 125, pin to root mux 121.6 ps against 90 and clk_adc skew 98.7 ps at SS on the platform's RC. The
       trims still pad early branches with chains of BUFx12 (23.5 ps each), where the plan allows one buffer a branch.
     - serious
     - Not presented as the budgeted tree: the insertion, skew and segment rows stay in the pending list. The trim count
       and longest chain are recorded with the next full run. The upper tree keeps buffer stages, with branch drivers
       on the root buffer's and the divider buffer's nets only, and each trim target lies half a trim step (10 ps) below
       its clock's latest register (runs/cts-insertion.rst).
     - ``make layout-checks`` and ``make clock-segments`` on a routed database with its extracted parasitics. Open: in
       release-1.4 clk_adc reads 328.9 ps at SS, under 350, but the root mux output to the gates reads 120.2 to
       185.0 ps against 155. The pin to the root mux reads 96.6 ps and clk_adc skew 67.0 ps at SS
       (runs/clock-segments-release-1.4.txt). The tree step set its trim target for clk_adc and clk_cfg at 355 ps, half
       a trim step below the latest register (365 ps), added 761 trims in two passes and took 253 out, which leaves 508
       trim buffers in the final netlist (runs/hold-share-release-1.4.txt). The longest chain is not recorded. Every
       tree cell takes its SLVT twin (R36).
   * - R28
     - Every clock gate takes the same ICGx5, clk_host's included, and the builder's first buffer below it goes where it
       drove at most 12 cells, a cut-off set from one figure (51 ps on 16 loads). The gate segment reaches 44.3 ps against
       35 at SS (spine-e). From the kit's tables an ICGx8DC takes about 28 to 32 ps on 23 fF at SS against 45 to 49 ps for
       an ICGx5. The clock power of the larger and more numerous gates is not measured apart.
     - risk
     - The specification states the uniform ICGx5 as built, and a gate slower than 35 ps at SS has its loads split across
       copies of it (R36).
     - The gate row and gate cells of ``make clock-segments``, and the sign-off command's power and IR drop. Closed: in
       release-1.4 every one of the 500 clock gates is an ICGx5 (SLVT) and takes at most 32.2 ps at SS against 35, the
       clocks draw 21.0 mW of 106.7 mW in the workload, and the static drop is 1.89% on VDD and 1.97% on VSS. The power
       and the drop are estimates, since the macros' power is the specification's figure and not a model's. The gates'
       own share of the clock power is not measured apart.
   * - R29
     - One RTL ``clock_gate`` becomes up to several ICG cells (96 copies of 62 gates), named ``clkgate_group_N`` with no link
       to the RTL wrapper, and the RTL comparison has not yet run on a netlist with copies or with the ICGx5 and SLVT
       swaps. The rule of one gate stage per register holds, since copies stand side by side.
     - risk
     - Each copy carries its gate's name with the suffix ``_copy_N`` (``u_axil_slave/u_write_data_gate/u_cell_copy_1``),
       so that netlist, reports and hand-off trace back to the RTL.
     - The sign-off command's rtl and equiv checks, and nested gates in ``make clock-segments``. Closed: in release-1.4
       the tree step adds 132 copies for register groups and 128 for gate delay, and all 260 are named after their gate
       in the final netlist. equiv proves 18,240 of 18,240 register next states of the final netlist equal to the
       synthesized one, the rtl check proves 18,337 of 18,337 equal to the RTL, no gate is nested, and the command
       gives SIGNOFF PASS.
   * - R30
     - A gate copy took only the input pins whose net exists, so a gate with an unconnected enable or test enable would give
       a copy with a floating pin and nothing would fail. Every RTL gate's test enable is scan_enable and the divider is left
       alone, so no such gate exists today; no scan simulation has run on a netlist with copies.
     - risk
     - ``flow/tree_groups.tcl`` stops with an error when a gate it copies has CLK, ENA or SE unconnected.
     - The tree step itself, ``make scan-shift``, and shift-mode hold at SS, TT and FF. Closed: in release-1.4 scan
       shift passes through all eight chains (18,240 flops, 2,758 shift cycles) on the final netlist, and shift hold is
       met at every corner (+0.7 ps at FF, R26).
   * - R31
     - Each gate copy is a clock gating check of its own, captured at its clock pin, while one enable net now spans all of a
       gate's groups (u_pulse_tracker's run gate covers 576 registers over 171.8 µm); the gating paths between clk_adc and
       clk_cfg read 97.1 ps of skew in spine-e against 86.1 in spine-c.
     - risk
     - The gating checks are timed by the sign-off command as setup and hold; their skew is reported beside the register
       exchange figure (``make layout-checks``). Where setup fails at a copy, the copy moves toward its enable driver or the
       enable register is duplicated per group.
     - Setup at SS and hold at FF in both modes in the sign-off run. Closed: in release-1.4 the slack check passes at
       every corner in both modes, and the worst setup path at SS (+20.0 ps) runs between two registers, from
       ``u_result_reader/soft_words_q[2]`` to ``u_result_reader/word_q[9]``. The gating paths between clk_adc and
       clk_cfg read at most 66.1 ps of skew at SS in the layout checks. No copy moves, and a failing enable path is
       fixed at its driver (R37).
   * - R32
     - The clk_cfg tree is rebuilt by the same clustering as clk_adc's, not built shorter by the divider's delay, so the
       landing within 20 ps rests on the shared trim target: 23.2 ps of register exchange skew at SS on M5's resistance
       and 51.6 ps on the platform's RC (spine-e); the macro lead reaches 31.1 ps against 25.
     - risk
     - R25 stays open until the exchanging registers meet hold without delay cells; building clk_cfg's upper tree one level
       shorter, or trimming the exchanging pairs to each other, is the fix to try.
     - Exchange skew, func and shift hold on those paths, and the macro lead of ``make clock-segments``. Open:
       release-1.4 reads 49.5 ps of exchange skew at SS (hand-off timing summary and layout checks) with hold met, and a
       macro lead of up to 26.3 ps against 25.
   * - R33
     - Only the clk_adc root mux takes its SLVT twin; the clk_host root mux stays LVT, so scan_clk reaches the two root muxes
       about 6 ps apart (AO22x2 B1 to Y at SS from the kit's tables), where the plan asks for equal delay in shift mode. The
       gate swap reaches clk_host's gates, and trial spine-e reports clk_host only on placement parasitics (259.8 ps at
       SS on the global-route database).
     - risk
     - Both root muxes take the same threshold voltage, SLVT like every tree cell (R36). clk_host insertion and skew and
       the shift-mode landing are reported with each routed run.
     - clk_host rows of ``make layout-checks`` and ``make clock-segments``, and shift-mode hold and scan_out timing in
       the sign-off run. Closed: in release-1.4 both root muxes are AO22x2 SLVT cells (final netlist), as every tree
       cell of the three domains takes its SLVT twin (4,495 tree cells, 3,802 swapped and 693 SLVT already, R36).
       clk_host reads 165.7 ps at SS with 25.6 ps of skew, and shift hold and output timing are met.
   * - R34
     - The register groups and the rebuilt upper tree were made the default (commit 6542d58) and run full-9 started on
       it before rows R27 to R33 were written and before any run had routed the change in detail.
     - serious
     - Run full-9 decides: the change stays the default only if full-9's sign-off run shows setup, hold, rtl, equiv, lvs,
       drc and the scan simulation passing; otherwise TREE_SPINE and TREE_GROUPS go back to 0. The specification states the
       structure as built.
     - The release run's sign-off and scan simulation. Closed: the change stays the default, and in release-1.4 setup,
       hold, rtl, equiv, lvs, drc and the scan simulation pass on it with the SLVT tree, and the command gives
       SIGNOFF PASS.

Review of the revision after release 1.0
----------------------------------------

Release 1.0 met every target but clk_adc insertion delay at SS, 384.4 ps against 350 (run release-1.0), so the clock
trees were revised: every clock-tree cell takes its SLVT twin, the upper tree keeps its structure, and the segment budget
is restated as built (specification, clock trees and their budget). The rows below restate the faults found in the
plan's revision, which rest on the cell delays of the kit's Liberty files at SS, TT and FF, the kit's M5 and M7 wire
resistance, and the figures of runs release-1.0, spine-e, spine-f and spine-g. They are covered by the tree-step trials
spine-h0 to spine-h4 (runs/tree-spine.rst) and cts-a to cts-d (runs/cts-insertion.rst), the routed run full-12
(runs/full-12.rst) and the release runs release-1.1 to release-1.4 (runs/release-1.1.rst to runs/release-1.4.rst),
which build the SLVT tree as the default (``TREE_SLVT=1``). Their states are those at release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by, and state
   * - R35
     - A draft of the revision rebuilt the upper tree as three levels at a fanout of four to eight. From the root mux at
       the die centre a BUFx24 then drives one net of about 370 µm to eight buffers up to 105 µm away. That net adds 22 to
       38 ps of wire delay and gives a clock edge of 65 to 97 ps at TT against 60, and the root mux output reaches the
       gates in 140 to 157 ps at SS with SLVT, over the 125 ps budgeted then. Without branch drivers the tree gains at
       most 14 ps over the five-cell tree with SLVT (about 154 ps).
     - serious
     - The rebuilt upper tree keeps its structure, with a BUFx16f branch driver beside the root buffer and beside the
       divider's buffer for each of their loads more than about 50 µm away. The lower upper-tree nets take none, since
       there a driver costs about 26 ps at SS for a wire of 40 to 60 µm. The root mux output to the gate clock pins is
       budgeted at 155 ps at SS with SLVT.
     - Clock slew at TT in the sign-off run, the root-to-gate rows of ``make clock-segments``, and insertion delay at
       SS, TT and FF (``make layout-checks``), routed in release-1.4. Met in release-1.4: clock slew at TT 47.5 ps
       against 60, and clk_adc insertion 328.9 / 261.7 / 229.5 ps at SS / TT / FF against 350 (R15). Open: the root
       mux output reaches the gates in up to 185.0 ps on clk_adc and 204.4 ps on clk_cfg at SS against 155
       (runs/clock-segments-release-1.4.txt).
   * - R36
     - The draft aimed at 340 ps with SLVT, gates sized up to ICGx8DC and the trunk held to a layer. The pin to the root
       mux output already takes 91.5 ps with its SLVT root cells (release-1.0). On release 1.0's latest path the LVT
       cells below the root mux take about 237 ps, and their SLVT twins save about 42 ps, which gives about 342 ps.
       Larger gates add latency through their 5.7 fF clock pin (421.6 against 406.8 ps at the tree step in spine-f), and
       with them clk_adc reaches about 357 ps at SS, 7 ps over the limit.
     - serious
     - Every tree cell takes its SLVT twin. Gates stay ICGx5, and a gate slower than 35 ps has its loads split across
       copies of it. The aim is 345 ps at SS on the routed database, and the segment budget is restated as built
       (92, 155, 35 and 60 ps).
     - Insertion delay at SS, TT and FF (``make layout-checks``) and the segment rows (``make clock-segments``) of the
       whole SLVT tree, routed in release-1.4, with the SLVT share. Closed for the insertion: release-1.4 reads clk_adc
       328.9 ps at SS, 16.1 ps under the 345 ps aim. The SLVT share is 12.22%. Open: 6 of 63 segment rows are over the
       restated budget (R23).
   * - R37
     - In release-1.0 the worst setup path at SS ends at the enable of ``clkgate_group_43`` with +10.9 ps, and the SLVT
       upper tree cost 11.1 ps of setup at SS at the tree step (spine-g), which leaves about -0.2 ps. One enable net
       feeds every copy of a gate, each copy at the centre of up to 136 registers, so moving a copy toward its enable
       logic lengthens leaf wires whose segment already reads up to 105.3 ps against 90 (release-1.0).
     - risk
     - At the tree step the gate enables keep at least 15 ps of clock-gating setup slack at SS. An enable path that
       fails is repaired at its driver (its SLVT twin, a stronger cell, or a copy of the enable register beside each
       gate copy, which the RTL comparison must prove), and the tree is never slowed for it.
     - The gate-enable slack that the tree step reports apart from the register paths (``cts: setup at SS, gate
       enables ...``) in the release runs, and setup at SS in the sign-off run. Open: at release-1.4's tree step the
       501 gate enables, the divider's included, read +0.8 ps at SS (``u_pulse_tracker/u_arm_gate/u_cell``) after 9
       changes to their drivers, under the 15 ps rule, and two of those drivers had no stronger cell left. No check
       fails on the rule itself. After global routing the enables read +15.3 ps (``grt: setup at SS, gate enables
       ...``), and the routed worst setup path at SS (+20.0 ps) ends at a register.

The review found no failure in the SLVT share (about 10% with the 3,367 tree cells of spine-e), the static drop (about
1.86% on VDD), the headroom of the hold-buffer share, the landing of clk_cfg against clk_adc across corners (8.7 ps of
drift from SS to FF in release-1.0) or hold in shift mode. Release-1.4 reads a static drop of 1.89% on VDD and
1.97% on VSS and shift-mode hold of +5.1 / +6.3 / +0.7 ps at SS / TT / FF. Its SLVT share is 12.22% and its
hold-buffer share 8.23%.
