// Periodic ternary preamble template, four samples a cycle.
module code_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        start,
  input  logic        stop,
  input  logic [10:0] start_cycle,
  input  logic [30:0] code_plus,
  input  logic [30:0] code_minus,
  output logic [3:0]  template_plus,
  output logic [3:0]  template_minus,
  output logic        running
);

  localparam int CHIPS = 31;
  localparam int SLOT_CYCLES = 40;  // one chip and 15 empty chips, 160 samples

  logic [10:0] cycle_a;
  logic        pending_a;
  logic [5:0]  cycle_b;
  logic [4:0]  chip_b;
  logic        pending_b;
  logic [4:0]  chip_quotient;
  logic [5:0]  slot_b;
  logic        counter_clk;
  logic [4:0]  chip;
  logic [5:0]  slot;
  logic [3:0]  slot_mask;
  logic        chip_plus;
  logic        chip_minus;

  // START PIPELINE
  // The start cycle is split into chip and slot over two stages, chip = floor(cycle / 40)
  // computed as (cycle / 8) * 205 / 1024, which is exact for every cycle below 1,240.
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      pending_a <= 1'b0;
      pending_b <= 1'b0;
    end else begin
      pending_a <= start;
      pending_b <= pending_a;
    end
  end

  always_ff @(posedge clk) begin
    cycle_a <= start_cycle;
    cycle_b <= cycle_a[5:0];
    chip_b <= chip_quotient;
  end

  always_comb begin
    chip_quotient = 5'(({7'd0, cycle_a[10:3]} * 15'd205) >> 10);
  end

  always_comb begin
    slot_b = cycle_b - {chip_b[2:0], 3'b000} - {chip_b[0], 5'b00000};
  end

  // CHIP AND SLOT COUNTERS
  clock_gate u_counter_gate (
    .clk(clk),
    .enable(running || pending_b),
    .test_enable(scan_enable),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (pending_b) begin
      chip <= chip_b;
      slot <= slot_b;
    end else if (slot == 6'(SLOT_CYCLES - 1)) begin
      slot <= 6'd0;
      chip <= (chip == 5'(CHIPS - 1)) ? 5'd0 : chip + 5'd1;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      running <= 1'b0;
    end else if (pending_b) begin
      running <= 1'b1;
    end
  end

  // TEMPLATE OUTPUT
  always_comb begin
    case (slot)
      6'd0: slot_mask = 4'b1111;
      6'd1: slot_mask = 4'b1111;
      6'd2: slot_mask = 4'b0011;
      default: slot_mask = 4'b0000;
    endcase
  end

  // The code is read live, so the user holds it from start to stop.
  always_comb begin
    chip_plus = code_plus[chip] && !code_minus[chip];
    chip_minus = code_minus[chip] && !code_plus[chip];
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      template_plus <= 4'b0000;
      template_minus <= 4'b0000;
    end else begin
      template_plus <= slot_mask & {4{chip_plus}};
      template_minus <= slot_mask & {4{chip_minus}};
    end
  end

endmodule
