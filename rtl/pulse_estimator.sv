// Carrier step, chip clock drift and normalized pulse correlation from the tracker and pulse correlator.
module pulse_estimator (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               track_symbol_toggle,
  input  logic [5:0]         track_symbol_index,
  input  logic               track_symbol_last,
  input  logic [9:0]         track_symbol_tap,
  input  logic [9:0]         track_symbol_next_tap,
  input  logic [7:0]         track_symbol_moves,
  input  logic signed [17:0] track_prompt_i,
  input  logic signed [17:0] track_prompt_q,
  input  logic signed [17:0] track_early_i,
  input  logic signed [17:0] track_early_q,
  input  logic signed [17:0] track_late_i,
  input  logic signed [17:0] track_late_q,
  input  logic [18:0]        track_early_magnitude,
  input  logic [18:0]        track_prompt_magnitude,
  input  logic [18:0]        track_late_magnitude,
  input  logic               pulse_result_toggle,
  input  logic signed [41:0] pulse_sum_i,
  input  logic signed [41:0] pulse_sum_q,
  input  logic [23:0]        pulse_signal_sum,
  input  logic [22:0]        pulse_reference_sum,
  input  logic signed [23:0] correction_drift,
  output logic [31:0]        rotation_rate,
  output logic               rotation_ready,
  output logic [15:0]        carrier_step,
  output logic [23:0]        clock_drift,
  output logic [15:0]        pulse_correlation,
  output logic [9:0]         track_position,
  output logic [7:0]         track_moves,
  output logic [5:0]         drift_span,
  output logic [31:0]        pulse_energy_signal,
  output logic [31:0]        pulse_energy_reference,
  output logic               estimate_valid
);

  // 2^19 / K^2 for the CORDIC gain K of the correlator's rotation and of the magnitude here. The dividend
  // drops 11 bits of the product, which takes out the 2^16 input scale against the 2^8 root scale.
  localparam logic [31:0] CORRELATION_SCALE = 32'd193334;

  typedef enum logic [3:0] {
    IDLE,
    TRACK_EARLY,
    TRACK_LATE,
    TRACK_ANGLE,
    TRACK_FRACTION,
    TRACK_DRIFT,
    TRACK_SLOPE,
    TRACK_CARRIER,
    TRACK_RATE,
    PULSE_MAGNITUDE,
    PULSE_PRODUCT,
    PULSE_ROOT,
    PULSE_SCALE,
    PULSE_DIVIDE
  } state_t;

  state_t state_q;
  logic   track_toggle_q;
  logic   pulse_toggle_q;
  logic   track_seen_q;
  logic   pulse_seen_q;
  logic   track_pending;
  logic   pulse_pending;
  logic   track_accept;
  logic   pulse_accept;

  // HAND-OFF CAPTURE
  // Both toggles come from clk_adc flops that hold their data for at least a symbol. The toggles are
  // registered here first and the data is copied on the cycle a change is taken, so the arithmetic works from
  // the copies. The early, late and prompt sums are copied one at a time, each as its angle starts, through a
  // mux that is the only logic on a path from clk_adc.
  always_ff @(posedge clk) begin
    if (reset) begin
      track_toggle_q <= 1'b0;
      pulse_toggle_q <= 1'b0;
    end else begin
      track_toggle_q <= track_symbol_toggle;
      pulse_toggle_q <= pulse_result_toggle;
    end
  end

  assign track_pending = track_toggle_q != track_seen_q;
  assign pulse_pending = pulse_toggle_q != pulse_seen_q;
  assign track_accept = (state_q == IDLE) && track_pending;
  assign pulse_accept = (state_q == IDLE) && !track_pending && pulse_pending;

  logic               track_capture_clk;
  logic               pulse_capture_clk;
  logic [5:0]         index_q;
  logic               last_q;
  logic [9:0]         tap_q;
  logic [9:0]         next_tap_q;
  logic [7:0]         moves_q;
  logic               operand_clk;
  logic               operand_enable;
  logic signed [17:0] operand_i_q;       // sum whose angle is taken
  logic signed [17:0] operand_q_q;
  logic [18:0]        early_magnitude_q;
  logic [18:0]        prompt_magnitude_q;
  logic [18:0]        late_magnitude_q;
  logic signed [41:0] sum_i_q;
  logic signed [41:0] sum_q_q;
  logic [23:0]        signal_sum_q;
  logic [22:0]        reference_sum_q;

  clock_gate u_track_capture_gate (
    .clk(clk),
    .enable(track_accept),
    .test_enable(scan_enable),
    .gated_clk(track_capture_clk)
  );

  clock_gate u_pulse_capture_gate (
    .clk(clk),
    .enable(pulse_accept),
    .test_enable(scan_enable),
    .gated_clk(pulse_capture_clk)
  );

  always_ff @(posedge track_capture_clk) begin
    index_q <= track_symbol_index;
    last_q <= track_symbol_last;
    tap_q <= track_symbol_tap;
    next_tap_q <= track_symbol_next_tap;
    moves_q <= track_symbol_moves;
    early_magnitude_q <= track_early_magnitude;
    prompt_magnitude_q <= track_prompt_magnitude;
    late_magnitude_q <= track_late_magnitude;
  end

  always_ff @(posedge pulse_capture_clk) begin
    sum_i_q <= pulse_sum_i;
    sum_q_q <= pulse_sum_q;
    signal_sum_q <= pulse_signal_sum;
    reference_sum_q <= pulse_reference_sum;
  end

  // ARITHMETIC UNITS
  logic               cordic_start_q;
  logic signed [41:0] cordic_x_in;
  logic signed [41:0] cordic_y_in;
  logic signed [41:0] cordic_x_out;
  logic signed [23:0] cordic_angle_out;
  logic               cordic_done;
  logic               divider_start_q;
  logic [47:0]        divider_dividend;
  logic [31:0]        divider_divisor;
  logic [47:0]        quotient;
  logic               divider_done;
  logic               multiplier_start_q;
  logic [47:0]        multiplier_a;
  logic [31:0]        multiplier_b;
  logic [79:0]        product;
  logic               multiplier_done;
  logic               root_start_q;
  logic [31:0]        root;
  logic               root_done;

  cordic_vectoring u_cordic (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .start(cordic_start_q),
    .x_in(cordic_x_in),
    .y_in(cordic_y_in),
    .x_out(cordic_x_out),
    .angle_out(cordic_angle_out),
    .done(cordic_done)
  );

  // ANGLE OPERAND
  // Early on the symbol's accept, late and prompt as the angle before ends
  assign operand_enable = track_accept || (cordic_done && (state_q == TRACK_EARLY || state_q == TRACK_LATE));

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .test_enable(scan_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (state_q == TRACK_EARLY) begin
      operand_i_q <= track_late_i;
      operand_q_q <= track_late_q;
    end else if (state_q == TRACK_LATE) begin
      operand_i_q <= track_prompt_i;
      operand_q_q <= track_prompt_q;
    end else begin
      operand_i_q <= track_early_i;
      operand_q_q <= track_early_q;
    end
  end

  serial_divider u_divider (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .start(divider_start_q),
    .dividend(divider_dividend),
    .divisor(divider_divisor),
    .quotient(quotient),
    .done(divider_done)
  );

  serial_multiplier u_multiplier (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .start(multiplier_start_q),
    .multiplicand(multiplier_a),
    .multiplier(multiplier_b),
    .product(product),
    .done(multiplier_done)
  );

  serial_square_root u_square_root (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .start(root_start_q),
    .radicand({product[47:0], 16'd0}),
    .root(root),
    .done(root_done)
  );

  // WORKING REGISTERS
  logic               work_clk;
  logic               work_enable;
  logic [9:0]         first_tap_q;
  logic [9:0]         last_tap_q;
  logic [5:0]         first_index_q;
  logic [5:0]         last_index_q;
  logic               settled_seen_q;
  logic signed [23:0] previous_angle_q;
  logic signed [23:0] early_angle_q;
  logic [9:0]         previous_tap_q;
  logic signed [31:0] phase_sum_q;
  logic signed [29:0] slope_sum_q;
  logic [5:0]         product_count_q;
  logic signed [16:0] first_fraction_q;
  logic signed [16:0] last_fraction_q;
  logic               negative_q;
  logic               settled;
  logic               moved_later;
  logic               moved_earlier;
  logic [5:0]         span;

  // A symbol that kept its prompt tap had its peak inside the move threshold. Only such symbols give a
  // position, because a symbol that moved may still be catching up with drift from before tracking.
  assign settled = next_tap_q == tap_q;
  assign moved_later = tap_q == previous_tap_q + 10'd1;
  assign moved_earlier = tap_q == previous_tap_q - 10'd1;
  assign span = last_index_q - first_index_q;

  assign work_enable = (state_q != IDLE) || track_pending || pulse_pending;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(work_enable),
    .test_enable(scan_enable),
    .gated_clk(work_clk)
  );

  // EARLY-LATE FRACTION
  // Differences, then magnitudes and sign, one register stage each while the angle runs
  logic signed [19:0] fraction_numerator;
  logic signed [19:0] fraction_denominator;
  logic signed [19:0] numerator_q;
  logic signed [19:0] denominator_q;
  logic [18:0]        minimum_magnitude;
  logic [19:0]        numerator_magnitude_q;
  logic [19:0]        denominator_magnitude_q;
  logic [16:0]        fraction_magnitude;
  logic signed [16:0] fraction;

  assign minimum_magnitude = (early_magnitude_q < late_magnitude_q) ? early_magnitude_q : late_magnitude_q;
  assign fraction_numerator = $signed({1'b0, late_magnitude_q}) - $signed({1'b0, early_magnitude_q});
  assign fraction_denominator = $signed({1'b0, prompt_magnitude_q}) - $signed({1'b0, minimum_magnitude});

  // Clip to half a sample, which also covers a zero denominator
  always_comb begin
    if (numerator_magnitude_q == 20'd0) begin
      fraction_magnitude = '0;
    end else if (quotient > 48'd32768) begin
      fraction_magnitude = 17'd32768;
    end else begin
      fraction_magnitude = quotient[16:0];
    end
  end

  assign fraction = negative_q ? -$signed(fraction_magnitude) : $signed(fraction_magnitude);

  // ROUNDED QUOTIENTS
  // Dividends are doubled, so half the quotient plus one rounds to nearest.
  logic [46:0] rounded;
  logic signed [15:0] carrier_value;
  logic signed [23:0] drift_value;
  logic signed [26:0] drift_numerator;

  assign rounded = 47'((quotient + 48'd1) >> 1);

  always_comb begin
    if (rounded >= 47'd32768) begin
      carrier_value = negative_q ? -16'sd32768 : 16'sd32767;
    end else if (negative_q) begin
      carrier_value = -$signed({1'b0, rounded[14:0]});
    end else begin
      carrier_value = $signed({1'b0, rounded[14:0]});
    end
  end

  always_comb begin
    if (rounded >= 47'd8388608) begin
      drift_value = negative_q ? -24'sd8388608 : 24'sd8388607;
    end else if (negative_q) begin
      drift_value = -$signed({1'b0, rounded[22:0]});
    end else begin
      drift_value = $signed({1'b0, rounded[22:0]});
    end
  end

  assign drift_numerator = $signed({$signed(10'(last_tap_q - first_tap_q)), 16'd0}) + 27'(last_fraction_q) - 27'(first_fraction_q);

  // OPERANDS
  logic [31:0] phase_sum_magnitude;
  logic [26:0] drift_magnitude;
  logic [15:0] carrier_magnitude;
  logic [23:0] correction_drift_magnitude;
  logic [29:0] slope_sum_magnitude;
  logic [29:0] correction;

  assign phase_sum_magnitude = phase_sum_q[31] ? 32'(-phase_sum_q) : 32'(phase_sum_q);
  assign correction_drift_magnitude = correction_drift[23] ? 24'(-correction_drift) : 24'(correction_drift);
  assign slope_sum_magnitude = slope_sum_q[29] ? 30'(-slope_sum_q) : 30'(slope_sum_q);
  // Clipped at 2^30, which already saturates the carrier
  assign correction = (product[53:47] != 7'd0) ? '1 : product[46:17];
  assign drift_magnitude = drift_numerator[26] ? 27'(-drift_numerator) : 27'(drift_numerator);
  assign carrier_magnitude = carrier_step[15] ? 16'(-$signed(carrier_step)) : carrier_step;

  always_comb begin
    if (state_q == PULSE_MAGNITUDE) begin
      cordic_x_in = sum_i_q;
      cordic_y_in = sum_q_q;
    end else begin
      cordic_x_in = 42'(operand_i_q) <<< 4;
      cordic_y_in = 42'(operand_q_q) <<< 4;
    end
  end

  always_comb begin
    case (state_q)
      TRACK_FRACTION: begin
        divider_dividend = {13'd0, numerator_magnitude_q, 15'd0};
        divider_divisor = {12'd0, denominator_magnitude_q};
      end
      TRACK_CARRIER: begin
        divider_dividend = {15'd0, phase_sum_magnitude, 1'b0};
        divider_divisor = {18'd0, product_count_q, 8'd0};
      end
      TRACK_DRIFT: begin
        divider_dividend = {20'd0, drift_magnitude, 1'b0};
        divider_divisor = {26'd0, span};
      end
      TRACK_RATE: begin
        divider_dividend = {15'd0, carrier_magnitude, 17'd0};
        divider_divisor = 32'd31;
      end
      default: begin
        divider_dividend = (product[79:59] != 21'd0) ? '1 : product[58:11];
        divider_divisor = root;
      end
    endcase
  end

  always_comb begin
    if (state_q == PULSE_SCALE) begin
      multiplier_a = 48'(cordic_x_out);
      multiplier_b = CORRELATION_SCALE;
    end else if (state_q == TRACK_SLOPE) begin
      multiplier_a = {24'd0, correction_drift_magnitude};
      multiplier_b = {2'd0, slope_sum_magnitude};
    end else begin
      multiplier_a = {24'd0, signal_sum_q};
      multiplier_b = {9'd0, reference_sum_q};
    end
  end

  // SEQUENCE
  logic signed [23:0] angle_step;
  logic signed [23:0] slope_step;
  logic               product_done;
  logic               correction_done;
  logic signed [31:0] phase_addend;
  logic               carrier_update;
  logic               rate_update;
  logic               drift_update;
  logic               pulse_update;
  logic               track_clear;
  logic               clear_valid;

  assign angle_step = cordic_angle_out - previous_angle_q;
  assign slope_step = cordic_angle_out - early_angle_q;

  // The product's angle is the pass at the tap shared with the symbol before: early after a move later, late
  // after a move earlier, prompt when the tap was kept.
  assign product_done = cordic_done && (index_q != 6'd0)
    && ((state_q == TRACK_EARLY && moved_later) || (state_q == TRACK_LATE && moved_earlier)
        || (state_q == TRACK_ANGLE && tap_q == previous_tap_q));
  assign correction_done = (state_q == TRACK_SLOPE) && multiplier_done;

  // SLOPE CORRECTION
  // Each product also holds the channel's phase slope times the drift per symbol, since the peak moves by the
  // drift between the two symbols of a product. The drift that the demodulator uses takes it out, the measured
  // one (written just before) or the override: half the slope sum, which spans two samples, times the drift in
  // 2^-16 samples.
  always_comb begin
    if (state_q != TRACK_SLOPE) begin
      phase_addend = 32'(angle_step);
    end else if (negative_q) begin
      phase_addend = -$signed({2'd0, correction});
    end else begin
      phase_addend = $signed({2'd0, correction});
    end
  end

  // The angle takes more than two cycles, so the fraction operands are ready when it ends
  always_ff @(posedge work_clk) begin
    if (state_q == TRACK_ANGLE) begin
      numerator_q <= fraction_numerator;
      denominator_q <= fraction_denominator;
      numerator_magnitude_q <= numerator_q[19] ? 20'(-numerator_q) : 20'(numerator_q);
      denominator_magnitude_q <= denominator_q[19] ? 20'(-denominator_q) : 20'(denominator_q);
      negative_q <= numerator_q[19] ^ denominator_q[19];
    end
    // PRODUCTS AND SLOPES
    // Every symbol after the first gives one product at the tap it shares with the symbol before, and one
    // late-early angle, the channel's phase slope over two samples.
    if (state_q == TRACK_EARLY && cordic_done) begin
      early_angle_q <= cordic_angle_out;
    end
    if (state_q == TRACK_LATE && cordic_done && index_q != 6'd0) begin
      slope_sum_q <= slope_sum_q + 30'(slope_step);
    end
    if (product_done || correction_done) begin
      phase_sum_q <= phase_sum_q + phase_addend;
    end
    if (product_done) begin
      product_count_q <= product_count_q + 6'd1;
    end
    if (state_q == TRACK_ANGLE && cordic_done) begin
      previous_angle_q <= cordic_angle_out;
      previous_tap_q <= tap_q;
      if (index_q == 6'd0) begin
        phase_sum_q <= '0;
        slope_sum_q <= '0;
        product_count_q <= '0;
        settled_seen_q <= 1'b0;
      end
    end
    if (state_q == TRACK_FRACTION && divider_done) begin
      if (settled && !settled_seen_q) begin
        first_fraction_q <= fraction;
        first_tap_q <= tap_q;
        first_index_q <= index_q;
      end
      if (settled) begin
        last_fraction_q <= fraction;
        last_tap_q <= tap_q;
        last_index_q <= index_q;
        settled_seen_q <= 1'b1;
      end
    end

    // Each sign is taken on the first cycle of its step, when the multiplier also takes the drift, so the
    // registers that give the drift are read once. The carrier keeps its sign for the rate rounding.
    if (state_q == TRACK_DRIFT && divider_start_q) begin
      negative_q <= drift_numerator[26];
    end
    if (state_q == TRACK_SLOPE && multiplier_start_q) begin
      negative_q <= correction_drift[23] ^ slope_sum_q[29];
    end
    if (state_q == TRACK_CARRIER && divider_start_q) begin
      negative_q <= phase_sum_q[31];
    end
  end

  assign carrier_update = (state_q == TRACK_CARRIER) && divider_done;
  assign rate_update = (state_q == TRACK_RATE) && divider_done;
  assign drift_update = (state_q == TRACK_DRIFT) && divider_done;
  assign pulse_update = (state_q == PULSE_DIVIDE) && divider_done;
  assign track_clear = (state_q == TRACK_EARLY) && cordic_start_q && (index_q == 6'd0);
  assign clear_valid = track_clear || ((state_q == PULSE_MAGNITUDE) && cordic_start_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      track_seen_q <= 1'b0;
      pulse_seen_q <= 1'b0;
      cordic_start_q <= 1'b0;
      divider_start_q <= 1'b0;
      multiplier_start_q <= 1'b0;
      root_start_q <= 1'b0;
    end else begin
      cordic_start_q <= 1'b0;
      divider_start_q <= 1'b0;
      multiplier_start_q <= 1'b0;
      root_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (track_pending) begin
            track_seen_q <= track_toggle_q;
            cordic_start_q <= 1'b1;
            state_q <= TRACK_EARLY;
          end else if (pulse_pending) begin
            pulse_seen_q <= pulse_toggle_q;
            cordic_start_q <= 1'b1;
            state_q <= PULSE_MAGNITUDE;
          end
        end
        TRACK_EARLY: begin
          if (cordic_done) begin
            cordic_start_q <= 1'b1;
            state_q <= TRACK_LATE;
          end
        end
        TRACK_LATE: begin
          if (cordic_done) begin
            cordic_start_q <= 1'b1;
            state_q <= TRACK_ANGLE;
          end
        end
        TRACK_ANGLE: begin
          if (cordic_done) begin
            if (settled || last_q) begin
              divider_start_q <= 1'b1;
              state_q <= TRACK_FRACTION;
            end else begin
              state_q <= IDLE;
            end
          end
        end
        TRACK_FRACTION: begin
          if (divider_done) begin
            if (last_q) begin
              divider_start_q <= 1'b1;
              state_q <= TRACK_DRIFT;
            end else begin
              state_q <= IDLE;
            end
          end
        end
        TRACK_DRIFT: begin
          if (divider_done) begin
            multiplier_start_q <= 1'b1;
            state_q <= TRACK_SLOPE;
          end
        end
        TRACK_SLOPE: begin
          if (multiplier_done) begin
            divider_start_q <= 1'b1;
            state_q <= TRACK_CARRIER;
          end
        end
        TRACK_CARRIER: begin
          if (divider_done) begin
            divider_start_q <= 1'b1;
            state_q <= TRACK_RATE;
          end
        end
        TRACK_RATE: begin
          if (divider_done) begin
            state_q <= IDLE;
          end
        end
        PULSE_MAGNITUDE: begin
          if (cordic_done) begin
            multiplier_start_q <= 1'b1;
            state_q <= PULSE_PRODUCT;
          end
        end
        PULSE_PRODUCT: begin
          if (multiplier_done) begin
            root_start_q <= 1'b1;
            state_q <= PULSE_ROOT;
          end
        end
        PULSE_ROOT: begin
          if (root_done) begin
            multiplier_start_q <= 1'b1;
            state_q <= PULSE_SCALE;
          end
        end
        PULSE_SCALE: begin
          if (multiplier_done) begin
            divider_start_q <= 1'b1;
            state_q <= PULSE_DIVIDE;
          end
        end
        PULSE_DIVIDE: begin
          if (divider_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // RESULTS
  logic result_clk;
  logic result_enable;

  assign result_enable = carrier_update | rate_update | drift_update | pulse_update | clear_valid | reset;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .test_enable(scan_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      carrier_step <= '0;
      clock_drift <= '0;
      pulse_correlation <= '0;
      track_position <= '0;
      track_moves <= '0;
      drift_span <= '0;
      pulse_energy_signal <= '0;
      pulse_energy_reference <= '0;
      estimate_valid <= 1'b0;
      rotation_rate <= '0;
      rotation_ready <= 1'b1;
    end else begin
      if (clear_valid) begin
        estimate_valid <= 1'b0;
      end
      if (track_clear) begin
        rotation_ready <= 1'b0;
      end
      if (drift_update) begin
        clock_drift <= (settled_seen_q && span != 6'd0) ? drift_value : 24'd0;
      end
      if (carrier_update) begin
        carrier_step <= (product_count_q == 6'd0) ? 16'd0 : carrier_value;
      end
      if (rate_update) begin
        rotation_rate <= negative_q ? 32'(rounded) : 32'(-$signed(rounded));
        rotation_ready <= 1'b1;
        track_position <= next_tap_q;
        track_moves <= moves_q;
        drift_span <= settled_seen_q ? span : 6'd0;
        estimate_valid <= 1'b1;
      end
      if (pulse_update) begin
        if (root == 32'd0) begin
          pulse_correlation <= '0;
        end else if (rounded > 47'd65535) begin
          pulse_correlation <= 16'hFFFF;
        end else begin
          pulse_correlation <= rounded[15:0];
        end
        pulse_energy_signal <= {16'd0, signal_sum_q[23:8]};
        pulse_energy_reference <= {9'd0, reference_sum_q};
        estimate_valid <= 1'b1;
      end
    end
  end

endmodule
