// ============================================================================
// ctb_ram_replay.sv  One 256x512 replay bank of two macros
// ============================================================================

module ctb_ram_replay (
  input  logic         clk,
  input  logic         low_enable,
  input  logic         low_write,
  input  logic [7:0]   low_address,
  input  logic         high_enable,
  input  logic         high_write,
  input  logic [7:0]   high_address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  // Bytes 0 to 31
  fakeram7_256x256 u_low (
    .clk     (clk),
    .ce_in   (low_enable),
    .we_in   (low_write),
    .addr_in (low_address),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  // Bytes 32 to 63
  fakeram7_256x256 u_high (
    .clk     (clk),
    .ce_in   (high_enable),
    .we_in   (high_write),
    .addr_in (high_address),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

endmodule
