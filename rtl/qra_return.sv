// Return path from the last tile to the SRAM write port. The stream is
// registered at the east edge, mid-way and at the west end, then packed two
// elements a word. Rotated rows of a pass go to the slots after the tiles'
// own, from the first column after the chain, and the R row of each loading
// tile goes back to its own slot from its own column, so a row that starts on
// an odd column writes its first word with only the high half enabled.
module qra_return
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,

  // stream from the last tile
  input  logic east_valid,
  input  logic [ELEMENT_BITS-1:0] east_data,
  input  logic east_first,
  input  logic east_last,
  input  logic [1:0] east_kind,

  // write-back
  output logic write_valid,
  output logic [2:0] write_bank,
  output logic [7:0] write_address,
  output logic [2*ELEMENT_BITS-1:0] write_data,
  output logic write_low,
  input  logic write_accept,

  output logic rotated_row_written,
  output logic marker_returned,

  // work in flight
  output logic busy
);

  localparam int WRITE_QUEUE = 4;
  localparam int T = NUM_TILES;
  localparam logic [7:0] GROUP_STEP = 8'(WORDS_PER_ROW);
  localparam logic [7:0] TILE_BASE = 8'(NUM_TILES / BANKS * WORDS_PER_ROW);

  typedef struct packed {
    logic [ELEMENT_BITS-1:0] data;
    logic first;
    logic last;
    logic [1:0] kind;
  } beat_t;

  typedef struct packed {
    logic [2:0] bank;
    logic [7:0] address;
    logic [2*ELEMENT_BITS-1:0] data;
    logic low;
    logic rotated_last;
  } word_t;

  logic east_stage_valid;
  beat_t east_stage;
  logic middle_stage_valid;
  beat_t middle_stage;
  logic west_valid;
  beat_t west;

  // Slot s is bank s mod 8 at base (s div 8) x 24. The slot of an R row equals
  // its first column, and so does the first slot of the rotated rows.
  logic [5:0] own_column;
  logic [7:0] own_base;
  logic [5:0] rotated_column;
  logic [7:0] rotated_first_base;
  logic [2:0] rotated_bank;
  logic [7:0] rotated_base;
  logic [3:0] next_pass_bank_sum;

  logic rotated;
  logic element;
  logic marker;
  logic [5:0] column;
  logic [2:0] bank;
  logic [7:0] base;
  logic [5:0] next_column;
  logic [2:0] current_bank;
  logic [7:0] current_base;
  logic [ELEMENT_BITS-1:0] low_half;

  logic word_done;
  word_t packed_word;
  word_t queued_word;
  logic queue_space;
  logic marker_waiting;

  // The three stages are placed at the east edge, mid-way and at the west end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_stage_valid <= 1'b0;
      middle_stage_valid <= 1'b0;
      west_valid <= 1'b0;
    end else begin
      east_stage_valid <= east_valid;
      middle_stage_valid <= east_stage_valid;
      west_valid <= middle_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_stage <= {east_data, east_first, east_last, east_kind};
    middle_stage <= east_stage;
    west <= middle_stage;
  end

  assign rotated = west.kind == KIND_ROW;
  assign element = west_valid && west.kind != KIND_MARKER;
  assign marker = west_valid && west.kind == KIND_MARKER;

  // where the rows of the pass go
  assign next_pass_bank_sum = {1'b0, rotated_column[2:0]} + 4'(T);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_column <= '0;
      own_base <= '0;
      rotated_column <= '0;
      rotated_first_base <= '0;
      rotated_bank <= '0;
      rotated_base <= '0;
    end else if (start) begin
      own_column <= '0;
      own_base <= '0;
      rotated_column <= 6'(T);
      rotated_first_base <= TILE_BASE;
      rotated_bank <= 3'(T % BANKS);
      rotated_base <= TILE_BASE;
    end else if (marker) begin
      // next pass: R rows from slot c + T, rotated rows from slot c + 2T
      own_column <= rotated_column;
      own_base <= rotated_first_base;
      rotated_column <= rotated_column + 6'(T);
      rotated_bank <= 3'(next_pass_bank_sum);
      if (next_pass_bank_sum >= 4'(BANKS)) begin
        rotated_first_base <= rotated_first_base + GROUP_STEP;
        rotated_base <= rotated_first_base + GROUP_STEP;
      end else begin
        rotated_base <= rotated_first_base;
      end
    end else if (element && west.last) begin
      // next slot of the same kind
      if (rotated) begin
        rotated_bank <= rotated_bank + 1'b1;
        if (rotated_bank == 3'(BANKS - 1)) begin
          rotated_base <= rotated_base + GROUP_STEP;
        end
      end else begin
        own_column <= own_column + 1'b1;
        if (own_column[2:0] == 3'(BANKS - 1)) begin
          own_base <= own_base + GROUP_STEP;
        end
      end
    end
  end

  // packing
  always_comb begin
    column = next_column;
    bank = current_bank;
    base = current_base;
    if (west.first) begin
      column = rotated ? rotated_column : own_column;
      bank = rotated ? rotated_bank : own_column[2:0];
      base = rotated ? rotated_base : own_base;
    end
  end

  always_ff @(posedge clk) begin
    if (element) begin
      next_column <= column + 1'b1;
      current_bank <= bank;
      current_base <= base;
      if (!column[0]) begin
        low_half <= west.data;
      end
    end
  end

  assign word_done = element && column[0];
  assign packed_word = '{
    bank: bank,
    address: base + 8'(column[5:1]),
    data: {west.data, low_half},
    low: !west.first,
    rotated_last: rotated && west.last
  };

  // Consecutive R rows can leave the chain back to back, so a row that starts
  // on an odd column may complete a word in the cycle after the last word of
  // the row before it. Words wait in a short queue for their write turns.
  qra_fifo #(
    .WIDTH($bits(word_t)),
    .DEPTH(WRITE_QUEUE)
  ) u_write_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(word_done),
    .push_ready(queue_space),
    .push_data(packed_word),
    .pop_valid(write_valid),
    .pop_ready(write_accept),
    .pop_data(queued_word)
  );

  assign write_bank = queued_word.bank;
  assign write_address = queued_word.address;
  assign write_data = queued_word.data;
  assign write_low = queued_word.low;
  assign rotated_row_written = write_accept && queued_word.rotated_last;

  // The marker is reported once every word ahead of it has been written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_waiting <= 1'b0;
      marker_returned <= 1'b0;
    end else begin
      marker_returned <= 1'b0;
      if (marker) begin
        marker_waiting <= 1'b1;
      end else if (marker_waiting && !write_valid) begin
        marker_waiting <= 1'b0;
        marker_returned <= 1'b1;
      end
    end
  end

  assign busy = east_stage_valid || middle_stage_valid || west_valid || write_valid
             || marker_waiting || marker_returned;

  assert property (@(posedge clk) disable iff (!rst_n) word_done |-> queue_space);

endmodule
