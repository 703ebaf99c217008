// ===========================================================================
// registers.sv: register file and shadow settings
// ===========================================================================

module registers (
    input  logic        clk,
    input  logic        rst_n,

    // Accesses from the register port
    input  logic        acc_valid,
    input  logic        acc_we,
    input  logic [7:0]  acc_addr,
    input  logic [31:0] acc_wdata,
    output logic [31:0] acc_rdata,

    // Sequencer
    input  logic        desc_accept,
    output logic        bist_start_req,
    input  logic        bist_accept,
    input  logic        bist_refuse,
    input  logic        busy,
    input  logic        bist_run,

    // Output stream, for the status word counters
    input  logic        out_tvalid,
    input  logic        out_tready,
    input  logic [31:0] out_tdata,
    input  logic        out_tlast,

    // Self-test results
    input  logic        bist_done,
    input  logic [11:0] bist_fail,

    // Shadow settings
    output logic [23:0] set_dmrs_phase,
    output logic [3:0]  set_dmrs_shift,
    output logic [3:0]  set_llr_shift,
    output logic [2:0]  set_ext_scale
);

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDR_STATUS      = 8'h02;
  localparam logic [7:0]  ADDR_DMRS_PHASE  = 8'h03;
  localparam logic [7:0]  ADDR_DMRS_SHIFT  = 8'h04;
  localparam logic [7:0]  ADDR_LLR_SHIFT   = 8'h05;
  localparam logic [7:0]  ADDR_EXT_SCALE   = 8'h06;
  localparam logic [7:0]  ADDR_COUNT       = 8'h07;
  localparam logic [7:0]  ADDR_LAST_STATUS = 8'h08;

  localparam logic [31:0] BLOCK_ID         = 32'h5055_5348;
  localparam logic [23:0] DMRS_PHASE_RESET = 24'hCB_AF39;

  logic write;

  assign write = acc_valid & acc_we;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  logic [23:0] dmrs_phase;
  logic [3:0]  dmrs_shift;
  logic [3:0]  llr_shift;
  logic [2:0]  ext_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmrs_phase <= DMRS_PHASE_RESET;
      dmrs_shift <= 4'd0;
      llr_shift  <= 4'd10;
      ext_scale  <= 3'd5;
    end else if (write) begin
      case (acc_addr)
        ADDR_DMRS_PHASE: dmrs_phase <= acc_wdata[23:0];
        ADDR_DMRS_SHIFT: dmrs_shift <= acc_wdata[3:0];
        ADDR_LLR_SHIFT:  llr_shift  <= acc_wdata[3:0];
        ADDR_EXT_SCALE:  ext_scale  <= acc_wdata[2:0];
        default: ;
      endcase
    end
  end

  // Not reset: copied at every descriptor acceptance, before the window reads them
  always_ff @(posedge clk) begin
    if (desc_accept) begin
      set_dmrs_phase <= dmrs_phase;
      set_dmrs_shift <= dmrs_shift;
      set_llr_shift  <= llr_shift;
      set_ext_scale  <= ext_scale;
    end
  end

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------
  // The start request is combinational so that the sequencer can hold the
  // input stream closed in the cycle of the write.
  assign bist_start_req = write & (acc_addr == ADDR_CONTROL) & acc_wdata[0];

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  logic bist_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (bist_accept) begin
      bist_refused <= 1'b0;
    end else if (bist_refuse) begin
      bist_refused <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Values from the core
  // -------------------------------------------------------------------------
  // The core reset clears the core's flops at once, while this file is
  // cleared on a clk edge. Core values therefore reach the counters and the
  // read data only through these flops, so that each access and each count
  // sees one value of them.
  logic        status_beat;
  logic [31:0] status_copy;
  logic [14:0] core_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_beat <= 1'b0;
    end else begin
      status_beat <= out_tvalid & out_tready & out_tlast;
    end
  end

  // Not reset: sampled in every cycle, and read only in the cycle after the
  // status word's handshake or by an access
  always_ff @(posedge clk) begin
    status_copy <= out_tdata;
    core_status <= {bist_fail, bist_done, bist_run, busy};
  end

  // -------------------------------------------------------------------------
  // Status word counters
  // -------------------------------------------------------------------------
  logic [15:0] status_count;
  logic [15:0] crc_count;
  logic [31:0] last_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_count <= 16'd0;
      crc_count    <= 16'd0;
      last_status  <= 32'd0;
    end else if (status_beat) begin
      status_count <= status_count + 16'd1;
      crc_count    <= crc_count + {15'd0, status_copy[0]};
      last_status  <= status_copy;
    end
  end

  // -------------------------------------------------------------------------
  // Read
  // -------------------------------------------------------------------------
  logic [11:0] status_fail;
  logic        status_done;
  logic        status_run;
  logic        status_busy;
  logic        bist_pass;

  assign {status_fail, status_done, status_run, status_busy} = core_status;
  assign bist_pass = status_done & (status_fail == 12'd0);

  always_comb begin
    case (acc_addr)
      ADDR_ID:          acc_rdata = BLOCK_ID;
      ADDR_STATUS:      acc_rdata = {4'd0, status_fail, 11'd0, bist_refused, bist_pass, status_done, status_run, status_busy};
      ADDR_DMRS_PHASE:  acc_rdata = {8'd0, dmrs_phase};
      ADDR_DMRS_SHIFT:  acc_rdata = {28'd0, dmrs_shift};
      ADDR_LLR_SHIFT:   acc_rdata = {28'd0, llr_shift};
      ADDR_EXT_SCALE:   acc_rdata = {29'd0, ext_scale};
      ADDR_COUNT:       acc_rdata = {crc_count, status_count};
      ADDR_LAST_STATUS: acc_rdata = last_status;
      default:          acc_rdata = 32'd0;
    endcase
  end

endmodule
