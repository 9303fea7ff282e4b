// ============================================================================
// ctb_tx_framer.sv  Frame selection, header insertion and MAC transmit
// ============================================================================

module ctb_tx_framer #(
  parameter int PEERS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Configuration
  input  logic [47:0]          local_mac,
  input  logic [PEERS*48-1:0]  peer_mac,
  input  logic [PEERS-1:0]     peer_flit_mode,
  input  logic [7:0]           ack_delay,
  input  logic [PEERS*16-1:0]  retry_timeout,

  // Link control
  input  logic [PEERS-1:0]     peer_active,
  input  logic [PEERS-1:0]     init_send,
  input  logic [PEERS-1:0]     ack_send,
  input  logic [PEERS*8-1:0]   local_session,
  input  logic [PEERS*8-1:0]   remote_session,
  input  logic [PEERS*16-1:0]  s2m_credit_count,
  input  logic [PEERS*16-1:0]  s2m_credit_balance,

  // Receive state
  input  logic [PEERS*16-1:0]  rx_expected_sequence,
  input  logic [PEERS-1:0]     rx_nak_request,

  // Replay buffer
  input  logic [PEERS-1:0]     frame_ready,
  input  logic [PEERS-1:0]     frame_replay,
  output logic                 select_valid,
  output logic [2:0]           select_peer,
  output logic [1:0]           select_kind,
  output logic [16:0]          select_context,
  input  logic                 select_taken,
  input  logic                 issue_valid,
  output logic                 read_hold,
  input  logic                 out_valid,
  input  logic [1:0][511:0]    out_pair,
  input  logic [2:0]           out_peer,
  input  logic [1:0]           out_kind,
  input  logic                 out_first,
  input  logic                 out_last,
  input  logic [15:0]          out_sequence,
  input  logic [4:0]           out_flits,
  input  logic [16:0]          out_context,
  input  logic                 lane_upper_next,
  input  logic                 lane_header_next,
  input  logic                 lane_data_next,

  // East MAC transmit
  output logic                 mac_tx_valid,
  input  logic                 mac_tx_ready,
  output logic [511:0]         mac_tx_data,
  output logic [7:0]           mac_tx_sop,
  output logic [7:0]           mac_tx_eop,
  output logic [23:0]          mac_tx_empty,

  // Events
  output logic                 event_tx_frame,
  output logic                 event_tx_replay
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_ACK  = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;

  // Round-robin pick, first set bit at or after the pointer
  function automatic logic [2:0] round_robin(input logic [PEERS-1:0] vector, input logic [2:0] pointer);
    round_robin = pointer;
    for (int step = PEERS - 1; step >= 0; step--) begin
      for (int c = 0; c < PEERS; c++) begin
        if ((c == (int'(pointer) + step) % PEERS) && vector[c]) begin
          round_robin = 3'(c);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Per-peer frame requests
  // ==========================================================================

  logic [PEERS-1:0] init_pending;
  logic [PEERS-1:0] nak_done;
  logic [PEERS-1:0] nak_due;
  logic [PEERS-1:0] active_seen;
  logic [PEERS-1:0] up_pending;
  logic [PEERS-1:0][15:0] ack_sent;
  logic [PEERS-1:0][15:0] credit_sent;
  logic [PEERS-1:0][15:0] quiet_timer;

  logic             select_q_valid;
  logic [2:0]       select_q_peer;
  logic [1:0]       select_q_kind;

  logic [PEERS-1:0] taken_peer;
  logic [PEERS-1:0] ack_due;
  logic [PEERS-1:0] want_init;
  logic [PEERS-1:0] want_ack;
  logic [PEERS-1:0] want_replay;
  logic [PEERS-1:0] want_new;
  logic [PEERS-1:0] other_peer;

  // The unpacker holds a NAK request until the expected value moves on, so
  // a request is sent once and never with another expected value.
  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      taken_peer[p]  = select_taken && (select_q_peer == 3'(p));
      other_peer[p]  = (select_q_peer != 3'(p));
      nak_due[p]     = rx_nak_request[p] && !nak_done[p];
      ack_due[p]     = peer_active[p] &&
                       (nak_due[p] || up_pending[p] ||
                        (((rx_expected_sequence[16*p +: 16] != ack_sent[p]) ||
                          (s2m_credit_count[16*p +: 16] != credit_sent[p])) &&
                         (quiet_timer[p] >= {8'd0, ack_delay})) ||
                        (quiet_timer[p] >= retry_timeout[16*p +: 16]));
      want_init[p]   = init_pending[p] && !peer_active[p];
      want_ack[p]    = ack_due[p];
      want_replay[p] = peer_active[p] && frame_ready[p] && frame_replay[p];
      want_new[p]    = peer_active[p] && frame_ready[p] && !frame_replay[p];
    end
  end

  // ==========================================================================
  // Selection: initialization, acknowledgment, replay, then new data
  // ==========================================================================

  logic [2:0]  pointer;

  function automatic logic [5:0] choose(input logic [PEERS-1:0] init, input logic [PEERS-1:0] ack,
                                        input logic [PEERS-1:0] replay, input logic [PEERS-1:0] fresh,
                                        input logic [2:0] start);
    if (init != '0) begin
      choose = {1'b1, round_robin(init, start), KIND_INIT};
    end else if (ack != '0) begin
      choose = {1'b1, round_robin(ack, start), KIND_ACK};
    end else if (replay != '0) begin
      choose = {1'b1, round_robin(replay, start), KIND_DATA};
    end else if (fresh != '0) begin
      choose = {1'b1, round_robin(fresh, start), KIND_DATA};
    end else begin
      choose = {1'b0, 3'd0, KIND_DATA};
    end
  endfunction

  // A peer just taken is not chosen again in the next cycle. Both choices
  // are made before the take is known, which keeps the take to the last
  // mux.
  logic [5:0] choice_kept;
  logic [5:0] choice_taken;
  logic       select_next_valid;
  logic [2:0] select_next_peer;
  logic [1:0] select_next_kind;

  always_comb begin
    choice_kept  = choose(want_init, want_ack, want_replay, want_new, pointer);
    choice_taken = choose(want_init & other_peer, want_ack & other_peer, want_replay & other_peer,
                          want_new & other_peer, pointer);
    {select_next_valid, select_next_peer, select_next_kind} = select_taken ? choice_taken : choice_kept;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q_valid <= 1'b0;
      select_q_peer  <= '0;
      select_q_kind  <= KIND_DATA;
      pointer        <= '0;
    end else begin
      select_q_valid <= select_next_valid;
      select_q_peer  <= select_next_peer;
      select_q_kind  <= select_next_kind;
      if (select_taken) begin
        pointer <= (int'(select_q_peer) == PEERS - 1) ? 3'd0 : select_q_peer + 3'd1;
      end
    end
  end

  // Header fields taken from the peer's state when the frame is taken
  typedef struct packed {
    logic        mode;
    logic [7:0]  local_session;
    logic [7:0]  remote_session;
    logic [15:0] credit;
    logic [15:0] balance;
  } frame_fields_t;

  // Addresses, needed only for a frame's first beat
  typedef struct packed {
    logic [47:0] destination;
    logic [47:0] source;
  } frame_addresses_t;

  // The choice is one cycle old, so a data frame is checked again.
  logic             q_ok;
  logic             q_active;
  logic             q_ready;
  logic             q_nak;
  logic [15:0]      q_expected;
  frame_fields_t    q_fields;
  frame_addresses_t q_addresses;

  always_comb begin
    q_ok       = 1'b0;
    q_active   = 1'b0;
    q_ready    = 1'b0;
    q_nak      = 1'b0;
    q_expected = '0;
    q_fields   = '0;
    q_addresses.destination = '0;
    for (int p = 0; p < PEERS; p++) begin
      if (select_q_peer == 3'(p)) begin
        q_ok                    = 1'b1;
        q_active                = peer_active[p];
        q_ready                 = frame_ready[p];
        q_nak                   = nak_due[p] && peer_active[p];
        q_expected              = rx_expected_sequence[16*p +: 16];
        q_fields.mode           = peer_flit_mode[p];
        q_fields.local_session  = local_session[8*p +: 8];
        q_fields.remote_session = remote_session[8*p +: 8];
        q_fields.credit         = s2m_credit_count[16*p +: 16];
        q_fields.balance        = s2m_credit_balance[16*p +: 16];
        q_addresses.destination = peer_mac[48*p +: 48];
      end
    end
    q_addresses.source = local_mac;
  end

  always_comb begin
    select_peer    = select_q_peer;
    select_kind    = select_q_kind;
    select_context = {q_nak, q_expected};
    case (select_q_kind)
      KIND_DATA: select_valid = select_q_valid && q_ok && q_active && q_ready;
      KIND_ACK:  select_valid = select_q_valid && q_ok && q_active;
      default:   select_valid = select_q_valid && q_ok && !q_active;
    endcase
  end

  // Request state
  // The first frame after a peer moves to Up is an acknowledgment frame, which
  // carries the peer's session in its echoed session field, and so is the
  // answer to a repeated initialization frame of the peer. An initialization
  // frame still pending then is dropped, because the peer would take it as a
  // new origin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_pending <= '0;
      nak_done     <= '0;
      active_seen  <= '0;
      up_pending   <= '0;
      for (int p = 0; p < PEERS; p++) begin
        ack_sent[p]    <= '0;
        credit_sent[p] <= '0;
        quiet_timer[p] <= '0;
      end
    end else begin
      active_seen <= peer_active;
      for (int p = 0; p < PEERS; p++) begin
        if (!peer_active[p]) begin
          up_pending[p] <= 1'b0;
        end else if (!active_seen[p] || ack_send[p]) begin
          up_pending[p] <= 1'b1;
        end else if (taken_peer[p]) begin
          up_pending[p] <= 1'b0;
        end

        if (peer_active[p]) begin
          init_pending[p] <= 1'b0;
        end else if (taken_peer[p]) begin
          init_pending[p] <= init_send[p] || (init_pending[p] && (select_q_kind != KIND_INIT));
        end else begin
          init_pending[p] <= init_pending[p] || init_send[p];
        end

        // Every frame taken while the peer is Up carries a NAK that is due
        if (!rx_nak_request[p]) begin
          nak_done[p] <= 1'b0;
        end else if (taken_peer[p] && peer_active[p]) begin
          nak_done[p] <= 1'b1;
        end

        if (taken_peer[p]) begin
          ack_sent[p]     <= rx_expected_sequence[16*p +: 16];
          credit_sent[p]  <= s2m_credit_count[16*p +: 16];
          quiet_timer[p]  <= '0;
        end else begin
          if (quiet_timer[p] != 16'hFFFF) begin
            quiet_timer[p] <= quiet_timer[p] + 16'd1;
          end
        end
      end
    end
  end

  // Events
  logic q_replay;

  always_comb begin
    q_replay = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      if (select_q_peer == 3'(p)) begin
        q_replay = frame_replay[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_tx_frame  <= 1'b0;
      event_tx_replay <= 1'b0;
    end else begin
      event_tx_frame  <= select_taken && (select_q_kind == KIND_DATA) && !q_replay;
      event_tx_replay <= select_taken && (select_q_kind == KIND_DATA) && q_replay;
    end
  end

  // ==========================================================================
  // Frame fields
  // ==========================================================================

  // The fields follow each frame through the replay's issue register, read
  // and read stage, so a frame ends in the flit mode, sessions and addresses
  // of its take even when a flush or a PEER_CONFIG or MAC address write comes
  // while it waits for the MAC.
  logic             presented;
  frame_fields_t    issue_fields;
  frame_fields_t    read_fields;
  frame_fields_t    out_fields;
  frame_addresses_t issue_addresses;
  frame_addresses_t read_addresses;
  frame_addresses_t out_addresses;

  // The field registers take a copy of read_hold of their own, and their
  // loads go through clock gates, so the read_hold net to the replay unit
  // drives no field or address register.
  logic read_hold_next;
  logic read_hold_fields;
  logic read_fields_clock;
  logic issue_addresses_clock;

  ctb_copy_register u_read_hold_copy (
    .clk      (clk),
    .data_in  (read_hold_next),
    .data_out (read_hold_fields)
  );

  assign presented = issue_valid && !read_hold_fields;

  ctb_clock_gate u_read_fields_gate (
    .clk         (clk),
    .enable      (presented),
    .test_enable (scan_en),
    .gated_clk   (read_fields_clock)
  );

  always_ff @(posedge clk) begin
    if (select_taken) begin
      issue_fields <= q_fields;
    end
    out_fields <= read_fields;
  end

  always_ff @(posedge read_fields_clock) begin
    read_fields <= issue_fields;
  end

  // The addresses serve only the first beat, which the replay presents in
  // the first cycle without read_hold after the take. Their issue copy thus
  // loads in every cycle without read_hold, the take's cycle among them, and
  // holds while the beat waits, so select_taken gets no more loads. The two
  // stages behind it load in every cycle.
  ctb_clock_gate u_issue_addresses_gate (
    .clk         (clk),
    .enable      (!read_hold_fields),
    .test_enable (scan_en),
    .gated_clk   (issue_addresses_clock)
  );

  always_ff @(posedge issue_addresses_clock) begin
    issue_addresses <= q_addresses;
  end

  always_ff @(posedge clk) begin
    read_addresses <= issue_addresses;
    out_addresses  <= read_addresses;
  end

  // ==========================================================================
  // Header insertion
  // ==========================================================================

  logic [239:0] header;

  // Byte b of the header is bits 8b+7 to 8b, addresses in network order
  always_comb begin
    header = '0;
    for (int i = 0; i < 6; i++) begin
      header[8*i +: 8]      = out_addresses.destination[8*(5-i) +: 8];
      header[8*(6+i) +: 8]  = out_addresses.source[8*(5-i) +: 8];
    end
    header[8*12 +: 8] = 8'h88;
    header[8*13 +: 8] = 8'hB5;
    header[8*14 +: 8] = {2'b00, out_fields.mode, out_context[16], 2'b00, out_kind};
    header[8*15 +: 8] = {5'd0, out_peer};
    header[8*16 +: 8] = {3'd0, (out_kind == KIND_DATA) ? out_flits : 5'd0};
    header[8*17 +: 8] = out_fields.local_session;
    header[8*18 +: 16] = out_sequence;
    header[8*20 +: 16] = out_context[15:0];
    header[8*22 +: 16] = out_fields.credit;
    header[8*24 +: 16] = (out_kind == KIND_INIT) ? out_fields.balance : 16'd0;
    header[8*26 +: 8] = out_fields.remote_session;
  end

  // Beat and segment sideband
  logic [511:0] beat_data;
  logic [7:0]   beat_sop;
  logic [7:0]   beat_eop;
  logic [23:0]  beat_empty;
  logic [5:0]   end_byte;
  logic [511:0] out_data;
  logic [7:0]   upper_lane;
  logic [3:0]   header_lane;
  logic [7:3]   data_lane;

  // Select copies, one for each 64-bit lane that a select reaches
  // The replay's read stage holds a beat's word from each bank pair and its
  // kind and first-beat flag. Decoded there, the choice of pair and the
  // header and data selects would each drive 512 multiplexer bits here from
  // one flip-flop 100 um or more away. Each lane takes its own copy, loaded
  // in the same cycle as the read stage, which equals the read stage's
  // decode from the second cycle of a reset on.
  ctb_copy_register #(.WIDTH(8)) u_upper_lane (
    .clk      (clk),
    .data_in  ({8{lane_upper_next}}),
    .data_out (upper_lane)
  );

  ctb_copy_register #(.WIDTH(4)) u_header_lane (
    .clk      (clk),
    .data_in  ({4{lane_header_next}}),
    .data_out (header_lane)
  );

  ctb_copy_register #(.WIDTH(5)) u_data_lane (
    .clk      (clk),
    .data_in  ({5{lane_data_next}}),
    .data_out (data_lane)
  );

  // The header replaces bytes 0 to 29 of a frame's first beat, and a beat
  // of another kind than data carries nothing else.
  always_comb begin
    for (int i = 0; i < 512; i++) begin
      out_data[i] = upper_lane[i / 64] ? out_pair[1][i] : out_pair[0][i];
    end
    for (int i = 0; i < 240; i++) begin
      beat_data[i] = header_lane[i / 64] ? header[i] : out_data[i];
    end
    for (int i = 240; i < 512; i++) begin
      beat_data[i] = data_lane[i / 64] && out_data[i];
    end
  end

  always_comb begin
    if (out_kind != KIND_DATA) begin
      end_byte = 6'd59;
    end else begin
      end_byte = out_fields.mode ? 6'd29 : (6'd29 + {out_flits[3:0], 2'b00});
    end
    beat_sop   = {7'd0, out_first};
    beat_eop   = '0;
    beat_empty = '0;
    if (out_last) begin
      beat_eop[end_byte[5:3]] = 1'b1;
      // Segments are decoded one by one. Yosys turns a part-select written at
      // a variable base into a negative shift, which netlist simulation reads
      // as zero.
      for (int segment = 0; segment < 8; segment++) begin
        if (end_byte[5:3] == 3'(segment)) begin
          beat_empty[3*segment +: 3] = 3'd7 - end_byte[2:0];
        end
      end
    end
  end

  // ==========================================================================
  // Output register and three skid entries
  // ==========================================================================

  // Reads are issued against a registered hold, so a beat presented while
  // mac_tx_ready falls still has an entry, and two entries more cover the
  // beats already in the macro and in the replay's read stage.
  logic         o_valid;
  logic         s1_valid;
  logic         s2_valid;
  logic         s3_valid;
  logic [511:0] o_data;
  logic [551:0] s1_entry;
  logic [551:0] s2_entry;
  logic [551:0] s3_entry;
  logic [551:0] in_entry;
  logic         pop;
  logic         o_valid_next;
  logic         s1_valid_next;
  logic         s2_valid_next;
  logic         s3_valid_next;
  logic [2:0]   count_next;
  logic         presented_before;

  assign in_entry = {beat_empty, beat_eop, beat_sop, beat_data};
  assign pop      = o_valid && mac_tx_ready;

  always_comb begin
    if (pop) begin
      o_valid_next  = s1_valid || out_valid;
      s1_valid_next = s2_valid || (out_valid && s1_valid);
      s2_valid_next = s3_valid || (out_valid && s2_valid);
      s3_valid_next = out_valid && s3_valid;
    end else begin
      o_valid_next  = o_valid || out_valid;
      s1_valid_next = s1_valid || (out_valid && o_valid);
      s2_valid_next = s2_valid || (out_valid && s1_valid);
      s3_valid_next = s3_valid || (out_valid && s2_valid);
    end
    count_next = 3'(o_valid_next) + 3'(s1_valid_next) + 3'(s2_valid_next) + 3'(s3_valid_next);
  end

  assign read_hold_next = reset_n && ((count_next + 3'(presented) + 3'(presented_before)) > 3'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      o_valid          <= 1'b0;
      s1_valid         <= 1'b0;
      s2_valid         <= 1'b0;
      s3_valid         <= 1'b0;
      presented_before <= 1'b0;
      read_hold        <= 1'b0;
    end else begin
      o_valid          <= o_valid_next;
      s1_valid         <= s1_valid_next;
      s2_valid         <= s2_valid_next;
      s3_valid         <= s3_valid_next;
      presented_before <= presented;
      read_hold        <= read_hold_next;
    end
  end

  logic o_clock;
  logic s1_clock;
  logic s2_clock;
  logic s3_clock;
  logic s1_load;
  logic s2_load;
  logic s3_load;

  assign s1_load = pop ? (s2_valid || (s1_valid && out_valid)) : (o_valid && !s1_valid && out_valid);
  assign s2_load = pop ? (s3_valid || (s2_valid && out_valid)) : (s1_valid && !s2_valid && out_valid);
  assign s3_load = pop ? (s3_valid && out_valid) : (s2_valid && !s3_valid && out_valid);

  ctb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop || !o_valid),
    .test_enable (scan_en),
    .gated_clk   (o_clock)
  );

  ctb_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  ctb_clock_gate u_skid2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  ctb_clock_gate u_skid3_gate (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  // A skid entry is full only while the entries ahead of it are, so the
  // muxes below select on the skid state alone and mac_tx_ready reaches only
  // the clock gates and the valid bits.
  always_ff @(posedge o_clock) begin
    o_data <= s1_valid ? s1_entry[511:0] : beat_data;
  end

  always_ff @(posedge s1_clock) begin
    s1_entry <= s2_valid ? s2_entry : in_entry;
  end

  always_ff @(posedge s2_clock) begin
    s2_entry <= s3_valid ? s3_entry : in_entry;
  end

  always_ff @(posedge s3_clock) begin
    s3_entry <= in_entry;
  end

  // Sideband is reset so that it is never unknown
  logic [39:0] o_sideband;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      o_sideband <= '0;
    end else if (pop || !o_valid) begin
      o_sideband <= s1_valid ? s1_entry[551:512] : (out_valid ? in_entry[551:512] : 40'd0);
    end
  end

  assign mac_tx_valid = o_valid;
  assign mac_tx_data  = o_data;
  assign mac_tx_sop   = o_sideband[7:0];
  assign mac_tx_eop   = o_sideband[15:8];
  assign mac_tx_empty = o_sideband[39:16];

endmodule
