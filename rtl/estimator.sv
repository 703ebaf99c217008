// ===========================================================================
// estimator.sv: correlation sweep, frequency offset and group weights
// ===========================================================================

module estimator #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                est_start,
    input  logic [1:0]          est_pass,
    output logic                est_done,

    input  logic [4:0]          win_group,
    input  logic [4:0]          win_reps,
    input  logic [7:0]          win_nsr,
    input  logic [23:0]         set_dmrs_phase,
    input  logic [3:0]          set_dmrs_shift,

    output logic                est_smp_rd_en,
    output logic [10:0]         est_smp_rd_beat,
    input  logic                smp_rd_valid,
    input  logic [LANES*48-1:0] smp_rd_data,

    output logic                est_lane_valid,
    output logic [LANES*16-1:0] est_lane_tag,
    output logic [LANES*48-1:0] est_lane_y,
    output logic [LANES*40-1:0] est_lane_c,
    input  logic [LANES-1:0]    lane_out_valid,
    input  logic [LANES*16-1:0] lane_out_tag,
    input  logic [LANES*92-1:0] lane_p,

    output logic [1:0]          ref_rd_en,
    output logic [8:0]          ref_rd_addr0,
    output logic [8:0]          ref_rd_addr1,
    input  logic                ref_rd_valid,
    input  logic [31:0]         ref_rd_data0,
    input  logic [31:0]         ref_rd_data1,

    output logic                est_llr_wr_en,
    output logic [9:0]          est_llr_wr_step,
    output logic [47:0]         est_llr_wr_data,
    output logic [1:0]          est_llr_rd_en,
    output logic [8:0]          est_llr_rd_addr0,
    output logic [8:0]          est_llr_rd_addr1,
    input  logic [23:0]         llr_rd_data0,
    input  logic [23:0]         llr_rd_data1,

    output logic [15:0]         est_delta,
    output logic [4:0]          grp_offset,
    input  logic [4:0]          grp_entry,
    output logic [35:0]         grp_w,
    output logic [8:0]          grp_tsum
);

  localparam int CHUNKS      = 12 / LANES;
  localparam int CHUNK_WIDTH = $clog2(CHUNKS);
  localparam int GROUPS      = 24;
  localparam int STAGES      = 7;
  localparam int HALF        = 27;
  localparam int GAP         = 4;

  // Lane operations, carried in the lane tag
  localparam logic [2:0] OP_SWEEP   = 3'd1;
  localparam logic [2:0] OP_CROSS   = 3'd2;
  localparam logic [2:0] OP_TURN    = 3'd3;
  localparam logic [2:0] OP_PRODUCT = 3'd4;

  function automatic logic [4:0] mod24(input logic [6:0] value);
    logic [6:0] rest;
    rest = value;
    if (rest >= 7'd48) begin
      rest = rest - 7'd48;
    end
    if (rest >= 7'd24) begin
      rest = rest - 7'd24;
    end
    return rest[4:0];
  endfunction

  function automatic logic [4:0] bit_length(input logic [23:0] value);
    logic [4:0] length;
    length = '0;
    for (int b = 0; b < 24; b++) begin
      if (value[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  // ===========================================================================
  // Stages
  // ===========================================================================
  // One estimate runs the sweep, the phase step sum D on the lanes, the
  // angle, the offset, then two derotation walks: the first finds the
  // largest group sum and the second recomputes the sums and writes W.

  typedef enum logic [3:0] {
    STAGE_IDLE,
    STAGE_SWEEP,
    STAGE_CROSS,
    STAGE_CROSS_DRAIN,
    STAGE_ANGLE,
    STAGE_DELTA,
    STAGE_DELTA_DRAIN,
    STAGE_OFFSET,
    STAGE_STEP,
    STAGE_STEP_DRAIN,
    STAGE_TURN,
    STAGE_TURN_DRAIN
  } stage_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_GROUP,
    WALK_WAIT,
    WALK_FIRST,
    WALK_SECOND,
    WALK_GAP
  } walk_t;

  stage_t stage;
  walk_t  walk;

  logic   first_pass;
  logic   walk_antenna;
  logic   turn_second;
  logic   cross_first;
  logic   delta_issue;
  logic   step_issue;
  logic   cordic_start;
  logic   cordic_done;
  logic   landed_final;
  logic   close_first;
  logic   close_second;
  logic   close_final;
  logic   z_ready;
  logic   z_second;
  logic   z_last;
  logic   z_final;
  logic [2:0] gap_count;

  logic   walker_load;
  logic   replay_step;

  // ===========================================================================
  // Symbol walker
  // ===========================================================================
  // The walker holds the symbol being read and the codeword position of the
  // next data symbol, so a DMRS symbol finds its group in the same counters.
  // The sweep moves it one chunk a cycle; the later walks replay the same
  // symbols, one per replay_step, without sample reads.

  logic                   sweep;
  logic [7:0]             symbol;
  logic [2:0]             slot_position;
  logic [7:0]             codeword_symbol;
  logic [4:0]             repetition;
  logic [4:0]             group_fill;
  logic [10:0]            ref_base;
  logic [10:0]            ref_element;
  logic [CHUNK_WIDTH-1:0] chunk;
  logic [10:0]            beat;
  logic [4:0]             chunk_phase;
  logic                   group_start;
  logic                   pairs_within;
  logic [7:0]             record;
  logic [4:0]             walk_group;
  logic [4:0]             walk_entry;

  logic                   symbol_advance;
  logic                   data_symbol;
  logic                   advance;
  logic                   last_chunk;
  logic [8:0]             codeword_step;
  logic                   codeword_wrap;
  logic                   group_wrap;
  logic [7:0]             codeword_symbol_next;
  logic [4:0]             repetition_next;
  logic [4:0]             group_fill_next;
  logic [10:0]            ref_base_next;
  logic                   next_used;
  logic                   group_last;
  logic                   pass_first;

  always_comb begin
    pass_first     = (est_pass == 2'd1);
    data_symbol    = !first_pass && (slot_position != 3'd3);
    advance        = first_pass || data_symbol;
    last_chunk     = (chunk == CHUNK_WIDTH'(CHUNKS - 1));
    symbol_advance = (sweep && last_chunk) || replay_step;
    codeword_step  = {1'b0, codeword_symbol} + (first_pass ? 9'd6 : 9'd1);
    codeword_wrap  = advance && (codeword_step >= {1'b0, win_nsr});
    group_wrap     = codeword_wrap && (group_fill == win_group - 5'd1);

    codeword_symbol_next = codeword_symbol;
    ref_base_next        = ref_base;
    if (codeword_wrap) begin
      codeword_symbol_next = 8'(codeword_step - {1'b0, win_nsr});
      ref_base_next        = '0;
    end else if (advance) begin
      codeword_symbol_next = codeword_step[7:0];
      ref_base_next        = ref_base + 11'd12;
    end

    repetition_next = repetition + {4'd0, codeword_wrap};
    group_fill_next = group_fill;
    if (group_wrap) begin
      group_fill_next = '0;
    end else if (codeword_wrap) begin
      group_fill_next = group_fill + 5'd1;
    end
    next_used  = (repetition_next < win_reps);
    group_last = group_wrap || !next_used;
  end

  // DMRS phase steps of 2 n k, modulo 24
  logic [4:0] shift_step;
  logic [4:0] chunk_phase_step;
  logic [4:0] lane_phase [LANES];

  always_comb begin
    shift_step       = mod24({2'b00, set_dmrs_shift, 1'b0});
    chunk_phase_step = mod24(7'(LANES * shift_step));
    for (int l = 0; l < LANES; l++) begin
      lane_phase[l] = mod24(7'(l * shift_step));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep           <= 1'b0;
      first_pass      <= 1'b0;
      symbol          <= '0;
      slot_position   <= '0;
      codeword_symbol <= '0;
      repetition      <= '0;
      group_fill      <= '0;
      ref_base        <= '0;
      ref_element     <= '0;
      chunk           <= '0;
      beat            <= '0;
      chunk_phase     <= '0;
      group_start     <= 1'b0;
      record          <= '0;
      walk_group      <= '0;
      walk_entry      <= '0;
    end else if (est_start || walker_load) begin
      sweep           <= est_start;
      if (est_start) begin
        first_pass <= pass_first;
      end
      symbol          <= (est_start ? pass_first : first_pass) ? 8'd3 : 8'd0;
      slot_position   <= (est_start ? pass_first : first_pass) ? 3'd3 : 3'd0;
      codeword_symbol <= (est_start ? pass_first : first_pass) ? 8'd3 : 8'd0;
      repetition      <= '0;
      group_fill      <= '0;
      ref_base        <= '0;
      ref_element     <= '0;
      chunk           <= '0;
      beat            <= (est_start && pass_first) ? 11'd36 : 11'd0;
      chunk_phase     <= '0;
      group_start     <= 1'b1;
      record          <= '0;
      walk_group      <= '0;
      walk_entry      <= est_start ? 5'(GROUPS) : grp_offset;
    end else if (symbol_advance) begin
      if (sweep) begin
        sweep <= next_used;
      end
      symbol          <= symbol + (first_pass ? 8'd7 : 8'd1);
      codeword_symbol <= codeword_symbol_next;
      repetition      <= repetition_next;
      group_fill      <= group_fill_next;
      ref_base        <= ref_base_next;
      ref_element     <= ref_base_next;
      chunk           <= '0;
      beat            <= beat + 11'(LANES) + (first_pass ? 11'd72 : 11'd0);
      chunk_phase     <= '0;
      group_start     <= group_wrap;
      record          <= record + 8'd1;
      walk_group      <= walk_group + {4'd0, group_wrap};
      walk_entry      <= walk_entry + {4'd0, group_wrap};
      if (!first_pass) begin
        slot_position <= (slot_position == 3'd6) ? 3'd0 : slot_position + 3'd1;
      end
    end else if (sweep) begin
      chunk       <= chunk + CHUNK_WIDTH'(1);
      beat        <= beat + 11'(LANES);
      ref_element <= ref_element + 11'(LANES);
      chunk_phase <= mod24({2'b00, chunk_phase} + {2'b00, chunk_phase_step});
    end
  end

  // A swept symbol that does not start its group pairs with the one before
  // it. Without any such pair, D takes the pairs across groups as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_within <= 1'b0;
    end else if (est_start) begin
      pairs_within <= 1'b0;
    end else if (sweep && !group_start) begin
      pairs_within <= 1'b1;
    end
  end

  // ===========================================================================
  // Sweep reads
  // ===========================================================================
  // References are requested two cycles ahead of the samples. They arrive
  // five cycles after the request and are registered once more here, so
  // they meet the samples six cycles after the reference request.

  // Each field shifts one stage a cycle, stage s in the s-th slice.
  logic [STAGES-1:0]       read_valid;
  logic [STAGES-2:0]       read_data;
  logic [STAGES-1:0]       read_first_chunk;
  logic [STAGES-1:0]       read_last_chunk;
  logic [STAGES-1:0]       read_last_symbol;
  logic [(STAGES-1)*2-1:0] read_element;
  logic [15:0]             read_first_k;
  logic [19:0]             read_phase;
  logic [21:0]             read_beat;

  logic [9:0] word_first;
  logic [9:0] word_last;

  always_comb begin
    word_first = ref_element[10:1];
    word_last  = 10'((ref_element + 11'(LANES - 1)) >> 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= '0;
      ref_rd_en     <= '0;
      est_smp_rd_en <= 1'b0;
    end else begin
      read_valid    <= {read_valid[STAGES-2:0], sweep};
      est_smp_rd_en <= read_valid[1];
      ref_rd_en     <= '0;
      if (sweep && data_symbol) begin
        ref_rd_en[word_first[0]] <= 1'b1;
        ref_rd_en[word_last[0]]  <= 1'b1;
      end
    end
  end

  // Request addresses and read fields travel with read_valid and ref_rd_en,
  // so they need no reset.
  always_ff @(posedge clk) begin
    ref_rd_addr0 <= word_first[0] ? word_last[9:1] : word_first[9:1];
    ref_rd_addr1 <= word_first[0] ? word_first[9:1] : word_last[9:1];

    read_data        <= {read_data[STAGES-3:0], data_symbol};
    read_first_chunk <= {read_first_chunk[STAGES-2:0], chunk == '0};
    read_last_chunk  <= {read_last_chunk[STAGES-2:0], last_chunk};
    read_last_symbol <= {read_last_symbol[STAGES-2:0], last_chunk && !next_used};
    read_element     <= {read_element[(STAGES-1)*2-3:0], ref_element[1:0]};
    read_first_k     <= {read_first_k[11:0], 4'(chunk * LANES)};
    read_phase       <= {read_phase[14:0], chunk_phase};
    read_beat        <= {read_beat[10:0], beat};

    est_smp_rd_beat <= read_beat[21:11];
  end

  // ---------------------------------------------------------------------------
  // DMRS values
  // ---------------------------------------------------------------------------

  logic [4:0]        dmrs_index [LANES];
  logic signed [7:0] dmrs_cosine [LANES];
  logic signed [7:0] dmrs_sine [LANES];
  logic signed [7:0] dmrs_cosine_q [LANES];
  logic signed [7:0] dmrs_sine_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_dmrs
    logic [3:0] k;
    logic [1:0] code;
    logic [4:0] base;
    logic [4:0] phase;

    // m(k) = 3 (2 code - 3) + 2 n k, modulo 24
    always_comb begin
      k    = read_first_k[15:12] + 4'(l);
      code = set_dmrs_phase[2*k +: 2];
      case (code)
        2'd0   : base = 5'd15;
        2'd1   : base = 5'd21;
        2'd2   : base = 5'd3;
        default: base = 5'd9;
      endcase
      phase = mod24({2'b00, read_phase[19:15]} + {2'b00, lane_phase[l]});
    end

    // Loaded from the read pipeline ahead of every use, so no reset.
    always_ff @(posedge clk) begin
      dmrs_index[l]    <= mod24({2'b00, phase} + {2'b00, base});
      dmrs_cosine_q[l] <= dmrs_cosine[l];
      dmrs_sine_q[l]   <= dmrs_sine[l];
    end

    dmrs_table u_dmrs_table (
      .phase  (dmrs_index[l]),
      .cosine (dmrs_cosine[l]),
      .sine   (dmrs_sine[l])
    );
  end

  // ===========================================================================
  // Stored correlations
  // ===========================================================================
  // z of swept symbol n and antenna a sits at word 2n + a of both LLR
  // memories: real in llr0 [15:0], imaginary low byte in llr0 [23:16] and
  // high byte in llr1 [7:0]. The later walks read one z a cycle.

  typedef struct packed {
    logic turn;
    logic second;
    logic init;
    logic last;
    logic final_one;
    logic term;
  } fetch_t;

  logic         fetch_request_valid;
  fetch_t       fetch_request;
  logic [3:0]   fetch_valid;
  fetch_t [3:0] fetch;
  fetch_t       fetched;
  logic [31:0]  z_read;
  logic [31:0]  z_previous;

  assign z_read = {llr_rd_data1[7:0], llr_rd_data0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_llr_rd_en <= '0;
      fetch_valid   <= '0;
    end else begin
      est_llr_rd_en <= {2{fetch_request_valid}};
      fetch_valid   <= {fetch_valid[2:0], fetch_request_valid};
    end
  end

  // Addresses and fields follow est_llr_rd_en and the fetch valid bits, and
  // z_previous is read only for a pair within one walk, so no reset.
  always_ff @(posedge clk) begin
    est_llr_rd_addr0 <= {record, fetch_request.turn ? fetch_request.second : walk_antenna};
    est_llr_rd_addr1 <= {record, fetch_request.turn ? fetch_request.second : walk_antenna};
    fetch[0] <= fetch_request;
    for (int s = 1; s < 4; s++) begin
      fetch[s] <= fetch[s-1];
    end
    z_previous <= z_read;
  end

  // ===========================================================================
  // Walks
  // ===========================================================================
  // The D walk reads each z twice (once per lane operation) in antenna
  // order, antenna 0 over all symbols and then antenna 1. A derotation walk
  // reads antenna 0 and 1 of each symbol in turn. A group start first sends
  // the product delta (tf - tl) through lane 0 for its starting phase, after
  // the previous group has left the lane and before its own first lookup.
  // Only the second read of the last symbol is marked final, so the angle
  // starts after the last D term has landed. The first symbol of each
  // antenna has no pair.

  logic [8:0]        table_tsum;
  logic signed [9:0] start_factor;

  assign start_factor = $signed({1'b0, symbol, 1'b0}) - $signed({1'b0, table_tsum});

  always_comb begin
    walker_load   = (walk == WALK_LOAD);
    replay_step   = (walk == WALK_SECOND);
    fetch_request       = '0;
    fetch_request_valid = (walk == WALK_FIRST || walk == WALK_SECOND);
    if (fetch_request_valid) begin
      fetch_request.turn      = (stage == STAGE_TURN);
      fetch_request.second    = (walk == WALK_SECOND);
      fetch_request.last      = group_last;
      fetch_request.final_one = !next_used && fetch_request.second
                                && (fetch_request.turn || walk_antenna);
      fetch_request.term      = !group_start || (!pairs_within && record != '0);
      if (stage == STAGE_TURN) begin
        fetch_request.init = group_start;
      end else begin
        fetch_request.init = cross_first && (walk == WALK_FIRST);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk         <= WALK_IDLE;
      walk_antenna <= 1'b0;
      cross_first  <= 1'b0;
      gap_count    <= '0;
    end else if (est_start) begin
      walk <= WALK_IDLE;
    end else begin
      case (walk)
        WALK_LOAD: begin
          if (stage == STAGE_TURN) begin
            walk <= WALK_GROUP;
          end else begin
            walk <= WALK_FIRST;
          end
        end
        WALK_GROUP: begin
          walk <= WALK_WAIT;
        end
        WALK_WAIT: begin
          walk <= WALK_FIRST;
        end
        WALK_FIRST: begin
          walk <= WALK_SECOND;
        end
        WALK_SECOND: begin
          cross_first <= 1'b0;
          if (!next_used) begin
            if (stage == STAGE_CROSS && !walk_antenna) begin
              walk         <= WALK_LOAD;
              walk_antenna <= 1'b1;
            end else begin
              walk <= WALK_IDLE;
            end
          end else if (stage == STAGE_TURN && group_wrap) begin
            walk      <= WALK_GAP;
            gap_count <= 3'(GAP - 1);
          end else begin
            walk <= WALK_FIRST;
          end
        end
        WALK_GAP: begin
          gap_count <= gap_count - 3'd1;
          if (gap_count == '0) begin
            walk <= WALK_GROUP;
          end
        end
        default: begin
          if (z_second && z_final) begin
            walk         <= WALK_LOAD;
            walk_antenna <= 1'b0;
            cross_first  <= 1'b1;
          end else if ((stage == STAGE_STEP_DRAIN && landed_final)
                       || (stage == STAGE_TURN_DRAIN && close_final && !turn_second)) begin
            walk <= WALK_LOAD;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Lane drive
  // ===========================================================================
  // Tag: [2:0] operation, [3] second operation or antenna 1 or step,
  // [4] first of a sum, [5] last chunk or last of a group, [6] final,
  // [7] term used, [8] rounding constant.

  logic [15:0] sweep_tag;
  logic [19:0] sweep_coefficient [LANES];
  logic        issue;
  logic [15:0] issue_tag;
  logic [47:0] z_lanes;
  logic [47:0] delta_lanes;
  logic [19:0] cross_high;
  logic [19:0] cross_low;
  logic [19:0] turn_coefficient;
  logic [19:0] product_coefficient;
  logic signed [8:0] rotation_cosine;
  logic signed [8:0] rotation_sine;
  logic        fetch_issue;

  assign sweep_tag = {9'd0, read_last_symbol[6], read_last_chunk[6], read_first_chunk[6],
                      1'b0, OP_SWEEP};
  assign fetch_issue = fetch_valid[3];
  assign fetched     = fetch[3];

  for (genvar l = 0; l < LANES; l++) begin : g_coefficient
    logic [1:0]        position;
    logic [31:0]       word;
    logic [15:0]       reference;
    logic [15:0]       reference_q;
    logic signed [9:0] real_part;
    logic signed [9:0] imag_part;

    // REF from the re-encoder on data symbols, else the DMRS
    always_comb begin
      position  = read_element[11:10] + 2'(l);
      word      = position[1] ? ref_rd_data1 : ref_rd_data0;
      reference = position[0] ? word[31:16] : word[15:0];
    end

    // The reference read data crosses the band from the north-east macros,
    // so the selected reference is registered before its conjugate is
    // formed. Loaded in the cycle before every sweep use, so no reset.
    always_ff @(posedge clk) begin
      if (read_data[5]) begin
        reference_q <= reference;
      end else begin
        reference_q <= {dmrs_sine_q[l], dmrs_cosine_q[l]};
      end
    end

    // conj(ref)
    always_comb begin
      real_part            = 10'($signed(reference_q[7:0]));
      imag_part            = -10'($signed(reference_q[15:8]));
      sweep_coefficient[l] = {imag_part, real_part};
    end
  end

  // z = 256 zH + zL goes to lane 0 as zL on the antenna 0 input and zH on
  // the antenna 1 input, so p1 256 + p0 = z c. delta and theta split alike.
  always_comb begin
    z_lanes     = {12'($signed(z_read[31:24])), 12'($signed(z_read[15:8])),
                   4'd0, z_read[23:16], 4'd0, z_read[7:0]};
    delta_lanes = {12'd0, 12'($signed(est_delta[15:8])), 12'd0, 4'd0, est_delta[7:0]};

    // conj of the previous z, high and low bytes
    cross_high  = {-10'($signed(z_previous[31:24])), 10'($signed(z_previous[15:8]))};
    cross_low   = {-10'({2'b00, z_previous[23:16]}), {2'b00, z_previous[7:0]}};

    turn_coefficient    = {-10'(rotation_sine), 10'(rotation_cosine)};
    product_coefficient = {10'd0, step_issue ? (first_pass ? 10'd14 : 10'd2) : start_factor};

    issue     = 1'b0;
    issue_tag = '0;
    if (fetch_issue) begin
      issue     = 1'b1;
      issue_tag = {7'd0, 1'b0, fetched.term, fetched.final_one, fetched.last, fetched.init,
                   fetched.second, fetched.turn ? OP_TURN : OP_CROSS};
    end else if (delta_issue) begin
      issue     = 1'b1;
      issue_tag = {7'd0, 1'b1, 1'b1, stage == STAGE_DELTA_DRAIN, 1'b0,
                   stage == STAGE_DELTA, stage == STAGE_DELTA_DRAIN, OP_CROSS};
    end else if (step_issue || walk == WALK_GROUP) begin
      issue     = 1'b1;
      issue_tag = {9'd0, step_issue, 2'b00, step_issue, OP_PRODUCT};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_lane_valid <= 1'b0;
    end else begin
      est_lane_valid <= read_valid[6] || issue;
    end
  end

  // Lane operands are qualified by est_lane_valid, so they need no reset.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      est_lane_tag[16*l +: 16] <= issue ? issue_tag : sweep_tag;
    end
    for (int l = 1; l < LANES; l++) begin
      est_lane_y[48*l +: 48] <= smp_rd_data[48*l +: 48];
      est_lane_c[40*l +: 40] <= {sweep_coefficient[l], sweep_coefficient[l]};
    end

    // A second D or offset operation swaps c0 and c1; antenna 1 of a symbol
    // keeps the coefficient of antenna 0.
    if (fetch_issue) begin
      est_lane_y[47:0] <= z_lanes;
      if (!fetched.turn && !fetched.second) begin
        est_lane_c[39:0] <= {cross_high, cross_low};
      end else if (!fetched.turn) begin
        est_lane_c[39:0] <= {est_lane_c[19:0], est_lane_c[39:20]};
      end else if (!fetched.second) begin
        est_lane_c[39:0] <= {turn_coefficient, turn_coefficient};
      end
    end else if (delta_issue) begin
      est_lane_y[47:0] <= delta_lanes;
      if (stage == STAGE_DELTA) begin
        est_lane_c[39:0] <= {10'd0, 10'd36, 10'd0, 10'd146};
      end else begin
        est_lane_c[39:0] <= {est_lane_c[19:0], est_lane_c[39:20]};
      end
    end else if (issue) begin
      est_lane_y[47:0] <= delta_lanes;
      est_lane_c[39:0] <= {product_coefficient, product_coefficient};
    end else begin
      est_lane_y[47:0] <= smp_rd_data[47:0];
      est_lane_c[39:0] <= {sweep_coefficient[0], sweep_coefficient[0]};
    end
  end

  // ===========================================================================
  // Sums
  // ===========================================================================
  // Two 54-bit registers, real and imaginary, each split into a low half
  // (antenna 0) and a high half (antenna 1). The sweep adds the lane products
  // of each antenna into its half; D uses both halves as one 54-bit sum;
  // the derotation adds rnd(z c, 8) = zH c + (zL c >> 8) + bit 7 of zL c
  // to the half of its antenna. In D the carry out of the low half enters the
  // high half a cycle later, so D is final two cycles after its last term.

  logic              land;
  logic [8:0]        land_tag;
  logic [2:0]        land_op;
  logic signed [HALF-1:0] low [2];
  logic signed [HALF-1:0] high [2];
  logic [4:0]        weight_shift;
  logic [HALF-1:0]   rounding;

  assign land     = lane_out_valid[0];
  assign land_tag = lane_out_tag[8:0];
  assign land_op  = land ? land_tag[2:0] : 3'd0;

  // The sums take their operation from a copy of the lane's tag pipeline
  // here, decoded into flags a cycle ahead, because the lane's own tag
  // arrived too late for the operand selects. A lane result lands two
  // cycles after its issue, so the copy matches land and land_tag.
  // The first D term is decoded but not kept as a flag, because nothing
  // reads it and it never changes without replace or joined changing too.
  typedef struct packed {
    logic sweep;
    logic sweep_first;
    logic joined;
    logic joined_round;
    logic joined_terms;
    logic joined_near;
    logic turn;
    logic turn_first;
    logic replace;
  } sum_flags_t;

  logic       issued_valid;
  logic [8:0] issued_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= est_lane_valid;
    end
  end

  // Qualified by issued_valid, so no reset
  always_ff @(posedge clk) begin
    issued_tag <= est_lane_tag[8:0];
  end

  // Flags of one half: high selects the antenna 1 half of a turn
  function automatic sum_flags_t sum_flags(input logic valid, input logic [8:0] tag,
                                           input logic high_half);
    sum_flags_t flags;
    logic       joined_first;

    flags.sweep        = valid && (tag[2:0] == OP_SWEEP);
    flags.sweep_first  = flags.sweep && tag[4];
    flags.joined       = valid && (tag[2:0] == OP_CROSS);
    joined_first       = flags.joined && tag[4];
    flags.joined_round = joined_first && tag[8];
    flags.joined_terms = flags.joined && tag[7];
    flags.joined_near  = flags.joined && tag[3];
    flags.turn         = valid && (tag[2:0] == OP_TURN) && (tag[3] == high_half);
    flags.turn_first   = flags.turn && tag[4];
    flags.replace      = flags.sweep_first || joined_first || flags.turn_first;
    return flags;
  endfunction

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

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic signed [22:0]     product [LANES][2];
    logic signed [HALF-1:0] low_base;
    logic signed [HALF-1:0] high_base;
    logic signed [HALF-1:0] low_terms [3];
    logic signed [HALF-1:0] high_terms [3];
    logic signed [2*HALF-1:0] cross_x;
    logic signed [2*HALF-1:0] cross_y;
    logic signed [2*HALF-1:0] cross_x_high;
    logic signed [2*HALF-1:0] cross_y_high;
    logic [HALF+1:0]        low_sum;
    logic [HALF-1:0]        high_sum;
    logic [1:0]             carry;
    sum_flags_t             low_flags;
    sum_flags_t             high_flags;
    sum_flags_t             low_next;
    sum_flags_t             high_next;

    // One set of flags for each half of each part. A set loads only when
    // it differs from the decode, and the compare with its own output keeps
    // synthesis from merging the sets.
    assign low_next  = sum_flags(issued_valid, issued_tag, 1'b0);
    assign high_next = sum_flags(issued_valid, issued_tag, 1'b1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_flags  <= '0;
        high_flags <= '0;
      end else begin
        if (low_flags != low_next) begin
          low_flags <= low_next;
        end
        if (high_flags != high_next) begin
          high_flags <= high_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checking) begin
        lane_tag_copy : assert (low_flags == sum_flags(land, land_tag, 1'b0)
                                && high_flags == sum_flags(land, land_tag, 1'b1));
      end
    end

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        for (int a = 0; a < 2; a++) begin
          product[l][a] = $signed(lane_p[92*l + 46*a + 23*p +: 23]);
        end
      end

      cross_x      = low_flags.joined_near ? (54'(product[0][1]) <<< 8) : (54'(product[0][1]) <<< 16);
      cross_y      = low_flags.joined_near ? (54'(product[0][0]) <<< 8) : 54'(product[0][0]);
      cross_x_high = high_flags.joined_near ? (54'(product[0][1]) <<< 8) : (54'(product[0][1]) <<< 16);
      cross_y_high = high_flags.joined_near ? (54'(product[0][0]) <<< 8) : 54'(product[0][0]);

      // Bases
      low_base  = ({HALF{!low_flags.replace}} & low[p])
                | ({HALF{low_flags.sweep_first}} & HALF'(128))
                | ({HALF{low_flags.joined_round}} & HALF'(32768))
                | ({HALF{low_flags.turn_first}} & rounding);
      high_base = ({HALF{!high_flags.replace}} & high[p])
                | ({HALF{high_flags.sweep_first}} & HALF'(128))
                | ({HALF{high_flags.turn_first}} & rounding);

      // Sweep terms, one a lane
      for (int t = 0; t < 3; t++) begin
        low_terms[t]  = '0;
        high_terms[t] = '0;
      end
      for (int l = 0; l < LANES; l++) begin
        low_terms[l]  = {HALF{low_flags.sweep}} & HALF'(product[l][0]);
        high_terms[l] = {HALF{high_flags.sweep}} & HALF'(product[l][1]);
      end

      // D terms
      low_terms[0]  = low_terms[0] | ({HALF{low_flags.joined_terms}} & cross_x[HALF-1:0]);
      low_terms[1]  = low_terms[1] | ({HALF{low_flags.joined_terms}} & cross_y[HALF-1:0]);
      high_terms[0] = high_terms[0] | ({HALF{high_flags.joined_terms}} & cross_x_high[2*HALF-1:HALF]);
      high_terms[1] = high_terms[1] | ({HALF{high_flags.joined_terms}} & cross_y_high[2*HALF-1:HALF]);

      // Derotation terms, rnd(z c, 8) into the half of the antenna
      low_terms[0]  = low_terms[0] | ({HALF{low_flags.turn}} & HALF'(product[0][1]));
      low_terms[1]  = low_terms[1] | ({HALF{low_flags.turn}} & HALF'(product[0][0] >>> 8));
      low_terms[2]  = low_terms[2] | ({HALF{low_flags.turn}} & HALF'(product[0][0][7]));
      high_terms[0] = high_terms[0] | ({HALF{high_flags.turn}} & HALF'(product[0][1]));
      high_terms[1] = high_terms[1] | ({HALF{high_flags.turn}} & HALF'(product[0][0] >>> 8));
      high_terms[2] = high_terms[2] | ({HALF{high_flags.turn}} & HALF'(product[0][0][7]));

      low_sum  = (HALF+2)'($unsigned(low_base)) + (HALF+2)'($unsigned(low_terms[0]))
                 + (HALF+2)'($unsigned(low_terms[1])) + (HALF+2)'($unsigned(low_terms[2]));
      high_sum = high_base + high_terms[0] + high_terms[1] + high_terms[2] + HALF'(carry);
    end

    // The sums run free and are set by the first operation of every sum,
    // and the carry is loaded every cycle, so none of them need a reset.
    always_ff @(posedge clk) begin
      low[p]  <= low_sum[HALF-1:0];
      high[p] <= high_sum;
      carry   <= low_flags.joined ? low_sum[HALF+1:HALF] : 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // z records
  // ---------------------------------------------------------------------------
  // The last chunk of a symbol leaves both antennas' totals in the halves
  // for one cycle. Antenna 0 is written then and antenna 1 a cycle later.

  // sat(total >> 8, 16) of the top 19 bits, which fit when bits 18:15 agree
  function automatic logic [15:0] saturate(input logic [HALF-9:0] scaled);
    if (scaled[HALF-9:15] == '0 || scaled[HALF-9:15] == '1) begin
      return scaled[15:0];
    end
    return scaled[HALF-9] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [31:0] z_high;
  logic [7:0]  write_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_ready       <= 1'b0;
      z_second      <= 1'b0;
      z_last        <= 1'b0;
      z_final       <= 1'b0;
      write_record  <= '0;
      est_llr_wr_en <= 1'b0;
    end else begin
      z_ready       <= (land_op == OP_SWEEP) && land_tag[5];
      z_last        <= (land_op == OP_SWEEP) && land_tag[5] && land_tag[6];
      z_second      <= z_ready;
      z_final       <= z_last;
      est_llr_wr_en <= z_ready || z_second;
      if (est_start) begin
        write_record <= '0;
      end else if (z_second) begin
        write_record <= write_record + 8'd1;
      end
    end
  end

  // Qualified by est_llr_wr_en; z_high runs free and is used the cycle after
  // z_ready, so no reset.
  always_ff @(posedge clk) begin
    z_high          <= {saturate(high[1][HALF-1:8]), saturate(high[0][HALF-1:8])};
    est_llr_wr_step <= {write_record, z_second, 1'b0};
    est_llr_wr_data <= {16'd0, z_second ? z_high : {saturate(low[1][HALF-1:8]),
                                                    saturate(low[0][HALF-1:8])}};
  end

  // ===========================================================================
  // Angle and offset
  // ===========================================================================
  // D is final two cycles after its last operation lands. The first pass
  // then forms (9362 theta + 32768) >> 16 on lane 0 as
  // 36 thetaH 2^16 + 146 thetaL + (146 thetaH + 36 thetaL) 2^8.

  logic signed [15:0] theta;
  logic               delta_pending;

  angle_cordic #(
    .WIDTH (41)
  ) u_angle_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  ($signed({high[0][13:0], low[0]})),
    .y_in  ($signed({high[1][13:0], low[1]})),
    .done  (cordic_done),
    .angle (theta)
  );

  assign delta_issue = (stage == STAGE_DELTA) || (stage == STAGE_DELTA_DRAIN && delta_pending);
  assign step_issue  = (stage == STAGE_STEP);

  // ---------------------------------------------------------------------------
  // Derotation phase
  // ---------------------------------------------------------------------------
  // The phase P = delta (2t - tf - tl) modulo 2^17 starts each group from the
  // lane product and moves by the step 2 delta (14 delta on the first pass).
  // i = ((P + 64) >> 7) mod 1024; COS is looked up two cycles after a
  // symbol's first read and SIN one cycle later, SIN[i] = COS[i - 256].
  // The phase register holds P + 64, so i is its top ten bits and no adder
  // sits ahead of the table. The 64 goes into the zero low byte of the
  // starting product, and the step stays unbiased. phase_mirror holds
  // 127 - phase, whose bits 14:7 are -i mod 256, the table's fold.

  logic [16:0]       phase;
  logic [16:0]       phase_step;
  logic [16:0]       product_sum;
  logic [16:0]       product_start;
  logic [16:0]       mirror_start;
  logic [16:0]       phase_mirror;
  logic [2:0]        slot;
  logic [9:0]        rotation_index;
  logic [9:0]        table_index;
  logic signed [8:0] table_value;

  always_comb begin
    product_sum    = 17'({$signed(lane_p[68:46]), 8'd0}) + 17'($signed(lane_p[22:0]));
    product_start  = 17'({$signed(lane_p[68:46]), 8'd64}) + 17'($signed(lane_p[22:0]));
    mirror_start   = 17'd63 - 17'({$signed(lane_p[68:46]), 8'd0}) - 17'($signed(lane_p[22:0]));
    rotation_index = phase[16:7];
    table_index    = slot[2] ? {rotation_index[9:8] - 2'd1, rotation_index[7:0]}
                             : rotation_index;
  end

  rotation_table u_rotation_table (
    .index  (table_index),
    .mirror (phase_mirror[14:7]),
    .cosine (table_value)
  );

  // The fold is used by the lookups of slot[1] and slot[2]. In the slot[0]
  // cycle the product that loads the pair is still landing, so the pair holds
  // what was there before, random after power-up.
  always_ff @(posedge clk) begin
    if (checking && slot[2:1] != '0) begin
      table_mirror : assert (phase_mirror[14:7] == 8'(-phase[14:7]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= {slot[1:0], walk == WALK_FIRST && stage == STAGE_TURN};
    end
  end

  // Phase, step and lookups are loaded ahead of each use in the walk, so no
  // reset. The lookups run free: two cycles behind, the coefficient of the
  // symbol sits in rotation_cosine and rotation_sine.
  always_ff @(posedge clk) begin
    if (land_op == OP_PRODUCT && !land_tag[3]) begin
      phase        <= product_start;
      phase_mirror <= mirror_start;
    end else if (slot[2]) begin
      phase        <= phase + phase_step;
      phase_mirror <= phase_mirror - phase_step;
    end
    if (land_op == OP_PRODUCT && land_tag[3]) begin
      phase_step <= product_sum;
    end
    rotation_sine   <= table_value;
    rotation_cosine <= rotation_sine;
  end

  // ===========================================================================
  // Group sums to weights
  // ===========================================================================
  // A group closes when the antenna 1 value of its last symbol has landed.
  // Its sums are taken from the halves over the next two cycles, antenna 0
  // first. The first walk keeps the OR of their magnitudes, whose length
  // gives the shift sh; the second walk starts each sum at 2^(sh-1) and
  // writes W = clamp(S >> sh, -255, 255). Since |S| <= M < 2^(sh+8), the
  // shifted sum lies in -256 to 256 and only those two values clamp.

  logic                   close_first_final;
  logic signed [HALF-1:0] closing [2];
  logic [23:0]            magnitude_or;
  logic [8:0]             weight [2];

  always_comb begin
    closing[0] = close_second ? high[0] : low[0];
    closing[1] = close_second ? high[1] : low[1];
    for (int p = 0; p < 2; p++) begin
      logic [9:0] shifted;
      shifted = 10'(closing[p] >>> weight_shift);
      if (shifted[9:8] == 2'b01) begin
        weight[p] = 9'sd255;
      end else if (shifted[9:0] == 10'h300) begin
        weight[p] = -9'sd255;
      end else begin
        weight[p] = shifted[8:0];
      end
    end
  end

  function automatic logic [23:0] magnitude(input logic signed [HALF-1:0] value);
    return value[HALF-1] ? 24'(-value) : 24'(value);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_first       <= 1'b0;
      close_first_final <= 1'b0;
      close_second      <= 1'b0;
      close_final       <= 1'b0;
      magnitude_or      <= '0;
    end else begin
      close_first       <= (land_op == OP_TURN) && land_tag[3] && land_tag[5];
      close_first_final <= (land_op == OP_TURN) && land_tag[3] && land_tag[5] && land_tag[6];
      close_second      <= close_first;
      close_final       <= close_first_final;
      if (est_start) begin
        magnitude_or <= '0;
      end else if ((close_first || close_second) && !turn_second) begin
        magnitude_or <= magnitude_or | magnitude(closing[0]) | magnitude(closing[1]);
      end
    end
  end

  // sh = max(0, bitlen(M) - 8) follows M a cycle behind. M is fixed from
  // the end of the first walk, long before the second walk's first sum, so
  // sh needs no reset.
  always_ff @(posedge clk) begin
    weight_shift <= (bit_length(magnitude_or) > 5'd8) ? bit_length(magnitude_or) - 5'd8 : 5'd0;
  end

  // 2^(sh-1) for the second walk. Registered to keep the shifter out of
  // the sums, and settled long before the second walk's first sum, so it
  // runs free without a reset.
  always_ff @(posedge clk) begin
    rounding <= (turn_second && weight_shift != '0) ? HALF'(1) << (weight_shift - 5'd1) : '0;
  end

  // ===========================================================================
  // Group table
  // ===========================================================================
  // Groups are shifted in at the top of each table, so group g sits in entry
  // 24 - NG + g, and grp_offset holds 24 - NG. tf + tl is written by the
  // sweep, a cycle after its last chunk of the group, W by the second
  // derotation walk. Each table runs on its own gated clock, which ticks only
  // for a write, because a held flip-flop would need a multiplexer. The
  // tables are written by every pass before they are read, so they need no
  // reset.

  logic [GROUPS-1:0][8:0]  tsum_table;
  logic [7:0]  group_first;
  logic        tsum_write;
  logic [8:0]  tsum_value;
  logic [1:0]  weight_write;
  logic        tsum_clk;
  logic [1:0]  weight_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tsum_write <= 1'b0;
      grp_offset <= 5'(GROUPS);
    end else begin
      tsum_write <= sweep && last_chunk && group_last;
      if (est_start) begin
        grp_offset <= 5'(GROUPS);
      end else if (tsum_write) begin
        grp_offset <= grp_offset - 5'd1;
      end
    end
  end

  // Runs free and is written to the table only the cycle after a group's
  // last chunk, so no reset.
  always_ff @(posedge clk) begin
    tsum_value <= {1'b0, group_start ? symbol : group_first} + {1'b0, symbol};
  end

  // Read ports, as binary multiplexer trees. The combiner reads W and
  // tf + tl at grp_entry, and the derotation walk reads tf + tl at
  // walk_entry, each on its own tree to keep the walk's stage out of the
  // combiner's path.
  logic [31:0][44:0] read_level;
  logic [31:0][8:0]  walk_level;

  always_comb begin
    read_level = '0;
    walk_level = '0;
    for (int e = 0; e < GROUPS; e++) begin
      read_level[e] = {tsum_table[e], g_weight[1].weight_table[e], g_weight[0].weight_table[e]};
      walk_level[e] = tsum_table[e];
    end
    for (int b = 0; b < 5; b++) begin
      for (int e = 0; e < 16; e++) begin
        if (e < (16 >> b)) begin
          read_level[e] = grp_entry[b] ? read_level[2*e+1] : read_level[2*e];
          walk_level[e] = walk_entry[b] ? walk_level[2*e+1] : walk_level[2*e];
        end
      end
    end
    grp_w      = read_level[0][35:0];
    grp_tsum   = read_level[0][44:36];
    table_tsum = walk_level[0];
  end

  // Loaded at each group start of the sweep before its use, so no reset.
  always_ff @(posedge clk) begin
    if (sweep && group_start) begin
      group_first <= symbol;
    end
  end

  clock_gate tsum_gate (
    .clk         (clk),
    .enable      (tsum_write),
    .test_enable (scan_en),
    .gated_clk   (tsum_clk)
  );

  always_ff @(posedge tsum_clk) begin
    for (int e = 0; e < GROUPS - 1; e++) begin
      tsum_table[e] <= tsum_table[e+1];
    end
    tsum_table[GROUPS-1] <= tsum_value;
  end

  assign weight_write = {close_second, close_first} & {2{turn_second}};

  for (genvar a = 0; a < 2; a++) begin : g_weight
    logic [GROUPS-1:0][17:0] weight_table;

    clock_gate weight_gate (
      .clk         (clk),
      .enable      (weight_write[a]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk[a])
    );

    always_ff @(posedge weight_clk[a]) begin
      for (int e = 0; e < GROUPS - 1; e++) begin
        weight_table[e] <= weight_table[e+1];
      end
      weight_table[GROUPS-1] <= {weight[1], weight[0]};
    end
  end

  // ===========================================================================
  // Stage control
  // ===========================================================================

  logic settled;

  assign landed_final = land && land_tag[6];
  assign cordic_start = (stage == STAGE_CROSS_DRAIN) && settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= landed_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage         <= STAGE_IDLE;
      turn_second   <= 1'b0;
      delta_pending <= 1'b0;
      est_delta     <= '0;
      est_done      <= 1'b0;
    end else begin
      est_done <= 1'b0;
      if (est_start) begin
        stage       <= STAGE_SWEEP;
        turn_second <= 1'b0;
      end else begin
        case (stage)
          STAGE_SWEEP: begin
            if (z_second && z_final) begin
              stage <= STAGE_CROSS;
            end
          end
          STAGE_CROSS: begin
            if (walk == WALK_SECOND && !next_used && walk_antenna) begin
              stage <= STAGE_CROSS_DRAIN;
            end
          end
          STAGE_CROSS_DRAIN: begin
            if (settled) begin
              stage <= STAGE_ANGLE;
            end
          end
          STAGE_ANGLE: begin
            if (cordic_done) begin
              est_delta <= theta;
              if (first_pass) begin
                stage <= STAGE_DELTA;
              end else begin
                stage <= STAGE_STEP;
              end
            end
          end
          STAGE_DELTA: begin
            delta_pending <= 1'b1;
            stage         <= STAGE_DELTA_DRAIN;
          end
          STAGE_DELTA_DRAIN: begin
            delta_pending <= 1'b0;
            if (settled) begin
              stage <= STAGE_OFFSET;
            end
          end
          STAGE_OFFSET: begin
            est_delta <= {high[0][4:0], low[0][HALF-1:16]};
            stage     <= STAGE_STEP;
          end
          STAGE_STEP: begin
            stage <= STAGE_STEP_DRAIN;
          end
          STAGE_STEP_DRAIN: begin
            if (landed_final) begin
              stage <= STAGE_TURN;
            end
          end
          STAGE_TURN: begin
            if (walk == WALK_SECOND && !next_used) begin
              stage <= STAGE_TURN_DRAIN;
            end
          end
          STAGE_TURN_DRAIN: begin
            if (close_final) begin
              if (turn_second) begin
                stage    <= STAGE_IDLE;
                est_done <= 1'b1;
              end else begin
                stage       <= STAGE_TURN;
                turn_second <= 1'b1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
