// QR array parameters
package qra_pkg;

  // tile count, set from the first synthesis
  localparam int NUM_TILES = 6;

  localparam int COLUMNS = 48;
  localparam int MAX_PRIOR_ROWS = 48;
  localparam int MAX_FACTOR_ROWS = 32;
  localparam int MAX_ROWS = MAX_PRIOR_ROWS + MAX_FACTOR_ROWS;
  localparam int WORDS_PER_ROW = COLUMNS / 2;
  localparam int BANKS = 8;

  // element and CORDIC formats
  localparam int ELEMENT_BITS = 16;
  localparam int INTERNAL_BITS = 19;
  localparam int MICRO_ROTATIONS = 16;

  // 1/K of 16 micro-rotations with 16 fraction bits
  localparam logic [15:0] GAIN = 16'd39797;

  // tile latencies in cycles
  localparam int L_PIVOT = 20;
  localparam int L_ELEM = 20;

  // stream kinds
  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_RROW = 2'd2;

endpackage
