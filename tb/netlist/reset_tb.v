// ===========================================================================
// reset_tb.v: four-state power-up reset of the netlist
// ===========================================================================
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real PORT_PERIOD = 20.0;

  reg clk;
  reg clk_reg;
  reg rst_n;
  reg rst_reg_n;

  wire        in_tready;
  wire        out_tvalid;
  wire [31:0] out_tdata;
  wire        out_tlast;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  integer core_cycles;
  integer port_cycles;
  integer run_cycles;

  // Functional mode with every input low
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
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (8'd0),
      .reg_wdata  (32'd0),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    (8'd0),
      .scan_out   (scan_out)
  );

  // Clocks
  initial begin
    clk     = 1'b0;
    clk_reg = 1'b0;
  end

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(PORT_PERIOD / 2) clk_reg = ~clk_reg;

  // Outputs, read at each falling edge
  always @(negedge clk)
    $display("CORE %b %b %b %b %h %b", rst_n, in_tready, out_tvalid, out_tlast, out_tdata, scan_out);

  always @(negedge clk_reg)
    $display("PORT %b %b %h", rst_reg_n, reg_ack, reg_rdata);

  // Resets, asserted from power-up for the given number of periods and
  // released a quarter period later, away from any rising edge
  initial begin
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 3;
    if (!$value$plusargs("port_cycles=%d", port_cycles))
      port_cycles = 3;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 40;

    fork
      begin
        #(core_cycles * CORE_PERIOD + CORE_PERIOD / 4);
        rst_n = 1'b1;
      end
      begin
        #(port_cycles * PORT_PERIOD + PORT_PERIOD / 4);
        rst_reg_n = 1'b1;
      end
    join

    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    #1;
    $display("RESET DONE");
    $finish;
  end

endmodule
