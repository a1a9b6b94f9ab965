// Top over two slow blocks
module flat_top (clk, d, q0, q1);
 input clk;
 input d;
 output q0;
 output q1;
 wire launch;

 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch));
 flat_block u_block_0 (.clk(clk), .in(launch), .out(q0));
 flat_block u_block_1 (.clk(clk), .in(launch), .out(q1));
endmodule
