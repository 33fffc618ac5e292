// Sorted list of the four strongest candidate taps, ties to the lower tap index.
module tap_ranking (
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

  // Arrivals: the candidate at entry 0, the loser of entry e-1 at entry e
  logic [3:0]  arriving_valid;
  logic [20:0] arriving_magnitude [4];
  logic [9:0]  arriving_tap [4];
  logic [3:1]  passed_valid;
  logic [20:0] passed_magnitude [1:3];
  logic [9:0]  passed_tap [1:3];
  logic [3:0]  wins;

  assign arriving_valid = {passed_valid[3:1], candidate_valid};
  assign arriving_magnitude[0] = candidate_magnitude;
  assign arriving_tap[0] = candidate_tap;
  for (genvar e = 1; e < 4; e++) begin : g_arriving
    assign arriving_magnitude[e] = passed_magnitude[e];
    assign arriving_tap[e] = passed_tap[e];
  end


  // RANK COMPARE
  // Each entry compares only with the element arriving at it and hands the weaker one to the next entry a cycle later,
  // so the list after the last candidate settles in three more cycles. The key puts the inverted tap below the magnitude,
  // so a strictly larger key is a stronger tap or an equal one at a lower index, whatever order the elements arrive in.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      wins[e] = arriving_valid[e] & (~entry_valid[e] | ({arriving_magnitude[e], ~arriving_tap[e]} > {entry_magnitude[21*e +: 21], ~entry_tap[10*e +: 10]}));
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic        stored_valid;
    logic [20:0] stored_magnitude;
    logic [9:0]  stored_tap;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(reset | clear | arriving_valid[e]),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset || clear) begin
        stored_valid <= 1'b0;
        stored_magnitude <= '0;
        stored_tap <= '0;
      end else if (wins[e]) begin
        stored_valid <= 1'b1;
        stored_magnitude <= arriving_magnitude[e];
        stored_tap <= arriving_tap[e];
      end
    end

    assign entry_valid[e] = stored_valid;
    assign entry_magnitude[21*e +: 21] = stored_magnitude;
    assign entry_tap[10*e +: 10] = stored_tap;

    // The loser of entry 3 is dropped
    if (e < 3) begin : g_pass
      logic        loser_valid;
      logic [20:0] loser_magnitude;
      logic [9:0]  loser_tap;

      always_ff @(posedge clk) begin
        if (reset || clear) begin
          loser_valid <= 1'b0;
        end else begin
          loser_valid <= arriving_valid[e] & (~wins[e] | stored_valid);
        end
      end

      always_ff @(posedge entry_clk) begin
        if (wins[e]) begin
          loser_magnitude <= stored_magnitude;
          loser_tap <= stored_tap;
        end else begin
          loser_magnitude <= arriving_magnitude[e];
          loser_tap <= arriving_tap[e];
        end
      end

      assign passed_valid[e+1] = loser_valid;
      assign passed_magnitude[e+1] = loser_magnitude;
      assign passed_tap[e+1] = loser_tap;
    end
  end

endmodule
