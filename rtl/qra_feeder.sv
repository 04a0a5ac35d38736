// Feeder of tile 0. The sequencer issues one command a cycle, five cycles
// before the element is due at the tile, and the command waits in a delay
// line for its SRAM word. A low half is taken from the word as it arrives and
// the high half is kept for the next cycle. A read that the turns pushed one
// cycle early is taken from a copy of the word delayed by one cycle.
module qra_feeder
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // commands from the sequencer
  input  logic feed_valid,
  input  logic feed_marker,
  input  logic feed_skip,
  input  logic feed_high,
  input  logic feed_first,
  input  logic feed_last,
  input  logic feed_late,

  input  logic [2*ELEMENT_BITS-1:0] read_word,

  // stream into tile 0
  output logic tile_valid,
  output logic [ELEMENT_BITS-1:0] tile_data,
  output logic tile_first,
  output logic tile_last,
  output logic [1:0] tile_kind,

  // work in flight
  output logic busy
);

  localparam int DELAY = 5;

  typedef struct packed {
    logic marker;
    logic skip;
    logic high;
    logic first;
    logic last;
    logic late;
  } command_t;

  logic [DELAY-1:0] stage_valid;
  command_t [DELAY-1:0] stage_command;
  command_t due;
  logic due_valid;

  logic [2*ELEMENT_BITS-1:0] word_late;
  logic [2*ELEMENT_BITS-1:0] word;
  logic [ELEMENT_BITS-1:0] high_half;

  // command delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_command <= '0;
    end else begin
      stage_valid <= {stage_valid[DELAY-2:0], feed_valid};
      stage_command <= {stage_command[DELAY-2:0], {feed_marker, feed_skip, feed_high, feed_first, feed_last, feed_late}};
    end
  end

  assign due_valid = stage_valid[DELAY-1];
  assign due = stage_command[DELAY-1];

  // word of the due command
  always_ff @(posedge clk) begin
    word_late <= read_word;
  end

  assign word = due.late ? word_late : read_word;

  always_ff @(posedge clk) begin
    if (due_valid && !due.marker && !due.high) begin
      high_half <= word[2*ELEMENT_BITS-1:ELEMENT_BITS];
    end
  end

  // tile 0 input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_first <= 1'b0;
      tile_last <= 1'b0;
      tile_kind <= KIND_ROW;
    end else begin
      tile_valid <= due_valid && !due.skip;
      tile_first <= due_valid && due.first;
      tile_last <= due_valid && due.last;
      tile_kind <= due.marker ? KIND_MARKER : KIND_ROW;
    end
  end

  always_ff @(posedge clk) begin
    if (due_valid) begin
      if (due.marker) begin
        tile_data <= '0;
      end else if (due.high) begin
        tile_data <= high_half;
      end else begin
        tile_data <= word[ELEMENT_BITS-1:0];
      end
    end
  end

  assign busy = |stage_valid || tile_valid;

endmodule
