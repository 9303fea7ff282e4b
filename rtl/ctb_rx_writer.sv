// ============================================================================
// ctb_rx_writer.sv  MAC receive input, header parse and frame buffer
// ============================================================================

module ctb_rx_writer #(
  parameter int PEERS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // MAC receive
  input  logic                 mac_rx_valid,
  input  logic [511:0]         mac_rx_data,
  input  logic [7:0]           mac_rx_sop,
  input  logic [7:0]           mac_rx_eop,
  input  logic [23:0]          mac_rx_empty,
  input  logic [7:0]           mac_rx_error,

  // Configuration
  input  logic [47:0]          local_mac,
  input  logic [PEERS-1:0]     peer_flit_mode,

  // Committed tunnel frames
  output logic                 rx_header_valid,
  output logic [2:0]           rx_header_peer,
  output logic [3:0]           rx_header_type,
  output logic [15:0]          rx_header_sequence,
  output logic [15:0]          rx_header_ack,
  output logic                 rx_header_nak,
  output logic [15:0]          rx_header_credit,
  output logic [15:0]          rx_header_balance,
  output logic [7:0]           rx_header_session,
  output logic [7:0]           rx_header_echo,
  output logic [7:0]           frame_start_pointer,
  output logic [2:0]           frame_start_segment,
  output logic [4:0]           frame_flit_count,
  output logic                 frame_flit_mode,

  // Ring space from the unpacker
  input  logic [7:0]           frame_free_pointer,
  input  logic                 descriptor_room,

  // Frame buffer read port
  input  logic                 frame_read_request,
  input  logic [6:0]           frame_read_address,
  input  logic                 frame_read_cancel,
  output logic                 frame_read_taken,
  output logic [511:0]         frame_read_data_even,
  output logic [511:0]         frame_read_data_odd,

  // Events
  output logic                 event_rx_good,
  output logic                 event_rx_bad,
  output logic                 event_rx_no_space,
  output logic                 event_rx_foreign
);

  // Header fields that decide whether a frame is a tunnel frame
  typedef struct packed {
    logic [47:0] destination;
    logic [15:0] ethertype;
    logic [3:0]  kind;
    logic        mode;
    logic [2:0]  peer;
    logic [4:0]  count;
  } header_check_t;

  // Header fields that are only reported
  typedef struct packed {
    logic        nak;
    logic [7:0]  session;
    logic [15:0] sequence_number;
    logic [15:0] ack;
    logic [15:0] credit;
    logic [15:0] balance;
    logic [7:0]  echo;
  } header_report_t;

  typedef struct packed {
    header_check_t  check;
    header_report_t report;
  } header_t;

  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  // ==========================================================================
  // Header helpers
  // ==========================================================================

  // Bytes 0 to 5 and 12 to 26 of the frame, byte 0 in bits 7:0. The source
  // address and the reserved bits are not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic header_t header_from_bytes(input logic [167:0] bytes);
    header_t header;
    header.check.destination    = {bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24], bytes[39:32], bytes[47:40]};
    header.check.ethertype      = {bytes[55:48], bytes[63:56]};
    header.check.kind           = bytes[67:64];
    header.report.nak           = bytes[68];
    header.check.mode           = bytes[69];
    header.check.peer           = bytes[74:72];
    header.check.count          = bytes[84:80];
    header.report.session       = bytes[95:88];
    header.report.sequence_number = bytes[111:96];
    header.report.ack           = bytes[127:112];
    header.report.credit        = bytes[143:128];
    header.report.balance       = bytes[159:144];
    header.report.echo          = bytes[167:160];
    return header;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic header_valid(input header_check_t check, input logic [47:0] mac, input logic [7:0] modes);
    logic known_peer;
    logic known_kind;
    logic count_fits;
    logic mode_matches;
    known_peer   = {1'b0, check.peer} < 4'(PEERS);
    known_kind   = check.kind <= 4'd2;
    count_fits   = check.count != 5'd0 && (check.mode ? check.count <= 5'd5 : check.count <= 5'd16);
    mode_matches = modes[check.peer] == check.mode;
    return check.destination == mac
        && check.ethertype == ETHERTYPE
        && known_peer
        && known_kind
        && (check.kind != 4'd0 || (count_fits && mode_matches));
  endfunction

  // A header that completes in a frame's end beat can only pass as a control
  // frame, so its check leaves out the flit count and mode.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic control_header_valid(input header_check_t check, input logic [47:0] mac);
    return check.destination == mac
        && check.ethertype == ETHERTYPE
        && {1'b0, check.peer} < 4'(PEERS)
        && (check.kind == 4'd1 || check.kind == 4'd2);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0] mode_table;
  assign mode_table = 8'(peer_flit_mode);

  // ==========================================================================
  // MAC input decode
  // ==========================================================================

  // The start and end segments, and the bytes of a header that completes in
  // this beat, are selected ahead of the MAC input register. The commit
  // decision then starts from registers, with no segment select in front of it.
  logic [7:0] sop_valid;
  logic [7:0] eop_valid;
  logic [7:0] sop_first;
  logic [2:0] start_segment_next;
  logic [2:0] end_segment_next;

  assign sop_valid = mac_rx_sop & {8{mac_rx_valid}};
  assign eop_valid = mac_rx_eop & {8{mac_rx_valid}};

  // A beat holds at most one start and one end. Should the MAC mark more,
  // the segment numbers take the highest. The selects below ignore
  // mac_rx_valid, since nothing of an idle beat is used.
  logic [7:0] sop_below;
  logic [7:0] eop_first;

  always_comb begin
    start_segment_next = '0;
    end_segment_next   = '0;
    for (int j = 0; j < 8; j++) begin
      sop_first[j] = mac_rx_sop[j] && !(|(mac_rx_sop >> (j + 1)));
      eop_first[j] = mac_rx_eop[j] && !(|(mac_rx_eop >> (j + 1)));
      sop_below[j] = |(sop_first << (7 - j));
      if (mac_rx_sop[j]) begin
        start_segment_next = 3'(j);
      end
      if (mac_rx_eop[j]) begin
        end_segment_next = 3'(j);
      end
    end
  end

  // Empty bytes of the end segment
  logic [2:0] end_empty_next;

  always_comb begin
    end_empty_next = '0;
    for (int j = 0; j < 8; j++) begin
      end_empty_next = end_empty_next | (mac_rx_empty[3*j +: 3] & {3{eop_first[j]}});
    end
  end

  // Header of a frame that starts in segment 0 to 4 of this beat
  logic [215:0] beat_window;

  always_comb begin
    beat_window = '0;
    for (int j = 0; j < 5; j++) begin
      beat_window = beat_window | (216'(mac_rx_data >> (64 * j)) & {216{mac_rx_sop[j]}});
    end
  end

  // Header of a frame that started in segment 5 to 7 of the last valid beat
  logic         in_valid;
  logic [511:0] in_data;
  logic [2:0]   in_start_high;
  logic [2:0]   last_start_high;
  logic [191:0] hold;
  logic [191:0] previous_high;
  logic [2:0]   previous_start_high;
  logic [215:0] straddle_window;

  assign previous_high       = in_valid ? in_data[511:320] : hold;
  assign previous_start_high = in_valid ? in_start_high : last_start_high;

  always_comb begin
    straddle_window = '0;
    for (int k = 0; k < 3; k++) begin
      straddle_window = straddle_window
                      | (216'({mac_rx_data, previous_high} >> (64 * k)) & {216{previous_start_high[k]}});
    end
  end

  // ==========================================================================
  // MAC input registers
  // ==========================================================================

  logic        start_here;
  logic        end_here;
  logic [2:0]  start_segment;
  logic [2:0]  end_segment;
  logic [2:0]  end_empty;
  logic        end_error;
  logic        single_beat;
  header_t     in_beat_header;
  header_t     straddle_header;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid      <= 1'b0;
      start_here    <= 1'b0;
      end_here      <= 1'b0;
      single_beat   <= 1'b0;
      in_start_high <= '0;
    end else begin
      in_valid      <= mac_rx_valid;
      start_here    <= |sop_valid;
      end_here      <= |eop_valid;
      // A frame that starts and ends in one beat ends in a segment at or above its start
      single_beat   <= mac_rx_valid && |(eop_first & sop_below);
      in_start_high <= sop_first[7:5] & {3{mac_rx_valid}};
    end
  end

  always_ff @(posedge clk) begin
    in_data         <= mac_rx_data;
    start_segment   <= start_segment_next;
    end_segment     <= end_segment_next;
    end_empty       <= end_empty_next;
    end_error       <= |(mac_rx_error & eop_valid);
    in_beat_header  <= header_from_bytes({beat_window[215:96], beat_window[47:0]});
    straddle_header <= header_from_bytes({straddle_window[215:96], straddle_window[47:0]});
  end

  // Segments 5 to 7 and the high start of the last valid beat
  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold            <= in_data[511:320];
      last_start_high <= in_start_high;
    end
  end

  // ==========================================================================
  // Open frame state
  // ==========================================================================

  logic       open;
  logic       open_storing;
  logic       open_header_done;
  logic       open_header_ok;
  logic [2:0] open_segment;
  logic [7:0] open_pointer;
  logic [4:0] open_index;
  header_t    open_header;
  logic [4:0] expect_index;
  logic [2:0] expect_segment;
  logic [2:0] expect_empty;

  logic [7:0]   write_pointer;
  logic [7:0]   commit_pointer;

  logic close_open;
  logic end_open;
  logic abort_open;
  logic begin_frame;
  logic header_now;

  assign end_open    = open && end_here && !single_beat;
  assign abort_open  = open && start_here && !end_open;
  assign close_open  = end_open || abort_open;
  assign begin_frame = start_here && !single_beat;
  assign header_now  = open && !open_header_done && in_valid;

  // ==========================================================================
  // Header checks
  // ==========================================================================

  // Each header source is checked on its own register, and the closing
  // frame takes the result of its source.
  logic beat_header_ok;
  logic straddle_header_ok;
  logic beat_control_ok;
  logic straddle_control_ok;
  logic beat_runt;
  logic straddle_runt;
  logic [6:0] close_last_byte;

  assign beat_header_ok     = header_valid(in_beat_header.check, local_mac, mode_table);
  assign straddle_header_ok = header_valid(straddle_header.check, local_mac, mode_table);
  assign beat_control_ok     = control_header_valid(in_beat_header.check, local_mac);
  assign straddle_control_ok = control_header_valid(straddle_header.check, local_mac);
  assign close_last_byte    = {1'b0, end_segment, 3'd7} - 7'(end_empty);
  assign beat_runt          = start_segment > 3'd4 || close_last_byte < 7'({start_segment, 3'd0}) + 7'd29;
  assign straddle_runt      = close_last_byte + 7'd35 < 7'({open_segment, 3'd0});

  // Expected end of a data frame, counted from its start beat
  function automatic logic [10:0] data_end_offset(input logic [2:0] segment, input logic mode, input logic [4:0] count);
    logic [10:0] payload;
    payload = mode ? {count[2:0], 8'd0} : 11'(count) * 11'd68;
    return 11'({segment, 3'd0}) + 11'd29 + payload;
  endfunction

  logic [10:0] beat_end;
  logic [10:0] straddle_end;

  assign beat_end     = data_end_offset(start_segment, in_beat_header.check.mode, in_beat_header.check.count);
  assign straddle_end = data_end_offset(open_segment, straddle_header.check.mode, straddle_header.check.count);

  // ==========================================================================
  // Commit decision
  // ==========================================================================

  logic length_matches;
  logic open_data_valid;
  logic commit_candidate;

  assign length_matches   = open_index == expect_index
                         && end_segment == expect_segment
                         && end_empty == expect_empty;
  assign open_data_valid  = open_header_done && open_header_ok && open_header.check.kind == 4'd0;
  assign commit_candidate = end_open && !end_error && open_data_valid && open_storing
                         && length_matches && descriptor_room;

  // Header valid and, for a data frame, length matching. A data frame always
  // has its header a beat before its end, so only the open header can pass.
  logic close_any;
  logic close_data;
  logic close_accepted;
  header_t close_header;

  assign close_any = end_open || single_beat;

  always_comb begin
    if (single_beat) begin
      close_header   = in_beat_header;
      close_data     = in_beat_header.check.kind == 4'd0;
      close_accepted = !beat_runt && beat_control_ok;
    end else if (header_now) begin
      close_header   = straddle_header;
      close_data     = straddle_header.check.kind == 4'd0;
      close_accepted = !straddle_runt && straddle_control_ok;
    end else begin
      close_header   = open_header;
      close_data     = open_header.check.kind == 4'd0;
      close_accepted = open_header_done && open_header_ok && (!close_data || length_matches);
    end
  end

  // ==========================================================================
  // Frame buffer write
  // ==========================================================================

  // A frame that is dropped or carries no data rewinds to the commit pointer,
  // so the beat shared with a committed end stays and a new start lands there.
  // The free pointer is the unpacker's, one beat behind the ring's last free beat.
  logic       rewind;
  logic [7:0] base_pointer;
  logic [7:0] base_next;
  logic       space_at_write;
  logic       space_at_commit;
  logic       space_ok;
  logic       keep_open;
  logic       want_write;
  logic       do_write;
  logic       committed;

  assign space_at_write  = write_pointer != {~frame_free_pointer[7], frame_free_pointer[6:0]};
  assign space_at_commit = commit_pointer != {~frame_free_pointer[7], frame_free_pointer[6:0]};
  assign rewind          = (close_open || single_beat) && !commit_candidate;
  assign base_pointer    = rewind ? commit_pointer : write_pointer;
  assign base_next       = rewind ? commit_pointer + 8'd1 : write_pointer + 8'd1;
  assign space_ok        = rewind ? space_at_commit : space_at_write;

  assign keep_open  = open && open_storing && !close_open
                   && (!open_header_done || (open_data_valid && open_index <= expect_index));
  assign want_write = in_valid && (keep_open || commit_candidate || begin_frame);
  assign do_write   = want_write && space_ok;
  assign committed  = commit_candidate && space_at_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else begin
      if (do_write) begin
        write_pointer <= base_next;
      end else if (close_open || single_beat) begin
        write_pointer <= commit_pointer;
      end
      if (committed) begin
        commit_pointer <= base_next;
      end
    end
  end

  // Write register at the banks
  logic         write_valid;
  logic [6:0]   write_address;
  logic [511:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= do_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= base_pointer[6:0];
    write_data    <= in_data;
  end

  // ==========================================================================
  // Open frame update
  // ==========================================================================

  // A header loaded for a frame that closes in the same beat is never used
  logic load_header;

  assign load_header = in_valid && (start_here || header_now);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open             <= 1'b0;
      open_storing     <= 1'b0;
      open_header_done <= 1'b0;
      open_segment     <= '0;
      open_pointer     <= '0;
      open_index       <= '0;
    end else if (in_valid) begin
      if (begin_frame) begin
        open             <= 1'b1;
        open_storing     <= do_write;
        open_header_done <= start_segment <= 3'd4;
        open_segment     <= start_segment;
        open_pointer     <= base_pointer;
        open_index       <= 5'd1;
      end else if (close_open || single_beat) begin
        open <= 1'b0;
      end else if (open) begin
        if (open_index != 5'd31) begin
          open_index <= open_index + 5'd1;
        end
        if (header_now) begin
          open_header_done <= 1'b1;
        end
        open_storing <= keep_open && space_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      if (start_here) begin
        open_header    <= in_beat_header;
        open_header_ok <= beat_header_ok;
        expect_index   <= beat_end[10:6];
        expect_segment <= beat_end[5:3];
        expect_empty   <= ~beat_end[2:0];
      end else begin
        open_header    <= straddle_header;
        open_header_ok <= straddle_header_ok;
        expect_index   <= straddle_end[10:6];
        expect_segment <= straddle_end[5:3];
        expect_empty   <= ~straddle_end[2:0];
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic result_bad;
  logic result_foreign;
  logic result_no_space;
  logic result_good;
  logic close_report;

  assign result_bad      = in_valid && ((close_any && end_error) || abort_open);
  assign result_foreign  = in_valid && close_any && !end_error && !close_accepted;
  assign result_no_space = in_valid && close_any && !end_error && close_accepted && close_data && !committed;
  assign result_good     = in_valid && close_any && !end_error && close_accepted && !(close_data && !committed);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_header_valid   <= 1'b0;
      event_rx_good     <= 1'b0;
      event_rx_bad      <= 1'b0;
      event_rx_no_space <= 1'b0;
      event_rx_foreign  <= 1'b0;
    end else begin
      rx_header_valid   <= result_good;
      event_rx_good     <= result_good;
      event_rx_bad      <= result_bad;
      event_rx_no_space <= result_no_space;
      event_rx_foreign  <= result_foreign;
    end
  end

  // The fields are loaded at every frame end, so their enable stays off the
  // commit decision. Both readers take them only with rx_header_valid.
  assign close_report = in_valid && close_any;

  always_ff @(posedge clk) begin
    if (close_report) begin
      rx_header_peer      <= close_header.check.peer;
      rx_header_type      <= close_header.check.kind;
      rx_header_nak       <= close_header.report.nak;
      rx_header_sequence  <= close_header.report.sequence_number;
      rx_header_ack       <= close_header.report.ack;
      rx_header_credit    <= close_header.report.credit;
      rx_header_balance   <= close_header.report.balance;
      rx_header_session   <= close_header.report.session;
      rx_header_echo      <= close_header.report.echo;
      frame_start_pointer <= open_pointer;
      frame_start_segment <= open_segment;
      frame_flit_count    <= close_header.check.count;
      frame_flit_mode     <= close_header.check.mode;
    end
  end

  // ==========================================================================
  // Frame buffer banks
  // ==========================================================================

  // The MAC cannot be stalled, so a write wins its bank and the read waits
  logic write_even;
  logic write_odd;
  logic read_even;
  logic read_odd;

  assign write_even = write_valid && !write_address[0];
  assign write_odd  = write_valid && write_address[0];
  assign read_even  = frame_read_request && !frame_read_address[0] && !write_even;
  assign read_odd   = frame_read_request && frame_read_address[0] && !write_odd;

  assign frame_read_taken = read_even || read_odd;

  ctb_ram_frame u_bank_even (
    .clk        (clk),
    .enable     (write_even || (read_even && !frame_read_cancel)),
    .write      (write_even),
    .address    (write_even ? write_address[6:1] : frame_read_address[6:1]),
    .write_data (write_data),
    .read_data  (frame_read_data_even)
  );

  ctb_ram_frame u_bank_odd (
    .clk        (clk),
    .enable     (write_odd || (read_odd && !frame_read_cancel)),
    .write      (write_odd),
    .address    (write_odd ? write_address[6:1] : frame_read_address[6:1]),
    .write_data (write_data),
    .read_data  (frame_read_data_odd)
  );

endmodule
