// ===========================================================================
// port_reset_cells.sv: timed models of the yosys gate cells
// ===========================================================================
`timescale 1ns / 1ps

// ===========================================================================
// Timing draws
// ===========================================================================
// Every instance draws its delays from the run's seed and its own INDEX, so a
// seed gives the same netlist timing in every run of one simulation.
package cell_timing;

  // Delay ranges (ns)
  localparam real GATE_MIN         = 0.04;
  localparam real GATE_MAX         = 0.15;
  localparam real CLOCK_TO_Q_MIN   = 0.15;
  localparam real CLOCK_TO_Q_MAX   = 0.30;
  localparam real CLEAR_ARRIVAL_MAX = 1.00;
  localparam real SETUP_WINDOW_MIN = 0.20;
  localparam real SETUP_WINDOW_MAX = 0.30;
  localparam real HOLD_WINDOW      = 0.05;

  int unsigned seed = 0;
  bit          seed_read = 1'b0;

  function automatic int unsigned run_seed();
    if (!seed_read) begin
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      seed_read = 1'b1;
    end
    return seed;
  endfunction

  // splitmix64 finalizer
  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int unsigned draw(int unsigned index, int unsigned salt);
    longint unsigned value;
    value = mix({32'(run_seed()), 32'(index)});
    value = mix(value ^ {32'(salt), 32'h5EED_CE11});
    return value[31:0];
  endfunction

  function automatic real uniform(int unsigned index, int unsigned salt, real low, real high);
    return low + (high - low) * real'(draw(index, salt)) / 4294967296.0;
  endfunction

endpackage

// ===========================================================================
// Combinational cells
// ===========================================================================
// Transport delays pass every glitch on to the flops, whose capture window
// then decides what is taken.
`define PORT_RESET_GATE1(NAME, FUNCTION)                                     \
module NAME #(parameter int unsigned INDEX = 0) (input A, output Y);          \
  real  delay;                                                                \
  logic value;                                                                \
  initial begin                                                               \
    delay = cell_timing::uniform(INDEX, 1, cell_timing::GATE_MIN, cell_timing::GATE_MAX); \
    #(delay) value = FUNCTION;                                                \
  end                                                                         \
  always @(A) value <= #(delay) FUNCTION;                                     \
  assign Y = value;                                                           \
endmodule

`define PORT_RESET_GATE2(NAME, FUNCTION)                                     \
module NAME #(parameter int unsigned INDEX = 0) (input A, input B, output Y); \
  real  delay;                                                                \
  logic value;                                                                \
  initial begin                                                               \
    delay = cell_timing::uniform(INDEX, 1, cell_timing::GATE_MIN, cell_timing::GATE_MAX); \
    #(delay) value = FUNCTION;                                                \
  end                                                                         \
  always @(A or B) value <= #(delay) FUNCTION;                                \
  assign Y = value;                                                           \
endmodule

`define PORT_RESET_GATE3(NAME, FUNCTION)                                     \
module NAME #(parameter int unsigned INDEX = 0) (input A, input B, input S, output Y); \
  real  delay;                                                                \
  logic value;                                                                \
  initial begin                                                               \
    delay = cell_timing::uniform(INDEX, 1, cell_timing::GATE_MIN, cell_timing::GATE_MAX); \
    #(delay) value = FUNCTION;                                                \
  end                                                                         \
  always @(A or B or S) value <= #(delay) FUNCTION;                           \
  assign Y = value;                                                           \
endmodule

`PORT_RESET_GATE1(\$_BUF_ ,    A)
`PORT_RESET_GATE1(\$_NOT_ ,    ~A)
`PORT_RESET_GATE2(\$_AND_ ,    A & B)
`PORT_RESET_GATE2(\$_NAND_ ,   ~(A & B))
`PORT_RESET_GATE2(\$_OR_ ,     A | B)
`PORT_RESET_GATE2(\$_NOR_ ,    ~(A | B))
`PORT_RESET_GATE2(\$_XOR_ ,    A ^ B)
`PORT_RESET_GATE2(\$_XNOR_ ,   ~(A ^ B))
`PORT_RESET_GATE2(\$_ANDNOT_ , A & ~B)
`PORT_RESET_GATE2(\$_ORNOT_ ,  A | ~B)
`PORT_RESET_GATE3(\$_MUX_ ,    S ? B : A)
`PORT_RESET_GATE3(\$_NMUX_ ,   ~(S ? B : A))

