// Reset synchronizer

module ixc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  // Sample the pin as data because the scan flops have no reset pin
  ixc_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (raw_rst_n),
    .q     (rst_n)
  );

endmodule
