// Four 256x32 banks holding the soft symbols, two symbols a word.
module soft_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        write_enable,
  input  logic [9:0]  write_word,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  logic [3:0]  bank_request;
  logic [7:0]  bank_address [4];
  logic [31:0] bank_read_data [4];
  logic [1:0]  read_valid;
  logic [1:0]  read_upper;
  logic        output_clk;

  // BANK REQUESTS
  // Read r covers words 2r and 2r+1, in banks 0 and 1 for even r and banks 2 and 3 for odd r.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (write_enable) begin
        bank_request[b] = write_word[1:0] == 2'(b);
        bank_address[b] = write_word[9:2];
      end else begin
        bank_request[b] = read_enable && read_address[0] == b[1];
        bank_address[b] = read_address[8:1];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x32 u_bank (
      .clk(clk),
      .request(bank_request[b]),
      .write_enable(write_enable),
      .address(bank_address[b]),
      .write_data(write_data),
      .read_data(bank_read_data[b])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_enable & ~write_enable};
    end
  end

  always_ff @(posedge clk) begin
    read_upper <= {read_upper[0], read_address[0]};
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(reset | read_valid[1]),
    .test_enable(scan_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      read_data <= '0;
    end else if (read_upper[1]) begin
      read_data <= {bank_read_data[3], bank_read_data[2]};
    end else begin
      read_data <= {bank_read_data[1], bank_read_data[0]};
    end
  end

endmodule
