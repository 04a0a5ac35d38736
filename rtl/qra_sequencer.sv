// After a start the sequencer writes the N x 24 factor beats into the SRAMs
// and then streams each pass to tile 0, one element a cycle, with row starts
// and the unload marker S apart and the unload gap after the marker. Its
// feeder commands and SRAM reads run five cycles ahead of the stream, and a row
// after pass 0 waits until the return path has written it back. When the last
// marker is back it starts the read-out, and the update ends when the last beat
// is taken.
module qra_sequencer
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start and sizes, held by the AHB slave
  input  logic start_request,
  input  logic [5:0] prior_rows,
  input  logic [5:0] factor_rows,
  input  logic [5:0] marginal_columns,

  // factor port and FIFO
  output logic factor_enable,
  input  logic factor_taken,
  input  logic load_valid,
  output logic load_pop,

  // load writes
  output logic load_write,
  output logic [2:0] load_bank,
  output logic [7:0] load_address,

  // pass reads
  input  logic read_turn,
  output logic pass_read_valid,
  output logic [2:0] pass_read_bank,
  output logic [7:0] pass_read_address,
  input  logic pass_read_accept,

  // feeder commands
  output logic feed_valid,
  output logic feed_marker,
  output logic feed_skip,
  output logic feed_high,
  output logic feed_first,
  output logic feed_last,
  output logic feed_late,

  // return path
  output logic return_start,
  input  logic rotated_row_written,
  input  logic marker_returned,

  // read-out
  output logic readout_start,
  output logic [6:0] rows_total,
  output logic [5:0] marginal,
  input  logic readout_last_beat,

  output logic busy,
  output logic [23:0] update_cycles
);

  localparam int T = NUM_TILES;
  localparam int TILE_BITS = $clog2(NUM_TILES + 1);
  localparam int MIN_SPACING = L_PIVOT > L_ELEM ? L_PIVOT : L_ELEM;
  localparam logic [5:0] LAST_SHORT_TICK = 6'(MIN_SPACING - 1);
  localparam logic [4:0] LAST_WORD = 5'(WORDS_PER_ROW - 1);
  localparam logic [7:0] GROUP_STEP = 8'(WORDS_PER_ROW);
  localparam logic PASS_PARITY_FLIP = NUM_TILES % 2 == 1;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    LOAD,
    ROWS,
    MARK,
    GAP,
    DRAIN,
    READOUT
  } state_t;

  state_t state;
  logic start;
  logic update_end;

  logic [5:0] prior_count;
  logic [5:0] factor_count;

  // load
  logic accepting;
  logic [4:0] accept_beat;
  logic [6:0] accept_rows;
  logic [4:0] write_beat;
  logic [2:0] write_bank;
  logic [7:0] write_base;
  logic [7:0] write_address;
  logic load_done;

  // pass
  logic [5:0] pass_column;
  logic [6:0] pass_rows;
  logic [7:0] pass_base;
  logic [3:0] pass_bank_sum;

  // derived a cycle after the pass registers
  logic pass_odd;
  logic later_pass;
  logic more_passes;
  logic [4:0] first_word;
  logic [5:0] last_tick;
  logic [5:0] period_last;
  logic [TILE_BITS-1:0] loading_tiles;
  logic [5:0] unload_first;
  logic [5:0] row_last_tick;
  logic [5:0] columns_left;
  logic [TILE_BITS-1:0] tiles_with_rows;

  // rows
  logic pass_begin;
  logic [5:0] tick;
  logic [6:0] rows_left;
  logic [2:0] row_bank;
  logic [7:0] row_address;
  logic [6:0] credit;
  logic stall;
  logic advance;
  logic in_row;
  logic row_end;
  logic read_issue;
  logic credit_take;
  logic marker_issue;
  logic [1:0] markers_out;

  // unload gap
  logic [8:0] gap_sum;
  logic [5:0] gap_term;
  logic [TILE_BITS-1:0] gap_tiles;
  logic [8:0] gap_count;

  logic counting;
  logic cycles_step;
  logic cycles_carry;
  logic cycles_full;
  logic [11:0] cycles_low;
  logic [11:0] cycles_high;

  assign start = start_request && !busy;

  // sizes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_count <= '0;
      factor_count <= '0;
      marginal <= '0;
    end else if (start) begin
      prior_count <= prior_rows;
      factor_count <= factor_rows;
      marginal <= marginal_columns;
    end
  end

  // factor port side of the load
  assign factor_enable = accepting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      accept_beat <= '0;
      accept_rows <= '0;
    end else if (state == SETUP) begin
      accepting <= 1'b1;
      accept_beat <= '0;
      accept_rows <= prior_count + factor_count;
    end else if (factor_taken) begin
      if (accept_beat == LAST_WORD) begin
        accept_beat <= '0;
        accept_rows <= accept_rows - 1'b1;
        if (accept_rows == 7'd1) begin
          accepting <= 1'b0;
        end
      end else begin
        accept_beat <= accept_beat + 1'b1;
      end
    end
  end

  // SRAM side of the load, row r to bank r mod 8 at word (r div 8) x 24
  assign load_pop = state == LOAD && load_valid;
  assign load_write = load_pop;
  assign load_bank = write_bank;
  assign load_address = write_address;
  assign load_done = load_pop && write_beat == LAST_WORD && rows_left == 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= '0;
      write_bank <= '0;
      write_base <= '0;
      write_address <= '0;
    end else if (state == SETUP) begin
      write_beat <= '0;
      write_bank <= '0;
      write_base <= '0;
      write_address <= '0;
    end else if (load_pop) begin
      if (write_beat == LAST_WORD) begin
        write_beat <= '0;
        write_bank <= write_bank + 1'b1;
        if (write_bank == 3'(BANKS - 1)) begin
          write_base <= write_base + GROUP_STEP;
          write_address <= write_base + GROUP_STEP;
        end else begin
          write_address <= write_base;
        end
      end else begin
        write_beat <= write_beat + 1'b1;
        write_address <= write_address + 1'b1;
      end
    end
  end

  // pass figures, precomputed so that no long chain sits in one cycle
  assign row_last_tick = {LAST_WORD - pass_column[5:1], 1'b1};
  assign columns_left = 6'(COLUMNS) - pass_column;

  always_comb begin
    tiles_with_rows = TILE_BITS'(T);
    if (pass_rows < 7'(T)) begin
      tiles_with_rows = TILE_BITS'(pass_rows);
    end
    if (columns_left < 6'(tiles_with_rows)) begin
      tiles_with_rows = TILE_BITS'(columns_left);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_odd <= 1'b0;
      later_pass <= 1'b0;
      more_passes <= 1'b0;
      first_word <= '0;
      last_tick <= '0;
      period_last <= '0;
      loading_tiles <= '0;
      unload_first <= '0;
    end else begin
      pass_odd <= pass_column[0];
      later_pass <= pass_column != '0;
      more_passes <= pass_rows > 7'(T) && columns_left > 6'(T);
      first_word <= pass_column[5:1];
      last_tick <= row_last_tick;
      // A row from an odd column spans one half-word more than its length and
      // needs a read every second cycle, so its spacing is rounded up to even.
      period_last <= row_last_tick > LAST_SHORT_TICK ? row_last_tick : LAST_SHORT_TICK;
      loading_tiles <= tiles_with_rows;
      unload_first <= columns_left + 1'b1;
    end
  end

  // row stream
  assign stall = tick == '0 && later_pass && credit == '0;
  assign advance = state == ROWS && !stall;
  assign in_row = tick <= last_tick;
  assign row_end = advance && tick == period_last;
  assign read_issue = advance && in_row && !tick[0];
  assign credit_take = advance && tick == '0 && later_pass;
  assign marker_issue = state == MARK && tick == 6'(pass_odd);

  assign feed_valid = (advance && in_row) || marker_issue;
  assign feed_marker = marker_issue;
  assign feed_skip = pass_odd && tick == '0;
  assign feed_high = tick[0];
  assign feed_first = marker_issue || tick == 6'(pass_odd);
  assign feed_last = marker_issue || tick == last_tick;
  assign feed_late = !read_turn;

  // reads wait here for a read turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_read_valid <= 1'b0;
    end else if (read_issue) begin
      pass_read_valid <= 1'b1;
    end else if (pass_read_accept) begin
      pass_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pass_read_bank <= row_bank;
      pass_read_address <= row_address + 8'(tick[5:1]);
    end
  end

  // The first slot of a pass is its first column, and a pass moves on by T
  // slots, which is at most one bank wrap.
  assign pass_bank_sum = {1'b0, pass_column[2:0]} + 4'(T);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      readout_start <= 1'b0;
      rows_total <= '0;
      pass_column <= '0;
      pass_rows <= '0;
      pass_base <= '0;
      pass_begin <= 1'b0;
      tick <= '0;
      rows_left <= '0;
      row_bank <= '0;
      row_address <= '0;
      gap_count <= '0;
    end else begin
      readout_start <= 1'b0;
      pass_begin <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            state <= SETUP;
          end
        end

        SETUP: begin
          rows_total <= prior_count + factor_count;
          pass_rows <= prior_count + factor_count;
          rows_left <= prior_count + factor_count;
          pass_column <= '0;
          pass_base <= '0;
          row_bank <= '0;
          row_address <= '0;
          tick <= '0;
          state <= LOAD;
        end

        LOAD: begin
          if (load_pop && write_beat == LAST_WORD) begin
            rows_left <= rows_left - 1'b1;
          end
          if (load_done) begin
            rows_left <= pass_rows;
            pass_begin <= 1'b1;
            state <= ROWS;
          end
        end

        ROWS: begin
          if (row_end) begin
            tick <= '0;
            row_bank <= row_bank + 1'b1;
            if (row_bank == 3'(BANKS - 1)) begin
              row_address <= row_address + GROUP_STEP;
            end
            rows_left <= rows_left - 1'b1;
            if (rows_left == 7'd1) begin
              state <= MARK;
            end
          end else if (advance) begin
            tick <= tick + 1'b1;
          end
        end

        MARK: begin
          if (marker_issue) begin
            tick <= '0;
            pass_column <= pass_column + 6'(T);
            pass_rows <= pass_rows - 7'(T);
            if (pass_bank_sum >= 4'(BANKS)) begin
              pass_base <= pass_base + GROUP_STEP;
            end
            gap_count <= gap_sum;
            state <= more_passes ? GAP : DRAIN;
          end else begin
            tick <= tick + 1'b1;
          end
        end

        // The pass figures settle in the first cycles of the gap.
        GAP: begin
          row_bank <= pass_column[2:0];
          row_address <= pass_base + 8'(first_word);
          rows_left <= pass_rows;
          gap_count <= gap_count - 1'b1;
          if (gap_count == 9'd1) begin
            pass_begin <= 1'b1;
            state <= ROWS;
          end
        end

        DRAIN: begin
          if (markers_out == '0) begin
            if (marginal == 6'(COLUMNS)) begin
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              readout_start <= 1'b1;
              state <= READOUT;
            end
          end
        end

        READOUT: begin
          if (readout_last_beat) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign return_start = state == SETUP;

  // The unload gap gives each loading tile k its (L - k) + 1 cycles. It is
  // summed over the first cycles of the pass, less one cycle when the next pass
  // starts on an odd column, because its first command is a skip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_sum <= '0;
      gap_term <= '0;
      gap_tiles <= '0;
    end else if (pass_begin) begin
      gap_sum <= pass_odd ^ PASS_PARITY_FLIP ? '1 : '0;
      gap_term <= unload_first;
      gap_tiles <= loading_tiles;
    end else if (gap_tiles != '0) begin
      gap_sum <= gap_sum + 9'(gap_term);
      gap_term <= gap_term - 1'b1;
      gap_tiles <= gap_tiles - 1'b1;
    end
  end

  // read-after-write count and markers in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      markers_out <= '0;
    end else if (state == SETUP) begin
      credit <= '0;
      markers_out <= '0;
    end else begin
      credit <= credit + 7'(rotated_row_written) - 7'(credit_take);
      markers_out <= markers_out + 2'(marker_issue) - 2'(marker_returned);
    end
  end

  // update_cycles, from the first pass read to the last beat taken. The upper
  // half steps one cycle after the lower half wraps, to keep the carry chain
  // short. That lag is harmless because the count is read well after busy falls.
  assign update_end = (state == DRAIN && markers_out == '0 && marginal == 6'(COLUMNS))
                   || (state == READOUT && readout_last_beat);
  assign cycles_step = counting && !cycles_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycles_carry <= 1'b0;
      cycles_full <= 1'b0;
    end else if (start) begin
      counting <= 1'b0;
      cycles_carry <= 1'b0;
      cycles_full <= 1'b0;
    end else begin
      if (update_end) begin
        counting <= 1'b0;
      end else if (pass_read_accept) begin
        counting <= 1'b1;
      end
      cycles_carry <= cycles_step && cycles_low == '1;
      if (cycles_step && cycles_high == '1 && cycles_low == 12'hffe) begin
        cycles_full <= 1'b1;
      end
    end
  end

  // The count has no reset. The slave loads it up to an hclk cycle after
  // busy falls, and rst_n may come in between, so the compute reset must not
  // clear it. Every start clears it.
  always_ff @(posedge clk) begin
    if (start) begin
      cycles_low <= '0;
      cycles_high <= '0;
    end else begin
      if (cycles_step) begin
        cycles_low <= cycles_low + 1'b1;
      end
      if (cycles_carry) begin
        cycles_high <= cycles_high + 1'b1;
      end
    end
  end

  assign update_cycles = {cycles_high, cycles_low};

  // the figures of the next pass must settle before it starts
  assert property (@(posedge clk) disable iff (!rst_n)
    state == MARK && marker_issue && more_passes |-> gap_sum >= 9'd2);

  // a read waits at most one cycle for its turn
  assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> !pass_read_valid || pass_read_accept);

  // no credit is taken that was not given
  assert property (@(posedge clk) disable iff (!rst_n)
    !(credit == '0 && credit_take && !rotated_row_written));

endmodule
