// Iterative CORDIC vectoring, one micro-rotation a cycle, giving angle and scaled magnitude.
module cordic_vectoring #(
  parameter int ITERATIONS = 20
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               start,
  input  logic signed [41:0] x_in,
  input  logic signed [41:0] y_in,
  output logic signed [41:0] x_out,
  output logic signed [23:0] angle_out,
  output logic               done
);

  // Angles are in units of 2^-24 turn. The gain after ITERATIONS steps is about 1.64676.
  localparam logic [23:0] HALF_TURN = 24'h800000;

  logic               busy_q;
  logic [4:0]         step_q;
  logic signed [41:0] x_q;
  logic signed [41:0] y_q;
  logic signed [23:0] angle_q;
  logic               gated_clk;
  logic               group_enable;
  logic               last_step;
  logic signed [41:0] x_shifted;
  logic signed [41:0] y_shifted;
  logic signed [23:0] arctangent;
  logic               clockwise;
  logic               flip;

  // ARCTANGENT TABLE
  always_comb begin
    case (step_q)
      5'd0: arctangent = 24'sd2097152;
      5'd1: arctangent = 24'sd1238021;
      5'd2: arctangent = 24'sd654136;
      5'd3: arctangent = 24'sd332050;
      5'd4: arctangent = 24'sd166669;
      5'd5: arctangent = 24'sd83416;
      5'd6: arctangent = 24'sd41718;
      5'd7: arctangent = 24'sd20860;
      5'd8: arctangent = 24'sd10430;
      5'd9: arctangent = 24'sd5215;
      5'd10: arctangent = 24'sd2608;
      5'd11: arctangent = 24'sd1304;
      5'd12: arctangent = 24'sd652;
      5'd13: arctangent = 24'sd326;
      5'd14: arctangent = 24'sd163;
      5'd15: arctangent = 24'sd81;
      5'd16: arctangent = 24'sd41;
      5'd17: arctangent = 24'sd20;
      5'd18: arctangent = 24'sd10;
      5'd19: arctangent = 24'sd5;
      5'd20: arctangent = 24'sd3;
      5'd21: arctangent = 24'sd1;
      5'd22: arctangent = 24'sd1;
      default: arctangent = 24'sd0;
    endcase
  end

  // MICRO-ROTATION
  assign x_shifted = x_q >>> step_q;
  assign y_shifted = y_q >>> step_q;
  assign clockwise = ~y_q[41];
  assign last_step = step_q == 5'(ITERATIONS - 1);

  // Start in the right half plane, where the iteration converges
  assign flip = x_in[41];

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

  // Datapath without reset, loaded at start
  always_ff @(posedge gated_clk) begin
    if (start) begin
      x_q <= flip ? -x_in : x_in;
      y_q <= flip ? -y_in : y_in;
      angle_q <= flip ? HALF_TURN : 24'd0;
    end else if (busy_q) begin
      if (clockwise) begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
        angle_q <= angle_q + arctangent;
      end else begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
        angle_q <= angle_q - arctangent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= busy_q & last_step & ~start;
    end
  end

  assign x_out = x_q;
  assign angle_out = angle_q;

endmodule
