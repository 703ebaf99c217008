// ===========================================================================
// sequencer.sv: passes, phases, status word and clock gate enables
// ===========================================================================

module sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // Ingress
    output logic        ingress_enable,
    input  logic        pkt_start,
    input  logic        pkt_done,
    input  logic [2:0]  pkt_error,
    input  logic        ingress_active,
    input  logic [4:0]  desc_slots,
    input  logic [10:0] desc_k,
    input  logic [4:0]  desc_group,
    input  logic [4:0]  desc_reps,
    input  logic [7:0]  desc_nsr,
    input  logic [9:0]  desc_f1,
    input  logic [9:0]  desc_f2,

    // Window parameters
    output logic [4:0]  win_slots,
    output logic [10:0] win_k,
    output logic [4:0]  win_group,
    output logic [4:0]  win_reps,
    output logic [7:0]  win_nsr,
    output logic [9:0]  win_f1,
    output logic [9:0]  win_f2,

    // Estimator and combiner
    output logic        est_start,
    output logic [1:0]  est_pass,
    input  logic        est_done,
    input  logic [15:0] est_delta,
    output logic        comb_start,
    input  logic        comb_done,
    output logic        phase_comb,

    // Decoder
    output logic        dec_start,
    input  logic        dec_done,
    output logic        ro_start,
    output logic        ro_output,
    input  logic        ro_done,
    input  logic        ro_crc_ok,
    input  logic        tb_valid,
    input  logic        tb_ready,
    input  logic        tb_last,

    // Re-encoder
    output logic        re_start,
    input  logic        re_done,
    output logic        dft_reencode,

    // Egress
    output logic        status_valid,
    output logic [31:0] status_word,
    input  logic        status_ready,

    // Registers
    input  logic        bist_start_req,
    output logic        bist_accept,
    output logic        bist_refuse,
    output logic        busy,
    output logic        bist_run,

    // Memory self-test
    output logic        bist_start,
    input  logic        bist_finish,
    input  logic [5:0]  bist_memory_enable,

    // Clock gate enables
    output logic        gate_lane,
    output logic        gate_dft,
    output logic        gate_decoder,
    output logic        gate_reencoder,
    output logic        gate_bist,
    output logic        gate_sample,
    output logic        gate_llr
);

  localparam logic [2:0] ERROR_RESET = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    RECEIVE,
    ESTIMATE,
    COMBINE,
    DECODE,
    READ,
    OUTPUT,
    REENCODE,
    SEND,
    BIST
  } state_t;

  state_t state;
  state_t state_next;

  // -------------------------------------------------------------------------
  // Self-test arbitration
  // -------------------------------------------------------------------------
  // A start that meets a waiting RESET word is refused in the cycle of the
  // write. Any other start is registered and judged one cycle later, when
  // pkt_start shows whether a descriptor was taken in the cycle of the write.
  // reset_pending is judged at the write, because the RESET word can leave at
  // the end of that cycle.
  logic bist_request;
  logic reset_pending;
  logic bist_open;
  logic bist_grant;

  assign bist_open = bist_start_req & ~reset_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= bist_open;
    end
  end

  assign bist_grant = bist_request & (state == IDLE) & ~pkt_start & ~ingress_active;

  // The input stream stays closed from the write until the request is judged,
  // for a start that can still be granted
  assign ingress_enable = (state == IDLE) & ~bist_open & ~bist_request;

  // -------------------------------------------------------------------------
  // Phase completion
  // -------------------------------------------------------------------------
  logic [1:0] pass;
  logic       readout_done;
  logic       block_sent;
  logic       readout_finished;
  logic       crc_ok;

  // A read-out that feeds the output ends when the decoder is done and the
  // last transport block beat has been taken by egress.
  assign readout_finished = readout_done & (block_sent | ~ro_output);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pkt_start) begin
          state_next = RECEIVE;
        end else if (bist_grant) begin
          state_next = BIST;
        end
      end
      RECEIVE: begin
        if (pkt_done && pkt_error == 3'd0) begin
          state_next = ESTIMATE;
        end else if (pkt_done) begin
          state_next = SEND;
        end
      end
      ESTIMATE: begin
        if (est_done) begin
          state_next = COMBINE;
        end
      end
      COMBINE: begin
        if (comb_done) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (dec_done) begin
          state_next = READ;
        end
      end
      READ: begin
        if (readout_finished) begin
          if (pass == 2'd3) begin
            state_next = SEND;
          end else if (crc_ok) begin
            state_next = OUTPUT;
          end else begin
            state_next = REENCODE;
          end
        end
      end
      OUTPUT: begin
        if (readout_finished) begin
          state_next = SEND;
        end
      end
      REENCODE: begin
        if (re_done) begin
          state_next = ESTIMATE;
        end
      end
      SEND: begin
        if (status_ready && !reset_pending) begin
          state_next = IDLE;
        end
      end
      BIST: begin
        if (bist_finish) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // State and unit starts
  // -------------------------------------------------------------------------
  // Each start pulse comes two cycles after the phase is entered, so the
  // registered clock gate enable of the unit is open a cycle before it.
  logic entered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      entered    <= 1'b0;
      est_start  <= 1'b0;
      comb_start <= 1'b0;
      dec_start  <= 1'b0;
      ro_start   <= 1'b0;
      re_start   <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      state      <= state_next;
      entered    <= (state_next != state);
      est_start  <= entered & (state == ESTIMATE);
      comb_start <= entered & (state == COMBINE);
      dec_start  <= entered & (state == DECODE);
      ro_start   <= entered & ((state == READ) | (state == OUTPUT));
      re_start   <= entered & (state == REENCODE);
      bist_start <= entered & (state == BIST);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_accept <= 1'b0;
      bist_refuse <= 1'b0;
    end else begin
      bist_accept <= bist_grant;
      bist_refuse <= (bist_request & ~bist_grant) | (bist_start_req & reset_pending);
    end
  end

  // -------------------------------------------------------------------------
  // Pass and read-out state
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass         <= 2'd0;
      ro_output    <= 1'b0;
      readout_done <= 1'b0;
      block_sent   <= 1'b0;
      crc_ok       <= 1'b0;
    end else begin
      if (state == RECEIVE) begin
        pass <= 2'd1;
      end else if (state == REENCODE && re_done) begin
        pass <= pass + 2'd1;
      end

      if (state_next == READ && state != READ) begin
        ro_output <= (pass == 2'd3);
      end else if (state_next == OUTPUT) begin
        ro_output <= 1'b1;
      end

      if (state_next != state) begin
        readout_done <= 1'b0;
      end else if (ro_done) begin
        readout_done <= 1'b1;
      end

      if (state_next != state) begin
        block_sent <= 1'b0;
      end else if (tb_valid && tb_ready && tb_last) begin
        block_sent <= 1'b1;
      end

      if (state == RECEIVE) begin
        crc_ok <= 1'b0;
      end else if (ro_done) begin
        crc_ok <= ro_crc_ok;
      end
    end
  end

  assign est_pass = pass;

  // -------------------------------------------------------------------------
  // Window parameters
  // -------------------------------------------------------------------------
  // Not reset: loaded at pkt_done, before the first phase of the window
  always_ff @(posedge clk) begin
    if (state == RECEIVE && pkt_done) begin
      win_slots <= desc_slots;
      win_k     <= desc_k;
      win_group <= desc_group;
      win_reps  <= desc_reps;
      win_nsr   <= desc_nsr;
      win_f1    <= desc_f1;
      win_f2    <= desc_f2;
    end
  end

  // -------------------------------------------------------------------------
  // Status word
  // -------------------------------------------------------------------------
  logic [2:0]  error_code;
  logic [15:0] offset;
  logic [7:0]  sequence_count;
  logic [1:0]  passes_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_code <= 3'd0;
      offset     <= 16'd0;
    end else begin
      if (state == RECEIVE && pkt_done) begin
        error_code <= pkt_error;
        offset     <= 16'd0;
      end else if (state == ESTIMATE && est_done) begin
        offset <= est_delta;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending  <= 1'b1;
      sequence_count <= 8'd0;
    end else if (status_ready) begin
      reset_pending  <= 1'b0;
      sequence_count <= sequence_count + 8'd1;
    end
  end

  assign passes_run   = (error_code == 3'd0) ? pass : 2'd0;
  assign status_valid = reset_pending | (state == SEND);

  always_comb begin
    if (reset_pending) begin
      status_word = {8'd0, 16'd0, 2'd0, ERROR_RESET, 2'd0, 1'b0};
    end else begin
      status_word = {sequence_count, offset, 2'd0, error_code, passes_run, crc_ok};
    end
  end

  assign busy     = (state != IDLE) & (state != BIST);
  assign bist_run = (state == BIST);

  // -------------------------------------------------------------------------
  // Multiplexer selects
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_comb   <= 1'b0;
      dft_reencode <= 1'b0;
    end else begin
      if (state_next == COMBINE) begin
        phase_comb <= 1'b1;
      end else if (state_next == ESTIMATE) begin
        phase_comb <= 1'b0;
      end

      if (state_next == REENCODE) begin
        dft_reencode <= 1'b1;
      end else if (state_next == COMBINE) begin
        dft_reencode <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Clock gate enables
  // -------------------------------------------------------------------------
  // Enables follow the next state, so a gate opens in the cycle its phase is
  // entered, and stay on two more cycles after it ends so that the unit's
  // done pulse and last writes clear.
  localparam int GATES = 7;

  logic [GATES-1:0] want;
  logic [GATES-1:0] gate;
  logic [1:0]       linger [GATES];

  always_comb begin
    want[0] = (state_next == ESTIMATE) | (state_next == COMBINE);
    want[1] = (state_next == COMBINE) | (state_next == REENCODE);
    want[2] = (state_next == DECODE) | (state_next == READ) | (state_next == OUTPUT) | (state_next == REENCODE) | bist_memory_enable[3] | bist_memory_enable[4];
    want[3] = (state_next == ESTIMATE) | (state_next == REENCODE) | bist_memory_enable[5];
    want[4] = (state_next == BIST);
    want[5] = ingress_active | (state_next == ESTIMATE) | (state_next == COMBINE) | bist_memory_enable[0] | bist_memory_enable[1];
    want[6] = (state_next == ESTIMATE) | (state_next == COMBINE) | (state_next == DECODE) | bist_memory_enable[2];
  end

  for (genvar g = 0; g < GATES; g++) begin : gate_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate[g]   <= 1'b0;
        linger[g] <= 2'd0;
      end else begin
        gate[g] <= want[g] | (linger[g] != 2'd0);
        if (want[g]) begin
          linger[g] <= 2'd2;
        end else if (linger[g] != 2'd0) begin
          linger[g] <= linger[g] - 2'd1;
        end
      end
    end
  end

  assign gate_lane      = gate[0];
  assign gate_dft       = gate[1];
  assign gate_decoder   = gate[2];
  assign gate_reencoder = gate[3];
  assign gate_bist      = gate[4];
  assign gate_sample    = gate[5];
  assign gate_llr       = gate[6];

endmodule
