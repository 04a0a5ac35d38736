// Read-out of rows M to 47 of R to the prior FIFO. One word is issued a cycle
// while the FIFO has room for every beat in flight, and columns below the
// diagonal and rows at or beyond N come out as zero without a read. For odd M
// a beat pairs the high half of one word with the low half of the next, so the
// beats lag the words by one and the last beat of a row leaves with the first
// word of the next row, or alone after the last word.
module qra_readout
  import qra_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [6:0] rows_total,
  input  logic [5:0] marginal,

  // reads
  output logic read_valid,
  output logic [2:0] read_bank,
  output logic [7:0] read_address,
  input  logic [2*ELEMENT_BITS-1:0] read_word,

  // prior FIFO
  output logic beat_valid,
  output logic [2*ELEMENT_BITS-1:0] beat_data,
  input  logic beat_taken,
  output logic last_beat_taken,

  // work in flight
  output logic busy
);

  // a word arrives three cycles after its issue
  localparam int DELAY = 3;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [4:0] LAST_WORD = 5'(WORDS_PER_ROW - 1);
  localparam logic [5:0] LAST_ROW = 6'(COLUMNS - 1);
  localparam logic [7:0] GROUP_STEP = 8'(WORDS_PER_ROW);

  typedef struct packed {
    logic row_start;
    logic first_issue;
    logic last_issue;
    logic keep_low;
    logic keep_high;
  } word_t;

  logic running;
  logic issuing;
  logic odd_marginal;
  logic [5:0] row;
  logic [4:0] word;
  logic [4:0] start_word;
  logic [7:0] row_base;
  logic row_live;
  logic first_pending;
  logic [COUNT_BITS-1:0] reserved;

  logic issue;
  logic row_done;
  logic [4:0] diagonal_word;
  logic keep_low;
  logic keep_high;
  word_t issued;

  logic [DELAY-1:0] stage_valid;
  word_t [DELAY-1:0] stage_word;
  logic arrived;
  word_t arrival;
  logic [ELEMENT_BITS-1:0] low_half;
  logic [ELEMENT_BITS-1:0] high_half;
  logic [ELEMENT_BITS-1:0] held_half;
  logic flush;

  // issue
  assign issue = issuing && reserved != COUNT_BITS'(FIFO_DEPTH);
  assign row_done = word == LAST_WORD;
  assign diagonal_word = row[5:1];
  assign keep_high = row_live && word >= diagonal_word;
  assign keep_low = row_live && (word > diagonal_word || (word == diagonal_word && !row[0]));

  assign issued = '{
    row_start: word == start_word,
    first_issue: first_pending,
    last_issue: row_done && row == LAST_ROW,
    keep_low: keep_low,
    keep_high: keep_high
  };

  assign read_valid = issue && keep_high;
  assign read_bank = row[2:0];
  assign read_address = row_base + 8'(word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      odd_marginal <= 1'b0;
      row <= '0;
      word <= '0;
      start_word <= '0;
      row_base <= '0;
      row_live <= 1'b0;
      first_pending <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      issuing <= 1'b1;
      odd_marginal <= marginal[0];
      row <= marginal;
      word <= marginal[5:1];
      start_word <= marginal[5:1];
      row_base <= 8'(marginal[5:3]) * GROUP_STEP;
      row_live <= 7'(marginal) < rows_total;
      first_pending <= 1'b1;
    end else begin
      if (last_beat_taken) begin
        running <= 1'b0;
      end
      if (issue) begin
        first_pending <= 1'b0;
        if (row_done) begin
          word <= start_word;
          row <= row + 1'b1;
          if (row[2:0] == 3'(BANKS - 1)) begin
            row_base <= row_base + GROUP_STEP;
          end
          if (7'(row) + 1'b1 == rows_total) begin
            row_live <= 1'b0;
          end
          if (row == LAST_ROW) begin
            issuing <= 1'b0;
          end
        end else begin
          word <= word + 1'b1;
        end
      end
    end
  end

  // Every issued word gives one beat, so the count of words issued and
  // beats not yet taken bounds what the FIFO can ever hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(beat_taken);
    end
  end

  assign last_beat_taken = running && !issuing && beat_taken && reserved == COUNT_BITS'(1);

  // flags wait for the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_word <= '0;
    end else begin
      stage_valid <= {stage_valid[DELAY-2:0], issue};
      stage_word <= {stage_word[DELAY-2:0], issued};
    end
  end

  assign arrived = stage_valid[DELAY-1];
  assign arrival = stage_word[DELAY-1];
  assign low_half = arrival.keep_low ? read_word[ELEMENT_BITS-1:0] : '0;
  assign high_half = arrival.keep_high ? read_word[2*ELEMENT_BITS-1:ELEMENT_BITS] : '0;

  // beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      flush <= 1'b0;
    end else if (!odd_marginal) begin
      beat_valid <= arrived;
      flush <= 1'b0;
    end else if (arrived) begin
      beat_valid <= !(arrival.row_start && arrival.first_issue);
      flush <= arrival.last_issue;
    end else begin
      beat_valid <= flush;
      flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!odd_marginal) begin
      beat_data <= {high_half, low_half};
    end else if (arrived) begin
      if (arrival.row_start) begin
        beat_data <= {{ELEMENT_BITS{1'b0}}, held_half};
      end else begin
        beat_data <= {low_half, held_half};
      end
      held_half <= high_half;
    end else begin
      beat_data <= {{ELEMENT_BITS{1'b0}}, held_half};
    end
  end

  assign busy = running;

  assert property (@(posedge clk) disable iff (!rst_n) reserved <= COUNT_BITS'(FIFO_DEPTH));

endmodule
