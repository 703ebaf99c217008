// ===========================================================================
// llr_store.sv: LLR banks and tail registers
// ===========================================================================

module llr_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        llr_wr_en,
    input  logic [9:0]  llr_wr_step,
    input  logic [47:0] llr_wr_data,

    input  logic        tail_wr_en,
    input  logic [3:0]  tail_wr_index,
    input  logic [5:0]  tail_wr_data,

    input  logic [1:0]  llr_rd_en,
    input  logic [8:0]  llr_rd_addr0,
    input  logic [8:0]  llr_rd_addr1,
    output logic [23:0] llr_rd_data0,
    output logic [23:0] llr_rd_data1,
    output logic [71:0] llr_tail,

    input  logic [15:0] bist_ctrl_g2,
    output logic [1:0]  bist_mismatch
);

  // -------------------------------------------------------------------------
  // Bank requests
  // -------------------------------------------------------------------------
  // A write carries the even step llr_wr_step in bits 23:0 and the next odd
  // step in bits 47:24, so both banks take one word at address step div 2.
  // The combiner writes and the decoder reads in different phases; a write
  // takes the banks if both come.
  logic [1:0]       bank_req;
  logic [1:0][8:0]  bank_addr;
  logic [1:0][31:0] bank_wdata;
  logic [31:0]      bank_rdata [2];
  logic [1:0][8:0]  read_addr;

  assign bank_wdata = {8'd0, llr_wr_data[47:24], 8'd0, llr_wr_data[23:0]};
  assign read_addr  = {llr_rd_addr1, llr_rd_addr0};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bank_req[m]  = llr_wr_en | llr_rd_en[m];
      bank_addr[m] = llr_wr_en ? llr_wr_step[9:1] : read_addr[m];
    end
  end

  always @(posedge clk) begin
    write_starts_even : assert (!llr_wr_en || !llr_wr_step[0]);
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------
  sram_512x32 llr0 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[0]),
      .we            (llr_wr_en),
      .addr          (bank_addr[0]),
      .wdata         (bank_wdata[0]),
      .rdata         (bank_rdata[0]),
      .bist_ctrl     (bist_ctrl_g2),
      .bist_mismatch (bist_mismatch[0])
  );

  sram_512x32 llr1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[1]),
      .we            (llr_wr_en),
      .addr          (bank_addr[1]),
      .wdata         (bank_wdata[1]),
      .rdata         (bank_rdata[1]),
      .bist_ctrl     (bist_ctrl_g2),
      .bist_mismatch (bist_mismatch[1])
  );

  // Bits 31:24 are written as 0 and never read
  assign llr_rd_data0 = bank_rdata[0][23:0];
  assign llr_rd_data1 = bank_rdata[1][23:0];

  // -------------------------------------------------------------------------
  // Tail registers
  // -------------------------------------------------------------------------
  // Not reset: every combining sweep writes all twelve before the decoder
  // reads them
  always_ff @(posedge clk) begin
    for (int j = 0; j < 12; j++) begin
      if (tail_wr_en && (tail_wr_index == 4'(j))) begin
        llr_tail[6*j +: 6] <= tail_wr_data;
      end
    end
  end

endmodule
