// Sorted list of the four strongest candidate taps, ties to the lower tap index.
module tap_ranking #(
  parameter bit ORDERED = 1'b0  // candidates arrive in rising tap order, so the magnitude alone decides
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        clear,
  input  logic        candidate_valid,
  input  logic [20:0] candidate_magnitude,
  input  logic [9:0]  candidate_tap,
  output logic [3:0]  entry_valid,
  output logic [83:0] entry_magnitude,
  output logic [39:0] entry_tap
);

  logic        list_clk;
  logic [3:0]  beats;
  logic [30:0] candidate_key;
  logic [3:0]  next_valid;
  logic [83:0] next_magnitude;
  logic [39:0] next_tap;

  // RANK COMPARE
  // The key puts the inverted tap below the magnitude, so a strictly larger key is a stronger tap or an equal one at a lower index.
  assign candidate_key = {candidate_magnitude, ~candidate_tap};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (ORDERED) begin
        beats[e] = ~entry_valid[e] | (candidate_magnitude > entry_magnitude[21*e +: 21]);
      end else begin
        beats[e] = ~entry_valid[e] | (candidate_key > {entry_magnitude[21*e +: 21], ~entry_tap[10*e +: 10]});
      end
    end
  end

  // INSERTION
  always_comb begin
    next_valid = entry_valid;
    next_magnitude = entry_magnitude;
    next_tap = entry_tap;
    if (clear) begin
      next_valid = 4'b0000;
      next_magnitude = '0;
      next_tap = '0;
    end else if (candidate_valid) begin
      for (int e = 0; e < 4; e++) begin
        if (beats[e]) begin
          if (e == 0 || !beats[(e + 3) % 4]) begin
            next_valid[e] = 1'b1;
            next_magnitude[21*e +: 21] = candidate_magnitude;
            next_tap[10*e +: 10] = candidate_tap;
          end else begin
            next_valid[e] = entry_valid[(e + 3) % 4];
            next_magnitude[21*e +: 21] = entry_magnitude[21*((e + 3) % 4) +: 21];
            next_tap[10*e +: 10] = entry_tap[10*((e + 3) % 4) +: 10];
          end
        end
      end
    end
  end

  clock_gate u_list_gate (
    .clk(clk),
    .enable(reset | clear | candidate_valid),
    .test_enable(scan_enable),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (reset) begin
      entry_valid <= 4'b0000;
      entry_magnitude <= '0;
      entry_tap <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_magnitude <= next_magnitude;
      entry_tap <= next_tap;
    end
  end

endmodule
