// Weights the finger burst sums, combines the fingers per burst, removes the carrier phase and scales to soft metrics.
module metric_combiner (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        arm,
  input  logic [3:0]  active,
  input  logic [31:0] weight_i,
  input  logic [31:0] weight_q,
  input  logic [1:0]  phr_rate,
  input  logic [1:0]  payload_rate,
  input  logic [5:0]  phr_symbols,
  input  logic [11:0] total_symbols,
  input  logic [4:0]  metric_shift,
  input  logic [31:0] carrier_increment,
  input  logic        phase_load,
  input  logic [31:0] start_phase,
  input  logic [3:0]  result_valid,
  input  logic [63:0] result_i,
  input  logic [63:0] result_q,
  input  logic [15:0] result_burst,
  input  logic [11:0] result_hop,
  output logic [3:0]  result_release,
  output logic        metric_valid,
  output logic [7:0]  metric_value,
  output logic        metric_saturated,
  output logic [11:0] metric_burst,
  output logic        metric_last
);

  typedef enum logic [3:0] {
    WAIT,
    ANGLE,
    ISSUE_COSINE,
    ISSUE_SINE,
    PRODUCT,
    SHIFT,
    EMIT,
    FINISHED
  } completion_t;

  // Multiplier schedule
  logic [2:0]  slot;
  logic [1:0]  product_index [4];
  logic [1:0]  slot_finger;

  // Issue
  logic        issue_valid;
  logic [8:0]  issue_a;
  logic [25:0] issue_b;
  logic [3:0]  issue_entry;
  logic        issue_imaginary;
  logic        issue_count;
  logic [2:0]  issue_hop;
  logic        issue_completion;
  logic        issue_second;
  logic        clear_valid;
  logic [8:0]  weight_i_wide;
  logic [8:0]  weight_q_wide;
  logic [25:0] sum_i_wide;
  logic [25:0] sum_q_wide;

  // Pipeline
  logic        operand_valid;
  logic [8:0]  operand_a;
  logic [25:0] operand_b;
  logic [3:0]  operand_entry;
  logic        operand_imaginary;
  logic        operand_count;
  logic [2:0]  operand_hop;
  logic        operand_completion;
  logic        operand_second;
  logic        prepared_valid;
  logic [3:0]  prepared_single;
  logic [3:0]  prepared_double;
  logic [3:0]  prepared_three;
  logic        prepared_negative;
  logic [25:0] prepared_b;
  logic [27:0] prepared_triple;
  logic [3:0]  prepared_entry;
  logic        prepared_imaginary;
  logic        prepared_count;
  logic [2:0]  prepared_hop;
  logic        prepared_completion;
  logic        prepared_second;
  logic        partial_valid;
  logic [29:0] partial_low;
  logic [29:0] partial_middle;
  logic [25:0] partial_b;
  logic        partial_negative;
  logic [3:0]  partial_entry;
  logic        partial_imaginary;
  logic        partial_count;
  logic [2:0]  partial_hop;
  logic        partial_completion;
  logic        partial_second;
  logic        sum_valid;
  logic [34:0] sum_low;
  logic [34:0] sum_top;
  logic [3:0]  sum_entry;
  logic        sum_imaginary;
  logic        sum_count;
  logic [2:0]  sum_hop;
  logic        sum_completion;
  logic        sum_second;
  logic        write_valid;
  logic [34:0] write_product;
  logic [25:0] write_read;
  logic [3:0]  write_entry;
  logic        write_imaginary;
  logic        write_count;
  logic [2:0]  write_hop;
  logic        write_completion;
  logic        write_second;
  logic [25:0] write_value;
  logic        write_finger;
  logic        commit_valid;
  logic [25:0] commit_value;
  logic [3:0]  commit_entry;
  logic        commit_imaginary;
  logic        commit_count;
  logic [2:0]  commit_hop;

  // Burst table
  logic [25:0] table_real [16];
  logic [25:0] table_imaginary [16];
  logic [2:0]  table_count [16];
  logic [2:0]  table_hop [16];

  // Completion
  completion_t state;
  logic [12:0] next_burst;
  logic [12:0] total_bursts;
  logic [2:0]  active_count;
  logic [3:0]  entry;
  logic [5:0]  phr_remaining;
  logic [31:5] phase;  // turns; bits 4 to 0 of the start phase never reach the angle
  logic [31:0] burst_step;
  logic [14:0] half_term;  // held once so synthesis keeps the name
  logic [15:0] half_select_term;
  logic [15:0] hop_terms [3];
  logic [15:0] phase_first;
  logic [15:0] phase_second;
  logic [15:0] hop_steps [3];
  logic [2:0]  settle;
  logic [7:0]  angle;
  logic [7:0]  cosine_magnitude;
  logic [7:0]  sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;
  logic [8:0]  cosine;
  logic [8:0]  sine;
  logic [34:0] completion_first;  // held once so synthesis keeps the name
  logic [35:0] rotated;
  logic [35:0] shifted;

  function automatic logic [2:0] rate_to_log(input logic [1:0] rate);
    case (rate)
      2'd0: rate_to_log = 3'd7;
      2'd1: rate_to_log = 3'd4;
      2'd2: rate_to_log = 3'd1;
      default: rate_to_log = 3'd0;
    endcase
  endfunction

  // Cosine of pi*i/128 in units of 1/128
  function automatic logic [7:0] quarter_cosine(input logic [6:0] index);
    case (index)
      7'd0: quarter_cosine = 8'd128;
      7'd1: quarter_cosine = 8'd128;
      7'd2: quarter_cosine = 8'd128;
      7'd3: quarter_cosine = 8'd128;
      7'd4: quarter_cosine = 8'd127;
      7'd5: quarter_cosine = 8'd127;
      7'd6: quarter_cosine = 8'd127;
      7'd7: quarter_cosine = 8'd126;
      7'd8: quarter_cosine = 8'd126;
      7'd9: quarter_cosine = 8'd125;
      7'd10: quarter_cosine = 8'd124;
      7'd11: quarter_cosine = 8'd123;
      7'd12: quarter_cosine = 8'd122;
      7'd13: quarter_cosine = 8'd122;
      7'd14: quarter_cosine = 8'd121;
      7'd15: quarter_cosine = 8'd119;
      7'd16: quarter_cosine = 8'd118;
      7'd17: quarter_cosine = 8'd117;
      7'd18: quarter_cosine = 8'd116;
      7'd19: quarter_cosine = 8'd114;
      7'd20: quarter_cosine = 8'd113;
      7'd21: quarter_cosine = 8'd111;
      7'd22: quarter_cosine = 8'd110;
      7'd23: quarter_cosine = 8'd108;
      7'd24: quarter_cosine = 8'd106;
      7'd25: quarter_cosine = 8'd105;
      7'd26: quarter_cosine = 8'd103;
      7'd27: quarter_cosine = 8'd101;
      7'd28: quarter_cosine = 8'd99;
      7'd29: quarter_cosine = 8'd97;
      7'd30: quarter_cosine = 8'd95;
      7'd31: quarter_cosine = 8'd93;
      7'd32: quarter_cosine = 8'd91;
      7'd33: quarter_cosine = 8'd88;
      7'd34: quarter_cosine = 8'd86;
      7'd35: quarter_cosine = 8'd84;
      7'd36: quarter_cosine = 8'd81;
      7'd37: quarter_cosine = 8'd79;
      7'd38: quarter_cosine = 8'd76;
      7'd39: quarter_cosine = 8'd74;
      7'd40: quarter_cosine = 8'd71;
      7'd41: quarter_cosine = 8'd68;
      7'd42: quarter_cosine = 8'd66;
      7'd43: quarter_cosine = 8'd63;
      7'd44: quarter_cosine = 8'd60;
      7'd45: quarter_cosine = 8'd58;
      7'd46: quarter_cosine = 8'd55;
      7'd47: quarter_cosine = 8'd52;
      7'd48: quarter_cosine = 8'd49;
      7'd49: quarter_cosine = 8'd46;
      7'd50: quarter_cosine = 8'd43;
      7'd51: quarter_cosine = 8'd40;
      7'd52: quarter_cosine = 8'd37;
      7'd53: quarter_cosine = 8'd34;
      7'd54: quarter_cosine = 8'd31;
      7'd55: quarter_cosine = 8'd28;
      7'd56: quarter_cosine = 8'd25;
      7'd57: quarter_cosine = 8'd22;
      7'd58: quarter_cosine = 8'd19;
      7'd59: quarter_cosine = 8'd16;
      7'd60: quarter_cosine = 8'd13;
      7'd61: quarter_cosine = 8'd9;
      7'd62: quarter_cosine = 8'd6;
      7'd63: quarter_cosine = 8'd3;
      7'd64: quarter_cosine = 8'd0;
      default: quarter_cosine = 8'd0;
    endcase
  endfunction

  // Cosine magnitude of an angle of turn/256 turns, from the low seven bits
  function automatic logic [7:0] cosine_magnitude_of(input logic [6:0] turn);
    cosine_magnitude_of = quarter_cosine(turn[6] ? 7'd64 - {1'b0, turn[5:0]} : {1'b0, turn[5:0]});
  endfunction

  // MULTIPLIER SCHEDULE
  // Slots 0 to 3 serve fingers 0 to 3 and slot 4 the completion, so a finger's four products issue within 20 cycles.
  always_ff @(posedge clk) begin
    if (reset || arm || slot == 3'd4) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign slot_finger = slot[1:0];
  assign weight_i_wide = {weight_i[8*slot_finger + 7], weight_i[8*slot_finger +: 8]};
  assign weight_q_wide = {weight_q[8*slot_finger + 7], weight_q[8*slot_finger +: 8]};
  assign sum_i_wide = 26'(signed'(result_i[16*slot_finger +: 16]));
  assign sum_q_wide = 26'(signed'(result_q[16*slot_finger +: 16]));

  // ISSUE
  // conj(w) * Y takes wI*YI and wQ*YQ into the real part, wI*YQ and -wQ*YI into the imaginary part.
  always_comb begin
    issue_valid = 1'b0;
    issue_a = weight_i_wide;
    issue_b = sum_i_wide;
    issue_entry = result_burst[4*slot_finger +: 4];
    issue_imaginary = 1'b0;
    issue_count = 1'b0;
    issue_hop = result_hop[3*slot_finger +: 3];
    issue_completion = 1'b0;
    issue_second = 1'b0;
    clear_valid = 1'b0;
    result_release = 4'b0000;
    if (slot != 3'd4) begin
      if (result_valid[slot_finger] && !arm) begin
        issue_valid = 1'b1;
        case (product_index[slot_finger])
          2'd0: begin
            issue_a = weight_i_wide;
            issue_b = sum_i_wide;
          end
          2'd1: begin
            issue_a = weight_q_wide;
            issue_b = sum_q_wide;
          end
          2'd2: begin
            issue_a = weight_i_wide;
            issue_b = sum_q_wide;
            issue_imaginary = 1'b1;
          end
          default: begin
            issue_a = 9'd0 - weight_q_wide;
            issue_b = sum_i_wide;
            issue_imaginary = 1'b1;
            issue_count = 1'b1;
            result_release[slot_finger] = 1'b1;
          end
        endcase
      end
    end else begin
      issue_entry = entry;
      issue_completion = 1'b1;
      if (state == ISSUE_COSINE) begin
        issue_valid = 1'b1;
        issue_a = cosine;
        issue_b = table_real[entry];
      end else if (state == ISSUE_SINE) begin
        issue_valid = 1'b1;
        issue_a = sine;
        issue_b = table_imaginary[entry];
        issue_second = 1'b1;
        clear_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      for (int f = 0; f < 4; f++) begin
        product_index[f] <= '0;
      end
    end else if (issue_valid && !issue_completion) begin
      product_index[slot_finger] <= product_index[slot_finger] + 2'd1;
    end
  end

  // MULTIPLY
  // Radix-4 digits of the low eight bits select 0, b, 2b or 3b, with 3b formed a stage ahead, and bit 8 weighs -256 b.
  // The digits are decoded to one-hot selects a stage ahead too, so the select is a single AND-OR level.
  function automatic logic [27:0] digit_product(input logic single, input logic double, input logic three, input logic [25:0] b, input logic [27:0] b_triple);
    digit_product = ({28{single}} & 28'(signed'(b))) | ({28{double}} & (28'(signed'(b)) <<< 1)) | ({28{three}} & b_triple);
  endfunction

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      operand_valid <= 1'b0;
      prepared_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      prepared_valid <= operand_valid;
      partial_valid <= prepared_valid;
      sum_valid <= partial_valid;
      write_valid <= sum_valid;
      commit_valid <= write_finger;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
    operand_entry <= issue_entry;
    operand_imaginary <= issue_imaginary;
    operand_count <= issue_count;
    operand_hop <= issue_hop;
    operand_completion <= issue_completion;
    operand_second <= issue_second;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      prepared_single[d] <= operand_a[2*d +: 2] == 2'd1;
      prepared_double[d] <= operand_a[2*d +: 2] == 2'd2;
      prepared_three[d] <= operand_a[2*d +: 2] == 2'd3;
    end
    prepared_negative <= operand_a[8];
    prepared_b <= operand_b;
    prepared_triple <= 28'(signed'(operand_b)) + (28'(signed'(operand_b)) <<< 1);
    prepared_entry <= operand_entry;
    prepared_imaginary <= operand_imaginary;
    prepared_count <= operand_count;
    prepared_hop <= operand_hop;
    prepared_completion <= operand_completion;
    prepared_second <= operand_second;
  end

  always_ff @(posedge clk) begin
    partial_low <= 30'(signed'(digit_product(prepared_single[0], prepared_double[0], prepared_three[0], prepared_b, prepared_triple))) + (30'(signed'(digit_product(prepared_single[1], prepared_double[1], prepared_three[1], prepared_b, prepared_triple))) <<< 2);
    partial_middle <= 30'(signed'(digit_product(prepared_single[2], prepared_double[2], prepared_three[2], prepared_b, prepared_triple))) + (30'(signed'(digit_product(prepared_single[3], prepared_double[3], prepared_three[3], prepared_b, prepared_triple))) <<< 2);
    partial_b <= prepared_b;
    partial_negative <= prepared_negative;
    partial_entry <= prepared_entry;
    partial_imaginary <= prepared_imaginary;
    partial_count <= prepared_count;
    partial_hop <= prepared_hop;
    partial_completion <= prepared_completion;
    partial_second <= prepared_second;
  end

  // The sign digit's product is negated beside the first add, so each stage keeps one carry chain.
  always_ff @(posedge clk) begin
    sum_low <= 35'(signed'(partial_low)) + (35'(signed'(partial_middle)) <<< 4);
    sum_top <= partial_negative ? (35'd0 - 35'(signed'(partial_b))) <<< 8 : 35'd0;
    sum_entry <= partial_entry;
    sum_imaginary <= partial_imaginary;
    sum_count <= partial_count;
    sum_hop <= partial_hop;
    sum_completion <= partial_completion;
    sum_second <= partial_second;
  end

  // The table is read one stage ahead of the add, with bypasses for updates of one entry still in the add or commit stage.
  always_ff @(posedge clk) begin
    write_product <= sum_low + sum_top;
    write_entry <= sum_entry;
    write_imaginary <= sum_imaginary;
    write_count <= sum_count;
    write_hop <= sum_hop;
    write_completion <= sum_completion;
    write_second <= sum_second;
    if (write_finger && write_entry == sum_entry && write_imaginary == sum_imaginary) begin
      write_read <= write_value;
    end else if (commit_valid && commit_entry == sum_entry && commit_imaginary == sum_imaginary) begin
      write_read <= commit_value;
    end else if (sum_imaginary) begin
      write_read <= table_imaginary[sum_entry];
    end else begin
      write_read <= table_real[sum_entry];
    end
  end

  assign write_finger = write_valid & ~write_completion;
  assign write_value = write_read + write_product[25:0];

  // The sum is registered before it reaches the sixteen entries.
  always_ff @(posedge clk) begin
    commit_value <= write_value;
    commit_entry <= write_entry;
    commit_imaginary <= write_imaginary;
    commit_count <= write_count;
    commit_hop <= write_hop;
  end

  // BURST TABLE
  // Entry j mod 16 sums the finger contributions of burst j until all active fingers have added theirs.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_clear;
    logic        entry_write;
    logic [25:0] entry_real;
    logic [25:0] entry_imaginary;
    logic [2:0]  entry_count;
    logic [2:0]  entry_hop;

    assign entry_clear = arm | (clear_valid & (entry == 4'(e)));
    assign entry_write = commit_valid & (commit_entry == 4'(e));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(reset | entry_clear | entry_write),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset || entry_clear) begin
        entry_real <= '0;
        entry_imaginary <= '0;
        entry_count <= '0;
        entry_hop <= '0;
      end else begin
        if (commit_imaginary) begin
          entry_imaginary <= commit_value;
        end else begin
          entry_real <= commit_value;
        end
        if (commit_count) begin
          entry_count <= entry_count + 3'd1;
        end
        entry_hop <= commit_hop;
      end
    end

    assign table_real[e] = entry_real;
    assign table_imaginary[e] = entry_imaginary;
    assign table_count[e] = entry_count;
    assign table_hop[e] = entry_hop;
  end

  // COMPLETION
  assign entry = next_burst[3:0];

  always_ff @(posedge clk) begin
    if (phr_remaining != 6'd0) begin
      burst_step <= carrier_increment << rate_to_log(phr_rate);
    end else begin
      burst_step <= carrier_increment << rate_to_log(payload_rate);
    end
  end

  // The phase starts at half an angle step above the start phase, so the table angle is rounded rather than
  // truncated. Only bits 31 to 23 take the half step, which keeps the load a 9-bit increment.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FINISHED;
      settle <= '0;
      next_burst <= '0;
      total_bursts <= '0;
      active_count <= '0;
      phr_remaining <= '0;
      phase <= '0;
      metric_valid <= 1'b0;
      metric_value <= '0;
      metric_saturated <= 1'b0;
      metric_burst <= '0;
      metric_last <= 1'b0;
    end else if (arm) begin
      if (total_symbols == 12'd0) begin
        state <= FINISHED;
      end else begin
        state <= WAIT;
      end
      next_burst <= '0;
      total_bursts <= {total_symbols, 1'b0};
      active_count <= 3'(active[0]) + 3'(active[1]) + 3'(active[2]) + 3'(active[3]);
      phr_remaining <= phr_symbols;
      phase <= {8'd0, 1'b1, 18'd0};
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= 1'b0;
      if (phase_load) begin
        phase <= {start_phase[31:23] + 9'd1, start_phase[22:5]};
      end
      case (state)
        WAIT: begin
          settle <= '0;
          if (table_count[entry] == active_count) begin
            state <= ANGLE;
          end
        end
        ANGLE: begin
          settle <= settle + 3'd1;
          if (settle == 3'd6) begin
            state <= ISSUE_COSINE;
          end
        end
        ISSUE_COSINE: begin
          if (slot == 3'd4) begin
            state <= ISSUE_SINE;
          end
        end
        ISSUE_SINE: begin
          if (slot == 3'd4) begin
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          if (write_valid && write_completion && write_second) begin
            state <= SHIFT;
          end
        end
        SHIFT: begin
          state <= EMIT;
        end
        EMIT: begin
          metric_valid <= 1'b1;
          metric_burst <= next_burst[11:0];
          metric_last <= next_burst == total_bursts - 13'd1;
          if ($signed(shifted) > 36'sd127) begin
            metric_value <= 8'h7f;
            metric_saturated <= 1'b1;
          end else if ($signed(shifted) < -36'sd128) begin
            metric_value <= 8'h80;
            metric_saturated <= 1'b1;
          end else begin
            metric_value <= shifted[7:0];
            metric_saturated <= 1'b0;
          end
          next_burst <= next_burst + 13'd1;
          if (next_burst[0]) begin
            phase <= phase + burst_step[26:0];
            if (phr_remaining != 6'd0) begin
              phr_remaining <= phr_remaining - 6'd1;
            end
          end
          if (next_burst == total_bursts - 13'd1) begin
            state <= FINISHED;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // Burst j sits at slot 16b + h of its symbol, and its phase is taken at the burst's middle chip.
  // The offset terms keep their upper 16 bits only, an error below 2^-13 turn.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      hop_steps[i] = table_hop[entry][i] ? burst_step[31-i -: 16] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    half_term <= burst_step[31:17];
    half_select_term <= next_burst[0] ? burst_step[27:12] : 16'd0;
    for (int i = 0; i < 3; i++) begin
      hop_terms[i] <= hop_steps[i];
    end
    phase_first <= phase[31:16] + {half_term[14], half_term} + half_select_term;
    phase_second <= hop_terms[0] + hop_terms[1] + hop_terms[2];
    angle <= 8'((phase_first + phase_second) >> 8);
    cosine_magnitude <= cosine_magnitude_of(angle[6:0]);
    sine_magnitude <= cosine_magnitude_of(angle[6:0] ^ 7'h40);
    cosine_negative <= angle[7] ^ angle[6];
    sine_negative <= angle[7];
    cosine <= cosine_negative ? 9'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    sine <= sine_negative ? 9'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_completion) begin
      if (write_second) begin
        rotated <= 36'($signed(completion_first)) + 36'($signed(write_product));
      end else begin
        completion_first <= write_product;
      end
    end
    shifted <= $signed(rotated) >>> (6'd7 + 6'(metric_shift));
  end

endmodule
