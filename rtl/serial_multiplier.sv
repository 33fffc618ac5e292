// Shift-and-add multiplier for unsigned operands, one multiplier bit a cycle.
module serial_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        start,
  input  logic [47:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [79:0] product,
  output logic        done
);

  logic        busy_q;
  logic [4:0]  step_q;
  logic [47:0] multiplicand_q;
  logic [48:0] high_q;
  logic [31:0] low_q;
  logic [48:0] partial;
  logic        last_step;
  logic        group_enable;
  logic        gated_clk;

  // PARTIAL SUM
  assign partial = low_q[0] ? high_q + {1'b0, multiplicand_q} : high_q;
  assign last_step = step_q == 5'd31;

  assign group_enable = start | busy_q | reset;

  clock_gate u_gate (
    .clk(clk),
    .enable(group_enable),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      step_q <= '0;
    end else if (last_step) begin
      busy_q <= 1'b0;
    end else begin
      step_q <= step_q + 5'd1;
    end
  end

  // The multiplier shifts out of the low half as product bits shift in
  always_ff @(posedge gated_clk) begin
    if (start) begin
      multiplicand_q <= multiplicand;
      high_q <= '0;
      low_q <= multiplier;
    end else if (busy_q) begin
      high_q <= {1'b0, partial[48:1]};
      low_q <= {partial[0], low_q[31:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= busy_q & last_step & ~start;
    end
  end

  assign product = {high_q[47:0], low_q};

endmodule
