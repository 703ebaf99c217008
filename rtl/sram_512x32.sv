// ===========================================================================
// sram_512x32.sv: 512x32 single-port macro wrapper
// ===========================================================================

module sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic [15:0] bist_ctrl,
    output logic        bist_mismatch
);

  // -------------------------------------------------------------------------
  // Functional pins
  // -------------------------------------------------------------------------
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & we;
      ren_q <= req & ~we;
    end
  end

  // Not reset: the macro samples these only with an enable loaded in the same cycle
  always_ff @(posedge clk) begin
    addr_q <= addr;
    din_q  <= wdata;
  end

  // -------------------------------------------------------------------------
  // BIST pins
  // -------------------------------------------------------------------------
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q  <= bist_ctrl[0];
      bist_men_q <= bist_ctrl[1];
      bist_wen_q <= bist_ctrl[2];
      bist_ren_q <= bist_ctrl[3];
    end
  end

  // Not reset: sampled by the macro only with a BIST enable loaded in the same cycle
  always_ff @(posedge clk) begin
    bist_addr_q <= bist_ctrl[12:4];
    bist_data_q <= bist_ctrl[13];
  end

  // -------------------------------------------------------------------------
  // Macro
  // -------------------------------------------------------------------------
  logic [31:0] dout;

  // Every write is a whole word, so the bit mask is tied high
  // The BIST clock is the functional clock net, so BIST accesses are timed by the A_CLK arcs
  RM_IHPSG13_1P_512x32_c2_bm_bist macro (
      .A_CLK       (clk),
      .A_MEN       (men_q),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (bist_men_q),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({32{bist_data_q}}),
      .A_BIST_BM   ({32{1'b1}})
  );

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------
  logic read_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else if (bist_en_q) begin
      read_done_q <= bist_men_q & bist_ren_q;
    end else begin
      read_done_q <= men_q & ren_q;
    end
  end

  // Not reset: read only after a read has loaded it
  always_ff @(posedge clk) begin
    if (read_done_q) begin
      rdata <= dout;
    end
  end

  // -------------------------------------------------------------------------
  // BIST comparator
  // -------------------------------------------------------------------------
  // check and expect travel with the request and meet its data in rdata
  logic [2:0] check_q;
  logic [2:0] expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q       <= 3'b000;
      bist_mismatch <= 1'b0;
    end else begin
      check_q       <= {check_q[1:0], bist_ctrl[15]};
      bist_mismatch <= check_q[2] & (rdata != {32{expect_q[2]}});
    end
  end

  // Not reset: used only with check_q, which is reset
  always_ff @(posedge clk) begin
    expect_q <= {expect_q[1:0], bist_ctrl[14]};
  end

endmodule
