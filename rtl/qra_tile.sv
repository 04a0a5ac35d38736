// QR array tile: one folded row of the triangular array, holding one row of R.
// The first row of a pass is loaded into R, and every later row is rotated
// against it: the pivot runs through the boundary cell, which updates the
// diagonal, and the other elements through the rotation cell, which updates R
// and sends them on. An unload marker makes the tile feed its R row into the
// rotation pipeline ahead of the marker, and R rows from upstream pass through
// that pipeline unchanged.
module qra_tile
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic in_valid,
  input  logic [ELEMENT_BITS-1:0] in_data,
  input  logic in_first,
  input  logic in_last,
  input  logic [1:0] in_kind,
  output logic out_valid,
  output logic [ELEMENT_BITS-1:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [1:0] out_kind,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int POSITION_BITS = $clog2(COLUMNS);
  localparam logic [ELEMENT_BITS-1:0] ELEMENT_MAX = {1'b0, {(ELEMENT_BITS - 1){1'b1}}};
  localparam logic [ELEMENT_BITS-1:0] ELEMENT_MIN = {1'b1, {(ELEMENT_BITS - 1){1'b0}}};

  logic test_enable;

  logic west_valid;
  logic [ELEMENT_BITS-1:0] west_data;
  logic west_first;
  logic west_last;
  logic [1:0] west_kind;

  logic holding;
  logic loading;
  logic negate;
  logic unloading;
  logic marker_pending;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] last_position;

  logic row_beat;
  logic marker_beat;
  logic row_loads;
  logic load_beat;
  logic pivot_beat;
  logic rotate_beat;
  logic pass_beat;
  logic unload_start;
  logic unload_read;
  logic unload_last;

  logic [COLUMNS-1:0][ELEMENT_BITS-1:0] r_row;
  logic [2**POSITION_BITS-1:0][ELEMENT_BITS-1:0] read_table;
  logic [ELEMENT_BITS-1:0] read_value;
  logic load_negative;
  logic [ELEMENT_BITS-1:0] load_value;

  logic element_start;
  logic [1:0] start_kind;
  logic start_first;
  logic start_last;
  logic [ELEMENT_BITS-1:0] start_a;
  logic [ELEMENT_BITS-1:0] start_b;

  logic element_clk;
  logic element_valid;
  logic element_rotate;
  logic [1:0] element_kind;
  logic element_first;
  logic element_last;
  logic [ELEMENT_BITS-1:0] element_a;
  logic [ELEMENT_BITS-1:0] element_b;

  logic pivot_clk;
  logic pivot_valid;
  logic [ELEMENT_BITS-1:0] pivot_x;
  logic [ELEMENT_BITS-1:0] pivot_y;

  logic [MICRO_ROTATIONS-1:0] directions;
  logic vectored_valid;
  logic [INTERNAL_BITS-1:0] vectored_x;
  logic rotated_valid;
  logic rotated_rotate;
  logic [1:0] rotated_kind;
  logic rotated_first;
  logic rotated_last;
  logic [INTERNAL_BITS-1:0] rotated_a;
  logic [INTERNAL_BITS-1:0] rotated_b;

  logic product_clk;
  logic product_valid;
  logic product_rotate;
  logic [1:0] product_kind;
  logic product_first;
  logic product_last;
  logic [ELEMENT_BITS-1:0] product_kept;
  logic sum_clk;
  logic sum_valid;
  logic sum_rotate;
  logic [1:0] sum_kind;
  logic sum_first;
  logic sum_last;
  logic [ELEMENT_BITS-1:0] sum_kept;
  logic diagonal_product_valid;
  logic diagonal_sum_valid;
  logic [ELEMENT_BITS-1:0] diagonal_result;
  logic [ELEMENT_BITS-1:0] stored_result;
  logic [ELEMENT_BITS-1:0] element_result;

  logic write_back;
  logic [POSITION_BITS-1:0] write_position;
  logic [POSITION_BITS-1:0] write_back_position;
  logic [ELEMENT_BITS-1:0] write_back_value;
  logic [ELEMENT_BITS-1:0] write_value;

  logic out_clk;
  logic [3:0] scan_link;

  assign test_enable = scan_en | test_mode;

  // west registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_kind <= KIND_ROW;
    end else begin
      west_valid <= in_valid;
      west_kind <= in_kind;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= in_data;
    west_first <= in_first;
    west_last <= in_last;
  end

  // beat decode
  assign row_beat = west_valid && west_kind == KIND_ROW;
  assign marker_beat = west_valid && west_kind == KIND_MARKER;
  assign row_loads = west_first ? !holding : loading;
  assign load_beat = row_beat && row_loads;
  assign pivot_beat = row_beat && !row_loads && west_first;
  assign rotate_beat = row_beat && !row_loads && !west_first;
  assign unload_start = marker_beat && holding;
  assign pass_beat = west_valid && !row_beat && !unload_start;
  assign unload_read = unload_start || unloading;
  assign unload_last = unload_read && position == last_position;

  // row state and position count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      unloading <= 1'b0;
      marker_pending <= 1'b0;
      position <= '0;
    end else begin
      if (load_beat && west_first) begin
        holding <= 1'b1;
      end else if (unload_start) begin
        holding <= 1'b0;
      end

      if (unload_read) begin
        position <= unload_last ? '0 : position + 1'b1;
      end else if (row_beat) begin
        position <= west_last ? '0 : position + 1'b1;
      end

      unloading <= unload_read && !unload_last;
      marker_pending <= unload_last;
    end
  end

  // These are written by the first beat of a row before anything reads them,
  // so they need no reset.
  always_ff @(posedge clk) begin
    if (row_beat) begin
      loading <= row_loads;
    end

    if (load_beat && west_first) begin
      negate <= west_data[ELEMENT_BITS-1];
    end

    if (load_beat && west_last) begin
      last_position <= position;
    end
  end

  // load with saturating negation
  assign load_negative = west_first ? west_data[ELEMENT_BITS-1] : negate;

  always_comb begin
    if (!load_negative) begin
      load_value = west_data;
    end else if (west_data == ELEMENT_MIN) begin
      load_value = ELEMENT_MAX;
    end else begin
      load_value = -west_data;
    end
  end

  // read stage
  // Positions past the row read zero, so no input of the mux is undefined.
  assign read_table = (2**POSITION_BITS * ELEMENT_BITS)'(r_row);
  assign read_value = read_table[position];
  assign element_start = rotate_beat || pass_beat || unload_read || marker_pending;

  always_comb begin
    start_a = '0;
    start_b = west_data;
    start_kind = west_kind;
    start_first = west_first;
    start_last = west_last;
    if (unload_read) begin
      start_b = read_value;
      start_kind = KIND_RROW;
      start_first = position == '0;
      start_last = unload_last;
    end else if (marker_pending) begin
      start_b = '0;
      start_kind = KIND_MARKER;
      start_first = 1'b1;
      start_last = 1'b1;
    end else if (rotate_beat) begin
      start_a = read_value;
      start_first = position == POSITION_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      pivot_valid <= 1'b0;
    end else begin
      element_valid <= element_start;
      pivot_valid <= pivot_beat;
    end
  end

  qra_clock_gate u_element_gate (
    .clk(clk),
    .enable(element_start),
    .test_enable(test_enable),
    .gated_clk(element_clk)
  );

  always_ff @(posedge element_clk) begin
    element_rotate <= rotate_beat;
    element_kind <= start_kind;
    element_first <= start_first;
    element_last <= start_last;
    element_a <= start_a;
    element_b <= start_b;
  end

  qra_clock_gate u_pivot_gate (
    .clk(clk),
    .enable(pivot_beat),
    .test_enable(test_enable),
    .gated_clk(pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot_x <= r_row[0];
    pivot_y <= west_data;
  end

  // micro-rotations
  qra_boundary u_boundary (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start_valid(pivot_valid),
    .start_x(pivot_x),
    .start_y(pivot_y),
    .directions(directions),
    .end_valid(vectored_valid),
    .end_x(vectored_x)
  );

  qra_rotator u_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .directions(directions),
    .start_valid(element_valid),
    .start_rotate(element_rotate),
    .start_kind(element_kind),
    .start_first(element_first),
    .start_last(element_last),
    .start_a(element_a),
    .start_b(element_b),
    .end_valid(rotated_valid),
    .end_rotate(rotated_rotate),
    .end_kind(rotated_kind),
    .end_first(rotated_first),
    .end_last(rotated_last),
    .end_a(rotated_a),
    .end_b(rotated_b)
  );

  // gain stages
  qra_gain u_diagonal_gain (
    .clk(clk),
    .test_enable(test_enable),
    .product_enable(vectored_valid),
    .sum_enable(diagonal_product_valid),
    .value(vectored_x),
    .result(diagonal_result)
  );

  qra_gain u_stored_gain (
    .clk(clk),
    .test_enable(test_enable),
    .product_enable(rotated_valid && rotated_rotate),
    .sum_enable(product_valid && product_rotate),
    .value(rotated_a),
    .result(stored_result)
  );

  qra_gain u_element_gain (
    .clk(clk),
    .test_enable(test_enable),
    .product_enable(rotated_valid && rotated_rotate),
    .sum_enable(product_valid && product_rotate),
    .value(rotated_b),
    .result(element_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      diagonal_product_valid <= 1'b0;
      diagonal_sum_valid <= 1'b0;
    end else begin
      product_valid <= rotated_valid;
      sum_valid <= product_valid;
      diagonal_product_valid <= vectored_valid;
      diagonal_sum_valid <= diagonal_product_valid;
    end
  end

  qra_clock_gate u_product_gate (
    .clk(clk),
    .enable(rotated_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  // A passed beat keeps its element beside the gain stages, because the
  // multiply would change it.
  always_ff @(posedge product_clk) begin
    product_rotate <= rotated_rotate;
    product_kind <= rotated_kind;
    product_first <= rotated_first;
    product_last <= rotated_last;
    product_kept <= rotated_b[ELEMENT_BITS:1];
  end

  qra_clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_rotate <= product_rotate;
    sum_kind <= product_kind;
    sum_first <= product_first;
    sum_last <= product_last;
    sum_kept <= product_kept;
  end

  // R write-back
  // Results come back in the order the elements were read, so a count from
  // the diagonal gives the position without carrying it down the pipeline.
  // Every rotated row writes its diagonal first, so the count needs no reset.
  assign write_back = diagonal_sum_valid || (sum_valid && sum_rotate);
  assign write_back_position = diagonal_sum_valid ? '0 : write_position;
  assign write_back_value = diagonal_sum_valid ? diagonal_result : stored_result;

  always_ff @(posedge clk) begin
    if (diagonal_sum_valid) begin
      write_position <= POSITION_BITS'(1);
    end else if (sum_valid && sum_rotate) begin
      write_position <= write_position + 1'b1;
    end
  end

  // R row, one clock gate an entry
  assign write_value = load_beat ? load_value : write_back_value;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_entry
    logic write_enable;
    logic entry_clk;
    logic [ELEMENT_BITS-1:0] entry;

    assign write_enable = (load_beat && position == j) || (write_back && write_back_position == j);

    qra_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_value;
    end

    assign r_row[j] = entry;
  end

  // east registers
  // The flags stay on the free clock so that reset reaches them while the
  // gated clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_kind <= KIND_ROW;
    end else begin
      out_valid <= sum_valid;
      if (sum_valid) begin
        out_first <= sum_first;
        out_last <= sum_last;
        out_kind <= sum_kind;
      end
    end
  end

  qra_clock_gate u_out_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= sum_rotate ? element_result : sum_kept;
  end

  // scan chains, cut between the two latches when the flops are stitched
  for (genvar i = 0; i < 4; i++) begin : g_scan
    qra_lockup u_west_lockup (
      .clk(clk),
      .d(scan_in[i]),
      .q(scan_link[i])
    );

    qra_lockup u_east_lockup (
      .clk(clk),
      .d(scan_link[i]),
      .q(scan_out[i])
    );
  end

  // stream protocol
  assert property (@(posedge clk) disable iff (!rst_n) !(west_valid && (unloading || marker_pending)));
  assert property (@(posedge clk) disable iff (!rst_n) !(west_valid && west_kind == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) !((row_beat || marker_beat) && west_first != (position == '0)));
  assert property (@(posedge clk) disable iff (!rst_n) !((pivot_beat || rotate_beat) && west_last != (position == last_position)));
  assert property (@(posedge clk) disable iff (!rst_n) !(row_beat && !west_last && position == POSITION_BITS'(COLUMNS - 1)));

endmodule
