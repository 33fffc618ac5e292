// One correlator lane: ternary sign-select, four-sample sum and clearable complex accumulator.
module correlator_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic [63:0] sample_data,
  input  logic [71:0] sample_negated,
  input  logic [3:0]  template_plus,
  input  logic [3:0]  template_minus,
  input  logic        clear,
  input  logic        shift,
  input  logic [19:0] shift_in_i,
  input  logic [19:0] shift_in_q,
  output logic [19:0] result_i,
  output logic [19:0] result_q
);

  logic        pipeline_clk;
  logic        result_clk;
  logic [8:0]  select_i [4];
  logic [8:0]  select_q [4];
  logic        select_clear;
  logic [10:0] sum_i;
  logic [10:0] sum_q;
  logic        sum_clear;
  logic [19:0] accumulator_i;
  logic [19:0] accumulator_q;

  clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_enable),
    .gated_clk(pipeline_clk)
  );

  // STAGE 1 SIGN SELECT
  // Negated samples come from the group register, so a lane only selects. The generator
  // never sets plus and minus together, which lets the select be a plain AND-OR.
  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < 4; k++) begin
      select_i[k] <= ({9{template_plus[k]}} & {sample_data[16*k+7], sample_data[16*k +: 8]})
                   | ({9{template_minus[k]}} & sample_negated[18*k +: 9]);
      select_q[k] <= ({9{template_plus[k]}} & {sample_data[16*k+15], sample_data[16*k+8 +: 8]})
                   | ({9{template_minus[k]}} & sample_negated[18*k+9 +: 9]);
    end
  end

  // STAGE 2 FOUR-SAMPLE SUM
  always_ff @(posedge pipeline_clk) begin
    sum_i <= 11'(signed'(select_i[0])) + 11'(signed'(select_i[1]))
           + 11'(signed'(select_i[2])) + 11'(signed'(select_i[3]));
    sum_q <= 11'(signed'(select_q[0])) + 11'(signed'(select_q[1]))
           + 11'(signed'(select_q[2])) + 11'(signed'(select_q[3]));
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      select_clear <= 1'b0;
      sum_clear <= 1'b0;
    end else begin
      select_clear <= clear;
      sum_clear <= select_clear;
    end
  end

  // STAGE 3 ACCUMULATOR
  always_ff @(posedge pipeline_clk) begin
    if (sum_clear) begin
      accumulator_i <= 20'(signed'(sum_i));
      accumulator_q <= 20'(signed'(sum_q));
    end else begin
      accumulator_i <= accumulator_i + 20'(signed'(sum_i));
      accumulator_q <= accumulator_q + 20'(signed'(sum_q));
    end
  end

  // RESULT
  // The total is copied while the accumulator clears, and shifts on towards the collector.
  // The local clear picks the source, so the shared shift only reaches the clock gate.
  clock_gate u_result_gate (
    .clk(clk),
    .enable(enable && (sum_clear || shift)),
    .test_enable(scan_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (sum_clear) begin
      result_i <= accumulator_i;
      result_q <= accumulator_q;
    end else begin
      result_i <= shift_in_i;
      result_q <= shift_in_q;
    end
  end

endmodule
