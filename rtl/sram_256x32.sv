// Registered-input wrapper for one 256x32 SRAM macro.
module sram_256x32 (
  input  logic        clk,
  input  logic        request,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        request_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;

  // Input registers beside the pin edge, no reset since every user holds request low in reset
  always_ff @(posedge clk) begin
    request_q <= request;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(request_q),
    .we_in(write_enable_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(read_data)
  );

endmodule
