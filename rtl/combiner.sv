// ===========================================================================
// combiner.sv: derotation, combining, despreading and LLR writes
// ===========================================================================

module combiner #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                comb_start,
    output logic                comb_done,

    input  logic [4:0]          win_group,
    input  logic [4:0]          win_reps,
    input  logic [7:0]          win_nsr,
    input  logic [3:0]          set_llr_shift,

    output logic                comb_smp_rd_en,
    output logic [10:0]         comb_smp_rd_beat,
    input  logic                smp_rd_valid,
    input  logic [LANES*48-1:0] smp_rd_data,

    output logic                comb_lane_valid,
    output logic [LANES*16-1:0] comb_lane_tag,
    output logic [LANES*48-1:0] comb_lane_y,
    output logic [LANES*40-1:0] comb_lane_c,
    input  logic [LANES-1:0]    lane_out_valid,
    input  logic [LANES*16-1:0] lane_out_tag,
    input  logic [LANES*92-1:0] lane_p,

    input  logic [15:0]         est_delta,
    input  logic [4:0]          grp_offset,
    output logic [4:0]          grp_entry,
    input  logic [35:0]         grp_w,
    input  logic [8:0]          grp_tsum,

    output logic                comb_dft_start,
    output logic [383:0]        comb_dft_x,
    input  logic                dft_ready,
    input  logic                dft_done,
    input  logic [383:0]        dft_y,

    output logic                llr_wr_en,
    output logic [9:0]          llr_wr_step,
    output logic [47:0]         llr_wr_data,
    output logic                tail_wr_en,
    output logic [3:0]          tail_wr_index,
    output logic [5:0]          tail_wr_data
);

  localparam int CHUNKS      = 12 / LANES;
  localparam int CHUNK_WIDTH = $clog2(CHUNKS);
  localparam int OFFSETS     = 12;

  logic busy;

  // ===========================================================================
  // Step walker
  // ===========================================================================
  // One step (codeword symbol q, repetition r) is launched every 12/L cycles.
  // Every step then runs the same fixed schedule, counted in cycles from its
  // launch (offsets 0 to 11 in launched), so steps overlap without
  // handshakes and the sweep never waits.

  logic [1:0]             setup;
  logic [4:0]             nsr_sixths;
  logic [2:0]             nsr_rest;
  logic [13:0]            nsr_scaled;

  logic                   walking;
  logic [CHUNK_WIDTH-1:0] launch_wait;
  logic                   launch;
  logic [7:0]             codeword_symbol;
  logic [4:0]             repetition;
  logic [4:0]             group_fill;
  logic [4:0]             group;
  logic [4:0]             data_sixths;
  logic [2:0]             data_rest;
  logic [4:0]             codeword_sixths;
  logic [2:0]             codeword_rest;
  logic [OFFSETS-1:0]     launched;

  logic                   last_repetition;
  logic [3:0]             rest_sum;
  logic [4:0]             codeword_sixths_next;
  logic [2:0]             codeword_rest_next;
  logic [7:0]             step_symbol;

  // Nsr div 6 as (43 Nsr) >> 8, exact for Nsr up to 130
  assign nsr_scaled = {1'b0, win_nsr, 5'd0} + {3'd0, win_nsr, 3'd0} + {5'd0, win_nsr, 1'b0}
                      + {6'd0, win_nsr};

  always_comb begin
    launch          = walking && (launch_wait == '0);
    last_repetition = (repetition == win_reps - 5'd1);
    rest_sum        = {1'b0, data_rest} + {1'b0, nsr_rest};
    if (codeword_rest == 3'd5) begin
      codeword_sixths_next = codeword_sixths + 5'd1;
      codeword_rest_next   = 3'd0;
    end else begin
      codeword_sixths_next = codeword_sixths;
      codeword_rest_next   = codeword_rest + 3'd1;
    end
    // t(d) = 7 (d div 6) + (0, 1, 2, 4, 5, 6)[d mod 6]
    step_symbol = {data_sixths, 3'd0} - {3'd0, data_sixths} + {5'd0, data_rest}
                  + {7'd0, (data_rest >= 3'd3)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup           <= '0;
      nsr_sixths      <= '0;
      nsr_rest        <= '0;
      walking         <= 1'b0;
      launch_wait     <= '0;
      codeword_symbol <= '0;
      repetition      <= '0;
      group_fill      <= '0;
      group           <= '0;
      data_sixths     <= '0;
      data_rest       <= '0;
      codeword_sixths <= '0;
      codeword_rest   <= '0;
      launched        <= '0;
    end else begin
      launched <= {launched[OFFSETS-2:0], launch};
      if (comb_start) begin
        setup           <= 2'd1;
        walking         <= 1'b0;
        launch_wait     <= '0;
        codeword_symbol <= '0;
        repetition      <= '0;
        group_fill      <= '0;
        group           <= '0;
        data_sixths     <= '0;
        data_rest       <= '0;
        codeword_sixths <= '0;
        codeword_rest   <= '0;
      end else if (setup == 2'd1) begin
        nsr_sixths <= 5'(nsr_scaled >> 8);
        setup      <= 2'd2;
      end else if (setup == 2'd2) begin
        nsr_rest <= 3'(win_nsr - {nsr_sixths, 2'b00} - {1'b0, nsr_sixths, 1'b0});
        setup    <= 2'd0;
        walking  <= 1'b1;
      end else if (walking) begin
        launch_wait <= launch ? CHUNK_WIDTH'(CHUNKS - 1) : launch_wait - CHUNK_WIDTH'(1);
        if (launch) begin
          if (last_repetition) begin
            repetition      <= '0;
            group_fill      <= '0;
            group           <= '0;
            codeword_symbol <= codeword_symbol + 8'd1;
            codeword_sixths <= codeword_sixths_next;
            codeword_rest   <= codeword_rest_next;
            data_sixths     <= codeword_sixths_next;
            data_rest       <= codeword_rest_next;
            if (codeword_symbol == win_nsr - 8'd1) begin
              walking <= 1'b0;
            end
          end else begin
            repetition <= repetition + 5'd1;
            if (group_fill == win_group - 5'd1) begin
              group_fill <= '0;
              group      <= group + 5'd1;
            end else begin
              group_fill <= group_fill + 5'd1;
            end
            // d advances by Nsr
            if (rest_sum >= 4'd6) begin
              data_rest   <= 3'(rest_sum - 4'd6);
              data_sixths <= data_sixths + nsr_sixths + 5'd1;
            end else begin
              data_rest   <= rest_sum[2:0];
              data_sixths <= data_sixths + nsr_sixths;
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Coefficients
  // ===========================================================================
  // Offsets: 0 group read, 1 phase product, 2 table index, 3 cosine,
  // 4 sine, 5 to 8 operands, 6 to 9 products, 7 to 10 sums, 8 to 11 parts.
  // Each register below holds for at most four cycles, the shortest launch
  // interval.

  logic [7:0]         symbol_first;
  logic               first_rep_first;
  logic               last_rep_first;
  logic [7:0]         symbol_second;
  logic               first_rep_second;
  logic               last_rep_second;

  logic signed [9:0]  phase_factor;
  logic [35:0]        weight_first;
  logic [35:0]        weight_second;
  logic [16:0]        phase_product;
  logic [9:0]         rotation_index;
  logic [9:0]         table_index;
  logic signed [8:0]  table_value;
  logic signed [8:0]  cosine_first;
  logic signed [8:0]  cosine_second;
  logic signed [8:0]  sine_second;

  logic [1:0]         operand_select;
  logic               operand_odd;
  logic signed [8:0]  operand_weight_real;
  logic signed [8:0]  operand_weight_imag;
  logic signed [8:0]  operand_cosine;
  logic signed [8:0]  operand_sine;
  logic               product_odd;
  logic signed [17:0] product_cosine;
  logic signed [17:0] product_sine;
  logic signed [18:0] part_sum;
  logic signed [11:0] part_scaled;
  logic [9:0]         part;
  logic [29:0]        coefficient_parts;
  logic [39:0]        coefficient;

  logic [16:0]        index_sum;

  always_comb begin
    // i = ((phi + 32) >> 6) mod 1024 with phi = product >> 1
    index_sum      = phase_product + 17'd64;
    // SIN[i] = COS[i - 256]
    table_index    = launched[4] ? {rotation_index[9:8] - 2'd1, rotation_index[7:0]}
                                 : rotation_index;
    operand_select = {launched[7] | launched[8], launched[6] | launched[8]};
    part_scaled    = 12'((part_sum + 19'sd128) >>> 8);
    if (part_scaled > 12'sd511) begin
      part = 10'sd511;
    end else if (part_scaled < -12'sd511) begin
      part = -10'sd511;
    end else begin
      part = part_scaled[9:0];
    end
  end

  rotation_table u_rotation_table (
    .index  (table_index),
    .mirror (8'(-rotation_index[7:0])),
    .cosine (table_value)
  );

  // Loaded at fixed offsets from launch and read at later offsets of the
  // same step, so none of these registers need a reset.
  always_ff @(posedge clk) begin
    if (launch) begin
      symbol_first    <= step_symbol;
      grp_entry       <= group + grp_offset;
      first_rep_first <= (repetition == 5'd0);
      last_rep_first  <= last_repetition;
    end

    if (launched[0]) begin
      phase_factor <= $signed({1'b0, symbol_first, 1'b0}) - $signed({1'b0, grp_tsum});
      weight_first <= grp_w;
    end

    // delta (2t - tf - tl) modulo 2^17, the bits that phi needs
    if (launched[1]) begin
      phase_product <= 17'(phase_factor) * 17'($signed(est_delta));
    end

    if (launched[2]) begin
      rotation_index <= 10'(index_sum >> 7);
    end

    if (launched[3]) begin
      cosine_first     <= table_value;
      symbol_second    <= symbol_first;
      first_rep_second <= first_rep_first;
      last_rep_second  <= last_rep_first;
    end

    if (launched[4]) begin
      sine_second   <= table_value;
      cosine_second <= cosine_first;
      weight_second <= weight_first;
    end

    // c = conj(W) (COS - j SIN): re = wr C - wi S, im = -(wr S + wi C)
    operand_odd         <= operand_select[0];
    operand_weight_real <= operand_select[1] ? $signed(weight_second[26:18])
                                             : $signed(weight_second[8:0]);
    operand_weight_imag <= operand_select[1] ? $signed(weight_second[35:27])
                                             : $signed(weight_second[17:9]);
    operand_cosine      <= operand_select[0] ? sine_second : cosine_second;
    operand_sine        <= operand_select[0] ? cosine_second : sine_second;

    product_odd    <= operand_odd;
    product_cosine <= operand_weight_real * operand_cosine;
    product_sine   <= operand_weight_imag * operand_sine;

    if (product_odd) begin
      part_sum <= -19'(product_cosine) - 19'(product_sine);
    end else begin
      part_sum <= 19'(product_cosine) - 19'(product_sine);
    end

    if (launched[8]) begin
      coefficient_parts[9:0] <= part;
    end
    if (launched[9]) begin
      coefficient_parts[19:10] <= part;
    end
    if (launched[10]) begin
      coefficient_parts[29:20] <= part;
    end
    if (launched[11]) begin
      coefficient <= {part, coefficient_parts};
    end
  end

  // ===========================================================================
  // Sample reads and lane drive
  // ===========================================================================
  // The first chunk of a step is requested at offset 8, so its samples reach
  // the lane registers at offset 12, while the coefficient loaded at offset
  // 11 still holds.

  logic [CHUNK_WIDTH-1:0] request_chunk;
  logic                   request_first_rep;
  logic                   request_last_rep;
  logic [4:1]             stage_valid;
  logic [4:1]             stage_first_chunk;
  logic [4:1]             stage_last_chunk;
  logic [4:1]             stage_first_rep;
  logic [4:1]             stage_last_rep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_smp_rd_en  <= 1'b0;
      request_chunk   <= '0;
      stage_valid     <= '0;
      comb_lane_valid <= 1'b0;
    end else begin
      if (launched[7]) begin
        comb_smp_rd_en <= 1'b1;
        request_chunk  <= '0;
      end else if (comb_smp_rd_en) begin
        if (request_chunk == CHUNK_WIDTH'(CHUNKS - 1)) begin
          comb_smp_rd_en <= 1'b0;
        end else begin
          request_chunk <= request_chunk + CHUNK_WIDTH'(1);
        end
      end
      stage_valid     <= {stage_valid[3:1], comb_smp_rd_en};
      comb_lane_valid <= stage_valid[4];
    end
  end

  // Request fields and lane operands travel with the valid flags above, so
  // they need no reset.
  always_ff @(posedge clk) begin
    if (launched[7]) begin
      comb_smp_rd_beat  <= {symbol_second, 3'd0} + {1'b0, symbol_second, 2'd0};
      request_first_rep <= first_rep_second;
      request_last_rep  <= last_rep_second;
    end else if (comb_smp_rd_en) begin
      comb_smp_rd_beat <= comb_smp_rd_beat + 11'(LANES);
    end

    stage_first_chunk <= {stage_first_chunk[3:1], request_chunk == '0};
    stage_last_chunk  <= {stage_last_chunk[3:1], request_chunk == CHUNK_WIDTH'(CHUNKS - 1)};
    stage_first_rep   <= {stage_first_rep[3:1], request_first_rep};
    stage_last_rep    <= {stage_last_rep[3:1], request_last_rep};

    comb_lane_y <= smp_rd_data;
    for (int l = 0; l < LANES; l++) begin
      comb_lane_tag[16*l +: 16] <= {13'd0, stage_last_chunk[4], stage_last_rep[4],
                                    stage_first_rep[4]};
    end
    if (stage_valid[4] && stage_first_chunk[4]) begin
      comb_lane_c <= {LANES{coefficient}};
    end
  end

  // ===========================================================================
  // Accumulation over antennas and repetitions
  // ===========================================================================
  // The sums of one chunk per lane rotate through a queue of 12/L entries, so
  // the head always holds the chunk that the lanes deliver next. The queue
  // shifts every cycle without an enable, because the lanes deliver every
  // step without a gap from the first chunk to the last. The rounding
  // constant of rnd(acc, LLR_SHIFT) is added with the first repetition, and
  // the last repetition stores Y itself, so once the last chunk is in, the
  // queue holds the 12 DFT inputs for one cycle.
  //
  // The lane products are registered as they arrive, because the lanes sit
  // at the sample banks, together with the base of their sum: the rounding
  // constant, or the queue entry that becomes the head two cycles later.
  // The next stage adds both antennas to the base, and the last stage only
  // rounds and clamps.

  // Element m = chunk L + lane, part p (0 real, 1 imaginary) sits in
  // bits 56m + 28p of the accumulator, with the head chunk in the lowest
  // bits, and element i = 2 lane + p of the newest chunk in bits 28i of
  // pair_sum.
  logic                          product_valid;
  logic [2:0]                    product_tag;
  logic [LANES*92-1:0]           product;
  logic [LANES*56-1:0]           pair_base;
  logic                          pair_valid;
  logic [2:0]                    pair_tag;
  logic [LANES*56-1:0]           pair_sum;
  logic [CHUNKS*LANES*56-1:0]    accumulator;
  logic [3:0]                    llr_shift;
  logic [14:0]                   round_constant;
  logic [LANES*56-1:0]           accumulator_next;

  // The setting holds for the window, so it is taken once at comb_start to
  // keep its decode out of the accumulation path. Loaded by comb_start
  // before the first use, so no reset.
  always_ff @(posedge clk) begin
    if (comb_start) begin
      llr_shift      <= set_llr_shift;
      round_constant <= (set_llr_shift == 4'd0) ? 15'd0 : 15'd1 << (set_llr_shift - 4'd1);
    end
  end

  // Y = clamp(total >> LLR_SHIFT, -2048, 2047), sign-extended. The shifted
  // value fits in 12 bits when bits 27 down to 11 + shift all equal the
  // sign, so only the 12 kept bits go through the shifter.
  function automatic logic [27:0] combined_of(input logic [27:0] total,
                                              input logic [3:0] shift);
    logic [11:0] shifted;
    logic [15:0] same;
    logic        fits;
    shifted = 12'($signed(total) >>> shift);
    for (int j = 0; j < 16; j++) begin
      same[j] = (total[11+j] == total[27]);
    end
    fits = 1'b1;
    for (int j = 0; j < 16; j++) begin
      if (j >= int'(shift)) begin
        fits = fits & same[j];
      end
    end
    if (fits) begin
      return {{16{shifted[11]}}, shifted[11:0]};
    end
    return total[27] ? 28'hfff_f800 : 28'h000_07ff;
  endfunction

  always_comb begin
    for (int i = 0; i < 2 * LANES; i++) begin
      accumulator_next[28*i +: 28] = pair_sum[28*i +: 28];
      if (pair_tag[1]) begin
        accumulator_next[28*i +: 28] = combined_of(pair_sum[28*i +: 28], llr_shift);
      end
    end
  end

  // The DFT inputs stay in the queue for one cycle only, so comb_dft_start is
  // a single pulse that the DFT must take at once. The starts come at least
  // four cycles apart, which the DFT always accepts, so dft_ready is not used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      pair_valid     <= 1'b0;
      comb_dft_start <= 1'b0;
    end else begin
      product_valid  <= busy && lane_out_valid[0];
      pair_valid     <= product_valid;
      comb_dft_start <= pair_valid && pair_tag[1] && pair_tag[2];
    end
  end

  // Products and sums follow product_valid and pair_valid, and the queue is
  // refilled by the first repetition of every codeword symbol, so no reset.
  // The head two cycles later is entry 2 of the queue, as 12/L is at least 4.
  always_ff @(posedge clk) begin
    product_tag <= lane_out_tag[2:0];
    product     <= lane_p;
    for (int i = 0; i < 2 * LANES; i++) begin
      pair_base[28*i +: 28] <= lane_out_tag[0] ? 28'(round_constant) : accumulator[2*LANES*56 + 28*i +: 28];
    end

    pair_tag <= product_tag;
    for (int i = 0; i < 2 * LANES; i++) begin
      pair_sum[28*i +: 28] <= pair_base[28*i +: 28]
                              + 28'($signed(product[92*(i/2) + 23*(i%2) +: 23]))
                              + 28'($signed(product[92*(i/2) + 46 + 23*(i%2) +: 23]));
    end

    accumulator <= {accumulator_next, accumulator[CHUNKS*LANES*56-1:LANES*56]};
  end

  // DFT input, element m as {imag, real} sign-extended to 16 bits
  always_comb begin
    for (int m = 0; m < 12; m++) begin
      comb_dft_x[32*m +: 16]      = accumulator[56*m +: 16];
      comb_dft_x[32*m + 16 +: 16] = accumulator[56*m + 28 +: 16];
    end
  end

  // ===========================================================================
  // LLR writes
  // ===========================================================================
  // Each DFT result gives 24 LLRs, written as four pairs of steps (even step
  // in llr0, odd step in llr1) in the four cycles from dft_done, while dft_y
  // holds. The last codeword symbol gives the 12 tail LLRs instead.

  function automatic logic [5:0] llr_of(input logic signed [15:0] value);
    logic signed [12:0] scaled;
    scaled = 13'((17'(value) + 17'sd8) >>> 4);
    if (scaled > 13'sd31) begin
      return 6'sd31;
    end
    if (scaled < -13'sd31) begin
      return -6'sd31;
    end
    return scaled[5:0];
  endfunction

  function automatic logic [7:0] extend(input logic [5:0] value);
    return {{2{value[5]}}, value};
  endfunction

  logic [7:0]  output_symbol;
  logic        writing;
  logic        writing_tail;
  logic [3:0]  write_count;
  logic        write_now;
  logic        tail_now;
  logic [3:0]  write_index;
  logic [95:0] write_slice;
  logic [5:0]  write_llr [6];
  logic [5:0]  tail_llr;

  always_comb begin
    write_now   = busy && (dft_done || writing);
    tail_now    = dft_done ? (output_symbol == win_nsr - 8'd1) : writing_tail;
    write_index = dft_done ? 4'd0 : write_count;
    write_slice = dft_y[96*write_index[1:0] +: 96];
    for (int i = 0; i < 6; i++) begin
      write_llr[i] = llr_of(write_slice[16*i +: 16]);
    end
    tail_llr = llr_of(dft_y[16*write_index +: 16]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_symbol <= '0;
      writing       <= 1'b0;
      writing_tail  <= 1'b0;
      write_count   <= '0;
      llr_wr_en     <= 1'b0;
      tail_wr_en    <= 1'b0;
      comb_done     <= 1'b0;
      busy          <= 1'b0;
    end else begin
      llr_wr_en  <= write_now && !tail_now;
      tail_wr_en <= write_now && tail_now;
      comb_done  <= tail_wr_en && (tail_wr_index == 4'd11);
      if (comb_start) begin
        busy          <= 1'b1;
        output_symbol <= '0;
        writing       <= 1'b0;
      end else if (comb_done) begin
        busy <= 1'b0;
      end else if (busy && dft_done) begin
        writing      <= 1'b1;
        writing_tail <= tail_now;
        write_count  <= 4'd1;
      end else if (writing) begin
        write_count <= write_count + 4'd1;
        if (!writing_tail && (write_count == 4'd3)) begin
          writing       <= 1'b0;
          output_symbol <= output_symbol + 8'd1;
        end
        if (writing_tail && (write_count == 4'd11)) begin
          writing <= 1'b0;
        end
      end
    end
  end

  // Write data and addresses are qualified by llr_wr_en and tail_wr_en, so
  // they need no reset.
  always_ff @(posedge clk) begin
    llr_wr_step   <= {output_symbol[6:0], write_index[1:0], 1'b0};
    llr_wr_data   <= {extend(write_llr[5]), extend(write_llr[4]), extend(write_llr[3]),
                      extend(write_llr[2]), extend(write_llr[1]), extend(write_llr[0])};
    tail_wr_index <= write_index;
    tail_wr_data  <= tail_llr;
  end

endmodule
