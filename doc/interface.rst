Interface
=========

This note gives what the host and the digitizer see of ``uwb_analyzer``: its ports, its registers, the records it sends and what
happens when requests meet. It is complete enough to write a testbench from. Signal processing that the registers refer to is
defined in the specification.

Ports
-----

Every input goes straight into a register and every output leaves from one. There are three exceptions. ``m_axis_tready``
enables the read of the result FIFO, and ``s_axil_bready`` and ``s_axil_rready`` each pass one gate into the next state of
``bvalid`` or ``rvalid``. Through a register, a response would stay valid for one cycle after its transfer, and a master whose
ready is still high in that cycle would take it twice. These three inputs have the same 880 ps or 625 ps input delay as the
others on their interface.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_adc``
     - in
     - 1
     -
     - Sample clock, 1,248 MHz (801.282 ps), west edge
   * - ``rst_adc_n``
     - in
     - 1
     - clk_adc
     - Reset of the clk_adc and clk_cfg logic, active low
   * - ``adc_data``
     - in
     - 64
     - clk_adc
     - Four complex samples. Sample k is at [16k+15:16k], I in the low byte, Q in the high byte, both two's complement. Sample 0 is the earliest
   * - ``adc_valid``
     - in
     - 1
     - clk_adc
     - ``adc_data`` holds four new samples
   * - ``adc_trigger``
     - in
     - 1
     - clk_adc
     - Trigger, sampled with the word it arrives with
   * - ``clk_host``
     - in
     - 1
     -
     - Host clock, 800 MHz (1,250 ps), east edge, asynchronous to ``clk_adc``
   * - ``rst_host_n``
     - in
     - 1
     - clk_host
     - Reset of the clk_host logic, active low
   * - ``s_axil_aw*``
     - in/out
     -
     - clk_host
     - AXI4-Lite write address: ``awaddr[11:0]``, ``awvalid``, ``awready``
   * - ``s_axil_w*``
     - in/out
     -
     - clk_host
     - AXI4-Lite write data: ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``
   * - ``s_axil_b*``
     - in/out
     -
     - clk_host
     - AXI4-Lite write response: ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``s_axil_ar*``
     - in/out
     -
     - clk_host
     - AXI4-Lite read address: ``araddr[11:0]``, ``arvalid``, ``arready``
   * - ``s_axil_r*``
     - in/out
     -
     - clk_host
     - AXI4-Lite read data: ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_host
     - Result words
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_host
     - A word is offered. It stays offered, unchanged, until accepted
   * - ``m_axis_tready``
     - in
     - 1
     - clk_host
     - The host accepts the word
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_host
     - Last word of a record
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, south edge
   * - ``scan_mode``
     - in
     - 1
     -
     - Static. 1 selects ``scan_clk`` for every flop, bypasses the clock divider and holds the reset synchronizers inactive
   * - ``scan_enable``
     - in
     - 1
     - scan_clk
     - Shift enable of the scan flops and test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - Chain outputs, forced low while ``scan_mode`` is 0. The chains invert, since the scan flops have only an inverted output

Samples and time stamps
-----------------------

