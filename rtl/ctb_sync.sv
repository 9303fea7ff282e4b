// ============================================================================
// ctb_sync.sv  Two-register level synchronizer
// ============================================================================

module ctb_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      data_out    <= 1'b0;
    end else begin
      stage_first <= data_in;
      data_out    <= stage_first;
    end
  end

endmodule
