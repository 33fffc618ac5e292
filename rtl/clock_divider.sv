// Divide-by-two clock built from a gate on the source clock.
module clock_divider (
  input  logic clk,
  input  logic reset,
  input  logic scan_mode,
  output logic clk_divided,
  output logic phase
);

  logic enable_q;

  // Hold the gate open in reset so the divided domain takes its reset at full rate
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= ~enable_q;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_mode),
    .gated_clk(clk_divided)
  );

  assign phase = enable_q;

endmodule
