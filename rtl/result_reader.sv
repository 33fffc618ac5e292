// Writes the selected result records into the result FIFO.
module result_reader
  import uwb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         dump_start,
  input  logic [4:0]   dump_select,
  input  logic         cir_start,
  input  logic         search_done,
  input  logic         track_start,
  input  logic         demod_start,
  output logic         dump_done,
  output logic         fifo_write_valid,
  output logic [63:0]  fifo_write_data,
  output logic         fifo_write_last,
  input  logic [4:0]   fifo_free,
  input  logic         fifo_abandon,
  output logic         replay_request,
  output logic [10:0]  replay_first_word,
  output logic [11:0]  replay_words,
  output logic [5:0]   replay_passes,
  output logic         replay_pass_step,
  output logic         replay_hold,
  input  logic [63:0]  replay_data,
  input  logic         replay_valid,
  input  logic         replay_last,
  output logic         cir_read_enable,
  output logic [7:0]   cir_read_address,
  input  logic [255:0] cir_read_data,
  output logic         soft_read_enable,
  output logic [8:0]   soft_read_address,
  input  logic [63:0]  soft_read_data,
  input  logic [3:0]   finger_valid,
  input  logic [39:0]  finger_tap,
  input  logic [79:0]  finger_i,
  input  logic [79:0]  finger_q,
  input  logic [15:0]  carrier_step,
  input  logic [23:0]  clock_drift,
  input  logic [15:0]  pulse_correlation,
  input  logic [9:0]   track_position,
  input  logic [7:0]   track_moves,
  input  logic [31:0]  pulse_energy_signal,
  input  logic [31:0]  pulse_energy_reference,
  input  logic [47:0]  capture_first_time,
  input  logic [47:0]  track_time,
  input  logic [47:0]  demod_time,
  input  logic [11:0]  demod_symbols
);

  // Cycles from slot issue to the output register
  localparam int DEPTH = 1 + CIR_READ_LATENCY;

  // Worst-case replay words still arriving from the first cycle replay_hold is 1
  localparam int REPLAY_IN_FLIGHT = 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_NEXT,
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_CAPTURE_WAIT,
    STATE_CAPTURE_STREAM,
    STATE_FINISH
  } state_t;

  state_t      state_q;
  logic [4:0]  remaining_q;
  logic [3:0]  record_q;
  logic [9:0]  word_q;
  logic [9:0]  last_word_q;
  logic        abandon_q;
  logic        abandon;
  logic        issue;
  logic        slot_last;
  logic [DEPTH-1:0] slot_valid_q;
  logic [DEPTH-1:0] slot_last_q;
  logic [3:0]  slot_record_q [DEPTH];
  logic [3:0]  slot_lane_q [DEPTH];
  logic [4:0]  slot_source;
  logic [4:0]  slot_source_q [DEPTH];
  logic        slots_empty;
  logic        size_enable;
  logic        size_clk;
  logic [9:0]  soft_words_q;
  logic [1:0]  soft_tail_q;
  logic        request_q;
  logic        hold_q;
  logic        cir_enable_q;
  logic [7:0]  cir_address_q;
  logic        soft_enable_q;
  logic [8:0]  soft_address_q;
  logic [4:0]  free_q;
  logic [5:0]  pending_q;
  logic        commit;
  logic        written_q1;
  logic        written_q2;
  logic        credit_q;
  logic        replay_take;
  logic        out_slot_valid;
  logic [4:0]  out_slot_source;
  logic        out_slot_last;
  logic [3:0]  out_slot_record;
  logic [3:0]  out_slot_lane;
  logic [63:0] slot_word;
  logic [63:0] header_word;
  logic [63:0] finger_word;
  logic [63:0] pulse_word;
  logic [47:0] header_time;
  logic [47:0] cir_time_q;
  logic [47:0] fingers_time_q;
  logic [47:0] pulse_time_q;
  logic [47:0] soft_time_q;
  logic        cir_time_clk;
  logic        fingers_time_clk;
  logic        pulse_time_clk;
  logic        soft_time_clk;
  logic [11:0] header_length;
  // Only the 20-bit I and Q fields of a bank word are used, so the record does not depend on its upper bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cir_bank_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] cir_word;
  logic [63:0] soft_word;
  logic        out_load;
  logic        out_clk;
  logic        out_valid_q;
  logic        out_last_q;
  logic [63:0] out_data_q;
  logic        done_q;

  assign abandon = abandon_q | fifo_abandon;

  // RECORD SEQUENCE
  assign issue = credit_q & ~abandon & ((state_q == STATE_HEADER) | (state_q == STATE_PAYLOAD));
  assign slot_last = (state_q == STATE_HEADER) ? ((record_q == RECORD_SOFT) & (soft_words_q == '0))
                                               : (word_q == last_word_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      remaining_q <= '0;
      record_q <= '0;
      word_q <= '0;
      last_word_q <= '0;
      abandon_q <= 1'b0;
      request_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      request_q <= 1'b0;
      done_q <= 1'b0;
      if (state_q != STATE_IDLE) begin
        abandon_q <= abandon;
      end
      case (state_q)
        STATE_IDLE: begin
          if (dump_start) begin
            remaining_q <= dump_select;
            abandon_q <= fifo_abandon;
            state_q <= STATE_NEXT;
          end
        end
        STATE_NEXT: begin
          word_q <= '0;
          if (abandon | (remaining_q == '0)) begin
            state_q <= STATE_FINISH;
          end else if (remaining_q[3]) begin
            remaining_q[3] <= 1'b0;
            record_q <= RECORD_FINGERS;
            last_word_q <= 10'd3;
            state_q <= STATE_HEADER;
          end else if (remaining_q[4]) begin
            remaining_q[4] <= 1'b0;
            record_q <= RECORD_PULSE;
            last_word_q <= 10'd3;
            state_q <= STATE_HEADER;
          end else if (remaining_q[0]) begin
            remaining_q[0] <= 1'b0;
            record_q <= RECORD_CIR;
            last_word_q <= 10'd1023;
            state_q <= STATE_HEADER;
          end else if (remaining_q[1]) begin
            remaining_q[1] <= 1'b0;
            record_q <= RECORD_SOFT;
            last_word_q <= soft_words_q - 10'd1;
            state_q <= STATE_HEADER;
          end else begin
            remaining_q[2] <= 1'b0;
            record_q <= RECORD_CAPTURE;
            state_q <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (abandon) begin
            state_q <= STATE_FINISH;
          end else if (issue & (record_q == RECORD_CAPTURE)) begin
            state_q <= STATE_CAPTURE_WAIT;
          end else if (issue & slot_last) begin
            state_q <= STATE_NEXT;
          end else if (issue) begin
            state_q <= STATE_PAYLOAD;
          end
        end
        STATE_PAYLOAD: begin
          if (abandon) begin
            state_q <= STATE_FINISH;
          end else if (issue & slot_last) begin
            state_q <= STATE_NEXT;
          end else if (issue) begin
            word_q <= word_q + 10'd1;
          end
        end
        STATE_CAPTURE_WAIT: begin
          if (abandon) begin
            state_q <= STATE_FINISH;
          end else if (slots_empty) begin
            request_q <= 1'b1;
            state_q <= STATE_CAPTURE_STREAM;
          end
        end
        STATE_CAPTURE_STREAM: begin
          // An abandoned capture record still drains the replay to its last word, so the replay ends idle.
          if (replay_valid & replay_last) begin
            state_q <= STATE_NEXT;
          end
        end
        STATE_FINISH: begin
          if (slots_empty & ~out_valid_q) begin
            done_q <= 1'b1;
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign dump_done = done_q;

  // SOFT RECORD SIZE
  assign size_enable = reset | ((state_q == STATE_IDLE) & dump_start);

  clock_gate u_size_gate (
    .clk(clk),
    .enable(size_enable),
    .test_enable(scan_enable),
    .gated_clk(size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (reset) begin
      soft_words_q <= '0;
      soft_tail_q <= '0;
    end else if (demod_symbols > 12'd2048) begin
      soft_words_q <= 10'd512;
      soft_tail_q <= 2'd0;
    end else begin
      soft_words_q <= demod_symbols[11:2] + {9'd0, demod_symbols[1:0] != 2'd0};
      soft_tail_q <= demod_symbols[1:0];
    end
  end

  // SLOT PIPELINE
  // Each slot carries a one-hot word source ([0] header, [1] finger, [2] pulse, [3] CIR tap, [4] soft word) and a
  // one-hot lane (word index modulo 4), so the output mux selects come straight from flops.
  always_comb begin
    slot_source = '0;
    if (state_q == STATE_HEADER) begin
      slot_source[0] = 1'b1;
    end else begin
      slot_source[1] = (record_q == RECORD_FINGERS);
      slot_source[2] = (record_q == RECORD_PULSE);
      slot_source[3] = (record_q == RECORD_CIR);
      slot_source[4] = (record_q == RECORD_SOFT);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= {slot_valid_q[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    slot_last_q <= {slot_last_q[DEPTH-2:0], slot_last};
    slot_record_q[0] <= record_q;
    slot_lane_q[0] <= 4'b0001 << word_q[1:0];
    slot_source_q[0] <= slot_source;
    for (int stage = 1; stage < DEPTH; stage++) begin
      slot_record_q[stage] <= slot_record_q[stage-1];
      slot_lane_q[stage] <= slot_lane_q[stage-1];
      slot_source_q[stage] <= slot_source_q[stage-1];
    end
  end

  assign slots_empty = (slot_valid_q == '0);

  // READ REQUESTS
  // Held at zero when idle, because the requests of all readers are combined by OR.
  always_ff @(posedge clk) begin
    if (reset) begin
      cir_enable_q <= 1'b0;
      cir_address_q <= '0;
      soft_enable_q <= 1'b0;
      soft_address_q <= '0;
    end else begin
      cir_enable_q <= issue & slot_source[3];
      cir_address_q <= (issue & slot_source[3]) ? word_q[9:2] : '0;
      soft_enable_q <= issue & slot_source[4];
      soft_address_q <= (issue & slot_source[4]) ? word_q[8:0] : '0;
    end
  end

  assign cir_read_enable = cir_enable_q;
  assign cir_read_address = cir_address_q;
  assign soft_read_enable = soft_enable_q;
  assign soft_read_address = soft_address_q;

  // REPLAY REQUEST
  assign replay_request = request_q;
  assign replay_first_word = '0;
  assign replay_words = {request_q, 11'd0};
  assign replay_passes = {5'd0, request_q};
  assign replay_pass_step = 1'b0;
  assign replay_hold = hold_q;

  // FIFO CREDIT
  // fifo_free may lag the writes by two cycles and is registered here, so a write is counted from the third cycle
  // after it. Until then it stays in pending_q with every committed word not yet written.
  assign replay_take = (state_q == STATE_CAPTURE_STREAM) & replay_valid & ~abandon;
  assign commit = issue | replay_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '0;
      pending_q <= '0;
      written_q1 <= 1'b0;
      written_q2 <= 1'b0;
      credit_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      free_q <= fifo_free;
      written_q1 <= out_valid_q;
      written_q2 <= written_q1;
      pending_q <= pending_q + {5'd0, commit} - {5'd0, written_q2};
      credit_q <= {2'd0, free_q} >= {1'b0, pending_q} + 7'd2;
      hold_q <= (((state_q == STATE_CAPTURE_WAIT) & slots_empty) | ((state_q == STATE_CAPTURE_STREAM) & ~(replay_valid & replay_last)))
                & ~abandon & ({2'd0, free_q} < {1'b0, pending_q} + 7'd2 + 7'(REPLAY_IN_FLIGHT));
    end
  end

  // TIME STAMPS
  // Each record carries the time of the operation that produced its data, copied when that operation starts, since
  // the host may write the next frame's times before it dumps.
  clock_gate u_cir_time_gate (
    .clk(clk),
    .enable(reset | cir_start),
    .test_enable(scan_enable),
    .gated_clk(cir_time_clk)
  );

  clock_gate u_fingers_time_gate (
    .clk(clk),
    .enable(reset | search_done),
    .test_enable(scan_enable),
    .gated_clk(fingers_time_clk)
  );

  clock_gate u_pulse_time_gate (
    .clk(clk),
    .enable(reset | track_start),
    .test_enable(scan_enable),
    .gated_clk(pulse_time_clk)
  );

  clock_gate u_soft_time_gate (
    .clk(clk),
    .enable(reset | demod_start),
    .test_enable(scan_enable),
    .gated_clk(soft_time_clk)
  );

  always_ff @(posedge cir_time_clk) begin
    if (reset) begin
      cir_time_q <= '0;
    end else begin
      cir_time_q <= capture_first_time;
    end
  end

  always_ff @(posedge fingers_time_clk) begin
    if (reset) begin
      fingers_time_q <= '0;
    end else begin
      fingers_time_q <= cir_time_q;
    end
  end

  always_ff @(posedge pulse_time_clk) begin
    if (reset) begin
      pulse_time_q <= '0;
    end else begin
      pulse_time_q <= track_time;
    end
  end

  always_ff @(posedge soft_time_clk) begin
    if (reset) begin
      soft_time_q <= '0;
    end else begin
      soft_time_q <= demod_time;
    end
  end

  // OUTPUT WORD
  assign out_slot_valid = slot_valid_q[DEPTH-1];
  assign out_slot_source = slot_source_q[DEPTH-1];
  assign out_slot_last = slot_last_q[DEPTH-1];
  assign out_slot_record = slot_record_q[DEPTH-1];
  assign out_slot_lane = slot_lane_q[DEPTH-1];

  always_comb begin
    case (out_slot_record)
      RECORD_CIR: header_time = cir_time_q;
      RECORD_FINGERS: header_time = fingers_time_q;
      RECORD_PULSE: header_time = pulse_time_q;
      RECORD_SOFT: header_time = soft_time_q;
      default: header_time = capture_first_time;
    endcase
    case (out_slot_record)
      RECORD_CIR: header_length = 12'd1024;
      RECORD_SOFT: header_length = {2'd0, soft_words_q};
      RECORD_CAPTURE: header_length = 12'd2048;
      default: header_length = 12'd4;
    endcase
  end

  always_comb begin
    cir_bank_word = '0;
    finger_word = '0;
    pulse_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (out_slot_lane[lane]) begin
        cir_bank_word = cir_bank_word | cir_read_data[64*lane +: 64];
        finger_word[63] = finger_word[63] | finger_valid[lane];
        finger_word[49:40] = finger_word[49:40] | finger_tap[10*lane +: 10];
        finger_word[39:20] = finger_word[39:20] | finger_q[20*lane +: 20];
        finger_word[19:0] = finger_word[19:0] | finger_i[20*lane +: 20];
      end
    end
    cir_word = {{12{cir_bank_word[51]}}, cir_bank_word[51:32], {12{cir_bank_word[19]}}, cir_bank_word[19:0]};
    soft_word = soft_read_data;
    if (out_slot_last & (soft_tail_q != 2'd0)) begin
      for (int symbol = 1; symbol < 4; symbol++) begin
        if (symbol >= soft_tail_q) begin
          soft_word[16*symbol +: 16] = '0;
        end
      end
    end
    if (out_slot_lane[0]) begin
      pulse_word[39:0] = {clock_drift, carrier_step};
    end
    if (out_slot_lane[1]) begin
      pulse_word[39:0] = {track_moves, 6'd0, track_position, pulse_correlation};
    end
    if (out_slot_lane[2]) begin
      pulse_word[31:0] = pulse_energy_signal;
    end
    if (out_slot_lane[3]) begin
      pulse_word[31:0] = pulse_energy_reference;
    end
    header_word = {header_time, header_length, out_slot_record};
  end

  assign slot_word = ({64{out_slot_source[0]}} & header_word)
                   | ({64{out_slot_source[1]}} & finger_word)
                   | ({64{out_slot_source[2]}} & pulse_word)
                   | ({64{out_slot_source[3]}} & cir_word)
                   | ({64{out_slot_source[4]}} & soft_word);

  // OUTPUT REGISTER
  assign out_load = out_slot_valid | replay_take;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_slot_valid) begin
      out_data_q <= slot_word;
      out_last_q <= out_slot_last;
    end else begin
      out_data_q <= replay_data;
      out_last_q <= replay_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load;
    end
  end

  // A word already in the output register when the FIFO starts flushing is dropped here.
  assign fifo_write_valid = out_valid_q & ~abandon;
  assign fifo_write_data = out_data_q;
  assign fifo_write_last = out_last_q;

endmodule
