// One 32-bit configuration register with byte strobes and a gated clock per byte.
module config_register #(
  parameter logic [31:0] FIELD_MASK = 32'hFFFF_FFFF,
  parameter logic [31:0] RESET_VALUE = 32'h0000_0000
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        write_enable,
  input  logic [3:0]  write_strobe,
  input  logic [31:0] write_data,
  output logic [31:0] value
);

  for (genvar b = 0; b < 4; b++) begin : g_byte
    if (FIELD_MASK[8*b +: 8] != 8'h00) begin : g_used
      localparam logic [7:0] BYTE_MASK = FIELD_MASK[8*b +: 8];
      localparam logic [7:0] BYTE_RESET = RESET_VALUE[8*b +: 8] & BYTE_MASK;
      logic byte_clk;
      logic [7:0] byte_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(reset | (write_enable & write_strobe[b])),
        .test_enable(scan_enable),
        .gated_clk(byte_clk)
      );

      // Bits outside the field load a constant and are removed by synthesis
      always_ff @(posedge byte_clk) begin
        if (reset) begin
          byte_q <= BYTE_RESET;
        end else begin
          byte_q <= write_data[8*b +: 8] & BYTE_MASK;
        end
      end

      assign value[8*b +: 8] = byte_q;
    end else begin : g_unused
      assign value[8*b +: 8] = 8'h00;
    end
  end

endmodule
