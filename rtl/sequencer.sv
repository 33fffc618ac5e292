// Runs the operations of a command in fixed order and counts their cycles.
module sequencer
  import uwb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         cfg_phase,
  input  logic         command_valid,
  input  logic [6:0]   command_bits,
  output logic         capture_start,
  input  logic         capture_done,
  output logic         cir_start,
  input  logic         cir_done,
  output logic         search_start,
  input  logic         search_done,
  output logic         track_start,
  input  logic         track_done,
  output logic         pulse_start,
  input  logic         pulse_done,
  output logic         demodulate_start,
  input  logic         demodulate_done,
  output logic         dump_start,
  input  logic         dump_done,
  input  logic         capture_late_start,
  input  logic         track_late_start,
  input  logic         demodulate_late_start,
  output logic         busy,
  output logic         rejected,
  output logic         late_start,
  output logic [2:0]   operation,
  output logic [6:0]   done,
  output logic [223:0] operation_cycles
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SELECT,
    STATE_RUN
  } state_t;

  state_t      state_q;
  logic        command_take;
  logic        accept;
  logic [6:0]  pending_q;
  logic [6:0]  next_select;
  logic [2:0]  next_index;
  logic [6:0]  start_q;
  logic [6:0]  current_q;
  logic [2:0]  operation_q;
  logic [6:0]  unit_done;
  logic        finish;
  logic        busy_q;
  logic        rejected_q;
  logic        late_q;
  logic [6:0]  done_q;
  logic        count_enable;
  logic        count_clk;
  logic [31:0] count_q;
  logic        count_full_q;
  logic [6:0]  store_enable;
  logic [6:0]  store_clk;

  // COMMAND INTAKE
  // The register file holds a command for one clk_cfg cycle, so it is taken only in the phase that ends on a clk_cfg edge.
  assign command_take = command_valid & cfg_phase;
  assign accept = command_take & ~busy_q;

  // NEXT OPERATION
  always_comb begin
    next_select = '0;
    next_index = '0;
    for (int index = 6; index >= 0; index--) begin
      if (pending_q[index]) begin
        next_select = '0;
        next_select[index] = 1'b1;
        next_index = index[2:0];
      end
    end
  end

  // DONE OF THE RUNNING OPERATION
  assign unit_done = {dump_done, demodulate_done, pulse_done, track_done, search_done, cir_done, capture_done};
  assign finish = (state_q == STATE_RUN) & (start_q == '0) & ((unit_done & current_q) != '0);

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      pending_q <= '0;
      start_q <= '0;
      current_q <= '0;
      operation_q <= OP_IDLE;
      busy_q <= 1'b0;
    end else begin
      start_q <= '0;
      case (state_q)
        STATE_IDLE: begin
          if (accept) begin
            pending_q <= command_bits;
            busy_q <= 1'b1;
            state_q <= STATE_SELECT;
          end
        end
        STATE_SELECT: begin
          if (pending_q == '0) begin
            busy_q <= 1'b0;
            operation_q <= OP_IDLE;
            current_q <= '0;
            state_q <= STATE_IDLE;
          end else begin
            pending_q <= pending_q & ~next_select;
            start_q <= next_select;
            current_q <= next_select;
            operation_q <= next_index + 3'd1;
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (finish) begin
            state_q <= STATE_SELECT;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign capture_start = start_q[0];
  assign cir_start = start_q[1];
  assign search_start = start_q[2];
  assign track_start = start_q[3];
  assign pulse_start = start_q[4];
  assign demodulate_start = start_q[5];
  assign dump_start = start_q[6];

  // STATUS FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      rejected_q <= 1'b0;
      late_q <= 1'b0;
      done_q <= '0;
    end else if (accept) begin
      rejected_q <= 1'b0;
      late_q <= 1'b0;
      done_q <= '0;
    end else begin
      rejected_q <= rejected_q | command_take;
      late_q <= late_q | capture_late_start | track_late_start | demodulate_late_start;
      if (finish) begin
        done_q <= done_q | current_q;
      end
    end
  end

  assign busy = busy_q;
  assign rejected = rejected_q;
  assign late_start = late_q;
  assign operation = operation_q;
  assign done = done_q;

  // CYCLE COUNTER
  // Zero in the start cycle, so it holds the cycles after start up to and including the done cycle. It stops at all
  // ones, flagged a cycle ahead so the full compare is not in series with the increment.
  assign count_enable = reset | (state_q == STATE_SELECT) | ((state_q == STATE_RUN) & ~count_full_q);

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset | (state_q == STATE_SELECT)) begin
      count_q <= '0;
      count_full_q <= 1'b0;
    end else begin
      count_q <= count_q + 32'd1;
      count_full_q <= (count_q == 32'hFFFF_FFFE);
    end
  end

  // CYCLE COUNTS PER OPERATION
  for (genvar index = 0; index < 7; index++) begin : g_cycles
    logic [31:0] cycles_q;

    assign store_enable[index] = reset | accept | (finish & current_q[index]);

    clock_gate u_cycles_gate (
      .clk(clk),
      .enable(store_enable[index]),
      .test_enable(scan_enable),
      .gated_clk(store_clk[index])
    );

    always_ff @(posedge store_clk[index]) begin
      if (reset | accept) begin
        cycles_q <= '0;
      end else begin
        cycles_q <= count_q;
      end
    end

    assign operation_cycles[32*index+31:32*index] = cycles_q;
  end

endmodule
