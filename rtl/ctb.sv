// ============================================================================
// ctb.sv  Duboisia-CTB tunnel bridge top level
// ============================================================================

module ctb #(
  parameter int PEERS = 4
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

endmodule
