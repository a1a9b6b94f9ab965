// Node store

module ixc_node_store (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   slot,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  // Four macros side by side, 128 bits each
  for (genvar m = 0; m < 4; m++) begin : g_macro
    ixc_sram_node u_node (
      .clk     (clk),
      .enable  (enable),
      .write   (write),
      .address (slot),
      .wdata   (wdata[128 * m +: 128]),
      .rdata   (rdata[128 * m +: 128])
    );
  end

endmodule
