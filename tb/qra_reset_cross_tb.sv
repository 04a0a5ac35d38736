// Each reset alone against the synchronizer pairs that it clears, one flop of each pair reset late
module qra_reset_cross_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SIZES = 12'h008;
  localparam logic [11:0] REG_CYCLES = 12'h010;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h014;
  localparam logic [11:0] REG_BIST_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;

  // register values
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] BIST_BUSY = 32'h1;
  localparam logic [31:0] BIST_PASSED = 32'h2;
  localparam logic [31:0] BIST_REFUSED = 32'hE;
  localparam logic [31:0] IRQ_UPDATE = 32'h1;
  localparam logic [31:0] IRQ_RESET = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'hF;

  // update sizes: P 2, F 0, M 36, which ends in a few hundred cycles, and P 48, F 32, M 0
  localparam logic [31:0] SMALL_SIZES = 32'h0024_0002;
  localparam int SMALL_BEATS = 48;
  localparam logic [31:0] FULL_SIZES = 32'h0000_2030;
  localparam int FULL_BEATS = 1920;

  localparam real CLK_PERIOD = 7.5;
  localparam real HCLK_PERIOD = 15.0;
  localparam real HCLK_PHASE = 3.3;
  localparam real OUTPUT_DELAY = 1.0;
  localparam real RST_N_MINIMUM = 60.0;
  localparam real HRESETN_MINIMUM = 30.0;
  localparam real RESET_SKEW = 0.060;
  localparam real TIME_LIMIT_NS = 4.0e6;

  localparam int FIRST_OFFSET = -200;
  localparam int LAST_OFFSET = 100;
  localparam int OFFSET_STEP = 10;
  localparam int QUIET_EDGES = 64;
  localparam int BIST_CYCLES = 5636;
  localparam int UPDATE_LIMIT = 20000;
  localparam int MESSAGES_PER_OFFSET = 4;

  // clocks
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // hclk rises 0.45 ns before a rising edge of clk, so no edges meet.
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int clk_edges;

  always @(posedge clk)
    clk_edges++;

  // device under test
  logic factor_valid;
  logic [31:0] factor_data;
  logic factor_ready;
  logic prior_valid;
  logic [31:0] prior_data;
  logic prior_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic test_mode;
  logic scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  qra_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .factor_valid(factor_valid),
    .factor_data(factor_data),
    .factor_ready(factor_ready),
    .prior_valid(prior_valid),
    .prior_data(prior_data),
    .prior_ready(prior_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures, counted by offset
  string run_name;
  int first_offset;
  int last_offset;
  int offset;
  int failures;
  int failed_offsets;
  string failed_list;
  string first_failure;

  function automatic void note(input string message);
    if (failures < MESSAGES_PER_OFFSET)
      $display("%s at %0d ps: %s (clk edge %0d)", run_name, offset, message, clk_edges);
    if (first_failure == "")
      first_failure = $sformatf("%s at %0d ps: %s", run_name, offset, message);
    failures++;
  endfunction

  initial begin
    #(TIME_LIMIT_NS);
    $display("BENCH FAIL %s at %0d ps: watchdog, the run did not end", run_name, offset);
    $error("watchdog");
    $finish;
  end

  // late reset
  // +skew=seen delays the reset of each previous-sample flop, +skew=last
  // that of its synchronizer's last stage, and +skew=none neither. A flop
  // whose value changes away from a rising edge of its own clock, or in the
  // time step in which a reset port falls, was changed by an asynchronous
  // reset. It is forced to its old value for RESET_SKEW and then to the new
  // one before the release, because a released variable keeps the forced
  // value until the next assignment, and the reset branch assigns nothing
  // while the reset stays low.
  string skew;
  int late_resets;
  realtime hclk_edge;
  realtime clk_edge;
  realtime reset_fall;

  always @(posedge hclk)
    hclk_edge = $realtime;

  always @(posedge clk)
    clk_edge = $realtime;

  always @(negedge rst_n or negedge hresetn)
    reset_fall = $realtime;

`define QRA_LATE_RESET(FLOP, EDGE, TARGET) \
  initial begin \
    logic previous; \
    logic next; \
    previous = FLOP; \
    forever begin \
      @(FLOP); \
      next = FLOP; \
      if (skew == TARGET && !$isunknown(previous) && !$isunknown(next) && \
          ($realtime != EDGE || $realtime == reset_fall)) begin \
        force FLOP = previous; \
        #(RESET_SKEW); \
        force FLOP = next; \
        release FLOP; \
        late_resets++; \
      end \
      previous = FLOP; \
    end \
  end

  `QRA_LATE_RESET(dut.u_ahb.busy_seen, hclk_edge, "seen")
  `QRA_LATE_RESET(dut.u_ahb.bist_busy_seen, hclk_edge, "seen")
  `QRA_LATE_RESET(dut.u_ahb.finish_seen, hclk_edge, "seen")
  `QRA_LATE_RESET(dut.u_ahb.refuse_seen, hclk_edge, "seen")
  `QRA_LATE_RESET(dut.u_ahb.compute_reset_seen, hclk_edge, "seen")
  `QRA_LATE_RESET(dut.u_wake.start_seen, clk_edge, "seen")
  `QRA_LATE_RESET(dut.u_wake.bist_seen, clk_edge, "seen")
  `QRA_LATE_RESET(dut.u_wake.pin_seen, clk_edge, "seen")

  `QRA_LATE_RESET(dut.u_ahb.u_busy_sync.q, hclk_edge, "last")
  `QRA_LATE_RESET(dut.u_ahb.u_bist_busy_sync.q, hclk_edge, "last")
  `QRA_LATE_RESET(dut.u_ahb.u_finish_sync.q, hclk_edge, "last")
  `QRA_LATE_RESET(dut.u_ahb.u_refuse_sync.q, hclk_edge, "last")
  `QRA_LATE_RESET(dut.u_ahb.u_compute_reset_sync.q, hclk_edge, "last")
  `QRA_LATE_RESET(dut.u_wake.u_start_sync.q, clk_edge, "last")
  `QRA_LATE_RESET(dut.u_wake.u_bist_sync.q, clk_edge, "last")
  `QRA_LATE_RESET(dut.u_wake.u_pin_sync.q, clk_edge, "last")

`undef QRA_LATE_RESET

  // factor and prior ports
  // A beat is offered in every cycle, so an update that nobody started
  // would take beats at once.
  int beats_owed;
  int beats_taken;
  bit stray_beats;

  assign factor_valid = 1'b1;
  assign prior_ready = 1'b1;

  always @(negedge clk)
    factor_data = {4'h0, 12'(beats_taken * 37 + 5), 4'h0, 12'(beats_taken * 91 + 11)};

  // monitors, at every edge of the ungated clk
  // Each START that the bench writes owes one request pulse, and each pulse
  // of an update START owes one rise of the sequencer's busy. Either reset
  // drops what is still owed.
  bit monitor_on;
  int update_requests_owed;
  int bist_requests_owed;
  bit busy_owed;
  bit running_owed;
  logic busy_level;
  logic running_level;

  always @(negedge rst_n or negedge hresetn) begin
    update_requests_owed = 0;
    bist_requests_owed = 0;
    busy_owed = 0;
    running_owed = 0;
  end

  always @(negedge rst_n)
    beats_owed = 0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (factor_ready !== 1'b0) begin
        if (factor_ready !== 1'b1 || beats_owed == 0) begin
          if (!stray_beats)
            note($sformatf("factor_ready %b outside the load of an update that the bench started", factor_ready));
          stray_beats = 1;
        end else begin
          beats_owed--;
          beats_taken++;
        end
      end

      if (dut.u_sequencer.busy === 1'b1 && busy_level !== 1'b1 && !busy_owed)
        note("u_sequencer.busy rose without a start");
      if (dut.u_sequencer.busy === 1'b1 && busy_level !== 1'b1)
        busy_owed = 0;
      if (dut.u_mbist.running === 1'b1 && running_level !== 1'b1 && !running_owed)
        note("u_mbist.running rose without a start");
      if (dut.u_mbist.running === 1'b1 && running_level !== 1'b1)
        running_owed = 0;

      if (dut.u_wake.start_request !== 1'b0) begin
        if (dut.u_wake.start_request !== 1'b1 || update_requests_owed == 0)
          note($sformatf("u_wake.start_request %b with no update START written", dut.u_wake.start_request));
        else begin
          update_requests_owed--;
          busy_owed = 1;
        end
      end
      if (dut.u_wake.bist_request !== 1'b0) begin
        if (dut.u_wake.bist_request !== 1'b1 || bist_requests_owed == 0)
          note($sformatf("u_wake.bist_request %b with no BIST_CONTROL START written", dut.u_wake.bist_request));
        else begin
          bist_requests_owed--;
          running_owed = 1;
        end
      end
      if (dut.u_wake.pin_request !== 1'b0)
        note($sformatf("u_wake.pin_request %b with mbist_start held low", dut.u_wake.pin_request));
    end
    busy_level = dut.u_sequencer.busy;
    running_level = dut.u_mbist.running;
  end

  // AHB-Lite master
  // One transfer at a time: the address phase starts just after an hclk
  // edge, and the task returns just after the edge that ends the data phase.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(posedge hclk);
    #(OUTPUT_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;

    @(posedge hclk);
    #(OUTPUT_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'h0;

    @(negedge hclk);
    read_data = ahb_hrdata;
    @(posedge hclk);
    #(OUTPUT_DELAY);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      note($sformatf("%s %08h, expected %08h", name, value, expected));
  endtask

  task automatic clear_interrupts();
    write_register(REG_IRQ_STATUS, IRQ_ALL);
    expect_register("IRQ_STATUS after its clear", REG_IRQ_STATUS, 32'h0);
  endtask

  // updates and tests
  task automatic start_update(input logic [31:0] sizes, input int beats);
    write_register(REG_SIZES, sizes);
    beats_owed = beats;
    write_register(REG_CONTROL, 32'h1);
    update_requests_owed++;
  endtask

  task automatic wait_done(input string where);
    logic [31:0] value;
    int deadline;
    deadline = clk_edges + UPDATE_LIMIT;
    do begin
      read_register(REG_STATUS, value);
      if (clk_edges > deadline) begin
        note($sformatf("%s: no DONE, STATUS %08h", where, value));
        return;
      end
    end while (value !== STATUS_DONE);
    if (beats_owed != 0)
      note($sformatf("%s: DONE with %0d factor beats not taken", where, beats_owed));
  endtask

  task automatic run_update(input logic [31:0] sizes, input int beats, output logic [31:0] cycles);
    start_update(sizes, beats);
    wait_done("update before the reset");
    read_register(REG_CYCLES, cycles);
    if (cycles === 32'h0)
      note("CYCLES 0 after an update");
  endtask

  task automatic start_test();
    write_register(REG_BIST_CONTROL, 32'h1);
    bist_requests_owed++;
  endtask

  task automatic finish_test();
    logic [31:0] value;
    int deadline;
    repeat (BIST_CYCLES) @(posedge clk);
    deadline = clk_edges + 64;
    do begin
      read_register(REG_BIST_STATUS, value);
      if (clk_edges > deadline)
        break;
    end while (value[0] !== 1'b0);
    if (value !== BIST_PASSED)
      note($sformatf("BIST_STATUS %08h after a test, expected %08h", value, BIST_PASSED));
  endtask

  task automatic expect_running(input string where);
    if (dut.u_sequencer.busy !== 1'b1)
      note($sformatf("bench: the update ended before %s", where));
  endtask

  // resets
  // Both resets, for a clean start of each offset, fall just after a clk
  // edge and rise together just after an hclk edge.
  task automatic both_resets();
    logic [31:0] value;
    @(posedge clk);
    #(OUTPUT_DELAY);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RST_N_MINIMUM);
    @(posedge hclk);
    #(OUTPUT_DELAY);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    beats_owed = 0;
  endtask

  // rst_n alone at its minimum, falling OFFSET ps from a rising edge of hclk
  task automatic compute_reset_at(input int offset_ps);
    @(posedge hclk);
    #(HCLK_PERIOD + offset_ps / 1000.0);
    rst_n = 1'b0;
    #(RST_N_MINIMUM);
    rst_n = 1'b1;
  endtask

  // hresetn alone, falling OFFSET ps from a rising edge of clk and rising
  // just after the second hclk edge that follows, as the fabric releases it
  task automatic fabric_reset_at(input int offset_ps);
    realtime fall;
    @(posedge clk);
    #(CLK_PERIOD + offset_ps / 1000.0);
    hresetn = 1'b0;
    fall = $realtime;
    repeat (2) @(posedge hclk);
    #(OUTPUT_DELAY);
    if ($realtime - fall < HRESETN_MINIMUM)
      note($sformatf("bench: hresetn low for %.3f ns only", $realtime - fall));
    hresetn = 1'b1;
  endtask

  task automatic settle();
    repeat (QUIET_EDGES) @(posedge clk);
  endtask

  // scenarios
  // rst_n during an update, after an earlier one has loaded CYCLES
  task automatic rst_n_update();
    logic [31:0] cycles;
    run_update(SMALL_SIZES, SMALL_BEATS, cycles);
    start_update(FULL_SIZES, FULL_BEATS);
    repeat (8) @(posedge hclk);
    expect_register("STATUS during the update", REG_STATUS, STATUS_BUSY);
    clear_interrupts();
    expect_running("rst_n");
    compute_reset_at(offset);
    settle();
    expect_register("STATUS", REG_STATUS, 32'h0);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_RESET);
    expect_register("CYCLES", REG_CYCLES, cycles);
    expect_register("BIST_STATUS", REG_BIST_STATUS, 32'h0);
  endtask

  // rst_n while idle, the finish toggle at 1 from a test run to its end
  task automatic rst_n_finished_test();
    start_test();
    finish_test();
    clear_interrupts();
    compute_reset_at(offset);
    settle();
    expect_register("STATUS", REG_STATUS, 32'h0);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_RESET);
    expect_register("CYCLES", REG_CYCLES, 32'h0);
    expect_register("BIST_STATUS", REG_BIST_STATUS, 32'h0);
  endtask

  // rst_n while idle, the refusal toggle at 1 from a START refused by an update
  task automatic rst_n_refused_test();
    logic [31:0] cycles;
    start_update(SMALL_SIZES, SMALL_BEATS);
    repeat (4) @(posedge hclk);
    start_test();
    wait_done("update with a refused test");
    expect_register("BIST_STATUS after the refusal", REG_BIST_STATUS, BIST_REFUSED);
    read_register(REG_CYCLES, cycles);
    clear_interrupts();
    compute_reset_at(offset);
    settle();
    expect_register("STATUS", REG_STATUS, STATUS_DONE);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_RESET);
    expect_register("CYCLES", REG_CYCLES, cycles);
    expect_register("BIST_STATUS", REG_BIST_STATUS, 32'h0);
  endtask

  // rst_n with a test running
  task automatic rst_n_running_test();
    start_test();
    repeat (16) @(posedge hclk);
    expect_register("BIST_STATUS during the test", REG_BIST_STATUS, BIST_BUSY);
    clear_interrupts();
    compute_reset_at(offset);
    settle();
    expect_register("STATUS", REG_STATUS, 32'h0);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_RESET);
    expect_register("CYCLES", REG_CYCLES, 32'h0);
    expect_register("BIST_STATUS", REG_BIST_STATUS, 32'h0);
  endtask

  task automatic expect_fabric_reset_values();
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
    expect_register("STATUS", REG_STATUS, 32'h0);
    expect_register("SIZES", REG_SIZES, 32'h0);
    expect_register("CYCLES", REG_CYCLES, 32'h0);
    expect_register("BIST_STATUS", REG_BIST_STATUS, 32'h0);
  endtask

  // hresetn while idle, the start toggle at 1 from an update run to its end
  task automatic hresetn_finished_update();
    logic [31:0] cycles;
    run_update(SMALL_SIZES, SMALL_BEATS, cycles);
    clear_interrupts();
    fabric_reset_at(offset);
    expect_fabric_reset_values();
    settle();
    expect_fabric_reset_values();
  endtask

  // hresetn while idle, the BIST toggle at 1 from a test run to its end
  task automatic hresetn_finished_test();
    start_test();
    finish_test();
    clear_interrupts();
    fabric_reset_at(offset);
    expect_fabric_reset_values();
    settle();
    expect_fabric_reset_values();
  endtask

  // hresetn during an update, which goes on and ends
  task automatic hresetn_running_update();
    start_update(SMALL_SIZES, SMALL_BEATS);
    repeat (2) @(posedge hclk);
    clear_interrupts();
    expect_running("hresetn");
    fabric_reset_at(offset);
    expect_register("SIZES", REG_SIZES, 32'h0);
    wait_done("update with hresetn");
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_UPDATE);
    expect_register("CYCLES", REG_CYCLES, {8'h0, dut.update_cycles});
    if (dut.update_cycles === 24'h0)
      note("update_cycles 0 after the update");
    expect_register("BIST_STATUS", REG_BIST_STATUS, 32'h0);
    settle();
    expect_register("STATUS after the update", REG_STATUS, STATUS_DONE);
  endtask

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 6'h0;
    mbist_start = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    monitor_on = 0;
    first_offset = FIRST_OFFSET;
    last_offset = LAST_OFFSET;
    if ($value$plusargs("offset_ps=%d", first_offset))
      last_offset = first_offset;
    offset = first_offset;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "rst_n_update";
    if (!$value$plusargs("skew=%s", skew))
      skew = "seen";
    if (skew != "seen" && skew != "last" && skew != "none") begin
      $display("BENCH FAIL unknown skew %s", skew);
      $error("unknown skew");
      $finish;
    end

    for (offset = first_offset; offset <= last_offset; offset += OFFSET_STEP) begin
      int late_before;
      failures = 0;
      stray_beats = 0;
      both_resets();
      monitor_on = 1;
      late_before = late_resets;
      case (run_name)
        "rst_n_update": rst_n_update();
        "rst_n_finished_test": rst_n_finished_test();
        "rst_n_refused_test": rst_n_refused_test();
        "rst_n_running_test": rst_n_running_test();
        "hresetn_finished_update": hresetn_finished_update();
        "hresetn_finished_test": hresetn_finished_test();
        "hresetn_running_update": hresetn_running_update();
        default: begin
          $display("BENCH FAIL unknown test %s", run_name);
          $error("unknown test");
          $finish;
        end
      endcase
      monitor_on = 0;
      $display("%s at %0d ps: %0d failures, %0d late resets", run_name, offset, failures, late_resets - late_before);
      if (failures > 0) begin
        failed_offsets++;
        failed_list = $sformatf("%s %0d", failed_list, offset);
      end
    end

    $display("%s with skew %s: %0d of %0d offsets failed%s", run_name, skew, failed_offsets,
             (last_offset - first_offset) / OFFSET_STEP + 1, failed_offsets > 0 ? {" (ps):", failed_list} : "");
    if (failed_offsets > 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("%0d offsets failed", failed_offsets);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
