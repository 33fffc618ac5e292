// Four-finger rake demodulator for the BPM-BPSK PHR and payload on the live sample stream.
module burst_demodulator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        cir_start,
  input  logic [10:0] cir_start_word,
  input  logic [47:0] capture_first_time,
  input  logic        search_done,
  input  logic        demod_start,
  input  logic [47:0] demod_time,
  input  logic [1:0]  demod_sample,
  input  logic [1:0]  phr_rate,
  input  logic [1:0]  payload_rate,
  input  logic [5:0]  phr_symbols,
  input  logic [10:0] payload_symbols,
  input  logic [14:0] seed,
  input  logic [4:0]  metric_shift,
  input  logic [4:0]  weight_shift,
  input  logic [15:0] carrier_step,
  input  logic [23:0] clock_drift,
  input  logic [3:0]  finger_valid,
  input  logic [39:0] finger_tap,
  input  logic [79:0] finger_i,
  input  logic [79:0] finger_q,
  input  logic [63:0] stream_data,
  input  logic        stream_valid,
  input  logic [47:0] stream_time,
  input  logic        soft_read_enable,
  input  logic [8:0]  soft_read_address,
  output logic [63:0] soft_read_data,
  output logic        demod_done,
  output logic        late_start,
  output logic [31:0] demod_saturations,
  output logic [11:0] demod_symbols
);

  // 4,960 samples a preamble symbol, scaled by 2^16 for the drift unit
  localparam logic signed [29:0] DRIFT_PERIOD = 30'sd325058560;
  localparam logic signed [29:0] DRIFT_HALF = 30'sd162529280;

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    PHASE,
    WAIT_START,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic        arm;
  logic        go;

  // Configuration copied at start
  logic        config_clk;
  logic [47:0] start_time;
  logic [1:0]  start_sample;
  logic [1:0]  phr_rate_q;
  logic [1:0]  payload_rate_q;
  logic [5:0]  phr_symbols_q;
  logic [11:0] total_symbols;
  logic [14:0] seed_q;
  logic [4:0]  metric_shift_q;
  logic [15:0] carrier_q;
  logic [23:0] drift_q;
  logic [3:0]  active;
  logic [43:0] delay;
  logic [3:0]  weighted;
  logic [4:0]  weight_shift_q;
  logic [11:0] symbol_sum;

  // Finger weights, one a cycle while arming
  logic        weight_clk;
  logic [2:0]  weight_index;
  logic [19:0] weight_source;
  logic        weight_load;
  logic [2:0]  weight_slot;
  logic [19:0] weight_tap;
  logic [7:0]  weight_value;
  logic [31:0] weight_i;
  logic [31:0] weight_q;

  // Stream stages
  logic [63:0] input_data;
  logic        input_valid;
  logic [47:0] input_time;
  logic [63:0] word_data;
  logic        word_valid;
  logic        word_equal;
  logic        word_later;

  // Drift and carrier
  logic signed [25:0] drift_step;
  logic signed [29:0] drift_remainder;
  logic signed [29:0] drift_sum;
  logic signed [29:0] drift_sum_up;
  logic signed [29:0] drift_sum_down;
  logic               drift_running;
  logic               slip_up;
  logic               slip_down;
  logic [23:0]        carrier_partial_first;
  logic [23:0]        carrier_partial_second;
  logic [23:0]        carrier_increment;
  logic [31:0]        start_phase;
  logic               start_phase_done;
  logic               start_phase_ready;

  // Fingers and combiner
  logic [3:0]  result_valid;
  logic [63:0] result_i;
  logic [63:0] result_q;
  logic [15:0] result_burst;
  logic [11:0] result_hop;
  logic [3:0]  result_release;
  logic        metric_valid;
  logic [7:0]  metric_value;
  logic        metric_saturated;
  logic [11:0] metric_burst;
  logic        metric_last;

  // Soft symbol writes
  logic [31:0] packed_word;
  logic [31:0] next_packed_word;
  logic        pad_pending;
  logic        soft_write_enable;
  logic [9:0]  soft_write_word;
  logic [31:0] soft_write_data;

  function automatic logic [7:0] weight_of(input logic [19:0] tap, input logic [4:0] shift);
    logic signed [19:0] shifted;
    shifted = $signed(tap) >>> shift;
    if (shifted > 20'sd127) begin
      weight_of = 8'h7f;
    end else if (shifted < -20'sd128) begin
      weight_of = 8'h80;
    end else begin
      weight_of = shifted[7:0];
    end
  endfunction

  // CONFIGURATION
  // Without a valid finger, finger 0 runs alone with a zero weight so that every symbol is still written.
  assign symbol_sum = 12'(phr_symbols) + 12'(payload_symbols);

  clock_gate u_config_gate (
    .clk(clk),
    .enable(reset | demod_start),
    .test_enable(scan_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      start_time <= '0;
      start_sample <= '0;
      phr_rate_q <= '0;
      payload_rate_q <= '0;
      phr_symbols_q <= '0;
      total_symbols <= '0;
      seed_q <= '0;
      metric_shift_q <= '0;
      carrier_q <= '0;
      drift_q <= '0;
      active <= '0;
      weighted <= '0;
      weight_shift_q <= '0;
      delay <= '0;
    end else begin
      start_time <= demod_time;
      start_sample <= demod_sample;
      phr_rate_q <= phr_rate;
      payload_rate_q <= payload_rate;
      phr_symbols_q <= phr_symbols;
      total_symbols <= (symbol_sum > 12'd2048) ? 12'd2048 : symbol_sum;
      seed_q <= seed;
      metric_shift_q <= metric_shift;
      carrier_q <= carrier_step;
      drift_q <= clock_drift;
      active <= (finger_valid == 4'b0000) ? 4'b0001 : finger_valid;
      weighted <= finger_valid;
      weight_shift_q <= weight_shift;
      for (int f = 0; f < 4; f++) begin
        delay[11*f +: 11] <= finger_valid[f] ? 11'(finger_tap[10*f +: 10]) + 11'(demod_sample) : 11'(demod_sample);
      end
    end
  end

  // FINGER WEIGHTS
  // The finger outputs are held until the next search, so the eight weights are formed one a cycle while arming.
  // The tap is selected a cycle ahead of the shift and saturation, so the last weight lands in the cycle after ARM,
  // well before the first burst result.
  assign weight_source = weight_index[2] ? finger_q[20*weight_index[1:0] +: 20] : finger_i[20*weight_index[1:0] +: 20];

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_load <= 1'b0;
    end else begin
      weight_load <= state == ARM;
    end
  end

  always_ff @(posedge clk) begin
    weight_slot <= weight_index;
    weight_tap <= weight_source;
  end

  assign weight_value = weighted[weight_slot[1:0]] ? weight_of(weight_tap, weight_shift_q) : 8'd0;

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(reset | weight_load),
    .test_enable(scan_enable),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (reset) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (weight_slot == {1'b1, 2'(f)}) begin
          weight_q[8*f +: 8] <= weight_value;
        end
        if (weight_slot == {1'b0, 2'(f)}) begin
          weight_i[8*f +: 8] <= weight_value;
        end
      end
    end
  end

  // CONTROL
  // Arm marks the first ARM cycle from a flop of its own, because it clears most of the unit.
  // The start compare begins only once the weights and the start phase are both in place.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      weight_index <= '0;
      arm <= 1'b0;
      start_phase_ready <= 1'b0;
      late_start <= 1'b0;
      demod_done <= 1'b0;
    end else begin
      arm <= demod_start;
      late_start <= 1'b0;
      demod_done <= 1'b0;
      if (arm) begin
        start_phase_ready <= 1'b0;
      end else if (start_phase_done) begin
        start_phase_ready <= 1'b1;
      end
      if (demod_start) begin
        state <= ARM;
        weight_index <= '0;
      end else begin
        case (state)
          ARM: begin
            weight_index <= weight_index + 3'd1;
            if (weight_index == 3'd7) begin
              state <= PHASE;
            end
          end
          PHASE: begin
            if (start_phase_ready) begin
              if (total_symbols == 12'd0) begin
                state <= FINISH;
              end else begin
                state <= WAIT_START;
              end
            end
          end
          WAIT_START: begin
            if (word_equal || word_later) begin
              state <= RUN;
              late_start <= ~word_equal;
            end
          end
          RUN: begin
            if (metric_valid && metric_last) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            state <= IDLE;
            demod_done <= 1'b1;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign go = (state == WAIT_START) & (word_equal | word_later);

  // STREAM
  // The start word is flagged one stage ahead of the fingers, so the 48-bit compares have a cycle of their own.
  always_ff @(posedge clk) begin
    input_data <= stream_data;
    input_time <= stream_time;
    word_data <= input_data;
    word_equal <= input_time == start_time;
    word_later <= input_time > start_time;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      input_valid <= stream_valid;
      word_valid <= input_valid;
    end
  end

  // CHIP GRID SLIP
  // The remainder tracks 4 * drift * cycles - slips * period, so a slip falls where the rounded drift changes.
  always_ff @(posedge clk) begin
    drift_step <= 26'(signed'(drift_q)) <<< 2;
  end

  // The three sums run beside the compares, so the selection is the only logic after them.
  assign drift_sum = drift_remainder + 30'(drift_step);
  assign drift_sum_up = drift_remainder + 30'(drift_step) - DRIFT_PERIOD;
  assign drift_sum_down = drift_remainder + 30'(drift_step) + DRIFT_PERIOD;

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      drift_running <= 1'b0;
      drift_remainder <= '0;
      slip_up <= 1'b0;
      slip_down <= 1'b0;
    end else begin
      if (go) begin
        drift_running <= 1'b1;
      end
      slip_up <= 1'b0;
      slip_down <= 1'b0;
      if (drift_running || go) begin
        if (drift_remainder > DRIFT_HALF) begin
          drift_remainder <= drift_sum_up;
          slip_up <= 1'b1;
        end else if (drift_remainder < -DRIFT_HALF) begin
          drift_remainder <= drift_sum_down;
          slip_down <= 1'b1;
        end else begin
          drift_remainder <= drift_sum;
        end
      end
    end
  end

  // CARRIER STEP PER CHIP
  // Phase per chip in 2^-32 turns is carrier * 2^16 / 496 = carrier * 2^12 / 31, summed as 2^7 + 2^2 + 2^-3 + 2^-8 + 2^-13.
  always_ff @(posedge clk) begin
    carrier_partial_first <= (24'(signed'(carrier_q)) <<< 7) + (24'(signed'(carrier_q)) <<< 2) + (24'(signed'(carrier_q)) >>> 3);
    carrier_partial_second <= (24'(signed'(carrier_q)) >>> 8) + (24'(signed'(carrier_q)) >>> 13);
    carrier_increment <= carrier_partial_first + carrier_partial_second;
  end

  // START PHASE
  // The weights hold the carrier phase of the CIR, so the phase at the start is the increment times the whole
  // chips from the CIR's reference. The increment settles two cycles after arm, well before the multiply.
  carrier_start_phase u_start_phase (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .cir_start(cir_start),
    .capture_first_time(capture_first_time[23:0]),
    .cir_start_word(cir_start_word),
    .search_done(search_done),
    .start(arm),
    .start_time(start_time[23:0]),
    .start_sample(start_sample),
    .increment(carrier_increment),
    .phase(start_phase),
    .done(start_phase_done)
  );

  // FINGERS
  for (genvar f = 0; f < 4; f++) begin : g_finger
    rake_finger u_finger (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .arm(arm),
      .go(go),
      .active(active[f]),
      .delay(delay[11*f +: 11]),
      .phr_rate(phr_rate_q),
      .payload_rate(payload_rate_q),
      .phr_symbols(phr_symbols_q),
      .total_symbols(total_symbols),
      .seed(seed_q),
      .word_data(word_data),
      .word_valid(word_valid),
      .slip_up(slip_up),
      .slip_down(slip_down),
      .result_valid(result_valid[f]),
      .result_i(result_i[16*f +: 16]),
      .result_q(result_q[16*f +: 16]),
      .result_burst(result_burst[4*f +: 4]),
      .result_hop(result_hop[3*f +: 3]),
      .result_release(result_release[f])
    );
  end

  // COMBINER
  metric_combiner u_combiner (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .arm(arm),
    .active(active),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .phr_rate(phr_rate_q),
    .payload_rate(payload_rate_q),
    .phr_symbols(phr_symbols_q),
    .total_symbols(total_symbols),
    .metric_shift(metric_shift_q),
    .carrier_increment(32'(signed'(carrier_increment))),
    .phase_load(go),
    .start_phase(start_phase),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q),
    .result_burst(result_burst),
    .result_hop(result_hop),
    .result_release(result_release),
    .metric_valid(metric_valid),
    .metric_value(metric_value),
    .metric_saturated(metric_saturated),
    .metric_burst(metric_burst),
    .metric_last(metric_last)
  );

  // SOFT SYMBOL WORDS
  // Burst j is byte j mod 4 of word j div 4, so a word holds symbols 2q and 2q+1 with half 0 in the low byte.
  always_comb begin
    next_packed_word = packed_word;
    for (int j = 0; j < 4; j++) begin
      if (metric_burst[1:0] == 2'(j)) begin
        next_packed_word[8*j +: 8] = metric_value;
      end
    end
  end

  // A frame ending in the low word of a read row also gets a zero high word, so the row reads no stale symbols.
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      packed_word <= '0;
      pad_pending <= 1'b0;
      soft_write_enable <= 1'b0;
      soft_write_word <= '0;
      soft_write_data <= '0;
    end else begin
      soft_write_enable <= 1'b0;
      pad_pending <= 1'b0;
      if (pad_pending) begin
        soft_write_enable <= 1'b1;
        soft_write_word <= soft_write_word + 10'd1;
        soft_write_data <= '0;
      end else if (metric_valid) begin
        if (metric_burst[1:0] == 2'd3 || metric_last) begin
          packed_word <= '0;
          pad_pending <= metric_last & ~metric_burst[2];
          soft_write_enable <= 1'b1;
          soft_write_word <= metric_burst[11:2];
          soft_write_data <= next_packed_word;
        end else begin
          packed_word <= next_packed_word;
        end
      end
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      demod_saturations <= '0;
      demod_symbols <= '0;
    end else if (metric_valid) begin
      if (metric_saturated && demod_saturations != 32'hffff_ffff) begin
        demod_saturations <= demod_saturations + 32'd1;
      end
      if (metric_burst[0]) begin
        demod_symbols <= demod_symbols + 12'd1;
      end
    end
  end

  soft_buffer u_soft_buffer (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .write_enable(soft_write_enable),
    .write_word(soft_write_word),
    .write_data(soft_write_data),
    .read_enable(soft_read_enable),
    .read_address(soft_read_address),
    .read_data(soft_read_data)
  );

endmodule
