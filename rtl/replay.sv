// Capture buffer reader that streams windows of words in one or more passes.
module replay
  import uwb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        replay_request,
  input  logic [10:0] replay_first_word,
  input  logic [11:0] replay_words,
  input  logic [5:0]  replay_passes,
  input  logic        replay_pass_step,
  input  logic        replay_hold,
  output logic        capture_read_enable,
  output logic [10:0] capture_read_word,
  input  logic [63:0] capture_read_data,
  output logic [63:0] replay_data,
  output logic        replay_valid,
  output logic        replay_pass_start,
  output logic        replay_last,
  output logic        replay_busy
);

  localparam logic [10:0] PASS_STEP_WORDS = 11'(LANES / 4);

  logic        accept;
  logic        issue;
  logic        issuing;
  logic        config_clk;
  logic [11:0] words_per_pass;
  logic [10:0] step_words;
  logic        address_clk;
  logic [10:0] word_address;
  logic [10:0] next_base;
  logic [11:0] words_left;
  logic [5:0]  passes_left;
  logic        first_of_pass;
  logic        last_of_pass;
  logic        last_pass;
  logic        read_pass_start;
  logic        read_last;
  logic [CAPTURE_READ_LATENCY-1:0] valid_pipe;
  logic [CAPTURE_READ_LATENCY-1:0] pass_start_pipe;
  logic [CAPTURE_READ_LATENCY-1:0] last_pipe;

  // REQUEST
  always_comb begin
    accept = replay_request && !replay_busy;
    issue = issuing && !replay_hold;
    last_of_pass = (words_left == 12'd1);
    last_pass = (passes_left == 6'd1);
  end

  clock_gate u_config_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    words_per_pass <= replay_words;
    step_words <= replay_pass_step ? PASS_STEP_WORDS : 11'd0;
  end

  // ADDRESS AND COUNTERS
  // A pass ends on a word count, and the next pass begins at next_base, which is kept one
  // pass ahead so that no adder sits between the counters and the read address.
  clock_gate u_address_gate (
    .clk(clk),
    .enable(accept || issue),
    .test_enable(scan_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (accept) begin
      word_address <= replay_first_word;
      next_base <= replay_first_word + (replay_pass_step ? PASS_STEP_WORDS : 11'd0);
      words_left <= replay_words;
      passes_left <= replay_passes;
      first_of_pass <= 1'b1;
    end else if (last_of_pass) begin
      word_address <= next_base;
      next_base <= next_base + step_words;
      words_left <= words_per_pass;
      passes_left <= passes_left - 6'd1;
      first_of_pass <= 1'b1;
    end else begin
      word_address <= word_address + 11'd1;
      words_left <= words_left - 12'd1;
      first_of_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else if (accept) begin
      issuing <= 1'b1;
    end else if (issue && last_of_pass && last_pass) begin
      issuing <= 1'b0;
    end
  end

  // CAPTURE READ
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_read_enable <= 1'b0;
      read_pass_start <= 1'b0;
      read_last <= 1'b0;
    end else begin
      capture_read_enable <= issue;
      read_pass_start <= issue && first_of_pass;
      read_last <= issue && last_of_pass && last_pass;
    end
  end

  always_ff @(posedge address_clk) begin
    capture_read_word <= word_address;
  end

  // Flags follow each read through the capture buffer's latency.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      pass_start_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[CAPTURE_READ_LATENCY-2:0], capture_read_enable};
      pass_start_pipe <= {pass_start_pipe[CAPTURE_READ_LATENCY-2:0], read_pass_start};
      last_pipe <= {last_pipe[CAPTURE_READ_LATENCY-2:0], read_last};
    end
  end

  // STREAM OUTPUT
  always_comb begin
    replay_data = capture_read_data;
    replay_valid = valid_pipe[CAPTURE_READ_LATENCY-1];
    replay_pass_start = pass_start_pipe[CAPTURE_READ_LATENCY-1];
    replay_last = last_pipe[CAPTURE_READ_LATENCY-1];
    replay_busy = issuing || capture_read_enable || (|valid_pipe);
  end

endmodule
