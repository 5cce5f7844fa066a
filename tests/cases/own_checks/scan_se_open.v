// ============================================================================
// scan_se_open.v : a scan chain whose middle flop ignores scan enable
// ============================================================================

module scan_pair (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input d;

 wire s1;
 wire s2;
 wire s3;
 wire s4;

 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(s1));
 BUFx2_ASAP7_75t_L repeat_one (.A(s1), .Y(s2));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(d), .SE(1'b0), .SI(s2), .QN(s3));
 INVx1_ASAP7_75t_L flip (.A(s3), .Y(s4));
 SDFHx1_ASAP7_75t_L third (.CLK(clk), .D(d), .SE(scan_en), .SI(s4), .QN(scan_out[0]));
endmodule
