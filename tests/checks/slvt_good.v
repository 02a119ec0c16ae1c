// ============================================================================
// slvt_good.v
// Tile netlist at the SLVT limit
// ============================================================================

module lsh_tile (bc_valid, bc_last, bc_ready);
  input bc_valid;
  input bc_last;
  output bc_ready;

  wire [7:0] n;

  INVx1_ASAP7_75t_R u_gate_0 (.A(bc_valid), .Y(n[0]));
  BUFx2_ASAP7_75t_L u_gate_1 (.A(n[0]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_R u_gate_2 (.A(n[1]), .B(bc_last), .Y(n[2]));
  INVx2_ASAP7_75t_SL u_gate_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_gate_4 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u_gate_5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u_gate_6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_SL u_gate_7 (.A(n[6]), .Y(bc_ready));

endmodule
