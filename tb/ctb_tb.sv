// ============================================================================
// ctb_tb.sv  Self-checking top-level bench of the tunnel bridge
// ============================================================================

module ctb_tb;

  import ctb_model_pkg::*;
  import ctb_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int          RX_LATENCY_LIMIT   = 10;
  localparam int          RESET_RING_CYCLES  = 4;
  localparam real         RING_PERIOD_NS     = 10.0;
  localparam real         RING_DRIVE_DELAY_NS = 1.0;
  localparam int          CREDIT_START_DELAY = 16;
  localparam logic [31:0] ID_VALUE           = 32'h4354_4201;
  localparam int          QUIET_TIME_RESET   = 70;
  localparam int          LONGEST_ROUND_TRIP = 1300;
  localparam int          TIMEOUT_REPLAY_EXTRA = 5;

  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_ENABLE         = 8'h01;
  localparam logic [7:0] REG_QUIET_TIME     = 8'h02;
  localparam logic [7:0] REG_ACK_DELAY      = 8'h03;
  localparam logic [7:0] REG_LOCAL_MAC_LOW  = 8'h04;
  localparam logic [7:0] REG_LOCAL_MAC_HIGH = 8'h05;
  localparam logic [7:0] REG_TX_FRAMES      = 8'h08;
  localparam logic [7:0] REG_TX_REPLAYS     = 8'h09;
  localparam logic [7:0] REG_RX_GOOD        = 8'h0A;
  localparam logic [7:0] REG_RX_BAD         = 8'h0B;
  localparam logic [7:0] REG_RX_NO_SPACE    = 8'h0C;
  localparam logic [7:0] REG_RX_FOREIGN     = 8'h0D;
  localparam logic [7:0] REG_RX_SEQUENCE    = 8'h0E;
  localparam logic [7:0] REG_DROPS          = 8'h0F;

  localparam logic [7:0] PEER_CONFIG        = 8'h0;
  localparam logic [7:0] PEER_MAC_LOW       = 8'h1;
  localparam logic [7:0] PEER_MAC_HIGH      = 8'h2;
  localparam logic [7:0] PEER_RETRY_TIMEOUT = 8'h3;
  localparam logic [7:0] PEER_PAGE_CAP      = 8'h4;

  // Least rate of the distant peer in long_rtt (specification, Replay coverage)
  localparam int LONG_RTT_BEATS_PER_KCYCLE = 665;

  localparam logic [7:0] PEER_STATUS        = 8'h5;
  localparam logic [7:0] PEER_LATENCY       = 8'h6;
  localparam logic [7:0] PEER_SEQUENCE      = 8'h7;

  localparam int RING_ENUMERATE = 0;
  localparam int RING_READ      = 1;
  localparam int RING_WRITE     = 2;
  localparam int RING_RESPONSE  = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               ring_rst_core_n = 1'b0;
  logic               ring_rst_ring_n = 1'b0;
  logic               ring_rst_n;

  logic               cxl_m2s_valid = 1'b0;
  logic               cxl_m2s_ready;
  logic [511:0]       cxl_m2s_data = '0;
  logic [2:0]         cxl_m2s_peer = '0;
  logic               cxl_m2s_last = 1'b0;
  logic [MAX_PEERS-1:0]   cxl_m2s_credit;
  logic               cxl_s2m_valid;
  logic               cxl_s2m_ready = 1'b0;
  logic [511:0]       cxl_s2m_data;
  logic [2:0]         cxl_s2m_peer;
  logic               cxl_s2m_last;
  logic [MAX_PEERS-1:0]   cxl_s2m_credit = '0;
  logic               mac_tx_valid;
  logic               mac_tx_ready = 1'b0;
  logic [511:0]       mac_tx_data;
  logic [7:0]         mac_tx_sop;
  logic [7:0]         mac_tx_eop;
  logic [23:0]        mac_tx_empty;
  logic               mac_rx_valid = 1'b0;
  logic [511:0]       mac_rx_data = '0;
  logic [7:0]         mac_rx_sop = '0;
  logic [7:0]         mac_rx_eop = '0;
  logic [23:0]        mac_rx_empty = '0;
  logic [7:0]         mac_rx_error = '0;
  logic [575:0]       pt_in = '0;
  logic [575:0]       pt_out;
  logic [7:0]         ring_in_data = '0;
  logic               ring_in_valid = 1'b0;
  logic [7:0]         ring_out_data;
  logic               ring_out_valid;
  logic               scan_en = 1'b0;
  logic [15:0]        scan_in = '0;
  logic [15:0]        scan_out;

  assign ring_rst_n = ring_rst_core_n & ring_rst_ring_n;

  ctb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cxl_m2s_valid  (cxl_m2s_valid),
    .cxl_m2s_ready  (cxl_m2s_ready),
    .cxl_m2s_data   (cxl_m2s_data),
    .cxl_m2s_peer   (cxl_m2s_peer),
    .cxl_m2s_last   (cxl_m2s_last),
    .cxl_m2s_credit (cxl_m2s_credit),
    .cxl_s2m_valid  (cxl_s2m_valid),
    .cxl_s2m_ready  (cxl_s2m_ready),
    .cxl_s2m_data   (cxl_s2m_data),
    .cxl_s2m_peer   (cxl_s2m_peer),
    .cxl_s2m_last   (cxl_s2m_last),
    .cxl_s2m_credit (cxl_s2m_credit),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_ready   (mac_tx_ready),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_sop     (mac_tx_sop),
    .mac_tx_eop     (mac_tx_eop),
    .mac_tx_empty   (mac_tx_empty),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_sop     (mac_rx_sop),
    .mac_rx_eop     (mac_rx_eop),
    .mac_rx_empty   (mac_rx_empty),
    .mac_rx_error   (mac_rx_error),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string          test_name = "workload";
  int             seed = 1;
  real            clk_period_ns = 1.0;
  real            drive_delay_ns = 0.1;
  real            ring_phase_ns = 0.0;
  longint         watchdog_cycles = 100000;
  int             reset_core_cycles = 40;

  ctb_scoreboard  board;
  ctb_link_layer  link;
  ctb_mac         mac;
  ctb_peer        peers [MAX_PEERS];
  ctb_random      rng;
  ctb_random      pt_random;

  // Accesses in the first cycle after a core reset
  bit             first_access_armed = 1'b0;
  int             first_access_peer = 0;
  ctb_rx_frame    first_access_frame;

  // Core reset control, driven from the clock process
  int             core_reset_request = 0;
  bit             core_reset_request_ring = 1'b0;
  int             core_reset_left = 0;
  bit             core_reset_with_ring = 1'b0;
  int             since_release = 1000;
  logic [7:0]     rst_history = 8'hFF;
  longint         reset_cycles_checked = 0;
  longint         ring_reset_cycles_checked = 0;
  longint         core_resets = 0;
  longint         core_reset_end_cycle = 0;

  // Pass-through
  logic [575:0]   pt_seen_1 = '0;
  logic [575:0]   pt_seen_2 = '0;
  int             pt_checked = 0;
  bit             pt_check = 1'b0;
  longint         pt_cycles_checked = 0;

  // Receive latency probe
  logic           probe_end = 1'b0;
  bit             probe_waiting = 1'b0;
  int             probe_age = 0;
  int             probe_latency = -1;

  // Longest wait of an offered M2S beat while the watch is on
  bit             m2s_wait_watch = 1'b0;
  int             m2s_wait_run = 0;
  int             m2s_wait_longest = 0;

  // Longest run of cycles without a taken M2S beat while the watch is on
  bit             m2s_gap_watch = 1'b0;
  int             m2s_gap_run = 0;
  int             m2s_gap_longest = 0;

  // Ring
  logic [5:0]     ring_node = 6'd63;
  ctb_ring_packet ring_current;
  ctb_ring_packet ring_received[$];
  ctb_ring_packet ring_stray[$];
  longint         ring_request_end_cycle = 0;
  logic [7:0]     ring_rst_history = 8'hFF;
  logic [9:0]     ring_drive_queue[$];
  bit             ring_power_hold = 1'b1;
  int             ring_reset_left = 0;
  longint         ring_packets_cut = 0;
  longint         ring_cycle = 0;

  // Named checks of the run
  string          checks_planned[$];
  string          checks_passed[$];

  // Counters read from the register file
  longint         counter_total [16];
  longint         drops_null = 0;
  longint         drops_credit = 0;
  longint         drops_m2s = 0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Pass-through latency of exactly two cycles
  assert property (@(posedge clk) disable iff (!pt_check) pt_out == $past(pt_in, 2))
    else begin
      $display("BENCH FAIL: pt_out is not pt_in of two cycles earlier (cycle %0d)", board.cycle);
      $error("pass-through latency");
    end

  // Receive latency from the end beat on mac_rx to the first S2M beat
  assert property (@(posedge clk) !(probe_waiting && probe_age > RX_LATENCY_LIMIT))
    else begin
      $display("BENCH FAIL: receive latency above %0d cycles (cycle %0d)", RX_LATENCY_LIMIT, board.cycle);
      $error("receive latency");
    end

  always @(posedge clk) begin : m2s_wait_process
    if (m2s_wait_watch && cxl_m2s_valid && !cxl_m2s_ready) begin
      m2s_wait_run++;
      if (m2s_wait_run > m2s_wait_longest) begin
        m2s_wait_longest = m2s_wait_run;
      end
    end
    else begin
      m2s_wait_run = 0;
    end
  end

  always @(posedge clk) begin : m2s_gap_process
    if (m2s_gap_watch && !(cxl_m2s_valid && cxl_m2s_ready)) begin
      m2s_gap_run++;
      if (m2s_gap_run > m2s_gap_longest) begin
        m2s_gap_longest = m2s_gap_run;
      end
    end
    else begin
      m2s_gap_run = 0;
    end
  end

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  always @(posedge clk) begin : clock_process
    bit           reset_next;
    bit           valid;
    bit           last;
    bit           ready;
    logic [511:0] data;
    logic [2:0]   peer;
    logic [7:0]   sop;
    logic [7:0]   eop;
    logic [23:0]  empty;
    logic [7:0]   error;
    logic [MAX_PEERS-1:0] credit;
    bit           probe;
    logic [575:0] pass_value;

    if (board != null) begin
      board.cycle++;
      if (board.cycle > watchdog_cycles) begin
        board.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      end

      // Pass-through, checked every cycle
      if (pt_checked >= 2 && pt_out !== pt_seen_2) begin
        board.fail("pt_out differs from pt_in of two cycles earlier");
      end
      if (pt_checked >= 2) begin
        pt_cycles_checked++;
      end
      pt_seen_2 = pt_seen_1;
      pt_seen_1 = pt_in;
      if (pt_checked < 2) begin
        pt_checked++;
      end
      pt_check <= pt_checked >= 2;
      for (int i = 0; i < 9; i++) begin
        pass_value[64 * i +: 64] = pt_random.next();
      end
      pt_in <= #(drive_delay_ns) pass_value;

      // Ports idle while the core is in reset
      rst_history = {rst_history[6:0], rst_n};
      if (rst_history[4:1] == 4'b0000) begin
        reset_cycles_checked++;
        if (cxl_m2s_ready !== 1'b0 || cxl_m2s_credit !== '0 || mac_tx_valid !== 1'b0 || cxl_s2m_valid !== 1'b0) begin
          board.fail($sformatf("port active during a core reset: m2s_ready %b m2s_credit %b mac_tx_valid %b s2m_valid %b",
                               cxl_m2s_ready, cxl_m2s_credit, mac_tx_valid, cxl_s2m_valid));
        end
      end

      // Core reset sequence; the bridge forgets everything in flight
      if (core_reset_request > 0) begin
        core_reset_left = core_reset_request;
        core_reset_with_ring = core_reset_request_ring;
        core_reset_request = 0;
        core_resets++;
        board.core_reset();
        link.core_reset();
        mac.core_reset();
      end
      reset_next = core_reset_left > 0;

      // Accesses in the first cycle after the reset ends
      if (!reset_next && since_release == 0 && first_access_armed) begin
        first_access_armed = 1'b0;
        link.force_burst(first_access_peer, 1, 100);
        if (first_access_frame != null) begin
          mac.injected.push_back(first_access_frame);
        end
      end
      if (core_reset_left > 0) begin
        core_reset_left--;
      end
      rst_n <= #(drive_delay_ns) !reset_next;
      if (core_reset_with_ring) begin
        ring_rst_core_n <= #(drive_delay_ns) !reset_next;
      end
      if (!reset_next && !core_reset_with_ring) begin
        ring_rst_core_n <= #(drive_delay_ns) 1'b1;
      end
      if (reset_next) begin
        since_release = 0;
      end
      else if (since_release < 1000) begin
        since_release++;
      end

      // West port
      link.m2s_edge(cxl_m2s_ready, cxl_m2s_credit, reset_next, valid, data, peer, last);
      cxl_m2s_valid <= #(drive_delay_ns) valid;
      cxl_m2s_data <= #(drive_delay_ns) data;
      cxl_m2s_peer <= #(drive_delay_ns) peer;
      cxl_m2s_last <= #(drive_delay_ns) last;
      link.s2m_edge(cxl_s2m_valid, cxl_s2m_data, cxl_s2m_peer, cxl_s2m_last, reset_next,
                    reset_next || since_release < CREDIT_START_DELAY, ready, credit);
      cxl_s2m_ready <= #(drive_delay_ns) ready;
      cxl_s2m_credit <= #(drive_delay_ns) credit;

      // Receive latency of a probe frame
      if (probe_end) begin
        probe_waiting <= 1'b1;
        probe_age <= 0;
      end
      else if (probe_waiting) begin
        if (cxl_s2m_valid) begin
          probe_waiting <= 1'b0;
          probe_latency = probe_age + 1;
        end
        else begin
          probe_age <= probe_age + 1;
        end
      end

      // East port
      mac.tx_edge(mac_tx_valid, mac_tx_data, mac_tx_sop, mac_tx_eop, mac_tx_empty, reset_next, ready);
      mac_tx_ready <= #(drive_delay_ns) ready;
      mac.rx_edge(reset_next, valid, data, sop, eop, empty, error, probe);
      mac_rx_valid <= #(drive_delay_ns) valid;
      mac_rx_data <= #(drive_delay_ns) data;
      mac_rx_sop <= #(drive_delay_ns) sop;
      mac_rx_eop <= #(drive_delay_ns) eop;
      mac_rx_empty <= #(drive_delay_ns) empty;
      mac_rx_error <= #(drive_delay_ns) error;
      probe_end <= probe;
    end
  end

  // ==========================================================================
  // Ring clock process
  // ==========================================================================

  always @(posedge ring_clk) begin : ring_process
    logic [9:0] entry;
    ring_cycle++;
    ring_rst_history = {ring_rst_history[6:0], ring_rst_n};
    if (ring_rst_history[4:1] == 4'b0000) begin
      ring_reset_cycles_checked++;
    end
    if (ring_rst_history[4:1] == 4'b0000 && ring_out_valid !== 1'b0) begin
      board.fail("ring_out_valid high during a ring reset");
    end

    // Packets leaving the node; a packet that a ring reset cuts short is lost
    if (!ring_rst_history[0] && ring_current != null) begin
      $display("NOTE ring packet of %0d bytes cut by a ring reset (cycle %0d)", ring_current.bytes.size(), board.cycle);
      ring_current = null;
      ring_packets_cut++;
    end
    if (ring_rst_history[0] && ring_out_valid === 1'b1) begin
      if (ring_current == null) begin
        ring_current = new();
        ring_current.start_cycle = board.cycle;
      end
      ring_current.bytes.push_back(ring_out_data);
    end
    else if (ring_current != null) begin
      ring_received.push_back(ring_current);
      ring_current = null;
    end

    // Ring reset and request bytes; bytes queued during a reset wait for its last cycle
    if (ring_power_hold || ring_reset_left > 0) begin
      if (ring_reset_left > 0) begin
        ring_reset_left--;
      end
      ring_rst_ring_n <= #(RING_DRIVE_DELAY_NS) 1'b0;
      ring_in_valid <= #(RING_DRIVE_DELAY_NS) 1'b0;
      ring_in_data <= #(RING_DRIVE_DELAY_NS) 8'd0;
    end
    else begin
      ring_rst_ring_n <= #(RING_DRIVE_DELAY_NS) 1'b1;
      entry = 10'd0;
      if (ring_drive_queue.size() > 0 && ring_rst_core_n === 1'b1) begin
        entry = ring_drive_queue.pop_front();
        if (entry[9] && board != null) begin
          ring_request_end_cycle = board.cycle;
        end
      end
      ring_in_valid <= #(RING_DRIVE_DELAY_NS) entry[8];
      ring_in_data <= #(RING_DRIVE_DELAY_NS) entry[7:0];
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Inputs are driven a little after each clock edge, so that a flip-flop behind a clock gate,
  // which sees the edge a simulation step later, still takes the value from before the edge
  function automatic void ring_queue(input logic [7:0] first, input logic [7:0] address, input logic [31:0] value);
    logic [7:0] bytes [7];
    bytes[0] = first;
    bytes[1] = address;
    bytes[2] = value[7:0];
    bytes[3] = value[15:8];
    bytes[4] = value[23:16];
    bytes[5] = value[31:24];
    bytes[6] = 8'd0;
    for (int i = 0; i < 7; i++) begin
      ring_drive_queue.push_back({(i == 6), 1'b1, bytes[i]});
    end
    ring_drive_queue.push_back(10'd0);
  endfunction

  task automatic ring_send(input logic [7:0] first, input logic [7:0] address, input logic [31:0] value);
    ring_queue(first, address, value);
    while (ring_drive_queue.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  // Status 0 done, 1 error, -1 no response
  task automatic ring_response(input logic [7:0] address, output logic [31:0] result, output int status,
                               input int timeout);
    ctb_ring_packet packet;
    result = '0;
    status = -1;
    for (int i = 0; i < timeout; i++) begin
      @(posedge ring_clk);
      while (ring_received.size() > 0) begin
        packet = ring_received.pop_front();
        if (packet.bytes.size() != 7) begin
          board.fail($sformatf("ring packet of %0d bytes", packet.bytes.size()));
        end
        if (packet.bytes[0][7:6] != 2'(RING_RESPONSE)) begin
          board.fail($sformatf("ring packet of type %0d returned for a request to node %0d",
                               packet.bytes[0][7:6], ring_node));
        end
        if (packet.bytes[1] != address) begin
          ring_stray.push_back(packet);
          continue;
        end
        result = {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]};
        status = int'(packet.bytes[6]);
        return;
      end
    end
  endtask

  task automatic ring_access(input int kind, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] result, output int status, input int timeout);
    ring_send({2'(kind), ring_node}, address, value);
    ring_response(address, result, status, timeout);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    int status;
    ring_access(RING_READ, address, '0, result, status, 80);
    if (status != 0) begin
      board.fail($sformatf("ring read of address %h ended with status %0d", address, status));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    int          status;
    ring_access(RING_WRITE, address, value, result, status, 80);
    if (status != 0) begin
      board.fail($sformatf("ring write of %h to address %h ended with status %0d", value, address, status));
    end
    if (result != value) begin
      board.fail($sformatf("ring write response carries %h instead of %h", result, value));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] result;
    ring_read(address, result);
    if ((result & mask) != (value & mask)) begin
      board.fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, result, value, mask));
    end
  endtask

  task automatic ring_enumerate();
    ctb_ring_packet packet;
    ring_send({2'(RING_ENUMERATE), 6'd0}, 8'd0, '0);
    for (int i = 0; i < 40; i++) begin
      @(posedge ring_clk);
      if (ring_received.size() > 0) begin
        packet = ring_received.pop_front();
        if (packet.bytes.size() != 7 || packet.bytes[0] != {2'(RING_ENUMERATE), 6'd1}) begin
          board.fail($sformatf("enumerate packet returned as %h", packet.bytes[0]));
        end
        ring_node = 6'd0;
        return;
      end
    end
    board.fail("enumerate packet did not return");
  endtask

  // A request for another node passes unchanged
  task automatic ring_pass_check();
    ctb_ring_packet packet;
    ring_send({2'(RING_READ), 6'd9}, 8'h21, 32'h1234_5678);
    for (int i = 0; i < 40; i++) begin
      @(posedge ring_clk);
      if (ring_received.size() > 0) begin
        packet = ring_received.pop_front();
        if (packet.bytes.size() != 7 || packet.bytes[0] != {2'(RING_READ), 6'd9} || packet.bytes[1] != 8'h21
            || packet.bytes[2] != 8'h78 || packet.bytes[5] != 8'h12) begin
          board.fail("request for another node did not pass unchanged");
        end
        return;
      end
    end
    board.fail("request for another node did not pass");
  endtask

  function automatic logic [7:0] peer_register(int peer, logic [7:0] offset);
    return 8'h10 + 8'(16 * peer) + offset;
  endfunction

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset(bit with_ring, int cycles = 0);
    @(posedge clk);
    core_reset_request_ring = with_ring;
    core_reset_request = (cycles > 0) ? cycles : reset_core_cycles;
    @(posedge clk);
    while (core_reset_left > 0 || core_reset_request > 0) begin
      @(posedge clk);
    end
  endtask

  // Ring reset of the minimum length; an access may start in the first cycle after it
  task automatic ring_reset(bit access_after, output int status);
    logic [31:0] result;
    @(posedge ring_clk);
    ring_reset_left = RESET_RING_CYCLES;
    if (access_after) begin
      ring_queue({2'(RING_READ), 6'd63}, REG_ID, '0);
    end
    while (ring_reset_left > 0) begin
      @(posedge ring_clk);
    end
    ring_node = 6'd63;
    status = -1;
    if (access_after) begin
      ring_response(REG_ID, result, status, 60);
      if (status == 0 && result != ID_VALUE) begin
        board.fail($sformatf("ID read in the first cycle after a ring reset returned %h", result));
      end
    end
  endtask

  function automatic logic [MAX_PEERS-1:0] all_peers();
    return MAX_PEERS'((1 << active_peers) - 1);
  endfunction

  function automatic logic [MAX_PEERS-1:0] one_peer(int peer);
    return MAX_PEERS'(1 << peer);
  endfunction

  // Upper half of the peers in 256-byte mode
  function automatic logic [MAX_PEERS-1:0] upper_half();
    return all_peers() & ~MAX_PEERS'((1 << (active_peers / 2)) - 1);
  endfunction

  function automatic void set_modes(logic [MAX_PEERS-1:0] modes);
    for (int p = 0; p < MAX_PEERS; p++) begin
      board.flit_mode[p] = modes[p] && p < active_peers;
      peers[p].flit_mode = board.flit_mode[p];
      peers[p].max_flits = max_flits(board.flit_mode[p]);
      peers[p].min_flits = (peers[p].max_flits + 1) / 2;
      board.m2s_capacity[p] = board.flit_mode[p] ? 64 : 248;
    end
  endfunction

  // Registers lost in a core reset, then the enables
  task automatic configure(int retry_timeout, logic [MAX_PEERS-1:0] enables);
    for (int p = 0; p < active_peers; p++) begin
      peers[p].up_wait = retry_timeout + 400;
    end
    ring_write(REG_QUIET_TIME, 32'd1);
    board.quiet_cycles = 256;

    // The quiet timer started by the core reset runs from the reset value. A disable restarts it
    // from the value just written.
    ring_write(REG_ENABLE, 32'(enables));
    ring_write(REG_ENABLE, 32'd0);
    for (int p = 0; p < active_peers; p++) begin
      if (board.flit_mode[p]) begin
        ring_write(peer_register(p, PEER_CONFIG), 32'h0040_1001);
      end
      if (retry_timeout != 2048) begin
        ring_write(peer_register(p, PEER_RETRY_TIMEOUT), 32'(retry_timeout));
      end
    end
    ring_write(REG_ENABLE, 32'(enables));
  endtask

  // The register block of each peer holds its MAC address at reset; a missing peer has none
  task automatic count_peers();
    logic [31:0] result;
    int          status;
    int          found;
    found = 0;
    for (int p = 0; p < MAX_PEERS; p++) begin
      ring_access(RING_READ, peer_register(p, PEER_MAC_LOW), '0, result, status, 80);
      if (status == 0 && result == 32'h100 + 32'(p)) begin
        if (found != p) begin
          board.fail($sformatf("peer %0d has a register block but peer %0d has none", p, found));
        end
        found++;
      end
    end
    if (found < 2) begin
      board.fail($sformatf("%0d peers found in the register map", found));
    end
    if (active_peers != found) begin
      active_peers = found;
    end
    $display("NOTE %0d peers found in the register map", active_peers);
  endtask

  task automatic power_up();
    core_reset_request_ring = 1'b1;
    core_reset_request = reset_core_cycles;
    @(posedge clk);
    while (core_reset_left > 0 || core_reset_request > 0) begin
      @(posedge clk);
    end
    core_reset_end_cycle = board.cycle;
    ring_power_hold = 1'b0;
    foreach (page_caps[p]) begin
      page_caps[p] = 128;
    end
    wait_cycles(20);
    ring_enumerate();
    count_peers();
  endtask

  function automatic string peer_states();
    string text;
    text = "";
    for (int p = 0; p < active_peers; p++) begin
      text = {text, $sformatf(" %0d", peers[p].state)};
    end
    return text;
  endfunction

  task automatic wait_running(logic [MAX_PEERS-1:0] mask, int limit);
    int  count;
    bit  running;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      running = 1'b1;
      for (int p = 0; p < active_peers; p++) begin
        if (mask[p] && peers[p].state != PEER_RUNNING) begin
          running = 1'b0;
        end
      end
      if (count > limit) begin
        board.fail($sformatf("peers %b not up after %0d cycles (states%s)", mask, limit,
                             peer_states()));
      end
    end while (!running);
  endtask

  function automatic bit everything_quiet();
    if (link.m2s_valid || link.forced.size() > 0 || link.s2m_in_burst || !mac.idle()) begin
      return 1'b0;
    end
    for (int p = 0; p < active_peers; p++) begin
      if (!board.quiet(p) || !peers[p].settled() || link.return_pending[p] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string pending_summary();
    string text;
    text = "";
    for (int p = 0; p < active_peers; p++) begin
      text = {text, $sformatf(" peer %0d: bursts %0d frames %0d cmperr %0d unacked %0d responses %0d state %0d;",
                              p, board.m2s_expected[p].size(), board.west_expected[p].size(),
                              board.cmperr_owed[p], peers[p].unacked.size(), peers[p].pending.size(),
                              peers[p].state)};
    end
    if (link.m2s_valid) begin
      text = {text, $sformatf(" M2S burst of peer %0d at beat %0d of %0d, ready %0d;", link.burst.peer,
                              link.beat_index, link.burst.beats.size(), cxl_m2s_ready)};
    end
    return text;
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < active_peers; p++) begin
      link.traffic[p] = 1'b0;
      peers[p].filler = 1'b0;
      peers[p].mute = 1'b0;
      if (peers[p].hold_responses) begin
        peers[p].release_responses();
      end
    end
    mac.bad_pending = 0;
  endtask

  task automatic wait_quiet(int limit, string what);
    int count;
    count = 0;
    while (!everything_quiet()) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("%s: traffic not finished after %0d cycles:%s", what, limit, pending_summary()));
      end
    end
  endtask

  task automatic drain(int limit);
    stop_traffic();
    wait_quiet(limit, "drain");
  endtask

  // A burst that never becomes a frame owes a CmpErr for each of its tracked requests
  function automatic void owe_burst_errors(ctb_m2s_burst made);
    void'(board.expect_burst_cmperr(made));
    made.discard = 1'b1;
    made.errors_owed = 1'b1;
  endfunction

  // Burst with credits, outside the random traffic
  function automatic void single_burst(int peer, int flits, int tracked_percent);
    ctb_m2s_burst made;
    made = link.make_burst(peer, flits, tracked_percent, 0);
    link.credits[peer] -= flits;
    board.m2s_in_flight[peer] += flits;
    link.forced.push_back(made);
  endfunction

  // Four 64-byte writes in 68-byte flits: each header flit is followed by a data-only flit whose
  // bytes look like a tracked request, which the bridge must pass without decoding
  task automatic data_only_burst(int peer, int limit);
    ctb_m2s_burst made;
    octets_t      flit;
    int           count;
    made = new();
    made.peer = peer;
    made.flit_mode = board.flit_mode[peer];
    made.flits = 8;
    made.discard = 1'b0;
    if (made.flit_mode) begin
      board.fail($sformatf("data-only burst for peer %0d, which is in 256-byte mode", peer));
    end
    for (int k = 0; k < 4; k++) begin
      flit = link.request_flit(peer, 1'b1);
      flit[1] = {flit[1][7:5], 1'b1, 4'h1};
      append(made.payload, flit);
      flit = link.data_flit(peer);
      flit[1] = {flit[1][7:5], 1'b0, 4'h1};
      append(made.payload, flit);
    end
    made.beats = payload_to_burst(made.payload, made.flit_mode);

    // Sent against credits like any burst
    count = 0;
    while (link.credits[peer] < made.flits) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("no credits for a data-only burst to peer %0d after %0d cycles", peer, limit));
      end
    end
    link.credits[peer] -= made.flits;
    board.m2s_in_flight[peer] += made.flits;
    link.forced.push_back(made);
    while (!made.accepted) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("data-only burst to peer %0d not received after %0d cycles", peer, limit));
      end
    end
  endtask

  // Page caps as the runs set them, for the credits that the bridge can reserve space for
  int page_caps [MAX_PEERS];

  task automatic set_page_cap(int peer, int pages);
    ring_write(peer_register(peer, PEER_PAGE_CAP), 32'(pages));
    page_caps[peer] = pages;
  endtask

  // M2S credits at rest: the link layer holds every credit that the peer granted, unless the replay
  // space reserved for them (2 beats a credit of 68 bytes, 5 of 256 bytes) runs out first. It then
  // holds what fits the cap or the pool, less the credits that the reservation keeps in hand.
  function automatic bit credits_settled(int p);
    int size;
    int space;
    int pool;
    int margin;
    if (link.credits[p] == board.m2s_capacity[p]) begin
      return 1'b1;
    end
    size = board.flit_mode[p] ? 5 : 2;
    pool = 1024 - 4 * (active_peers - 1);
    margin = 0;
    for (int q = 0; q < active_peers; q++) begin
      margin += board.flit_mode[q] ? 15 : 6;
      if (q != p) begin
        pool -= (board.flit_mode[q] ? 5 : 2) * link.credits[q];
      end
    end
    space = (4 * page_caps[p] < pool) ? 4 * page_caps[p] : pool;
    space = (space < CREDIT_RESERVE_BEATS) ? space : CREDIT_RESERVE_BEATS;
    return link.credits[p] < board.m2s_capacity[p] && size * link.credits[p] + margin + size >= space;
  endfunction

  // No credit lost or doubled once everything has settled
  task automatic check_credits(logic [MAX_PEERS-1:0] mask, string what);
    int  count;
    bit  settled;
    for (int p = 0; p < active_peers; p++) begin
      if (mask[p]) begin
        single_burst(p, 1, 0);
      end
    end
    wait_quiet(4000, what);
    count = 0;
    do begin
      @(posedge clk);
      count++;
      settled = 1'b1;
      for (int p = 0; p < active_peers; p++) begin
        if (mask[p] && (!credits_settled(p) || peers[p].s2m_credits != board.s2m_capacity[p])) begin
          settled = 1'b0;
        end
      end
    end while (!settled && count < 3000);
    if (!settled) begin
      for (int p = 0; p < active_peers; p++) begin
        $display("NOTE %s: peer %0d M2S credits %0d of %0d (%0d pulses, %0d granted), S2M credits %0d of %0d", what, p,
                 link.credits[p], board.m2s_capacity[p], link.credit_pulses[p],
                 board.m2s_capacity[p] + int'(16'(peers[p].m2s_count - peers[p].m2s_origin)),
                 peers[p].s2m_credits, board.s2m_capacity[p]);
      end
    end
    for (int p = 0; p < active_peers; p++) begin
      if (mask[p] && !credits_settled(p)) begin
        board.fail($sformatf("%s: link layer holds %0d M2S credits of peer %0d, the peer granted %0d",
                             what, link.credits[p], p, board.m2s_capacity[p]));
      end
      if (mask[p] && peers[p].s2m_credits != board.s2m_capacity[p]) begin
        board.fail($sformatf("%s: peer %0d holds %0d S2M credits, the link layer granted %0d",
                             what, p, peers[p].s2m_credits, board.s2m_capacity[p]));
      end
    end
    check_passed("credits_at_rest");
  endtask

  // DROPS read alone, with its fields added to the run's totals
  task automatic read_drops(output logic [7:0] credit_errors);
    logic [31:0] value;
    ring_read(REG_DROPS, value);
    drops_null += longint'(value[15:0]);
    drops_credit += longint'(value[23:16]);
    drops_m2s += longint'(value[31:24]);
    credit_errors = value[23:16];
  endtask

  task automatic read_counters();
    logic [31:0] value;
    logic [7:0]  credit_errors;
    // Counters are read one by one, so no peer starts a frame of its own meanwhile
    for (int p = 0; p < active_peers; p++) begin
      peers[p].idle_refresh = 1'b0;
    end
    for (int a = 8; a < 16; a++) begin
      if (a == int'(REG_DROPS)) begin
        read_drops(credit_errors);
      end
      else begin
        ring_read(8'(a), value);
        counter_total[a] += longint'(value);
      end
    end
    for (int p = 0; p < active_peers; p++) begin
      peers[p].idle_refresh = 1'b1;
    end
  endtask

  function automatic longint sum_lookalikes();
    longint total;
    total = 0;
    for (int p = 0; p < active_peers; p++) begin
      total += peers[p].lookalikes_sent;
    end
    return total;
  endfunction

  function automatic longint sum_peers_first();
    longint total;
    total = 0;
    for (int p = 0; p < active_peers; p++) begin
      total += peers[p].first_transmissions;
    end
    return total;
  endfunction

  function automatic longint sum_peers_replays();
    longint total;
    total = 0;
    for (int p = 0; p < active_peers; p++) begin
      total += peers[p].replays_received;
    end
    return total;
  endfunction

  function automatic void expect_counter(string name, longint actual, longint expected);
    if (actual != expected) begin
      board.fail($sformatf("counter %s is %0d, expected %0d", name, actual, expected));
    end
  endfunction

  function automatic void print_summary();
    longint s2m_flits;
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d M2S bursts (%0d flits, %0d tracked, %0d untracked, %0d look-alike), %0d S2M bursts (%0d flits, %0d CmpErr), peak tags %0d",
             test_name, seed, board.cycle, link.bursts_sent, link.flits_sent, link.tracked_sent,
             link.untracked_sent, link.lookalike_sent, board.west_bursts, board.west_flits,
             board.cmperr_received, board.tags_outstanding_peak);
    for (int p = 0; p < active_peers; p++) begin
      $display("SUMMARY peer %0d mode %0d: accepted %0d, first %0d, replays %0d, duplicates %0d, gaps %0d, NAKs sent %0d, NAKs received %0d, timeouts %0d, stale %0d, frames sent %0d",
               p, board.flit_mode[p], peers[p].frames_accepted, peers[p].first_transmissions,
               peers[p].replays_received, peers[p].duplicates, peers[p].gaps, peers[p].naks_sent,
               peers[p].naks_received, peers[p].timeouts, peers[p].stale_frames, peers[p].frames_sent);
    end
  endfunction

  function automatic void plan_checks(string names[$]);
    checks_planned = names;
    checks_planned.push_back("passthrough_two_cycles");
  endfunction

  function automatic void check_passed(string name);
    checks_passed.push_back(name);
    $display("CHECK %s passed (cycle %0d)", name, board.cycle);
  endfunction

  // Every planned check must have passed; a skipped one fails the run
  function automatic void check_plan_complete();
    bit found;
    foreach (checks_planned[i]) begin
      found = 1'b0;
      foreach (checks_passed[j]) begin
        if (checks_passed[j] == checks_planned[i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        board.fail($sformatf("check %s of run %s did not run", checks_planned[i], test_name));
      end
    end
  endfunction

  task automatic finish_pass();
    if (pt_cycles_checked < 100) begin
      board.fail("pass-through checked in fewer than 100 cycles");
    end
    check_passed("passthrough_two_cycles");
    check_plan_complete();
    print_summary();
    $display("FIGURE cycles %0d", board.cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic start_traffic(logic [MAX_PEERS-1:0] mask);
    for (int p = 0; p < active_peers; p++) begin
      if (mask[p]) begin
        link.traffic[p] = 1'b1;
        peers[p].filler = 1'b1;
      end
    end
  endtask

  task automatic wait_until_cmperr_done(int limit, string what);
    int count;
    count = 0;
    while (board.cmperr_pending() > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("%s: %0d CmpErr completions missing after %0d cycles:%s", what,
                             board.cmperr_pending(), limit, pending_summary()));
      end
    end
  endtask

  // One peer with nothing in flight in either direction
  task automatic quiesce_peer(int peer, int limit);
    int count;
    link.traffic[peer] = 1'b0;
    peers[peer].filler = 1'b0;
    count = 0;
    while ((link.m2s_valid && link.burst.peer == peer) || board.m2s_expected[peer].size() > 0
           || board.west_expected[peer].size() > 0 || peers[peer].unacked.size() > 0
           || board.responses_in_flight(peer)) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("peer %0d not quiet after %0d cycles:%s", peer, limit, pending_summary()));
      end
    end
  endtask

  // Credits of one peer back at their grant in both directions
  task automatic wait_quiet_peer_credits(int peer, int limit);
    int count;
    count = 0;
    while (!credits_settled(peer) || peers[peer].s2m_credits != board.s2m_capacity[peer]) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("credits of peer %0d not at rest after %0d cycles", peer, limit));
      end
    end
  endtask

  task automatic wait_for_outstanding(int peer, int limit);
    int count;
    count = 0;
    while (board.find_tag(peer, TAG_OUTSTANDING) < 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("no outstanding request of peer %0d after %0d cycles", peer, limit));
      end
    end
  endtask

  // A refused completion leaves as a null flit in its burst
  task automatic refused_completion(int peer, int local_tag, int limit, string what);
    longint nulls_before;
    int     count;
    nulls_before = board.null_flits_delivered;
    peers[peer].inject_completion(9'(local_tag));
    count = 0;
    while (board.null_flits_delivered == nulls_before) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("%s: no null flit of peer %0d after %0d cycles", what, peer, limit));
      end
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    longint window;
    longint tx_figure;
    longint rx_figure;
    plan_checks('{"m2s_data_only_flits", "workload_throughput", "untracked_in_workload", "s2m_data_only_flits",
                  "credits_at_rest", "workload_counters"});
    window = 10000;
    watchdog_cycles = 40000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(upper_half());
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);

    // Sustained traffic in both directions
    start_traffic(all_peers());
    wait_cycles(500);
    data_only_burst(0, 3000);
    check_passed("m2s_data_only_flits");
    wait_cycles(500);
    mac.window_start = board.cycle;
    mac.window_end = board.cycle + window;
    wait_cycles(int'(window));
    drain(6000);
    tx_figure = mac.window_tx_beats * 1000 / window;
    rx_figure = mac.window_rx_beats() * 1000 / window;
    $display("FIGURE tx_beats_per_kcycle %0d", tx_figure);
    $display("FIGURE rx_beats_per_kcycle %0d", rx_figure);
    $display("FIGURE untracked_requests %0d", link.untracked_sent);
    check_passed("workload_throughput");
    check_credits(all_peers(), "workload");
    if (link.untracked_sent < 100) begin
      board.fail($sformatf("only %0d untracked requests in the workload", link.untracked_sent));
    end
    check_passed("untracked_in_workload");
    if (link.lookalike_sent < 100 || sum_lookalikes() < 20) begin
      board.fail("too few data-only flits that look like headers in the workload");
    end
    check_passed("s2m_data_only_flits");

    // Counters of a clean run
    read_counters();
    expect_counter("TX_FRAMES", counter_total[8], sum_peers_first());
    expect_counter("TX_REPLAYS", counter_total[9], 0);
    expect_counter("RX_GOOD", counter_total[10], mac.rx_frames);
    expect_counter("RX_BAD", counter_total[11], 0);
    expect_counter("RX_NO_SPACE", counter_total[12], 0);
    expect_counter("RX_FOREIGN", counter_total[13], 0);
    expect_counter("RX_SEQUENCE", counter_total[14], 0);
    expect_counter("DROPS responses", drops_null, 0);
    expect_counter("DROPS credit errors", drops_credit, 0);
    expect_counter("DROPS M2S bursts", drops_m2s, 0);
    for (int p = 0; p < active_peers; p++) begin
      ring_expect(peer_register(p, PEER_SEQUENCE), 32'hFFFF_FFFF,
                  {peers[p].next_sequence, peers[p].bridge_next}, "sequence status");
      ring_expect(peer_register(p, PEER_STATUS), 32'h00FF_FF03,
                  {8'd0, peers[p].session, peers[p].remote_session, 8'd3}, "peer status");
    end
    check_passed("workload_counters");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  logic [7:0] ack_delay_known = 8'd32;

  task automatic sweep_iteration(int kind, int offset);
    logic [31:0]    value;
    logic [31:0]    result;
    int             status;
    int             write_status;
    int             first_status;
    string          resets;
    ctb_ring_packet packet;

    case (kind)
      0:       resets = "core";
      1:       resets = "ring";
      default: resets = "core and ring";
    endcase
    do begin
      value = 32'(rng.range(0, 255));
    end while (value[7:0] == ack_delay_known || value == 32'd32);
    ring_received.delete();
    ring_stray.delete();
    ring_request_end_cycle = -1;
    first_status = -1;

    // Write, and a reset at the offset after its last request byte
    fork
      ring_send({2'(RING_WRITE), ring_node}, REG_ACK_DELAY, value);
      begin
        while (ring_request_end_cycle < 0) begin
          @(posedge clk);
        end
        if (kind == 1) begin
          repeat (offset) begin
            @(posedge ring_clk);
          end
          ring_reset(1'b1, first_status);
        end
        else begin
          repeat (offset) begin
            @(posedge clk);
          end
          core_reset(kind == 2);
          if (kind == 2) begin
            ring_node = 6'd63;
            ring_queue({2'(RING_READ), 6'd63}, REG_ID, '0);
            ring_response(REG_ID, result, first_status, 60);
            if (first_status == 0 && result != ID_VALUE) begin
              board.fail($sformatf("ID read in the first cycle after both resets returned %h", result));
            end
          end
        end
      end
    join

    // Response of the write, if any; a done write returns the written data
    write_status = -1;
    for (int i = 0; i < 40 && write_status < 0; i++) begin
      while (ring_received.size() > 0) begin
        packet = ring_received.pop_front();
        ring_stray.push_back(packet);
      end
      foreach (ring_stray[j]) begin
        if (ring_stray[j].bytes.size() == 7 && ring_stray[j].bytes[0][7:6] == 2'(RING_RESPONSE)
            && ring_stray[j].bytes[1] == REG_ACK_DELAY) begin
          write_status = int'(ring_stray[j].bytes[6]);
          result = {ring_stray[j].bytes[5], ring_stray[j].bytes[4], ring_stray[j].bytes[3], ring_stray[j].bytes[2]};
          if (write_status == 0 && result != value) begin
            board.fail($sformatf("write of %h met a %s reset at offset %0d and ended done with data %h",
                                 value, resets, offset, result));
          end
        end
      end
      if (write_status < 0 && kind == 0) begin
        @(posedge ring_clk);
      end
      else begin
        break;
      end
    end
    if (kind == 0 && write_status < 0) begin
      board.fail($sformatf("write pending at a core reset (offset %0d) ended with no response", offset));
    end
    if (kind != 0 && first_status != 0) begin
      ring_read(REG_ID, result);
      if (result != ID_VALUE) begin
        board.fail($sformatf("ID reads %h after a ring reset", result));
      end
    end

    // Register value after the reset
    ring_read(REG_ACK_DELAY, result);
    case (kind)
      1: begin
        if (result[7:0] != ack_delay_known && result != value) begin
          board.fail($sformatf("ring reset at offset %0d: ACK_DELAY %h is neither the old %h nor the written %h",
                               offset, result, ack_delay_known, value));
        end
        if (write_status == 0 && result != value) begin
          board.fail($sformatf("ring reset at offset %0d: write reported done but ACK_DELAY is %h", offset, result));
        end
        if (write_status == 1 && result[7:0] != ack_delay_known) begin
          board.fail($sformatf("ring reset at offset %0d: write reported an error but ACK_DELAY is %h", offset, result));
        end
        ack_delay_known = result[7:0];
      end
      default: begin
        if (result != 32'd32) begin
          board.fail($sformatf("%s reset at offset %0d: ACK_DELAY is %h, not its reset value 32 (access repeated?)",
                               (kind == 0) ? "core" : "core and ring", offset, result));
        end
        ack_delay_known = 8'd32;
      end
    endcase
    if (ring_received.size() > 0) begin
      board.fail("unexpected ring packet after a reset");
    end
  endtask

  // ID reads that meet a core reset of 40 to 50 ns, whose start moves one clk cycle at a time
  // from about 5 ns before to 25 ns after the core raises its acknowledge level. The node takes
  // the last request byte on the next ring edge and raises its request one ring cycle later,
  // the core acknowledges 5 or 6 clk cycles after that, and the reset starts 1 or 2 cycles
  // after the wait. An access that completed before the reset is done with the ID, and any
  // other ends with the error status.
  task automatic read_meets_core_reset();
    logic [31:0] result;
    int          status;
    int          acknowledge;
    int          first;
    int          last;
    int          done;
    int          refused;
    acknowledge = int'($ceil(2.0 * RING_PERIOD_NS / clk_period_ns)) + 4;
    first = acknowledge - int'($ceil(5.0 / clk_period_ns));
    last = acknowledge + int'($ceil(25.0 / clk_period_ns));
    done = 0;
    refused = 0;
    for (int offset = first; offset <= last; offset++) begin
      ring_received.delete();
      ring_stray.delete();
      ring_request_end_cycle = -1;
      fork
        ring_send({2'(RING_READ), ring_node}, REG_ID, '0);
        begin
          while (ring_request_end_cycle < 0) begin
            @(posedge clk);
          end
          repeat (offset) begin
            @(posedge clk);
          end
          core_reset(1'b0, reset_core_cycles + rng.range(0, int'(10.0 / clk_period_ns)));
        end
      join
      ring_response(REG_ID, result, status, 60);
      if (status == 0 && result == ID_VALUE) begin
        done++;
      end
      else if (status == 1) begin
        refused++;
      end
      else begin
        board.fail($sformatf("ID read met a core reset %0d cycles after its last request byte and ended with status %0d, data %h",
                             offset, status, result));
      end
    end
    $display("NOTE ID reads at a core reset: %0d done, %0d with the error status", done, refused);
    if (done == 0 || refused == 0) begin
      board.fail("the core resets of the read sweep did not straddle the acknowledge");
    end
  endtask

  // Every read-write register except ENABLE, with the mask of its fields and its reset value.
  // ENABLE is left out because setting it starts a session with the peers.
  task automatic register_list(output logic [7:0] addresses[$], output logic [31:0] masks[$],
                               output logic [31:0] resets[$]);
    addresses = '{REG_QUIET_TIME, REG_ACK_DELAY, REG_LOCAL_MAC_LOW, REG_LOCAL_MAC_HIGH};
    masks = '{32'h0000_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_FFFF};
    resets = '{32'(QUIET_TIME_RESET), 32'd32, 32'h0000_0000, 32'h0000_0200};
    for (int p = 0; p < active_peers; p++) begin
      addresses.push_back(peer_register(p, PEER_CONFIG));
      masks.push_back(32'h00FF_FF01);
      resets.push_back(32'h0040_1000);
      addresses.push_back(peer_register(p, PEER_MAC_LOW));
      masks.push_back(32'hFFFF_FFFF);
      resets.push_back(32'h100 + 32'(p));
      addresses.push_back(peer_register(p, PEER_MAC_HIGH));
      masks.push_back(32'h0000_FFFF);
      resets.push_back(32'h200);
      addresses.push_back(peer_register(p, PEER_RETRY_TIMEOUT));
      masks.push_back(32'h0000_FFFF);
      resets.push_back(32'd2048);
      addresses.push_back(peer_register(p, PEER_PAGE_CAP));
      masks.push_back(32'h0000_01FF);
      resets.push_back(32'd128);
    end
  endtask

  function automatic logic [31:0] read_back_pattern(int step, int index);
    case (step)
      0:       return 32'hFFFF_FFFF;
      1:       return 32'h0000_0000;
      2:       return (index % 2 == 0) ? 32'h5555_5555 : 32'hAAAA_AAAA;
      default: return (index % 2 == 0) ? 32'hAAAA_AAAA : 32'h5555_5555;
    endcase
  endfunction

  // Each pattern is written to every register before any is read back, and neighbouring
  // registers get opposite patterns, so that a write that reaches another register shows
  task automatic register_read_back();
    logic [7:0]  addresses[$];
    logic [31:0] masks[$];
    logic [31:0] resets[$];
    logic [31:0] value;
    logic [31:0] result;
    register_list(addresses, masks, resets);
    for (int step = 0; step < 4; step++) begin
      for (int r = 0; r < addresses.size(); r++) begin
        value = read_back_pattern(step, r);
        ring_write(addresses[r], value);
      end
      for (int r = 0; r < addresses.size(); r++) begin
        value = read_back_pattern(step, r);
        ring_read(addresses[r], result);
        if (result != (value & masks[r])) begin
          board.fail($sformatf("register %h reads %h after a write of %h, expected %h", addresses[r], result,
                               value, value & masks[r]));
        end
      end
    end
    for (int r = 0; r < addresses.size(); r++) begin
      ring_write(addresses[r], resets[r]);
    end
  endtask

  // With every register at its reset value, a peer enabled after a core reset gets no
  // initialization frame before 8 retry timeouts plus the longest round trip have passed.
  task automatic quiet_time_at_reset();
    logic [31:0] quiet;
    logic [31:0] retry;
    longint      bound;
    longint      first;
    int          count;
    bit          seen;
    ring_read(REG_QUIET_TIME, quiet);
    ring_read(peer_register(0, PEER_RETRY_TIMEOUT), retry);
    bound = 8 * longint'(retry[15:0]) + longint'(LONGEST_ROUND_TRIP);
    for (int p = 0; p < active_peers; p++) begin
      peers[p].deaf = 1'b1;
      peers[p].mute = 1'b1;
      peers[p].init_cycles.delete();
    end
    ring_write(REG_ENABLE, 32'(all_peers()));
    count = 0;
    do begin
      @(posedge clk);
      count++;
      seen = 1'b1;
      for (int p = 0; p < active_peers; p++) begin
        if (peers[p].init_cycles.size() == 0) begin
          seen = 1'b0;
        end
      end
      if (count > int'(bound) + 4000) begin
        board.fail($sformatf("no initialization frame to every peer %0d cycles after the enable", count));
      end
    end while (!seen);
    first = peers[0].init_cycles[0];
    for (int p = 1; p < active_peers; p++) begin
      if (peers[p].init_cycles[0] < first) begin
        first = peers[p].init_cycles[0];
      end
    end
    $display("FIGURE reset_quiet_cycles %0d", first - core_reset_end_cycle);
    if (first - core_reset_end_cycle < bound) begin
      board.fail($sformatf("first initialization frame %0d cycles after the core reset, before 8 retry timeouts of %0d plus the round trip of %0d (QUIET_TIME %0d)",
                           first - core_reset_end_cycle, retry[15:0], LONGEST_ROUND_TRIP, quiet[15:0]));
    end
    ring_write(REG_ENABLE, 32'd0);
    for (int p = 0; p < active_peers; p++) begin
      peers[p].deaf = 1'b0;
      peers[p].mute = 1'b0;
    end
  endtask

  task automatic test_resets();
    logic [31:0]    result;
    int             status;
    int             transfer_cycles;
    int             sweeps;
    ctb_ring_packet packet;
    plan_checks('{"reset_values", "quiet_time_at_reset", "register_read_back", "write_error_status",
                  "ring_pass_through", "read_meets_core_reset", "core_reset_in_every_cycle",
                  "ring_reset_in_every_cycle", "both_resets_in_every_cycle", "ring_after_resets"});
    watchdog_cycles = 400000;
    power_up();

    // Reset values
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "reset value");
    ring_expect(REG_ENABLE, 32'hFFFF_FFFF, 32'd0, "reset value");
    ring_expect(REG_QUIET_TIME, 32'hFFFF_FFFF, 32'(QUIET_TIME_RESET), "reset value");
    ring_expect(REG_ACK_DELAY, 32'hFFFF_FFFF, 32'd32, "reset value");
    ring_expect(REG_LOCAL_MAC_LOW, 32'hFFFF_FFFF, 32'd0, "reset value");
    ring_expect(REG_LOCAL_MAC_HIGH, 32'hFFFF_FFFF, 32'h200, "reset value");
    ring_expect(peer_register(0, PEER_CONFIG), 32'hFFFF_FFFF, 32'h0040_1000, "reset value");
    ring_expect(peer_register(active_peers - 1, PEER_MAC_LOW), 32'hFFFF_FFFF, 32'h100 + 32'(active_peers - 1),
                "reset value");
    ring_expect(peer_register(active_peers - 1, PEER_MAC_HIGH), 32'hFFFF_FFFF, 32'h200, "reset value");
    ring_expect(peer_register(1, PEER_RETRY_TIMEOUT), 32'hFFFF_FFFF, 32'd2048, "reset value");
    ring_expect(peer_register(active_peers - 1, PEER_PAGE_CAP), 32'hFFFF_FFFF, 32'd128, "reset value");
    ring_expect(peer_register(0, PEER_STATUS), 32'hFFFF_FFFF, 32'd0, "reset value");
    check_passed("reset_values");

    // Quiet time after a core reset with the reset values
    quiet_time_at_reset();
    check_passed("quiet_time_at_reset");

    // Read-write registers with alternating patterns
    register_read_back();
    check_passed("register_read_back");

    // Writes to read-only and unused addresses
    ring_access(RING_WRITE, REG_ID, 32'h1, result, status, 80);
    if (status != 1) begin
      board.fail($sformatf("write of ID ended with status %0d", status));
    end
    ring_access(RING_WRITE, 8'h06, 32'h1, result, status, 80);
    if (status != 1) begin
      board.fail($sformatf("write of unused address 0x06 ended with status %0d", status));
    end
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    ring_write(REG_ACK_DELAY, 32'hFFFF_FF55);
    ring_expect(REG_ACK_DELAY, 32'hFFFF_FFFF, 32'h55, "unused bits");
    check_passed("write_error_status");
    ring_pass_check();
    check_passed("ring_pass_through");

    // Length of one transfer between the clocks
    ring_received.delete();
    ring_write(REG_ACK_DELAY, 32'h20);
    ack_delay_known = 8'h20;
    ring_request_end_cycle = -1;
    ring_received.delete();
    fork
      ring_send({2'(RING_READ), ring_node}, REG_ACK_DELAY, '0);
    join
    while (ring_received.size() == 0) begin
      @(posedge ring_clk);
    end
    packet = ring_received.pop_front();
    transfer_cycles = int'(packet.start_cycle - ring_request_end_cycle);
    $display("FIGURE ring_transfer_cycles %0d", transfer_cycles);

    // Core resets around the acknowledge of a read
    read_meets_core_reset();
    check_passed("read_meets_core_reset");

    // Minimum-length resets in every cycle of a write transfer
    sweeps = 0;
    for (int offset = 0; offset <= transfer_cycles + 10; offset++) begin
      sweep_iteration(0, offset);
      sweeps++;
    end
    check_passed("core_reset_in_every_cycle");
    for (int offset = 0; offset <= transfer_cycles / 10 + 2; offset++) begin
      sweep_iteration(1, offset);
      sweeps++;
    end
    check_passed("ring_reset_in_every_cycle");
    for (int offset = 0; offset <= transfer_cycles + 10; offset++) begin
      sweep_iteration(2, offset);
      sweeps++;
    end
    check_passed("both_resets_in_every_cycle");
    $display("FIGURE reset_sweep_points %0d", sweeps);

    // The ring and the core still work
    ring_enumerate();
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after the sweep");
    ring_write(REG_QUIET_TIME, 32'd7);
    ring_expect(REG_QUIET_TIME, 32'hFFFF_FFFF, 32'd7, "after the sweep");
    check_passed("ring_after_resets");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: reset_traffic
  // ==========================================================================

  // Ring access as soon as the ring protocol allows after a core reset; either status is legal,
  // because the access may still meet the reset through the synchronizers
  task automatic ring_access_after_core_reset(string what);
    logic [31:0] result;
    int          status;
    ring_access(RING_READ, REG_ID, '0, result, status, 80);
    $display("NOTE ring access in the first cycle after %s ended with status %0d", what, status);
    if (status == 0 && result != ID_VALUE) begin
      board.fail($sformatf("ID read just after %s returned %h", what, result));
    end
    if (status != 0 && status != 1) begin
      board.fail($sformatf("ID read just after %s ended with status %0d", what, status));
    end
  endtask

  // Every peer takes new frames again
  task automatic wait_progress(logic [MAX_PEERS-1:0] mask, int limit, string what);
    longint baseline [MAX_PEERS];
    int     count;
    bit     moved;
    for (int p = 0; p < active_peers; p++) begin
      baseline[p] = peers[p].frames_accepted + peers[p].first_transmissions;
    end
    count = 0;
    do begin
      @(posedge clk);
      count++;
      moved = 1'b1;
      for (int p = 0; p < active_peers; p++) begin
        if (mask[p] && peers[p].frames_accepted + peers[p].first_transmissions < baseline[p] + 4) begin
          moved = 1'b0;
        end
      end
      if (count > limit) begin
        board.fail($sformatf("%s: traffic did not resume within %0d cycles:%s", what, limit, pending_summary()));
      end
    end while (!moved);
  endtask

  // A dropped frame carries a running credit count a little ahead of the one recorded, so that
  // credits taken from it would show in the link layer's count
  function automatic void plausible_credit(ctb_rx_frame frame, int peer);
    logic [15:0] count;
    count = peers[peer].m2s_count + 16'd5;
    frame.bytes[22] = count[7:0];
    frame.bytes[23] = count[15:8];
  endfunction

  task automatic test_reset_traffic();
    ctb_rx_frame stale;
    ctb_rx_frame copy;
    int          old_tag;
    int          count;
    int          status;
    longint      sequence_drops;
    logic [31:0] result;
    int          last;
    plan_checks('{"ports_idle_in_core_reset", "first_cycle_after_core_reset", "ring_access_after_core_reset",
                  "registers_after_core_reset", "old_session_frame_dropped", "late_completion_after_core_reset",
                  "traffic_resumes_after_core_reset", "credit_jump_ignored", "ring_reset_mid_traffic",
                  "first_cycle_after_ring_reset", "registers_after_ring_reset", "both_resets_mid_traffic",
                  "first_cycle_after_both_resets", "traffic_resumes_after_both_resets", "credits_at_rest",
                  "reset_traffic_counters"});
    watchdog_cycles = 70000;
    mac.rx_enable = 1'b1;
    power_up();
    last = active_peers - 1;
    set_modes(8'hAA);
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);
    start_traffic(all_peers());
    wait_cycles(2000 + rng.range(0, 999));

    // A frame in flight at the reset, and a tag of the old session
    stale = peers[last].stale_frame(peers[last].next_sequence - 16'd1, peers[last].remote_session, 9'd7);
    old_tag = board.find_tag(1, TAG_OUTSTANDING);
    if (old_tag < 0) begin
      old_tag = 5;
    end

    // Core reset alone in mid-traffic, with an M2S burst and a frame in its first cycle after
    first_access_peer = 0;
    first_access_frame = stale;
    first_access_armed = 1'b1;
    core_reset(1'b0);
    ring_access_after_core_reset("a core reset");
    check_passed("ring_access_after_core_reset");
    if (reset_cycles_checked < 30) begin
      board.fail($sformatf("ports checked in only %0d cycles of the core reset", reset_cycles_checked));
    end
    check_passed("ports_idle_in_core_reset");
    ring_expect(REG_ENABLE, 32'hFFFF_FFFF, 32'd0, "ENABLE after a core reset");
    ring_expect(peer_register(1, PEER_CONFIG), 32'hFFFF_FFFF, 32'h0040_1000, "PEER_CONFIG after a core reset");
    ring_expect(peer_register(last, PEER_STATUS), 32'h0000_0003, 32'd0, "link state after a core reset");
    check_passed("registers_after_core_reset");
    wait_until_cmperr_done(3000, "burst in the first cycle after the core reset");
    check_passed("first_cycle_after_core_reset");

    // The peers kept their state; the frame of the old session stays dropped
    copy = new();
    copy.bytes = stale.bytes;
    plausible_credit(copy, last);
    copy.peer = last;
    mac.injected.push_back(copy);
    configure(2048, all_peers());
    wait_running(all_peers(), 6000);
    $display("NOTE old frame echoes session %h, the bridge's session is now %h", stale.bytes[26],
             peers[last].remote_session);
    copy = new();
    copy.bytes = stale.bytes;
    copy.peer = last;
    mac.injected.push_back(copy);
    copy = new();
    copy.bytes = stale.bytes;
    plausible_credit(copy, last);
    copy.peer = last;
    mac.injected.push_back(copy);
    while (!mac.idle()) begin
      @(posedge clk);
    end
    wait_cycles(100);
    check_passed("old_session_frame_dropped");

    // A completion with a tag of the old session. Peer 1's requests stop first, because the bridge may
    // give that tag to a new request of peer 1 that the peer has not seen yet, and would then rightly
    // restore the completion.
    link.traffic[1] = 1'b0;
    count = 0;
    while ((link.m2s_valid && link.burst.peer == 1) || board.m2s_expected[1].size() > 0) begin
      @(posedge clk);
      count++;
      if (count > 3000) begin
        board.fail("requests of peer 1 still on their way after 3000 cycles");
      end
    end
    while (board.tag_state[old_tag] == TAG_OUTSTANDING && board.tag_peer[old_tag] == 1) begin
      old_tag = (old_tag + 1) % TRACKER_ENTRIES;
    end
    refused_completion(1, old_tag, 3000, "late completion after the core reset");
    link.traffic[1] = 1'b1;
    if (board.null_flits_delivered < 1) begin
      board.fail("late completion after the core reset was not replaced by a null flit");
    end
    check_passed("late_completion_after_core_reset");

    // Traffic again, with a credit count that jumps
    wait_progress(all_peers(), 4000, "core reset");
    check_passed("traffic_resumes_after_core_reset");
    wait_cycles(rng.range(200, 1200));
    mac.injected.push_back(peers[last].credit_error_frame(3000));
    wait_cycles(1000);

    // Ring reset alone in mid-traffic, with an access in its first cycle after
    ring_reset_cycles_checked = 0;
    ring_reset(1'b1, status);
    $display("NOTE first ring access after the ring reset ended with status %0d", status);
    if (ring_reset_cycles_checked < 1) begin
      board.fail("ring_out_valid not checked during the ring reset");
    end
    check_passed("ring_reset_mid_traffic");
    check_passed("first_cycle_after_ring_reset");
    ring_enumerate();
    ring_expect(REG_ENABLE, 32'hFFFF_FFFF, 32'(all_peers()), "ENABLE after a ring reset");
    ring_expect(peer_register(1, PEER_CONFIG), 32'hFFFF_FFFF, 32'h0040_1001, "PEER_CONFIG after a ring reset");
    check_passed("registers_after_ring_reset");
    wait_progress(all_peers(), 4000, "ring reset");
    wait_cycles(rng.range(200, 1200));

    // Counters before they are lost in the next core reset
    read_counters();
    expect_counter("DROPS responses", drops_null, board.null_flits_delivered);
    expect_counter("DROPS credit errors", drops_credit, 1);
    expect_counter("DROPS M2S bursts", drops_m2s, 1);
    check_passed("credit_jump_ignored");
    sequence_drops = counter_total[14];

    // Both resets together in mid-traffic, with a ring access in the first ring cycle after
    core_reset(1'b1);
    check_passed("both_resets_mid_traffic");
    ring_node = 6'd63;
    ring_queue({2'(RING_READ), 6'd63}, REG_ID, '0);
    ring_response(REG_ID, result, status, 60);
    $display("NOTE first ring access after both resets ended with status %0d", status);
    if (status == 0 && result != ID_VALUE) begin
      board.fail($sformatf("ID read in the first cycle after both resets returned %h", result));
    end
    check_passed("first_cycle_after_both_resets");
    ring_enumerate();
    ring_expect(REG_ENABLE, 32'hFFFF_FFFF, 32'd0, "ENABLE after both resets");
    configure(2048, all_peers());
    wait_running(all_peers(), 6000);
    wait_progress(all_peers(), 4000, "both resets");
    check_passed("traffic_resumes_after_both_resets");
    wait_cycles(1000);

    drain(8000);
    check_credits(all_peers(), "reset_traffic");
    read_counters();
    expect_counter("DROPS responses", drops_null, board.null_flits_delivered);
    expect_counter("DROPS credit errors", drops_credit, 1);
    expect_counter("DROPS M2S bursts", drops_m2s, 1);
    if (sequence_drops < 2) begin
      board.fail($sformatf("only %0d frames of the old session counted as sequence drops", sequence_drops));
    end
    check_passed("reset_traffic_counters");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: disable
  // ==========================================================================

  // Peer disabled while the framer sends one of its frames and the page pool is nearly empty.
  // Every peer withholds acknowledgments, so the replay pages fill and the M2S stream waits for a
  // page. The MAC is then held in the middle of a frame of the peer across the disable, so pages
  // freed too early would be taken by the waiting burst while the frame is still being sent.
  task automatic disable_during_send(int peer, bit acknowledge = 1'b0);
    int     count;
    int     stalled;
    int     idle;
    int     pages;
    int     swept;
    bit     filler;
    longint compared;
    logic [MAX_PEERS-1:0] enables;

    // Peer's frames acknowledged before it falls silent. A silent peer sends no replay either, so a
    // frame of it that the bridge dropped would keep its responses from the west port for good.
    filler = peers[peer].filler;
    peers[peer].filler = 1'b0;
    peers[peer].hold_responses = 1'b1;
    count = 0;
    while (peers[peer].unacked.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > 8000) begin
        board.fail($sformatf("peer %0d still has %0d frames unacknowledged after 8000 cycles", peer,
                             peers[peer].unacked.size()));
      end
    end
    peers[peer].mute = 1'b1;
    peers[peer].filler = filler;
    for (int p = 0; p < active_peers; p++) begin
      if (p == peer) begin
        peers[p].release_responses();
      end
      else begin
        peers[p].hold_responses = 1'b0;
      end
    end

    // The peer's own frames first, up to its credits
    count = 0;
    while (link.credits[peer] >= link.min_flits[board.flit_mode[peer]] || (link.m2s_valid && link.burst.peer == peer)
           || board.m2s_expected[peer].size() > 0 || board.responses_in_flight(peer)) begin
      @(posedge clk);
      count++;
      if (count > 8000) begin
        board.fail($sformatf("peer %0d did not use its credits within 8000 cycles (credits %0d)", peer,
                             link.credits[peer]));
      end
    end
    link.traffic[peer] = 1'b0;

    // The other peers fill the rest of the pool until the bridge holds back their credits; their page
    // cap is lifted so that the pool, not the cap, stops them. Credits are released only against
    // reserved space, so the M2S stream must never wait for a page.
    for (int p = 0; p < active_peers; p++) begin
      if (p != peer) begin
        set_page_cap(p, 256);
      end
    end
    for (int p = 0; p < active_peers; p++) begin
      peers[p].mute = 1'b1;
    end
    count = 0;
    stalled = 0;
    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      count++;
      idle = cxl_m2s_valid ? 0 : idle + 1;
      stalled = (cxl_m2s_valid && !cxl_m2s_ready) ? stalled + 1 : 0;
      if (stalled > 64) begin
        board.fail($sformatf("M2S stream waited %0d cycles with the replay pool nearly full", stalled));
      end
      if (count > 8000) begin
        board.fail("M2S stream did not stop for lack of credits within 8000 cycles");
      end
    end
    pages = 0;
    for (int p = 0; p < active_peers; p++) begin
      pages += (peers[p].held_beats() + 3) / 4;
    end
    $display("FIGURE pool_pages_held_at_disable %0d", pages);
    if (pages < 224) begin
      board.fail($sformatf("only about %0d of 256 replay pages held when the M2S stream stops", pages));
    end

    // MAC held in the middle of a data frame of the peer
    count = 0;
    while (!(mac_tx_valid && mac_tx_ready && mac_tx_sop[0] && mac_tx_data[15 * 8 +: 3] == 3'(peer)
             && mac_tx_data[14 * 8 +: 4] == FRAME_DATA)) begin
      @(posedge clk);
      count++;
      if (count > 6000) begin
        board.fail($sformatf("no data frame of peer %0d on the MAC within 6000 cycles", peer));
      end
    end
    mac.tx_ready_percent = 0;
    wait_cycles(3);
    if (!mac.tx_in_frame || mac.tx_frame_peer != peer) begin
      board.fail($sformatf("frame of peer %0d ended before the MAC was held", peer));
    end
    if (acknowledge) begin
      // The peer acknowledges every frame it holds, the one on the MAC included
      mac.injected.push_back(peers[peer].control_frame(FRAME_ACK, 1'b0));
    end
    else begin
      swept = board.sweep_in_transit(peer);
      $display("FIGURE disable_during_send_swept_requests %0d", swept);
      enables = all_peers();
      enables[peer] = 1'b0;
      ring_write(REG_ENABLE, 32'(enables));
    end
    wait_cycles(300);

    // The frame must finish with its own bytes
    compared = peers[peer].replays_compared + peers[peer].frames_accepted + peers[peer].duplicates
               + peers[peer].gaps;
    mac.tx_ready_percent = 100;
    count = 0;
    while (peers[peer].replays_compared + peers[peer].frames_accepted + peers[peer].duplicates
           + peers[peer].gaps == compared) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        board.fail($sformatf("held frame of peer %0d never completed", peer));
      end
    end
    $display("NOTE frame of peer %0d held across its %s: %0d replays compared, %0d frames accepted",
             peer, acknowledge ? "acknowledgment" : "disable", peers[peer].replays_compared,
             peers[peer].frames_accepted);

    // The others acknowledge again, and the swept requests end with CmpErr
    for (int p = 0; p < active_peers; p++) begin
      if (p != peer) begin
        peers[p].mute = 1'b0;
      end
    end
    for (int p = 0; p < active_peers; p++) begin
      if (p != peer) begin
        set_page_cap(p, 128);
      end
    end
    if (acknowledge) begin
      peers[peer].mute = 1'b0;
      start_traffic(one_peer(peer));
      return;
    end
    wait_until_cmperr_done(6000, "disable during a transmission with the pool nearly empty");
    ring_write(REG_ENABLE, 32'(all_peers()));
    peers[peer].mute = 1'b0;
    peers[peer].filler = 1'b0;
    wait_running(one_peer(peer), 6000);
    start_traffic(one_peer(peer));
  endtask

  // One burst of tracked requests when the link layer holds its credits
  function automatic int send_tracked_burst(int peer, int remaining);
    int flits;
    flits = max_flits(board.flit_mode[peer]);
    if (flits > remaining) begin
      flits = remaining;
    end
    if (remaining > 0 && link.credits[peer] >= flits && link.forced.size() < 2) begin
      single_burst(peer, flits, 100);
      return remaining - flits;
    end
    return remaining;
  endfunction

  // Tracked requests of one peer in bursts against its credits
  task automatic send_tracked(int peer, int requests, int limit, string what);
    int count;
    count = 0;
    while (requests > 0) begin
      requests = send_tracked_burst(peer, requests);
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("%s: %0d tracked requests still to send after %0d cycles", what, requests, limit));
      end
    end
  endtask

  task automatic wait_tags_of(int peer, int tags, int limit, string what);
    int count;
    count = 0;
    while (board.tags_of(peer) != tags) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("%s: peer %0d holds %0d tags, expected %0d", what, peer, board.tags_of(peer), tags));
      end
    end
  endtask

  // Every tracker entry is first written by the peer and freed, so a completion that reached a stale
  // entry would pass the peer rule and leave with the entry's original tag. The prefetched tags are
  // taken but not allocated, and only the prefetch match tells them from allocated ones.
  task automatic free_tag_completions(int peer, int rounds);
    logic [MAX_PEERS-1:0] running;
    logic [MAX_PEERS-1:0] holding;
    logic [7:0]           credit_errors;
    longint               drops_before;
    longint               nulls_before;
    int                   sent;
    int                   count;

    // Every other peer quiet
    for (int p = 0; p < active_peers; p++) begin
      running[p] = link.traffic[p];
      holding[p] = peers[p].hold_responses;
    end
    drain(8000);

    // The tags swept at the disable of peer 1 fell in the quarantine interval that began at the
    // power-up reset, which lasts the reset QUIET_TIME, so they return only at the end of the next
    // interval. The fill waits for them, and every entry then holds one of the peer's requests.
    fill_tracker(peer, QUIET_TIME_RESET * 256 + 2 * board.quiet_cycles,
                 "tracker fill before the free tag completions");
    peers[peer].release_responses();
    wait_quiet(8000, "completions of the tracker fill");

    // One more request held in each round, so that the head of the prefetch queue takes each of
    // its four places, and one completion for every tag not allocated
    read_drops(credit_errors);
    drops_before = drops_null;
    nulls_before = board.null_flits_delivered;
    sent = 0;
    peers[peer].hold_responses = 1'b1;
    for (int round = 1; round <= rounds; round++) begin
      send_tracked(peer, 1, 2000, "held requests");
      wait_tags_of(peer, round, 2000, "held requests");
      for (int t = TRACKER_ENTRIES - 1; t >= 0; t--) begin
        if (board.tag_state[t] != TAG_OUTSTANDING) begin
          peers[peer].inject_completion(9'(t));
          sent++;
        end
      end
      count = 0;
      while (board.null_flits_delivered - nulls_before < sent) begin
        @(posedge clk);
        count++;
        if (count > 6000) begin
          board.fail($sformatf("%0d of %0d completions for free tags reached the west port as null flits",
                               board.null_flits_delivered - nulls_before, sent));
        end
      end
    end
    read_drops(credit_errors);
    expect_counter("DROPS responses for free tags", drops_null - drops_before, sent);
    $display("FIGURE free_tag_completions %0d", sent);

    // Held requests answered
    peers[peer].release_responses();
    wait_quiet(4000, "held requests after the free tag completions");

    // Further traffic on the same tags
    send_tracked(peer, 64, 4000, "requests after the free tag completions");
    wait_quiet(4000, "requests after the free tag completions");
    read_drops(credit_errors);
    expect_counter("null flits after the free tag completions", board.null_flits_delivered - nulls_before, sent);
    expect_counter("DROPS after the free tag completions", drops_null - drops_before, sent);

    // Traffic and held completions as before, for the checks that follow
    start_traffic(running);
    for (int p = 0; p < active_peers; p++) begin
      peers[p].hold_responses = holding[p];
    end
  endtask

  // The other peer holds every tag, so the first beat of a tracked request of the peer waits in the
  // remap and, for 68-byte flits, the peer's next burst waits at the port. The peer restarts and is
  // Up again before a tag frees. The waiting request's burst was taken before the flush: it never
  // becomes a frame, and its request gets a CmpErr. The next burst, taken after the restart, is a
  // frame of the new session sent on credits that the link layer kept, and the link layer never
  // holds more than 64 beats of the peer's credits.
  task automatic restart_with_bursts_waiting(int peer, int other);
    ctb_m2s_burst stale;
    ctb_m2s_burst next;
    int           count;
    quiesce_peer(peer, 4000);
    wait_quiet_peer_credits(peer, 4000);
    fill_tracker(other, 12000, "tracker fill before the restart");

    single_burst(peer, 1, 100);
    stale = link.forced[link.forced.size() - 1];
    single_burst(peer, 3, 100);
    next = link.forced[link.forced.size() - 1];
    count = 0;
    while (!((link.m2s_valid && link.burst == next) || (link.m2s_valid && link.burst == stale && link.beat_index > 0))
           || cxl_m2s_ready) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        board.fail($sformatf("tracked request of peer %0d not held at the M2S port", peer));
      end
    end
    wait_cycles(20);

    // The held request is owed a CmpErr, whether its burst still waits at the port or was taken
    if (link.m2s_valid && link.burst == stale) begin
      owe_burst_errors(stale);
    end
    void'(board.sweep_in_transit(peer));
    peers[peer].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
    wait_running(one_peer(peer), 6000);
    ring_expect(peer_register(peer, PEER_STATUS), 32'h3, 32'd3, "link state after the restart");
    if (stale.accepted || next.accepted || board.cmperr_pending() == 0) begin
      board.fail($sformatf("bursts of peer %0d moved before a tag was free", peer));
    end

    // The next burst counts against the new session
    board.m2s_in_flight[peer] += next.flits;
    peers[other].release_responses();
    wait_until_cmperr_done(4000, "burst taken before a restart");
    count = 0;
    while (!next.accepted) begin
      @(posedge clk);
      count++;
      if (count > 4000) begin
        board.fail($sformatf("burst of peer %0d taken after its restart not received", peer));
      end
    end
    check_passed("stale_burst_after_restart");
    check_passed("kept_credits_after_restart");
  endtask

  task automatic test_disable();
    ctb_rx_frame stale;
    int          swept_tag;
    int          other_tag;
    int          swept;
    int          last;
    int          third;
    longint      held_before;
    plan_checks('{"disable_with_requests_outstanding", "burst_to_disabled_peer", "cmperr_under_back_pressure",
                  "old_session_after_enable",
                  "swept_tag_completion_dropped", "other_peer_tag_completion_dropped",
                  "free_tag_completion_dropped",
                  "disable_with_frames_in_transit", "disable_during_send_pool_low", "remote_peer_reset",
                  "others_run_while_one_peer_withholds", "stale_burst_after_restart",
                  "kept_credits_after_restart", "credits_at_rest", "disable_counters"});
    watchdog_cycles = 80000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(8'hAA);
    last = active_peers - 1;
    third = (active_peers > 2) ? 2 : 1;

    // Larger M2S grants, so that the replay pool and not the credits runs out first
    for (int p = 0; p < active_peers; p++) begin
      board.m2s_capacity[p] = board.flit_mode[p] ? 200 : 400;
    end
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);
    start_traffic(all_peers());
    wait_cycles(1500);

    // Peer 1 disabled with requests outstanding
    peers[1].hold_responses = 1'b1;
    wait_cycles(400);
    quiesce_peer(1, 4000);
    swept_tag = board.find_tag(1, TAG_OUTSTANDING);
    if (swept_tag < 0) begin
      board.fail("no request of peer 1 outstanding before the disable");
    end
    stale = peers[1].stale_frame(peers[1].next_sequence, peers[1].remote_session, 9'(swept_tag));
    swept = board.expect_sweep(1);
    $display("FIGURE disable_swept_requests %0d", swept);

    // The CmpErr messages meet back-pressure on the west port
    held_before = link.s2m_first_beats_held;
    link.s2m_ready_percent = 40;
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(1)));
    ring_expect(peer_register(1, PEER_STATUS), 32'h3, 32'd0, "link state after the disable");
    link.force_burst(1, 3, 100);
    wait_until_cmperr_done(6000, "disable of peer 1");
    link.s2m_ready_percent = 100;
    $display("FIGURE disable_first_beats_held %0d", link.s2m_first_beats_held - held_before);
    if (link.s2m_first_beats_held - held_before < 4) begin
      board.fail($sformatf("only %0d west bursts started under back-pressure during the sweep",
                           link.s2m_first_beats_held - held_before));
    end
    check_passed("disable_with_requests_outstanding");
    check_passed("burst_to_disabled_peer");
    check_passed("cmperr_under_back_pressure");

    // Enabled again: new session, old frames and tags refused
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(1), 4000);
    mac.injected.push_back(stale);
    refused_completion(1, swept_tag, 3000, "completion with a swept tag");
    check_passed("old_session_after_enable");
    check_passed("swept_tag_completion_dropped");

    // Completion that names a tag of another peer
    peers[0].hold_responses = 1'b1;
    wait_for_outstanding(0, 3000);
    other_tag = board.find_tag(0, TAG_OUTSTANDING);
    refused_completion(third, other_tag, 3000, "completion with a tag of peer 0");
    peers[0].release_responses();
    if (board.null_flits_delivered < 2) begin
      board.fail("refused completions were not replaced by null flits");
    end
    check_passed("other_peer_tag_completion_dropped");
    ring_expect(peer_register(1, PEER_STATUS), 32'h00FF_FF03,
                {8'd0, peers[1].session, peers[1].remote_session, 8'd3}, "peer status after the enable");

    // Completions of peer 0 for every tag that it does not hold
    free_tag_completions(0, 4);
    check_passed("free_tag_completion_dropped");
    start_traffic(one_peer(1));
    wait_cycles(1000);

    // Last peer disabled while its frames are on their way
    peers[last].hold_responses = 1'b1;
    while (board.responses_in_flight(last)) begin
      @(posedge clk);
    end
    link.traffic[last] = 1'b0;
    while (link.m2s_valid && link.burst.peer == last) begin
      @(posedge clk);
    end
    swept = board.sweep_in_transit(last);
    $display("FIGURE disable_in_transit_requests %0d", swept);
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(last)));
    wait_until_cmperr_done(4000, "disable of the last peer during a transmission");
    peers[last].filler = 1'b0;
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(last), 4000);
    start_traffic(one_peer(last));
    check_passed("disable_with_frames_in_transit");
    wait_cycles(800);

    // Peer 0 disabled in the middle of its frame on the MAC, pool nearly empty
    disable_during_send(0);
    check_passed("disable_during_send_pool_low");
    wait_cycles(800);

    // Remote reset of one peer alone
    peers[third].hold_responses = 1'b1;
    wait_cycles(300);
    quiesce_peer(third, 4000);
    swept = board.expect_sweep(third);
    $display("FIGURE peer_reset_swept_requests %0d", swept);
    peers[third].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
    wait_until_cmperr_done(6000, "remote reset of a peer");
    wait_running(one_peer(third), 6000);
    start_traffic(one_peer(third));
    wait_progress(all_peers(), 4000, "remote reset of a peer");
    check_passed("remote_peer_reset");

    // One peer withholds acknowledgments; the others keep going
    peers[last].mute = 1'b1;
    wait_cycles(600);
    wait_progress(all_peers() & ~one_peer(last), 3000, "one peer withholding acknowledgments");
    peers[last].mute = 1'b0;
    check_passed("others_run_while_one_peer_withholds");

    drain(8000);
    restart_with_bursts_waiting(0, 1);
    drain(8000);
    check_credits(all_peers(), "disable");
    read_counters();
    expect_counter("DROPS responses", drops_null, board.null_flits_delivered);
    expect_counter("DROPS M2S bursts", drops_m2s, 1);
    expect_counter("DROPS credit errors", drops_credit, 0);
    if (counter_total[14] < 1) begin
      board.fail("frame of the old session was not counted as a sequence drop");
    end
    check_passed("disable_counters");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: rx_errors
  // ==========================================================================

  function automatic ctb_rx_frame foreign_frame(int kind);
    ctb_rx_frame frame;
    logic [7:0]  modes;
    frame = peers[0].stale_frame(16'd0, 8'd0, 9'd0);
    case (kind)
      0: frame.bytes[5] = frame.bytes[5] ^ 8'h01;
      1: frame.bytes[13] = 8'h00;
      2: frame.bytes[15] = (active_peers < MAX_PEERS) ? 8'(active_peers) : 8'h00;
      3: frame.bytes[14] = {frame.bytes[14][7:4], 4'h3};
      4: frame.bytes[16] = 8'h02;
      5: void'(frame.bytes.pop_back());
      default: begin
        // Well-formed data frame in the other flit mode than the one configured for the peer
        peers[0].flit_mode = !board.flit_mode[0];
        frame = peers[0].stale_frame(16'd0, 8'd0, 9'd0);
        peers[0].flit_mode = board.flit_mode[0];
      end
    endcase
    frame.expected = null;
    frame.data = 1'b0;
    for (int p = 0; p < MAX_PEERS; p++) begin
      modes[p] = board.flit_mode[p];
    end
    if (is_tunnel_frame(frame.bytes, board.local_mac, active_peers, modes)) begin
      board.fail($sformatf("foreign frame of kind %0d passes the model's receive filter", kind));
    end
    return frame;
  endfunction

  // Eight maximum frames of one peer back to back while the west port stalls, then a short frame of
  // another peer. The eighth starts in the end beat of the seventh and cannot fit the 128-beat frame
  // buffer; the short frame that follows fits and must not overwrite the seventh's tail.
  task automatic no_fit_in_end_beat(int peer, int other);
    ctb_peer_frame stored;
    ctb_rx_frame   frames [$];
    ctb_rx_frame   frame;
    longint        no_space_before;
    int            count;

    stop_traffic();
    wait_quiet(6000, "before the frame that does not fit");
    count = 0;
    while (peers[peer].s2m_credits < 8 * 16 || peers[other].s2m_credits < 1) begin
      @(posedge clk);
      count++;
      if (count > 3000) begin
        board.fail("S2M credits did not return before the frame that does not fit");
      end
    end
    read_counters();
    no_space_before = counter_total[12];
    mac.rx_enable = 1'b0;
    link.s2m_ready_percent = 0;
    wait_cycles(4);

    for (int i = 0; i < 9; i++) begin
      int source;
      source = (i < 8) ? peer : other;
      peers[source].min_flits = (i < 8) ? 16 : 1;
      peers[source].max_flits = (i < 8) ? 16 : 1;
      peers[source].filler = 1'b1;
      stored = peers[source].new_data_frame();
      peers[source].filler = 1'b0;
      if (stored == null) begin
        board.fail($sformatf("peer %0d could not build frame %0d of the buffer fill", source, i));
      end
      frame = peers[source].data_frame(stored);
      frames.push_back(frame);
      mac.injected.push_back(frame);
    end
    peers[peer].last_progress = board.cycle;
    peers[other].last_progress = board.cycle;
    peers[peer].min_flits = 8;
    peers[peer].max_flits = 16;
    peers[other].min_flits = 8;
    peers[other].max_flits = 16;
    while (!mac.idle()) begin
      @(posedge clk);
    end
    wait_cycles(50);
    if (!frames[7].shared_start || !frames[7].follows_good) begin
      board.fail("the eighth frame of the buffer fill did not start in the end beat of a good frame");
    end

    // West port free again; go-back-N recovers the dropped frame
    link.s2m_ready_percent = 100;
    mac.rx_enable = 1'b1;
    count = 0;
    foreach (frames[i]) begin
      while (!frames[i].expected.delivered) begin
        @(posedge clk);
        count++;
        if (count > 8000) begin
          board.fail($sformatf("frame %0d of the buffer fill not delivered after 8000 cycles", i));
        end
      end
    end
    for (int i = 0; i < 9; i++) begin
      if (i != 7 && frames[i].expected.delivered_instances != 1) begin
        board.fail($sformatf("frame %0d of the buffer fill was dropped (delivered from transmission %0d)", i,
                             frames[i].expected.delivered_instances));
      end
    end
    if (frames[7].expected.delivered_instances < 2) begin
      board.fail("the eighth frame of the buffer fill was taken although it cannot fit");
    end
    read_counters();
    expect_counter("RX_NO_SPACE in the buffer fill", counter_total[12] - no_space_before, 1);
  endtask

  task automatic test_rx_errors();
    ctb_rx_frame short_frame;
    logic [31:0] value;
    int          end_offset;
    int          count;
    plan_checks('{"bad_frame_in_end_beat", "foreign_frames", "short_frame_in_every_end_segment",
                  "no_fit_with_west_stalled", "no_fit_in_end_beat", "receive_counters_balance",
                  "credits_at_rest"});
    watchdog_cycles = 60000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(8'hFC);
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);
    link.idle_percent = 40;
    link.s2m_ready_percent = 90;
    for (int p = 0; p < active_peers; p++) begin
      peers[p].retry_timeout = 1500;
    end
    start_traffic(all_peers());
    wait_cycles(500);

    // Bad frames, each starting in the end beat of a good frame
    for (int round = 0; round < 4; round++) begin
      mac.bad_pending += 2;
      wait_cycles(700);
    end
    if (mac.rx_bad_in_end_beat < 8) begin
      board.fail($sformatf("only %0d bad frames started in the end beat of a good frame", mac.rx_bad_in_end_beat));
    end
    $display("FIGURE rx_bad_in_end_beat %0d", mac.rx_bad_in_end_beat);

    // Foreign frames
    for (int kind = 0; kind < 7; kind++) begin
      mac.injected.push_back(foreign_frame(kind));
      wait_cycles(100);
    end

    // Only a frame one byte short has an odd empty count, and each end segment reads its own
    // empty field. The frame is therefore placed to end in each segment in turn, and RX_FOREIGN
    // is read after each one.
    ring_read(REG_RX_FOREIGN, value);
    counter_total[REG_RX_FOREIGN] += longint'(value);
    for (int segment = 0; segment < 8; segment++) begin
      short_frame = foreign_frame(5);
      end_offset = (short_frame.bytes.size() - 1) / 8;
      short_frame.start_segment = (segment - end_offset % 8 + 8) % 8;
      mac.injected.push_back(short_frame);
      count = 0;
      while (short_frame.end_segment < 0) begin
        @(posedge clk);
        count++;
        if (count > 1000) begin
          board.fail($sformatf("frame one byte short for end segment %0d not sent after 1000 cycles", segment));
        end
      end
      if (short_frame.placed_start_segment != short_frame.start_segment || short_frame.end_segment != segment) begin
        board.fail($sformatf("frame one byte short placed in segments %0d to %0d instead of %0d to %0d",
                             short_frame.placed_start_segment, short_frame.end_segment,
                             short_frame.start_segment, segment));
      end
      wait_cycles(20);
      ring_read(REG_RX_FOREIGN, value);
      counter_total[REG_RX_FOREIGN] += longint'(value);
      if (value != 1) begin
        board.fail($sformatf("RX_FOREIGN counted %0d frames for the frame one byte short ending in segment %0d",
                             value, segment));
      end
      wait_cycles(50);
    end
    check_passed("short_frame_in_every_end_segment");

    // Frames that do not fit while the west port stalls
    for (int round = 0; round < 3; round++) begin
      link.s2m_ready_percent = 0;
      wait_cycles(400);
      link.s2m_ready_percent = 90;
      wait_cycles(1200);
    end
    drain(12000);
    read_counters();
    expect_counter("RX_BAD", counter_total[11], mac.rx_bad_frames);
    check_passed("bad_frame_in_end_beat");
    expect_counter("RX_FOREIGN", counter_total[13], 15);
    check_passed("foreign_frames");
    $display("FIGURE rx_no_space %0d", counter_total[12]);
    if (counter_total[12] < 1) begin
      board.fail("no frame was dropped for lack of space while the west port stalled");
    end
    check_passed("no_fit_with_west_stalled");

    // A frame that does not fit, starting in the end beat of a good frame
    link.s2m_ready_percent = 100;
    link.idle_percent = 0;
    no_fit_in_end_beat(0, 1);
    check_passed("no_fit_in_end_beat");

    drain(8000);
    check_credits(all_peers(), "rx_errors");
    read_counters();
    expect_counter("RX_GOOD + RX_BAD + RX_NO_SPACE + RX_FOREIGN",
                   counter_total[10] + counter_total[11] + counter_total[12] + counter_total[13], mac.rx_frames);
    check_passed("receive_counters_balance");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: replay
  // ==========================================================================

  // One frame to peer 2, lost on its way
  task automatic lose_one_frame(input int peer, output longint lost_at, input int limit);
    int count;
    peers[peer].drop_data_frames = 1;
    single_burst(peer, 4, 0);
    count = 0;
    while (peers[peer].drop_data_frames > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("frame to peer %0d never sent", peer));
      end
    end
    lost_at = peers[peer].last_drop_cycle;
  endtask

  // A timeout replay of ten frames meets an acknowledgment of the first eight, which passes the
  // frame on the line. That frame may finish, but no acknowledged frame may start more than 12
  // cycles after the acknowledgment frame ends on mac_rx: 3 cycles to the descriptor register of
  // the receive path and 9 for the acknowledgment to reach the framer's next choice. Every
  // frame here has the maximum length and the MAC is always ready, so a replay started its
  // maximum number of beats before it reached the peer.
  task automatic acknowledgment_during_replay(int peer);
    ctb_rx_frame acknowledgment;
    logic [15:0] first;
    logic [15:0] acknowledged;
    longint      replays_before;
    longint      limit_cycle;
    int          logged;
    int          beats;
    int          early;
    int          late;
    int          count;
    wait_quiet(4000, "before the replay");
    peers[peer].mute = 1'b1;
    first = peers[peer].bridge_next;
    acknowledged = first + 16'd8;
    for (int i = 0; i < 10; i++) begin
      single_burst(peer, max_flits(board.flit_mode[peer]), 0);
    end
    count = 0;
    while (board.m2s_expected[peer].size() > 0) begin
      @(posedge clk);
      count++;
      if (count > 3000) begin
        board.fail($sformatf("ten frames to peer %0d not received", peer));
      end
    end

    // Timeout replay, then the acknowledgment
    replays_before = peers[peer].replays_received;
    logged = peers[peer].replay_cycles.size();
    while (peers[peer].replays_received == replays_before) begin
      @(posedge clk);
      count++;
      if (count > 6000) begin
        board.fail($sformatf("no timeout replay to peer %0d", peer));
      end
    end
    acknowledgment = peers[peer].partial_ack_frame(acknowledged);
    mac.injected.push_back(acknowledgment);
    while (acknowledgment.end_cycle <= 0) begin
      @(posedge clk);
    end
    beats = frame_beats(data_frame_bytes(board.flit_mode[peer], max_flits(board.flit_mode[peer])));
    limit_cycle = acknowledgment.end_cycle + 12 + beats;
    while (board.cycle < limit_cycle) begin
      @(posedge clk);
    end
    peers[peer].mute = 1'b0;
    wait_quiet(4000, "acknowledgment during a replay");

    // Replays seen before and after the limit
    early = 0;
    late = 0;
    for (int i = logged; i < peers[peer].replay_cycles.size(); i++) begin
      $display("NOTE peer %0d: replay of %h reached the peer at cycle %0d, acknowledgment of %h ended at cycle %0d",
               peer, peers[peer].replay_sequences[i], peers[peer].replay_cycles[i], acknowledged,
               acknowledgment.end_cycle);
      if (peers[peer].replay_cycles[i] <= limit_cycle) begin
        early++;
      end
      else if (sequence_distance(peers[peer].replay_sequences[i], acknowledged) > 0
               && sequence_distance(peers[peer].replay_sequences[i], acknowledged) <= 10) begin
        late++;
      end
    end
    $display("FIGURE replays_before_acknowledgment_peer%0d %0d", peer, early);
    if (early >= 8) begin
      board.fail("the acknowledgment arrived after the replay had passed the acknowledged frames");
    end
    if (late > 0) begin
      board.fail($sformatf("%0d acknowledged frames replayed to peer %0d more than %0d cycles after the acknowledgment",
                           late, peer, limit_cycle - acknowledgment.end_cycle));
    end
  endtask

  // An acknowledgment that releases the first frames of the window lands in the cycle in which
  // the timeout replay loads its start. The first acknowledgment reloads the retry timer, which
  // fires RETRY_TIMEOUT + 1 cycles after it reaches the replay unit, and the second follows on the
  // same receive path, so its placement relative to the first gives its offset from the firing.
  // It is placed in each of nine cycles around the firing. No released frame may start on
  // mac_tx more than 12 cycles after the acknowledgment ends on mac_rx, as in
  // acknowledgment_during_replay, and the replay must go on with the first unacknowledged frame.
  // Every peer's own frames are held back until the replay has been seen, so only the two
  // placed frames reach the bridge.
  localparam int START_TIMEOUT  = 150;
  localparam int START_FRAMES   = 8;
  localparam int START_RELEASED = 4;

  // The retry timeout may change only while the peer is disabled
  task automatic change_retry_timeout(int peer, int cycles);
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_expect(peer_register(peer, PEER_STATUS), 32'h3, 32'd0, "link state before a timeout change");
    ring_write(peer_register(peer, PEER_RETRY_TIMEOUT), 32'(cycles));
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(peer), 4000);
  endtask

  task automatic acknowledgment_at_replay_start(int peer);
    ctb_rx_frame first_acknowledgment;
    ctb_rx_frame second_acknowledgment;
    logic [15:0] first;
    logic [15:0] acknowledged;
    logic [15:0] resumed;
    longint      first_limit;
    longint      second_limit;
    longint      window_end;
    longint      target;
    longint      replays_before;
    longint      compared_before;
    int          logged;
    int          flits;
    int          beats;
    int          count;
    int          replays;
    int          distance;

    change_retry_timeout(peer, START_TIMEOUT);
    flits = max_flits(board.flit_mode[peer]) / 2;
    beats = frame_beats(data_frame_bytes(board.flit_mode[peer], flits));
    for (int offset = -3; offset <= 5; offset++) begin
      wait_quiet(4000, "before an acknowledgment at the replay start");
      mac.rx_enable = 1'b0;
      first = peers[peer].bridge_next;
      acknowledged = first + 16'(1 + START_RELEASED);
      logged = peers[peer].replay_cycles.size();
      replays_before = peers[peer].replays_received;
      compared_before = peers[peer].replays_compared;
      for (int i = 0; i < START_FRAMES; i++) begin
        single_burst(peer, flits, 0);
      end

      // First acknowledgment, releasing the first frame, as soon as that frame is accepted
      count = 0;
      while (peers[peer].expected == first) begin
        @(posedge clk);
        count++;
        if (count > 2000) begin
          board.fail($sformatf("first of %0d frames to peer %0d not received", START_FRAMES, peer));
        end
      end
      first_acknowledgment = peers[peer].partial_ack_frame(first + 16'd1);
      mac.injected.push_back(first_acknowledgment);
      target = board.cycle + START_TIMEOUT + 1 + offset;

      // Second acknowledgment, releasing the next frames, offset cycles after the firing
      while (board.cycle < target) begin
        @(posedge clk);
      end
      if (board.m2s_expected[peer].size() > 0) begin
        board.fail($sformatf("%0d frames to peer %0d not received one retry timeout after the first",
                             board.m2s_expected[peer].size(), peer));
      end
      second_acknowledgment = peers[peer].partial_ack_frame(acknowledged);
      mac.injected.push_back(second_acknowledgment);

      // A replay of the released frames would end by window_end; then the peer acknowledges all
      do begin
        @(posedge clk);
        second_limit = second_acknowledgment.end_cycle + 12 + beats;
        window_end = second_limit + START_RELEASED * beats + 20;
      end while (second_acknowledgment.end_cycle <= 0 || board.cycle < window_end);
      mac.rx_enable = 1'b1;
      first_limit = first_acknowledgment.end_cycle + 12 + beats;
      if (second_acknowledgment.end_cycle - first_acknowledgment.end_cycle != START_TIMEOUT + 1 + offset) begin
        board.fail($sformatf("acknowledgments ended %0d cycles apart, %0d planned",
                             second_acknowledgment.end_cycle - first_acknowledgment.end_cycle, START_TIMEOUT + 1 + offset));
      end

      // Released frames sent again, and the order of the replay after the acknowledgment
      replays = 0;
      resumed = acknowledged;
      for (int i = logged; i < peers[peer].replay_cycles.size(); i++) begin
        if (peers[peer].replay_cycles[i] > window_end) begin
          break;
        end
        replays++;
        distance = sequence_distance(peers[peer].replay_sequences[i], acknowledged);
        if (peers[peer].replay_sequences[i] == first && peers[peer].replay_cycles[i] > first_limit) begin
          board.fail($sformatf("frame %h sent again to peer %0d at cycle %0d after its acknowledgment ended at cycle %0d",
                               first, peer, peers[peer].replay_cycles[i], first_acknowledgment.end_cycle));
        end
        if (distance > 0 && distance <= START_FRAMES && peers[peer].replay_cycles[i] > second_limit) begin
          board.fail($sformatf("frame %h sent again to peer %0d at cycle %0d after the acknowledgment of %h ended at cycle %0d (offset %0d)",
                               peers[peer].replay_sequences[i], peer, peers[peer].replay_cycles[i], acknowledged,
                               second_acknowledgment.end_cycle, offset));
        end
        if (peers[peer].replay_cycles[i] > second_limit) begin
          if (peers[peer].replay_sequences[i] != resumed) begin
            board.fail($sformatf("replay to peer %0d went on with frame %h instead of %h (offset %0d)",
                                 peer, peers[peer].replay_sequences[i], resumed, offset));
          end
          resumed = resumed + 16'd1;
        end
      end
      $display("NOTE acknowledgment of %h at timer offset %0d: %0d replays to peer %0d, %0d after the acknowledgment",
               acknowledged, offset, replays, peer, resumed - acknowledged);
      wait_quiet(4000, "acknowledgment at the replay start");

      // Every frame sent again was compared with its accepted copy
      if (peers[peer].replays_compared - compared_before != peers[peer].replays_received - replays_before) begin
        board.fail($sformatf("%0d replays to peer %0d but %0d compared with their first transmission",
                             peers[peer].replays_received - replays_before, peer,
                             peers[peer].replays_compared - compared_before));
      end
    end
  endtask

  task automatic test_replay();
    longint      lost_at;
    longint      timeout_cycles;
    longint      nak_cycles;
    longint      replays_before;
    longint      target;
    logic [15:0] lost_sequence;
    logic [31:0] retry;
    int          replays;
    int          lone;
    longint      compared;
    plan_checks('{"sequence_wrap", "nak_after_lost_frames", "timeout_with_acknowledgments_withheld",
                  "timeout_replay", "nak_replay", "nak_and_timeout_together", "acknowledgment_during_replay",
                  "acknowledgment_at_replay_start", "replayed_frames_identical",
                  "credits_at_rest", "replay_counters"});
    watchdog_cycles = 80000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(8'h02);
    lone = (active_peers > 2) ? 2 : 0;

    // Sequence numbers and credit counts that wrap
    peers[0].next_sequence = 16'hFFF6;
    peers[0].m2s_count = 16'hFFF0;
    peers[active_peers - 1].m2s_count = 16'hFF80;
    configure(600, all_peers());
    wait_running(all_peers(), 5000);
    start_traffic(all_peers());
    wait_cycles(1500);
    if (peers[0].next_sequence > 16'h0100) begin
      board.fail("sequence of peer 0 did not wrap");
    end
    if (peers[0].m2s_count > 16'h8000 || peers[active_peers - 1].m2s_count > 16'h8000) begin
      board.fail("M2S running credit counts of the first and last peers did not wrap");
    end
    check_passed("sequence_wrap");

    // NAK after a lost frame
    for (int round = 0; round < active_peers; round++) begin
      peers[round].drop_data_frames = 1;
      wait_cycles(500);
    end
    for (int p = 0; p < active_peers; p++) begin
      if (peers[p].naks_sent < 1 || peers[p].replays_received < 1) begin
        board.fail($sformatf("peer %0d lost a frame but sent %0d NAKs and saw %0d replays", p, peers[p].naks_sent,
                             peers[p].replays_received));
      end
    end
    check_passed("nak_after_lost_frames");

    // Acknowledgments withheld: timeouts at the bridge
    replays_before = peers[1].replays_received;
    peers[1].mute = 1'b1;
    wait_cycles(1500);
    peers[1].mute = 1'b0;
    wait_cycles(500);
    if (peers[1].replays_received == replays_before) begin
      board.fail("no replay to peer 1 while it withheld acknowledgments");
    end
    check_passed("timeout_with_acknowledgments_withheld");

    // Timeout alone, then NAK alone, measured on a lone frame
    drain(6000);
    lose_one_frame(lone, lost_at, 3000);
    while (peers[lone].last_replay_cycle <= lost_at) begin
      @(posedge clk);
      if (board.cycle - lost_at > 5000) begin
        board.fail("lost frame was not replayed after the retry timeout");
      end
    end
    timeout_cycles = peers[lone].last_replay_cycle - lost_at;
    ring_read(peer_register(lone, PEER_RETRY_TIMEOUT), retry);
    if (timeout_cycles != longint'(retry[15:0]) + TIMEOUT_REPLAY_EXTRA) begin
      board.fail($sformatf("timeout replay ended %0d cycles after the lost frame, RETRY_TIMEOUT %0d plus %0d expected",
                           timeout_cycles, retry[15:0], TIMEOUT_REPLAY_EXTRA));
    end
    wait_quiet(4000, "timeout replay");
    lose_one_frame(lone, lost_at, 3000);
    peers[lone].force_nak();
    while (peers[lone].last_replay_cycle <= lost_at) begin
      @(posedge clk);
      if (board.cycle - lost_at > 5000) begin
        board.fail("lost frame was not replayed after a NAK");
      end
    end
    nak_cycles = peers[lone].last_replay_cycle - lost_at;
    wait_quiet(4000, "NAK replay");
    $display("FIGURE timeout_replay_cycles %0d", timeout_cycles);
    $display("FIGURE nak_replay_cycles %0d", nak_cycles);
    check_passed("timeout_replay");
    check_passed("nak_replay");

    // NAK arriving around the cycle in which the timeout fires
    for (int offset = -4; offset <= 4; offset++) begin
      lose_one_frame(lone, lost_at, 3000);
      lost_sequence = peers[lone].bridge_next - 16'd1;
      replays_before = peers[lone].sequence_replays.exists(lost_sequence) ? peers[lone].sequence_replays[lost_sequence] : 0;
      target = lost_at + timeout_cycles - nak_cycles + offset;
      while (board.cycle < target) begin
        @(posedge clk);
      end
      peers[lone].force_nak();
      wait_quiet(5000, "NAK and timeout together");
      wait_cycles(int'(timeout_cycles) + 200);
      replays = int'(peers[lone].sequence_replays[lost_sequence] - replays_before);
      $display("NOTE NAK at timeout offset %0d: %0d replays of the lost frame", offset, replays);
      if (replays < 1 || replays > 2) begin
        board.fail($sformatf("NAK near the timeout (offset %0d) gave %0d replays", offset, replays));
      end
    end
    check_passed("nak_and_timeout_together");
    for (int p = 0; p < active_peers; p++) begin
      acknowledgment_during_replay(p);
    end
    check_passed("acknowledgment_during_replay");
    acknowledgment_at_replay_start(lone);
    check_passed("acknowledgment_at_replay_start");

    drain(6000);
    check_credits(all_peers(), "replay");
    read_counters();
    expect_counter("TX_FRAMES", counter_total[8], sum_peers_first());
    expect_counter("TX_REPLAYS", counter_total[9], sum_peers_replays());
    check_passed("replay_counters");
    compared = 0;
    for (int p = 0; p < active_peers; p++) begin
      compared += peers[p].replays_compared;
    end
    if (compared < 4) begin
      board.fail("fewer than four replayed frames compared with their first transmission");
    end
    check_passed("replayed_frames_identical");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: tracker
  // ==========================================================================

  // Tags that peer 1 leaves behind, tags that peer 0 takes, and the start of peer 0's requests
  // after the disable's ring write begins. The flush reaches the tracker about 110 cycles after
  // that, and the starts of the rounds, 70 to 84 cycles, step across the phases in which peer 0's
  // new tags meet the walk's reads.
  localparam int SWEEP_TAGS     = 32;
  localparam int SWEEP_NEW_TAGS = 64;
  localparam int SWEEP_FIRST    = 70;
  localparam int SWEEP_ROUNDS   = 8;

  // Tracked requests of one peer until the tracker holds every tag
  task automatic fill_tracker(int peer, int limit, string what);
    longint start;
    start = board.cycle;
    peers[peer].hold_responses = 1'b1;
    send_tracked(peer, TRACKER_ENTRIES - board.tags_outstanding, limit, what);
    while (board.tags_outstanding < TRACKER_ENTRIES) begin
      @(posedge clk);
      if (board.cycle - start > limit) begin
        board.fail($sformatf("%s: only %0d requests outstanding, the tracker holds %0d", what,
                             board.tags_outstanding, TRACKER_ENTRIES));
      end
    end
  endtask

  // Peer 1 leaves its entries in the low tags and is flushed, while held requests of peer 0 take
  // those tags from the bottom up at about the walk's pace. A new entry written in the cycle that
  // the walk reads its tag must not be completed from the old entry, which belongs to the flushed
  // peer and an older epoch.
  task automatic sweep_meets_allocation(int rounds);
    int  start;
    for (int round = 0; round < rounds; round++) begin
      // Low tags written by peer 1, then freed
      peers[1].hold_responses = 1'b1;
      for (int sent = 0; sent < SWEEP_TAGS; sent += 4) begin
        while (link.credits[1] < 4 || link.forced.size() >= 2) begin
          @(posedge clk);
        end
        single_burst(1, 4, 100);
      end
      while (board.tags_outstanding < SWEEP_TAGS) begin
        @(posedge clk);
      end
      peers[1].release_responses();
      drain(6000);

      // Peer 0 allocates while peer 1 is flushed
      peers[0].hold_responses = 1'b1;
      start = SWEEP_FIRST + 2 * round;
      fork
        ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(1)));
        begin
          wait_cycles(start);
          for (int sent = 0; sent < SWEEP_NEW_TAGS; sent += 16) begin
            while (link.credits[0] < 16 || link.forced.size() >= 2) begin
              @(posedge clk);
            end
            single_burst(0, 16, 100);
          end
        end
      join
      while (board.tags_outstanding < SWEEP_NEW_TAGS) begin
        @(posedge clk);
      end
      wait_cycles(1200);
      peers[0].release_responses();
      ring_write(REG_ENABLE, 32'(all_peers()));
      wait_running(one_peer(1), 6000);
      drain(6000);
    end
  endtask

  // The link layer holds a burst of tracked requests after half of its beats, and the peer is
  // disabled. Every request of the burst, allocated before or after the flush, must get exactly
  // one CmpErr, and the tags must all come back.
  task automatic flush_in_mid_burst(int peer, bit enable_first);
    ctb_m2s_burst made;
    int           flits;
    int           count;
    quiesce_peer(peer, 4000);
    flits = max_flits(board.flit_mode[peer]);
    count = 0;
    while (link.credits[peer] < flits || link.forced.size() > 0 || link.m2s_valid) begin
      @(posedge clk);
      count++;
      if (count > 4000) begin
        board.fail($sformatf("no M2S credits for a burst of peer %0d", peer));
      end
    end
    made = link.make_burst(peer, flits, 100, 0);
    link.credits[peer] -= flits;
    board.m2s_in_flight[peer] += flits;
    link.pause_beat = made.beats.size() / 2;
    link.forced.push_back(made);
    count = 0;
    while (!(link.m2s_paused && link.burst == made)) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        board.fail($sformatf("burst of peer %0d not held at beat %0d", peer, link.pause_beat));
      end
    end
    wait_cycles(40);

    // Every tracked request of the burst is owed a CmpErr from here on
    owe_burst_errors(made);
    void'(board.expect_sweep(peer));
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_expect(peer_register(peer, PEER_STATUS), 32'h3, 32'd0, "link state after the disable");
    if (enable_first) begin
      ring_write(REG_ENABLE, 32'(all_peers()));
      wait_running(one_peer(peer), 6000);
      ring_expect(peer_register(peer, PEER_STATUS), 32'h3, 32'd3, "link state after the enable");
    end
    link.pause_beat = -1;
    wait_until_cmperr_done(4000, $sformatf("flush of peer %0d in the middle of a burst, resumed %0s", peer,
                                           enable_first ? "after the enable" : "while disabled"));
    if (!enable_first) begin
      ring_write(REG_ENABLE, 32'(all_peers()));
      wait_running(one_peer(peer), 6000);
    end
  endtask

  // Restarts of one peer within one walk, with the walk running and with it stalled, and sweeps of
  // a peer that restarts more often than the quiet time
  localparam int RESTART_REQUESTS   = 200;
  localparam int RESTART_COUNT      = 4;
  localparam int RESTART_SPACING    = 65;
  localparam int RESTART_TIMEOUT    = 16;
  localparam int STALLED_REQUESTS   = 64;
  localparam int STALLED_RESTARTS   = 70;
  localparam int STALLED_EPOCHS     = 64;
  localparam int STALLED_QUIET_TIME = 16;
  localparam int HOLD_QUIET_TIME    = 16;
  localparam int HOLD_RESTARTS      = 15;
  localparam int HOLD_REQUESTS      = 40;
  localparam int HOLD_WAIT_LIMIT    = 100;
  localparam int LOWERED_FROM       = 8;
  localparam int LOWERED_TO         = 1;
  localparam int LOWERED_REQUESTS   = 16;
  localparam int LOWERED_SWEEP_DELAY = 600;

  // Restarts past the flush epoch's values
  localparam int SPENT_REQUESTS         = 64;
  localparam int SPENT_RESTARTS         = 72;
  localparam int SPENT_UP_DELAY         = 75;
  localparam int SPENT_LATER_REQUESTS   = 16;
  localparam int SPENT_WALK_HOLD        = 2000;
  localparam int SPENT_STALLED_REQUESTS = 16;
  localparam int SPENT_STALLED_RESTARTS = 70;
  localparam int SPENT_DELIVERY_WAIT    = 300;
  localparam int STREAM_RESTARTS        = 76;
  localparam int STREAM_PERIOD          = 300;
  localparam int STREAM_GAP_LIMIT       = 2200;

  task automatic set_retry_timeout(int peer, int cycles);
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_write(peer_register(peer, PEER_RETRY_TIMEOUT), 32'(cycles));
    peers[peer].up_wait = cycles + 400;
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(peer), 6000);
  endtask

  // Tracked requests that the peer receives and holds. While the M2S watch is on, no offered beat
  // may wait long.
  task automatic held_requests(int peer, int requests, int limit);
    int remaining;
    int count;
    peers[peer].hold_responses = 1'b1;
    remaining = requests;
    count = 0;
    while (remaining > 0 || link.forced.size() > 0 || (link.m2s_valid && link.burst.peer == peer)
           || board.m2s_expected[peer].size() > 0) begin
      remaining = send_tracked_burst(peer, remaining);
      @(posedge clk);
      count++;
      if (m2s_wait_watch && m2s_wait_run > HOLD_WAIT_LIMIT) begin
        board.fail($sformatf("an M2S beat waited %0d cycles while requests of peer %0d were sent", m2s_wait_run, peer));
      end
      if (count > limit) begin
        board.fail($sformatf("%0d requests of peer %0d not sent or not delivered after %0d cycles", remaining, peer,
                             limit));
      end
    end
  endtask

  // Peer 0 leaves about 200 tracked requests unanswered and then restarts four times within about
  // 260 cycles at a retry timeout of 16 cycles, coming Up again each time. The walk that the first
  // flush starts is still running at the fourth, and every request must still get exactly one
  // CmpErr, and every tag must come back.
  task automatic restarts_within_walk(int peer);
    longint first_restart;
    int     swept;
    quiesce_peer(peer, 4000);
    set_retry_timeout(peer, RESTART_TIMEOUT);
    held_requests(peer, RESTART_REQUESTS, 8000);

    // Four restarts, each after the peer is Up again
    swept = board.expect_sweep(peer);
    first_restart = board.cycle;
    for (int i = 0; i < RESTART_COUNT; i++) begin
      while (board.cycle < first_restart + longint'(i * RESTART_SPACING)) begin
        @(posedge clk);
      end
      peers[peer].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
      wait_running(one_peer(peer), 400);
    end
    $display("FIGURE restart_swept_requests %0d", swept);
    $display("FIGURE restart_span_cycles %0d", board.cycle - first_restart);
    wait_until_cmperr_done(6000, $sformatf("%0d restarts of peer %0d within one walk", RESTART_COUNT, peer));

    // Every tag free again after the quiet time
    fill_tracker(peer, 8000, "fill after the restarts");
    peers[peer].release_responses();
    drain(8000);
    set_retry_timeout(peer, 2048);
  endtask

  // With cxl_s2m_ready held low the first CmpErr message cannot leave, so the walk stops at its
  // first claim, and the peer restarts more often than the flush epoch has values (64). Between
  // some restarts, the last ones before the epochs run out among them, the peer takes a few new
  // requests. Every request must still get exactly one CmpErr once the port takes beats again.
  // The quiet time of 16 units holds the claimed tag until its CmpErr message has left, and stays
  // for the next check, because a shorter one would apply to the tags still held.

  task automatic restarts_with_walk_stalled(int peer);
    longint first_restart;
    int     swept;
    quiesce_peer(peer, 4000);
    ring_write(REG_QUIET_TIME, 32'(STALLED_QUIET_TIME));
    board.quiet_cycles = STALLED_QUIET_TIME * 256;
    held_requests(peer, STALLED_REQUESTS, 8000);
    swept = 0;
    link.s2m_ready_percent = 0;
    first_restart = board.cycle;
    for (int i = 0; i < STALLED_RESTARTS; i++) begin
      if (i % 8 == 4 || (i >= STALLED_EPOCHS - 4 && i <= STALLED_EPOCHS + 2)) begin
        held_requests(peer, 3, 2000);
      end
      swept += board.expect_sweep(peer);
      peers[peer].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
      wait_running(one_peer(peer), 400);
    end
    $display("FIGURE stalled_swept_requests %0d", swept);
    $display("FIGURE stalled_restart_cycles %0d", board.cycle - first_restart);
    link.s2m_ready_percent = 100;
    wait_until_cmperr_done(4000, $sformatf("%0d restarts of peer %0d with the walk stalled", STALLED_RESTARTS, peer));
    peers[peer].release_responses();
    drain(8000);
  endtask

  // Requests of the peer's session after its last restart, held by the peer until the walk that
  // the restarts kept running has ended. None may be completed by a CmpErr, which the scoreboard
  // fails at once, and each must still be outstanding when its answer is released.
  task automatic later_requests_answered(int peer, int requests, longint hold_end, string what);
    int count;
    count = 0;
    while (board.cmperr_pending() > 0 || board.cycle < hold_end || link.forced.size() > 0
           || (link.m2s_valid && link.burst.peer == peer) || board.m2s_expected[peer].size() > 0) begin
      @(posedge clk);
      count++;
      if (count > 2 * SPENT_WALK_HOLD + 6000) begin
        board.fail($sformatf("%s: requests or CmpErr completions of peer %0d still missing after %0d cycles:%s",
                             what, peer, count, pending_summary()));
      end
    end
    if (board.tags_of(peer) != requests) begin
      board.fail($sformatf("%s: %0d of the %0d later requests of peer %0d outstanding after the walk", what,
                           board.tags_of(peer), requests, peer));
    end
    peers[peer].release_responses();
    drain(8000);
  endtask

  // Tracked one-flit requests of the peer offered without waiting for their delivery
  task automatic offer_requests(int peer, int requests);
    int count;
    count = 0;
    for (int i = 0; i < requests; i++) begin
      while (link.credits[peer] < 1) begin
        @(posedge clk);
        count++;
        if (count > 2000) begin
          board.fail($sformatf("no M2S credit of peer %0d for request %0d of %0d", peer, i + 1, requests));
        end
      end
      single_burst(peer, 1, 100);
    end
  endtask

  // A restart that owes one CmpErr for each request of the peer taken before it, delivered or
  // still in the remap
  task automatic restart_owing_errors(input int peer, inout int swept);
    swept += board.sweep_in_transit(peer);
    if (link.m2s_valid && link.burst.peer == peer && link.beat_index > 0 && !link.burst.discard) begin
      swept += board.expect_burst_cmperr(link.burst);
      link.burst.discard = 1'b1;
      link.burst.errors_owed = 1'b1;
    end
    peers[peer].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
    wait_running(one_peer(peer), 400);
  endtask

  // Requests of the peer still offered at the port, counted in flight for the session that takes them
  function automatic int requests_still_offered(int peer);
    int waiting;
    waiting = link.forced.size();
    if (link.m2s_valid && link.burst.peer == peer) begin
      waiting++;
    end
    board.m2s_in_flight[peer] += waiting;
    return waiting;
  endfunction

  // Peer 0 holds requests unanswered and restarts 72 times within one walk, each time 75 cycles
  // after it is Up again, and takes no request between the restarts. Requests sent as soon as the
  // peer is Up after the last restart belong to its new session and must be completed by their
  // answers.
  task automatic spent_epochs_walk_running(int peer);
    longint first_restart;
    quiesce_peer(peer, 4000);
    held_requests(peer, SPENT_REQUESTS, 8000);

    void'(board.expect_sweep(peer));
    first_restart = board.cycle;
    for (int i = 0; i < SPENT_RESTARTS; i++) begin
      if (i > 0) begin
        wait_cycles(SPENT_UP_DELAY);
      end
      peers[peer].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
      wait_running(one_peer(peer), 400);
    end
    $display("FIGURE spent_restart_cycles %0d", board.cycle - first_restart);

    held_requests(peer, SPENT_LATER_REQUESTS, 2000);
    later_requests_answered(peer, SPENT_LATER_REQUESTS, board.cycle + SPENT_WALK_HOLD,
                            $sformatf("%0d restarts of peer %0d within one walk", SPENT_RESTARTS, peer));
  endtask

  // With cxl_s2m_ready held low the walk stops at its first claim, and peer 0 restarts 70 times
  // with one new request offered between every two restarts, so that every flush needs a new epoch.
  // Once the epochs are spent, the request waits at the tag allocation and the port takes no
  // further beat of the peer until the walk ends. A request whose first beat was taken before a
  // restart is owed one CmpErr wherever it waits, and one still offered at the port belongs to the
  // session in which it is taken.
  task automatic spent_epochs_walk_stalled(int peer);
    longint first_restart;
    longint released;
    int     swept;
    int     waited;
    int     waiting;
    int     count;
    quiesce_peer(peer, 4000);
    held_requests(peer, SPENT_STALLED_REQUESTS, 8000);
    link.s2m_ready_percent = 0;
    swept = 0;
    waited = 0;
    first_restart = board.cycle;
    for (int i = 0; i < SPENT_STALLED_RESTARTS; i++) begin
      // One request since the last restart
      if (i > 0 && !link.m2s_valid && link.forced.size() == 0) begin
        offer_requests(peer, 1);
        count = 0;
        while ((link.m2s_valid || link.forced.size() > 0 || board.m2s_expected[peer].size() > 0)
               && count < SPENT_DELIVERY_WAIT) begin
          @(posedge clk);
          count++;
        end
        if (count == SPENT_DELIVERY_WAIT) begin
          waited++;
        end
      end

      restart_owing_errors(peer, swept);
    end
    $display("FIGURE spent_stalled_swept_requests %0d", swept);
    $display("FIGURE spent_stalled_waiting_requests %0d", waited);
    $display("FIGURE spent_stalled_restart_cycles %0d", board.cycle - first_restart);

    // A request still offered at the port is taken in the last session, on a credit kept from
    // an earlier one
    waiting = requests_still_offered(peer);

    // Requests of the last session wait for the walk, which goes on once the port takes beats
    offer_requests(peer, SPENT_LATER_REQUESTS);
    wait_cycles(100);
    link.s2m_ready_percent = 100;
    released = board.cycle;
    later_requests_answered(peer, SPENT_LATER_REQUESTS + waiting, released + SPENT_WALK_HOLD,
                            $sformatf("%0d restarts of peer %0d with the walk stalled", SPENT_STALLED_RESTARTS,
                                      peer));
  endtask

  // A quiet time of 16 units, and tracked requests of the steady peer answered within the given
  // delay and 60 cycles, beside a peer that answers nothing
  task automatic stream_beside_restarts(int steady, int restarting, int tracked_percent, int delay_min);
    ring_write(REG_QUIET_TIME, 32'(HOLD_QUIET_TIME));
    board.quiet_cycles = HOLD_QUIET_TIME * 256;
    link.tracked_percent = tracked_percent;
    link.untracked_percent = 0;
    peers[steady].response_delay_min = delay_min;
    peers[steady].response_delay_max = 60;
    start_traffic(one_peer(steady));
    peers[steady].filler = 1'b0;
    peers[restarting].hold_responses = 1'b1;
  endtask

  // A quiet time of 16 units (4,096 cycles). Peer 1 answers nothing and restarts every 800 to 900
  // cycles with about 40 requests outstanding, while peer 0 streams tracked requests and answers
  // them within 60 cycles. Each swept tag comes back within two quiet times of its sweep, so the
  // held tags never take every tag and an offered M2S beat never waits long. After the last sweep,
  // every tag can be allocated again within two quiet times.

  task automatic sweeps_closer_than_quiet_time(int steady, int restarting);
    longint interval;
    longint period_start;
    longint deadline;
    int     swept;
    interval = longint'(HOLD_QUIET_TIME) * 256;
    stream_beside_restarts(steady, restarting, 20, 10);
    m2s_wait_longest = 0;
    m2s_wait_watch = 1'b1;

    swept = 0;
    for (int i = 0; i < HOLD_RESTARTS; i++) begin
      period_start = board.cycle;

      // Requests of the restarting peer, all delivered before its restart
      held_requests(restarting, HOLD_REQUESTS, 800);
      while (board.cycle < period_start + 800 + longint'(rng.range(0, 100))) begin
        @(posedge clk);
      end
      swept += board.expect_sweep(restarting);
      peers[restarting].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
      wait_running(one_peer(restarting), 2000);
      $display("NOTE restart %0d of peer %0d, %0d requests swept", i + 1, restarting, swept);
    end
    wait_until_cmperr_done(4000, "sweeps closer than the quiet time");
    m2s_wait_watch = 1'b0;
    $display("FIGURE hold_swept_requests %0d", swept);
    $display("FIGURE hold_m2s_wait_longest %0d", m2s_wait_longest);
    if (m2s_wait_longest > HOLD_WAIT_LIMIT) begin
      board.fail($sformatf("an M2S beat waited %0d cycles while swept tags were held", m2s_wait_longest));
    end

    // The tags of the last sweep come back within two quiet times
    deadline = board.cycle + 2 * interval;
    quiesce_peer(steady, 4000);
    while (board.tags_outstanding > 0) begin
      @(posedge clk);
    end
    fill_tracker(steady, int'(deadline - board.cycle), "fill within two quiet times of the last sweep");
    peers[steady].release_responses();
    peers[restarting].hold_responses = 1'b0;
    drain(8000);
    ring_write(REG_QUIET_TIME, 32'd1);
    board.quiet_cycles = 256;
    peers[steady].response_delay_min = 10;
    peers[steady].response_delay_max = 100;
  endtask

  // Requests of the restarting peer are swept under a quiet time of 8 units (2,048 cycles), 600
  // cycles after the write of 8, and QUIET_TIME is lowered to 1 unit as soon as their CmpErr
  // messages have left, within 2,048 cycles of the write of 8. One more request of the peer is then swept. The steady peer then asks for
  // every tag, and no tag of the first sweep may be allocated within 2,048 cycles of its sweep, nor
  // the last one within 256 cycles of its own.
  task automatic quiet_time_lowered_after_sweep(int steady, int restarting);
    longint raised;
    int     first;
    int     second;
    peers[restarting].hold_responses = 1'b1;
    held_requests(restarting, LOWERED_REQUESTS, 2000);
    ring_write(REG_QUIET_TIME, 32'(LOWERED_FROM));
    raised = board.cycle;
    board.quiet_cycles = LOWERED_FROM * 256;
    wait_cycles(LOWERED_SWEEP_DELAY);
    first = board.expect_sweep(restarting);
    peers[restarting].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
    wait_until_cmperr_done(2000, "sweep under the higher quiet time");
    ring_write(REG_QUIET_TIME, 32'(LOWERED_TO));
    board.quiet_cycles = LOWERED_TO * 256;
    $display("FIGURE lowered_after_cycles %0d", board.cycle - raised);
    wait_running(one_peer(restarting), 2000);

    // A later sweep under the lower quiet time
    held_requests(restarting, 1, 2000);
    second = board.expect_sweep(restarting);
    peers[restarting].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
    wait_running(one_peer(restarting), 2000);
    wait_until_cmperr_done(4000, "sweep under the lower quiet time");
    $display("FIGURE lowered_swept_requests %0d", first + second);

    // Every tag asked for, so each held tag is taken as soon as it returns
    quiesce_peer(steady, 4000);
    fill_tracker(steady, 3 * LOWERED_FROM * 256, "fill after QUIET_TIME was lowered");
    peers[steady].release_responses();
    peers[restarting].hold_responses = 1'b0;
    drain(8000);
  endtask

  // A quiet time of 16 units. Peer 0 streams tracked requests in bursts of 1 to 4 flits and answers
  // each within 20 to 60 cycles. Peer 1 answers nothing and restarts every 300 cycles, and as soon
  // as it is Up it offers one tracked request. Its flush epochs run out after 64 such restarts, and
  // its next request then waits at the tag allocation, where it stops the one M2S input. The mark
  // clears after 513 walk reads, at most four cycles each while no CmpErr waits, so the input must
  // take beats again within 2,200 cycles of any stop, however often peer 1 restarts meanwhile.
  // Every request of peer 1 taken before a restart is owed exactly one CmpErr, and peer 0's
  // requests are completed by their answers.
  task automatic stream_while_spent(int steady, int restarting);
    longint period_start;
    int     swept;
    int     waiting;
    stream_beside_restarts(steady, restarting, 30, 20);
    link.min_flits[0] = 1;
    link.max_flits[0] = 4;
    m2s_gap_longest = 0;
    m2s_gap_watch = 1'b1;

    swept = 0;
    for (int i = 0; i < STREAM_RESTARTS; i++) begin
      period_start = board.cycle;

      restart_owing_errors(restarting, swept);

      // One request as soon as the peer is Up, unless one still waits
      if (link.forced.size() == 0 && !(link.m2s_valid && link.burst.peer == restarting)) begin
        offer_requests(restarting, 1);
      end
      while (board.cycle < period_start + STREAM_PERIOD) begin
        @(posedge clk);
      end
    end
    $display("FIGURE stream_swept_requests %0d", swept);
    $display("FIGURE stream_gap_longest %0d", m2s_gap_longest);
    if (m2s_gap_longest > STREAM_GAP_LIMIT) begin
      board.fail($sformatf("the M2S input took no beat for %0d cycles while peer %0d restarted", m2s_gap_longest,
                           restarting));
    end
    m2s_gap_watch = 1'b0;

    // A request still offered at the port is taken in the last session
    waiting = requests_still_offered(restarting);
    link.traffic[steady] = 1'b0;
    wait_until_cmperr_done(6000, $sformatf("%0d restarts of peer %0d beside a stream", STREAM_RESTARTS, restarting));
    peers[restarting].release_responses();
    drain(8000);
    link.min_flits[0] = 8;
    link.max_flits[0] = 16;
    ring_write(REG_QUIET_TIME, 32'd1);
    board.quiet_cycles = 256;
    peers[steady].response_delay_min = 10;
    peers[steady].response_delay_max = 100;
  endtask

  task automatic test_tracker();
    int     count;
    int     remaining;
    int     flits;
    bit     sent;
    ctb_m2s_burst waiting;
    int     swept;
    longint inits_before;
    longint latency;
    logic [31:0] result;
    plan_checks('{"untracked_sustained", "tracker_full", "tracker_release", "swept_tags_quarantined",
                  "credits_at_rest", "latency_register", "sweep_meets_allocation", "flush_in_mid_burst",
                  "quiet_time_lowered_after_sweep", "restarts_within_walk", "restarts_with_walk_stalled",
                  "requests_after_spent_epochs", "sweeps_closer_than_quiet_time", "stream_while_spent"});
    watchdog_cycles = 160000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(upper_half());
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);

    // Untracked requests in sustained traffic
    link.tracked_percent = 0;
    link.untracked_percent = 70;
    start_traffic(all_peers());
    count = 0;
    while (link.untracked_sent < 3000) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        board.fail("untracked traffic stalled");
      end
    end
    check_passed("untracked_sustained");

    // Tracked requests with every completion held: bursts of tracked requests only, sized so that the
    // last one takes the last free tag, then one more request that must wait for a tag
    drain(6000);
    for (int p = 0; p < active_peers; p++) begin
      peers[p].hold_responses = 1'b1;
    end
    remaining = TRACKER_ENTRIES;
    count = 0;
    while (remaining > 0) begin
      sent = 0;
      for (int p = 0; p < active_peers && remaining > 0; p++) begin
        flits = max_flits(board.flit_mode[p]);
        if (flits > remaining) begin
          flits = remaining;
        end
        if (link.credits[p] >= flits && link.forced.size() < 2) begin
          single_burst(p, flits, 100);
          remaining -= flits;
          sent = 1;
        end
      end
      @(posedge clk);
      count++;
      if (count > 20000) begin
        board.fail($sformatf("%0d tracked requests still to send after 20000 cycles", remaining));
      end
    end
    count = 0;
    while (board.tags_outstanding < TRACKER_ENTRIES) begin
      @(posedge clk);
      count++;
      if (count > 6000) begin
        board.fail($sformatf("only %0d requests outstanding, the tracker holds %0d", board.tags_outstanding,
                             TRACKER_ENTRIES));
      end
    end
    $display("FIGURE tracker_peak %0d", board.tags_outstanding_peak);

    // The next tracked request finds no tag and holds the stream
    while (link.credits[0] < 1) begin
      @(posedge clk);
    end
    single_burst(0, 1, 100);
    waiting = link.forced[link.forced.size() - 1];
    wait_cycles(800);
    if (board.tags_outstanding_peak != TRACKER_ENTRIES || waiting.accepted) begin
      board.fail($sformatf("a tracked request reached its peer with %0d requests outstanding",
                           board.tags_outstanding_peak));
    end
    check_passed("tracker_full");

    // Completions released; the stalled requests go on
    for (int p = 0; p < active_peers; p++) begin
      peers[p].release_responses();
      peers[p].filler = 1'b1;
    end
    link.tracked_percent = 20;
    link.untracked_percent = 30;
    start_traffic(all_peers());
    wait_cycles(1500);
    drain(8000);
    check_passed("tracker_release");

    // Every tag swept by a disable, while the other peer asks for tags: none may be given out
    // within the quiet time, and each must be free again after it
    fill_tracker(0, 8000, "first fill by peer 0");
    quiesce_peer(0, 4000);
    swept = board.expect_sweep(0);
    link.tracked_percent = 50;
    link.untracked_percent = 20;
    start_traffic(one_peer(1));
    peers[1].filler = 1'b0;
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(0)));
    wait_until_cmperr_done(8000, "disable of peer 0 with the tracker full");
    inits_before = peers[0].init_frames_received;
    ring_write(REG_ENABLE, 32'(all_peers()));
    count = 0;
    while (peers[0].init_frames_received == inits_before) begin
      @(posedge clk);
      count++;
      if (count > 4000) begin
        board.fail("no initialization frame to peer 0 after its enable");
      end
    end
    wait_running(one_peer(0), 4000);
    quiesce_peer(1, 4000);
    count = 0;
    while (board.tags_outstanding > 0) begin
      @(posedge clk);
      count++;
      if (count > 4000) begin
        board.fail($sformatf("%0d requests of peer 1 still outstanding", board.tags_outstanding));
      end
    end
    fill_tracker(0, 8000, "second fill by peer 0");
    $display("FIGURE quarantine_swept_tags %0d", swept);
    peers[0].release_responses();
    drain(8000);
    check_passed("swept_tags_quarantined");
    check_credits(all_peers(), "tracker");
    ring_read(peer_register(0, PEER_LATENCY), result);
    if (result[15:0] == 0) begin
      board.fail("LATENCY of peer 0 is zero after completions");
    end
    check_passed("latency_register");
    sweep_meets_allocation(SWEEP_ROUNDS);
    check_passed("sweep_meets_allocation");

    // A burst held half-way while its peer is flushed, resumed while the peer is disabled and
    // again after the peer is Up in a new session
    flush_in_mid_burst(0, 1'b0);
    flush_in_mid_burst(0, 1'b1);
    drain(6000);
    check_passed("flush_in_mid_burst");
    quiet_time_lowered_after_sweep(0, 1);
    check_passed("quiet_time_lowered_after_sweep");
    restarts_within_walk(0);
    check_passed("restarts_within_walk");
    restarts_with_walk_stalled(0);
    check_passed("restarts_with_walk_stalled");
    spent_epochs_walk_running(0);
    spent_epochs_walk_stalled(0);
    check_passed("requests_after_spent_epochs");
    sweeps_closer_than_quiet_time(0, 1);
    check_passed("sweeps_closer_than_quiet_time");
    stream_while_spent(0, 1);
    check_passed("stream_while_spent");
    $display("FIGURE untracked_requests %0d", link.untracked_sent);
    finish_pass();
  endtask

  // ==========================================================================
  // Run: long_rtt
  // ==========================================================================

  task automatic test_long_rtt();
    longint window;
    longint start_beats;
    longint in_flight;
    longint in_flight_peak;
    longint others;
    longint rate;
    int     banked;
    int     stalled;
    int     longest;
    plan_checks('{"long_round_trip", "others_run_while_one_peer_withholds", "slow_peer_credits_in_hand",
                  "credits_at_rest"});
    watchdog_cycles = 60000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(8'h00);
    board.m2s_capacity[0] = 1000;
    set_page_cap(0, 256);
    ring_write(peer_register(0, PEER_RETRY_TIMEOUT), 32'd8000);
    ring_write(peer_register(1, PEER_RETRY_TIMEOUT), 32'd65535);
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);

    // One peer alone at a round trip of about 1.3 us, in frames of 16 flits as in the replay
    // coverage of the specification, so that the buffer and not the 64-frame window binds
    mac.peer_delay[0] = 1250;
    peers[0].ack_delay = 4;
    link.min_flits[0] = link.max_flits[0];
    link.traffic[0] = 1'b1;
    wait_cycles(3000);
    window = 5000;
    start_beats = mac.tx_peer_beats[0];
    in_flight_peak = 0;
    for (int i = 0; i < window; i++) begin
      @(posedge clk);
      in_flight = mac.tx_data_frames[0] - peers[0].accepted_at_last_send;
      if (in_flight > in_flight_peak) begin
        in_flight_peak = in_flight;
      end
    end
    rate = (mac.tx_peer_beats[0] - start_beats) * 1000 / window;
    $display("FIGURE long_rtt_tx_beats_per_kcycle %0d", rate);
    $display("FIGURE long_rtt_frames_in_flight %0d", in_flight_peak);
    if (rate < LONG_RTT_BEATS_PER_KCYCLE) begin
      board.fail($sformatf("distant peer reached %0d beats per 1,000 cycles, below %0d", rate,
                           LONG_RTT_BEATS_PER_KCYCLE));
    end
    check_passed("long_round_trip");
    link.traffic[0] = 1'b0;
    link.min_flits[0] = (link.max_flits[0] + 1) / 2;
    wait_quiet(8000, "long round trip");
    mac.peer_delay[0] = 0;
    peers[0].ack_delay = 16;

    // Peer 1 withholds every acknowledgment while the others run at full rate
    start_traffic(all_peers());
    peers[1].mute = 1'b1;
    wait_cycles(2500);
    mac.window_start = board.cycle;
    mac.window_end = board.cycle + 4000;
    wait_cycles(4000);
    others = 0;
    for (int p = 0; p < active_peers; p++) begin
      if (p != 1) begin
        others += mac.window_tx_peer_beats[p];
      end
    end
    $display("FIGURE others_tx_beats_per_kcycle %0d", others * 1000 / 4000);
    $display("FIGURE withheld_peer_tx_beats_per_kcycle %0d", mac.window_tx_peer_beats[1] * 1000 / 4000);
    if (others * 1000 / 4000 < 900) begin
      board.fail($sformatf("the other peers fell to %0d beats per 1,000 cycles while peer 1 withheld acknowledgments",
                           others * 1000 / 4000));
    end
    check_passed("others_run_while_one_peer_withholds");
    peers[1].mute = 1'b0;
    drain(12000);

    // A slow peer with credits in hand. Peer 1 runs within a cap of 24 pages, then idles while its
    // link layer gathers every credit that the bridge releases, then withholds every frame while both
    // peers send. Each burst of peer 1 must find the replay space reserved for its credits, so that
    // none holds the M2S stream that peer 0 shares.
    set_page_cap(1, 24);
    start_traffic(one_peer(1));
    wait_cycles(3000);
    drain(12000);
    wait_cycles(1500);
    banked = link.credits[1];
    $display("FIGURE slow_peer_credits %0d", banked);
    peers[1].mute = 1'b1;
    start_traffic(all_peers());
    wait_cycles(1000);
    for (int p = 0; p < active_peers; p++) begin
      mac.window_tx_peer_beats[p] = 0;
    end
    mac.window_start = board.cycle;
    mac.window_end = board.cycle + 3000;
    stalled = 0;
    longest = 0;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      stalled = (cxl_m2s_valid && !cxl_m2s_ready) ? stalled + 1 : 0;
      if (stalled > longest) begin
        longest = stalled;
      end
    end
    rate = mac.window_tx_peer_beats[0] * 1000 / 3000;
    $display("FIGURE slow_peer_m2s_wait %0d", longest);
    $display("FIGURE slow_peer_other_beats %0d", rate);
    if (rate < 900 || longest > 64) begin
      board.fail($sformatf("peer 0 sent %0d beats per 1,000 cycles and the M2S stream waited up to %0d cycles after peer 1 used %0d credits held in hand",
                           rate, longest, banked));
    end
    check_passed("slow_peer_credits_in_hand");
    peers[1].mute = 1'b0;
    set_page_cap(1, 128);
    drain(12000);
    check_credits(all_peers(), "long_rtt");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: rx_flood
  // ==========================================================================

  // Tags that the other peer holds before its completions are released, and refused bursts
  localparam int CMPERR_RESTORE_TAGS   = 200;
  localparam int CMPERR_RESTORE_ROUNDS = 8;
  localparam int CMPERR_RESTORE_FLITS  = 6;

  // Burst of tracked requests to a peer that is not Up, each of which is owed a CmpErr
  function automatic int refused_burst(int peer, int flits);
    ctb_m2s_burst made;
    logic [31:0]  word;
    int           owed;
    made = link.make_burst(peer, flits, 100, 0);
    owed = 0;
    for (int offset = 0; offset < made.payload.size(); offset += flit_bytes(made.flit_mode)) begin
      word = header_word(made.payload[offset], made.payload[offset + 1], made.payload[offset + 2],
                         made.payload[offset + 3]);
      if (word_is_tracked_request(word)) begin
        board.expect_cmperr(peer, word_tag(word));
        owed++;
      end
    end
    made.discard = 1'b1;
    made.errors_owed = 1'b1;
    link.spend_stale(peer, made.flits);
    link.forced.push_back(made);
    return owed;
  endfunction

  // Most bursts of other peers that end between two CmpErr messages, while the peer's owed ones arrive
  task automatic bursts_between_cmperr(int peer, int owed, int limit, output longint worst);
    longint last_cmperr;
    longint last_bursts;
    longint others;
    int     count;
    bit     first;
    last_cmperr = board.cmperr_received;
    last_bursts = board.west_bursts;
    worst = 0;
    first = 1'b1;
    count = 0;
    while (board.cmperr_owed[peer] > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("%0d of %0d CmpErr messages of peer %0d missing after %0d cycles",
                             board.cmperr_owed[peer], owed, peer, limit));
      end
      if (board.cmperr_received != last_cmperr) begin
        others = (board.west_bursts - last_bursts) - (board.cmperr_received - last_cmperr);
        if (!first && others > worst) begin
          worst = others;
        end
        first = 1'b0;
        last_cmperr = board.cmperr_received;
        last_bursts = board.west_bursts;
      end
    end
  endtask

  // The last peer is disabled and sent three refused bursts of tracked requests, while the other
  // peers send maximum frames back to back and cxl_s2m_ready is high in 40% of the cycles. A
  // CmpErr message that is ready waits only for the burst in progress, and the next one is ready
  // a few cycles after it leaves, so at most one other burst may end between two of them.
  task automatic cmperr_between_bursts(int peer);
    longint worst;
    int     owed;
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_expect(peer_register(peer, PEER_STATUS), 32'h3, 32'd0, "link state after the disable");
    for (int p = 0; p < active_peers; p++) begin
      peers[p].min_flits = peers[p].max_flits;
      peers[p].filler = (p != peer);
    end
    wait_cycles(300);
    link.s2m_ready_percent = 40;
    wait_cycles(200);

    // The CmpErr messages may leave before the bursts end, so they are owed from here on
    owed = 0;
    for (int i = 0; i < 3; i++) begin
      owed += refused_burst(peer, max_flits(board.flit_mode[peer]));
    end
    bursts_between_cmperr(peer, owed, 20000, worst);
    $display("FIGURE cmperr_refused_requests %0d", owed);
    $display("FIGURE cmperr_most_bursts_between %0d", worst);
    if (worst > 1) begin
      board.fail($sformatf("%0d bursts of other peers ended between two CmpErr messages of peer %0d", worst, peer));
    end
    link.s2m_ready_percent = 100;
    for (int p = 0; p < active_peers; p++) begin
      peers[p].filler = 1'b0;
    end
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(peer), 6000);
    drain(8000);
  endtask

  // Peer 0 is disabled and sent refused bursts of 9 tracked requests, while frames of 1 to 6 flits
  // of peer 1, full of completions of its own writes, stream west with cxl_s2m_ready high. The
  // restores take the tag return in most cycles, and still at most one other burst may end
  // between two CmpErr messages of a refused burst.
  task automatic cmperr_between_restores(int peer, int other);
    longint worst;
    longint most;
    int     owed;
    int     count;
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_expect(peer_register(peer, PEER_STATUS), 32'h3, 32'd0, "link state after the disable");

    // Completions of the other peer, collected and then released in short order
    link.s2m_ready_percent = 100;
    link.tracked_percent = 100;
    link.untracked_percent = 0;
    link.writes_only = 1'b1;
    peers[other].response_delay_min = 1;
    peers[other].response_delay_max = 20;
    peers[other].min_flits = 1;
    peers[other].hold_responses = 1'b1;
    link.traffic[other] = 1'b1;
    count = 0;
    while (board.tags_outstanding < CMPERR_RESTORE_TAGS) begin
      @(posedge clk);
      count++;
      if (count > 8000) begin
        board.fail($sformatf("only %0d requests of peer %0d outstanding after 8000 cycles",
                             board.tags_outstanding, other));
      end
    end
    peers[other].release_responses();
    peers[other].max_flits = CMPERR_RESTORE_FLITS;
    peers[other].filler = 1'b1;
    wait_cycles(100);

    most = 0;
    for (int round = 0; round < CMPERR_RESTORE_ROUNDS; round++) begin
      owed = refused_burst(peer, 9);
      bursts_between_cmperr(peer, owed, 4000, worst);
      if (worst > most) begin
        most = worst;
      end
      wait_cycles(60);
    end
    $display("FIGURE cmperr_restore_most_bursts_between %0d", most);
    if (most > 1) begin
      board.fail($sformatf("%0d bursts of peer %0d ended between two CmpErr messages of peer %0d while restores returned tags",
                           most, other, peer));
    end
    link.traffic[other] = 1'b0;
    link.writes_only = 1'b0;
    link.tracked_percent = 15;
    link.untracked_percent = 10;
    peers[other].filler = 1'b0;
    peers[other].max_flits = max_flits(board.flit_mode[other]);
    peers[other].min_flits = (peers[other].max_flits + 1) / 2;
    peers[other].response_delay_min = 10;
    peers[other].response_delay_max = 100;
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(peer), 6000);
    drain(8000);
  endtask

  task automatic test_rx_flood();
    longint window;
    longint figure;
    plan_checks('{"back_to_back_maximum_frames", "flood_counters", "cmperr_between_bursts",
                  "cmperr_between_restores"});
    window = 20000;
    watchdog_cycles = 60000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(8'h00);
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);

    // Back-to-back maximum frames from every peer
    for (int p = 0; p < active_peers; p++) begin
      peers[p].min_flits = peers[p].max_flits;
      peers[p].filler = 1'b1;
    end
    wait_cycles(300);
    mac.window_start = board.cycle;
    mac.window_end = board.cycle + window;
    wait_cycles(int'(window));
    drain(6000);
    figure = mac.window_rx_beats() * 1000 / window;
    $display("FIGURE flood_rx_beats_per_kcycle %0d", figure);
    if (figure < 990) begin
      board.fail($sformatf("%0d receive beats per 1,000 cycles of back-to-back maximum frames, below 990", figure));
    end
    check_passed("back_to_back_maximum_frames");
    read_counters();
    expect_counter("RX_NO_SPACE", counter_total[12], 0);
    expect_counter("RX_SEQUENCE", counter_total[14], 0);
    expect_counter("RX_BAD", counter_total[11], 0);
    expect_counter("RX_GOOD", counter_total[10], mac.rx_frames);
    check_passed("flood_counters");

    // CmpErr messages of a flushed peer while the other peers' frames keep the west port busy
    cmperr_between_bursts(active_peers - 1);
    check_passed("cmperr_between_bursts");
    cmperr_between_restores(0, active_peers - 1);
    check_passed("cmperr_between_restores");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic probe(int peer, int flits, int segment);
    ctb_peer_frame stored;
    ctb_rx_frame   frame;
    int            count;
    peers[peer].min_flits = flits;
    peers[peer].max_flits = flits;
    peers[peer].filler = 1'b1;
    stored = peers[peer].new_data_frame();
    peers[peer].filler = 1'b0;
    if (stored == null) begin
      board.fail($sformatf("peer %0d could not build a probe frame", peer));
    end
    frame = peers[peer].data_frame(stored);
    frame.probe = 1'b1;
    frame.start_segment = segment;
    probe_latency = -1;
    mac.injected.push_back(frame);
    count = 0;
    while (!stored.expected.delivered) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        board.fail("probe frame not delivered");
      end
    end
    if (stored.expected.first_beat_cycle - frame.end_cycle > RX_LATENCY_LIMIT) begin
      board.fail($sformatf("receive latency %0d cycles for a frame of %0d flits starting in segment %0d",
                           stored.expected.first_beat_cycle - frame.end_cycle, flits, segment));
    end
    if (stored.expected.first_beat_cycle - frame.end_cycle > board.probe_latency_max) begin
      board.probe_latency_max = stored.expected.first_beat_cycle - frame.end_cycle;
    end
    board.probe_count++;
    $display("NOTE receive latency %0d cycles: peer %0d, %0d flits, start segment %0d",
             stored.expected.first_beat_cycle - frame.end_cycle, peer, flits, segment);
    wait_cycles(60);
  endtask

  function automatic bit init_frame_met(int peer, longint cycle);
    for (int p = 0; p < active_peers; p++) begin
      foreach (peers[p].init_cycles[i]) begin
        if (p != peer && peers[p].init_cycles[i] >= cycle - 1 && peers[p].init_cycles[i] <= cycle + 1) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The peers stay deaf while the bridge is Initializing, so initialization frames repeat every
  // retry timeout. Each peer gets its own timeout, above 256 cycles so that every low counter bit
  // is needed to reach it. The design refuses a write of RETRY_TIMEOUT while the peer is enabled,
  // so the timeouts stay for the rest of the run.
  task automatic initialization_frame_interval();
    int timeout [MAX_PEERS];
    int count;
    int checked;
    bit enough;
    for (int p = 0; p < active_peers; p++) begin
      timeout[p] = 300 + 121 * p;
      peers[p].deaf = 1'b1;
      peers[p].init_cycles.delete();
      ring_write(peer_register(p, PEER_RETRY_TIMEOUT), 32'(timeout[p]));
    end
    configure(2048, all_peers());
    count = 0;
    do begin
      @(posedge clk);
      count++;
      enough = 1'b1;
      for (int p = 0; p < active_peers; p++) begin
        if (peers[p].init_cycles.size() < 6) begin
          enough = 1'b0;
        end
      end
      if (count > 2000 + 6 * timeout[active_peers - 1]) begin
        board.fail($sformatf("initialization frames not repeated: peer 0 saw %0d in %0d cycles",
                             peers[0].init_cycles.size(), count));
      end
    end while (!enough);
    // A frame that meets another peer's initialization frame on the MAC may leave a cycle late, so
    // intervals next to such a meeting are not measured
    for (int p = 0; p < active_peers; p++) begin
      checked = 0;
      for (int i = 1; i < peers[p].init_cycles.size(); i++) begin
        if (init_frame_met(p, peers[p].init_cycles[i - 1]) || init_frame_met(p, peers[p].init_cycles[i])) begin
          continue;
        end
        checked++;
        if (peers[p].init_cycles[i] - peers[p].init_cycles[i - 1] != longint'(timeout[p])) begin
          board.fail($sformatf("initialization frames to peer %0d %0d cycles apart, RETRY_TIMEOUT is %0d",
                               p, peers[p].init_cycles[i] - peers[p].init_cycles[i - 1], timeout[p]));
        end
      end
      if (checked < 3) begin
        board.fail($sformatf("only %0d initialization frame intervals of peer %0d measured", checked, p));
      end
    end

    // The peers hear the bridge again
    for (int p = 0; p < active_peers; p++) begin
      peers[p].deaf = 1'b0;
    end
    wait_running(all_peers(), 3000);
  endtask

  task automatic test_latency();
    logic [31:0] result;
    longint      requested;
    plan_checks('{"initialization_frame_interval", "rx_latency_every_segment", "response_latency_register"});
    watchdog_cycles = 40000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(8'h02);
    initialization_frame_interval();
    check_passed("initialization_frame_interval");
    wait_cycles(200);

    // Isolated frames in each start segment
    mac.rx_enable = 1'b0;
    for (int segment = 0; segment < 8; segment++) begin
      probe(0, 1, segment);
      probe(0, 16, segment);
      probe(1, 1, segment);
      probe(1, 5, segment);
    end
    $display("FIGURE rx_latency_max %0d", board.probe_latency_max);
    if (board.probe_count != 32) begin
      board.fail($sformatf("%0d latency probes instead of 32", board.probe_count));
    end
    check_passed("rx_latency_every_segment");
    mac.rx_enable = 1'b1;

    // Response latency register for one request
    peers[0].response_delay_min = 200;
    peers[0].response_delay_max = 200;
    requested = board.cycle;
    single_burst(0, 1, 100);
    wait_quiet(3000, "latency request");
    ring_read(peer_register(0, PEER_LATENCY), result);
    $display("FIGURE response_latency_cycles %0d", result[15:0]);
    if (result[15:0] < 200 || longint'(result[15:0]) > board.cycle - requested) begin
      board.fail($sformatf("LATENCY of peer 0 is %0d cycles for a completion held 200 cycles", result[15:0]));
    end
    check_passed("response_latency_register");
    drain(4000);
    finish_pass();
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  task automatic test_stalls();
    plan_checks('{"ready_patterns", "random_stalls", "counters_read_in_traffic", "credits_at_rest"});
    watchdog_cycles = 60000;
    mac.rx_enable = 1'b1;
    mac.tx_ready_percent = 70;
    mac.rx_gap_percent = 20;
    mac.rx_random_start = 1'b1;
    link.s2m_ready_percent = 75;
    link.idle_percent = 20;
    link.tracked_percent = 20;
    link.untracked_percent = 10;
    link.min_flits[0] = 1;
    link.min_flits[1] = 1;
    power_up();
    set_modes(8'h55);
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);
    for (int p = 0; p < active_peers; p++) begin
      peers[p].min_flits = 1;
    end
    start_traffic(all_peers());

    // Every pattern of up to four ready cycles and four stall cycles, so that a stall meets each
    // fill of the output entries with the beats still on their way from the replay macros
    for (int high = 1; high <= 4; high++) begin
      for (int low = 1; low <= 4; low++) begin
        mac.tx_ready_high = high;
        mac.tx_ready_low = low;
        wait_cycles(300);
      end
    end
    mac.tx_ready_high = 0;
    check_passed("ready_patterns");

    // Counters read while traffic runs; the totals must still add up
    for (int round = 0; round < 4; round++) begin
      wait_cycles(1500);
      read_counters();
    end

    // The west port stays slow in the drain, so a replay can meet a full frame buffer again. The
    // bridge sends one NAK for each expected value, and each such loss costs the peer a retry
    // timeout of 3,000 cycles.
    drain(20000);
    check_passed("random_stalls");
    check_credits(all_peers(), "stalls");
    read_counters();
    expect_counter("TX_FRAMES", counter_total[8], sum_peers_first());
    expect_counter("TX_REPLAYS", counter_total[9], sum_peers_replays());
    expect_counter("RX_GOOD + RX_NO_SPACE", counter_total[10] + counter_total[12], mac.rx_frames);
    $display("FIGURE stalls_rx_no_space %0d", counter_total[12]);
    check_passed("counters_read_in_traffic");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: protocol
  // ==========================================================================

  function automatic logic [7:0] local_session(logic [31:0] status);
    return status[15:8];
  endfunction

  // The bridge takes an initialization frame of the peer that does not echo its new session, so it
  // stays Initializing with the peer's session recorded. The peer's answer to the bridge's own
  // initialization frame is lost, and the peer goes Up on the bridge's next one. The first data
  // frame of the peer then moves the bridge to Up and must be accepted on its first transmission.
  // An injected frame, after which the peer must still be Initializing with its session recorded
  task automatic inject_while_initializing(int peer, ctb_rx_frame crossed, string what);
    logic [31:0] status;
    mac.injected.push_back(crossed);
    wait_cycles(200);
    ring_read(peer_register(peer, PEER_STATUS), status);
    if (status[1:0] != 2'd2 || status[23:16] != peers[peer].session) begin
      board.fail($sformatf("PEER_STATUS %h of peer %0d after %s: not Initializing with session %h recorded", status,
                           peer, what, peers[peer].session));
    end
  endtask

  task automatic up_on_data_frame(int peer);
    logic [7:0]    echo;
    logic [15:0]   origin;
    longint        inits_before;
    longint        sent_before;
    int            count;
    int            other;
    ctb_rx_frame   crossed;
    ctb_west_burst first;
    quiesce_peer(peer, 4000);
    peers[peer].mute = 1'b1;
    inits_before = peers[peer].init_frames_received;
    void'(board.expect_sweep(peer));
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_write(REG_ENABLE, 32'(all_peers()));
    count = 0;
    while (peers[peer].init_frames_received == inits_before || peers[peer].state != PEER_INITIALIZING) begin
      @(posedge clk);
      count++;
      if (count > 4000) begin
        board.fail($sformatf("no initialization frame to peer %0d after its enable", peer));
      end
    end

    // Initialization frame of the peer sent before it saw the bridge's new session
    echo = peers[peer].remote_session;
    peers[peer].remote_session = 8'd0;
    crossed = peers[peer].control_frame(FRAME_INIT, 1'b0);
    peers[peer].remote_session = echo;
    inject_while_initializing(peer, crossed, "its own initialization frame");

    // A repeated initialization frame of another peer, which is Up, leaves this peer's origin
    // alone. The other peer's model keeps its credit origin, since the bridge answers the repeat
    // with an acknowledgment only.
    other = (peer == 0) ? 1 : 0;
    if (peers[other].session == peers[peer].session) begin
      $display("NOTE peers %0d and %0d share session %h, so a wrong origin is not seen here", other, peer,
               peers[peer].session);
    end
    origin = peers[other].m2s_origin;
    crossed = peers[other].control_frame(FRAME_INIT, 1'b0);
    peers[other].m2s_origin = origin;
    inject_while_initializing(peer, crossed, $sformatf("an initialization frame of peer %0d", other));

    // The peer's answer is lost, and it goes Up on the bridge's next initialization frame
    peers[peer].drop_own_inits = 1;
    peers[peer].filler = 1'b1;
    peers[peer].mute = 1'b0;
    sent_before = peers[peer].data_frames_sent;
    count = 0;
    while (peers[peer].data_frames_sent == sent_before) begin
      @(posedge clk);
      count++;
      if (count > peers[peer].up_wait + 1000) begin
        board.fail($sformatf("peer %0d sent no data frame %0d cycles after its lost answer", peer, count));
      end
    end
    first = peers[peer].unacked[0].expected;
    count = 0;
    while (!first.delivered) begin
      @(posedge clk);
      count++;
      if (count > peers[peer].retry_timeout + 2000) begin
        board.fail($sformatf("first data frame of peer %0d not delivered %0d cycles after it was sent", peer, count));
      end
    end
    if (first.delivered_instances != 1) begin
      board.fail($sformatf("first data frame of peer %0d, which moved the bridge to Up, arrived from transmission %0d",
                           peer, first.delivered_instances));
    end
    ring_expect(peer_register(peer, PEER_STATUS), 32'h3, 32'd3, "link state after the first data frame");
    start_traffic(one_peer(peer));
    wait_progress(all_peers(), 4000, "data frame that moved the bridge to Up");
  endtask

  // PEER_STATUS read over the ring until the peer's link state is reached
  task automatic wait_link_state(int peer, logic [1:0] state, int reads, output logic [31:0] status);
    int count;
    count = 0;
    do begin
      ring_read(peer_register(peer, PEER_STATUS), status);
      count++;
      if (count > reads) begin
        board.fail($sformatf("peer %0d not in link state %0d after %0d reads (PEER_STATUS %h)", peer, state,
                             reads, status));
      end
    end while (status[1:0] != state);
  endtask

  // Control frame of a peer on mac_rx, then PEER_STATUS once it has taken effect
  task automatic inject_control(int peer, tunnel_header_t header, output logic [31:0] status);
    ctb_rx_frame frame;
    octets_t     none;
    frame = new();
    frame.bytes = build_frame(header, none);
    frame.peer = peer;
    mac.injected.push_back(frame);
    wait_cycles(60);
    ring_read(peer_register(peer, PEER_STATUS), status);
  endtask

  // The bridge is Initializing with a recorded peer session that did not echo the local one, and
  // an acknowledgment frame of that session echoing the local one arrives. The bridge either
  // accepts it (Up, not a sequence drop) or drops it (still Initializing, one sequence drop).
  // Credits and link state follow the receive check, so never both or neither.
  task automatic one_accept_decision(int peer);
    logic [31:0]    status;
    logic [31:0]    drops;
    logic [7:0]     local_session;
    tunnel_header_t header;
    int             swept;
    bit             up;
    string          outcome;
    drain(8000);
    peers[peer].mute = 1'b1;
    peers[peer].deaf = 1'b1;
    swept = board.expect_sweep(peer);
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_link_state(peer, 2'd2, 40, status);
    local_session = status[15:8];
    ring_read(REG_RX_SEQUENCE, drops);

    // The peer's initialization frame still echoes the bridge's previous session
    header = peers[peer].header_for(FRAME_INIT, 0);
    header.sequence_number = peers[peer].next_sequence;
    header.credit_balance = 16'd0;
    inject_control(peer, header, status);
    if (status[1:0] != 2'd2 || status[23:16] != header.session) begin
      board.fail($sformatf("peer %0d: PEER_STATUS %h after an initialization frame with another echo", peer, status));
    end

    header = peers[peer].header_for(FRAME_ACK, 0);
    header.echo_session = local_session;
    inject_control(peer, header, status);
    ring_read(REG_RX_SEQUENCE, drops);
    up = status[1:0] == 2'd3;
    if (up) begin
      outcome = "moved Up";
    end
    else begin
      outcome = "stayed Initializing";
    end
    $display("NOTE acknowledgment frame of Initializing peer %0d: peer %s, %0d sequence drops", peer, outcome, drops);
    if (up == (drops != 0)) begin
      board.fail($sformatf("acknowledgment frame of Initializing peer %0d: peer %s and %0d sequence drops", peer,
                           outcome, drops));
    end

    // A new session with the peer listening again
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    peers[peer].mute = 1'b0;
    peers[peer].deaf = 1'b0;
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_link_state(peer, 2'd3, 80, status);
    wait_running(one_peer(peer), 6000);
  endtask

  // One cycle of a wait that fails once it has lasted more than limit cycles
  task automatic wait_step(inout int count, input int limit, input string what);
    @(posedge clk);
    count++;
    if (count > limit) begin
      board.fail($sformatf("%s within %0d cycles", what, limit));
    end
  endtask

  // MAC held in the middle of a data frame of the peer
  task automatic hold_mac_in_frame(int peer, int flits, int limit);
    int count;
    count = 0;
    while (!(mac_tx_valid && mac_tx_ready && mac_tx_sop[0] && mac_tx_data[15 * 8 +: 3] == 3'(peer)
             && mac_tx_data[14 * 8 +: 4] == FRAME_DATA && mac_tx_data[16 * 8 +: 5] == 5'(flits))) begin
      wait_step(count, limit, $sformatf("no data frame of %0d flits to peer %0d on the MAC", flits, peer));
    end
    mac.tx_ready_percent = 0;
    wait_cycles(3);
    if (!mac.tx_in_frame || mac.tx_frame_peer != peer) begin
      board.fail($sformatf("frame of peer %0d ended before the MAC was held", peer));
    end
  endtask

  // NAK frames that the peer logged from the given entry on, with the given acknowledgment
  function automatic int naks_logged(int peer, int from, logic [15:0] acknowledgment);
    int found;
    found = 0;
    for (int i = from; i < peers[peer].headers_logged.size(); i++) begin
      if (peers[peer].headers_logged[i].nak && peers[peer].headers_logged[i].acknowledgment == acknowledgment) begin
        found++;
      end
    end
    return found;
  endfunction

  // A copy of the accepted frame E-1 asks for a NAK for E, and frame E right behind it is accepted
  // while the MAC holds a long frame to the peer, so the framer takes no frame in between. The NAK
  // for E is then out of date and must not go out with E+1. A later copy while E+1 is expected
  // asks for one NAK for E+1.
  task automatic nak_once_per_expected_value(int peer);
    ctb_peer_frame previous;
    ctb_peer_frame current;
    logic [15:0]   expected;
    int            logged;
    int            first;
    int            second;
    int            count;
    quiesce_peer(peer, 4000);
    wait_quiet_peer_credits(peer, 4000);
    peers[peer].min_flits = 1;
    peers[peer].max_flits = 1;
    peers[peer].filler = 1'b1;
    previous = peers[peer].new_data_frame();
    peers[peer].mute = 1'b1;
    mac.injected.push_back(peers[peer].data_frame(previous));
    count = 0;
    while (!previous.expected.delivered) begin
      wait_step(count, 2000, $sformatf("frame %h of peer %0d not delivered", previous.sequence_number, peer));
    end
    current = peers[peer].new_data_frame();
    peers[peer].filler = 1'b0;
    expected = current.sequence_number;
    logged = peers[peer].headers_logged.size();
    peers[peer].log_headers = 1'b1;

    // Copy and next frame while the MAC holds a frame of 16 flits to the peer
    single_burst(peer, 16, 0);
    hold_mac_in_frame(peer, 16, 2000);
    mac.injected.push_back(peers[peer].data_frame(previous));
    mac.injected.push_back(peers[peer].data_frame(current));
    count = 0;
    while (!current.expected.delivered) begin
      wait_step(count, 2000, $sformatf("frame %h of peer %0d not delivered behind a copy of %h", expected, peer,
                                       previous.sequence_number));
    end
    mac.tx_ready_percent = 100;
    wait_cycles(300);
    first = naks_logged(peer, logged, expected + 16'd1);
    if (first != 0) begin
      board.fail($sformatf("NAK with acknowledgment %h sent to peer %0d before any frame arrived out of sequence while %h was expected",
                           expected + 16'd1, peer, expected + 16'd1));
    end

    // A copy while E+1 is expected
    mac.injected.push_back(peers[peer].data_frame(current));
    wait_cycles(300);
    second = naks_logged(peer, logged, expected + 16'd1);
    $display("NOTE peer %0d: %0d NAKs for %h, %0d NAKs for %h", peer, naks_logged(peer, logged, expected), expected,
             second, expected + 16'd1);
    if (naks_logged(peer, logged, expected) > 1 || second != 1) begin
      board.fail($sformatf("peer %0d got %0d NAKs for %h and %0d NAKs for %h, at most one each and one for %h expected",
                           peer, naks_logged(peer, logged, expected), expected, second, expected + 16'd1,
                           expected + 16'd1));
    end
    peers[peer].log_headers = 1'b0;
    peers[peer].min_flits = (max_flits(board.flit_mode[peer]) + 1) / 2;
    peers[peer].max_flits = max_flits(board.flit_mode[peer]);
    peers[peer].mute = 1'b0;
  endtask

  // A frame of 13 flits of 68 bytes to the peer is held on the MAC; the peer is disabled and set to
  // 256-byte flits, then the MAC takes the rest. The frame must end in the mode of its header.
  task automatic flit_mode_change_in_frame(int peer);
    logic [31:0] status;
    longint      frames_before;
    int          count;
    if (board.flit_mode[peer]) begin
      board.fail($sformatf("flit mode change of peer %0d, which is already in 256-byte mode", peer));
    end
    quiesce_peer(peer, 4000);
    wait_quiet_peer_credits(peer, 4000);
    frames_before = mac.tx_data_frames[peer];
    single_burst(peer, 13, 0);
    hold_mac_in_frame(peer, 13, 2000);
    void'(board.sweep_in_transit(peer));
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    ring_write(peer_register(peer, PEER_CONFIG), 32'h0040_1001);
    ring_read(peer_register(peer, PEER_CONFIG), status);
    if (status[0] != 1'b1) begin
      board.fail($sformatf("PEER_CONFIG of disabled peer %0d reads %h after a write of 256-byte mode", peer, status));
    end
    mac.tx_ready_percent = 100;
    count = 0;
    while (mac.tx_data_frames[peer] == frames_before) begin
      wait_step(count, 2000, $sformatf("held frame of peer %0d not completed", peer));
    end
    $display("NOTE frame of 13 flits to peer %0d ended after %0d bytes", peer, mac.tx_frame_bytes[peer]);
    if (mac.tx_frame_bytes[peer] != data_frame_bytes(1'b0, 13)) begin
      board.fail($sformatf("frame of 13 flits of 68 bytes to peer %0d is %0d bytes long, %0d expected", peer,
                           mac.tx_frame_bytes[peer], data_frame_bytes(1'b0, 13)));
    end
    ring_write(peer_register(peer, PEER_CONFIG), 32'h0040_1000);
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_link_state(peer, 2'd3, 80, status);
    wait_running(one_peer(peer), 6000);
  endtask

  // Frames of three flits to the peer queue with the MAC held, so that one whose header is not yet
  // built waits in the framer. The peer is disabled and PEER_MAC written, or every peer is disabled
  // and LOCAL_MAC written, then the MAC takes the rest. Every frame leaves with the addresses of its
  // take, which the peer and MAC models still hold.
  task automatic mac_address_change_in_frame(int peer, bit local_address);
    logic [31:0] status;
    logic [47:0] destination;
    logic [47:0] written;
    logic [MAX_PEERS-1:0] stopped;
    longint      beats;
    longint      late_frames;
    int          idle;
    int          count;
    destination = peers[peer].mac;
    written = local_address ? 48'h0A00_0012_3400 : 48'h0A00_00AB_CD00 + 48'(peer);
    stopped = local_address ? all_peers() : one_peer(peer);
    quiesce_peer(peer, 4000);
    wait_quiet_peer_credits(peer, 4000);

    // A frame of three flits, four beats, fills the output register and skid entries. Once the
    // others are written, the MAC takes four beats, so that the next frame fills the entries and
    // the one after it is taken at that frame's last beat and waits with its first beat.
    mac.tx_ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      single_burst(peer, 3, 0);
    end
    count = 0;
    while (link.forced.size() > 0 || link.m2s_valid) begin
      wait_step(count, 2000, $sformatf("bursts of peer %0d not taken with the MAC held", peer));
    end
    wait_cycles(30);
    mac.tx_ready_high = 4;
    mac.tx_ready_low = 1000000;
    mac.tx_ready_phase = mac.tx_ready_high + mac.tx_ready_low - 1;
    wait_cycles(20);
    for (int p = 0; p < active_peers; p++) begin
      if (stopped[p]) begin
        void'(board.sweep_in_transit(p));
      end
    end
    ring_write(REG_ENABLE, 32'(all_peers() & ~stopped));
    if (local_address) begin
      ring_write(REG_LOCAL_MAC_LOW, written[31:0]);
      ring_write(REG_LOCAL_MAC_HIGH, {16'd0, written[47:32]});
      ring_read(REG_LOCAL_MAC_LOW, status);
    end else begin
      ring_write(peer_register(peer, PEER_MAC_LOW), written[31:0]);
      ring_write(peer_register(peer, PEER_MAC_HIGH), {16'd0, written[47:32]});
      ring_read(peer_register(peer, PEER_MAC_LOW), status);
    end
    if (status != written[31:0]) begin
      board.fail($sformatf("%s reads %h after a write of %h", local_address ? "LOCAL_MAC_LOW" : "PEER_MAC_LOW",
                           status, written[31:0]));
    end

    // Beats 1 to 4 after the release were built before it, so a frame that starts later was built
    // after the write
    mac.tx_ready_high = 0;
    mac.tx_ready_percent = 100;
    beats = 0;
    late_frames = 0;
    idle = 0;
    count = 0;
    while (idle < 40) begin
      wait_step(count, 2000, $sformatf("held frames of peer %0d not completed", peer));
      if (!(mac_tx_valid && mac_tx_ready)) begin
        idle++;
        continue;
      end
      idle = 0;
      beats++;
      if (mac_tx_sop[0] && (local_address || mac_tx_data[15 * 8 +: 3] == 3'(peer))) begin
        if (beats > 4) begin
          late_frames++;
        end
        for (int i = 0; i < 6; i++) begin
          if (!local_address && mac_tx_data[8 * i +: 8] != destination[8 * (5 - i) +: 8]) begin
            board.fail($sformatf("frame to peer %0d taken before the disable leaves with destination byte %0d %h instead of %h",
                                 peer, i, mac_tx_data[8 * i +: 8], destination[8 * (5 - i) +: 8]));
          end
          if (local_address && mac_tx_data[8 * (6 + i) +: 8] != board.local_mac[8 * (5 - i) +: 8]) begin
            board.fail($sformatf("frame taken before the disable leaves with source byte %0d %h instead of %h",
                                 i, mac_tx_data[8 * (6 + i) +: 8], board.local_mac[8 * (5 - i) +: 8]));
          end
        end
      end
    end
    $display("NOTE %0d frames %s started after the fourth beat of the release", late_frames,
             local_address ? "of any peer" : $sformatf("of peer %0d", peer));
    if (late_frames == 0) begin
      board.fail($sformatf("no frame %s waited for its header across the MAC address write",
                           local_address ? "of any peer" : $sformatf("of peer %0d", peer)));
    end

    if (local_address) begin
      ring_write(REG_LOCAL_MAC_LOW, board.local_mac[31:0]);
      ring_write(REG_LOCAL_MAC_HIGH, {16'd0, board.local_mac[47:32]});
    end else begin
      ring_write(peer_register(peer, PEER_MAC_LOW), destination[31:0]);
      ring_write(peer_register(peer, PEER_MAC_HIGH), {16'd0, destination[47:32]});
    end
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(stopped, 6000);
  endtask

  // The peer restarts while the bridge streams frames of one flit to it. Frames taken before the
  // flush carry the sessions and acknowledgment of the old session, and none is taken after it. The
  // restart frame carries a sequence far from the one expected, so an origin taken from it shows
  // as the acknowledgment of every frame sent before the peer's next initialization frame.
  task automatic restart_during_stream(int peer);
    logic [31:0] status;
    logic [31:0] frames;
    logic [7:0]  old_local;
    logic [7:0]  old_remote;
    logic [7:0]  new_local;
    logic [7:0]  new_remote;
    logic [15:0] expected;
    logic [15:0] restart_sequence;
    longint      first_before;
    longint      restart_sent;
    longint      answer_sent;
    int          tracked;
    int          shortest;
    int          longest;
    int          logged;
    int          old_session_frames;
    int          count;
    tunnel_header_t header;
    quiesce_peer(peer, 4000);
    wait_quiet_peer_credits(peer, 4000);
    ring_read(REG_TX_FRAMES, frames);
    counter_total[8] += longint'(frames);
    first_before = sum_peers_first();
    ring_read(peer_register(peer, PEER_STATUS), status);
    old_local = status[15:8];
    old_remote = status[23:16];
    expected = peers[peer].next_sequence;
    restart_sequence = expected + 16'h4000;

    // Frames of one flit queue while the MAC is held
    tracked = link.tracked_percent;
    shortest = link.min_flits[0];
    longest = link.max_flits[0];
    link.tracked_percent = 0;
    link.min_flits[0] = 1;
    link.max_flits[0] = 1;
    mac.tx_ready_percent = 0;
    link.traffic[peer] = 1'b1;
    count = 0;
    while (board.m2s_expected[peer].size() < 20) begin
      wait_step(count, 2000, $sformatf("only %0d bursts of peer %0d taken with the MAC held",
                                       board.m2s_expected[peer].size(), peer));
    end
    link.traffic[peer] = 1'b0;
    while (link.m2s_valid && link.burst.peer == peer) begin
      @(posedge clk);
    end
    link.min_flits[0] = shortest;
    link.max_flits[0] = longest;
    link.tracked_percent = tracked;
    wait_cycles(20);

    // The restart frame meets the stream
    logged = peers[peer].headers_logged.size();
    peers[peer].log_headers = 1'b1;
    mac.tx_ready_percent = 100;
    wait_cycles(4);
    void'(board.sweep_in_transit(peer));
    peers[peer].restart(restart_sequence, 16'(rng.range(0, 65535)));
    restart_sent = peers[peer].init_sent;
    count = 0;
    while (peers[peer].init_sent == restart_sent) begin
      wait_step(count, 100, $sformatf("peer %0d sent no initialization frame after its restart", peer));
    end
    restart_sent = peers[peer].init_sent;
    count = 0;
    while (peers[peer].init_sent == restart_sent) begin
      wait_step(count, 6000, $sformatf("peer %0d sent no answer to the bridge after its restart", peer));
    end
    answer_sent = peers[peer].init_sent;
    wait_running(one_peer(peer), 6000);
    wait_cycles(100);
    peers[peer].log_headers = 1'b0;
    ring_read(peer_register(peer, PEER_STATUS), status);
    new_local = status[15:8];
    new_remote = status[23:16];

    // Every frame before the peer's answer carries the old expected value, and every data or
    // acknowledgment frame the sessions of its own session
    old_session_frames = 0;
    for (int i = logged; i < peers[peer].headers_logged.size(); i++) begin
      header = peers[peer].headers_logged[i];
      if (peers[peer].header_cycles[i] <= answer_sent && header.acknowledgment != expected) begin
        board.fail($sformatf("frame of type %0d to peer %0d at cycle %0d, before the peer's answer to its restart, carries acknowledgment %h instead of %h",
                             header.frame_type, peer, peers[peer].header_cycles[i], header.acknowledgment, expected));
      end
      if (header.frame_type == FRAME_INIT) begin
        continue;
      end
      if (peers[peer].header_cycles[i] <= answer_sent) begin
        if (header.session != old_local || header.echo_session != old_remote) begin
          board.fail($sformatf("frame of type %0d to peer %0d at cycle %0d, before the peer's answer to its restart, carries sessions %h and %h instead of %h and %h",
                               header.frame_type, peer, peers[peer].header_cycles[i], header.session,
                               header.echo_session, old_local, old_remote));
        end
        if (peers[peer].header_cycles[i] > restart_sent) begin
          old_session_frames++;
        end
      end
      else if (header.session != new_local || header.echo_session != new_remote) begin
        board.fail($sformatf("frame of type %0d to peer %0d at cycle %0d carries sessions %h and %h instead of %h and %h",
                             header.frame_type, peer, peers[peer].header_cycles[i], header.session,
                             header.echo_session, new_local, new_remote));
      end
    end
    $display("FIGURE restart_old_session_frames %0d", old_session_frames);

    drain(6000);
    ring_read(REG_TX_FRAMES, frames);
    counter_total[8] += longint'(frames);
    expect_counter("TX_FRAMES over the restart", longint'(frames), sum_peers_first() - first_before);
  endtask

  // Credits that the link layer holds for a disabled peer, spent on bursts of data flits that the
  // bridge discards
  task automatic spend_held_credits(int peer, int limit);
    ctb_m2s_burst made;
    int           flits;
    int           count;
    count = 0;
    while (link.credits[peer] > 0 || link.forced.size() > 0 || link.m2s_valid) begin
      if (link.credits[peer] > 0 && link.forced.size() == 0 && !link.m2s_valid) begin
        flits = (link.credits[peer] < max_flits(board.flit_mode[peer])) ? link.credits[peer] :
                max_flits(board.flit_mode[peer]);
        made = link.make_burst(peer, flits, 0, 0);
        made.discard = 1'b1;
        link.credits[peer] -= flits;
        link.forced.push_back(made);
      end
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("M2S credits of disabled peer %0d not spent after %0d cycles", peer, limit));
      end
    end
  endtask

  // The peer grants more than 1,024 credits at once in its initialization frame and returns none
  // later. The balance is no credit error, and the link layer gets credits up to the 64-beat limit.
  task automatic large_init_balance(int peer, int balance);
    logic [7:0] errors;
    int         size;
    int         count;
    quiesce_peer(peer, 4000);
    void'(board.expect_sweep(peer));
    read_drops(errors);
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
    spend_held_credits(peer, 2000);
    board.m2s_capacity[peer] = balance;
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(peer), 6000);
    size = board.flit_mode[peer] ? 5 : 2;
    count = 0;
    while (!credits_settled(peer) || size * (link.credits[peer] + 3) < CREDIT_RESERVE_BEATS) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        board.fail($sformatf("link layer holds %0d M2S credits of peer %0d %0d cycles after an initialization balance of %0d",
                             link.credits[peer], peer, count, balance));
      end
    end
    read_drops(errors);
    expect_counter($sformatf("DROPS credit errors after an initialization balance of %0d", balance), errors, 0);
  endtask

  // ==========================================================================
  // Flush request in the cycle of a pending flush
  // ==========================================================================

  // The peer restarts while a 13-flit frame of it is held on the MAC and four more wait behind it,
  // so the restart's flush waits for the framer. The peer is then disabled, and the MAC is released
  // the given number of cycles after the ENABLE write starts.
  task automatic flush_meets_disable(int peer, int offset);
    bit written;
    int count;
    quiesce_peer(peer, 4000);
    wait_quiet_peer_credits(peer, 4000);
    single_burst(peer, 13, 0);
    hold_mac_in_frame(peer, 13, 2000);
    for (int i = 0; i < 4; i++) begin
      single_burst(peer, 13, 0);
    end
    count = 0;
    while (link.forced.size() > 0 || (link.m2s_valid && link.burst.peer == peer)) begin
      wait_step(count, 2000, $sformatf("bursts of peer %0d not taken with the MAC held", peer));
    end
    wait_cycles(50);
    void'(board.sweep_in_transit(peer));
    peers[peer].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)), 1'b0);
    count = 0;
    while (peers[peer].init_due || !mac.idle()) begin
      wait_step(count, 400, $sformatf("initialization frame of peer %0d not sent", peer));
    end
    wait_cycles(40);
    @(posedge ring_clk);
    @(posedge clk);
    written = 1'b0;
    fork
      begin
        ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(peer)));
        written = 1'b1;
      end
    join_none
    wait_cycles(offset);
    mac.tx_ready_percent = 100;
    wait (written);
    wait_cycles(300);
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(peer), 6000);
  endtask

  // At the bench's ring and MAC timing, releases 81 to 87 cycles after the write start bring the
  // disable's flush request into the cycle in which the restart's flush is done. A page freed twice
  // shows at the ports once every peer fills the pool, as more frame beats held by the peers than
  // the pool's 256 pages of 4 beats.
  task automatic flush_meet_sweep();
    int idle;
    int count;
    int beats;
    for (int offset = 81; offset <= 87; offset++) begin
      flush_meets_disable(0, offset);
    end
    start_traffic(all_peers());
    wait_cycles(500);

    // Every peer falls silent and fills the pool until the bridge holds back its credits
    for (int p = 0; p < active_peers; p++) begin
      set_page_cap(p, 256);
    end
    for (int p = 0; p < active_peers; p++) begin
      peers[p].mute = 1'b1;
    end
    idle = 0;
    count = 0;
    while (idle < 200) begin
      idle = cxl_m2s_valid ? 0 : idle + 1;
      wait_step(count, 10000, "M2S stream did not stop for lack of credits");
    end
    beats = 0;
    for (int p = 0; p < active_peers; p++) begin
      beats += peers[p].held_beats();
    end
    $display("FIGURE flush_meet_beats_held %0d", beats);
    if (beats > 4 * 256) begin
      board.fail($sformatf("replay pool holds %0d beats of frames, more than its 256 pages of 4 beats", beats));
    end
    for (int p = 0; p < active_peers; p++) begin
      peers[p].mute = 1'b0;
    end
    for (int p = 0; p < active_peers; p++) begin
      set_page_cap(p, 128);
    end
    wait_progress(all_peers(), 4000, "flush request in the cycle of a pending flush");
  endtask

  task automatic test_protocol();
    logic [31:0]   status_before;
    logic [31:0]   status_after;
    longint        acks;
    int            count;
    int            last;
    int            swept;
    ctb_peer_frame stored;
    ctb_rx_frame   frame;
    plan_checks('{"flush_meets_disable", "repeated_init_ignored", "reset_same_session", "lost_credit_update_m2s",
                  "lost_credit_update_s2m", "balance_of_pending_flits", "acknowledged_frame_read",
                  "flush_before_frame_end", "up_on_data_frame", "one_accept_decision", "nak_once_per_expected_value",
                  "flit_mode_change_in_frame", "peer_mac_change_in_frame", "local_mac_change_in_frame",
                  "restart_during_stream", "restart_frame_not_origin", "large_init_balance",
                  "credits_at_rest"});
    watchdog_cycles = 90000;
    mac.rx_enable = 1'b1;
    power_up();
    set_modes(8'hAA);
    last = active_peers - 1;
    for (int p = 0; p < active_peers; p++) begin
      board.m2s_capacity[p] = board.flit_mode[p] ? 200 : 400;
    end
    configure(2048, all_peers());
    wait_running(all_peers(), 5000);

    // Flush request of a disable in the cycle of the restart's pending flush
    flush_meet_sweep();
    check_passed("flush_meets_disable");
    start_traffic(all_peers());
    wait_cycles(1000);

    // Repeated initialization frame of the current sessions: answered by an acknowledgment, no new origin
    quiesce_peer(0, 4000);
    ring_read(peer_register(0, PEER_STATUS), status_before);
    acks = peers[0].acks_received;
    mac.injected.push_back(peers[0].control_frame(FRAME_INIT, 1'b0));
    count = 0;
    while (peers[0].acks_received == acks) begin
      @(posedge clk);
      count++;
      if (count > 400) begin
        board.fail("repeated initialization frame not answered by an acknowledgment within 400 cycles");
      end
    end
    ring_read(peer_register(0, PEER_STATUS), status_after);
    if (status_after != status_before) begin
      board.fail($sformatf("PEER_STATUS %h became %h after a repeated initialization frame", status_before,
                           status_after));
    end
    start_traffic(one_peer(0));
    wait_progress(all_peers(), 4000, "repeated initialization frame");
    check_passed("repeated_init_ignored");

    // Peer reset that keeps its session number and forgets the bridge's (echo 0)
    peers[last].hold_responses = 1'b1;
    wait_cycles(300);
    quiesce_peer(last, 4000);
    ring_read(peer_register(last, PEER_STATUS), status_before);
    swept = board.expect_sweep(last);
    $display("FIGURE same_session_swept_requests %0d", swept);
    peers[last].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)), 1'b1);
    wait_until_cmperr_done(6000, "peer reset with the same session");
    wait_running(one_peer(last), 6000);
    ring_read(peer_register(last, PEER_STATUS), status_after);
    if (local_session(status_after) == local_session(status_before)) begin
      board.fail($sformatf("local session of peer %0d stayed %h after the peer reset with the same session", last,
                           local_session(status_after)));
    end
    start_traffic(one_peer(last));
    wait_progress(all_peers(), 4000, "peer reset with the same session");
    check_passed("reset_same_session");

    // M2S credit update lost: the peer repeats its acknowledgment when idle
    quiesce_peer(0, 4000);
    wait_quiet_peer_credits(0, 4000);
    peers[0].drop_own_acks = 1;
    single_burst(0, 2, 0);
    count = 0;
    while (!credits_settled(0) || peers[0].drop_own_acks > 0) begin
      @(posedge clk);
      count++;
      if (count > peers[0].retry_timeout + 1000) begin
        board.fail($sformatf("M2S credits of peer 0 not back %0d cycles after a lost credit update (%0d of %0d)",
                             count, link.credits[0], board.m2s_capacity[0]));
      end
    end
    $display("FIGURE lost_m2s_update_cycles %0d", count);
    check_passed("lost_credit_update_m2s");

    // S2M credit update lost: the bridge repeats its acknowledgment when idle
    peers[0].min_flits = 2;
    peers[0].max_flits = 2;
    peers[0].filler = 1'b1;
    stored = peers[0].new_data_frame();
    peers[0].filler = 1'b0;
    peers[0].min_flits = 8;
    peers[0].max_flits = 16;
    frame = peers[0].data_frame(stored);
    mac.injected.push_back(frame);
    count = 0;
    while (!stored.expected.delivered || link.return_pending[0] > 0 || peers[0].unacked.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > 3000) begin
        board.fail("frame of peer 0 for the lost S2M update not delivered");
      end
    end
    peers[0].drop_acks = 1;
    count = 0;
    while (peers[0].s2m_credits != board.s2m_capacity[0] || peers[0].drop_acks > 0) begin
      @(posedge clk);
      count++;
      if (count > 2048 + 1000) begin
        board.fail($sformatf("S2M credits of peer 0 not back %0d cycles after a lost credit update (%0d of %0d)",
                             count, peers[0].s2m_credits, board.s2m_capacity[0]));
      end
    end
    $display("FIGURE lost_s2m_update_cycles %0d", count);
    check_passed("lost_credit_update_s2m");

    // Initialization balance while accepted flits wait for the west port
    quiesce_peer(last, 4000);
    link.s2m_ready_percent = 0;
    for (int i = 0; i < 3; i++) begin
      peers[last].min_flits = 1;
      peers[last].max_flits = 1;
      peers[last].filler = 1'b1;
      stored = peers[last].new_data_frame();
      peers[last].filler = 1'b0;
      if (stored != null) begin
        mac.injected.push_back(peers[last].data_frame(stored));
      end
    end
    peers[last].min_flits = (max_flits(board.flit_mode[last]) + 1) / 2;
    peers[last].max_flits = max_flits(board.flit_mode[last]);
    wait_cycles(400);
    swept = board.expect_sweep(last);
    ring_write(REG_ENABLE, 32'(all_peers() & ~one_peer(last)));
    ring_write(REG_ENABLE, 32'(all_peers()));
    wait_running(one_peer(last), 6000);
    link.s2m_ready_percent = 100;
    wait_until_cmperr_done(4000, "disable with flits waiting for the west port");
    peers[last].hold_responses = 1'b0;
    start_traffic(one_peer(last));
    wait_progress(one_peer(last), 4000, "enable with flits waiting for the west port");
    check_passed("balance_of_pending_flits");

    // Acknowledgment of the frame that the framer is sending again, pool nearly empty
    start_traffic(all_peers());
    disable_during_send(0, 1'b1);
    wait_progress(all_peers(), 6000, "acknowledgment of the frame being sent");
    check_passed("acknowledged_frame_read");

    // Disable of the peer whose frame the framer is sending, pool nearly empty
    disable_during_send(0, 1'b0);
    wait_progress(all_peers(), 6000, "disable during a frame");
    check_passed("flush_before_frame_end");

    // A data frame that moves an Initializing bridge to Up is accepted
    up_on_data_frame(last);
    check_passed("up_on_data_frame");

    // One accept decision for a frame that can move an Initializing peer to Up
    one_accept_decision(last);
    check_passed("one_accept_decision");
    drain(8000);

    // A NAK goes out at most once, and only for the expected value that it was asked for
    nak_once_per_expected_value(0);
    check_passed("nak_once_per_expected_value");

    // A flit mode write of a disabled peer whose frame the MAC still holds
    flit_mode_change_in_frame(0);
    check_passed("flit_mode_change_in_frame");

    // MAC address writes of disabled peers whose frames the framer still holds
    mac_address_change_in_frame(0, 1'b0);
    check_passed("peer_mac_change_in_frame");
    mac_address_change_in_frame(0, 1'b1);
    check_passed("local_mac_change_in_frame");

    // Peer restart while frames stream to it
    restart_during_stream(0);
    check_passed("restart_during_stream");
    check_passed("restart_frame_not_origin");

    // Initialization balances above 1,024
    large_init_balance(0, 1025);
    large_init_balance(0, 2000);
    check_passed("large_init_balance");

    drain(8000);
    check_credits(all_peers(), "protocol");
    finish_pass();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : sequencer
    logic [63:0] seed_value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    seed_value = 64'(seed) * 64'h0000_0100_0000_01B3;
    rng = new(seed_value ^ 64'h1111);
    pt_random = new(seed_value ^ 64'h2222);
    board = new();
    link = new(board, seed_value ^ 64'h3333);
    mac = new(board, seed_value ^ 64'h4444);
    for (int p = 0; p < MAX_PEERS; p++) begin
      peers[p] = new(p, 1'b0, board, seed_value ^ (64'h5555 + 64'(p)));
      mac.peers[p] = peers[p];
    end
    for (int i = 0; i < 16; i++) begin
      counter_total[i] = 0;
    end
    ring_phase_ns = real'(rng.range(1, 99)) / 10.0;
    drive_delay_ns = clk_period_ns / 10.0;
    reset_core_cycles = int'($ceil(real'(RESET_RING_CYCLES) * RING_PERIOD_NS / clk_period_ns));
    $display("BENCH test %s seed %0d clk %0.3f ns ring_clk %0.1f ns phase %0.1f ns", test_name, seed,
             clk_period_ns, RING_PERIOD_NS, ring_phase_ns);

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "reset_traffic": test_reset_traffic();
      "disable":      test_disable();
      "rx_errors":    test_rx_errors();
      "replay":       test_replay();
      "tracker":      test_tracker();
      "long_rtt":     test_long_rtt();
      "rx_flood":     test_rx_flood();
      "latency":      test_latency();
      "stalls":       test_stalls();
      "protocol":     test_protocol();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
  end

endmodule
