// Impulse-radio UWB modulation analyzer, one RF port of the tester.
module uwb_analyzer (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_trigger,
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic clk_adc_root;
  logic clk_cfg;
  logic clk_host_root;
  logic cfg_phase;
  logic adc_reset_warn;
  logic adc_reset;
  logic host_reset;

  // REGISTER FILE OUTPUTS
  logic         command_valid;
  logic [6:0]   command_bits;
  logic [4:0]   dump_select;
  logic         capture_mode;
  logic [47:0]  capture_time;
  logic [23:0]  capture_delay;
  logic [30:0]  code_plus;
  logic [30:0]  code_minus;
  logic [10:0]  cir_start_word;
  logic [5:0]   cir_passes;
  logic [5:0]   cir_passes_used;
  logic [20:0]  search_threshold;
  logic [4:0]   weight_shift;
  logic [47:0]  track_time;
  logic [5:0]   track_symbols;
  logic [15:0]  track_threshold;
  logic [79:0]  pulse_shape;
  logic [10:0]  pulse_start_word;
  logic [47:0]  demod_time;
  logic [1:0]   demod_sample;
  logic [1:0]   demod_phr_rate;
  logic [1:0]   demod_payload_rate;
  logic [5:0]   demod_phr_symbols;
  logic [10:0]  demod_payload_symbols;
  logic [14:0]  demod_seed;
  logic [4:0]   demod_shift;
  logic         demod_carrier_source;
  logic         demod_drift_source;
  logic [15:0]  carrier_override;
  logic [23:0]  drift_override;

  // HOST REQUEST HANDSHAKE
  logic         request;
  logic         request_write;
  logic [9:0]   request_address;
  logic [31:0]  request_data;
  logic [3:0]   request_strobe;
  logic         acknowledge;
  logic [31:0]  response_data;

  // SEQUENCER
  logic         capture_start;
  logic         capture_done;
  logic         cir_start;
  logic         cir_done;
  logic         search_start;
  logic         search_done;
  logic         track_start;
  logic         track_done;
  logic         pulse_start;
  logic         pulse_done;
  logic         correlator_done;
  logic         tracker_done;
  logic         estimate_waiting_q;
  logic         estimate_cleared_q;
  logic         waiting_track_q;
  logic         demod_start;
  logic         demod_done;
  logic         dump_start;
  logic         dump_done;
  logic         capture_late_start;
  logic         track_late_start;
  logic         demod_late_start;
  logic         status_busy;
  logic         status_rejected;
  logic         status_late_start;
  logic [2:0]   status_operation;
  logic [6:0]   status_done;
  logic [223:0] operation_cycles;

  // LIVE SAMPLE STREAM
  logic [63:0]  stream_data;
  logic         stream_valid;
  logic [47:0]  stream_time;

  // CAPTURE BANKS
  logic         capture_write_enable;
  logic [10:0]  capture_write_word;
  logic [63:0]  capture_write_data;
  logic [47:0]  capture_first_time;
  logic         capture_read_enable;
  logic [10:0]  capture_read_word;
  logic [63:0]  capture_read_data;

  // REPLAY, ONE USER AT A TIME
  logic         cir_replay_request;
  logic [10:0]  cir_replay_first_word;
  logic [11:0]  cir_replay_words;
  logic [5:0]   cir_replay_passes;
  logic         cir_replay_pass_step;
  logic         pulse_replay_request;
  logic [10:0]  pulse_replay_first_word;
  logic [11:0]  pulse_replay_words;
  logic [5:0]   pulse_replay_passes;
  logic         pulse_replay_pass_step;
  logic         dump_replay_request;
  logic [10:0]  dump_replay_first_word;
  logic [11:0]  dump_replay_words;
  logic [5:0]   dump_replay_passes;
  logic         dump_replay_pass_step;
  logic         replay_hold;
  logic [63:0]  replay_data;
  logic         replay_valid;
  logic         replay_pass_start;
  logic         replay_last;
  logic         replay_busy;

  // TEMPLATE
  logic         template_start;
  logic         template_stop;
  logic [30:0]  template_code_plus;
  logic [30:0]  template_code_minus;
  logic [3:0]   template_plus;
  logic [3:0]   template_minus;
  logic         template_running;

  // CIR BANKS, ONE READER AT A TIME
  logic         cir_busy;
  logic         cir_write_enable;
  logic [7:0]   cir_write_address;
  logic [3:0]   cir_write_mask;
  logic [255:0] cir_write_data;
  logic [255:0] cir_bank_data;
  logic         search_read_enable;
  logic [7:0]   search_read_address;
  logic         dump_cir_read_enable;
  logic [7:0]   dump_cir_read_address;
  logic [255:0] cir_read_data;

  // FINGERS
  logic [3:0]   finger_valid;
  logic [39:0]  finger_tap;
  logic [79:0]  finger_i;
  logic [79:0]  finger_q;
  logic [83:0]  finger_magnitude;

  // SOFT SYMBOLS
  logic         soft_read_enable;
  logic [8:0]   soft_read_address;
  logic [63:0]  soft_read_data;
  logic [31:0]  demod_saturations;
  logic [11:0]  demod_symbols;
  logic [15:0]  demod_carrier_step;
  logic [23:0]  demod_clock_drift;

  // PULSE QUALITY
  logic               track_symbol_toggle;
  logic [5:0]         track_symbol_index;
  logic               track_symbol_last;
  logic [9:0]         track_symbol_tap;
  logic [9:0]         track_symbol_next_tap;
  logic [7:0]         track_symbol_moves;
  logic signed [17:0] track_prompt_i;
  logic signed [17:0] track_prompt_q;
  logic signed [17:0] track_early_i;
  logic signed [17:0] track_early_q;
  logic signed [17:0] track_late_i;
  logic signed [17:0] track_late_q;
  logic [18:0]        track_early_magnitude;
  logic [18:0]        track_prompt_magnitude;
  logic [18:0]        track_late_magnitude;
  logic               pulse_result_toggle;
  logic signed [41:0] pulse_sum_i;
  logic signed [41:0] pulse_sum_q;
  logic [23:0]        pulse_signal_sum;
  logic [22:0]        pulse_reference_sum;
  logic [31:0]        rotation_rate;
  logic               rotation_ready;
  logic [15:0]        carrier_step;
  logic [23:0]        clock_drift;
  logic [15:0]        pulse_correlation;
  logic [9:0]         track_position;
  logic [7:0]         track_moves;
  logic [5:0]         drift_span;
  logic [31:0]        pulse_energy_signal;
  logic [31:0]        pulse_energy_reference;
  logic               estimate_valid;

  // RESULT FIFO
  logic         fifo_write_valid;
  logic [63:0]  fifo_write_data;
  logic         fifo_write_last;
  logic         fifo_write_ready;
  logic [4:0]   fifo_free;
  logic         fifo_abandon;
  logic [15:0]  cut_records_gray;

  clock_reset u_clock_reset (
    .clk_adc(clk_adc),
    .clk_host(clk_host),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_adc_n(rst_adc_n),
    .rst_host_n(rst_host_n),
    .clk_adc_root(clk_adc_root),
    .clk_cfg(clk_cfg),
    .clk_host_root(clk_host_root),
    .cfg_phase(cfg_phase),
    .adc_reset_warn(adc_reset_warn),
    .adc_reset(adc_reset),
    .host_reset(host_reset)
  );

  // HOST INTERFACE
  axil_slave u_axil_slave (
    .clk(clk_host_root),
    .reset(host_reset),
    .scan_enable(scan_enable),
    .adc_reset_warn(adc_reset_warn),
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
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge(acknowledge),
    .response_data(response_data)
  );

  register_file u_register_file (
    .clk(clk_cfg),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .cut_records_gray(cut_records_gray),
    .status_busy(status_busy),
    .status_rejected(status_rejected),
    .status_late_start(status_late_start),
    .status_operation(status_operation),
    .status_done(status_done),
    .capture_first_time(capture_first_time),
    .finger_valid(finger_valid),
    .finger_tap(finger_tap),
    .finger_i(finger_i),
    .finger_q(finger_q),
    .finger_magnitude(finger_magnitude),
    .carrier_step(carrier_step),
    .clock_drift(clock_drift),
    .pulse_correlation(pulse_correlation),
    .track_position(track_position),
    .track_moves(track_moves),
    .drift_span(drift_span),
    .pulse_energy_signal(pulse_energy_signal),
    .pulse_energy_reference(pulse_energy_reference),
    .demod_saturations(demod_saturations),
    .demod_symbols(demod_symbols),
    .operation_cycles(operation_cycles),
    .command_valid(command_valid),
    .command_bits(command_bits),
    .dump_select(dump_select),
    .capture_mode(capture_mode),
    .capture_time(capture_time),
    .capture_delay(capture_delay),
    .code_plus(code_plus),
    .code_minus(code_minus),
    .cir_start(cir_start_word),
    .cir_passes(cir_passes),
    .search_threshold(search_threshold),
    .weight_shift(weight_shift),
    .track_time(track_time),
    .track_symbols(track_symbols),
    .track_threshold(track_threshold),
    .pulse_shape(pulse_shape),
    .pulse_start(pulse_start_word),
    .demod_time(demod_time),
    .demod_sample(demod_sample),
    .demod_phr_rate(demod_phr_rate),
    .demod_payload_rate(demod_payload_rate),
    .demod_phr_symbols(demod_phr_symbols),
    .demod_payload_symbols(demod_payload_symbols),
    .demod_seed(demod_seed),
    .demod_shift(demod_shift),
    .demod_carrier_source(demod_carrier_source),
    .demod_drift_source(demod_drift_source),
    .carrier_override(carrier_override),
    .drift_override(drift_override)
  );

  sequencer u_sequencer (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .cfg_phase(cfg_phase),
    .command_valid(command_valid),
    .command_bits(command_bits),
    .capture_start(capture_start),
    .capture_done(capture_done),
    .cir_start(cir_start),
    .cir_done(cir_done),
    .search_start(search_start),
    .search_done(search_done),
    .track_start(track_start),
    .track_done(track_done),
    .pulse_start(pulse_start),
    .pulse_done(pulse_done),
    .demodulate_start(demod_start),
    .demodulate_done(demod_done),
    .dump_start(dump_start),
    .dump_done(dump_done),
    .capture_late_start(capture_late_start),
    .track_late_start(track_late_start),
    .demodulate_late_start(demod_late_start),
    .busy(status_busy),
    .rejected(status_rejected),
    .late_start(status_late_start),
    .operation(status_operation),
    .done(status_done),
    .operation_cycles(operation_cycles)
  );

  // CAPTURE
  ingress u_ingress (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_trigger(adc_trigger),
    .stream_data(stream_data),
    .stream_valid(stream_valid),
    .stream_time(stream_time),
    .capture_start(capture_start),
    .capture_mode(capture_mode),
    .capture_time(capture_time),
    .capture_delay(capture_delay),
    .capture_write_enable(capture_write_enable),
    .capture_write_word(capture_write_word),
    .capture_write_data(capture_write_data),
    .capture_done(capture_done),
    .capture_first_time(capture_first_time),
    .late_start(capture_late_start)
  );

  capture_buffer u_capture_buffer (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .capture_write_enable(capture_write_enable),
    .capture_write_word(capture_write_word),
    .capture_write_data(capture_write_data),
    .capture_read_enable(capture_read_enable),
    .capture_read_word(capture_read_word),
    .capture_read_data(capture_read_data)
  );

  // Replay users drive zeros while idle, so their requests are merged by OR
  replay u_replay (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .replay_request(cir_replay_request | pulse_replay_request | dump_replay_request),
    .replay_first_word(cir_replay_first_word | pulse_replay_first_word | dump_replay_first_word),
    .replay_words(cir_replay_words | pulse_replay_words | dump_replay_words),
    .replay_passes(cir_replay_passes | pulse_replay_passes | dump_replay_passes),
    .replay_pass_step(cir_replay_pass_step | pulse_replay_pass_step | dump_replay_pass_step),
    .replay_hold(replay_hold),
    .capture_read_enable(capture_read_enable),
    .capture_read_word(capture_read_word),
    .capture_read_data(capture_read_data),
    .replay_data(replay_data),
    .replay_valid(replay_valid),
    .replay_pass_start(replay_pass_start),
    .replay_last(replay_last),
    .replay_busy(replay_busy)
  );

  // CHANNEL IMPULSE RESPONSE
  code_generator u_code_generator (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .start(template_start),
    .stop(template_stop),
    .start_cycle(11'd0),
    .code_plus(template_code_plus),
    .code_minus(template_code_minus),
    .template_plus(template_plus),
    .template_minus(template_minus),
    .running(template_running)
  );

  correlator_bank u_correlator_bank (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .cir_start(cir_start),
    .cir_start_word(cir_start_word),
    .cir_passes(cir_passes),
    .cir_passes_used(cir_passes_used),
    .code_plus(code_plus),
    .code_minus(code_minus),
    .cir_busy(cir_busy),
    .cir_done(cir_done),
    .template_start(template_start),
    .template_stop(template_stop),
    .template_code_plus(template_code_plus),
    .template_code_minus(template_code_minus),
    .template_plus(template_plus),
    .template_minus(template_minus),
    .replay_request(cir_replay_request),
    .replay_first_word(cir_replay_first_word),
    .replay_words(cir_replay_words),
    .replay_passes(cir_replay_passes),
    .replay_pass_step(cir_replay_pass_step),
    .replay_data(replay_data),
    .replay_valid(replay_valid),
    .replay_pass_start(replay_pass_start),
    .replay_last(replay_last),
    .cir_write_enable(cir_write_enable),
    .cir_write_address(cir_write_address),
    .cir_write_mask(cir_write_mask),
    .cir_write_data(cir_write_data)
  );

  // The banks read each half word from its 20 significant bits and the mask from one bit. The copies are
  // not read, so synthesis never merges them into a register of another name.
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      cir_bank_data[32*h +: 32] = 32'(signed'(cir_write_data[32*h +: 20]));
    end
  end

  // CIR readers drive zeros while idle, so their requests are merged by OR
  cir_buffer u_cir_buffer (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .cir_write_enable(cir_write_enable),
    .cir_write_address(cir_write_address),
    .cir_write_mask({4{cir_write_mask[0]}}),
    .cir_write_data(cir_bank_data),
    .cir_read_enable(search_read_enable | dump_cir_read_enable),
    .cir_read_address(search_read_address | dump_cir_read_address),
    .cir_read_data(cir_read_data)
  );

  finger_search u_finger_search (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .search_start(search_start),
    .search_threshold(search_threshold),
    .search_passes(cir_passes_used),
    .cir_read_enable(search_read_enable),
    .cir_read_address(search_read_address),
    .cir_read_data(cir_read_data),
    .finger_valid(finger_valid),
    .finger_tap(finger_tap),
    .finger_i(finger_i),
    .finger_q(finger_q),
    .finger_magnitude(finger_magnitude),
    .search_done(search_done)
  );

  // DEMODULATION
  assign demod_carrier_step = demod_carrier_source ? carrier_step : carrier_override;
  assign demod_clock_drift = demod_drift_source ? clock_drift : drift_override;

  burst_demodulator u_burst_demodulator (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .cir_start(cir_start),
    .cir_start_word(cir_start_word),
    .capture_first_time(capture_first_time),
    .search_done(search_done),
    .demod_start(demod_start),
    .demod_time(demod_time),
    .demod_sample(demod_sample),
    .phr_rate(demod_phr_rate),
    .payload_rate(demod_payload_rate),
    .phr_symbols(demod_phr_symbols),
    .payload_symbols(demod_payload_symbols),
    .seed(demod_seed),
    .metric_shift(demod_shift),
    .weight_shift(weight_shift),
    .carrier_step(demod_carrier_step),
    .clock_drift(demod_clock_drift),
    .finger_valid(finger_valid),
    .finger_tap(finger_tap),
    .finger_i(finger_i),
    .finger_q(finger_q),
    .stream_data(stream_data),
    .stream_valid(stream_valid),
    .stream_time(stream_time),
    .soft_read_enable(soft_read_enable),
    .soft_read_address(soft_read_address),
    .soft_read_data(soft_read_data),
    .demod_done(demod_done),
    .late_start(demod_late_start),
    .demod_saturations(demod_saturations),
    .demod_symbols(demod_symbols)
  );

  // PULSE QUALITY
  pulse_tracker u_pulse_tracker (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .track_start(track_start),
    .track_time(track_time),
    .track_symbols(track_symbols),
    .track_threshold(track_threshold),
    .code_plus(code_plus),
    .code_minus(code_minus),
    .track_initial_tap(finger_tap[9:0]),
    .stream_data(stream_data),
    .stream_valid(stream_valid),
    .stream_time(stream_time),
    .track_done(tracker_done),
    .late_start(track_late_start),
    .track_symbol_toggle(track_symbol_toggle),
    .track_symbol_index(track_symbol_index),
    .track_symbol_last(track_symbol_last),
    .track_symbol_tap(track_symbol_tap),
    .track_symbol_next_tap(track_symbol_next_tap),
    .track_symbol_moves(track_symbol_moves),
    .track_prompt_i(track_prompt_i),
    .track_prompt_q(track_prompt_q),
    .track_early_i(track_early_i),
    .track_early_q(track_early_q),
    .track_late_i(track_late_i),
    .track_late_q(track_late_q),
    .track_early_magnitude(track_early_magnitude),
    .track_prompt_magnitude(track_prompt_magnitude),
    .track_late_magnitude(track_late_magnitude)
  );

  pulse_correlator u_pulse_correlator (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .pulse_start(pulse_start),
    .pulse_start_word(pulse_start_word),
    .pulse_shape(pulse_shape),
    .code_plus(code_plus),
    .code_minus(code_minus),
    .pulse_tap(track_position),
    .rotation_rate(rotation_rate),
    .rotation_ready(rotation_ready),
    .replay_request(pulse_replay_request),
    .replay_first_word(pulse_replay_first_word),
    .replay_words(pulse_replay_words),
    .replay_passes(pulse_replay_passes),
    .replay_pass_step(pulse_replay_pass_step),
    .replay_data(replay_data),
    .replay_valid(replay_valid),
    .replay_last(replay_last),
    .pulse_done(correlator_done),
    .pulse_result_toggle(pulse_result_toggle),
    .pulse_sum_i(pulse_sum_i),
    .pulse_sum_q(pulse_sum_q),
    .pulse_signal_sum(pulse_signal_sum),
    .pulse_reference_sum(pulse_reference_sum)
  );

  // TRACKING AND PULSE COMPLETION
  // Tracking and the pulse operation end once the estimator on clk_cfg has cleared and then set its valid flag,
  // so the next operation, a dump or a host read sees the new figures and not those of the previous operation.
  always_ff @(posedge clk_adc_root) begin
    if (adc_reset) begin
      estimate_waiting_q <= 1'b0;
      estimate_cleared_q <= 1'b0;
      waiting_track_q <= 1'b0;
      track_done <= 1'b0;
      pulse_done <= 1'b0;
    end else begin
      track_done <= 1'b0;
      pulse_done <= 1'b0;
      if (tracker_done || correlator_done) begin
        estimate_waiting_q <= 1'b1;
        estimate_cleared_q <= 1'b0;
        waiting_track_q <= tracker_done;
      end else if (estimate_waiting_q) begin
        if (!estimate_valid) begin
          estimate_cleared_q <= 1'b1;
        end else if (estimate_cleared_q) begin
          estimate_waiting_q <= 1'b0;
          track_done <= waiting_track_q;
          pulse_done <= !waiting_track_q;
        end
      end
    end
  end

  pulse_estimator u_pulse_estimator (
    .clk(clk_cfg),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .track_symbol_toggle(track_symbol_toggle),
    .track_symbol_index(track_symbol_index),
    .track_symbol_last(track_symbol_last),
    .track_symbol_tap(track_symbol_tap),
    .track_symbol_next_tap(track_symbol_next_tap),
    .track_symbol_moves(track_symbol_moves),
    .track_prompt_i(track_prompt_i),
    .track_prompt_q(track_prompt_q),
    .track_early_i(track_early_i),
    .track_early_q(track_early_q),
    .track_late_i(track_late_i),
    .track_late_q(track_late_q),
    .track_early_magnitude(track_early_magnitude),
    .track_prompt_magnitude(track_prompt_magnitude),
    .track_late_magnitude(track_late_magnitude),
    .pulse_result_toggle(pulse_result_toggle),
    .pulse_sum_i(pulse_sum_i),
    .pulse_sum_q(pulse_sum_q),
    .pulse_signal_sum(pulse_signal_sum),
    .pulse_reference_sum(pulse_reference_sum),
    .correction_drift(demod_clock_drift),
    .rotation_rate(rotation_rate),
    .rotation_ready(rotation_ready),
    .carrier_step(carrier_step),
    .clock_drift(clock_drift),
    .pulse_correlation(pulse_correlation),
    .track_position(track_position),
    .track_moves(track_moves),
    .drift_span(drift_span),
    .pulse_energy_signal(pulse_energy_signal),
    .pulse_energy_reference(pulse_energy_reference),
    .estimate_valid(estimate_valid)
  );

  // RESULTS
  result_reader u_result_reader (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_enable(scan_enable),
    .dump_start(dump_start),
    .dump_select(dump_select),
    .cir_start(cir_start),
    .search_done(search_done),
    .track_start(track_start),
    .demod_start(demod_start),
    .dump_done(dump_done),
    .fifo_write_valid(fifo_write_valid),
    .fifo_write_data(fifo_write_data),
    .fifo_write_last(fifo_write_last),
    .fifo_free(fifo_free),
    .fifo_abandon(fifo_abandon),
    .replay_request(dump_replay_request),
    .replay_first_word(dump_replay_first_word),
    .replay_words(dump_replay_words),
    .replay_passes(dump_replay_passes),
    .replay_pass_step(dump_replay_pass_step),
    .replay_hold(replay_hold),
    .replay_data(replay_data),
    .replay_valid(replay_valid),
    .replay_last(replay_last),
    .cir_read_enable(dump_cir_read_enable),
    .cir_read_address(dump_cir_read_address),
    .cir_read_data(cir_read_data),
    .soft_read_enable(soft_read_enable),
    .soft_read_address(soft_read_address),
    .soft_read_data(soft_read_data),
    .finger_valid(finger_valid),
    .finger_tap(finger_tap),
    .finger_i(finger_i),
    .finger_q(finger_q),
    .carrier_step(carrier_step),
    .clock_drift(clock_drift),
    .pulse_correlation(pulse_correlation),
    .track_position(track_position),
    .track_moves(track_moves),
    .pulse_energy_signal(pulse_energy_signal),
    .pulse_energy_reference(pulse_energy_reference),
    .capture_first_time(capture_first_time),
    .track_time(track_time),
    .demod_time(demod_time),
    .demod_symbols(demod_symbols)
  );

  result_fifo u_result_fifo (
    .clk_adc(clk_adc_root),
    .adc_reset(adc_reset),
    .clk_host(clk_host_root),
    .host_reset(host_reset),
    .adc_reset_warn(adc_reset_warn),
    .scan_enable(scan_enable),
    .write_valid(fifo_write_valid),
    .write_data(fifo_write_data),
    .write_last(fifo_write_last),
    .write_ready(fifo_write_ready),
    .write_space(fifo_free),
    .write_flush(fifo_abandon),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .cut_records_gray(cut_records_gray)
  );

  // SCAN
  // The flow stitches the chains and drives scan_out through gates held off by scan_mode
  assign scan_out = 8'd0;

endmodule
