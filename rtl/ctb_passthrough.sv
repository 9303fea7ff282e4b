// ============================================================================
// ctb_passthrough.sv  Two register stages on the neighbor bus
// ============================================================================

module ctb_passthrough (
  input  logic         clk,
  input  logic [575:0] bus_in,
  output logic [575:0] bus_out
);

  logic [575:0] stage_first;

  // No reset and no enable, so the latency is always two cycles
  always_ff @(posedge clk) begin
    stage_first <= bus_in;
    bus_out     <= stage_first;
  end

endmodule