We count clk_adc cycles from the first cycle after the clk_adc reset ends in a 48-bit time stamp. Time stamp 0 is the cycle
that begins 12 clk_adc rising edges after the first edge that samples ``rst_adc_n`` high, or 13 where the synchronizer's first
stage resolves late at that edge. A word's time stamp is the count in the cycle the word sits in the port register, that is one
cycle after the digitizer drove it. Sample ``k`` of the word with time stamp ``T`` has sample index ``4T + k``. Words with
``adc_valid`` low are neither captured nor counted by the capture, but they still advance the time stamp. Tracking and
demodulation take their samples as zero.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. Address bits [1:0] are ignored, so an unaligned address
reaches the word that holds it. Byte lanes of a read-write register are written only where ``wstrb`` is 1. An address that is
not listed reads 0 and ignores writes, with an OKAY response. Read-only registers ignore writes, with OKAY. Fields not listed
read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5557_4131
     - Constant
   * - 0x004
     - ``HWCONFIG``
     - RO
     -
     - [7:0] correlator lanes, [11:8] capture banks (8), [15:12] CIR banks (4), [19:16] soft-symbol banks (4)
   * - 0x010
     - ``COMMAND``
     - WO
     -
     - [0] capture, [1] CIR, [2] search, [3] track, [4] pulse, [5] demodulate, [6] dump. Any set of bits may be written. The
       selected operations run in this order. Acts only when ``wstrb[0]`` is 1. Reads 0
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [0] busy, [1] rejected, [2] late start, [10:8] current operation (0 idle, 1 capture, 2 CIR, 3 search, 4 track,
       5 pulse, 6 demodulate, 7 dump), [22:16] done flags of the last command, bit 16 for capture to bit 22 for dump. A done
       flag is set one clk_adc cycle before busy and the current operation change, so a read can show it with busy still
       set. The host must wait for busy low before the next ``COMMAND``, which is rejected while busy is set
   * - 0x018
     - ``DUMP_SELECT``
     - RW
     - 0
     - [0] CIR, [1] soft symbols, [2] capture, [3] fingers, [4] pulse results
   * - 0x020
     - ``CAPTURE_MODE``
     - RW
     - 0
     - [0] 0 starts at ``CAPTURE_TIME``, 1 starts ``CAPTURE_DELAY`` cycles after ``adc_trigger``
   * - 0x024
     - ``CAPTURE_TIME_LO``
     - RW
     - 0
     - Start time stamp [31:0]
   * - 0x028
     - ``CAPTURE_TIME_HI``
     - RW
     - 0
     - [15:0] start time stamp [47:32]
   * - 0x02C
     - ``CAPTURE_DELAY``
     - RW
     - 0
     - [23:0] cycles from the trigger word to capture word 0. A trigger counts whatever ``adc_valid`` is, and triggers
       during the delay and the capture are ignored
   * - 0x030
     - ``CAPTURE_FIRST_LO``
     - RO
     - 0
     - Time stamp of capture word 0, [31:0]
   * - 0x034
     - ``CAPTURE_FIRST_HI``
     - RO
     - 0
     - [15:0] time stamp of capture word 0, [47:32]
   * - 0x040
     - ``CODE_PLUS``
     - RW
     - 0
     - [30:0] bit j set: preamble code chip j is +1
   * - 0x044
     - ``CODE_MINUS``
     - RW
     - 0
     - [30:0] bit j set: chip j is -1. A chip with both bits set is 0
   * - 0x048
     - ``CIR_START``
     - RW
     - 0
     - [10:0] first capture word of the CIR replay (w0), [21:16] passes P of the CIR, 0 for all. A count above
       ceil(1,024 / lanes) acts as 0.
   * - 0x04C
     - ``SEARCH_THRESHOLD``
     - RW
     - 0
     - [20:0] smallest \|I\| + \|Q\| of a finger
   * - 0x050
     - ``WEIGHT_SHIFT``
     - RW
     - 0
     - [4:0] right shift from a 20-bit tap to an 8-bit finger weight
   * - 0x060 + 16f
     - ``FINGERf_TAP``
     - RO
     - 0
     - [9:0] tap index, [31] valid. Finger 0 is the strongest. A finger with valid 0 reads 0 in every field, here and in
       the fingers record
   * - 0x064 + 16f
     - ``FINGERf_I``
     - RO
     - 0
     - Tap I, 20 bits sign-extended
   * - 0x068 + 16f
     - ``FINGERf_Q``
     - RO
     - 0
     - Tap Q, 20 bits sign-extended
   * - 0x06C + 16f
     - ``FINGERf_MAGNITUDE``
     - RO
     - 0
     - [20:0] \|I\| + \|Q\|
   * - 0x0A0
     - ``TRACK_TIME_LO``
     - RW
     - 0
     - Time stamp of the word that starts tracking symbol 0, [31:0]
   * - 0x0A4
     - ``TRACK_TIME_HI``
     - RW
     - 0
     - [15:0] time stamp [47:32]
   * - 0x0A8
     - ``TRACK_CONTROL``
     - RW
     - 0x0000_0002
     - [5:0] symbols tracked N (0 and 1 read back and act as 2), [31:16] early-late threshold
   * - 0x0B0
     - ``PULSE_SHAPE0``
     - RW
     - 0
     - Pulse samples p[0] to p[3], signed 8 bits each, p[0] in [7:0]
   * - 0x0B4
     - ``PULSE_SHAPE1``
     - RW
     - 0
     - p[4] to p[7]
   * - 0x0B8
     - ``PULSE_SHAPE2``
     - RW
     - 0
     - [15:0] p[8] and p[9]
   * - 0x0BC
     - ``PULSE_START``
     - RW
     - 0
     - [10:0] first capture word of the pulse window. The window starts at the tap in ``TRACK_POSITION`` [9:0], which is 0
       before any tracking since the clk_adc reset
   * - 0x0C0
     - ``CARRIER_STEP``
     - RO
     - 0
     - [15:0] signed carrier phase step per preamble symbol, 2π/65,536 a step, [31:16] read 0. It includes the slope
       term with the drift that ``DEMOD_CORRECTION[1]`` selects (specification, Estimation). On overlapping paths it
       is off the carrier by what the slope term leaves, up to several hundred units where the tracked symbols cross a
       cancellation of the paths (specification, Estimation). Within 2 units of the
       definition where every sum that enters a product (the prompt, or the early or late sum after a move) has a
       magnitude of at least 7,035 (specification, Tracking), for steps more than 2 units from half a turn. Below that
       its angle is coarser, and with two tracked symbols the error can reach about 8 units at \|P\| of 1,000 and about
       120 at 30. The slope angles enter scaled by the drift in use over 131,072 (0.05 at 20 ppm), so their error
       adds far less. With one tracked symbol it reads 0
   * - 0x0C4
     - ``CLOCK_DRIFT``
     - RO
     - 0
     - Signed 24 bits sign-extended, drift of the chip grid per preamble symbol, 2^-16 sample a step, 0 when
       ``DRIFT_SPAN`` is 0. The demodulator supports -479,909 to 479,909 (specification, Drift removal)
   * - 0x0C8
     - ``PULSE_CORRELATION``
     - RO
     - 0
     - [15:0] normalized pulse correlation, 32,768 for 1.0, 0 when either energy is 0. Within 34 units of the definition
       where ``Es × Er`` is at least 10^6, and within 1 unit where the turned-back chip sums add in phase. Each chip is
       turned back to within 0.001 rad, and where the chip sums cancel (a poorly matched shape) those errors add
   * - 0x0CC
     - ``TRACK_POSITION``
     - RO
     - 0
     - [9:0] prompt tap after the last tracked symbol, [23:16] moves made, [29:24] ``DRIFT_SPAN``, the symbols
       between the first and the last settled symbol that ``CLOCK_DRIFT`` spans
   * - 0x0D0
     - ``PULSE_ENERGY_SIGNAL``
     - RO
     - 0
     - Signal energy of the pulse window shifted right by 8, saturating
   * - 0x0D4
     - ``PULSE_ENERGY_REFERENCE``
     - RO
     - 0
     - Energy of the ideal pulse train
   * - 0x100
     - ``DEMOD_TIME_LO``
     - RW
     - 0
     - Time stamp of the word that holds the first PHR sample, [31:0]
   * - 0x104
     - ``DEMOD_TIME_HI``
     - RW
     - 0
     - [15:0] time stamp [47:32], [17:16] sample within that word
   * - 0x108
     - ``DEMOD_FRAME``
     - RW
     - 0
     - [1:0] PHR rate, [3:2] payload rate, [9:4] PHR symbols, [26:16] payload symbols. Rate codes: 0 for 128 chips a burst
       (110 kb/s), 1 for 16 (850 kb/s), 2 for 2 (6.81 Mb/s), 3 for 1 (27.24 Mb/s). A frame of more than 2,048 symbols is
       demodulated for its first 2,048, where the operation ends and ``DEMOD_SYMBOLS`` reads 2,048
   * - 0x10C
     - ``DEMOD_SEED``
     - RW
     - 0
     - [14:0] scrambler state at the first PHR symbol
   * - 0x110
     - ``DEMOD_SHIFT``
     - RW
     - 0
     - [4:0] right shift of the 26-bit metric before saturation to 8 bits
   * - 0x114
     - ``DEMOD_CORRECTION``
     - RW
     - 0
     - [0] carrier step taken from ``CARRIER_STEP`` (1) or ``CARRIER_OVERRIDE`` (0), [1] drift taken from ``CLOCK_DRIFT`` (1)
       or ``DRIFT_OVERRIDE`` (0). [1] also sets the drift with which a tracking's ``CARRIER_STEP`` takes out the
       channel's phase slope. On overlapping paths the measured ``CLOCK_DRIFT`` is far off, so [1] must then be 0
       with the drift in ``DRIFT_OVERRIDE`` (specification, Estimation)
   * - 0x118
     - ``CARRIER_OVERRIDE``
     - RW
     - 0
     - [15:0] signed, as ``CARRIER_STEP``, [31:16] read 0
   * - 0x11C
     - ``DRIFT_OVERRIDE``
     - RW
     - 0
     - As ``CLOCK_DRIFT``, with the same supported range
   * - 0x120
     - ``DEMOD_SATURATIONS``
     - RO
     - 0
     - Metrics saturated by the last demodulation, saturating count
   * - 0x124
     - ``DEMOD_SYMBOLS``
     - RO
     - 0
     - Symbols written by the last demodulation
   * - 0x140
     - ``CUT_RECORDS``
     - RO
     - 0
     - [7:0] records ended by an abort word, kept on clk_host and cleared by ``rst_host_n``. [15:8] records cut by
       ``rst_host_n``, kept on clk_host outside its reset and cleared by ``rst_adc_n``. Both saturate at 255
   * - 0x180 + 4n
     - ``CYCLES_n``
     - RO
     - 0
     - clk_adc cycles taken by operation n of the last command: 0 capture, 1 CIR, 2 search, 3 track, 4 pulse,
       5 demodulate, 6 dump. 0 for an operation that the last command did not run