// ===========================================================================
// Flip-flop
// ===========================================================================
// A change of the next value within the setup window before the edge, or
// within the hold window after it, gives a random bit, and so does a clear
// released within the setup window. Each instance's clear arrives after its
// own delay, which stands for the skew of the reset net.
module window_flop #(
    parameter int unsigned INDEX        = 0,
    parameter bit          CLOCK_EDGE   = 1'b1,
    parameter bit          HAS_ENABLE   = 1'b0,
    parameter bit          ENABLE_LEVEL = 1'b1,
    parameter bit          HAS_CLEAR    = 1'b0,
    parameter bit          CLEAR_LEVEL  = 1'b0,
    parameter bit          CLEAR_VALUE  = 1'b0
) (
    input  C,
    input  D,
    input  E,
    input  R,
    output Q
);

  real         clock_to_q;
  real         clear_arrival;
  real         setup_window;
  real         data_change;
  real         clear_release;
  real         last_edge;
  int unsigned coin_state;
  logic        state;
  logic        captured;
  logic        pending;
  logic        clear_active;
  logic        clock;
  logic        data;

  function automatic logic coin();
    coin_state = coin_state ^ (coin_state << 13);
    coin_state = coin_state ^ (coin_state >> 17);
    coin_state = coin_state ^ (coin_state << 5);
    return coin_state[16];
  endfunction

  assign clock = CLOCK_EDGE ? C : ~C;
  assign data  = (!HAS_ENABLE || E == ENABLE_LEVEL) ? D : state;
  assign Q     = state;

  // Power-up state is random
  initial begin
    clock_to_q    = cell_timing::uniform(INDEX, 2, cell_timing::CLOCK_TO_Q_MIN, cell_timing::CLOCK_TO_Q_MAX);
    clear_arrival = cell_timing::uniform(INDEX, 3, 0.0, cell_timing::CLEAR_ARRIVAL_MAX);
    setup_window  = cell_timing::uniform(INDEX, 4, cell_timing::SETUP_WINDOW_MIN, cell_timing::SETUP_WINDOW_MAX);
    coin_state    = cell_timing::draw(INDEX, 5) | 32'd1;
    data_change   = -100.0;
    clear_release = -100.0;
    last_edge     = -100.0;
    pending       = 1'b0;
    clear_active  = 1'b0;
    state         = coin();
  end

  // Clear, after this instance's arrival delay
  always @(R) begin
    if (HAS_CLEAR) begin
      clear_active <= #(clear_arrival) (R === CLEAR_LEVEL);
    end
  end

  always @(clear_active) begin
    if (clear_active) begin
      pending = 1'b0;
      state <= #(clock_to_q) CLEAR_VALUE;
    end else begin
      clear_release = $realtime;
    end
  end

  // Data: a change just after the edge may still be taken
  always @(data) begin
    if (pending && $realtime - last_edge < cell_timing::HOLD_WINDOW && coin()) begin
      captured = data;
    end
    data_change = $realtime;
  end

  always @(posedge clock) begin
    last_edge = $realtime;
    if (!clear_active) begin
      captured = data;
      if ($realtime - data_change < setup_window) begin
        captured = coin();
      end
      if ($realtime - clear_release < setup_window && coin()) begin
        captured = state;
      end
      pending = 1'b1;
      #(clock_to_q);
      if (pending) begin
        state   = captured;
        pending = 1'b0;
      end
    end
  end

endmodule

// ===========================================================================
// Flip-flop cells
// ===========================================================================
`define PORT_RESET_DFF(NAME, EDGE)                                           \
module NAME #(parameter int unsigned INDEX = 0) (input C, input D, output Q); \
  window_flop #(.INDEX(INDEX), .CLOCK_EDGE(EDGE)) flop (                      \
      .C(C), .D(D), .E(1'b1), .R(1'b1), .Q(Q));                               \
endmodule

`define PORT_RESET_DFF_CLEAR(NAME, EDGE, LEVEL, VALUE)                       \
module NAME #(parameter int unsigned INDEX = 0) (input C, input D, input R, output Q); \
  window_flop #(.INDEX(INDEX), .CLOCK_EDGE(EDGE), .HAS_CLEAR(1'b1),          \
                .CLEAR_LEVEL(LEVEL), .CLEAR_VALUE(VALUE)) flop (              \
      .C(C), .D(D), .E(1'b1), .R(R), .Q(Q));                                  \
endmodule

`define PORT_RESET_DFFE(NAME, EDGE, ENABLE)                                  \
module NAME #(parameter int unsigned INDEX = 0) (input C, input D, input E, output Q); \
  window_flop #(.INDEX(INDEX), .CLOCK_EDGE(EDGE), .HAS_ENABLE(1'b1),         \
                .ENABLE_LEVEL(ENABLE)) flop (                                 \
      .C(C), .D(D), .E(E), .R(1'b1), .Q(Q));                                  \
endmodule

`define PORT_RESET_DFFE_CLEAR(NAME, EDGE, LEVEL, VALUE, ENABLE)              \
module NAME #(parameter int unsigned INDEX = 0) (input C, input D, input E, input R, output Q); \
  window_flop #(.INDEX(INDEX), .CLOCK_EDGE(EDGE), .HAS_ENABLE(1'b1),         \
                .ENABLE_LEVEL(ENABLE), .HAS_CLEAR(1'b1),                      \
                .CLEAR_LEVEL(LEVEL), .CLEAR_VALUE(VALUE)) flop (              \
      .C(C), .D(D), .E(E), .R(R), .Q(Q));                                     \
endmodule

`PORT_RESET_DFF(\$_DFF_P_ , 1'b1)
`PORT_RESET_DFF(\$_DFF_N_ , 1'b0)

`PORT_RESET_DFF_CLEAR(\$_DFF_PN0_ , 1'b1, 1'b0, 1'b0)
`PORT_RESET_DFF_CLEAR(\$_DFF_PN1_ , 1'b1, 1'b0, 1'b1)
`PORT_RESET_DFF_CLEAR(\$_DFF_PP0_ , 1'b1, 1'b1, 1'b0)
`PORT_RESET_DFF_CLEAR(\$_DFF_PP1_ , 1'b1, 1'b1, 1'b1)

`PORT_RESET_DFFE(\$_DFFE_PP_ , 1'b1, 1'b1)
`PORT_RESET_DFFE(\$_DFFE_PN_ , 1'b1, 1'b0)

`PORT_RESET_DFFE_CLEAR(\$_DFFE_PN0P_ , 1'b1, 1'b0, 1'b0, 1'b1)
`PORT_RESET_DFFE_CLEAR(\$_DFFE_PN1P_ , 1'b1, 1'b0, 1'b1, 1'b1)
`PORT_RESET_DFFE_CLEAR(\$_DFFE_PP0P_ , 1'b1, 1'b1, 1'b0, 1'b1)
`PORT_RESET_DFFE_CLEAR(\$_DFFE_PP1P_ , 1'b1, 1'b1, 1'b1, 1'b1)
