// ============================================================================
// ctb_tx_packer.sv  Burst to frame payload rotate behind the header
// ============================================================================

module ctb_tx_packer #(
  parameter int PEERS = 4
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic [PEERS-1:0]   peer_flit_mode,

  // Remapped bursts
  input  logic               remap_valid,
  output logic               remap_ready,
  input  logic [511:0]       remap_data,
  input  logic [2:0]         remap_peer,
  input  logic               remap_first,
  input  logic               remap_last,
  input  logic               remap_stale,

  // Frame beats to the replay buffer
  output logic               pack_valid,
  input  logic               pack_ready,
  output logic [511:0]       pack_data,
  output logic [2:0]         pack_peer,
  output logic               pack_first,
  output logic               pack_last,
  output logic [4:0]         pack_flits,
  output logic               pack_stale
);

  localparam logic [1:0] PHASE_BURST = 2'd0;
  localparam logic [1:0] PHASE_PAD   = 2'd1;
  localparam logic [1:0] PHASE_DROP  = 2'd2;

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

  logic [1:0]   phase;
  logic [239:0] residue;
  logic [4:0]   count;
  logic         mode;
  logic [2:0]   peer;
  logic [2:0]   pad_left;
  logic         drop_after_pad;
  logic [4:0]   flits;

  // Burst beat in this cycle
  logic         beat_mode;
  logic [4:0]   beat_index;
  logic [4:0]   beat_total;
  logic         beat_cap;
  logic         beat_end;
  logic [4:0]   beat_flits;
  logic [4:0]   beat_frame;
  logic [2:0]   beat_pad;
  logic         peer_mode;
  logic         take;

  always_comb begin
    peer_mode = 1'b0;
    for (int p = 0; p < PEERS; p++) begin
      if (remap_peer == 3'(p)) begin
        peer_mode = peer_flit_mode[p];
      end
    end
  end

  // Flit count, frame length in beats and padding
  always_comb begin
    beat_mode  = remap_first ? peer_mode : mode;
    beat_index = remap_first ? 5'd0 : count;
    beat_total = beat_index + 5'd1;
    beat_cap   = beat_mode ? (beat_total == 5'd20) : (beat_total == 5'd17);
    beat_end   = remap_last || beat_cap;
    if (beat_mode) begin
      beat_flits = (beat_total + 5'd3) >> 2;
    end else begin
      beat_flits = beat_total - 5'd1;
    end
    beat_frame = frame_beats(beat_flits, beat_mode);
    beat_pad   = 3'(beat_frame - beat_total);
  end

  // Output
  always_comb begin
    pack_valid  = 1'b0;
    remap_ready = 1'b0;
    pack_data   = {remap_data[271:0], remap_first ? 240'd0 : residue};
    pack_peer   = remap_peer;
    pack_first  = remap_first;
    pack_last   = beat_end && (beat_pad == 3'd0);
    pack_flits  = beat_flits;
    pack_stale  = remap_stale;
    case (phase)
      PHASE_BURST: begin
        pack_valid  = remap_valid;
        remap_ready = pack_ready;
      end
      PHASE_PAD: begin
        pack_valid = 1'b1;
        pack_data  = {272'd0, residue};
        pack_peer  = peer;
        pack_first = 1'b0;
        pack_last  = (pad_left == 3'd1);
        pack_flits = flits;
        // The replay unit drops the padding of a frame whose beats it dropped
        pack_stale = 1'b0;
      end
      default: begin
        remap_ready = 1'b1;
      end
    endcase
  end

  assign take = (phase == PHASE_BURST) && remap_valid && pack_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase          <= PHASE_BURST;
      count          <= '0;
      mode           <= 1'b0;
      peer           <= '0;
      pad_left       <= '0;
      drop_after_pad <= 1'b0;
      flits          <= '0;
    end else begin
      case (phase)
        PHASE_BURST: begin
          if (take) begin
            count <= beat_total;
            mode  <= beat_mode;
            peer  <= remap_peer;
            flits <= beat_flits;
            if (beat_end && (beat_pad != 3'd0)) begin
              phase          <= PHASE_PAD;
              pad_left       <= beat_pad;
              drop_after_pad <= !remap_last;
            end else if (beat_end && !remap_last) begin
              phase <= PHASE_DROP;
            end
          end
        end
        PHASE_PAD: begin
          if (pack_ready) begin
            pad_left <= pad_left - 3'd1;
            if (pad_left == 3'd1) begin
              phase <= drop_after_pad ? PHASE_DROP : PHASE_BURST;
            end
          end
        end
        default: begin
          if (remap_valid && remap_last) begin
            phase <= PHASE_BURST;
          end
        end
      endcase
    end
  end

  // Tail of the previous beat, bytes 34 to 63, cleared after the first padding beat
  logic residue_clock;

  ctb_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (take || ((phase == PHASE_PAD) && pack_ready)),
    .test_enable (scan_en),
    .gated_clk   (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    residue <= take ? remap_data[511:272] : 240'd0;
  end

endmodule
