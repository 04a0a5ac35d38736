// AHB-Lite slave on hclk with the registers and the hclk ends of the
// crossings. A start is checked against the sizes, busy and the compute reset
// when its write ends, and an accepted start flips the start toggle, copies
// the sizes for the sequencer and sets the pending flag that holds BUSY until
// the synchronized busy is seen. DONE and the cycle count are taken when the
// synchronized busy falls outside a compute reset. The memory BIST's
// registers work in the same way, with the controller's answer to a START
// clearing their pending flag. The interrupt registers record the end of an
// update, of a test, the entry of the compute domain into reset and each
// refused write that sets STATUS.ERROR, and irq is their enabled OR,
// registered.
module qra_ahb
  import qra_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic compute_reset_n,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // crossings
  output logic start_toggle,
  output logic [23:0] start_sizes,
  input  logic busy,
  input  logic [23:0] update_cycles,

  // memory BIST crossings
  output logic bist_toggle,
  input  logic bist_running,
  input  logic bist_finish_toggle,
  input  logic bist_refuse_toggle,
  input  logic bist_result_fail,
  input  logic [BANKS-1:0] bist_result_banks,
  input  logic bist_result_valid,
  input  logic [2:0] bist_result_bank,
  input  logic [7:0] bist_result_word,
  input  logic [3:0] bist_result_element,

  // interrupt
  output logic irq
);

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SIZES = 10'h002;
  localparam logic [9:0] CONFIG = 10'h003;
  localparam logic [9:0] CYCLES = 10'h004;
  localparam logic [9:0] BIST_CONTROL = 10'h005;
  localparam logic [9:0] BIST_STATUS = 10'h006;
  localparam logic [9:0] BIST_FAIL = 10'h007;
  localparam logic [9:0] IRQ_STATUS = 10'h008;
  localparam logic [9:0] IRQ_ENABLE = 10'h009;

  logic crossing_reset_n;
  logic compute_held;
  logic data_phase;
  logic data_write;
  logic [9:0] data_index;

  logic busy_sync;
  logic busy_seen;
  logic busy_fall;
  logic pending;
  logic done;
  logic error;
  logic [23:0] cycles;
  logic [23:0] sizes;

  logic status_busy;
  logic sizes_legal;
  logic start_write;
  logic start_accept;
  logic sizes_write;

  logic bist_busy_sync;
  logic bist_busy_seen;
  logic bist_rise;
  logic bist_fall;
  logic finish_sync;
  logic finish_seen;
  logic refuse_sync;
  logic refuse_seen;
  logic bist_answered;
  logic bist_refused;
  logic bist_pending;
  logic bist_status_busy;
  logic bist_start_write;
  logic bist_start_accept;
  logic bist_done;
  logic bist_fail;
  logic bist_refused_flag;
  logic [BANKS-1:0] bist_banks;
  logic bist_valid;
  logic [2:0] bist_bank;
  logic [7:0] bist_word;
  logic [3:0] bist_element;
  logic bist_done_set;

  logic compute_reset_sync;
  logic compute_reset_seen;
  logic update_event;
  logic bist_event;
  logic reset_event;
  logic error_event;
  logic [3:0] irq_events;
  logic irq_status_write;
  logic irq_enable_write;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  // Either reset clears the two start toggles, and the compute reset the
  // sizes copy. Every flop that samples the other domain, and every flop that
  // reads one of those, is cleared by hresetn alone, so that a reset of the
  // compute domain cannot clear the two flops of an edge detector some
  // picoseconds apart and make a pulse that a running flop takes.
  assign crossing_reset_n = hresetn && compute_reset_n;

  // compute reset as the slave's logic sees it
  // The synchronizer's copy asserts at any time, so it is registered once and
  // only the register is read. It rises within one hclk edge of rst_n, before
  // any level or toggle that the compute reset clears can have passed its
  // two-flop synchronizer, so every event that the reset makes is ignored,
  // and it falls on the edge after the copy is released.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      compute_held <= 1'b0;
    end else begin
      compute_held <= !compute_reset_n;
    end
  end

  // address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_index <= ahb_haddr[11:2];
    end
  end

  // busy from the compute domain
  qra_sync u_busy_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .d(busy),
    .q(busy_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= busy_sync;
    end
  end

  assign busy_fall = busy_seen && !busy_sync && !compute_held;
  // BUSY holds through the cycle of the fall, so that DONE is set before BUSY
  // reads low and no read sees both clear.
  assign status_busy = (pending || busy_sync || busy_seen) && !compute_held;

  // writes
  assign sizes_legal = sizes[7:0] <= 8'(MAX_PRIOR_ROWS)
                    && sizes[15:8] <= 8'(MAX_FACTOR_ROWS)
                    && sizes[23:16] <= 8'(COLUMNS)
                    && sizes[15:0] != '0;
  assign start_write = data_phase && data_write && data_index == CONTROL && ahb_hwdata[0];
  assign start_accept = start_write && !status_busy && !compute_held && sizes_legal;
  assign sizes_write = data_phase && data_write && data_index == SIZES;

  always_ff @(posedge hclk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      start_toggle <= 1'b0;
    end else if (start_accept) begin
      start_toggle <= !start_toggle;
    end
  end

  // The sequencer samples the copy under the synchronized toggle, and hresetn
  // does not clear it, so a start accepted just before a fabric reset runs
  // with the sizes that were accepted.
  always_ff @(posedge hclk or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      start_sizes <= '0;
    end else if (start_accept) begin
      start_sizes <= sizes;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b0;
    end else if (start_accept) begin
      pending <= 1'b1;
    end else if (busy_sync || compute_held) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      sizes <= '0;
      done <= 1'b0;
      error <= 1'b0;
      cycles <= '0;
    end else begin
      if (sizes_write && !status_busy) begin
        sizes <= ahb_hwdata[23:0];
      end

      if (start_accept) begin
        done <= 1'b0;
      end else if (busy_fall) begin
        done <= 1'b1;
      end

      if (start_accept) begin
        error <= 1'b0;
      end else if (start_write || (sizes_write && status_busy)) begin
        error <= 1'b1;
      end

      // update_cycles has been still since busy fell in the compute domain
      if (busy_fall) begin
        cycles <= update_cycles;
      end
    end
  end

  // memory BIST: test level and answers from the compute domain
  qra_sync u_bist_busy_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .d(bist_running),
    .q(bist_busy_sync)
  );

  qra_sync u_finish_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .d(bist_finish_toggle),
    .q(finish_sync)
  );

  qra_sync u_refuse_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .d(bist_refuse_toggle),
    .q(refuse_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bist_busy_seen <= 1'b0;
      finish_seen <= 1'b0;
      refuse_seen <= 1'b0;
    end else begin
      bist_busy_seen <= bist_busy_sync;
      finish_seen <= finish_sync;
      refuse_seen <= refuse_sync;
    end
  end

  assign bist_rise = bist_busy_sync && !bist_busy_seen && !compute_held;
  assign bist_fall = bist_busy_seen && !bist_busy_sync && !compute_held;
  assign bist_answered = finish_sync != finish_seen && !compute_held;
  assign bist_refused = refuse_sync != refuse_seen && !compute_held;
  assign bist_status_busy = bist_pending || bist_busy_sync || bist_busy_seen;

  assign bist_start_write = data_phase && data_write && data_index == BIST_CONTROL && ahb_hwdata[0];
  assign bist_start_accept = bist_start_write && !bist_status_busy && !compute_held;

  always_ff @(posedge hclk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      bist_toggle <= 1'b0;
    end else if (bist_start_accept) begin
      bist_toggle <= !bist_toggle;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bist_pending <= 1'b0;
    end else if (bist_start_accept) begin
      bist_pending <= 1'b1;
    end else if (bist_answered || bist_refused || compute_held) begin
      bist_pending <= 1'b0;
    end
  end

  // The results are still from the end of a test to the end of the next.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_refused_flag <= 1'b0;
      bist_banks <= '0;
      bist_valid <= 1'b0;
      bist_bank <= '0;
      bist_word <= '0;
      bist_element <= '0;
    end else if (bist_start_accept || bist_rise || compute_held) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_refused_flag <= 1'b0;
      bist_banks <= '0;
      bist_valid <= 1'b0;
      bist_bank <= '0;
      bist_word <= '0;
      bist_element <= '0;
    end else if (bist_refused) begin
      bist_done <= 1'b1;
      bist_fail <= 1'b1;
      bist_refused_flag <= 1'b1;
    end else if (bist_fall || bist_answered) begin
      bist_done <= 1'b1;
      bist_fail <= bist_result_fail;
      bist_refused_flag <= 1'b0;
      bist_banks <= bist_result_banks;
      bist_valid <= bist_result_valid;
      bist_bank <= bist_result_bank;
      bist_word <= bist_result_word;
      bist_element <= bist_result_element;
    end
  end

  // interrupt sources
  // A refused START sets UPDATE as well as ERROR, so firmware that waits on
  // the interrupt also hears of a start that never ran.
  assign update_event = (busy_fall && !start_accept) || (start_write && !start_accept);

  assign bist_done_set = !(bist_start_accept || bist_rise) && (bist_refused || bist_fall || bist_answered);
  assign bist_event = bist_done_set && !bist_done;

  // The slave's copy of the compute reset asserts asynchronously, so it is
  // synchronized again before its fall is taken as an event. The synchronizer
  // and the previous sample start at "in reset", so that only a compute reset
  // that asserts after hresetn has ended sets RESET.
  qra_sync #(
    .RESET_VALUE(1'b0)
  ) u_compute_reset_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .d(compute_reset_n),
    .q(compute_reset_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      compute_reset_seen <= 1'b0;
    end else begin
      compute_reset_seen <= compute_reset_sync;
    end
  end

  assign reset_event = compute_reset_seen && !compute_reset_sync;

  // ERROR is raised in every cycle in which STATUS.ERROR is set: a refused
  // START or a size write refused during an update. An accepted START raises
  // nothing here.
  assign error_event = (start_write && !start_accept) || (sizes_write && status_busy);
  assign irq_events = {error_event, reset_event, bist_event, update_event};

  // interrupt registers
  // An event wins over a write-1-to-clear of the same bit in one cycle, so
  // that no event is lost. For ERROR the two never meet: its event needs a
  // write to CONTROL or SIZES and its clear a write to IRQ_STATUS.
  assign irq_status_write = data_phase && data_write && data_index == IRQ_STATUS;
  assign irq_enable_write = data_phase && data_write && data_index == IRQ_ENABLE;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (irq_status_write) begin
        irq_status <= (irq_status & ~ahb_hwdata[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end

      if (irq_enable_write) begin
        irq_enable <= ahb_hwdata[3:0];
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // reads
  always_comb begin
    ahb_hrdata = '0;
    if (data_phase && !data_write) begin
      case (data_index)
        STATUS: ahb_hrdata = {28'd0, compute_held, error, done, status_busy};
        SIZES: ahb_hrdata = {8'd0, sizes};
        CONFIG: ahb_hrdata = {16'd0, 8'(COLUMNS), 8'(NUM_TILES)};
        CYCLES: ahb_hrdata = {8'd0, cycles};
        // The results clear on the edge after compute_held rises.
        BIST_STATUS: ahb_hrdata = compute_held ? '0 : {16'd0, bist_banks, 4'd0, bist_refused_flag, bist_fail,
                                                       bist_done, bist_status_busy};
        BIST_FAIL: ahb_hrdata = compute_held ? '0 : {bist_valid, 11'd0, bist_element, 5'd0, bist_bank, bist_word};
        IRQ_STATUS: ahb_hrdata = {28'd0, irq_status};
        IRQ_ENABLE: ahb_hrdata = {28'd0, irq_enable};
        default: ahb_hrdata = '0;
      endcase
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
