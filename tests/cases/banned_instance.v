// ============================================================================
// banned_instance.v  Netlist with one instance of a banned cell
// ============================================================================

module banned_instance (a, b, c, y);
  input a;
  input b;
  input c;
  output y;

  wire ab;

  NAND2xp5_ASAP7_75t_L u_allowed (.A(a), .B(b), .Y(ab));
  NOR2xp33_ASAP7_75t_L u_banned (.A(ab), .B(c), .Y(y));
endmodule
