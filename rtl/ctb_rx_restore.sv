// ============================================================================
// ctb_rx_restore.sv  Tracker read, tag restore and west S2M output
// ============================================================================

module ctb_rx_restore #(
  parameter int PEERS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Merged west beat and its tag
  input  logic                 merge_valid,
  input  logic [511:0]         merge_data,
  input  logic                 merge_last,
  input  logic [2:0]           merge_peer,
  input  logic                 merge_flit_start,
  input  logic [3:0]           merge_word,
  input  logic                 tag_valid,
  input  logic [15:0]          tag_value,
  output logic                 pipeline_hold,
  output logic                 pipeline_hold_next,

  // Link control and configuration
  input  logic [PEERS-1:0]     peer_flush,
  input  logic [PEERS-1:0]     peer_flit_mode,
  output logic [PEERS-1:0]     allocation_hold,

  // Tracker and tags
  input  logic                 tracker_write_valid,
  input  logic [8:0]           tracker_write_tag,
  input  logic [63:0]          tracker_write_entry,
  input  logic [511:0]         tag_taken,
  input  logic [3:0]           prefetch_valid,
  input  logic [35:0]          prefetch_tags,
  input  logic [15:0]          timestamp,
  output logic                 tag_return_valid,
  output logic [8:0]           tag_return_tag,
  output logic                 tag_quarantine_valid,
  output logic [8:0]           tag_quarantine_tag,
  input  logic                 error_request_valid,
  input  logic [8:0]           error_request_tag,
  output logic                 error_request_ready,

  // West S2M port
  output logic                 cxl_s2m_valid,
  input  logic                 cxl_s2m_ready,
  output logic [511:0]         cxl_s2m_data,
  output logic [2:0]           cxl_s2m_peer,
  output logic                 cxl_s2m_last,

  // Reports
  output logic [PEERS-1:0]     sweep_response,
  output logic [PEERS-1:0]     rx_flit_forwarded,
  output logic                 latency_valid,
  output logic [2:0]           latency_peer,
  output logic [15:0]          latency_cycles,
  output logic                 event_response_drop
);

  // Tracker entry fields used here
  typedef struct packed {
    logic [15:0] stamp;
    logic [2:0]  peer;
    logic [15:0] original;
  } entry_t;

  logic [7:0] mode_table;
  assign mode_table = 8'(peer_flit_mode);

  // ==========================================================================
  // Pipeline hold
  // ==========================================================================

  // The pipeline behind the output holds while the skid register is full,
  // and for one cycle when the tracker read port is taken from it.
  logic s_valid;
  logic steal;
  logic freeze;

  assign freeze        = s_valid || steal;
  assign pipeline_hold = freeze;

  // A copy of the hold for the tracker read port, loaded in every cycle with
  // the hold's next value, so the read enables do not share the hold's load
  // towards the unpacker.
  logic read_hold;

  // ==========================================================================
  // Tracker read port
  // ==========================================================================

  logic        aux_busy;
  logic        aux_error;
  logic [8:0]  aux_tag;
  logic        aux_ok;
  logic        pending_valid;
  logic [8:0]  pending_tag;
  logic        error_return_valid;
  logic [8:0]  error_return_tag;
  logic [9:0]  sweep_remaining;
  logic [8:0]  sweep_index;
  logic        sweep_active;

  logic        completion_read;
  logic        aux_free;
  logic        error_clash;
  logic        error_go;
  logic        sweep_go;
  logic        read_any;
  logic [8:0]  read_tag;
  logic [8:0]  aux_read_tag;

  assign aux_read_tag = error_request_valid ? error_request_tag : sweep_index;

  assign sweep_active        = sweep_remaining != 10'd0;
  assign completion_read     = merge_valid && tag_valid && !read_hold;
  assign aux_free            = !aux_busy && !pending_valid && !completion_read;
  assign error_clash         = tracker_write_valid && tracker_write_tag == error_request_tag;
  assign error_request_ready = aux_free && !error_clash;
  assign error_go            = error_request_ready && error_request_valid;
  assign sweep_go            = aux_free && !error_request_valid && sweep_active;
  assign read_any            = completion_read || error_go || sweep_go;

  // Bank enables, formed for a completion and for the other read side by
  // side, with the completion's hold check selecting last
  logic       aux_idle;
  logic       aux_read_go;
  logic [3:0] completion_bank;
  logic [3:0] aux_bank;
  logic [3:0] read_bank;

  assign aux_idle    = !aux_busy && !pending_valid;
  assign aux_read_go = aux_idle && (error_request_valid ? !error_clash : sweep_active);

  for (genvar i = 0; i < 4; i++) begin : g_bank
    assign completion_bank[i] = tag_value[8:7] == 2'(i);
    assign aux_bank[i]        = aux_read_go && aux_read_tag[8:7] == 2'(i);
    assign read_bank[i]       = completion_read ? completion_bank[i] : aux_bank[i];
  end

  // An error request waits while it is valid, so the sweep reads only
  // when none is, and the other read takes the error tag whenever there is one.
  always_comb begin
    if (completion_read) begin
      read_tag = tag_value[8:0];
    end else begin
      read_tag = aux_read_tag;
    end
  end

  // The channel, opcode and upper entry bits are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tracker_data [4];
  /* verilator lint_on UNUSEDSIGNAL */

  // Flush epoch of each peer, stored in bits 45:40 of every entry written.
  // The sweep completes only entries of another epoch than their peer's, so
  // a peer that is Up again before the walk ends keeps its new requests. A
  // flush advances the epoch only when an entry was written with it, so
  // flushes without new requests between them use no epochs. The epochs that
  // entries may still hold run from the peer's epoch at the end of the last
  // walk up to its current one. A flush that would wrap onto the oldest of
  // them advances nothing and marks the peer spent. The walk then completes
  // every entry of the peer, and the remap holds the peer's tracked requests
  // at the tag allocation, so no entry is written with an epoch that an older
  // entry still holds. The mark clears when the walk ends, or once the walk
  // has read 513 entries since the mark, whatever flushes restarted it. The
  // extra read covers an entry that was allocated in the marking cycle and is
  // written one cycle later, alongside the first counted read.
  localparam logic [9:0] SPENT_WALK_READS = 10'd513;

  logic [5:0]       flush_epoch [PEERS];
  logic [5:0]       walk_epoch [PEERS];
  logic [PEERS-1:0] epoch_used;
  logic [PEERS-1:0] epoch_written;
  logic [PEERS-1:0] epoch_spent;
  logic [9:0]       spent_reads [PEERS];
  logic [PEERS-1:0] spent_walked;
  logic [47:0]      epoch_table;
  logic [7:0]       spent_table;
  logic [63:0]      stored_entry;
  logic             walk_done;

  always_comb begin
    epoch_table = '0;
    for (int p = 0; p < PEERS; p++) begin
      epoch_table[6*p +: 6] = flush_epoch[p];
    end
  end

  assign spent_table     = 8'(epoch_spent);
  assign allocation_hold = epoch_spent;

  for (genvar p = 0; p < PEERS; p++) begin : g_epoch
    assign epoch_written[p] = tracker_write_valid && tracker_write_entry[18:16] == 3'(p);

    // Walk reads since the mark, the last one's claim made
    assign spent_walked[p] = spent_reads[p] == SPENT_WALK_READS && !aux_busy;

    always_ff @(posedge clk) begin
      if (!reset_n || !epoch_spent[p]) begin
        spent_reads[p] <= '0;
      end else if (sweep_go && spent_reads[p] != SPENT_WALK_READS) begin
        spent_reads[p] <= spent_reads[p] + 10'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        flush_epoch[p] <= '0;
        walk_epoch[p]  <= '0;
        epoch_used[p]  <= 1'b0;
        epoch_spent[p] <= 1'b0;
      end else if (peer_flush[p]) begin
        if (epoch_used[p] || epoch_written[p]) begin
          if (flush_epoch[p] + 6'd1 == walk_epoch[p]) begin
            epoch_spent[p] <= 1'b1;
          end else begin
            flush_epoch[p] <= flush_epoch[p] + 6'd1;
            epoch_used[p]  <= 1'b0;
          end
        end
      end else begin
        if (epoch_written[p]) begin
          epoch_used[p] <= 1'b1;
        end
        if (walk_done || spent_walked[p]) begin
          walk_epoch[p]  <= flush_epoch[p];
          epoch_spent[p] <= 1'b0;
        end
      end
    end
  end

  assign stored_entry = {tracker_write_entry[63:46],
                         epoch_table[6*tracker_write_entry[18:16] +: 6],
                         tracker_write_entry[39:0]};

  for (genvar i = 0; i < 4; i++) begin : g_tracker
    ctb_rf_tracker u_tracker (
      .clk           (clk),
      .read_enable   (read_bank[i]),
      .read_address  (read_tag[6:0]),
      .read_data     (tracker_data[i]),
      .write_enable  (tracker_write_valid && tracker_write_tag[8:7] == 2'(i)),
      .write_address (tracker_write_tag[6:0]),
      .write_data    (stored_entry)
    );
  end

  // Tags freed by this unit reach tag_taken one cycle after they leave
  // on tag_return or tag_quarantine, so those, the claimed tag and the tag
  // of a sent CmpErr that waits to return count as free.
  function automatic logic freed(input logic [8:0] tag,
                                 input logic return_valid, input logic [8:0] return_tag,
                                 input logic quarantine_valid, input logic [8:0] quarantine_tag,
                                 input logic claim_valid, input logic [8:0] claim_tag,
                                 input logic waiting_valid, input logic [8:0] waiting_tag);
    return (return_valid && return_tag == tag)
        || (quarantine_valid && quarantine_tag == tag)
        || (claim_valid && claim_tag == tag)
        || (waiting_valid && waiting_tag == tag);
  endfunction

  // A taken tag that still waits in the remap's prefetch queue is free
  function automatic logic allocated(input logic [8:0] tag);
    logic match;
    match = 1'b0;
    for (int i = 0; i < 4; i++) begin
      match = match | (prefetch_valid[i] && prefetch_tags[9*i +: 9] == tag);
    end
    return tag_taken[tag] && !match;
  endfunction

  // The completion, the error request and the sweep are each checked apart,
  // so neither the hold nor the error request's valid steers a lookup index.
  // An error request is read only when no tracker write meets its tag.
  logic       completion_ok;
  logic       error_read_ok;
  logic       sweep_read_ok;
  logic       aux_read_ok;
  logic [1:0] read_select;

  assign completion_ok = allocated(tag_value[8:0])
                      && !(tracker_write_valid && tracker_write_tag == tag_value[8:0])
                      && !freed(tag_value[8:0], tag_return_valid, tag_return_tag,
                                tag_quarantine_valid, tag_quarantine_tag, pending_valid, pending_tag,
                            error_return_valid, error_return_tag);
  assign error_read_ok = allocated(error_request_tag)
                      && !freed(error_request_tag, tag_return_valid, tag_return_tag,
                                tag_quarantine_valid, tag_quarantine_tag, pending_valid, pending_tag,
                            error_return_valid, error_return_tag);
  assign sweep_read_ok = allocated(sweep_index)
                      && !(tracker_write_valid && tracker_write_tag == sweep_index)
                      && !freed(sweep_index, tag_return_valid, tag_return_tag,
                                tag_quarantine_valid, tag_quarantine_tag, pending_valid, pending_tag,
                            error_return_valid, error_return_tag);
  assign aux_read_ok   = error_request_valid ? error_read_ok : sweep_read_ok;

  always_ff @(posedge clk) begin
    if (read_any) begin
      read_select <= read_tag[8:7];
    end
  end

  entry_t read_entry;
  assign read_entry.original = tracker_data[read_select][15:0];
  assign read_entry.peer     = tracker_data[read_select][18:16];
  assign read_entry.stamp    = tracker_data[read_select][39:24];

  // ==========================================================================
  // Tag rewrite stage
  // ==========================================================================

  logic         h_valid;
  logic [511:0] h_data;
  logic         h_last;
  logic [2:0]   h_peer;
  logic         h_flit;
  logic [3:0]   h_word;
  logic         h_completion;
  logic [8:0]   h_tag;
  logic         h_ok;
  logic         h_fresh;
  logic         h_killed;
  entry_t       h_entry;
  entry_t       h_entry_held;
  logic         h_clock;

  ctb_clock_gate u_rewrite_gate (
    .clk         (clk),
    .enable      (merge_valid && !freeze),
    .test_enable (scan_en),
    .gated_clk   (h_clock)
  );

  always_ff @(posedge h_clock) begin
    h_data <= merge_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      h_valid <= 1'b0;
      h_fresh <= 1'b0;
    end else begin
      h_fresh <= completion_read;
      if (!freeze) begin
        h_valid <= merge_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      h_last       <= merge_last;
      h_peer       <= merge_peer;
      h_flit       <= merge_flit_start;
      h_word       <= merge_word;
      h_completion <= tag_valid;
      h_tag        <= tag_value[8:0];
      h_ok         <= completion_ok && tag_value[15:9] == 7'd0;
    end
  end

  // The entry is read once; a beat held in this stage keeps its copy
  assign h_entry = h_fresh ? read_entry : h_entry_held;

  always_ff @(posedge clk) begin
    h_entry_held <= h_entry;
  end

  logic [PEERS-1:0] sweep_mask;
  logic [7:0]       sweep_table;

  assign sweep_table = 8'(sweep_mask);

  // Checks on the read entry are made on each macro's output and then
  // selected, to keep the macro read path short.
  logic [3:0] peer_matches;
  logic [3:0] sweep_claims;
  logic       read_peer_match;
  logic       read_sweep_claim;

  for (genvar i = 0; i < 4; i++) begin : g_entry_check
    assign peer_matches[i] = tracker_data[i][18:16] == h_peer;
    assign sweep_claims[i] = sweep_table[tracker_data[i][18:16]]
                          && (tracker_data[i][45:40] != epoch_table[6*tracker_data[i][18:16] +: 6]
                              || spent_table[tracker_data[i][18:16]]);
  end

  assign read_peer_match  = peer_matches[read_select];
  assign read_sweep_claim = sweep_claims[read_select];

  logic h_kill_now;
  logic h_peer_match;
  logic h_restore;
  logic h_drop;
  logic h_leave;

  assign h_kill_now = h_killed
                   || freed(h_tag, tag_return_valid, tag_return_tag,
                            tag_quarantine_valid, tag_quarantine_tag, pending_valid, pending_tag,
                            error_return_valid, error_return_tag);
  assign h_peer_match = h_fresh ? read_peer_match : h_entry_held.peer == h_peer;
  assign h_restore  = h_valid && h_completion && h_ok && !h_kill_now && h_peer_match;
  assign h_drop     = h_valid && h_completion && !h_restore;
  assign h_leave    = h_valid && !freeze;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      h_killed <= 1'b0;
    end else begin
      h_killed <= h_kill_now;
    end
  end

  // Restored tag, or a null flit in place of a completion that is not ours.
  // The word selects are formed before the peer match joins them, so the
  // match drives 32 word selects and not the rewrite of every bit.
  logic [511:0] rewritten;
  logic         restore_base;
  logic [15:0]  word_base;
  logic [15:0]  word_completion;
  logic [15:0]  word_restore;
  logic [15:0]  word_drop;

  assign restore_base = h_valid && h_completion && h_ok && !h_kill_now;

  for (genvar w = 0; w < 16; w++) begin : g_word
    assign word_base[w]       = h_word == 4'(w) && restore_base;
    assign word_completion[w] = h_word == 4'(w) && h_valid && h_completion;
    assign word_restore[w]    = word_base[w] && h_peer_match;
    assign word_drop[w]       = word_completion[w] && !word_restore[w];
  end

  always_comb begin
    rewritten = h_data;
    for (int w = 0; w < 16; w++) begin
      if (word_restore[w]) begin
        rewritten[32*w+16 +: 16] = h_entry.original;
      end
      if (word_drop[w]) begin
        rewritten[32*w +: 2] = 2'b10;
      end
    end
  end

  // ==========================================================================
  // Sweep and error requests
  // ==========================================================================

  logic             aux_decline;
  logic             aux_claim;

  // A completion that will restore the same tag wins over a sweep or error
  assign aux_decline = freed(aux_tag, tag_return_valid, tag_return_tag,
                             tag_quarantine_valid, tag_quarantine_tag, 1'b0, 9'd0,
                             error_return_valid, error_return_tag)
                    || (h_restore && h_tag == aux_tag);
  assign aux_claim   = aux_busy && aux_ok && !aux_decline
                    && (aux_error || read_sweep_claim);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aux_busy <= 1'b0;
    end else begin
      aux_busy <= error_go || sweep_go;
    end
  end

  always_ff @(posedge clk) begin
    aux_error <= error_go;
    aux_tag   <= aux_read_tag;
    aux_ok    <= aux_read_ok;
  end

  // Each flush restarts a full walk that covers every peer being flushed
  assign walk_done = !sweep_active && !aux_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_mask      <= '0;
      sweep_index     <= '0;
      sweep_remaining <= '0;
    end else begin
      if (sweep_go) begin
        sweep_index <= sweep_index + 9'd1;
      end
      if (|peer_flush) begin
        sweep_mask      <= sweep_mask | peer_flush;
        sweep_remaining <= 10'd512;
      end else begin
        if (sweep_go) begin
          sweep_remaining <= sweep_remaining - 10'd1;
        end
        if (walk_done) begin
          sweep_mask <= '0;
        end
      end
    end
  end

  // Steal the read port after two cycles of waiting for it
  logic aux_wants;
  logic aux_blocked;
  logic aux_blocked_before;
  logic steal_next;

  assign aux_wants   = !aux_busy && !pending_valid && (error_request_valid || sweep_active);
  assign aux_blocked = aux_wants && completion_read;
  assign steal_next  = aux_blocked && aux_blocked_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aux_blocked_before <= 1'b0;
      steal              <= 1'b0;
    end else begin
      aux_blocked_before <= aux_blocked;
      steal              <= steal_next;
    end
  end

  // ==========================================================================
  // Generated CmpErr message
  // ==========================================================================

  logic        pending_error;
  logic [15:0] pending_original;
  logic [2:0]  pending_peer;
  logic        pending_mode;
  logic        pending_sent;
  logic        pending_done;
  logic        pending_free;
  logic [1:0]  insert_index;
  logic        insert_want;
  logic        insert_go;
  logic        insert_last;
  logic        error_return;
  logic        burst_open;
  logic        o_valid;
  logic        o_free;

  assign o_free       = !o_valid || cxl_s2m_ready;
  // A CmpErr message goes at the first burst boundary, ahead of a first beat
  // that waits in the skid register, so that back-to-back bursts that keep
  // the skid register full cannot hold it back.
  assign insert_want  = pending_valid && !pending_sent && (insert_index != 2'd0 || !burst_open);
  assign insert_go    = insert_want && o_free;
  assign insert_last  = insert_index == (pending_mode ? 2'd3 : 2'd1);

  // The tag of a sent error completion moves to a register of its own, where
  // it waits while restores take the tag return, so the next error request
  // is read at once.
  assign error_return = error_return_valid && !(h_leave && h_restore);
  assign pending_done = pending_sent || (insert_go && insert_last);
  assign pending_free = pending_done && (!pending_error || !error_return_valid || error_return);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid      <= 1'b0;
      pending_sent       <= 1'b0;
      insert_index       <= '0;
      error_return_valid <= 1'b0;
    end else begin
      if (aux_claim) begin
        pending_valid <= 1'b1;
        pending_sent  <= 1'b0;
      end else if (pending_valid && pending_free) begin
        pending_valid <= 1'b0;
        pending_sent  <= 1'b0;
      end else if (insert_go && insert_last) begin
        pending_sent <= 1'b1;
      end
      if (insert_go) begin
        insert_index <= insert_last ? 2'd0 : insert_index + 2'd1;
      end
      error_return_valid <= (error_return_valid && !error_return)
                         || (pending_valid && pending_free && pending_error);
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid && pending_free && pending_error) begin
      error_return_tag <= pending_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (aux_claim) begin
      pending_error    <= aux_error;
      pending_tag      <= aux_tag;
      pending_original <= read_entry.original;
      pending_peer     <= read_entry.peer;
      pending_mode     <= mode_table[read_entry.peer];
    end
  end

  // CmpErr is NDR opcode 0xF with H set, in the first word of its flit
  logic [511:0] insert_data;
  assign insert_data = insert_index == 2'd0 ? {480'd0, pending_original, 8'h0F, 8'h01} : 512'd0;

  // ==========================================================================
  // West output and skid registers
  // ==========================================================================

  // The rewrite register drives the port. The skid register is loaded only
  // when the port stalls or a CmpErr message goes first.
  logic         h_offer;
  logic         o_take_s;
  logic         o_take_h;
  logic         o_load;
  logic         s_load;
  logic         s_valid_next;
  logic [511:0] s_data;
  logic         s_last;
  logic [2:0]   s_peer;
  logic         s_flit;
  logic         o_last;
  logic [2:0]   o_peer;
  logic         o_flit;
  logic         o_error_first;
  logic         o_clock;
  logic         s_clock;

  assign h_offer      = h_valid && !freeze;
  assign o_take_s     = o_free && !insert_want && s_valid;
  assign o_take_h     = o_free && !insert_want && !s_valid && h_offer;
  assign o_load       = insert_go || o_take_s || o_take_h;
  assign s_load       = h_offer && !o_take_h;
  assign s_valid_next = s_load || (s_valid && !o_take_s);

  assign pipeline_hold_next = s_valid_next || steal_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_hold <= 1'b0;
    end else begin
      read_hold <= pipeline_hold_next;
    end
  end

  ctb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (o_load),
    .test_enable (scan_en),
    .gated_clk   (o_clock)
  );

  // The skid entry loads every beat offered, since none is offered while
  // it is full and its contents count only while s_valid is set. The
  // output's take decision, and cxl_s2m_ready with it, stay off the enable.
  ctb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (h_offer),
    .test_enable (scan_en),
    .gated_clk   (s_clock)
  );

  always_ff @(posedge o_clock) begin
    if (insert_want) begin
      cxl_s2m_data <= insert_data;
    end else if (s_valid) begin
      cxl_s2m_data <= s_data;
    end else begin
      cxl_s2m_data <= rewritten;
    end
  end

  always_ff @(posedge s_clock) begin
    s_data <= rewritten;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      o_valid       <= 1'b0;
      o_last        <= 1'b0;
      o_peer        <= '0;
      o_flit        <= 1'b0;
      o_error_first <= 1'b0;
      s_valid       <= 1'b0;
      burst_open    <= 1'b0;
    end else begin
      s_valid <= s_valid_next;
      if (o_free) begin
        o_valid <= o_load;
      end
      if (insert_go) begin
        o_last        <= insert_last;
        o_peer        <= pending_peer;
        o_flit        <= 1'b0;
        o_error_first <= insert_index == 2'd0;
        burst_open    <= !insert_last;
      end else if (o_take_s) begin
        o_last        <= s_last;
        o_peer        <= s_peer;
        o_flit        <= s_flit;
        o_error_first <= 1'b0;
        burst_open    <= !s_last;
      end else if (o_take_h) begin
        o_last        <= h_last;
        o_peer        <= h_peer;
        o_flit        <= h_flit;
        o_error_first <= 1'b0;
        burst_open    <= !h_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_load) begin
      s_last <= h_last;
      s_peer <= h_peer;
      s_flit <= h_flit;
    end
  end

  assign cxl_s2m_valid = o_valid;
  assign cxl_s2m_peer  = o_peer;
  assign cxl_s2m_last  = o_last;

  // ==========================================================================
  // Reports
  // ==========================================================================

  logic take;
  assign take = o_valid && cxl_s2m_ready;

  logic        latency_take;
  logic [2:0]  latency_take_peer;
  logic [15:0] latency_stamp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_return_valid     <= 1'b0;
      tag_quarantine_valid <= 1'b0;
      latency_valid        <= 1'b0;
      event_response_drop  <= 1'b0;
      rx_flit_forwarded    <= '0;
      sweep_response       <= '0;
    end else begin
      tag_return_valid     <= (h_leave && h_restore) || error_return;
      tag_quarantine_valid <= aux_claim && !aux_error;
      latency_valid        <= latency_take;
      event_response_drop  <= h_leave && h_drop;
      rx_flit_forwarded    <= PEERS'(take && o_flit) << o_peer;
      sweep_response       <= PEERS'(take && o_error_first) << o_peer;
    end
  end

  // Taken only with their valid, so no reset
  always_ff @(posedge clk) begin
    tag_return_tag     <= h_leave && h_restore ? h_tag : error_return_tag;
    tag_quarantine_tag <= aux_tag;
  end

  // The latency is reported a cycle after the restore, from the stamp held
  // here. The time stamp has advanced by one by then, so the difference is
  // taken as timestamp - stamp - 1, which is timestamp + ~stamp.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latency_take <= 1'b0;
    end else begin
      latency_take <= h_leave && h_restore;
    end
  end

  always_ff @(posedge clk) begin
    if (h_leave) begin
      latency_take_peer <= h_peer;
      latency_stamp     <= h_entry.stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (latency_take) begin
      latency_peer   <= latency_take_peer;
      latency_cycles <= timestamp + ~latency_stamp;
    end
  end

endmodule
