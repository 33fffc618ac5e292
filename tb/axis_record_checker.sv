// Protocol and record framing checker for the result stream.
module axis_record_checker (
  input  logic        clk,
  input  logic        enable,
  input  logic        host_reset_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tready,
  input  logic        tlast,
  output int          errors,
  output int          beats,
  output int          records,
  output int          aborts
);

  localparam logic [63:0] ABORT_WORD = 64'h0000_0000_0000_000F;

  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  bit          in_record;
  int          remaining;
  int          reset_low_cycles;
  int          reset_recent;
  logic [3:0]  record_type;
  int          record_length;

  initial begin
    errors = 0;
    beats = 0;
    records = 0;
    aborts = 0;
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    in_record = 1'b0;
    remaining = 0;
    reset_low_cycles = 0;
    reset_recent = 0;
  end

  task automatic report(input string message);
    errors++;
    $display("BENCH FAIL stream: %s (t=%0.3f ns)", message, $realtime);
  endtask

  always @(posedge clk) begin
    if (enable) begin

      // HOST RESET
      // The stream master takes the port reset two to three cycles late, so a word may drop once the port reset falls.
      if (!host_reset_n) begin
        reset_low_cycles++;
        reset_recent = 4;
        in_record = 1'b0;
      end else begin
        reset_low_cycles = 0;
        if (reset_recent > 0) begin
          reset_recent--;
        end
      end
      if (reset_low_cycles > 3 && tvalid) begin
        report("tvalid high while the stream master is in reset");
      end

      // HELD WORD
      if (held_valid && reset_recent == 0) begin
        if (!tvalid) begin
          report("tvalid dropped before the word was accepted");
        end else if (tdata !== held_data || tlast !== held_last) begin
          report($sformatf("offered word changed before acceptance: %016h -> %016h", held_data, tdata));
        end
      end

      // RECORD FRAMING
      if (tvalid && tready && host_reset_n) begin
        beats++;
        if (!in_record) begin
          record_type = tdata[3:0];
          record_length = int'(tdata[15:4]);
          if (record_type == 4'd0 || record_type > 4'd5) begin
            report($sformatf("word %016h where a record header was due", tdata));
          end else if (record_length == 0) begin
            if (!tlast) begin
              report("header of an empty record without tlast");
            end
            records++;
          end else begin
            if (tlast) begin
              report($sformatf("tlast on the header of a record of %0d words", record_length));
            end else begin
              in_record = 1'b1;
              remaining = record_length;
            end
          end
        end else begin
          remaining--;
          if (remaining == 0) begin
            if (!tlast) begin
              report($sformatf("no tlast on the last word of a type %0d record", record_type));
            end
            records++;
            in_record = 1'b0;
          end else if (tlast) begin
            if (tdata == ABORT_WORD) begin
              aborts++;
            end else begin
              report($sformatf("tlast %0d words early in a type %0d record", remaining, record_type));
            end
            in_record = 1'b0;
          end
        end
      end

      held_valid = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
    end
  end

endmodule
