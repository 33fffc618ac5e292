// Carrier phase at the demodulation start, carried on from the CIR's reference by the chip increment.
module carrier_start_phase (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        cir_start,
  input  logic [23:0] capture_first_time,
  input  logic [10:0] cir_start_word,
  input  logic        search_done,
  input  logic        start,
  input  logic [23:0] start_time,
  input  logic [1:0]  start_sample,
  input  logic [23:0] increment,
  output logic [31:0] phase,
  output logic        done
);

  // Middle of the correlated preamble symbol, in words after the CIR's first word
  localparam logic [11:0] REFERENCE_WORDS = 12'd620;
  localparam int DIVIDE_STEPS = 26;
  localparam int MULTIPLY_STEPS = 23;
  localparam int CARRY_STEPS = 4;

  // Reference of the last CIR, and of the CIR that the last search read
  logic        reference_clk;
  logic        fingers_reference_clk;
  logic [23:0] fingers_reference;
  logic [1:0]  adjust;
  logic [23:0] reference_time;
  logic [11:0] reference_offset;
  logic        reference_carry;
  logic [12:0] reference_sum;

  // Arming steps, one-hot so that each wide register group selects on a flop
  logic [2:0]  subtract;
  logic        dividing;
  logic        multiplying;
  logic        carry_step;
  logic        busy;
  logic [5:0]  step;
  logic        work_clk;

  // Elapsed samples, then whole chips
  logic [11:0] start_part;
  logic [11:0] reference_part;
  logic [11:0] start_operand;
  logic [11:0] reference_operand;
  logic [12:0] difference;
  logic        borrow;
  logic [25:0] elapsed;
  logic [3:0]  remainder;
  logic [4:0]  trial;
  logic        quotient_bit;

  // Product
  logic [31:0] multiplicand;
  logic [31:0] addend;
  logic [8:0]  sum_0;
  logic [8:0]  sum_1;
  logic [8:0]  sum_2;
  logic [7:0]  sum_3;
  logic [7:0]  phase_0;
  logic [7:0]  phase_1;
  logic [7:0]  phase_2;
  logic [7:0]  phase_3;
  logic        carry_0;
  logic        carry_1;
  logic        carry_2;

  // CIR REFERENCE
  // The reference is the time stamp of capture word 0 plus CIR_START and half a symbol, taken when the CIR starts.
  // Elapsed time is counted mod 2^24 words (13.4 ms), so only the low 24 bits of the time stamps take part. The add
  // runs in 12-bit parts over the two cycles after the latch, long before a demodulation can arm.
  always_ff @(posedge clk) begin
    if (reset) begin
      adjust <= '0;
    end else begin
      adjust <= {adjust[0], cir_start};
    end
  end

  clock_gate u_reference_gate (
    .clk(clk),
    .enable(reset | cir_start | (adjust != 2'b00)),
    .test_enable(scan_enable),
    .gated_clk(reference_clk)
  );

  always_comb begin
    reference_sum = {1'b0, reference_time[11:0]} + {1'b0, reference_offset};
    if (adjust[1]) begin
      reference_sum = {1'b0, reference_time[23:12]} + 13'(reference_carry);
    end
  end

  always_ff @(posedge reference_clk) begin
    if (reset) begin
      reference_time <= '0;
      reference_offset <= '0;
      reference_carry <= 1'b0;
    end else if (cir_start) begin
      reference_time <= capture_first_time;
      reference_offset <= 12'(cir_start_word) + REFERENCE_WORDS;
      reference_carry <= 1'b0;
    end else begin
      reference_carry <= reference_sum[12];
      if (adjust[0]) begin
        reference_time[11:0] <= reference_sum[11:0];
      end
      if (adjust[1]) begin
        reference_time[23:12] <= reference_sum[11:0];
      end
    end
  end

  // The fingers' weights hold the phase of the CIR that the search read, so the demodulator starts from that
  // CIR's reference. A later CIR without a search must not move it.
  clock_gate u_fingers_reference_gate (
    .clk(clk),
    .enable(reset | search_done),
    .test_enable(scan_enable),
    .gated_clk(fingers_reference_clk)
  );

  always_ff @(posedge fingers_reference_clk) begin
    if (reset) begin
      fingers_reference <= '0;
    end else begin
      fingers_reference <= reference_time;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset || start) begin
      subtract <= {2'b00, start};
      dividing <= 1'b0;
      multiplying <= 1'b0;
      carry_step <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      subtract <= {subtract[1:0], 1'b0};
      done <= 1'b0;
      if (dividing || multiplying || carry_step) begin
        step <= step + 6'd1;
      end
      if (subtract[2]) begin
        dividing <= 1'b1;
        step <= '0;
      end
      if (dividing && step == 6'(DIVIDE_STEPS - 1)) begin
        dividing <= 1'b0;
        multiplying <= 1'b1;
        step <= '0;
      end
      if (multiplying && step == 6'(MULTIPLY_STEPS - 1)) begin
        multiplying <= 1'b0;
        carry_step <= 1'b1;
        step <= '0;
      end
      if (carry_step && step == 6'(CARRY_STEPS - 1)) begin
        carry_step <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign busy = (subtract != 3'b000) | dividing | multiplying | carry_step;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(reset | start | busy),
    .test_enable(scan_enable),
    .gated_clk(work_clk)
  );

  // ELAPSED SAMPLES
  // Words from the reference to the start in two 12-bit parts, low part first, with the two sample bits below them.
  // Each part's operands are selected into registers a step ahead of the subtract.
  always_comb begin
    start_part = start_time[11:0];
    reference_part = fingers_reference[11:0];
    if (subtract[1]) begin
      start_part = start_time[23:12];
      reference_part = fingers_reference[23:12];
    end
  end

  always_ff @(posedge work_clk) begin
    start_operand <= start_part;
    reference_operand <= reference_part;
  end

  assign difference = {1'b0, start_operand} - {1'b0, reference_operand} - 13'(borrow & ~subtract[1]);

  // WHOLE CHIPS
  // Long division by ten, one bit a cycle from the top, with the quotient shifted in behind the dividend.
  assign trial = {remainder, elapsed[25]};
  assign quotient_bit = trial >= 5'd10;

  always_ff @(posedge work_clk) begin
    borrow <= difference[12];
    if (subtract[1]) begin
      elapsed[13:2] <= difference[11:0];
      elapsed[1:0] <= start_sample;
    end
    if (subtract[2]) begin
      elapsed[25:14] <= difference[11:0];
    end
    if (dividing) begin
      elapsed <= {elapsed[24:0], quotient_bit};
    end
    if (multiplying) begin
      elapsed <= elapsed >> 1;
    end
  end

  always_ff @(posedge work_clk) begin
    if (subtract[0]) begin
      remainder <= '0;
    end else if (dividing) begin
      remainder <= quotient_bit ? 4'(trial - 5'd10) : trial[3:0];
    end
  end

  // CHIPS TIMES INCREMENT
  // The quotient is below 2^23. The product is kept mod 2^32, low bit first, in four 8-bit parts. Each
  // quotient bit selects the shifted increment into a register a step ahead of the add. Each part's carry enters
  // the next part one step later, so the four carry steps add the last term and let the last carries through.
  always_ff @(posedge work_clk) begin
    if (multiplying) begin
      multiplicand <= multiplicand << 1;
    end else begin
      multiplicand <= 32'(signed'(increment));
    end
  end

  always_ff @(posedge work_clk) begin
    if (multiplying && elapsed[0]) begin
      addend <= multiplicand;
    end else begin
      addend <= '0;
    end
  end

  assign sum_0 = {1'b0, phase_0} + {1'b0, addend[7:0]};
  assign sum_1 = {1'b0, phase_1} + {1'b0, addend[15:8]} + 9'(carry_0);
  assign sum_2 = {1'b0, phase_2} + {1'b0, addend[23:16]} + 9'(carry_1);
  assign sum_3 = phase_3 + addend[31:24] + 8'(carry_2);

  always_ff @(posedge work_clk) begin
    if (dividing) begin
      phase_0 <= '0;
      phase_1 <= '0;
      phase_2 <= '0;
      phase_3 <= '0;
      carry_0 <= 1'b0;
      carry_1 <= 1'b0;
      carry_2 <= 1'b0;
    end else if (multiplying || carry_step) begin
      phase_0 <= sum_0[7:0];
      phase_1 <= sum_1[7:0];
      phase_2 <= sum_2[7:0];
      phase_3 <= sum_3;
      carry_0 <= sum_0[8];
      carry_1 <= sum_1[8];
      carry_2 <= sum_2[8];
    end
  end

  assign phase = {phase_3, phase_2, phase_1, phase_0};

endmodule
