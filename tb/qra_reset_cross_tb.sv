// Each reset alone against the synchronizer pairs that it clears and against the ends of an update and a test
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
  localparam logic [11:0] REG_BIST_FAIL = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;

  // register values
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] BIST_BUSY = 32'h1;
  localparam logic [31:0] BIST_PASSED = 32'h2;
  localparam logic [31:0] BIST_REFUSED = 32'hE;
  localparam logic [31:0] IRQ_UPDATE = 32'h1;
  localparam logic [31:0] IRQ_BIST = 32'h2;
  localparam logic [31:0] IRQ_RESET = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'hF;

  // update sizes: P 2, F 0, M 36, which ends in a few hundred cycles, and P 48, F 32, M 0
  localparam logic [31:0] SMALL_SIZES = 32'h0024_0002;
  localparam int SMALL_BEATS = 48;
  localparam logic [31:0] FULL_SIZES = 32'h0000_2030;
  localparam int FULL_BEATS = 1920;
  // P 1, F 0, M 47: the update whose end rst_n meets, with a count other than SMALL_SIZES'
  localparam logic [31:0] END_SIZES = 32'h002F_0001;
  localparam int END_BEATS = 24;

  localparam real CLK_PERIOD = 7.5;
  localparam real HCLK_PERIOD = 15.0;
  localparam real HCLK_PHASE = 3.3;
  localparam real OUTPUT_DELAY = 1.0;
  localparam real RST_N_MINIMUM = 60.0;
  localparam real HRESETN_MINIMUM = 30.0;
  localparam real RESET_SKEW = 0.060;
  localparam real STEP_LIMIT_NS = 1.0e6;

  localparam int FIRST_OFFSET = -200;
  localparam int LAST_OFFSET = 100;
  localparam int OFFSET_STEP = 10;
  localparam int QUIET_EDGES = 64;
  localparam int BIST_CYCLES = 5636;
  localparam int UPDATE_LIMIT = 20000;
  localparam int MESSAGES_PER_OFFSET = 4;

  // sweeps about an edge of the design
  // A reset acts in RTL at its fall and at the clock edges after it, and a
  // late flop 60 ps after it, so the outcome can change only where the fall
  // crosses an edge or comes 60 ps before one. Those bands are swept in 10 ps
  // steps and the rest of the window in 500 ps steps, which keeps the runs
  // with a memory test inside the target's time.
  localparam int HCLK_PS = int'(HCLK_PERIOD * 1000.0);
  localparam int CLK_PS = int'(CLK_PERIOD * 1000.0);
  localparam int HCLK_RISE_PS = int'((HCLK_PHASE + HCLK_PERIOD / 2.0) * 1000.0);
  localparam int CLK_RISE_PS = int'(CLK_PERIOD / 2.0 * 1000.0);
  localparam int SWEEP_STEP = 10;
  localparam int EDGE_BAND = 100;
  localparam int COARSE_STEP = 500;

  // stuck-at-1 cell of the failing memory
  localparam int FAULT_BANK = 5;
  localparam int FAULT_WORD = 77;
  localparam int FAULT_BIT = 9;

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
  int offsets[$];
  int offset;
  bit reference;
  int steps_done;
  int failures;
  int failed_offsets;
  string failed_list;
  string first_failure;

  function automatic string step_name();
    return reference ? "reference run" : $sformatf("at %0d ps", offset);
  endfunction

  function automatic void note(input string message);
    if (failures < MESSAGES_PER_OFFSET)
      $display("%s %s: %s (clk edge %0d)", run_name, step_name(), message, clk_edges);
    if (first_failure == "")
      first_failure = $sformatf("%s %s: %s", run_name, step_name(), message);
    failures++;
  endfunction

  // The watchdog fires when no offset ends within STEP_LIMIT_NS.
  initial begin
    int steps_before;
    forever begin
      steps_before = steps_done;
      #(STEP_LIMIT_NS);
      if (steps_done == steps_before) begin
        $display("BENCH FAIL %s %s: watchdog, the run did not end", run_name, step_name());
        $error("watchdog");
        $finish;
      end
    end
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
  // would take beats at once. The data count from each START, so that every
  // offset loads the same rows and sends the same prior beats.
  int beats_owed;
  int beats_taken;
  bit stray_beats;
  logic [31:0] prior_beats[$];

  assign factor_valid = 1'b1;
  assign prior_ready = 1'b1;

  always @(negedge clk)
    factor_data = {4'h0, 12'(beats_taken * 37 + 5), 4'h0, 12'(beats_taken * 91 + 11)};

  always @(posedge clk)
    if (prior_valid === 1'b1)
      prior_beats.push_back(prior_data);

  // monitors, at every edge of the ungated clk
  // Each START that the bench writes owes one request pulse, and each pulse
  // of an update START owes one rise of the sequencer's busy. Either reset
  // drops what is still owed, except that a start waiting in clk for a
  // test may still run after hresetn, so with waiting_start set hresetn
  // keeps the rise that its pulse owes. A pin request is not checked while
  // the compute reset is asserted: with pin_seen cleared late, rst_n falling
  // 10 to 50 ps before a clk edge makes a pin_request pulse, but nothing
  // that it reaches can change while that reset is asserted, and the running
  // check would show a test that it started.
  bit monitor_on;
  int update_requests_owed;
  int bist_requests_owed;
  bit busy_owed;
  bit running_owed;
  bit waiting_start;
  int busy_rises;
  logic busy_level;
  logic running_level;

  always @(negedge rst_n or negedge hresetn) begin
    update_requests_owed = 0;
    bist_requests_owed = 0;
    running_owed = 0;
    if (!rst_n || !waiting_start)
      busy_owed = 0;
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
      if (dut.u_sequencer.busy === 1'b1 && busy_level !== 1'b1) begin
        busy_owed = 0;
        busy_rises++;
      end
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
      if (dut.u_wake.pin_request !== 1'b0 && dut.u_wake.compute_reset_n !== 1'b0)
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
    beats_taken = 0;
    prior_beats.delete();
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

  // edges of a run without the reset
  // Every offset starts at an hclk edge after both resets, and from there
  // the bench and the design repeat the same edges, so these marks, in ps
  // after that start, hold for every offset of a scenario.
  realtime origin;
  int busy_taken_at;
  int done_set_at;
  int level_taken_at;
  int level_seen_at;
  int answer_taken_at;
  int answer_seen_at;
  int test_end_at;

  function automatic int since_origin();
    return int'(($realtime - origin) * 1000.0);
  endfunction

  task automatic clear_marks();
    busy_taken_at = -1;
    done_set_at = -1;
    level_taken_at = -1;
    level_seen_at = -1;
    answer_taken_at = -1;
    answer_seen_at = -1;
    test_end_at = -1;
  endtask

  always @(negedge dut.u_ahb.busy_sync)
    if (busy_taken_at < 0)
      busy_taken_at = since_origin();

  always @(posedge dut.u_ahb.done)
    if (done_set_at < 0)
      done_set_at = since_origin();

  always @(negedge dut.u_ahb.bist_busy_sync)
    if (level_taken_at < 0)
      level_taken_at = since_origin();

  always @(negedge dut.u_ahb.bist_busy_seen)
    if (level_seen_at < 0)
      level_seen_at = since_origin();

  always @(dut.u_ahb.finish_sync)
    if (answer_taken_at < 0)
      answer_taken_at = since_origin();

  always @(dut.u_ahb.finish_seen)
    if (answer_seen_at < 0)
      answer_seen_at = since_origin();

  always @(negedge dut.u_mbist.running)
    if (test_end_at < 0)
      test_end_at = since_origin();

  // sweep plan
  // Offsets count from reference_at, an edge of the reference run. A reset
  // after boundary must give the late outcome and one before it the early
  // outcome, and one exactly at it may give either.
  bit about_edge;
  int reference_at;
  int boundary;
  int late_steps;
  int early_steps;

  // distance to the nearest rising edge of either clock
  function automatic int edge_distance(input int at);
    longint absolute;
    int hclk_phase;
    int clk_phase;
    absolute = longint'(origin * 1000.0) + at;
    hclk_phase = int'((absolute - HCLK_RISE_PS) % HCLK_PS);
    clk_phase = int'((absolute - CLK_RISE_PS) % CLK_PS);
    hclk_phase = hclk_phase < HCLK_PS - hclk_phase ? hclk_phase : HCLK_PS - hclk_phase;
    clk_phase = clk_phase < CLK_PS - clk_phase ? clk_phase : CLK_PS - clk_phase;
    return hclk_phase < clk_phase ? hclk_phase : clk_phase;
  endfunction

  task automatic plan_sweep(input int first, input int last);
    if (edge_distance(reference_at) != 0)
      note($sformatf("bench: the reference edge at %0d ps is %0d ps from a clock edge", reference_at,
                     edge_distance(reference_at)));
    offsets.delete();
    for (int step = first; step <= last; step += SWEEP_STEP)
      if (step % COARSE_STEP == 0 || edge_distance(reference_at + step) <= EDGE_BAND)
        offsets.push_back(step);
  endtask

  string outcome;

  function automatic void count_outcome(input bit late, input string name);
    outcome = {name, ", "};
    if (late)
      late_steps++;
    else
      early_steps++;
    if (late && offset < boundary)
      note("late outcome from a reset before the boundary");
    if (!late && offset > boundary)
      note("early outcome from a reset after the boundary");
  endfunction

  task automatic wait_for(input int at);
    realtime stop_at;
    stop_at = origin + at / 1000.0;
    if (stop_at < $realtime)
      note($sformatf("bench: the scenario is %.3f ns past its reset", $realtime - stop_at));
    else
      #(stop_at - $realtime);
  endtask

  // rst_n alone at its minimum, falling at the offset from the reference edge
  task automatic compute_reset_at_reference();
    wait_for(reference_at + offset);
    rst_n = 1'b0;
    #(RST_N_MINIMUM);
    rst_n = 1'b1;
  endtask

  // hresetn alone, falling at the offset from the reference edge and rising
  // just after the first hclk edge that leaves it 2 hclk cycles low
  task automatic fabric_reset_at_reference();
    wait_for(reference_at + offset);
    hresetn = 1'b0;
    #(HRESETN_MINIMUM - OUTPUT_DELAY);
    @(posedge hclk);
    #(OUTPUT_DELAY);
    hresetn = 1'b1;
  endtask

  // rst_n about the end of an update
  // The swept update follows one of other sizes, so that CYCLES holds a
  // count to lose. Offsets count from the edge at which the busy
  // synchronizer's last stage takes the fall, and DONE and CYCLES would be
  // taken at the next.
  logic [31:0] earlier_cycles;
  logic [31:0] end_cycles;

  task automatic rst_n_update_end();
    logic [31:0] cycles_before;
    logic [31:0] status;
    logic [31:0] interrupts;
    logic [31:0] cycles;
    run_update(SMALL_SIZES, SMALL_BEATS, cycles_before);
    clear_interrupts();
    start_update(END_SIZES, END_BEATS);
    clear_marks();

    if (reference) begin
      earlier_cycles = cycles_before;
      wait_done("update without a reset");
      read_register(REG_CYCLES, end_cycles);
      expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_UPDATE);
      if (end_cycles === 32'h0 || end_cycles === earlier_cycles)
        note($sformatf("bench: CYCLES %0d after the swept update and %0d before", end_cycles, earlier_cycles));
      if (busy_taken_at < 0 || done_set_at - busy_taken_at != HCLK_PS)
        note($sformatf("busy's fall taken at %0d ps and DONE set at %0d ps, expected one hclk period apart",
                       busy_taken_at, done_set_at));
      return;
    end

    if (cycles_before !== earlier_cycles)
      note($sformatf("CYCLES %0d after the first update, %0d in the reference run", cycles_before, earlier_cycles));
    compute_reset_at_reference();
    settle();
    read_register(REG_STATUS, status);
    read_register(REG_IRQ_STATUS, interrupts);
    read_register(REG_CYCLES, cycles);
    if (status === STATUS_DONE) begin
      count_outcome(1, "DONE");
      if (interrupts !== (IRQ_UPDATE | IRQ_RESET))
        note($sformatf("DONE with IRQ_STATUS %08h, expected %08h", interrupts, IRQ_UPDATE | IRQ_RESET));
      if (cycles !== end_cycles)
        note($sformatf("DONE with CYCLES %0d, the update's count is %0d", cycles, end_cycles));
    end else if (status === 32'h0) begin
      count_outcome(0, "no DONE");
      if (interrupts !== IRQ_RESET)
        note($sformatf("no DONE, IRQ_STATUS %08h, expected %08h", interrupts, IRQ_RESET));
      if (cycles !== cycles_before)
        note($sformatf("no DONE, CYCLES %0d, before the reset %0d", cycles, cycles_before));
    end else
      note($sformatf("STATUS %08h after the reset, expected DONE or 0", status));
  endtask

  // memory with a stuck-at-1 cell, rewritten between clk edges
  bit memory_fault;

  always @(negedge clk)
    if (memory_fault)
      dut.u_memory.g_bank[FAULT_BANK].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_WORD][FAULT_BIT] = 1'b1;

  // the slave's BIST result, at every falling edge of hclk
  // compute_held hides the fields from reads from the first hclk edge after
  // rst_n falls and clears them at the next, so a load spoiled by rst_n shows
  // only in the fields themselves. DONE must never stand beside fields other
  // than the reference run's.
  bit watch_results;
  bit result_loaded;
  logic [25:0] reference_result;
  logic [31:0] reference_status;

  function automatic logic [25:0] slave_result();
    return {dut.u_ahb.bist_fail, dut.u_ahb.bist_refused_flag, dut.u_ahb.bist_banks, dut.u_ahb.bist_valid,
            dut.u_ahb.bist_bank, dut.u_ahb.bist_word, dut.u_ahb.bist_element};
  endfunction

  always @(negedge hclk)
    if (watch_results && dut.u_ahb.bist_done === 1'b1) begin
      if (reference && !result_loaded)
        reference_result = slave_result();
      else if (slave_result() !== reference_result)
        note($sformatf("the slave holds DONE with result fields %07h, the test's are %07h", slave_result(),
                       reference_result));
      result_loaded = 1;
    end

  // BIST_STATUS in every hclk cycle until the time given, in ps after the
  // start of the offset
  int done_reads;

  task automatic watch_bist_status(input int stop_at);
    logic [31:0] value;
    @(posedge hclk);
    #(OUTPUT_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = REG_BIST_STATUS;
    @(posedge hclk);
    do begin
      @(negedge hclk);
      value = ahb_hrdata;
      if (value[1] === 1'b1)
        done_reads++;
      if ($isunknown(value) || (value[1] === 1'b1 && value[31:1] !== reference_status[31:1]))
        note($sformatf("BIST_STATUS %08h, expected 0, BUSY or %08h", value, reference_status));
      @(posedge hclk);
    end while (since_origin() < stop_at);
    #(OUTPUT_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    #(OUTPUT_DELAY);
  endtask

  // rst_n about the end of a test on a failing memory
  // Offsets count from the first edge at which the slave's synchronizer
  // takes the fall of the test level or the finish toggle. The result is
  // loaded at the next edge.
  int test_last;

  task automatic rst_n_test_end();
    logic [31:0] value;
    logic [31:0] interrupts;
    memory_fault = 1;
    result_loaded = 0;
    watch_results = 1;
    start_test();
    clear_marks();

    if (reference) begin
      repeat (BIST_CYCLES) @(posedge clk);
      do
        read_register(REG_BIST_STATUS, reference_status);
      while (reference_status[0] !== 1'b0);
      if (reference_status !== {16'h0, 8'(1 << FAULT_BANK), 8'h06})
        note($sformatf("bench: BIST_STATUS %08h, the stuck cell does not fail bank %0d alone", reference_status,
                       FAULT_BANK));
      read_register(REG_BIST_FAIL, value);
      if (value[31] !== 1'b1 || value[10:0] !== {3'(FAULT_BANK), 8'(FAULT_WORD)})
        note($sformatf("bench: BIST_FAIL %08h, expected the stuck cell's bank %0d and word %0d", value, FAULT_BANK,
                       FAULT_WORD));
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b1)
        note($sformatf("mbist_done %b and mbist_fail %b after a failing test", mbist_done, mbist_fail));
      expect_register("IRQ_STATUS", REG_IRQ_STATUS, IRQ_BIST);
      if (level_taken_at < 0 || answer_taken_at < 0 || level_seen_at < 0 || answer_seen_at < 0)
        note("bench: the slave did not take the end of the test");
      watch_results = 0;
      memory_fault = 0;
      return;
    end

    done_reads = 0;
    fork
      compute_reset_at_reference();
      begin
        wait_for(reference_at - 2 * HCLK_PS);
        watch_bist_status(reference_at + test_last + 2 * HCLK_PS);
      end
    join
    settle();
    watch_results = 0;
    memory_fault = 0;
    read_register(REG_IRQ_STATUS, interrupts);
    count_outcome(result_loaded, $sformatf("%s, %0d reads of DONE", result_loaded ? "result loaded" : "no result",
                                           done_reads));
    if (interrupts !== (result_loaded ? IRQ_BIST | IRQ_RESET : IRQ_RESET))
      note($sformatf("IRQ_STATUS %08h %s a result load", interrupts, result_loaded ? "after" : "without"));
    expect_register("BIST_STATUS", REG_BIST_STATUS, 32'h0);
    expect_register("BIST_FAIL", REG_BIST_FAIL, 32'h0);
    expect_register("STATUS", REG_STATUS, 32'h0);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      note($sformatf("mbist_done %b and mbist_fail %b after rst_n", mbist_done, mbist_fail));
  endtask

  // hresetn about the end of a test for which an update START waits
  // Offsets count from the clk edge at which the test ends. The waiting
  // start is taken at that edge unless start_held is already set, so it is
  // dropped when hresetn falls before the clk edge ahead of it.
  logic [31:0] waiting_cycles;
  logic [31:0] waiting_prior[$];
  int waiting_edges;

  task automatic hresetn_waiting_update();
    logic [31:0] status;
    logic [31:0] interrupts;
    start_test();
    repeat (16) @(posedge hclk);
    waiting_start = 1;
    busy_rises = 0;
    start_update(SMALL_SIZES, SMALL_BEATS);
    expect_register("STATUS with the update waiting", REG_STATUS, STATUS_BUSY);
    clear_marks();

    if (reference) begin
      wait_done("update after the test");
      waiting_edges = (since_origin() - test_end_at) / CLK_PS;
      read_register(REG_CYCLES, waiting_cycles);
      waiting_prior = prior_beats;
      if (waiting_cycles === 32'h0 || waiting_prior.size() == 0 || busy_rises != 1)
        note($sformatf("bench: CYCLES %0d, %0d prior beats and %0d busy rises after the update",
                       waiting_cycles, waiting_prior.size(), busy_rises));
      if (test_end_at < 0)
        note("bench: the test did not end");
      waiting_start = 0;
      return;
    end

    fabric_reset_at_reference();
    repeat (3) @(posedge hclk);
    expect_register("SIZES after the reset", REG_SIZES, 32'h0);
    read_register(REG_STATUS, status);
    if (status === STATUS_BUSY) begin
      count_outcome(1, "update ran");
      wait_done("update after the reset");
      read_register(REG_IRQ_STATUS, interrupts);
      if ((interrupts & IRQ_UPDATE) == 0 || (interrupts & ~(IRQ_UPDATE | IRQ_BIST)) != 0)
        note($sformatf("IRQ_STATUS %08h after the update", interrupts));
      expect_register("CYCLES", REG_CYCLES, waiting_cycles);
      if (busy_rises != 1)
        note($sformatf("u_sequencer.busy rose %0d times", busy_rises));
      if (prior_beats != waiting_prior)
        note($sformatf("%0d prior beats, other than the %0d of the reference run", prior_beats.size(),
                       waiting_prior.size()));
    end else if (status === 32'h0) begin
      count_outcome(0, "start dropped");
      repeat (waiting_edges) @(posedge clk);
      if (busy_rises != 0 || beats_taken != 0 || prior_beats.size() != 0)
        note($sformatf("dropped start: %0d busy rises, %0d factor and %0d prior beats", busy_rises, beats_taken,
                       prior_beats.size()));
      expect_register("STATUS after the dropped start", REG_STATUS, 32'h0);
      expect_register("CYCLES", REG_CYCLES, 32'h0);
    end else
      note($sformatf("STATUS %08h after the reset, expected BUSY or 0", status));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      note($sformatf("mbist_done %b and mbist_fail %b after the test", mbist_done, mbist_fail));
    waiting_start = 0;
  endtask

  task automatic run_scenario();
    case (run_name)
      "rst_n_update": rst_n_update();
      "rst_n_finished_test": rst_n_finished_test();
      "rst_n_refused_test": rst_n_refused_test();
      "rst_n_running_test": rst_n_running_test();
      "hresetn_finished_update": hresetn_finished_update();
      "hresetn_finished_test": hresetn_finished_test();
      "hresetn_running_update": hresetn_running_update();
      "rst_n_update_end": rst_n_update_end();
      "rst_n_test_end": rst_n_test_end();
      "hresetn_waiting_update": hresetn_waiting_update();
      default: begin
        $display("BENCH FAIL unknown test %s", run_name);
        $error("unknown test");
        $finish;
      end
    endcase
  endtask

  // reference run and window of a sweep about an edge
  task automatic plan_from_reference();
    about_edge = 1;
    reference = 1;
    failures = 0;
    both_resets();
    origin = $realtime;
    monitor_on = 1;
    run_scenario();
    monitor_on = 0;
    steps_done++;

    case (run_name)
      "rst_n_update_end": begin
        reference_at = busy_taken_at;
        boundary = 0;
        plan_sweep(-HCLK_PS, done_set_at - busy_taken_at + HCLK_PS);
        $display("%s reference run: busy's fall taken at %0d ps, DONE set at %0d ps, CYCLES %0d (before: %0d)",
                 run_name, busy_taken_at, done_set_at, end_cycles, earlier_cycles);
      end
      "rst_n_test_end": begin
        reference_at = level_taken_at < answer_taken_at ? level_taken_at : answer_taken_at;
        boundary = 0;
        test_last = (level_seen_at > answer_seen_at ? level_seen_at : answer_seen_at) - reference_at;
        plan_sweep(-HCLK_PS, test_last + HCLK_PS);
        $display("%s reference run: test level taken at %0d ps and loaded at %0d ps", run_name, level_taken_at,
                 level_seen_at);
        $display("%s reference run: finish toggle taken at %0d ps and seen at %0d ps", run_name, answer_taken_at,
                 answer_seen_at);
        $display("%s reference run: BIST_STATUS %08h, result fields %07h", run_name, reference_status,
                 reference_result);
      end
      "hresetn_waiting_update": begin
        reference_at = test_end_at;
        boundary = -CLK_PS;
        plan_sweep(boundary - HCLK_PS, boundary + 3 * CLK_PS);
        $display("%s reference run: test ends at %0d ps, CYCLES %0d, %0d prior beats",
                 run_name, test_end_at, waiting_cycles, waiting_prior.size());
      end
      default: ;
    endcase
    reference = 0;
    if (failures > 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("reference run failed");
      $finish;
    end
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
    if (!$value$plusargs("test=%s", run_name))
      run_name = "rst_n_update";
    if (!$value$plusargs("skew=%s", skew))
      skew = "seen";
    if (skew != "seen" && skew != "last" && skew != "none") begin
      $display("BENCH FAIL unknown skew %s", skew);
      $error("unknown skew");
      $finish;
    end

    if (run_name == "rst_n_update_end" || run_name == "rst_n_test_end" || run_name == "hresetn_waiting_update")
      plan_from_reference();
    else
      for (int step = FIRST_OFFSET; step <= LAST_OFFSET; step += OFFSET_STEP)
        offsets.push_back(step);
    if ($value$plusargs("offset_ps=%d", offset))
      offsets = '{offset};

    foreach (offsets[index]) begin
      int late_before;
      offset = offsets[index];
      failures = 0;
      stray_beats = 0;
      outcome = "";
      both_resets();
      origin = $realtime;
      monitor_on = 1;
      late_before = late_resets;
      run_scenario();
      monitor_on = 0;
      steps_done++;
      $display("%s at %0d ps: %s%0d failures, %0d late resets", run_name, offset, outcome, failures,
               late_resets - late_before);
      if (failures > 0) begin
        failed_offsets++;
        failed_list = $sformatf("%s %0d", failed_list, offset);
      end
    end

    // A sweep about an edge must meet both outcomes, or its window missed the edge.
    if (about_edge && offsets.size() > 1 && (late_steps == 0 || early_steps == 0)) begin
      failed_offsets++;
      first_failure = $sformatf("%s: %0d offsets with the late outcome and %0d with the early, expected both",
                                run_name, late_steps, early_steps);
    end
    if (about_edge)
      $display("%s: %0d offsets with the late outcome, %0d with the early", run_name, late_steps, early_steps);

    $display("%s with skew %s: %0d of %0d offsets failed%s", run_name, skew, failed_offsets, offsets.size(),
             failed_list != "" ? {" (ps):", failed_list} : "");
    if (failed_offsets > 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("%0d offsets failed", failed_offsets);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
