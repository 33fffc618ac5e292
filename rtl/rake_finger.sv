// One rake finger: picks its chip samples off the live stream and sums each burst with the chip polarities.
module rake_finger (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        arm,
  input  logic        go,
  input  logic        active,
  input  logic [10:0] delay,
  input  logic [1:0]  phr_rate,
  input  logic [1:0]  payload_rate,
  input  logic [5:0]  phr_symbols,
  input  logic [11:0] total_symbols,
  input  logic [14:0] seed,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  input  logic        slip_up,
  input  logic        slip_down,
  output logic        result_valid,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic [3:0]  result_burst,
  output logic [2:0]  result_hop,
  input  logic        result_release
);

  // Timeline state
  logic        running;
  logic [10:0] offset;
  logic        pending_up;
  logic        pending_down;
  logic [11:0] chip;
  logic [2:0]  symbol;
  logic [5:0]  phr_remaining;
  logic [11:0] symbols_remaining;
  logic [2:0]  rate_log;
  logic [14:0] symbol_state;
  logic [14:0] burst_state;

  logic        live;
  logic        take;
  logic [4:0]  slot;
  logic [6:0]  chip_in_burst;
  logic [6:0]  burst_mask;
  logic [2:0]  hop;
  logic        in_burst;
  logic        burst_first;
  logic        burst_last;
  logic        symbol_last;
  logic [14:0] polarity_state;
  logic [1:0]  next_rate;

  // Accumulation stage
  logic        sample_enable;
  logic        sample_first;
  logic        sample_last;
  logic        sample_negate;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [3:0]  sample_burst;
  logic [2:0]  sample_hop;
  logic        sum_clk;
  logic        hold_clk;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] next_sum_i;
  logic [15:0] next_sum_q;
  logic [15:0] term_i;
  logic [15:0] term_q;

  function automatic logic [2:0] rate_to_log(input logic [1:0] rate);
    case (rate)
      2'd0: rate_to_log = 3'd7;
      2'd1: rate_to_log = 3'd4;
      2'd2: rate_to_log = 3'd1;
      default: rate_to_log = 3'd0;
    endcase
  endfunction

  // CHIP DECODE
  assign live = running | go;
  assign take = live & (offset[10:2] == 9'd0) & (symbols_remaining != 12'd0);
  assign slot = 5'(chip >> rate_log);
  assign burst_mask = 7'((8'd1 << rate_log) - 8'd1);
  assign chip_in_burst = chip[6:0] & burst_mask;
  assign hop = {symbol_state[11] ^ symbol_state[12], symbol_state[12] ^ symbol_state[13], symbol_state[13] ^ symbol_state[14]};
  assign in_burst = slot[3:0] == {1'b0, hop};
  assign burst_first = chip_in_burst == 7'd0;
  assign burst_last = chip_in_burst == burst_mask;
  assign symbol_last = (slot == 5'd31) & burst_last;
  assign polarity_state = burst_first ? symbol_state : burst_state;
  assign next_rate = (phr_remaining > 6'd1) ? phr_rate : payload_rate;

  // TIMELINE
  // A slip moves the next chip sample by one sample, and waits for the next take.
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      offset <= '0;
      pending_up <= 1'b0;
      pending_down <= 1'b0;
      chip <= '0;
      symbol <= '0;
      phr_remaining <= '0;
      symbols_remaining <= '0;
      rate_log <= '0;
      symbol_state <= '0;
      burst_state <= '0;
    end else if (arm) begin
      running <= 1'b0;
      offset <= delay;
      pending_up <= 1'b0;
      pending_down <= 1'b0;
      chip <= '0;
      symbol <= '0;
      phr_remaining <= phr_symbols;
      symbols_remaining <= active ? total_symbols : 12'd0;
      rate_log <= (phr_symbols != 6'd0) ? rate_to_log(phr_rate) : rate_to_log(payload_rate);
      symbol_state <= seed;
      burst_state <= seed;
    end else begin
      if (go) begin
        running <= 1'b1;
      end
      if (take) begin
        offset <= offset + 11'd6 + {{10{pending_down}}, pending_up | pending_down};
        pending_up <= slip_up;
        pending_down <= slip_down;
      end else begin
        if (live) begin
          offset <= offset - 11'd4;
        end
        pending_up <= pending_up | slip_up;
        pending_down <= pending_down | slip_down;
      end
      if (take) begin
        if (in_burst) begin
          burst_state <= {polarity_state[13:0], polarity_state[13] ^ polarity_state[14]};
        end
        if (symbol_last) begin
          chip <= '0;
          symbol <= symbol + 3'd1;
          symbols_remaining <= symbols_remaining - 12'd1;
          symbol_state <= burst_state;
          rate_log <= rate_to_log(next_rate);
          if (phr_remaining != 6'd0) begin
            phr_remaining <= phr_remaining - 6'd1;
          end
        end else begin
          chip <= chip + 12'd1;
        end
      end
    end
  end

  // CHIP SAMPLE
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_enable <= 1'b0;
    end else begin
      sample_enable <= take & in_burst & ~arm;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= burst_first;
    sample_last <= burst_last;
    sample_negate <= polarity_state[13] ^ polarity_state[14];
    sample_i <= word_valid ? word_data[16*offset[1:0] +: 8] : 8'd0;
    sample_q <= word_valid ? word_data[16*offset[1:0] + 8 +: 8] : 8'd0;
    sample_burst <= {symbol, slot[4]};
    sample_hop <= hop;
  end

  // BURST SUM
  assign term_i = sample_negate ? 16'd0 - {{8{sample_i[7]}}, sample_i} : {{8{sample_i[7]}}, sample_i};
  assign term_q = sample_negate ? 16'd0 - {{8{sample_q[7]}}, sample_q} : {{8{sample_q[7]}}, sample_q};
  assign next_sum_i = (sample_first ? 16'd0 : sum_i) + term_i;
  assign next_sum_q = (sample_first ? 16'd0 : sum_q) + term_q;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(reset | sample_enable),
    .test_enable(scan_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= next_sum_i;
      sum_q <= next_sum_q;
    end
  end

  // RESULT HOLD
  // The combiner takes the hold within 20 cycles, and bursts of one finger end at least 22 cycles apart.
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      result_valid <= 1'b0;
    end else if (sample_enable && sample_last) begin
      result_valid <= 1'b1;
    end else if (result_release) begin
      result_valid <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(reset | (sample_enable & sample_last)),
    .test_enable(scan_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      result_i <= '0;
      result_q <= '0;
      result_burst <= '0;
      result_hop <= '0;
    end else begin
      result_i <= next_sum_i;
      result_q <= next_sum_q;
      result_burst <= sample_burst;
      result_hop <= sample_hop;
    end
  end

endmodule
