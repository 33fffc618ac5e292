// Root clock selection, clock division and reset sequencing.
module clock_reset (
  input  logic clk_adc,
  input  logic clk_host,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_adc_n,
  input  logic rst_host_n,
  output logic clk_adc_root,
  output logic clk_cfg,
  output logic clk_host_root,
  output logic cfg_phase,
  output logic adc_reset_warn,
  output logic adc_reset,
  output logic host_reset
);

  logic adc_reset_raw;
  logic [1:0] warn_history_q;
  logic warn_q;
  logic [7:0] delay_q;

  // ROOT CLOCKS
  clock_mux u_adc_root (
    .clk_functional(clk_adc),
    .clk_scan(scan_clk),
    .select(scan_mode),
    .clk_out(clk_adc_root)
  );

  clock_mux u_host_root (
    .clk_functional(clk_host),
    .clk_scan(scan_clk),
    .select(scan_mode),
    .clk_out(clk_host_root)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_adc_reset_sync (
    .clk(clk_adc_root),
    .reset_n_in(rst_adc_n),
    .scan_mode(scan_mode),
    .reset_out(adc_reset_raw)
  );

  reset_sync u_host_reset_sync (
    .clk(clk_host_root),
    .reset_n_in(rst_host_n),
    .scan_mode(scan_mode),
    .reset_out(host_reset)
  );

  // WARNING AND DELAYED RESET
  // The warning lasts at least three clk_adc cycles, so the clk_host synchronizer catches even a one-cycle reset.
  always_ff @(posedge clk_adc_root) begin
    warn_history_q <= {warn_history_q[0], adc_reset_raw};
    warn_q <= adc_reset_raw | warn_history_q[0] | warn_history_q[1];
    delay_q <= {delay_q[6:0], warn_q};
  end

  assign adc_reset_warn = warn_q;
  assign adc_reset = delay_q[7];

  // DIVIDED CLOCK
  clock_divider u_divider (
    .clk(clk_adc_root),
    .reset(adc_reset),
    .scan_mode(scan_mode),
    .clk_divided(clk_cfg),
    .phase(cfg_phase)
  );

endmodule
