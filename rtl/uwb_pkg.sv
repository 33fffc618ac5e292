// Sizes and codes shared by the analyzer units.
package uwb_pkg;

  // SIZING
  localparam int LANES = 24;  // correlator lanes, a multiple of 4 from 24 to 48
  localparam int PASSES = (1024 + LANES - 1) / LANES;

  // FRAME AND BUFFERS
  localparam int SYMBOL_CYCLES = 1240;
  localparam int WINDOW_WORDS = 2048;
  localparam int CIR_TAPS = 1024;

  // READ LATENCIES
  localparam int CAPTURE_READ_LATENCY = 3;
  localparam int CIR_READ_LATENCY = 3;
  localparam int SOFT_READ_LATENCY = 3;

  // OPERATIONS
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_CAPTURE = 3'd1;
  localparam logic [2:0] OP_CIR = 3'd2;
  localparam logic [2:0] OP_SEARCH = 3'd3;
  localparam logic [2:0] OP_TRACK = 3'd4;
  localparam logic [2:0] OP_PULSE = 3'd5;
  localparam logic [2:0] OP_DEMODULATE = 3'd6;
  localparam logic [2:0] OP_DUMP = 3'd7;

  // RECORD TYPES
  localparam logic [3:0] RECORD_CIR = 4'd1;
  localparam logic [3:0] RECORD_SOFT = 4'd2;
  localparam logic [3:0] RECORD_CAPTURE = 4'd3;
  localparam logic [3:0] RECORD_FINGERS = 4'd4;
  localparam logic [3:0] RECORD_PULSE = 4'd5;
  localparam logic [3:0] RECORD_ABORT = 4'd15;

endpackage
