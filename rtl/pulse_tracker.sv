// Early, prompt and late correlation of the live preamble at the tracked tap.
module pulse_tracker (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               track_start,
  input  logic [47:0]        track_time,
  input  logic [5:0]         track_symbols,
  input  logic [15:0]        track_threshold,
  input  logic [30:0]        code_plus,
  input  logic [30:0]        code_minus,
  input  logic [9:0]         track_initial_tap,
  input  logic [63:0]        stream_data,
  input  logic               stream_valid,
  input  logic [47:0]        stream_time,
  output logic               track_done,
  output logic               late_start,
  output logic               track_symbol_toggle,
  output logic [5:0]         track_symbol_index,
  output logic               track_symbol_last,
  output logic [9:0]         track_symbol_tap,
  output logic [9:0]         track_symbol_next_tap,
  output logic [7:0]         track_symbol_moves,
  output logic signed [17:0] track_prompt_i,
  output logic signed [17:0] track_prompt_q,
  output logic signed [17:0] track_early_i,
  output logic signed [17:0] track_early_q,
  output logic signed [17:0] track_late_i,
  output logic signed [17:0] track_late_q,
  output logic [18:0]        track_early_magnitude,
  output logic [18:0]        track_prompt_magnitude,
  output logic [18:0]        track_late_magnitude
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    OFFSET,
    ARM,
    SETTLE,
    WAIT,
    RUN
  } state_t;

  state_t state_q;

  // CONFIGURATION COPY
  logic [47:0]        arm_time_q;
  logic signed [8:0]  arm_offset_q;  // held once so synthesis keeps the name
  logic [5:0]         symbols_q;
  logic [15:0]        threshold_q;
  logic [30:0]        plus_q;
  logic [30:0]        minus_q;
  logic [9:0]         initial_tap_q;
  logic               config_clk;
  logic               config_load;
  logic               arm_clk;
  logic               arm_enable;

  assign config_load = track_start & (state_q == IDLE);
  assign arm_enable = config_load | (state_q == PREPARE) | (state_q == OFFSET);

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_enable),
    .gated_clk(config_clk)
  );

  clock_gate u_arm_gate (
    .clk(clk),
    .enable(arm_enable),
    .test_enable(scan_enable),
    .gated_clk(arm_clk)
  );

  // Tracking starts on the word whose first sample is 1 to 4 samples ahead of symbol 0 at the initial tap,
  // word track_time + floor((tap + 3) / 4) - 1. The time comparison runs two words ahead, so the armed
  // time is that less two, and floor((tap + 3) / 4) - 3 equals floor((tap - 9) / 4).
  always_ff @(posedge config_clk) begin
    arm_offset_q <= 9'((11'(signed'({1'b0, track_initial_tap})) - 11'sd9) >>> 2);
    symbols_q <= track_symbols;
    threshold_q <= track_threshold;
    plus_q <= code_plus;
    minus_q <= code_minus;
    initial_tap_q <= track_initial_tap;
  end

  // The 48-bit addition takes two cycles, low half first
  logic        arm_carry_q;
  logic [24:0] arm_low_sum;

  assign arm_low_sum = {1'b0, arm_time_q[23:0]} + {1'b0, 24'(arm_offset_q)};

  always_ff @(posedge arm_clk) begin
    if (state_q == PREPARE) begin
      arm_time_q[23:0] <= arm_low_sum[23:0];
      arm_carry_q <= arm_low_sum[24];
    end else if (state_q == OFFSET) begin
      arm_time_q[47:24] <= arm_time_q[47:24] + {24{arm_offset_q[8]}} + {23'd0, arm_carry_q};
    end else begin
      arm_time_q <= track_time;
    end
  end

  // RUN GROUP CLOCK
  logic run_clk;
  logic run_enable;

  assign run_enable = state_q != IDLE;

  clock_gate u_run_gate (
    .clk(clk),
    .enable(run_enable),
    .test_enable(scan_enable),
    .gated_clk(run_clk)
  );

  // START WORD
  logic [7:0] start_phase;
  logic       high_greater_q;
  logic       high_equal_q;
  logic       low_reached_q;
  logic       low_equal_q;
  logic       reached_q;
  logic       exact_q;
  logic       active;
  logic [5:0] last_symbol;

  assign start_phase = (initial_tap_q[1:0] == 2'd0) ? 8'd156 : 8'd160 - {6'd0, initial_tap_q[1:0]};
  assign last_symbol = (symbols_q < 6'd2) ? 6'd1 : symbols_q - 6'd1;

  // Time stamps advance by one a cycle, and the comparison is split over two cycles, so a match on this
  // word arms the word after next
  always_ff @(posedge clk) begin
    if (reset) begin
      high_greater_q <= 1'b0;
      high_equal_q <= 1'b0;
      low_reached_q <= 1'b0;
      low_equal_q <= 1'b0;
      reached_q <= 1'b0;
      exact_q <= 1'b0;
    end else begin
      high_greater_q <= stream_time[47:24] > arm_time_q[47:24];
      high_equal_q <= stream_time[47:24] == arm_time_q[47:24];
      low_reached_q <= stream_time[23:0] >= arm_time_q[23:0];
      low_equal_q <= stream_time[23:0] == arm_time_q[23:0];
      reached_q <= (state_q == SETTLE || state_q == WAIT) && (high_greater_q || (high_equal_q && low_reached_q));
      exact_q <= high_equal_q && low_equal_q;
    end
  end

  assign active = (state_q == RUN) || (state_q == WAIT && reached_q);

  // TEMPLATE POSITION
  // chip_phase_q is the template index of sample 0 of the word modulo 160, and chip_count_q - 1 its code
  // chip. The wrap and end conditions are registered with the position they belong to.
  logic [7:0]        chip_phase_q;
  logic [5:0]        chip_count_q;
  logic [31:0]       plus_shift_q;
  logic [31:0]       minus_shift_q;
  logic              chip_wrap_q;
  logic              symbol_wrap_q;
  logic              symbol_end_q;
  logic signed [1:0] delta_q;
  logic [7:0]        next_phase;
  logic [5:0]        next_count;

  always_comb begin
    if (state_q == PREPARE) begin
      next_phase = start_phase;
      next_count = '0;
    end else if (symbol_wrap_q) begin
      next_phase = chip_phase_q + 8'd4 - 8'(delta_q);
      next_count = '0;
    end else if (chip_wrap_q) begin
      next_phase = chip_phase_q - 8'd156;
      next_count = chip_count_q + 6'd1;
    end else begin
      next_phase = chip_phase_q + 8'd4;
      next_count = chip_count_q;
    end
  end

  always_ff @(posedge run_clk) begin
    if (state_q == PREPARE || active) begin
      chip_phase_q <= next_phase;
      chip_count_q <= next_count;
      chip_wrap_q <= next_phase >= 8'd156;
      symbol_wrap_q <= (next_count == 6'd31) && (next_phase >= 8'd151) && (next_phase <= 8'd154);
      symbol_end_q <= (next_count == 6'd31) && (next_phase >= 8'd40) && (next_phase <= 8'd43);
    end
  end

  // Code chips shift out one per template chip and reload at each symbol
  logic code_clk;
  logic code_enable;

  assign code_enable = (state_q == PREPARE) || (active && (symbol_wrap_q || chip_wrap_q));

  clock_gate u_code_gate (
    .clk(clk),
    .enable(code_enable),
    .test_enable(scan_enable),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (state_q == PREPARE || symbol_wrap_q) begin
      plus_shift_q <= {plus_q, 1'b0};
      minus_shift_q <= {minus_q, 1'b0};
    end else begin
      plus_shift_q <= {1'b0, plus_shift_q[31:1]};
      minus_shift_q <= {1'b0, minus_shift_q[31:1]};
    end
  end

  // TEMPLATE MASK
  // Mask bit e + 1 covers template index chip_phase_q + e for e = -1 .. 4. Nonzero values of one word all
  // belong to one chip, so a single sign serves the word.
  logic [5:0] mask;
  logic       current_nonzero;
  logic       next_nonzero;
  logic       negative;

  assign current_nonzero = plus_shift_q[0] ^ minus_shift_q[0];
  assign next_nonzero = plus_shift_q[1] ^ minus_shift_q[1];
  assign negative = chip_phase_q[7] ? minus_shift_q[1] : minus_shift_q[0];

  always_comb begin
    for (int e = -1; e <= 4; e++) begin
      mask[e + 1] = (current_nonzero && (int'(chip_phase_q) + e >= 0) && (int'(chip_phase_q) + e <= 9)) ||
                    (next_nonzero && (int'(chip_phase_q) + e >= 160));
    end
  end

  // STAGE 1
  logic [63:0] data_s1;
  logic [5:0]  mask_s1;
  logic        negative_s1;
  logic        end_s1;
  logic        wrap_s1;

  always_ff @(posedge run_clk) begin
    data_s1 <= stream_valid ? stream_data : 64'd0;
    mask_s1 <= active ? mask : 6'd0;
    negative_s1 <= negative;
    end_s1 <= active & symbol_end_q;
    wrap_s1 <= active & symbol_wrap_q;
  end

  // STAGE 2
  // Two pair sums for each correlation. Early uses template index n + 1 for sample n, late uses n - 1.
  logic [1:0][8:0]   early_pair_i;
  logic [1:0][8:0]   early_pair_q;
  logic [1:0][8:0]   prompt_pair_i;
  logic [1:0][8:0]   prompt_pair_q;
  logic [1:0][8:0]   late_pair_i;
  logic [1:0][8:0]   late_pair_q;
  logic [1:0][8:0]   early_i_s2;
  logic [1:0][8:0]   early_q_s2;
  logic [1:0][8:0]   prompt_i_s2;
  logic [1:0][8:0]   prompt_q_s2;
  logic [1:0][8:0]   late_i_s2;
  logic [1:0][8:0]   late_q_s2;
  logic              negative_s2;
  logic              end_s2;
  logic              wrap_s2;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      early_pair_i[p] = '0;
      early_pair_q[p] = '0;
      prompt_pair_i[p] = '0;
      prompt_pair_q[p] = '0;
      late_pair_i[p] = '0;
      late_pair_q[p] = '0;
      for (int n = 2 * p; n < 2 * p + 2; n++) begin
        if (mask_s1[n + 2]) begin
          early_pair_i[p] = early_pair_i[p] + 9'($signed(data_s1[16*n +: 8]));
          early_pair_q[p] = early_pair_q[p] + 9'($signed(data_s1[16*n+8 +: 8]));
        end
        if (mask_s1[n + 1]) begin
          prompt_pair_i[p] = prompt_pair_i[p] + 9'($signed(data_s1[16*n +: 8]));
          prompt_pair_q[p] = prompt_pair_q[p] + 9'($signed(data_s1[16*n+8 +: 8]));
        end
        if (mask_s1[n]) begin
          late_pair_i[p] = late_pair_i[p] + 9'($signed(data_s1[16*n +: 8]));
          late_pair_q[p] = late_pair_q[p] + 9'($signed(data_s1[16*n+8 +: 8]));
        end
      end
    end
  end

  always_ff @(posedge run_clk) begin
    early_i_s2 <= early_pair_i;
    early_q_s2 <= early_pair_q;
    prompt_i_s2 <= prompt_pair_i;
    prompt_q_s2 <= prompt_pair_q;
    late_i_s2 <= late_pair_i;
    late_q_s2 <= late_pair_q;
    negative_s2 <= negative_s1;
    end_s2 <= end_s1;
    wrap_s2 <= wrap_s1;
  end

  // STAGE 3
  // Word totals with the chip sign applied
  logic signed [10:0] early_i_s3;
  logic signed [10:0] early_q_s3;
  logic signed [10:0] prompt_i_s3;
  logic signed [10:0] prompt_q_s3;
  logic signed [10:0] late_i_s3;
  logic signed [10:0] late_q_s3;
  logic               end_s3;
  logic               wrap_s3;

  function automatic logic signed [10:0] signed_total(input logic signed [8:0] low, input logic signed [8:0] high,
                                                       input logic negate);
    logic signed [10:0] total;
    total = 11'(low) + 11'(high);
    return negate ? -total : total;
  endfunction

  always_ff @(posedge run_clk) begin
    early_i_s3 <= signed_total($signed(early_i_s2[0]), $signed(early_i_s2[1]), negative_s2);
    early_q_s3 <= signed_total($signed(early_q_s2[0]), $signed(early_q_s2[1]), negative_s2);
    prompt_i_s3 <= signed_total($signed(prompt_i_s2[0]), $signed(prompt_i_s2[1]), negative_s2);
    prompt_q_s3 <= signed_total($signed(prompt_q_s2[0]), $signed(prompt_q_s2[1]), negative_s2);
    late_i_s3 <= signed_total($signed(late_i_s2[0]), $signed(late_i_s2[1]), negative_s2);
    late_q_s3 <= signed_total($signed(late_q_s2[0]), $signed(late_q_s2[1]), negative_s2);
    end_s3 <= end_s2;
    wrap_s3 <= wrap_s2;
  end

  // ACCUMULATORS
  // Words from the symbol end to the symbol wrap carry no template values, so the totals stay put while
  // the decision reads them, and the wrap word clears them for the next symbol.
  logic signed [17:0] early_i_acc;
  logic signed [17:0] early_q_acc;
  logic signed [17:0] prompt_i_acc;
  logic signed [17:0] prompt_q_acc;
  logic signed [17:0] late_i_acc;
  logic signed [17:0] late_q_acc;
  logic               clear;

  // The totals pipeline has no reset, so the accumulators stay clear until it has flushed
  assign clear = (state_q != WAIT && state_q != RUN) || wrap_s3;

  always_ff @(posedge run_clk) begin
    if (clear) begin
      early_i_acc <= '0;
      early_q_acc <= '0;
      prompt_i_acc <= '0;
      prompt_q_acc <= '0;
      late_i_acc <= '0;
      late_q_acc <= '0;
    end else begin
      early_i_acc <= early_i_acc + 18'(early_i_s3);
      early_q_acc <= early_q_acc + 18'(early_q_s3);
      prompt_i_acc <= prompt_i_acc + 18'(prompt_i_s3);
      prompt_q_acc <= prompt_q_acc + 18'(prompt_q_s3);
      late_i_acc <= late_i_acc + 18'(late_i_s3);
      late_q_acc <= late_q_acc + 18'(late_q_s3);
    end
  end

  // DECISION SEQUENCE
  // One absolute value pair a cycle: early, prompt, late. Their sums, the late-early difference and its
  // comparison with the threshold follow in registered steps, each add split at the middle with the
  // carry or borrow registered, and the decision comes at the last step.
  logic [8:0]         decision_step_q;
  logic signed [17:0] select_i;
  logic signed [17:0] select_q;
  logic [17:0]        absolute_i_q;
  logic [17:0]        absolute_q_q;
  logic [8:0]         absolute_i_high_q;
  logic [8:0]         absolute_q_high_q;
  logic [9:0]         magnitude_low_q;
  logic [18:0]        magnitude_q;
  logic [18:0]        early_magnitude_q;
  logic [18:0]        prompt_magnitude_q;
  logic [18:0]        late_magnitude_q;
  logic [10:0]        difference_low_q;
  logic [9:0]         difference_high;
  logic signed [19:0] difference_q;
  logic [10:0]        above_early_low_q;
  logic [10:0]        above_late_low_q;
  logic [9:0]         above_early_high;
  logic [9:0]         above_late_high;
  logic signed [19:0] above_early_q;
  logic signed [19:0] above_late_q;
  logic               decide;
  logic               move_later_q;
  logic               move_earlier_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_step_q <= '0;
    end else begin
      decision_step_q <= {decision_step_q[7:0], end_s3 && (state_q == RUN)};
    end
  end

  always_comb begin
    if (decision_step_q[0]) begin
      select_i = prompt_i_acc;
      select_q = prompt_q_acc;
    end else if (decision_step_q[1]) begin
      select_i = late_i_acc;
      select_q = late_q_acc;
    end else begin
      select_i = early_i_acc;
      select_q = early_q_acc;
    end
  end

  assign decide = decision_step_q[8];
  assign difference_high = {1'b0, late_magnitude_q[18:10]} - {1'b0, early_magnitude_q[18:10]} - {9'd0, difference_low_q[10]};
  assign above_early_high = {1'b0, prompt_magnitude_q[18:10]} - {1'b0, early_magnitude_q[18:10]}
                            - {9'd0, above_early_low_q[10]};
  assign above_late_high = {1'b0, prompt_magnitude_q[18:10]} - {1'b0, late_magnitude_q[18:10]}
                           - {9'd0, above_late_low_q[10]};

  // The absolute value of -2^17 is 2^17, which the unsigned 18 bits hold. Less than -threshold is
  // written as the inverted difference at least the threshold, since ~d = -d - 1.
  // A symbol whose late-early difference lies within the threshold also moves toward the larger of |E| and |L|
  // when that is above |P| and |P| exceeds the smaller by less than half the threshold: the three sums then form no
  // peak, as where a later path cancels the first one, and the tracker would otherwise settle there.
  always_ff @(posedge run_clk) begin
    absolute_i_q <= 18'(select_i[17] ? -select_i : select_i);
    absolute_q_q <= 18'(select_q[17] ? -select_q : select_q);
    absolute_i_high_q <= absolute_i_q[17:9];
    absolute_q_high_q <= absolute_q_q[17:9];
    magnitude_low_q <= {1'b0, absolute_i_q[8:0]} + {1'b0, absolute_q_q[8:0]};
    magnitude_q <= {{1'b0, absolute_i_high_q} + {1'b0, absolute_q_high_q} + {9'd0, magnitude_low_q[9]}, magnitude_low_q[8:0]};
    if (decision_step_q[2]) begin
      early_magnitude_q <= magnitude_q;
    end
    if (decision_step_q[3]) begin
      prompt_magnitude_q <= magnitude_q;
    end
    if (decision_step_q[4]) begin
      late_magnitude_q <= magnitude_q;
    end
    difference_low_q <= {1'b0, late_magnitude_q[9:0]} - {1'b0, early_magnitude_q[9:0]};
    difference_q <= $signed({difference_high, difference_low_q[9:0]});
    above_early_low_q <= {1'b0, prompt_magnitude_q[9:0]} - {1'b0, early_magnitude_q[9:0]};
    above_late_low_q <= {1'b0, prompt_magnitude_q[9:0]} - {1'b0, late_magnitude_q[9:0]};
    above_early_q <= $signed({above_early_high, above_early_low_q[9:0]});
    above_late_q <= $signed({above_late_high, above_late_low_q[9:0]});
    move_later_q <= (difference_q > $signed({4'd0, threshold_q}))
                    || (difference_q > 20'sd0 && above_late_q < 20'sd0
                        && $signed({above_early_q, 1'b0}) < $signed({5'd0, threshold_q}));
    move_earlier_q <= ($signed(~difference_q) >= $signed({4'd0, threshold_q}))
                      || (difference_q < 20'sd0 && above_early_q < 20'sd0
                          && $signed({above_late_q, 1'b0}) < $signed({5'd0, threshold_q}));
  end

  // POSITION
  logic [9:0] tap_q;
  logic [7:0] moves_q;
  logic [5:0] symbol_q;
  logic [9:0] next_tap;
  logic [7:0] next_moves;
  logic       final_symbol;

  always_comb begin
    if (move_later_q) begin
      next_tap = tap_q + 10'd1;
      next_moves = moves_q + 8'd1;
    end else if (move_earlier_q) begin
      next_tap = tap_q - 10'd1;
      next_moves = moves_q + 8'd1;
    end else begin
      next_tap = tap_q;
      next_moves = moves_q;
    end
  end

  assign final_symbol = symbol_q == last_symbol;

  always_ff @(posedge run_clk) begin
    if (state_q == PREPARE) begin
      tap_q <= initial_tap_q;
      moves_q <= '0;
      symbol_q <= '0;
      delta_q <= '0;
    end else if (decide) begin
      tap_q <= next_tap;
      moves_q <= next_moves;
      symbol_q <= symbol_q + 6'd1;
      if (move_later_q) begin
        delta_q <= 2'sd1;
      end else if (move_earlier_q) begin
        delta_q <= -2'sd1;
      end else begin
        delta_q <= 2'sd0;
      end
    end
  end

  // SYMBOL HAND-OFF
  // Held for a whole symbol, so the estimator on clk_cfg reads it after the toggle changes.
  logic handoff_clk;

  clock_gate u_handoff_gate (
    .clk(clk),
    .enable(decide),
    .test_enable(scan_enable),
    .gated_clk(handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    track_symbol_index <= symbol_q;
    track_symbol_last <= final_symbol;
    track_symbol_tap <= tap_q;
    track_symbol_next_tap <= next_tap;
    track_symbol_moves <= next_moves;
    track_prompt_i <= prompt_i_acc;
    track_prompt_q <= prompt_q_acc;
    track_early_i <= early_i_acc;
    track_early_q <= early_q_acc;
    track_late_i <= late_i_acc;
    track_late_q <= late_q_acc;
    track_early_magnitude <= early_magnitude_q;
    track_prompt_magnitude <= prompt_magnitude_q;
    track_late_magnitude <= late_magnitude_q;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      track_done <= 1'b0;
      late_start <= 1'b0;
      track_symbol_toggle <= 1'b0;
    end else begin
      track_done <= 1'b0;
      late_start <= 1'b0;
      if (decide) begin
        track_symbol_toggle <= ~track_symbol_toggle;
      end
      case (state_q)
        IDLE: begin
          if (track_start) begin
            state_q <= PREPARE;
          end
        end
        PREPARE: begin
          state_q <= OFFSET;
        end
        OFFSET: begin
          state_q <= ARM;
        end
        ARM: begin
          state_q <= SETTLE;
        end
        SETTLE: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (reached_q) begin
            late_start <= ~exact_q;
            state_q <= RUN;
          end
        end
        RUN: begin
          if (decide && final_symbol) begin
            track_done <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
