// ============================================================================
// ctb_scheduler.sv  Per-peer link state, sessions, credits and buckets
// ============================================================================

module ctb_scheduler #(
  parameter int PEERS = 4
) (
  input  logic                clk,
  input  logic                reset_n,

  // Configuration
  input  logic [PEERS-1:0]    peer_enable,
  input  logic [15:0]         quiet_time,
  input  logic [PEERS*16-1:0] retry_timeout,
  input  logic [PEERS*8-1:0]  bucket_rate,
  input  logic [PEERS*8-1:0]  bucket_size,

  // Received headers
  input  logic                rx_header_valid,
  input  logic [2:0]          rx_header_peer,
  input  logic [3:0]          rx_header_type,
  input  logic [4:0]          rx_header_flits,
  input  logic [15:0]         rx_header_credit,
  input  logic [15:0]         rx_header_balance,
  input  logic [7:0]          rx_header_session,
  input  logic [7:0]          rx_header_echo,
  input  logic                rx_data_accepted,
  input  logic                rx_flow_accepted,

  // Credit sources
  input  logic [PEERS-1:0]    replay_room,
  input  logic [PEERS-1:0]    m2s_flit,
  input  logic                m2s_flit_discarded,
  input  logic                m2s_flit_stale,
  input  logic [PEERS-1:0]    flush_busy,
  input  logic [PEERS-1:0]    retry_limit,
  input  logic [PEERS-1:0]    cxl_s2m_credit,
  input  logic [PEERS-1:0]    sweep_response,

  // Link control
  output logic [PEERS-1:0]    peer_active,
  output logic [PEERS-1:0]    peer_flush,
  output logic [PEERS-1:0]    init_send,
  output logic [PEERS-1:0]    ack_send,
  output logic [PEERS*8-1:0]  local_session,
  output logic [PEERS*8-1:0]  remote_session,
  output logic [PEERS*16-1:0] s2m_credit_count,
  output logic [PEERS*16-1:0] s2m_credit_balance,
  output logic [PEERS*2-1:0]  link_state,
  output logic [PEERS-1:0]    cxl_m2s_credit,
  output logic [PEERS-1:0]    reservation_return,
  output logic                event_credit_error
);

  localparam logic [1:0] STATE_DISABLED     = 2'd0;
  localparam logic [1:0] STATE_QUIET        = 2'd1;
  localparam logic [1:0] STATE_INITIALIZING = 2'd2;
  localparam logic [1:0] STATE_UP           = 2'd3;

  localparam logic [3:0] FRAME_INIT = 4'd2;

  localparam logic [15:0] CREDIT_LIMIT = 16'd1024;

  // Owed count limited to 65,535. The sums never reach -65,536.
  function automatic logic signed [16:0] owed_saturated(input logic signed [17:0] sum);
    owed_saturated = (sum[16] && !sum[17]) ? 17'sh0FFFF : sum[16:0];
  endfunction

  // Header input register
  logic        header_valid;
  logic [2:0]  header_peer;
  logic [3:0]  header_type;
  logic [15:0] header_credit;
  logic [15:0] header_balance;
  logic [7:0]  header_session;
  logic [7:0]  header_echo;
  logic [4:0]  header_flits;

  // Header under decision, one cycle later, with its differences precomputed
  logic        decide_init;
  logic        decide_flow;
  logic        decide_accepted;
  logic [4:0]  decide_flits;
  logic [15:0] decide_credit;
  logic [15:0] decide_balance;
  logic [7:0]  decide_session;
  logic [7:0]  decide_echo;
  logic [10:0] difference_previous;
  logic        previous_ok;
  logic [15:0] header_difference_previous;

  logic [PEERS-1:0] credit_error;

  // The header fields and the values formed from them are taken only with
  // header_valid, or with hit one cycle later, so they have no reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= rx_header_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_peer        <= rx_header_peer;
    header_type        <= rx_header_type;
    header_credit      <= rx_header_credit;
    header_balance     <= rx_header_balance;
    header_session     <= rx_header_session;
    header_echo        <= rx_header_echo;
    header_flits       <= rx_header_flits;
  end

  // The difference to the header under decision is kept as well, because that
  // header may move the origin in the same cycle.
  assign header_difference_previous = header_credit - decide_credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_init     <= 1'b0;
      decide_flow     <= 1'b0;
      decide_accepted <= 1'b0;
    end else begin
      decide_init     <= (header_type == FRAME_INIT);
      decide_flow     <= rx_flow_accepted;
      decide_accepted <= rx_data_accepted;
    end
  end

  always_ff @(posedge clk) begin
    decide_flits        <= header_flits;
    decide_credit       <= header_credit;
    decide_balance      <= header_balance;
    decide_session      <= header_session;
    decide_echo         <= header_echo;
    difference_previous <= header_difference_previous[10:0];
    previous_ok         <= (header_difference_previous <= CREDIT_LIMIT);
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    logic [1:0]  state;
    logic [23:0] quiet_remaining;
    logic        quiet_start;
    logic        quiet_expired;
    logic [15:0] init_wait;
    logic        flushing;
    logic [1:0]  flush_wait;
    logic [7:0]  session;
    logic [7:0]  session_next;
    logic [7:0]  recorded_session;
    logic [15:0] credit_origin;
    logic signed [16:0] owed;
    logic [6:0]  held;
    logic        granted;
    logic [12:0] tokens;
    logic [12:0] tokens_keep;
    logic [12:0] tokens_take;
    logic [12:0] tokens_limit;
    logic [12:0] rate_less_token;
    logic signed [13:0] keep_bound;
    logic signed [13:0] take_bound;
    logic        room;

    // Header decisions
    logic        hit;
    logic [15:0] header_difference_origin;
    logic [10:0] difference_origin;
    logic        origin_ok;
    logic        origin_updated;
    logic        session_match;
    logic        echo_match;
    logic [10:0] credit_difference;
    logic        difference_ok;
    logic        disable_now;
    logic        begin_init;
    logic        go_up;
    logic        peer_reset;
    logic        take_init;
    logic        repeat_init;
    logic        limit_now;
    logic [3:0]  init_retries;
    logic        accept_credit;
    logic        accept_data;

    // Owed credit update, one cycle behind the header decisions
    logic        owed_load;
    logic        owed_clear;
    logic        owed_add;
    logic [15:0] owed_amount;
    logic        release_now;
    logic        flit_spent;
    logic        flit_back;
    logic [6:0]  held_keep;
    logic [6:0]  held_take;
    logic [15:0] owed_addend;
    logic signed [17:0] owed_loaded;
    logic signed [17:0] owed_keep;
    logic signed [17:0] owed_take;

    // S2M credits
    logic        s2m_credit_pulse;
    logic        sweep_pulse;
    logic [9:0]  withheld;
    logic        withheld_any;
    logic        withhold;
    logic        count_credit;
    logic [4:0]  accepted_flits;
    logic [2:0]  count_nibble_full;
    logic [3:0]  count_carry;
    logic [15:0] count_plus_one;
    logic [15:0] count_next;

    // Difference precompute
    assign header_difference_origin = header_credit - credit_origin;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hit            <= 1'b0;
        origin_updated <= 1'b0;
      end else begin
        hit            <= header_valid && (header_peer == 3'(p));
        origin_updated <= take_init || (accept_credit && difference_ok);
      end
    end

    always_ff @(posedge clk) begin
      difference_origin <= header_difference_origin[10:0];
      origin_ok         <= (header_difference_origin <= CREDIT_LIMIT);
    end

    assign credit_difference = origin_updated ? difference_previous : difference_origin;
    assign difference_ok     = origin_updated ? previous_ok : origin_ok;
    assign session_match     = (decide_session == recorded_session);
    assign echo_match        = (decide_echo == session);
    assign quiet_expired     = !quiet_start && (quiet_remaining == 24'd0);

    // Session 0 is never entered, so it cannot match a recorded session after a reset
    assign session_next = (session == 8'hFF) ? 8'd1 : session + 8'd1;

    // Link state transitions
    assign disable_now   = !peer_enable[p] && (state != STATE_DISABLED);
    assign begin_init    = peer_enable[p] && (state == STATE_QUIET) && quiet_expired && !flushing;
    // An initialization frame is taken as the peer's origin while Initializing.
    // While Up, one of another session or another echo shows a restart of the
    // peer, and a repeat of the recorded session is answered with an
    // acknowledgment frame. An Initializing peer also moves to Up on an accepted
    // frame of the recorded session that echoes the local one.
    assign take_init     = peer_enable[p] && hit && decide_init && (state == STATE_INITIALIZING);
    assign repeat_init   = peer_enable[p] && (state == STATE_UP) && hit && decide_init && session_match && echo_match;
    assign peer_reset    = peer_enable[p] && (state == STATE_UP) && hit && decide_init && !(session_match && echo_match);
    // The unpacker accepts a data or acknowledgment frame once, at its header,
    // from the sessions, the sequence and the link state. Its decision alone
    // moves credits and the link state here, unless a flush of the peer came
    // in between, which clears both anyway.
    assign accept_credit = peer_enable[p] && hit && decide_flow &&
                           ((state == STATE_UP) || ((state == STATE_INITIALIZING) && !flushing));
    // The unpacker's accept of a data frame, not this unit's link state,
    // decides whether its flits count, because the link state may change
    // in the cycles between the two checks.
    assign accept_data   = hit && decide_accepted;
    assign go_up         = (peer_enable[p] && (state == STATE_INITIALIZING) && hit && decide_init && echo_match && !flushing) ||
                           ((state == STATE_INITIALIZING) && accept_credit);

    // Retry limit: eight timeouts without a released frame while Up, or eight
    // initialization intervals without Up once a peer session is recorded
    assign limit_now     = peer_enable[p] && !peer_reset && !go_up &&
                           (((state == STATE_UP) && retry_limit[p]) ||
                            ((state == STATE_INITIALIZING) && (init_retries == 4'd8)));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state <= STATE_DISABLED;
      end else if (disable_now) begin
        state <= STATE_DISABLED;
      end else if (state == STATE_DISABLED && peer_enable[p]) begin
        state <= STATE_QUIET;
      end else if (begin_init || peer_reset || limit_now) begin
        state <= STATE_INITIALIZING;
      end else if (go_up) begin
        state <= STATE_UP;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        peer_active[p] <= 1'b0;
      end else if (disable_now || peer_reset || limit_now) begin
        peer_active[p] <= 1'b0;
      end else if (go_up) begin
        peer_active[p] <= 1'b1;
      end
    end

    assign link_state[2*p +: 2] = state;

    // Flush in progress
    // A flushed peer stays out of Up until the replay buffer and the tracker
    // sweep are done with it, so that no new request of the peer meets the old
    // session's sweep. The wait covers the cycles before the units report it.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        flushing   <= 1'b0;
        flush_wait <= 2'd0;
      end else if (disable_now || peer_reset || limit_now) begin
        flushing   <= 1'b1;
        flush_wait <= 2'd3;
      end else if (flush_wait != 2'd0) begin
        flush_wait <= flush_wait - 2'd1;
      end else if (!flush_busy[p]) begin
        flushing   <= 1'b0;
      end
    end

    // Quiet timer. The count is loaded in the cycle after quiet_start and is
    // read only once quiet_start is low, so it has no reset.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        quiet_start <= 1'b1;
      end else if (disable_now) begin
        quiet_start <= 1'b1;
      end else if (quiet_start) begin
        quiet_start <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!disable_now) begin
        if (quiet_start) begin
          quiet_remaining <= {quiet_time, 8'd0};
        end else if (quiet_remaining != 24'd0) begin
          quiet_remaining <= quiet_remaining - 24'd1;
        end
      end
    end

    // Sessions
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        session          <= 8'd0;
        recorded_session <= 8'd0;
      end else begin
        if (begin_init || peer_reset || limit_now) begin
          session <= session_next;
        end
        // A restart records no peer session, so that the origin comes from
        // the peer's next initialization frame and not from an old session.
        if (disable_now || limit_now || peer_reset) begin
          recorded_session <= 8'd0;
        end else if (take_init) begin
          recorded_session <= decide_session;
        end
      end
    end

    assign local_session[8*p +: 8]  = session;
    assign remote_session[8*p +: 8] = recorded_session;

    // Initialization frames, sent only while Initializing. After a restart or
    // a retry limit the first one waits for the end of the flush. The next one
    // is due one retry timeout after the last, counted down to one so that
    // the check is a test for zero in the upper bits.
    logic init_due;

    assign init_due = state == STATE_INITIALIZING && !flushing && (init_wait[15:1] == 15'd0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        init_send[p] <= 1'b0;
      end else begin
        init_send[p] <= begin_init || (!peer_reset && !limit_now && init_due);
      end
    end

    // The wait and the retry count are set on every entry to Initializing
    // and read only there, so they have no reset.
    always_ff @(posedge clk) begin
      if (begin_init) begin
        init_wait    <= retry_timeout[16*p +: 16];
        init_retries <= 4'd0;
      end else if (peer_reset || limit_now) begin
        init_wait    <= 16'd0;
        init_retries <= 4'd0;
      end else if (init_due) begin
        init_wait    <= retry_timeout[16*p +: 16];
        if (recorded_session != 8'd0 && init_retries != 4'd8) begin
          init_retries <= init_retries + 4'd1;
        end
      end else if (init_wait != 16'd0) begin
        init_wait    <= init_wait - 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ack_send[p] <= 1'b0;
      end else begin
        ack_send[p] <= repeat_init;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        peer_flush[p] <= 1'b0;
      end else begin
        peer_flush[p] <= disable_now || peer_reset || limit_now;
      end
    end

    // Credit origin and difference
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_origin   <= 16'd0;
        credit_error[p] <= 1'b0;
      end else begin
        credit_error[p] <= accept_credit && !difference_ok;
        if (take_init || (accept_credit && difference_ok)) begin
          credit_origin <= decide_credit;
        end
      end
    end

    // The owed update flags have no reset: from the cleared link state they
    // are low again one cycle into a reset, before owed itself leaves reset.
    always_ff @(posedge clk) begin
      owed_load  <= take_init;
      owed_clear <= disable_now || limit_now || peer_reset;
      owed_add   <= accept_credit && difference_ok;
    end

    // Taken only with owed_load or owed_add, so no reset
    always_ff @(posedge clk) begin
      if (take_init) begin
        owed_amount <= decide_balance;
      end else if (accept_credit && difference_ok) begin
        owed_amount <= {5'd0, credit_difference};
      end
    end

    // Credits held by the link layer, as pulses released less flits taken at
    // the port. A flit beyond the count was sent without a credit and counts
    // nothing. A flit of a burst that never becomes a frame of the session
    // gives its credit back to the owed count once the session's balance is
    // loaded, because the balance was granted for the credits held before.
    // A discarded burst never reaches the replay unit, so the reservation of
    // each of its flits that spent a credit is returned from here. The replay
    // unit returns that of a burst that it drops.
    assign flit_spent = m2s_flit[p] && (held != 7'd0);
    assign flit_back  = flit_spent && (m2s_flit_discarded || m2s_flit_stale) && (granted || owed_load);
    assign held_keep  = held - 7'(flit_spent);
    assign held_take  = held + 7'(!flit_spent);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held                  <= 7'd0;
        granted               <= 1'b0;
        reservation_return[p] <= 1'b0;
      end else begin
        held                  <= release_now ? held_take : held_keep;
        reservation_return[p] <= flit_spent && m2s_flit_discarded;
        if (owed_clear) begin
          granted <= 1'b0;
        end else if (owed_load) begin
          granted <= 1'b1;
        end
      end
    end

    // Owed credits are released only while the replay unit has room for the
    // credit. A new balance is owed less the credits that the link layer
    // still holds, which may leave a debt for later credit differences to
    // pay. The count saturates at 65,535.
    assign room = replay_room[p];

    // Both outcomes of a release are summed in parallel and selected last,
    // because the release decision itself is a long path. Before a balance
    // is loaded the count stays zero, so nothing is released in the load
    // cycle.
    assign release_now = (state == STATE_UP) && !owed[16] && (owed != 17'sd0) && (tokens >= 13'd16) && room;
    assign owed_addend = owed_add ? owed_amount : 16'd0;
    assign owed_loaded = $signed({2'b00, owed_amount}) - $signed({11'd0, held}) + $signed({17'd0, flit_back});
    assign owed_keep   = $signed({owed[16], owed}) + $signed({2'b00, owed_addend}) + $signed({17'd0, flit_back});
    assign owed_take   = $signed({owed[16], owed}) - 18'sd1 + $signed({2'b00, owed_addend}) +
                         $signed({17'd0, flit_back});

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed <= 17'sd0;
      end else if (owed_clear) begin
        owed <= 17'sd0;
      end else if (owed_load) begin
        owed <= owed_saturated(owed_loaded);
      end else if (release_now) begin
        owed <= owed_saturated(owed_take);
      end else begin
        owed <= owed_saturated(owed_keep);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cxl_m2s_credit[p] <= 1'b0;
      end else begin
        cxl_m2s_credit[p] <= release_now;
      end
    end

    // Token bucket in sixteenths of a token. The rate less one token and the
    // fill levels above which each outcome meets the depth are registered from
    // the settings, so that the sums and the depth checks run side by side.
    // The settings change only while the peer is disabled.
    assign tokens_limit = {1'b0, bucket_size[8*p +: 8], 4'd0};

    // These follow the settings in every cycle, the settings' reset included,
    // so they need no reset of their own.
    always_ff @(posedge clk) begin
      rate_less_token <= {5'd0, bucket_rate[8*p +: 8]} - 13'd16;
      keep_bound      <= $signed({1'b0, tokens_limit}) - $signed({6'd0, bucket_rate[8*p +: 8]});
      take_bound      <= $signed({1'b0, tokens_limit}) - $signed({6'd0, bucket_rate[8*p +: 8]}) + 14'sd16;
    end

    assign tokens_keep  = tokens + {5'd0, bucket_rate[8*p +: 8]};
    assign tokens_take  = tokens + rate_less_token;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tokens <= 13'd0;
      end else if (release_now) begin
        tokens <= ($signed({1'b0, tokens}) > take_bound) ? tokens_limit : tokens_take;
      end else begin
        tokens <= ($signed({1'b0, tokens}) > keep_bound) ? tokens_limit : tokens_keep;
      end
    end

    // S2M running count and balance
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s2m_credit_pulse <= 1'b0;
        sweep_pulse      <= 1'b0;
      end else begin
        s2m_credit_pulse <= cxl_s2m_credit[p];
        sweep_pulse      <= sweep_response[p];
      end
    end

    // Flits of an accepted data frame, zero in every other cycle
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        accepted_flits <= 5'd0;
      end else begin
        accepted_flits <= accept_data ? decide_flits : 5'd0;
      end
    end

    // The credit for a generated CmpErr is the first one returned at or after it.
    // withheld_any is withheld != 0, registered from the counter's next state,
    // so that the count's increment does not wait for a compare of ten bits.
    assign withhold     = sweep_pulse || withheld_any;
    assign count_credit = s2m_credit_pulse && !withhold;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        withheld     <= 10'd0;
        withheld_any <= 1'b0;
      end else if (sweep_pulse && !s2m_credit_pulse && withheld != 10'h3FF) begin
        withheld     <= withheld + 10'd1;
        withheld_any <= 1'b1;
      end else if (!sweep_pulse && s2m_credit_pulse && withheld != 10'd0) begin
        withheld     <= withheld - 10'd1;
        withheld_any <= (withheld != 10'd1);
      end
    end

    // Running count by nibbles. A flag for each of the lower nibbles holds
    // whether it is all ones, so the carry of a credit into a nibble is an AND
    // of flags. Synthesis maps the count's increment for area as a ripple of
    // 16 stages, which placed as 22 levels behind the credit decision.
    assign count_carry = {&count_nibble_full, &count_nibble_full[1:0], count_nibble_full[0], 1'b1};

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        count_plus_one[4*k +: 4] = s2m_credit_count[16*p + 4*k +: 4] + {3'd0, count_carry[k]};
      end
    end

    assign count_next = count_credit ? count_plus_one : s2m_credit_count[16*p +: 16];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s2m_credit_count[16*p +: 16]   <= 16'd0;
        count_nibble_full              <= 3'd0;
        s2m_credit_balance[16*p +: 16] <= 16'd0;
      end else begin
        s2m_credit_count[16*p +: 16]   <= count_next;
        for (int k = 0; k < 3; k++) begin
          count_nibble_full[k] <= (count_next[4*k +: 4] == 4'hF);
        end
        s2m_credit_balance[16*p +: 16] <= s2m_credit_balance[16*p +: 16] + {15'd0, count_credit} -
                                          {11'd0, accepted_flits};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_credit_error <= 1'b0;
    end else begin
      event_credit_error <= (credit_error != '0);
    end
  end

endmodule
