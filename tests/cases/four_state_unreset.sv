// Top with unreset response valids

module homam_ixc (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // Request and response lanes
  input  logic [7:0]   lane_req_valid,
  output logic [7:0]   lane_req_ready,
  input  logic [383:0] lane_req_data,
  output logic [7:0]   lane_rsp_valid,
  input  logic [7:0]   lane_rsp_ready,
  output logic [383:0] lane_rsp_data,

  // AXI read port 0, slices 0 to 3
  output logic         axi0_arvalid,
  input  logic         axi0_arready,
  output logic [31:0]  axi0_araddr,
  output logic [6:0]   axi0_arid,
  input  logic         axi0_rvalid,
  output logic         axi0_rready,
  input  logic [511:0] axi0_rdata,
  input  logic [6:0]   axi0_rid,
  input  logic [1:0]   axi0_rresp,
  input  logic         axi0_rlast,

  // AXI read port 1, slices 4 to 7
  output logic         axi1_arvalid,
  input  logic         axi1_arready,
  output logic [31:0]  axi1_araddr,
  output logic [6:0]   axi1_arid,
  input  logic         axi1_rvalid,
  output logic         axi1_rready,
  input  logic [511:0] axi1_rdata,
  input  logic [6:0]   axi1_rid,
  input  logic [1:0]   axi1_rresp,
  input  logic         axi1_rlast,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The response valids lose their reset and start unknown
  logic [7:0] response_valid;

  always_ff @(posedge clk) begin
    response_valid <= response_valid & lane_rsp_ready;
  end

  assign lane_rsp_valid = response_valid;
  assign lane_req_ready = '0;
  assign lane_rsp_data = '0;
  assign axi0_arvalid = 1'b0;
  assign axi0_araddr = '0;
  assign axi0_arid = '0;
  assign axi0_rready = 1'b1;
  assign axi1_arvalid = 1'b0;
  assign axi1_araddr = '0;
  assign axi1_arid = '0;
  assign axi1_rready = 1'b1;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = '0;
  assign scan_out = '0;

endmodule
