// ============================================================================
// ctb_replay.sv  Go-back-N replay buffer with per-peer page chains
// ============================================================================

module ctb_replay #(
  parameter int PEERS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Frame beats from the packer
  input  logic                 pack_valid,
  output logic                 pack_ready,
  input  logic [511:0]         pack_data,
  input  logic [2:0]           pack_peer,
  input  logic                 pack_first,
  input  logic                 pack_last,
  input  logic [4:0]           pack_flits,
  input  logic                 pack_stale,

  // Configuration and link control
  input  logic [PEERS-1:0]     peer_active,
  input  logic [PEERS-1:0]     peer_flit_mode,
  input  logic [PEERS*9-1:0]   page_cap,
  input  logic [PEERS*16-1:0]  retry_timeout,
  input  logic [PEERS-1:0]     peer_flush,

  // Acknowledgments from the receive group
  input  logic                 rx_ack_valid,
  input  logic [2:0]           rx_ack_peer,
  input  logic [15:0]          rx_ack_sequence,
  input  logic                 rx_ack_nak,

  // Status
  input  logic [PEERS-1:0]     credit_released,
  input  logic [PEERS-1:0]     reservation_return,
  output logic [PEERS-1:0]     replay_room,
  output logic [PEERS-1:0]     flush_busy,
  output logic [PEERS-1:0]     retry_limit,
  output logic [PEERS*16-1:0]  tx_next_sequence,

  // Frame selection by the framer
  output logic [PEERS-1:0]     frame_ready,
  output logic [PEERS-1:0]     frame_replay,
  input  logic                 select_valid,
  input  logic [2:0]           select_peer,
  input  logic [1:0]           select_kind,
  input  logic [16:0]          select_context,
  output logic                 select_taken,
  output logic                 issue_valid,
  input  logic                 read_hold,

  // Beats to the framer, two cycles after the read
  output logic                 out_valid,
  output logic [1:0][511:0]    out_pair,
  output logic [2:0]           out_peer,
  output logic [1:0]           out_kind,
  output logic                 out_first,
  output logic                 out_last,
  output logic [15:0]          out_sequence,
  output logic [4:0]           out_flits,
  output logic [16:0]          out_context,
  output logic                 lane_upper_next,
  output logic                 lane_header_next,
  output logic                 lane_data_next
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam int         ENTRIES   = PEERS * 64;

  // Frame beats of a frame of N flits
  function automatic logic [4:0] frame_beats(input logic [4:0] flits, input logic mode);
    if (mode) begin
      frame_beats = {flits[2:0], 2'b00} + 5'd1;
    end else if (flits <= 5'd8) begin
      frame_beats = flits + 5'd1;
    end else begin
      frame_beats = flits + 5'd2;
    end
  endfunction

  function automatic logic [$clog2(ENTRIES)-1:0] entry_index(input logic [2:0] peer,
                                                            input logic [5:0] number);
    entry_index = $clog2(ENTRIES)'({peer, number});
  endfunction

  // One-hot halves of a table index
  function automatic logic [15:0] index_hot(input logic [3:0] half);
    index_hot = 16'd1 << half;
  endfunction

  // The register file sits far from the replay unit, so each page cap is
  // used from a local copy one cycle after the register changes. The cap is
  // a setting, and the extra cycle only delays a write's effect.
  logic [PEERS*9-1:0] page_cap_local;

  always_ff @(posedge clk) begin
    page_cap_local <= page_cap;
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Next page of each page in its chain, not reset
  logic [255:0][7:0] next_page;
  logic        next_write;
  logic [7:0]  next_write_index;
  logic [7:0]  next_write_data;

  // The table write is registered, so that its 256-way broadcast starts at a
  // flip-flop. A read of the entry still waiting in this register takes the
  // registered data, which keeps the table's order of reads and writes. The
  // entries take index and data from a second copy without reset, so that the
  // read bypass does not wait for the broadcast.
  logic        table_write;
  logic [7:0]  table_write_index;
  logic [7:0]  table_write_data;
  logic [7:0]  entry_write_index;
  logic [7:0]  entry_write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write       <= 1'b0;
      table_write_index <= '0;
      table_write_data  <= '0;
    end else begin
      table_write       <= next_write;
      table_write_index <= next_write_index;
      table_write_data  <= next_write_data;
    end
  end

  always_ff @(posedge clk) begin
    entry_write_index <= next_write_index;
    entry_write_data  <= next_write_data;
  end

  for (genvar i = 0; i < 256; i++) begin : g_next
    logic entry_clock;

    ctb_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write && (entry_write_index == 8'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [7:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= entry_write_data;
    end

    assign next_page[i] = entry;
  end

  // Read ports of the free list head, the issue row and each peer's walk
  // page. Each port takes its index as registered one-hot halves, so that
  // no index decode lies between the index register and the entries.
  localparam int READS      = PEERS + 2;
  localparam int READ_LIST  = 0;
  localparam int READ_ISSUE = 1;
  localparam int READ_WALK  = 2;

  logic [READS-1:0][7:0]       read_index;
  logic [READS-1:0][15:0]      read_high;
  logic [READS-1:0][15:0]      read_low;
  logic [READS-1:0][15:0][7:0] read_group;
  logic [READS-1:0][7:0]       read_row;
  logic [READS-1:0][15:0]      read_row_high;
  logic [READS-1:0]            read_hit;
  logic [7:0]                  read_hit_data;
  logic [READS-1:0][7:0]       read_result;


  // Flit count of each frame, indexed by peer and sequence modulo 64
  logic [ENTRIES-1:0][4:0] descriptor;
  logic        descriptor_write;
  logic [$clog2(ENTRIES)-1:0] descriptor_write_index;
  logic [4:0]  descriptor_write_data;
  logic [$clog2(ENTRIES)-1:0] descriptor_entry_index;
  logic [4:0]  descriptor_entry_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_descriptor
    logic entry_clock;

    ctb_clock_gate u_gate (
      .clk         (clk),
      .enable      (descriptor_write && (descriptor_entry_index == $clog2(ENTRIES)'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [4:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= descriptor_entry_data;
    end

    assign descriptor[i] = entry;
  end

  // ==========================================================================
  // Per-peer state
  // ==========================================================================

  // Writer
  logic [PEERS-1:0] chain_empty;
  logic [PEERS-1:0][7:0] tail_page;
  logic [PEERS-1:0][2:0] tail_offset;
  logic [PEERS-1:0][8:0] pages_held;
  logic [PEERS-1:0][15:0] next_sequence;
  logic [PEERS-1:0][15:0] next_sequence_after;
  logic [PEERS-1:0][15:0] committed;
  logic [PEERS-1:0] pending_valid;
  logic [PEERS-1:0][3:0] pending_slot_mask;
  logic [PEERS-1:0][3:0] pending_issue_mask;
  logic [PEERS-1:0][15:0] pending_sequence;
  logic [PEERS-1:0] drop_burst;
  logic [PEERS-1:0] flush_pending;

  // Sender
  logic [PEERS-1:0][15:0] send_sequence;
  logic [PEERS-1:0][15:0] sent_high;
  logic [PEERS-1:0][7:0] send_page;
  logic [PEERS-1:0][7:0] send_after;
  logic [PEERS-1:0] send_after_ok;
  logic [PEERS-1:0][2:0] send_offset;
  logic [PEERS-1:0] resync;

  // Acknowledgment and release
  logic [PEERS-1:0][15:0] oldest;
  logic [PEERS-1:0][8:0]  oldest_high_after;
  logic [PEERS-1:0][15:0] retry_timer;
  logic [PEERS-1:0]       retry_timer_zero;
  logic [PEERS-1:0]       retry_reload;
  logic [PEERS-1:0][15:0] reload_timeout;
  logic [PEERS-1:0]       reload_zero;
  logic [PEERS-1:0][2:0]  retry_count;
  logic [PEERS-1:0][15:0] walk_sequence;
  logic [PEERS-1:0][7:0] walk_page;
  logic [PEERS-1:0][15:0] walk_page_high;
  logic [PEERS-1:0][15:0] walk_page_low;
  logic [PEERS-1:0][2:0] walk_offset;
  logic [PEERS-1:0][4:0] walk_remain;
  logic [PEERS-1:0] walk_remain_valid;
  logic [PEERS-1:0][6:0] frames_held;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      tx_next_sequence[16*p +: 16] = next_sequence[p];
    end
  end

  assign flush_busy = flush_pending;

  // Timeout of each peer as it was one cycle earlier, for a delayed reload
  // of the retry timer
  always_ff @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      reload_timeout[p] <= retry_timeout[16*p +: 16];
      reload_zero[p]    <= (retry_timeout[16*p +: 16] == 16'd0);
    end
  end

  // ==========================================================================
  // Descriptor lookups
  // ==========================================================================

  // The descriptors of each peer's next frame to send and next frame to
  // release are read ahead, which keeps the 128-way descriptor mux out of
  // the issue and walker decisions. Each lookup keeps the sequence it was
  // read for, and a decision waits while the two differ. The walker's lookup
  // takes one cycle. The sender's takes two, the read and then the beat
  // count, so it waits two cycles after its sequence moved. A descriptor
  // being written is taken from the write register. The sender's read can
  // miss a write in its second cycle, which is harmless because a frame is
  // ready no earlier than two cycles after its descriptor is written. The
  // sender's check is kept as a flag (send_lookup_ok), registered from the
  // next send sequence, so that no compare comes before the take.
  logic [PEERS-1:0][4:0] send_read_flits;
  logic [PEERS-1:0][5:0] send_read_lookup;
  logic [PEERS-1:0]      send_lookup_ok;
  logic [PEERS-1:0][4:0] send_flits;
  logic [PEERS-1:0][4:0] send_left;
  logic [PEERS-1:0][4:0] walk_beats;
  logic [PEERS-1:0][5:0] walk_lookup;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < PEERS; p++) begin
        send_read_flits[p]  <= '0;
        send_read_lookup[p] <= '0;
        send_flits[p]       <= '0;
        send_left[p]        <= '0;
        walk_beats[p]       <= '0;
        walk_lookup[p]      <= '0;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        logic [$clog2(ENTRIES)-1:0] send_index;
        logic [$clog2(ENTRIES)-1:0] walk_index;
        logic [4:0] send_read;
        logic [4:0] walk_read;
        send_index = entry_index(3'(p), send_sequence[p][5:0]);
        walk_index = entry_index(3'(p), walk_sequence[p][5:0]);
        send_read  = descriptor[send_index];
        walk_read  = descriptor[walk_index];
        if (descriptor_write && (descriptor_write_index == send_index)) begin
          send_read = descriptor_write_data;
        end
        if (descriptor_write && (descriptor_write_index == walk_index)) begin
          walk_read = descriptor_write_data;
        end
        send_read_flits[p]  <= send_read;
        send_read_lookup[p] <= send_sequence[p][5:0];
        send_flits[p]       <= send_read_flits[p];
        send_left[p]        <= frame_beats(send_read_flits[p], peer_flit_mode[p]) - 5'd1;
        walk_beats[p]       <= frame_beats(walk_read, peer_flit_mode[p]);
        walk_lookup[p]      <= walk_sequence[p][5:0];
      end
    end
  end

  // ==========================================================================
  // Free page pool
  // ==========================================================================

  // Pages never used since reset come from a counter, returned pages from a list.
  logic [8:0]  fresh_count;
  logic [7:0]  list_head;
  logic [15:0] list_head_high;
  logic [15:0] list_head_low;
  logic [7:0]  list_tail;
  logic [8:0]  list_count;
  logic [8:0]  free_count;
  logic [7:0]  pop_page;
  logic        pop_from_list;
  logic        list_head_moved;
  logic        list_head_wait;

  assign pop_from_list = fresh_count[8];
  assign pop_page      = pop_from_list ? list_head : fresh_count[7:0];

  // One page held back for every other Up peer that holds no page. The pool
  // is compared with each possible reserve from its register alone, and the
  // link state of the peers only picks one of the results.
  logic [PEERS-1:0][3:0] reserve_other;
  logic [PEERS-1:0] free_above;
  logic [PEERS-1:0] pop_allowed;
  logic [PEERS-1:0] window_full;

  always_comb begin
    for (int k = 0; k < PEERS; k++) begin
      free_above[k] = (free_count > 9'(k));
    end
    for (int p = 0; p < PEERS; p++) begin
      logic free_ok;
      reserve_other[p] = '0;
      for (int q = 0; q < PEERS; q++) begin
        if (q != p) begin
          reserve_other[p] = reserve_other[p] + 4'(peer_active[q] && chain_empty[q]);
        end
      end
      free_ok = 1'b0;
      for (int k = 0; k < PEERS; k++) begin
        if (reserve_other[p] == 4'(k)) begin
          free_ok = free_above[k];
        end
      end
      pop_allowed[p] = free_ok && (pages_held[p] < page_cap_local[9*p +: 9]);
      window_full[p] = frames_held[p][6];
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic         wreg_valid;
  logic [511:0] wreg_data;
  logic [2:0]   wreg_peer;
  logic [PEERS-1:0] wreg_select;
  logic         wreg_first;
  logic         wreg_last;
  logic [4:0]   wreg_flits;
  logic         wreg_stale;

  logic         wskid_valid;
  logic [511:0] wskid_data;
  logic [2:0]   wskid_peer;
  logic         wskid_first;
  logic         wskid_last;
  logic [4:0]   wskid_flits;
  logic         wskid_stale;

  logic         pack_take;
  logic         wreg_load;
  logic         write_consume;

  assign pack_ready = !wskid_valid;
  assign pack_take  = pack_valid && pack_ready;
  assign wreg_load  = !wreg_valid || write_consume;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wreg_valid  <= 1'b0;
      wskid_valid <= 1'b0;
      wreg_peer   <= '0;
      wreg_select <= PEERS'(1);
      wreg_first  <= 1'b0;
      wreg_last   <= 1'b0;
    end else begin
      if (wreg_load) begin
        wreg_valid  <= wskid_valid || pack_take;
        wskid_valid <= 1'b0;
        if (wskid_valid) begin
          wreg_peer  <= wskid_peer;
          for (int p = 0; p < PEERS; p++) begin
            wreg_select[p] <= (wskid_peer == 3'(p));
          end
          wreg_first <= wskid_first;
          wreg_last  <= wskid_last;
        end else begin
          wreg_peer  <= pack_peer;
          for (int p = 0; p < PEERS; p++) begin
            wreg_select[p] <= (pack_peer == 3'(p));
          end
          wreg_first <= pack_first;
          wreg_last  <= pack_last;
        end
      end else if (pack_take) begin
        wskid_valid <= 1'b1;
      end
    end
  end

  logic wreg_clock;
  logic wskid_clock;

  ctb_clock_gate u_wreg_gate (
    .clk         (clk),
    .enable      (wreg_load && (wskid_valid || pack_take)),
    .test_enable (scan_en),
    .gated_clk   (wreg_clock)
  );

  // The skid entry loads every beat taken, and only its valid bit follows
  // the write decision. Its contents count only while wskid_valid is set,
  // and no beat is taken then, so the gate enable stays off the write
  // decision's long path into all of the gate's clones.
  ctb_clock_gate u_wskid_gate (
    .clk         (clk),
    .enable      (pack_take),
    .test_enable (scan_en),
    .gated_clk   (wskid_clock)
  );

  always_ff @(posedge wreg_clock) begin
    wreg_data  <= wskid_valid ? wskid_data : pack_data;
    wreg_flits <= wskid_valid ? wskid_flits : pack_flits;
  end

  always_ff @(posedge wskid_clock) begin
    wskid_data  <= pack_data;
    wskid_peer  <= pack_peer;
    wskid_first <= pack_first;
    wskid_last  <= pack_last;
    wskid_flits <= pack_flits;
  end

  // A beat of a burst whose first beat came before a flush of its peer is
  // dropped, so each held beat takes the flush of its own peer
  logic [7:0] flush_table;

  assign flush_table = 8'(peer_flush);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wreg_stale  <= 1'b0;
      wskid_stale <= 1'b0;
    end else begin
      if (wreg_load && wskid_valid) begin
        wreg_stale <= wskid_stale || flush_table[wskid_peer];
      end else if (wreg_load) begin
        wreg_stale <= pack_stale || flush_table[pack_peer];
      end else begin
        wreg_stale <= wreg_stale || flush_table[wreg_peer];
      end
      if (pack_take && !wreg_load) begin
        wskid_stale <= pack_stale || flush_table[pack_peer];
      end else begin
        wskid_stale <= wskid_stale || flush_table[wskid_peer];
      end
    end
  end

  // Write slot, one beat between the write decision and the issue entries
  logic         slot_valid;
  logic [1:0]   slot_bank;
  logic [7:0]   slot_row;
  logic [PEERS-1:0] slot_select;
  logic [511:0] slot_data;
  logic [3:0]   slot_here;
  logic [3:0]   slot_move;
  logic         slot_busy;
  logic [3:0]   read_near;
  logic [3:0]   read_on;

  // Write issue entries, one per bank, between the slot and the macros
  logic [3:0]   write_valid;
  logic [3:0][PEERS-1:0] write_select;
  logic [3:0]   bank_write;

  // Issue register, declared here for the bank rule
  logic         issue_present;
  logic         i_valid;
  logic         i_read;
  logic [1:0]   i_bank;
  logic [7:0]   i_row;
  logic [15:0]  i_row_high;
  logic [15:0]  i_row_low;
  logic [2:0]   i_peer;
  logic [1:0]   i_kind;
  logic         i_first;
  logic         i_last;
  logic [15:0]  i_sequence;
  logic [4:0]   i_flits;
  logic [16:0]  i_context;
  logic [4:0]   i_left;

  assign issue_valid   = i_valid;
  assign issue_present = i_valid && !read_hold;

  // A read wins its bank in the cycle in which the macro would be written,
  // and every other issue entry is written. The slot moves to its bank's
  // issue entry when the entry is free or sure to be written, judged from
  // the read in the issue register whether or not it is held, so that the
  // framer's hold reaches only the macro enables. A new beat waits while the
  // slot cannot move.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_near[b]  = i_valid && i_read && (i_bank == 2'(b));
      read_on[b]    = issue_present && i_read && (i_bank == 2'(b));
      bank_write[b] = write_valid[b] && !read_on[b];
      slot_here[b]  = slot_valid && (slot_bank == 2'(b));
      slot_move[b]  = slot_here[b] && (!write_valid[b] || !read_near[b]);
    end
    slot_busy = (slot_here & write_valid & read_near) != '0;
  end

  // Address of the beat in the write register
  logic        w_peer_ok;
  logic        w_drop;
  logic        w_need_page;
  logic [1:0]  w_bank;
  logic [7:0]  w_row;
  logic        w_block;
  logic        w_accept;
  logic        w_pop;
  logic [15:0] w_sequence;
  logic        w_active;
  logic        w_flush;
  logic        w_drop_burst;
  logic        w_chain_empty;
  logic [7:0]  w_tail_page;
  logic [2:0]  w_tail_offset;
  logic [15:0] w_next_sequence;
  logic [15:0] w_next_sequence_after;
  logic [15:0] w_sequence_after;
  logic [15:0] frame_sequence_after;
  logic        w_window_full;
  logic        w_pop_allowed;
  logic [15:0] frame_sequence;
  logic        frame_open;
  logic [2:0]  frame_peer;

  always_comb begin
    w_peer_ok       = 1'b0;
    w_active        = 1'b0;
    w_flush         = 1'b0;
    w_drop_burst    = 1'b0;
    w_chain_empty   = 1'b1;
    w_tail_page     = '0;
    w_tail_offset   = '0;
    w_next_sequence = '0;
    w_next_sequence_after = '0;
    w_window_full   = 1'b0;
    w_pop_allowed   = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      if (wreg_select[p]) begin
        w_peer_ok       = 1'b1;
        w_active        = peer_active[p];
        w_flush         = flush_pending[p];
        w_drop_burst    = drop_burst[p];
        w_chain_empty   = chain_empty[p];
        w_tail_page     = tail_page[p];
        w_tail_offset   = tail_offset[p];
        w_next_sequence = next_sequence[p];
        w_next_sequence_after = next_sequence_after[p];
        w_window_full   = window_full[p];
        w_pop_allowed   = pop_allowed[p];
      end
    end
  end

  always_comb begin
    w_drop        = !w_peer_ok || w_flush || w_drop_burst || wreg_stale || (wreg_first && !w_active);
    w_need_page   = w_chain_empty || (w_tail_offset == 3'd4);
    w_bank        = w_need_page ? 2'd0 : w_tail_offset[1:0];
    w_row         = w_need_page ? pop_page : w_tail_page;
    w_block       = (wreg_first && w_window_full) ||
                    (w_need_page && !w_pop_allowed) ||
                    (w_need_page && pop_from_list && list_head_wait) ||
                    slot_busy;
    write_consume = wreg_valid && (w_drop || !w_block);
    w_sequence    = wreg_first ? w_next_sequence : frame_sequence;
    w_sequence_after = wreg_first ? w_next_sequence_after : frame_sequence_after;
  end

  // The accept, the pop and the pool reservation are decided for every peer
  // and then selected by wreg_select, so that the write register's peer and
  // the link state stay off the long paths into the free list and walker.
  logic [PEERS-1:0] peer_need_page;
  logic [PEERS-1:0] peer_accept;
  logic [PEERS-1:0] peer_reserve;
  logic [PEERS-1:0] write_peer;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      logic       held;
      logic       drop;
      logic       block;
      peer_need_page[p] = chain_empty[p] || (tail_offset[p] == 3'd4);
      held              = wreg_first && window_full[p];
      drop              = flush_pending[p] || drop_burst[p] || wreg_stale || (wreg_first && !peer_active[p]);
      block             = held || (peer_need_page[p] && !pop_allowed[p]) ||
                          (peer_need_page[p] && pop_from_list && list_head_wait) || slot_busy;
      peer_accept[p]    = !drop && !block;
      peer_reserve[p]   = peer_need_page[p] && pop_allowed[p] && !held;
      write_peer[p]     = wreg_valid && wreg_select[p] && peer_accept[p];
    end
  end

  assign w_accept = (write_peer != '0);
  assign w_pop    = ((write_peer & peer_need_page) != '0);

  // Reservation returned by a frame written or dropped here: the most beats
  // that each of its flits can take, 2 for 68-byte and 5 for 256-byte flits.
  // It is delayed to the cycle in which the space registers first count the
  // frame's last beat. One credit's share comes back for each flit of a burst
  // that the remap discarded.
  logic [PEERS-1:0]    window_open;
  logic [PEERS*12-1:0] space_cap;
  logic [PEERS*12-1:0] space_pool;
  logic [PEERS*7-1:0]  credit_return;
  logic [PEERS*7-1:0]  credit_return_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_written <= '0;
      credit_return         <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (wreg_valid && wreg_select[p] && write_consume && wreg_last) begin
          credit_return_written[7*p +: 7] <= peer_flit_mode[p] ? ({wreg_flits, 2'b00} + 7'(wreg_flits)) :
                                                                 {1'b0, wreg_flits, 1'b0};
        end else begin
          credit_return_written[7*p +: 7] <= 7'd0;
        end
        credit_return[7*p +: 7] <= credit_return_written[7*p +: 7] +
                                   (reservation_return[p] ? (peer_flit_mode[p] ? 7'd5 : 7'd2) : 7'd0);
      end
    end
  end

  // The free list and the table write belong to a possible pop, else to a
  // flush or the walker. A first beat held by the window limit does not
  // reserve them, because only the walker can open the window again.
  logic pool_reserved;
  logic flush_op;
  logic [2:0] flush_peer;

  assign pool_reserved = wreg_valid && ((wreg_select & peer_reserve) != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open     <= 1'b0;
      frame_peer     <= '0;
      frame_sequence <= '0;
      frame_sequence_after <= 16'd1;
    end else if (w_accept) begin
      frame_open     <= !wreg_last;
      frame_peer     <= wreg_peer;
      frame_sequence <= w_sequence;
      frame_sequence_after <= w_sequence_after;
    end else if (flush_op && (frame_peer == flush_peer)) begin
      frame_open <= 1'b0;
    end
  end

  // Slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid  <= 1'b0;
      slot_bank   <= '0;
      slot_row    <= '0;
      slot_select <= PEERS'(1);
    end else if (w_accept) begin
      slot_valid  <= 1'b1;
      slot_bank   <= w_bank;
      slot_row    <= w_row;
      slot_select <= wreg_select;
    end else if (slot_move != '0) begin
      slot_valid <= 1'b0;
    end
  end

  logic slot_clock;

  // The slot's data loads whenever the slot is free to take a beat, since
  // it stays empty unless the beat is accepted. The accept decision and
  // the peer state behind it thus stay off the gate enable.
  ctb_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (wreg_valid && !slot_busy),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_data <= wreg_data;
  end

  // Issue entries. Each macro row holds one half of every bank, so each half
  // has its own copy of the write enables, rows and data, to be placed at
  // its row's pin channels. The control copy (write_valid, write_select)
  // stays with the commit and flush logic.
  logic [3:0]       issue_low_write;
  logic [3:0]       issue_high_write;
  logic [3:0][7:0]  issue_low_row;
  logic [3:0][7:0]  issue_high_row;
  logic [3:0][255:0] issue_low_data;
  logic [3:0][255:0] issue_high_data;
  logic [3:0]       write_valid_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_valid_next[b] = reset_n && (slot_move[b] || (write_valid[b] && !bank_write[b]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid  <= '0;
      write_select <= '0;
    end else begin
      write_valid <= write_valid_next;
      for (int b = 0; b < 4; b++) begin
        if (slot_move[b]) begin
          write_select[b] <= slot_select;
        end
      end
    end
  end

  ctb_copy_register #(.WIDTH(4)) u_issue_low_write (
    .clk      (clk),
    .data_in  (write_valid_next),
    .data_out (issue_low_write)
  );

  ctb_copy_register #(.WIDTH(4)) u_issue_high_write (
    .clk      (clk),
    .data_in  (write_valid_next),
    .data_out (issue_high_write)
  );

  for (genvar b = 0; b < 4; b++) begin : g_issue
    logic issue_low_clock;
    logic issue_high_clock;

    ctb_clock_gate u_issue_low_gate (
      .clk         (clk),
      .enable      (slot_move[b]),
      .test_enable (scan_en),
      .gated_clk   (issue_low_clock)
    );

    ctb_clock_gate u_issue_high_gate (
      .clk         (clk),
      .enable      (slot_move[b]),
      .test_enable (scan_en),
      .gated_clk   (issue_high_clock)
    );

    always_ff @(posedge issue_low_clock) begin
      issue_low_row[b]  <= slot_row;
      issue_low_data[b] <= slot_data[255:0];
    end

    always_ff @(posedge issue_high_clock) begin
      issue_high_row[b]  <= slot_row;
      issue_high_data[b] <= slot_data[511:256];
    end
  end

  // The descriptor is written one cycle after the last beat, no later than
  // its frame can be committed. The lookups take it from this register in
  // that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_write       <= 1'b0;
      descriptor_write_index <= '0;
      descriptor_write_data  <= '0;
    end else begin
      descriptor_write       <= w_accept && wreg_last;
      descriptor_write_index <= entry_index(wreg_peer, w_sequence[5:0]);
      descriptor_write_data  <= wreg_flits;
    end
  end

  // Second copy for the entries, as for the next-page table
  always_ff @(posedge clk) begin
    descriptor_entry_index <= entry_index(wreg_peer, w_sequence[5:0]);
    descriptor_entry_data  <= wreg_flits;
  end

  // ==========================================================================
  // Memory banks
  // ==========================================================================

  logic [3:0][511:0] bank_read_data;

  ctb_ram_replay u_bank0 (
    .clk          (clk),
    .low_enable   (read_on[0] || issue_low_write[0]),
    .low_write    (issue_low_write[0] && !read_on[0]),
    .low_address  (read_on[0] ? i_row : issue_low_row[0]),
    .high_enable  (read_on[0] || issue_high_write[0]),
    .high_write   (issue_high_write[0] && !read_on[0]),
    .high_address (read_on[0] ? i_row : issue_high_row[0]),
    .write_data   ({issue_high_data[0], issue_low_data[0]}),
    .read_data    (bank_read_data[0])
  );

  ctb_ram_replay u_bank1 (
    .clk          (clk),
    .low_enable   (read_on[1] || issue_low_write[1]),
    .low_write    (issue_low_write[1] && !read_on[1]),
    .low_address  (read_on[1] ? i_row : issue_low_row[1]),
    .high_enable  (read_on[1] || issue_high_write[1]),
    .high_write   (issue_high_write[1] && !read_on[1]),
    .high_address (read_on[1] ? i_row : issue_high_row[1]),
    .write_data   ({issue_high_data[1], issue_low_data[1]}),
    .read_data    (bank_read_data[1])
  );

  ctb_ram_replay u_bank2 (
    .clk          (clk),
    .low_enable   (read_on[2] || issue_low_write[2]),
    .low_write    (issue_low_write[2] && !read_on[2]),
    .low_address  (read_on[2] ? i_row : issue_low_row[2]),
    .high_enable  (read_on[2] || issue_high_write[2]),
    .high_write   (issue_high_write[2] && !read_on[2]),
    .high_address (read_on[2] ? i_row : issue_high_row[2]),
    .write_data   ({issue_high_data[2], issue_low_data[2]}),
    .read_data    (bank_read_data[2])
  );

  ctb_ram_replay u_bank3 (
    .clk          (clk),
    .low_enable   (read_on[3] || issue_low_write[3]),
    .low_write    (issue_low_write[3] && !read_on[3]),
    .low_address  (read_on[3] ? i_row : issue_low_row[3]),
    .high_enable  (read_on[3] || issue_high_write[3]),
    .high_write   (issue_high_write[3] && !read_on[3]),
    .high_address (read_on[3] ? i_row : issue_high_row[3]),
    .write_data   ({issue_high_data[3], issue_low_data[3]}),
    .read_data    (bank_read_data[3])
  );

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic        continuing;
  logic        boundary;
  logic        take;
  logic        take_data;
  logic [2:0]  sel;
  logic        sel_ok;
  logic        sel_ready;
  logic [7:0]  sel_send_page;
  logic [2:0]  sel_send_offset;
  logic [15:0] sel_send_sequence;
  logic [15:0] sel_next_sequence;
  logic        chain_from_issue;
  logic [7:0]  issue_next;
  logic [7:0]  send_next;
  logic [7:0]  start_row;
  logic [1:0]  start_bank;
  logic [7:0]  follow_row;
  logic [1:0]  follow_bank;
  logic [4:0]  sel_flits;
  logic [4:0]  sel_left;
  logic        sel_lookup_ok;
  logic [PEERS-1:0] issue_busy;
  logic [7:0]  issue_after;
  logic [PEERS-1:0][7:0] send_next_peer;
  logic [PEERS-1:0] start_ok;
  logic        sel_start_ok;
  logic        sel_after_ok;

  assign sel = select_peer;

  always_comb begin
    sel_ok            = 1'b0;
    sel_ready         = 1'b0;
    sel_send_page     = '0;
    sel_send_offset   = '0;
    sel_send_sequence = '0;
    sel_next_sequence = '0;
    sel_flits         = '0;
    sel_left          = '0;
    sel_lookup_ok     = 1'b0;
    sel_start_ok      = 1'b0;
    sel_after_ok      = 1'b0;
    send_next         = '0;
    for (int p = 0; p < PEERS; p++) begin
      if (sel == 3'(p)) begin
        sel_ok            = 1'b1;
        sel_flits         = send_flits[p];
        sel_left          = send_left[p];
        sel_lookup_ok     = send_lookup_ok[p];
        sel_start_ok      = start_ok[p];
        sel_after_ok      = send_after_ok[p];
        send_next         = send_next_peer[p];
        sel_ready         = frame_ready[p];
        sel_send_page     = send_page[p];
        sel_send_offset   = send_offset[p];
        sel_send_sequence = send_sequence[p];
        sel_next_sequence = next_sequence[p];
      end
    end
  end

  // The page after each peer's send page is kept in a register (send_after),
  // so that no table read follows the framer's choice of peer. A frame that
  // starts at bank 2 or 3 or on the next page waits until the register is
  // known, because the issue row's own read takes two cycles.
  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      send_next_peer[p] = (table_write && (table_write_index == send_page[p])) ? table_write_data :
                          send_after[p];
      start_ok[p]       = send_after_ok[p] || (send_offset[p] < 3'd2);
    end
  end

  // The take of a data frame per peer, with no mux over the peers, for the
  // sender state
  logic [PEERS-1:0] take_peer;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      take_peer[p] = !read_hold && boundary && select_valid && (select_kind == KIND_DATA) &&
                     (sel == 3'(p)) && frame_ready[p] && send_lookup_ok[p] &&
                     (issue_busy[p] || start_ok[p]);
    end
  end

  // Data frame in the issue register, one flag per peer. It follows the
  // take at every frame boundary, and thus equals a decode of i_valid,
  // i_kind and i_peer without their fanout.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_busy <= '0;
    end else if (!read_hold && boundary) begin
      issue_busy <= take_peer;
    end
  end

  assign continuing = i_valid && !i_last;
  assign boundary   = !i_valid || i_last;
  assign take       = !read_hold && boundary && select_valid && sel_ok &&
                      ((select_kind != KIND_DATA) ||
                       (sel_ready && sel_lookup_ok && (chain_from_issue || sel_start_ok)));
  assign take_data  = take && (select_kind == KIND_DATA);
  assign select_taken = take;

  // A frame that follows its own peer's frame starts right after that frame's last beat.
  assign chain_from_issue = i_valid && (i_kind == KIND_DATA) && (i_peer == sel);

  // The page after the issue row is read two cycles ahead. The row needs its
  // next page only at bank 3, at least three beats after a move to a new
  // page. A frame that starts at bank 2 or 3 of its send page takes the next
  // page with it from the send page's register, and keeps it while the read
  // of the new row is on its way.
  logic [7:0] issue_after_row;
  logic       issue_after_known;
  logic       issue_after_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_after       <= '0;
      issue_after_row   <= '0;
      issue_after_known <= 1'b0;
    end else begin
      if (take_data && !chain_from_issue && (sel_send_offset != 3'd4)) begin
        issue_after       <= send_next;
        issue_after_row   <= sel_send_page;
        issue_after_known <= sel_after_ok;
      end else if (read_row[READ_ISSUE] == i_row) begin
        issue_after       <= read_result[READ_ISSUE];
        issue_after_row   <= read_row[READ_ISSUE];
        issue_after_known <= 1'b1;
      end else if (table_write && (table_write_index == issue_after_row)) begin
        issue_after     <= table_write_data;
      end
    end
  end

  assign issue_next     = (table_write && (table_write_index == i_row)) ? table_write_data : issue_after;
  assign issue_after_ok = issue_after_known && (issue_after_row == i_row);

  always_comb begin
    if (i_bank == 2'd3) begin
      follow_row  = issue_next;
      follow_bank = 2'd0;
    end else begin
      follow_row  = i_row;
      follow_bank = i_bank + 2'd1;
    end
    if (chain_from_issue) begin
      start_row  = follow_row;
      start_bank = follow_bank;
    end else if (sel_send_offset == 3'd4) begin
      start_row  = send_next;
      start_bank = 2'd0;
    end else begin
      start_row  = sel_send_page;
      start_bank = sel_send_offset[1:0];
    end
  end


  always_ff @(posedge clk) begin
    if (!reset_n) begin
      i_valid    <= 1'b0;
      i_read     <= 1'b0;
      i_bank     <= '0;
      i_row      <= '0;
      i_row_high <= 16'd1;
      i_row_low  <= 16'd1;
      i_peer     <= '0;
      i_kind     <= '0;
      i_first    <= 1'b0;
      i_last     <= 1'b0;
      i_sequence <= '0;
      i_flits    <= '0;
      i_context  <= '0;
      i_left     <= '0;
    end else if (!read_hold) begin
      if (continuing) begin
        i_row   <= follow_row;
        i_row_high <= index_hot(follow_row[7:4]);
        i_row_low  <= index_hot(follow_row[3:0]);
        i_bank  <= follow_bank;
        i_first <= 1'b0;
        i_last  <= (i_left == 5'd1);
        i_left  <= i_left - 5'd1;
      end else begin
        // Context and sequence load at every boundary, so that the take
        // decision does not reach them. They are read only with i_valid.
        i_context  <= select_context;
        i_sequence <= (select_kind == KIND_DATA) ? sel_send_sequence : sel_next_sequence;
        if (take) begin
          i_valid   <= 1'b1;
          i_peer    <= sel;
          i_kind    <= select_kind;
          i_first   <= 1'b1;
          if (take_data) begin
            i_read     <= 1'b1;
            i_row      <= start_row;
            i_row_high <= index_hot(start_row[7:4]);
            i_row_low  <= index_hot(start_row[3:0]);
            i_bank     <= start_bank;
            i_last     <= (sel_left == 5'd0);
            i_left     <= sel_left;
            i_flits    <= sel_flits;
          end else begin
            i_read     <= 1'b0;
            i_last     <= 1'b1;
            i_left     <= '0;
            i_flits    <= '0;
          end
        end else begin
          i_valid <= 1'b0;
          i_read  <= 1'b0;
        end
      end
    end
  end

  // Read data stage
  localparam int FIELDS = 3 + 2 + 1 + 1 + 16 + 5 + 17;

  logic              d_valid;
  logic [1:0]        d_bank;
  logic [FIELDS-1:0] d_fields;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid  <= 1'b0;
      d_bank   <= '0;
      d_fields <= '0;
    end else begin
      d_valid <= issue_present;
      if (issue_present) begin
        d_bank   <= i_bank;
        d_fields <= {i_peer, i_kind, i_first, i_last, i_sequence, i_flits, i_context};
      end
    end
  end

  // Read stage
  // The read data and the beat's fields are registered before they cross to
  // the framer, so that the read data and the framer's select each have a
  // cycle for the wire. The stage holds every frame one cycle longer, which
  // the framer's hold and the replay coverage count. Each bank pair's macros
  // face one pin channel in each macro row, so the pair's multiplexer and
  // register stand there and only one word a pair leaves the channels; the
  // choice between the pairs is made after the register.
  logic              read_stage_valid;
  logic [1:0][511:0] read_stage_pair;
  logic [FIELDS-1:0] read_stage_fields;
  logic [1:0]        d_kind;
  logic              d_first;
  logic              d_bank_low_next;
  logic [1:0][7:0]   d_pair_select;

  // Bank choice within each pair, a copy of d_bank[0] for every 64-bit lane
  // of each pair, so that each select stays in its own pin channel. Each
  // copy is loaded with the next state of d_bank[0].
  assign d_bank_low_next = reset_n && (issue_present ? i_bank[0] : d_bank[0]);

  ctb_copy_register #(.WIDTH(16)) u_pair_select (
    .clk      (clk),
    .data_in  ({16{d_bank_low_next}}),
    .data_out (d_pair_select)
  );

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      read_stage_pair[0][64*lane +: 64] <= d_pair_select[0][lane] ? bank_read_data[1][64*lane +: 64] :
                                                                    bank_read_data[0][64*lane +: 64];
      read_stage_pair[1][64*lane +: 64] <= d_pair_select[1][lane] ? bank_read_data[3][64*lane +: 64] :
                                                                    bank_read_data[2][64*lane +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage_valid  <= 1'b0;
      read_stage_fields <= '0;
    end else begin
      read_stage_valid  <= d_valid;
      read_stage_fields <= d_fields;
    end
  end

  assign out_valid = read_stage_valid;
  assign out_pair  = read_stage_pair;
  assign {out_peer, out_kind, out_first, out_last, out_sequence, out_flits, out_context} = read_stage_fields;

  // Selects of the beat in the read, for the framer's copies of them
  assign {d_kind, d_first} = d_fields[FIELDS-4 -: 3];

  assign lane_upper_next  = d_bank[1];
  assign lane_header_next = (d_kind != KIND_DATA) || d_first;
  assign lane_data_next   = (d_kind == KIND_DATA);

  // ==========================================================================
  // Walker: frame release and page return
  // ==========================================================================

  logic [2:0]  walk_peer;
  logic [PEERS-1:0] walk_select;
  logic [PEERS-1:0] dead_page;
  logic [PEERS-1:0] frame_work;
  logic [PEERS-1:0] walk_work;
  logic [7:0]  list_next;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      dead_page[p]  = !chain_empty[p] && (walk_offset[p] == 3'd4) && (walk_page[p] != tail_page[p]);
      frame_work[p] = (walk_sequence[p] != oldest[p]) && (walk_offset[p] != 3'd4) &&
                      !(issue_busy[p] && (i_sequence == walk_sequence[p]));
      walk_work[p]  = !flush_pending[p] && (dead_page[p] || frame_work[p]);
    end
  end

  logic [PEERS-1:0][7:0] walk_after;
  logic [PEERS-1:0][7:0] walk_after_page;

  // The walker serves the peer chosen one cycle earlier.
  logic        w_sel_ok;
  logic [7:0]  w_sel_page;
  logic [2:0]  w_sel_offset;
  logic [4:0]  w_sel_beats;
  logic        w_sel_lookup_ok;
  logic [4:0]  w_sel_remain;
  logic        w_sel_remain_valid;
  logic        w_sel_dead;
  logic        w_sel_frame;
  logic [15:0] w_sel_page_high;
  logic [15:0] w_sel_page_low;

  always_comb begin
    w_sel_ok           = 1'b0;
    w_sel_page         = '0;
    w_sel_offset       = '0;
    w_sel_beats        = '0;
    w_sel_lookup_ok    = 1'b0;
    w_sel_remain       = '0;
    w_sel_remain_valid = 1'b0;
    w_sel_dead         = 1'b0;
    w_sel_frame        = 1'b0;
    w_sel_page_high    = '0;
    w_sel_page_low     = '0;
    for (int p = 0; p < PEERS; p++) begin
      if (walk_select[p]) begin
        w_sel_ok           = 1'b1;
        w_sel_page         = walk_page[p];
        w_sel_offset       = walk_offset[p];
        w_sel_beats        = walk_beats[p];
        w_sel_lookup_ok    = (walk_lookup[p] == walk_sequence[p][5:0]);
        w_sel_remain       = walk_remain[p];
        w_sel_remain_valid = walk_remain_valid[p];
        w_sel_dead         = dead_page[p] && !flush_pending[p];
        w_sel_frame        = frame_work[p] && !flush_pending[p];
        w_sel_page_high    = walk_page_high[p];
        w_sel_page_low     = walk_page_low[p];
      end
    end
  end

  // Next-page table reads in two registered stages. The first stage takes
  // the entry of each group of 16 by the low half, the second the group by
  // the high half. A table write in the first stage's cycle is kept as a
  // hit, and one in the second stage's cycle is taken directly, so that the
  // result is the entry as written by the end of the second stage.
  always_comb begin
    read_index[READ_LIST]  = list_head;
    read_high[READ_LIST]   = list_head_high;
    read_low[READ_LIST]    = list_head_low;
    read_index[READ_ISSUE] = i_row;
    read_high[READ_ISSUE]  = i_row_high;
    read_low[READ_ISSUE]   = i_row_low;
    for (int p = 0; p < PEERS; p++) begin
      read_index[READ_WALK + p] = walk_page[p];
      read_high[READ_WALK + p]  = walk_page_high[p];
      read_low[READ_WALK + p]   = walk_page_low[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < READS; r++) begin
      for (int g = 0; g < 16; g++) begin
        logic [7:0] member;
        member = '0;
        for (int m = 0; m < 16; m++) begin
          member = member | ({8{read_low[r][m]}} & next_page[16*g + m]);
        end
        read_group[r][g] <= member;
      end
    end
    read_hit_data <= table_write_data;
  end

  // The row tags reset to a page other than walk_page's, because the entries
  // have no reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int r = 0; r < READS; r++) begin
        read_row[r]      <= 8'hff;
        read_row_high[r] <= index_hot(4'hf);
        read_hit[r]      <= 1'b0;
      end
    end else begin
      for (int r = 0; r < READS; r++) begin
        read_row[r]      <= read_index[r];
        read_row_high[r] <= read_high[r];
        read_hit[r]      <= table_write && (table_write_index == read_index[r]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < READS; r++) begin
      logic [7:0] member;
      member = '0;
      for (int g = 0; g < 16; g++) begin
        member = member | ({8{read_row_high[r][g]}} & read_group[r][g]);
      end
      if (table_write && (table_write_index == read_row[r])) begin
        read_result[r] = table_write_data;
      end else if (read_hit[r]) begin
        read_result[r] = read_hit_data;
      end else begin
        read_result[r] = member;
      end
    end
  end

  // The pop and the walker read the table on ports of their own, so that the
  // choice between them comes after the reads. A pop from the list waits two
  // cycles after the head moved, and a table write still in its register is
  // taken from there.
  logic [7:0] list_after;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_after <= '0;
    end else begin
      list_after <= read_result[READ_LIST];
    end
  end

  assign list_next = (table_write && (table_write_index == list_head)) ? table_write_data : list_after;
  // The page after each peer's walk page is read two cycles ahead, and the
  // read keeps the page that it was made for. The walker frees a page only
  // once the two agree, which takes two cycles after the walk page moved.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < PEERS; p++) begin
        walk_after[p]      <= '0;
        walk_after_page[p] <= 8'hff;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        walk_after[p]      <= read_result[READ_WALK + p];
        walk_after_page[p] <= read_row[READ_WALK + p];
      end
    end
  end

  // Next walker peer, round robin over peers with work
  logic [2:0] walk_peer_next;

  always_comb begin
    walk_peer_next = walk_peer;
    for (int step = PEERS; step >= 1; step--) begin
      for (int c = 0; c < PEERS; c++) begin
        if ((c == (int'(walk_peer) + step) % PEERS) && walk_work[c]) begin
          walk_peer_next = 3'(c);
        end
      end
    end
  end

  // Flush of one peer per cycle
  logic [PEERS-1:0] flush_ready;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      logic slots_clear;
      slots_clear = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if ((slot_here[b] && slot_select[p]) || (write_valid[b] && write_select[b][p])) begin
          slots_clear = 1'b0;
        end
      end
      flush_ready[p] = flush_pending[p] && !peer_flush[p] && !issue_busy[p] && slots_clear;
    end
    flush_peer = '0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (flush_ready[p]) begin
        flush_peer = 3'(p);
      end
    end
    flush_op = (flush_ready != '0) && !pool_reserved;
  end

  logic        walk_free;
  logic        walk_step;
  logic [4:0]  walk_length;
  logic [5:0]  walk_total;

  // A page release for each peer, so that the walker's own page waits only
  // for pool_reserved. A ready flush takes the cycle whether or not it goes.
  logic        flush_any;
  logic [PEERS-1:0] walk_release;
  logic [PEERS-1:0][7:0] walk_next_peer;

  assign flush_any = (flush_ready != '0);

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      walk_release[p]   = walk_select[p] && dead_page[p] && !flush_pending[p] &&
                          (walk_after_page[p] == walk_page[p]) && !flush_any && !pool_reserved;
      walk_next_peer[p] = (table_write && (table_write_index == walk_page[p])) ? table_write_data :
                          walk_after[p];
    end
  end

  assign walk_free   = (walk_release != '0);
  assign walk_step   = w_sel_ok && w_sel_frame && !w_sel_dead && (w_sel_remain_valid || w_sel_lookup_ok);
  assign walk_length = w_sel_remain_valid ? w_sel_remain : w_sel_beats;
  assign walk_total  = 6'(w_sel_offset) + 6'(walk_length);

  // Flushed chain
  logic        flush_chain;
  logic [7:0]  flush_head;
  logic [7:0]  flush_tail;
  logic [8:0]  flush_pages;

  always_comb begin
    flush_chain = 1'b0;
    flush_head  = '0;
    flush_tail  = '0;
    flush_pages = '0;
    for (int p = 0; p < PEERS; p++) begin
      if (flush_peer == 3'(p)) begin
        flush_chain = flush_op && !chain_empty[p];
        flush_head  = walk_page[p];
        flush_tail  = tail_page[p];
        flush_pages = pages_held[p];
      end
    end
  end

  // Page that a flush or a release would return, the flush first
  logic [7:0]  return_page;
  logic [15:0] return_page_high;
  logic [15:0] return_page_low;

  always_comb begin
    return_page      = w_sel_page;
    return_page_high = w_sel_page_high;
    return_page_low  = w_sel_page_low;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (flush_ready[p]) begin
        return_page      = walk_page[p];
        return_page_high = walk_page_high[p];
        return_page_low  = walk_page_low[p];
      end
    end
  end

  // Next-page table write: pop link, flushed chain or one returned page
  logic w_link;

  assign w_link = w_pop && !w_chain_empty;

  always_comb begin
    next_write       = 1'b0;
    next_write_index = list_tail;
    next_write_data  = '0;
    if (w_link) begin
      next_write       = 1'b1;
      next_write_index = w_tail_page;
      next_write_data  = pop_page;
    end else if (flush_chain && (list_count != 9'd0)) begin
      next_write       = 1'b1;
      next_write_data  = flush_head;
    end else if (walk_free && (list_count != 9'd0)) begin
      next_write       = 1'b1;
      next_write_data  = w_sel_page;
    end
  end

  // Free list
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh_count <= '0;
      list_head   <= '0;
      list_head_high <= 16'd1;
      list_head_low  <= 16'd1;
      list_tail   <= '0;
      list_count  <= '0;
      free_count  <= 9'd256;
      walk_peer   <= '0;
      walk_select <= PEERS'(1);
      list_head_moved <= 1'b0;
      list_head_wait  <= 1'b0;
    end else begin
      walk_peer <= walk_peer_next;
      list_head_moved <= (w_pop && pop_from_list) ||
                         ((flush_chain || walk_free) && (list_count == 9'd0));
      list_head_wait  <= (w_pop && pop_from_list) ||
                         ((flush_chain || walk_free) && (list_count == 9'd0)) || list_head_moved;
      for (int p = 0; p < PEERS; p++) begin
        walk_select[p] <= (walk_peer_next == 3'(p));
      end
      // The head is unused while the list is empty, so it then follows the
      // page that a return in this cycle would bring. Its update thus waits
      // for the pop decision only, as a pop from an empty list finds no
      // free page.
      if (list_count == 9'd0) begin
        list_head      <= return_page;
        list_head_high <= return_page_high;
        list_head_low  <= return_page_low;
      end else if (w_pop && pop_from_list) begin
        list_head      <= list_next;
        list_head_high <= index_hot(list_next[7:4]);
        list_head_low  <= index_hot(list_next[3:0]);
      end
      if (w_pop) begin
        free_count <= free_count - 9'd1;
        if (pop_from_list) begin
          list_count <= list_count - 9'd1;
        end else begin
          fresh_count <= fresh_count + 9'd1;
        end
      end else if (flush_chain) begin
        list_tail  <= flush_tail;
        list_count <= list_count + flush_pages;
        free_count <= free_count + flush_pages;
      end else if (walk_free) begin
        list_tail  <= w_sel_page;
        list_count <= list_count + 9'd1;
        free_count <= free_count + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Acknowledgments
  // ==========================================================================

  logic        ack_valid;
  logic [2:0]  ack_peer;
  logic [15:0] ack_sequence;
  logic        ack_nak;

  // The low seven bits of the distance from each peer's oldest frame are
  // subtracted as the acknowledgment is registered. The oldest frame may
  // move in that cycle, to the previous acknowledgment or by a flush to the
  // next sequence, so those distances are registered as well and selected
  // by where the oldest frame came from.
  logic [PEERS-1:0][7:0] ack_low_kept;
  logic [PEERS-1:0][7:0] ack_low_flushed;
  logic [7:0]  ack_low_prior;
  logic [PEERS-1:0] oldest_from_ack;
  logic [PEERS-1:0] oldest_from_flush;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid     <= 1'b0;
      ack_peer      <= '0;
      ack_sequence  <= '0;
      ack_nak       <= 1'b0;
      ack_low_prior <= '0;
      for (int p = 0; p < PEERS; p++) begin
        ack_low_kept[p]    <= '0;
        ack_low_flushed[p] <= '0;
      end
    end else begin
      ack_valid     <= rx_ack_valid;
      ack_peer      <= rx_ack_peer;
      ack_sequence  <= rx_ack_sequence;
      ack_nak       <= rx_ack_nak;
      ack_low_prior <= {1'b0, rx_ack_sequence[6:0]} - {1'b0, ack_sequence[6:0]};
      for (int p = 0; p < PEERS; p++) begin
        ack_low_kept[p]    <= {1'b0, rx_ack_sequence[6:0]} - {1'b0, oldest[p][6:0]};
        ack_low_flushed[p] <= {1'b0, rx_ack_sequence[6:0]} - {1'b0, next_sequence[p][6:0]};
      end
    end
  end

  // ==========================================================================
  // Per-peer state update
  // ==========================================================================

  // A frame waits to be sent, and no replay request holds it back. The
  // request is applied after its register, which keeps the acknowledgment
  // logic out of the framer's choice.
  logic [PEERS-1:0] frame_waiting;

  assign frame_ready = frame_waiting & ~resync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < PEERS; p++) begin
        chain_empty[p]       <= 1'b1;
        tail_page[p]         <= '0;
        tail_offset[p]       <= '0;
        pages_held[p]        <= '0;
        next_sequence[p]     <= '0;
        next_sequence_after[p] <= 16'd1;
        committed[p]         <= '0;
        pending_valid[p]     <= 1'b0;
        pending_slot_mask[p] <= '0;
        pending_issue_mask[p] <= '0;
        pending_sequence[p]  <= '0;
        drop_burst[p]        <= 1'b0;
        flush_pending[p]     <= 1'b0;
        send_sequence[p]     <= '0;
        sent_high[p]         <= '0;
        send_page[p]         <= '0;
        send_after[p]        <= '0;
        send_after_ok[p]     <= 1'b0;
        send_offset[p]       <= '0;
        resync[p]            <= 1'b0;
        oldest[p]            <= '0;
        oldest_high_after[p] <= 9'd1;
        oldest_from_ack[p]   <= 1'b0;
        oldest_from_flush[p] <= 1'b0;
        retry_timer[p]       <= '0;
        retry_timer_zero[p]  <= 1'b1;
        retry_reload[p]      <= 1'b0;
        retry_count[p]       <= '0;
        retry_limit[p]       <= 1'b0;
        walk_sequence[p]     <= '0;
        walk_page[p]         <= '0;
        walk_page_high[p]    <= 16'd1;
        walk_page_low[p]     <= 16'd1;
        walk_offset[p]       <= '0;
        walk_remain[p]       <= '0;
        walk_remain_valid[p] <= 1'b0;
        frames_held[p]       <= '0;
        window_open[p]       <= 1'b0;
        space_cap[12*p +: 12]  <= '0;
        space_pool[12*p +: 12] <= '0;
        frame_waiting[p]     <= 1'b0;
        frame_replay[p]      <= 1'b0;
        send_lookup_ok[p]    <= 1'b1;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        logic        is_w;
        logic        is_walk;
        logic        is_ack;
        logic        is_flush;
        logic [3:0]  slot_after;
        logic [3:0]  issue_after;
        logic [3:0]  slot_left;
        logic [3:0]  issue_left;
        logic        written;
        logic [7:0]  ack_low;
        logic        ack_high_ok;
        logic [6:0]  outstanding;
        logic [6:0]  send_distance;
        logic        ack_in_range;
        logic        ack_release;
        logic        timer_reload;
        logic        timer_fire;
        logic [15:0] timer_now;
        logic        timer_zero;
        logic        resync_set;
        logic        resync_clear;
        logic        open_after;
        logic [3:0]  reserve;
        logic [4:0]  tail_free;
        logic [12:0] cap_free;
        logic [12:0] pool_free;
        logic        frame_added;
        logic        frame_released;
        logic        commit_now;
        logic        taken;
        logic [15:0] send_kept;
        logic [15:0] send_taken;
        logic        ready_kept;
        logic        ready_taken;
        logic        send_moved;
        logic [5:0]  send_moved_low;

        is_w     = wreg_select[p];
        is_walk  = walk_select[p];
        is_ack   = ack_valid && (ack_peer == 3'(p)) && !flush_pending[p];
        is_flush = flush_op && (flush_peer == 3'(p));

        // Page after the send page, from a table write to it or the walker's read
        if (table_write && (table_write_index == send_page[p])) begin
          send_after[p]    <= table_write_data;
          send_after_ok[p] <= 1'b1;
        end else if (!send_after_ok[p] && (send_page[p] == walk_page[p]) &&
                     (walk_after_page[p] == walk_page[p])) begin
          send_after[p]    <= walk_after[p];
          send_after_ok[p] <= 1'b1;
        end

        // Writer
        if (write_peer[p]) begin
          if (peer_need_page[p]) begin
            chain_empty[p] <= 1'b0;
            tail_page[p]   <= pop_page;
            tail_offset[p] <= 3'd1;
            pages_held[p]  <= pages_held[p] + 9'd1;
            if (chain_empty[p]) begin
              walk_page[p]   <= pop_page;
              walk_page_high[p] <= index_hot(pop_page[7:4]);
              walk_page_low[p]  <= index_hot(pop_page[3:0]);
              walk_offset[p] <= 3'd0;
              send_page[p]   <= pop_page;
              send_offset[p] <= 3'd0;
              send_after_ok[p] <= 1'b0;
            end
          end else begin
            tail_offset[p] <= tail_offset[p] + 3'd1;
          end
          if (wreg_first) begin
            next_sequence[p]       <= next_sequence_after[p];
            next_sequence_after[p] <= next_sequence_after[p] + 16'd1;
          end
        end

        // Drop the rest of a burst that lost its peer
        if (write_consume && w_drop && is_w) begin
          drop_burst[p] <= !wreg_last;
        end

        // Commit once every queued beat of the frame is written to its macro.
        // A bank can hold two of the peer's beats, one in the slot and one in
        // its issue entry, so each place has its own mask.
        for (int b = 0; b < 4; b++) begin
          slot_after[b]  = (slot_here[b] && !slot_move[b] && slot_select[p]) ||
                           (write_peer[p] && (w_bank == 2'(b)));
          issue_after[b] = (write_valid[b] && !bank_write[b] && write_select[b][p]) ||
                           (slot_move[b] && slot_select[p]);
        end
        slot_left  = pending_slot_mask[p] & ~slot_move;
        issue_left = (pending_issue_mask[p] & ~bank_write) | (pending_slot_mask[p] & slot_move);
        written    = (slot_left == 4'd0) && (issue_left == 4'd0);
        if (write_peer[p] && wreg_last) begin
          pending_valid[p]      <= 1'b1;
          pending_slot_mask[p]  <= slot_after;
          pending_issue_mask[p] <= issue_after;
          pending_sequence[p]   <= w_sequence_after;
        end else if (pending_valid[p]) begin
          pending_slot_mask[p]  <= slot_left;
          pending_issue_mask[p] <= issue_left;
          if (written) begin
            committed[p]     <= pending_sequence[p];
            pending_valid[p] <= 1'b0;
          end
        end

        // Sender
        if (take_peer[p]) begin
          send_sequence[p] <= send_sequence[p] + 16'd1;
          if (send_sequence[p] == sent_high[p]) begin
            sent_high[p] <= sent_high[p] + 16'd1;
          end
        end
        // Walker
        if (walk_release[p]) begin
          walk_page[p]   <= walk_next_peer[p];
          walk_page_high[p] <= index_hot(walk_next_peer[p][7:4]);
          walk_page_low[p]  <= index_hot(walk_next_peer[p][3:0]);
          walk_offset[p] <= 3'd0;
          pages_held[p]  <= pages_held[p] - 9'd1;
          if (send_page[p] == walk_page[p]) begin
            send_page[p]   <= walk_next_peer[p];
            send_offset[p] <= 3'd0;
            send_after_ok[p] <= 1'b0;
          end
        end else if (walk_step && is_walk) begin
          if (walk_total <= 6'd4) begin
            walk_offset[p]       <= 3'(walk_total);
            walk_sequence[p]     <= walk_sequence[p] + 16'd1;
            walk_remain_valid[p] <= 1'b0;
          end else begin
            walk_offset[p]       <= 3'd4;
            walk_remain[p]       <= 5'(walk_total - 6'd4);
            walk_remain_valid[p] <= 1'b1;
          end
        end

        // Frames from the oldest unreleased one to the newest, at most 64
        frame_added    = write_peer[p] && wreg_first;
        frame_released = walk_step && is_walk && (walk_total <= 6'd4);
        if (frame_added && !frame_released) begin
          frames_held[p] <= frames_held[p] + 7'd1;
        end else if (frame_released && !frame_added) begin
          frames_held[p] <= frames_held[p] - 7'd1;
        end

        // Start of the next frame after the last beat of a frame leaves the issue register
        if (!read_hold && i_valid && i_last && (i_kind == KIND_DATA) && (i_peer == 3'(p))) begin
          send_page[p]   <= i_row;
          send_offset[p] <= 3'(i_bank) + 3'd1;
          // The issue row's next page, from its read if that is in the second
          // stage, else from the register if that holds this row
          if (read_row[READ_ISSUE] == i_row) begin
            send_after[p]    <= read_result[READ_ISSUE];
            send_after_ok[p] <= 1'b1;
          end else begin
            send_after[p]    <= issue_next;
            send_after_ok[p] <= issue_after_ok;
          end
        end

        // Acknowledgment, NAK and retry timer
        // The distance from the oldest frame is split at bit 7, so that the
        // range check compares the upper bits instead of subtracting them.
        ack_low           = oldest_from_flush[p] ? ack_low_flushed[p] :
                            oldest_from_ack[p]   ? ack_low_prior : ack_low_kept[p];
        ack_high_ok       = ack_low[7] ? (ack_sequence[15:7] == oldest_high_after[p]) :
                                         (ack_sequence[15:7] == oldest[p][15:7]);
        outstanding   = sent_high[p][6:0] - oldest[p][6:0];
        send_distance = send_sequence[p][6:0] - oldest[p][6:0];
        ack_in_range  = is_ack && ack_high_ok && (ack_low[6:0] <= outstanding);
        ack_release   = ack_in_range && (ack_sequence != oldest[p]);
        timer_reload  = ack_release || (ack_in_range && ack_nak) || (oldest[p] == sent_high[p]);
        timer_now     = retry_reload[p] ? reload_timeout[p] : retry_timer[p];
        timer_zero    = retry_reload[p] ? reload_zero[p] : retry_timer_zero[p];
        timer_fire    = !timer_reload && timer_zero;

        // An acknowledgment that releases frames in the cycle in which the
        // replay start is loaded moves the oldest frame past that start, so
        // it sets the replay request again.
        resync_clear  = resync[p] && !issue_busy[p] && (walk_sequence[p] == oldest[p]) &&
                        !dead_page[p];
        resync_set    = (ack_in_range && ack_nak) || timer_fire ||
                        (ack_in_range && (ack_low[6:0] > send_distance)) ||
                        (ack_release && resync_clear);
        if (ack_in_range) begin
          oldest[p] <= ack_sequence;
          oldest_high_after[p] <= ack_sequence[15:7] + 9'd1;
        end
        oldest_from_ack[p]   <= ack_in_range;
        oldest_from_flush[p] <= is_flush && !peer_flush[p];
        // The timer counts as if it were not reloaded, and a reload is
        // applied one cycle later from the timeout kept from its cycle. This
        // keeps the acknowledgment check off the timer's 17 registers, and
        // the timer seen by the fire is the same in every cycle.
        retry_reload[p] <= timer_reload;
        if (timer_zero) begin
          retry_timer[p]      <= retry_timeout[16*p +: 16];
          retry_timer_zero[p] <= (retry_timeout[16*p +: 16] == 16'd0);
        end else begin
          retry_timer[p]      <= timer_now - 16'd1;
          retry_timer_zero[p] <= (timer_now == 16'd1);
        end

        // Retry limit, the eighth timeout in a row without a released frame
        retry_limit[p] <= timer_fire && (retry_count[p] == 3'd7) && !flush_pending[p];
        if (ack_release || flush_pending[p]) begin
          retry_count[p] <= '0;
        end else if (timer_fire) begin
          retry_count[p] <= retry_count[p] + 3'd1;
        end

        // Replay start from the oldest unacknowledged frame. The start is
        // loaded even when a new replay request arrives in the same cycle,
        // which keeps the acknowledgment check out of the load. The request
        // keeps resync set, so the start is loaded again before it is used.
        if (resync_clear) begin
          send_sequence[p] <= oldest[p];
          send_page[p]     <= walk_page[p];
          send_offset[p]   <= walk_offset[p];
          send_after[p]    <= (table_write && (table_write_index == walk_page[p])) ? table_write_data :
                              walk_after[p];
          send_after_ok[p] <= (walk_after_page[p] == walk_page[p]);
        end
        // A pending flush clears the request, which keeps the flush choice
        // out of it. The frame state is unused until the flush is done.
        if (flush_pending[p]) begin
          resync[p] <= 1'b0;
        end else if (resync_set) begin
          resync[p] <= 1'b1;
        end else if (resync_clear) begin
          resync[p] <= 1'b0;
        end

        // Flush
        open_after = write_peer[p] ? !wreg_last : (frame_open && (frame_peer == 3'(p)));
        if (peer_flush[p]) begin
          flush_pending[p] <= 1'b1;
          if (open_after) begin
            drop_burst[p] <= 1'b1;
          end
        end else if (is_flush) begin
          flush_pending[p]     <= 1'b0;
          chain_empty[p]       <= 1'b1;
          pages_held[p]        <= '0;
          committed[p]         <= next_sequence[p];
          pending_valid[p]     <= 1'b0;
          send_sequence[p]     <= next_sequence[p];
          sent_high[p]         <= next_sequence[p];
          oldest[p]            <= next_sequence[p];
          oldest_high_after[p] <= next_sequence[p][15:7] + 9'd1;
          walk_sequence[p]     <= next_sequence[p];
          walk_remain_valid[p] <= 1'b0;
          frames_held[p]       <= '0;
        end

        // Frame state for the framer, registered from the next sequences so
        // that the framer's choice starts at flip-flops. A taken data frame
        // means no replay request and no flush for its peer, so the late
        // take only selects between two comparisons. frame_replay is clear
        // while a flush is pending, when frame_ready is clear too.
        commit_now   = !(write_peer[p] && wreg_last) && pending_valid[p] && written;
        taken        = take_peer[p];
        send_kept    = resync_clear ? oldest[p] : send_sequence[p];
        send_taken   = send_sequence[p] + 16'd1;
        ready_kept   = commit_now ? (send_kept != pending_sequence[p]) : (send_kept != committed[p]);
        ready_taken  = commit_now ? (send_taken != pending_sequence[p]) : (send_taken != committed[p]);
        frame_waiting[p] <= !peer_flush[p] && !flush_pending[p] && (taken ? ready_taken : ready_kept);
        frame_replay[p] <= !flush_pending[p] &&
                           (taken ? ((send_sequence[p] != sent_high[p]) && (send_taken != sent_high[p])) :
                                    (send_kept != sent_high[p]));

        // Sender's lookup against the next send sequence. The sequence read
        // in this cycle is the lookup's in the next.
        send_moved     = (is_flush && !peer_flush[p]) || resync_clear;
        send_moved_low = (is_flush && !peer_flush[p]) ? next_sequence[p][5:0] : oldest[p][5:0];
        if (send_moved) begin
          send_lookup_ok[p] <= (send_read_lookup[p] == send_moved_low);
        end else if (taken) begin
          send_lookup_ok[p] <= (send_read_lookup[p] == send_taken[5:0]);
        end else begin
          send_lookup_ok[p] <= (send_read_lookup[p] == send_sequence[p][5:0]);
        end

        // Beats free for the peer within its cap, and in the pool above the
        // reserve, for the credit reservation. Each is zero when the cap or
        // the reserve is above what is held.
        reserve      = reserve_other[p];
        tail_free    = chain_empty[p] ? 5'd0 : (5'd4 - 5'(tail_offset[p]));
        cap_free     = {2'b0, page_cap_local[9*p +: 9], 2'b00} + 13'(tail_free) - {2'b0, pages_held[p], 2'b00};
        pool_free    = {2'b0, free_count, 2'b00} + 13'(tail_free) - {7'd0, reserve, 2'b00};
        space_cap[12*p +: 12]  <= cap_free[12] ? 12'd0 : cap_free[11:0];
        space_pool[12*p +: 12] <= pool_free[12] ? 12'd0 : pool_free[11:0];
        window_open[p] <= !window_full[p];
      end
    end
  end

  // Replay beats reserved for released M2S credits. A credit reserves the
  // most beats that its flit can take, so that every burst sent against
  // released credits finds its space and never holds the shared M2S stream.
  // Each burst returns its flits' share when it is written, dropped or
  // discarded, and a flush keeps the share of the credits that the link
  // layer still holds. At most 64 beats are reserved per peer, so that
  // credits held by an idle link layer keep little of the pool.
  localparam logic [12:0] RESERVE_LIMIT = 13'd64;

  logic [PEERS-1:0][11:0] reserved;
  logic [12:0]            reserved_total;
  logic [12:0]            reserved_margin;

  // A credit is counted here one cycle after the scheduler releases it, and
  // the room bit reaches the release one cycle after it is formed, so each
  // peer can have three credits released that the total does not show yet.
  always_comb begin
    reserved_total  = '0;
    reserved_margin = '0;
    for (int p = 0; p < PEERS; p++) begin
      reserved_total  = reserved_total + {1'b0, reserved[p]};
      reserved_margin = reserved_margin + (peer_flit_mode[p] ? 13'd15 : 13'd6);
    end
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_reserve
    logic [3:0]  credit_size;
    logic [12:0] credit_margin;
    logic [12:0] reserved_keep;
    logic [12:0] reserved_take;
    logic [12:0] reserved_returned;

    assign credit_size       = peer_flit_mode[p] ? 4'd5 : 4'd2;
    assign credit_margin     = peer_flit_mode[p] ? 13'd15 : 13'd6;
    assign reserved_returned = {6'd0, credit_return[7*p +: 7]};
    assign reserved_keep     = ({1'b0, reserved[p]} <= reserved_returned) ? 13'd0 :
                               {1'b0, reserved[p]} - reserved_returned;
    assign reserved_take     = ({1'b0, reserved[p]} + {9'd0, credit_size} <= reserved_returned) ? 13'd0 :
                               {1'b0, reserved[p]} + {9'd0, credit_size} - reserved_returned;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reserved[p] <= '0;
      end else if (credit_released[p]) begin
        reserved[p] <= reserved_take[11:0];
      end else begin
        reserved[p] <= reserved_keep[11:0];
      end
    end

    // Room for this credit and the two not yet counted, within the limit,
    // the cap and the pool
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        replay_room[p] <= 1'b0;
      end else begin
        replay_room[p] <= window_open[p] &&
                          ({1'b0, reserved[p]} + credit_margin <= RESERVE_LIMIT) &&
                          ({1'b0, reserved[p]} + credit_margin <= {1'b0, space_cap[12*p +: 12]}) &&
                          (reserved_total + reserved_margin <= {1'b0, space_pool[12*p +: 12]});
      end
    end
  end

endmodule
