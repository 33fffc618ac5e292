// Digit-by-digit integer square root, one root bit a cycle.
module serial_square_root (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        start,
  input  logic [63:0] radicand,
  output logic [31:0] root,
  output logic        done
);

  logic        busy_q;
  logic [4:0]  step_q;
  logic [63:0] radicand_q;
  logic [31:0] remainder_q;
  logic [31:0] root_q;
  logic [33:0] shifted;
  logic [33:0] trial;
  logic [31:0] difference;
  logic        fits;
  logic        last_step;
  logic        group_enable;
  logic        gated_clk;

  // TRIAL SUBTRACTION
  assign shifted = {remainder_q[31:0], radicand_q[63:62]};
  assign trial = {root_q, 2'b01};
  assign difference = 32'(shifted - trial);
  assign fits = shifted >= trial;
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

  always_ff @(posedge gated_clk) begin
    if (start) begin
      radicand_q <= radicand;
      remainder_q <= '0;
      root_q <= '0;
    end else if (busy_q) begin
      radicand_q <= {radicand_q[61:0], 2'b00};
      remainder_q <= fits ? difference : shifted[31:0];
      root_q <= {root_q[30:0], fits};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= busy_q & last_step & ~start;
    end
  end

  assign root = root_q;

endmodule
