// Eight capture banks with one write port and one registered read port.
module capture_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        capture_write_enable,
  input  logic [10:0] capture_write_word,
  input  logic [63:0] capture_write_data,
  input  logic        capture_read_enable,
  input  logic [10:0] capture_read_word,
  output logic [63:0] capture_read_data
);

  logic        read_accept;
  logic [7:0]  bank_request;
  logic [7:0]  bank_address;
  logic [63:0] bank_read_data [8];
  logic        read_valid_q1;
  logic        read_valid_q2;
  logic [2:0]  read_bank_q1;
  logic [2:0]  read_bank_q2;
  logic        data_clk;
  logic [63:0] read_data_q;

  // BANK REQUESTS
  // A write wins over a read in the same cycle, and the read is then dropped.
  assign read_accept = capture_read_enable & ~capture_write_enable;
  assign bank_address = capture_write_enable ? capture_write_word[7:0] : capture_read_word[7:0];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_request[bank] = ~reset & ((capture_write_enable & (capture_write_word[10:8] == bank[2:0]))
                                     | (read_accept & (capture_read_word[10:8] == bank[2:0])));
    end
  end

  // BANKS
  sram_256x64 u_bank0 (
    .clk(clk),
    .request(bank_request[0]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[0])
  );

  sram_256x64 u_bank1 (
    .clk(clk),
    .request(bank_request[1]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[1])
  );

  sram_256x64 u_bank2 (
    .clk(clk),
    .request(bank_request[2]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[2])
  );

  sram_256x64 u_bank3 (
    .clk(clk),
    .request(bank_request[3]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[3])
  );

  sram_256x64 u_bank4 (
    .clk(clk),
    .request(bank_request[4]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[4])
  );

  sram_256x64 u_bank5 (
    .clk(clk),
    .request(bank_request[5]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[5])
  );

  sram_256x64 u_bank6 (
    .clk(clk),
    .request(bank_request[6]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[6])
  );

  sram_256x64 u_bank7 (
    .clk(clk),
    .request(bank_request[7]),
    .write_enable(capture_write_enable),
    .address(bank_address),
    .write_data(capture_write_data),
    .read_data(bank_read_data[7])
  );

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q1 <= 1'b0;
      read_valid_q2 <= 1'b0;
    end else begin
      read_valid_q1 <= read_accept;
      read_valid_q2 <= read_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q1 <= capture_read_word[10:8];
    read_bank_q2 <= read_bank_q1;
  end

  // BANK MUX REGISTER
  // Loaded only on a valid read, because an unrequested macro drives unknown data.
  clock_gate u_data_gate (
    .clk(clk),
    .enable(read_valid_q2),
    .test_enable(scan_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data_q <= bank_read_data[read_bank_q2];
  end

  assign capture_read_data = read_data_q;

endmodule
