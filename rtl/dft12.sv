// ===========================================================================
// dft12.sv: 12-point prime-factor DFT, forward and inverse
// ===========================================================================

module dft12 (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic         inverse,
    input  logic [383:0] x,
    output logic         ready,
    output logic         done,
    output logic [383:0] y
);

  // The 4-point outputs are produced one column k2 per cycle, all three rows
  // n1 at once, and each column goes straight through the 3-point stage. So
  // no transpose buffer is needed, and the integer results equal those of
  // the row-by-row order. Start in cycle s gives done in cycle s + 7.

  // -------------------------------------------------------------------------
  // Column sequence
  // -------------------------------------------------------------------------
  logic       accept;
  logic       column_busy;
  logic [1:0] column;
  logic       column_inverse;

  // A start is taken in the cycle that reads the last column, because the
  // input register is loaded only at the end of that cycle.
  assign ready  = ~column_busy | (column == 2'd3);
  assign accept = start & ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_busy    <= 1'b0;
      column         <= 2'd0;
      column_inverse <= 1'b0;
    end else if (accept) begin
      column_busy    <= 1'b1;
      column         <= 2'd0;
      column_inverse <= inverse;
    end else if (column_busy) begin
      column_busy <= (column != 2'd3);
      column      <= column + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------
  // Slot p of row n1 holds a_p = x[(4 n1 + 3 p) mod 12]. After each column
  // slot p is turned by w^p, with w = -j forward, so that column k2 is the
  // plain sum of the four slots. The inverse transform turns by +j, which is
  // the forward order with slots 1 and 3 exchanged at the load.
  //
  // Negation is a bit inversion, which leaves out a +1 per inverted part.
  // From the second column on these add up to exactly 2 in every part of
  // every row, and stage A adds them back.
  logic [11:0] slot_real [3][4];
  logic [11:0] slot_imag [3][4];

  // Not reset: loaded by every accepted start before the columns read it
  always_ff @(posedge clk) begin
    for (int n1 = 0; n1 < 3; n1++) begin
      if (accept) begin
        for (int p = 0; p < 4; p++) begin
          int m;

          m = (4*n1 + 3 * ((inverse && p[0]) ? 4 - p : p)) % 12;
          slot_real[n1][p] <= x[32*m +: 12];
          slot_imag[n1][p] <= x[32*m + 16 +: 12];
        end
      end else begin
        // Times -j, -1 and +j. Slots 1 to 3 are cleared when idle, so
        // that the datapath rests between transforms.
        slot_real[n1][1] <= slot_imag[n1][1] & {12{column_busy}};
        slot_imag[n1][1] <= ~slot_real[n1][1] & {12{column_busy}};
        slot_real[n1][2] <= ~slot_real[n1][2] & {12{column_busy}};
        slot_imag[n1][2] <= ~slot_imag[n1][2] & {12{column_busy}};
        slot_real[n1][3] <= ~slot_imag[n1][3] & {12{column_busy}};
        slot_imag[n1][3] <= slot_real[n1][3] & {12{column_busy}};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage A: column k2 of the three 4-point transforms
  // -------------------------------------------------------------------------
  logic signed [13:0] four_real [3];
  logic signed [13:0] four_imag [3];
  logic               four_valid;
  logic               four_last;
  logic               four_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      four_valid <= 1'b0;
    end else begin
      four_valid <= column_busy;
    end
  end

  // Not reset: pipeline registers, qualified by four_valid
  always_ff @(posedge clk) begin
    four_last    <= (column == 2'd3);
    four_inverse <= column_inverse;
    for (int n1 = 0; n1 < 3; n1++) begin
      four_real[n1] <= 14'($signed(slot_real[n1][0])) + 14'($signed(slot_real[n1][1]))
                     + 14'($signed(slot_real[n1][2])) + 14'($signed(slot_real[n1][3]))
                     + {12'd0, column != 2'd0, 1'b0};
      four_imag[n1] <= 14'($signed(slot_imag[n1][0])) + 14'($signed(slot_imag[n1][1]))
                     + 14'($signed(slot_imag[n1][2])) + 14'($signed(slot_imag[n1][3]))
                     + {12'd0, column != 2'd0, 1'b0};
    end
  end

  // -------------------------------------------------------------------------
  // Stage B: 3-point sums and the 887 product
  // -------------------------------------------------------------------------
  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;
  logic signed [15:0] half_real;
  logic signed [15:0] half_imag;
  logic signed [14:0] sine_real;
  logic signed [14:0] sine_imag;
  logic               three_valid;
  logic               three_last;
  logic               three_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      three_valid <= 1'b0;
    end else begin
      three_valid <= four_valid;
    end
  end

  // Not reset: pipeline registers, qualified by three_valid
  always_ff @(posedge clk) begin
    logic signed [14:0] s_real;
    logic signed [14:0] s_imag;
    logic signed [25:0] scaled_real;
    logic signed [25:0] scaled_imag;

    s_real = 15'(four_real[1]) + 15'(four_real[2]);
    s_imag = 15'(four_imag[1]) + 15'(four_imag[2]);

    // 887 d + 512 with d = row 1 - row 2, as 1024 d - 128 d - 8 d - d + 512.
    // The terms of both rows go into one sum, so that no carry chain forms
    // d ahead of it.
    scaled_real = (26'(four_real[1]) <<< 10) - (26'(four_real[1]) <<< 7) - (26'(four_real[1]) <<< 3)
                  - 26'(four_real[1])
                  - (26'(four_real[2]) <<< 10) + (26'(four_real[2]) <<< 7) + (26'(four_real[2]) <<< 3)
                  + 26'(four_real[2]) + 26'sd512;
    scaled_imag = (26'(four_imag[1]) <<< 10) - (26'(four_imag[1]) <<< 7) - (26'(four_imag[1]) <<< 3)
                  - 26'(four_imag[1])
                  - (26'(four_imag[2]) <<< 10) + (26'(four_imag[2]) <<< 7) + (26'(four_imag[2]) <<< 3)
                  + 26'(four_imag[2]) + 26'sd512;

    three_last    <= four_last;
    three_inverse <= four_inverse;
    sum_real      <= 16'(four_real[0]) + 16'(s_real);
    sum_imag      <= 16'(four_imag[0]) + 16'(s_imag);
    half_real     <= 16'(four_real[0]) - 16'(s_real >>> 1);
    half_imag     <= 16'(four_imag[0]) - 16'(s_imag >>> 1);
    sine_real     <= 15'(scaled_real >>> 10);
    sine_imag     <= 15'(scaled_imag >>> 10);
  end

  // -------------------------------------------------------------------------
  // Stage C: 3-point outputs
  // -------------------------------------------------------------------------
  logic [95:0] column_out;

  always_comb begin
    logic signed [15:0] m_real;
    logic signed [15:0] m_imag;

    m_real = 16'(sine_real);
    m_imag = 16'(sine_imag);
    column_out[31:0] = {sum_imag, sum_real};
    // t - j m forward in c1, t + j m inverse
    if (three_inverse) begin
      column_out[63:32] = {16'(half_imag + m_real), 16'(half_real - m_imag)};
      column_out[95:64] = {16'(half_imag - m_real), 16'(half_real + m_imag)};
    end else begin
      column_out[63:32] = {16'(half_imag - m_real), 16'(half_real + m_imag)};
      column_out[95:64] = {16'(half_imag + m_real), 16'(half_real - m_imag)};
    end
  end

  // -------------------------------------------------------------------------
  // Output
  // -------------------------------------------------------------------------
  // The columns of one transform leave stage C in consecutive cycles, so when
  // the last one does, the three before it sit in the staging shift register
  // and all twelve outputs load at once. Column k2 gives outputs
  // (4 k1 + 9 k2) mod 12.
  logic [95:0] staged [3];

  // Not reset: shifts every cycle, read only with the last column
  always_ff @(posedge clk) begin
    staged[0] <= column_out;
    staged[1] <= staged[0];
    staged[2] <= staged[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= three_valid & three_last;
    end
  end

  // Not reset: read only from the first done on
  always_ff @(posedge clk) begin
    if (three_valid && three_last) begin
      for (int k1 = 0; k1 < 3; k1++) begin
        y[32*((4*k1 + 0) % 12) +: 32]  <= staged[2][32*k1 +: 32];
        y[32*((4*k1 + 9) % 12) +: 32]  <= staged[1][32*k1 +: 32];
        y[32*((4*k1 + 18) % 12) +: 32] <= staged[0][32*k1 +: 32];
        y[32*((4*k1 + 27) % 12) +: 32] <= column_out[32*k1 +: 32];
      end
    end
  end

endmodule
