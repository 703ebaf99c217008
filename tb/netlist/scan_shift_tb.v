// ===========================================================================
// scan_shift_tb.v: scan shift through every chain of the netlist
// ===========================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  // Tester clocks, both at 25 MHz and in phase
  localparam real PERIOD = 40.0;
  localparam integer DEPTH = 65536;

  reg        clk;
  reg        clk_reg;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

  wire        in_tready;
  wire        out_tvalid;
  wire [31:0] out_tdata;
  wire        out_tlast;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  reg [7:0]       pattern [0:DEPTH-1];
  reg [8*512-1:0] pattern_file;
  integer         cycles;
  integer         cycle;

  // Shift mode, with both domains held out of reset
  pusch dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .clk_reg    (clk_reg),
      .rst_reg_n  (1'b1),
      .in_tvalid  (1'b0),
      .in_tready  (in_tready),
      .in_tdata   (48'd0),
      .in_tlast   (1'b0),
      .out_tvalid (out_tvalid),
      .out_tready (1'b0),
      .out_tdata  (out_tdata),
      .out_tlast  (out_tlast),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (8'd0),
      .reg_wdata  (32'd0),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .test_mode  (1'b1),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // One pattern word per cycle, bit i for chain i. The input changes on the
  // falling edge and the output is read a quarter period after the rising
  // edge.
  initial begin
    clk     = 1'b0;
    clk_reg = 1'b0;
    scan_in = 8'd0;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR +pattern and +cycles are required");
      $finish;
    end
    if (cycles > DEPTH) begin
      $display("SHIFT ERROR %0d cycles exceed the pattern depth of %0d", cycles, DEPTH);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2);
      clk     = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD / 4);
      $display("SHIFT %0d %b", cycle, scan_out);
      #(PERIOD / 4);
      clk     = 1'b0;
      clk_reg = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
