// ============================================================================
// ctb_tb_pkg.sv  Link layer, MAC and peer models of the bench
// ============================================================================

package ctb_tb_pkg;

  import ctb_model_pkg::*;

  localparam int MAX_PEERS = 8;

  // Most replay beats that the bridge reserves for one peer's credits (specification, Credits)
  localparam int CREDIT_RESERVE_BEATS = 64;

  // Peers of the design, read from its register map at power-up
  int active_peers = 4;

  typedef enum int {
    TAG_FREE,
    TAG_OUTSTANDING,
    TAG_RESPONDED,
    TAG_SWEPT
  } tag_state_t;

  typedef enum int {
    PEER_IDLE,
    PEER_INITIALIZING,
    PEER_RUNNING
  } peer_state_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so a seed gives the same traffic on every simulator
  class ctb_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] value;
      if (high <= low) begin
        return low;
      end
      value = next();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function octet_t octet();
      logic [63:0] value;
      value = next();
      return value[7:0];
    endfunction
  endclass

  function automatic void append(ref octets_t target, input octets_t source);
    foreach (source[i]) begin
      target.push_back(source[i]);
    end
  endfunction

  // ==========================================================================
  // Transfer items
  // ==========================================================================

  class ctb_m2s_burst;
    int           peer;
    logic         flit_mode;
    int           flits;
    bit           discard;
    bit           errors_owed;
    bit           swept;
    bit           accepted;
    longint       start_cycle;
    octets_t      payload;
    logic [511:0] beats[$];
  endclass

  class ctb_west_burst;
    int          peer;
    int          flits;
    octets_t     payload;
    int          local_tags[$];
    logic [15:0] original_tags[$];
    int          null_flits;
    int          instances;
    int          delivered_instances;
    bit          delivered;
    bit          optional;
    longint      first_beat_cycle;
  endclass

  class ctb_peer_frame;
    logic [15:0]   sequence_number;
    int            flits;
    octets_t       payload;
    ctb_west_burst expected;
  endclass

  class ctb_rx_frame;
    octets_t       bytes;
    int            peer;
    bit            bad;
    bit            probe;
    bit            data;
    int            start_segment = -1;
    int            placed_start_segment = -1;
    int            end_segment = -1;
    bit            shared_start;
    bit            follows_good;
    ctb_west_burst expected;
    longint        end_cycle;
  endclass

  class ctb_ring_packet;
    octets_t bytes;
    longint  start_cycle;
  endclass

  class ctb_response;
    logic [8:0] local_tag;
    logic [4:0] message;
    int         data_flits;
    longint     due;
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class ctb_scoreboard;
    longint        cycle;
    logic [47:0]   local_mac;
    logic          flit_mode [MAX_PEERS];
    int            m2s_capacity [MAX_PEERS];
    int            s2m_capacity [MAX_PEERS];

    // Local tags as the bench has seen them
    tag_state_t    tag_state [TRACKER_ENTRIES];
    logic [15:0]   tag_original [TRACKER_ENTRIES];
    int            tag_peer [TRACKER_ENTRIES];
    int            tags_outstanding;
    int            tags_outstanding_peak;
    longint        quarantine_end [TRACKER_ENTRIES];
    int            quiet_cycles;

    // Expected traffic per peer
    ctb_m2s_burst  m2s_expected [MAX_PEERS][$];
    ctb_west_burst west_expected [MAX_PEERS][$];
    int            cmperr_expected [int];
    int            cmperr_owed [MAX_PEERS];
    int            m2s_in_flight [MAX_PEERS];
    int            s2m_in_flight [MAX_PEERS];
    bit            zero_m2s_credits [MAX_PEERS];
    int            link_unreturned [MAX_PEERS];

    // Statistics
    longint        west_bursts;
    longint        west_flits;
    longint        cmperr_received;
    longint        null_flits_expected;
    longint        null_flits_delivered;
    longint        probe_latency_max;
    longint        probe_count;

    function new();
      cycle = 0;
      local_mac = 48'h0200_0000_0000;
      for (int p = 0; p < MAX_PEERS; p++) begin
        flit_mode[p] = 1'b0;
        m2s_capacity[p] = 256;
        s2m_capacity[p] = 512;
        m2s_in_flight[p] = 0;
        s2m_in_flight[p] = 0;
        zero_m2s_credits[p] = 1'b0;
        link_unreturned[p] = 0;
        cmperr_owed[p] = 0;
      end
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        tag_state[t] = TAG_FREE;
        tag_original[t] = '0;
        tag_peer[t] = 0;
        quarantine_end[t] = 0;
      end
      quiet_cycles = 0;
      tags_outstanding = 0;
      tags_outstanding_peak = 0;
      west_bursts = 0;
      west_flits = 0;
      cmperr_received = 0;
      null_flits_expected = 0;
      null_flits_delivered = 0;
      probe_latency_max = 0;
      probe_count = 0;
    endfunction

    function void fail(string reason);
      $display("BENCH FAIL: %s (cycle %0d)", reason, cycle);
      $fatal(1, "%s", reason);
    endfunction

    // ------------------------------------------------------------------------
    // Local tags
    // ------------------------------------------------------------------------

    function void count_tags();
      int held;
      held = 0;
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (tag_state[t] == TAG_OUTSTANDING) begin
          held++;
        end
      end
      tags_outstanding = held;
      if (held > tags_outstanding_peak) begin
        tags_outstanding_peak = held;
      end
    endfunction

    function void allocate(logic [8:0] local_tag, logic [15:0] original, int peer);
      if (tag_state[local_tag] == TAG_OUTSTANDING || tag_state[local_tag] == TAG_SWEPT) begin
        fail($sformatf("local tag %0d given to request %h of peer %0d while it still holds request %h of peer %0d",
                       local_tag, original, peer, tag_original[local_tag], tag_peer[local_tag]));
      end
      // A swept tag stays off the free list for the quiet time after its sweep
      if (cycle < quarantine_end[local_tag]) begin
        fail($sformatf("swept local tag %0d given to request %h of peer %0d %0d cycles before the quiet time ends",
                       local_tag, original, peer, quarantine_end[local_tag] - cycle));
      end
      tag_state[local_tag] = TAG_OUTSTANDING;
      tag_original[local_tag] = original;
      tag_peer[local_tag] = peer;
      tags_outstanding++;
      if (tags_outstanding > tags_outstanding_peak) begin
        tags_outstanding_peak = tags_outstanding;
      end
    endfunction

    // Completion header word of a peer frame as it must leave on the west port
    function logic [31:0] expect_completion(logic [31:0] word, int peer, ctb_west_burst burst);
      logic [8:0] local_tag;
      local_tag = word[24:16];
      if (word[31:25] == 0
          && restore_allowed(tag_state[local_tag] == TAG_OUTSTANDING, 3'(tag_peer[local_tag]), 3'(peer))) begin
        tag_state[local_tag] = TAG_RESPONDED;
        tags_outstanding--;
        burst.local_tags.push_back(int'(local_tag));
        burst.original_tags.push_back(tag_original[local_tag]);
        return restore_word(word, tag_original[local_tag]);
      end
      null_flits_expected++;
      burst.null_flits++;
      return null_word(word);
    endfunction

    function int tags_of(int peer);
      int held;
      held = 0;
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (tag_state[t] == TAG_OUTSTANDING && tag_peer[t] == peer) begin
          held++;
        end
      end
      return held;
    endfunction

    // Every outstanding request of the peer is owed a CmpErr
    function int expect_sweep(int peer);
      int swept;
      swept = 0;
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (tag_state[t] == TAG_OUTSTANDING && tag_peer[t] == peer) begin
          tag_state[t] = TAG_SWEPT;
          quarantine_end[t] = cycle + longint'(quiet_cycles);
          tags_outstanding--;
          expect_cmperr(peer, tag_original[t]);
          swept++;
        end
      end
      return swept;
    endfunction

    // Every tracked request of a burst that never becomes a frame is owed a CmpErr
    function int expect_burst_cmperr(ctb_m2s_burst burst);
      int          owed;
      logic [31:0] word;
      owed = 0;
      for (int offset = 0; offset < burst.payload.size(); offset += flit_bytes(burst.flit_mode)) begin
        word = header_word(burst.payload[offset], burst.payload[offset + 1], burst.payload[offset + 2],
                           burst.payload[offset + 3]);
        if (word_is_tracked_request(word)) begin
          expect_cmperr(burst.peer, word_tag(word));
          owed++;
        end
      end
      return owed;
    endfunction

    // Disable while frames are on their way: every request still in flight is owed a CmpErr
    function int sweep_in_transit(int peer);
      int swept;
      swept = expect_sweep(peer);
      foreach (m2s_expected[peer][i]) begin
        m2s_expected[peer][i].swept = 1'b1;
        swept += expect_burst_cmperr(m2s_expected[peer][i]);
      end
      return swept;
    endfunction

    function bit responses_in_flight(int peer);
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (tag_state[t] == TAG_RESPONDED && tag_peer[t] == peer) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int find_tag(int peer, tag_state_t state);
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (tag_state[t] == state && tag_peer[t] == peer) begin
          return t;
        end
      end
      return -1;
    endfunction

    function void expect_cmperr(int peer, logic [15:0] original);
      int key;
      key = peer * 65536 + int'(original);
      if (cmperr_expected.exists(key)) begin
        cmperr_expected[key]++;
      end
      else begin
        cmperr_expected[key] = 1;
      end
      cmperr_owed[peer]++;
    endfunction

    function int cmperr_pending();
      int total;
      total = 0;
      for (int p = 0; p < active_peers; p++) begin
        total += cmperr_owed[p];
      end
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // West S2M bursts
    // ------------------------------------------------------------------------

    function int first_difference(octets_t actual, octets_t expected);
      if (actual.size() != expected.size()) begin
        return (actual.size() < expected.size()) ? actual.size() : expected.size();
      end
      foreach (actual[i]) begin
        if (actual[i] !== expected[i]) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void west_received(int peer, beats_t beats, longint first_cycle);
      int            flits;
      int            difference;
      octets_t       payload;
      ctb_west_burst head;
      logic [15:0]   tag;

      if (peer >= active_peers) begin
        fail($sformatf("west burst for peer %0d", peer));
      end
      flits = burst_flits(flit_mode[peer], beats.size());
      if (flits == 0) begin
        fail($sformatf("west burst of %0d beats for peer %0d in flit mode %0d", beats.size(), peer, flit_mode[peer]));
      end
      payload = burst_to_payload(beats, flit_mode[peer]);
      west_bursts++;
      west_flits += flits;

      // Frames that may have been lost in a new session are skipped when a later one arrives
      while (west_expected[peer].size() > 1 && west_expected[peer][0].optional
             && first_difference(payload, west_expected[peer][0].payload) >= 0) begin
        void'(west_expected[peer].pop_front());
      end

      // Next frame of the peer
      if (west_expected[peer].size() > 0) begin
        head = west_expected[peer][0];
        difference = first_difference(payload, head.payload);
        if (difference < 0) begin
          for (int i = 0; i < head.local_tags.size(); i++) begin
            if (tag_state[head.local_tags[i]] == TAG_RESPONDED
                && tag_original[head.local_tags[i]] == head.original_tags[i]) begin
              tag_state[head.local_tags[i]] = TAG_FREE;
            end
          end
          head.delivered = 1'b1;
          head.delivered_instances = head.instances;
          head.first_beat_cycle = first_cycle;
          null_flits_delivered += head.null_flits;
          if (!head.optional) begin
            s2m_in_flight[peer] -= flits;
          end
          void'(west_expected[peer].pop_front());
          return;
        end
      end

      // Error completion of a swept or refused request
      if (flits == 1 && payload[0][0] && payload[1][4:0] == S2M_CMP_ERR) begin
        tag = {payload[3], payload[2]};
        if (cmperr_expected.exists(peer * 65536 + int'(tag))) begin
          cmperr_expected[peer * 65536 + int'(tag)]--;
          cmperr_owed[peer]--;
          if (cmperr_expected[peer * 65536 + int'(tag)] == 0) begin
            cmperr_expected.delete(peer * 65536 + int'(tag));
          end
          for (int t = 0; t < TRACKER_ENTRIES; t++) begin
            if (tag_state[t] == TAG_SWEPT && tag_peer[t] == peer && tag_original[t] == tag) begin
              tag_state[t] = TAG_FREE;
              break;
            end
          end
          cmperr_received++;
          return;
        end
        fail($sformatf("CmpErr for tag %h of peer %0d that is owed no error completion", tag, peer));
      end

      if (west_expected[peer].size() == 0) begin
        fail($sformatf("west burst of %0d flits for peer %0d, which has no frame outstanding (header %h %h, tag %h)",
                       flits, peer, payload[0], payload[1], {payload[3], payload[2]}));
      end
      head = west_expected[peer][0];
      difference = first_difference(payload, head.payload);
      fail($sformatf("west burst of %0d flits for peer %0d differs from its next frame of %0d flits at byte %0d: %h, expected %h",
                     flits, peer, head.flits, difference,
                     (difference < payload.size()) ? payload[difference] : 8'hxx,
                     (difference < head.payload.size()) ? head.payload[difference] : 8'hxx));
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: the bridge forgets everything in flight
    // ------------------------------------------------------------------------

    function void core_reset();
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        tag_state[t] = TAG_FREE;
        quarantine_end[t] = 0;
      end
      tags_outstanding = 0;
      for (int p = 0; p < active_peers; p++) begin
        m2s_expected[p].delete();
        west_expected[p].delete();
        cmperr_owed[p] = 0;
        m2s_in_flight[p] = 0;
        s2m_in_flight[p] = 0;
        zero_m2s_credits[p] = 1'b1;
      end
      cmperr_expected.delete();
    endfunction

    function bit quiet(int peer);
      foreach (west_expected[peer][i]) begin
        if (!west_expected[peer][i].optional) begin
          return 1'b0;
        end
      end
      return m2s_expected[peer].size() == 0 && cmperr_owed[peer] == 0;
    endfunction

    // Frames of an old session that never came
    function void forget_optional(int peer);
      for (int i = west_expected[peer].size() - 1; i >= 0; i--) begin
        if (west_expected[peer][i].optional) begin
          west_expected[peer].delete(i);
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Remote peer
  // ==========================================================================

  class ctb_peer;
    int             index;
    logic           flit_mode;
    logic [47:0]    mac;
    ctb_scoreboard  board;
    ctb_random      random;

    // Behaviour
    int             min_flits;
    int             max_flits;
    bit             filler;
    int             response_delay_min;
    int             response_delay_max;
    bit             hold_responses;
    bit             mute;
    int             drop_data_frames;
    int             retry_timeout;
    int             ack_delay;
    int             up_wait;

    // Session
    peer_state_t    state;
    logic [7:0]     session;
    logic [7:0]     remote_session;
    bit             init_due;

    // Receive half, frames from the bridge
    logic [15:0]    expected;
    bit             nak_pending;
    bit             nak_done;
    logic [15:0]    nak_value;
    logic [15:0]    m2s_count;
    logic [15:0]    m2s_origin;
    bit             ack_due;
    longint         ack_due_since;
    logic [15:0]    bridge_next;
    bit             bridge_next_known;
    logic [15:0]    ack_sent;

    // Transmit half, frames to the bridge
    logic [15:0]    next_sequence;
    ctb_peer_frame  unacked[$];
    int             resend;
    int             s2m_credits;
    logic [15:0]    s2m_seen;
    longint         last_progress;
    longint         last_sent;
    longint         init_sent;
    ctb_response    pending[$];
    octets_t        accepted_payload [logic [15:0]];

    // Statistics
    longint         frames_accepted;
    longint         first_transmissions;
    longint         replays_received;
    longint         duplicates;
    longint         gaps;
    longint         naks_sent;
    longint         naks_received;
    longint         timeouts;
    longint         stale_frames;
    longint         frames_sent;
    longint         data_frames_sent;
    longint         init_frames_received;
    longint         sequence_replays [logic [15:0]];
    longint         last_drop_cycle;
    longint         last_replay_cycle;
    longint         accepted_at_last_send;
    longint         replays_compared;
    longint         lookalikes_sent;
    longint         acks_received;
    longint         frames_lost;
    longint         repeated_inits;
    bit             deaf;
    bit             idle_refresh;
    int             drop_acks;
    int             drop_own_acks;
    int             drop_own_inits;
    longint         init_cycles[$];
    longint         ack_frame_cycle;
    longint         replay_cycles[$];
    logic [15:0]    replay_sequences[$];

    // Headers of the frames from the bridge, with the cycle of each, while a run logs them
    bit             log_headers;
    tunnel_header_t headers_logged[$];
    longint         header_cycles[$];

    function new(int index, logic flit_mode, ctb_scoreboard board, logic [63:0] seed);
      this.index = index;
      this.flit_mode = flit_mode;
      this.board = board;
      random = new(seed);
      mac = 48'h0200_0000_0100 + 48'(index);
      this.max_flits = ctb_model_pkg::max_flits(flit_mode);
      min_flits = (this.max_flits + 1) / 2;
      filler = 1'b0;
      response_delay_min = 10;
      response_delay_max = 100;
      hold_responses = 1'b0;
      mute = 1'b0;
      drop_data_frames = 0;
      retry_timeout = 3000;
      ack_delay = 16;
      up_wait = 2400;
      state = PEER_IDLE;
      session = random.octet();

      // Zero is the echo of a bridge that has forgotten the peer
      if (session == 8'd0) begin
        session = 8'h5A;
      end
      remote_session = 8'd0;
      init_due = 1'b0;
      expected = 16'd0;
      nak_pending = 1'b0;
      nak_done = 1'b0;
      nak_value = 16'd0;
      m2s_count = 16'(random.range(0, 65535));
      ack_due = 1'b0;
      ack_due_since = 0;
      bridge_next = 16'd0;
      bridge_next_known = 1'b0;
      ack_sent = 16'd0;
      next_sequence = 16'(random.range(0, 65535));
      resend = 0;
      s2m_credits = 0;
      s2m_seen = 16'd0;
      last_progress = 0;
      last_sent = 0;
      init_sent = 0;
      frames_accepted = 0;
      first_transmissions = 0;
      replays_received = 0;
      duplicates = 0;
      gaps = 0;
      naks_sent = 0;
      naks_received = 0;
      timeouts = 0;
      stale_frames = 0;
      frames_sent = 0;
      data_frames_sent = 0;
      init_frames_received = 0;
      last_drop_cycle = 0;
      last_replay_cycle = 0;
      accepted_at_last_send = 0;
      replays_compared = 0;
      lookalikes_sent = 0;
      acks_received = 0;
      frames_lost = 0;
      repeated_inits = 0;
      deaf = 1'b0;
      idle_refresh = 1'b1;
      drop_acks = 0;
      drop_own_acks = 0;
      drop_own_inits = 0;
      ack_frame_cycle = 0;
      log_headers = 1'b0;
    endfunction

    function void force_nak();
      nak_pending = 1'b1;
    endfunction

    function void fail(string reason);
      board.fail($sformatf("peer %0d: %s", index, reason));
    endfunction

    // ------------------------------------------------------------------------
    // Session restarts
    // ------------------------------------------------------------------------

    // Unacknowledged frames that the west port has not shown are lost
    function void sender_restart();
      foreach (unacked[i]) begin
        if (!unacked[i].expected.delivered) begin
          for (int j = 0; j < board.west_expected[index].size(); j++) begin
            if (board.west_expected[index][j] == unacked[i].expected) begin
              // The bridge may have taken the frame before its new session, so it may still arrive
              board.west_expected[index][j].optional = 1'b1;
              board.s2m_in_flight[index] -= unacked[i].flits;
              break;
            end
          end
        end
      end
      unacked.delete();
      resend = 0;
    endfunction

    // The remote memory resets: new session, new sequence and credit origins
    function void restart(logic [15:0] sequence_origin, logic [15:0] credit_origin, bit keep_session = 1'b0);
      sender_restart();
      pending.delete();
      if (!keep_session) begin
        session = (session == 8'hFF) ? 8'd1 : session + 8'd1;
      end
      remote_session = 8'd0;
      next_sequence = sequence_origin;
      m2s_count = credit_origin;
      s2m_credits = 0;
      state = PEER_IDLE;
      init_due = 1'b1;
      nak_pending = 1'b0;
      nak_done = 1'b0;
      ack_due = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Frames from the bridge
    // ------------------------------------------------------------------------

    function void receive(octets_t bytes);
      tunnel_header_t header;
      header = octets_to_header(bytes);
      if (header.destination != mac) begin
        fail($sformatf("frame to %h instead of %h", header.destination, mac));
      end
      if (header.frame_type == FRAME_INIT) begin
        init_cycles.push_back(board.cycle);
      end
      if (log_headers) begin
        headers_logged.push_back(header);
        header_cycles.push_back(board.cycle);
      end

      // Frames lost on the way
      if (deaf || (header.frame_type == FRAME_ACK && drop_acks > 0)) begin
        if (!deaf) begin
          drop_acks--;
        end
        frames_lost++;
        if (header.frame_type == FRAME_DATA) begin
          note_bridge_sequence(header.sequence_number);
        end
        return;
      end
      if (header.frame_type == FRAME_DATA && drop_data_frames > 0) begin
        drop_data_frames--;
        last_drop_cycle = board.cycle;
        note_bridge_sequence(header.sequence_number);
        return;
      end

      case (header.frame_type)
        FRAME_INIT: begin
          take_init(header);
        end
        default: begin
          if (header.frame_type == FRAME_DATA) begin
            if (header.flit_mode != flit_mode) begin
              fail($sformatf("data frame in flit mode %0d", header.flit_mode));
            end
            note_bridge_sequence(header.sequence_number);
          end
          if (state == PEER_IDLE) begin
            stale_frames++;
            return;
          end
          if (header.session != remote_session || header.echo_session != session) begin
            stale_frames++;
            return;
          end
          if (state == PEER_INITIALIZING) begin
            state = PEER_RUNNING;
            last_progress = board.cycle;
          end
          if (header.frame_type == FRAME_ACK) begin
            acks_received++;
          end

          // Acknowledgment and credits only from an accepted frame; a replayed data frame carries
          // the running count of its first transmission
          if (header.frame_type == FRAME_ACK || header.sequence_number == expected) begin
            take_acknowledgment(header);
            take_credits(header);
          end
          if (header.frame_type == FRAME_DATA) begin
            take_data(header, bytes);
          end
        end
      endcase
    endfunction

    // First transmissions and replays as the bridge numbers them
    function void note_bridge_sequence(logic [15:0] sequence_number);
      if (!bridge_next_known) begin
        return;
      end
      if (sequence_number == bridge_next) begin
        bridge_next = bridge_next + 16'd1;
        first_transmissions++;
      end
      else if (sequence_distance(sequence_number, bridge_next) <= SEQUENCE_WINDOW) begin
        replays_received++;
        last_replay_cycle = board.cycle;
        replay_cycles.push_back(board.cycle);
        replay_sequences.push_back(sequence_number);
        if (sequence_replays.exists(sequence_number)) begin
          sequence_replays[sequence_number]++;
        end
        else begin
          sequence_replays[sequence_number] = 1;
        end
      end
      else begin
        fail($sformatf("data frame %h ahead of the next new sequence %h", sequence_number, bridge_next));
      end
    endfunction

    function int unacked_undelivered_flits();
      int flits;
      flits = 0;
      foreach (unacked[i]) begin
        if (!unacked[i].expected.delivered && !unacked[i].expected.optional) begin
          flits += unacked[i].flits;
        end
      end
      return flits;
    endfunction

    function void take_init(tunnel_header_t header);
      int certain;
      init_frames_received++;
      if (header.nak) begin
        fail("initialization frame with the NAK flag");
      end

      // A repeated frame of the recorded session that already echoes this peer's session is not a
      // restart: the bridge has taken this peer's own initialization frame and may have released credits
      if (state != PEER_IDLE && header.session == remote_session && header.echo_session == session) begin
        if (state == PEER_INITIALIZING) begin
          state = PEER_RUNNING;
          last_progress = board.cycle;
        end
        else begin
          ack_due = 1'b1;
          ack_due_since = board.cycle - ack_delay;
        end
        repeated_inits++;
        return;
      end
      foreach (board.m2s_expected[index][i]) begin
        if (!board.m2s_expected[index][i].swept) begin
          fail($sformatf("%0d bursts still expected when the bridge starts a session",
                         board.m2s_expected[index].size()));
        end
      end
      board.m2s_expected[index].delete();
      if (int'(header.credit_balance) > board.s2m_capacity[index]) begin
        fail($sformatf("initial S2M credit balance %0d above the link layer capacity %0d",
                       header.credit_balance, board.s2m_capacity[index]));
      end

      // The balance leaves out the flits that the link layer still holds and those that the bridge
      // acknowledged but has not forwarded yet
      certain = board.s2m_in_flight[index] - unacked_undelivered_flits();
      if (int'(header.credit_balance) + board.link_unreturned[index] + certain > board.s2m_capacity[index]) begin
        fail($sformatf("initial S2M credit balance %0d with %0d flits unreturned and %0d acknowledged flits not forwarded exceeds the link layer capacity %0d",
                       header.credit_balance, board.link_unreturned[index], certain, board.s2m_capacity[index]));
      end
      sender_restart();
      pending.delete();
      accepted_payload.delete();
      expected = header.sequence_number;
      ack_sent = header.sequence_number;
      bridge_next = header.sequence_number;
      bridge_next_known = 1'b1;
      s2m_seen = header.credit_count;
      s2m_credits = int'(header.credit_balance);
      remote_session = header.session;
      state = PEER_INITIALIZING;
      init_due = 1'b1;
      nak_pending = 1'b0;
      nak_done = 1'b0;
      ack_due = 1'b0;
      board.m2s_in_flight[index] = 0;
    endfunction

    function void take_acknowledgment(tunnel_header_t header);
      logic [15:0] oldest;
      int          acknowledged;
      oldest = (unacked.size() > 0) ? unacked[0].sequence_number : next_sequence;
      acknowledged = sequence_distance(oldest, header.acknowledgment);
      if (acknowledged <= unacked.size()) begin
        repeat (acknowledged) begin
          void'(unacked.pop_front());
        end
        resend = (resend > acknowledged) ? resend - acknowledged : 0;
        if (acknowledged > 0) begin
          last_progress = board.cycle;
        end
        if (header.nak) begin
          naks_received++;
          resend = 0;
          last_progress = board.cycle;
        end
      end
    endfunction

    function void take_credits(tunnel_header_t header);
      int difference;
      difference = sequence_distance(s2m_seen, header.credit_count);
      if (difference > board.s2m_capacity[index]) begin
        fail($sformatf("S2M running count moved by %0d, above the link layer capacity %0d",
                       difference, board.s2m_capacity[index]));
      end
      s2m_seen = header.credit_count;
      s2m_credits += difference;
      if (s2m_credits + board.s2m_in_flight[index] > board.s2m_capacity[index]) begin
        fail($sformatf("S2M credits %0d with %0d flits in flight exceed the link layer capacity %0d",
                       s2m_credits, board.s2m_in_flight[index], board.s2m_capacity[index]));
      end
    endfunction

    function void take_data(tunnel_header_t header, octets_t bytes);
      ctb_m2s_burst burst;
      octets_t      payload;
      int           size;
      logic [8:0]   local_tag;
      logic [31:0]  word;

      if (header.sequence_number != expected) begin
        if (sequence_distance(expected, header.sequence_number) < 32768) begin
          gaps++;
          if (!(nak_done && nak_value == expected)) begin
            nak_pending = 1'b1;
          end
        end
        else begin
          duplicates++;
          compare_replay(header, bytes);
          if (!ack_due) begin
            ack_due_since = board.cycle;
          end
          ack_due = 1'b1;
        end
        return;
      end

      if (board.m2s_expected[index].size() == 0) begin
        fail($sformatf("data frame %h with no burst sent to the peer", header.sequence_number));
      end
      burst = board.m2s_expected[index].pop_front();
      if (int'(header.flit_count) != burst.flits) begin
        fail($sformatf("data frame %h of %0d flits for a burst of %0d flits",
                       header.sequence_number, header.flit_count, burst.flits));
      end
      size = flit_bytes(flit_mode);
      for (int i = 0; i < burst.payload.size(); i++) begin
        payload.push_back(bytes[HEADER_BYTES + i]);
      end

      // Flits, with the local tag of each tracked request
      for (int offset = 0; offset < burst.payload.size(); offset += size) begin
        word = header_word(burst.payload[offset], burst.payload[offset + 1], burst.payload[offset + 2],
                           burst.payload[offset + 3]);
        if (word_is_tracked_request(word)) begin
          local_tag = {payload[offset + 3][0], payload[offset + 2]};
          if (payload[offset + 3][7:1] != 0) begin
            fail($sformatf("tracked request leaves with tag field %h", {payload[offset + 3], payload[offset + 2]}));
          end
          for (int i = 0; i < size; i++) begin
            if ((i < 2 || i > 3) && payload[offset + i] !== burst.payload[offset + i]) begin
              fail($sformatf("frame %h flit %0d byte %0d is %h, expected %h", header.sequence_number,
                             offset / size, i, payload[offset + i], burst.payload[offset + i]));
            end
          end
          if (!burst.swept) begin
            board.allocate(local_tag, word_tag(word), index);
            add_response(local_tag, word_channel(word), word_opcode(word));
          end
        end
        else begin
          for (int i = 0; i < size; i++) begin
            if (payload[offset + i] !== burst.payload[offset + i]) begin
              fail($sformatf("frame %h flit %0d byte %0d is %h, expected %h (untracked or data flit)",
                             header.sequence_number, offset / size, i, payload[offset + i],
                             burst.payload[offset + i]));
            end
          end
        end
      end

      burst.accepted = 1'b1;
      store_payload(header.sequence_number, bytes);
      expected = expected + 16'd1;
      nak_done = 1'b0;
      if (!ack_due) begin
        ack_due_since = board.cycle;
      end
      ack_due = 1'b1;
      m2s_count = m2s_count + 16'(burst.flits);
      board.m2s_in_flight[index] -= burst.flits;
      frames_accepted++;
    endfunction

    // A frame sent again must carry exactly the bytes of its first transmission
    function void store_payload(logic [15:0] sequence_number, octets_t bytes);
      octets_t payload;
      for (int i = HEADER_BYTES - 14; i < bytes.size(); i++) begin
        payload.push_back(bytes[i]);
      end
      accepted_payload[sequence_number] = payload;
      if (accepted_payload.exists(sequence_number - 16'd256)) begin
        accepted_payload.delete(sequence_number - 16'd256);
      end
    endfunction

    function void compare_replay(tunnel_header_t header, octets_t bytes);
      octets_t stored;
      if (!accepted_payload.exists(header.sequence_number)) begin
        return;
      end
      stored = accepted_payload[header.sequence_number];
      if (bytes.size() != stored.size() + HEADER_BYTES - 14) begin
        fail($sformatf("replay of frame %h is %0d bytes long, its first transmission %0d", header.sequence_number,
                       bytes.size(), stored.size() + HEADER_BYTES - 14));
      end
      // Bytes 16 onwards of the frame, except the sequence, acknowledgment, credit and session fields
      for (int i = 0; i < stored.size(); i++) begin
        if ((i < 2 || i >= 14) && bytes[HEADER_BYTES - 14 + i] !== stored[i]) begin
          fail($sformatf("replay of frame %h differs from its first transmission at byte %0d: %h, expected %h",
                         header.sequence_number, HEADER_BYTES - 14 + i, bytes[HEADER_BYTES - 14 + i], stored[i]));
        end
      end
      replays_compared++;
    endfunction

    function void add_response(logic [8:0] local_tag, logic channel, logic [3:0] opcode);
      ctb_response response;
      response = new();
      response.local_tag = local_tag;
      response.data_flits = 0;
      if (!channel && (opcode == 4'h1 || opcode == 4'h2)) begin
        response.message = S2M_MEM_DATA;
        response.data_flits = flit_mode ? 0 : 1;
      end
      else if (channel) begin
        response.message = S2M_CMP;
      end
      else begin
        response.message = 5'(random.range(0, 3));
      end
      response.due = hold_responses ? 64'h7FFF_FFFF_FFFF_FFFF
                                    : board.cycle + random.range(response_delay_min, response_delay_max);
      pending.push_back(response);
    endfunction

    // A completion with a chosen tag, for refused-completion cases
    function void inject_completion(logic [8:0] local_tag);
      ctb_response response;
      response = new();
      response.local_tag = local_tag;
      response.message = S2M_CMP;
      response.data_flits = 0;
      response.due = 0;
      pending.push_front(response);
    endfunction

    function void release_responses();
      hold_responses = 1'b0;
      foreach (pending[i]) begin
        pending[i].due = board.cycle + random.range(response_delay_min, response_delay_max);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Frames to the bridge
    // ------------------------------------------------------------------------

    function tunnel_header_t header_for(logic [3:0] frame_type, int flits);
      tunnel_header_t header;
      header.destination = board.local_mac;
      header.source = mac;
      header.ethertype = ETHERTYPE;
      header.frame_type = frame_type;
      header.nak = 1'b0;
      header.flit_mode = flit_mode;
      header.reserved_14 = 8'd0;
      header.peer = 3'(index);
      header.reserved_15 = 8'd0;
      header.flit_count = 5'(flits);
      header.reserved_16 = 8'd0;
      header.session = session;
      header.sequence_number = 16'd0;
      header.acknowledgment = expected;
      ack_sent = expected;
      header.credit_count = m2s_count;
      header.credit_balance = 16'd0;
      header.echo_session = remote_session;
      header.reserved_27 = 24'd0;
      return header;
    endfunction

    function ctb_rx_frame control_frame(logic [3:0] frame_type, bit nak);
      tunnel_header_t header;
      ctb_rx_frame    frame;
      octets_t        none;
      header = header_for(frame_type, 0);
      header.nak = nak;
      if (frame_type == FRAME_INIT) begin
        header.sequence_number = next_sequence;
        header.credit_balance = 16'(board.m2s_capacity[index]);
        m2s_origin = m2s_count;
      end
      frame = new();
      frame.bytes = build_frame(header, none);
      frame.peer = index;
      frame.data = 1'b0;
      frame.expected = null;
      frames_sent++;
      last_sent = board.cycle;
      accepted_at_last_send = frames_accepted;
      ack_due = 1'b0;
      return frame;
    endfunction

    function ctb_rx_frame data_frame(ctb_peer_frame stored);
      tunnel_header_t header;
      ctb_rx_frame    frame;
      header = header_for(FRAME_DATA, stored.flits);
      header.sequence_number = stored.sequence_number;
      frame = new();
      frame.bytes = build_frame(header, stored.payload);
      frame.peer = index;
      frame.data = 1'b1;
      frame.expected = stored.expected;
      stored.expected.instances++;
      frames_sent++;
      data_frames_sent++;
      last_sent = board.cycle;
      accepted_at_last_send = frames_accepted;
      ack_due = 1'b0;
      return frame;
    endfunction

    function octets_t random_bytes(int count);
      octets_t     bytes;
      logic [63:0] value;
      for (int i = 0; i < count; i += 8) begin
        value = random.next();
        for (int j = 0; j < 8 && i + j < count; j++) begin
          bytes.push_back(value[8 * j +: 8]);
        end
      end
      return bytes;
    endfunction

    // Data-only flit, sometimes with the bytes of a completion header
    function octets_t data_flit();
      octets_t bytes;
      bytes = random_bytes(flit_bytes(flit_mode));
      bytes[0][0] = 1'b0;
      if (random.chance(30)) begin
        bytes[1] = {3'(random.range(0, 7)), 5'h10};
        bytes[3] = 8'(random.range(0, 1));
        lookalikes_sent++;
      end
      return bytes;
    endfunction

    function ctb_peer_frame new_data_frame();
      ctb_peer_frame stored;
      ctb_west_burst burst;
      octets_t       flit;
      logic [31:0]   word;
      int            flits;
      int            ready_flits;
      int            used;
      int            size;

      // Flit count
      ready_flits = 0;
      foreach (pending[i]) begin
        if (pending[i].due <= board.cycle) begin
          ready_flits += 1 + pending[i].data_flits;
        end
      end
      if (!filler && ready_flits == 0) begin
        return null;
      end
      flits = filler ? random.range(min_flits, max_flits) : ready_flits;
      if (flits > max_flits) begin
        flits = max_flits;
      end
      if (flits > s2m_credits) begin
        flits = s2m_credits;
      end
      if (flits < 1 || (filler && flits < min_flits)) begin
        return null;
      end

      stored = new();
      burst = new();
      size = flit_bytes(flit_mode);
      used = 0;

      // Completions first, each with its data flits
      for (int i = 0; i < pending.size() && used < flits; i++) begin
        if (pending[i].due <= board.cycle && used + 1 + pending[i].data_flits <= flits) begin
          flit = random_bytes(size);
          flit[0] = {flit[0][7:2], 2'b01};
          flit[1] = {flit[1][7:5], pending[i].message};
          flit[2] = pending[i].local_tag[7:0];
          flit[3] = {7'd0, pending[i].local_tag[8]};
          append(stored.payload, flit);
          repeat (pending[i].data_flits) begin
            append(stored.payload, data_flit());
          end
          used += 1 + pending[i].data_flits;
          pending.delete(i);
          i--;
        end
      end
      if (used == 0 && !filler) begin
        return null;
      end
      if (!filler) begin
        flits = used;
      end
      while (used < flits) begin
        append(stored.payload, data_flit());
        used++;
      end

      // West burst as the bridge must deliver it
      burst.peer = index;
      burst.flits = flits;
      burst.payload = stored.payload;
      for (int offset = 0; offset < burst.payload.size(); offset += size) begin
        if (burst.payload[offset][0]) begin
          word = header_word(burst.payload[offset], burst.payload[offset + 1], burst.payload[offset + 2],
                             burst.payload[offset + 3]);
          word = board.expect_completion(word, index, burst);
          for (int i = 0; i < 4; i++) begin
            burst.payload[offset + i] = word[8 * i +: 8];
          end
        end
      end
      burst.instances = 0;
      burst.delivered = 1'b0;

      stored.sequence_number = next_sequence;
      stored.flits = flits;
      stored.expected = burst;
      next_sequence = next_sequence + 16'd1;
      s2m_credits -= flits;
      board.s2m_in_flight[index] += flits;
      board.west_expected[index].push_back(burst);
      unacked.push_back(stored);
      resend = unacked.size();
      return stored;
    endfunction

    // Next frame for the MAC, or null
    function ctb_rx_frame transmit();
      ctb_peer_frame stored;
      ctb_rx_frame   frame;
      if (mute) begin
        return null;
      end

      // Own go-back-N timer
      if (state == PEER_RUNNING && unacked.size() > 0 && resend >= unacked.size()
          && board.cycle - last_progress > retry_timeout) begin
        resend = 0;
        timeouts++;
        last_progress = board.cycle;
      end

      if (init_due) begin
        init_due = 1'b0;
        init_sent = board.cycle;
        frame = control_frame(FRAME_INIT, 1'b0);
        if (drop_own_inits > 0) begin
          drop_own_inits--;
          frames_lost++;
          return null;
        end
        return frame;
      end

      // No new initialization frame for longer than the bridge's retry timeout: the bridge is up
      if (state == PEER_INITIALIZING && board.cycle - init_sent > up_wait) begin
        state = PEER_RUNNING;
        last_progress = board.cycle;
      end
      if (state != PEER_RUNNING) begin
        return null;
      end
      if (nak_pending) begin
        nak_pending = 1'b0;
        nak_done = 1'b1;
        nak_value = expected;
        naks_sent++;
        return control_frame(FRAME_ACK, 1'b1);
      end
      if (resend < unacked.size()) begin
        resend++;
        return data_frame(unacked[resend - 1]);
      end
      if (unacked.size() < SEQUENCE_WINDOW) begin
        stored = new_data_frame();
        if (stored != null) begin
          return data_frame(stored);
        end
      end
      // Acknowledgment when due, and one every retry timeout while idle so that a lost one is repeated
      if ((ack_due && board.cycle - ack_due_since >= ack_delay)
          || (idle_refresh && state == PEER_RUNNING && board.cycle - last_sent > retry_timeout)) begin
        frame = control_frame(FRAME_ACK, 1'b0);
        if (drop_own_acks > 0) begin
          drop_own_acks--;
          return null;
        end
        ack_frame_cycle = board.cycle;
        return frame;
      end
      return null;
    endfunction

    // Data frame of an old session or sequence, which the bridge must drop
    function ctb_rx_frame stale_frame(logic [15:0] sequence_number, logic [7:0] echo,
                                      logic [8:0] local_tag);
      tunnel_header_t header;
      ctb_rx_frame    frame;
      octets_t        payload;
      payload = random_bytes(flit_bytes(flit_mode));
      payload[0] = {payload[0][7:2], 2'b01};
      payload[1] = {payload[1][7:5], S2M_CMP};
      payload[2] = local_tag[7:0];
      payload[3] = {7'd0, local_tag[8]};
      header = header_for(FRAME_DATA, 1);
      header.sequence_number = sequence_number;
      header.echo_session = echo;
      frame = new();
      frame.bytes = build_frame(header, payload);
      frame.peer = index;
      frame.data = 1'b1;
      frame.expected = null;
      return frame;
    endfunction

    // Acknowledgment frame with an impossible credit count
    function ctb_rx_frame credit_error_frame(int jump);
      tunnel_header_t header;
      ctb_rx_frame    frame;
      octets_t        none;
      header = header_for(FRAME_ACK, 0);
      header.credit_count = m2s_count + 16'(jump);
      frame = new();
      frame.bytes = build_frame(header, none);
      frame.peer = index;
      frame.data = 1'b0;
      frame.expected = null;
      frames_sent++;
      return frame;
    endfunction

    // Acknowledgment frame with a chosen value, below the peer's own
    function ctb_rx_frame partial_ack_frame(logic [15:0] acknowledgment);
      tunnel_header_t header;
      ctb_rx_frame    frame;
      octets_t        none;
      header = header_for(FRAME_ACK, 0);
      header.acknowledgment = acknowledgment;
      frame = new();
      frame.bytes = build_frame(header, none);
      frame.peer = index;
      frame.data = 1'b0;
      frame.expected = null;
      frames_sent++;
      return frame;
    endfunction

    // Replay beats that the bridge must still hold for this peer
    function int held_beats();
      int          beats;
      logic [15:0] sequence_number;
      beats = 0;
      foreach (board.m2s_expected[index][i]) begin
        beats += frame_beats(data_frame_bytes(board.m2s_expected[index][i].flit_mode,
                                              board.m2s_expected[index][i].flits));
      end
      for (sequence_number = ack_sent; sequence_number != expected; sequence_number++) begin
        if (accepted_payload.exists(sequence_number)) begin
          beats += frame_beats(accepted_payload[sequence_number].size() + HEADER_BYTES - 14);
        end
      end
      return beats;
    endfunction

    function bit settled();
      return unacked.size() == 0 && pending.size() == 0 && !ack_due && !nak_pending && !init_due;
    endfunction
  endclass

  // ==========================================================================
  // Link layer on the west port
  // ==========================================================================

  class ctb_link_layer;
    ctb_scoreboard  board;
    ctb_random      random;

    // Behaviour
    bit             traffic [MAX_PEERS];
    int             min_flits [2];
    int             max_flits [2];
    int             tracked_percent;
    int             untracked_percent;
    int             idle_percent;
    int             s2m_ready_percent;
    bit             writes_only;

    // M2S
    int             credits [MAX_PEERS];
    longint         credit_pulses [MAX_PEERS];
    logic [15:0]    next_tag [MAX_PEERS];
    bit             m2s_valid;
    ctb_m2s_burst   burst;
    int             beat_index;
    int             next_peer;
    ctb_m2s_burst   forced[$];
    int             pause_beat;
    bit             m2s_paused;

    // S2M
    bit             s2m_ready;
    bit             s2m_in_burst;
    int             s2m_peer;
    longint         s2m_first_cycle;
    logic [511:0]   s2m_beats[$];
    bit             s2m_stalled;
    logic [511:0]   s2m_last_data;
    logic [2:0]     s2m_last_peer;
    bit             s2m_last_last;
    int             return_pending [MAX_PEERS];

    // Statistics
    longint         bursts_sent;
    longint         flits_sent;
    longint         tracked_sent;
    longint         untracked_sent;
    longint         lookalike_sent;
    longint         peer_flits [MAX_PEERS];
    longint         s2m_beats_taken;
    longint         s2m_first_beats_held;

    function new(ctb_scoreboard board, logic [63:0] seed);
      this.board = board;
      random = new(seed);
      for (int p = 0; p < MAX_PEERS; p++) begin
        traffic[p] = 1'b0;
        credits[p] = 0;
        credit_pulses[p] = 0;
        next_tag[p] = 16'(random.range(0, 65535));
        return_pending[p] = 0;
        peer_flits[p] = 0;
      end
      min_flits[0] = 8;
      max_flits[0] = 16;
      min_flits[1] = 3;
      max_flits[1] = 5;
      tracked_percent = 15;
      untracked_percent = 10;
      idle_percent = 0;
      s2m_ready_percent = 100;
      writes_only = 1'b0;
      m2s_valid = 1'b0;
      beat_index = 0;
      pause_beat = -1;
      m2s_paused = 1'b0;
      next_peer = 0;
      s2m_ready = 1'b1;
      s2m_in_burst = 1'b0;
      s2m_stalled = 1'b0;
      bursts_sent = 0;
      flits_sent = 0;
      tracked_sent = 0;
      untracked_sent = 0;
      lookalike_sent = 0;
      s2m_beats_taken = 0;
      s2m_first_beats_held = 0;
    endfunction

    // ------------------------------------------------------------------------
    // M2S bursts
    // ------------------------------------------------------------------------

    function octets_t request_flit(int peer, bit tracked);
      octets_t     bytes;
      int          choice;
      logic        channel;
      logic [3:0]  opcode;
      logic [15:0] tag;
      for (int i = 0; i < flit_bytes(board.flit_mode[peer]); i++) begin
        bytes.push_back(random.octet());
      end
      if (tracked) begin
        choice = writes_only ? random.range(5, 6) : random.range(0, 6);
        channel = (choice >= 5);
        case (choice)
          0:       opcode = 4'h0;
          1:       opcode = 4'h1;
          2:       opcode = 4'h2;
          3:       opcode = 4'h9;
          4:       opcode = 4'hA;
          5:       opcode = 4'h1;
          default: opcode = 4'h2;
        endcase
        tag = next_tag[peer];
        next_tag[peer] = next_tag[peer] + 16'd1;
        tracked_sent++;
      end
      else begin
        // Untracked and reserved codes
        do begin
          channel = random.range(0, 1) == 1;
          opcode = 4'(random.range(0, 15));
        end while (is_tracked(channel, opcode));
        tag = 16'(random.range(0, 65535));
        untracked_sent++;
      end
      bytes[0] = {bytes[0][7:1], 1'b1};
      bytes[1] = {bytes[1][7:5], channel, opcode};
      bytes[2] = tag[7:0];
      bytes[3] = tag[15:8];
      return bytes;
    endfunction

    // Data-only flit, sometimes with the bytes of a tracked request
    function octets_t data_flit(int peer);
      octets_t bytes;
      for (int i = 0; i < flit_bytes(board.flit_mode[peer]); i++) begin
        bytes.push_back(random.octet());
      end
      bytes[0][0] = 1'b0;
      if (random.chance(30)) begin
        bytes[1] = {bytes[1][7:5], 1'b0, 4'h1};
        lookalike_sent++;
      end
      return bytes;
    endfunction

    function ctb_m2s_burst make_burst(int peer, int flits, int tracked_percent, int untracked_percent);
      ctb_m2s_burst made;
      int           roll;
      made = new();
      made.peer = peer;
      made.flit_mode = board.flit_mode[peer];
      made.flits = flits;
      made.discard = 1'b0;
      for (int k = 0; k < flits; k++) begin
        roll = random.range(0, 99);
        if (roll < tracked_percent) begin
          append(made.payload, request_flit(peer, 1'b1));
        end
        else if (roll < tracked_percent + untracked_percent) begin
          append(made.payload, request_flit(peer, 1'b0));
        end
        else begin
          append(made.payload, data_flit(peer));
        end
      end
      made.beats = payload_to_burst(made.payload, made.flit_mode);

      // Bytes after the last flit are ignored, so fill them
      for (int i = made.payload.size(); i < made.beats.size() * BEAT_BYTES; i++) begin
        made.beats[i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8] = random.octet();
      end
      return made;
    endfunction

    // Credits spent on a burst to a peer that is not Up. A link layer that holds fewer, as after a
    // core reset, sends the rest without credits, which the bridge counts as nothing.
    function void spend_stale(int peer, int flits);
      credits[peer] -= (flits < credits[peer]) ? flits : credits[peer];
    endfunction

    // Burst to a peer that is not Up
    function void force_burst(int peer, int flits, int tracked_percent);
      ctb_m2s_burst made;
      made = make_burst(peer, flits, tracked_percent, 0);
      made.discard = 1'b1;
      spend_stale(peer, flits);
      forced.push_back(made);
    endfunction

    function ctb_m2s_burst choose_burst();
      int peer;
      int mode;
      int flits;
      for (int i = 0; i < active_peers; i++) begin
        peer = (next_peer + i) % active_peers;
        if (!traffic[peer]) begin
          continue;
        end
        mode = int'(board.flit_mode[peer]);
        flits = random.range(min_flits[mode], max_flits[mode]);
        if (flits > credits[peer]) begin
          flits = credits[peer];
        end
        if (flits < min_flits[mode] || flits < 1) begin
          continue;
        end
        next_peer = (peer + 1) % active_peers;
        credits[peer] -= flits;
        board.m2s_in_flight[peer] += flits;
        return make_burst(peer, flits, tracked_percent, untracked_percent);
      end
      return null;
    endfunction

    function void m2s_edge(input bit ready, input logic [MAX_PEERS-1:0] credit, input bit in_reset,
                           output bit valid, output logic [511:0] data, output logic [2:0] peer,
                           output bit last);
      for (int p = 0; p < active_peers; p++) begin
        // Pulses of the cycles in which the reset takes hold belong to the old session
        if (credit[p] && !in_reset) begin
          credits[p]++;
          credit_pulses[p]++;
        end
        if (board.zero_m2s_credits[p]) begin
          credits[p] = 0;
          credit_pulses[p] = 0;
          board.zero_m2s_credits[p] = 1'b0;
        end
        if (credits[p] + board.m2s_in_flight[p] > board.m2s_capacity[p]) begin
          board.fail($sformatf("link layer holds %0d M2S credits of peer %0d with %0d flits in flight, above its capacity %0d",
                               credits[p], p, board.m2s_in_flight[p], board.m2s_capacity[p]));
        end
        if (credits[p] * (board.flit_mode[p] ? 5 : 2) > CREDIT_RESERVE_BEATS) begin
          board.fail($sformatf("link layer holds %0d M2S credits of peer %0d, %0d beats of replay space above the limit of %0d",
                               credits[p], p, credits[p] * (board.flit_mode[p] ? 5 : 2), CREDIT_RESERVE_BEATS));
        end
      end

      // Beat taken
      if (m2s_valid && !m2s_paused && ready && !in_reset) begin
        beat_index++;
        if (beat_index == burst.beats.size()) begin
          m2s_valid = 1'b0;
          bursts_sent++;
          flits_sent += burst.flits;
          peer_flits[burst.peer] += burst.flits;
          if (!burst.discard) begin
            board.m2s_expected[burst.peer].push_back(burst);
          end
        end
      end

      // A reset ends the burst, and the link layer starts again
      if (in_reset && m2s_valid) begin
        if (!burst.discard) begin
          m2s_valid = 1'b0;
        end
      end

      // Next burst
      if (!m2s_valid && !in_reset) begin
        if (forced.size() > 0) begin
          burst = forced.pop_front();
          burst.start_cycle = board.cycle;
          beat_index = 0;
          m2s_valid = 1'b1;

          // The CmpErr of a refused request can leave before the burst's last beat is taken
          if (burst.discard && !burst.errors_owed) begin
            void'(board.expect_burst_cmperr(burst));
          end
          burst.errors_owed = burst.discard;
        end
        else if (!random.chance(idle_percent)) begin
          burst = choose_burst();
          if (burst != null) begin
            burst.start_cycle = board.cycle;
            beat_index = 0;
            m2s_valid = 1'b1;
          end
        end
      end

      // A run may hold a burst before one of its beats
      m2s_paused = m2s_valid && beat_index == pause_beat;
      valid = m2s_valid && !m2s_paused;
      data = m2s_valid ? burst.beats[beat_index] : '0;
      peer = m2s_valid ? 3'(burst.peer) : 3'd0;
      last = m2s_valid && beat_index == burst.beats.size() - 1;
    endfunction

    // ------------------------------------------------------------------------
    // S2M bursts
    // ------------------------------------------------------------------------

    function void s2m_edge(input bit valid, input logic [511:0] data, input logic [2:0] peer,
                           input bit last, input bit in_reset, input bit credit_hold,
                           output bit ready, output logic [MAX_PEERS-1:0] credit);
      // Beats of the cycles in which a core reset takes hold are not checked
      if (in_reset) begin
        s2m_in_burst = 1'b0;
        s2m_stalled = 1'b0;
        credit = '0;
        s2m_ready = random.chance(s2m_ready_percent);
        ready = s2m_ready;
        return;
      end

      // Held while not taken
      if (s2m_stalled) begin
        if (!valid || data !== s2m_last_data || peer !== s2m_last_peer || last !== s2m_last_last) begin
          board.fail("S2M beat changed while cxl_s2m_ready was low");
        end
      end
      if (valid && !s2m_ready && !s2m_stalled && !s2m_in_burst) begin
        s2m_first_beats_held++;
      end
      s2m_stalled = valid && !s2m_ready;
      s2m_last_data = data;
      s2m_last_peer = peer;
      s2m_last_last = last;

      if (valid && s2m_ready) begin
        s2m_beats_taken++;
        if (!s2m_in_burst) begin
          s2m_in_burst = 1'b1;
          s2m_peer = int'(peer);
          s2m_first_cycle = board.cycle;
          s2m_beats.delete();
        end
        else if (int'(peer) != s2m_peer) begin
          board.fail($sformatf("S2M peer changed from %0d to %0d inside a burst", s2m_peer, peer));
        end
        s2m_beats.push_back(data);
        if (s2m_beats.size() > 20) begin
          board.fail("S2M burst longer than 20 beats");
        end
        if (last) begin
          s2m_in_burst = 1'b0;
          board.west_received(s2m_peer, s2m_beats, s2m_first_cycle);
          return_pending[s2m_peer] += burst_flits(board.flit_mode[s2m_peer], s2m_beats.size());
        end
      end

      // A reset abandons a partial burst
      if (in_reset) begin
        s2m_in_burst = 1'b0;
        s2m_stalled = 1'b0;
      end

      // Credits for every flit taken, one pulse per peer and cycle
      credit = '0;
      for (int p = 0; p < active_peers; p++) begin
        credit[p] = 1'b0;
        if (!credit_hold && return_pending[p] > 0) begin
          credit[p] = 1'b1;
          return_pending[p]--;
        end
        board.link_unreturned[p] = return_pending[p];
      end
      s2m_ready = random.chance(s2m_ready_percent);
      ready = s2m_ready;
    endfunction

    // After a core reset the link layer grants its whole buffer again
    function void core_reset();
      if (m2s_valid) begin
        m2s_valid = burst.discard;
      end
      s2m_in_burst = 1'b0;
      s2m_stalled = 1'b0;
      for (int p = 0; p < active_peers; p++) begin
        credits[p] = 0;
        return_pending[p] = board.s2m_capacity[p];
      end
    endfunction
  endclass

  // ==========================================================================
  // MAC and the way to each peer
  // ==========================================================================

  class ctb_mac;
    ctb_scoreboard  board;
    ctb_random      random;
    ctb_peer        peers [MAX_PEERS];

    // Transmit side, frames from the bridge
    int             tx_ready_percent;
    int             tx_ready_high;
    int             tx_ready_low;
    int             tx_ready_phase;
    bit             tx_ready;
    bit             tx_in_frame;
    octets_t        tx_bytes;
    int             tx_frame_peer;
    bit             tx_stalled;
    logic [511:0]   tx_last_data;
    logic [7:0]     tx_last_sop;
    logic [7:0]     tx_last_eop;
    int             peer_delay [MAX_PEERS];
    longint         delayed_due [MAX_PEERS][$];
    octets_t        delayed_frame [MAX_PEERS][$];

    // Receive side, frames to the bridge
    bit             rx_enable;
    int             rx_gap_percent;
    bit             rx_random_start;
    ctb_rx_frame    rx_current;
    int             rx_position;
    ctb_rx_frame    injected[$];
    int             next_peer;
    int             bad_pending;
    bit             last_frame_good;

    // Counts
    longint         tx_beats;
    longint         tx_frames;
    longint         tx_peer_beats [MAX_PEERS];
    longint         tx_data_frames [MAX_PEERS];
    int             tx_frame_bytes [MAX_PEERS];
    longint         rx_beats;
    longint         rx_frames;
    longint         rx_bad_frames;
    longint         rx_frames_ended_mid_beat;
    longint         rx_bad_in_end_beat;
    longint         window_start;
    longint         window_end;
    longint         window_tx_beats;
    longint         window_tx_peer_beats [MAX_PEERS];
    ctb_rx_frame    window_first[$];
    ctb_rx_frame    window_second[$];

    function new(ctb_scoreboard board, logic [63:0] seed);
      this.board = board;
      random = new(seed);
      tx_ready_percent = 100;
      tx_ready_high = 0;
      tx_ready_low = 0;
      tx_ready_phase = 0;
      tx_ready = 1'b1;
      tx_in_frame = 1'b0;
      tx_stalled = 1'b0;
      rx_enable = 1'b0;
      rx_gap_percent = 0;
      rx_random_start = 1'b0;
      rx_current = null;
      rx_position = 0;
      next_peer = 0;
      bad_pending = 0;
      last_frame_good = 1'b0;
      tx_beats = 0;
      tx_frames = 0;
      rx_beats = 0;
      rx_frames = 0;
      rx_bad_frames = 0;
      rx_frames_ended_mid_beat = 0;
      rx_bad_in_end_beat = 0;
      window_start = 64'h7FFF_FFFF_FFFF_FFFF;
      window_end = 64'h7FFF_FFFF_FFFF_FFFF;
      window_tx_beats = 0;
      for (int p = 0; p < MAX_PEERS; p++) begin
        peer_delay[p] = 0;
        tx_peer_beats[p] = 0;
        tx_data_frames[p] = 0;
        tx_frame_bytes[p] = 0;
        window_tx_peer_beats[p] = 0;
      end
    endfunction

    function bit in_window();
      return board.cycle >= window_start && board.cycle < window_end;
    endfunction

    // Ready in a fixed pattern while tx_ready_high is set, else at random
    function bit next_tx_ready();
      if (tx_ready_high == 0) begin
        return random.chance(tx_ready_percent);
      end
      tx_ready_phase = (tx_ready_phase + 1) % (tx_ready_high + tx_ready_low);
      return tx_ready_phase < tx_ready_high;
    endfunction

    // ------------------------------------------------------------------------
    // Transmit frames
    // ------------------------------------------------------------------------

    function void deliver(octets_t bytes);
      string          error;
      tunnel_header_t header;
      error = transmit_frame_error(bytes, board.local_mac, active_peers);
      if (error != "") begin
        board.fail($sformatf("transmit frame: %s", error));
      end
      header = octets_to_header(bytes);
      if (header.frame_type == FRAME_DATA && header.flit_mode != board.flit_mode[header.peer]) begin
        board.fail($sformatf("data frame to peer %0d in flit mode %0d", header.peer, header.flit_mode));
      end
      if (header.frame_type == FRAME_DATA) begin
        tx_data_frames[header.peer]++;
        tx_frame_bytes[header.peer] = bytes.size();
      end
      if (peer_delay[header.peer] > 0) begin
        delayed_due[header.peer].push_back(board.cycle + peer_delay[header.peer]);
        delayed_frame[header.peer].push_back(bytes);
      end
      else begin
        peers[header.peer].receive(bytes);
      end
    endfunction

    function void tx_edge(input bit valid, input logic [511:0] data, input logic [7:0] sop,
                          input logic [7:0] eop, input logic [23:0] empty, input bit in_reset,
                          output bit ready);
      int end_segment;
      int count;

      // Long round trips
      for (int p = 0; p < active_peers; p++) begin
        while (delayed_due[p].size() > 0 && delayed_due[p][0] <= board.cycle) begin
          octets_t bytes;
          bytes = delayed_frame[p].pop_front();
          void'(delayed_due[p].pop_front());
          peers[p].receive(bytes);
        end
      end

      // Beats of the cycles in which a core reset takes hold are not checked
      if (in_reset) begin
        tx_in_frame = 1'b0;
        tx_stalled = 1'b0;
        tx_ready = next_tx_ready();
        ready = tx_ready;
        return;
      end

      if (tx_stalled && (!valid || data !== tx_last_data || sop !== tx_last_sop || eop !== tx_last_eop)) begin
        board.fail("transmit beat changed while mac_tx_ready was low");
      end
      tx_stalled = valid && !tx_ready;
      tx_last_data = data;
      tx_last_sop = sop;
      tx_last_eop = eop;

      if (valid && tx_ready) begin
        tx_beats++;
        if (in_window()) begin
          window_tx_beats++;
        end
        if (!tx_in_frame) begin
          if (sop != 8'h01) begin
            board.fail($sformatf("transmit frame starts with sop %b", sop));
          end
          tx_in_frame = 1'b1;
          tx_bytes.delete();
          tx_frame_peer = int'(data[15 * 8 +: 3]);
        end
        else if (sop != 0) begin
          board.fail($sformatf("sop %b inside a transmit frame", sop));
        end
        if (tx_frame_peer < active_peers) begin
          tx_peer_beats[tx_frame_peer]++;
          if (in_window()) begin
            window_tx_peer_beats[tx_frame_peer]++;
          end
        end
        if (eop == 0) begin
          for (int i = 0; i < BEAT_BYTES; i++) begin
            tx_bytes.push_back(data[8 * i +: 8]);
          end
          if (tx_bytes.size() > 1400) begin
            board.fail("transmit frame longer than 1,400 bytes");
          end
        end
        else begin
          if ((eop & (eop - 8'd1)) != 0) begin
            board.fail($sformatf("eop %b has more than one bit", eop));
          end
          end_segment = 0;
          for (int j = 0; j < 8; j++) begin
            if (eop[j]) begin
              end_segment = j;
            end
          end
          count = 8 * end_segment + 8 - int'(empty[3 * end_segment +: 3]);
          for (int i = 0; i < count; i++) begin
            tx_bytes.push_back(data[8 * i +: 8]);
          end
          tx_in_frame = 1'b0;
          tx_frames++;
          deliver(tx_bytes);
        end
      end
      else if (!valid && tx_in_frame && tx_ready && !in_reset) begin
        board.fail("gap inside a transmit frame while mac_tx_ready was high");
      end
      if (in_reset) begin
        tx_in_frame = 1'b0;
        tx_stalled = 1'b0;
      end
      tx_ready = next_tx_ready();
      ready = tx_ready;
    endfunction

    // ------------------------------------------------------------------------
    // Receive frames
    // ------------------------------------------------------------------------

    function ctb_rx_frame pick_frame();
      ctb_rx_frame frame;
      int          peer;
      if (injected.size() > 0) begin
        return injected.pop_front();
      end
      if (!rx_enable) begin
        return null;
      end
      for (int i = 0; i < active_peers; i++) begin
        peer = (next_peer + i) % active_peers;
        frame = peers[peer].transmit();
        if (frame != null) begin
          next_peer = (peer + 1) % active_peers;
          return frame;
        end
      end
      return null;
    endfunction

    // A frame that asks for a start segment waits for an empty beat, so that it is placed there
    function bit placed_frame_waiting();
      return injected.size() > 0 && injected[0].start_segment >= 0;
    endfunction

    function void start_frame(ctb_rx_frame frame, bit in_end_beat, int segment);
      frame.placed_start_segment = segment;
      frame.shared_start = in_end_beat;
      frame.follows_good = last_frame_good;
      rx_current = frame;
      rx_position = 0;
      rx_frames++;
      if (bad_pending > 0 && in_end_beat && last_frame_good) begin
        frame.bad = 1'b1;
        bad_pending--;
        rx_bad_in_end_beat++;
      end
      if (frame.bad) begin
        rx_bad_frames++;
      end
    endfunction

    function void rx_edge(input bit in_reset, output bit valid, output logic [511:0] data,
                          output logic [7:0] sop, output logic [7:0] eop, output logic [23:0] empty,
                          output logic [7:0] error, output bit probe_end);
      int          segment;
      int          take;
      bit          started;
      ctb_rx_frame first;
      ctb_rx_frame second;

      valid = 1'b0;
      data = '0;
      sop = '0;
      eop = '0;
      empty = '0;
      error = '0;
      probe_end = 1'b0;
      segment = 0;
      started = 1'b0;
      first = null;
      second = null;
      if (in_reset) begin
        return;
      end

      // A new frame in an empty beat
      if (rx_current == null) begin
        if (random.chance(rx_gap_percent)) begin
          return;
        end
        rx_current = pick_frame();
        if (rx_current == null) begin
          return;
        end
        segment = rx_random_start ? random.range(0, 7) : 0;
        if (rx_current.start_segment >= 0) begin
          segment = rx_current.start_segment;
        end
        start_frame(rx_current, 1'b0, segment);
        sop[segment] = 1'b1;
        started = 1'b1;
      end

      valid = 1'b1;
      first = rx_current;
      while (segment < 8) begin
        if (rx_current == null) begin
          break;
        end
        take = rx_current.bytes.size() - rx_position;
        if (take > 8) begin
          take = 8;
        end
        for (int i = 0; i < take; i++) begin
          data[64 * segment + 8 * i +: 8] = rx_current.bytes[rx_position + i];
        end
        rx_position += take;
        if (rx_position == rx_current.bytes.size()) begin
          eop[segment] = 1'b1;
          empty[3 * segment +: 3] = 3'(8 - take);
          error[segment] = rx_current.bad;
          rx_current.end_segment = segment;
          rx_current.end_cycle = board.cycle + 1;
          probe_end = rx_current.probe;
          last_frame_good = !rx_current.bad && rx_current.data;
          rx_current = null;
          segment++;

          // Back to back: the next frame may start in this beat
          if (!started && segment < 8 && !random.chance(rx_gap_percent) && !placed_frame_waiting()) begin
            rx_current = pick_frame();
            if (rx_current != null) begin
              rx_frames_ended_mid_beat++;
              start_frame(rx_current, 1'b1, segment);
              sop[segment] = 1'b1;
              started = 1'b1;
              second = rx_current;
            end
          end
        end
        else begin
          segment++;
        end
      end

      rx_beats++;
      if (in_window()) begin
        window_first.push_back(first);
        window_second.push_back(second);
      end
    endfunction

    function bit reached_west(ctb_rx_frame frame);
      if (frame == null) begin
        return 1'b0;
      end
      if (frame.expected == null) begin
        return 1'b0;
      end
      return frame.expected.delivered && frame.expected.instances == 1;
    endfunction

    // Beats whose frames all reached the west port, from their only transmission
    function longint window_rx_beats();
      longint counted;
      counted = 0;
      foreach (window_first[i]) begin
        if (reached_west(window_first[i]) && (window_second[i] == null || reached_west(window_second[i]))) begin
          counted++;
        end
      end
      return counted;
    endfunction

    function bit idle();
      return rx_current == null && injected.size() == 0;
    endfunction

    // A core reset cuts the frames on both MAC streams
    function void core_reset();
      rx_current = null;
      tx_in_frame = 1'b0;
      tx_stalled = 1'b0;
    endfunction
  endclass

endpackage
