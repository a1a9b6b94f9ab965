// Sparse floorplan netlist
module utilization_sparse (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