``CYCLES_1`` counts from the cycle after the CIR is started to the cycle its last tap is written, both included. It is at most
1,245 cycles for each pass of the lanes, that is 1,245 × ceil(1,024 / lanes) for the whole CIR.

A CIR of P passes writes lags 0 to P × lanes - 1 and leaves the taps above them as they were, so a CIR record after it carries
older taps there. The search that follows reads only the lags of the last CIR's passes.

Search takes a fixed 296 cycles. Tracking ends only once the estimator has written ``TRACK_POSITION``, ``CARRIER_STEP`` and
``CLOCK_DRIFT``, so a demodulation, pulse operation or dump later in the same command, and a register read after ``STATUS``
shows the command done, take the new figures. The estimator runs on clk_cfg, so tracking ends on a clk_cfg edge, about 581
cycles after stream word ``TRACK_TIME`` + 1,240 N + tap / 4, where tap is the last prompt tap (bench ``test=track_results``).
A pulse operation likewise ends once the estimator has written ``PULSE_CORRELATION`` and both energies. After tracking it
always starts in the same clk_cfg phase and takes 1,626 cycles. It took 1,626 cycles alone as well (bench
``test=pulse_window``).

The rejected and late-start flags are sticky and clear at the next accepted command. Late start is set when a start time stamp
(capture, tracking or demodulation) had already passed when the operation started. That operation then starts at once, and its
results have no meaning.

