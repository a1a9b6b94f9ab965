// Scan chains with a cut
module scan_cut (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire gated_clk;
 wire zero;
 wire [5:0] q;

 TIELOx1_ASAP7_75t_R u_tie (.L(zero));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(zero), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R u_a0 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
 SDFHx1_ASAP7_75t_L u_a1 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(q[0]), .QN(q[1]));
 SDFHx1_ASAP7_75t_SL u_a2 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(q[1]), .QN(q[2]));
 BUFx2_ASAP7_75t_R u_out_0 (.A(q[2]), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_b0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
 SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(zero), .QN(q[4]));
 SDFHx1_ASAP7_75t_R u_b2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q[4]), .QN(q[5]));
 BUFx2_ASAP7_75t_R u_out_1 (.A(q[5]), .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_L u_tap ();
endmodule
