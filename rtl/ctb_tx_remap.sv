// ============================================================================
// ctb_tx_remap.sv  West M2S input, opcode decode and tag remap
// ============================================================================

module ctb_tx_remap #(
  parameter int PEERS = 4
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // West M2S port
  input  logic               cxl_m2s_valid,
  output logic               cxl_m2s_ready,
  input  logic [511:0]       cxl_m2s_data,
  input  logic [2:0]         cxl_m2s_peer,
  input  logic               cxl_m2s_last,

  // Configuration and link state
  input  logic [PEERS-1:0]   peer_active,
  input  logic [PEERS-1:0]   peer_flush,
  input  logic [PEERS-1:0]   peer_flit_mode,
  input  logic [15:0]        quiet_time,
  input  logic [PEERS-1:0]   allocation_hold,

  // Tracker and free list
  output logic               tracker_write_valid,
  output logic [8:0]         tracker_write_tag,
  output logic [63:0]        tracker_write_entry,
  output logic [511:0]       tag_taken,
  output logic [3:0]         prefetch_valid,
  output logic [35:0]        prefetch_tags,
  output logic [15:0]        timestamp,
  input  logic               tag_return_valid,
  input  logic [8:0]         tag_return_tag,
  input  logic               tag_quarantine_valid,
  input  logic [8:0]         tag_quarantine_tag,
  output logic               error_request_valid,
  output logic [8:0]         error_request_tag,
  input  logic               error_request_ready,
  output logic               event_m2s_drop,

  // Flits taken at the port, for the credits that the link layer holds
  output logic [PEERS-1:0]   m2s_flit,
  output logic               m2s_flit_discarded,
  output logic               m2s_flit_stale,

  // Remapped bursts to the packer
  output logic               remap_valid,
  input  logic               remap_ready,
  output logic [511:0]       remap_data,
  output logic [2:0]         remap_peer,
  output logic               remap_first,
  output logic               remap_last,
  output logic               remap_stale
);

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic tracked_opcode(input logic channel, input logic [3:0] opcode);
    if (!channel) begin
      tracked_opcode = (opcode == 4'h0) || (opcode == 4'h1) || (opcode == 4'h2) ||
                       (opcode == 4'h9) || (opcode == 4'hA);
    end else begin
      tracked_opcode = (opcode == 4'h1) || (opcode == 4'h2);
    end
  endfunction

  function automatic logic [4:0] first_set_32(input logic [31:0] vector);
    first_set_32 = '0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i]) begin
        first_set_32 = 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] first_set_16(input logic [15:0] vector);
    first_set_16 = '0;
    for (int i = 15; i >= 0; i--) begin
      if (vector[i]) begin
        first_set_16 = 4'(i);
      end
    end
  endfunction

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // Burst state at the port
  logic        in_burst;
  logic [4:0]  in_index;
  logic        in_mode;
  logic        in_discard;
  logic [2:0]  in_peer;
  logic        in_stale;

  logic        port_take;
  logic        port_first;
  logic [4:0]  port_index;
  logic        port_mode;
  logic        port_discard;
  logic        port_has_header;
  logic [3:0]  port_position;
  logic [21:0] port_header;
  logic        port_peer_active;
  logic        port_peer_mode;
  logic        port_stale;
  logic        port_flit;
  logic [7:0]  flush_table;

  always_comb begin
    port_peer_active = 1'b0;
    port_peer_mode   = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      if (cxl_m2s_peer == 3'(p)) begin
        port_peer_active = peer_active[p];
        port_peer_mode   = peer_flit_mode[p];
      end
    end
  end

  // Header word position of the arriving beat
  always_comb begin
    port_first   = !in_burst;
    port_index   = in_burst ? in_index : 5'd0;
    port_mode    = in_burst ? in_mode : port_peer_mode;
    port_discard = in_burst ? in_discard : !port_peer_active;
    if (!port_mode) begin
      port_has_header = (port_index <= 5'd15) && !cxl_m2s_last;
    end else begin
      port_has_header = (port_index[1:0] == 2'b00) && (port_index <= 5'd16);
    end
    // The first beat of a burst holds its header at word 0 in both modes, so
    // the word select does not wait for the peer's mode.
    port_position = (in_burst && !in_mode) ? in_index[3:0] : 4'd0;
    port_header = {cxl_m2s_data[32*port_position+16 +: 16],
                   cxl_m2s_data[32*port_position+8 +: 5],
                   cxl_m2s_data[32*port_position]};
  end

  // A burst whose first beat came before a flush of its peer is stale and
  // never becomes a frame, wherever its beats wait. Every beat in the remap
  // takes the flush of its own peer, and so does the rest of the burst at the
  // port.
  assign flush_table = 8'(peer_flush);
  assign port_stale  = in_burst && (in_stale || flush_table[in_peer]);

  // Flit count by beat: a 68-byte burst of N flits has N + 1 beats and counts
  // no flit on its second beat, a 256-byte burst counts one flit every four
  // beats.
  assign port_flit = port_mode ? (port_index[1:0] == 2'd0) : (port_index != 5'd1);

  // Two entries behind a registered ready
  logic         main_valid;
  logic [511:0] main_data;
  logic [2:0]   main_peer;
  logic         main_first;
  logic         main_last;
  logic         main_discard;
  logic         main_has_header;
  logic [3:0]   main_position;
  logic [21:0]  main_word;
  logic         main_stale;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [2:0]   skid_peer;
  logic         skid_first;
  logic         skid_last;
  logic         skid_discard;
  logic         skid_has_header;
  logic [3:0]   skid_position;
  logic [21:0]  skid_word;
  logic         skid_stale;

  logic         ready_q;
  logic         main_pop;
  logic         main_load;
  logic         skid_next_valid;

  assign cxl_m2s_ready = ready_q;
  assign port_take     = cxl_m2s_valid && ready_q;
  assign main_load     = !main_valid || main_pop;

  always_comb begin
    if (main_load) begin
      skid_next_valid = skid_valid && port_take;
    end else begin
      skid_next_valid = skid_valid || port_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_burst   <= 1'b0;
      in_index   <= '0;
      in_mode    <= 1'b0;
      in_discard <= 1'b0;
      in_peer    <= '0;
      in_stale   <= 1'b0;
    end else begin
      ready_q    <= !skid_next_valid;
      skid_valid <= skid_next_valid;
      if (main_load) begin
        main_valid <= skid_valid || port_take;
      end
      if (port_take) begin
        in_burst   <= !cxl_m2s_last;
        in_mode    <= port_mode;
        in_discard <= port_discard;
        in_peer    <= cxl_m2s_peer;
        in_stale   <= port_stale;
        if (port_index != 5'd31) begin
          in_index <= port_index + 5'd1;
        end
      end else if (port_stale) begin
        in_stale   <= 1'b1;
      end
    end
  end

  // Flits taken, one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m2s_flit           <= '0;
      m2s_flit_discarded <= 1'b0;
      m2s_flit_stale     <= 1'b0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        m2s_flit[p] <= port_take && port_flit && (cxl_m2s_peer == 3'(p));
      end
      m2s_flit_discarded <= port_discard;
      m2s_flit_stale     <= port_stale;
    end
  end

  // Entry data on gated clocks
  logic main_clock;
  logic skid_clock;

  ctb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load && (skid_valid || port_take)),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  ctb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (port_take && (skid_valid || !main_load)),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      main_data       <= skid_data;
      main_peer       <= skid_peer;
      main_first      <= skid_first;
      main_last       <= skid_last;
      main_discard    <= skid_discard;
      main_has_header <= skid_has_header;
      main_position   <= skid_position;
      main_word       <= skid_word;
    end else begin
      main_data       <= cxl_m2s_data;
      main_peer       <= cxl_m2s_peer;
      main_first      <= port_first;
      main_last       <= cxl_m2s_last;
      main_discard    <= port_discard;
      main_has_header <= port_has_header;
      main_position   <= port_position;
      main_word       <= port_header;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data       <= cxl_m2s_data;
    skid_peer       <= cxl_m2s_peer;
    skid_first      <= port_first;
    skid_last       <= cxl_m2s_last;
    skid_discard    <= port_discard;
    skid_has_header <= port_has_header;
    skid_position   <= port_position;
    skid_word       <= port_header;
  end

  // Stale flags follow every flush, so they run on the free clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_stale <= 1'b0;
      skid_stale <= 1'b0;
    end else begin
      if (main_load && skid_valid) begin
        main_stale <= skid_stale || flush_table[skid_peer];
      end else if (main_load && port_take) begin
        main_stale <= port_stale;
      end else if (main_valid) begin
        main_stale <= main_stale || flush_table[main_peer];
      end
      if (port_take && (skid_valid || !main_load)) begin
        skid_stale <= port_stale;
      end else if (skid_valid) begin
        skid_stale <= skid_stale || flush_table[skid_peer];
      end
    end
  end

  // ==========================================================================
  // Tag state and prefetch
  // ==========================================================================

  // Two bits per tag: 00 free, 10 taken (prefetched or allocated), 11 held
  // since an interval of phase 0 and 01 held since an interval of phase 1.
  // A taken tag is allocated once it has left the prefetch queue.
  logic [511:0] tag_high;
  logic [511:0] tag_low;
  logic [511:0] tag_free;

  assign tag_free  = ~tag_high & ~tag_low;
  assign tag_taken = tag_high & ~tag_low;

  // Search stage 1, per group of 32 tags
  logic [15:0]      group_any;
  logic [15:0][4:0] group_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= |tag_free[32*g +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_index[g] <= first_set_32(tag_free[32*g +: 32]);
    end
  end

  // Search stage 2 skips the group picked one cycle earlier, whose stage 1
  // result does not yet show that pick. The picked group is kept one-hot, and
  // the tag state takes the pick as the group select ANDed with a decode of
  // that group's index, so no encoded tag lies on the way to the tag state.
  logic [15:0] last_pick_onehot;
  logic [15:0] pick_candidates;
  logic [15:0] candidates_below;
  logic [15:0] pick_select;
  logic [3:0]  pick_group;
  logic [4:0]  pick_index;
  logic [8:0]  pick_tag;
  logic        pick_room;
  logic        pick;

  // Prefetched tags
  logic [3:0][8:0] prefetch_tag;
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;
  logic [2:0]  prefetch_count;
  logic        prefetch_pop;
  logic [8:0]  allocate_tag;

  assign pick_candidates = group_any & ~last_pick_onehot;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      candidates_below[g] = (pick_candidates & ((16'd1 << g) - 16'd1)) != 16'd0;
    end
  end

  // A pick waits for a free place in the queue without counting a pop of the
  // same cycle, which keeps the allocation out of the search. Three queued
  // tags still cover one allocation every cycle.
  assign pick_room    = prefetch_count < 3'd4;
  assign pick_select  = pick_room ? (pick_candidates & ~candidates_below) : 16'd0;
  assign pick         = pick_select != 16'd0;
  assign pick_group   = first_set_16(pick_candidates);

  always_comb begin
    pick_index = '0;
    for (int g = 0; g < 16; g++) begin
      pick_index = pick_index | (pick_select[g] ? group_index[g] : 5'd0);
    end
  end

  assign pick_tag     = {pick_group, pick_index};
  assign allocate_tag = prefetch_tag[prefetch_head];

  // Queue slots in use, for the lookups that must skip a prefetched tag. The
  // slot's distance from the head wraps in two bits.
  logic [3:0][1:0] prefetch_offset;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      prefetch_offset[i]      = 2'(i) - prefetch_head;
      prefetch_valid[i]       = {1'b0, prefetch_offset[i]} < prefetch_count;
      prefetch_tags[9*i +: 9] = prefetch_tag[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_pick_onehot <= '0;
      prefetch_head    <= '0;
      prefetch_tail    <= '0;
      prefetch_count   <= '0;
    end else begin
      last_pick_onehot <= pick_select;
      if (pick) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(pick) - 3'(prefetch_pop);
    end
  end

  // The slot at the tail is written whenever it is free, and only a pick
  // counts it, so the write does not wait for the search.
  always_ff @(posedge clk) begin
    if (pick_room) begin
      prefetch_tag[prefetch_tail] <= pick_tag;
    end
  end

  // Quarantine intervals. An interval lasts the QUIET_TIME in force at its
  // start, or longer where a tag was swept in the interval before it under a
  // larger QUIET_TIME, times 256 cycles. A swept tag is held through the rest
  // of the interval in which it arrives and through the whole next one, so it
  // returns no sooner than the quiet time in force at its sweep, whatever
  // sweeps or QUIET_TIME writes follow.
  logic [23:0] quarantine_timer;
  logic        interval_end;
  logic        interval_reload;
  logic [15:0] swept_quiet;
  logic [15:0] sweep_largest;
  logic [15:0] interval_length;

  assign interval_reload = quarantine_timer[23:1] == 23'd0;
  assign sweep_largest   = tag_quarantine_valid && quiet_time > swept_quiet ? quiet_time : swept_quiet;
  assign interval_length = quiet_time > sweep_largest ? quiet_time : sweep_largest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quarantine_timer <= '0;
      interval_end     <= 1'b0;
      swept_quiet      <= '0;
    end else begin
      interval_end <= interval_reload;
      if (interval_reload) begin
        quarantine_timer <= {interval_length, 8'd0};
        swept_quiet      <= '0;
      end else begin
        quarantine_timer <= quarantine_timer - 24'd1;
        swept_quiet      <= sweep_largest;
      end
    end
  end

  // Tag state update from one-hot events
  logic         interval_phase;
  logic         held_phase;
  logic [511:0] pick_onehot;
  logic [511:0] quarantine_onehot;
  logic [511:0] return_onehot;
  logic [511:0] released;

  // A tag held at an interval end belongs to the interval that starts there
  assign held_phase = interval_phase ^ interval_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      interval_phase <= 1'b0;
    end else begin
      interval_phase <= held_phase;
    end
  end

  // The quarantine and the return reach the 16 group selects only, and each
  // group select its 32 tags, so an event's enable is not spread over all
  // 512 bits at once.
  logic [15:0] quarantine_group;
  logic [15:0] return_group;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      quarantine_group[g] = tag_quarantine_valid && (tag_quarantine_tag[8:5] == 4'(g));
      return_group[g]     = tag_return_valid && (tag_return_tag[8:5] == 4'(g));
    end
  end

  // Each event's enable joins its tag decode at the last gate
  always_comb begin
    for (int t = 0; t < 512; t++) begin
      pick_onehot[t]       = pick_select[t/32] && (group_index[t/32] == 5'(t%32));
      quarantine_onehot[t] = quarantine_group[t/32] && (tag_quarantine_tag[4:0] == 5'(t%32)) &&
                             tag_taken[t];
      return_onehot[t]     = return_group[t/32] && (tag_return_tag[4:0] == 5'(t%32)) &&
                             tag_taken[t] && !quarantine_onehot[t];
    end
  end

  // An interval end releases the tags held since the interval before the
  // one that ends
  assign released = !interval_end ? 512'd0 :
                    interval_phase ? (tag_high & tag_low) : (~tag_high & tag_low);

  // The 1,024 state bits clear from a local copy of the reset, one cycle
  // behind reset_n, to keep them off the block's reset tree. Their readers
  // are in reset meanwhile, and in the first cycle after a reset no event can
  // change them, so the state after a reset is the same.
  logic tag_clear;

  always_ff @(posedge clk) begin
    tag_clear <= !reset_n;
  end

  always_ff @(posedge clk) begin
    if (tag_clear) begin
      tag_high <= '0;
      tag_low  <= '0;
    end else begin
      tag_low  <= (tag_low | quarantine_onehot) & ~released;
      tag_high <= (tag_high | pick_onehot) & ~return_onehot & ~(quarantine_onehot & {512{held_phase}}) &
                  ~released;
    end
  end

  // Time stamp
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

  // ==========================================================================
  // Allocate and rewrite stage
  // ==========================================================================

  logic        tracked;
  logic        allocate;
  logic        tag_ok;
  logic        error_space;
  logic        output_space;
  logic        stage_take;
  logic [511:0] rewritten;

  // A tracked request waits while the error queue is full, whether or not
  // it is completed with an error, so the choice stays off the stage enable.
  // A tracked request of a peer whose flush epochs are spent waits for the
  // tracker walk to end, as it waits for a free tag.
  logic [7:0] hold_table;

  assign hold_table   = 8'(allocation_hold);
  assign tracked      = main_valid && main_has_header && main_word[0] &&
                        tracked_opcode(main_word[5], main_word[4:1]);
  assign tag_ok       = !tracked || (prefetch_count != 3'd0 && !hold_table[main_peer]);
  assign output_space = !remap_valid || remap_ready;
  assign stage_take   = main_valid && tag_ok && (!tracked || error_space) &&
                        (main_discard || output_space);
  assign main_pop     = stage_take;
  assign allocate     = stage_take && tracked;
  assign prefetch_pop = allocate;

  // Request that loses its peer at this stage. The tracker sweep does not
  // complete entries written after a flush, so a tracked request of a stale
  // burst allocated from the flush on is completed with an error, and so is
  // one allocated while its peer is not Up.
  logic [7:0] active_table;
  logic       main_peer_active;
  logic       main_peer_flush;
  logic       request_lost;

  assign active_table     = 8'(peer_active);
  assign main_peer_active = active_table[main_peer];
  assign main_peer_flush  = flush_table[main_peer];
  assign request_lost     = main_discard || main_stale || !main_peer_active;

  // Local tag in bits 8:0 of the tag field
  always_comb begin
    rewritten = main_data;
    for (int k = 0; k < 16; k++) begin
      if (tracked && (main_position == 4'(k))) begin
        rewritten[32*k+16 +: 16] = {7'd0, allocate_tag};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remap_valid <= 1'b0;
      remap_stale <= 1'b0;
    end else if (output_space) begin
      remap_valid <= stage_take && !main_discard;
      remap_stale <= main_stale || main_peer_flush;
    end else begin
      remap_stale <= remap_stale || flush_table[remap_peer];
    end
  end

  logic output_clock;

  ctb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_space && stage_take && !main_discard),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    remap_data  <= rewritten;
    remap_peer  <= main_peer;
    remap_first <= main_first;
    remap_last  <= main_last;
  end

  // Tracker write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tracker_write_valid <= 1'b0;
      event_m2s_drop      <= 1'b0;
    end else begin
      tracker_write_valid <= allocate;
      event_m2s_drop      <= stage_take && main_discard && main_first;
    end
  end

  // Taken only with tracker_write_valid, so they load in every cycle and
  // have no reset
  always_ff @(posedge clk) begin
    tracker_write_tag   <= allocate_tag;
    tracker_write_entry <= {24'd0, timestamp, main_word[5:1], main_peer, main_word[21:6]};
  end

  // ==========================================================================
  // Error requests
  // ==========================================================================

  // The push waits one cycle so that the tracker entry is written first.
  // The entry at the head is also kept in a register of its own, so the tag
  // offered to the restore unit needs no queue select.
  logic        error_push;
  logic [8:0]  error_push_tag;
  logic [3:0][8:0] error_tag;
  logic [1:0]  error_head;
  logic [1:0]  error_tail;
  logic [1:0]  error_second;
  logic [2:0]  error_count;
  logic [8:0]  error_front;
  logic        error_pop;

  assign error_space         = (error_count + 3'(error_push)) < 3'd4;
  assign error_request_valid = (error_count != 3'd0);
  assign error_request_tag   = error_front;
  assign error_pop           = error_request_valid && error_request_ready;
  assign error_second        = error_head + 2'd1;

  // Count after this cycle, with and without a pop
  logic [2:0] error_count_kept;
  logic [2:0] error_count_popped;

  assign error_count_kept   = error_count + 3'(error_push);
  assign error_count_popped = error_count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_push  <= 1'b0;
      error_head  <= '0;
      error_tail  <= '0;
      error_count <= '0;
    end else begin
      error_push <= allocate && request_lost;
      if (error_push) begin
        error_tail <= error_tail + 2'd1;
      end
      if (error_pop) begin
        error_head <= error_head + 2'd1;
      end
      error_count <= error_pop ? error_count_popped : error_count_kept;
    end
  end

  always_ff @(posedge clk) begin
    error_push_tag <= allocate_tag;
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_tag[error_tail] <= error_push_tag;
    end
  end

  // Head register: the next entry after a pop, or the pushed tag when it
  // becomes the head
  always_ff @(posedge clk) begin
    if (error_pop) begin
      error_front <= error_count >= 3'd2 ? error_tag[error_second] : error_push_tag;
    end else if (error_count == 3'd0) begin
      error_front <= error_push_tag;
    end
  end

endmodule
