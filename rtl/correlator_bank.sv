// Correlator lanes with their broadcast, code delay line and CIR result collector.
module correlator_bank
  import uwb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         cir_start,
  input  logic [10:0]  cir_start_word,
  input  logic [5:0]   cir_passes,
  output logic [5:0]   cir_passes_used,
  input  logic [30:0]  code_plus,
  input  logic [30:0]  code_minus,
  output logic         cir_busy,
  output logic         cir_done,
  output logic         template_start,
  output logic         template_stop,
  output logic [30:0]  template_code_plus,
  output logic [30:0]  template_code_minus,
  input  logic [3:0]   template_plus,
  input  logic [3:0]   template_minus,
  output logic         replay_request,
  output logic [10:0]  replay_first_word,
  output logic [11:0]  replay_words,
  output logic [5:0]   replay_passes,
  output logic         replay_pass_step,
  input  logic [63:0]  replay_data,
  input  logic         replay_valid,
  input  logic         replay_pass_start,
  input  logic         replay_last,
  output logic         cir_write_enable,
  output logic [7:0]   cir_write_address,
  output logic [3:0]   cir_write_mask,
  output logic [255:0] cir_write_data
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int UNLOAD_CYCLES = LANES / 4;
  localparam int COLLECT_DELAY = GROUPS + 1;

  logic        accept;
  logic        active;
  logic        starting;
  logic        first_pass;
  logic        flush;
  logic        pass_clear;
  logic        pass_collect;
  logic [GROUPS-1:0] group_active;
  logic [GROUPS-2:0] group_starting;
  logic [GROUPS-1:0][63:0] group_data;
  logic [GROUPS-1:0][71:0] group_negated;
  logic [GROUPS-1:0] group_clear;
  logic [GROUPS-2:0][3:0] chain_plus;  // oldest template word of each group but the last
  logic [GROUPS-2:0][3:0] chain_minus;
  logic [GROUPS-1:0][10:0] window_plus;
  logic [GROUPS-1:0][10:0] window_minus;
  logic [LANES-1:0][19:0] result_i;
  logic [LANES-1:0][19:0] result_q;
  logic        collect;
  logic [COLLECT_DELAY-1:0] collect_delay;
  logic        unloading;
  logic [4:0]  unload_count;
  logic [5:0]  unload_pass;
  logic [9:0]  pass_top_word;
  logic [9:0]  write_word;
  logic        final_unload;
  logic        done_pending;
  logic        collector_clk;
  logic        code_clk;
  logic [5:0]  passes;
  logic [5:0]  last_pass_q;

  // START AND REPLAY REQUEST
  always_comb begin
    accept = cir_start && !cir_busy;
    active = cir_busy || reset;
  end

  // Pass count 0 and counts above the full CIR run every pass
  assign passes = (cir_passes == 6'd0 || cir_passes > 6'(PASSES)) ? 6'(PASSES) : cir_passes;

  // Request fields are zero outside the request cycle because the users' requests are ORed.
  // The generator starts a cycle after the request, since its latency (4) is one short of the
  // replay's (5), so template word 0 arrives with sample word 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_request <= 1'b0;
      replay_first_word <= 11'd0;
      replay_words <= 12'd0;
      replay_passes <= 6'd0;
      replay_pass_step <= 1'b0;
      template_start <= 1'b0;
      template_stop <= 1'b0;
    end else begin
      replay_request <= accept;
      replay_first_word <= accept ? cir_start_word : 11'd0;
      replay_words <= accept ? 12'(SYMBOL_CYCLES) : 12'd0;
      replay_passes <= accept ? passes : 6'd0;
      replay_pass_step <= accept;
      template_start <= replay_request;
      template_stop <= done_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      starting <= 1'b0;
    end else begin
      starting <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cir_busy <= 1'b0;
    end else if (accept) begin
      cir_busy <= 1'b1;
    end else if (done_pending) begin
      cir_busy <= 1'b0;
    end
  end

  // CODE COPY
  clock_gate u_code_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_enable),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    template_code_plus <= code_plus;
    template_code_minus <= code_minus;
  end

  // The search reads the pass count of the last CIR, the full count after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      cir_passes_used <= 6'(PASSES);
      last_pass_q <= 6'(PASSES - 1);
    end else if (accept) begin
      cir_passes_used <= passes;
      last_pass_q <= passes - 6'd1;
    end
  end

  // PASS BOUNDARIES
  // Every pass start clears the lanes, and one more clear after the last word (flush) copies out
  // the last pass. The first clear has no finished pass behind it, so it collects nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_pass <= 1'b0;
      flush <= 1'b0;
    end else begin
      if (accept) begin
        first_pass <= 1'b1;
      end else if (replay_valid && replay_pass_start) begin
        first_pass <= 1'b0;
      end
      flush <= cir_busy && replay_valid && replay_last;
    end
  end

  always_comb begin
    pass_clear = (cir_busy && replay_valid && replay_pass_start) || flush;
    pass_collect = (cir_busy && replay_valid && replay_pass_start && !first_pass) || flush;
  end

  // BROADCAST AND CODE DELAY LINE
  // Samples, their negatives and the template move east one group of eight lanes a cycle.
  // The template takes three words a group, one to keep pace with the samples and two for the
  // lanes' eight-sample lag, so group g sees template words i-2g to i-2g-2 beside sample word i.
  // The line is cleared shortly after start instead of being filled from the generator, because
  // the last 150 samples of every template period are zero and no lane looks back more than 47.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_clk;
    logic [63:0] data_in;
    logic [71:0] negated_in;
    logic        clear_in;
    logic [3:0]  plus_in;
    logic [3:0]  minus_in;
    logic [63:0] data_q;
    logic [71:0] negated_q;  // 9-bit negatives, I of sample k at [18k+8:18k], Q above it
    logic        clear_q;
    logic        active_in;
    logic        starting_in;
    logic        active_q;
    logic        starting_q;
    logic [2:0][3:0] delay_plus;  // word i-2g at [0]
    logic [2:0][3:0] delay_minus;

    clock_gate u_gate (
      .clk(clk),
      .enable(active_q),
      .test_enable(scan_enable),
      .gated_clk(group_clk)
    );

    if (g == 0) begin : g_source
      always_comb begin
        active_in = active;
        starting_in = starting;
        data_in = replay_data;
        for (int c = 0; c < 8; c++) begin
          negated_in[9*c +: 9] = -{replay_data[8*c+7], replay_data[8*c +: 8]};
        end
        clear_in = pass_clear;
        plus_in = template_plus;
        minus_in = template_minus;
      end
    end else begin : g_link
      always_comb begin
        active_in = group_active[g-1];
        starting_in = group_starting[g-1];
        data_in = group_data[g-1];
        negated_in = group_negated[g-1];
        clear_in = group_clear[g-1];
        plus_in = chain_plus[g-1];
        minus_in = chain_minus[g-1];
      end
    end

    // Control copies run a cycle a group behind, ahead of the data they serve.
    always_ff @(posedge clk) begin
      active_q <= active_in;
      if (reset) begin
        starting_q <= 1'b0;
      end else begin
        starting_q <= starting_in;
      end
    end

    always_ff @(posedge group_clk) begin
      data_q <= data_in;
      negated_q <= negated_in;
    end

    always_ff @(posedge group_clk) begin
      if (reset) begin
        clear_q <= 1'b0;
      end else begin
        clear_q <= clear_in;
      end
    end

    always_ff @(posedge group_clk) begin
      if (reset || starting_q) begin
        delay_plus <= '0;
        delay_minus <= '0;
      end else begin
        delay_plus <= {delay_plus[1:0], plus_in};
        delay_minus <= {delay_minus[1:0], minus_in};

        // The last group passes no word on, so the oldest sample of its oldest word is never read
        if (g == GROUPS - 1) begin
          delay_plus[2][0] <= 1'b0;
          delay_minus[2][0] <= 1'b0;
        end
      end
    end

    always_comb begin
      group_active[g] = active_q;
      group_data[g] = data_q;
      group_negated[g] = negated_q;
      group_clear[g] = clear_q;
      window_plus[g] = {delay_plus[0], delay_plus[1], delay_plus[2][3:1]};
      window_minus[g] = {delay_minus[0], delay_minus[1], delay_minus[2][3:1]};
    end

    if (g < GROUPS - 1) begin : g_chain
      always_comb begin
        group_starting[g] = starting_q;
        chain_plus[g] = delay_plus[2];
        chain_minus[g] = delay_minus[2];
      end
    end
  end

  // LANES
  // Lane k = 8g + l takes its four template samples from bit 7 - l of its group's window,
  // which is the template delayed by exactly k samples.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int GROUP = k / GROUP_LANES;
    localparam int OFFSET = k % GROUP_LANES;
    localparam int SOURCE = (k < 4) ? k : k - 4;  // lanes 0 to 3 keep their own result

    correlator_lane u_lane (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .enable(group_active[GROUP]),
      .sample_data(group_data[GROUP]),
      .sample_negated(group_negated[GROUP]),
      .template_plus(window_plus[GROUP][7-OFFSET +: 4]),
      .template_minus(window_minus[GROUP][7-OFFSET +: 4]),
      .clear(group_clear[GROUP]),
      .shift(unloading),
      .shift_in_i(result_i[SOURCE]),
      .shift_in_q(result_q[SOURCE]),
      .result_i(result_i[k]),
      .result_q(result_q[k])
    );
  end

  // COLLECTOR CONTROL
  // The last group copies its totals 2 + GROUPS cycles after a clear leaves group 0. From then
  // the east four lanes are written once a cycle while the results shift east by four lanes.
  always_ff @(posedge clk) begin
    if (reset) begin
      collect <= 1'b0;
      collect_delay <= '0;
    end else begin
      collect <= pass_collect;
      collect_delay <= {collect_delay[COLLECT_DELAY-2:0], collect};
    end
  end

  always_comb begin
    final_unload = unloading && (unload_count == 5'(UNLOAD_CYCLES - 1)) && (unload_pass == last_pass_q);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unloading <= 1'b0;
      unload_count <= 5'd0;
      unload_pass <= 6'd0;
      pass_top_word <= 10'd0;
      write_word <= 10'd0;
      done_pending <= 1'b0;
      cir_done <= 1'b0;
    end else begin
      done_pending <= final_unload;
      cir_done <= done_pending;
      if (accept) begin
        unload_pass <= 6'd0;
        pass_top_word <= 10'(UNLOAD_CYCLES - 1);
      end
      if (collect_delay[COLLECT_DELAY-1]) begin
        unloading <= 1'b1;
        unload_count <= 5'd0;
        write_word <= pass_top_word;
      end else if (unloading) begin
        write_word <= write_word - 10'd1;
        if (unload_count == 5'(UNLOAD_CYCLES - 1)) begin
          unloading <= 1'b0;
          unload_pass <= unload_pass + 6'd1;
          pass_top_word <= pass_top_word + 10'(UNLOAD_CYCLES);
        end else begin
          unload_count <= unload_count + 5'd1;
        end
      end
    end
  end

  // CIR WRITE
  // Words of lags 1,024 and above, made by the last pass when LANES does not divide 1,024, are
  // not written, so they never wrap onto the first taps.
  always_ff @(posedge clk) begin
    if (reset) begin
      cir_write_enable <= 1'b0;
      cir_write_mask <= 4'd0;
      cir_write_address <= 8'd0;
    end else begin
      cir_write_enable <= unloading && !write_word[9] && !write_word[8];
      cir_write_mask <= {4{unloading && !write_word[9] && !write_word[8]}};
      cir_write_address <= write_word[7:0];
    end
  end

  clock_gate u_collector_gate (
    .clk(clk),
    .enable(unloading),
    .test_enable(scan_enable),
    .gated_clk(collector_clk)
  );

  always_ff @(posedge collector_clk) begin
    for (int b = 0; b < 4; b++) begin
      cir_write_data[64*b +: 32] <= 32'(signed'(result_i[LANES-4+b]));
      cir_write_data[64*b+32 +: 32] <= 32'(signed'(result_q[LANES-4+b]));
    end
  end

endmodule
