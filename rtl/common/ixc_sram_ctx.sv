// Context register file macro

module ixc_sram_ctx (
  input  logic        clk,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] rdata,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] wdata
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (read_address),
    .ren_in    (read),
    .wdata_in  (wdata),
    .waddr_in  (write_address),
    .wen_in    (write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
