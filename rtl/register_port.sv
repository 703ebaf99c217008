// ===========================================================================
// register_port.sv: register port front end and clock crossing
// ===========================================================================

module register_port (
    // Port side (clk_reg)
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Core side (clk)
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,
    output logic        acc_valid,
    output logic        acc_we,
    output logic [7:0]  acc_addr,
    output logic [31:0] acc_wdata,
    input  logic [31:0] acc_rdata
);

  // =========================================================================
  // Front end (clk_reg)
  // =========================================================================
  typedef enum logic [2:0] {
    FRONT_SETTLE,
    FRONT_IDLE,
    FRONT_REQUEST,
    FRONT_ACK,
    FRONT_RELEASE
  } front_state_t;

  front_state_t front_state;
  logic         xreq;
  logic         xack;
  logic         ack_seen;
  logic         hold_we;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic [31:0]  xrdata;

  logic         reset_level;
  logic         reset_seen;
  logic [1:0]   request_delay;
  logic         req_dropped;

  sync_2ff ack_sync (
      .clk   (clk_reg),
      .rst_n (rst_reg_n),
      .d     (xack),
      .q     (ack_seen)
  );

  // The port reset is asserted asynchronously, so its level is sampled once,
  // here, and every decision below takes this copy. reg_req is delayed to
  // match, so req_dropped sees the request in exactly the cycles of the reset.
  sync_2ff reset_sample (
      .clk   (clk_reg),
      .rst_n (1'b1),
      .d     (~rst_reg_n),
      .q     (reset_level)
  );

  // Not reset: these flops sample during the port reset, which holds for at
  // least three cycles with the clock running. req_dropped records whether
  // reg_req was low in any cycle of this reset, the synchronizer's cycles
  // included, so a request raised during or just after the reset is taken and
  // one held high through all of it is not.
  always_ff @(posedge clk_reg) begin
    request_delay <= {request_delay[0], reg_req};
    reset_seen    <= reset_level;
  end

  always_ff @(posedge clk_reg) begin
    if (reset_level && !reset_seen) begin
      req_dropped <= ~request_delay[1];
    end else if (reset_level) begin
      req_dropped <= req_dropped | ~request_delay[1];
    end
  end

  // A request held through the port reset, or an acknowledge still on its
  // way back, must clear before the front end takes a new request.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      front_state <= FRONT_SETTLE;
      xreq        <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= 32'd0;
    end else begin
      case (front_state)
        FRONT_SETTLE: begin
          if ((!reg_req || req_dropped) && !ack_seen) begin
            front_state <= FRONT_IDLE;
          end
        end
        FRONT_IDLE: begin
          if (reg_req) begin
            front_state <= FRONT_REQUEST;
            xreq        <= 1'b1;
          end
        end
        FRONT_REQUEST: begin
          if (ack_seen) begin
            front_state <= FRONT_ACK;
            reg_ack     <= 1'b1;
            reg_rdata   <= hold_we ? 32'd0 : xrdata;
          end
        end
        FRONT_ACK: begin
          if (!reg_req) begin
            front_state <= FRONT_RELEASE;
            xreq        <= 1'b0;
            reg_ack     <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // Not reset: loaded once as each request is taken and read by the core
  // only while xreq is high. A port reset therefore never changes them under
  // an access.
  always_ff @(posedge clk_reg) begin
    if (front_state == FRONT_IDLE && reg_req) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // =========================================================================
  // Core side (clk)
  // =========================================================================
  logic xreq_seen;

  sync_2ff request_sync (
      .clk   (clk),
      .rst_n (rst_port_n),
      .d     (xreq),
      .q     (xreq_seen)
  );

  // The core reset freezes this side without clearing it, so an access that
  // was performed is still acknowledged and one that was not waits. Only the
  // port reset clears it.
  logic core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign acc_valid = core_ready & xreq_seen & ~xack;
  assign acc_we    = hold_we;
  assign acc_addr  = hold_addr;
  assign acc_wdata = hold_wdata;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      xack <= 1'b0;
    end else if (core_ready) begin
      xack <= xreq_seen;
    end
  end

  // Not reset: loaded with each access, read by the front end only once xack is seen
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      xrdata <= acc_rdata;
    end
  end

endmodule
