// ============================================================================
// ctb_ring_node.sv  Register ring node and ring side of the handshake
// ============================================================================

module ctb_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  // Ring bytes
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Handshake to the register file on clk
  input  logic        core_reset_n,
  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] TYPE_ENUMERATE = 2'd0;
  localparam logic [1:0] TYPE_READ      = 2'd1;
  localparam logic [1:0] TYPE_WRITE     = 2'd2;
  localparam logic [1:0] TYPE_RESPONSE  = 2'd3;

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_CONSUME = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  localparam logic [1:0] HANDSHAKE_IDLE    = 2'd0;
  localparam logic [1:0] HANDSHAKE_REQUEST = 2'd1;
  localparam logic [1:0] HANDSHAKE_RELEASE = 2'd2;

  logic        core_up;
  logic        acknowledge_seen;

  logic [2:0]  in_count;
  logic [1:0]  packet_mode;
  logic [5:0]  node_number;

  logic [2:0]  byte_index;
  logic        packet_start;
  logic [1:0]  packet_type;
  logic [5:0]  packet_node;
  logic [1:0]  mode_now;
  logic        consume_byte;
  logic        request_complete;

  logic [1:0]  handshake_state;
  logic        start_pending;
  logic        response_pending;
  logic [31:0] send_data;
  logic        send_error;
  logic [2:0]  send_position;
  logic        sending;
  logic        send_start;
  logic        access_busy;
  logic [7:0]  send_byte;
  logic        refuse_access;
  logic        abort_access;
  logic        complete_access;
  logic [31:0] error_data;

  // Crossings from the core domain
  ctb_sync u_sync_core_reset (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_up)
  );

  ctb_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  // Byte position in the incoming packet
  assign byte_index   = in_count;
  assign packet_start = ring_in_valid && (in_count == 3'd0);
  assign packet_type  = ring_in_data[7:6];
  assign packet_node  = ring_in_data[5:0];

  // A packet cut by a ring reset is discarded up to its end, so its tail is
  // never taken for a new packet.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_count <= ring_in_valid ? 3'd7 : 3'd0;
    end else if (!ring_in_valid) begin
      in_count <= 3'd0;
    end else if (in_count != 3'd7) begin
      in_count <= in_count + 3'd1;
    end
  end

  // Packet disposition, decided on byte 0
  assign access_busy = start_pending || (handshake_state == HANDSHAKE_REQUEST) || response_pending || (send_position != 3'd0);
  assign sending     = (send_position != 3'd0);

  always_comb begin
    mode_now = packet_mode;
    if (packet_start) begin
      if (sending) begin
        mode_now = MODE_DISCARD;
      end else if ((packet_type == TYPE_READ || packet_type == TYPE_WRITE) && packet_node == node_number) begin
        mode_now = access_busy ? MODE_DISCARD : MODE_CONSUME;
      end else begin
        mode_now = MODE_FORWARD;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      packet_mode <= MODE_DISCARD;
    end else if (packet_start) begin
      packet_mode <= mode_now;
    end
  end

  // Enumeration
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      node_number <= 6'd63;
    end else if (packet_start && !sending && packet_type == TYPE_ENUMERATE) begin
      node_number <= packet_node;
    end
  end

  // Request word, written only while no access is in progress
  assign consume_byte     = ring_in_valid && (mode_now == MODE_CONSUME);
  assign request_complete = consume_byte && (byte_index == 3'd6);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request_write   <= 1'b0;
      request_address <= 8'd0;
      request_data    <= 32'd0;
    end else if (consume_byte) begin
      case (byte_index)
        3'd0:    request_write         <= (packet_type == TYPE_WRITE);
        3'd1:    request_address       <= ring_in_data;
        3'd2:    request_data[7:0]     <= ring_in_data;
        3'd3:    request_data[15:8]    <= ring_in_data;
        3'd4:    request_data[23:16]   <= ring_in_data;
        3'd5:    request_data[31:24]   <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Four-phase handshake
  // The core reset wins over an acknowledge seen in the same cycle, so an access
  // ends done only if its acknowledge was seen before the core reset.
  assign error_data      = request_write ? request_data : 32'd0;
  assign refuse_access   = (handshake_state == HANDSHAKE_IDLE) && start_pending && !core_up;
  assign abort_access    = (handshake_state == HANDSHAKE_REQUEST) && !core_up;
  assign complete_access = (handshake_state == HANDSHAKE_REQUEST) && core_up && acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      handshake_state <= HANDSHAKE_IDLE;
      request_level   <= 1'b0;
      start_pending   <= 1'b0;
    end else begin
      if (request_complete) begin
        start_pending <= 1'b1;
      end

      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (refuse_access) begin
            start_pending <= 1'b0;
          end else if (start_pending && !acknowledge_seen) begin
            start_pending   <= 1'b0;
            request_level   <= 1'b1;
            handshake_state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (abort_access || complete_access) begin
            request_level   <= 1'b0;
            handshake_state <= HANDSHAKE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            handshake_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // Response word, loaded from the core only once its acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      send_data  <= 32'd0;
      send_error <= 1'b0;
    end else if (refuse_access || abort_access) begin
      send_data  <= error_data;
      send_error <= 1'b1;
    end else if (complete_access) begin
      send_data  <= response_data;
      send_error <= response_error;
    end
  end

  // Response packet
  // A response starts only after an idle input and output cycle, and position 7
  // is the idle cycle that must follow it.
  assign send_start = response_pending && !sending && !ring_in_valid && !ring_out_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      response_pending <= 1'b0;
      send_position    <= 3'd0;
    end else begin
      if (send_start) begin
        response_pending <= 1'b0;
      end else if (refuse_access || abort_access || complete_access) begin
        response_pending <= 1'b1;
      end

      if (send_start) begin
        send_position <= 3'd1;
      end else if (sending) begin
        send_position <= send_position + 3'd1;
      end
    end
  end

  always_comb begin
    case (send_position)
      3'd1:    send_byte = request_address;
      3'd2:    send_byte = send_data[7:0];
      3'd3:    send_byte = send_data[15:8];
      3'd4:    send_byte = send_data[23:16];
      3'd5:    send_byte = send_data[31:24];
      3'd6:    send_byte = {7'd0, send_error};
      default: send_byte = {TYPE_RESPONSE, node_number};
    endcase
  end

  // Output register, one cycle behind the input
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (send_start || (sending && send_position != 3'd7)) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_byte;
    end else if (ring_in_valid && mode_now == MODE_FORWARD) begin
      ring_out_valid <= 1'b1;
      if (packet_start && packet_type == TYPE_ENUMERATE) begin
        ring_out_data <= {TYPE_ENUMERATE, packet_node + 6'd1};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end
  end

endmodule
