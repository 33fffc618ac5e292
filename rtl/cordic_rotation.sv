// Iterative CORDIC rotation, one micro-rotation every three cycles through a shared shifter.
module cordic_rotation (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               start,
  input  logic signed [36:0] x_in,
  input  logic signed [36:0] y_in,
  input  logic signed [23:0] angle_in,
  output logic signed [36:0] x_out,
  output logic signed [36:0] y_out,
  output logic               done
);

  // Angles are in units of 2^-24 turn. Eleven steps leave at most 0.001 rad of angle error, and the
  // gain is within 2e-7 of the 1.64676 of longer runs.
  localparam logic [23:0] HALF_TURN = 24'h800000;

  logic               busy_q;
  logic [1:0]         phase_q;
  logic [3:0]         step_q;
  logic signed [36:0] x_q;
  logic signed [36:0] y_q;
  logic signed [23:0] angle_q;
  logic signed [36:0] x_term_q;
  logic signed [36:0] y_term_q;
  logic signed [23:0] angle_term_q;
  logic               negative_angle_q;
  logic signed [36:0] shifted;
  logic signed [23:0] arctangent;
  logic               flip;
  logic               last_step;
  logic               group_enable;
  logic               gated_clk;

  // ARCTANGENT TABLE
  always_comb begin
    case (step_q)
      4'd0: arctangent = 24'sd2097152;
      4'd1: arctangent = 24'sd1238021;
      4'd2: arctangent = 24'sd654136;
      4'd3: arctangent = 24'sd332050;
      4'd4: arctangent = 24'sd166669;
      4'd5: arctangent = 24'sd83416;
      4'd6: arctangent = 24'sd41718;
      4'd7: arctangent = 24'sd20860;
      4'd8: arctangent = 24'sd10430;
      4'd9: arctangent = 24'sd5215;
      default: arctangent = 24'sd2608;
    endcase
  end

  // Start within a quarter turn of the target, where the iteration converges. The half-turn flip inverts
  // the bits, one LSB short of a negation, to keep a carry chain off the start path.
  assign flip = angle_in[23] ^ angle_in[22];
  assign last_step = step_q == 4'd10;
  assign shifted = (phase_q == 2'd0 ? x_q : y_q) >>> step_q;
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
      phase_q <= '0;
      step_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      phase_q <= '0;
      step_q <= '0;
    end else if (busy_q) begin
      if (phase_q == 2'd2) begin
        phase_q <= '0;
        step_q <= step_q + 4'd1;
        if (last_step) begin
          busy_q <= 1'b0;
        end
      end else begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  // SHIFT X, SHIFT Y, THEN ADD
  // The angle sign is stable during both shifts, so the shifted terms are stored already inverted for a
  // subtraction and the add step is three plain additions. The carry-in completes each negation.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      x_q <= flip ? ~x_in : x_in;
      y_q <= flip ? ~y_in : y_in;
      angle_q <= flip ? angle_in + HALF_TURN : angle_in;
    end else if (busy_q) begin
      case (phase_q)
        2'd0: begin
          x_term_q <= angle_q[23] ? ~shifted : shifted;
          angle_term_q <= angle_q[23] ? arctangent : ~arctangent;
          negative_angle_q <= angle_q[23];
        end
        2'd1: begin
          y_term_q <= angle_q[23] ? shifted : ~shifted;
        end
        default: begin
          x_q <= x_q + y_term_q + {36'd0, ~negative_angle_q};
          y_q <= y_q + x_term_q + {36'd0, negative_angle_q};
          angle_q <= angle_q + angle_term_q + {23'd0, ~negative_angle_q};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= busy_q & (phase_q == 2'd2) & last_step & ~start;
    end
  end

  assign x_out = x_q;
  assign y_out = y_q;

endmodule
