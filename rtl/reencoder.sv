// ===========================================================================
// reencoder.sv: turbo re-encoding into soft QPSK references
// ===========================================================================

module reencoder (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         re_start,
    output logic         re_done,
    input  logic [10:0]  win_k,
    input  logic [9:0]   win_f1,
    input  logic [9:0]   win_f2,
    input  logic [7:0]   win_nsr,

    output logic         dec_rd_en,
    output logic [9:0]   dec_rd_nat,
    output logic [9:0]   dec_rd_int,
    input  logic [7:0]   dec_rd_nat_byte,
    input  logic [7:0]   dec_rd_int_byte,

    output logic         re_dft_start,
    output logic [383:0] re_dft_x,
    input  logic         dft_ready,
    input  logic         dft_done,
    input  logic [383:0] dft_y,

    input  logic [1:0]   ref_rd_en,
    input  logic [8:0]   ref_rd_addr0,
    input  logic [8:0]   ref_rd_addr1,
    output logic         ref_rd_valid,
    output logic [31:0]  ref_rd_data0,
    output logic [31:0]  ref_rd_data1,

    input  logic [15:0]  bist_ctrl_g5,
    output logic [1:0]   bist_mismatch
);

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------
  logic running;
  logic finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (re_start) begin
      running <= 1'b1;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Decision reads
  // -------------------------------------------------------------------------
  // Step i reads address i in natural order and pi(i) in interleaved order.
  // pi(i + 1) = pi(i) + g(i) and g(i + 1) = g(i) + 2 f2, both modulo K, with
  // g(0) = f1 + f2. Every operand lies below K, so one subtraction reduces.
  logic        issue_active;
  logic [10:0] issue_step;
  logic [9:0]  interleaved;
  logic [9:0]  increment;
  logic [9:0]  increment_step;
  logic [9:0]  start_increment;
  logic [9:0]  start_increment_step;
  logic [9:0]  next_interleaved;
  logic [9:0]  next_increment;

  function automatic logic [9:0] add_modulo(input logic [9:0] a, input logic [9:0] b, input logic [10:0] k);
    logic [10:0] sum;

    sum = 11'(a) + 11'(b);
    return (sum >= k) ? 10'(sum - k) : sum[9:0];
  endfunction

  assign start_increment      = add_modulo(win_f1, win_f2, win_k);
  assign start_increment_step = add_modulo(win_f2, win_f2, win_k);
  assign next_interleaved     = add_modulo(interleaved, increment, win_k);
  assign next_increment       = add_modulo(increment, increment_step, win_k);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active   <= 1'b0;
      issue_step     <= 11'd0;
      interleaved    <= 10'd0;
      increment      <= 10'd0;
      increment_step <= 10'd0;
    end else if (re_start) begin
      issue_active   <= 1'b1;
      issue_step     <= 11'd0;
      interleaved    <= 10'd0;
      increment      <= start_increment;
      increment_step <= start_increment_step;
    end else if (issue_active) begin
      issue_active <= (issue_step != win_k - 11'd1);
      issue_step   <= issue_step + 11'd1;
      interleaved  <= next_interleaved;
      increment    <= next_increment;
    end
  end

  assign dec_rd_en  = issue_active;
  assign dec_rd_nat = issue_step[9:0];
  assign dec_rd_int = interleaved;

  // -------------------------------------------------------------------------
  // Decision bytes
  // -------------------------------------------------------------------------
  logic [2:0] return_valid;
  logic       byte_valid;
  logic [7:0] natural_byte;
  logic [7:0] interleaved_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
      byte_valid   <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], issue_active};
      byte_valid   <= return_valid[2];
    end
  end

  // Not reset: qualified by byte_valid, which is reset
  always_ff @(posedge clk) begin
    natural_byte     <= dec_rd_nat_byte;
    interleaved_byte <= dec_rd_int_byte;
  end

  // -------------------------------------------------------------------------
  // Encoders and soft values
  // -------------------------------------------------------------------------
  // State (r0, r1, r2) is held as {r0, r1, r2}. Bit 7 of a decision byte is
  // the decided bit, and bits 6:0 its reliability.
  logic [2:0]  encoder1;
  logic [2:0]  encoder2;
  logic [10:0] return_step;
  logic        symbol_full;
  logic        last_step;

  function automatic logic [5:0] soft_value(input logic bit_value, input logic [4:0] magnitude);
    return bit_value ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  function automatic logic [4:0] limit31(input logic [6:0] reliability);
    return (reliability > 7'd31) ? 5'd31 : reliability[4:0];
  endfunction

  logic       u1;
  logic       u2;
  logic       feedback1;
  logic       feedback2;
  logic       parity1;
  logic       parity2;
  logic [4:0] magnitude1;
  logic [4:0] magnitude2;
  logic [5:0] step_soft [3];

  assign u1         = natural_byte[7];
  assign u2         = interleaved_byte[7];
  assign magnitude1 = limit31(natural_byte[6:0]);
  assign magnitude2 = limit31(interleaved_byte[6:0]);
  assign feedback1  = u1 ^ encoder1[1] ^ encoder1[0];
  assign feedback2  = u2 ^ encoder2[1] ^ encoder2[0];
  assign parity1    = feedback1 ^ encoder1[2] ^ encoder1[0];
  assign parity2    = feedback2 ^ encoder2[2] ^ encoder2[0];

  assign step_soft[0] = soft_value(u1, magnitude1);
  assign step_soft[1] = soft_value(parity1, magnitude1);
  assign step_soft[2] = soft_value(parity2, magnitude2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encoder1    <= 3'd0;
      encoder2    <= 3'd0;
      return_step <= 11'd0;
      symbol_full <= 1'b0;
      last_step   <= 1'b0;
    end else if (re_start) begin
      encoder1    <= 3'd0;
      encoder2    <= 3'd0;
      return_step <= 11'd0;
      symbol_full <= 1'b0;
      last_step   <= 1'b0;
    end else begin
      symbol_full <= byte_valid & (return_step[2:0] == 3'd7);
      last_step   <= byte_valid & (return_step == win_k - 11'd1);
      if (byte_valid) begin
        encoder1    <= {feedback1, encoder1[2:1]};
        encoder2    <= {feedback2, encoder2[2:1]};
        return_step <= return_step + 11'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Symbol buffer
  // -------------------------------------------------------------------------
  // Codeword symbol q holds positions 24q to 24q + 23, that is steps 8q to
  // 8q + 7. The last symbol holds the 12 tail bits and then repeats
  // positions 0 to 11, which are kept from steps 0 to 3.
  logic [5:0] symbol [24];
  logic [5:0] opening [12];
  logic [5:0] tail_soft [12];

  function automatic logic [5:0] tail_value(input logic bit_value);
    return bit_value ? -6'sd31 : 6'sd31;
  endfunction

  always_comb begin
    // x(K), z(K), x(K+1), z(K+1), x(K+2), z(K+2), then the same for encoder 2
    for (int e = 0; e < 2; e++) begin
      logic [2:0] state;

      state = (e == 0) ? encoder1 : encoder2;
      tail_soft[6*e + 0] = tail_value(state[1] ^ state[0]);
      tail_soft[6*e + 1] = tail_value(state[2] ^ state[0]);
      tail_soft[6*e + 2] = tail_value(state[2] ^ state[1]);
      tail_soft[6*e + 3] = tail_value(state[1]);
      tail_soft[6*e + 4] = tail_value(state[2]);
      tail_soft[6*e + 5] = tail_value(state[2]);
    end
  end

  // Not reset: every position is written before the symbol is sent
  always_ff @(posedge clk) begin
    if (last_step) begin
      for (int p = 0; p < 12; p++) begin
        symbol[p]      <= tail_soft[p];
        symbol[12 + p] <= opening[p];
      end
    end else if (byte_valid) begin
      for (int j = 0; j < 8; j++) begin
        if (return_step[2:0] == 3'(j)) begin
          for (int b = 0; b < 3; b++) begin
            symbol[3*j + b] <= step_soft[b];
          end
        end
      end
    end
  end

  // Not reset: written by steps 0 to 3 before the last symbol reads it
  always_ff @(posedge clk) begin
    if (byte_valid && (return_step[10:2] == 9'd0)) begin
      for (int j = 0; j < 4; j++) begin
        if (return_step[1:0] == 2'(j)) begin
          for (int b = 0; b < 3; b++) begin
            opening[3*j + b] <= step_soft[b];
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // DFT starts
  // -------------------------------------------------------------------------
  // Symbols complete every 8 cycles and the DFT takes a start every 4, so a
  // full symbol starts at once. The last symbol waits for the DFT to free up.
  logic tail_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (re_start) begin
      tail_pending <= 1'b0;
    end else if (last_step) begin
      tail_pending <= 1'b1;
    end else if (tail_pending & dft_ready) begin
      tail_pending <= 1'b0;
    end
  end

  assign re_dft_start = symbol_full | (tail_pending & dft_ready);

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      re_dft_x[32*n +: 16]      = 16'($signed(symbol[2*n]));
      re_dft_x[32*n + 16 +: 16] = 16'($signed(symbol[2*n + 1]));
    end
  end

  always @(posedge clk) begin
    symbol_start_needs_dft : assert (!symbol_full || dft_ready);
  end

  // -------------------------------------------------------------------------
  // Reference writes
  // -------------------------------------------------------------------------
  // The 12 outputs of symbol q are REF[12q] to REF[12q + 11], six words at
  // addresses 3q to 3q + 2 of both macros, written in the three cycles after
  // done while y holds. REF = rnd(X, 2) lies within 8 bits.
  logic [1:0] write_phase;
  logic       write_busy;
  logic [7:0] symbols_done;
  logic       final_symbol;
  logic       write_valid;
  logic [8:0] write_addr;
  logic [8:0] next_write_addr;
  logic [2:0] finish_delay;

  // rnd(X, 2) is X >> 2 plus bit 1 of X, and bit 0 does not matter.
  function automatic logic [7:0] quarter(input logic [9:1] part);
    return part[9:2] + 8'(part[1]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy   <= 1'b0;
      write_phase  <= 2'd0;
      symbols_done <= 8'd0;
      final_symbol <= 1'b0;
      write_valid  <= 1'b0;
      write_addr   <= 9'd0;
      finish_delay <= 3'd0;
    end else if (re_start) begin
      write_busy   <= 1'b0;
      write_phase  <= 2'd0;
      symbols_done <= 8'd0;
      final_symbol <= 1'b0;
      write_valid  <= 1'b0;
      write_addr   <= 9'd0;
      finish_delay <= 3'd0;
    end else begin
      if (running & dft_done) begin
        write_busy   <= 1'b1;
        write_phase  <= 2'd0;
        symbols_done <= symbols_done + 8'd1;
        final_symbol <= (symbols_done == win_nsr - 8'd1);
      end else if (write_busy) begin
        write_busy  <= (write_phase != 2'd2);
        write_phase <= write_phase + 2'd1;
      end
      write_valid <= write_busy;
      if (write_valid) begin
        write_addr <= next_write_addr;
      end
      finish_delay <= {finish_delay[1:0], write_busy & final_symbol & (write_phase == 2'd2)};
    end
  end

  assign next_write_addr = write_addr + 9'd1;

  // The last word reaches its macro in the cycle after its request, so done
  // follows two cycles after that request.
  assign finished = finish_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_done <= 1'b0;
    end else begin
      re_done <= finished;
    end
  end

  logic [31:0] write_data0;
  logic [31:0] write_data1;

  // Not reset: qualified by write_valid, which is reset
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (write_phase == 2'(r)) begin
        for (int w = 0; w < 4; w++) begin
          logic [7:0] real_part;
          logic [7:0] imag_part;

          real_part = quarter(dft_y[32*(4*r + w) + 1 +: 9]);
          imag_part = quarter(dft_y[32*(4*r + w) + 17 +: 9]);
          if (w < 2) begin
            write_data0[16*w +: 16] <= {imag_part, real_part};
          end else begin
            write_data1[16*(w - 2) +: 16] <= {imag_part, real_part};
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reference macros
  // -------------------------------------------------------------------------
  // The estimator reads in its own phase; a write takes the macro if both come.
  logic [1:0]       bank_req;
  logic [1:0][8:0]  bank_addr;
  logic [1:0][31:0] bank_wdata;
  logic [1:0][31:0] bank_rdata;
  logic [1:0][8:0]  read_addr;

  assign read_addr  = {ref_rd_addr1, ref_rd_addr0};
  assign bank_wdata = {write_data1, write_data0};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bank_req[m]  = write_valid | ref_rd_en[m];
      bank_addr[m] = write_valid ? write_addr : read_addr[m];
    end
  end

  sram_512x32 reference0 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[0]),
      .we            (write_valid),
      .addr          (bank_addr[0]),
      .wdata         (bank_wdata[0]),
      .rdata         (bank_rdata[0]),
      .bist_ctrl     (bist_ctrl_g5),
      .bist_mismatch (bist_mismatch[0])
  );

  sram_512x32 reference1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .req           (bank_req[1]),
      .we            (write_valid),
      .addr          (bank_addr[1]),
      .wdata         (bank_wdata[1]),
      .rdata         (bank_rdata[1]),
      .bist_ctrl     (bist_ctrl_g5),
      .bist_mismatch (bist_mismatch[1])
  );

  // -------------------------------------------------------------------------
  // Read return to the estimator
  // -------------------------------------------------------------------------
  // Two register stages on the way west, placed along the route.
  logic [4:0]  return_pipe;
  logic [31:0] return_data0 [2];
  logic [31:0] return_data1 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pipe <= 5'd0;
    end else begin
      return_pipe <= {return_pipe[3:0], |ref_rd_en};
    end
  end

  // Not reset: qualified by ref_rd_valid, which is reset
  always_ff @(posedge clk) begin
    return_data0[0] <= bank_rdata[0];
    return_data0[1] <= return_data0[0];
    return_data1[0] <= bank_rdata[1];
    return_data1[1] <= return_data1[0];
  end

  assign ref_rd_valid = return_pipe[4];
  assign ref_rd_data0 = return_data0[1];
  assign ref_rd_data1 = return_data1[1];

endmodule
