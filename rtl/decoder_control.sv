// ===========================================================================
// decoder_control.sv: half-iteration schedule of the turbo decoder
// ===========================================================================

module decoder_control #(
    parameter int SET_COPIES = 7
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dec_start,
    output logic        dec_done,
    output logic        busy,

    input  logic [10:0] win_k,
    input  logic [9:0]  win_f1,
    input  logic [9:0]  win_f2,

    output logic [10:0] block_size,
    output logic [10:0] last_step,
    output logic [2:0]  last_window,
    output logic [9:0]  first_gap,
    output logic [9:0]  twice_f2,

    output logic        half_start,
    output logic        backward_start,
    output logic [SET_COPIES-1:0] interleaved,
    output logic        first_half,
    output logic        equal_boundaries,
    output logic        last_half
);

  // The backward unit reads the metric word of a window's last step one
  // cycle after the forward unit writes it, and the window's first step one
  // cycle before the forward unit overwrites it. Both hold exactly when the
  // lag equals the forward latency from LLR request to metric write (8).
  // The lag is even, so the two units always read LLR macros of opposite
  // parity.
  localparam int LAG = 8;

  // Backward request to extrinsic write request
  localparam int OUTPUT_LATENCY = 8;

  // -------------------------------------------------------------------------
  // Block constants
  // -------------------------------------------------------------------------
  logic [10:0] f1_plus_f2;
  logic [11:0] f1_plus_f2_reduced;
  logic [10:0] f2_doubled;
  logic [11:0] f2_doubled_reduced;

  assign f1_plus_f2         = {1'b0, win_f1} + {1'b0, win_f2};
  assign f1_plus_f2_reduced = {1'b0, f1_plus_f2} - {1'b0, win_k};
  assign f2_doubled         = {win_f2, 1'b0};
  assign f2_doubled_reduced = {1'b0, f2_doubled} - {1'b0, win_k};

  // Not reset: loaded by dec_start before the first half reads them
  always_ff @(posedge clk) begin
    if (dec_start && !busy) begin
      block_size  <= win_k;
      last_step   <= win_k - 11'd1;
      last_window <= 3'((win_k - 11'd1) >> 7);
      first_gap   <= f1_plus_f2_reduced[11] ? f1_plus_f2[9:0] : f1_plus_f2_reduced[9:0];
      twice_f2    <= f2_doubled_reduced[11] ? f2_doubled[9:0] : f2_doubled_reduced[9:0];
    end
  end

  // -------------------------------------------------------------------------
  // Half-iterations
  // -------------------------------------------------------------------------
  // Cycle 0 of a half is the forward unit's first request. The backward unit
  // starts one window plus the lag later (at once after the forward unit
  // when there is one window), and the half ends with its last write.
  logic        starting;
  logic [2:0]  half;
  logic [11:0] cycle;
  logic [11:0] backward_cycle;
  logic [11:0] end_cycle;

  assign backward_cycle = (last_window == 3'd0) ? {1'b0, block_size} + 12'(LAG - 1) : 12'(128 + LAG - 1);
  assign end_cycle      = backward_cycle + {1'b0, block_size} + 12'(OUTPUT_LATENCY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      starting   <= 1'b0;
      half_start <= 1'b0;
      half       <= 3'd0;
      cycle      <= 12'd0;
      dec_done   <= 1'b0;
    end else begin
      half_start <= 1'b0;
      dec_done   <= 1'b0;
      starting   <= 1'b0;
      if (dec_start && !busy) begin
        busy     <= 1'b1;
        starting <= 1'b1;
        half     <= 3'd0;
      end else if (starting) begin
        half_start <= 1'b1;
        cycle      <= 12'd0;
      end else if (busy && !half_start) begin
        cycle <= cycle + 12'd1;
        if (cycle == end_cycle) begin
          if (half == 3'd7) begin
            busy     <= 1'b0;
            dec_done <= 1'b1;
          end else begin
            half       <= half + 3'd1;
            half_start <= 1'b1;
            cycle      <= 12'd0;
          end
        end
      end
    end
  end

  assign backward_start   = busy & ~half_start & (cycle == backward_cycle);
  assign first_half       = (half == 3'd0);
  assign equal_boundaries = (half[2:1] == 2'b00);
  assign last_half        = (half == 3'd7);

  // -------------------------------------------------------------------------
  // Interleaved copies
  // -------------------------------------------------------------------------
  // Each unit gets its own flop equal to half[0], because one flop fanned
  // out to every unit took 2.2 ns of buffers ahead of the window start
  // metrics. A copy toggles on its own output, which keeps synthesis from
  // merging the copies.
  logic half_restart;
  logic half_advance;

  assign half_restart = dec_start & ~busy;
  assign half_advance = busy & ~starting & ~half_start & (cycle == end_cycle) & (half != 3'd7);

  for (genvar c = 0; c < SET_COPIES; c++) begin : set_copies
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        interleaved[c] <= 1'b0;
      end else if (half_restart) begin
        interleaved[c] <= 1'b0;
      end else if (half_advance) begin
        interleaved[c] <= ~interleaved[c];
      end
    end
  end

endmodule
