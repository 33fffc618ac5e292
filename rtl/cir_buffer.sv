// CIR store of four 256x64 banks, tap t in bank t mod 4 at address t div 4.
module cir_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         cir_write_enable,
  input  logic [7:0]   cir_write_address,
  input  logic [3:0]   cir_write_mask,
  input  logic [255:0] cir_write_data,
  input  logic         cir_read_enable,
  input  logic [7:0]   cir_read_address,
  output logic [255:0] cir_read_data
);

  logic        read;
  logic [7:0]  address;
  logic [1:0]  read_pipe;
  logic        output_clk;
  logic [255:0] bank_data;
  logic [3:0][19:0] read_i;
  logic [3:0][19:0] read_q;

  // PORT SELECT
  // A write and a read never meet under the sequencer's rule; if they do, the write is done
  // and the read is dropped.
  always_comb begin
    read = cir_read_enable && !cir_write_enable;
    address = cir_write_enable ? cir_write_address : cir_read_address;
  end

  // BANKS
  sram_256x64 u_bank0 (
    .clk(clk),
    .request(read || (cir_write_enable && cir_write_mask[0])),
    .write_enable(cir_write_enable),
    .address(address),
    .write_data(cir_write_data[63:0]),
    .read_data(bank_data[63:0])
  );

  sram_256x64 u_bank1 (
    .clk(clk),
    .request(read || (cir_write_enable && cir_write_mask[1])),
    .write_enable(cir_write_enable),
    .address(address),
    .write_data(cir_write_data[127:64]),
    .read_data(bank_data[127:64])
  );

  sram_256x64 u_bank2 (
    .clk(clk),
    .request(read || (cir_write_enable && cir_write_mask[2])),
    .write_enable(cir_write_enable),
    .address(address),
    .write_data(cir_write_data[191:128]),
    .read_data(bank_data[191:128])
  );

  sram_256x64 u_bank3 (
    .clk(clk),
    .request(read || (cir_write_enable && cir_write_mask[3])),
    .write_enable(cir_write_enable),
    .address(address),
    .write_data(cir_write_data[255:192]),
    .read_data(bank_data[255:192])
  );

  // READ DATA REGISTER
  // Loaded only in the cycle that a read's macro output is valid, since the macros give
  // unknown data when not requested.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], read};
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(read_pipe[1]),
    .test_enable(scan_enable),
    .gated_clk(output_clk)
  );

  // Only the I and Q fields of each bank word (bits 19:0 and 51:32) are read, so only they are registered
  always_ff @(posedge output_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_i[bank] <= bank_data[64*bank +: 20];
      read_q[bank] <= bank_data[64*bank + 32 +: 20];
    end
  end

  always_comb begin
    cir_read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      cir_read_data[64*bank +: 20] = read_i[bank];
      cir_read_data[64*bank + 32 +: 20] = read_q[bank];
    end
  end

endmodule
