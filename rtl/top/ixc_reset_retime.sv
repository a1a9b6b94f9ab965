// Reset retiming register

module ixc_reset_retime (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  // Assert at once with the synchronized reset, release one edge after it
  DFFASRHQNx1_ASAP7_75t_R u_retime (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (q)
  );

endmodule
