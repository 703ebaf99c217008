// ===========================================================================
// turbo_decoder.sv: max-log-MAP turbo decoder with read-out
// ===========================================================================

module turbo_decoder (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dec_start,
    output logic        dec_done,
    input  logic        ro_start,
    input  logic        ro_output,
    output logic        ro_done,
    output logic        ro_crc_ok,

    input  logic [10:0] win_k,
    input  logic [9:0]  win_f1,
    input  logic [9:0]  win_f2,
    input  logic [2:0]  set_ext_scale,

    output logic [1:0]  llr_rd_en,
    output logic [8:0]  llr_rd_addr0,
    output logic [8:0]  llr_rd_addr1,
    input  logic [23:0] llr_rd_data0,
    input  logic [23:0] llr_rd_data1,
    input  logic [71:0] llr_tail,

    input  logic        dec_rd_en,
    input  logic [9:0]  dec_rd_nat,
    input  logic [9:0]  dec_rd_int,
    output logic [7:0]  dec_rd_nat_byte,
    output logic [7:0]  dec_rd_int_byte,

    output logic        tb_valid,
    input  logic        tb_ready,
    output logic [1:0]  tb_bits,
    output logic        tb_last,

    input  logic [15:0] bist_ctrl_g3,
    input  logic [15:0] bist_ctrl_g4,
    output logic [3:0]  bist_mismatch
);

  // -------------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------------
  logic        decoding;
  logic [10:0] block_size;
  logic [10:0] last_step;
  logic [2:0]  last_window;
  logic [9:0]  first_gap;
  logic [9:0]  twice_f2;
  logic        half_start;
  logic        backward_start;
  logic [6:0]  interleaved;
  logic        first_half;
  logic        equal_boundaries;
  logic        last_half;

  // Copies of the interleaved flag: forward unit, tail metrics, boundary
  // turns, boundary reads, backward unit, output unit, extrinsic store
  decoder_control #(
      .SET_COPIES (7)
  ) control (
      .clk              (clk),
      .rst_n            (rst_n),
      .dec_start        (dec_start),
      .dec_done         (dec_done),
      .busy             (decoding),
      .win_k            (win_k),
      .win_f1           (win_f1),
      .win_f2           (win_f2),
      .block_size       (block_size),
      .last_step        (last_step),
      .last_window      (last_window),
      .first_gap        (first_gap),
      .twice_f2         (twice_f2),
      .half_start       (half_start),
      .backward_start   (backward_start),
      .interleaved      (interleaved),
      .first_half       (first_half),
      .equal_boundaries (equal_boundaries),
      .last_half        (last_half)
  );

  // -------------------------------------------------------------------------
  // Forward unit
  // -------------------------------------------------------------------------
  logic        forward_llr_request;
  logic [10:0] forward_llr_step;
  logic        forward_value_request;
  logic [8:0]  forward_value_address;
  logic [15:0] forward_value_data;
  logic        metric_write;
  logic [7:0]  metric_write_address;
  logic [63:0] metric_write_word;
  logic [10:0] metric_count;
  logic [9:0]  window_address0;
  logic [9:0]  window_address1;
  logic [9:0]  window_gap0;
  logic [9:0]  window_gap1;

  siso_forward forward (
      .clk               (clk),
      .rst_n             (rst_n),
      .half_start        (half_start),
      .interleaved       (interleaved[0]),
      .first_half        (first_half),
      .block_size        (block_size),
      .last_step         (last_step),
      .first_gap         (first_gap),
      .twice_f2          (twice_f2),
      .llr_request       (forward_llr_request),
      .llr_step          (forward_llr_step),
      .llr_data0         (llr_rd_data0),
      .llr_data1         (llr_rd_data1),
      .extrinsic_request (forward_value_request),
      .extrinsic_address (forward_value_address),
      .extrinsic_data    (forward_value_data),
      .metric_write      (metric_write),
      .metric_address    (metric_write_address),
      .metric_word       (metric_write_word),
      .metric_count      (metric_count),
      .window_address0   (window_address0),
      .window_address1   (window_address1),
      .window_gap0       (window_gap0),
      .window_gap1       (window_gap1)
  );

  // -------------------------------------------------------------------------
  // Tail and boundary metrics
  // -------------------------------------------------------------------------
  logic [95:0] tail_beta;
  logic        boundary_rotate;
  logic [55:0] boundary_read_distance;
  logic        boundary_write;
  logic        boundary_write_set;
  logic        boundary_write_last;
  logic [2:0]  boundary_write_state;
  logic [6:0]  boundary_write_distance;

  tail_metric tail (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (half_start),
      .interleaved (interleaved[1]),
      .llr_tail    (llr_tail),
      .tail_beta   (tail_beta)
  );

  boundary_store boundaries (
      .clk            (clk),
      .rotate         (boundary_rotate),
      .rotate_set     (interleaved[2]),
      .write_enable   (boundary_write),
      .write_set      (boundary_write_set),
      .write_last     (boundary_write_last),
      .write_state    (boundary_write_state),
      .write_distance (boundary_write_distance),
      .read_set       (interleaved[3]),
      .read_distance  (boundary_read_distance)
  );

  // -------------------------------------------------------------------------
  // Backward unit
  // -------------------------------------------------------------------------
  logic        backward_llr_request;
  logic [10:0] backward_llr_step;
  logic        metric_read;
  logic [7:0]  metric_read_address;
  logic [63:0] metric_read_word;
  logic        output_valid;
  logic        output_first;
  logic [95:0] output_beta;
  logic [55:0] output_distance;
  logic [7:0]  output_parity;
  logic [7:0]  output_side;

  siso_backward backward (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .half_start              (half_start),
      .start                   (backward_start),
      .interleaved             (interleaved[4]),
      .equal_boundaries        (equal_boundaries),
      .last_step               (last_step),
      .last_window             (last_window),
      .tail_beta               (tail_beta),
      .llr_request             (backward_llr_request),
      .llr_step                (backward_llr_step),
      .llr_data0               (llr_rd_data0),
      .llr_data1               (llr_rd_data1),
      .metric_request          (metric_read),
      .metric_address          (metric_read_address),
      .metric_word             (metric_read_word),
      .boundary_rotate         (boundary_rotate),
      .boundary_read_distance  (boundary_read_distance),
      .boundary_write          (boundary_write),
      .boundary_write_set      (boundary_write_set),
      .boundary_write_last     (boundary_write_last),
      .boundary_write_state    (boundary_write_state),
      .boundary_write_distance (boundary_write_distance),
      .out_valid               (output_valid),
      .out_first               (output_first),
      .out_beta                (output_beta),
      .out_distance            (output_distance),
      .out_parity              (output_parity),
      .out_side                (output_side)
  );

  // -------------------------------------------------------------------------
  // Output unit
  // -------------------------------------------------------------------------
  logic       value_write;
  logic [8:0] value_write_address;
  logic       value_write_high;
  logic [7:0] value_write_data;

  siso_output outputs (
      .clk               (clk),
      .rst_n             (rst_n),
      .half_start        (half_start),
      .interleaved       (interleaved[5]),
      .last_half         (last_half),
      .ext_scale         (set_ext_scale),
      .block_size        (block_size),
      .last_step         (last_step),
      .last_window       (last_window),
      .twice_f2          (twice_f2),
      .window_address0   (window_address0),
      .window_address1   (window_address1),
      .window_gap0       (window_gap0),
      .window_gap1       (window_gap1),
      .in_valid          (output_valid),
      .in_first          (output_first),
      .in_beta           (output_beta),
      .in_distance       (output_distance),
      .in_parity         (output_parity),
      .in_side           (output_side),
      .extrinsic_write   (value_write),
      .extrinsic_address (value_write_address),
      .extrinsic_high    (value_write_high),
      .extrinsic_value   (value_write_data)
  );

  // -------------------------------------------------------------------------
  // Read-out
  // -------------------------------------------------------------------------
  logic        reading_out;
  logic        decision_request;
  logic [8:0]  decision_address;
  logic [15:0] decision_data;
  logic        copy_write;
  logic [8:0]  copy_address;
  logic [15:0] copy_data;

  readout read_out (
      .clk              (clk),
      .rst_n            (rst_n),
      .ro_start         (ro_start),
      .ro_output        (ro_output),
      .ro_done          (ro_done),
      .ro_crc_ok        (ro_crc_ok),
      .busy             (reading_out),
      .win_k            (win_k),
      .decision_request (decision_request),
      .decision_address (decision_address),
      .decision_data    (decision_data),
      .copy_write       (copy_write),
      .copy_address     (copy_address),
      .copy_data        (copy_data),
      .tb_valid         (tb_valid),
      .tb_ready         (tb_ready),
      .tb_bits          (tb_bits),
      .tb_last          (tb_last)
  );

  // -------------------------------------------------------------------------
  // LLR reads
  // -------------------------------------------------------------------------
  // The two units always request steps of opposite parity, so each macro
  // serves at most one of them.
  logic forward_odd;
  logic backward_odd;

  assign forward_odd  = forward_llr_step[0];
  assign backward_odd = backward_llr_step[0];

  assign llr_rd_en[0]  = (forward_llr_request & ~forward_odd) | (backward_llr_request & ~backward_odd);
  assign llr_rd_en[1]  = (forward_llr_request & forward_odd) | (backward_llr_request & backward_odd);
  assign llr_rd_addr0  = (forward_llr_request & ~forward_odd) ? forward_llr_step[9:1] : backward_llr_step[9:1];
  assign llr_rd_addr1  = (forward_llr_request & forward_odd) ? forward_llr_step[9:1] : backward_llr_step[9:1];

  // -------------------------------------------------------------------------
  // Metric store
  // -------------------------------------------------------------------------
  sram_256x32_2p metric0 (
      .clk           (clk),
      .rst_n         (rst_n),
      .wr_en         (metric_write),
      .wr_addr       (metric_write_address),
      .wr_data       (metric_write_word[31:0]),
      .rd_en         (metric_read),
      .rd_addr       (metric_read_address),
      .rd_data       (metric_read_word[31:0]),
      .bist_ctrl     (bist_ctrl_g4),
      .bist_mismatch (bist_mismatch[2])
  );

  sram_256x32_2p metric1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .wr_en         (metric_write),
      .wr_addr       (metric_write_address),
      .wr_data       (metric_write_word[63:32]),
      .rd_en         (metric_read),
      .rd_addr       (metric_read_address),
      .rd_data       (metric_read_word[63:32]),
      .bist_ctrl     (bist_ctrl_g4),
      .bist_mismatch (bist_mismatch[3])
  );

  // -------------------------------------------------------------------------
  // Extrinsic store
  // -------------------------------------------------------------------------
  // Half h reads what h - 1 wrote and writes memory h mod 2. The last half
  // leaves the decisions in extrinsic1, and the read-out copies them to
  // extrinsic0. The re-encoder reads natural order from extrinsic1 and
  // interleaved order from extrinsic0.
  logic        value_req    [2];
  logic        value_we     [2];
  logic [8:0]  value_addr   [2];
  logic [15:0] value_wdata  [2];
  logic [15:0] value_wmask  [2];
  logic [15:0] value_rdata  [2];
  logic [15:0] value_byte_mask;

  assign value_byte_mask    = value_write_high ? 16'hFF00 : 16'h00FF;
  assign forward_value_data = interleaved[6] ? value_rdata[0] : value_rdata[1];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      value_req[m]   = 1'b0;
      value_we[m]    = 1'b0;
      value_addr[m]  = 9'd0;
      value_wdata[m] = {value_write_data, value_write_data};
      value_wmask[m] = value_byte_mask;
    end

    if (decoding) begin
      if (interleaved[6]) begin
        value_req[0]  = forward_value_request;
        value_addr[0] = forward_value_address;
        value_req[1]  = value_write;
        value_we[1]   = 1'b1;
        value_addr[1] = value_write_address;
      end else begin
        value_req[1]  = forward_value_request;
        value_addr[1] = forward_value_address;
        value_req[0]  = value_write;
        value_we[0]   = 1'b1;
        value_addr[0] = value_write_address;
      end
    end else if (reading_out) begin
      value_req[1]   = decision_request;
      value_addr[1]  = decision_address;
      value_req[0]   = copy_write;
      value_we[0]    = 1'b1;
      value_addr[0]  = copy_address;
      value_wdata[0] = copy_data;
      value_wmask[0] = 16'hFFFF;
    end else begin
      value_req[1]  = dec_rd_en;
      value_addr[1] = dec_rd_nat[9:1];
      value_req[0]  = dec_rd_en;
      value_addr[0] = dec_rd_int[9:1];
    end
  end

  sram_512x16 extrinsic0 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (value_req[0]),
      .we            (value_we[0]),
      .addr          (value_addr[0]),
      .wdata         (value_wdata[0]),
      .wmask         (value_wmask[0]),
      .rdata         (value_rdata[0]),
      .bist_ctrl     (bist_ctrl_g3),
      .bist_mismatch (bist_mismatch[0])
  );

  sram_512x16 extrinsic1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (value_req[1]),
      .we            (value_we[1]),
      .addr          (value_addr[1]),
      .wdata         (value_wdata[1]),
      .wmask         (value_wmask[1]),
      .rdata         (value_rdata[1]),
      .bist_ctrl     (bist_ctrl_g3),
      .bist_mismatch (bist_mismatch[1])
  );

  assign decision_data = value_rdata[1];

  // -------------------------------------------------------------------------
  // Decision read port
  // -------------------------------------------------------------------------
  logic [2:0] nat_high;
  logic [2:0] int_high;

  // Not reset: qualified by the re-encoder's own request timing
  always_ff @(posedge clk) begin
    nat_high <= {nat_high[1:0], dec_rd_nat[0]};
    int_high <= {int_high[1:0], dec_rd_int[0]};
  end

  assign dec_rd_nat_byte = nat_high[2] ? value_rdata[1][15:8] : value_rdata[1][7:0];
  assign dec_rd_int_byte = int_high[2] ? value_rdata[0][15:8] : value_rdata[0][7:0];

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------
  // Checked from the first cycle after reset, so that a four-state
  // simulation does not report the unknown state before it.
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      // LLR steps stay within the block and below 1,024
      if (forward_llr_request) begin
        assert (forward_llr_step <= last_step && forward_llr_step < 11'd1024)
          else $error("forward LLR step %0d outside the block", forward_llr_step);
      end
      if (backward_llr_request) begin
        assert (backward_llr_step <= last_step && backward_llr_step < 11'd1024)
          else $error("backward LLR step %0d outside the block", backward_llr_step);
      end

      // The forward and backward units never share an LLR macro
      assert (!(forward_llr_request && backward_llr_request && forward_odd == backward_odd))
        else $error("forward step %0d and backward step %0d read one LLR macro",
                    forward_llr_step, backward_llr_step);

      // A metric word is read after its write in this half and before its overwrite
      if (metric_read) begin
        assert (backward_llr_step < metric_count)
          else $error("metric word of step %0d read before it was written", backward_llr_step);
        assert ({1'b0, metric_count} + {11'd0, metric_write} <= {1'b0, backward_llr_step} + 12'd256)
          else $error("metric word of step %0d read after it was overwritten", backward_llr_step);
      end

      // A boundary set is never turned and written in one cycle
      assert (!(boundary_rotate && boundary_write && interleaved[2] == boundary_write_set))
        else $error("boundary set %0d turned and written in one cycle", boundary_write_set);

      // The decision read port is used only while the decoder is idle
      assert (!(dec_rd_en && (decoding || reading_out)))
        else $error("decision read while the decoder is busy");
    end
  end

endmodule
