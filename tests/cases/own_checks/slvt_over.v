// ============================================================================
// slvt_over.v : a partition with half its cells SLVT
// ============================================================================

module dpa_tile (a, b, y, clk);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;

 NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
 INVx2_ASAP7_75t_L third (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_L register (.CLK(clk), .D(n3), .QN(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