The demodulator arms for about 60 cycles after its operation starts, to form the finger weights and the carrier phase at its
start, so ``DEMOD_TIME`` must lie at least 70 cycles after the operation starts. It carries the carrier phase from the CIR that its fingers came from
(the CIR that the last search read), using ``CAPTURE_FIRST`` and ``CIR_START`` as they stood when that CIR started. A later
capture or a write of ``CIR_START`` without a new CIR changes neither.

Result records
--------------

Results leave on AXI4-Stream as records of 64-bit words. A record is a header word and its payload. The last word of a record
carries ``m_axis_tlast``. A dump sends the records selected in ``DUMP_SELECT`` in the order fingers, pulse, CIR, soft symbols,
capture.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - Record type
   * - [15:4]
     - Payload length in words
   * - [63:16]
     - Time stamp

Each record carries the time stamp of the operation that produced its data: the pulse record the tracking's start, the
soft-symbol record the demodulation's start, and the CIR and fingers records word 0 of the capture that the CIR read. For the
fingers record that is the CIR that the search read. A record whose operation has not run since the clk_adc reset carries
time stamp 0.

.. list-table:: Records
   :header-rows: 1
   :widths: 6 14 12 16 52

   * - Type
     - Record
     - Length
     - Time stamp
     - Payload word
   * - 1
     - CIR
     - 1,024
     - Word 0 of the capture that the CIR read
     - Tap t: [31:0] I, [63:32] Q, both sign-extended from 20 bits
   * - 2
     - Soft symbols
     - ceil(symbols / 4)
     - Demodulation start
     - Symbol 4w + s at [16s+15:16s]: [16s+7:16s] metric of BPM half 0, [16s+15:16s+8] metric of half 1, signed 8 bits.
       Slots past the last symbol are 0
   * - 3
     - Capture
     - 2,048
     - Capture word 0
     - Capture word w as it arrived
   * - 4
     - Fingers
     - 4
     - Word 0 of the capture that the searched CIR read
     - Finger f: [19:0] I, [39:20] Q, [49:40] tap, [63] valid
   * - 5
     - Pulse
     - 4
     - Tracking start
     - Word 0: [15:0] ``CARRIER_STEP``, [39:16] ``CLOCK_DRIFT``. Word 1: [15:0] ``PULSE_CORRELATION``, [25:16] prompt tap,
       [39:32] moves. Word 2: ``PULSE_ENERGY_SIGNAL``. Word 3: ``PULSE_ENERGY_REFERENCE``
   * - 15
     - Abort
     - 0
     - 0
     - None. Ends a record that a reset cut short, and carries ``m_axis_tlast``

