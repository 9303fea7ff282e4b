// ============================================================================
// ctb.sv  Duboisia-CTB tunnel bridge top level
// ============================================================================

module ctb #(
  parameter int PEERS = 2
) (
  // Clocks and resets
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  // West M2S flits from the link layer
  input  logic                 cxl_m2s_valid,
  output logic                 cxl_m2s_ready,
  input  logic [511:0]         cxl_m2s_data,
  input  logic [2:0]           cxl_m2s_peer,
  input  logic                 cxl_m2s_last,
  output logic [PEERS-1:0]     cxl_m2s_credit,

  // West S2M flits to the link layer
  output logic                 cxl_s2m_valid,
  input  logic                 cxl_s2m_ready,
  output logic [511:0]         cxl_s2m_data,
  output logic [2:0]           cxl_s2m_peer,
  output logic                 cxl_s2m_last,
  input  logic [PEERS-1:0]     cxl_s2m_credit,

  // East MAC transmit
  output logic                 mac_tx_valid,
  input  logic                 mac_tx_ready,
  output logic [511:0]         mac_tx_data,
  output logic [7:0]           mac_tx_sop,
  output logic [7:0]           mac_tx_eop,
  output logic [23:0]          mac_tx_empty,

  // East MAC receive
  input  logic                 mac_rx_valid,
  input  logic [511:0]         mac_rx_data,
  input  logic [7:0]           mac_rx_sop,
  input  logic [7:0]           mac_rx_eop,
  input  logic [23:0]          mac_rx_empty,
  input  logic [7:0]           mac_rx_error,

  // Neighbor pass-through
  input  logic [575:0]         pt_in,
  output logic [575:0]         pt_out,

  // Register ring
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_valid,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_valid,

  // Scan
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  logic reset_n;
  logic ring_reset_n;

  // Reset synchronizers
  ctb_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  ctb_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // Core reset copies, one per unit. Each unit's registers take the reset
  // from a copy of their own one cycle behind the synchronizer, so no single
  // net reaches every register, and all units enter and leave reset together.
  // The ring node's status synchronizer still takes the synchronizer's
  // output, one cycle ahead of the copies and far ahead of its own two
  // ring_clk stages.
  logic reset_remap_n;
  logic reset_packer_n;
  logic reset_replay_n;
  logic reset_framer_n;
  logic reset_writer_n;
  logic reset_unpacker_n;
  logic reset_restore_n;
  logic reset_scheduler_n;
  logic reset_csr_n;

  ctb_copy_register u_reset_remap (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_remap_n)
  );

  ctb_copy_register u_reset_packer (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_packer_n)
  );

  ctb_copy_register u_reset_replay (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_replay_n)
  );

  ctb_copy_register u_reset_framer (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_framer_n)
  );

  ctb_copy_register u_reset_writer (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_writer_n)
  );

  ctb_copy_register u_reset_unpacker (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_unpacker_n)
  );

  ctb_copy_register u_reset_restore (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_restore_n)
  );

  ctb_copy_register u_reset_scheduler (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_scheduler_n)
  );

  ctb_copy_register u_reset_csr (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_csr_n)
  );

  // Signals between units
  logic                tracker_write_valid;
  logic [8:0]          tracker_write_tag;
  logic [63:0]         tracker_write_entry;
  logic [511:0]        tag_taken;
  logic [3:0]          prefetch_valid;
  logic [35:0]         prefetch_tags;
  logic [PEERS-1:0]    allocation_hold;
  logic [15:0]         timestamp;
  logic                error_request_valid;
  logic [8:0]          error_request_tag;
  logic                event_m2s_drop;
  logic                remap_valid;
  logic [511:0]        remap_data;
  logic [2:0]          remap_peer;
  logic                remap_first;
  logic                remap_last;
  logic                remap_stale;
  logic                remap_ready;
  logic                pack_valid;
  logic [511:0]        pack_data;
  logic [2:0]          pack_peer;
  logic                pack_first;
  logic                pack_last;
  logic [4:0]          pack_flits;
  logic                pack_stale;
  logic                pack_ready;
  logic [PEERS-1:0]    replay_room;
  logic [PEERS-1:0]    reservation_return;
  logic [PEERS-1:0]    m2s_flit;
  logic                m2s_flit_discarded;
  logic                m2s_flit_stale;
  logic [PEERS-1:0]    flush_busy;
  logic [PEERS-1:0]    retry_limit;
  logic [PEERS-1:0]    ack_send;
  logic [PEERS*16-1:0] tx_next_sequence;
  logic [PEERS-1:0]    frame_ready;
  logic [PEERS-1:0]    frame_replay;
  logic                select_taken;
  logic                issue_valid;
  logic                out_valid;
  logic [1:0][511:0]   out_pair;
  logic [2:0]          out_peer;
  logic [1:0]          out_kind;
  logic                out_first;
  logic                out_last;
  logic [15:0]         out_sequence;
  logic [4:0]          out_flits;
  logic [16:0]         out_context;
  logic                lane_upper_next;
  logic                lane_header_next;
  logic                lane_data_next;
  logic                select_valid;
  logic [2:0]          select_peer;
  logic [1:0]          select_kind;
  logic [16:0]         select_context;
  logic                read_hold;
  logic                event_tx_frame;
  logic                event_tx_replay;
  logic                rx_header_valid;
  logic [2:0]          rx_header_peer;
  logic [3:0]          rx_header_type;
  logic [15:0]         rx_header_sequence;
  logic [15:0]         rx_header_ack;
  logic                rx_header_nak;
  logic [15:0]         rx_header_credit;
  logic [15:0]         rx_header_balance;
  logic [7:0]          rx_header_session;
  logic [7:0]          rx_header_echo;
  logic [7:0]          frame_start_pointer;
  logic [2:0]          frame_start_segment;
  logic [4:0]          frame_flit_count;
  logic                frame_flit_mode;
  logic                frame_read_taken;
  logic [511:0]        frame_read_data_even;
  logic [511:0]        frame_read_data_odd;
  logic                event_rx_good;
  logic                event_rx_bad;
  logic                event_rx_no_space;
  logic                event_rx_foreign;
  logic                rx_ack_valid;
  logic [2:0]          rx_ack_peer;
  logic [15:0]         rx_ack_sequence;
  logic                rx_ack_nak;
  logic [PEERS*16-1:0] rx_expected_sequence;
  logic [PEERS-1:0]    rx_nak_request;
  logic                rx_data_accepted;
  logic                rx_flow_accepted;
  logic                event_rx_sequence;
  logic [7:0]          frame_free_pointer;
  logic                descriptor_room;
  logic                frame_read_request;
  logic [6:0]          frame_read_address;
  logic                frame_read_cancel;
  logic                merge_valid;
  logic [511:0]        merge_data;
  logic                merge_last;
  logic [2:0]          merge_peer;
  logic                merge_flit_start;
  logic [3:0]          merge_word;
  logic                tag_valid;
  logic [15:0]         tag_value;
  logic                pipeline_hold;
  logic                pipeline_hold_next;
  logic                tag_return_valid;
  logic [8:0]          tag_return_tag;
  logic                tag_quarantine_valid;
  logic [8:0]          tag_quarantine_tag;
  logic                error_request_ready;
  logic [PEERS-1:0]    sweep_response;
  logic [PEERS-1:0]    rx_flit_forwarded;
  logic                latency_valid;
  logic [2:0]          latency_peer;
  logic [15:0]         latency_cycles;
  logic                event_response_drop;
  logic [PEERS-1:0]    peer_active;
  logic [PEERS-1:0]    peer_flush;
  logic [PEERS-1:0]    init_send;
  logic [PEERS*8-1:0]  local_session;
  logic [PEERS*8-1:0]  remote_session;
  logic [PEERS*16-1:0] s2m_credit_count;
  logic [PEERS*16-1:0] s2m_credit_balance;
  logic [PEERS*2-1:0]  link_state;
  logic                event_credit_error;
  logic                acknowledge_level;
  logic [31:0]         response_data;
  logic                response_error;
  logic [PEERS-1:0]    peer_enable;
  logic [PEERS-1:0]    peer_flit_mode;
  logic [47:0]         local_mac;
  logic [PEERS*48-1:0] peer_mac;
  logic [PEERS*8-1:0]  bucket_rate;
  logic [PEERS*8-1:0]  bucket_size;
  logic [PEERS*16-1:0] retry_timeout;
  logic [PEERS*9-1:0]  page_cap;
  logic [15:0]         quiet_time;
  logic [7:0]          ack_delay;
  logic                request_level;
  logic                request_write;
  logic [7:0]          request_address;
  logic [31:0]         request_data;

  // Transmit group
  ctb_tx_remap #(.PEERS(PEERS)) u_tx_remap (
    .clk                  (clk),
    .reset_n              (reset_remap_n),
    .scan_en              (scan_en),
    .cxl_m2s_valid        (cxl_m2s_valid),
    .cxl_m2s_ready        (cxl_m2s_ready),
    .cxl_m2s_data         (cxl_m2s_data),
    .cxl_m2s_peer         (cxl_m2s_peer),
    .cxl_m2s_last         (cxl_m2s_last),
    .peer_active          (peer_active),
    .peer_flush           (peer_flush),
    .peer_flit_mode       (peer_flit_mode),
    .quiet_time           (quiet_time),
    .allocation_hold      (allocation_hold),
    .tracker_write_valid  (tracker_write_valid),
    .tracker_write_tag    (tracker_write_tag),
    .tracker_write_entry  (tracker_write_entry),
    .tag_taken            (tag_taken),
    .prefetch_valid       (prefetch_valid),
    .prefetch_tags        (prefetch_tags),
    .timestamp            (timestamp),
    .tag_return_valid     (tag_return_valid),
    .tag_return_tag       (tag_return_tag),
    .tag_quarantine_valid (tag_quarantine_valid),
    .tag_quarantine_tag   (tag_quarantine_tag),
    .error_request_valid  (error_request_valid),
    .error_request_tag    (error_request_tag),
    .error_request_ready  (error_request_ready),
    .event_m2s_drop       (event_m2s_drop),
    .m2s_flit             (m2s_flit),
    .m2s_flit_discarded   (m2s_flit_discarded),
    .m2s_flit_stale       (m2s_flit_stale),
    .remap_valid          (remap_valid),
    .remap_ready          (remap_ready),
    .remap_data           (remap_data),
    .remap_peer           (remap_peer),
    .remap_first          (remap_first),
    .remap_last           (remap_last),
    .remap_stale          (remap_stale)
  );

  ctb_tx_packer #(.PEERS(PEERS)) u_tx_packer (
    .clk            (clk),
    .reset_n        (reset_packer_n),
    .scan_en        (scan_en),
    .peer_flit_mode (peer_flit_mode),
    .remap_valid    (remap_valid),
    .remap_ready    (remap_ready),
    .remap_data     (remap_data),
    .remap_peer     (remap_peer),
    .remap_first    (remap_first),
    .remap_last     (remap_last),
    .remap_stale    (remap_stale),
    .pack_valid     (pack_valid),
    .pack_ready     (pack_ready),
    .pack_data      (pack_data),
    .pack_peer      (pack_peer),
    .pack_first     (pack_first),
    .pack_last      (pack_last),
    .pack_flits     (pack_flits),
    .pack_stale     (pack_stale)
  );

  ctb_replay #(.PEERS(PEERS)) u_replay (
    .clk              (clk),
    .reset_n          (reset_replay_n),
    .scan_en          (scan_en),
    .pack_valid       (pack_valid),
    .pack_ready       (pack_ready),
    .pack_data        (pack_data),
    .pack_peer        (pack_peer),
    .pack_first       (pack_first),
    .pack_last        (pack_last),
    .pack_flits       (pack_flits),
    .pack_stale       (pack_stale),
    .peer_active      (peer_active),
    .peer_flit_mode   (peer_flit_mode),
    .page_cap         (page_cap),
    .retry_timeout    (retry_timeout),
    .peer_flush       (peer_flush),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_peer      (rx_ack_peer),
    .rx_ack_sequence  (rx_ack_sequence),
    .rx_ack_nak       (rx_ack_nak),
    .credit_released  (cxl_m2s_credit),
    .reservation_return (reservation_return),
    .replay_room      (replay_room),
    .flush_busy       (flush_busy),
    .retry_limit      (retry_limit),
    .tx_next_sequence (tx_next_sequence),
    .frame_ready      (frame_ready),
    .frame_replay     (frame_replay),
    .select_valid     (select_valid),
    .select_peer      (select_peer),
    .select_kind      (select_kind),
    .select_context   (select_context),
    .select_taken     (select_taken),
    .issue_valid      (issue_valid),
    .read_hold        (read_hold),
    .out_valid        (out_valid),
    .out_pair         (out_pair),
    .out_peer         (out_peer),
    .out_kind         (out_kind),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_sequence     (out_sequence),
    .out_flits        (out_flits),
    .out_context      (out_context),
    .lane_upper_next  (lane_upper_next),
    .lane_header_next (lane_header_next),
    .lane_data_next   (lane_data_next)
  );

  ctb_tx_framer #(.PEERS(PEERS)) u_tx_framer (
    .clk                  (clk),
    .reset_n              (reset_framer_n),
    .scan_en              (scan_en),
    .local_mac            (local_mac),
    .peer_mac             (peer_mac),
    .peer_flit_mode       (peer_flit_mode),
    .ack_delay            (ack_delay),
    .retry_timeout        (retry_timeout),
    .peer_active          (peer_active),
    .init_send            (init_send),
    .ack_send             (ack_send),
    .local_session        (local_session),
    .remote_session       (remote_session),
    .s2m_credit_count     (s2m_credit_count),
    .s2m_credit_balance   (s2m_credit_balance),
    .rx_expected_sequence (rx_expected_sequence),
    .rx_nak_request       (rx_nak_request),
    .frame_ready          (frame_ready),
    .frame_replay         (frame_replay),
    .select_valid         (select_valid),
    .select_peer          (select_peer),
    .select_kind          (select_kind),
    .select_context       (select_context),
    .select_taken         (select_taken),
    .issue_valid          (issue_valid),
    .read_hold            (read_hold),
    .out_valid            (out_valid),
    .out_pair             (out_pair),
    .out_peer             (out_peer),
    .out_kind             (out_kind),
    .out_first            (out_first),
    .out_last             (out_last),
    .out_sequence         (out_sequence),
    .out_flits            (out_flits),
    .out_context          (out_context),
    .lane_upper_next      (lane_upper_next),
    .lane_header_next     (lane_header_next),
    .lane_data_next       (lane_data_next),
    .mac_tx_valid         (mac_tx_valid),
    .mac_tx_ready         (mac_tx_ready),
    .mac_tx_data          (mac_tx_data),
    .mac_tx_sop           (mac_tx_sop),
    .mac_tx_eop           (mac_tx_eop),
    .mac_tx_empty         (mac_tx_empty),
    .event_tx_frame       (event_tx_frame),
    .event_tx_replay      (event_tx_replay)
  );

  // Receive group
  ctb_rx_writer #(.PEERS(PEERS)) u_rx_writer (
    .clk                  (clk),
    .reset_n              (reset_writer_n),
    .mac_rx_valid         (mac_rx_valid),
    .mac_rx_data          (mac_rx_data),
    .mac_rx_sop           (mac_rx_sop),
    .mac_rx_eop           (mac_rx_eop),
    .mac_rx_empty         (mac_rx_empty),
    .mac_rx_error         (mac_rx_error),
    .local_mac            (local_mac),
    .peer_flit_mode       (peer_flit_mode),
    .rx_header_valid      (rx_header_valid),
    .rx_header_peer       (rx_header_peer),
    .rx_header_type       (rx_header_type),
    .rx_header_sequence   (rx_header_sequence),
    .rx_header_ack        (rx_header_ack),
    .rx_header_nak        (rx_header_nak),
    .rx_header_credit     (rx_header_credit),
    .rx_header_balance    (rx_header_balance),
    .rx_header_session    (rx_header_session),
    .rx_header_echo       (rx_header_echo),
    .frame_start_pointer  (frame_start_pointer),
    .frame_start_segment  (frame_start_segment),
    .frame_flit_count     (frame_flit_count),
    .frame_flit_mode      (frame_flit_mode),
    .frame_free_pointer   (frame_free_pointer),
    .descriptor_room      (descriptor_room),
    .frame_read_request   (frame_read_request),
    .frame_read_address   (frame_read_address),
    .frame_read_cancel    (frame_read_cancel),
    .frame_read_taken     (frame_read_taken),
    .frame_read_data_even (frame_read_data_even),
    .frame_read_data_odd  (frame_read_data_odd),
    .event_rx_good        (event_rx_good),
    .event_rx_bad         (event_rx_bad),
    .event_rx_no_space    (event_rx_no_space),
    .event_rx_foreign     (event_rx_foreign)
  );

  ctb_rx_unpacker #(.PEERS(PEERS)) u_rx_unpacker (
    .clk                  (clk),
    .reset_n              (reset_unpacker_n),
    .scan_en              (scan_en),
    .peer_active          (peer_active),
    .local_session        (local_session),
    .remote_session       (remote_session),
    .rx_header_valid      (rx_header_valid),
    .rx_header_peer       (rx_header_peer),
    .rx_header_type       (rx_header_type),
    .rx_header_sequence   (rx_header_sequence),
    .rx_header_ack        (rx_header_ack),
    .rx_header_nak        (rx_header_nak),
    .rx_header_session    (rx_header_session),
    .rx_header_echo       (rx_header_echo),
    .frame_start_pointer  (frame_start_pointer),
    .frame_start_segment  (frame_start_segment),
    .frame_flit_count     (frame_flit_count),
    .frame_flit_mode      (frame_flit_mode),
    .rx_ack_valid         (rx_ack_valid),
    .rx_ack_peer          (rx_ack_peer),
    .rx_ack_sequence      (rx_ack_sequence),
    .rx_ack_nak           (rx_ack_nak),
    .rx_expected_sequence (rx_expected_sequence),
    .rx_nak_request       (rx_nak_request),
    .rx_data_accepted     (rx_data_accepted),
    .rx_flow_accepted     (rx_flow_accepted),
    .event_rx_sequence    (event_rx_sequence),
    .frame_free_pointer   (frame_free_pointer),
    .descriptor_room      (descriptor_room),
    .frame_read_request   (frame_read_request),
    .frame_read_address   (frame_read_address),
    .frame_read_cancel    (frame_read_cancel),
    .frame_read_taken     (frame_read_taken),
    .frame_read_data_even (frame_read_data_even),
    .frame_read_data_odd  (frame_read_data_odd),
    .pipeline_hold        (pipeline_hold),
    .pipeline_hold_next   (pipeline_hold_next),
    .merge_valid          (merge_valid),
    .merge_data           (merge_data),
    .merge_last           (merge_last),
    .merge_peer           (merge_peer),
    .merge_flit_start     (merge_flit_start),
    .merge_word           (merge_word),
    .tag_valid            (tag_valid),
    .tag_value            (tag_value)
  );

  ctb_rx_restore #(.PEERS(PEERS)) u_rx_restore (
    .clk                  (clk),
    .reset_n              (reset_restore_n),
    .scan_en              (scan_en),
    .merge_valid          (merge_valid),
    .merge_data           (merge_data),
    .merge_last           (merge_last),
    .merge_peer           (merge_peer),
    .merge_flit_start     (merge_flit_start),
    .merge_word           (merge_word),
    .tag_valid            (tag_valid),
    .tag_value            (tag_value),
    .pipeline_hold        (pipeline_hold),
    .pipeline_hold_next   (pipeline_hold_next),
    .peer_flush           (peer_flush),
    .peer_flit_mode       (peer_flit_mode),
    .allocation_hold      (allocation_hold),
    .tracker_write_valid  (tracker_write_valid),
    .tracker_write_tag    (tracker_write_tag),
    .tracker_write_entry  (tracker_write_entry),
    .tag_taken            (tag_taken),
    .prefetch_valid       (prefetch_valid),
    .prefetch_tags        (prefetch_tags),
    .timestamp            (timestamp),
    .tag_return_valid     (tag_return_valid),
    .tag_return_tag       (tag_return_tag),
    .tag_quarantine_valid (tag_quarantine_valid),
    .tag_quarantine_tag   (tag_quarantine_tag),
    .error_request_valid  (error_request_valid),
    .error_request_tag    (error_request_tag),
    .error_request_ready  (error_request_ready),
    .cxl_s2m_valid        (cxl_s2m_valid),
    .cxl_s2m_ready        (cxl_s2m_ready),
    .cxl_s2m_data         (cxl_s2m_data),
    .cxl_s2m_peer         (cxl_s2m_peer),
    .cxl_s2m_last         (cxl_s2m_last),
    .sweep_response       (sweep_response),
    .rx_flit_forwarded    (rx_flit_forwarded),
    .latency_valid        (latency_valid),
    .latency_peer         (latency_peer),
    .latency_cycles       (latency_cycles),
    .event_response_drop  (event_response_drop)
  );

  // Control group
  ctb_scheduler #(.PEERS(PEERS)) u_scheduler (
    .clk                (clk),
    .reset_n            (reset_scheduler_n),
    .peer_enable        (peer_enable),
    .quiet_time         (quiet_time),
    .retry_timeout      (retry_timeout),
    .bucket_rate        (bucket_rate),
    .bucket_size        (bucket_size),
    .rx_header_valid    (rx_header_valid),
    .rx_header_peer     (rx_header_peer),
    .rx_header_type     (rx_header_type),
    .rx_header_flits    (frame_flit_count),
    .rx_header_credit   (rx_header_credit),
    .rx_header_balance  (rx_header_balance),
    .rx_header_session  (rx_header_session),
    .rx_header_echo     (rx_header_echo),
    .rx_data_accepted   (rx_data_accepted),
    .rx_flow_accepted   (rx_flow_accepted),
    .replay_room        (replay_room),
    .m2s_flit           (m2s_flit),
    .m2s_flit_discarded (m2s_flit_discarded),
    .m2s_flit_stale     (m2s_flit_stale),
    .flush_busy         (flush_busy),
    .retry_limit        (retry_limit),
    .cxl_s2m_credit     (cxl_s2m_credit),
    .sweep_response     (sweep_response),
    .peer_active        (peer_active),
    .peer_flush         (peer_flush),
    .init_send          (init_send),
    .ack_send           (ack_send),
    .local_session      (local_session),
    .remote_session     (remote_session),
    .s2m_credit_count   (s2m_credit_count),
    .s2m_credit_balance (s2m_credit_balance),
    .link_state         (link_state),
    .cxl_m2s_credit     (cxl_m2s_credit),
    .reservation_return (reservation_return),
    .event_credit_error (event_credit_error)
  );

  ctb_csr #(.PEERS(PEERS)) u_csr (
    .clk                  (clk),
    .reset_n              (reset_csr_n),
    .ring_reset_n         (ring_reset_n),
    .request_level        (request_level),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_level    (acknowledge_level),
    .response_data        (response_data),
    .response_error       (response_error),
    .peer_enable          (peer_enable),
    .peer_flit_mode       (peer_flit_mode),
    .local_mac            (local_mac),
    .peer_mac             (peer_mac),
    .bucket_rate          (bucket_rate),
    .bucket_size          (bucket_size),
    .retry_timeout        (retry_timeout),
    .page_cap             (page_cap),
    .quiet_time           (quiet_time),
    .ack_delay            (ack_delay),
    .link_state           (link_state),
    .local_session        (local_session),
    .remote_session       (remote_session),
    .tx_next_sequence     (tx_next_sequence),
    .rx_expected_sequence (rx_expected_sequence),
    .event_tx_frame       (event_tx_frame),
    .event_tx_replay      (event_tx_replay),
    .event_rx_good        (event_rx_good),
    .event_rx_bad         (event_rx_bad),
    .event_rx_no_space    (event_rx_no_space),
    .event_rx_foreign     (event_rx_foreign),
    .event_rx_sequence    (event_rx_sequence),
    .event_response_drop  (event_response_drop),
    .event_credit_error   (event_credit_error),
    .event_m2s_drop       (event_m2s_drop),
    .latency_valid        (latency_valid),
    .latency_peer         (latency_peer),
    .latency_cycles       (latency_cycles)
  );

  ctb_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .core_reset_n      (reset_n),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  // Neighbor pass-through
  ctb_passthrough u_passthrough (
    .clk     (clk),
    .bus_in  (pt_in),
    .bus_out (pt_out)
  );

  // Scan outputs stay low until the flow stitches the chains.
  assign scan_out = '0;

endmodule
