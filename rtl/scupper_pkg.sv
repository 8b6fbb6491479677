// Scupper-VPC package

// Set SCUPPER_LANES to 4 to build at four lanes. Only 2 and 4 are accepted,
// and the released netlists and layouts are built at 2.
`ifndef SCUPPER_LANES
`define SCUPPER_LANES 2
`endif

package scupper_pkg;

  // sizing
  localparam int LANES = `SCUPPER_LANES;
  localparam int TONE_CYCLES = 32 / LANES;

  // stream and block geometry
  localparam int LINES = 16;
  localparam int PARTS = 8;
  localparam int BLOCK_TONES = 32;
  localparam int SYMBOL_BLOCKS = 64;
  localparam int ROW_BITS = 512;
  localparam int WORD_BITS = 128;
  localparam int SCALE_ONE = 32768;

  // input kinds
  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_MASK = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // transport timing between the spine and the partitions, in cycles
  localparam int FILL_LATENCY = 16;
  localparam int DROP_WAIT = 24;
  localparam int PASS_LATENCY = TONE_CYCLES + 15;
  localparam int EMIT_LATENCY = TONE_CYCLES + 8;
  localparam int EMIT_SCALE_READ_LAST = TONE_CYCLES + 14;
  localparam int EMIT_READ_END = 16 * 31 + EMIT_SCALE_READ_LAST + 1;
  localparam int MEASURE_READ_END = 32 * TONE_CYCLES;

  // reset
  localparam int RESET_MIN_CYCLES = 8;

endpackage
