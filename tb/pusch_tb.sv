// =============================================================================
// pusch_tb.sv: self-checking top-level testbench of pusch
// =============================================================================

module pusch_tb;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        in_tvalid = 1'b0;
  logic        in_tready;
  logic [47:0] in_tdata = '0;
  logic        in_tlast = 1'b0;
  logic        out_tvalid;
  logic        out_tready = 1'b0;
  logic [31:0] out_tdata;
  logic        out_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pusch dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdata   (in_tdata),
    .in_tlast   (in_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int stream_errors;
  int port_errors;
  bit reset_acted = 1'b0;

  stream_checker output_rules (
    .armed  (reset_acted),
    .clk    (clk),
    .rst_n  (rst_n),
    .valid  (out_tvalid),
    .ready  (out_tready),
    .beat   ({out_tlast, out_tdata}),
    .errors (stream_errors)
  );

  register_checker port_rules (
    .armed     (reset_acted),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .errors    (port_errors)
  );

  // ===========================================================================
  // Constants from the port specification
  // ===========================================================================

  localparam logic [7:0] ID          = 8'h00;
  localparam logic [7:0] CONTROL     = 8'h01;
  localparam logic [7:0] STATUS      = 8'h02;
  localparam logic [7:0] DMRS_PHASE  = 8'h03;
  localparam logic [7:0] DMRS_SHIFT  = 8'h04;
  localparam logic [7:0] LLR_SHIFT   = 8'h05;
  localparam logic [7:0] EXT_SCALE   = 8'h06;
  localparam logic [7:0] COUNT       = 8'h07;
  localparam logic [7:0] LAST_STATUS = 8'h08;

  localparam logic [31:0] ID_VALUE         = 32'h5055_5348;
  localparam logic [32:0] RESET_STATUS     = {1'b1, 32'h0000_0020};
  localparam int          ERROR_DESCRIPTOR = 1;
  localparam int          ERROR_LONG       = 3;

  // the design's default lane count, for the cycle model only
  localparam int          LANES            = 2;

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_BIST_RUN = 1;
  localparam int STATUS_DONE     = 2;
  localparam int STATUS_PASS     = 3;
  localparam int STATUS_REFUSED  = 4;

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      DMRS_PHASE: return 32'h00FF_FFFF;
      DMRS_SHIFT: return 32'h0000_000F;
      LLR_SHIFT:  return 32'h0000_000F;
      EXT_SCALE:  return 32'h0000_0007;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [7:0] address);
    case (address)
      ID:         return ID_VALUE;
      DMRS_PHASE: return 32'h00CB_AF39;
      LLR_SHIFT:  return 32'h0000_000A;
      EXT_SCALE:  return 32'h0000_0005;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic bit qpp_size(input int k);
    if (k < 40 || k > 1024)
      return 1'b0;
    if (k <= 512)
      return (k % 8) == 0;
    return (k % 16) == 0;
  endfunction

  // Descriptor check of section 3.2, in the order of section 3.5
  function automatic bit descriptor_valid(input logic [47:0] beat);
    int slots;
    int k;
    int group;
    int nsr;
    int reps;
    slots = int'(beat[8:4]);
    k     = int'(beat[19:9]);
    group = int'(beat[24:20]);
    if (beat[3:0] != 4'hB || beat[47:25] != '0)
      return 1'b0;
    if (slots < 1 || slots > 24 || !qpp_size(k))
      return 1'b0;
    nsr  = k / 8 + 1;
    reps = (6 * slots) / nsr;
    return reps >= 1 && group >= 1 && group <= reps;
  endfunction

  function automatic logic [47:0] descriptor(input int slots, input int k, input int group);
    return {23'd0, 5'(group), 11'(k), 5'(slots), 4'hB};
  endfunction

  // ===========================================================================
  // Settings and shared state
  // ===========================================================================

  string  test_name;
  int     seed;
  real    clk_period_ns;
  real    reg_period_ns;
  real    reg_phase_ns;

  longint cycle         = 0;
  longint reg_cycle     = 0;
  int     errors        = 0;
  string  first_failure = "";

  task automatic fail(input string text);
    errors++;
    if (first_failure == "")
      first_failure = text;
    if (errors <= 20)
      $display("ERROR: %0.1f ns %s", $realtime, text);
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0);
          clk_reg = ~clk_reg;
        end
      end
    join_none
  endtask

  always @(posedge clk)
    cycle++;

  always @(posedge clk_reg)
    reg_cycle++;

  // ===========================================================================
  // Stream source
  // ===========================================================================

  typedef struct {
    logic [48:0] beat;
    int          packet;
  } in_entry_t;

  typedef struct {
    logic [32:0] beat;
    int          packet;
  } out_entry_t;

  in_entry_t  send_q[$];
  out_entry_t expect_q[$];

  bit source_enable = 1'b1;
  bit in_fire       = 1'b0;
  int gap_percent   = 0;
  int gap_longest   = 1;
  int gap_left      = 0;

  // Gaps come only after a handshake, so a presented beat stays until taken.
  always @(negedge clk) begin
    bit presenting;
    presenting = in_tvalid && !in_fire;
    if (in_fire && gap_percent > 0 && $urandom_range(99) < gap_percent)
      gap_left = $urandom_range(gap_longest, 1);
    in_fire = 1'b0;
    if (gap_left > 0 && !presenting) begin
      gap_left--;
      in_tvalid = 1'b0;
    end else if (send_q.size() > 0 && (presenting || source_enable)) begin
      in_tvalid = 1'b1;
      {in_tlast, in_tdata} = send_q[0].beat;
    end else begin
      in_tvalid = 1'b0;
    end
  end

  // ===========================================================================
  // Stream sink
  // ===========================================================================

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LONG   = 2;
  localparam int SINK_HOLD   = 3;

  int sink_mode         = SINK_READY;
  int sink_percent      = 70;
  int sink_stall        = 0;
  int sink_stall_length = 4000;
  bit sink_packet_start = 1'b1;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_READY:
        out_tready = 1'b1;
      SINK_RANDOM:
        out_tready = ($urandom_range(99) < sink_percent);
      SINK_LONG: begin
        // a long stall at the first beat of every packet, then random
        if (out_tvalid && sink_packet_start && sink_stall == 0)
          sink_stall = sink_stall_length;
        if (sink_stall > 1) begin
          sink_stall--;
          out_tready = 1'b0;
        end else begin
          if (sink_stall == 1) begin
            sink_stall = 0;
            sink_packet_start = 1'b0;
          end
          out_tready = ($urandom_range(99) < sink_percent);
        end
      end
      default:
        out_tready = 1'b0;
    endcase
  end

  // ===========================================================================
  // Stream monitor and scoreboard
  // ===========================================================================

  // per packet, by the bench's packet number
  bit          packet_started[int];
  bit          packet_answered[int];
  longint      packet_last_cycle[int];
  realtime     packet_last_time[int];
  longint      packet_latency[int];
  longint      packet_first_word_cycle[int];

  int          next_packet       = 0;
  int          current_in_packet = -1;
  int          waiting_packet    = -1;
  int          out_beats         = 0;
  int          in_beats          = 0;
  int          mismatches        = 0;
  bit          stalled           = 1'b0;
  int          seq_count         = 0;
  int          status_sent       = 0;
  int          crc_ok_sent       = 0;
  logic [31:0] last_status       = '0;
  longint      longest_latency   = -1;
  int          ready_deadline    = 0;
  realtime     ready_fall_time   = 0;
  bit          bist_watch        = 1'b0;
  longint      bist_ready_cycle  = -1;

  // first fall of in_tready since cleared, outside the core reset
  always @(negedge in_tready)
    if (rst_n === 1'b1 && ready_fall_time == 0)
      ready_fall_time = $realtime;

  always @(posedge clk) begin
    bit         out_fire;
    out_entry_t expected;
    logic [32:0] want;
    logic [32:0] got;
    int          packet;

    out_fire = (out_tvalid === 1'b1) && (out_tready === 1'b1);

    // core reset holds both ports
    if (reset_acted && rst_n !== 1'b1) begin
      if (in_tready !== 1'b0)
        fail("in_tready is high during the core reset");
      if (out_tvalid !== 1'b0)
        fail("out_tvalid is high during the core reset");
    end else if (reset_acted) begin

      if ($isunknown(in_tready))
        fail("in_tready is unknown after reset");

      // in_tready returns within four cycles of the reset release
      if (ready_deadline > 0) begin
        if (in_tready === 1'b1)
          ready_deadline = 0;
        else if (--ready_deadline == 0)
          fail("in_tready did not rise within four cycles of the core reset release");
      end

      // flow control of section 3.4
      if (current_in_packet >= 0 && in_tready !== 1'b1)
        fail($sformatf("in_tready fell inside packet %0d", current_in_packet));
      if (bist_watch && in_tready === 1'b1 && bist_ready_cycle < 0)
        bist_ready_cycle = cycle;
      if (waiting_packet >= 0 && in_tready === 1'b1 && !(out_fire && out_tlast === 1'b1))
        fail($sformatf("in_tready rose before the status word of packet %0d", waiting_packet));

      // output beats against the reference queue
      if (out_tvalid === 1'b1 && out_tready !== 1'b1)
        stalled = 1'b1;
      if (out_fire) begin
        got = {out_tlast, out_tdata};
        if (expect_q.size() == 0) begin
          mismatches++;
          fail($sformatf("output beat %0d was not expected: got %09h", out_beats, got));
          packet = -1;
        end else begin
          expected = expect_q.pop_front();
          want = expected.beat;
          packet = expected.packet;
          if (want[32])
            want[31:24] = 8'(seq_count);
          if (got !== want) begin
            mismatches++;
            if (mismatches <= 10)
              $display("MISMATCH: output beat %0d (packet %0d) expected %09h got %09h",
                       out_beats, packet, want, got);
            fail($sformatf("output beat %0d of packet %0d differs", out_beats, packet));
          end
          if (!want[32] && packet >= 0 && !packet_first_word_cycle.exists(packet))
            packet_first_word_cycle[packet] = cycle;
        end
        out_beats++;
        if (out_tlast === 1'b1) begin
          seq_count = (seq_count + 1) % 256;
          status_sent++;
          if (out_tdata[0])
            crc_ok_sent++;
          last_status = out_tdata;
          if (packet >= 0) begin
            packet_answered[packet] = 1'b1;
            if (packet_last_cycle.exists(packet)) begin
              packet_latency[packet] = cycle - packet_last_cycle[packet];
              if (packet_latency[packet] > longest_latency)
                longest_latency = packet_latency[packet];
            end
          end
          if (waiting_packet == packet)
            waiting_packet = -1;
          sink_packet_start = 1'b1;
        end
      end

      // input beats
      if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
        in_fire = 1'b1;
        in_beats++;
        if (send_q.size() == 0) begin
          fail("an input beat was taken that the source never offered");
        end else begin
          packet = send_q[0].packet;
          void'(send_q.pop_front());
          if (!packet_started.exists(packet)) begin
            packet_started[packet] = 1'b1;
            current_in_packet = packet;
          end
          if (in_tlast === 1'b1) begin
            packet_last_cycle[packet] = cycle;
            packet_last_time[packet] = $realtime;
            current_in_packet = -1;
            if (!packet_answered.exists(packet))
              waiting_packet = packet;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Test cases from the reference model
  // ===========================================================================

  localparam int IN_DEPTH   = 1 << 17;
  localparam int OUT_DEPTH  = 1 << 15;
  localparam int REGS_DEPTH = 1 << 10;

  logic [48:0] case_in   [0:IN_DEPTH-1];
  logic [32:0] case_out  [0:OUT_DEPTH-1];
  logic [39:0] case_regs [0:REGS_DEPTH-1];

  // packet boundaries of the loaded case
  int case_in_first[$];
  int case_in_count[$];
  int case_out_first[$];
  int case_out_count[$];
  int case_regs_count;
  string case_name;

  // writes made once a packet's descriptor is in (NAME.regsN.hex, N from 1)
  typedef struct {
    int          packet;
    logic [39:0] entry;
  } later_write_t;

  later_write_t later_writes[$];
  logic [39:0]  later_file [0:REGS_DEPTH-1];

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Reads tests/cases/NAME.*; each file starts with its entry count.
  task automatic load_case(input string name, output bit ok);
    string base;
    int    entries;
    int    first;
    int    last_status_index;
    ok = 1'b0;
    case_name = name;
    base = {"tests/cases/", name};
    foreach (case_in[i]) case_in[i] = 'x;
    if (!readable({base, ".in.hex"}) || !readable({base, ".out.hex"}) || !readable({base, ".regs.hex"})) begin
      fail($sformatf("case %s: files missing under tests/cases", name));
      return;
    end
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    $readmemh({base, ".regs.hex"}, case_regs);

    case_in_first.delete();
    case_in_count.delete();
    case_out_first.delete();
    case_out_count.delete();

    entries = int'(case_in[0]);
    if ($isunknown(case_in[0]) || entries < 1 || entries >= IN_DEPTH) begin
      fail($sformatf("case %s: bad input count", name));
      return;
    end
    first = 1;
    for (int i = 1; i <= entries; i++) begin
      if ($isunknown(case_in[i])) begin
        fail($sformatf("case %s: input entry %0d unreadable", name, i));
        return;
      end
      if (case_in[i][48]) begin
        case_in_first.push_back(first);
        case_in_count.push_back(i - first + 1);
        first = i + 1;
      end
    end
    if (first != entries + 1) begin
      fail($sformatf("case %s: input ends without tlast", name));
      return;
    end

    entries = int'(case_out[0]);
    if ($isunknown(case_out[0]) || entries < 1 || entries >= OUT_DEPTH) begin
      fail($sformatf("case %s: bad output count", name));
      return;
    end
    first = 1;
    for (int i = 1; i <= entries; i++) begin
      if ($isunknown(case_out[i])) begin
        fail($sformatf("case %s: output entry %0d unreadable", name, i));
        return;
      end
      if (case_out[i][32]) begin
        case_out_first.push_back(first);
        case_out_count.push_back(i - first + 1);
        first = i + 1;
      end
    end
    if (first != entries + 1) begin
      fail($sformatf("case %s: output ends without tlast", name));
      return;
    end

    // The model starts from a core reset, so its output opens with the RESET word.
    if (case_out_count.size() > 0 && case_out_count[0] == 1 && case_out[case_out_first[0]] == RESET_STATUS) begin
      void'(case_out_first.pop_front());
      void'(case_out_count.pop_front());
    end
    if (case_out_first.size() != case_in_first.size()) begin
      fail($sformatf("case %s: %0d input packets but %0d output packets",
                     name, case_in_first.size(), case_out_first.size()));
      return;
    end

    // SEQUENCE numbering of the model against the bench's rule
    foreach (case_out_first[p]) begin
      last_status_index = case_out_first[p] + case_out_count[p] - 1;
      if (int'(case_out[last_status_index][31:24]) != (p + 1) % 256) begin
        fail($sformatf("case %s: the model numbers status word %0d as %0d",
                       name, p, case_out[last_status_index][31:24]));
        return;
      end
    end

    case_regs_count = int'(case_regs[0]);
    if ($isunknown(case_regs[0]) || case_regs_count < 0 || case_regs_count >= REGS_DEPTH) begin
      fail($sformatf("case %s: bad register count", name));
      return;
    end

    later_writes.delete();
    foreach (case_in_first[p]) begin
      string later;
      later = $sformatf("%s.regs%0d.hex", base, p + 1);
      if (readable(later)) begin
        foreach (later_file[i]) later_file[i] = 'x;
        $readmemh(later, later_file);
        entries = int'(later_file[0]);
        if ($isunknown(later_file[0]) || entries < 0 || entries >= REGS_DEPTH) begin
          fail($sformatf("case %s: bad register count in %s", name, later));
          return;
        end
        for (int i = 1; i <= entries; i++)
          later_writes.push_back('{p, later_file[i]});
      end
    end
    ok = 1'b1;
  endtask

  function automatic logic [47:0] case_descriptor(input int packet);
    return case_in[case_in_first[packet]][47:0];
  endfunction

  function automatic int case_error(input int packet);
    return int'(case_out[case_out_first[packet] + case_out_count[packet] - 1][5:3]);
  endfunction

  function automatic int case_passes(input int packet);
    return int'(case_out[case_out_first[packet] + case_out_count[packet] - 1][2:1]);
  endfunction

  // Queues one packet of the loaded case; returns the bench's packet number.
  function automatic int queue_case_packet(input int index);
    int packet;
    packet = next_packet++;
    for (int i = 0; i < case_in_count[index]; i++)
      send_q.push_back('{case_in[case_in_first[index] + i], packet});
    for (int i = 0; i < case_out_count[index]; i++)
      expect_q.push_back('{case_out[case_out_first[index] + i], packet});
    return packet;
  endfunction

  // A packet of the bench's own, answered by a lone error status word
  function automatic int queue_error_packet(input logic [48:0] beats[$], input int error);
    int packet;
    packet = next_packet++;
    foreach (beats[i])
      send_q.push_back('{beats[i], packet});
    expect_q.push_back('{{1'b1, 26'd0, 3'(error), 3'd0}, packet});
    return packet;
  endfunction

  // ===========================================================================
  // Register host
  // ===========================================================================

  localparam int PHASE_BINS = 3;

  int      port_resets        = 0;
  int      core_resets        = 0;
  bit      hold_through_reset = 1'b1;
  int      phase_bin          = -1;
  realtime access_ack_time;
  longint  access_request_cycle;
  longint  access_ack_cycle;

  // Which third of the clk period we are in; clk rises at odd half periods.
  function automatic int clock_phase_bin();
    real phase;
    phase = $realtime - clk_period_ns / 2.0;
    phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
    return int'($floor(phase * PHASE_BINS / clk_period_ns)) % PHASE_BINS;
  endfunction

  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_CUT  = 1;

  // One four-phase access; a port reset during it cuts it short.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int outcome);
    int resets_before;
    int waited;
    outcome = ACCESS_DONE;
    read_data = 'x;
    resets_before = port_resets;
    @(negedge clk_reg);
    waited = 0;
    while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > 200) begin
        fail("reg_ack stayed high before a request");
        return;
      end
    end
    // the request rises in a chosen part of the clk period
    if (phase_bin >= 0)
      while (clock_phase_bin() != phase_bin)
        @(negedge clk_reg);
    resets_before = port_resets;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_request_cycle = cycle;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (port_resets != resets_before) begin
        outcome = ACCESS_CUT;
        break;
      end
      if (reg_ack === 1'b1)
        break;
      if (++waited > 2000) begin
        fail($sformatf("no reg_ack for the access to %02h", address));
        reg_req = 1'b0;
        return;
      end
    end

    if (outcome == ACCESS_CUT) begin
      // A dropped request frees the host for the first cycle after the
      // release; a held one must not be taken as new.
      if (!hold_through_reset) begin
        reg_req = 1'b0;
        wait (rst_reg_n === 1'b1);
        return;
      end
      wait (rst_reg_n === 1'b1);
      repeat (4) @(negedge clk_reg);
      reg_req = 1'b0;
      repeat (2) @(negedge clk_reg);
      return;
    end

    read_data = reg_rdata;
    access_ack_time = $realtime;
    access_ack_cycle = cycle;
    if (write && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata is %08h for a write", reg_rdata));
    if ($urandom_range(3) == 0)
      @(negedge clk_reg);
    reg_req = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (port_resets != resets_before) begin
        outcome = ACCESS_CUT;
        wait (rst_reg_n === 1'b1);
        return;
      end
      if (++waited > 2000) begin
        fail($sformatf("reg_ack stayed high after the access to %02h", address));
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          outcome;
    reg_access(1'b1, address, data, unused, outcome);
    if (outcome != ACCESS_DONE)
      fail($sformatf("the write to %02h was cut", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int outcome;
    reg_access(1'b0, address, 32'd0, data, outcome);
    if (outcome != ACCESS_DONE)
      fail($sformatf("the read of %02h was cut", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== want)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, got, want));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  bit continue_cut_packet = 1'b0;

  // Abandons what the core held: started packets lose their outputs, and the
  // RESET status word leads the queue.
  task automatic core_reset_assert();
    out_entry_t kept[$];
    in_entry_t  rest[$];
    int         cut;
    int         fresh;
    bit         continues;

    rst_n = 1'b0;
    core_resets++;
    bist_watch = 1'b0;

    foreach (expect_q[i])
      if (expect_q[i].packet >= 0 && !packet_started.exists(expect_q[i].packet))
        kept.push_back(expect_q[i]);

    // a cut packet is abandoned, or its rest is sent as a new packet
    cut = current_in_packet;
    continues = 1'b0;
    if (cut >= 0) begin
      foreach (send_q[i])
        if (send_q[i].packet != cut)
          rest.push_back(send_q[i]);
      if (continue_cut_packet && send_q.size() > 0 && send_q[0].packet == cut
          && !descriptor_valid(send_q[0].beat[47:0])) begin
        continues = 1'b1;
        fresh = next_packet++;
        foreach (send_q[i])
          if (send_q[i].packet == cut)
            send_q[i].packet = fresh;
      end else begin
        send_q = rest;
      end
    end
    if (continues)
      kept.push_front('{{1'b1, 26'd0, 3'(ERROR_DESCRIPTOR), 3'd0}, fresh});
    kept.push_front('{RESET_STATUS, -1});
    expect_q = kept;

    current_in_packet = -1;
    waiting_packet = -1;
    seq_count = 0;
    status_sent = 0;
    crc_ok_sent = 0;
    last_status = '0;
    ready_deadline = 0;
  endtask

  // A self-test started just after the release may hold in_tready low.
  bit start_may_follow_reset = 1'b0;

  task automatic core_reset_release();
    rst_n = 1'b1;
    ready_deadline = start_may_follow_reset ? 0 : 5;
  endtask

  task automatic port_reset_assert();
    rst_reg_n = 1'b0;
    port_resets++;
  endtask

  task automatic port_reset_release();
    rst_reg_n = 1'b1;
  endtask

  // Asynchronous placement away from both edges
  task automatic off_edge(input bit core_clock);
    if (core_clock) begin
      @(posedge clk);
      #(clk_period_ns * (0.1 + 0.3 * $urandom_range(1000) / 1000.0));
    end else begin
      @(posedge clk_reg);
      #(reg_period_ns * (0.1 + 0.3 * $urandom_range(1000) / 1000.0));
    end
  endtask

  // Reset of one domain for a number of its own cycles
  task automatic core_reset(input int cycles);
    off_edge(1'b1);
    core_reset_assert();
    #(clk_period_ns * cycles);
    core_reset_release();
  endtask

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Waits until every queued beat went in and every expected beat came out.
  task automatic drain(input longint limit, input string what);
    longint start;
    start = cycle;
    while (send_q.size() > 0 || expect_q.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d input beats unsent and %0d output beats missing after %0d cycles",
                       what, send_q.size(), expect_q.size(), limit));
        send_q.delete();
        expect_q.delete();
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Cycles for one window at most, three passes included
  function automatic longint window_limit(input int beats);
    return 60000 + 8 * beats;
  endfunction

  // ===========================================================================
  // Running a case
  // ===========================================================================

  int case_packets[$];
  int case_sink_mode = SINK_READY;

  task automatic apply_case_registers();
    for (int i = 1; i <= case_regs_count; i++)
      reg_write(case_regs[i][39:32], case_regs[i][31:0]);
  endtask

  // Runs a whole case from a core reset; case_packets gets the bench's packet numbers.
  task automatic run_case(input string name, output bit ok);
    longint limit;
    load_case(name, ok);
    if (!ok)
      return;
    sink_mode = SINK_READY;
    core_reset(4);
    drain(2000, {name, " reset"});
    apply_case_registers();
    sink_mode = case_sink_mode;
    case_packets.delete();
    limit = 0;
    foreach (case_in_first[p]) begin
      case_packets.push_back(queue_case_packet(p));
      limit += window_limit(case_in_count[p]);
      if (sink_mode != SINK_READY)
        limit += sink_stall_length;
      apply_later_writes(p, case_packets[p]);
    end
    drain(limit, name);
    sink_mode = SINK_READY;
  endtask

  // Writes during a window, which must apply from the next window on
  task automatic apply_later_writes(input int index, input int packet);
    longint start;
    bit     any;
    any = 1'b0;
    foreach (later_writes[i])
      any |= (later_writes[i].packet == index);
    if (!any)
      return;
    start = cycle;
    while (!packet_started.exists(packet)) begin
      @(negedge clk);
      if (cycle - start > window_limit(0)) begin
        fail("a window with later writes never started");
        return;
      end
    end
    foreach (later_writes[i])
      if (later_writes[i].packet == index)
        reg_write(later_writes[i].entry[39:32], later_writes[i].entry[31:0]);
    if (packet_answered.exists(packet))
      fail($sformatf("case %s: packet %0d ended before its later writes were made", case_name, index + 1));
  endtask

  // ===========================================================================
  // Cycle model
  // ===========================================================================

  // Phase estimates of the specification's cycle model at L lanes, for the
  // decoder-aided sweep that the ports cannot show.
  longint model_first_estimate;
  longint model_combine;
  longint model_decode;
  longint model_readout;
  longint model_reencode;
  longint model_sweep;
  longint model_three_passes;

  function automatic longint ceiling(input longint value, input longint divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  task automatic cycle_model(input int slots, input int k, input int group);
    int nsr;
    int reps;
    int used;
    int last;
    int symbols;
    int groups;
    int dmrs;
    longint per_symbol;
    longint aided_estimate;
    nsr = k / 8 + 1;
    reps = (6 * slots) / nsr;
    used = reps * nsr;
    last = (used - 1) % 6;
    symbols = 7 * ((used - 1) / 6) + (last < 3 ? last : last + 1) + 1;
    groups = int'(ceiling(reps, group));
    dmrs = 0;
    for (int slot = 0; slot < slots; slot++)
      if (6 * slot + 3 < used)
        dmrs++;

    // sweep fill 8, offset and weights 26, reference path 8, ingress 4, and
    // the turn to the group centres of 2 a symbol, 2 a group and 20
    model_first_estimate = 4 + ceiling(12 * dmrs, LANES) + 8 + 26 + groups + 2 * dmrs + 2 * groups + 20;
    model_sweep = ceiling(12 * symbols, LANES) + 8;
    aided_estimate = model_sweep + 8 + 26 + groups + 2 * symbols + 2 * groups + 20;
    per_symbol = ceiling(12 * reps, LANES);
    if (per_symbol < 4)
      per_symbol = 4;
    model_combine = nsr * per_symbol + 27;
    model_decode = 8 * (k + 128 + 10);
    model_readout = k / 2 + 8;
    model_reencode = (k > 4 * nsr ? k : 4 * nsr) + 26;
    model_three_passes = model_first_estimate + 3 * (model_combine + model_decode + model_readout)
                         + 2 * (model_reencode + aided_estimate) + 4;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Run workload: one full window whose CRC never passes, so three passes
  // run, then the clean window of the same size, which stops after pass 1.
  task automatic test_workload();
    bit          ok;
    int          workload;
    int          clean;
    logic [47:0] header;
    longint      three_passes;
    longint      one_pass;
    longint      readout;
    longint      first_pass;
    longint      pass;
    realtime     start;

    run_case("workload", ok);
    if (!ok)
      return;
    workload = case_packets[0];
    header = case_descriptor(0);
    if (case_passes(0) != 3 || case_out[case_out_first[0] + case_out_count[0] - 1][0])
      fail("the workload case does not run three passes");
    if (!packet_latency.exists(workload)) begin
      fail("the workload window has no status latency");
      return;
    end
    three_passes = packet_latency[workload];
    cycle_model(int'(header[8:4]), int'(header[19:9]), int'(header[24:20]));
    $display("NOTE workload: status latency %0d cycles, cycle model %0d", three_passes, model_three_passes);

    run_case("clean", ok);
    if (!ok)
      return;
    clean = case_packets[0];
    if (case_descriptor(0) != header || case_passes(0) != 1)
      fail("the clean case is not a one-pass window of the workload's size");
    if (!packet_latency.exists(clean) || !packet_first_word_cycle.exists(clean)) begin
      fail("the clean window has no status latency");
      return;
    end
    one_pass = packet_latency[clean];

    // The clean window's second read-out feeds the output, two bits a cycle,
    // so it lasts from its first data word to the status word plus the 16
    // cycles of that first word. The two windows then differ by two
    // decoder-aided passes less that read-out.
    readout = packet_last_cycle[clean] + one_pass - packet_first_word_cycle[clean] + 16;
    pass = (three_passes - one_pass + readout) / 2;
    $display("NOTE clean: status latency %0d cycles, second read-out about %0d", one_pass, readout);
    $display("FIGURE pass_cycles %0d", pass);

    // The sweep cannot be seen at the ports. It starts when the measured first
    // pass (the clean window less its second read-out and status word) and the
    // cycle model's re-encoding have passed, and lasts as the model says.
    first_pass = one_pass - readout - 4;
    start = packet_last_time[workload] + (first_pass + model_reencode) * clk_period_ns;
    $display("NOTE workload: cycle model alone puts the sweep at %0.1f ns",
             packet_last_time[workload]
             + (model_first_estimate + model_combine + model_decode + model_readout + model_reencode) * clk_period_ns);
    $display("FIGURE da_sweep_start_ns %0.1f", start);
    $display("FIGURE da_sweep_end_ns %0.1f", start + model_sweep * clk_period_ns);

    // The sweep opens the decoder-aided pass, so the pass's own window
    // starts with it and lasts the measured pass length.
    $display("FIGURE da_pass_start_ns %0.1f", start);
    $display("FIGURE da_pass_end_ns %0.1f", start + pass * clk_period_ns);
  endtask

  // Run early: early exit on pass 1 and on pass 2.
  task automatic test_early();
    bit ok;
    run_case("clean", ok);
    if (!ok)
      return;
    if (case_passes(0) != 1 || case_error(0) != 0 || !case_out[case_out_first[0] + case_out_count[0] - 1][0])
      fail("the clean case does not stop on pass 1");
    run_case("pass2", ok);
    if (!ok)
      return;
    if (case_passes(0) != 2 || case_error(0) != 0 || !case_out[case_out_first[0] + case_out_count[0] - 1][0])
      fail("the pass2 case does not stop on pass 2");
  endtask

  // Run mixed: short windows back to back and a window with junk after it,
  // with random input gaps.
  task automatic test_mixed();
    bit ok;
    gap_percent = 20;
    gap_longest = 6;
    if (seed != 1) begin
      case_sink_mode = SINK_RANDOM;
      sink_percent = 60;
    end
    run_case("mixed", ok);
    if (ok)
      run_case("tail_junk", ok);
    gap_percent = 0;
    case_sink_mode = SINK_READY;
  endtask

  // Run errors: every descriptor and framing error.
  task automatic test_errors();
    bit ok;
    int codes[int];
    gap_percent = 10;
    gap_longest = 3;
    if (seed != 1) begin
      case_sink_mode = SINK_RANDOM;
      sink_percent = 30;
    end
    run_case("errors", ok);
    gap_percent = 0;
    case_sink_mode = SINK_READY;
    if (!ok)
      return;
    foreach (case_out_first[p])
      codes[case_error(p)] = 1;
    for (int code = ERROR_DESCRIPTOR; code <= ERROR_LONG; code++)
      if (!codes.exists(code))
        fail($sformatf("the errors case has no packet with error %0d", code));
  endtask

  // Run backpressure: long stalls at every output packet, then random.
  task automatic test_backpressure();
    bit ok;
    case_sink_mode = SINK_LONG;
    sink_stall_length = 3000;
    sink_percent = 40;
    run_case("mixed", ok);
    if (ok && !stalled)
      fail("the output was never stalled");
    case_sink_mode = SINK_READY;
  endtask

  // Run weak: one weak window after two different windows.
  task automatic test_weak();
    bit     ok;
    logic [32:0] first_answer[$];
    logic [32:0] second_answer[$];
    int          last;
    run_case("weak_a", ok);
    if (!ok)
      return;
    last = case_out_first.size() - 1;
    for (int i = 0; i < case_out_count[last]; i++)
      first_answer.push_back(case_out[case_out_first[last] + i]);
    run_case("weak_b", ok);
    if (!ok)
      return;
    last = case_out_first.size() - 1;
    for (int i = 0; i < case_out_count[last]; i++)
      second_answer.push_back(case_out[case_out_first[last] + i]);
    first_answer[first_answer.size() - 1][31:24] = 0;
    second_answer[second_answer.size() - 1][31:24] = 0;
    if (first_answer != second_answer)
      fail("the weak window has different expected outputs in weak_a and weak_b");
  endtask

  // ---------------------------------------------------------------------------
  // Run registers
  // ---------------------------------------------------------------------------

  logic [31:0] register_model[logic [7:0]];

  task automatic check_all_registers(input string what);
    foreach (register_model[address])
      reg_expect(address, register_model[address], what);
  endtask

  task automatic registers_to_reset();
    register_model.delete();
    for (int address = 0; address <= 8; address++)
      if (address != COUNT && address != LAST_STATUS && address != STATUS)
        register_model[8'(address)] = register_reset(8'(address));
  endtask

  task automatic test_registers();
    bit          ok;
    logic [31:0] value;
    logic [7:0]  address;

    // reset values
    core_reset(4);
    drain(2000, "reset");
    registers_to_reset();
    check_all_registers("reset value");
    reg_expect(STATUS, 32'd0, "STATUS after reset");
    reg_expect(COUNT, 32'd1, "COUNT after the RESET status word");
    reg_expect(LAST_STATUS, RESET_STATUS[31:0], "LAST_STATUS after the RESET status word");

    // write masks
    for (int index = DMRS_PHASE; index <= EXT_SCALE; index++) begin
      address = 8'(index);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, register_mask(address), "all ones written");
      reg_write(address, 32'h0);
      reg_expect(address, 32'h0, "zero written");
      value = $urandom;
      reg_write(address, value);
      register_model[address] = value & register_mask(address);
      reg_expect(address, register_model[address], "random value written");
    end

    // read-only registers and CONTROL's reserved bit
    reg_write(ID, 32'h1234_5678);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(COUNT, 32'hFFFF_FFFF);
    reg_write(LAST_STATUS, 32'hFFFF_FFFF);
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0, "CONTROL reads 0");
    reg_expect(STATUS, 32'h0, "STATUS after writes to read-only registers");
    reg_expect(COUNT, 32'd1, "COUNT after a write");
    reg_expect(LAST_STATUS, RESET_STATUS[31:0], "LAST_STATUS after a write");
    check_all_registers("after writes to read-only registers");

    // unmapped addresses read 0 and change nothing, aliases included
    for (int index = 9; index < 16; index++) begin
      address = 8'(index);
      reg_write(address, $urandom);
      reg_expect(address, 32'h0, "unmapped address");
    end
    for (int bit_index = 4; bit_index < 8; bit_index++)
      for (int base = 0; base < 9; base++) begin
        address = 8'(base) | (8'd1 << bit_index);
        reg_write(address, $urandom);
        reg_expect(address, 32'h0, "unmapped alias");
      end
    reg_expect(8'hFF, 32'h0, "unmapped address FF");
    check_all_registers("after writes to unmapped addresses");
    reg_expect(STATUS, 32'h0, "STATUS after writes to unmapped addresses");

    // the settings case: writes during a window apply from the next one
    run_case("settings", ok);
    if (!ok)
      return;
    if (later_writes.size() == 0)
      fail("the settings case writes nothing during a window");

    // COUNT and LAST_STATUS follow the status words
    reg_expect(COUNT, {16'(crc_ok_sent), 16'(status_sent)}, "COUNT after the settings case");
    reg_expect(LAST_STATUS, last_status, "LAST_STATUS after the settings case");
    reg_expect(STATUS, 32'h0, "STATUS when idle");

    // BUSY from descriptor to status word
    run_busy_check();
    reg_expect(COUNT, {16'(crc_ok_sent), 16'(status_sent)}, "COUNT at the end");
    reg_expect(LAST_STATUS, last_status, "LAST_STATUS at the end");
  endtask

  // STATUS.BUSY, read while a window is surely in progress
  task automatic run_busy_check();
    logic [31:0] status;
    int          packet;
    bit          ok;
    load_case("pass2", ok);
    if (!ok)
      return;
    for (int address = DMRS_PHASE; address <= EXT_SCALE; address++)
      reg_write(8'(address), register_reset(8'(address)));
    apply_case_registers();
    packet = queue_case_packet(0);
    while (!packet_last_cycle.exists(packet))
      @(negedge clk);
    reg_read(STATUS, status);
    if (packet_answered.exists(packet))
      fail("the busy window ended before STATUS was read");
    else if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS %08h while a window is processed", status));
    drain(window_limit(case_in_count[0]), "busy window");
    reg_expect(STATUS, 32'h0, "STATUS after the window");
  endtask

  // ---------------------------------------------------------------------------
  // Run bist
  // ---------------------------------------------------------------------------

  task automatic test_bist();
    logic [31:0] status;
    int          packet;
    longint      start_cycle;
    longint      last_running_request;
    longint      bist_cycles;
    bit          ok;
    bit          started;

    core_reset(4);
    drain(2000, "reset");

    // A start in the same cycle as a descriptor: the descriptor comes one
    // cycle later each time, until the start wins, from each third of the
    // clk period.
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      phase_bin = bin;
      for (int offset = 0; offset < 64; offset++) begin
        bist_start_against_descriptor(offset, started);
        if (started) begin
          $display("NOTE bist: the start wins from %0d cycles after the request", offset);
          break;
        end
      end
      if (!started)
        fail("the start never won against a late descriptor");
    end
    phase_bin = -1;

    // a whole self-test, a refused second start, and no window meanwhile
    load_case("clean", ok);
    if (!ok)
      return;
    reg_write(CONTROL, 32'h1);
    start_cycle = access_ack_cycle;
    bist_ready_cycle = -1;
    bist_watch = 1'b1;
    reg_read(STATUS, status);
    if (!status[STATUS_BIST_RUN] || status[STATUS_DONE] || status[STATUS_REFUSED])
      fail($sformatf("STATUS %08h just after BIST_START", status));
    reg_write(CONTROL, 32'h1);
    reg_read(STATUS, status);
    if (!status[STATUS_BIST_RUN] || !status[STATUS_REFUSED])
      fail($sformatf("STATUS %08h after a start while running", status));

    // a descriptor offered while it runs waits
    packet = queue_case_packet(0);
    last_running_request = access_request_cycle;
    forever begin
      reg_read(STATUS, status);
      if (!status[STATUS_BIST_RUN])
        break;
      last_running_request = access_request_cycle;
      if (cycle - start_cycle > 200000) begin
        fail("the self-test did not end");
        break;
      end
    end
    bist_watch = 1'b0;
    bist_cycles = access_request_cycle - start_cycle;
    $display("NOTE bist: about %0d cycles", bist_cycles);
    if (bist_ready_cycle >= 0 && bist_ready_cycle <= last_running_request)
      fail($sformatf("in_tready rose %0d cycles into the self-test", bist_ready_cycle - start_cycle));
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_PASS] !== 1'b1 || status[27:16] !== 12'd0)
      fail($sformatf("STATUS %08h after the self-test", status));
    if (status[STATUS_REFUSED] !== 1'b1)
      fail("BIST_REFUSED was cleared without an accepted start");

    // the window after it decodes correctly
    drain(window_limit(case_in_count[0]), "window after the self-test");
    reg_read(STATUS, status);
    if (status[STATUS_BIST_RUN] || !status[STATUS_DONE] || !status[STATUS_PASS])
      fail($sformatf("STATUS %08h after the window", status));

    start_against_reset_word();
  endtask

  // A start while the RESET word waits is refused and must leave the input
  // stream open. in_tready is checked in every cycle from its rise to well
  // after the acknowledge, since a start that is judged later would close it.
  task automatic start_against_reset_word();
    logic [31:0] status;
    longint      rise_cycle;
    longint      write_ack_cycle;
    longint      closed_cycles;
    bit          watching;

    // output held from here on
    sink_mode = SINK_HOLD;
    wait_cycles(2);
    core_reset(3);

    rise_cycle = cycle;
    while (in_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle - rise_cycle > 8) begin
        fail("in_tready did not rise after the core reset with out_tready low");
        sink_mode = SINK_READY;
        return;
      end
    end
    rise_cycle = cycle;

    closed_cycles = 0;
    watching = 1'b1;
    fork
      while (watching) begin
        if (in_tready !== 1'b1) begin
          if (closed_cycles == 0)
            fail($sformatf("in_tready fell %0d cycles after its rise, with the RESET word waiting and a start written",
                           cycle - rise_cycle));
          closed_cycles++;
        end
        @(posedge clk);
      end
      begin
        wait_cycles(50);
        if (out_tvalid !== 1'b1 || {out_tlast, out_tdata} !== RESET_STATUS)
          fail($sformatf("the RESET word is not waiting: out_tvalid %b, out_tdata %08h", out_tvalid, out_tdata));
        reg_write(CONTROL, 32'h1);
        write_ack_cycle = access_ack_cycle;
        while (cycle - write_ack_cycle < 40)
          @(negedge clk);
        watching = 1'b0;
      end
    join
    if (closed_cycles > 0)
      $display("NOTE bist: in_tready low for %0d cycles around a refused start", closed_cycles);

    reg_expect(STATUS, 32'h0000_0010, "STATUS after a start against the RESET word");
    reg_expect(COUNT, 32'd0, "COUNT with the RESET word waiting");
    if (out_tvalid !== 1'b1 || {out_tlast, out_tdata} !== RESET_STATUS)
      fail($sformatf("the RESET word changed after a refused start: out_tvalid %b, out_tdata %08h",
                     out_tvalid, out_tdata));

    // the RESET word leaves, then a window and a start as usual
    sink_mode = SINK_READY;
    drain(2000, "RESET word after a refused start");
    check_stream_after_resets();
    reg_write(CONTROL, 32'h1);
    reg_read(STATUS, status);
    if (!status[STATUS_BIST_RUN] || status[STATUS_REFUSED])
      fail($sformatf("STATUS %08h after a start that follows a refused one", status));

    // stop the self-test
    core_reset(3);
    drain(2000, "reset after the last start");
  endtask

  // One start against a descriptor offered a number of cycles after the request.
  task automatic bist_start_against_descriptor(input int offset, output bit started);
    logic [31:0] status;
    int          packet;
    logic [31:0] unused;
    int          outcome;

    started = 1'b0;
    source_enable = 1'b0;
    packet = next_packet++;
    send_q.push_back('{{1'b0, descriptor(24, 1024, 1)}, packet});
    for (int i = 0; i < 40; i++)
      send_q.push_back('{{1'b0, 48'($urandom) << 16 | 48'($urandom)}, packet});

    fork
      reg_access(1'b1, CONTROL, 32'h1, unused, outcome);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(negedge clk);
        source_enable = 1'b1;
      end
    join
    source_enable = 1'b1;
    wait_cycles(4);
    reg_read(STATUS, status);

    if (packet_started.exists(packet)) begin
      // the descriptor went first: the start is refused
      if (status[STATUS_BIST_RUN] || !status[STATUS_REFUSED])
        fail($sformatf("STATUS %08h: a start during a window was not refused", status));
    end else begin
      // the start went first: the descriptor waits
      started = 1'b1;
      if (!status[STATUS_BIST_RUN] || status[STATUS_REFUSED])
        fail($sformatf("STATUS %08h: the start was neither run nor refused", status));
    end

    // abandon the window or the self-test, and take back a waiting descriptor
    off_edge(1'b1);
    core_reset_assert();
    send_q.delete();
    #(clk_period_ns * 3);
    core_reset_release();
    drain(2000, "reset after the start");
    if (packet_started.exists(packet) && packet_answered.exists(packet))
      fail("an abandoned window answered");
    send_q = {};
  endtask

  // ---------------------------------------------------------------------------
  // Runs reg_reset and resets
  // ---------------------------------------------------------------------------

  localparam int CUT_CORE      = 0;
  localparam int CUT_PORT_HOLD = 1;
  localparam int CUT_PORT_DROP = 2;
  localparam int CUT_BOTH      = 3;

  realtime core_assert_time;
  realtime core_release_time;
  int      access_length;
  int      access_clk_length;

  // A fresh DMRS_PHASE value, distinct from the reset value and from before
  function automatic logic [31:0] fresh_phase(input logic [31:0] earlier);
    logic [31:0] value;
    do
      value = $urandom & 32'h00FF_FFFF;
    while (value == earlier || value == register_reset(DMRS_PHASE));
    return value;
  endfunction

  // Clock cycles of one clean access, request to acknowledge and back
  task automatic measure_access();
    longint start;
    start = reg_cycle;
    reg_write(DMRS_SHIFT, 32'd0);
    access_length = int'(reg_cycle - start) + 2;
    access_clk_length = int'((access_length * reg_period_ns) / clk_period_ns) + 2;
    $display("NOTE register access: %0d clk_reg cycles with both phases", access_length);
  endtask

  // One access of DMRS_PHASE cut by a reset, started a number of clk cycles
  // after the request rose. A long core reset settles whether the core
  // performed the access before it: then the acknowledge arrives during the
  // reset and the reset value stays, else the access comes after the release.
  task automatic cut_access(input int kind, input bit write, input int delay, input int core_cycles,
                            input int port_cycles, input bit stream_probe);
    logic [31:0] earlier;
    logic [31:0] outcome_value;
    logic [31:0] cut_value;
    logic [31:0] read_data;
    logic [31:0] got;
    logic [48:0] beats[$];
    int          outcome;
    bit          acked;
    bit          early_ack;
    bit          core_cut;
    bit          port_cut;
    string       order;

    core_cut = (kind == CUT_CORE || kind == CUT_BOTH);
    port_cut = (kind != CUT_CORE);
    earlier = fresh_phase(32'd0);
    reg_write(DMRS_PHASE, earlier);
    cut_value = fresh_phase(earlier);
    hold_through_reset = (kind != CUT_PORT_DROP);
    core_assert_time = 0;
    core_release_time = 0;

    fork
      reg_access(write, DMRS_PHASE, cut_value, read_data, outcome);
      begin
        wait (reg_req === 1'b1);
        repeat (delay) @(posedge clk);
        #(clk_period_ns * (0.1 + 0.3 * $urandom_range(1000) / 1000.0));
        if (core_cut) begin
          core_reset_assert();
          core_assert_time = $realtime;
          if (stream_probe) begin
            beats.delete();
            beats.push_back({1'b1, 48'h0000_0000_0005});
            void'(queue_error_packet(beats, ERROR_DESCRIPTOR));
          end
        end
        if (port_cut)
          port_reset_assert();
        if (kind == CUT_BOTH && $urandom_range(1)) begin
          #(reg_period_ns * port_cycles);
          port_reset_release();
          #(clk_period_ns * core_cycles);
          core_reset_release();
        end else if (kind == CUT_BOTH) begin
          #(clk_period_ns * core_cycles);
          core_reset_release();
          #(reg_period_ns * port_cycles);
          port_reset_release();
        end else if (core_cut) begin
          #(clk_period_ns * core_cycles);
          core_reset_release();
        end else begin
          #(reg_period_ns * port_cycles);
          port_reset_release();
        end
        core_release_time = $realtime;
      end
    join
    hold_through_reset = 1'b1;
    acked = (outcome == ACCESS_DONE);
    early_ack = acked && access_ack_time < core_release_time;
    order = early_ack ? "performed before the reset" : "performed after it";

    // an access in the first cycle after the release, if the host is free
    reg_read(DMRS_PHASE, got);

    if (kind == CUT_CORE) begin
      if (write)
        outcome_value = early_ack ? register_reset(DMRS_PHASE) : cut_value;
      else
        outcome_value = early_ack ? earlier : register_reset(DMRS_PHASE);
      if (core_cycles * clk_period_ns >= 8 * reg_period_ns) begin
        if (write && got !== outcome_value)
          fail($sformatf("core reset %0d cycles into a write: DMRS_PHASE %06h, expected %06h (%s)",
                         delay, got, outcome_value, order));
        if (!write && read_data !== outcome_value)
          fail($sformatf("core reset %0d cycles into a read: read %06h, expected %06h",
                         delay, read_data, outcome_value));
      end else begin
        if (write && got !== register_reset(DMRS_PHASE) && got !== cut_value)
          fail($sformatf("core reset %0d cycles into a write left DMRS_PHASE %06h", delay, got));
        if (!write && acked && read_data !== earlier && read_data !== register_reset(DMRS_PHASE))
          fail($sformatf("core reset %0d cycles into a read returned %06h", delay, read_data));
      end
    end else if (kind == CUT_BOTH) begin
      if (write && got !== register_reset(DMRS_PHASE) && got !== cut_value)
        fail($sformatf("both resets %0d cycles into a write left DMRS_PHASE %06h", delay, got));
    end else begin
      // port reset: performed once or not at all, registers kept
      if (acked && write && got !== cut_value)
        fail($sformatf("port reset %0d cycles after an acknowledged write: DMRS_PHASE %06h", delay, got));
      if (acked && !write && read_data !== earlier)
        fail($sformatf("port reset %0d cycles after a read: it returned %06h", delay, read_data));
      if (write && got !== earlier && got !== cut_value)
        fail($sformatf("port reset %0d cycles into a write left DMRS_PHASE %06h", delay, got));
      if (!write && got !== earlier)
        fail($sformatf("port reset %0d cycles into a read changed DMRS_PHASE to %06h", delay, got));
    end

    // nothing of the cut access comes later
    outcome_value = fresh_phase(got);
    reg_write(DMRS_PHASE, outcome_value);
    wait_cycles(20);
    reg_expect(DMRS_PHASE, outcome_value, "write after a cut access");
  endtask

  // A BIST_START write cut by a reset. Its effect outlives the reset only at
  // the stream port: the self-test drops in_tready. Performed before a core
  // reset, the start must leave no trace after it; performed twice across a
  // port reset, the second start would be refused.
  task automatic cut_bist_start(input int kind, input int delay, input int core_cycles);
    logic [31:0] status;
    logic [31:0] unused;
    int          outcome;
    realtime     request_time;
    bit          started_before;
    bit          early_ack;

    drain(2000, "before a cut start");
    start_may_follow_reset = 1'b1;
    hold_through_reset = 1'b1;
    core_assert_time = 0;
    core_release_time = 0;
    ready_fall_time = 0;
    fork
      reg_access(1'b1, CONTROL, 32'h1, unused, outcome);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        repeat (delay) @(posedge clk);
        #(clk_period_ns * (0.1 + 0.3 * $urandom_range(1000) / 1000.0));
        if (kind == CUT_CORE) begin
          core_reset_assert();
          core_assert_time = $realtime;
          #(clk_period_ns * core_cycles);
          core_reset_release();
          core_release_time = $realtime;
        end else if (kind == CUT_BOTH) begin
          core_reset_assert();
          core_assert_time = $realtime;
          port_reset_assert();
          if ($urandom_range(1)) begin
            #(clk_period_ns * core_cycles);
            core_reset_release();
            core_release_time = $realtime;
            #(reg_period_ns * 3);
            port_reset_release();
          end else begin
            #(reg_period_ns * 3);
            port_reset_release();
            #(clk_period_ns * core_cycles);
            core_reset_release();
            core_release_time = $realtime;
          end
        end else begin
          port_reset_assert();
          #(reg_period_ns * 3);
          port_reset_release();
        end
      end
    join
    start_may_follow_reset = 1'b0;
    started_before = ready_fall_time > request_time && ready_fall_time < core_assert_time;
    early_ack = outcome == ACCESS_DONE && access_ack_time < core_release_time;
    wait_cycles(8);
    reg_read(STATUS, status);

    if (kind == CUT_BOTH) begin
      if (started_before && (status[STATUS_BIST_RUN] || status[STATUS_REFUSED]))
        fail($sformatf("a start performed before both resets (%0d cycles in) was performed again: STATUS %08h",
                       delay, status));
    end else if (kind == CUT_CORE) begin
      if ((started_before || early_ack) && (status[STATUS_BIST_RUN] || status[STATUS_REFUSED]))
        fail($sformatf("a start performed before a core reset (%0d cycles in) was performed again: STATUS %08h",
                       delay, status));
      // only a long reset holds back the acknowledge of an access performed before it
      if (core_cycles * clk_period_ns >= 8 * reg_period_ns && !started_before && !early_ack
          && !status[STATUS_BIST_RUN] && !status[STATUS_REFUSED])
        fail($sformatf("a start acknowledged after a core reset (%0d cycles in) was not performed: STATUS %08h",
                       delay, status));
    end else begin
      if (status[STATUS_REFUSED])
        fail($sformatf("a start cut by a port reset (%0d cycles in) was performed twice: STATUS %08h",
                       delay, status));
      if (outcome == ACCESS_DONE && !status[STATUS_BIST_RUN])
        fail($sformatf("an acknowledged start (%0d cycles before a port reset) did not run: STATUS %08h",
                       delay, status));
    end

    // stop the self-test
    core_reset(3);
    drain(2000, "after a cut start");
  endtask

  task automatic test_reg_reset();
    core_reset(4);
    drain(2000, "reset");
    measure_access();
    // every clk cycle of the access, from each third of the clk period
    for (int delay = 0; delay <= access_clk_length; delay++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        phase_bin = bin;
        cut_bist_start(CUT_CORE, delay, 80);
        cut_bist_start(CUT_PORT_HOLD, delay, 0);
      end
      phase_bin = -1;
      cut_access(CUT_CORE, 1'b1, delay, 80, 0, delay % 3 == 0);
      cut_access(CUT_CORE, 1'b0, delay, 80, 0, 1'b0);
      cut_access(CUT_PORT_HOLD, 1'b1, delay, 0, 6, 1'b0);
      cut_access(CUT_PORT_DROP, 1'b1, delay, 0, 6, 1'b0);
      cut_access(CUT_PORT_HOLD, 1'b0, delay, 0, 6, 1'b0);
    end
    drain(4000, "register resets");
    check_stream_after_resets();
  endtask

  // A short window of the mixed case still decodes after the resets.
  int probe_index = -1;

  task automatic pick_probe_window();
    int best;
    bit ok;
    load_case("mixed", ok);
    if (!ok)
      return;
    best = -1;
    foreach (case_in_first[p])
      if (case_error(p) == 0 && case_out_count[p] >= 3 && (best < 0 || case_in_count[p] < case_in_count[best]))
        best = p;
    probe_index = best;
    if (best < 0)
      fail("the mixed case has no window of two data words or more");
  endtask

  task automatic check_stream_after_resets();
    int packet;
    pick_probe_window();
    if (probe_index < 0)
      return;
    for (int address = DMRS_PHASE; address <= EXT_SCALE; address++)
      reg_write(8'(address), register_reset(8'(address)));
    apply_case_registers();
    packet = queue_case_packet(probe_index);
    drain(window_limit(case_in_count[probe_index]), "window after the resets");
    if (!packet_answered.exists(packet))
      fail("the window after the resets was not answered");
    reg_expect(COUNT, {16'(crc_ok_sent), 16'(status_sent)}, "COUNT after the resets");
    reg_expect(LAST_STATUS, last_status, "LAST_STATUS after the resets");
  endtask

  // A window of the bench's own, never finished, to hold the core busy
  task automatic queue_busy_window(input int beats_sent);
    int     packet;
    longint start;
    packet = next_packet++;
    send_q.push_back('{{1'b0, descriptor(24, 1024, 1)}, packet});
    for (int i = 0; i < beats_sent; i++)
      send_q.push_back('{{1'b0, 48'($urandom) << 16 ^ 48'($urandom)}, packet});
    start = cycle;
    while (!packet_started.exists(packet)) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        fail("a window's descriptor was not taken");
        return;
      end
    end
  endtask

  // A minimum core reset, with a descriptor and a register access waiting
  // for the first cycle after the release
  task automatic core_reset_with_probes();
    logic [48:0] beats[$];
    off_edge(1'b1);
    core_reset_assert();
    beats.push_back({1'b1, 48'h0000_0000_0007});
    void'(queue_error_packet(beats, ERROR_DESCRIPTOR));
    #(clk_period_ns * 3);
    core_reset_release();
    reg_expect(LLR_SHIFT, register_reset(LLR_SHIFT), "first access after a core reset");
  endtask

  // Random contents in every writable register
  task automatic scramble_registers();
    for (int address = DMRS_PHASE; address <= EXT_SCALE; address++)
      reg_write(8'(address), $urandom);
  endtask

  task automatic test_resets();
    logic [31:0] got;
    int          packet;
    int          cut_beat;

    core_reset(4);
    drain(2000, "reset");
    measure_access();
    pick_probe_window();
    if (probe_index < 0)
      return;

    // core reset while a window comes in; its rest forms a new packet,
    // offered in the first cycle after the release
    continue_cut_packet = 1'b1;
    apply_case_registers();
    cut_beat = in_beats + $urandom_range(case_in_count[probe_index] - 2, 2);
    packet = queue_case_packet(probe_index);
    while (in_beats < cut_beat)
      @(negedge clk);
    core_reset(3);
    continue_cut_packet = 1'b0;
    reg_expect(DMRS_PHASE, register_reset(DMRS_PHASE), "first access after a core reset in a window");
    drain(window_limit(case_in_count[probe_index]), "rest of a cut packet");
    registers_to_reset();
    check_all_registers("after a core reset in a window");

    // core reset while the window is processed
    apply_case_registers();
    packet = queue_case_packet(probe_index);
    while (!packet_last_cycle.exists(packet))
      @(negedge clk);
    wait_cycles($urandom_range(1000, 10));
    if (packet_answered.exists(packet))
      fail("the window ended before the core reset meant for its processing");
    core_reset_with_probes();
    drain(2000, "core reset while processing");

    // core reset while the output is stalled mid-packet
    apply_case_registers();
    packet = queue_case_packet(probe_index);
    while (!packet_first_word_cycle.exists(packet))
      @(negedge clk);
    sink_mode = SINK_HOLD;
    wait_cycles(50);
    core_reset_with_probes();
    sink_mode = SINK_READY;
    drain(2000, "core reset under back-pressure");

    // port resets cutting register accesses leave a window untouched
    apply_case_registers();
    packet = queue_case_packet(probe_index);
    while (!packet_started.exists(packet))
      @(negedge clk);
    cut_access(CUT_PORT_HOLD, 1'b1, 3, 0, 3, 1'b0);
    cut_access(CUT_PORT_DROP, 1'b1, 5, 0, 3, 1'b0);
    cut_access(CUT_PORT_DROP, 1'b0, 9, 0, 3, 1'b0);
    drain(window_limit(case_in_count[probe_index]), "port resets during a window");
    if (!packet_answered.exists(packet))
      fail("the window during port resets was not answered");

    // minimum resets from a random start: random settings, a window in
    // flight and an access in progress
    for (int round = 0; round < 6; round++) begin
      scramble_registers();
      queue_busy_window($urandom_range(400, 1));
      wait_cycles($urandom_range(300, 2));
      case (round % 3)
        0: cut_access(CUT_CORE, 1'b1, $urandom_range(access_clk_length, 0), 3, 0, 1'b1);
        1: cut_access(CUT_PORT_DROP, 1'b1, $urandom_range(access_clk_length, 0), 0, 3, 1'b0);
        default: cut_access(CUT_BOTH, 1'b1, $urandom_range(access_clk_length, 0), 3, 3, 1'b1);
      endcase
      if (round % 3 == 1) begin
        core_reset_assert();
        send_q.delete();
        #(clk_period_ns * 3);
        core_reset_release();
      end
      drain(4000, "minimum reset from a random start");
      send_q.delete();
      registers_to_reset();
      reg_read(DMRS_PHASE, got);
      register_model[DMRS_PHASE] = got;
      check_all_registers("after minimum resets");
    end

    // minimum resets in each cycle of a register transfer, from each third
    // of the clk period
    for (int delay = 0; delay <= access_clk_length; delay++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        phase_bin = bin;
        cut_bist_start(CUT_CORE, delay, 3);
        cut_bist_start(CUT_BOTH, delay, 3);
      end
      phase_bin = -1;
      cut_access(CUT_CORE, 1'b1, delay, 3, 0, 1'b1);
      cut_access(CUT_CORE, 1'b0, delay, 3, 0, 1'b0);
      cut_access(CUT_PORT_HOLD, 1'b1, delay, 0, 3, 1'b0);
      cut_access(CUT_PORT_DROP, 1'b0, delay, 0, 3, 1'b0);
      cut_access(CUT_BOTH, 1'b1, delay, 3, 3, 1'b0);
    end
    drain(4000, "minimum resets");
    check_stream_after_resets();
  endtask


  // ===========================================================================
  // Main
  // ===========================================================================

  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.138;
    reg_period_ns = 20.0;
    void'($urandom(seed));
    reg_phase_ns = 1.3 + (seed * 7.919 - 19.0 * $floor(seed * 7.919 / 19.0));

    // Both resets fall just after time 0, so that asynchronous resets see an
    // edge; the rules on the ports in reset apply once they have acted.
    // From a random start (+random_start) a reset synchronizer can power up
    // low and pass on no edge, so test_mode routes the resets round the
    // synchronizers until 1 ns after they fall, ahead of the first clock edge.
    test_mode = $test$plusargs("random_start");
    run_clocks();
    #1;
    core_reset_assert();
    port_reset_assert();
    if (test_mode) begin
      #1;
      test_mode = 1'b0;
    end
    wait_cycles(3);
    reset_acted = 1'b1;
    wait_cycles(5);
    if ($urandom_range(1)) begin
      off_edge(1'b1);
      core_reset_release();
      off_edge(1'b0);
      port_reset_release();
    end else begin
      off_edge(1'b0);
      port_reset_release();
      off_edge(1'b1);
      core_reset_release();
    end
    drain(2000, "power-on reset");

    case (test_name)
      "workload":     test_workload();
      "early":        test_early();
      "mixed":        test_mixed();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "reg_reset":    test_reg_reset();
      "resets":       test_resets();
      "bist":         test_bist();
      "weak":         test_weak();
      default:        fail({"unknown test ", test_name});
    endcase

    drain(200000, "end of run");
    finish_run();
  end

  task automatic finish_run();
    errors += stream_errors + port_errors;
    if (!stalled && longest_latency >= 0)
      $display("FIGURE status_latency_cycles %0d", longest_latency);
    $display("NOTE %s: %0d cycles, %0d input beats, %0d output beats, %0d core and %0d port resets",
             test_name, cycle, in_beats, out_beats, core_resets, port_resets);
    if (errors == 0 && send_q.size() == 0 && expect_q.size() == 0)
      $display("BENCH PASS");
    else if (first_failure != "")
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_failure);
    else if (stream_errors + port_errors > 0)
      $display("BENCH FAIL: %0d port rule errors", stream_errors + port_errors);
    else
      $display("BENCH FAIL: %0d beats unsent, %0d expected beats missing", send_q.size(), expect_q.size());
    $finish;
  endtask

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles in run %s", cycle, test_name);
    $finish;
  end

endmodule
