// Sample port registers, time stamp and capture write.
module ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic [63:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_trigger,
  output logic [63:0] stream_data,
  output logic        stream_valid,
  output logic [47:0] stream_time,
  input  logic        capture_start,
  input  logic        capture_mode,
  input  logic [47:0] capture_time,
  input  logic [23:0] capture_delay,
  output logic        capture_write_enable,
  output logic [10:0] capture_write_word,
  output logic [63:0] capture_write_data,
  output logic        capture_done,
  output logic [47:0] capture_first_time,
  output logic        late_start
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ARM,
    STATE_WAIT_TIME,
    STATE_WAIT_TRIGGER,
    STATE_DELAY,
    STATE_WAIT_VALID,
    STATE_WRITE
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [63:0] port_data_q;
  logic        port_valid_q;
  logic        port_trigger_q;
  logic [15:0] pin_time_low_q;
  logic [31:0] pin_time_high_q;
  logic        low_wrap_q;
  logic [47:0] pin_time_q;   // time stamp of the word on the pins
  logic [47:0] port_time_q;  // time stamp of the word in the port register
  logic        config_enable;
  logic        config_clk;
  logic        mode_q;
  logic [47:0] start_time_q;
  logic [23:0] delay_q;
  logic        time_reached_q;
  logic        delay_enable;
  logic        delay_clk;
  logic [23:0] delay_count_q;
  logic        take_word;
  logic        first_word;
  logic        write_clk;
  logic        write_enable_q;
  logic [10:0] write_word_q;
  logic [63:0] write_data_q;
  logic        first_enable;
  logic        first_clk;
  logic [47:0] first_time_q;
  logic        done_q;
  logic        late_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    port_data_q <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
      port_trigger_q <= 1'b0;
    end else begin
      port_valid_q <= adc_valid;
      port_trigger_q <= adc_trigger;
    end
  end

  // TIME STAMP
  // The pin-side count runs one ahead so the start compare can be registered in time for the port word. It is
  // split at bit 16 with a registered carry, so no path runs through all 48 bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_time_low_q <= 16'd1;
      pin_time_high_q <= '0;
      low_wrap_q <= 1'b0;
      port_time_q <= '0;
    end else begin
      pin_time_low_q <= pin_time_low_q + 16'd1;
      pin_time_high_q <= pin_time_high_q + {31'd0, low_wrap_q};
      low_wrap_q <= (pin_time_low_q == 16'hFFFE);
      port_time_q <= pin_time_q;
    end
  end

  assign pin_time_q = {pin_time_high_q, pin_time_low_q};

  assign stream_data = port_data_q;
  assign stream_valid = port_valid_q;
  assign stream_time = port_time_q;

  // CONFIGURATION COPY
  assign config_enable = reset | (capture_start & (state_q == STATE_IDLE));

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      mode_q <= 1'b0;
      start_time_q <= '0;
      delay_q <= '0;
    end else begin
      mode_q <= capture_mode;
      start_time_q <= capture_time;
      delay_q <= capture_delay;
    end
  end

  // START TIME COMPARE
  always_ff @(posedge clk) begin
    if (reset) begin
      time_reached_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      time_reached_q <= pin_time_q >= start_time_q;
      late_q <= (state_q == STATE_ARM) & ~mode_q & (pin_time_q > start_time_q);
    end
  end

  // TRIGGER DELAY
  assign delay_enable = reset | ((state_q == STATE_WAIT_TRIGGER) & port_trigger_q) | (state_q == STATE_DELAY);

  clock_gate u_delay_gate (
    .clk(clk),
    .enable(delay_enable),
    .test_enable(scan_enable),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (reset) begin
      delay_count_q <= '0;
    end else if (state_q == STATE_DELAY) begin
      delay_count_q <= delay_count_q - 24'd1;
    end else begin
      delay_count_q <= delay_q;
    end
  end

  // CAPTURE CONTROL
  always_comb begin
    state_d = state_q;
    take_word = 1'b0;
    first_word = 1'b0;
    case (state_q)
      STATE_IDLE: begin
        if (capture_start) begin
          state_d = STATE_ARM;
        end
      end
      STATE_ARM: begin
        if (mode_q) begin
          state_d = STATE_WAIT_TRIGGER;
        end else begin
          state_d = STATE_WAIT_TIME;
        end
      end
      STATE_WAIT_TIME: begin
        if (time_reached_q & port_valid_q) begin
          take_word = 1'b1;
          first_word = 1'b1;
          state_d = STATE_WRITE;
        end
      end
      STATE_WAIT_TRIGGER: begin
        if (port_trigger_q & (delay_q != '0)) begin
          state_d = STATE_DELAY;
        end else if (port_trigger_q & port_valid_q) begin
          take_word = 1'b1;
          first_word = 1'b1;
          state_d = STATE_WRITE;
        end else if (port_trigger_q) begin
          state_d = STATE_WAIT_VALID;
        end
      end
      STATE_DELAY: begin
        if ((delay_count_q == 24'd1) & port_valid_q) begin
          take_word = 1'b1;
          first_word = 1'b1;
          state_d = STATE_WRITE;
        end else if (delay_count_q == 24'd1) begin
          state_d = STATE_WAIT_VALID;
        end
      end
      STATE_WAIT_VALID: begin
        if (port_valid_q) begin
          take_word = 1'b1;
          first_word = 1'b1;
          state_d = STATE_WRITE;
        end
      end
      STATE_WRITE: begin
        if (port_valid_q) begin
          take_word = 1'b1;
        end
        if (port_valid_q & (write_word_q == 11'd2046)) begin
          state_d = STATE_IDLE;
        end
      end
      default: begin
        state_d = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // WRITE REGISTER
  // Placed beside the banks. The pins are sampled at edge 1, this register loads at edge 2, the wrapper input
  // register at edge 3 and the array is written at edge 4.
  clock_gate u_write_gate (
    .clk(clk),
    .enable(take_word),
    .test_enable(scan_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= port_data_q;
    write_word_q <= first_word ? 11'd0 : write_word_q + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      write_enable_q <= take_word;
      done_q <= write_enable_q & (write_word_q == 11'd2047);
    end
  end

  assign capture_write_enable = write_enable_q;
  assign capture_write_word = write_word_q;
  assign capture_write_data = write_data_q;
  assign capture_done = done_q;
  assign late_start = late_q;

  // FIRST WORD TIME STAMP
  assign first_enable = reset | first_word;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_enable),
    .test_enable(scan_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (reset) begin
      first_time_q <= '0;
    end else begin
      first_time_q <= port_time_q;
    end
  end

  assign capture_first_time = first_time_q;

endmodule
