// ===========================================================================
// siso_output.sv: extrinsic values, decisions and their write addresses
// ===========================================================================

module siso_output (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        half_start,
    input  logic        interleaved,
    input  logic        last_half,
    input  logic [2:0]  ext_scale,
    input  logic [10:0] block_size,
    input  logic [10:0] last_step,
    input  logic [2:0]  last_window,
    input  logic [9:0]  twice_f2,
    input  logic [9:0]  window_address0,
    input  logic [9:0]  window_address1,
    input  logic [9:0]  window_gap0,
    input  logic [9:0]  window_gap1,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic [95:0] in_beta,
    input  logic [55:0] in_distance,
    input  logic [7:0]  in_parity,
    input  logic [7:0]  in_side,

    output logic        extrinsic_write,
    output logic [8:0]  extrinsic_address,
    output logic        extrinsic_high,
    output logic [7:0]  extrinsic_value
);

  localparam int STAGES = 4;

  function automatic logic [11:0] max_mod(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    max_mod = difference[11] ? b : a;
  endfunction

  // -------------------------------------------------------------------------
  // Valid and side data
  // -------------------------------------------------------------------------
  logic [STAGES-1:1] valid;
  logic [STAGES-1:1] first;
  logic [7:0]        side [1:STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:1], in_valid};
    end
  end

  // Not reset: qualified by valid
  always_ff @(posedge clk) begin
    first   <= {first[STAGES-2:1], in_first};
    side[1] <= in_side;
    for (int i = 2; i < STAGES; i++) begin
      side[i] <= side[i-1];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: branch terms and pairs
  // -------------------------------------------------------------------------
  // term(s, u) = beta[k + 1][s'] + (Lp if z = 0) - da[k][s], modulo 4096
  logic [11:0] parity;
  logic [11:0] term [2][8];
  logic [11:0] pair_q [2][4];

  assign parity = {{4{in_parity[7]}}, in_parity};

  for (genvar s = 0; s < 8; s++) begin : g_term
    localparam int R0 = (s >> 2) & 1;
    localparam int R1 = (s >> 1) & 1;
    localparam int R2 = s & 1;
    localparam int A0 = R1 ^ R2;
    localparam int NEXT0 = 4 * A0 + 2 * R0 + R1;
    localparam int NEXT1 = 4 * (1 - A0) + 2 * R0 + R1;
    localparam bit Z0 = 1'(A0 ^ R0 ^ R2);

    logic [11:0] distance;

    assign distance   = {5'd0, in_distance[7*s +: 7]};
    assign term[0][s] = in_beta[12*NEXT0 +: 12] + (Z0 ? 12'd0 : parity) - distance;
    assign term[1][s] = in_beta[12*NEXT1 +: 12] + (Z0 ? parity : 12'd0) - distance;
  end

  // Not reset: qualified by valid
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 4; i++) begin
        pair_q[u][i] <= max_mod(term[u][2*i], term[u][2*i+1]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: maxima over the states
  // -------------------------------------------------------------------------
  logic [11:0] lambda_q [2];

  // Not reset: qualified by valid
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      lambda_q[u] <= max_mod(max_mod(pair_q[u][0], pair_q[u][1]), max_mod(pair_q[u][2], pair_q[u][3]));
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: extrinsic LLR, scale partial sums and a posteriori value
  // -------------------------------------------------------------------------
  // |Le| stays below 2048, so the modulo difference is exact.
  logic [11:0] extrinsic;
  logic [14:0] extrinsic_wide;
  logic [14:0] partial_low;
  logic [14:1] partial_low_q;
  logic [14:0] partial_high_q;
  logic [12:0] posterior_q;

  assign extrinsic      = lambda_q[0] - lambda_q[1];
  assign extrinsic_wide = {{3{extrinsic[11]}}, extrinsic};
  assign partial_low    = extrinsic_wide + (ext_scale[0] ? extrinsic_wide : 15'd0);

  // Bit 0 of the low partial is not stored. The high partial and the
  // rounding constant are even, so it could reach only scaled[0], which the
  // rounding drops.
  // Not reset: qualified by valid
  always_ff @(posedge clk) begin
    partial_low_q  <= partial_low[14:1];
    partial_high_q <= (ext_scale[1] ? {extrinsic_wide[13:0], 1'b0} : 15'd0)
                    + (ext_scale[2] ? {extrinsic_wide[12:0], 2'b00} : 15'd0);
    posterior_q    <= {{5{side[2][7]}}, side[2]} + {extrinsic[11], extrinsic};
  end

  // -------------------------------------------------------------------------
  // Stage 4: value to write
  // -------------------------------------------------------------------------
  logic [15:0] scaled;
  logic [12:0] rounded;
  logic [7:0]  scaled_value;
  logic [8:0]  natural_sum;
  logic [7:0]  natural_value;
  logic [12:0] magnitude;
  logic [7:0]  decision;

  assign scaled      = {partial_low_q[14], partial_low_q, 1'b0} + {partial_high_q[14], partial_high_q} + 16'd4;
  assign rounded     = scaled[15:3];
  assign natural_sum = {side[3][7], side[3]} + {scaled_value[7], scaled_value};
  assign magnitude   = posterior_q[12] ? 13'd0 - posterior_q : posterior_q;
  assign decision    = {posterior_q[12], (magnitude > 13'd127) ? 7'd127 : magnitude[6:0]};

  always_comb begin
    if ($signed(rounded) > 13'sd127) begin
      scaled_value = 8'sd127;
    end else if ($signed(rounded) < -13'sd127) begin
      scaled_value = -8'sd127;
    end else begin
      scaled_value = rounded[7:0];
    end
    if ($signed(natural_sum) > 9'sd127) begin
      natural_value = 8'sd127;
    end else if ($signed(natural_sum) < -9'sd127) begin
      natural_value = -8'sd127;
    end else begin
      natural_value = natural_sum[7:0];
    end
  end

  // -------------------------------------------------------------------------
  // Write addresses
  // -------------------------------------------------------------------------
  // The step counter and the interleaver walk each window down from its
  // last step. They load one stage ahead of the write stage, so a new
  // window's load overrides the step past the previous window's end.
  logic [2:0]  write_window;
  logic [10:0] write_step;
  logic        window_load;
  logic [9:0]  interleaved_address;
  logic [9:0]  reverse_gap;

  assign window_load = valid[STAGES-2] & first[STAGES-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_window <= 3'd0;
      write_step   <= 11'd0;
    end else if (half_start) begin
      write_window <= 3'd0;
      write_step   <= 11'd0;
    end else if (window_load) begin
      write_window <= write_window + 3'd1;
      write_step   <= (write_window == last_window) ? last_step : {1'b0, write_window, 7'h7F};
    end else if (valid[STAGES-1]) begin
      write_step   <= write_step - 11'd1;
    end
  end

  qpp_address #(
      .REVERSE (1'b1)
  ) reverse_address (
      .clk          (clk),
      .rst_n        (rst_n),
      .block_size   (block_size),
      .twice_f2     (twice_f2),
      .load         (window_load),
      .load_address (write_window[0] ? window_address1 : window_address0),
      .load_step    (write_window[0] ? window_gap1 : window_gap0),
      .advance      (valid[STAGES-1]),
      .address      (interleaved_address),
      .step         (reverse_gap)
  );

  // -------------------------------------------------------------------------
  // Write request
  // -------------------------------------------------------------------------
  logic [9:0] value_address;

  assign value_address = interleaved ? interleaved_address : write_step[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic_write <= 1'b0;
    end else begin
      extrinsic_write <= valid[STAGES-1];
    end
  end

  // Not reset: qualified by extrinsic_write
  always_ff @(posedge clk) begin
    extrinsic_address <= value_address[9:1];
    extrinsic_high    <= value_address[0];
    if (!interleaved) begin
      extrinsic_value <= natural_value;
    end else if (last_half) begin
      extrinsic_value <= decision;
    end else begin
      extrinsic_value <= scaled_value;
    end
  end

endmodule
