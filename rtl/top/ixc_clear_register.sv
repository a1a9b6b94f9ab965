// Register with asynchronous clear

module ixc_clear_register (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_clear_n,
  input  logic d,
  output logic q
);

  logic clear_n;
  logic d_n;

  // Hold the clear released in test mode, because the register is not on the chains
  assign clear_n = raw_clear_n | test_mode;

  // Store the complement and preset it, so that QN is the cleared value with no inverter
  assign d_n = ~d;

  DFFASRHQNx1_ASAP7_75t_R u_register (
    .CLK    (clk),
    .D      (d_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (q)
  );

endmodule
