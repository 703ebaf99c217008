// ===========================================================================
// ingress.sv: input stream, descriptor check and sample writes
// ===========================================================================

module ingress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_tvalid,
    output logic        in_tready,
    input  logic [47:0] in_tdata,
    input  logic        in_tlast,

    input  logic        ingress_enable,
    output logic        pkt_start,
    output logic        pkt_done,
    output logic [2:0]  pkt_error,
    output logic        ingress_active,

    output logic [4:0]  desc_slots,
    output logic [10:0] desc_k,
    output logic [4:0]  desc_group,
    output logic [4:0]  desc_reps,
    output logic [7:0]  desc_nsr,
    output logic [9:0]  desc_f1,
    output logic [9:0]  desc_f2,

    output logic        smp_wr_en,
    output logic [10:0] smp_wr_beat,
    output logic [47:0] smp_wr_data
);

  localparam logic [3:0] DESCRIPTOR_TAG = 4'hB;
  localparam logic [2:0] ERROR_NONE       = 3'd0;
  localparam logic [2:0] ERROR_DESCRIPTOR = 3'd1;
  localparam logic [2:0] ERROR_SHORT      = 3'd2;
  localparam logic [2:0] ERROR_LONG       = 3'd3;

  // -------------------------------------------------------------------------
  // Port side
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_PACKET,
    PORT_CLOSED
  } port_state_t;

  port_state_t port_state;
  port_state_t port_next;
  logic        port_reopen;
  logic        transfer;
  logic        ready_next;
  logic        beat_valid;
  logic        beat_last;
  logic [47:0] beat_data;

  assign transfer = in_tvalid & in_tready;

  // Only in_tvalid and in_tlast reach flops through logic here, and only a
  // few gates of it, because in_tready must fall right after the last beat.
  always_comb begin
    port_next = port_state;
    case (port_state)
      PORT_IDLE: begin
        if (transfer & in_tlast) begin
          port_next = PORT_CLOSED;
        end else if (transfer) begin
          port_next = PORT_PACKET;
        end
      end
      PORT_PACKET: begin
        if (transfer & in_tlast) begin
          port_next = PORT_CLOSED;
        end
      end
      default: begin
        if (port_reopen) begin
          port_next = PORT_IDLE;
        end
      end
    endcase
  end

  assign ready_next = (port_next == PORT_PACKET) | ((port_next == PORT_IDLE) & ingress_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      in_tready  <= 1'b0;
      pkt_start  <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      port_state <= port_next;
      in_tready  <= ready_next;
      pkt_start  <= transfer & (port_state == PORT_IDLE);
      beat_valid <= transfer;
    end
  end

  // Not reset: qualified by beat_valid, which is reset
  always_ff @(posedge clk) begin
    beat_last <= in_tlast;
    beat_data <= in_tdata;
  end

  // -------------------------------------------------------------------------
  // Packet side
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PACKET_IDLE,
    PACKET_DATA,
    PACKET_DISCARD,
    PACKET_CHECK,
    PACKET_WAIT_LOW
  } packet_state_t;

  packet_state_t packet_state;
  logic [11:0] beat_count;
  logic        short_seen;
  logic        long_seen;

  // Descriptor fields, loaded with the descriptor beat
  logic [4:0]  slots;
  logic [10:0] block_size;
  logic [4:0]  group;
  logic        header_ok;
  logic        slots_ok;
  logic [11:2] last_beat;

  logic [4:0]  field_slots;
  logic [10:0] field_k;
  logic [4:0]  field_group;
  logic        field_header_ok;
  logic        field_slots_ok;

  assign field_slots     = beat_data[8:4];
  assign field_k         = beat_data[19:9];
  assign field_group     = beat_data[24:20];
  assign field_slots_ok  = (field_slots != 5'd0) & (field_slots <= 5'd24);
  assign field_header_ok = (beat_data[3:0] == DESCRIPTOR_TAG) & (beat_data[47:25] == 23'd0) & field_slots_ok;

  logic descriptor_beat;
  logic element_beat;

  assign descriptor_beat = beat_valid & (packet_state == PACKET_IDLE);
  assign element_beat    = beat_valid & (packet_state == PACKET_DATA);

  // Not reset: loaded from the descriptor beat before any use
  always_ff @(posedge clk) begin
    if (descriptor_beat) begin
      slots      <= field_slots;
      block_size <= field_k;
      group      <= field_group;
      header_ok  <= field_header_ok;
      slots_ok   <= field_slots_ok;

      // The last beat index 84 S - 1 always ends in binary 11, so only its
      // upper bits (21 S - 1) are stored.
      last_beat  <= {1'b0, field_slots, 4'd0} + {3'd0, field_slots, 2'd0} + {5'd0, field_slots} - 10'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Repetition count
  // -------------------------------------------------------------------------
  // R = floor(6S / Nsr) by restoring division, one quotient bit a cycle.
  // With S <= 31 and a valid K (Nsr >= 6) the quotient fits five bits, and
  // any other K fails the check anyway.
  logic [2:0]  divide_count;
  logic [7:0]  remainder;
  logic [11:0] divisor;
  logic [4:0]  reps;
  logic [7:0]  nsr;
  logic        fits;

  assign nsr  = block_size[10:3] + 8'd1;
  assign fits = ({4'd0, remainder} >= divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= 3'd0;
    end else if (descriptor_beat) begin
      divide_count <= 3'd5;
    end else if (divide_count != 3'd0) begin
      divide_count <= divide_count - 3'd1;
    end
  end

  // Not reset: loaded with the descriptor beat, read once divide_count is 0
  always_ff @(posedge clk) begin
    if (descriptor_beat) begin
      remainder <= {1'b0, field_slots, 2'd0} + {2'd0, field_slots, 1'b0};
      divisor   <= {field_k[10:3] + 8'd1, 4'd0};
      reps      <= 5'd0;
    end else if (divide_count != 3'd0) begin
      if (fits) begin
        remainder <= remainder - divisor[7:0];
      end
      divisor <= {1'b0, divisor[11:1]};
      reps    <= {reps[3:0], fits};
    end
  end

  // -------------------------------------------------------------------------
  // Check
  // -------------------------------------------------------------------------
  logic       qpp_valid;
  logic [9:0] qpp_f1;
  logic [9:0] qpp_f2;
  logic       check_done;
  logic       descriptor_ok;
  logic [2:0] error_code;

  qpp_table qpp (
      .k     (block_size),
      .valid (qpp_valid),
      .f1    (qpp_f1),
      .f2    (qpp_f2)
  );

  assign check_done    = (divide_count == 3'd0);
  assign descriptor_ok = header_ok & qpp_valid & (reps != 5'd0) & (group != 5'd0) & (group <= reps);

  always_comb begin
    if (!descriptor_ok) begin
      error_code = ERROR_DESCRIPTOR;
    end else if (short_seen) begin
      error_code = ERROR_SHORT;
    end else if (long_seen) begin
      error_code = ERROR_LONG;
    end else begin
      error_code = ERROR_NONE;
    end
  end

  // -------------------------------------------------------------------------
  // Packet state
  // -------------------------------------------------------------------------
  logic finish;

  assign finish = (packet_state == PACKET_CHECK) & check_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= PACKET_IDLE;
      beat_count <= 12'd0;
      short_seen <= 1'b0;
      long_seen  <= 1'b0;
      pkt_done   <= 1'b0;
      pkt_error  <= ERROR_NONE;
    end else begin
      pkt_done <= finish;
      if (finish) begin
        pkt_error <= error_code;
      end

      case (packet_state)
        PACKET_IDLE: begin
          if (descriptor_beat) begin
            beat_count <= 12'd0;
            long_seen  <= 1'b0;
            short_seen <= beat_last;
            if (beat_last) begin
              packet_state <= PACKET_CHECK;
            end else begin
              packet_state <= PACKET_DATA;
            end
          end
        end
        PACKET_DATA: begin
          if (element_beat) begin
            beat_count <= beat_count + 12'd1;
            if (beat_count == {last_beat, 2'b11}) begin
              long_seen <= ~beat_last;
              if (beat_last) begin
                packet_state <= PACKET_CHECK;
              end else begin
                packet_state <= PACKET_DISCARD;
              end
            end else if (beat_last) begin
              short_seen <= 1'b1;
              packet_state <= PACKET_CHECK;
            end
          end
        end
        PACKET_DISCARD: begin
          if (beat_valid & beat_last) begin
            packet_state <= PACKET_CHECK;
          end
        end
        PACKET_CHECK: begin
          if (check_done) begin
            packet_state <= PACKET_WAIT_LOW;
          end
        end
        default: begin
          if (!ingress_enable) begin
            packet_state <= PACKET_IDLE;
          end
        end
      endcase
    end
  end

  assign port_reopen = (packet_state == PACKET_WAIT_LOW) & ~ingress_enable;

  // The banks' clock gates follow this level. It covers the cycle after the
  // last write, in which the wrapper passes that write to the macro.
  assign ingress_active = pkt_start | (packet_state == PACKET_DATA) | (packet_state == PACKET_DISCARD) | (packet_state == PACKET_CHECK);

  // -------------------------------------------------------------------------
  // Descriptor outputs
  // -------------------------------------------------------------------------
  // Not reset: the sequencer reads them only from pkt_done on
  always_ff @(posedge clk) begin
    if (finish) begin
      desc_slots <= slots;
      desc_k     <= block_size;
      desc_group <= group;
      desc_reps  <= reps;
      desc_nsr   <= nsr;
      desc_f1    <= qpp_f1;
      desc_f2    <= qpp_f2;
    end
  end

  // -------------------------------------------------------------------------
  // Sample writes
  // -------------------------------------------------------------------------
  // A slot count outside 1 to 24 writes nothing, so the beat index never
  // passes the last bank address.
  assign smp_wr_en   = element_beat & slots_ok;
  assign smp_wr_beat = beat_count[10:0];
  assign smp_wr_data = beat_data;

endmodule
