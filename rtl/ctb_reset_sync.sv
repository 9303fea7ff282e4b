// ============================================================================
// ctb_reset_sync.sv  Reset synchronizer for one clock domain
// ============================================================================

module ctb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_first;

  // The raw reset is sampled like data, so both edges leave synchronously.
  always_ff @(posedge clk) begin
    stage_first <= reset_in_n;
    reset_out_n <= stage_first;
  end

endmodule
