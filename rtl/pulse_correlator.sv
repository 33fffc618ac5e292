// Carrier-corrected cross sum of one replayed preamble symbol against the code times a pulse shape.
module pulse_correlator (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               pulse_start,
  input  logic [10:0]        pulse_start_word,
  input  logic [79:0]        pulse_shape,
  input  logic [30:0]        code_plus,
  input  logic [30:0]        code_minus,
  input  logic [9:0]         pulse_tap,
  input  logic [31:0]        rotation_rate,
  input  logic               rotation_ready,
  output logic               replay_request,
  output logic [10:0]        replay_first_word,
  output logic [11:0]        replay_words,
  output logic [5:0]         replay_passes,
  output logic               replay_pass_step,
  input  logic [63:0]        replay_data,
  input  logic               replay_valid,
  input  logic               replay_last,
  output logic               pulse_done,
  output logic               pulse_result_toggle,
  output logic signed [41:0] pulse_sum_i,
  output logic signed [41:0] pulse_sum_q,
  output logic [23:0]        pulse_signal_sum,
  output logic [22:0]        pulse_reference_sum
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RATE,
    REQUEST,
    RECEIVE,
    DRAIN,
    FINISH
  } state_t;

  state_t state_q;

  // CONFIGURATION COPY
  logic [10:0] start_word_q;
  logic [79:0] shape_q;
  logic [30:0] plus_q;
  logic [30:0] minus_q;
  logic [9:0]  tap_q;
  logic        config_clk;
  logic        config_load;

  assign config_load = pulse_start & (state_q == IDLE);

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    start_word_q <= pulse_start_word;
    shape_q <= pulse_shape;
    plus_q <= code_plus;
    minus_q <= code_minus;
    tap_q <= pulse_tap;
  end

  // RUN GROUP CLOCK
  logic run_clk;
  logic run_enable;

  assign run_enable = (state_q != IDLE) | config_load;

  clock_gate u_run_gate (
    .clk(clk),
    .enable(run_enable),
    .test_enable(scan_enable),
    .gated_clk(run_clk)
  );

  // WORD COUNTERS
  // Chip j takes words 40j to 40j + 3 into the buffer and sends its ten samples during words 40j + 4 to 40j + 13.
  logic [3:0]   setup_count_q;
  logic [5:0]   chip_word_q;
  logic [4:0]   chip_q;
  logic         chips_left_q;
  logic [63:0]  word0_q;
  logic [63:0]  word1_q;
  logic [63:0]  word2_q;
  logic [15:0]  word3_q;
  logic [207:0] buffer;
  logic         word_taken;
  logic         sample_slot;

  assign word_taken = (state_q == RECEIVE) && replay_valid && chips_left_q;
  assign sample_slot = (chip_word_q >= 6'd4) && (chip_word_q <= 6'd13);

  always_ff @(posedge run_clk) begin
    if (state_q == SETUP) begin
      chip_word_q <= '0;
      chip_q <= '0;
      chips_left_q <= 1'b1;
    end else if (word_taken) begin
      if (chip_word_q == 6'd39) begin
        chip_word_q <= '0;
        chip_q <= chip_q + 5'd1;
        if (chip_q == 5'd30) begin
          chips_left_q <= 1'b0;
        end
      end else begin
        chip_word_q <= chip_word_q + 6'd1;
      end
    end
  end

  // BUFFER
  // Samples 13 to 15 of the four words are never sent, since the tap offset is at most 3
  logic [3:0] buffer_load;
  logic [3:0] buffer_clk;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      buffer_load[w] = word_taken && (chip_word_q == 6'(w));
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_buffer
    clock_gate u_gate (
      .clk(clk),
      .enable(buffer_load[w]),
      .test_enable(scan_enable),
      .gated_clk(buffer_clk[w])
    );
  end

  always_ff @(posedge buffer_clk[0]) begin
    word0_q <= replay_data;
  end

  always_ff @(posedge buffer_clk[1]) begin
    word1_q <= replay_data;
  end

  always_ff @(posedge buffer_clk[2]) begin
    word2_q <= replay_data;
  end

  always_ff @(posedge buffer_clk[3]) begin
    word3_q <= replay_data[15:0];
  end

  assign buffer = {word3_q, word2_q, word1_q, word0_q};

  // SAMPLE ISSUE
  // During setup the pulse shape itself is sent as the sample, so the I product sums to the pulse energy.
  // Both indices are counters, which keeps arithmetic off the sample multiplexer select.
  logic [3:0]        shape_index_q;
  logic [3:0]        buffer_index_q;
  logic              issue;
  logic              issue_first;
  logic              issue_last;
  logic              chip_nonzero;
  logic              chip_negative;
  logic signed [7:0] issue_i;
  logic signed [7:0] issue_q;
  logic signed [7:0] issue_shape;

  assign issue = (state_q == SETUP) || (word_taken && sample_slot);
  assign issue_first = shape_index_q == 4'd0;
  assign issue_last = shape_index_q == 4'd9;
  assign chip_nonzero = plus_q[chip_q] ^ minus_q[chip_q];
  assign chip_negative = minus_q[chip_q];
  assign issue_shape = shape_q[8*shape_index_q +: 8];

  always_ff @(posedge run_clk) begin
    if (state_q == IDLE) begin
      shape_index_q <= '0;
    end else if (issue) begin
      shape_index_q <= shape_index_q + 4'd1;
      buffer_index_q <= buffer_index_q + 4'd1;
    end else if (state_q != SETUP && !sample_slot) begin
      shape_index_q <= '0;
      buffer_index_q <= {2'd0, tap_q[1:0]};
    end
  end

  always_comb begin
    if (state_q == SETUP) begin
      issue_i = issue_shape;
      issue_q = '0;
    end else begin
      issue_i = buffer[16*buffer_index_q +: 8];
      issue_q = buffer[16*buffer_index_q+8 +: 8];
    end
  end

  // STAGE 1
  logic              valid_s1;
  logic              first_s1;
  logic              last_s1;
  logic              setup_s1;
  logic              nonzero_s1;
  logic              negative_s1;
  logic signed [7:0] sample_i_s1;
  logic signed [7:0] sample_q_s1;
  logic signed [7:0] shape_s1;

  always_ff @(posedge run_clk) begin
    first_s1 <= issue_first;
    last_s1 <= issue_last;
    setup_s1 <= state_q == SETUP;
    nonzero_s1 <= chip_nonzero;
    negative_s1 <= chip_negative;
    sample_i_s1 <= issue_i;
    sample_q_s1 <= issue_q;
    shape_s1 <= issue_shape;
  end

  // STAGE 2 PARTIAL PRODUCTS
  // Each 8x8 product is split at bit 4 of its second operand and finished in the next stage.
  logic               valid_s2;
  logic               first_s2;
  logic               last_s2;
  logic               setup_s2;
  logic               nonzero_s2;
  logic               negative_s2;
  logic signed [11:0] cross_i_low;
  logic signed [11:0] cross_i_high;
  logic signed [11:0] cross_q_low;
  logic signed [11:0] cross_q_high;
  logic signed [11:0] square_i_low;
  logic signed [11:0] square_i_high;
  logic signed [11:0] square_q_low;
  logic signed [11:0] square_q_high;

  always_ff @(posedge run_clk) begin
    first_s2 <= first_s1;
    last_s2 <= last_s1;
    setup_s2 <= setup_s1;
    nonzero_s2 <= nonzero_s1;
    negative_s2 <= negative_s1;
    cross_i_low <= 12'(sample_i_s1 * $signed({1'b0, shape_s1[3:0]}));
    cross_i_high <= 12'(sample_i_s1 * $signed(shape_s1[7:4]));
    cross_q_low <= 12'(sample_q_s1 * $signed({1'b0, shape_s1[3:0]}));
    cross_q_high <= 12'(sample_q_s1 * $signed(shape_s1[7:4]));
    square_i_low <= 12'(sample_i_s1 * $signed({1'b0, sample_i_s1[3:0]}));
    square_i_high <= 12'(sample_i_s1 * $signed(sample_i_s1[7:4]));
    square_q_low <= 12'(sample_q_s1 * $signed({1'b0, sample_q_s1[3:0]}));
    square_q_high <= 12'(sample_q_s1 * $signed(sample_q_s1[7:4]));
  end

  // STAGE 3 PRODUCTS
  logic               valid_s3;
  logic               first_s3;
  logic               last_s3;
  logic               setup_s3;
  logic               nonzero_s3;
  logic               negative_s3;
  logic signed [15:0] cross_i_s3;
  logic signed [15:0] cross_q_s3;
  logic [15:0]        energy_s3;
  logic [15:0]        energy_sum;

  // The true sum is at most 32768, so 16-bit modular arithmetic is exact
  assign energy_sum = (16'(square_i_high) << 4) + 16'(square_i_low) + (16'(square_q_high) << 4) + 16'(square_q_low);

  always_ff @(posedge run_clk) begin
    first_s3 <= first_s2;
    last_s3 <= last_s2;
    setup_s3 <= setup_s2;
    nonzero_s3 <= nonzero_s2;
    negative_s3 <= negative_s2;
    cross_i_s3 <= (16'(cross_i_high) <<< 4) + 16'(cross_i_low);
    cross_q_s3 <= (16'(cross_q_high) <<< 4) + 16'(cross_q_low);
    energy_s3 <= energy_sum;
  end

  // ACCUMULATORS
  logic signed [18:0] cross_i_acc;
  logic signed [18:0] cross_q_acc;
  logic [23:0]        signal_energy_acc;
  logic               complete_q;
  logic               complete_setup_q;
  logic               complete_nonzero_q;
  logic               complete_negative_q;

  // PIPELINE VALID FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      valid_s1 <= issue;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      complete_q <= valid_s3 & last_s3;
    end
  end

  always_ff @(posedge run_clk) begin
    if (valid_s3) begin
      if (first_s3) begin
        cross_i_acc <= 19'(cross_i_s3);
        cross_q_acc <= 19'(cross_q_s3);
      end else begin
        cross_i_acc <= cross_i_acc + 19'(cross_i_s3);
        cross_q_acc <= cross_q_acc + 19'(cross_q_s3);
      end
    end
    complete_setup_q <= setup_s3;
    complete_nonzero_q <= nonzero_s3;
    complete_negative_q <= negative_s3;
  end

  // The low 16 bits take each addition and their carry joins the high bits a cycle later, so the total
  // is the registers plus the pending carry. It settles long before the result toggle.
  logic        signal_add;
  logic        signal_carry_q;
  logic [16:0] signal_low_sum;

  assign signal_add = valid_s3 && nonzero_s3 && !setup_s3;
  assign signal_low_sum = {1'b0, signal_energy_acc[15:0]} + {1'b0, energy_s3};

  always_ff @(posedge run_clk) begin
    if (state_q == SETUP) begin
      signal_energy_acc <= '0;
      signal_carry_q <= 1'b0;
    end else begin
      signal_energy_acc[23:16] <= signal_energy_acc[23:16] + {7'd0, signal_carry_q};
      signal_carry_q <= signal_add && signal_low_sum[16];
      if (signal_add) begin
        signal_energy_acc[15:0] <= signal_low_sum[15:0];
      end
    end
  end

  // REFERENCE ENERGY
  // Split at bit 16 with a registered carry, as the signal energy
  logic [17:0] shape_energy_q;
  logic [22:0] reference_energy_acc;
  logic        reference_add;
  logic        reference_carry_q;
  logic [16:0] reference_low_sum;
  logic [1:0]  reference_high_term;

  assign reference_add = complete_q && complete_nonzero_q && !complete_setup_q;
  assign reference_low_sum = {1'b0, reference_energy_acc[15:0]} + {1'b0, shape_energy_q[15:0]};
  assign reference_high_term = reference_add ? shape_energy_q[17:16] : 2'd0;

  always_ff @(posedge run_clk) begin
    if (complete_q && complete_setup_q) begin
      shape_energy_q <= cross_i_acc[17:0];
    end
    if (state_q == SETUP) begin
      reference_energy_acc <= '0;
      reference_carry_q <= 1'b0;
    end else begin
      reference_energy_acc[22:16] <= reference_energy_acc[22:16] + {5'd0, reference_high_term} + {6'd0, reference_carry_q};
      reference_carry_q <= reference_add && reference_low_sum[16];
      if (reference_add) begin
        reference_energy_acc[15:0] <= reference_low_sum[15:0];
      end
    end
  end

  assign pulse_signal_sum = signal_energy_acc;
  assign pulse_reference_sum = reference_energy_acc;

  // CARRIER TURN-BACK
  // Chip j turns by j times the rate (2^-32 turn units, the negated carrier step over 31) before it joins
  // the sum, and a negative code chip adds half a turn. A rotation takes 35 cycles from the chip sum,
  // inside the 40 cycles between chip sums.
  // The chip sum enters the rotation with 16 fraction bits. The rotation loses a few of its own LSBs, and
  // with only 4 fraction bits that moved the correlation of a perfect match with chip sums of 10 by 0.7%.
  logic               rotation_start_q;
  logic signed [18:0] rotation_x_q;  // held once so synthesis keeps the name
  logic signed [18:0] rotation_y_q;
  logic signed [23:0] rotation_angle_q;
  logic               rotation_nonzero_q;
  logic signed [36:0] rotated_x;
  logic signed [36:0] rotated_y;
  logic               rotation_done;
  logic               rotation_done_q;
  logic               rotation_pending_q;
  logic               rotation_ready_q;
  logic [31:0]        rate_q;
  logic [31:0]        phase_q;
  logic               phase_carry_q;
  logic [16:0]        phase_low_sum;
  logic [15:0]        phase_high_sum;
  logic               chip_complete;

  assign chip_complete = complete_q && !complete_setup_q;

  // The phase advances by halves, the low half with the chip sum and the high half with its carry a
  // cycle later, long before the next chip sum reads it
  assign phase_low_sum = {1'b0, phase_q[15:0]} + {1'b0, rate_q[15:0]};
  assign phase_high_sum = phase_q[31:16] + rate_q[31:16] + {15'd0, phase_carry_q};

  always_ff @(posedge run_clk) begin
    if (state_q == RATE) begin
      rate_q <= rotation_rate;
      phase_q <= '0;
      phase_carry_q <= 1'b0;
    end else if (chip_complete) begin
      rotation_x_q <= complete_nonzero_q ? cross_i_acc : 19'sd0;
      rotation_y_q <= complete_nonzero_q ? cross_q_acc : 19'sd0;
      rotation_angle_q <= {phase_q[31] ^ complete_negative_q, phase_q[30:8]};
      rotation_nonzero_q <= complete_nonzero_q;
      phase_q[15:0] <= phase_low_sum[15:0];
      phase_carry_q <= phase_low_sum[16];
    end else if (rotation_start_q) begin
      phase_q[31:16] <= phase_high_sum;
    end
  end

  // The estimator's ready level comes from clk_cfg and is registered before any logic reads it. The rate
  // it qualifies was loaded with it, so the rate copied in the RATE state is final.
  always_ff @(posedge clk) begin
    if (reset) begin
      rotation_start_q <= 1'b0;
      rotation_pending_q <= 1'b0;
      rotation_done_q <= 1'b0;
      rotation_ready_q <= 1'b0;
    end else begin
      rotation_start_q <= chip_complete;
      rotation_done_q <= rotation_done;
      rotation_ready_q <= rotation_ready;
      if (chip_complete) begin
        rotation_pending_q <= 1'b1;
      end else if (rotation_done) begin
        rotation_pending_q <= 1'b0;
      end
    end
  end

  cordic_rotation u_rotation (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .start(rotation_start_q),
    .x_in(37'(rotation_x_q) <<< 16),
    .y_in(37'(rotation_y_q) <<< 16),
    .angle_in(rotation_angle_q),
    .x_out(rotated_x),
    .y_out(rotated_y),
    .done(rotation_done)
  );

  // SUM OF ROTATED CHIPS
  // Low halves add with the rotation result and high halves with their carries a cycle later. The sums
  // settle long before the result toggle, which waits for the drain.
  // A zero chip still turns by the phase and may start with the half-turn flip, whose inversion makes -1 of
  // its zero input, so its result is dropped here.
  logic        sum_i_carry_q;
  logic        sum_q_carry_q;
  logic [21:0] sum_i_low;
  logic [21:0] sum_q_low;
  logic [20:0] sum_i_high;
  logic [20:0] sum_q_high;
  logic [41:0] rotated_x_wide;
  logic [41:0] rotated_y_wide;

  assign rotated_x_wide = rotation_nonzero_q ? 42'(rotated_x) : 42'd0;
  assign rotated_y_wide = rotation_nonzero_q ? 42'(rotated_y) : 42'd0;
  assign sum_i_low = {1'b0, pulse_sum_i[20:0]} + {1'b0, rotated_x_wide[20:0]};
  assign sum_q_low = {1'b0, pulse_sum_q[20:0]} + {1'b0, rotated_y_wide[20:0]};
  assign sum_i_high = pulse_sum_i[41:21] + rotated_x_wide[41:21] + {20'd0, sum_i_carry_q};
  assign sum_q_high = pulse_sum_q[41:21] + rotated_y_wide[41:21] + {20'd0, sum_q_carry_q};

  always_ff @(posedge run_clk) begin
    if (state_q == SETUP) begin
      pulse_sum_i <= '0;
      pulse_sum_q <= '0;
      sum_i_carry_q <= 1'b0;
      sum_q_carry_q <= 1'b0;
    end else if (rotation_done) begin
      pulse_sum_i[20:0] <= sum_i_low[20:0];
      pulse_sum_q[20:0] <= sum_q_low[20:0];
      sum_i_carry_q <= sum_i_low[21];
      sum_q_carry_q <= sum_q_low[21];
    end else if (rotation_done_q) begin
      pulse_sum_i[41:21] <= sum_i_high;
      pulse_sum_q[41:21] <= sum_q_high;
    end
  end

  // REPLAY REQUEST
  logic [3:0] drain_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_request <= 1'b0;
      replay_first_word <= '0;
      replay_words <= '0;
      replay_passes <= '0;
      replay_pass_step <= 1'b0;
    end else begin
      replay_request <= 1'b0;
      if (state_q == RATE && rotation_ready_q) begin
        replay_request <= 1'b1;
        replay_first_word <= start_word_q + {3'd0, tap_q[9:2]};
        replay_words <= 12'd1240;
        replay_passes <= 6'd1;
      end else if (state_q != REQUEST && state_q != RECEIVE) begin
        replay_first_word <= '0;
        replay_words <= '0;
        replay_passes <= '0;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      setup_count_q <= '0;
      drain_count_q <= '0;
      pulse_done <= 1'b0;
      pulse_result_toggle <= 1'b0;
    end else begin
      pulse_done <= 1'b0;
      case (state_q)
        IDLE: begin
          setup_count_q <= '0;
          if (pulse_start) begin
            state_q <= SETUP;
          end
        end
        SETUP: begin
          setup_count_q <= setup_count_q + 4'd1;
          drain_count_q <= '0;
          if (setup_count_q == 4'd9) begin
            state_q <= RATE;
          end
        end
        RATE: begin
          if (rotation_ready_q) begin
            state_q <= REQUEST;
          end
        end
        // Words are taken only after the replay unit has seen the request
        REQUEST: begin
          state_q <= RECEIVE;
        end
        RECEIVE: begin
          if (replay_valid && replay_last) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count_q != 4'd15) begin
            drain_count_q <= drain_count_q + 4'd1;
          end
          if (drain_count_q == 4'd15 && !rotation_pending_q) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          pulse_done <= 1'b1;
          pulse_result_toggle <= ~pulse_result_toggle;
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
