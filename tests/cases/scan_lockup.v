// Scan chains through a block and a lockup latch
module scan_block (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 wire zero;
 wire [2:0] q;

 TIELOx1_ASAP7_75t_R u_tie (.L(zero));
 SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in), .QN(q[0]));
 SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q[0]), .QN(q[1]));
 SDFHx1_ASAP7_75t_R u_f2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q[1]), .QN(q[2]));
 BUFx2_ASAP7_75t_R u_out (.A(q[2]), .Y(scan_out));
endmodule

module scan_lockup (clk, hclk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input hclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire zero;
 wire one;
 wire clear_n;
 wire meta;
 wire block_out;
 wire lockup_q;
 wire [3:0] q;

 TIELOx1_ASAP7_75t_R u_tie_lo (.L(zero));
 TIEHIx1_ASAP7_75t_R u_tie_hi (.H(one));
 OR2x2_ASAP7_75t_R u_clear (.A(rst_n), .B(test_mode), .Y(clear_n));
 DFFASRHQNx1_ASAP7_75t_R u_reset_meta (.CLK(clk), .D(one), .RESETN(clear_n), .SETN(one), .QN(meta));
 scan_block u_block (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(block_out));
 SDFHx1_ASAP7_75t_R u_c0 (.CLK(clk), .D(meta), .SE(scan_en), .SI(block_out), .QN(q[0]));
 DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(q[0]), .Q(lockup_q));
 SDFHx1_ASAP7_75t_R u_c1 (.CLK(hclk), .D(zero), .SE(scan_en), .SI(lockup_q), .QN(q[1]));
 BUFx2_ASAP7_75t_R u_out_0 (.A(q[1]), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_d0 (.CLK(hclk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(q[2]));
 SDFHx1_ASAP7_75t_R u_d1 (.CLK(hclk), .D(zero), .SE(scan_en), .SI(q[2]), .QN(q[3]));
 BUFx2_ASAP7_75t_R u_out_1 (.A(q[3]), .Y(scan_out[1]));
endmodule
