// ============================================================================
// slvt_over_limit.v : slice netlist with 40% SLVT cells, for check_slvt
// ============================================================================

// Two of the five logic cells are SLVT. The tap and the filler do not count.
module ipf_slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_L u_out (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
