// QR array top level: SRAM banks, pass sequencer, feeder, tile chain, return
// path, read-out, memory BIST, the two streaming ports and the AHB-Lite
// slave. The slave runs on hclk and everything else on clk, joined by the
// start toggles, the busy levels and the held sizes, cycle count and BIST
// results. The slave also drives the interrupt. All of clk but the wake set
// runs on clk_run, which the run gate stops between updates and tests.
module qra_top
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // factor rows
  input  logic factor_valid,
  input  logic [31:0] factor_data,
  output logic factor_ready,

  // prior rows
  output logic prior_valid,
  output logic [31:0] prior_data,
  input  logic prior_ready,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // interrupt
  output logic irq,

  // memory BIST
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  localparam int WORD_BITS = 2 * ELEMENT_BITS;
  localparam int FIFO_DEPTH = 8;

  // resets
  logic compute_reset_n;
  logic compute_reset_hclk_n;
  logic start_reset_n;
  logic start_held;

  qra_reset_sync u_compute_reset_hclk (
    .clk(hclk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .sync_reset_n(compute_reset_hclk_n)
  );

  // AHB slave and crossings
  logic start_toggle;
  logic start_request;
  logic [23:0] sizes;
  logic busy;
  logic [23:0] update_cycles;
  logic update_start;

  logic bist_toggle;
  logic bist_request;
  logic pin_request;
  logic bist_running;
  logic bist_finish_toggle;
  logic bist_refuse_toggle;
  logic bist_result_fail;
  logic [BANKS-1:0] bist_result_banks;
  logic bist_result_valid;
  logic [2:0] bist_result_bank;
  logic [7:0] bist_result_word;
  logic [3:0] bist_result_element;

  qra_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .compute_reset_n(compute_reset_hclk_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .start_toggle(start_toggle),
    .start_sizes(sizes),
    .busy(busy),
    .update_cycles(update_cycles),
    .bist_toggle(bist_toggle),
    .bist_running(bist_running),
    .bist_finish_toggle(bist_finish_toggle),
    .bist_refuse_toggle(bist_refuse_toggle),
    .bist_result_fail(bist_result_fail),
    .bist_result_banks(bist_result_banks),
    .bist_result_valid(bist_result_valid),
    .bist_result_bank(bist_result_bank),
    .bist_result_word(bist_result_word),
    .bist_result_element(bist_result_element),
    .irq(irq)
  );

  // wake set and run gate
  // Everything of clk but the wake set is clocked by clk_run. The gate opens
  // for a request pulse in the cycle before its consumer samples it, and
  // stays open while any unit has work and for 16 edges after.
  logic work_busy;
  logic feeder_busy;
  logic return_busy;
  logic readout_busy;
  logic gate_enable;
  logic clk_run;

  qra_wake u_wake (
    .clk(clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .start_toggle(start_toggle),
    .bist_toggle(bist_toggle),
    .mbist_start(mbist_start),
    .start_request(start_request),
    .bist_request(bist_request),
    .pin_request(pin_request),
    .compute_reset_n(compute_reset_n),
    .start_reset_n(start_reset_n),
    .start_held(start_held),
    .work_busy(work_busy),
    .gate_enable(gate_enable)
  );

  qra_clock_gate u_run_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en || test_mode),
    .gated_clk(clk_run)
  );

  // factor FIFO
  logic factor_enable;
  logic factor_space;
  logic factor_taken;
  logic load_valid;
  logic load_pop;
  logic [WORD_BITS-1:0] load_data;

  assign factor_ready = factor_enable && factor_space;
  assign factor_taken = factor_valid && factor_ready;

  qra_fifo #(
    .WIDTH(WORD_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_factor_fifo (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .push_valid(factor_valid && factor_enable),
    .push_ready(factor_space),
    .push_data(factor_data),
    .pop_valid(load_valid),
    .pop_ready(load_pop),
    .pop_data(load_data)
  );

  // sequencer
  logic load_write;
  logic [2:0] load_bank;
  logic [7:0] load_address;
  logic read_turn;
  logic pass_read_valid;
  logic [2:0] pass_read_bank;
  logic [7:0] pass_read_address;
  logic pass_read_accept;
  logic feed_valid;
  logic feed_marker;
  logic feed_skip;
  logic feed_high;
  logic feed_first;
  logic feed_last;
  logic feed_late;
  logic return_start;
  logic rotated_row_written;
  logic marker_returned;
  logic readout_start;
  logic [6:0] rows_total;
  logic [5:0] marginal;
  logic readout_last_beat;

  qra_sequencer u_sequencer (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .start_request(update_start),
    .prior_rows(sizes[5:0]),
    .factor_rows(sizes[13:8]),
    .marginal_columns(sizes[21:16]),
    .factor_enable(factor_enable),
    .factor_taken(factor_taken),
    .load_valid(load_valid),
    .load_pop(load_pop),
    .load_write(load_write),
    .load_bank(load_bank),
    .load_address(load_address),
    .read_turn(read_turn),
    .pass_read_valid(pass_read_valid),
    .pass_read_bank(pass_read_bank),
    .pass_read_address(pass_read_address),
    .pass_read_accept(pass_read_accept),
    .feed_valid(feed_valid),
    .feed_marker(feed_marker),
    .feed_skip(feed_skip),
    .feed_high(feed_high),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_late(feed_late),
    .return_start(return_start),
    .rotated_row_written(rotated_row_written),
    .marker_returned(marker_returned),
    .readout_start(readout_start),
    .rows_total(rows_total),
    .marginal(marginal),
    .readout_last_beat(readout_last_beat),
    .busy(busy),
    .update_cycles(update_cycles)
  );

  // memory
  logic readout_read;
  logic [2:0] readout_bank;
  logic [7:0] readout_address;
  logic pass_write_valid;
  logic [2:0] pass_write_bank;
  logic [7:0] pass_write_address;
  logic [WORD_BITS-1:0] pass_write_data;
  logic pass_write_low;
  logic pass_write_accept;
  logic [WORD_BITS-1:0] read_word;

  logic bist_enable;
  logic bist_memory_enable;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_address;
  logic bist_data;
  logic [1:0] bist_mask;
  logic bist_compare;
  logic bist_clear;
  logic [1:0] bist_expected;
  logic [BANKS-1:0] bist_mismatch;
  logic [BANKS-1:0] bist_failed;

  qra_memory u_memory (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .load_write(load_write),
    .load_bank(load_bank),
    .load_address(load_address),
    .load_data(load_data),
    .readout_read(readout_read),
    .readout_bank(readout_bank),
    .readout_address(readout_address),
    .pass_read_valid(pass_read_valid),
    .pass_read_bank(pass_read_bank),
    .pass_read_address(pass_read_address),
    .pass_read_accept(pass_read_accept),
    .pass_write_valid(pass_write_valid),
    .pass_write_bank(pass_write_bank),
    .pass_write_address(pass_write_address),
    .pass_write_data(pass_write_data),
    .pass_write_low(pass_write_low),
    .pass_write_accept(pass_write_accept),
    .read_turn(read_turn),
    .read_word(read_word),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_expected(bist_expected),
    .bist_mismatch(bist_mismatch),
    .bist_failed(bist_failed)
  );

  // memory BIST
  qra_mbist u_mbist (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .start_reset_n(start_reset_n),
    .start_held(start_held),
    .test_enable(scan_en || test_mode),
    .pin_request(pin_request),
    .register_request(bist_request),
    .update_request(start_request),
    .update_busy(busy),
    .update_start(update_start),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask),
    .compare(bist_compare),
    .compare_clear(bist_clear),
    .expected(bist_expected),
    .mismatch(bist_mismatch),
    .failed(bist_failed),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .running(bist_running),
    .finish_toggle(bist_finish_toggle),
    .refuse_toggle(bist_refuse_toggle),
    .result_fail(bist_result_fail),
    .result_banks(bist_result_banks),
    .result_valid(bist_result_valid),
    .result_bank(bist_result_bank),
    .result_word(bist_result_word),
    .result_element(bist_result_element)
  );

  // tile chain
  logic [NUM_TILES:0] stream_valid;
  logic [NUM_TILES:0][ELEMENT_BITS-1:0] stream_data;
  logic [NUM_TILES:0] stream_first;
  logic [NUM_TILES:0] stream_last;
  logic [NUM_TILES:0][1:0] stream_kind;
  logic [NUM_TILES:0][3:0] scan_chain;

  qra_feeder u_feeder (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .feed_valid(feed_valid),
    .feed_marker(feed_marker),
    .feed_skip(feed_skip),
    .feed_high(feed_high),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_late(feed_late),
    .read_word(read_word),
    .tile_valid(stream_valid[0]),
    .tile_data(stream_data[0]),
    .tile_first(stream_first[0]),
    .tile_last(stream_last[0]),
    .tile_kind(stream_kind[0]),
    .busy(feeder_busy)
  );

  assign scan_chain[0] = scan_in[3:0];

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    qra_tile u_tile (
      .clk(clk_run),
      .rst_n(compute_reset_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .in_valid(stream_valid[k]),
      .in_data(stream_data[k]),
      .in_first(stream_first[k]),
      .in_last(stream_last[k]),
      .in_kind(stream_kind[k]),
      .out_valid(stream_valid[k+1]),
      .out_data(stream_data[k+1]),
      .out_first(stream_first[k+1]),
      .out_last(stream_last[k+1]),
      .out_kind(stream_kind[k+1]),
      .scan_in(scan_chain[k]),
      .scan_out(scan_chain[k+1])
    );
  end

  // The top's own chains are stitched after placement.
  assign scan_out = {2'b00, scan_chain[NUM_TILES]};

  // return path
  qra_return u_return (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .start(return_start),
    .east_valid(stream_valid[NUM_TILES]),
    .east_data(stream_data[NUM_TILES]),
    .east_first(stream_first[NUM_TILES]),
    .east_last(stream_last[NUM_TILES]),
    .east_kind(stream_kind[NUM_TILES]),
    .write_valid(pass_write_valid),
    .write_bank(pass_write_bank),
    .write_address(pass_write_address),
    .write_data(pass_write_data),
    .write_low(pass_write_low),
    .write_accept(pass_write_accept),
    .rotated_row_written(rotated_row_written),
    .marker_returned(marker_returned),
    .busy(return_busy)
  );

  // read-out and prior FIFO
  logic beat_valid;
  logic [WORD_BITS-1:0] beat_data;
  logic beat_taken;
  logic prior_space;

  qra_readout #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_readout (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .start(readout_start),
    .rows_total(rows_total),
    .marginal(marginal),
    .read_valid(readout_read),
    .read_bank(readout_bank),
    .read_address(readout_address),
    .read_word(read_word),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_taken(beat_taken),
    .last_beat_taken(readout_last_beat),
    .busy(readout_busy)
  );

  assign beat_taken = prior_valid && prior_ready;

  qra_fifo #(
    .WIDTH(WORD_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_prior_fifo (
    .clk(clk_run),
    .rst_n(compute_reset_n),
    .push_valid(beat_valid),
    .push_ready(prior_space),
    .push_data(beat_data),
    .pop_valid(prior_valid),
    .pop_ready(prior_ready),
    .pop_data(prior_data)
  );

  // Work in the tiles lies between the feeder and the return path, and the
  // sequencer stays busy until every marker of the update has come back.
  assign work_busy = busy || bist_running || load_valid || feeder_busy || return_busy || readout_busy
                  || prior_valid;

  // the read-out issues only what the prior FIFO has room for
  assert property (@(posedge clk_run) disable iff (!compute_reset_n) beat_valid |-> prior_space);

endmodule
