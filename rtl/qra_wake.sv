// Wake set of the compute clock. It runs on the ungated clock and holds every
// flop that must see a request while the rest of the clk domain is stopped:
// the reset synchronizers, the synchronizers of the three start requests with
// a previous sample beside each, and the run enable of the clock gate. A
// request opens the gate in the same cycle in which its pulse reaches the
// consumer, so requests are accepted at the same edge as with a free clock.
// The start synchronizers are cleared by the compute reset alone, and the
// fabric reset only masks their requests.
module qra_wake (
  input  logic clk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,

  // requests
  input  logic start_toggle,
  input  logic bist_toggle,
  input  logic mbist_start,
  output logic start_request,
  output logic bist_request,
  output logic pin_request,

  // resets of the gated logic
  output logic compute_reset_n,
  output logic start_reset_n,
  output logic start_held,

  // gate
  input  logic work_busy,
  output logic gate_enable
);

  localparam int TAIL_BITS = 4;
  localparam logic [TAIL_BITS-1:0] TAIL_LAST = 4'd15;

  logic start_sync;
  logic start_seen;
  logic bist_sync;
  logic bist_seen;
  logic pin_sync;
  logic pin_seen;
  logic request;
  logic run_enable;
  logic [TAIL_BITS-1:0] tail_count;

  // resets
  qra_reset_sync u_compute_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .sync_reset_n(compute_reset_n)
  );

  // Either reset clears the BIST controller's answers to the slave.
  qra_reset_sync u_start_reset (
    .clk(clk),
    .reset_n(rst_n && hresetn),
    .test_mode(test_mode),
    .sync_reset_n(start_reset_n)
  );

  // fabric reset as the clk logic sees it
  // hresetn clears the slave's toggles, and the synchronizers below follow
  // them. The start reset's copy is registered once, and it rises within one
  // clk edge of hresetn, before a toggle that hresetn clears can have passed
  // its two-flop synchronizer, so those changes make no request.
  always_ff @(posedge clk or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      start_held <= 1'b1;
    end else begin
      start_held <= !start_reset_n;
    end
  end

  // update start
  qra_sync u_start_sync (
    .clk(clk),
    .reset_n(compute_reset_n),
    .d(start_toggle),
    .q(start_sync)
  );

  always_ff @(posedge clk or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign start_request = start_sync != start_seen && !start_held;

  // BIST start from BIST_CONTROL
  qra_sync u_bist_sync (
    .clk(clk),
    .reset_n(compute_reset_n),
    .d(bist_toggle),
    .q(bist_sync)
  );

  always_ff @(posedge clk or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      bist_seen <= 1'b0;
    end else begin
      bist_seen <= bist_sync;
    end
  end

  assign bist_request = bist_sync != bist_seen && !start_held;

  // BIST start from the pin
  // The synchronizer and the previous sample reset to 1, so that a level held
  // high through a reset is not taken for a rising edge.
  qra_sync #(
    .RESET_VALUE(1'b1)
  ) u_pin_sync (
    .clk(clk),
    .reset_n(compute_reset_n),
    .d(mbist_start),
    .q(pin_sync)
  );

  always_ff @(posedge clk or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      pin_seen <= 1'b1;
    end else begin
      pin_seen <= pin_sync;
    end
  end

  assign pin_request = pin_sync && !pin_seen;

  // run enable
  // It is set by a request, held while any unit is busy and for 16 edges
  // after, and cleared by the compute reset alone: the fabric reset must not
  // stop an update or a test that goes on.
  assign request = start_request || bist_request || pin_request;

  always_ff @(posedge clk or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      run_enable <= 1'b0;
      tail_count <= '0;
    end else if (request || work_busy) begin
      run_enable <= 1'b1;
      tail_count <= TAIL_LAST;
    end else if (tail_count != '0) begin
      tail_count <= tail_count - 1'b1;
    end else begin
      run_enable <= 1'b0;
    end
  end

  // The pulse itself opens the gate, so that its consumer sees it at the next
  // edge, before run_enable has been set.
  assign gate_enable = run_enable || request;

endmodule
