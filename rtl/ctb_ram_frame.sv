// ============================================================================
// ctb_ram_frame.sv  One 64x512 frame buffer bank of two macros
// ============================================================================

module ctb_ram_frame (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  // Bytes 0 to 31
  fakeram7_64x256 u_low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  // Bytes 32 to 63
  fakeram7_64x256 u_high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

endmodule
