// ============================================================================
// ctb_model.sv  Reference model of the bridge transfer functions
// ============================================================================

package ctb_model_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int          BEAT_BYTES          = 64;
  localparam int          ETHERNET_BYTES      = 14;
  localparam int          HEADER_BYTES        = 30;
  localparam int          CONTROL_FRAME_BYTES = 60;
  localparam logic [15:0] ETHERTYPE           = 16'h88B5;
  localparam int          TRACKER_ENTRIES     = 512;
  localparam int          SEQUENCE_WINDOW     = 64;
  localparam int          CREDIT_ERROR_LIMIT  = 1024;

  localparam logic [3:0] FRAME_DATA           = 4'd0;
  localparam logic [3:0] FRAME_ACK            = 4'd1;
  localparam logic [3:0] FRAME_INIT           = 4'd2;

  // S2M messages
  localparam logic [4:0] S2M_CMP              = 5'h00;
  localparam logic [4:0] S2M_CMP_S            = 5'h01;
  localparam logic [4:0] S2M_CMP_E            = 5'h02;
  localparam logic [4:0] S2M_CMP_M            = 5'h03;
  localparam logic [4:0] S2M_CMP_ERR          = 5'h0F;
  localparam logic [4:0] S2M_MEM_DATA         = 5'h10;
  localparam logic [4:0] S2M_MEM_DATA_NXM     = 5'h11;

  typedef logic [7:0] octet_t;
  typedef octet_t     octets_t[$];

  typedef struct {
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    logic [3:0]  frame_type;
    logic        nak;
    logic        flit_mode;
    logic [7:0]  reserved_14;
    logic [2:0]  peer;
    logic [7:0]  reserved_15;
    logic [4:0]  flit_count;
    logic [7:0]  reserved_16;
    logic [7:0]  session;
    logic [15:0] sequence_number;
    logic [15:0] acknowledgment;
    logic [15:0] credit_count;
    logic [15:0] credit_balance;
    logic [7:0]  echo_session;
    logic [23:0] reserved_27;
  } tunnel_header_t;

  // ==========================================================================
  // Flit and burst geometry
  // ==========================================================================

  function automatic int flit_bytes(logic flit_mode);
    return flit_mode ? 256 : 68;
  endfunction

  function automatic int max_flits(logic flit_mode);
    return flit_mode ? 5 : 16;
  endfunction

  function automatic int burst_beats(logic flit_mode, int flits);
    return flit_mode ? 4 * flits : flits + 1;
  endfunction

  // Zero for a beat count that no burst of the mode has
  function automatic int burst_flits(logic flit_mode, int beats);
    int flits;
    flits = flit_mode ? beats / 4 : beats - 1;
    if (flits < 1 || flits > max_flits(flit_mode) || burst_beats(flit_mode, flits) != beats) begin
      return 0;
    end
    return flits;
  endfunction

  function automatic int data_frame_bytes(logic flit_mode, int flits);
    return HEADER_BYTES + flits * flit_bytes(flit_mode);
  endfunction

  function automatic int frame_beats(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // ==========================================================================
  // Opcode table
  // ==========================================================================

  function automatic bit is_tracked(logic channel, logic [3:0] opcode);
    if (!channel) begin
      case (opcode)
        4'h0, 4'h1, 4'h2, 4'h9, 4'hA: return 1'b1;
        default:                      return 1'b0;
      endcase
    end
    case (opcode)
      4'h1, 4'h2: return 1'b1;
      default:    return 1'b0;
    endcase
  endfunction

  // Flit header word, bytes 0 to 3 of a flit with byte 0 in bits 7:0
  function automatic logic [31:0] header_word(logic [7:0] byte0, logic [7:0] byte1,
                                              logic [7:0] byte2, logic [7:0] byte3);
    return {byte3, byte2, byte1, byte0};
  endfunction

  function automatic logic word_has_header(logic [31:0] word);
    return word[0];
  endfunction

  function automatic logic word_channel(logic [31:0] word);
    return word[12];
  endfunction

  function automatic logic [3:0] word_opcode(logic [31:0] word);
    return word[11:8];
  endfunction

  function automatic logic [15:0] word_tag(logic [31:0] word);
    return word[31:16];
  endfunction

  function automatic bit word_is_tracked_request(logic [31:0] word);
    return word[0] && is_tracked(word[12], word[11:8]);
  endfunction

  // ==========================================================================
  // Tag remap and restore
  // ==========================================================================

  // A tracked request leaves with the local tag in bits 8:0 and zeros above
  function automatic logic [31:0] remap_word(logic [31:0] word, logic [8:0] local_tag);
    return {7'd0, local_tag, word[15:0]};
  endfunction

  function automatic logic [63:0] tracker_entry(logic [15:0] original_tag, logic [2:0] peer,
                                                logic channel, logic [3:0] opcode,
                                                logic [15:0] timestamp);
    return {24'd0, timestamp, channel, opcode, peer, original_tag};
  endfunction

  function automatic logic [31:0] restore_word(logic [31:0] word, logic [15:0] original_tag);
    return {original_tag, word[15:0]};
  endfunction

  // A completion with an unallocated tag, or one of another peer, becomes a null flit
  function automatic logic [31:0] null_word(logic [31:0] word);
    return {word[31:2], 2'b10};
  endfunction

  function automatic bit restore_allowed(bit allocated, logic [2:0] entry_peer, logic [2:0] frame_peer);
    return allocated && entry_peer == frame_peer;
  endfunction

  // ==========================================================================
  // Bursts and payloads
  // ==========================================================================

  typedef logic [511:0] beats_t[$];

  // West burst beats to the flit bytes of its frame payload
  function automatic octets_t burst_to_payload(beats_t beats, logic flit_mode);
    octets_t payload;
    int      flits;
    flits = burst_flits(flit_mode, beats.size());
    for (int i = 0; i < flits * flit_bytes(flit_mode); i++) begin
      payload.push_back(beats[i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8]);
    end
    return payload;
  endfunction

  // Flit bytes to west beats, packed from byte 0, unused bytes zero
  function automatic beats_t payload_to_burst(octets_t payload, logic flit_mode);
    beats_t beats;
    int     count;
    count = burst_beats(flit_mode, payload.size() / flit_bytes(flit_mode));
    for (int b = 0; b < count; b++) begin
      beats.push_back('0);
    end
    for (int i = 0; i < payload.size(); i++) begin
      beats[i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8] = payload[i];
    end
    return beats;
  endfunction

  // Payload as it leaves on the MAC, given the local tag of each tracked flit
  function automatic octets_t transmit_payload(octets_t payload, logic flit_mode, logic [8:0] local_tags[$]);
    logic [31:0] word;
    int          next;
    next = 0;
    for (int offset = 0; offset < payload.size(); offset += flit_bytes(flit_mode)) begin
      word = header_word(payload[offset], payload[offset + 1], payload[offset + 2], payload[offset + 3]);
      if (word_is_tracked_request(word)) begin
        word = remap_word(word, local_tags[next]);
        payload[offset + 2] = word[23:16];
        payload[offset + 3] = word[31:24];
        next++;
      end
    end
    return payload;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic octets_t header_to_octets(tunnel_header_t header);
    octets_t bytes;
    for (int i = 5; i >= 0; i--) begin
      bytes.push_back(header.destination[8 * i +: 8]);
    end
    for (int i = 5; i >= 0; i--) begin
      bytes.push_back(header.source[8 * i +: 8]);
    end
    bytes.push_back(header.ethertype[15:8]);
    bytes.push_back(header.ethertype[7:0]);
    bytes.push_back({2'b00, header.flit_mode, header.nak, header.frame_type});
    bytes.push_back({5'd0, header.peer});
    bytes.push_back({3'd0, header.flit_count});
    bytes.push_back(header.session);
    bytes.push_back(header.sequence_number[7:0]);
    bytes.push_back(header.sequence_number[15:8]);
    bytes.push_back(header.acknowledgment[7:0]);
    bytes.push_back(header.acknowledgment[15:8]);
    bytes.push_back(header.credit_count[7:0]);
    bytes.push_back(header.credit_count[15:8]);
    bytes.push_back(header.credit_balance[7:0]);
    bytes.push_back(header.credit_balance[15:8]);
    bytes.push_back(header.echo_session);
    bytes.push_back(8'd0);
    bytes.push_back(8'd0);
    bytes.push_back(8'd0);
    return bytes;
  endfunction

  function automatic tunnel_header_t octets_to_header(octets_t bytes);
    tunnel_header_t header;
    for (int i = 0; i < 6; i++) begin
      header.destination[8 * (5 - i) +: 8] = bytes[i];
      header.source[8 * (5 - i) +: 8]      = bytes[6 + i];
    end
    header.ethertype       = {bytes[12], bytes[13]};
    header.frame_type      = bytes[14][3:0];
    header.nak             = bytes[14][4];
    header.flit_mode       = bytes[14][5];
    header.reserved_14     = {bytes[14][7:6], 6'd0};
    header.peer            = bytes[15][2:0];
    header.reserved_15     = {bytes[15][7:3], 3'd0};
    header.flit_count      = bytes[16][4:0];
    header.reserved_16     = {bytes[16][7:5], 5'd0};
    header.session         = bytes[17];
    header.sequence_number = {bytes[19], bytes[18]};
    header.acknowledgment  = {bytes[21], bytes[20]};
    header.credit_count    = {bytes[23], bytes[22]};
    header.credit_balance  = {bytes[25], bytes[24]};
    header.echo_session    = bytes[26];
    header.reserved_27     = {bytes[29], bytes[28], bytes[27]};
    return header;
  endfunction

  // Complete frame: header, then the payload or the control frame's zero fill
  function automatic octets_t build_frame(tunnel_header_t header, octets_t payload);
    octets_t bytes;
    bytes = header_to_octets(header);
    if (header.frame_type == FRAME_DATA) begin
      foreach (payload[i]) begin
        bytes.push_back(payload[i]);
      end
    end
    else begin
      while (bytes.size() < CONTROL_FRAME_BYTES) begin
        bytes.push_back(8'd0);
      end
    end
    return bytes;
  endfunction

  // Receive filter: 1 when the bridge takes the frame as a tunnel frame
  function automatic bit is_tunnel_frame(octets_t bytes, logic [47:0] local_mac, int peers, logic [7:0] flit_modes);
    tunnel_header_t header;
    if (bytes.size() < HEADER_BYTES) begin
      return 1'b0;
    end
    header = octets_to_header(bytes);
    if (header.destination != local_mac || header.ethertype != ETHERTYPE) begin
      return 1'b0;
    end
    if (int'(header.peer) >= peers || header.frame_type > FRAME_INIT) begin
      return 1'b0;
    end
    if (header.frame_type == FRAME_DATA) begin
      if (header.flit_mode != flit_modes[header.peer]) begin
        return 1'b0;
      end
      if (header.flit_count < 1 || int'(header.flit_count) > max_flits(header.flit_mode)) begin
        return 1'b0;
      end
      if (bytes.size() != data_frame_bytes(header.flit_mode, header.flit_count)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Check of a frame the bridge sent; an empty string when it is well formed
  function automatic string transmit_frame_error(octets_t bytes, logic [47:0] local_mac, int peers);
    tunnel_header_t header;
    if (bytes.size() < CONTROL_FRAME_BYTES) begin
      return $sformatf("frame of %0d bytes", bytes.size());
    end
    header = octets_to_header(bytes);
    if (header.source != local_mac) begin
      return $sformatf("source address %h", header.source);
    end
    if (header.ethertype != ETHERTYPE) begin
      return $sformatf("Ethertype %h", header.ethertype);
    end
    if (header.reserved_14 != 0 || header.reserved_15 != 0 || header.reserved_16 != 0
        || header.reserved_27 != 0) begin
      return "reserved header bits set";
    end
    if (int'(header.peer) >= peers) begin
      return $sformatf("peer number %0d", header.peer);
    end
    case (header.frame_type)
      FRAME_DATA: begin
        if (header.flit_count < 1 || int'(header.flit_count) > max_flits(header.flit_mode)) begin
          return $sformatf("flit count %0d", header.flit_count);
        end
        if (bytes.size() != data_frame_bytes(header.flit_mode, header.flit_count)) begin
          return $sformatf("data frame of %0d bytes for %0d flits", bytes.size(), header.flit_count);
        end
      end
      FRAME_ACK, FRAME_INIT: begin
        if (bytes.size() != CONTROL_FRAME_BYTES) begin
          return $sformatf("control frame of %0d bytes", bytes.size());
        end
        for (int i = HEADER_BYTES; i < CONTROL_FRAME_BYTES; i++) begin
          if (bytes[i] != 0) begin
            return "control frame fill not zero";
          end
        end
        if (header.flit_count != 0) begin
          return "flit count in a control frame";
        end
        if (header.frame_type == FRAME_ACK && header.credit_balance != 0) begin
          return "credit balance in an acknowledgment frame";
        end
      end
      default: begin
        return $sformatf("frame type %0d", header.frame_type);
      end
    endcase
    if (header.frame_type != FRAME_DATA && header.nak && header.frame_type == FRAME_INIT) begin
      return "NAK flag in an initialization frame";
    end
    return "";
  endfunction

  // Modulo 2^16 distance from first to last
  function automatic int sequence_distance(logic [15:0] first, logic [15:0] last);
    logic [15:0] difference;
    difference = last - first;
    return int'(difference);
  endfunction

endpackage
