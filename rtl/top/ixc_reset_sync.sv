// Reset synchronizer

module ixc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic meta;

  // Hold both stages released in test mode, because they are not on the chains
  assign clear_n = raw_rst_n | test_mode;

  // Assert at once, release on the second edge. The first stage is cleared and
  // the second set, so the second stage's QN is the reset with no inverter.
  DFFASRHQNx1_ASAP7_75t_R u_meta (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (meta)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync (
    .CLK    (clk),
    .D      (meta),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (rst_n)
  );

endmodule
