// ===========================================================================
// pusch.sv: Onehunga-PUSCH receiver top level
// ===========================================================================

module pusch #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clk_reg,
    input  logic        rst_reg_n,

    input  logic        in_tvalid,
    output logic        in_tready,
    input  logic [47:0] in_tdata,
    input  logic        in_tlast,

    output logic        out_tvalid,
    input  logic        out_tready,
    output logic [31:0] out_tdata,
    output logic        out_tlast,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // Chains are stitched by the flow, which reconnects these ports
  assign scan_out = 8'd0;

  // =========================================================================
  // Resets
  // =========================================================================
  logic core_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;
  logic register_rst_n;

  reset_sync core_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (core_rst_n)
  );

  reset_sync port_reset (
      .clk       (clk_reg),
      .rst_n_in  (rst_reg_n),
      .test_mode (test_mode),
      .rst_n_out (port_rst_n)
  );

  // The core side of the crossing and the register file take their resets on
  // a clk edge. An asynchronous clear there would reach the write enables,
  // the read data and the acknowledge, whose flops that reset does not clear,
  // within a cycle.
  reset_sync_clocked port_core_reset (
      .clk       (clk),
      .rst_n_in  (rst_reg_n),
      .test_mode (test_mode),
      .rst_n_out (port_core_rst_n)
  );

  reset_sync_clocked register_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (register_rst_n)
  );

  // =========================================================================
  // Clock gates
  // =========================================================================
  logic             gate_lane;
  logic             gate_dft;
  logic             gate_decoder;
  logic             gate_reencoder;
  logic             gate_bist;
  logic             gate_sample;
  logic             gate_llr;
  logic [LANES-1:0] lane_clk;
  logic             dft_clk;
  logic             decoder_clk;
  logic             reencoder_clk;
  logic             bist_clk;
  logic             sample_clk;
  logic             llr_clk;

  for (genvar l = 0; l < LANES; l++) begin : lane_gate
    clock_gate gate (
        .clk         (clk),
        .enable      (gate_lane),
        .test_enable (scan_en),
        .gated_clk   (lane_clk[l])
    );
  end

  clock_gate dft_gate (
      .clk         (clk),
      .enable      (gate_dft),
      .test_enable (scan_en),
      .gated_clk   (dft_clk)
  );

  clock_gate decoder_gate (
      .clk         (clk),
      .enable      (gate_decoder),
      .test_enable (scan_en),
      .gated_clk   (decoder_clk)
  );

  clock_gate reencoder_gate (
      .clk         (clk),
      .enable      (gate_reencoder),
      .test_enable (scan_en),
      .gated_clk   (reencoder_clk)
  );

  clock_gate bist_gate (
      .clk         (clk),
      .enable      (gate_bist),
      .test_enable (scan_en),
      .gated_clk   (bist_clk)
  );

  clock_gate sample_gate (
      .clk         (clk),
      .enable      (gate_sample),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
  );

  clock_gate llr_gate (
      .clk         (clk),
      .enable      (gate_llr),
      .test_enable (scan_en),
      .gated_clk   (llr_clk)
  );

  // =========================================================================
  // Register port and registers
  // =========================================================================
  logic        acc_valid;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  register_port register_port (
      .clk_reg    (clk_reg),
      .rst_reg_n  (port_rst_n),
      .reg_req    (reg_req),
      .reg_we     (reg_we),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .clk        (clk),
      .rst_n      (register_rst_n),
      .rst_port_n (port_core_rst_n),
      .acc_valid  (acc_valid),
      .acc_we     (acc_we),
      .acc_addr   (acc_addr),
      .acc_wdata  (acc_wdata),
      .acc_rdata  (acc_rdata)
  );

  logic        pkt_start;
  logic        bist_start_req;
  logic        bist_accept;
  logic        bist_refuse;
  logic        busy;
  logic        bist_run;
  logic        status_valid;
  logic [31:0] status_word;
  logic        status_ready;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic [23:0] set_dmrs_phase;
  logic [3:0]  set_dmrs_shift;
  logic [3:0]  set_llr_shift;
  logic [2:0]  set_ext_scale;

  registers registers (
      .clk            (clk),
      .rst_n          (register_rst_n),
      .acc_valid      (acc_valid),
      .acc_we         (acc_we),
      .acc_addr       (acc_addr),
      .acc_wdata      (acc_wdata),
      .acc_rdata      (acc_rdata),
      .desc_accept    (pkt_start),
      .bist_start_req (bist_start_req),
      .bist_accept    (bist_accept),
      .bist_refuse    (bist_refuse),
      .busy           (busy),
      .bist_run       (bist_run),
      .out_tvalid     (out_tvalid),
      .out_tready     (out_tready),
      .out_tdata      (out_tdata),
      .out_tlast      (out_tlast),
      .bist_done      (bist_done),
      .bist_fail      (bist_fail),
      .set_dmrs_phase (set_dmrs_phase),
      .set_dmrs_shift (set_dmrs_shift),
      .set_llr_shift  (set_llr_shift),
      .set_ext_scale  (set_ext_scale)
  );

  // =========================================================================
  // Sequencer
  // =========================================================================
  logic        ingress_enable;
  logic        pkt_done;
  logic [2:0]  pkt_error;
  logic        ingress_active;
  logic [4:0]  desc_slots;
  logic [10:0] desc_k;
  logic [4:0]  desc_group;
  logic [4:0]  desc_reps;
  logic [7:0]  desc_nsr;
  logic [9:0]  desc_f1;
  logic [9:0]  desc_f2;
  logic [4:0]  win_slots;
  logic [10:0] win_k;
  logic [4:0]  win_group;
  logic [4:0]  win_reps;
  logic [7:0]  win_nsr;
  logic [9:0]  win_f1;
  logic [9:0]  win_f2;
  logic        est_start;
  logic [1:0]  est_pass;
  logic        est_done;
  logic [15:0] est_delta;
  logic        comb_start;
  logic        comb_done;
  logic        phase_comb;
  logic        dec_start;
  logic        dec_done;
  logic        ro_start;
  logic        ro_output;
  logic        ro_done;
  logic        ro_crc_ok;
  logic        tb_valid;
  logic        tb_ready;
  logic [1:0]  tb_bits;
  logic        tb_last;
  logic        re_start;
  logic        re_done;
  logic        dft_reencode;
  logic        bist_start;
  logic        bist_finish;
  logic [5:0]  bist_memory_enable;

  sequencer sequencer (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .ingress_enable     (ingress_enable),
      .pkt_start          (pkt_start),
      .pkt_done           (pkt_done),
      .pkt_error          (pkt_error),
      .ingress_active     (ingress_active),
      .desc_slots         (desc_slots),
      .desc_k             (desc_k),
      .desc_group         (desc_group),
      .desc_reps          (desc_reps),
      .desc_nsr           (desc_nsr),
      .desc_f1            (desc_f1),
      .desc_f2            (desc_f2),
      .win_slots          (win_slots),
      .win_k              (win_k),
      .win_group          (win_group),
      .win_reps           (win_reps),
      .win_nsr            (win_nsr),
      .win_f1             (win_f1),
      .win_f2             (win_f2),
      .est_start          (est_start),
      .est_pass           (est_pass),
      .est_done           (est_done),
      .est_delta          (est_delta),
      .comb_start         (comb_start),
      .comb_done          (comb_done),
      .phase_comb         (phase_comb),
      .dec_start          (dec_start),
      .dec_done           (dec_done),
      .ro_start           (ro_start),
      .ro_output          (ro_output),
      .ro_done            (ro_done),
      .ro_crc_ok          (ro_crc_ok),
      .tb_valid           (tb_valid),
      .tb_ready           (tb_ready),
      .tb_last            (tb_last),
      .re_start           (re_start),
      .re_done            (re_done),
      .dft_reencode       (dft_reencode),
      .status_valid       (status_valid),
      .status_word        (status_word),
      .status_ready       (status_ready),
      .bist_start_req     (bist_start_req),
      .bist_accept        (bist_accept),
      .bist_refuse        (bist_refuse),
      .busy               (busy),
      .bist_run           (bist_run),
      .bist_start         (bist_start),
      .bist_finish        (bist_finish),
      .bist_memory_enable (bist_memory_enable),
      .gate_lane          (gate_lane),
      .gate_dft           (gate_dft),
      .gate_decoder       (gate_decoder),
      .gate_reencoder     (gate_reencoder),
      .gate_bist          (gate_bist),
      .gate_sample        (gate_sample),
      .gate_llr           (gate_llr)
  );

  // =========================================================================
  // Memory self-test
  // =========================================================================
  logic [15:0] bist_ctrl_g0;
  logic [15:0] bist_ctrl_g1;
  logic [15:0] bist_ctrl_g2;
  logic [15:0] bist_ctrl_g3;
  logic [15:0] bist_ctrl_g4;
  logic [15:0] bist_ctrl_g5;
  logic [11:0] bist_mismatch;

  mbist mbist (
      .clk           (bist_clk),
      .rst_n         (core_rst_n),
      .start         (bist_start),
      .finish        (bist_finish),
      .done          (bist_done),
      .fail          (bist_fail),
      .memory_enable (bist_memory_enable),
      .bist_ctrl_g0  (bist_ctrl_g0),
      .bist_ctrl_g1  (bist_ctrl_g1),
      .bist_ctrl_g2  (bist_ctrl_g2),
      .bist_ctrl_g3  (bist_ctrl_g3),
      .bist_ctrl_g4  (bist_ctrl_g4),
      .bist_ctrl_g5  (bist_ctrl_g5),
      .bist_mismatch (bist_mismatch)
  );

  // =========================================================================
  // Ingress and sample store
  // =========================================================================
  logic        smp_wr_en;
  logic [10:0] smp_wr_beat;
  logic [47:0] smp_wr_data;

  ingress ingress (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .in_tvalid      (in_tvalid),
      .in_tready      (in_tready),
      .in_tdata       (in_tdata),
      .in_tlast       (in_tlast),
      .ingress_enable (ingress_enable),
      .pkt_start      (pkt_start),
      .pkt_done       (pkt_done),
      .pkt_error      (pkt_error),
      .ingress_active (ingress_active),
      .desc_slots     (desc_slots),
      .desc_k         (desc_k),
      .desc_group     (desc_group),
      .desc_reps      (desc_reps),
      .desc_nsr       (desc_nsr),
      .desc_f1        (desc_f1),
      .desc_f2        (desc_f2),
      .smp_wr_en      (smp_wr_en),
      .smp_wr_beat    (smp_wr_beat),
      .smp_wr_data    (smp_wr_data)
  );

  // Sample reads and lane inputs belong to the estimator, or to the
  // combiner while phase_comb is high
  logic                  smp_rd_en;
  logic [10:0]           smp_rd_beat;
  logic                  smp_rd_valid;
  logic [LANES*48-1:0]   smp_rd_data;
  logic                  est_smp_rd_en;
  logic [10:0]           est_smp_rd_beat;
  logic                  comb_smp_rd_en;
  logic [10:0]           comb_smp_rd_beat;

  assign smp_rd_en   = phase_comb ? comb_smp_rd_en : est_smp_rd_en;
  assign smp_rd_beat = phase_comb ? comb_smp_rd_beat : est_smp_rd_beat;

  sample_store #(
      .LANES (LANES)
  ) sample_store (
      .clk           (sample_clk),
      .rst_n         (core_rst_n),
      .smp_wr_en     (smp_wr_en),
      .smp_wr_beat   (smp_wr_beat),
      .smp_wr_data   (smp_wr_data),
      .smp_rd_en     (smp_rd_en),
      .smp_rd_beat   (smp_rd_beat),
      .smp_rd_valid  (smp_rd_valid),
      .smp_rd_data   (smp_rd_data),
      .bist_ctrl_g0  (bist_ctrl_g0),
      .bist_ctrl_g1  (bist_ctrl_g1),
      .bist_mismatch (bist_mismatch[3:0])
  );

  // =========================================================================
  // Lanes
  // =========================================================================
  logic                  est_lane_valid;
  logic [LANES*16-1:0]   est_lane_tag;
  logic [LANES*48-1:0]   est_lane_y;
  logic [LANES*40-1:0]   est_lane_c;
  logic                  comb_lane_valid;
  logic [LANES*16-1:0]   comb_lane_tag;
  logic [LANES*48-1:0]   comb_lane_y;
  logic [LANES*40-1:0]   comb_lane_c;
  logic [LANES-1:0]      lane_valid;
  logic [LANES*16-1:0]   lane_tag;
  logic [LANES*48-1:0]   lane_y;
  logic [LANES*40-1:0]   lane_c;
  logic [LANES-1:0]      lane_out_valid;
  logic [LANES*16-1:0]   lane_out_tag;
  logic [LANES*92-1:0]   lane_p;

  // The lane inputs are selected by registered copies of phase_comb, eight
  // a lane, since one select flop fanned out to every input bit of every
  // lane took 3 ns of buffer tree ahead of the multipliers. A copy follows
  // phase_comb one cycle late, which is safe because each unit drives the
  // lanes only from two cycles after its phase starts, and est_done comes
  // after the estimator's last lane result.
  localparam int SELECT_COPIES = 8;

  logic [SELECT_COPIES-1:0] lane_select [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane_selects
    // Each copy loads only when it differs from phase_comb. The compare
    // with its own output keeps synthesis from merging the copies.
    for (genvar c = 0; c < SELECT_COPIES; c++) begin : copies
      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          lane_select[l][c] <= 1'b0;
        end else if (lane_select[l][c] != phase_comb) begin
          lane_select[l][c] <= phase_comb;
        end
      end
    end

    assign lane_valid[l] = lane_select[l][0] ? comb_lane_valid : est_lane_valid;

    for (genvar b = 0; b < 16; b++) begin : tag_bits
      assign lane_tag[16*l + b] = lane_select[l][b % SELECT_COPIES] ? comb_lane_tag[16*l + b] : est_lane_tag[16*l + b];
    end

    for (genvar b = 0; b < 48; b++) begin : y_bits
      assign lane_y[48*l + b] = lane_select[l][b % SELECT_COPIES] ? comb_lane_y[48*l + b] : est_lane_y[48*l + b];
    end

    for (genvar b = 0; b < 40; b++) begin : c_bits
      assign lane_c[40*l + b] = lane_select[l][(b + 3) % SELECT_COPIES] ? comb_lane_c[40*l + b] : est_lane_c[40*l + b];
    end
  end

  // Lane results and sample reads go to the unit that owns the phase. The
  // owner flags follow phase_comb one cycle late, like the selects, and
  // sit beside their unit instead of behind the sequencer's flop.
  logic est_owner;
  logic comb_owner;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      est_owner  <= 1'b1;
      comb_owner <= 1'b0;
    end else begin
      if (est_owner == phase_comb) begin
        est_owner <= ~phase_comb;
      end
      if (comb_owner != phase_comb) begin
        comb_owner <= phase_comb;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lanes
    lane lane (
        .clk       (lane_clk[l]),
        .rst_n     (core_rst_n),
        .in_valid  (lane_valid[l]),
        .in_tag    (lane_tag[16*l +: 16]),
        .y0        (lane_y[48*l +: 24]),
        .y1        (lane_y[48*l + 24 +: 24]),
        .c0        (lane_c[40*l +: 20]),
        .c1        (lane_c[40*l + 20 +: 20]),
        .out_valid (lane_out_valid[l]),
        .out_tag   (lane_out_tag[16*l +: 16]),
        .p0        (lane_p[92*l +: 46]),
        .p1        (lane_p[92*l + 46 +: 46])
    );
  end

  // =========================================================================
  // Estimator and combiner
  // =========================================================================
  logic [1:0]  ref_rd_en;
  logic [8:0]  ref_rd_addr0;
  logic [8:0]  ref_rd_addr1;
  logic        ref_rd_valid;
  logic [31:0] ref_rd_data0;
  logic [31:0] ref_rd_data1;
  logic        est_llr_wr_en;
  logic [9:0]  est_llr_wr_step;
  logic [47:0] est_llr_wr_data;
  logic [1:0]  est_llr_rd_en;
  logic [8:0]  est_llr_rd_addr0;
  logic [8:0]  est_llr_rd_addr1;
  logic [23:0] llr_rd_data0;
  logic [23:0] llr_rd_data1;
  logic [4:0]  grp_offset;
  logic [4:0]  grp_entry;
  logic [35:0] grp_w;
  logic [8:0]  grp_tsum;

  estimator #(
      .LANES (LANES)
  ) estimator (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .est_start        (est_start),
      .est_pass         (est_pass),
      .est_done         (est_done),
      .win_group        (win_group),
      .win_reps         (win_reps),
      .win_nsr          (win_nsr),
      .set_dmrs_phase   (set_dmrs_phase),
      .set_dmrs_shift   (set_dmrs_shift),
      .est_smp_rd_en    (est_smp_rd_en),
      .est_smp_rd_beat  (est_smp_rd_beat),
      .smp_rd_valid     (smp_rd_valid & est_owner),
      .smp_rd_data      (smp_rd_data),
      .est_lane_valid   (est_lane_valid),
      .est_lane_tag     (est_lane_tag),
      .est_lane_y       (est_lane_y),
      .est_lane_c       (est_lane_c),
      .lane_out_valid   (lane_out_valid & {LANES{est_owner}}),
      .lane_out_tag     (lane_out_tag),
      .lane_p           (lane_p),
      .ref_rd_en        (ref_rd_en),
      .ref_rd_addr0     (ref_rd_addr0),
      .ref_rd_addr1     (ref_rd_addr1),
      .ref_rd_valid     (ref_rd_valid),
      .ref_rd_data0     (ref_rd_data0),
      .ref_rd_data1     (ref_rd_data1),
      .est_llr_wr_en    (est_llr_wr_en),
      .est_llr_wr_step  (est_llr_wr_step),
      .est_llr_wr_data  (est_llr_wr_data),
      .est_llr_rd_en    (est_llr_rd_en),
      .est_llr_rd_addr0 (est_llr_rd_addr0),
      .est_llr_rd_addr1 (est_llr_rd_addr1),
      .llr_rd_data0     (llr_rd_data0),
      .llr_rd_data1     (llr_rd_data1),
      .est_delta        (est_delta),
      .grp_offset       (grp_offset),
      .grp_entry        (grp_entry),
      .grp_w            (grp_w),
      .grp_tsum         (grp_tsum)
  );

  logic         comb_dft_start;
  logic [383:0] comb_dft_x;
  logic         comb_llr_wr_en;
  logic [9:0]   comb_llr_wr_step;
  logic [47:0]  comb_llr_wr_data;
  logic         tail_wr_en;
  logic [3:0]   tail_wr_index;
  logic [5:0]   tail_wr_data;
  logic         dft_ready;
  logic         dft_done;
  logic [383:0] dft_y;

  combiner #(
      .LANES (LANES)
  ) combiner (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .comb_start       (comb_start),
      .comb_done        (comb_done),
      .win_group        (win_group),
      .win_reps         (win_reps),
      .win_nsr          (win_nsr),
      .set_llr_shift    (set_llr_shift),
      .comb_smp_rd_en   (comb_smp_rd_en),
      .comb_smp_rd_beat (comb_smp_rd_beat),
      .smp_rd_valid     (smp_rd_valid & comb_owner),
      .smp_rd_data      (smp_rd_data),
      .comb_lane_valid  (comb_lane_valid),
      .comb_lane_tag    (comb_lane_tag),
      .comb_lane_y      (comb_lane_y),
      .comb_lane_c      (comb_lane_c),
      .lane_out_valid   (lane_out_valid & {LANES{comb_owner}}),
      .lane_out_tag     (lane_out_tag),
      .lane_p           (lane_p),
      .est_delta        (est_delta),
      .grp_offset       (grp_offset),
      .grp_entry        (grp_entry),
      .grp_w            (grp_w),
      .grp_tsum         (grp_tsum),
      .comb_dft_start   (comb_dft_start),
      .comb_dft_x       (comb_dft_x),
      .dft_ready        (dft_ready & ~dft_reencode),
      .dft_done         (dft_done & ~dft_reencode),
      .dft_y            (dft_y),
      .llr_wr_en        (comb_llr_wr_en),
      .llr_wr_step      (comb_llr_wr_step),
      .llr_wr_data      (comb_llr_wr_data),
      .tail_wr_en       (tail_wr_en),
      .tail_wr_index    (tail_wr_index),
      .tail_wr_data     (tail_wr_data)
  );

  // =========================================================================
  // DFT
  // =========================================================================
  // The re-encoder takes the forward transform, the combiner the inverse
  logic         re_dft_start;
  logic [383:0] re_dft_x;

  dft12 dft12 (
      .clk     (dft_clk),
      .rst_n   (core_rst_n),
      .start   (dft_reencode ? re_dft_start : comb_dft_start),
      .inverse (~dft_reencode),
      .x       (dft_reencode ? re_dft_x : comb_dft_x),
      .ready   (dft_ready),
      .done    (dft_done),
      .y       (dft_y)
  );

  // =========================================================================
  // LLR store
  // =========================================================================
  // The estimator keeps its correlations here during EST, the combiner
  // writes the LLRs during COMB and the decoder reads them during DEC
  logic        llr_wr_en;
  logic [9:0]  llr_wr_step;
  logic [47:0] llr_wr_data;
  logic [1:0]  llr_rd_en;
  logic [8:0]  llr_rd_addr0;
  logic [8:0]  llr_rd_addr1;
  logic [1:0]  dec_llr_rd_en;
  logic [8:0]  dec_llr_rd_addr0;
  logic [8:0]  dec_llr_rd_addr1;
  logic [71:0] llr_tail;

  assign llr_wr_en    = phase_comb ? comb_llr_wr_en : est_llr_wr_en;
  assign llr_wr_step  = phase_comb ? comb_llr_wr_step : est_llr_wr_step;
  assign llr_wr_data  = phase_comb ? comb_llr_wr_data : est_llr_wr_data;
  assign llr_rd_en    = phase_comb ? dec_llr_rd_en : est_llr_rd_en;
  assign llr_rd_addr0 = phase_comb ? dec_llr_rd_addr0 : est_llr_rd_addr0;
  assign llr_rd_addr1 = phase_comb ? dec_llr_rd_addr1 : est_llr_rd_addr1;

  llr_store llr_store (
      .clk           (llr_clk),
      .rst_n         (core_rst_n),
      .llr_wr_en     (llr_wr_en),
      .llr_wr_step   (llr_wr_step),
      .llr_wr_data   (llr_wr_data),
      .tail_wr_en    (tail_wr_en),
      .tail_wr_index (tail_wr_index),
      .tail_wr_data  (tail_wr_data),
      .llr_rd_en     (llr_rd_en),
      .llr_rd_addr0  (llr_rd_addr0),
      .llr_rd_addr1  (llr_rd_addr1),
      .llr_rd_data0  (llr_rd_data0),
      .llr_rd_data1  (llr_rd_data1),
      .llr_tail      (llr_tail),
      .bist_ctrl_g2  (bist_ctrl_g2),
      .bist_mismatch (bist_mismatch[5:4])
  );

  // =========================================================================
  // Turbo decoder and re-encoder
  // =========================================================================
  logic       dec_rd_en;
  logic [9:0] dec_rd_nat;
  logic [9:0] dec_rd_int;
  logic [7:0] dec_rd_nat_byte;
  logic [7:0] dec_rd_int_byte;

  turbo_decoder turbo_decoder (
      .clk             (decoder_clk),
      .rst_n           (core_rst_n),
      .dec_start       (dec_start),
      .dec_done        (dec_done),
      .ro_start        (ro_start),
      .ro_output       (ro_output),
      .ro_done         (ro_done),
      .ro_crc_ok       (ro_crc_ok),
      .win_k           (win_k),
      .win_f1          (win_f1),
      .win_f2          (win_f2),
      .set_ext_scale   (set_ext_scale),
      .llr_rd_en       (dec_llr_rd_en),
      .llr_rd_addr0    (dec_llr_rd_addr0),
      .llr_rd_addr1    (dec_llr_rd_addr1),
      .llr_rd_data0    (llr_rd_data0),
      .llr_rd_data1    (llr_rd_data1),
      .llr_tail        (llr_tail),
      .dec_rd_en       (dec_rd_en),
      .dec_rd_nat      (dec_rd_nat),
      .dec_rd_int      (dec_rd_int),
      .dec_rd_nat_byte (dec_rd_nat_byte),
      .dec_rd_int_byte (dec_rd_int_byte),
      .tb_valid        (tb_valid),
      .tb_ready        (tb_ready),
      .tb_bits         (tb_bits),
      .tb_last         (tb_last),
      .bist_ctrl_g3    (bist_ctrl_g3),
      .bist_ctrl_g4    (bist_ctrl_g4),
      .bist_mismatch   (bist_mismatch[9:6])
  );

  reencoder reencoder (
      .clk             (reencoder_clk),
      .rst_n           (core_rst_n),
      .re_start        (re_start),
      .re_done         (re_done),
      .win_k           (win_k),
      .win_f1          (win_f1),
      .win_f2          (win_f2),
      .win_nsr         (win_nsr),
      .dec_rd_en       (dec_rd_en),
      .dec_rd_nat      (dec_rd_nat),
      .dec_rd_int      (dec_rd_int),
      .dec_rd_nat_byte (dec_rd_nat_byte),
      .dec_rd_int_byte (dec_rd_int_byte),
      .re_dft_start    (re_dft_start),
      .re_dft_x        (re_dft_x),
      .dft_ready       (dft_ready & dft_reencode),
      .dft_done        (dft_done & dft_reencode),
      .dft_y           (dft_y),
      .ref_rd_en       (ref_rd_en),
      .ref_rd_addr0    (ref_rd_addr0),
      .ref_rd_addr1    (ref_rd_addr1),
      .ref_rd_valid    (ref_rd_valid),
      .ref_rd_data0    (ref_rd_data0),
      .ref_rd_data1    (ref_rd_data1),
      .bist_ctrl_g5    (bist_ctrl_g5),
      .bist_mismatch   (bist_mismatch[11:10])
  );

  // =========================================================================
  // Egress
  // =========================================================================
  egress egress (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .tb_valid     (tb_valid),
      .tb_ready     (tb_ready),
      .tb_bits      (tb_bits),
      .tb_last      (tb_last),
      .status_valid (status_valid),
      .status_word  (status_word),
      .status_ready (status_ready),
      .out_tvalid   (out_tvalid),
      .out_tready   (out_tready),
      .out_tdata    (out_tdata),
      .out_tlast    (out_tlast)
  );

endmodule
