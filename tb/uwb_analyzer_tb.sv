// Self-checking top-level testbench of uwb_analyzer.
`timescale 1ns/1ps

module uwb_analyzer_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_HWCONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_DUMP_SELECT = 12'h018;
  localparam logic [11:0] ADDRESS_CAPTURE_MODE = 12'h020;
  localparam logic [11:0] ADDRESS_CAPTURE_TIME_LO = 12'h024;
  localparam logic [11:0] ADDRESS_CAPTURE_TIME_HI = 12'h028;
  localparam logic [11:0] ADDRESS_CAPTURE_DELAY = 12'h02C;
  localparam logic [11:0] ADDRESS_CAPTURE_FIRST_LO = 12'h030;
  localparam logic [11:0] ADDRESS_CAPTURE_FIRST_HI = 12'h034;
  localparam logic [11:0] ADDRESS_CODE_PLUS = 12'h040;
  localparam logic [11:0] ADDRESS_CODE_MINUS = 12'h044;
  localparam logic [11:0] ADDRESS_CIR_START = 12'h048;
  localparam logic [11:0] ADDRESS_SEARCH_THRESHOLD = 12'h04C;
  localparam logic [11:0] ADDRESS_WEIGHT_SHIFT = 12'h050;
  localparam logic [11:0] ADDRESS_FINGER_BASE = 12'h060;
  localparam logic [11:0] ADDRESS_TRACK_TIME_LO = 12'h0A0;
  localparam logic [11:0] ADDRESS_TRACK_TIME_HI = 12'h0A4;
  localparam logic [11:0] ADDRESS_TRACK_CONTROL = 12'h0A8;
  localparam logic [11:0] ADDRESS_PULSE_SHAPE0 = 12'h0B0;
  localparam logic [11:0] ADDRESS_PULSE_SHAPE1 = 12'h0B4;
  localparam logic [11:0] ADDRESS_PULSE_SHAPE2 = 12'h0B8;
  localparam logic [11:0] ADDRESS_PULSE_START = 12'h0BC;
  localparam logic [11:0] ADDRESS_CARRIER_STEP = 12'h0C0;
  localparam logic [11:0] ADDRESS_CLOCK_DRIFT = 12'h0C4;
  localparam logic [11:0] ADDRESS_PULSE_CORRELATION = 12'h0C8;
  localparam logic [11:0] ADDRESS_TRACK_POSITION = 12'h0CC;
  localparam logic [11:0] ADDRESS_PULSE_ENERGY_SIGNAL = 12'h0D0;
  localparam logic [11:0] ADDRESS_PULSE_ENERGY_REFERENCE = 12'h0D4;
  localparam logic [11:0] ADDRESS_DEMOD_TIME_LO = 12'h100;
  localparam logic [11:0] ADDRESS_DEMOD_TIME_HI = 12'h104;
  localparam logic [11:0] ADDRESS_DEMOD_FRAME = 12'h108;
  localparam logic [11:0] ADDRESS_DEMOD_SEED = 12'h10C;
  localparam logic [11:0] ADDRESS_DEMOD_SHIFT = 12'h110;
  localparam logic [11:0] ADDRESS_DEMOD_CORRECTION = 12'h114;
  localparam logic [11:0] ADDRESS_CARRIER_OVERRIDE = 12'h118;
  localparam logic [11:0] ADDRESS_DRIFT_OVERRIDE = 12'h11C;
  localparam logic [11:0] ADDRESS_DEMOD_SATURATIONS = 12'h120;
  localparam logic [11:0] ADDRESS_DEMOD_SYMBOLS = 12'h124;
  localparam logic [11:0] ADDRESS_CUT_RECORDS = 12'h140;
  localparam logic [11:0] ADDRESS_CYCLES_BASE = 12'h180;

  localparam logic [31:0] ID_VALUE = 32'h5557_4131;

  // COMMAND BITS AND CODES
  localparam int COMMAND_CAPTURE = 0;
  localparam int COMMAND_CIR = 1;
  localparam int COMMAND_SEARCH = 2;
  localparam int COMMAND_TRACK = 3;
  localparam int COMMAND_PULSE = 4;
  localparam int COMMAND_DEMODULATE = 5;
  localparam int COMMAND_DUMP = 6;

  localparam int OPERATION_IDLE = 0;
  localparam int OPERATION_CAPTURE = 1;
  localparam int OPERATION_CIR = 2;
  localparam int OPERATION_TRACK = 4;
  localparam int OPERATION_PULSE = 5;
  localparam int OPERATION_DEMODULATE = 6;
  localparam int OPERATION_DUMP = 7;

  localparam int SELECT_CIR = 0;
  localparam int SELECT_SOFT = 1;
  localparam int SELECT_CAPTURE = 2;
  localparam int SELECT_FINGERS = 3;
  localparam int SELECT_PULSE = 4;

  localparam logic [3:0] TYPE_CIR = 4'd1;
  localparam logic [3:0] TYPE_SOFT = 4'd2;
  localparam logic [3:0] TYPE_CAPTURE = 4'd3;
  localparam logic [3:0] TYPE_FINGERS = 4'd4;
  localparam logic [3:0] TYPE_PULSE = 4'd5;
  localparam logic [63:0] ABORT_WORD = 64'h0000_0000_0000_000F;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int CIR_TAPS = 1024;
  localparam int WINDOW_WORDS = 2048;
  localparam int PASS_CYCLES_LIMIT = 1245;
  localparam int PASS_CYCLES = 1240;
  // The search takes the same cycles for any CIR (256 reads, the pipeline drain, 20 merge cycles and four read-backs).
  // 296 and 1,626 are this design's figures (interface note, operation times), held so that a change in the sequence
  // shows. Tracking ends on a clk_cfg edge, so a pulse operation after it always starts in the same clk_cfg phase.
  localparam int SEARCH_CYCLES = 296;
  localparam int PULSE_AFTER_TRACK_CYCLES = 1626;
  localparam int STREAM_WORDS_MAX = 262144;
  localparam int AXIL_TIMEOUT_CYCLES = 4000;
  localparam int POLL_PAUSE_CYCLES = 256;  // clk_host cycles between STATUS polls where no end is timed
  localparam int CIR_POLL_GUARD = 256;  // clk_adc cycles of dense polls ahead of the shortest CIR end

  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_SYNTHETIC = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;

  typedef struct {
    logic [1:0]  response;
    logic [31:0] data;
    realtime     accept_time;
    realtime     response_time;
    bit          aborted;
    bit          response_seen;
  } access_t;

  typedef struct {
    bit          is_write;
    logic [31:0] value;
    access_t     access;
  } traffic_t;

  // PORTS
  logic        clk_adc;
  logic        rst_adc_n;
  logic [63:0] adc_data;
  logic        adc_valid;
  logic        adc_trigger;
  logic        clk_host;
  logic        rst_host_n;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // BENCH STATE
  string       test_name;
  string       case_name;
  real         adc_period;
  real         host_period;
  realtime     last_host_negedge;
  longint      adc_cycle;
  longint      watchdog_cycles;
  int          errors;
  bit          monitor_enable;
  int          lanes;
  int          passes;

  int          stream_source;
  int          stream_seed;
  int          stream_length;
  bit          stream_request;
  bit          stream_running;
  int          stream_index;
  longint      trigger_cycle;
  logic [63:0] stream_memory [STREAM_WORDS_MAX];

  int          ready_mode;
  int          ready_count;
  int          stall_left;
  logic [64:0] stream_beats [$];

  longint      parameters [string];
  logic [63:0] cir_expected [CIR_TAPS];
  int          finger_valid [4];
  int          finger_tap [4];
  int          finger_i [4];
  int          finger_q [4];
  int          finger_magnitude [4];
  int          soft_symbols;
  int          soft_half [$];
  int          soft_polarity [$];
  int          soft_value0 [$];
  int          soft_value1 [$];
  longint      soft_saturations;
  longint      pulse_expected [string];
  longint      pulse_tolerance [string];

  int          capture_source;
  int          capture_seed;
  int          capture_delay;
  logic [47:0] capture_first;

  int          stream_errors;
  int          stream_beat_count;
  int          stream_records;
  int          stream_aborts;
  int          axil_errors;

  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  int          write_lag;
  int          write_stall;
  bit          write_pending = 1'b0;
  access_t     write_outcome;
  logic [11:0] read_address;
  int          read_stall;
  bit          read_pending = 1'b0;
  access_t     read_outcome;

  int          test_selected = 0;
  bit          run_over = 1'b0;
  bit          valid_gaps = 1'b0;
  longint      adc_release_cycle = 0;

  // CLOCKS
  initial begin
    adc_period = 0.801282;
    if ($value$plusargs("period_ns=%f", adc_period)) begin
      $display("BENCH INFO clk_adc period %0.6f ns", adc_period);
    end
  end

  initial begin : adc_clock
    realtime start;
    longint  edge_count;
    clk_adc = 1'b0;
    #0.001;
    start = $realtime;
    edge_count = 0;
    forever begin
      edge_count++;
      #(start + edge_count * adc_period / 2.0 - $realtime);
      clk_adc = ~clk_adc;
    end
  end

  // A run in which the host only programs the block and reads its results may slow clk_host, since each clk_host edge
  // costs nearly as much simulation time as a clk_adc edge
  initial begin : host_clock
    host_period = 1.25;
    if ($value$plusargs("host_period_ns=%f", host_period)) begin
      $display("BENCH INFO clk_host period %0.3f ns", host_period);
    end
    clk_host = 1'b0;
    last_host_negedge = 0.0;
    #0.373;
    forever begin
      clk_host = 1'b1;
      #(host_period / 2.0);
      last_host_negedge = $realtime;
      clk_host = 1'b0;
      #(host_period / 2.0);
    end
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  initial begin
    adc_cycle = 0;
    watchdog_cycles = 200000;
  end

  always @(posedge clk_adc) begin
    adc_cycle++;
  end

  // WATCHDOG
  always @(posedge clk_adc) begin
    if (adc_cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk_adc cycles without finishing", adc_cycle);
      $finish;
    end
  end

  initial begin : watchdog_time
    #5000000.0;
    $display("BENCH FAIL watchdog: 5 ms of simulated time");
    $finish;
  end

  // DESIGN
  uwb_analyzer dut (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_trigger(adc_trigger),
    .clk_host(clk_host),
    .rst_host_n(rst_host_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHECKERS
  axis_record_checker u_stream_checker (
    .clk(clk_host),
    .enable(monitor_enable),
    .host_reset_n(rst_host_n),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tlast(m_axis_tlast),
    .errors(stream_errors),
    .beats(stream_beat_count),
    .records(stream_records),
    .aborts(stream_aborts)
  );

  axil_response_checker u_axil_checker (
    .clk(clk_host),
    .enable(monitor_enable),
    .host_reset_n(rst_host_n),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .rresp(s_axil_rresp),
    .rdata(s_axil_rdata),
    .errors(axil_errors)
  );

  always @(posedge clk_host) begin
    if (monitor_enable && rst_host_n && m_axis_tvalid && m_axis_tready) begin
      stream_beats.push_back({m_axis_tlast, m_axis_tdata});
    end
  end

  always @(posedge clk_host) begin
    if (monitor_enable && scan_out !== 8'h00) begin
      fail($sformatf("scan_out %02h in functional mode", scan_out));
    end
  end

  // RESULT
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (t=%0.3f ns)", message, $realtime);
  endfunction

  initial begin : verdict
    int total;
    while (!run_over) @(run_over);
    host_cycles(4);
    total = errors + stream_errors + axil_errors;
    if (total == 0) begin
      $display("BENCH INFO %s: %0d clk_adc cycles, %0.1f ns", test_name, adc_cycle, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run ending with %s: %0d errors (%0d bench, %0d stream, %0d axi4-lite)", test_name, total, errors,
               stream_errors, axil_errors);
    end
    $finish;
  end

  // The verdict process ends the run, and the process that stops it waits for ever, so nothing it would do next runs.
  task automatic stop_run(input string message);
    fail(message);
    run_over = 1'b1;
    while (run_over) @(run_over);
  endtask

  function automatic void check_value(input string what, input longint actual, input longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
    end
  endfunction

  // WAITS
  // A process that sits in wait() is resumed at every evaluation of the model, which cost a fifth of the run time with
  // ten such processes, so long waits are event controls in a loop.
  task automatic host_cycles(input int count);
    repeat (count) @(negedge clk_host);
  endtask

  task automatic adc_cycles(input int count);
    repeat (count) @(negedge clk_adc);
  endtask

  // Requests are driven on the falling clk_host edge, so the tasks begin on one.
  task automatic host_align();
    if ($realtime != last_host_negedge || clk_host !== 1'b0) begin
      @(negedge clk_host);
    end
  endtask

  // SAMPLE STREAM
  function automatic logic [63:0] synthetic_word(input int seed, input longint index);
    logic [31:0] mixed;
    logic [31:0] other;
    mixed = 32'(index) * 32'h9E37_79B1 + 32'(seed) * 32'h85EB_CA77 + 32'h1234_5677;
    mixed = mixed ^ (mixed >> 15);
    other = mixed * 32'hC2B2_AE3D;
    other = other ^ (other >> 13);
    return {mixed, other};
  endfunction

  function automatic logic [63:0] source_word(input int source, input int seed, input longint index);
    if (source == SOURCE_CASE) begin
      if (index < 0 || index >= longint'(stream_length)) begin
        return 64'h0;
      end
      return stream_memory[index];
    end
    if (source == SOURCE_SYNTHETIC) begin
      return synthetic_word(seed, index);
    end
    return 64'h0;
  endfunction

  initial begin
    adc_data = 64'h0;
    adc_valid = 1'b0;
    adc_trigger = 1'b0;
    stream_request = 1'b0;
    stream_running = 1'b0;
    stream_index = 0;
    trigger_cycle = 0;
  end

  always @(negedge clk_adc) begin
    adc_trigger = 1'b0;
    adc_valid = 1'b1;
    if (stream_request) begin
      stream_request = 1'b0;
      stream_running = 1'b1;
      stream_index = 0;
      adc_trigger = 1'b1;
      trigger_cycle = adc_cycle + 1;
    end
    if (stream_running) begin
      adc_data = source_word(stream_source, stream_seed, longint'(stream_index));
      adc_valid = !valid_gaps || gap_valid(longint'(stream_index));
      stream_index++;
      if (stream_source == SOURCE_CASE && stream_index >= stream_length) begin
        stream_running = 1'b0;
      end
    end else begin
      adc_data = 64'h0;
    end
  end

  task automatic start_stream(input int source, input int seed);
    stream_running = 1'b0;
    stream_source = source;
    stream_seed = seed;
    stream_request = 1'b1;
    while (stream_request) @(stream_request);
  endtask

  task automatic stop_stream();
    @(negedge clk_adc);
    stream_running = 1'b0;
  endtask

  // STREAM READY
  initial begin
    m_axis_tready = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_count = 0;
    stall_left = 0;
  end

  always @(negedge clk_host) begin
    case (ready_mode)
      READY_ALWAYS: begin
        m_axis_tready = 1'b1;
      end
      READY_LOW: begin
        m_axis_tready = 1'b0;
      end
      READY_COUNT: begin
        m_axis_tready = (stream_beats.size() < ready_count);
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready = 1'b0;
        end else begin
          int draw;
          draw = $urandom_range(99, 0);
          if (draw < 4) begin
            stall_left = $urandom_range(40, 8);
          end
          m_axis_tready = (draw >= 35);
        end
      end
    endcase
  end

  // AXI4-LITE MASTER
  // One process drives each channel pair and takes one request at a time from the variables below, so the timed code
  // exists once and the tasks that tests call only hand over a request and wait for its end. A write presents AW and W with
  // data_lag cycles between them (W later when positive, AW later when negative) and holds bready low for response_stall
  // cycles after bvalid (for ever when negative). A host reset drops the access, as the host fabric in the same reset does.
  task automatic write_transfer();
    int   cycle;
    int   stall_count;
    bit   address_sent;
    bit   data_sent;
    bit   address_fire;
    bit   data_fire;
    bit   response_fire;
    host_align();
    write_outcome.response = 2'b11;
    write_outcome.data = 32'h0;
    write_outcome.accept_time = 0.0;
    write_outcome.response_time = 0.0;
    write_outcome.aborted = 1'b0;
    write_outcome.response_seen = 1'b0;
    cycle = 0;
    stall_count = 0;
    address_sent = 1'b0;
    data_sent = 1'b0;
    if (write_lag >= 0) begin
      s_axil_awaddr = write_address;
      s_axil_awvalid = 1'b1;
    end
    if (write_lag <= 0) begin
      s_axil_wdata = write_value;
      s_axil_wstrb = write_strobe;
      s_axil_wvalid = 1'b1;
    end
    s_axil_bready = (write_stall == 0);
    forever begin
      @(posedge clk_host);
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      response_fire = s_axil_bvalid && s_axil_bready;
      if (address_fire || data_fire) begin
        write_outcome.accept_time = $realtime;
      end
      if (s_axil_bvalid && !write_outcome.response_seen) begin
        write_outcome.response_seen = 1'b1;
        write_outcome.response_time = $realtime;
      end
      if (response_fire) begin
        write_outcome.response = s_axil_bresp;
      end
      @(negedge clk_host);
      if (!rst_host_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        write_outcome.aborted = 1'b1;
        return;
      end
      cycle++;
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        address_sent = 1'b1;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
        data_sent = 1'b1;
      end
      if (response_fire) begin
        s_axil_bready = 1'b0;
        if (!address_sent || !data_sent) begin
          fail($sformatf("write response at 0x%03h before its address and data were accepted", write_address));
        end
        return;
      end
      if (!address_sent && !s_axil_awvalid && cycle >= -write_lag) begin
        s_axil_awaddr = write_address;
        s_axil_awvalid = 1'b1;
      end
      if (!data_sent && !s_axil_wvalid && cycle >= write_lag) begin
        s_axil_wdata = write_value;
        s_axil_wstrb = write_strobe;
        s_axil_wvalid = 1'b1;
      end
      if (s_axil_bvalid && !s_axil_bready && write_stall > 0) begin
        stall_count++;
        if (stall_count >= write_stall) begin
          s_axil_bready = 1'b1;
        end
      end
      if (cycle > AXIL_TIMEOUT_CYCLES) begin
        stop_run($sformatf("write to 0x%03h not completed in %0d clk_host cycles", write_address, AXIL_TIMEOUT_CYCLES));
      end
    end
  endtask

  task automatic read_transfer();
    int   cycle;
    int   stall_count;
    bit   address_sent;
    bit   address_fire;
    bit   response_fire;
    host_align();
    read_outcome.response = 2'b11;
    read_outcome.data = 32'h0;
    read_outcome.accept_time = 0.0;
    read_outcome.response_time = 0.0;
    read_outcome.aborted = 1'b0;
    read_outcome.response_seen = 1'b0;
    cycle = 0;
    stall_count = 0;
    address_sent = 1'b0;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = (read_stall == 0);
    forever begin
      @(posedge clk_host);
      address_fire = s_axil_arvalid && s_axil_arready;
      response_fire = s_axil_rvalid && s_axil_rready;
      if (address_fire) begin
        read_outcome.accept_time = $realtime;
      end
      if (s_axil_rvalid && !read_outcome.response_seen) begin
        read_outcome.response_seen = 1'b1;
        read_outcome.response_time = $realtime;
      end
      if (response_fire) begin
        read_outcome.response = s_axil_rresp;
        read_outcome.data = s_axil_rdata;
      end
      @(negedge clk_host);
      if (!rst_host_n) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        read_outcome.aborted = 1'b1;
        return;
      end
      cycle++;
      if (address_fire) begin
        s_axil_arvalid = 1'b0;
        address_sent = 1'b1;
      end
      if (response_fire) begin
        s_axil_rready = 1'b0;
        if (!address_sent) begin
          fail($sformatf("read response at 0x%03h before its address was accepted", read_address));
        end
        return;
      end
      if (s_axil_rvalid && !s_axil_rready && read_stall > 0) begin
        stall_count++;
        if (stall_count >= read_stall) begin
          s_axil_rready = 1'b1;
        end
      end
      if (cycle > AXIL_TIMEOUT_CYCLES) begin
        stop_run($sformatf("read of 0x%03h not completed in %0d clk_host cycles", read_address, AXIL_TIMEOUT_CYCLES));
      end
    end
  endtask

  initial begin : write_master
    forever begin
      while (!write_pending) @(write_pending);
      write_transfer();
      write_pending = 1'b0;
    end
  end

  initial begin : read_master
    forever begin
      while (!read_pending) @(read_pending);
      read_transfer();
      read_pending = 1'b0;
    end
  end

  task automatic write_access(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input int data_lag, input int response_stall, output access_t access);
    if (write_pending) begin
      fail($sformatf("write to 0x%03h offered while another write runs", address));
    end
    while (write_pending) @(write_pending);
    write_address = address;
    write_value = value;
    write_strobe = strobe;
    write_lag = data_lag;
    write_stall = response_stall;
    write_pending = 1'b1;
    while (write_pending) @(write_pending);
    access = write_outcome;
  endtask

  task automatic read_access(input logic [11:0] address, input int response_stall, output access_t access);
    if (read_pending) begin
      fail($sformatf("read of 0x%03h offered while another read runs", address));
    end
    while (read_pending) @(read_pending);
    read_address = address;
    read_stall = response_stall;
    read_pending = 1'b1;
    while (read_pending) @(read_pending);
    access = read_outcome;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    access_t access;
    write_access(address, value, 4'hF, 0, 0, access);
    if (access.aborted || access.response != RESPONSE_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d", value, address, access.response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    access_t access;
    read_access(address, 0, access);
    if (access.aborted || access.response != RESPONSE_OKAY) begin
      fail($sformatf("read of 0x%03h answered %0d", address, access.response));
    end
    value = access.data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
    end
  endtask

  task automatic read_time(input logic [11:0] address, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(address, low);
    read_register(address + 12'h004, high);
    value = {high[15:0], low};
  endtask

  task automatic write_time(input logic [11:0] address, input logic [47:0] value, input logic [1:0] sample);
    write_register(address, value[31:0]);
    write_register(address + 12'h004, {14'h0, sample, value[47:32]});
  endtask

  // RESET AND IDENTITY
  task automatic initial_reset();
    rst_adc_n = 1'b0;
    rst_host_n = 1'b0;
    s_axil_awaddr = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 8'h00;
    adc_cycles(24);
    host_cycles(24);
    rst_adc_n = 1'b1;
    host_cycles(1);
    rst_host_n = 1'b1;
    adc_cycles(20);
    host_cycles(20);
    monitor_enable = 1'b1;
  endtask

  task automatic check_identity();
    logic [31:0] value;
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    read_register(ADDRESS_HWCONFIG, value);
    lanes = int'(value[7:0]);
    if (lanes < 24 || lanes > 48 || lanes % 4 != 0) begin
      stop_run($sformatf("HWCONFIG gives %0d lanes, outside 24 to 48 in steps of 4", lanes));
    end
    check_value("HWCONFIG capture banks", value[11:8], 8);
    check_value("HWCONFIG CIR banks", value[15:12], 4);
    check_value("HWCONFIG soft-symbol banks", value[19:16], 4);
    check_value("HWCONFIG unused bits", value[31:20], 0);
    passes = (CIR_TAPS + lanes - 1) / lanes;
    $display("BENCH INFO %0d lanes, %0d passes", lanes, passes);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after reset");
  endtask

  // STATUS
  task automatic wait_busy(input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      reads++;
      if (reads > 200) begin
        stop_run($sformatf("%s: STATUS.busy never set", what));
      end
    end while (!status[0]);
  endtask

  // A pause between polls suits a long operation whose end no check times
  task automatic wait_idle(input string what, input int limit, output logic [31:0] status, input int pause = 0);
    int reads;
    reads = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      reads++;
      if (reads > limit) begin
        stop_run($sformatf("%s: still busy after %0d STATUS reads (0x%08h)", what, reads, status));
      end
      if (status[0] && pause > 0) begin
        host_cycles(pause);
      end
    end while (status[0]);
  endtask

  task automatic wait_records(input int count, input string what);
    int cycles;
    cycles = 0;
    while (stream_records + stream_aborts < count) begin
      host_cycles(1);
      cycles++;
      if (cycles > 40000) begin
        stop_run($sformatf("%s: %0d of %0d records arrived", what, stream_records + stream_aborts, count));
      end
    end
  endtask

  // CASE FILES
  function automatic string case_path(input string file);
    return {"tests/cases/", case_name, "/", file};
  endfunction

  task automatic load_parameters();
    int     file;
    int     count;
    string  line;
    string  key;
    longint value;
    parameters.delete();
    file = $fopen(case_path("params.txt"), "r");
    if (file == 0) begin
      stop_run({"cannot open ", case_path("params.txt")});
    end
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 0) begin
        count = $sscanf(line, "%s %d", key, value);
        if (count == 2) begin
          parameters[key] = value;
        end else if (line.len() > 1) begin
          fail({"unparsed line in params.txt: ", line});
        end
      end
    end
    $fclose(file);
  endtask

  function automatic longint parameter_value(input string key);
    if (!parameters.exists(key)) begin
      fail({"params.txt has no ", key});
      return 0;
    end
    return parameters[key];
  endfunction

  task automatic load_stream();
    int file;
    for (int index = 0; index < STREAM_WORDS_MAX; index++) begin
      stream_memory[index] = 64'h0;
    end
    file = $fopen(case_path("stream.hex"), "r");
    if (file == 0) begin
      stop_run({"cannot open ", case_path("stream.hex")});
    end
    $fclose(file);
    $readmemh(case_path("stream.hex"), stream_memory);
    stream_length = int'(parameter_value("stream_words"));
    if (stream_length <= 0 || stream_length > STREAM_WORDS_MAX) begin
      stop_run($sformatf("stream_words %0d out of range", stream_length));
    end
  endtask

  task automatic load_cir();
    int          file;
    int          count;
    int          taps;
    string       line;
    logic [63:0] word;
    file = $fopen(case_path("cir.hex"), "r");
    if (file == 0) begin
      stop_run({"cannot open ", case_path("cir.hex")});
    end
    taps = 0;
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 1) begin
        count = $sscanf(line, "%h", word);
        if (count != 1 || taps >= CIR_TAPS) begin
          fail({"unparsed or extra line in cir.hex: ", line});
        end else begin
          cir_expected[taps] = word;
          taps++;
        end
      end
    end
    $fclose(file);
    if (taps != CIR_TAPS) begin
      fail($sformatf("cir.hex has %0d taps", taps));
    end
  endtask

  task automatic load_fingers();
    int    file;
    int    count;
    int    finger;
    string line;
    file = $fopen(case_path("fingers.txt"), "r");
    if (file == 0) begin
      stop_run({"cannot open ", case_path("fingers.txt")});
    end
    finger = 0;
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 1) begin
        if (finger >= 4) begin
          fail({"extra line in fingers.txt: ", line});
        end else begin
          count = $sscanf(line, "%d %d %d %d %d", finger_valid[finger], finger_tap[finger], finger_i[finger],
                          finger_q[finger], finger_magnitude[finger]);
          if (count != 5) begin
            fail({"unparsed line in fingers.txt: ", line});
          end
          finger++;
        end
      end
    end
    $fclose(file);
    if (finger != 4) begin
      fail($sformatf("fingers.txt has %0d fingers", finger));
    end
  endtask

  task automatic load_soft(input string file_name);
    int    file;
    int    count;
    int    half;
    int    polarity;
    int    value0;
    int    value1;
    string line;
    string key;
    file = $fopen(case_path(file_name), "r");
    if (file == 0) begin
      stop_run({"cannot open ", case_path(file_name)});
    end
    soft_symbols = -1;
    soft_half.delete();
    soft_polarity.delete();
    soft_value0.delete();
    soft_value1.delete();
    soft_saturations = -1;
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 1) begin
        if (soft_symbols < 0) begin
          count = $sscanf(line, "%s %d", key, soft_symbols);
          if (count != 2 || key != "symbols") begin
            stop_run({"soft.txt does not begin with its symbol count: ", line});
          end
        end else if (soft_half.size() == 0 && soft_saturations < 0 && line.substr(0, 10) == "saturations") begin
          count = $sscanf(line, "%s %d", key, soft_saturations);
          if (count != 2) begin
            fail({"unparsed line in soft.txt: ", line});
          end
        end else begin
          if (soft_saturations < 0) begin
            count = $sscanf(line, "%d %d", half, polarity);
          end else begin
            count = $sscanf(line, "%d %d %d %d", half, polarity, value0, value1);
          end
          if (count != (soft_saturations < 0 ? 2 : 4)) begin
            fail({"unparsed line in soft.txt: ", line});
          end
          soft_half.push_back(half);
          soft_polarity.push_back(polarity);
          if (soft_saturations >= 0) begin
            soft_value0.push_back(value0);
            soft_value1.push_back(value1);
          end
        end
      end
    end
    $fclose(file);
    if (soft_half.size() != soft_symbols) begin
      fail($sformatf("soft.txt announces %0d symbols and gives %0d", soft_symbols, soft_half.size()));
    end
  endtask

  task automatic load_pulse();
    int     file;
    int     count;
    string  line;
    string  key;
    longint expected;
    longint tolerance;
    file = $fopen(case_path("pulse.txt"), "r");
    if (file == 0) begin
      stop_run({"cannot open ", case_path("pulse.txt")});
    end
    pulse_expected.delete();
    pulse_tolerance.delete();
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 1) begin
        count = $sscanf(line, "%s %d %d", key, expected, tolerance);
        if (count != 3) begin
          fail({"unparsed line in pulse.txt: ", line});
        end else begin
          pulse_expected[key] = expected;
          pulse_tolerance[key] = tolerance;
        end
      end
    end
    $fclose(file);
  endtask

  // RECORD CHECKS
  function automatic logic [63:0] expected_capture_word(input int word);
    return source_word(capture_source, capture_seed, longint'(capture_delay) + longint'(word));
  endfunction

  function automatic void check_header(input int position, input logic [3:0] kind, input int length, input logic [47:0] stamp);
    logic [64:0] beat;
    if (position >= stream_beats.size()) begin
      fail($sformatf("stream ends where the type %0d header was due (word %0d)", kind, position));
      return;
    end
    beat = stream_beats[position];
    if (beat[3:0] != kind || int'(beat[15:4]) != length || beat[63:16] != stamp) begin
      fail($sformatf("header %016h at word %0d, expected type %0d, length %0d, time stamp %0d", beat[63:0], position, kind,
                     length, stamp));
    end
    if (beat[64] != (length == 0)) begin
      fail($sformatf("tlast %0d on the type %0d header", beat[64], kind));
    end
  endfunction

  function automatic logic [64:0] payload_beat(input int position, input int word, input int length);
    logic [64:0] beat;
    if (position + 1 + word >= stream_beats.size()) begin
      return {1'b0, 64'h0};
    end
    beat = stream_beats[position + 1 + word];
    if (beat[64] != (word == length - 1)) begin
      fail($sformatf("tlast %0d on payload word %0d of %0d", beat[64], word, length));
    end
    return beat;
  endfunction

  function automatic int check_capture_record(input int position);
    logic [64:0] beat;
    int          mismatches;
    mismatches = 0;
    check_header(position, TYPE_CAPTURE, WINDOW_WORDS, capture_first);
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      beat = payload_beat(position, word, WINDOW_WORDS);
      if (beat[63:0] !== expected_capture_word(word)) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("capture word %0d is %016h, expected %016h", word, beat[63:0], expected_capture_word(word)));
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%0d capture words differ", mismatches));
    end
    return position + 1 + WINDOW_WORDS;
  endfunction

  function automatic int check_cir_record(input int position);
    logic [64:0] beat;
    int          mismatches;
    mismatches = 0;
    check_header(position, TYPE_CIR, CIR_TAPS, capture_first);
    for (int tap = 0; tap < CIR_TAPS; tap++) begin
      beat = payload_beat(position, tap, CIR_TAPS);
      if (beat[63:0] !== cir_expected[tap]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("CIR tap %0d is %016h, expected %016h", tap, beat[63:0], cir_expected[tap]));
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%0d of 1024 CIR taps differ", mismatches));
    end
    return position + 1 + CIR_TAPS;
  endfunction

  function automatic int check_fingers_record(input int position, input bit known);
    logic [64:0] beat;
    check_header(position, TYPE_FINGERS, 4, capture_first);
    for (int finger = 0; finger < 4; finger++) begin
      beat = payload_beat(position, finger, 4);
      if (known) begin
        if (beat[63] != finger_valid[finger][0] || beat[49:40] != 10'(finger_tap[finger]) ||
            beat[39:20] != 20'(finger_q[finger]) || beat[19:0] != 20'(finger_i[finger])) begin
          fail($sformatf("fingers record word %0d is %016h, expected valid %0d tap %0d I %0d Q %0d", finger, beat[63:0],
                         finger_valid[finger], finger_tap[finger], finger_i[finger], finger_q[finger]));
        end
      end
    end
    return position + 5;
  endfunction

  function automatic int check_pulse_record(input int position, input logic [47:0] stamp, input logic [31:0] registers [6]);
    logic [64:0] beat;
    check_header(position, TYPE_PULSE, 4, stamp);
    beat = payload_beat(position, 0, 4);
    if (beat[15:0] != registers[0][15:0] || beat[39:16] != registers[1][23:0]) begin
      fail($sformatf("pulse record word 0 is %016h, CARRIER_STEP 0x%08h, CLOCK_DRIFT 0x%08h", beat[63:0], registers[0],
                     registers[1]));
    end
    beat = payload_beat(position, 1, 4);
    if (beat[15:0] != registers[2][15:0] || beat[25:16] != registers[3][9:0] || beat[39:32] != registers[3][23:16]) begin
      fail($sformatf("pulse record word 1 is %016h, PULSE_CORRELATION 0x%08h, TRACK_POSITION 0x%08h", beat[63:0],
                     registers[2], registers[3]));
    end
    beat = payload_beat(position, 2, 4);
    if (beat[31:0] != registers[4]) begin
      fail($sformatf("pulse record word 2 is %016h, PULSE_ENERGY_SIGNAL 0x%08h", beat[63:0], registers[4]));
    end
    beat = payload_beat(position, 3, 4);
    if (beat[31:0] != registers[5]) begin
      fail($sformatf("pulse record word 3 is %016h, PULSE_ENERGY_REFERENCE 0x%08h", beat[63:0], registers[5]));
    end
    return position + 5;
  endfunction

  function automatic int check_soft_record(input int position, input logic [47:0] stamp, input int symbols, input bit known);
    logic [64:0]     beat;
    int              words;
    int              symbol;
    int              half;
    int              polarity;
    int              mismatches;
    int              value_mismatches;
    logic signed [7:0] metric0;
    logic signed [7:0] metric1;
    int              magnitude0;
    int              magnitude1;
    words = (symbols + 3) / 4;
    mismatches = 0;
    value_mismatches = 0;
    check_header(position, TYPE_SOFT, words, stamp);
    for (int word = 0; word < words; word++) begin
      beat = payload_beat(position, word, words);
      for (int slot = 0; slot < 4; slot++) begin
        symbol = 4 * word + slot;
        metric0 = beat[16 * slot +: 8];
        metric1 = beat[16 * slot + 8 +: 8];
        if (symbol >= symbols) begin
          if (beat[16 * slot +: 16] != 16'h0) begin
            fail($sformatf("soft slot %0d past the last symbol is %04h", symbol, beat[16 * slot +: 16]));
          end
        end else if (known) begin
          magnitude0 = (metric0 < 0) ? -int'(metric0) : int'(metric0);
          magnitude1 = (metric1 < 0) ? -int'(metric1) : int'(metric1);
          half = (magnitude1 > magnitude0) ? 1 : 0;
          polarity = ((half == 1 ? metric1 : metric0) < 0) ? 1 : 0;
          if (half != soft_half[symbol] || polarity != soft_polarity[symbol]) begin
            mismatches++;
            if (mismatches <= 8) begin
              fail($sformatf("soft symbol %0d (metrics %0d, %0d) decides half %0d polarity %0d, expected %0d %0d", symbol,
                             metric0, metric1, half, polarity, soft_half[symbol], soft_polarity[symbol]));
            end
          end
          if (symbol < soft_value0.size() && (int'(metric0) != soft_value0[symbol] || int'(metric1) != soft_value1[symbol]))
          begin
            value_mismatches++;
            if (value_mismatches <= 8) begin
              fail($sformatf("soft symbol %0d has metrics %0d, %0d, expected exactly %0d, %0d", symbol, metric0, metric1,
                             soft_value0[symbol], soft_value1[symbol]));
            end
          end
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%0d of %0d soft decisions differ", mismatches, symbols));
    end
    if (value_mismatches > 8) begin
      fail($sformatf("%0d of %0d exact soft symbols differ", value_mismatches, symbols));
    end
    return position + 1 + words;
  endfunction

  // CASE RUN
  // Capture, CIR, search, tracking, pulse, demodulation and dump on one case, with every result checked against the model.
  task automatic run_case(input bit override_command, input logic [6:0] command_bits, input logic [4:0] select_bits,
                          input bit print_figures);
    logic [6:0]  command;
    logic [4:0]  select;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] cir_cycles;
    logic [31:0] pulse_registers [6];
    logic [47:0] track_time;
    logic [47:0] demod_time;
    logic [47:0] register_time;
    access_t     access;
    int          operation;
    int          reads;
    int          pause;
    int          position;
    int          demod_symbols;
    int          record_count;
    bit          capture_over;
    bit          cir_seen;
    bit          cir_over;
    realtime     before_cir_accept;
    realtime     first_cir_response;
    realtime     last_cir_accept;
    realtime     after_cir_response;
    realtime     previous_accept;
    bit          pulse_seen;
    bit          pulse_over;
    bit          pulse_figure_seen;
    realtime     last_pulse_accept;
    realtime     after_pulse_response;
    realtime     pulse_figure_accept;
    access_t     figure_access;
    longint      lower;
    longint      upper;
    longint      difference;
    longint      tolerance;
    int          cir_passes;
    bit          prior;
    logic [47:0] trigger_time;
    int          errors_before;

    errors_before = errors;
    load_parameters();
    load_stream();
    command = override_command ? command_bits : 7'(parameter_value("command"));
    select = override_command ? select_bits : 5'(parameter_value("dump_select"));
    if (command[COMMAND_CIR] && select[SELECT_CIR]) begin
      load_cir();
    end
    if (command[COMMAND_SEARCH]) begin
      load_fingers();
    end
    if (command[COMMAND_DEMODULATE]) begin
      load_soft("soft.txt");
    end
    if (command[COMMAND_TRACK] || command[COMMAND_PULSE]) begin
      load_pulse();
    end
    if (lanes < parameter_value("lanes_min")) begin
      stop_run($sformatf("case %s needs %0d lanes, the design has %0d", case_name, parameter_value("lanes_min"), lanes));
    end
    watchdog_cycles = adc_cycle + longint'(stream_length) + 120000;

    // CONFIGURATION
    capture_delay = int'(parameter_value("capture_delay"));
    write_register(ADDRESS_CAPTURE_MODE, 32'h1);
    write_register(ADDRESS_CAPTURE_DELAY, 32'(capture_delay));
    write_register(ADDRESS_CODE_PLUS, 32'(parameter_value("code_plus")));
    write_register(ADDRESS_CODE_MINUS, 32'(parameter_value("code_minus")));
    // A pass count of 0, or one above the whole CIR, runs every pass
    cir_passes = parameters.exists("cir_passes") ? int'(parameter_value("cir_passes")) : 0;
    if (cir_passes == 0 || cir_passes > passes) begin
      cir_passes = passes;
    end
    write_register(ADDRESS_CIR_START, {10'd0, 6'(parameters.exists("cir_passes") ? parameter_value("cir_passes") : 0), 5'd0,
                                       11'(parameter_value("cir_start"))});
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'(parameter_value("search_threshold")));
    write_register(ADDRESS_WEIGHT_SHIFT, 32'(parameter_value("weight_shift")));
    write_register(ADDRESS_TRACK_CONTROL, {16'(parameter_value("track_threshold")), 16'(parameter_value("track_symbols"))});
    write_register(ADDRESS_PULSE_SHAPE0, 32'(parameter_value("pulse_shape0")));
    write_register(ADDRESS_PULSE_SHAPE1, 32'(parameter_value("pulse_shape1")));
    write_register(ADDRESS_PULSE_SHAPE2, 32'(parameter_value("pulse_shape2")));
    write_register(ADDRESS_PULSE_START, 32'(parameter_value("pulse_start")));
    write_register(ADDRESS_DEMOD_FRAME, 32'(parameter_value("demod_frame")));
    write_register(ADDRESS_DEMOD_SEED, 32'(parameter_value("demod_seed")));
    write_register(ADDRESS_DEMOD_SHIFT, 32'(parameter_value("demod_shift")));
    write_register(ADDRESS_DEMOD_CORRECTION, 32'(parameter_value("demod_correction")));
    write_register(ADDRESS_CARRIER_OVERRIDE, 32'(parameter_value("carrier_override")));
    write_register(ADDRESS_DRIFT_OVERRIDE, 32'(parameter_value("drift_override")));
    write_register(ADDRESS_DUMP_SELECT, 32'(select));
    if (errors != errors_before) begin
      stop_run("case files or configuration incomplete");
    end

    // PRIOR CIR
    // A case on a next frame first runs a whole CIR on the frame before it, so that the CIR banks hold older taps
    // beyond the later CIR's passes. The later frame is then captured at a time stamp.
    prior = parameters.exists("prior_capture_delay");
    if (prior) begin
      write_register(ADDRESS_CAPTURE_DELAY, 32'(parameter_value("prior_capture_delay")));
      write_register(ADDRESS_CIR_START, 32'(parameter_value("prior_cir_start")));
      write_register(ADDRESS_COMMAND, (32'h1 << COMMAND_CAPTURE) | (32'h1 << COMMAND_CIR));
      wait_busy("prior capture");
      start_stream(SOURCE_CASE, 0);
      wait_idle("prior CIR", 2000000, status);
      check_value("STATUS.done flags of the prior CIR", status[22:16], 7'h03);
      check_value("STATUS.late_start of the prior CIR", status[2], 0);
      read_time(ADDRESS_CAPTURE_FIRST_LO, capture_first);
      trigger_time = capture_first - 48'(parameter_value("prior_capture_delay"));
      write_register(ADDRESS_CAPTURE_MODE, 32'h0);
      write_time(ADDRESS_CAPTURE_TIME_LO, trigger_time + 48'(capture_delay), 2'b00);
      write_register(ADDRESS_CIR_START, {10'd0, 6'(parameter_value("cir_passes")), 5'd0, 11'(parameter_value("cir_start"))});
      $display("BENCH INFO prior CIR done, later capture at time stamp %0d", trigger_time + 48'(capture_delay));
    end

    // COMMAND AND FRAME
    stream_beats.delete();
    write_register(ADDRESS_COMMAND, 32'(command));
    if (command[COMMAND_CAPTURE]) begin
      wait_busy("capture");
      read_register(ADDRESS_STATUS, status);
      check_value("STATUS.operation while the capture waits for the trigger", status[10:8], OPERATION_CAPTURE);
    end
    if (!prior) begin
      start_stream(SOURCE_CASE, 0);
    end
    capture_source = SOURCE_CASE;
    capture_seed = 0;
    $display("BENCH INFO %s: command 0x%02h, trigger at clk_adc cycle %0d", case_name, command, trigger_cycle);

    // The CIR's length is bounded by the STATUS reads that bracket its start and its end: a read returns STATUS from some
    // time between its address handshake and its response.
    capture_over = !command[COMMAND_CAPTURE];
    cir_seen = 1'b0;
    cir_over = 1'b0;
    previous_accept = $realtime;
    before_cir_accept = $realtime;
    first_cir_response = 0.0;
    last_cir_accept = 0.0;
    after_cir_response = 0.0;
    pulse_seen = 1'b0;
    pulse_over = 1'b0;
    pulse_figure_seen = 1'b0;
    last_pulse_accept = 0.0;
    after_pulse_response = 0.0;
    pulse_figure_accept = 0.0;
    reads = 0;
    do begin
      read_access(ADDRESS_STATUS, 0, access);
      if (access.response != RESPONSE_OKAY) begin
        fail("STATUS read answered SLVERR");
      end
      status = access.data;
      operation = int'(status[10:8]);
      reads++;
      if (operation == OPERATION_CIR) begin
        if (!cir_seen) begin
          cir_seen = 1'b1;
          before_cir_accept = previous_accept;
          first_cir_response = access.response_time;
        end
        last_cir_accept = access.accept_time;
      end else if (cir_seen && !cir_over) begin
        cir_over = 1'b1;
        after_cir_response = access.response_time;
      end
      if (operation == OPERATION_PULSE) begin
        pulse_seen = 1'b1;
        last_pulse_accept = access.accept_time;
      end else if (pulse_seen && !pulse_over) begin
        pulse_over = 1'b1;
        after_pulse_response = access.response_time;
      end
      if (pulse_over && !pulse_figure_seen) begin
        read_access(ADDRESS_PULSE_CORRELATION, 0, figure_access);
        if (figure_access.data != 32'h0) begin
          pulse_figure_seen = 1'b1;
          pulse_figure_accept = figure_access.accept_time;
        end
      end
      previous_accept = access.accept_time;
      if (!capture_over && (operation != OPERATION_CAPTURE || !status[0])) begin
        capture_over = 1'b1;
        read_time(ADDRESS_CAPTURE_FIRST_LO, capture_first);
        track_time = capture_first - 48'(capture_delay) + 48'(parameter_value("track_word"));
        demod_time = capture_first - 48'(capture_delay) + 48'(parameter_value("demod_word"));
        if (command[COMMAND_TRACK]) begin
          write_time(ADDRESS_TRACK_TIME_LO, track_time, 2'b00);
        end
        if (command[COMMAND_DEMODULATE]) begin
          write_time(ADDRESS_DEMOD_TIME_LO, demod_time, 2'(parameter_value("demod_sample")));
        end
        $display("BENCH INFO capture word 0 at time stamp %0d", capture_first);
      end
      if (reads > 2000000) begin
        stop_run("command never finished");
      end

      // Polls thin out where no end is timed: tracking, demodulation, and a CIR until shortly before the time of its
      // passes at 1,240 cycles each, so the reads that bracket both ends of the CIR stay dense.
      pause = 0;
      if (operation == OPERATION_TRACK || operation == OPERATION_DEMODULATE) begin
        pause = POLL_PAUSE_CYCLES;
      end else if (operation == OPERATION_CIR && cir_seen) begin
        pause = int'((first_cir_response + real'(PASS_CYCLES * cir_passes - CIR_POLL_GUARD) * adc_period - $realtime) /
                     host_period);
        if (pause > POLL_PAUSE_CYCLES) begin
          pause = POLL_PAUSE_CYCLES;
        end
      end
      if (status[0] && pause > 0) begin
        host_cycles(pause);
      end
    end while (status[0]);
    if (!capture_over) begin
      read_time(ADDRESS_CAPTURE_FIRST_LO, capture_first);
    end

    // STATUS AND COUNTS
    check_value("STATUS.done flags", status[22:16], command);
    check_value("STATUS.operation when idle", status[10:8], OPERATION_IDLE);
    check_value("STATUS.rejected", status[1], 0);
    check_value("STATUS.late_start", status[2], 0);
    for (int operation_index = 0; operation_index < 7; operation_index++) begin
      read_register(ADDRESS_CYCLES_BASE + 12'(4 * operation_index), value);
      $display("BENCH INFO CYCLES_%0d = %0d", operation_index, value);
      if (operation_index == COMMAND_CIR) begin
        cir_cycles = value;
      end
      if (operation_index == COMMAND_SEARCH && command[COMMAND_SEARCH]) begin
        check_value("CYCLES_2 (search)", value, SEARCH_CYCLES);
      end
      if (operation_index == COMMAND_PULSE && command[COMMAND_PULSE] && command[COMMAND_TRACK]) begin
        check_value("CYCLES_4 (pulse after tracking)", value, PULSE_AFTER_TRACK_CYCLES);
      end
    end
    if (command[COMMAND_CIR]) begin
      if (cir_cycles > PASS_CYCLES_LIMIT * cir_passes || cir_cycles < PASS_CYCLES * cir_passes) begin
        fail($sformatf("CYCLES_1 = %0d outside %0d to %0d (1,240 to 1,245 cycles a pass, %0d passes)", cir_cycles,
                       PASS_CYCLES * cir_passes, PASS_CYCLES_LIMIT * cir_passes, cir_passes));
      end
      if (!cir_seen || !cir_over) begin
        fail("STATUS never showed the CIR running");
      end else begin
        lower = longint'((last_cir_accept - first_cir_response) / adc_period) - 16;
        upper = longint'((after_cir_response - before_cir_accept) / adc_period) + 16;
        $display("BENCH INFO CIR seen running for %0d to %0d clk_adc cycles at the ports, CYCLES_1 = %0d", lower, upper,
                 cir_cycles);
        if (longint'(cir_cycles) < lower || longint'(cir_cycles) > upper) begin
          fail($sformatf("CYCLES_1 = %0d disagrees with the %0d to %0d cycles seen at the ports", cir_cycles, lower, upper));
        end
      end
      if (print_figures) begin
        $display("FIGURE cir_cycles %0d", cir_cycles);
        $display("FIGURE cir_passes %0d", passes);
      end
    end

    // FINGERS
    if (command[COMMAND_SEARCH]) begin
      for (int finger = 0; finger < 4; finger++) begin
        expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger),
                        finger_valid[finger] != 0 ? {1'b1, 21'h0, 10'(finger_tap[finger])} : 32'h0,
                        $sformatf("FINGER%0d_TAP", finger));
        expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 4), 32'(signed'(20'(finger_i[finger]))),
                        $sformatf("FINGER%0d_I", finger));
        expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 8), 32'(signed'(20'(finger_q[finger]))),
                        $sformatf("FINGER%0d_Q", finger));
        expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 12), 32'(finger_magnitude[finger]),
                        $sformatf("FINGER%0d_MAGNITUDE", finger));
      end
    end

    // PULSE FIGURES
    if (pulse_figure_seen) begin
      $display("BENCH INFO PULSE_CORRELATION written %0d to %0d clk_adc cycles after the pulse operation ended",
               longint'((pulse_figure_accept - after_pulse_response) / adc_period),
               longint'((pulse_figure_accept - last_pulse_accept) / adc_period));
    end

    // CARRIER_STEP to PULSE_ENERGY_REFERENCE are consecutive words
    for (int index = 0; index < 6; index++) begin
      read_register(ADDRESS_CARRIER_STEP + 12'(4 * index), pulse_registers[index]);
    end
    $display("BENCH INFO CARRIER_STEP %0d, CLOCK_DRIFT %0d, PULSE_CORRELATION %0d, TRACK_POSITION tap %0d moves %0d span %0d",
             $signed(pulse_registers[0][15:0]), $signed(pulse_registers[1][23:0]), pulse_registers[2][15:0],
             pulse_registers[3][9:0], pulse_registers[3][23:16], pulse_registers[3][29:24]);
    if (command[COMMAND_TRACK] || command[COMMAND_PULSE]) begin
      foreach (pulse_expected[key]) begin
        if (key == "carrier_step") begin
          difference = longint'($signed(16'(longint'($signed(pulse_registers[0][15:0])) - pulse_expected[key])));
        end else if (key == "clock_drift") begin
          difference = longint'($signed(pulse_registers[1][23:0])) - pulse_expected[key];
        end else if (key == "pulse_correlation") begin
          difference = longint'(pulse_registers[2][15:0]) - pulse_expected[key];
        end else if (key == "track_position") begin
          difference = longint'(pulse_registers[3][9:0]) - pulse_expected[key];
        end else if (key == "drift_span") begin
          difference = longint'(pulse_registers[3][29:24]) - pulse_expected[key];
        end else begin
          fail({"unknown key in pulse.txt: ", key});
          difference = 0;
        end
        tolerance = pulse_tolerance[key];
        if (difference > tolerance || -difference > tolerance) begin
          fail($sformatf("%s off by %0d, tolerance %0d (expected %0d)", key, difference, tolerance, pulse_expected[key]));
        end
      end
      if (command[COMMAND_TRACK] && (!pulse_expected.exists("carrier_step") || !pulse_expected.exists("clock_drift") ||
          !pulse_expected.exists("track_position") || !pulse_expected.exists("drift_span"))) begin
        fail("pulse.txt lacks one of carrier_step, clock_drift, track_position, drift_span");
      end
      if (command[COMMAND_PULSE] && !pulse_expected.exists("pulse_correlation")) begin
        fail("pulse.txt lacks pulse_correlation");
      end
    end

    // DEMODULATION COUNTS
    read_register(ADDRESS_DEMOD_SYMBOLS, value);
    demod_symbols = int'(value);
    read_register(ADDRESS_DEMOD_SATURATIONS, value);
    $display("BENCH INFO DEMOD_SYMBOLS %0d, DEMOD_SATURATIONS %0d", demod_symbols, value);
    if (command[COMMAND_DEMODULATE]) begin
      check_value("DEMOD_SYMBOLS", demod_symbols, soft_symbols);
      if (soft_saturations >= 0) begin
        check_value("DEMOD_SATURATIONS", value, soft_saturations);
      end else if (select[SELECT_SOFT] && command[COMMAND_DUMP]) begin
        $display("BENCH INFO soft values and DEMOD_SATURATIONS not compared (measured corrections)");
      end
    end
    if (test_name == "fullscale") begin
      if (value == 0) begin
        fail("DEMOD_SATURATIONS is 0 on full-scale symbols");
      end
      if (demod_symbols <= 1024) begin
        fail($sformatf("only %0d symbols stored, more than 1,024 needed", demod_symbols));
      end
    end

    // RECORDS
    if (command[COMMAND_DUMP]) begin
      record_count = 0;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        record_count += int'(select[bit_index]);
      end
      wait_records(record_count, "dump");
      host_cycles(64);
      read_time(ADDRESS_TRACK_TIME_LO, register_time);
      track_time = register_time;
      read_time(ADDRESS_DEMOD_TIME_LO, register_time);
      demod_time = register_time;
      position = 0;
      if (select[SELECT_FINGERS]) begin
        position = check_fingers_record(position, command[COMMAND_SEARCH]);
      end
      if (select[SELECT_PULSE]) begin
        position = check_pulse_record(position, track_time, pulse_registers);
      end
      if (select[SELECT_CIR]) begin
        if (command[COMMAND_CIR]) begin
          position = check_cir_record(position);
        end else begin
          check_header(position, TYPE_CIR, CIR_TAPS, capture_first);
          position += 1 + CIR_TAPS;
        end
      end
      if (select[SELECT_SOFT]) begin
        position = check_soft_record(position, demod_time, demod_symbols, command[COMMAND_DEMODULATE]);
      end
      if (select[SELECT_CAPTURE]) begin
        position = check_capture_record(position);
      end
      if (stream_beats.size() != position) begin
        fail($sformatf("dump gave %0d words, expected %0d", stream_beats.size(), position));
      end
      check_value("abort words in the dump", stream_aborts, 0);
      $display("BENCH INFO dump of %0d records, %0d words checked", record_count, position);
    end
    expect_register(ADDRESS_CUT_RECORDS, 32'h0, "CUT_RECORDS");
  endtask

  // SYNTHETIC CAPTURE
  task automatic synthetic_capture(input int seed, input int delay);
    logic [31:0] status;
    write_register(ADDRESS_CAPTURE_MODE, 32'h1);
    write_register(ADDRESS_CAPTURE_DELAY, 32'(delay));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    wait_busy("capture");
    start_stream(SOURCE_SYNTHETIC, seed);
    wait_idle("capture", 2000, status);
    check_value("STATUS.done after a capture", status[22:16], 7'h01);
    read_time(ADDRESS_CAPTURE_FIRST_LO, capture_first);
    capture_source = SOURCE_SYNTHETIC;
    capture_seed = seed;
    capture_delay = delay;
  endtask

  // REGISTER SETS FOR RESET CHECKS
  localparam int SAVED_COUNT = 8;
  localparam logic [11:0] SAVED_ADDRESS [SAVED_COUNT] = '{
    ADDRESS_CODE_PLUS, ADDRESS_CODE_MINUS, ADDRESS_CIR_START, ADDRESS_SEARCH_THRESHOLD, ADDRESS_DUMP_SELECT,
    ADDRESS_CAPTURE_DELAY, ADDRESS_PULSE_SHAPE1, ADDRESS_DEMOD_SEED
  };
  localparam logic [31:0] SAVED_VALUE [SAVED_COUNT] = '{
    32'h2AAA_5555, 32'h1555_0AAA, 32'h0000_03A5, 32'h0012_3456, 32'h0000_001B, 32'h00AB_CDEF, 32'h8877_6655, 32'h0000_5A5A
  };

  task automatic write_saved();
    for (int index = 0; index < SAVED_COUNT; index++) begin
      write_register(SAVED_ADDRESS[index], SAVED_VALUE[index]);
    end
    for (int index = 0; index < SAVED_COUNT; index++) begin
      expect_register(SAVED_ADDRESS[index], SAVED_VALUE[index], $sformatf("register 0x%03h before the reset", SAVED_ADDRESS[index]));
    end
  endtask

  task automatic check_saved(input bit cleared, input string when);
    for (int index = 0; index < SAVED_COUNT; index++) begin
      expect_register(SAVED_ADDRESS[index], cleared ? 32'h0 : SAVED_VALUE[index],
                      $sformatf("register 0x%03h %s", SAVED_ADDRESS[index], when));
    end
  endtask

  // CLK_ADC RESET
  // AXI4-Lite traffic in both directions runs across the reset. Outcomes: every access completes, an access answered after
  // the port reset falls may end with SLVERR, none is accepted while the clk_adc logic is in reset (from ten clk_adc cycles
  // after the port reset falls, two for the synchronizer and eight of warning, to its release), an OKAY answer after that
  // logic entered reset must come from an access served after the release, and registers read their reset values.
  task automatic adc_reset_traffic(input int offset, output int slave_errors);
    traffic_t traffic [$];
    realtime  fall_time;
    realtime  rise_time;
    realtime  reset_entry;
    bit       stop;
    int       writes_done;
    logic [31:0] last_written;
    logic [31:0] value;
    stop = 1'b0;
    writes_done = 0;
    fall_time = 0.0;
    rise_time = 1.0e9;
    last_written = 32'h0;
    slave_errors = 0;
    host_align();
    fork
      begin : writer
        int count;
        count = 1;
        while (!stop) begin
          traffic_t entry;
          entry.is_write = 1'b1;
          entry.value = 32'(count % 2048);
          write_access(ADDRESS_PULSE_START, entry.value, 4'hF, count % 3 - 1, 0, entry.access);
          traffic.push_back(entry);
          last_written = entry.value;
          writes_done++;
          count++;
        end
      end
      begin : reader
        int count;
        count = 0;
        while (!stop) begin
          traffic_t entry;
          entry.is_write = 1'b0;
          entry.value = (count % 2 == 0) ? ID_VALUE : 32'h0;
          read_access((count % 2 == 0) ? ADDRESS_ID : ADDRESS_COMMAND, 0, entry.access);
          traffic.push_back(entry);
          host_cycles(2 + count % 4);
          count++;
        end
      end
      begin : resetter
        wait (writes_done >= 4);
        host_cycles(offset);
        #0.217;
        rst_adc_n = 1'b0;
        fall_time = $realtime;
        adc_cycles(48);
        rst_adc_n = 1'b1;
        rise_time = $realtime;
        #100.0;
        stop = 1'b1;
      end
    join

    // OUTCOMES
    reset_entry = fall_time + 10.0 * adc_period;
    foreach (traffic[index]) begin
      access_t access;
      string   kind;
      access = traffic[index].access;
      kind = traffic[index].is_write ? "write" : "read";
      if (access.aborted) begin
        fail($sformatf("%s dropped without a host reset", kind));
        continue;
      end
      if (access.accept_time > reset_entry && access.accept_time < rise_time) begin
        fail($sformatf("%s accepted at %0.3f ns, %0.3f ns into the clk_adc reset", kind, access.accept_time,
                       access.accept_time - fall_time));
      end
      if (access.response == RESPONSE_SLVERR) begin
        slave_errors++;
        if (access.response_time < fall_time || access.accept_time > rise_time) begin
          fail($sformatf("%s accepted at %0.3f ns answered SLVERR outside the reset (%0.3f to %0.3f ns)", kind,
                         access.accept_time, fall_time, rise_time));
        end
      end else if (access.response == RESPONSE_OKAY) begin
        if (access.response_time > reset_entry + 4.0 * host_period && access.response_time < rise_time) begin
          fail($sformatf("%s answered OKAY at %0.3f ns while the clk_adc logic is in reset", kind, access.response_time));
        end
        if (!traffic[index].is_write && access.data !== traffic[index].value) begin
          fail($sformatf("read answered OKAY with 0x%08h, expected 0x%08h", access.data, traffic[index].value));
        end
      end else begin
        fail($sformatf("%s answered %0d", kind, access.response));
      end
    end
    $display("BENCH INFO clk_adc reset in traffic: %0d accesses, %0d SLVERR", traffic.size(), slave_errors);
    adc_cycles(24);
    expect_register(ADDRESS_PULSE_START, last_written, "PULSE_START after the traffic");
  endtask

  // An access offered around the fall of rst_adc_n, one offered during the reset on the other channel, and one in the first
  // clk_host cycle after the reset on the probe's channel. Reads and writes swap channels with the offset's parity.
  task automatic adc_reset_probe(input int offset, output int slave_errors);
    access_t     probe;
    access_t     waiting;
    access_t     first;
    realtime     fall_time;
    realtime     rise_time;
    realtime     reset_entry;
    bit          probe_write;
    logic [31:0] waiting_value;
    logic [31:0] first_value;
    slave_errors = 0;
    probe_write = (offset % 2 == 1);
    waiting_value = 32'(12'h200 + offset);
    first_value = 32'(12'h300 + offset);
    fall_time = 0.0;
    rise_time = 1.0e9;
    host_align();
    fork
      begin
        host_cycles(6);
        rst_adc_n = 1'b0;
        fall_time = $realtime;
      end
      begin
        host_cycles(3 + offset);
        if (probe_write) begin
          write_access(ADDRESS_PULSE_SHAPE2, 32'h0000_ABCD, 4'hF, 0, 0, probe);
        end else begin
          read_access(ADDRESS_ID, 0, probe);
        end
        wait (rise_time < 1.0e8);
        host_align();
        if (probe_write) begin
          write_access(ADDRESS_TRACK_TIME_LO, first_value, 4'hF, 0, 0, first);
        end else begin
          read_access(ADDRESS_ID, 0, first);
        end
      end
      begin
        host_cycles(6);
        #(14.0 * adc_period);
        if (probe_write) begin
          read_access(ADDRESS_HWCONFIG, 0, waiting);
        end else begin
          write_access(ADDRESS_PULSE_START, waiting_value, 4'hF, 0, 0, waiting);
        end
      end
      begin
        host_cycles(6);
        #(44.0 * adc_period);
        host_align();
        rise_time = $realtime;
        rst_adc_n = 1'b1;
      end
    join
    reset_entry = fall_time + 10.0 * adc_period;

    // PROBE
    if (probe.response == RESPONSE_SLVERR) begin
      slave_errors++;
    end
    if (probe.accept_time < fall_time) begin
      if (probe.response == RESPONSE_OKAY && probe.response_time > reset_entry + 4.0 * host_period) begin
        fail($sformatf("probe accepted %0.3f ns before the reset answered OKAY %0.3f ns after it",
                       fall_time - probe.accept_time, probe.response_time - fall_time));
      end
    end else if (probe.accept_time < reset_entry) begin
      if (probe.response != RESPONSE_SLVERR) begin
        fail($sformatf("probe accepted %0.3f ns after rst_adc_n fell answered %0d %0.3f ns after it, SLVERR expected",
                       probe.accept_time - fall_time, probe.response, probe.response_time - fall_time));
      end
    end else if (probe.accept_time < rise_time) begin
      fail($sformatf("probe accepted %0.3f ns into the clk_adc reset", probe.accept_time - fall_time));
    end
    if (probe.response != RESPONSE_OKAY && probe.response != RESPONSE_SLVERR) begin
      fail($sformatf("probe answered %0d", probe.response));
    end
    if (!probe_write && probe.response == RESPONSE_OKAY && probe.data !== ID_VALUE) begin
      fail($sformatf("probe read answered OKAY with 0x%08h", probe.data));
    end

    // WAITING ACCESS
    if (waiting.accept_time < rise_time) begin
      fail($sformatf("access offered during the clk_adc reset accepted %0.3f ns after rst_adc_n fell",
                     waiting.accept_time - fall_time));
    end
    if (waiting.response != RESPONSE_OKAY) begin
      fail($sformatf("access waiting over the clk_adc reset answered %0d", waiting.response));
    end
    if (probe_write && waiting.data[7:0] != 8'(lanes)) begin
      fail($sformatf("HWCONFIG read waiting over the reset gave 0x%08h", waiting.data));
    end

    // FIRST CYCLE AFTER THE RESET
    if (first.response != RESPONSE_OKAY) begin
      fail($sformatf("access in the first clk_host cycle after the reset answered %0d", first.response));
    end
    if (!probe_write && first.data !== ID_VALUE) begin
      fail($sformatf("read in the first clk_host cycle after the reset gave 0x%08h", first.data));
    end

    // REGISTERS
    if (probe_write) begin
      expect_register(ADDRESS_TRACK_TIME_LO, first_value, "TRACK_TIME_LO written in the first cycle after the reset");
      expect_register(ADDRESS_PULSE_START, 32'h0, "PULSE_START after the reset");
    end else begin
      expect_register(ADDRESS_PULSE_START, waiting_value, "PULSE_START written while waiting over the reset");
      expect_register(ADDRESS_TRACK_TIME_LO, 32'h0, "TRACK_TIME_LO after the reset");
    end
    if (probe_write && probe.accept_time > rise_time) begin
      expect_register(ADDRESS_PULSE_SHAPE2, 32'h0000_ABCD, "PULSE_SHAPE2 written after the reset");
    end else begin
      expect_register(ADDRESS_PULSE_SHAPE2, 32'h0, "PULSE_SHAPE2 after the reset");
    end
    expect_register(ADDRESS_CODE_PLUS, 32'h0, "CODE_PLUS after the reset");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the reset");
    $display("BENCH INFO probe %0s offered %0d clk_host cycles from rst_adc_n falling: accepted %0.3f ns after it, answered %0d",
             probe_write ? "write" : "read", offset - 3, probe.accept_time - fall_time, probe.response);
  endtask

  task automatic test_reset_adc();
    int slave_errors;
    int total_errors;
    logic [31:0] value;
    watchdog_cycles = 60000;
    total_errors = 0;
    write_saved();
    for (int offset = 0; offset < 3; offset++) begin
      adc_reset_traffic(offset, slave_errors);
      total_errors += slave_errors;
      check_saved(1'b1, "after the clk_adc reset");
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the clk_adc reset");
      expect_register(ADDRESS_CAPTURE_FIRST_LO, 32'h0, "CAPTURE_FIRST_LO after the clk_adc reset");
      expect_register(ADDRESS_ID, ID_VALUE, "ID after the clk_adc reset");
      write_saved();
    end
    for (int offset = 0; offset < 6; offset++) begin
      write_register(ADDRESS_CODE_PLUS, 32'h1234_5678);
      adc_reset_probe(offset, slave_errors);
      total_errors += slave_errors;
    end
    check_saved(1'b1, "after the clk_adc resets");
    if (total_errors == 0) begin
      fail("no access in flight at a clk_adc reset ended with SLVERR");
    end
    read_register(ADDRESS_HWCONFIG, value);
    check_value("HWCONFIG lanes after the resets", value[7:0], lanes);
  endtask

  // CLK_HOST RESET
  // The host fabric resets with the slave, so it drops its own requests. Outcomes: responses low in reset, no response
  // without a request afterwards, a write the register file saw is done (and only that write), an access in the first
  // clk_host cycle after the reset is served with its own address and data.
  task automatic host_reset_pulse(input int cycles);
    host_align();
    rst_host_n = 1'b0;
    host_cycles(cycles);
  endtask

  task automatic host_reset_write(input int delay, input bit response_known);
    access_t     cut;
    access_t     first;
    logic [31:0] old_value;
    logic [31:0] cut_value;
    logic [31:0] first_value;
    logic [31:0] value;
    bit          response_seen;
    old_value = 32'(12'h011 + delay);
    cut_value = 32'(12'h5A0 + delay);
    first_value = 32'(12'h2C0 + delay);
    write_register(ADDRESS_PULSE_START, old_value);
    write_register(ADDRESS_TRACK_TIME_LO, 32'h0);
    response_seen = 1'b0;
    fork
      write_access(ADDRESS_PULSE_START, cut_value, 4'hF, 0, -1, cut);
      begin
        while (!(s_axil_awvalid && s_axil_awready)) @(s_axil_awvalid or s_axil_awready);
        host_cycles(1 + delay);
        if (response_known) begin
          while (!s_axil_bvalid) @(s_axil_bvalid);
          host_cycles(2);
        end
        response_seen = s_axil_bvalid;
        host_reset_pulse(6);
      end
    join
    rst_host_n = 1'b1;
    write_access(ADDRESS_TRACK_TIME_LO, first_value, 4'hF, 0, 0, first);
    if (first.aborted || first.response != RESPONSE_OKAY) begin
      fail($sformatf("write in the first clk_host cycle after the host reset answered %0d", first.response));
    end
    expect_register(ADDRESS_TRACK_TIME_LO, first_value, "TRACK_TIME_LO written in the first cycle after the host reset");
    read_register(ADDRESS_PULSE_START, value);
    if (response_seen && value !== cut_value) begin
      fail($sformatf("write answered before the host reset not done: PULSE_START 0x%08h", value));
    end else if (value !== cut_value && value !== old_value) begin
      fail($sformatf("PULSE_START 0x%08h after a host reset cut its write of 0x%08h (before 0x%08h)", value, cut_value,
                     old_value));
    end
    host_cycles(8);
  endtask

  task automatic host_reset_read(input int delay);
    access_t cut;
    access_t first;
    fork
      read_access(ADDRESS_CODE_PLUS, -1, cut);
      begin
        while (!(s_axil_arvalid && s_axil_arready)) @(s_axil_arvalid or s_axil_arready);
        host_cycles(1 + delay);
        host_reset_pulse(6);
      end
    join
    rst_host_n = 1'b1;
    read_access(ADDRESS_CODE_MINUS, 0, first);
    if (first.aborted || first.response != RESPONSE_OKAY || first.data !== SAVED_VALUE[1]) begin
      fail($sformatf("read in the first clk_host cycle after the host reset answered %0d with 0x%08h (stale 0x%08h)",
                     first.response, first.data, SAVED_VALUE[0]));
    end
    host_cycles(8);
  endtask

  task automatic test_reset_host();
    traffic_t    traffic [$];
    bit          stop;
    int          cut_count;
    logic [31:0] last_written;
    watchdog_cycles = 60000;
    write_saved();

    // TRAFFIC
    stop = 1'b0;
    cut_count = 0;
    last_written = 32'h0;
    host_align();
    fork
      begin : writer
        int count;
        count = 1;
        while (!stop) begin
          traffic_t entry;
          entry.is_write = 1'b1;
          entry.value = 32'(count % 2048);
          if (rst_host_n) begin
            write_access(ADDRESS_PULSE_START, entry.value, 4'hF, count % 3 - 1, count % 4, entry.access);
            traffic.push_back(entry);
            if (!entry.access.aborted) begin
              last_written = entry.value;
            end
          end else begin
            host_cycles(1);
          end
          count++;
        end
      end
      begin : reader
        int count;
        count = 0;
        while (!stop) begin
          traffic_t entry;
          entry.is_write = 1'b0;
          entry.value = SAVED_VALUE[0];
          if (rst_host_n) begin
            read_access(ADDRESS_CODE_PLUS, count % 3, entry.access);
            traffic.push_back(entry);
          end
          host_cycles(1 + count % 4);
          count++;
        end
      end
      begin : resetter
        for (int pulse = 0; pulse < 6; pulse++) begin
          host_cycles(17 + 5 * pulse);
          host_reset_pulse(4 + pulse);
          rst_host_n = 1'b1;
        end
        host_cycles(60);
        stop = 1'b1;
      end
    join
    foreach (traffic[index]) begin
      if (traffic[index].access.aborted) begin
        cut_count++;
      end else if (traffic[index].access.response != RESPONSE_OKAY) begin
        fail($sformatf("access answered %0d with no clk_adc reset", traffic[index].access.response));
      end else if (!traffic[index].is_write && traffic[index].access.data !== traffic[index].value) begin
        fail($sformatf("CODE_PLUS read 0x%08h across host resets", traffic[index].access.data));
      end
    end
    $display("BENCH INFO host resets in traffic: %0d accesses, %0d cut", traffic.size(), cut_count);
    expect_register(ADDRESS_PULSE_START, last_written, "PULSE_START after the traffic");

    // SINGLE ACCESSES
    for (int delay = 0; delay < 6; delay++) begin
      host_reset_write(delay, 1'b0);
      host_reset_read(delay);
    end
    host_reset_write(0, 1'b1);
    check_saved(1'b0, "after host resets");
    expect_register(ADDRESS_CUT_RECORDS, 32'h0, "CUT_RECORDS after host resets");
  endtask

  // RESET DURING A DUMP
  // A capture dump is held with m_axis_tready low after a few words, the reset comes with the FIFO full, then a complete
  // dump follows.
  task automatic test_dump_reset(input bit adc_side);
    logic [31:0] status;
    logic [64:0] held;
    logic [47:0] first_before;
    int          accepted;
    int          position;
    int          seed_before;
    int          aborts_before;
    watchdog_cycles = 60000;
    aborts_before = stream_aborts;
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_CAPTURE);
    synthetic_capture(1, 3);
    first_before = capture_first;
    seed_before = capture_seed;
    accepted = 6;
    stream_beats.delete();
    ready_count = accepted;
    ready_mode = READY_COUNT;
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    host_cycles(300);
    check_value("words accepted before the hold", stream_beats.size(), accepted);
    read_register(ADDRESS_STATUS, status);
    check_value("STATUS.busy while the dump is held", status[0], 1);
    check_value("STATUS.operation while the dump is held", status[10:8], OPERATION_DUMP);
    ready_mode = READY_LOW;
    host_cycles(2);
    if (!m_axis_tvalid) begin
      fail("no word offered while the dump is held");
    end
    held = {m_axis_tlast, m_axis_tdata};

    if (adc_side) begin
      #0.311;
      rst_adc_n = 1'b0;
      adc_cycles(48);
      rst_adc_n = 1'b1;
      adc_cycles(40);
      host_cycles(40);
      if (!m_axis_tvalid) begin
        fail("offered word dropped by the clk_adc reset");
      end
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the clk_adc reset");
      expect_register(ADDRESS_DUMP_SELECT, 32'h0, "DUMP_SELECT after the clk_adc reset");
      expect_register(ADDRESS_CAPTURE_FIRST_LO, 32'h0, "CAPTURE_FIRST_LO after the clk_adc reset");
      ready_mode = READY_ALWAYS;
      host_cycles(200);
      if (stream_beats.size() < accepted + 1 || stream_beats.size() > accepted + 2) begin
        fail($sformatf("%0d words after the clk_adc reset, expected the held word and at most an abort",
                       stream_beats.size() - accepted));
      end
      write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_CAPTURE);
      synthetic_capture(2, 5);
    end else begin
      host_reset_pulse(12);
      rst_host_n = 1'b1;
      host_cycles(8);
      wait_idle("dump cut by the host reset", 400, status);
      ready_mode = READY_ALWAYS;
      host_cycles(200);
      check_value("words after the host reset with no new dump", stream_beats.size() - accepted, 0);
      expect_register(ADDRESS_CAPTURE_FIRST_LO, capture_first[31:0], "CAPTURE_FIRST_LO after the host reset");
    end

    // COMPLETE DUMP
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    wait_idle("dump after the reset", 4000, status);
    wait_records(adc_side ? 2 : 1, "dump after the reset");
    host_cycles(64);

    // RECORD SEQUENCE
    begin
      logic [47:0] first_after;
      int          seed_after;
      first_after = capture_first;
      seed_after = capture_seed;
      capture_first = first_before;
      capture_seed = seed_before;
      capture_delay = 3;
      check_header(0, TYPE_CAPTURE, WINDOW_WORDS, capture_first);
      for (int word = 0; word < accepted - 1; word++) begin
        if (stream_beats[1 + word] !== {1'b0, expected_capture_word(word)}) begin
          fail($sformatf("capture word %0d before the reset is %017h", word, stream_beats[1 + word]));
        end
      end
      position = accepted;
      if (adc_side) begin
        if (stream_beats[position] !== held || held !== {1'b0, expected_capture_word(accepted - 1)}) begin
          fail($sformatf("word after the clk_adc reset is %017h, the offered word was %017h", stream_beats[position], held));
        end
        if (stream_beats[position + 1] !== {1'b1, ABORT_WORD}) begin
          fail($sformatf("word %0d after the cut record is %017h, the abort word with tlast expected", position + 1,
                         stream_beats[position + 1]));
        end
        position += 2;
        check_value("abort words", stream_aborts - aborts_before, 1);
        expect_register(ADDRESS_CUT_RECORDS, 32'h1, "CUT_RECORDS after a clk_adc reset cut a record");
        capture_first = first_after;
        capture_seed = seed_after;
        capture_delay = 5;
      end else begin
        check_value("abort words", stream_aborts - aborts_before, 0);
        expect_register(ADDRESS_CUT_RECORDS, 32'h100, "CUT_RECORDS after the host reset cut a record");
      end
      position = check_capture_record(position);
      if (stream_beats.size() != position) begin
        fail($sformatf("%0d words in all, expected %0d", stream_beats.size(), position));
      end
    end
  endtask

  // AXI4-LITE CORNERS
  localparam int MASK_COUNT = 22;
  localparam logic [11:0] MASK_ADDRESS [MASK_COUNT] = '{
    ADDRESS_DUMP_SELECT, ADDRESS_CAPTURE_MODE, ADDRESS_CAPTURE_TIME_LO, ADDRESS_CAPTURE_TIME_HI, ADDRESS_CAPTURE_DELAY,
    ADDRESS_CODE_PLUS, ADDRESS_CODE_MINUS, ADDRESS_CIR_START, ADDRESS_SEARCH_THRESHOLD, ADDRESS_WEIGHT_SHIFT,
    ADDRESS_TRACK_TIME_LO, ADDRESS_TRACK_TIME_HI, ADDRESS_PULSE_SHAPE0, ADDRESS_PULSE_SHAPE1, ADDRESS_PULSE_SHAPE2,
    ADDRESS_PULSE_START, ADDRESS_DEMOD_TIME_LO, ADDRESS_DEMOD_TIME_HI, ADDRESS_DEMOD_FRAME, ADDRESS_DEMOD_SEED,
    ADDRESS_DEMOD_SHIFT, ADDRESS_DEMOD_CORRECTION
  };
  localparam logic [31:0] MASK_VALUE [MASK_COUNT] = '{
    32'h0000_001F, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF,
    32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h003F_07FF, 32'h001F_FFFF, 32'h0000_001F,
    32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
    32'h0000_07FF, 32'hFFFF_FFFF, 32'h0003_FFFF, 32'h07FF_03FF, 32'h0000_7FFF,
    32'h0000_001F, 32'h0000_0003
  };

  task automatic test_axil();
    access_t     write_result;
    access_t     read_result;
    logic [31:0] value;
    logic [31:0] original;
    logic [31:0] status;
    logic [47:0] first_a;
    logic [47:0] first_b;
    longint      trigger_a;
    longint      trigger_b;
    logic [11:0] read_only [12];
    logic [11:0] unmapped [10];
    watchdog_cycles = 80000;

    // FIELD WIDTHS
    for (int index = 0; index < MASK_COUNT; index++) begin
      write_register(MASK_ADDRESS[index], 32'hFFFF_FFFF);
      expect_register(MASK_ADDRESS[index], MASK_VALUE[index], $sformatf("register 0x%03h after all ones", MASK_ADDRESS[index]));
      write_register(MASK_ADDRESS[index], 32'h0);
      expect_register(MASK_ADDRESS[index], 32'h0, $sformatf("register 0x%03h after zero", MASK_ADDRESS[index]));
    end
    write_register(ADDRESS_TRACK_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_TRACK_CONTROL, 32'hFFFF_003F, "TRACK_CONTROL after all ones");
    write_register(ADDRESS_TRACK_CONTROL, 32'h0);
    read_register(ADDRESS_TRACK_CONTROL, value);
    if (value[31:6] != 26'h0 || (value[5:0] != 6'd0 && value[5:0] != 6'd2)) begin
      fail($sformatf("TRACK_CONTROL reads 0x%08h after zero (symbols 0 act as 2)", value));
    end
    write_register(ADDRESS_CARRIER_OVERRIDE, 32'hFFFF_FFFF);
    read_register(ADDRESS_CARRIER_OVERRIDE, value);
    if (value[15:0] != 16'hFFFF || (value[31:16] != 16'h0000 && value[31:16] != 16'hFFFF)) begin
      fail($sformatf("CARRIER_OVERRIDE reads 0x%08h after all ones", value));
    end
    write_register(ADDRESS_CARRIER_OVERRIDE, 32'h0);
    expect_register(ADDRESS_CARRIER_OVERRIDE, 32'h0, "CARRIER_OVERRIDE after zero");
    write_register(ADDRESS_DRIFT_OVERRIDE, 32'hFFFF_FFFF);
    read_register(ADDRESS_DRIFT_OVERRIDE, value);
    if (value[23:0] != 24'hFF_FFFF || (value[31:24] != 8'h00 && value[31:24] != 8'hFF)) begin
      fail($sformatf("DRIFT_OVERRIDE reads 0x%08h after all ones", value));
    end
    write_register(ADDRESS_DRIFT_OVERRIDE, 32'h0080_0000);
    read_register(ADDRESS_DRIFT_OVERRIDE, value);
    if (value[23:0] != 24'h80_0000 || (value[31:24] != 8'h00 && value[31:24] != 8'hFF)) begin
      fail($sformatf("DRIFT_OVERRIDE reads 0x%08h after 0x00800000", value));
    end
    write_register(ADDRESS_DRIFT_OVERRIDE, 32'h0);
    expect_register(ADDRESS_DRIFT_OVERRIDE, 32'h0, "DRIFT_OVERRIDE after zero");

    // WRITE CHANNEL ORDER
    write_access(ADDRESS_PULSE_SHAPE0, 32'h0102_0304, 4'hF, 3, 0, write_result);
    check_value("response to AW before W", write_result.response, RESPONSE_OKAY);
    expect_register(ADDRESS_PULSE_SHAPE0, 32'h0102_0304, "PULSE_SHAPE0 written AW before W");
    write_access(ADDRESS_PULSE_SHAPE0, 32'h0506_0708, 4'hF, -4, 0, write_result);
    check_value("response to W before AW", write_result.response, RESPONSE_OKAY);
    expect_register(ADDRESS_PULSE_SHAPE0, 32'h0506_0708, "PULSE_SHAPE0 written W before AW");
    write_access(ADDRESS_PULSE_SHAPE0, 32'h090A_0B0C, 4'hF, 0, 0, write_result);
    check_value("response to AW with W", write_result.response, RESPONSE_OKAY);
    expect_register(ADDRESS_PULSE_SHAPE0, 32'h090A_0B0C, "PULSE_SHAPE0 written AW with W");

    // STROBES
    write_register(ADDRESS_PULSE_SHAPE1, 32'hFFFF_FFFF);
    write_access(ADDRESS_PULSE_SHAPE1, 32'h1234_5678, 4'b0101, 0, 0, write_result);
    expect_register(ADDRESS_PULSE_SHAPE1, 32'hFF34_FF78, "PULSE_SHAPE1 after strobes 0101");
    write_access(ADDRESS_PULSE_SHAPE1, 32'hA5A5_A5A5, 4'b1010, 1, 0, write_result);
    expect_register(ADDRESS_PULSE_SHAPE1, 32'hA534_A578, "PULSE_SHAPE1 after strobes 1010");
    write_access(ADDRESS_PULSE_SHAPE1, 32'h0000_0000, 4'b0000, 0, 0, write_result);
    check_value("response to a write without strobes", write_result.response, RESPONSE_OKAY);
    expect_register(ADDRESS_PULSE_SHAPE1, 32'hA534_A578, "PULSE_SHAPE1 after no strobes");
    write_access(ADDRESS_CAPTURE_TIME_LO, 32'hCAFE_F00D, 4'b1000, 0, 0, write_result);
    expect_register(ADDRESS_CAPTURE_TIME_LO, 32'hCA00_0000, "CAPTURE_TIME_LO after strobe 1000");
    write_register(ADDRESS_CAPTURE_TIME_LO, 32'h0);

    // READ-ONLY AND UNMAPPED
    write_saved();
    read_only = '{ADDRESS_ID, ADDRESS_HWCONFIG, ADDRESS_STATUS, ADDRESS_CAPTURE_FIRST_LO, ADDRESS_CAPTURE_FIRST_HI,
                  ADDRESS_FINGER_BASE, ADDRESS_CARRIER_STEP, ADDRESS_TRACK_POSITION, ADDRESS_DEMOD_SATURATIONS,
                  ADDRESS_DEMOD_SYMBOLS, ADDRESS_CUT_RECORDS, ADDRESS_CYCLES_BASE + 12'h004};
    foreach (read_only[index]) begin
      read_register(read_only[index], original);
      write_access(read_only[index], 32'hFFFF_FFFF, 4'hF, 0, 0, write_result);
      check_value($sformatf("response to a write of read-only 0x%03h", read_only[index]), write_result.response,
                  RESPONSE_OKAY);
      expect_register(read_only[index], original, $sformatf("read-only 0x%03h after a write", read_only[index]));
    end
    unmapped = '{12'h008, 12'h01C, 12'h038, 12'h054, 12'h0AC, 12'h0DC, 12'h128, 12'h19C, 12'h200, 12'hFFC};
    foreach (unmapped[index]) begin
      write_access(unmapped[index], 32'hFFFF_FFFF, 4'hF, 0, 0, write_result);
      check_value($sformatf("response to a write of unmapped 0x%03h", unmapped[index]), write_result.response,
                  RESPONSE_OKAY);
      read_access(unmapped[index], 0, read_result);
      check_value($sformatf("response to a read of unmapped 0x%03h", unmapped[index]), read_result.response, RESPONSE_OKAY);
      check_value($sformatf("unmapped 0x%03h", unmapped[index]), read_result.data, 0);
    end
    expect_register(ADDRESS_COMMAND, 32'h0, "COMMAND (write-only)");
    check_saved(1'b0, "after writes to other addresses");

    // RESPONSE BACK-PRESSURE
    write_access(ADDRESS_CIR_START, 32'h0000_0123, 4'hF, 0, 7, write_result);
    check_value("response held under back-pressure", write_result.response, RESPONSE_OKAY);
    read_access(ADDRESS_CIR_START, 9, read_result);
    check_value("CIR_START read under back-pressure", read_result.data, 32'h123);
    read_access(ADDRESS_ID, 3, read_result);
    check_value("ID read under back-pressure", read_result.data, ID_VALUE);

    // BACK-TO-BACK
    for (int index = 0; index < 8; index++) begin
      write_access(ADDRESS_CODE_PLUS + 12'(4 * (index % 2)), 32'(index * 32'h0101_0101), 4'hF, index % 3 - 1, 0,
                   write_result);
      check_value("back-to-back write response", write_result.response, RESPONSE_OKAY);
    end
    for (int index = 0; index < 8; index++) begin
      read_access(ADDRESS_CODE_PLUS + 12'(4 * (index % 2)), 0, read_result);
      check_value("back-to-back read", read_result.data, (index % 2 == 0) ? 32'h0606_0606 : 32'h0707_0707);
    end

    // WRITE AND READ OFFERED TOGETHER
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'h0000_0777);
    host_align();
    fork
      write_access(ADDRESS_SEARCH_THRESHOLD, 32'h0000_0999, 4'hF, 0, 0, write_result);
      read_access(ADDRESS_SEARCH_THRESHOLD, 0, read_result);
    join
    check_value("read offered with a write to the same register (the read goes first)", read_result.data, 32'h777);
    expect_register(ADDRESS_SEARCH_THRESHOLD, 32'h999, "SEARCH_THRESHOLD after the write");
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'h0);
    write_register(ADDRESS_CIR_START, 32'h0);
    write_register(ADDRESS_CODE_PLUS, 32'h0);
    write_register(ADDRESS_CODE_MINUS, 32'h0);

    // COMMAND WHILE BUSY
    write_register(ADDRESS_DUMP_SELECT, 32'h0);
    write_register(ADDRESS_CAPTURE_MODE, 32'h1);
    write_register(ADDRESS_CAPTURE_DELAY, 32'h2);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    wait_busy("capture waiting for the trigger");
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CIR);
    host_cycles(20);
    read_register(ADDRESS_STATUS, status);
    check_value("STATUS.busy after a command while busy", status[0], 1);
    check_value("STATUS.rejected after a command while busy", status[1], 1);
    check_value("STATUS.operation after a command while busy", status[10:8], OPERATION_CAPTURE);
    write_register(ADDRESS_CIR_START, 32'h0000_0456);
    expect_register(ADDRESS_CIR_START, 32'h456, "CIR_START written while busy");
    write_register(ADDRESS_CIR_START, 32'h0);
    start_stream(SOURCE_SYNTHETIC, 7);
    trigger_a = trigger_cycle;
    wait_idle("capture", 2000, status);
    check_value("STATUS.rejected stays set", status[1], 1);
    check_value("STATUS.done after the capture", status[22:16], 7'h01);
    check_value("STATUS.late_start after a triggered capture", status[2], 0);
    read_time(ADDRESS_CAPTURE_FIRST_LO, first_a);

    // COMMAND WITHOUT STROBE 0
    write_access(ADDRESS_COMMAND, 32'h0000_0001, 4'b1110, 0, 0, write_result);
    for (int index = 0; index < 8; index++) begin
      read_register(ADDRESS_STATUS, status);
      check_value("STATUS.busy after COMMAND without strobe 0", status[0], 0);
    end
    check_value("STATUS.rejected after COMMAND without strobe 0", status[1], 1);

    // SECOND TRIGGER AND LATE START
    write_register(ADDRESS_CAPTURE_DELAY, 32'h7);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    wait_busy("second capture");
    read_register(ADDRESS_STATUS, status);
    check_value("STATUS.rejected after an accepted command", status[1], 0);
    start_stream(SOURCE_SYNTHETIC, 8);
    trigger_b = trigger_cycle;
    wait_idle("second capture", 2000, status);
    read_time(ADDRESS_CAPTURE_FIRST_LO, first_b);
    check_value("capture time stamps against the bench's trigger cycles", longint'(first_b - first_a),
                (trigger_b + 7) - (trigger_a + 2));
    write_register(ADDRESS_CAPTURE_MODE, 32'h0);
    write_register(ADDRESS_CAPTURE_TIME_LO, 32'h0000_0010);
    write_register(ADDRESS_CAPTURE_TIME_HI, 32'h0);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    wait_busy("late capture");
    wait_idle("late capture", 2000, status);
    check_value("STATUS.late_start for a start time already past", status[2], 1);
    check_value("STATUS.done after the late capture", status[22:16], 7'h01);
    read_time(ADDRESS_CAPTURE_FIRST_LO, first_b);
    if (first_b <= first_a) begin
      fail($sformatf("late capture placed at time stamp %0d, before the earlier one at %0d", first_b, first_a));
    end
  endtask

  // FURTHER FRAMES
  // A further frame in the case's stream is demodulated with the fingers of the case's search and dumped alone, so its soft
  // symbols are checked against the transmitted bits like the first frame's.
  task automatic run_further_frame(input int index);
    logic [6:0]  command;
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] demod_time;
    longint      demod_word;
    int          records_before;
    int          demod_symbols;
    int          position;
    string       suffix;

    suffix = $sformatf("%0d", index);
    load_soft({"soft", suffix, ".txt"});
    write_register(ADDRESS_DEMOD_FRAME, 32'(parameter_value({"demod_frame", suffix})));
    write_register(ADDRESS_DEMOD_SEED, 32'(parameter_value({"demod_seed", suffix})));
    write_register(ADDRESS_DEMOD_SHIFT, 32'(parameter_value({"demod_shift", suffix})));
    write_register(ADDRESS_CARRIER_OVERRIDE, 32'(parameter_value({"carrier_override", suffix})));
    write_register(ADDRESS_DRIFT_OVERRIDE, 32'(parameter_value({"drift_override", suffix})));
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_SOFT);
    demod_word = parameter_value({"demod_word", suffix});
    demod_time = capture_first - 48'(capture_delay) + 48'(demod_word);
    write_time(ADDRESS_DEMOD_TIME_LO, demod_time, 2'(parameter_value({"demod_sample", suffix})));
    if (errors != 0) begin
      stop_run("frame files or earlier checks failed");
    end

    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    command = 7'((1 << COMMAND_DEMODULATE) | (1 << COMMAND_DUMP));
    $display("BENCH INFO frame %0d: command %0d clk_adc cycles ahead of its start word", index,
             demod_word - (adc_cycle - trigger_cycle));
    write_register(ADDRESS_COMMAND, 32'(command));
    wait_busy("further frame");
    wait_idle("further frame", 200000, status, POLL_PAUSE_CYCLES);
    check_value("STATUS.done flags", status[22:16], command);
    check_value("STATUS.rejected", status[1], 0);
    check_value("STATUS.late_start", status[2], 0);

    read_register(ADDRESS_DEMOD_SYMBOLS, value);
    demod_symbols = int'(value);
    read_register(ADDRESS_DEMOD_SATURATIONS, value);
    $display("BENCH INFO frame %0d: DEMOD_SYMBOLS %0d, DEMOD_SATURATIONS %0d", index, demod_symbols, value);
    check_value("DEMOD_SYMBOLS", demod_symbols, soft_symbols);
    if (soft_saturations >= 0) begin
      check_value("DEMOD_SATURATIONS", value, soft_saturations);
    end

    wait_records(records_before + 1, "frame dump");
    host_cycles(64);
    position = check_soft_record(0, demod_time, demod_symbols, 1'b1);
    if (stream_beats.size() != position) begin
      fail($sformatf("frame dump gave %0d words, expected %0d", stream_beats.size(), position));
    end
    check_value("abort words in the frame dump", stream_aborts, 0);
  endtask

  // AXI4-LITE READY HELD HIGH
  // An interconnect may hold bready and rready high through any number of accesses. Each access is offered in the
  // clk_host cycle after the response to the one before, and the responses seen at the ports are counted against the
  // accesses, so a response that stays valid one cycle too long shows as an extra one.
  localparam int HELD_READY_ACCESSES = 12;

  bit          held_ready_count;
  int          held_ready_writes;
  int          held_ready_reads;
  logic [1:0]  held_ready_bresp [$];
  logic [1:0]  held_ready_rresp [$];
  logic [31:0] held_ready_rdata [$];

  always @(posedge clk_host) begin
    if (held_ready_count) begin
      if (s_axil_bvalid && s_axil_bready) begin
        held_ready_writes++;
        held_ready_bresp.push_back(s_axil_bresp);
      end
      if (s_axil_rvalid && s_axil_rready) begin
        held_ready_reads++;
        held_ready_rresp.push_back(s_axil_rresp);
        held_ready_rdata.push_back(s_axil_rdata);
      end
    end
  end

  // Offers a write and, when read is set, a read in the same cycle, then returns in the cycle after the last response
  task automatic held_ready_access(input bit write, input logic [11:0] write_address_value, input logic [31:0] value,
                                   input bit read, input logic [11:0] read_address_value);
    int  cycle;
    int  writes_before;
    int  reads_before;
    bit  address_fire;
    bit  data_fire;
    bit  read_fire;
    writes_before = held_ready_writes;
    reads_before = held_ready_reads;
    host_align();
    if (write) begin
      s_axil_awaddr = write_address_value;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
    end
    if (read) begin
      s_axil_araddr = read_address_value;
      s_axil_arvalid = 1'b1;
    end
    cycle = 0;
    forever begin
      @(posedge clk_host);
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      read_fire = s_axil_arvalid && s_axil_arready;
      @(negedge clk_host);
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
      end
      if (read_fire) begin
        s_axil_arvalid = 1'b0;
      end
      if ((!write || held_ready_writes > writes_before) && (!read || held_ready_reads > reads_before)) begin
        if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
          fail("response before the request was accepted");
        end
        return;
      end
      cycle++;
      if (cycle > AXIL_TIMEOUT_CYCLES) begin
        stop_run($sformatf("access with bready and rready held high not answered in %0d clk_host cycles", cycle));
      end
    end
  endtask

  task automatic test_axil_ready_high();
    int          write_count;
    int          read_count;
    logic [31:0] expected [$];
    watchdog_cycles = 40000;
    write_count = 0;
    read_count = 0;
    host_align();
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    held_ready_count = 1'b1;

    // WRITES BACK TO BACK
    for (int index = 0; index < HELD_READY_ACCESSES; index++) begin
      held_ready_access(1'b1, ADDRESS_PULSE_SHAPE0 + 12'(4 * (index % 2)), 32'h5A00_0000 + 32'(index), 1'b0, 12'h0);
      write_count++;
    end

    // READS BACK TO BACK
    for (int index = 0; index < HELD_READY_ACCESSES; index++) begin
      held_ready_access(1'b0, 12'h0, 32'h0, 1'b1, (index % 3 == 2) ? ADDRESS_ID : ADDRESS_PULSE_SHAPE0 + 12'(4 * (index % 2)));
      read_count++;
      if (index % 3 == 2) begin
        expected.push_back(ID_VALUE);
      end else begin
        expected.push_back(32'h5A00_0000 + 32'(HELD_READY_ACCESSES - 2 + index % 2));
      end
    end

    // WRITE AND READ OFFERED TOGETHER
    for (int index = 0; index < HELD_READY_ACCESSES; index++) begin
      held_ready_access(1'b1, ADDRESS_PULSE_SHAPE1, 32'h00C0_0000 + 32'(index), 1'b1, ADDRESS_PULSE_SHAPE0);
      write_count++;
      read_count++;
      expected.push_back(32'h5A00_0000 + 32'(HELD_READY_ACCESSES - 2));
    end

    // COUNTS
    host_cycles(40);
    held_ready_count = 1'b0;
    check_value("write responses with bready held high", held_ready_writes, write_count);
    check_value("read responses with rready held high", held_ready_reads, read_count);
    foreach (held_ready_bresp[index]) begin
      check_value($sformatf("bresp of write %0d with bready held high", index), held_ready_bresp[index], RESPONSE_OKAY);
    end
    foreach (held_ready_rresp[index]) begin
      check_value($sformatf("rresp of read %0d with rready held high", index), held_ready_rresp[index], RESPONSE_OKAY);
      if (index < expected.size()) begin
        check_value($sformatf("rdata of read %0d with rready held high", index), held_ready_rdata[index], expected[index]);
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_register(ADDRESS_PULSE_SHAPE1, 32'h00C0_0000 + 32'(HELD_READY_ACCESSES - 1), "PULSE_SHAPE1 after the writes");
  endtask

  // HOST RESET IN A FLOWING RECORD
  // rst_host_n falls after 300 words of a CIR record and then of a capture record, with m_axis_tready high until then and
  // low while the host fabric is in reset. Outcomes: no word of the cut record after the reset, the next word is the header
  // of the next dump, each cut counted in CUT_RECORDS[15:8] and none in [7:0], and a host reset between records counts
  // nothing.
  localparam int CUT_AFTER_WORDS = 300;

  task automatic host_cut_dump(input int select, input logic [3:0] kind, input int length, input logic [47:0] stamp);
    logic [31:0] status;
    int          start_beat;
    start_beat = stream_beats.size();
    ready_mode = READY_ALWAYS;
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << select);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    while (stream_beats.size() < start_beat + CUT_AFTER_WORDS) begin
      host_cycles(1);
    end
    ready_mode = READY_LOW;
    m_axis_tready = 1'b0;
    host_reset_pulse(8);
    rst_host_n = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_idle("dump cut by the host reset", 400, status);
    host_cycles(300);
    check_value("words accepted before the host reset", stream_beats.size() - start_beat, CUT_AFTER_WORDS);
    check_header(start_beat, kind, length, stamp);
    for (int word = 1; word < stream_beats.size() - start_beat; word++) begin
      if (stream_beats[start_beat + word][64]) begin
        fail($sformatf("tlast on word %0d of a record of %0d words", word - 1, length));
      end
      if (kind == TYPE_CAPTURE && stream_beats[start_beat + word][63:0] !== expected_capture_word(word - 1)) begin
        fail($sformatf("capture word %0d before the host reset is %016h", word - 1, stream_beats[start_beat + word][63:0]));
      end
    end
  endtask

  task automatic test_dump_cut_host();
    logic [31:0] status;
    int          position;
    watchdog_cycles = 60000;
    synthetic_capture(4, 2);

    // CUTS
    // No CIR has run since the clk_adc reset, so the CIR record carries time stamp 0
    host_cut_dump(SELECT_CIR, TYPE_CIR, CIR_TAPS, 48'h0);
    expect_register(ADDRESS_CUT_RECORDS, 32'h0000_0100, "CUT_RECORDS after a host reset cut a CIR record");
    host_cut_dump(SELECT_CAPTURE, TYPE_CAPTURE, WINDOW_WORDS, capture_first);
    expect_register(ADDRESS_CUT_RECORDS, 32'h0000_0200, "CUT_RECORDS after a host reset cut a capture record");
    host_reset_pulse(8);
    rst_host_n = 1'b1;
    host_cycles(40);
    expect_register(ADDRESS_CUT_RECORDS, 32'h0000_0200, "CUT_RECORDS after a host reset between records");
    check_value("abort words", stream_aborts, 0);

    // COMPLETE DUMP
    position = stream_beats.size();
    write_register(ADDRESS_DUMP_SELECT, (32'h1 << SELECT_CIR) | (32'h1 << SELECT_CAPTURE));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    wait_idle("dump after the host resets", 4000, status);
    wait_records(2, "dump after the host resets");
    host_cycles(64);
    check_header(position, TYPE_CIR, CIR_TAPS, 48'h0);
    for (int tap = 0; tap < CIR_TAPS; tap++) begin
      void'(payload_beat(position, tap, CIR_TAPS));
    end
    position = check_capture_record(position + 1 + CIR_TAPS);
    check_value("words in all", stream_beats.size(), position);
    check_value("records in all", stream_records, 2);
    expect_register(ADDRESS_CUT_RECORDS, 32'h0000_0200, "CUT_RECORDS after the complete dump");

    // CLK_ADC RESET CLEARS THE HOST COUNT
    adc_cycles(1);
    rst_adc_n = 1'b0;
    adc_cycles(24);
    rst_adc_n = 1'b1;
    adc_cycles(40);
    host_cycles(40);
    expect_register(ADDRESS_CUT_RECORDS, 32'h0, "CUT_RECORDS after a clk_adc reset with no record open");
  endtask

  // SHORT-CIR CASES
  // A case with a 3-pass CIR runs its commands one by one, and may run its stream more than once. Each run of the stream
  // starts with a capture at adc_trigger, so the case's words keep their time stamps relative to capture word 0.
  localparam logic [6:0] COMMAND_FIND = 7'h07;  // capture, CIR and search

  task automatic program_short_case(input int errors_before);
    capture_delay = int'(parameter_value("capture_delay"));
    write_register(ADDRESS_CAPTURE_MODE, 32'h1);
    write_register(ADDRESS_CAPTURE_DELAY, 32'(capture_delay));
    write_register(ADDRESS_CODE_PLUS, 32'(parameter_value("code_plus")));
    write_register(ADDRESS_CODE_MINUS, 32'(parameter_value("code_minus")));
    write_register(ADDRESS_CIR_START, {10'd0, 6'(parameter_value("cir_passes")), 5'd0, 11'(parameter_value("cir_start"))});
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'(parameter_value("search_threshold")));
    write_register(ADDRESS_WEIGHT_SHIFT, 32'(parameter_value("weight_shift")));
    write_register(ADDRESS_TRACK_CONTROL, {16'(parameter_value("track_threshold")), 16'(parameter_value("track_symbols"))});
    write_register(ADDRESS_PULSE_SHAPE0, 32'(parameter_value("pulse_shape0")));
    write_register(ADDRESS_PULSE_SHAPE1, 32'(parameter_value("pulse_shape1")));
    write_register(ADDRESS_PULSE_SHAPE2, 32'(parameter_value("pulse_shape2")));
    write_register(ADDRESS_PULSE_START, 32'(parameter_value("pulse_start")));
    write_register(ADDRESS_DEMOD_FRAME, 32'(parameter_value("demod_frame")));
    write_register(ADDRESS_DEMOD_SEED, 32'(parameter_value("demod_seed")));
    write_register(ADDRESS_DEMOD_SHIFT, 32'(parameter_value("demod_shift")));
    write_register(ADDRESS_DEMOD_CORRECTION, 32'(parameter_value("demod_correction")));
    write_register(ADDRESS_CARRIER_OVERRIDE, 32'(parameter_value("carrier_override")));
    write_register(ADDRESS_DRIFT_OVERRIDE, 32'(parameter_value("drift_override")));
    write_register(ADDRESS_DUMP_SELECT, 32'h0);
    if (lanes < parameter_value("lanes_min")) begin
      stop_run($sformatf("case %s needs %0d lanes, the design has %0d", case_name, parameter_value("lanes_min"), lanes));
    end
    if (errors != errors_before) begin
      stop_run("case files or configuration incomplete");
    end
  endtask

  function automatic logic [47:0] case_time(input string key);
    return capture_first - 48'(capture_delay) + 48'(parameter_value(key));
  endfunction

  realtime     trigger_time;  // clk_adc falling edge that drives stream word 0

  // Starts a command that captures the case's stream and returns once capture word 0 has its time stamp
  task automatic start_capture_command(input logic [6:0] command);
    logic [31:0] status;
    int          reads;
    write_register(ADDRESS_COMMAND, 32'(command));
    wait_busy($sformatf("command 0x%02h", command));
    start_stream(SOURCE_CASE, 0);
    trigger_time = $realtime;
    capture_source = SOURCE_CASE;
    capture_seed = 0;
    reads = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      reads++;
      if (reads > 2000) begin
        stop_run($sformatf("command 0x%02h: capture not over after %0d STATUS reads", command, reads));
      end
    end while (status[0] && status[10:8] == OPERATION_CAPTURE);
    read_time(ADDRESS_CAPTURE_FIRST_LO, capture_first);
  endtask

  task automatic run_command(input logic [6:0] command, input int pause, output logic [31:0] status);
    write_register(ADDRESS_COMMAND, 32'(command));
    wait_idle($sformatf("command 0x%02h", command), 200000, status, pause);
  endtask

  task automatic check_command_end(input logic [6:0] command, input logic [31:0] status);
    check_value($sformatf("STATUS.done flags after command 0x%02h", command), status[22:16], command);
    check_value($sformatf("STATUS.rejected after command 0x%02h", command), status[1], 0);
    check_value($sformatf("STATUS.late_start after command 0x%02h", command), status[2], 0);
  endtask

  task automatic print_cycles(input string what, input int operation);
    logic [31:0] value;
    read_register(ADDRESS_CYCLES_BASE + 12'(4 * operation), value);
    $display("BENCH INFO %s: CYCLES_%0d = %0d", what, operation, value);
  endtask

  function automatic void check_figure(input string key, input longint actual);
    longint difference;
    if (!pulse_expected.exists(key)) begin
      fail({"pulse.txt has no ", key});
      return;
    end
    difference = actual - pulse_expected[key];
    if (difference > pulse_tolerance[key] || -difference > pulse_tolerance[key]) begin
      fail($sformatf("%s is %0d, expected %0d within %0d", key, actual, pulse_expected[key], pulse_tolerance[key]));
    end
  endfunction

  // TRACK_POSITION, CARRIER_STEP and CLOCK_DRIFT
  task automatic read_tracking(output logic [31:0] values [3]);
    read_register(ADDRESS_TRACK_POSITION, values[0]);
    read_register(ADDRESS_CARRIER_STEP, values[1]);
    read_register(ADDRESS_CLOCK_DRIFT, values[2]);
  endtask

  localparam int WORDS_PER_SYMBOL = 1240;
  localparam int TRACK_SETTLE_CYCLES = 1000;  // clk_adc cycles, well above the estimator's time after the last symbol

  // The registers read in the cycle after STATUS shows the command done must hold the tracking's results already
  task automatic check_tracking_settled(input string what, input logic [31:0] first [3]);
    logic [31:0] later [3];
    string       names [3];
    names = '{"TRACK_POSITION", "CARRIER_STEP", "CLOCK_DRIFT"};
    adc_cycles(TRACK_SETTLE_CYCLES);
    read_tracking(later);
    for (int index = 0; index < 3; index++) begin
      if (first[index] !== later[index]) begin
        fail($sformatf("%s: %s reads 0x%08h right after the command ended and 0x%08h %0d cycles later", what,
                       names[index], first[index], later[index], TRACK_SETTLE_CYCLES));
      end
    end
    $display("BENCH INFO %s: TRACK_POSITION tap %0d moves %0d span %0d, CARRIER_STEP %0d, CLOCK_DRIFT %0d", what,
             later[0][9:0], later[0][23:16], later[0][29:24], $signed(later[1][15:0]), $signed(later[2][23:0]));
  endtask

  task automatic save_soft_values(output logic [15:0] values [$], input int symbols);
    values.delete();
    for (int symbol = 0; symbol < symbols && symbol / 4 + 1 < stream_beats.size(); symbol++) begin
      values.push_back(stream_beats[symbol / 4 + 1][16 * (symbol % 4) +: 16]);
    end
  endtask

  task automatic dump_soft_record(input logic [47:0] stamp, output int symbols);
    logic [31:0] status;
    logic [31:0] value;
    int          records_before;
    int          position;
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_SOFT);
    read_register(ADDRESS_DEMOD_SYMBOLS, value);
    symbols = int'(value);
    check_value("DEMOD_SYMBOLS", symbols, soft_symbols);
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    run_command(7'h1 << COMMAND_DUMP, 0, status);
    check_command_end(7'h1 << COMMAND_DUMP, status);
    wait_records(records_before + 1, "soft-symbol dump");
    host_cycles(64);
    position = check_soft_record(0, stamp, symbols, 1'b1);
    check_value("words in the soft-symbol dump", stream_beats.size(), position);
  endtask

  // TRACKING RESULTS BEFORE THE TRACKING ENDS
  // The first run of the stream demodulates with the corrections measured by the same command. The second tracks symbols 0
  // and 1 alone, then symbols 5 and 6 with a pulse-record dump, and demodulates with the first run's CARRIER_STEP and
  // CLOCK_DRIFT as overrides. Both runs see the same samples from the same capture word 0, so both demodulations must give
  // the same soft symbols.
  task automatic test_track_results();
    logic [6:0]  command;
    logic [31:0] status;
    logic [31:0] first [3];
    logic [31:0] measured [3];
    logic [31:0] registers [6];
    logic [31:0] cycles [4];
    longint      track_end;
    logic [15:0] measured_values [$];
    logic [15:0] override_values [$];
    logic [47:0] demod_time;
    logic [47:0] track_time;
    int          symbols;
    int          mismatches;
    int          records_before;
    int          position;
    int          short_symbols;
    int          errors_before;
    int          reads;
    access_t     access;
    realtime     symbol_end;
    realtime     busy_accept;

    errors_before = errors;
    load_parameters();
    load_stream();
    load_fingers();
    load_soft("soft.txt");
    load_pulse();
    watchdog_cycles = adc_cycle + 2 * longint'(stream_length) + 60000;
    program_short_case(errors_before);
    short_symbols = int'(parameter_value("short_track_symbols"));

    // MEASURED CORRECTIONS IN ONE COMMAND
    command = 7'((1 << COMMAND_CAPTURE) | (1 << COMMAND_CIR) | (1 << COMMAND_SEARCH) | (1 << COMMAND_TRACK) |
                 (1 << COMMAND_DEMODULATE));
    start_capture_command(command);
    write_time(ADDRESS_TRACK_TIME_LO, case_time("track_word"), 2'b00);
    demod_time = case_time("demod_word");
    write_time(ADDRESS_DEMOD_TIME_LO, demod_time, 2'(parameter_value("demod_sample")));
    wait_idle("tracking and demodulation", 200000, status, POLL_PAUSE_CYCLES);
    read_tracking(first);
    check_command_end(command, status);
    check_tracking_settled("command 0x2f", first);
    read_tracking(measured);
    check_figure("track_position", longint'(measured[0][9:0]));
    check_figure("drift_span", longint'(measured[0][29:24]));
    check_figure("carrier_step", longint'($signed(measured[1][15:0])));
    check_figure("clock_drift", longint'($signed(measured[2][23:0])));
    // The capture is taken to end with its last word, so the figure is low by the capture's write latency
    for (int operation = 0; operation < 4; operation++) begin
      read_register(ADDRESS_CYCLES_BASE + 12'(4 * operation), cycles[operation]);
    end
    track_end = longint'(capture_delay + WINDOW_WORDS) + longint'(cycles[1]) + longint'(cycles[2]) + longint'(cycles[3]) -
                parameter_value("track_word") - longint'(WORDS_PER_SYMBOL) * parameter_value("track_symbols") -
                longint'(measured[0][9:0] / 4);
    $display("BENCH INFO command 0x2f: CYCLES_0 to CYCLES_3 = %0d, %0d, %0d, %0d", cycles[0], cycles[1], cycles[2], cycles[3]);
    $display("BENCH INFO command 0x2f: tracking ended %0d cycles after stream word TRACK_TIME + 1,240 N + tap / 4", track_end);
    dump_soft_record(demod_time, symbols);
    save_soft_values(measured_values, symbols);

    // TRACKING ALONE
    write_register(ADDRESS_TRACK_CONTROL, {16'(parameter_value("track_threshold")), 16'(short_symbols)});
    start_capture_command(COMMAND_FIND);
    write_time(ADDRESS_TRACK_TIME_LO, case_time("track_word"), 2'b00);
    wait_idle("second CIR and search", 20000, status, 16);
    check_command_end(COMMAND_FIND, status);
    command = 7'h1 << COMMAND_TRACK;
    write_register(ADDRESS_COMMAND, 32'(command));
    symbol_end = trigger_time + real'(parameter_value("track_word") + longint'(WORDS_PER_SYMBOL * short_symbols)) * adc_period;
    busy_accept = $realtime;
    reads = 0;
    do begin
      read_access(ADDRESS_STATUS, 0, access);
      status = access.data;
      if (status[0]) begin
        busy_accept = access.accept_time;
      end
      reads++;
      if (reads > 20000) begin
        stop_run("tracking alone never ended");
      end
    end while (status[0]);
    read_tracking(first);
    check_command_end(command, status);
    $display("BENCH INFO tracking alone ended %0d to %0d clk_adc cycles after stream word TRACK_TIME + %0d",
             longint'((busy_accept - symbol_end) / adc_period), longint'((access.response_time - symbol_end) / adc_period),
             WORDS_PER_SYMBOL * short_symbols);
    track_time = case_time("later_track_word");
    write_time(ADDRESS_TRACK_TIME_LO, track_time, 2'b00);
    check_tracking_settled("tracking alone", first);
    check_value("TRACK_POSITION tap after tracking alone", first[0][9:0], finger_tap[0]);
    check_value("TRACK_POSITION moves after tracking alone", first[0][23:16], 0);
    check_value("DRIFT_SPAN after tracking alone", first[0][29:24], short_symbols - 1);
    print_cycles("tracking alone", COMMAND_TRACK);

    // TRACKING WITH A DUMP
    command = 7'((1 << COMMAND_TRACK) | (1 << COMMAND_DUMP));
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_PULSE);
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    run_command(command, 0, status);
    check_command_end(command, status);
    wait_records(records_before + 1, "pulse-record dump");
    host_cycles(64);
    adc_cycles(TRACK_SETTLE_CYCLES);
    for (int index = 0; index < 6; index++) begin
      read_register(ADDRESS_CARRIER_STEP + 12'(4 * index), registers[index]);
    end
    check_value("DRIFT_SPAN after tracking with a dump", registers[3][29:24], short_symbols - 1);
    position = check_pulse_record(0, track_time, registers);
    check_value("words in the pulse-record dump", stream_beats.size(), position);
    print_cycles("tracking with a dump", COMMAND_TRACK);

    // OVERRIDES
    write_register(ADDRESS_DEMOD_CORRECTION, 32'h0);
    write_register(ADDRESS_CARRIER_OVERRIDE, measured[1]);
    write_register(ADDRESS_DRIFT_OVERRIDE, measured[2]);
    demod_time = case_time("demod_word");
    write_time(ADDRESS_DEMOD_TIME_LO, demod_time, 2'(parameter_value("demod_sample")));
    command = 7'h1 << COMMAND_DEMODULATE;
    run_command(command, POLL_PAUSE_CYCLES, status);
    check_command_end(command, status);
    dump_soft_record(demod_time, symbols);
    save_soft_values(override_values, symbols);
    check_value("soft symbols in both records", override_values.size(), measured_values.size());
    mismatches = 0;
    for (int symbol = 0; symbol < measured_values.size() && symbol < override_values.size(); symbol++) begin
      if (measured_values[symbol] != override_values[symbol]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("soft symbol %0d is %04h with the measured corrections and %04h with them as overrides", symbol,
                         measured_values[symbol], override_values[symbol]));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d of %0d soft symbols differ between the measured corrections and the same values as overrides",
                     mismatches, symbols));
    end
  endtask

  // PULSE WINDOW
  // A pulse operation alone reads the window at TRACK_POSITION, which is 0 before any tracking since the clk_adc reset.
  // The case's tracking moves twice, so the window at finger 0 gives other figures.
  task automatic check_pulse_window(input string what, input string prefix, input int tap, output logic [31:0] registers [6]);
    for (int index = 0; index < 6; index++) begin
      read_register(ADDRESS_CARRIER_STEP + 12'(4 * index), registers[index]);
    end
    $display("BENCH INFO %s: PULSE_CORRELATION %0d, PULSE_ENERGY_SIGNAL %0d, TRACK_POSITION tap %0d", what,
             registers[2][15:0], registers[4], registers[3][9:0]);
    check_value({what, ": TRACK_POSITION tap"}, registers[3][9:0], tap);
    check_figure({prefix, "pulse_correlation"}, longint'(registers[2][15:0]));
    check_figure({prefix, "pulse_energy_signal"}, longint'(registers[4]));
    check_figure("pulse_energy_reference", longint'(registers[5]));
  endtask

  task automatic test_pulse_window();
    logic [6:0]  command;
    logic [31:0] status;
    logic [31:0] registers [6];
    logic [47:0] track_time;
    int          records_before;
    int          position;
    int          errors_before;

    errors_before = errors;
    load_parameters();
    load_stream();
    load_fingers();
    load_pulse();
    watchdog_cycles = adc_cycle + 2 * longint'(stream_length) + 40000;
    program_short_case(errors_before);

    // BEFORE ANY TRACKING
    start_capture_command(COMMAND_FIND);
    wait_idle("CIR and search", 20000, status, 16);
    check_command_end(COMMAND_FIND, status);
    expect_register(ADDRESS_FINGER_BASE, {1'b1, 21'h0, 10'(finger_tap[0])}, "FINGER0_TAP");
    command = 7'h1 << COMMAND_PULSE;
    run_command(command, 0, status);
    check_command_end(command, status);
    check_pulse_window("pulse before any tracking", "start_", 0, registers);
    print_cycles("pulse before any tracking", COMMAND_PULSE);

    // AFTER A COMMAND THAT TRACKED
    command = 7'((1 << COMMAND_CAPTURE) | (1 << COMMAND_CIR) | (1 << COMMAND_SEARCH) | (1 << COMMAND_TRACK));
    start_capture_command(command);
    track_time = case_time("track_word");
    write_time(ADDRESS_TRACK_TIME_LO, track_time, 2'b00);
    wait_idle("capture to tracking", 20000, status, 16);
    check_command_end(command, status);
    command = 7'h1 << COMMAND_PULSE;
    run_command(command, 0, status);
    check_command_end(command, status);
    check_pulse_window("pulse after a command that tracked", "", int'(pulse_expected["track_position"]), registers);
    print_cycles("pulse after a command that tracked", COMMAND_PULSE);

    // PULSE RECORD
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_PULSE);
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    command = 7'h1 << COMMAND_DUMP;
    run_command(command, 0, status);
    check_command_end(command, status);
    wait_records(records_before + 1, "pulse-record dump");
    host_cycles(64);
    position = check_pulse_record(0, track_time, registers);
    check_value("words in the pulse-record dump", stream_beats.size(), position);
  endtask

  // LATER CIR WITHOUT A SEARCH
  // Capture, CIR and search on the case's frame, then a second capture at a time stamp and a CIR from a later start word,
  // with no search. The demodulation after them has the first CIR's fingers and must take that CIR's phase reference,
  // so its soft values are compared exactly with the model's.
  task automatic test_later_cir();
    logic [6:0]  command;
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] trigger_time;
    logic [47:0] second_time;
    logic [47:0] demod_time;
    int          records_before;
    int          demod_symbols;
    int          position;

    load_parameters();
    load_stream();
    load_fingers();
    load_soft("soft.txt");
    watchdog_cycles = adc_cycle + longint'(stream_length) + 40000;

    // CONFIGURATION
    capture_delay = int'(parameter_value("capture_delay"));
    write_register(ADDRESS_CAPTURE_MODE, 32'h1);
    write_register(ADDRESS_CAPTURE_DELAY, 32'(capture_delay));
    write_register(ADDRESS_CODE_PLUS, 32'(parameter_value("code_plus")));
    write_register(ADDRESS_CODE_MINUS, 32'(parameter_value("code_minus")));
    write_register(ADDRESS_CIR_START, {10'd0, 6'(parameter_value("cir_passes")), 5'd0, 11'(parameter_value("cir_start"))});
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'(parameter_value("search_threshold")));
    write_register(ADDRESS_WEIGHT_SHIFT, 32'(parameter_value("weight_shift")));
    write_register(ADDRESS_DEMOD_FRAME, 32'(parameter_value("demod_frame")));
    write_register(ADDRESS_DEMOD_SEED, 32'(parameter_value("demod_seed")));
    write_register(ADDRESS_DEMOD_SHIFT, 32'(parameter_value("demod_shift")));
    write_register(ADDRESS_DEMOD_CORRECTION, 32'(parameter_value("demod_correction")));
    write_register(ADDRESS_CARRIER_OVERRIDE, 32'(parameter_value("carrier_override")));
    write_register(ADDRESS_DRIFT_OVERRIDE, 32'(parameter_value("drift_override")));
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_SOFT);
    if (errors != 0) begin
      stop_run("case files or configuration incomplete");
    end

    // FIRST CAPTURE, CIR AND SEARCH
    command = 7'((1 << COMMAND_CAPTURE) | (1 << COMMAND_CIR) | (1 << COMMAND_SEARCH));
    write_register(ADDRESS_COMMAND, 32'(command));
    wait_busy("first capture");
    start_stream(SOURCE_CASE, 0);
    wait_idle("first capture, CIR and search", 4000, status, 16);
    check_value("STATUS.done flags of the first capture, CIR and search", status[22:16], command);
    check_value("STATUS.late_start of the first capture, CIR and search", status[2], 0);
    read_time(ADDRESS_CAPTURE_FIRST_LO, capture_first);
    for (int finger = 0; finger < 4; finger++) begin
      expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger), {1'b1, 21'h0, 10'(finger_tap[finger])},
                      $sformatf("FINGER%0d_TAP", finger));
      expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 4), 32'(signed'(20'(finger_i[finger]))),
                      $sformatf("FINGER%0d_I", finger));
      expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 8), 32'(signed'(20'(finger_q[finger]))),
                      $sformatf("FINGER%0d_Q", finger));
    end

    // SECOND CAPTURE AND CIR, DEMODULATION
    trigger_time = capture_first - 48'(capture_delay);
    second_time = trigger_time + 48'(parameter_value("second_capture_delay"));
    demod_time = trigger_time + 48'(parameter_value("demod_word"));
    write_register(ADDRESS_CAPTURE_MODE, 32'h0);
    write_time(ADDRESS_CAPTURE_TIME_LO, second_time, 2'b00);
    write_register(ADDRESS_CIR_START, {10'd0, 6'(parameter_value("cir_passes")), 5'd0,
                                       11'(parameter_value("second_cir_start"))});
    write_time(ADDRESS_DEMOD_TIME_LO, demod_time, 2'(parameter_value("demod_sample")));
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    command = 7'((1 << COMMAND_CAPTURE) | (1 << COMMAND_CIR) | (1 << COMMAND_DEMODULATE) | (1 << COMMAND_DUMP));
    write_register(ADDRESS_COMMAND, 32'(command));
    $display("BENCH INFO second capture %0d clk_adc cycles ahead of its time stamp",
             parameter_value("second_capture_delay") - (adc_cycle - trigger_cycle));
    wait_idle("second capture and CIR, demodulation", 4000, status, 64);
    check_value("STATUS.done flags of the second capture and CIR, demodulation", status[22:16], command);
    check_value("STATUS.late_start of the second capture and CIR, demodulation", status[2], 0);
    read_time(ADDRESS_CAPTURE_FIRST_LO, capture_first);
    check_value("CAPTURE_FIRST of the second capture", longint'(capture_first), longint'(second_time));

    // SOFT SYMBOLS
    read_register(ADDRESS_DEMOD_SYMBOLS, value);
    demod_symbols = int'(value);
    check_value("DEMOD_SYMBOLS", demod_symbols, soft_symbols);
    read_register(ADDRESS_DEMOD_SATURATIONS, value);
    check_value("DEMOD_SATURATIONS", value, soft_saturations);
    wait_records(records_before + 1, "soft-symbol dump");
    host_cycles(64);
    position = check_soft_record(0, demod_time, demod_symbols, 1'b1);
    check_value("words in the soft-symbol dump", stream_beats.size(), position);
    check_value("abort words in the soft-symbol dump", stream_aborts, 0);
  endtask

  // RECORD TIME STAMPS
  // Start times written for the next frame, and a later capture or CIR, must leave the time stamps of records that
  // earlier operations made
  localparam logic [47:0] TRACK_STAMP = 48'h2DAC;
  localparam logic [47:0] DEMOD_STAMP = 48'h7B2D;
  localparam logic [47:0] NEXT_TRACK_STAMP = 48'h1B44C;
  localparam logic [47:0] NEXT_DEMOD_STAMP = 48'h3886D;

  task automatic dump_fingers_and_cir(input logic [47:0] fingers_stamp, input logic [47:0] cir_stamp,
                                      input logic [31:0] finger_words [12], input string what);
    logic [31:0] status;
    logic [64:0] beat;
    int          records_before;
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    write_register(ADDRESS_DUMP_SELECT, (32'h1 << SELECT_FINGERS) | (32'h1 << SELECT_CIR));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    wait_idle({what, ": dump"}, 4000, status);
    wait_records(records_before + 2, {what, ": dump"});
    host_cycles(64);
    check_header(0, TYPE_FINGERS, 4, fingers_stamp);
    for (int finger = 0; finger < 4; finger++) begin
      beat = payload_beat(0, finger, 4);
      if (beat[63:0] !== {finger_words[3 * finger][31], 13'h0, finger_words[3 * finger][9:0],
                          finger_words[3 * finger + 2][19:0], finger_words[3 * finger + 1][19:0]}) begin
        fail($sformatf("%s: fingers record word %0d is %016h, FINGER%0d_TAP 0x%08h", what, finger, beat[63:0], finger,
                       finger_words[3 * finger]));
      end
    end
    check_header(5, TYPE_CIR, CIR_TAPS, cir_stamp);
    for (int tap = 0; tap < CIR_TAPS; tap++) begin
      void'(payload_beat(5, tap, CIR_TAPS));
    end
    check_value({what, ": words in the dump"}, stream_beats.size(), 5 + 1 + CIR_TAPS);
  endtask

  task automatic test_record_stamps();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] registers [6];
    logic [31:0] finger_words [12];
    logic [47:0] searched_first;
    int          records_before;
    int          demod_symbols;
    int          position;
    watchdog_cycles = adc_cycle + 80000;
    start_stream(SOURCE_SYNTHETIC, 51);

    // TRACKING
    // The threshold keeps the tracked tap where it starts
    write_register(ADDRESS_TRACK_CONTROL, {16'hFFFF, 16'd2});
    write_time(ADDRESS_TRACK_TIME_LO, TRACK_STAMP, 2'b00);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_TRACK);
    wait_idle("tracking", 2000, status, 64);
    check_value("STATUS.done after the tracking", status[22:16], 7'h08);
    check_value("STATUS.late_start after the tracking", status[2], 0);

    // CAPTURE AFTER A CIR AND SEARCH
    // These run while the demodulation's start time is still ahead
    synthetic_capture(52, 3);
    searched_first = capture_first;
    write_register(ADDRESS_CODE_PLUS, 32'h5A5A_1234);
    write_register(ADDRESS_CODE_MINUS, 32'h3C3C_F0F0);
    write_register(ADDRESS_CIR_START, {10'd0, 6'd1, 5'd0, 11'd40});
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'h0);
    write_register(ADDRESS_COMMAND, (32'h1 << COMMAND_CIR) | (32'h1 << COMMAND_SEARCH));
    wait_idle("CIR and search", 2000, status, 16);
    check_value("STATUS.done after the CIR and search", status[22:16], 7'h06);
    for (int index = 0; index < 12; index++) begin
      read_register(ADDRESS_FINGER_BASE + 12'(16 * (index / 3) + 4 * (index % 3)), finger_words[index]);
    end
    synthetic_capture(53, 5);
    if (capture_first == searched_first) begin
      fail("the second capture has the first one's time stamp");
    end
    dump_fingers_and_cir(searched_first, searched_first, finger_words, "capture after the CIR and search");

    // CIR AFTER THE SEARCH
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CIR);
    wait_idle("CIR without a search", 2000, status, 16);
    check_value("STATUS.done after the CIR without a search", status[22:16], 7'h02);
    dump_fingers_and_cir(searched_first, capture_first, finger_words, "CIR after the search");

    // DEMODULATION
    write_register(ADDRESS_DEMOD_FRAME, {5'd0, 11'd6, 6'd0, 6'd2, 2'd3, 2'd3});
    write_register(ADDRESS_DEMOD_SHIFT, 32'd12);
    write_time(ADDRESS_DEMOD_TIME_LO, DEMOD_STAMP, 2'b00);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DEMODULATE);
    wait_idle("demodulation", 2000, status, 64);
    check_value("STATUS.done after the demodulation", status[22:16], 7'h20);
    check_value("STATUS.late_start after the demodulation", status[2], 0);
    read_register(ADDRESS_DEMOD_SYMBOLS, value);
    demod_symbols = int'(value);
    check_value("DEMOD_SYMBOLS after two PHR and six payload symbols", demod_symbols, 8);

    // NEXT START TIMES AND DUMP
    write_time(ADDRESS_TRACK_TIME_LO, NEXT_TRACK_STAMP, 2'b00);
    write_time(ADDRESS_DEMOD_TIME_LO, NEXT_DEMOD_STAMP, 2'b00);
    for (int index = 0; index < 6; index++) begin
      read_register(ADDRESS_CARRIER_STEP + 12'(4 * index), registers[index]);
    end
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    write_register(ADDRESS_DUMP_SELECT, (32'h1 << SELECT_PULSE) | (32'h1 << SELECT_SOFT));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    wait_idle("dump of pulse and soft-symbol records", 4000, status);
    wait_records(records_before + 2, "dump of pulse and soft-symbol records");
    host_cycles(64);
    position = check_pulse_record(0, TRACK_STAMP, registers);
    position = check_soft_record(position, DEMOD_STAMP, demod_symbols, 1'b0);
    check_value("words in the dump of pulse and soft-symbol records", stream_beats.size(), position);
    check_value("abort words", stream_aborts, 0);
  endtask

  // RUNS
  // Each test runs in its own process, so that no process holds the timed code of all of them. The body of each is a
  // single loop statement: Verilator 5.046 splits a long process at its top level statements only, and a split between a
  // fork and the join variable declared before it gives C++ that does not compile.
  localparam int TEST_CASE = 1;
  localparam int TEST_RESET_ADC = 2;
  localparam int TEST_RESET_HOST = 3;
  localparam int TEST_DUMP_RESET = 4;
  localparam int TEST_AXIL = 5;
  localparam int TEST_AXIL_READY = 6;
  localparam int TEST_DUMP_CUT = 7;
  localparam int TEST_CORNERS = 8;
  localparam int TEST_TRACK_RESULTS = 9;
  localparam int TEST_PULSE_WINDOW = 10;
  localparam int TEST_LATER_CIR = 11;
  localparam int TEST_RECORD_STAMPS = 12;

  function automatic int test_code(input string name);
    case (name)
      "workload", "drift20", "fullscale", "phr_rate", "demod_frames", "carrier_phase", "settle20", "nextframe20", "stream",
      "spread", "twopath30", "twopath20", "onepath20", "cancel14", "cancel24": begin
        return TEST_CASE;
      end
      "reset_adc", "reset": begin
        return TEST_RESET_ADC;
      end
      "reset_host": begin
        return TEST_RESET_HOST;
      end
      "dump_reset_adc", "dump_reset_host", "dump_reset": begin
        return TEST_DUMP_RESET;
      end
      "axil": begin
        return TEST_AXIL;
      end
      "axil_ready_high": begin
        return TEST_AXIL_READY;
      end
      "dump_cut_host": begin
        return TEST_DUMP_CUT;
      end
      "corners": begin
        return TEST_CORNERS;
      end
      "track_results": begin
        return TEST_TRACK_RESULTS;
      end
      "pulse_window": begin
        return TEST_PULSE_WINDOW;
      end
      "later_cir": begin
        return TEST_LATER_CIR;
      end
      "record_stamps": begin
        return TEST_RECORD_STAMPS;
      end
      default: begin
        return 0;
      end
    endcase
  endfunction

  // The bench has twelve runs, so a run may name further tests with +then=NAME,NAME. Each starts from a new reset of
  // both domains once the one before has ended, with its own case files, the stream stopped and tready held high.
  string following_tests [$];
  bit    following_read = 1'b0;

  task automatic finish_test();
    string next;
    string list;
    int    first;
    if (!following_read) begin
      following_read = 1'b1;
      if ($value$plusargs("then=%s", list)) begin
        first = 0;
        for (int index = 0; index <= list.len(); index++) begin
          if (index == list.len() || list[index] == ",") begin
            following_tests.push_back(list.substr(first, index - 1));
            first = index + 1;
          end
        end
      end
    end
    if (following_tests.size() != 0) begin
      next = following_tests.pop_front();
      test_name = next;
      case_name = next;
      $display("BENCH INFO test %s, case %s", test_name, case_name);
      stop_stream();
      valid_gaps = 1'b0;
      ready_mode = READY_ALWAYS;
      initial_reset();
      check_identity();
      test_selected = test_code(next);
      if (test_selected == 0) begin
        fail({"unknown test ", next});
        run_over = 1'b1;
      end
    end else begin
      run_over = 1'b1;
    end
  endtask

  initial begin : main
    monitor_enable = 1'b0;
    errors = 0;
    lanes = 0;
    passes = 0;
    stream_source = 0;
    stream_seed = 0;
    stream_length = 0;
    capture_source = 0;
    capture_seed = 0;
    capture_delay = 0;
    capture_first = '0;
    soft_symbols = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = (test_name == "stream") ? "workload" : test_name;
    end
    $display("BENCH INFO test %s, case %s", test_name, case_name);
    initial_reset();
    check_identity();
    test_selected = test_code(test_name);
    if (test_selected == 0) begin
      fail({"unknown test ", test_name});
      run_over = 1'b1;
    end
  end

  initial forever begin : case_test
    while (test_selected != TEST_CASE) @(test_selected);
    if (test_name == "stream") begin
      ready_mode = READY_RANDOM;
    end
    // The stream run dumps right after the pulse operation, so a pulse record written before the estimator has finished shows
    run_case(test_name == "stream", 7'h5F, 5'h1F, test_name == "workload");
    if (parameters.exists("frames")) begin
      for (int index = 1; index < int'(parameters["frames"]); index++) begin
        run_further_frame(index);
      end
    end
    test_selected = 0;
    finish_test();
  end

  initial forever begin : reset_adc_test
    while (test_selected != TEST_RESET_ADC) @(test_selected);
    test_reset_adc();

    // The bench has twelve runs, so the reset run takes each reset in turn
    if (test_name == "reset") begin
      test_reset_host();
    end
    test_selected = 0;
    finish_test();
  end

  initial forever begin : reset_host_test
    while (test_selected != TEST_RESET_HOST) @(test_selected);
    test_reset_host();
    test_selected = 0;
    finish_test();
  end

  initial forever begin : dump_reset_test
    while (test_selected != TEST_DUMP_RESET) @(test_selected);
    test_dump_reset(test_name != "dump_reset_host");
    if (test_name == "dump_reset") begin
      test_dump_reset(1'b0);
    end
    test_selected = 0;
    finish_test();
  end

  initial forever begin : axil_test
    while (test_selected != TEST_AXIL) @(test_selected);
    test_axil();

    // The bench has twelve runs, so the AXI4-Lite run goes on with both readies held high
    test_axil_ready_high();
    test_selected = 0;
    finish_test();
  end

  initial forever begin : axil_ready_test
    while (test_selected != TEST_AXIL_READY) @(test_selected);
    test_axil_ready_high();
    test_selected = 0;
    finish_test();
  end

  initial forever begin : dump_cut_test
    while (test_selected != TEST_DUMP_CUT) @(test_selected);
    test_dump_cut_host();
    test_selected = 0;
    finish_test();
  end

  initial forever begin : track_results_test
    while (test_selected != TEST_TRACK_RESULTS) @(test_selected);
    test_track_results();
    test_selected = 0;
    finish_test();
  end

  initial forever begin : pulse_window_test
    while (test_selected != TEST_PULSE_WINDOW) @(test_selected);
    test_pulse_window();
    test_selected = 0;
    finish_test();
  end

  initial forever begin : later_cir_test
    while (test_selected != TEST_LATER_CIR) @(test_selected);
    test_later_cir();
    test_selected = 0;
    finish_test();
  end

  initial forever begin : record_stamps_test
    while (test_selected != TEST_RECORD_STAMPS) @(test_selected);
    test_record_stamps();
    test_selected = 0;
    finish_test();
  end

  // CAPTURE WITH GAPS IN ADC_VALID
  // The synthetic stream leaves every fifth word invalid, the trigger word and the one after it among them, words 11n + 1,
  // and about one in eight more by a hash of the stream index. A capture takes the first valid word at or after its start
  // and the next 2,047 valid words.
  always @(posedge rst_adc_n) begin
    adc_release_cycle = adc_cycle;
  end

  function automatic bit gap_valid(input longint index);
    logic [63:0] mixed;
    mixed = synthetic_word(977, index);
    return (index % 5 != 0) && (index % 11 != 1) && (mixed[2:0] != 3'd0);
  endfunction

  function automatic longint next_valid_index(input longint index);
    longint scan;
    scan = index;
    while (!gap_valid(scan)) begin
      scan++;
    end
    return scan;
  endfunction

  task automatic check_gapped_dump(input int seed, input longint first_index, input logic [47:0] first_time,
                                   input string what);
    logic [31:0] status;
    logic [64:0] beat;
    logic [63:0] expected;
    longint      index;
    int          records_before;
    int          mismatches;
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_CAPTURE);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    wait_idle({what, " dump"}, 4000, status);
    check_value({what, ": STATUS.done after the dump"}, status[22:16], 7'h40);
    wait_records(records_before + 1, {what, " dump"});
    host_cycles(64);
    check_header(0, TYPE_CAPTURE, WINDOW_WORDS, first_time);
    index = first_index;
    mismatches = 0;
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      beat = payload_beat(0, word, WINDOW_WORDS);
      expected = synthetic_word(seed, index);
      if (beat[63:0] !== expected) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: capture word %0d is %016h, expected stream word %0d %016h", what, word, beat[63:0], index,
                         expected));
        end
      end
      index = next_valid_index(index + 1);
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d capture words differ", what, mismatches));
    end
    check_value({what, ": words in the dump"}, stream_beats.size(), 1 + WINDOW_WORDS);
  endtask

  task automatic gapped_trigger_capture(input int seed, input int delay, input longint offset);
    logic [31:0] status;
    logic [47:0] first;
    longint      first_index;
    string       what;
    what = $sformatf("triggered capture with gaps, delay %0d", delay);
    write_register(ADDRESS_CAPTURE_MODE, 32'h1);
    write_register(ADDRESS_CAPTURE_DELAY, 32'(delay));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    wait_busy(what);
    start_stream(SOURCE_SYNTHETIC, seed);
    wait_idle(what, 2000, status);
    check_value({what, ": STATUS.done"}, status[22:16], 7'h01);
    check_value({what, ": STATUS.late_start"}, status[2], 0);
    first_index = next_valid_index(longint'(delay));
    read_time(ADDRESS_CAPTURE_FIRST_LO, first);
    check_value({what, ": CAPTURE_FIRST against the bench's trigger cycle"}, longint'(first),
                trigger_cycle + offset + first_index);
    check_gapped_dump(seed, first_index, first, what);
  endtask

  task automatic test_capture_gaps();
    logic [31:0] status;
    logic [47:0] first;
    logic [47:0] start_time;
    longint      offset;
    longint      offset_after;
    longint      release_before;
    longint      start_index;
    longint      first_index;
    watchdog_cycles = adc_cycle + 120000;

    // TIME STAMP OF A BENCH CYCLE
    // A triggered capture without gaps gives the time stamp of the trigger word, which the bench knows by its cycle.
    synthetic_capture(21, 0);
    offset = longint'(capture_first) - trigger_cycle;
    release_before = adc_release_cycle;
    $display("BENCH INFO time stamp is the bench cycle %0d", offset);

    // TRIGGERED CAPTURES
    // The trigger word is invalid at delay 0, and the delay ends on an invalid word at delay 5.
    valid_gaps = 1'b1;
    gapped_trigger_capture(22, 0, offset);
    gapped_trigger_capture(23, 5, offset);
    gapped_trigger_capture(24, 3, offset);

    // START AT A TIME STAMP
    // The start word is invalid, so capture word 0 is the next valid one, and the trigger in the stream is ignored.
    start_stream(SOURCE_SYNTHETIC, 25);
    start_index = ((adc_cycle - trigger_cycle) + 700) / 5 * 5;
    start_time = 48'(trigger_cycle + offset + start_index);
    write_register(ADDRESS_CAPTURE_MODE, 32'h0);
    write_time(ADDRESS_CAPTURE_TIME_LO, start_time, 2'b00);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    read_register(ADDRESS_STATUS, status);
    check_value("STATUS.busy while the capture waits for its time stamp", status[0], 1);
    check_value("STATUS.operation while the capture waits for its time stamp", status[10:8], OPERATION_CAPTURE);
    if (adc_cycle - trigger_cycle >= start_index) begin
      fail("start time stamp passed before the bench read STATUS");
    end
    wait_idle("capture at a time stamp", 2000, status);
    check_value("STATUS.done after a capture at a time stamp", status[22:16], 7'h01);
    check_value("STATUS.late_start for a time stamp ahead", status[2], 0);
    first_index = next_valid_index(start_index);
    read_time(ADDRESS_CAPTURE_FIRST_LO, first);
    check_value("CAPTURE_FIRST of a capture at a time stamp", longint'(first), trigger_cycle + offset + first_index);
    check_gapped_dump(25, first_index, first, "capture at a time stamp");

    // WAIT CUT BY A CLK_ADC RESET
    // A start time stamp far ahead keeps the capture waiting, a second command is rejected, and the reset ends the wait.
    write_time(ADDRESS_CAPTURE_TIME_LO, 48'h8000_0000_0000, 2'b00);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    host_cycles(300);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_CAPTURE);
    read_register(ADDRESS_STATUS, status);
    check_value("STATUS.busy while the capture waits for a far time stamp", status[0], 1);
    check_value("STATUS.rejected for a command while the capture waits", status[1], 1);
    check_value("STATUS.operation while the capture waits for a far time stamp", status[10:8], OPERATION_CAPTURE);
    adc_cycles(1);
    rst_adc_n = 1'b0;
    adc_cycles(40);
    rst_adc_n = 1'b1;
    adc_cycles(24);
    host_cycles(8);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a clk_adc reset cut the waiting capture");
    expect_register(ADDRESS_CAPTURE_MODE, 32'h0, "CAPTURE_MODE after the clk_adc reset");
    expect_register(ADDRESS_CAPTURE_TIME_HI, 32'h0, "CAPTURE_TIME_HI after the clk_adc reset");
    expect_register(ADDRESS_CAPTURE_FIRST_LO, 32'h0, "CAPTURE_FIRST_LO after the clk_adc reset");
    expect_register(ADDRESS_CAPTURE_FIRST_HI, 32'h0, "CAPTURE_FIRST_HI after the clk_adc reset");
    host_cycles(200);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS 200 clk_host cycles after the reset");

    // TIME STAMP RESTARTS AT THE RELEASE
    valid_gaps = 1'b0;
    synthetic_capture(26, 2);
    offset_after = longint'(capture_first) - 2 - trigger_cycle;
    check_value("time stamp against the cycle of the clk_adc reset release", offset_after + adc_release_cycle,
                offset + release_before);
    test_pulse_match();
  endtask

  // The corner tests share one run, since the bench has at most twelve
  initial forever begin : corners_test
    while (test_selected != TEST_CORNERS) @(test_selected);
    test_capture_gaps();
    test_cir_corners();
    test_selected = 0;
    finish_test();
  end

  // CIR AND SEARCH CORNERS
  // The bench computes the CIR of a synthetic capture from the specification's formula, with chips of value 0 written as
  // both code bits set and a start word that wraps every pass round the window. The threshold equals the third largest
  // magnitude, so three fingers are valid and the boundary counts as reached.
  logic [63:0] corner_words [WINDOW_WORDS];
  logic [63:0] corner_cir [CIR_TAPS];
  int          corner_magnitude [CIR_TAPS];
  int          corner_finger_tap [4];

  function automatic int tap_magnitude(input logic [63:0] tap);
    int tap_i;
    int tap_q;
    tap_i = int'($signed(tap[31:0]));
    tap_q = int'($signed(tap[63:32]));
    return (tap_i < 0 ? -tap_i : tap_i) + (tap_q < 0 ? -tap_q : tap_q);
  endfunction

  function automatic void corner_compute_cir(input logic [30:0] plus, input logic [30:0] minus, input int start_word);
    int                chip_value;
    int                sum_i;
    int                sum_q;
    int                offset;
    int                sample;
    logic [63:0]       word;
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;
    for (int word_index = 0; word_index < WINDOW_WORDS; word_index++) begin
      corner_words[word_index] = expected_capture_word(word_index);
    end
    for (int tap = 0; tap < CIR_TAPS; tap++) begin
      sum_i = 0;
      sum_q = 0;
      for (int chip = 0; chip < 31; chip++) begin
        chip_value = (plus[chip] && !minus[chip]) ? 1 : ((minus[chip] && !plus[chip]) ? -1 : 0);
        if (chip_value != 0) begin
          for (int position = 0; position < 10; position++) begin
            offset = (tap % lanes + 160 * chip + position) % 4960;
            sample = (4 * start_word + (tap / lanes) * lanes + offset) % 8192;
            word = corner_words[sample / 4];
            sample_i = word[16 * (sample % 4) +: 8];
            sample_q = word[16 * (sample % 4) + 8 +: 8];
            sum_i += chip_value * int'(sample_i);
            sum_q += chip_value * int'(sample_q);
          end
        end
      end
      corner_cir[tap] = {32'(signed'(20'(sum_q))), 32'(signed'(20'(sum_i)))};
      corner_magnitude[tap] = tap_magnitude(corner_cir[tap]);
    end
  endfunction

  // Four strongest taps, ties to the lower tap
  function automatic void corner_rank();
    int best;
    bit taken [CIR_TAPS];
    for (int tap = 0; tap < CIR_TAPS; tap++) begin
      taken[tap] = 1'b0;
    end
    for (int finger = 0; finger < 4; finger++) begin
      best = -1;
      for (int tap = 0; tap < CIR_TAPS; tap++) begin
        if (!taken[tap] && (best < 0 || corner_magnitude[tap] > corner_magnitude[best])) begin
          best = tap;
        end
      end
      taken[best] = 1'b1;
      corner_finger_tap[finger] = best;
    end
  endfunction

  task automatic check_corner_fingers(input int threshold, input string what);
    logic [31:0] value;
    bit          valid;
    int          tap;
    for (int finger = 0; finger < 4; finger++) begin
      tap = corner_finger_tap[finger];
      valid = corner_magnitude[tap] >= threshold;
      read_register(ADDRESS_FINGER_BASE + 12'(16 * finger), value);
      if (value[31] != valid || (valid && value[30:0] != 31'(tap))) begin
        fail($sformatf("%s: FINGER%0d_TAP reads 0x%08h, expected valid %0d tap %0d", what, finger, value, valid, tap));
      end
      if (valid) begin
        expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 4), corner_cir[tap][31:0], $sformatf("%s: FINGER%0d_I",
                        what, finger));
        expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 8), corner_cir[tap][63:32], $sformatf("%s: FINGER%0d_Q",
                        what, finger));
        expect_register(ADDRESS_FINGER_BASE + 12'(16 * finger + 12), 32'(corner_magnitude[tap]),
                        $sformatf("%s: FINGER%0d_MAGNITUDE", what, finger));
      end
    end
  endtask

  task automatic test_cir_corners();
    logic [31:0] status;
    logic [31:0] value;
    logic [30:0] plus;
    logic [30:0] minus;
    logic [64:0] beat;
    logic [47:0] stamp;
    int          start_word;
    int          threshold;
    int          records_before;
    int          position;
    int          mismatches;
    int          tap;
    watchdog_cycles = adc_cycle + 150000;
    plus = 31'h5A5A_1234;
    minus = 31'h3C3C_F0F0;
    start_word = 2040;
    synthetic_capture(31, 0);
    corner_compute_cir(plus, minus, start_word);
    corner_rank();
    threshold = corner_magnitude[corner_finger_tap[2]];
    $display("BENCH INFO strongest taps %0d %0d %0d %0d, magnitudes %0d %0d %0d %0d", corner_finger_tap[0],
             corner_finger_tap[1], corner_finger_tap[2], corner_finger_tap[3], corner_magnitude[corner_finger_tap[0]],
             corner_magnitude[corner_finger_tap[1]], corner_magnitude[corner_finger_tap[2]],
             corner_magnitude[corner_finger_tap[3]]);

    // CIR, SEARCH AND DUMP OF FINGERS AND CIR
    write_register(ADDRESS_CODE_PLUS, 32'(plus));
    write_register(ADDRESS_CODE_MINUS, 32'(minus));
    write_register(ADDRESS_CIR_START, 32'(start_word));
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'(threshold));
    write_register(ADDRESS_DUMP_SELECT, (32'h1 << SELECT_FINGERS) | (32'h1 << SELECT_CIR));
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    write_register(ADDRESS_COMMAND, (32'h1 << COMMAND_CIR) | (32'h1 << COMMAND_SEARCH) | (32'h1 << COMMAND_DUMP));
    wait_busy("CIR with wrapping start word");
    wait_idle("CIR with wrapping start word", 200000, status);
    check_value("STATUS.done after CIR, search and dump", status[22:16], 7'h46);
    check_value("STATUS.late_start after CIR, search and dump", status[2], 0);
    read_register(ADDRESS_CYCLES_BASE + 12'h004, value);
    if (value > PASS_CYCLES_LIMIT * passes || value < PASS_CYCLES * passes) begin
      fail($sformatf("CYCLES_1 = %0d outside %0d to %0d", value, PASS_CYCLES * passes, PASS_CYCLES_LIMIT * passes));
    end
    read_register(ADDRESS_CYCLES_BASE + 12'h008, value);
    check_value("CYCLES_2 (search)", value, SEARCH_CYCLES);
    check_corner_fingers(threshold, "threshold at the third magnitude");
    wait_records(records_before + 2, "dump of fingers and CIR");
    host_cycles(64);
    check_header(0, TYPE_FINGERS, 4, capture_first);
    for (int finger = 0; finger < 4; finger++) begin
      beat = payload_beat(0, finger, 4);
      tap = corner_finger_tap[finger];
      if (corner_magnitude[tap] >= threshold) begin
        if (beat[63:0] !== {1'b1, 13'h0, 10'(tap), corner_cir[tap][51:32], corner_cir[tap][19:0]}) begin
          fail($sformatf("fingers record word %0d is %016h, expected tap %0d", finger, beat[63:0], tap));
        end
      end else if (beat[63]) begin
        fail($sformatf("fingers record word %0d is %016h, a finger below the threshold marked valid", finger, beat[63:0]));
      end
    end
    check_header(5, TYPE_CIR, CIR_TAPS, capture_first);
    mismatches = 0;
    for (int index = 0; index < CIR_TAPS; index++) begin
      beat = payload_beat(5, index, CIR_TAPS);
      if (beat[63:0] !== corner_cir[index]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("CIR tap %0d is %016h, expected %016h", index, beat[63:0], corner_cir[index]));
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%0d of 1024 CIR taps differ", mismatches));
    end
    check_value("words in the dump of fingers and CIR", stream_beats.size(), 5 + 1 + CIR_TAPS);

    // SEARCH ALONE ABOVE EVERY TAP
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'(corner_magnitude[corner_finger_tap[0]] + 1));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_SEARCH);
    wait_idle("search above every tap", 2000, status);
    check_value("STATUS.done after a search alone", status[22:16], 7'h04);
    for (int finger = 0; finger < 4; finger++) begin
      read_register(ADDRESS_FINGER_BASE + 12'(16 * finger), value);
      check_value($sformatf("FINGER%0d_TAP valid with every tap below the threshold", finger), value[31], 0);
    end

    // SEARCH AT THE LARGEST MAGNITUDE
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'(corner_magnitude[corner_finger_tap[0]]));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_SEARCH);
    wait_idle("search at the largest magnitude", 2000, status);
    check_corner_fingers(corner_magnitude[corner_finger_tap[0]], "threshold at the largest magnitude");

    // DUMP WITH NOTHING SELECTED
    write_register(ADDRESS_DUMP_SELECT, 32'h0);
    stream_beats.delete();
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    wait_idle("dump with nothing selected", 400, status);
    check_value("STATUS.done after a dump with nothing selected", status[22:16], 7'h40);
    host_cycles(100);
    check_value("words from a dump with nothing selected", stream_beats.size(), 0);

    // EMPTY SOFT RECORD AND CAPTURE
    // No demodulation has run, so the soft-symbol record has no payload and its header carries tlast.
    expect_register(ADDRESS_DEMOD_SYMBOLS, 32'h0, "DEMOD_SYMBOLS with no demodulation");
    read_time(ADDRESS_DEMOD_TIME_LO, stamp);
    write_register(ADDRESS_DUMP_SELECT, (32'h1 << SELECT_SOFT) | (32'h1 << SELECT_CAPTURE));
    records_before = stream_records + stream_aborts;
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DUMP);
    wait_idle("dump of soft symbols and capture", 4000, status);
    wait_records(records_before + 2, "dump of soft symbols and capture");
    host_cycles(64);
    position = check_soft_record(0, stamp, 0, 1'b0);
    position = check_capture_record(position);
    check_value("words in the dump of soft symbols and capture", stream_beats.size(), position);

    // DEMODULATION WITHOUT SYMBOLS OR FINGERS
    // A frame of no symbols writes none. With no valid finger every metric is an empty sum, so each soft value is 0.
    write_register(ADDRESS_SEARCH_THRESHOLD, 32'(corner_magnitude[corner_finger_tap[0]] + 1));
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_SEARCH);
    wait_idle("second search above every tap", 2000, status);
    write_register(ADDRESS_DEMOD_FRAME, 32'h0);
    write_register(ADDRESS_COMMAND, 32'h1 << COMMAND_DEMODULATE);
    wait_idle("demodulation of no symbols", 2000, status);
    check_value("STATUS.done after a demodulation of no symbols", status[22:16], 7'h20);
    expect_register(ADDRESS_DEMOD_SYMBOLS, 32'h0, "DEMOD_SYMBOLS after a frame of no symbols");
    stamp = 48'(adc_cycle + (longint'(capture_first) - trigger_cycle) + 600);
    write_time(ADDRESS_DEMOD_TIME_LO, stamp, 2'b00);
    write_register(ADDRESS_DEMOD_FRAME, {5'd0, 11'd6, 6'd0, 6'd2, 2'd3, 2'd3});
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_SOFT);
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    write_register(ADDRESS_COMMAND, (32'h1 << COMMAND_DEMODULATE) | (32'h1 << COMMAND_DUMP));
    wait_idle("demodulation without a valid finger", 4000, status);
    check_value("STATUS.done after a demodulation without a valid finger", status[22:16], 7'h60);
    check_value("STATUS.late_start after a demodulation without a valid finger", status[2], 0);
    expect_register(ADDRESS_DEMOD_SYMBOLS, 32'd8, "DEMOD_SYMBOLS after two PHR and six payload symbols");
    expect_register(ADDRESS_DEMOD_SATURATIONS, 32'd0, "DEMOD_SATURATIONS without a valid finger");
    wait_records(records_before + 1, "dump of soft symbols without a valid finger");
    host_cycles(64);
    check_header(0, TYPE_SOFT, 2, stamp);
    for (int word = 0; word < 2; word++) begin
      beat = payload_beat(0, word, 2);
      check_value($sformatf("soft word %0d without a valid finger", word), beat[63:0], 0);
    end
    check_value("words in the soft dump without a valid finger", stream_beats.size(), 3);
    write_register(ADDRESS_DEMOD_FRAME, 32'h0);
  endtask

  // PULSE CORRELATION OF A PERFECT MATCH
  // The capture holds the ideal pulse train times an amplitude, from sample 0, in I alone. With no tracking since the clk_adc
  // reset the tracked position and the carrier step are 0, so PULSE_CORRELATION is 32,768 and both energies are exact.
  // Few chips and small amplitudes keep the CORDIC magnitude small, so an error in one of its low bits moves the result by
  // far more than the tolerance. The tolerance covers the CORDIC magnitude, the truncated root and the rounded division.
  localparam int PULSE_MATCH_TOLERANCE = 8;

  task automatic pulse_match(input int amplitude, input logic [30:0] plus, input logic [30:0] minus,
                             input logic [79:0] shape);
    logic [31:0] status;
    logic [31:0] registers [6];
    logic [47:0] stamp;
    logic [63:0] word;
    int          chip_value;
    int          slot;
    int          sample_value;
    longint      signal_energy;
    longint      reference_energy;
    int          records_before;
    int          position;
    string       what;
    what = $sformatf("perfect pulse match, amplitude %0d", amplitude);

    // IDEAL PULSE TRAIN
    signal_energy = 0;
    reference_energy = 0;
    for (int chip = 0; chip < 31; chip++) begin
      chip_value = (plus[chip] && !minus[chip]) ? 1 : ((minus[chip] && !plus[chip]) ? -1 : 0);
      if (chip_value != 0) begin
        for (int position_index = 0; position_index < 10; position_index++) begin
          sample_value = int'($signed(shape[8 * position_index +: 8]));
          reference_energy += sample_value * sample_value;
          signal_energy += amplitude * amplitude * sample_value * sample_value;
        end
      end
    end
    for (int index = 0; index < WINDOW_WORDS + 16; index++) begin
      word = 64'h0;
      for (int sample = 0; sample < 4; sample++) begin
        slot = (4 * index + sample) % 4960;
        if (slot % 160 < 10) begin
          chip_value = (plus[slot / 160] && !minus[slot / 160]) ? 1 : ((minus[slot / 160] && !plus[slot / 160]) ? -1 : 0);
          sample_value = amplitude * chip_value * int'($signed(shape[8 * (slot % 160) +: 8]));
          word[16 * sample +: 8] = 8'(sample_value);
        end
      end
      stream_memory[index] = word;
    end
    stream_length = WINDOW_WORDS + 16;

    // CAPTURE AND PULSE
    write_register(ADDRESS_CODE_PLUS, 32'(plus));
    write_register(ADDRESS_CODE_MINUS, 32'(minus));
    write_register(ADDRESS_PULSE_SHAPE0, shape[31:0]);
    write_register(ADDRESS_PULSE_SHAPE1, shape[63:32]);
    write_register(ADDRESS_PULSE_SHAPE2, {16'h0, shape[79:64]});
    write_register(ADDRESS_PULSE_START, 32'h0);
    write_register(ADDRESS_CAPTURE_MODE, 32'h1);
    write_register(ADDRESS_CAPTURE_DELAY, 32'h0);
    write_register(ADDRESS_DUMP_SELECT, 32'h1 << SELECT_PULSE);
    write_register(ADDRESS_COMMAND, (32'h1 << COMMAND_CAPTURE) | (32'h1 << COMMAND_PULSE) | (32'h1 << COMMAND_DUMP));
    wait_busy(what);
    stream_beats.delete();
    records_before = stream_records + stream_aborts;
    start_stream(SOURCE_CASE, 0);
    wait_idle(what, 4000, status);
    check_value({what, ": STATUS.done"}, status[22:16], 7'h51);
    for (int index = 0; index < 6; index++) begin
      read_register(ADDRESS_CARRIER_STEP + 12'(4 * index), registers[index]);
    end
    $display("BENCH INFO %s: PULSE_CORRELATION %0d, energies %0d and %0d", what, registers[2], registers[4], registers[5]);
    check_value({what, ": CARRIER_STEP"}, registers[0], 0);
    check_value({what, ": PULSE_ENERGY_SIGNAL"}, registers[4], signal_energy >> 8);
    check_value({what, ": PULSE_ENERGY_REFERENCE"}, registers[5], reference_energy);
    if (registers[2] > 32768 + PULSE_MATCH_TOLERANCE || registers[2] < 32768 - PULSE_MATCH_TOLERANCE) begin
      fail($sformatf("%s: PULSE_CORRELATION %0d, expected 32768 within %0d", what, registers[2], PULSE_MATCH_TOLERANCE));
    end

    // PULSE RECORD ALONE
    wait_records(records_before + 1, {what, " dump"});
    host_cycles(64);
    read_time(ADDRESS_TRACK_TIME_LO, stamp);
    position = check_pulse_record(0, stamp, registers);
    check_value({what, ": words in the pulse dump"}, stream_beats.size(), position);
  endtask

  localparam logic [79:0] SHAPE_DOUBLET = {-8'sd3, -8'sd7, -8'sd10, -8'sd7, -8'sd3, 8'sd3, 8'sd7, 8'sd10, 8'sd7, 8'sd3};

  // The low-level cases give chip sums of 10 and of 1, with chips whose code bits are both set (zero chips
  // that still carry the negative flag)
  task automatic test_pulse_match();
    pulse_match(1, 31'h0000_0007, 31'h0000_0000, SHAPE_DOUBLET);
    pulse_match(1, 31'h7FFF_FFFF, 31'h0000_0000, SHAPE_DOUBLET);
    pulse_match(2, 31'h0000_0001, 31'h0000_0002, SHAPE_DOUBLET);
    pulse_match(3, 31'h0000_0100, 31'h0000_0000, SHAPE_DOUBLET);
    pulse_match(1, 31'h0001_0001, 31'h0100_0100, SHAPE_DOUBLET);
    pulse_match(5, 31'h1234_5678, 31'h4321_8765, SHAPE_DOUBLET);
    if ($test$plusargs("pulse_low_level")) begin
      pulse_match(1, 31'h5A5A_1234, 31'h3C3C_F0F0, {10{8'sd1}});
      pulse_match(1, 31'h7FFF_FFFF, 31'h7FFF_FFFE, {72'd0, 8'sd1});
      pulse_match(1, 31'h5A5A_1234, 31'h3C3C_F0F0, {72'd0, 8'sd1});
    end
  endtask

endmodule
