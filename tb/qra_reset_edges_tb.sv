// Compute reset as the AHB slave sees it, edge by edge, at the ports
module qra_reset_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SIZES = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;

  // register values
  localparam logic [31:0] STATUS_IDLE = 32'h0;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_ERROR = 32'h4;
  localparam logic [31:0] STATUS_RESET = 32'h8;
  localparam logic [31:0] IRQ_NONE = 32'h0;
  localparam logic [31:0] IRQ_UPDATE = 32'h1;
  localparam logic [31:0] IRQ_RESET = 32'h4;
  localparam logic [31:0] IRQ_ERROR = 32'h8;
  localparam logic [31:0] IRQ_ALL = 32'hF;

  // P 8, F 8, M 4. No factor beat is offered, so the update stays in its load phase.
  localparam logic [31:0] SIZES = 32'h0004_0808;

  localparam real HCLK_PERIOD = 15.0;
  localparam real HCLK_PHASE = 3.3;
  localparam real OUTPUT_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.1;
  localparam real RST_N_MINIMUM = 60.0;
  localparam real TIME_LIMIT_NS = 1.0e6;

  // rst_n falls at PHASES offsets from a rising edge of hclk, FIRST_PHASE
  // and then every period / PHASES. None comes within 0.2 ns of an edge of
  // either clock.
  localparam int PHASES = 8;
  localparam real FIRST_PHASE = 0.2;

  // Edges from the one after which rst_n falls to the last read of a pass
  localparam int WINDOW = 12;

  // clocks
  real clk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk_period = 7.5;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk rises 0.45 ns before a rising edge of clk, so no edges meet.
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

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

  string test_name;
  real phase;

  task automatic fail(input string message);
    $display("BENCH FAIL %s, rst_n %.3f ns after an hclk edge: %s", test_name, phase, message);
    $error("%s", message);
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    fail("watchdog: the run did not end");
  end

  // hclk edges
  // hclk_edge is the number of the last rising edge. A process that waits
  // for it to reach K resumes at edge K, after the design's flops.
  int hclk_edge = 0;

  always @(posedge hclk)
    hclk_edge <= hclk_edge + 1;

  task automatic wait_edge(input int number);
    wait (hclk_edge >= number);
  endtask

  // AHB-Lite master
  // Transfers are planned by the edge that ends their data phase. The
  // address goes out just after the edge two before it, the write data
  // just after the edge before it, and read data and irq are sampled just
  // before each edge. read_data[K] and irq_after[K] hold what the slave
  // drove after edge K - 1 and edge K.
  bit plan_write [int];
  logic [11:0] plan_address [int];
  logic [31:0] plan_data [int];
  logic [31:0] read_data [int];
  logic irq_after [int];

  always @(posedge hclk) begin
    #(OUTPUT_DELAY);
    if (plan_address.exists(hclk_edge + 2)) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = plan_write[hclk_edge + 2];
      ahb_haddr = plan_address[hclk_edge + 2];
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr = 12'h000;
    end
    if (plan_address.exists(hclk_edge + 1) && plan_write[hclk_edge + 1])
      ahb_hwdata = plan_data[hclk_edge + 1];
    else
      ahb_hwdata = 32'h0;
  end

  always @(posedge hclk) begin
    #(HCLK_PERIOD - SAMPLE_LEAD);
    if (plan_address.exists(hclk_edge + 1) && !plan_write[hclk_edge + 1])
      read_data[hclk_edge + 1] = ahb_hrdata;
    irq_after[hclk_edge] = irq;
  end

  task automatic plan(input int end_edge, input bit write, input logic [11:0] address, input logic [31:0] data = 32'h0);
    if (end_edge < hclk_edge + 3)
      fail($sformatf("bench: a transfer ending at edge %0d is planned at edge %0d", end_edge, hclk_edge));
    plan_write[end_edge] = write;
    plan_address[end_edge] = address;
    plan_data[end_edge] = data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int end_edge;
    end_edge = hclk_edge + 3;
    plan(end_edge, 1'b1, address, data);
    wait_edge(end_edge);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int end_edge;
    end_edge = hclk_edge + 3;
    plan(end_edge, 1'b0, address);
    wait_edge(end_edge);
    value = read_data[end_edge];
  endtask

  task automatic expect_register(input string where, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", where, address, value, expected));
  endtask

  // reset edges
  // fall_edge and rise_edge are the first hclk edges after rst_n falls and
  // after it rises. clear_edge is the edge from which STATUS.RESET reads 0:
  // the third after the rise in functional mode, the first in test mode.
  int fall_edge;
  int rise_edge;
  int clear_edge;

  function automatic string ordinal(input int n);
    case (n)
      1: return "1st";
      2: return "2nd";
      3: return "3rd";
      default: return $sformatf("%0dth", n);
    endcase
  endfunction

  function automatic string edge_name(input int number);
    if (number >= rise_edge)
      return $sformatf("the %s hclk edge after rst_n rose", ordinal(number - rise_edge + 1));
    if (number >= fall_edge)
      return $sformatf("the %s hclk edge after rst_n fell", ordinal(number - fall_edge + 1));
    return $sformatf("the %s hclk edge before rst_n fell", ordinal(fall_edge - number));
  endfunction

  // rst_n falls PHASE after edge AFTER and stays low for its minimum.
  task automatic compute_reset(input int after);
    int expected_rise;
    wait_edge(after);
    #(phase);
    rst_n = 1'b0;
    fall_edge = hclk_edge + 1;
    expected_rise = after + 1 + $rtoi((phase + RST_N_MINIMUM) / HCLK_PERIOD);
    rise_edge = expected_rise;
    clear_edge = test_mode ? rise_edge : rise_edge + 2;
    #(RST_N_MINIMUM);
    rst_n = 1'b1;
    rise_edge = hclk_edge + 1;
    if (fall_edge != after + 1 || rise_edge != expected_rise)
      fail($sformatf("bench: rst_n edges at hclk edges %0d and %0d, planned %0d and %0d", fall_edge, rise_edge,
                     after + 1, expected_rise));
  endtask

  // The slave is left idle or with an update in its load phase, IRQ_STATUS
  // clear and RESET alone enabled. An update is started unless one runs.
  task automatic prepare(input string where, input bit running, input bit was_running = 0);
    logic [31:0] value;
    write_register(REG_IRQ_ENABLE, IRQ_RESET);
    write_register(REG_IRQ_STATUS, IRQ_ALL);
    if (!was_running)
      write_register(REG_SIZES, SIZES);
    if (running && !was_running)
      write_register(REG_CONTROL, 32'h1);
    read_register(REG_STATUS, value);
    if (value[0] !== running || value[1] !== 1'b0 || value[3] !== 1'b0 || value[31:4] !== 28'h0 ||
        (running && value[2] !== 1'b0))
      fail($sformatf("%s: STATUS %08h before rst_n, expected %s", where, value, running ? "busy" : "idle"));
    expect_register($sformatf("%s, IRQ_STATUS after its clear", where), REG_IRQ_STATUS, IRQ_NONE);
  endtask

  // Back-to-back STATUS reads during an update, with rst_n falling in the
  // data phase of one. The update is abandoned, so BUSY never returns.
  task automatic status_pass();
    int after;
    logic [31:0] expected;
    bit expected_irq;

    prepare("STATUS reads", 1);
    after = hclk_edge + 4;
    for (int d = after - 1; d <= after + WINDOW; d++)
      plan(d, 1'b0, REG_STATUS);
    compute_reset(after);
    wait_edge(after + WINDOW);

    for (int k = after - 2; k < after + WINDOW; k++) begin
      if (k < fall_edge)
        expected = STATUS_BUSY;
      else if (k < clear_edge)
        expected = STATUS_RESET;
      else
        expected = STATUS_IDLE;
      if (read_data[k + 1] !== expected)
        fail($sformatf("STATUS read in the data phase after %s reads %08h, expected %08h", edge_name(k),
                       read_data[k + 1], expected));
    end

    // irq rises on the edge after the one that sets IRQ_STATUS.RESET. In
    // test mode it carries no meaning.
    if (!test_mode) begin
      for (int k = after - 2; k < after + WINDOW; k++) begin
        expected_irq = k >= fall_edge + 3;
        if (irq_after[k] !== expected_irq)
          fail($sformatf("irq %b after %s, expected %b", irq_after[k], edge_name(k), expected_irq));
      end
    end
  endtask

  // Back-to-back IRQ_STATUS reads: RESET is set at the third edge after the fall.
  task automatic interrupt_pass();
    int after;
    logic [31:0] expected;

    prepare("IRQ_STATUS reads", 1);
    after = hclk_edge + 4;
    for (int d = after - 1; d <= after + WINDOW; d++)
      plan(d, 1'b0, REG_IRQ_STATUS);
    compute_reset(after);
    wait_edge(after + WINDOW);

    for (int k = after - 2; k < after + WINDOW; k++) begin
      expected = k >= fall_edge + 2 ? IRQ_RESET : IRQ_NONE;
      if (read_data[k + 1] !== expected)
        fail($sformatf("IRQ_STATUS read in the data phase after %s reads %08h, expected %08h", edge_name(k),
                       read_data[k + 1], expected));
    end
  endtask

  // One START whose data phase ends SLOT edges after the edge that rst_n
  // follows, from an idle slave. It is refused while a read in the same
  // data phase would show STATUS.RESET, and taken otherwise. A START taken
  // in the cycle in which rst_n falls is abandoned.
  task automatic start_pass(input int slot);
    int after;
    int start_end;
    bit refused;
    logic [31:0] status;
    logic [31:0] interrupts;
    logic [31:0] expected_status;
    logic [31:0] expected_interrupts;

    prepare("START", 0);
    after = hclk_edge + 4;
    start_end = after + slot;
    plan(start_end, 1'b1, REG_CONTROL, 32'h1);
    compute_reset(after);
    wait_edge(start_end > clear_edge ? start_end : clear_edge);
    read_register(REG_STATUS, status);
    read_register(REG_IRQ_STATUS, interrupts);

    refused = start_end > fall_edge && start_end <= clear_edge;
    if (refused) begin
      expected_status = STATUS_ERROR;
      expected_interrupts = IRQ_RESET | IRQ_UPDATE | IRQ_ERROR;
    end else begin
      expected_status = start_end > clear_edge ? STATUS_BUSY : STATUS_IDLE;
      expected_interrupts = IRQ_RESET;
    end
    if (status !== expected_status || interrupts !== expected_interrupts)
      fail($sformatf("START whose data phase ends at %s: STATUS %08h and IRQ_STATUS %08h, expected %08h and %08h (%s)",
                     edge_name(start_end), status, interrupts, expected_status, expected_interrupts,
                     refused ? "refused" : "taken"));
  endtask

  // Both resets together during the update that the last START began,
  // hresetn released just after the edge RELEASE_SLOT edges after the one
  // that rst_n follows. The reads start in the first address phase after it.
  task automatic both_pass(input int release_slot);
    int after;
    int release_edge;

    prepare("both resets", 1, 1);
    after = hclk_edge + 4;
    release_edge = after + release_slot;
    for (int d = release_edge + 2; d <= after + WINDOW + 4; d++)
      plan(d, 1'b0, REG_IRQ_STATUS);
    fork
      compute_reset(after);
      begin
        wait_edge(after);
        #(phase);
        hresetn = 1'b0;
        wait_edge(release_edge);
        #(OUTPUT_DELAY);
        hresetn = 1'b1;
      end
    join
    wait_edge(after + WINDOW + 4);

    for (int k = release_edge + 1; k < after + WINDOW + 4; k++) begin
      if (read_data[k + 1] !== IRQ_NONE)
        fail($sformatf("both resets, hresetn released after %s: IRQ_STATUS read in the data phase after %s reads %08h",
                       edge_name(release_edge), edge_name(k), read_data[k + 1]));
      if (!test_mode && irq_after[k] !== 1'b0)
        fail($sformatf("both resets: irq %b after %s", irq_after[k], edge_name(k)));
    end
    expect_register("both resets", REG_STATUS, STATUS_IDLE);
    expect_register("both resets", REG_IRQ_ENABLE, IRQ_NONE);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 6'h0;
    mbist_start = 1'b0;
    factor_valid = 1'b0;
    factor_data = 32'h0;
    prior_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    repeat (8) @(posedge clk);
    #(OUTPUT_DELAY);
    rst_n = 1'b1;
    @(posedge hclk);
    #(OUTPUT_DELAY);
    hresetn = 1'b1;
    wait_edge(hclk_edge + 4);
    expect_register("after power-up", REG_STATUS, STATUS_IDLE);
    expect_register("after power-up", REG_IRQ_STATUS, IRQ_NONE);
  endtask

  // Every pass at every phase. A START is placed in the cycle in which rst_n
  // falls, in the next, and in the two before and the one after the edge
  // from which RESET reads 0. The last leaves an update running for both
  // resets, in which hresetn is released before rst_n rises at even phases
  // and after it at odd ones.
  task automatic run_phases();
    int rise_slot;
    int clear_slot;
    int slots [5];

    for (int p = 0; p < PHASES; p++) begin
      phase = FIRST_PHASE + p * HCLK_PERIOD / PHASES;
      rise_slot = 1 + $rtoi((phase + RST_N_MINIMUM) / HCLK_PERIOD);
      clear_slot = test_mode ? rise_slot : rise_slot + 2;
      slots[0] = 1;
      slots[1] = 2;
      slots[2] = clear_slot - 1;
      slots[3] = clear_slot;
      slots[4] = clear_slot + 1;
      status_pass();
      interrupt_pass();
      foreach (slots[i])
        start_pass(slots[i]);
      both_pass(p % 2 == 0 ? rise_slot - 2 : rise_slot + 1);
      $display("%s: rst_n %.3f ns after an hclk edge passed", test_name, phase);
    end
  endtask

  initial begin
    phase = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "functional";
    case (test_name)
      "functional": test_mode = 1'b0;
      "test_mode": test_mode = 1'b1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    power_up();
    run_phases();
    $display("BENCH PASS");
    $finish;
  end

endmodule
