// ===========================================================================
// sample_store.sv: four sample banks and the lane read port
// ===========================================================================

module sample_store #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  smp_wr_en,
    input  logic [10:0]           smp_wr_beat,
    input  logic [47:0]           smp_wr_data,

    input  logic                  smp_rd_en,
    input  logic [10:0]           smp_rd_beat,
    output logic                  smp_rd_valid,
    output logic [LANES*48-1:0]   smp_rd_data,

    input  logic [15:0]           bist_ctrl_g0,
    input  logic [15:0]           bist_ctrl_g1,
    output logic [3:0]            bist_mismatch
);

  // -------------------------------------------------------------------------
  // Bank requests
  // -------------------------------------------------------------------------
  // Bank j serves beat b + o, with o = (j - b) mod 4, when o < LANES. That
  // beat's address is b div 4, plus one where j lies below b mod 4.
  logic [3:0]       bank_req;
  logic [3:0]       bank_we;
  logic [3:0][8:0]  bank_addr;
  logic [63:0]      bank_rdata [4];
  logic [63:0]      bank_wdata;

  assign bank_wdata = {16'd0, smp_wr_data};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic       write_hit;
      logic       read_hit;
      logic [1:0] offset;

      offset    = 2'(j) - smp_rd_beat[1:0];
      write_hit = smp_wr_en & (smp_wr_beat[1:0] == 2'(j));
      read_hit  = smp_rd_en & (32'(offset) < LANES);

      bank_req[j] = write_hit | read_hit;
      bank_we[j]  = write_hit;
      if (write_hit) begin
        bank_addr[j] = smp_wr_beat[10:2];
      end else begin
        bank_addr[j] = smp_rd_beat[10:2] + 9'((2'(j) < smp_rd_beat[1:0]) ? 1 : 0);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------
  sram_512x64 sample0 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[0]),
      .we            (bank_we[0]),
      .addr          (bank_addr[0]),
      .wdata         (bank_wdata),
      .rdata         (bank_rdata[0]),
      .bist_ctrl     (bist_ctrl_g0),
      .bist_mismatch (bist_mismatch[0])
  );

  sram_512x64 sample1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[1]),
      .we            (bank_we[1]),
      .addr          (bank_addr[1]),
      .wdata         (bank_wdata),
      .rdata         (bank_rdata[1]),
      .bist_ctrl     (bist_ctrl_g0),
      .bist_mismatch (bist_mismatch[1])
  );

  sram_512x64 sample2 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[2]),
      .we            (bank_we[2]),
      .addr          (bank_addr[2]),
      .wdata         (bank_wdata),
      .rdata         (bank_rdata[2]),
      .bist_ctrl     (bist_ctrl_g1),
      .bist_mismatch (bist_mismatch[2])
  );

  sram_512x64 sample3 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[3]),
      .we            (bank_we[3]),
      .addr          (bank_addr[3]),
      .wdata         (bank_wdata),
      .rdata         (bank_rdata[3]),
      .bist_ctrl     (bist_ctrl_g1),
      .bist_mismatch (bist_mismatch[3])
  );

  // -------------------------------------------------------------------------
  // Read tracking
  // -------------------------------------------------------------------------
  logic [2:0]      read_valid;
  logic [2:0][1:0] read_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 3'd0;
      smp_rd_valid <= 1'b0;
    end else begin
      read_valid   <= {read_valid[1:0], smp_rd_en};
      smp_rd_valid <= read_valid[2];
    end
  end

  // Not reset: qualified by read_valid, which is reset
  always_ff @(posedge clk) begin
    read_phase <= {read_phase[1:0], smp_rd_beat[1:0]};
  end

  // -------------------------------------------------------------------------
  // Bank to lane rotation
  // -------------------------------------------------------------------------
  // Not reset: qualified by smp_rd_valid, which is reset
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      smp_rd_data[48*l +: 48] <= bank_rdata[read_phase[2] + 2'(l)][47:0];
    end
  end

endmodule
