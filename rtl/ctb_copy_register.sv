// ============================================================================
// ctb_copy_register.sv  Register copy that synthesis keeps separate
// ============================================================================

module ctb_copy_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Synthesis merges flip-flops whose inputs are equal, so a copy meant for
  // another region is built from kit flops, which it does not merge. The
  // flop has only an inverted output, so its input is inverted too.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_L u_flop (
      .CLK (clk),
      .D   (!data_in[i]),
      .QN  (data_out[i])
    );
  end

endmodule
