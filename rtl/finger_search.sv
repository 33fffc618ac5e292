// Finds the four strongest CIR taps above the threshold for the rake fingers.
module finger_search
  import uwb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         search_start,
  input  logic [20:0]  search_threshold,
  input  logic [5:0]   search_passes,
  output logic         cir_read_enable,
  output logic [7:0]   cir_read_address,
  input  logic [255:0] cir_read_data,
  output logic [3:0]   finger_valid,
  output logic [39:0]  finger_tap,
  output logic [79:0]  finger_i,
  output logic [79:0]  finger_q,
  output logic [83:0]  finger_magnitude,
  output logic         search_done
);

  localparam int LATENCY = CIR_READ_LATENCY;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DRAIN,
    MERGE,
    READBACK,
    FINISH
  } phase_t;

  (* fsm_encoding = "none" *) phase_t phase;  // kept out of recoding, so synthesis keeps the name
  logic [7:0]  scan_address;
  logic [4:0]  merge_count;
  logic [2:0]  readback_count;
  logic        config_clk;
  logic [20:0] threshold;
  logic [8:0]  word_limit;
  logic        word_inside;

  // Request pipeline, aligned with cir_read_data
  logic [LATENCY-1:0] request_valid;
  logic [LATENCY-1:0] request_readback;
  logic [LATENCY-1:0][7:0] request_address;  // packed, so not inferred as a memory
  logic [LATENCY-1:0][1:0] request_finger;
  logic               data_valid;
  logic               readback_valid;

  // Magnitude pipeline
  logic         absolute_valid;
  logic [7:0]   absolute_address;
  logic [19:0]  absolute_i [4];
  logic [19:0]  absolute_q [4];
  logic         magnitude_valid;
  logic [7:0]   magnitude_address;
  logic [20:0]  magnitude [4];
  logic [3:0]   candidate_valid;
  logic [7:0]   candidate_address;
  logic [20:0]  candidate_magnitude [4];
  logic [3:0]   settle;
  logic         pipeline_busy;

  // Rankings
  logic [3:0]  bank_valid [4];
  logic [83:0] bank_magnitude [4];
  logic [39:0] bank_tap [4];
  logic        merge_valid;
  logic [20:0] merge_magnitude;
  logic [9:0]  merge_tap;
  logic [3:0]  final_valid;
  logic [83:0] final_magnitude;
  logic [39:0] final_tap;
  logic        output_clk;
  logic [1:0]  finger_index;
  logic [1:0]  finger_bank;
  logic [19:0] finger_word_i;
  logic [19:0] finger_word_q;

  // CONFIGURATION
  clock_gate u_config_gate (
    .clk(clk),
    .enable(reset | search_start),
    .test_enable(scan_enable),
    .gated_clk(config_clk)
  );

  // Taps from the last CIR's passes are read four to a word, and LANES is a multiple of four
  always_ff @(posedge config_clk) begin
    if (reset) begin
      threshold <= '0;
      word_limit <= '0;
    end else begin
      threshold <= search_threshold;
      word_limit <= 9'(search_passes) * 9'(LANES / 4);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      scan_address <= '0;
      merge_count <= '0;
      readback_count <= '0;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      if (search_start) begin
        phase <= SCAN;
        scan_address <= '0;
        merge_count <= '0;
        readback_count <= '0;
      end else begin
        case (phase)
          SCAN: begin
            scan_address <= scan_address + 8'd1;
            if (scan_address == 8'd255) begin
              phase <= DRAIN;
            end
          end
          DRAIN: begin
            if (!pipeline_busy) begin
              phase <= MERGE;
            end
          end
          MERGE: begin
            merge_count <= merge_count + 5'd1;
            if (merge_count == 5'd19) begin
              phase <= READBACK;
            end
          end
          READBACK: begin
            readback_count <= readback_count + 3'd1;
            if (readback_count == 3'd3) begin
              phase <= FINISH;
            end
          end
          FINISH: begin
            if (readback_valid && request_finger[LATENCY-1] == 2'd3) begin
              phase <= IDLE;
              search_done <= 1'b1;
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  // CIR READ PORT
  // The port is shared by OR with the result reader, so enable and address stay 0 while idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      cir_read_enable <= 1'b0;
      cir_read_address <= '0;
    end else if (phase == SCAN && !search_start) begin
      cir_read_enable <= 1'b1;
      cir_read_address <= scan_address;
    end else if (phase == READBACK && !search_start) begin
      cir_read_enable <= 1'b1;
      cir_read_address <= final_tap[10*readback_count[1:0] + 2 +: 8];
    end else begin
      cir_read_enable <= 1'b0;
      cir_read_address <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
      request_readback <= '0;
    end else begin
      request_valid <= {request_valid[LATENCY-2:0], cir_read_enable};
      request_readback <= {request_readback[LATENCY-2:0], cir_read_enable & (phase == FINISH || phase == READBACK)};
    end
  end

  always_ff @(posedge clk) begin
    request_address[0] <= cir_read_address;
    request_finger[0] <= readback_count[1:0] - 2'd1;
    for (int s = 1; s < LATENCY; s++) begin
      request_address[s] <= request_address[s-1];
      request_finger[s] <= request_finger[s-1];
    end
  end

  assign data_valid = request_valid[LATENCY-1] & ~request_readback[LATENCY-1];
  assign readback_valid = request_valid[LATENCY-1] & request_readback[LATENCY-1];

  // MAGNITUDE
  always_ff @(posedge clk) begin
    if (reset) begin
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      absolute_valid <= data_valid;
      magnitude_valid <= absolute_valid;
    end
  end

  always_ff @(posedge clk) begin
    absolute_address <= request_address[LATENCY-1];
    magnitude_address <= absolute_address;
    word_inside <= {1'b0, absolute_address} < word_limit;
    for (int b = 0; b < 4; b++) begin
      absolute_i[b] <= cir_read_data[64*b + 19] ? 20'd0 - cir_read_data[64*b +: 20] : cir_read_data[64*b +: 20];
      absolute_q[b] <= cir_read_data[64*b + 51] ? 20'd0 - cir_read_data[64*b + 32 +: 20] : cir_read_data[64*b + 32 +: 20];
      magnitude[b] <= {1'b0, absolute_i[b]} + {1'b0, absolute_q[b]};
    end
  end

  // THRESHOLD
  // The threshold compare gets a stage of its own, so the rankings insert a registered candidate.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        candidate_valid[b] <= magnitude_valid && word_inside && magnitude[b] >= threshold;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_address <= magnitude_address;
    for (int b = 0; b < 4; b++) begin
      candidate_magnitude[b] <= magnitude[b];
    end
  end

  // A candidate takes four cycles from the threshold stage until the bank lists have settled.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], magnitude_valid};
    end
  end

  assign pipeline_busy = (|request_valid) | absolute_valid | magnitude_valid | (|settle);

  // BANK RANKINGS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tap_ranking u_ranking (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .clear(search_start),
      .candidate_valid(candidate_valid[b]),
      .candidate_magnitude(candidate_magnitude[b]),
      .candidate_tap({candidate_address, 2'(b)}),
      .entry_valid(bank_valid[b]),
      .entry_magnitude(bank_magnitude[b]),
      .entry_tap(bank_tap[b])
    );
  end

  // MERGE
  // Candidate m is entry m div 4 of bank m mod 4. The last one reaches the final list at count 16 and has settled after count 19.
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= (phase == MERGE) && !merge_count[4] && bank_valid[merge_count[1:0]][merge_count[3:2]];
    end
  end

  always_ff @(posedge clk) begin
    merge_magnitude <= bank_magnitude[merge_count[1:0]][21*merge_count[3:2] +: 21];
    merge_tap <= bank_tap[merge_count[1:0]][10*merge_count[3:2] +: 10];
  end

  tap_ranking u_final_ranking (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .clear(search_start),
    .candidate_valid(merge_valid),
    .candidate_magnitude(merge_magnitude),
    .candidate_tap(merge_tap),
    .entry_valid(final_valid),
    .entry_magnitude(final_magnitude),
    .entry_tap(final_tap)
  );

  // FINGER OUTPUTS
  // Finger f is loaded when its read-back arrives, in the last cycles before search_done.
  assign finger_index = request_finger[LATENCY-1];
  assign finger_bank = final_tap[10*finger_index +: 2];
  assign finger_word_i = cir_read_data[64*finger_bank +: 20];
  assign finger_word_q = cir_read_data[64*finger_bank + 32 +: 20];

  clock_gate u_output_gate (
    .clk(clk),
    .enable(reset | readback_valid),
    .test_enable(scan_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      finger_valid <= '0;
      finger_tap <= '0;
      finger_i <= '0;
      finger_q <= '0;
      finger_magnitude <= '0;
    end else begin
      // Constant part-selects only: a variable one on the left reads out of range in Verilator once Yosys has processed it
      for (int f = 0; f < 4; f++) begin
        if (finger_index == 2'(f)) begin
          finger_valid[f] <= final_valid[f];
          finger_tap[10*f +: 10] <= final_valid[f] ? final_tap[10*f +: 10] : 10'd0;
          finger_i[20*f +: 20] <= final_valid[f] ? finger_word_i : 20'd0;
          finger_q[20*f +: 20] <= final_valid[f] ? finger_word_q : 20'd0;
          finger_magnitude[21*f +: 21] <= final_valid[f] ? final_magnitude[21*f +: 21] : 21'd0;
        end
      end
    end
  end

endmodule
