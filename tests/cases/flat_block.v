// Slow block for flat timing
module flat_block (clk, in, out);
 input clk;
 input in;
 output out;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 BUFx2_ASAP7_75t_R u_b0 (.A(in), .Y(n1));
 BUFx2_ASAP7_75t_R u_b1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R u_b2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R u_b3 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R u_b4 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_R u_b5 (.A(n5), .Y(n6));
 DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(n6), .QN(out));
endmodule
