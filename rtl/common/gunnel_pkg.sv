package gunnel_pkg;

  // sizes
  localparam int NUM_QUADS = 4;
  localparam int QUAD_CHANNELS = 4;
  localparam int NUM_CHANNELS = NUM_QUADS * QUAD_CHANNELS;
  localparam int SOFT_WIDTH = 10;
  localparam int RS_SYMBOL_WIDTH = 7;
  localparam int RS_BLOCK_SYMBOLS = 128;
  localparam int RS_DATA_SYMBOLS = 122;

  // trellis decoder
  localparam int TRELLIS_STATES = 16;
  localparam int TRACEBACK_DEPTH = 64;
  localparam int DECODE_BLOCK = 32;

  // interleave modes, as carried on sym_mode and in the status registers
  localparam logic [3:0] MODE_128_1 = 4'd0;
  localparam logic [3:0] MODE_64_2 = 4'd1;
  localparam logic [3:0] MODE_32_4 = 4'd2;
  localparam logic [3:0] MODE_16_8 = 4'd3;
  localparam logic [3:0] MODE_8_16 = 4'd4;

endpackage
