// ===========================================================================
// port_reset_tb.sv: register port accesses cut by timed resets
// ===========================================================================
`timescale 1ns / 1ps

module port_reset_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real PORT_PERIOD = 20.0;
  localparam real HOST_DELAY  = 2.0;
  localparam int  ACK_LIMIT   = 100;
  localparam int  CROSS_LIMIT = 200;
  localparam int  HOLD_CYCLES = 16;
  localparam real RUN_LIMIT   = 100_000.0;

  // Sweep of the reset within one cycle: evenly spaced positions, then a
  // finer set over the last FINE_SPAN before the closing edge
  localparam real FINE_SPAN  = 3.0;
  localparam int  FINE_STEPS = 16;

  // Whole-access sweep
  localparam real SWEEP_STEP      = 2.3;
  localparam int  SWEEP_POSITIONS = 128;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDR_DMRS_PHASE  = 8'h03;
  localparam logic [7:0]  ADDR_LLR_SHIFT   = 8'h05;
  localparam logic [31:0] BLOCK_ID         = 32'h5055_5348;
  localparam logic [31:0] DMRS_PHASE_RESET = 32'h00CB_AF39;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         in_tready;
  wire         out_tvalid;
  wire  [31:0] out_tdata;
  wire         out_tlast;
  wire  [7:0]  scan_out;

  pusch dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .clk_reg    (clk_reg),
      .rst_reg_n  (rst_reg_n),
      .in_tvalid  (1'b0),
      .in_tready  (in_tready),
      .in_tdata   (48'd0),
      .in_tlast   (1'b0),
      .out_tvalid (out_tvalid),
      .out_tready (1'b0),
      .out_tdata  (out_tdata),
      .out_tlast  (out_tlast),
      .reg_req    (reg_req),
      .reg_we     (reg_we),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    (8'd0),
      .scan_out   (scan_out)
  );

  // =========================================================================
  // Run settings
  // =========================================================================
  string       scenario;
  int unsigned seed;
  int unsigned random_state;
  int          positions;
  int          trace_run;
  int          run;
  int          failures;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(next_random()) / 4294967296.0;
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "a";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("positions=%d", positions)) positions = 32;
    if (!$value$plusargs("trace=%d", trace_run)) trace_run = -1;
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    void'(next_random());
  end

  // =========================================================================
  // Clocks
  // =========================================================================
  // clk_reg starts at a phase of its own per seed, and the ratio of the
  // periods keeps the two clocks drifting through every phase.
  real port_edge;

  initial begin
    #0.001;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(1.0 + 17.0 * real'(seed % 97) / 97.0);
    forever #(PORT_PERIOD / 2) clk_reg = ~clk_reg;
  end

  always @(posedge clk_reg) port_edge = $realtime;

  // =========================================================================
  // Monitors
  // =========================================================================
  // Each access that the core performs is counted where a flop of the core
  // sees it: a write where an enable flop takes acc_valid, a self-test start
  // where the sequencer's request flop takes bist_start_req.
  wire write_valid;
  wire write_seen;
  wire start_seen;
  int  writes;
  int  starts;
  bit  unknown_count;

  assign write_valid = dut.acc_valid & dut.acc_we;

  \$_DFF_P_ #(.INDEX(32'hFFFF_0001)) write_monitor (
      .C (clk),
      .D (write_valid),
      .Q (write_seen)
  );

  \$_DFF_PN0_ #(.INDEX(32'hFFFF_0002)) start_monitor (
      .C (clk),
      .D (dut.bist_start_req),
      .R (dut.core_rst_n),
      .Q (start_seen)
  );

  always @(negedge clk) begin
    if (write_seen === 1'b1) writes++;
    if (start_seen === 1'b1) starts++;
    if (write_seen === 1'bx || start_seen === 1'bx) unknown_count = 1'b1;
  end

  // Signal trace of one run
  bit tracing;

  always @(rst_n or rst_reg_n or reg_req or reg_ack or reg_rdata or dut.acc_valid or
           dut.register_port.xreq_seen or dut.register_port.xack or dut.register_port.core_ready or
           dut.register_port.reset_seen or dut.register_port.req_dropped or write_seen or start_seen or
           dut.bist_start_req or dut.registers.dmrs_phase) begin
    if (tracing) begin
      $display("TRACE %10.3f rst_n=%b rst_reg_n=%b req=%b ack=%b rdata=%h acc_valid=%b xreq_seen=%b xack=%b core_ready=%b reset_seen=%b req_dropped=%b start_req=%b write_seen=%b start_seen=%b dmrs_phase=%h",
               $realtime, rst_n, rst_reg_n, reg_req, reg_ack, reg_rdata, dut.acc_valid,
               dut.register_port.xreq_seen, dut.register_port.xack, dut.register_port.core_ready,
               dut.register_port.reset_seen, dut.register_port.req_dropped, dut.bist_start_req,
               write_seen, start_seen, dut.registers.dmrs_phase);
    end
  end

  // =========================================================================
  // Results
  // =========================================================================
  string problems;

  // Icarus loses strings in a conditional operator, hence the if statements
  task automatic fail(input string text);
    if (problems == "") problems = text;
    else problems = {problems, "; ", text};
  endtask

  real run_start;

  task automatic begin_run();
    problems  = "";
    tracing   = (run == trace_run);
    run_start = $realtime;
  endtask

  // A run takes a few microseconds, so one far longer has hung
  initial begin
    run_start = 0.0;
    forever begin
      #(RUN_LIMIT / 10);
      if ($realtime - run_start > RUN_LIMIT) begin
        $display("ERROR run %0d still going after %0.0f ns", run, RUN_LIMIT);
        $finish;
      end
    end
  end

  task automatic end_run(input string variant, input int position, input real offset);
    string verdict;
    if (unknown_count) fail("a monitor flop took an unknown value");
    if (problems == "") verdict = "PASS";
    else verdict = "FAIL";
    $display("RESULT %s %s %0d %0.3f %0d %s %s", scenario, variant, position, offset, run, verdict, problems);
    if (problems != "") failures++;
    tracing = 1'b0;
    run++;
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  // Half of the resets are of the minimum length, three cycles of their own
  // clock, and the rest up to two cycles longer.
  function automatic real reset_length(input real period);
    if (next_random() % 2 == 0) return 3.0 * period + 0.05;
    return random_real(3.0 * period + 0.05, 5.0 * period);
  endfunction

  task automatic port_reset();
    rst_reg_n = 1'b0;
    #(reset_length(PORT_PERIOD));
    rst_reg_n = 1'b1;
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #(reset_length(CORE_PERIOD));
    rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      port_reset();
      core_reset();
    join
  endtask

  // Both resets with the request low, so the port starts each run clean
  task automatic start_run();
    reg_req = 1'b0;
    #(random_real(0.0, PORT_PERIOD));
    both_resets();
    settle();
    writes        = 0;
    starts        = 0;
    unknown_count = 1'b0;
  endtask

  task automatic settle();
    repeat (5) @(posedge clk_reg);
  endtask

  // =========================================================================
  // Host
  // =========================================================================
  bit abandon;

  task automatic raise(input logic write, input logic [7:0] address, input logic [31:0] value);
    @(posedge clk_reg);
    #(HOST_DELAY);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = value;
    reg_req   = 1'b1;
  endtask

  task automatic release_request();
    #(HOST_DELAY);
    reg_req = 1'b0;
    for (int cycle = 0; cycle < ACK_LIMIT; cycle++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b0) return;
    end
    fail("reg_ack not low after reg_req fell");
  endtask

  // Waits for the acknowledge, or drops the request when abandon is set. A
  // host that has asserted the port reset takes no acknowledge of the access
  // in progress, which the reset abandons.
  task automatic finish(output bit acknowledged, output logic [31:0] read_value);
    acknowledged = 1'b0;
    read_value   = 'x;
    for (int cycle = 0; cycle < ACK_LIMIT; cycle++) begin
      @(posedge clk_reg);
      if (abandon) break;
      if (reg_ack === 1'bx) begin
        fail("reg_ack unknown");
        break;
      end
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_value   = reg_rdata;
        if ($isunknown(reg_rdata)) fail("reg_rdata unknown at the acknowledge");
        break;
      end
    end
    if (!acknowledged && !abandon) fail("access never acknowledged");
    release_request();
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] read_value);
    bit acknowledged;
    raise(write, address, value);
    finish(acknowledged, read_value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, address, value, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  // =========================================================================
  // Crossing events
  // =========================================================================
  // Returns at the clk edge that starts the performing cycle: request_sync's
  // second stage takes the request here, and the registers take the access
  // at the next edge.
  task automatic wait_performing_cycle(output bit found);
    found = 1'b0;
    for (int cycle = 0; cycle < CROSS_LIMIT; cycle++) begin
      @(posedge clk);
      if (dut.register_port.request_sync.stage1 === 1'b1 && dut.register_port.xreq_seen === 1'b0) begin
        found = 1'b1;
        return;
      end
    end
    fail("request never reached the core");
  endtask

  task automatic wait_performed(output bit found);
    found = 1'b0;
    for (int cycle = 0; cycle < CROSS_LIMIT; cycle++) begin
      @(posedge clk);
      if (dut.register_port.xack === 1'b1) begin
        found = 1'b1;
        return;
      end
    end
    fail("access never performed");
  endtask

  function automatic real sweep_offset(input int position, input real period);
    if (position < positions) return period * real'(position) / real'(positions);
    return period - FINE_SPAN + FINE_SPAN * real'(position - positions) / real'(FINE_STEPS);
  endfunction

  // =========================================================================
  // Checks after the reset
  // =========================================================================
  task automatic check_count(input string what, input int count, input int low, input int high);
    if (count < low || count > high) begin
      if (count > 1) fail($sformatf("%s performed %0d times", what, count));
      else fail($sformatf("%s performed %0d times, expected %0d", what, count, low));
    end
  endtask

  task automatic check_phase(input logic [31:0] first, input logic [31:0] second, input string allowed);
    logic [31:0] value;
    read_register(ADDR_DMRS_PHASE, value);
    if (value !== first && value !== second) begin
      fail($sformatf("DMRS_PHASE reads %h, neither %s %h nor %h (torn: bits %h from the one, %h from the other)",
                     value, allowed, first, second, ~(value ^ first) & 32'hFF_FFFF, ~(value ^ second) & 32'hFF_FFFF));
    end
  endtask

  // An access after the reset must be performed once and read back
  task automatic check_port_alive();
    logic [31:0] value;
    logic [31:0] shift;
    int          writes_before;
    shift         = {28'd0, 4'(next_random())};
    writes_before = writes;
    write_register(ADDR_LLR_SHIFT, shift);
    check_count("LLR_SHIFT write after the reset", writes - writes_before, 1, 1);
    read_register(ADDR_LLR_SHIFT, value);
    if (value !== shift) fail($sformatf("LLR_SHIFT reads %h after writing %h", value, shift));
    read_register(ADDR_ID, value);
    if (value !== BLOCK_ID) fail($sformatf("ID reads %h", value));
  endtask

  // =========================================================================
  // a: port reset in the performing cycle of a DMRS_PHASE write
  // =========================================================================
  task automatic scenario_a(input int position);
    logic [31:0] old_phase;
    logic [31:0] new_phase;
    logic [31:0] ignored;
    bit          acknowledged;
    bit          found;
    real         offset;
    int          writes_before;

    begin_run();
    start_run();
    old_phase = {8'd0, 24'(next_random())};
    new_phase = old_phase ^ 32'h00FF_FFFF;
    write_register(ADDR_DMRS_PHASE, old_phase);
    offset        = sweep_offset(position, CORE_PERIOD);
    writes_before = writes;
    abandon       = 1'b0;

    raise(1'b1, ADDR_DMRS_PHASE, new_phase);
    fork
      finish(acknowledged, ignored);
      begin
        wait_performing_cycle(found);
        if (found) begin
          #(offset);
          abandon = 1'b1;
          port_reset();
        end
      end
    join
    abandon = 1'b0;
    settle();

    check_count("abandoned DMRS_PHASE write", writes - writes_before, 0, 1);
    check_phase(old_phase, new_phase, "old");
    check_port_alive();
    end_run("dmrs_phase", position, offset);
  endtask

  // =========================================================================
  // b: port reset after the core performed a write, before the acknowledge
  // =========================================================================
  task automatic scenario_b(input string variant, input int position);
    logic [31:0] new_phase;
    logic [31:0] ignored;
    logic [7:0]  address;
    logic [31:0] value;
    bit          acknowledged;
    bit          found;
    real         offset;
    int          writes_before;
    int          starts_before;

    begin_run();
    start_run();
    new_phase     = {8'd0, 24'(next_random())};
    address       = (variant == "control") ? ADDR_CONTROL : ADDR_DMRS_PHASE;
    value         = (variant == "control") ? 32'd1 : new_phase;
    offset        = sweep_offset(position, CORE_PERIOD);
    writes_before = writes;
    starts_before = starts;
    abandon       = 1'b0;

    // One cycle after the access was performed, so xreq_seen and xack are
    // both high when the reset lands
    raise(1'b1, address, value);
    fork
      finish(acknowledged, ignored);
      begin
        wait_performing_cycle(found);
        if (found) begin
          #(2.0 * CORE_PERIOD + offset);
          abandon = 1'b1;
          port_reset();
        end
      end
    join
    abandon = 1'b0;
    settle();

    check_count({variant, " write"}, writes - writes_before, 1, 1);
    if (variant == "control") check_count("self-test start", starts - starts_before, 1, 1);
    else check_phase(new_phase, new_phase, "new");
    check_port_alive();
    end_run(variant, position, offset);
  endtask

  // =========================================================================
  // c: core reset in the cycle in which a read is performed
  // =========================================================================
  task automatic scenario_c(input string variant, input int position);
    logic [31:0] phase;
    logic [31:0] value;
    logic [31:0] ignored;
    bit          acknowledged;
    bit          found;
    real         offset;

    begin_run();
    start_run();
    phase  = {8'd0, 24'(next_random())};
    phase  = (phase == DMRS_PHASE_RESET) ? ~phase & 32'h00FF_FFFF : phase;
    offset = sweep_offset(position, CORE_PERIOD);
    write_register(ADDR_DMRS_PHASE, phase);

    // Leave the other register's value in the read data
    if (variant == "id") read_register(ADDR_DMRS_PHASE, ignored);
    else read_register(ADDR_ID, ignored);
    abandon = 1'b0;

    raise(1'b0, (variant == "id") ? ADDR_ID : ADDR_DMRS_PHASE, 32'd0);
    fork
      finish(acknowledged, value);
      begin
        wait_performing_cycle(found);
        if (found) begin
          #(offset);
          core_reset();
        end
      end
    join
    settle();

    if (acknowledged) begin
      if (variant == "id" && value !== BLOCK_ID) begin
        fail($sformatf("ID read acknowledged with %h (mix of ID %h and DMRS_PHASE %h)", value, BLOCK_ID, phase));
      end
      if (variant == "dmrs_phase" && value !== phase && value !== DMRS_PHASE_RESET) begin
        fail($sformatf("DMRS_PHASE read acknowledged with %h, neither the written %h nor the reset value %h",
                       value, phase, DMRS_PHASE_RESET));
      end
    end
    check_phase(DMRS_PHASE_RESET, DMRS_PHASE_RESET, "reset value");
    check_port_alive();
    end_run(variant, position, offset);
  endtask

  // =========================================================================
  // d: request held high through a port reset
  // =========================================================================
  // The start-of-run reset, with the request low, left req_dropped at 1. The
  // core performs the write, and the port reset falls during the following
  // clk_reg cycle while the host holds reg_req high until after the release.
  // In the renewed variant the host drops the request for one cycle inside
  // the reset instead, and the port must then perform it once more.
  task automatic scenario_d(input string variant, input int position);
    logic [31:0] new_phase;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] ignored;
    bit          control;
    bit          renewed;
    bit          found;
    bit          acknowledged;
    bit          taken_again;
    real         offset;
    int          writes_before;
    int          starts_before;

    begin_run();
    start_run();
    control       = (variant == "control");
    renewed       = (variant == "renewed");
    new_phase     = {8'd0, 24'(next_random())};
    address       = control ? ADDR_CONTROL : ADDR_DMRS_PHASE;
    value         = control ? 32'd1 : new_phase;
    offset        = sweep_offset(position, PORT_PERIOD);
    writes_before = writes;
    starts_before = starts;
    taken_again   = 1'b0;
    acknowledged  = 1'b0;
    abandon       = 1'b0;

    raise(1'b1, address, value);
    wait_performed(found);
    if (found) begin
      @(posedge clk_reg);
      #(offset);
      if (reg_ack !== 1'b0) fail("acknowledged before the reset, sweep position too late");

      // The reset holds at least three cycles from here, so the request is
      // low at the third edge and raised again at or after the release.
      fork
        port_reset();
        if (renewed) begin
          repeat (2) @(posedge clk_reg);
          #(HOST_DELAY);
          reg_req = 1'b0;
          @(posedge clk_reg);
          #(HOST_DELAY);
          reg_req = 1'b1;
        end
      join

      if (renewed) begin
        finish(acknowledged, ignored);
      end else begin
        repeat (HOLD_CYCLES) begin
          @(posedge clk_reg);
          if (reg_ack === 1'b1) taken_again = 1'b1;
        end
        release_request();
      end
    end else begin
      release_request();
    end
    settle();

    if (taken_again) fail("held request taken again after the release and acknowledged");
    if (renewed) begin
      if (!acknowledged) fail("request renewed inside the reset never acknowledged");
      check_count("write, once before the reset and once renewed,", writes - writes_before, 2, 2);
    end else begin
      check_count({variant, " write"}, writes - writes_before, 1, 1);
    end
    if (control) check_count("self-test start", starts - starts_before, 1, 1);
    else check_phase(new_phase, new_phase, "new");
    check_port_alive();
    end_run(variant, position, offset);
  endtask

  // =========================================================================
  // e: resets at every phase of an access
  // =========================================================================
  // The reset falls SWEEP_STEP apart from the request's rise until after the
  // handshake, a step that drifts against both clocks. A port reset abandons
  // the access, a core reset does not.
  task automatic scenario_e(input string variant, input string kind, input int position);
    logic [31:0] old_phase;
    logic [31:0] new_phase;
    logic [31:0] read_value;
    logic [7:0]  address;
    logic [31:0] value;
    bit          control;
    bit          read;
    bit          acknowledged;
    real         offset;
    int          writes_before;
    int          starts_before;

    begin_run();
    start_run();
    control   = (variant == "control");
    read      = (variant == "read");
    old_phase = {8'd0, 24'(next_random())};
    old_phase = (old_phase == DMRS_PHASE_RESET) ? ~old_phase & 32'h00FF_FFFF : old_phase;
    new_phase = old_phase ^ 32'h00FF_FFFF;
    address   = control ? ADDR_CONTROL : ADDR_DMRS_PHASE;
    value     = control ? 32'd1 : new_phase;
    offset    = SWEEP_STEP * real'(position);
    write_register(ADDR_DMRS_PHASE, old_phase);
    if (read) read_register(ADDR_ID, read_value);
    writes_before = writes;
    starts_before = starts;
    abandon       = 1'b0;

    raise(!read, address, value);
    fork
      finish(acknowledged, read_value);
      begin
        #(offset);
        if (kind != "core") abandon = 1'b1;
        if (kind == "port") port_reset();
        else if (kind == "core") core_reset();
        else both_resets();
      end
    join
    abandon = 1'b0;
    settle();

    if (read) begin
      check_count("read", writes - writes_before, 0, 0);
      if (acknowledged && read_value !== old_phase && (kind == "port" || read_value !== DMRS_PHASE_RESET)) begin
        fail($sformatf("DMRS_PHASE read acknowledged with %h, the register held %h (reset value %h)",
                       read_value, old_phase, DMRS_PHASE_RESET));
      end
    end
    if (kind == "port") begin
      if (!read) check_count({variant, " write"}, writes - writes_before, 0, 1);
      if (control) check_count("self-test start", starts - starts_before, 0, 1);
      else check_phase(old_phase, new_phase, "old");
    end else if (kind == "core") begin
      if (!read) check_count({variant, " write"}, writes - writes_before, 1, 1);
      if (!control) check_phase(DMRS_PHASE_RESET, read ? DMRS_PHASE_RESET : new_phase, "reset value");
    end else begin
      if (!read) check_count({variant, " write"}, writes - writes_before, 0, 1);
      check_phase(DMRS_PHASE_RESET, DMRS_PHASE_RESET, "reset value");
    end
    check_port_alive();
    end_run({variant, "_", kind}, position, offset);
  endtask

  // =========================================================================
  // f: port reset just before the host first samples a read's acknowledge
  // =========================================================================
  // The front end raises reg_ack and loads reg_rdata on one clk_reg edge, and
  // the host samples both on the next. The port reset falls in the cycle
  // between.
  task automatic scenario_f(input string variant, input int position);
    logic [31:0] phase;
    logic [31:0] expected;
    logic [31:0] value;
    bit          acknowledged;
    real         offset;

    begin_run();
    start_run();
    phase    = {8'd0, 24'(next_random())};
    expected = (variant == "id") ? BLOCK_ID : phase;
    offset   = sweep_offset(position, PORT_PERIOD);
    write_register(ADDR_DMRS_PHASE, phase);
    abandon = 1'b0;

    raise(1'b0, (variant == "id") ? ADDR_ID : ADDR_DMRS_PHASE, 32'd0);
    fork
      finish(acknowledged, value);
      begin
        @(posedge reg_ack);
        if (port_edge + offset > $realtime) #(port_edge + offset - $realtime);
        abandon = 1'b1;
        port_reset();
      end
    join
    abandon = 1'b0;
    settle();

    if (acknowledged && value !== expected) begin
      fail($sformatf("%s read acknowledged with %h, the register holds %h (rst_reg_n fell %0.3f ns before the sampling edge)",
                     variant, value, expected, PORT_PERIOD - offset));
    end
    check_port_alive();
    end_run(variant, position, offset);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  initial begin
    int cycle_positions;
    #0.01;
    cycle_positions = positions + FINE_STEPS;
    run             = 0;
    failures        = 0;

    // Icarus does not match strings in a case statement
    if (scenario == "a") begin
      for (int position = 0; position < cycle_positions; position++) scenario_a(position);
    end else if (scenario == "b") begin
      for (int position = 0; position < cycle_positions; position++) scenario_b("dmrs_phase", position);
      for (int position = 0; position < cycle_positions; position++) scenario_b("control", position);
    end else if (scenario == "c") begin
      for (int position = 0; position < cycle_positions; position++) scenario_c("id", position);
      for (int position = 0; position < cycle_positions; position++) scenario_c("dmrs_phase", position);
    end else if (scenario == "d") begin
      for (int position = 0; position < cycle_positions; position++) scenario_d("control", position);
      for (int position = 0; position < cycle_positions; position++) scenario_d("dmrs_phase", position);
      for (int position = 0; position < cycle_positions; position++) scenario_d("renewed", position);
    end else if (scenario == "e") begin
      for (int position = 0; position < SWEEP_POSITIONS; position++) begin
        scenario_e("dmrs_phase", "port", position);
        scenario_e("control", "port", position);
        scenario_e("read", "port", position);
      end
      for (int position = 0; position < SWEEP_POSITIONS; position++) begin
        scenario_e("dmrs_phase", "core", position);
        scenario_e("control", "core", position);
        scenario_e("read", "core", position);
      end
      for (int position = 0; position < SWEEP_POSITIONS; position++) begin
        scenario_e("dmrs_phase", "both", position);
        scenario_e("control", "both", position);
        scenario_e("read", "both", position);
      end
    end else if (scenario == "f") begin
      for (int position = 0; position < cycle_positions; position++) scenario_f("id", position);
      for (int position = 0; position < cycle_positions; position++) scenario_f("dmrs_phase", position);
    end else begin
      $display("ERROR unknown scenario %s", scenario);
    end

    $display("DONE %s runs=%0d failures=%0d", scenario, run, failures);
    $finish;
  end

endmodule
