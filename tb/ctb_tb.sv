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
  localparam int          CREDIT_START_DELAY = 16;
  localparam logic [31:0] ID_VALUE           = 32'h4354_4201;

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
  logic [PEERS-1:0]   cxl_m2s_credit;
  logic               cxl_s2m_valid;
  logic               cxl_s2m_ready = 1'b0;
  logic [511:0]       cxl_s2m_data;
  logic [2:0]         cxl_s2m_peer;
  logic               cxl_s2m_last;
  logic [PEERS-1:0]   cxl_s2m_credit = '0;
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
  real            ring_phase_ns = 0.0;
  longint         watchdog_cycles = 100000;
  int             reset_core_cycles = 40;

  ctb_scoreboard  board;
  ctb_link_layer  link;
  ctb_mac         mac;
  ctb_peer        peers [PEERS];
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
  longint         core_resets = 0;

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

  // Ring
  logic [5:0]     ring_node = 6'd63;
  ctb_ring_packet ring_current;
  ctb_ring_packet ring_received[$];
  ctb_ring_packet ring_stray[$];
  longint         ring_request_end_cycle = 0;
  logic [7:0]     ring_rst_history = 8'hFF;
  longint         ring_cycle = 0;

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
    logic [PEERS-1:0] credit;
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
      pt_in <= pass_value;

      // Ports idle while the core is in reset
      rst_history = {rst_history[6:0], rst_n};
      if (rst_history[4:1] == 4'b0000) begin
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
      rst_n <= !reset_next;
      if (core_reset_with_ring) begin
        ring_rst_core_n <= !reset_next;
      end
      if (!reset_next && !core_reset_with_ring) begin
        ring_rst_core_n <= 1'b1;
      end
      if (reset_next) begin
        since_release = 0;
      end
      else if (since_release < 1000) begin
        since_release++;
      end

      // West port
      link.m2s_edge(cxl_m2s_ready, cxl_m2s_credit, reset_next, valid, data, peer, last);
      cxl_m2s_valid <= valid;
      cxl_m2s_data <= data;
      cxl_m2s_peer <= peer;
      cxl_m2s_last <= last;
      link.s2m_edge(cxl_s2m_valid, cxl_s2m_data, cxl_s2m_peer, cxl_s2m_last, reset_next,
                    reset_next || since_release < CREDIT_START_DELAY, ready, credit);
      cxl_s2m_ready <= ready;
      cxl_s2m_credit <= credit;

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
      mac_tx_ready <= ready;
      mac.rx_edge(reset_next, valid, data, sop, eop, empty, error, probe);
      mac_rx_valid <= valid;
      mac_rx_data <= data;
      mac_rx_sop <= sop;
      mac_rx_eop <= eop;
      mac_rx_empty <= empty;
      mac_rx_error <= error;
      probe_end <= probe;
    end
  end

  // ==========================================================================
  // Ring clock process
  // ==========================================================================

  always @(posedge ring_clk) begin : ring_process
    ring_cycle++;
    ring_rst_history = {ring_rst_history[6:0], ring_rst_n};
    if (ring_rst_history[4:1] == 4'b0000 && ring_out_valid !== 1'b0) begin
      board.fail("ring_out_valid high during a ring reset");
    end

    // Packets leaving the node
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
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  task automatic ring_send(input logic [7:0] first, input logic [7:0] address, input logic [31:0] value,
                           input bit immediate);
    logic [7:0] bytes [7];
    bytes[0] = first;
    bytes[1] = address;
    bytes[2] = value[7:0];
    bytes[3] = value[15:8];
    bytes[4] = value[23:16];
    bytes[5] = value[31:24];
    bytes[6] = 8'd0;
    for (int i = 0; i < 7; i++) begin
      if (i > 0 || !immediate) begin
        @(posedge ring_clk);
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[i];
      if (i == 6) begin
        ring_request_end_cycle = board.cycle;
      end
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'd0;
  endtask

  // Status 0 done, 1 error, -1 no response
  task automatic ring_access(input int kind, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] result, output int status, input int timeout,
                             input bit immediate);
    ctb_ring_packet packet;
    ring_send({2'(kind), ring_node}, address, value, immediate);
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

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    int status;
    ring_access(RING_READ, address, '0, result, status, 80, 1'b0);
    if (status != 0) begin
      board.fail($sformatf("ring read of address %h ended with status %0d", address, status));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    int          status;
    ring_access(RING_WRITE, address, value, result, status, 80, 1'b0);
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
    ring_send({2'(RING_ENUMERATE), 6'd0}, 8'd0, '0, 1'b0);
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
    ring_send({2'(RING_READ), 6'd9}, 8'h21, 32'h1234_5678, 1'b0);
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

  task automatic core_reset(bit with_ring);
    @(posedge clk);
    core_reset_request_ring = with_ring;
    core_reset_request = reset_core_cycles;
    @(posedge clk);
    while (core_reset_left > 0 || core_reset_request > 0) begin
      @(posedge clk);
    end
  endtask

  // Ring reset of the minimum length; an access may start in the first cycle after it
  task automatic ring_reset(bit access_after, output int status);
    logic [31:0] result;
    @(posedge ring_clk);
    ring_rst_ring_n <= 1'b0;
    ring_in_valid <= 1'b0;
    repeat (RESET_RING_CYCLES) begin
      @(posedge ring_clk);
    end
    ring_rst_ring_n <= 1'b1;
    ring_node = 6'd63;
    status = -1;
    if (access_after) begin
      ring_access(RING_READ, REG_ID, '0, result, status, 60, 1'b1);
      if (status == 0 && result != ID_VALUE) begin
        board.fail($sformatf("ID read in the first cycle after a ring reset returned %h", result));
      end
    end
  endtask

  function automatic void set_modes(logic mode0, logic mode1, logic mode2, logic mode3);
    board.flit_mode[0] = mode0;
    board.flit_mode[1] = mode1;
    board.flit_mode[2] = mode2;
    board.flit_mode[3] = mode3;
    for (int p = 0; p < PEERS; p++) begin
      peers[p].flit_mode = board.flit_mode[p];
      peers[p].max_flits = max_flits(board.flit_mode[p]);
      peers[p].min_flits = (peers[p].max_flits + 1) / 2;
      board.m2s_capacity[p] = board.flit_mode[p] ? 64 : 256;
    end
  endfunction

  // Registers lost in a core reset, then the enables
  task automatic configure(int retry_timeout, logic [PEERS-1:0] enables);
    for (int p = 0; p < PEERS; p++) begin
      peers[p].up_wait = retry_timeout + 400;
    end
    ring_write(REG_QUIET_TIME, 32'd1);
    for (int p = 0; p < PEERS; p++) begin
      if (board.flit_mode[p]) begin
        ring_write(peer_register(p, PEER_CONFIG), 32'h0040_1001);
      end
      if (retry_timeout != 2048) begin
        ring_write(peer_register(p, PEER_RETRY_TIMEOUT), 32'(retry_timeout));
      end
    end
    ring_write(REG_ENABLE, 32'(enables));
  endtask

  task automatic power_up();
    core_reset_request_ring = 1'b1;
    core_reset_request = reset_core_cycles;
    @(posedge clk);
    while (core_reset_left > 0 || core_reset_request > 0) begin
      @(posedge clk);
    end
    ring_rst_ring_n <= 1'b1;
    wait_cycles(20);
    ring_enumerate();
  endtask

  task automatic wait_running(logic [PEERS-1:0] mask, int limit);
    int  count;
    bit  running;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      running = 1'b1;
      for (int p = 0; p < PEERS; p++) begin
        if (mask[p] && peers[p].state != PEER_RUNNING) begin
          running = 1'b0;
        end
      end
      if (count > limit) begin
        board.fail($sformatf("peers %b not up after %0d cycles (states %0d %0d %0d %0d)", mask, limit,
                             peers[0].state, peers[1].state, peers[2].state, peers[3].state));
      end
    end while (!running);
  endtask

  function automatic bit everything_quiet();
    if (link.m2s_valid || link.forced.size() > 0 || link.s2m_in_burst || !mac.idle()) begin
      return 1'b0;
    end
    for (int p = 0; p < PEERS; p++) begin
      if (!board.quiet(p) || !peers[p].settled() || link.return_pending[p] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string pending_summary();
    string text;
    text = "";
    for (int p = 0; p < PEERS; p++) begin
      text = {text, $sformatf(" peer %0d: bursts %0d frames %0d cmperr %0d unacked %0d responses %0d state %0d;",
                              p, board.m2s_expected[p].size(), board.west_expected[p].size(),
                              board.cmperr_owed[p], peers[p].unacked.size(), peers[p].pending.size(),
                              peers[p].state)};
    end
    return text;
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < PEERS; p++) begin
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

  // Burst with credits, outside the random traffic
  function automatic void single_burst(int peer, int flits, int tracked_percent);
    ctb_m2s_burst made;
    made = link.make_burst(peer, flits, tracked_percent, 0);
    link.credits[peer] -= flits;
    board.m2s_in_flight[peer] += flits;
    link.forced.push_back(made);
  endfunction

  // No credit lost or doubled once everything has settled
  task automatic check_credits(logic [PEERS-1:0] mask, string what);
    int  count;
    bit  settled;
    for (int p = 0; p < PEERS; p++) begin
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
      for (int p = 0; p < PEERS; p++) begin
        if (mask[p] && (link.credits[p] != board.m2s_capacity[p] || peers[p].s2m_credits != board.s2m_capacity[p])) begin
          settled = 1'b0;
        end
      end
    end while (!settled && count < 3000);
    for (int p = 0; p < PEERS; p++) begin
      if (mask[p] && link.credits[p] != board.m2s_capacity[p]) begin
        board.fail($sformatf("%s: link layer holds %0d M2S credits of peer %0d, the peer granted %0d",
                             what, link.credits[p], p, board.m2s_capacity[p]));
      end
      if (mask[p] && peers[p].s2m_credits != board.s2m_capacity[p]) begin
        board.fail($sformatf("%s: peer %0d holds %0d S2M credits, the link layer granted %0d",
                             what, p, peers[p].s2m_credits, board.s2m_capacity[p]));
      end
    end
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int a = 8; a < 16; a++) begin
      ring_read(8'(a), value);
      if (a == int'(REG_DROPS)) begin
        drops_null += longint'(value[15:0]);
        drops_credit += longint'(value[23:16]);
        drops_m2s += longint'(value[31:24]);
      end
      else begin
        counter_total[a] += longint'(value);
      end
    end
  endtask

  function automatic longint sum_peers_first();
    longint total;
    total = 0;
    for (int p = 0; p < PEERS; p++) begin
      total += peers[p].first_transmissions;
    end
    return total;
  endfunction

  function automatic longint sum_peers_replays();
    longint total;
    total = 0;
    for (int p = 0; p < PEERS; p++) begin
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
    for (int p = 0; p < PEERS; p++) begin
      $display("SUMMARY peer %0d mode %0d: accepted %0d, first %0d, replays %0d, duplicates %0d, gaps %0d, NAKs sent %0d, NAKs received %0d, timeouts %0d, stale %0d, frames sent %0d",
               p, board.flit_mode[p], peers[p].frames_accepted, peers[p].first_transmissions,
               peers[p].replays_received, peers[p].duplicates, peers[p].gaps, peers[p].naks_sent,
               peers[p].naks_received, peers[p].timeouts, peers[p].stale_frames, peers[p].frames_sent);
    end
  endfunction

  task automatic finish_pass();
    if (pt_cycles_checked < 100) begin
      board.fail("pass-through checked in fewer than 100 cycles");
    end
    print_summary();
    $display("FIGURE cycles %0d", board.cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic start_traffic(logic [PEERS-1:0] mask);
    for (int p = 0; p < PEERS; p++) begin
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
        board.fail($sformatf("%s: %0d CmpErr completions missing after %0d cycles", what,
                             board.cmperr_pending(), limit));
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

  task automatic wait_delivered(int peer, int limit, string what);
    int count;
    count = 0;
    while (board.west_expected[peer].size() > 0 || peers[peer].pending.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail($sformatf("%s: frames of peer %0d not delivered after %0d cycles", what, peer, limit));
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
    window = 10000;
    watchdog_cycles = 40000;
    set_modes(1'b0, 1'b0, 1'b1, 1'b1);
    mac.rx_enable = 1'b1;
    power_up();
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);

    // Sustained traffic in both directions
    start_traffic(4'hF);
    wait_cycles(1500);
    mac.window_start = board.cycle;
    mac.window_end = board.cycle + window;
    wait_cycles(int'(window));
    drain(6000);
    check_credits(4'hF, "workload");

    tx_figure = mac.window_tx_beats * 1000 / window;
    rx_figure = mac.window_rx_beats() * 1000 / window;
    $display("FIGURE tx_beats_per_kcycle %0d", tx_figure);
    $display("FIGURE rx_beats_per_kcycle %0d", rx_figure);
    $display("FIGURE untracked_requests %0d", link.untracked_sent);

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
    for (int p = 0; p < PEERS; p++) begin
      ring_expect(peer_register(p, PEER_SEQUENCE), 32'hFFFF_FFFF,
                  {peers[p].next_sequence, peers[p].bridge_next}, "sequence status");
      ring_expect(peer_register(p, PEER_STATUS), 32'h00FF_FF03,
                  {8'd0, peers[p].session, peers[p].remote_session, 8'd3}, "peer status");
    end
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
    ctb_ring_packet packet;

    do begin
      value = 32'(rng.range(0, 255));
    end while (value[7:0] == ack_delay_known || value == 32'd32);
    ring_received.delete();
    ring_stray.delete();
    ring_request_end_cycle = -1;
    first_status = -1;

    // Write, and a reset at the offset after its last request byte
    fork
      ring_send({2'(RING_WRITE), ring_node}, REG_ACK_DELAY, value, 1'b0);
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
            @(posedge ring_clk);
            ring_access(RING_READ, REG_ID, '0, result, first_status, 60, 1'b1);
            if (first_status == 0 && result != ID_VALUE) begin
              board.fail($sformatf("ID read in the first cycle after both resets returned %h", result));
            end
          end
        end
      end
    join

    // Response of the write, if any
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

  task automatic test_resets();
    logic [31:0]    result;
    int             status;
    int             transfer_cycles;
    int             sweeps;
    ctb_ring_packet packet;
    watchdog_cycles = 400000;
    power_up();

    // Reset values
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "reset value");
    ring_expect(REG_ENABLE, 32'hFFFF_FFFF, 32'd0, "reset value");
    ring_expect(REG_QUIET_TIME, 32'hFFFF_FFFF, 32'd4, "reset value");
    ring_expect(REG_ACK_DELAY, 32'hFFFF_FFFF, 32'd32, "reset value");
    ring_expect(REG_LOCAL_MAC_LOW, 32'hFFFF_FFFF, 32'd0, "reset value");
    ring_expect(REG_LOCAL_MAC_HIGH, 32'hFFFF_FFFF, 32'h200, "reset value");
    ring_expect(peer_register(0, PEER_CONFIG), 32'hFFFF_FFFF, 32'h0040_1000, "reset value");
    ring_expect(peer_register(3, PEER_MAC_LOW), 32'hFFFF_FFFF, 32'h103, "reset value");
    ring_expect(peer_register(2, PEER_MAC_HIGH), 32'hFFFF_FFFF, 32'h200, "reset value");
    ring_expect(peer_register(1, PEER_RETRY_TIMEOUT), 32'hFFFF_FFFF, 32'd2048, "reset value");
    ring_expect(peer_register(3, PEER_PAGE_CAP), 32'hFFFF_FFFF, 32'd128, "reset value");
    ring_expect(peer_register(0, PEER_STATUS), 32'hFFFF_FFFF, 32'd0, "reset value");

    // Writes to read-only and unused addresses
    ring_access(RING_WRITE, REG_ID, 32'h1, result, status, 80, 1'b0);
    if (status != 1) begin
      board.fail($sformatf("write of ID ended with status %0d", status));
    end
    ring_access(RING_WRITE, 8'h06, 32'h1, result, status, 80, 1'b0);
    if (status != 1) begin
      board.fail($sformatf("write of unused address 0x06 ended with status %0d", status));
    end
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    ring_write(REG_ACK_DELAY, 32'hFFFF_FF55);
    ring_expect(REG_ACK_DELAY, 32'hFFFF_FFFF, 32'h55, "unused bits");
    ring_pass_check();

    // Length of one transfer between the clocks
    ring_received.delete();
    ring_write(REG_ACK_DELAY, 32'h20);
    ack_delay_known = 8'h20;
    ring_request_end_cycle = -1;
    ring_received.delete();
    fork
      ring_send({2'(RING_READ), ring_node}, REG_ACK_DELAY, '0, 1'b0);
    join
    while (ring_received.size() == 0) begin
      @(posedge ring_clk);
    end
    packet = ring_received.pop_front();
    transfer_cycles = int'(packet.start_cycle - ring_request_end_cycle);
    $display("FIGURE ring_transfer_cycles %0d", transfer_cycles);

    // Minimum-length resets in every cycle of a write transfer
    sweeps = 0;
    for (int offset = 0; offset <= transfer_cycles + 10; offset++) begin
      sweep_iteration(0, offset);
      sweeps++;
    end
    for (int offset = 0; offset <= transfer_cycles / 10 + 2; offset++) begin
      sweep_iteration(1, offset);
      sweeps++;
    end
    for (int offset = 0; offset <= transfer_cycles + 10; offset += 2) begin
      sweep_iteration(2, offset);
      sweeps++;
    end
    $display("FIGURE reset_sweep_points %0d", sweeps);

    // The ring and the core still work
    ring_enumerate();
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after the sweep");
    ring_write(REG_QUIET_TIME, 32'd7);
    ring_expect(REG_QUIET_TIME, 32'hFFFF_FFFF, 32'd7, "after the sweep");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: reset_traffic
  // ==========================================================================

  task automatic test_reset_traffic();
    ctb_rx_frame stale;
    ctb_rx_frame copy;
    int          old_tag;
    int          status;
    logic [31:0] result;
    watchdog_cycles = 60000;
    set_modes(1'b0, 1'b1, 1'b0, 1'b1);
    mac.rx_enable = 1'b1;
    power_up();
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);
    start_traffic(4'hF);
    wait_cycles(2500);

    // A frame in flight at the reset, and a tag of the old session
    stale = peers[2].stale_frame(peers[2].next_sequence - 16'd1, peers[2].remote_session, 9'd7);
    old_tag = board.find_tag(1, TAG_OUTSTANDING);
    if (old_tag < 0) begin
      old_tag = 5;
    end

    // Core reset alone in mid-traffic, with an M2S burst and a frame in its first cycle after
    first_access_peer = 0;
    first_access_frame = stale;
    first_access_armed = 1'b1;
    for (int p = 0; p < PEERS; p++) begin
      link.traffic[p] = 1'b0;
    end
    core_reset(1'b0);
    ring_expect(REG_ENABLE, 32'hFFFF_FFFF, 32'd0, "ENABLE after a core reset");
    ring_expect(peer_register(1, PEER_CONFIG), 32'hFFFF_FFFF, 32'h0040_1000, "PEER_CONFIG after a core reset");
    wait_until_cmperr_done(3000, "burst in the first cycle after the core reset");

    // The peers kept their state; the frame of the old session stays dropped
    copy = new();
    copy.bytes = stale.bytes;
    copy.peer = 2;
    mac.injected.push_back(copy);
    configure(2048, 4'hF);
    wait_running(4'hF, 6000);
    copy = new();
    copy.bytes = stale.bytes;
    copy.peer = 2;
    mac.injected.push_back(copy);

    // A completion with a tag of the old session
    peers[1].inject_completion(9'(old_tag));
    wait_delivered(1, 3000, "late completion after the core reset");
    if (board.null_flits_delivered < 1) begin
      board.fail("late completion after the core reset was not replaced by a null flit");
    end

    // Traffic again, with a credit count that jumps
    start_traffic(4'hF);
    wait_cycles(1500);
    mac.injected.push_back(peers[3].credit_error_frame(3000));
    wait_cycles(1000);

    // Ring reset alone in mid-traffic, with an access in its first cycle after
    ring_reset(1'b1, status);
    $display("NOTE first ring access after the ring reset ended with status %0d", status);
    ring_enumerate();
    ring_expect(REG_ENABLE, 32'hFFFF_FFFF, 32'hF, "ENABLE after a ring reset");
    ring_expect(peer_register(1, PEER_CONFIG), 32'hFFFF_FFFF, 32'h0040_1001, "PEER_CONFIG after a ring reset");
    wait_cycles(1500);

    drain(8000);
    check_credits(4'hF, "reset_traffic");
    read_counters();
    expect_counter("DROPS responses", drops_null, board.null_flits_delivered);
    expect_counter("DROPS credit errors", drops_credit, 1);
    expect_counter("DROPS M2S bursts", drops_m2s, 1);
    if (counter_total[14] < 1) begin
      board.fail("frames of the old session were not counted as sequence drops");
    end
    finish_pass();
  endtask

  // ==========================================================================
  // Run: disable
  // ==========================================================================

  task automatic test_disable();
    ctb_rx_frame stale;
    int          swept_tag;
    int          other_tag;
    int          swept;
    watchdog_cycles = 60000;
    set_modes(1'b0, 1'b1, 1'b0, 1'b1);
    mac.rx_enable = 1'b1;
    power_up();
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);
    start_traffic(4'hF);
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
    ring_write(REG_ENABLE, 32'hD);
    ring_expect(peer_register(1, PEER_STATUS), 32'h3, 32'd0, "link state after the disable");
    link.force_burst(1, 3, 100);
    wait_until_cmperr_done(4000, "disable of peer 1");

    // Enabled again: new session, old frames and tags refused
    ring_write(REG_ENABLE, 32'hF);
    wait_running(4'h2, 4000);
    mac.injected.push_back(stale);
    peers[1].inject_completion(9'(swept_tag));
    wait_delivered(1, 3000, "completion with a swept tag");

    // Completion that names a tag of another peer
    peers[0].hold_responses = 1'b1;
    wait_for_outstanding(0, 3000);
    other_tag = board.find_tag(0, TAG_OUTSTANDING);
    peers[2].inject_completion(9'(other_tag));
    wait_delivered(2, 3000, "completion with a tag of peer 0");
    peers[0].release_responses();
    if (board.null_flits_delivered < 2) begin
      board.fail("refused completions were not replaced by null flits");
    end
    ring_expect(peer_register(1, PEER_STATUS), 32'h00FF_FF03,
                {8'd0, peers[1].session, peers[1].remote_session, 8'd3}, "peer status after the enable");
    start_traffic(4'h2);
    wait_cycles(1000);

    // Peer 3 disabled while its frames are on their way
    peers[3].hold_responses = 1'b1;
    while (board.responses_in_flight(3)) begin
      @(posedge clk);
    end
    link.traffic[3] = 1'b0;
    while (link.m2s_valid && link.burst.peer == 3) begin
      @(posedge clk);
    end
    swept = board.sweep_in_transit(3);
    $display("FIGURE disable_in_transit_requests %0d", swept);
    ring_write(REG_ENABLE, 32'h7);
    wait_until_cmperr_done(4000, "disable of peer 3 during a transmission");
    peers[3].filler = 1'b0;
    ring_write(REG_ENABLE, 32'hF);
    wait_running(4'h8, 4000);
    start_traffic(4'h8);
    wait_cycles(800);

    // Remote reset of peer 2 alone
    peers[2].hold_responses = 1'b1;
    wait_cycles(300);
    quiesce_peer(2, 4000);
    swept = board.expect_sweep(2);
    $display("FIGURE peer_reset_swept_requests %0d", swept);
    peers[2].restart(16'(rng.range(0, 65535)), 16'(rng.range(0, 65535)));
    wait_until_cmperr_done(6000, "remote reset of peer 2");
    wait_running(4'h4, 6000);
    start_traffic(4'h4);
    wait_cycles(1500);

    drain(8000);
    check_credits(4'hF, "disable");
    read_counters();
    expect_counter("DROPS responses", drops_null, board.null_flits_delivered);
    expect_counter("DROPS M2S bursts", drops_m2s, 1);
    expect_counter("DROPS credit errors", drops_credit, 0);
    if (counter_total[14] < 1) begin
      board.fail("frame of the old session was not counted as a sequence drop");
    end
    finish_pass();
  endtask

  // ==========================================================================
  // Run: rx_errors
  // ==========================================================================

  function automatic ctb_rx_frame foreign_frame(int kind);
    ctb_rx_frame frame;
    frame = peers[0].stale_frame(16'd0, 8'd0, 9'd0);
    case (kind)
      0: frame.bytes[5] = frame.bytes[5] ^ 8'h01;
      1: frame.bytes[13] = 8'h00;
      2: frame.bytes[15] = 8'h05;
      3: frame.bytes[14] = {frame.bytes[14][7:4], 4'h3};
      4: frame.bytes[16] = 8'h02;
      default: void'(frame.bytes.pop_back());
    endcase
    frame.expected = null;
    frame.data = 1'b0;
    return frame;
  endfunction

  task automatic test_rx_errors();
    watchdog_cycles = 60000;
    set_modes(1'b0, 1'b0, 1'b1, 1'b1);
    mac.rx_enable = 1'b1;
    power_up();
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);
    link.idle_percent = 40;
    link.s2m_ready_percent = 90;
    for (int p = 0; p < PEERS; p++) begin
      peers[p].retry_timeout = 1500;
    end
    start_traffic(4'hF);
    wait_cycles(500);

    // Bad frames, each starting in the end beat of a good frame
    for (int round = 0; round < 4; round++) begin
      mac.bad_pending += 2;
      wait_cycles(700);
    end

    // Foreign frames
    for (int kind = 0; kind < 6; kind++) begin
      mac.injected.push_back(foreign_frame(kind));
      wait_cycles(100);
    end

    // Frames that do not fit while the west port stalls
    for (int round = 0; round < 3; round++) begin
      link.s2m_ready_percent = 0;
      wait_cycles(400);
      link.s2m_ready_percent = 90;
      wait_cycles(1200);
    end

    drain(12000);
    check_credits(4'hF, "rx_errors");
    read_counters();
    $display("FIGURE rx_bad_in_end_beat %0d", mac.rx_bad_in_end_beat);
    $display("FIGURE rx_no_space %0d", counter_total[12]);
    expect_counter("RX_BAD", counter_total[11], mac.rx_bad_frames);
    expect_counter("RX_FOREIGN", counter_total[13], 6);
    if (counter_total[12] < 1) begin
      board.fail("no frame was dropped for lack of space while the west port stalled");
    end
    expect_counter("RX_GOOD + RX_BAD + RX_NO_SPACE + RX_FOREIGN",
                   counter_total[10] + counter_total[11] + counter_total[12] + counter_total[13], mac.rx_frames);
    if (mac.rx_bad_in_end_beat < 8) begin
      board.fail($sformatf("only %0d bad frames started in the end beat of a good frame", mac.rx_bad_in_end_beat));
    end
    finish_pass();
  endtask

  // ==========================================================================
  // Run: replay
  // ==========================================================================

  // One frame to peer 2, lost on its way
  task automatic lose_one_frame(output longint lost_at, input int limit);
    int count;
    peers[2].drop_data_frames = 1;
    single_burst(2, 4, 0);
    count = 0;
    while (peers[2].drop_data_frames > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        board.fail("frame to peer 2 never sent");
      end
    end
    lost_at = peers[2].last_drop_cycle;
  endtask

  task automatic test_replay();
    longint      lost_at;
    longint      timeout_cycles;
    longint      nak_cycles;
    longint      replays_before;
    longint      target;
    logic [15:0] lost_sequence;
    int          replays;
    watchdog_cycles = 80000;
    set_modes(1'b0, 1'b1, 1'b0, 1'b0);
    mac.rx_enable = 1'b1;

    // Sequence numbers and credit counts that wrap
    peers[0].next_sequence = 16'hFFF6;
    peers[0].m2s_count = 16'hFFF0;
    peers[3].m2s_count = 16'hFF80;
    power_up();
    configure(600, 4'hF);
    wait_running(4'hF, 5000);
    start_traffic(4'hF);
    wait_cycles(1500);
    if (peers[0].next_sequence > 16'h0100) begin
      board.fail("sequence of peer 0 did not wrap");
    end

    // NAK after a lost frame
    for (int round = 0; round < 4; round++) begin
      peers[round].drop_data_frames = 1;
      wait_cycles(500);
    end

    // Acknowledgments withheld: timeouts at the bridge
    peers[1].mute = 1'b1;
    wait_cycles(1500);
    peers[1].mute = 1'b0;
    wait_cycles(500);

    // Timeout alone, then NAK alone, measured on a lone frame
    drain(6000);
    lose_one_frame(lost_at, 3000);
    while (peers[2].last_replay_cycle <= lost_at) begin
      @(posedge clk);
      if (board.cycle - lost_at > 5000) begin
        board.fail("lost frame was not replayed after the retry timeout");
      end
    end
    timeout_cycles = peers[2].last_replay_cycle - lost_at;
    wait_quiet(4000, "timeout replay");
    lose_one_frame(lost_at, 3000);
    peers[2].force_nak();
    while (peers[2].last_replay_cycle <= lost_at) begin
      @(posedge clk);
      if (board.cycle - lost_at > 5000) begin
        board.fail("lost frame was not replayed after a NAK");
      end
    end
    nak_cycles = peers[2].last_replay_cycle - lost_at;
    wait_quiet(4000, "NAK replay");
    $display("FIGURE timeout_replay_cycles %0d", timeout_cycles);
    $display("FIGURE nak_replay_cycles %0d", nak_cycles);

    // NAK arriving around the cycle in which the timeout fires
    for (int offset = -4; offset <= 4; offset++) begin
      lose_one_frame(lost_at, 3000);
      lost_sequence = peers[2].bridge_next - 16'd1;
      replays_before = peers[2].sequence_replays.exists(lost_sequence) ? peers[2].sequence_replays[lost_sequence] : 0;
      target = lost_at + timeout_cycles - nak_cycles + offset;
      while (board.cycle < target) begin
        @(posedge clk);
      end
      peers[2].force_nak();
      wait_quiet(5000, "NAK and timeout together");
      wait_cycles(int'(timeout_cycles) + 200);
      replays = int'(peers[2].sequence_replays[lost_sequence] - replays_before);
      $display("NOTE NAK at timeout offset %0d: %0d replays of the lost frame", offset, replays);
      if (replays < 1 || replays > 2) begin
        board.fail($sformatf("NAK near the timeout (offset %0d) gave %0d replays", offset, replays));
      end
    end

    drain(6000);
    check_credits(4'hF, "replay");
    read_counters();
    expect_counter("TX_FRAMES", counter_total[8], sum_peers_first());
    expect_counter("TX_REPLAYS", counter_total[9], sum_peers_replays());
    finish_pass();
  endtask

  // ==========================================================================
  // Run: tracker
  // ==========================================================================

  task automatic test_tracker();
    int     count;
    longint latency;
    logic [31:0] result;
    watchdog_cycles = 60000;
    set_modes(1'b0, 1'b0, 1'b1, 1'b1);
    mac.rx_enable = 1'b1;
    power_up();
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);

    // Untracked requests in sustained traffic
    link.tracked_percent = 0;
    link.untracked_percent = 70;
    start_traffic(4'hF);
    count = 0;
    while (link.untracked_sent < 3000) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        board.fail("untracked traffic stalled");
      end
    end

    // Tracked requests with every completion held: the tracker fills
    for (int p = 0; p < PEERS; p++) begin
      peers[p].hold_responses = 1'b1;
      peers[p].filler = 1'b0;
    end
    link.tracked_percent = 90;
    link.untracked_percent = 5;
    count = 0;
    while (board.tags_outstanding < TRACKER_ENTRIES) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        board.fail($sformatf("only %0d requests outstanding, the tracker holds %0d", board.tags_outstanding,
                             TRACKER_ENTRIES));
      end
    end
    wait_cycles(800);
    if (board.tags_outstanding_peak != TRACKER_ENTRIES) begin
      board.fail($sformatf("%0d requests outstanding", board.tags_outstanding_peak));
    end
    $display("FIGURE tracker_peak %0d", board.tags_outstanding_peak);

    // Completions released; the stalled requests go on
    for (int p = 0; p < PEERS; p++) begin
      peers[p].release_responses();
      peers[p].filler = 1'b1;
    end
    link.tracked_percent = 20;
    link.untracked_percent = 30;
    wait_cycles(1500);
    drain(8000);
    check_credits(4'hF, "tracker");
    ring_read(peer_register(0, PEER_LATENCY), result);
    if (result[15:0] == 0) begin
      board.fail("LATENCY of peer 0 is zero after completions");
    end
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
    watchdog_cycles = 60000;
    set_modes(1'b0, 1'b0, 1'b0, 1'b0);
    board.m2s_capacity[0] = 1000;
    mac.rx_enable = 1'b1;
    power_up();
    ring_write(peer_register(0, PEER_PAGE_CAP), 32'd256);
    ring_write(peer_register(0, PEER_RETRY_TIMEOUT), 32'd8000);
    ring_write(peer_register(1, PEER_RETRY_TIMEOUT), 32'd65535);
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);

    // One peer alone at a round trip of about 1.3 us
    mac.peer_delay[0] = 1250;
    peers[0].ack_delay = 4;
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
    $display("FIGURE long_rtt_tx_beats_per_kcycle %0d", (mac.tx_peer_beats[0] - start_beats) * 1000 / window);
    $display("FIGURE long_rtt_frames_in_flight %0d", in_flight_peak);
    link.traffic[0] = 1'b0;
    wait_quiet(8000, "long round trip");
    mac.peer_delay[0] = 0;
    peers[0].ack_delay = 16;

    // Peer 1 withholds every acknowledgment while the others run at full rate
    start_traffic(4'hF);
    peers[1].mute = 1'b1;
    wait_cycles(2500);
    mac.window_start = board.cycle;
    mac.window_end = board.cycle + 4000;
    wait_cycles(4000);
    others = mac.window_tx_peer_beats[0] + mac.window_tx_peer_beats[2] + mac.window_tx_peer_beats[3];
    $display("FIGURE others_tx_beats_per_kcycle %0d", others * 1000 / 4000);
    $display("FIGURE withheld_peer_tx_beats_per_kcycle %0d", mac.window_tx_peer_beats[1] * 1000 / 4000);
    if (others * 1000 / 4000 < 900) begin
      board.fail($sformatf("the other peers fell to %0d beats per 1,000 cycles while peer 1 withheld acknowledgments",
                           others * 1000 / 4000));
    end
    peers[1].mute = 1'b0;
    drain(12000);
    check_credits(4'hF, "long_rtt");
    finish_pass();
  endtask

  // ==========================================================================
  // Run: rx_flood
  // ==========================================================================

  task automatic test_rx_flood();
    longint window;
    window = 20000;
    watchdog_cycles = 40000;
    set_modes(1'b0, 1'b0, 1'b0, 1'b0);
    mac.rx_enable = 1'b1;
    power_up();
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);

    // Back-to-back maximum frames from every peer
    for (int p = 0; p < PEERS; p++) begin
      peers[p].min_flits = peers[p].max_flits;
      peers[p].filler = 1'b1;
    end
    wait_cycles(300);
    mac.window_start = board.cycle;
    mac.window_end = board.cycle + window;
    wait_cycles(int'(window));
    drain(6000);
    $display("FIGURE flood_rx_beats_per_kcycle %0d", mac.window_rx_beats() * 1000 / window);
    read_counters();
    expect_counter("RX_NO_SPACE", counter_total[12], 0);
    expect_counter("RX_SEQUENCE", counter_total[14], 0);
    expect_counter("RX_BAD", counter_total[11], 0);
    expect_counter("RX_GOOD", counter_total[10], mac.rx_frames);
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

  task automatic test_latency();
    logic [31:0] result;
    longint      requested;
    watchdog_cycles = 40000;
    set_modes(1'b0, 1'b1, 1'b0, 1'b0);
    mac.rx_enable = 1'b1;
    power_up();
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);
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
    drain(4000);
    finish_pass();
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  task automatic test_stalls();
    watchdog_cycles = 60000;
    set_modes(1'b1, 1'b0, 1'b1, 1'b0);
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
    configure(2048, 4'hF);
    wait_running(4'hF, 5000);
    for (int p = 0; p < PEERS; p++) begin
      peers[p].min_flits = 1;
    end
    start_traffic(4'hF);

    // Counters read while traffic runs; the totals must still add up
    for (int round = 0; round < 4; round++) begin
      wait_cycles(1500);
      read_counters();
    end
    drain(8000);
    check_credits(4'hF, "stalls");
    read_counters();
    expect_counter("TX_FRAMES", counter_total[8], sum_peers_first());
    expect_counter("TX_REPLAYS", counter_total[9], sum_peers_replays());
    expect_counter("RX_GOOD", counter_total[10], mac.rx_frames);
    expect_counter("RX_SEQUENCE", counter_total[14], 0);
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
    for (int p = 0; p < PEERS; p++) begin
      peers[p] = new(p, 1'b0, board, seed_value ^ (64'h5555 + 64'(p)));
      mac.peers[p] = peers[p];
    end
    for (int i = 0; i < 16; i++) begin
      counter_total[i] = 0;
    end
    ring_phase_ns = real'(rng.range(1, 99)) / 10.0;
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
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
  end

endmodule
