// ============================================================================
// ctb_rx_unpacker.sv  Sequence check, frame buffer read and flit merge
// ============================================================================

module ctb_rx_unpacker #(
  parameter int PEERS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Link state
  input  logic [PEERS-1:0]     peer_active,
  input  logic [PEERS*8-1:0]   local_session,
  input  logic [PEERS*8-1:0]   remote_session,

  // Committed tunnel frames
  input  logic                 rx_header_valid,
  input  logic [2:0]           rx_header_peer,
  input  logic [3:0]           rx_header_type,
  input  logic [15:0]          rx_header_sequence,
  input  logic [15:0]          rx_header_ack,
  input  logic                 rx_header_nak,
  input  logic [7:0]           rx_header_session,
  input  logic [7:0]           rx_header_echo,
  input  logic [7:0]           frame_start_pointer,
  input  logic [2:0]           frame_start_segment,
  input  logic [4:0]           frame_flit_count,
  input  logic                 frame_flit_mode,

  // Acknowledgments and sequence state
  output logic                 rx_ack_valid,
  output logic [2:0]           rx_ack_peer,
  output logic [15:0]          rx_ack_sequence,
  output logic                 rx_ack_nak,
  output logic [PEERS*16-1:0]  rx_expected_sequence,
  output logic [PEERS-1:0]     rx_nak_request,
  output logic                 rx_data_accepted,
  output logic                 rx_flow_accepted,
  output logic                 event_rx_sequence,

  // Ring space to the writer
  output logic [7:0]           frame_free_pointer,
  output logic                 descriptor_room,

  // Frame buffer read port
  output logic                 frame_read_request,
  output logic [6:0]           frame_read_address,
  output logic                 frame_read_cancel,
  input  logic                 frame_read_taken,
  input  logic [511:0]         frame_read_data_even,
  input  logic [511:0]         frame_read_data_odd,

  // Pipeline hold from the restore unit
  input  logic                 pipeline_hold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 pipeline_hold_next,
  /* verilator lint_on UNUSEDSIGNAL */

  // Merged west beat and its tag
  output logic                 merge_valid,
  output logic [511:0]         merge_data,
  output logic                 merge_last,
  output logic [2:0]           merge_peer,
  output logic                 merge_flit_start,
  output logic [3:0]           merge_word,
  output logic                 tag_valid,
  output logic [15:0]          tag_value
);

  localparam int DEPTH = 16;

  // One frame waiting to be read, or a dropped frame whose beats are freed
  typedef struct packed {
    logic [7:0] first;
    logic [2:0] shift;
    logic       mode;
    logic [2:0] peer;
    logic [4:0] west_last;
    logic       flush;
    logic       skip;
  } descriptor_t;

  // ==========================================================================
  // Sequence and session check
  // ==========================================================================

  logic [7:0]       active_table;
  logic [63:0]      local_table;
  logic [63:0]      remote_table;
  logic [127:0]     expected_table;
  logic [15:0]      expected [PEERS];
  logic [PEERS-1:0] nak_sent;
  logic [7:0]       nak_table;

  always_comb begin
    expected_table = '0;
    for (int p = 0; p < PEERS; p++) begin
      expected_table[16*p +: 16] = expected[p];
    end
  end

  assign active_table = 8'(peer_active);
  assign nak_table    = 8'(nak_sent);
  assign local_table  = 64'(local_session);
  assign remote_table = 64'(remote_session);

  logic check_sessions;
  logic check_up;
  logic check_link;
  logic check_in_sequence;
  logic check_data;
  logic check_ack;
  logic check_init;
  logic check_origin;
  logic check_accept;
  logic check_report;
  logic check_drop;
  logic check_nak;

  assign check_data        = rx_header_type == 4'd0;
  assign check_ack         = rx_header_type == 4'd1;
  assign check_init        = rx_header_type == 4'd2;
  // A data or acknowledgment frame of the recorded session that echoes the
  // local one is taken while the peer is Initializing as well, because it
  // moves the peer to Up. A peer session is recorded only while the peer is
  // Initializing or Up, and the local session of a flush is echoed by no
  // frame before the flush ends, so no link state is needed here.
  assign check_sessions    = remote_table[8*rx_header_peer +: 8] == rx_header_session
                          && local_table[8*rx_header_peer +: 8] == rx_header_echo;
  assign check_up          = active_table[rx_header_peer] && check_sessions;
  assign check_link        = check_sessions
                          && (active_table[rx_header_peer] || remote_table[8*rx_header_peer +: 8] != 8'd0);
  assign check_in_sequence = expected_table[16*rx_header_peer +: 16] == rx_header_sequence;
  assign check_accept      = rx_header_valid && check_data && check_link && check_in_sequence;
  assign check_report      = rx_header_valid && (check_data || check_ack) && check_link;
  assign check_drop        = rx_header_valid && (check_data || check_ack) && !(check_link && (check_ack || check_in_sequence));
  assign check_nak         = rx_header_valid && check_data && check_up && !check_in_sequence
                          && !nak_table[rx_header_peer];

  // An initialization frame sets the origin only while the peer is not Up. A
  // repeat of the recorded session is ignored, and a restart frame flushes
  // the peer, whose next initialization frame then gives the origin.
  assign check_origin      = rx_header_valid && check_init && !active_table[rx_header_peer];

  // The number after the expected one is kept in a register of its own, so
  // an accepted frame moves the expected number without an adder behind the check.
  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    logic        this_peer;
    logic [15:0] expected_after;

    assign this_peer = rx_header_peer == 3'(p);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        expected[p]    <= '0;
        expected_after <= 16'd1;
        nak_sent[p]    <= 1'b0;
      end else if (this_peer) begin
        if (check_origin) begin
          expected[p]    <= rx_header_sequence;
          expected_after <= rx_header_sequence + 16'd1;
          nak_sent[p]    <= 1'b0;
        end else if (check_accept) begin
          expected[p]    <= expected_after;
          expected_after <= expected_after + 16'd1;
          nak_sent[p]    <= 1'b0;
        end else if (check_nak) begin
          nak_sent[p] <= 1'b1;
        end
      end
    end

    assign rx_expected_sequence[16*p +: 16] = expected[p];
  end

  // A NAK stays requested until the expected value moves on
  assign rx_nak_request = nak_sent;

  // The scheduler counts a frame's flits against the S2M balance, and takes
  // its M2S credits and the move to Up, on these decisions alone, so that
  // both units treat every frame alike.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_ack_valid      <= 1'b0;
      rx_data_accepted  <= 1'b0;
      rx_flow_accepted  <= 1'b0;
      event_rx_sequence <= 1'b0;
    end else begin
      rx_ack_valid      <= check_report;
      rx_data_accepted  <= check_accept;
      rx_flow_accepted  <= check_report && (check_ack || check_in_sequence);
      event_rx_sequence <= check_drop;
    end
  end

  // The fields are taken only with rx_ack_valid, so they load on every header
  always_ff @(posedge clk) begin
    if (rx_header_valid) begin
      rx_ack_peer     <= rx_header_peer;
      rx_ack_sequence <= rx_header_ack;
      rx_ack_nak      <= rx_header_nak;
    end
  end

  // ==========================================================================
  // Descriptor of the checked frame
  // ==========================================================================

  // The payload starts at byte (8s + 30) mod 64, which is 8 * shift + 6 of
  // its first beat. A payload of 256-byte flits always takes one buffer beat
  // more than its west beats. A payload of n 68-byte flits takes as many
  // buffer beats as west beats when 4n + 8 * shift + 6 is at most 64, and its
  // last west beat is then flushed without a read.
  descriptor_t checked;
  logic [6:0]  checked_tail;
  logic        checked_short;

  assign checked.first     = frame_start_pointer + 8'(frame_start_segment >= 3'd5);
  assign checked.shift     = frame_start_segment + 3'd3;
  assign checked.mode      = frame_flit_mode;
  assign checked.peer      = rx_header_peer;
  assign checked.west_last = frame_flit_mode ? {frame_flit_count[2:0] - 3'd1, 2'd3} : frame_flit_count;
  assign checked_tail      = {frame_flit_count, 2'd0} + {1'b0, checked.shift, 3'd6};
  assign checked_short     = !frame_flit_mode && checked_tail <= 7'd64;
  assign checked.flush     = checked_short;
  assign checked.skip      = !check_accept;

  descriptor_t incoming;
  logic        incoming_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= rx_header_valid && check_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_header_valid && check_data) begin
      incoming <= checked;
    end
  end

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // A frame committed in this cycle reaches the queue three cycles later,
  // with two more frames ahead of it in the check and descriptor registers.
  // The room flag is a register, so the writer sees no logic of this unit.
  descriptor_t queue [DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  descriptor_t head;
  logic        queue_any;

  // The count, the room flag and the any flag are formed for a push alone, a
  // pop alone and neither, and the push and pop of the sequencer select last.
  logic [4:0] queue_count_up;
  logic [4:0] queue_count_down;
  logic       queue_up;
  logic       queue_down;

  assign queue_count_up   = queue_count + 5'd1;
  assign queue_count_down = queue_count - 5'd1;
  assign queue_up         = queue_push && !queue_pop;
  assign queue_down       = queue_pop && !queue_push;

  always_comb begin
    if (queue_up) begin
      queue_count_next = queue_count_up;
    end else if (queue_down) begin
      queue_count_next = queue_count_down;
    end else begin
      queue_count_next = queue_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_count     <= '0;
      queue_any       <= 1'b0;
      descriptor_room <= 1'b1;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count_next;
      if (queue_up) begin
        queue_any       <= 1'b1;
        descriptor_room <= queue_count <= 5'(DEPTH - 4);
      end else if (queue_down) begin
        queue_any       <= queue_count >= 5'd2;
        descriptor_room <= queue_count <= 5'(DEPTH - 2);
      end else begin
        queue_any       <= queue_count != 5'd0;
        descriptor_room <= queue_count <= 5'(DEPTH - 3);
      end
    end
  end

  // A descriptor that is not pushed is written past the last entry, where
  // nothing reads it, so the write needs no decision of the read sequencer.
  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      queue[queue_tail] <= incoming;
    end
  end

  // The head entry is held in a register of its own, so the read sequencer
  // sees no queue select. After a pop it takes the next entry, or the one
  // pushed in the same cycle when that is the only one left.
  logic [3:0] queue_second;

  assign queue_second = queue_head + 4'd1;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head <= queue_count >= 5'd2 ? queue[queue_second] : incoming;
    end else if (!queue_any && queue_push) begin
      head <= incoming;
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // Each slot reads at most one beat and emits at most one west beat. West
  // beat k merges payload beats k and k+1, in the slot that reads beat k+1.
  // When a frame's payload ends in its last west beat's own buffer beat, that
  // west beat is flushed alone, in the slot that reads the next frame's first
  // beat where possible. A first beat shared with the frame read last is
  // still in the merge stage and is not read again.
  logic        current_active;
  descriptor_t current;
  logic [7:0]  current_last;
  logic [7:0]  current_address;
  logic [4:0]  current_left;
  logic [4:0]  current_emit;
  logic        flush_pending;
  logic [2:0]  flush_shift;
  logic [2:0]  flush_peer;
  logic        last_read_valid;
  logic [7:0]  last_read_pointer;
  logic [7:0]  free_pointer;

  descriptor_t next_frame;
  logic        next_valid;

  assign next_frame = queue_any ? head : incoming;

  // Reads after the first one, and the frame's last buffer beat
  logic [4:0] next_more;
  logic [7:0] next_last;

  assign next_more = next_frame.west_last + 5'(!next_frame.flush);
  assign next_last = next_frame.first + 8'(next_more);
  assign next_valid = queue_any ? !head.skip : incoming_valid && !incoming.skip;

  logic       reuse_first;
  logic       slot_first;
  logic       slot_continue;
  logic       slot_frame;
  logic       slot_exists;
  logic [7:0] slot_address;
  logic [4:0] slot_left;
  logic [4:0] slot_emit;
  logic       slot_last_read;
  logic       slot_emit_last;
  logic       slot_flit;
  descriptor_t slot;

  assign reuse_first    = last_read_valid && next_frame.first == last_read_pointer;
  assign slot_first     = !current_active && next_valid && !reuse_first;
  assign slot_continue  = !flush_pending && (current_active || (next_valid && reuse_first));
  assign slot_frame     = slot_first || slot_continue;
  assign slot_exists    = slot_frame || flush_pending;
  assign slot           = current_active ? current : next_frame;

  always_comb begin
    if (current_active) begin
      slot_address = current_address;
      slot_left    = current_left;
      slot_emit    = current_emit;
    end else if (reuse_first) begin
      slot_address = next_frame.first + 8'd1;
      slot_left    = next_more - 5'd1;
      slot_emit    = 5'd0;
    end else begin
      slot_address = next_frame.first;
      slot_left    = next_more;
      slot_emit    = 5'd0;
    end
  end

  assign slot_last_read = slot_left == 5'd0;
  assign slot_emit_last = slot_emit == slot.west_last;
  assign slot_flit      = slot.mode ? slot_emit[1:0] == 2'd0 : !slot_emit_last;

  // Read slot stage
  logic       a_valid;
  logic       a_read;
  logic [6:0] a_address;
  logic       a_emit;
  logic [2:0] a_shift;
  logic       a_last;
  logic [2:0] a_peer;
  logic       a_flit;
  logic [3:0] a_word;
  logic       a_done;
  logic       a_advance;
  logic       issue;
  logic       issue_frame;

  // The hold is a register of the restore unit. A read issued in the cycle
  // before the hold rises lands in the second capture register.
  assign a_done      = a_valid && (!a_read || frame_read_taken) && !pipeline_hold;
  assign a_advance   = !a_valid || a_done;
  assign issue       = a_advance && slot_exists;
  assign issue_frame = a_advance && slot_frame;

  assign frame_read_request = a_valid && a_read;
  assign frame_read_address = a_address;
  assign frame_read_cancel  = pipeline_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
    end else if (a_advance) begin
      a_valid <= slot_exists;
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance) begin
      a_read    <= slot_frame;
      a_address <= slot_address[6:0];
      if (flush_pending) begin
        a_emit  <= 1'b1;
        a_shift <= flush_shift;
        a_last  <= 1'b1;
        a_peer  <= flush_peer;
        a_flit  <= 1'b0;
        a_word  <= '0;
      end else begin
        a_emit  <= !slot_first;
        a_shift <= slot.shift;
        a_last  <= slot_emit_last;
        a_peer  <= slot.peer;
        a_flit  <= slot_flit;
        a_word  <= slot.mode ? 4'd0 : slot_emit[3:0];
      end
    end
  end

  // Skipped frames free their beats in order, once no read is waiting
  logic skip_pop;
  logic skip_direct;

  assign skip_pop    = !current_active && queue_any && head.skip && a_advance;
  assign skip_direct = !current_active && !queue_any && incoming_valid && incoming.skip && a_advance;
  assign queue_pop   = skip_pop || (issue_frame && !current_active && queue_any);
  assign queue_push  = incoming_valid && !skip_direct && !(issue_frame && !current_active && !queue_any);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_active  <= 1'b0;
      flush_pending   <= 1'b0;
      last_read_valid <= 1'b0;
      free_pointer    <= 8'hFF;
    end else begin
      if (issue && flush_pending) begin
        flush_pending <= 1'b0;
      end
      if (issue_frame) begin
        last_read_valid <= 1'b1;
        current_active  <= !slot_last_read;
        if (slot_last_read) begin
          free_pointer  <= current_active ? current_last : next_last;
          flush_pending <= slot.flush;
        end
      end else if (skip_pop || skip_direct) begin
        free_pointer    <= next_last;
        last_read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_frame) begin
      current           <= slot;
      current_last      <= current_active ? current_last : next_last;
      current_address   <= slot_address + 8'd1;
      current_left      <= slot_left - 5'd1;
      current_emit      <= slot_first ? 5'd0 : slot_emit + 5'd1;
      last_read_pointer <= slot_address;
      flush_shift       <= slot.shift;
      flush_peer        <= slot.peer;
    end
  end

  assign frame_free_pointer = free_pointer;

  // ==========================================================================
  // Macro read and capture
  // ==========================================================================

  typedef struct packed {
    logic       read;
    logic       emit;
    logic [2:0] shift;
    logic       last;
    logic [2:0] peer;
    logic       flit;
    logic [3:0] word;
  } slot_info_t;

  logic       r1_valid;
  logic       r1_bank;
  slot_info_t r1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= a_done;
    end
  end

  always_ff @(posedge clk) begin
    r1_bank <= a_address[0];
    r1      <= '{read: a_read, emit: a_emit, shift: a_shift, last: a_last,
                 peer: a_peer, flit: a_flit, word: a_word};
  end

  // The capture stage moves with the stages behind it. A slot that arrives
  // while they hold waits in the second capture register, which the read
  // stage cannot fill again before the hold falls.
  logic         c_valid;
  slot_info_t   c;
  logic [511:0] c_data;
  logic         c2_valid;
  slot_info_t   c2;
  logic [511:0] c2_data;
  logic [511:0] read_beat;
  logic         c_load;
  logic         c_load_data;
  logic         c2_load;
  logic         c_clock;
  logic         c2_clock;

  assign read_beat   = r1_bank ? frame_read_data_odd : frame_read_data_even;
  assign c_load      = !pipeline_hold;
  assign c_load_data = c_load && (c2_valid ? c2.read : r1_valid && r1.read);
  assign c2_load     = pipeline_hold && r1_valid;

  ctb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (c_load_data),
    .test_enable (scan_en),
    .gated_clk   (c_clock)
  );

  ctb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (c2_load && r1.read),
    .test_enable (scan_en),
    .gated_clk   (c2_clock)
  );

  always_ff @(posedge c_clock) begin
    c_data <= c2_valid ? c2_data : read_beat;
  end

  always_ff @(posedge c2_clock) begin
    c2_data <= read_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid  <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      if (c_load) begin
        c_valid  <= c2_valid || r1_valid;
        c2_valid <= 1'b0;
      end else if (c2_load) begin
        c2_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_load) begin
      c <= c2_valid ? c2 : r1;
    end
    if (c2_load) begin
      c2 <= r1;
    end
  end

  // ==========================================================================
  // Rotate and merge
  // ==========================================================================

  // West byte j of the merged beat is byte j + 8 * shift of the window, which
  // starts at byte 6 of the previous beat and ends with the current beat.
  // A payload never starts below byte 6, so bytes 0 to 5 are not kept.
  logic [511:48] p_data;
  logic [975:0]  pair_window;
  logic [511:0]  merged;
  logic          p_clock;
  logic          m_clock;

  assign pair_window = {c_data, p_data};
  assign merged      = 512'(pair_window >> (64 * c.shift));

  // Flit header word of the merged beat: H in its byte 0, the tag in bytes 2 and 3
  logic [16:0] header_word [32];
  logic [4:0]  header_position;
  logic [16:0] header_selected;

  for (genvar q = 0; q < 32; q++) begin : g_header_word
    if (q < 30) begin : g_word
      assign header_word[q] = {pair_window[32*q+24 +: 8], pair_window[32*q+16 +: 8], pair_window[32*q]};
    end else begin : g_none
      assign header_word[q] = '0;
    end
  end

  assign header_position = {1'b0, c.shift, 1'b0} + {1'b0, c.word};
  assign header_selected = header_word[header_position];

  ctb_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (c_valid && c.read && !pipeline_hold),
    .test_enable (scan_en),
    .gated_clk   (p_clock)
  );

  ctb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (c_valid && c.emit && !pipeline_hold),
    .test_enable (scan_en),
    .gated_clk   (m_clock)
  );

  always_ff @(posedge p_clock) begin
    p_data <= c_data[511:48];
  end

  always_ff @(posedge m_clock) begin
    merge_data <= merged;
  end

  // Merge and tag registers; the tag register is placed at the tracker
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      tag_valid   <= 1'b0;
    end else if (!pipeline_hold) begin
      merge_valid <= c_valid && c.emit;
      tag_valid   <= c_valid && c.emit && c.flit && header_selected[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!pipeline_hold) begin
      merge_last       <= c.last;
      merge_peer       <= c.peer;
      merge_flit_start <= c.flit;
      merge_word       <= c.word;
      tag_value        <= header_selected[16:1];
    end
  end

endmodule
