// ===========================================================================
// lane.sv: element times coefficient for both antennas
// ===========================================================================

module lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [15:0] in_tag,
    input  logic [23:0] y0,
    input  logic [23:0] y1,
    input  logic [19:0] c0,
    input  logic [19:0] c1,

    output logic        out_valid,
    output logic [15:0] out_tag,
    output logic [45:0] p0,
    output logic [45:0] p1
);

  // -------------------------------------------------------------------------
  // Control and tag
  // -------------------------------------------------------------------------
  logic        stage_valid;
  logic [15:0] stage_tag;
  logic [23:0] element [2];
  logic [19:0] coefficient [2];

  assign element[0]     = y0;
  assign element[1]     = y1;
  assign coefficient[0] = c0;
  assign coefficient[1] = c1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid   <= stage_valid;
    end
  end

  // Not reset: pipeline registers, qualified by stage_valid and out_valid
  always_ff @(posedge clk) begin
    stage_tag <= in_tag;
    out_tag   <= stage_tag;
  end

  // -------------------------------------------------------------------------
  // Booth rows
  // -------------------------------------------------------------------------
  // Each part of p is a 23-bit sum of twelve rows: five radix-4 Booth rows
  // for each of its two products, then one row with the +1 of every negated
  // Booth row of the first product plus BIAS, and one with those of the
  // second. A Booth row is 13 bits at weight 4^i with its sign bit inverted,
  // and BIAS takes back the 2^12 that each inversion adds.
  localparam int          WIDTH = 23;
  localparam int          ROWS  = 12;
  localparam logic [22:0] BIAS  = 23'(-(2 ** 13) * 341);

  function automatic logic [12:0] booth_row(input logic [11:0] element_part,
                                            input logic [2:0]  digit_bits,
                                            input logic        negate);
    logic        one;
    logic        two;
    logic        negative;
    logic [12:0] single;
    logic [12:0] double;
    logic [12:0] row;

    one      = digit_bits[1] ^ digit_bits[0];
    two      = (digit_bits[2] & ~digit_bits[1] & ~digit_bits[0]) | (~digit_bits[2] & digit_bits[1] & digit_bits[0]);
    negative = digit_bits[2] ^ negate;
    single   = {element_part[11], element_part};
    double   = {element_part, 1'b0};
    row      = (({13{one}} & single) | ({13{two}} & double)) ^ {13{negative}};
    return {~row[12], row[11:0]};
  endfunction

  // element_a c_a + element_b c_b, or element_a c_a - element_b c_b
  function automatic logic [ROWS-1:0][WIDTH-1:0] product_rows(input logic [11:0] element_a,
                                                              input logic [9:0]  coefficient_a,
                                                              input logic [11:0] element_b,
                                                              input logic [9:0]  coefficient_b,
                                                              input logic        negate_b);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [10:0]                bits_a;
    logic [10:0]                bits_b;

    bits_a   = {coefficient_a, 1'b0};
    bits_b   = {coefficient_b, 1'b0};
    rows[10] = BIAS;
    rows[11] = '0;
    for (int i = 0; i < 5; i++) begin
      rows[i]         = WIDTH'(booth_row(element_a, bits_a[2*i +: 3], 1'b0)) << (2 * i);
      rows[5 + i]     = WIDTH'(booth_row(element_b, bits_b[2*i +: 3], negate_b)) << (2 * i);
      rows[10][2 * i] = bits_a[2*i + 2];
      rows[11][2 * i] = bits_b[2*i + 2] ^ negate_b;
    end
    return rows;
  endfunction

  // Bits of the rows that are not constant zero
  function automatic logic [ROWS-1:0][WIDTH-1:0] dot_pattern();
    logic [ROWS-1:0][WIDTH-1:0] pattern;

    pattern = '0;
    for (int i = 0; i < 5; i++) begin
      pattern[i][2*i +: 13]     = '1;
      pattern[5 + i][2*i +: 13] = '1;
      pattern[10][2 * i]        = 1'b1;
      pattern[11][2 * i]        = 1'b1;
    end
    pattern[10] = pattern[10] | BIAS;
    return pattern;
  endfunction

  localparam logic [ROWS-1:0][WIDTH-1:0] DOTS = dot_pattern();

  // -------------------------------------------------------------------------
  // Dadda tree
  // -------------------------------------------------------------------------
  // The rows are gathered into columns of dots and reduced with full and half
  // adders to two dots per column. The schedule depends on DOTS alone and is
  // worked out at elaboration. Its byte for dot q of column j at the next
  // level holds where that dot comes from: a kind and the first source dot.
  localparam int LEVELS = 5;
  localparam int TARGET [LEVELS] = '{9, 6, 4, 3, 2};

  localparam logic [3:0] PASS       = 4'd1;
  localparam logic [3:0] FULL_SUM   = 4'd2;
  localparam logic [3:0] HALF_SUM   = 4'd3;
  localparam logic [3:0] FULL_CARRY = 4'd4;
  localparam logic [3:0] HALF_CARRY = 4'd5;

  localparam int ENTRIES = WIDTH * ROWS;

  // Row of each dot at the first level, with bit 4 set for a dot in use,
  // correction rows first
  function automatic logic [ENTRIES*5-1:0] gather_order();
    logic [ENTRIES*5-1:0] order;

    for (int i = 0; i < ENTRIES; i++) begin
      order[5*i +: 5] = 5'd0;
    end
    for (int j = 0; j < WIDTH; j++) begin
      int height;

      height = 0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (DOTS[r][j]) begin
          order[5 * (j*ROWS + height) +: 5] = {1'b1, 4'(r)};
          height++;
        end
      end
    end
    return order;
  endfunction

  function automatic logic [LEVELS*ENTRIES*8-1:0] dadda_schedule();
    logic [LEVELS*ENTRIES*8-1:0] schedule;
    int                          height [WIDTH];
    int                          next_height [WIDTH];

    for (int i = 0; i < LEVELS * ENTRIES; i++) begin
      schedule[8*i +: 8] = 8'd0;
    end
    for (int j = 0; j < WIDTH; j++) begin
      height[j] = 0;
      for (int r = 0; r < ROWS; r++) begin
        height[j] += int'(DOTS[r][j]);
      end
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int j = 0; j < WIDTH; j++) begin
        next_height[j] = 0;
      end

      // Carries from column j - 1 count against the target of column j
      for (int j = 0; j < WIDTH; j++) begin
        int excess;
        int taken;

        excess = height[j] + next_height[j] - TARGET[level];
        taken  = 0;
        while (excess > 0) begin
          schedule[8 * (level*ENTRIES + j*ROWS + next_height[j]) +: 8] = {(excess > 1) ? FULL_SUM : HALF_SUM, 4'(taken)};
          next_height[j]++;
          if (j + 1 < WIDTH) begin
            schedule[8 * (level*ENTRIES + (j + 1)*ROWS + next_height[j + 1]) +: 8] = {(excess > 1) ? FULL_CARRY : HALF_CARRY, 4'(taken)};
            next_height[j + 1]++;
          end
          taken  += (excess > 1) ? 3 : 2;
          excess -= (excess > 1) ? 2 : 1;
        end

        for (int k = taken; k < height[j]; k++) begin
          schedule[8 * (level*ENTRIES + j*ROWS + next_height[j]) +: 8] = {PASS, 4'(k)};
          next_height[j]++;
        end
      end

      height = next_height;
    end
    return schedule;
  endfunction

  localparam logic [ENTRIES*5-1:0]        GATHER   = gather_order();
  localparam logic [LEVELS*ENTRIES*8-1:0] SCHEDULE = dadda_schedule();

  // -------------------------------------------------------------------------
  // Final adder
  // -------------------------------------------------------------------------
  // Stage one adds the low LOW_COLUMNS columns and keeps the rest as two
  // rows. Stage two finishes with a ripple adder, which fits in the cycle.
  localparam int LOW_COLUMNS = 8;
  localparam int HIGH        = WIDTH - LOW_COLUMNS;

  function automatic logic [HIGH-1:0] ripple(input logic [HIGH-1:0] first,
                                             input logic [HIGH-1:0] second,
                                             input logic            carry_in);
    logic [HIGH-1:0] sum;
    logic            carry;

    carry = carry_in;
    for (int j = 0; j < HIGH; j++) begin
      sum[j] = first[j] ^ second[j] ^ carry;
      carry  = (first[j] & second[j]) | (first[j] & carry) | (second[j] & carry);
    end
    return sum;
  endfunction

  // -------------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------------
  for (genvar a = 0; a < 2; a++) begin : antenna
    logic [11:0]          y_real;
    logic [11:0]          y_imag;
    logic [9:0]           c_real;
    logic [9:0]           c_imag;
    logic [45:0]          product;

    assign y_real = element[a][11:0];
    assign y_imag = element[a][23:12];
    assign c_real = coefficient[a][9:0];
    assign c_imag = coefficient[a][19:10];

    // Part 0 is y_real c_real - y_imag c_imag, part 1 y_real c_imag + y_imag c_real
    for (genvar part = 0; part < 2; part++) begin : part_sum
      logic [ROWS-1:0][WIDTH-1:0] rows;
      logic [ROWS-1:0]            gathered [WIDTH];
      logic [ROWS-1:0]            reduced [WIDTH];
      logic [LOW_COLUMNS:0]       low;
      logic [1:0][HIGH-1:0]       high;
      logic [WIDTH-1:0]           sum;

      assign rows = product_rows(y_real, part ? c_imag : c_real, y_imag, part ? c_real : c_imag, part == 0);

      for (genvar j = 0; j < WIDTH; j++) begin : first
        for (genvar q = 0; q < ROWS; q++) begin : gather
          if (GATHER[5 * (j*ROWS + q) + 4]) begin : used
            assign gathered[j][q] = rows[GATHER[5 * (j*ROWS + q) +: 4]][j];
          end else begin : unused
            assign gathered[j][q] = 1'b0;
          end
        end
      end

      for (genvar level = 0; level < LEVELS; level++) begin : reduce
        logic [ROWS-1:0] dot [WIDTH];
        logic [ROWS-1:0] next_dot [WIDTH];

        if (level == 0) begin : from_rows
          assign dot = gathered;
        end else begin : from_level
          assign dot = reduce[level - 1].next_dot;
        end

        for (genvar j = 0; j < WIDTH; j++) begin : column
          for (genvar q = 0; q < ROWS; q++) begin : slot
            localparam logic [3:0] KIND   = SCHEDULE[8 * (level*ENTRIES + j*ROWS + q) + 4 +: 4];
            localparam int         SOURCE = int'(SCHEDULE[8 * (level*ENTRIES + j*ROWS + q) +: 4]);

            if (KIND == PASS) begin : pass
              assign next_dot[j][q] = dot[j][SOURCE];
            end else if (KIND == FULL_SUM) begin : full_sum
              assign next_dot[j][q] = dot[j][SOURCE] ^ dot[j][SOURCE + 1] ^ dot[j][SOURCE + 2];
            end else if (KIND == HALF_SUM) begin : half_sum
              assign next_dot[j][q] = dot[j][SOURCE] ^ dot[j][SOURCE + 1];
            end else if (KIND == FULL_CARRY) begin : full_carry
              assign next_dot[j][q] = (dot[j - 1][SOURCE] & dot[j - 1][SOURCE + 1])
                                    | (dot[j - 1][SOURCE] & dot[j - 1][SOURCE + 2])
                                    | (dot[j - 1][SOURCE + 1] & dot[j - 1][SOURCE + 2]);
            end else if (KIND == HALF_CARRY) begin : half_carry
              assign next_dot[j][q] = dot[j - 1][SOURCE] & dot[j - 1][SOURCE + 1];
            end else begin : unused
              assign next_dot[j][q] = 1'b0;
            end
          end
        end
      end

      assign reduced = reduce[LEVELS - 1].next_dot;

      // Stage one
      // Not reset: pipeline registers, qualified by stage_valid
      always_ff @(posedge clk) begin
        logic [LOW_COLUMNS:0] first_low;
        logic [LOW_COLUMNS:0] second_low;

        for (int j = 0; j < LOW_COLUMNS; j++) begin
          first_low[j]  = reduced[j][0];
          second_low[j] = reduced[j][1];
        end
        first_low[LOW_COLUMNS]  = 1'b0;
        second_low[LOW_COLUMNS] = 1'b0;
        low <= first_low + second_low;

        // The top column holds only bit 22 of BIAS and takes no carry, so
        // its first dot is always 1 and is not stored.
        for (int j = LOW_COLUMNS; j < WIDTH - 1; j++) begin
          high[0][j - LOW_COLUMNS] <= reduced[j][0];
        end
        for (int j = LOW_COLUMNS; j < WIDTH; j++) begin
          high[1][j - LOW_COLUMNS] <= reduced[j][1];
        end
      end

      // Stage two
      // Not reset: pipeline registers, qualified by out_valid
      always_ff @(posedge clk) begin
        sum <= {ripple({1'b1, high[0][HIGH-2:0]}, high[1], low[LOW_COLUMNS]), low[LOW_COLUMNS-1:0]};
      end
    end

    assign product = {part_sum[1].sum, part_sum[0].sum};
  end

  assign p0 = antenna[0].product;
  assign p1 = antenna[1].product;

endmodule