Resets
------

Both clocks must run during a reset and for 16 cycles after it. Each reset port enters a two-flop synchronizer.
``rst_host_n`` must be low at four or more rising edges of clk_host: two for the synchronizer, one at which the slave and the
stream master enter reset, and one more in case the first stage resolves late. Held low for one or two edges, they enter reset
after the port is released, and a fabric released with it can take the word that was offered at the fall and a read response
that was waiting. ``rst_adc_n`` must be low at two or more rising edges of clk_adc, one for the synchronizer and one more in case
its first stage resolves late. Once the synchronizer has seen it, the block completes the clk_adc reset by itself, with a
warning of at least three cycles and the logic in reset for at least three.

``rst_adc_n`` alone
   The synchronized reset first warns the clk_host side. The AXI4-Lite slave sees the warning two to three clk_host cycles
   later and stops accepting requests (``awready``, ``wready`` and ``arready`` stay low, so new requests wait). A request
   already passed to the register file and not yet answered ends with SLVERR, and so does an access whose address (and data,
   for a write) the slave had accepted before it saw the warning. A write with only one of its address and data accepted by
   then waits over the reset, and its other half is taken after the release. The clk_adc and clk_cfg logic enters reset eight
   clk_adc cycles after the warning. While it is in reset, the clock divider passes every clk_adc edge, so the clk_cfg
   registers take their reset too, and the sample bus is ignored. After release every register reads its reset value, and
   waiting requests are served.
``rst_host_n`` alone
   The AXI4-Lite slave and the stream master reset. The slave raises no new request towards the register file until it sees
   the acknowledge of the previous one low. A request that the register file has already seen completes, with its held address
   and data, and its response is dropped. A request in the first clk_host cycle after the reset ends is served normally. A
   dump that the reset ends sets its done flag in ``STATUS``.
Result FIFO on either reset
   The side in reset holds its pointer until the other side has stopped writing or reading and acknowledged. Both pointers then
   clear, and no word is written or read until they have. The stream master keeps an offered word valid until it is accepted.
   After ``rst_adc_n``, when the last accepted word of a record had no ``m_axis_tlast``, the next word is an abort record with
   ``m_axis_tlast``, and ``CUT_RECORDS`` [7:0] counts it.
   After ``rst_host_n`` the result reader ends the dump. It drops the rest of the record it was writing and the records not yet
   begun, no abort word is sent, and the next word on the stream is the header of the next dump. The cut record is counted in
   ``CUT_RECORDS`` [15:8] when the port had accepted some of its words, and not its last one, by the time the stream master
   enters reset, two to three clk_host cycles after ``rst_host_n`` falls. For a host fabric that accepts no word while it is in
   reset, the count equals the records it received without their last word. The count survives the reset that makes it, so
   the host can read it after the release. Only ``rst_adc_n`` clears it.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - AXI4-Lite write and read offered in the same cycle
     - The slave serves one transaction at a time. When both are waiting, they alternate with the kind served last, and the
       write goes first after a reset. Every access sees the writes served before it, so a read served after a write of
       its address returns the new value
   * - Write address and write data in different cycles
     - Either order is accepted. The write is done once both have arrived
   * - ``COMMAND`` while an operation runs
     - Ignored. ``STATUS`` rejected is set
   * - Configuration written while an operation runs
     - Taken at once. Each operation copies its configuration when it starts, so the new value serves the next operation
   * - ``DEMOD_CORRECTION`` or ``DRIFT_OVERRIDE`` written while tracking runs
     - The estimator reads both on one cycle, when it forms ``CARRIER_STEP`` after the last tracked symbol, so a write
       before then serves that tracking's slope term and a later write the next tracking's. The host writes both
       before the command
   * - Capture, replay, CIR and soft-symbol banks
     - The sequencer gives each bank set to one operation at a time, so writes and reads of one bank set never meet. The order
       of operations is fixed, so no order is left free
   * - Status read while the clk_adc logic updates it
     - The register file reads the value of one clk_cfg edge. Multi-word values (time stamps) are stable once their operation is done
