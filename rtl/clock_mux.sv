// Static clock select between a functional clock and the scan clock.
module clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk_functional),
    .A2(select_n),
    .B1(clk_scan),
    .B2(select),
    .Y(clk_out)
  );

endmodule
