// Reset synchronizer with a bypass for scan shift.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the port reset pass the two flops, because scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1_q <= ~reset_n_in;
    stage2_q <= stage1_q;
  end

  assign reset_out = stage2_q & ~scan_mode;

endmodule
