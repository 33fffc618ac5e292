// Restoring divider for unsigned operands, one quotient bit a cycle.
module serial_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [31:0] divisor,
  output logic [47:0] quotient,
  output logic        done
);

  logic        busy_q;
  logic [5:0]  step_q;
  logic [47:0] quotient_q;
  logic [31:0] divisor_q;
  logic [31:0] remainder_q;
  logic [32:0] shifted;
  logic [32:0] difference;
  logic        fits;
  logic        last_step;
  logic        group_enable;
  logic        gated_clk;

  // TRIAL SUBTRACTION
  assign shifted = {remainder_q, quotient_q[47]};
  assign difference = shifted - {1'b0, divisor_q};
  assign fits = ~difference[32];
  assign last_step = step_q == 6'd47;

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
      step_q <= step_q + 6'd1;
    end
  end

  // The dividend shifts out of the top as quotient bits shift in
  always_ff @(posedge gated_clk) begin
    if (start) begin
      quotient_q <= dividend;
      divisor_q <= divisor;
      remainder_q <= '0;
    end else if (busy_q) begin
      quotient_q <= {quotient_q[46:0], fits};
      remainder_q <= fits ? difference[31:0] : shifted[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= busy_q & last_step & ~start;
    end
  end

  assign quotient = quotient_q;

endmodule
