// Response channel checker for the AXI4-Lite slave.
module axil_response_checker (
  input  logic        clk,
  input  logic        enable,
  input  logic        host_reset_n,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [1:0]  rresp,
  input  logic [31:0] rdata,
  output int          errors
);

  int          addresses;
  int          data_words;
  int          write_responses;
  int          read_addresses;
  int          read_responses;
  int          reset_low_cycles;
  int          reset_recent;
  logic        held_b;
  logic [1:0]  held_bresp;
  logic        held_r;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  int          writes_open;

  initial begin
    errors = 0;
    addresses = 0;
    data_words = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
    reset_low_cycles = 0;
    reset_recent = 0;
    held_b = 1'b0;
    held_bresp = '0;
    held_r = 1'b0;
    held_rresp = '0;
    held_rdata = '0;
  end

  task automatic report(input string message);
    errors++;
    $display("BENCH FAIL axi4-lite: %s (t=%0.3f ns)", message, $realtime);
  endtask

  always @(posedge clk) begin
    if (enable) begin

      // HOST RESET
      // Transactions cut by the reset are forgotten on both sides.
      if (!host_reset_n) begin
        reset_low_cycles++;
        reset_recent = 4;
        addresses = 0;
        data_words = 0;
        write_responses = 0;
        read_addresses = 0;
        read_responses = 0;
      end else begin
        reset_low_cycles = 0;
        if (reset_recent > 0) begin
          reset_recent--;
        end
      end
      if (reset_low_cycles > 3 && (bvalid || rvalid)) begin
        report("response valid while the slave is in reset");
      end

      // HELD RESPONSES
      if (held_b && reset_recent == 0) begin
        if (!bvalid) begin
          report("bvalid dropped before bready");
        end else if (bresp !== held_bresp) begin
          report("bresp changed before bready");
        end
      end
      if (held_r && reset_recent == 0) begin
        if (!rvalid) begin
          report("rvalid dropped before rready");
        end else if (rresp !== held_rresp || rdata !== held_rdata) begin
          report("rdata or rresp changed before rready");
        end
      end

      // RESPONSES WITHOUT REQUESTS
      if (host_reset_n && reset_recent == 0) begin
        writes_open = ((addresses < data_words) ? addresses : data_words) - write_responses;
        if (bvalid && writes_open <= 0) begin
          report("write response without a write request");
        end
        if (rvalid && read_addresses - read_responses <= 0) begin
          report("read response without a read request");
        end
        if (bvalid && bresp != 2'b00 && bresp != 2'b10) begin
          report($sformatf("bresp %0d is neither OKAY nor SLVERR", bresp));
        end
        if (rvalid && rresp != 2'b00 && rresp != 2'b10) begin
          report($sformatf("rresp %0d is neither OKAY nor SLVERR", rresp));
        end
      end

      // HANDSHAKES
      if (host_reset_n) begin
        if (awvalid && awready) begin
          addresses++;
        end
        if (wvalid && wready) begin
          data_words++;
        end
        if (bvalid && bready) begin
          write_responses++;
        end
        if (arvalid && arready) begin
          read_addresses++;
        end
        if (rvalid && rready) begin
          read_responses++;
        end
      end

      held_b = bvalid && !bready;
      held_bresp = bresp;
      held_r = rvalid && !rready;
      held_rresp = rresp;
      held_rdata = rdata;
    end
  end

endmodule
