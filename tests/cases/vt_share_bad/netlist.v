// Three of eight logic cells are SLVT (37.5%); the tap cell is not counted
module vt_mix (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7;
  TAPCELL_ASAP7_75t_L tap ();
  NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L g4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L g5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
  OR2x2_ASAP7_75t_L g7 (.A(n6), .B(b), .Y(n7));
  BUFx2_ASAP7_75t_R g8 (.A(n7), .Y(y));
endmodule
