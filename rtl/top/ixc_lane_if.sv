// Lane registers

module ixc_lane_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lane pins
  input  logic [7:0]   lane_req_valid,
  output logic [7:0]   lane_req_ready,
  input  logic [383:0] lane_req_data,
  output logic [7:0]   lane_rsp_valid,
  input  logic [7:0]   lane_rsp_ready,
  output logic [383:0] lane_rsp_data,

  // Requests to the crossbar, with the slice of each
  output logic [7:0]   req_valid,
  input  logic [7:0]   req_ready,
  output logic [383:0] req_data,
  output logic [23:0]  req_slice,

  // Responses from the crossbar
  input  logic [7:0]   rsp_valid,
  output logic [7:0]   rsp_ready,
  input  logic [383:0] rsp_data
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [47:0] request;
    logic [2:0]  slice;

    // Steer by the key before the register, to keep it off the arbitration path
    assign request = lane_req_data[48*lane +: 48];
    assign slice   = request[2:0] ^ request[10:8] ^ request[18:16] ^ request[26:24];

    ixc_skid #(
      .WIDTH (51)
    ) u_req (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_req_valid[lane]),
      .in_ready  (lane_req_ready[lane]),
      .in_data   ({slice, request}),
      .out_valid (req_valid[lane]),
      .out_ready (req_ready[lane]),
      .out_data  ({req_slice[3*lane +: 3], req_data[48*lane +: 48]})
    );

    ixc_skid #(
      .WIDTH (48)
    ) u_rsp (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (rsp_valid[lane]),
      .in_ready  (rsp_ready[lane]),
      .in_data   (rsp_data[48*lane +: 48]),
      .out_valid (lane_rsp_valid[lane]),
      .out_ready (lane_rsp_ready[lane]),
      .out_data  (lane_rsp_data[48*lane +: 48])
    );

  end

endmodule
