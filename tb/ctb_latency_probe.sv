// ============================================================================
// ctb_latency_probe.sv  Receive latency from frame buffer read
// ============================================================================

module ctb_latency_probe #(
  parameter int QUIET_CYCLES = 16
) (
  input logic       clk,
  input logic       reset_n,

  // Committed tunnel frames and the check's decision
  input logic       rx_header_valid,
  input logic [3:0] rx_header_type,
  input logic [2:0] rx_header_peer,
  input logic [2:0] frame_start_segment,
  input logic [4:0] frame_flit_count,
  input logic       frame_flit_mode,
  input logic       rx_data_accepted,

  // Frame buffer read port
  input logic       frame_read_request,
  input logic       frame_read_taken,
  input logic       frame_read_cancel,

  // West port
  input logic       cxl_s2m_valid,
  input logic [2:0] cxl_s2m_peer
);

  typedef struct {
    int peer;
    int mode;
    int flits;
    int segment;
  } frame_t;

  longint cycle;
  int     quiet;
  frame_t header;
  frame_t validated [$];
  frame_t measured;
  bit     open;
  bit     read_seen;
  longint request_cycle;
  longint read_cycle;
  int     frames;
  int     errors;

  bit read;
  bit request;

  assign read    = frame_read_request && frame_read_taken && !frame_read_cancel;
  assign request = frame_read_request;

  initial begin
    cycle  = 0;
    quiet  = 0;
    open   = 1'b0;
    frames = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle++;

    if (!reset_n) begin
      validated.delete();
      open  = 1'b0;
      quiet = 0;
    end else begin

      // Validated frames in commit order
      if (rx_data_accepted) begin
        validated.push_back(header);
      end
      if (rx_header_valid && rx_header_type == 4'd0) begin
        header = '{peer: int'(rx_header_peer), mode: frame_flit_mode ? 256 : 68,
                   flits: int'(frame_flit_count), segment: int'(frame_start_segment)};
      end

      // A request after a quiet receive path opens a frame. The read
      // sequencer takes validated frames in order, so the request belongs
      // to the oldest one not yet read.
      if (request && !open && quiet >= QUIET_CYCLES) begin
        if (validated.size() == 0) begin
          $display("LATENCY ERROR read request in cycle %0d with no validated frame", cycle);
          errors++;
        end else begin
          measured      = validated.pop_front();
          open          = 1'b1;
          read_seen     = 1'b0;
          request_cycle = cycle;
        end
      end

      // First granted read, then first west beat
      if (open && !read_seen && read) begin
        read_seen  = 1'b1;
        read_cycle = cycle;
      end else if (open && !read_seen && cxl_s2m_valid) begin
        $display("LATENCY ERROR west beat in cycle %0d before the first read of its frame", cycle);
        errors++;
        open = 1'b0;
      end else if (open && read_seen && cxl_s2m_valid) begin
        if (int'(cxl_s2m_peer) != measured.peer) begin
          $display("LATENCY ERROR west beat of peer %0d in cycle %0d for a frame of peer %0d",
                   cxl_s2m_peer, cycle, measured.peer);
          errors++;
        end
        $display("LATENCY FRAME %0d %0d %0d %0d %0d %0d %0d", read_cycle, measured.peer, measured.mode,
                 measured.flits, measured.segment, read_cycle - request_cycle, cycle - read_cycle);
        frames++;
        open = 1'b0;
      end

      // Validated frames that were read while the path was busy are not measured
      if (!open && (request || cxl_s2m_valid)) begin
        validated.delete();
      end

      if (request || cxl_s2m_valid) begin
        quiet = 0;
      end else if (quiet < QUIET_CYCLES) begin
        quiet++;
      end
    end
  end

  final begin
    $display("LATENCY SUMMARY %0d %0d %0d", frames, errors, open);
  end

endmodule

bind ctb ctb_latency_probe u_latency_probe (
  .clk                 (clk),
  .reset_n             (reset_n),
  .rx_header_valid     (rx_header_valid),
  .rx_header_type      (rx_header_type),
  .rx_header_peer      (rx_header_peer),
  .frame_start_segment (frame_start_segment),
  .frame_flit_count    (frame_flit_count),
  .frame_flit_mode     (frame_flit_mode),
  .rx_data_accepted    (rx_data_accepted),
  .frame_read_request  (frame_read_request),
  .frame_read_taken    (frame_read_taken),
  .frame_read_cancel   (frame_read_cancel),
  .cxl_s2m_valid       (cxl_s2m_valid),
  .cxl_s2m_peer        (cxl_s2m_peer)
);
