// ============================================================================
// ctb_csr.sv  Register file and core side of the handshake
// ============================================================================

module ctb_csr #(
  parameter int PEERS = 4
) (
  input  logic                clk,
  input  logic                reset_n,

  // Handshake from the ring node on ring_clk
  input  logic                ring_reset_n,
  input  logic                request_level,
  input  logic                request_write,
  input  logic [7:0]          request_address,
  input  logic [31:0]         request_data,
  output logic                acknowledge_level,
  output logic [31:0]         response_data,
  output logic                response_error,

  // Configuration
  output logic [PEERS-1:0]    peer_enable,
  output logic [PEERS-1:0]    peer_flit_mode,
  output logic [47:0]         local_mac,
  output logic [PEERS*48-1:0] peer_mac,
  output logic [PEERS*8-1:0]  bucket_rate,
  output logic [PEERS*8-1:0]  bucket_size,
  output logic [PEERS*16-1:0] retry_timeout,
  output logic [PEERS*9-1:0]  page_cap,
  output logic [15:0]         quiet_time,
  output logic [7:0]          ack_delay,

  // Status
  input  logic [PEERS*2-1:0]  link_state,
  input  logic [PEERS*8-1:0]  local_session,
  input  logic [PEERS*8-1:0]  remote_session,
  input  logic [PEERS*16-1:0] tx_next_sequence,
  input  logic [PEERS*16-1:0] rx_expected_sequence,

  // Events
  input  logic                event_tx_frame,
  input  logic                event_tx_replay,
  input  logic                event_rx_good,
  input  logic                event_rx_bad,
  input  logic                event_rx_no_space,
  input  logic                event_rx_foreign,
  input  logic                event_rx_sequence,
  input  logic                event_response_drop,
  input  logic                event_credit_error,
  input  logic                event_m2s_drop,

  // Completion latency
  input  logic                latency_valid,
  input  logic [2:0]          latency_peer,
  input  logic [15:0]         latency_cycles
);

  localparam logic [31:0] BLOCK_ID = 32'h43544201;

  localparam logic [2:0] STATE_DISARMED    = 3'd0;
  localparam logic [2:0] STATE_IDLE        = 3'd1;
  localparam logic [2:0] STATE_DECODE      = 3'd2;
  localparam logic [2:0] STATE_COMMIT      = 3'd3;
  localparam logic [2:0] STATE_RESPOND     = 3'd4;
  localparam logic [2:0] STATE_ACKNOWLEDGE = 3'd5;

  // Global register numbers
  localparam int REGISTER_ID             = 0;
  localparam int REGISTER_ENABLE         = 1;
  localparam int REGISTER_QUIET_TIME     = 2;
  localparam int REGISTER_ACK_DELAY      = 3;
  localparam int REGISTER_LOCAL_MAC_LOW  = 4;
  localparam int REGISTER_LOCAL_MAC_HIGH = 5;
  localparam int REGISTER_FIRST_COUNTER  = 8;
  localparam int REGISTER_DROPS          = 15;

  // Peer register offsets
  localparam int OFFSET_CONFIG        = 0;
  localparam int OFFSET_MAC_LOW       = 1;
  localparam int OFFSET_MAC_HIGH      = 2;
  localparam int OFFSET_RETRY_TIMEOUT = 3;
  localparam int OFFSET_PAGE_CAP      = 4;
  localparam int OFFSET_STATUS        = 5;
  localparam int OFFSET_LATENCY       = 6;
  localparam int OFFSET_SEQUENCE      = 7;

  localparam int COUNTERS = 7;

  // Handshake state
  logic                ring_up;
  logic                request_seen;
  logic [2:0]          state;
  logic                access_write;
  logic [7:0]          access_address;
  logic [31:0]         access_data;
  logic                commit;

  // Decoded access
  logic [15:0]         decode_global;
  logic [7:0]          decode_peer [PEERS];
  logic                decode_error;
  logic [15:0]         select_global;
  logic [7:0]          select_peer [PEERS];
  logic                select_error;
  logic                write_strobe;

  // Register contents
  logic [31:0]         counter [COUNTERS];
  logic [15:0]         count_response_drop;
  logic [7:0]          count_credit_error;
  logic [7:0]          count_m2s_drop;
  logic [15:0]         latency [PEERS];
  logic [COUNTERS-1:0] counter_event;
  logic                response_drop_event;
  logic                credit_error_event;
  logic                m2s_drop_event;
  logic                latency_event;
  logic [2:0]          latency_event_peer;
  logic [15:0]         latency_event_cycles;

  // Read path
  logic [31:0]         global_value [16];
  logic [31:0]         peer_value [PEERS][8];
  logic [31:0]         read_value;

  function automatic logic [31:0] saturating_count32(input logic [31:0] value, input logic clear, input logic increment);
    logic [31:0] kept;
    kept = value;
    if (increment && value != 32'hFFFF_FFFF) begin
      kept = value + 32'd1;
    end
    return clear ? 32'(increment) : kept;
  endfunction

  function automatic logic [15:0] saturating_count16(input logic [15:0] value, input logic clear, input logic increment);
    logic [15:0] kept;
    kept = value;
    if (increment && value != 16'hFFFF) begin
      kept = value + 16'd1;
    end
    return clear ? 16'(increment) : kept;
  endfunction

  function automatic logic [7:0] saturating_count8(input logic [7:0] value, input logic clear, input logic increment);
    logic [7:0] kept;
    kept = value;
    if (increment && value != 8'hFF) begin
      kept = value + 8'd1;
    end
    return clear ? 8'(increment) : kept;
  endfunction

  // Crossings from the ring domain
  ctb_sync u_sync_ring_reset (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (ring_reset_n),
    .data_out (ring_up)
  );

  ctb_sync u_sync_request (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Handshake sequence
  // After either reset the sequence stays disarmed until the request is seen
  // low with the ring out of reset, so a request raised before or during a
  // reset is never carried out.
  assign commit = (state == STATE_COMMIT) && ring_up && request_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state             <= STATE_DISARMED;
      acknowledge_level <= 1'b0;
    end else if (!ring_up) begin
      state             <= STATE_DISARMED;
      acknowledge_level <= 1'b0;
    end else begin
      case (state)
        STATE_DISARMED: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= request_seen ? STATE_COMMIT : STATE_DISARMED;
        end
        STATE_COMMIT: begin
          state <= request_seen ? STATE_RESPOND : STATE_DISARMED;
        end
        STATE_RESPOND: begin
          acknowledge_level <= 1'b1;
          state             <= STATE_ACKNOWLEDGE;
        end
        default: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            state             <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Request word, held by the ring node while its request is high
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_write   <= 1'b0;
      access_address <= 8'd0;
      access_data    <= 32'd0;
    end else if (state == STATE_IDLE && ring_up && request_seen) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // Address decode
  always_comb begin
    decode_global = 16'd0;
    decode_error  = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      decode_peer[p] = 8'd0;
    end

    if (access_address[7:4] == 4'd0) begin
      decode_global[access_address[3:0]] = 1'b1;
      if (access_write) begin
        case (int'(access_address[3:0]))
          REGISTER_ENABLE:         decode_error = 1'b0;
          REGISTER_QUIET_TIME:     decode_error = 1'b0;
          REGISTER_ACK_DELAY:      decode_error = 1'b0;
          REGISTER_LOCAL_MAC_LOW:  decode_error = (peer_enable != '0);
          REGISTER_LOCAL_MAC_HIGH: decode_error = (peer_enable != '0);
          default:                 decode_error = 1'b1;
        endcase
      end
    end else begin
      decode_error = access_write;
    end

    for (int p = 0; p < PEERS; p++) begin
      if (access_address[7:4] == 4'(p + 1) && access_address[3] == 1'b0) begin
        decode_peer[p][access_address[2:0]] = 1'b1;
        if (access_write) begin
          case (int'(access_address[2:0]))
            OFFSET_CONFIG:        decode_error = peer_enable[p];
            OFFSET_MAC_LOW:       decode_error = peer_enable[p];
            OFFSET_MAC_HIGH:      decode_error = peer_enable[p];
            OFFSET_RETRY_TIMEOUT: decode_error = peer_enable[p];
            OFFSET_PAGE_CAP:      decode_error = 1'b0;
            default:              decode_error = 1'b1;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_global <= 16'd0;
      select_error  <= 1'b0;
      for (int p = 0; p < PEERS; p++) begin
        select_peer[p] <= 8'd0;
      end
    end else if (state == STATE_DECODE) begin
      select_global <= decode_global;
      select_error  <= decode_error;
      for (int p = 0; p < PEERS; p++) begin
        select_peer[p] <= decode_peer[p];
      end
    end
  end

  assign write_strobe = commit && access_write && !select_error;

  // Global registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peer_enable <= '0;
      // 70 units of 256 cycles (17,920) cover 8 retry timeouts at the reset
      // value of 2,048 plus the longest round trip of 1,300 cycles.
      quiet_time  <= 16'd70;
      ack_delay   <= 8'd32;
      local_mac   <= 48'h0200_0000_0000;
    end else if (write_strobe) begin
      if (select_global[REGISTER_ENABLE]) begin
        peer_enable <= access_data[PEERS-1:0];
      end
      if (select_global[REGISTER_QUIET_TIME]) begin
        quiet_time <= access_data[15:0];
      end
      if (select_global[REGISTER_ACK_DELAY]) begin
        ack_delay <= access_data[7:0];
      end
      if (select_global[REGISTER_LOCAL_MAC_LOW]) begin
        local_mac[31:0] <= access_data;
      end
      if (select_global[REGISTER_LOCAL_MAC_HIGH]) begin
        local_mac[47:32] <= access_data[15:0];
      end
    end
  end

  // Peer registers
  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        peer_flit_mode[p]           <= 1'b0;
        bucket_rate[8*p +: 8]       <= 8'h10;
        bucket_size[8*p +: 8]       <= 8'h40;
        peer_mac[48*p +: 48]        <= 48'h0200_0000_0100 + 48'(p);
        retry_timeout[16*p +: 16]   <= 16'd2048;
        page_cap[9*p +: 9]          <= 9'd128;
      end else if (write_strobe) begin
        if (select_peer[p][OFFSET_CONFIG]) begin
          peer_flit_mode[p]     <= access_data[0];
          bucket_rate[8*p +: 8] <= access_data[15:8];
          bucket_size[8*p +: 8] <= access_data[23:16];
        end
        if (select_peer[p][OFFSET_MAC_LOW]) begin
          peer_mac[48*p +: 32] <= access_data;
        end
        if (select_peer[p][OFFSET_MAC_HIGH]) begin
          peer_mac[48*p+32 +: 16] <= access_data[15:0];
        end
        if (select_peer[p][OFFSET_RETRY_TIMEOUT]) begin
          retry_timeout[16*p +: 16] <= access_data[15:0];
        end
        if (select_peer[p][OFFSET_PAGE_CAP]) begin
          page_cap[9*p +: 9] <= access_data[8:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        latency[p] <= 16'd0;
      end else if (latency_event && latency_event_peer == 3'(p)) begin
        latency[p] <= latency_event_cycles;
      end
    end
  end

  // Event and latency input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_event        <= '0;
      response_drop_event  <= 1'b0;
      credit_error_event   <= 1'b0;
      m2s_drop_event       <= 1'b0;
      latency_event        <= 1'b0;
      latency_event_peer   <= 3'd0;
      latency_event_cycles <= 16'd0;
    end else begin
      counter_event[0]     <= event_tx_frame;
      counter_event[1]     <= event_tx_replay;
      counter_event[2]     <= event_rx_good;
      counter_event[3]     <= event_rx_bad;
      counter_event[4]     <= event_rx_no_space;
      counter_event[5]     <= event_rx_foreign;
      counter_event[6]     <= event_rx_sequence;
      response_drop_event  <= event_response_drop;
      credit_error_event   <= event_credit_error;
      m2s_drop_event       <= event_m2s_drop;
      latency_event        <= latency_valid;
      latency_event_peer   <= latency_peer;
      latency_event_cycles <= latency_cycles;
    end
  end

  // Counters
  // A read clears in the cycle that it samples the count, and an event of that
  // cycle is added after the clear, so it is kept for the next read. The sum
  // is formed beside the clear, which selects last.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = commit && !access_write && select_global[REGISTER_FIRST_COUNTER + i];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= saturating_count32(counter[i], clear, counter_event[i]);
      end
    end
  end

  logic drops_clear;

  assign drops_clear = commit && !access_write && select_global[REGISTER_DROPS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_response_drop <= 16'd0;
      count_credit_error  <= 8'd0;
      count_m2s_drop      <= 8'd0;
    end else begin
      count_response_drop <= saturating_count16(count_response_drop, drops_clear, response_drop_event);
      count_credit_error  <= saturating_count8(count_credit_error, drops_clear, credit_error_event);
      count_m2s_drop      <= saturating_count8(count_m2s_drop, drops_clear, m2s_drop_event);
    end
  end

  // Read values
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      global_value[i] = 32'd0;
    end
    global_value[REGISTER_ID]             = BLOCK_ID;
    global_value[REGISTER_ENABLE]         = 32'(peer_enable);
    global_value[REGISTER_QUIET_TIME]     = {16'd0, quiet_time};
    global_value[REGISTER_ACK_DELAY]      = {24'd0, ack_delay};
    global_value[REGISTER_LOCAL_MAC_LOW]  = local_mac[31:0];
    global_value[REGISTER_LOCAL_MAC_HIGH] = {16'd0, local_mac[47:32]};
    for (int i = 0; i < COUNTERS; i++) begin
      global_value[REGISTER_FIRST_COUNTER + i] = counter[i];
    end
    global_value[REGISTER_DROPS] = {count_m2s_drop, count_credit_error, count_response_drop};

    for (int p = 0; p < PEERS; p++) begin
      peer_value[p][OFFSET_CONFIG]        = {8'd0, bucket_size[8*p +: 8], bucket_rate[8*p +: 8], 7'd0, peer_flit_mode[p]};
      peer_value[p][OFFSET_MAC_LOW]       = peer_mac[48*p +: 32];
      peer_value[p][OFFSET_MAC_HIGH]      = {16'd0, peer_mac[48*p+32 +: 16]};
      peer_value[p][OFFSET_RETRY_TIMEOUT] = {16'd0, retry_timeout[16*p +: 16]};
      peer_value[p][OFFSET_PAGE_CAP]      = {23'd0, page_cap[9*p +: 9]};
      peer_value[p][OFFSET_STATUS]        = {8'd0, remote_session[8*p +: 8], local_session[8*p +: 8], 6'd0, link_state[2*p +: 2]};
      peer_value[p][OFFSET_LATENCY]       = {16'd0, latency[p]};
      peer_value[p][OFFSET_SEQUENCE]      = {rx_expected_sequence[16*p +: 16], tx_next_sequence[16*p +: 16]};
    end
  end

  // One-hot selects, so the read is a single AND-OR level
  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < 16; i++) begin
      read_value = read_value | (global_value[i] & {32{select_global[i]}});
    end
    for (int p = 0; p < PEERS; p++) begin
      for (int j = 0; j < 8; j++) begin
        read_value = read_value | (peer_value[p][j] & {32{select_peer[p][j]}});
      end
    end
  end

  // Response word, stable one cycle before the acknowledge rises
  // The word has no reset, because the ring node can still take it as a completed access after
  // a core reset has cleared the acknowledge. The node loads it only after an acknowledge, which
  // follows a commit, so its start value never reaches the ring.
  always_ff @(posedge clk) begin
    if (commit) begin
      response_data  <= access_write ? access_data : read_value;
      response_error <= select_error;
    end
  end

endmodule
