// Eight SRAM banks behind one shared set of command registers. Load writes and
// read-out reads may use every cycle. During the passes the reads take the
// cycles of one turn and the write-back the others, so the two never meet. The
// read data of every bank is captured at the macro pins, and the bank of the
// read is selected one cycle later.
module qra_memory
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // load writes
  input  logic load_write,
  input  logic [2:0] load_bank,
  input  logic [7:0] load_address,
  input  logic [2*ELEMENT_BITS-1:0] load_data,

  // read-out reads
  input  logic readout_read,
  input  logic [2:0] readout_bank,
  input  logic [7:0] readout_address,

  // pass reads, taken on read turns
  input  logic pass_read_valid,
  input  logic [2:0] pass_read_bank,
  input  logic [7:0] pass_read_address,
  output logic pass_read_accept,

  // write-back, taken on write turns
  input  logic pass_write_valid,
  input  logic [2:0] pass_write_bank,
  input  logic [7:0] pass_write_address,
  input  logic [2*ELEMENT_BITS-1:0] pass_write_data,
  input  logic pass_write_low,
  output logic pass_write_accept,

  output logic read_turn,
  output logic [2*ELEMENT_BITS-1:0] read_word,

  // memory BIST
  input  logic bist_enable,
  input  logic bist_memory_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic [1:0] bist_mask,
  input  logic bist_compare,
  input  logic bist_clear,
  input  logic [1:0] bist_expected,
  output logic [BANKS-1:0] bist_mismatch,
  output logic [BANKS-1:0] bist_failed
);

  localparam int WORD_BITS = 2 * ELEMENT_BITS;

  logic write_command;
  logic read_command;
  logic [2:0] command_bank;
  logic [7:0] command_address;
  logic [WORD_BITS-1:0] command_data;
  logic command_low;

  logic [BANKS-1:0] bank_enable;
  logic bank_write;
  logic bank_read;
  logic [7:0] bank_address;
  logic [WORD_BITS-1:0] bank_data;
  logic bank_low;
  logic [2:0] access_bank;
  logic [2:0] capture_bank;
  logic [2:0] select_bank;

  logic [BANKS-1:0][WORD_BITS-1:0] macro_data;
  logic [BANKS-1:0][WORD_BITS-1:0] captured;

  // turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else begin
      read_turn <= !read_turn;
    end
  end

  assign pass_read_accept = pass_read_valid && read_turn;
  assign pass_write_accept = pass_write_valid && !read_turn;

  // command select
  assign write_command = load_write || pass_write_accept;
  assign read_command = readout_read || pass_read_accept;

  always_comb begin
    command_bank = pass_write_bank;
    command_address = pass_write_address;
    if (load_write) begin
      command_bank = load_bank;
      command_address = load_address;
    end else if (readout_read) begin
      command_bank = readout_bank;
      command_address = readout_address;
    end else if (pass_read_accept) begin
      command_bank = pass_read_bank;
      command_address = pass_read_address;
    end
  end

  assign command_data = load_write ? load_data : pass_write_data;
  assign command_low = load_write || pass_write_low;

  // command registers, shared by all banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= (write_command || read_command) && command_bank == 3'(b);
      end
      bank_write <= write_command;
      bank_read <= read_command;
    end
  end

  always_ff @(posedge clk) begin
    if (write_command || read_command) begin
      bank_address <= command_address;
      access_bank <= command_bank;
    end
    if (write_command) begin
      bank_data <= command_data;
      bank_low <= command_low;
    end
  end

  // banks, where a row never ends inside a word, so the high half is always written
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qra_sram u_sram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write),
      .read(bank_read),
      .address(bank_address),
      .write_data(bank_data),
      .write_mask({{ELEMENT_BITS{1'b1}}, {ELEMENT_BITS{bank_low}}}),
      .read_data(macro_data[b]),
      .bist_enable(bist_enable),
      .bist_memory_enable(bist_memory_enable),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_mask(bist_mask)
    );

    qra_mbist_compare u_compare (
      .clk(clk),
      .rst_n(rst_n),
      .compare(bist_compare),
      .clear(bist_clear),
      .expected(bist_expected),
      .read_data(captured[b]),
      .mismatch(bist_mismatch[b]),
      .failed(bist_failed[b])
    );
  end

  // The read data goes straight into flops at the macro pins, since the
  // macro's clock-to-output leaves no room for logic in that cycle.
  always_ff @(posedge clk) begin
    captured <= macro_data;
    capture_bank <= access_bank;
    select_bank <= capture_bank;
  end

  assign read_word = captured[select_bank];

  // at most one source a cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({load_write, readout_read, pass_read_accept, pass_write_accept}));

endmodule
