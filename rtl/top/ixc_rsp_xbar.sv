// Response crossbar

module ixc_rsp_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slice side
  input  logic [7:0]   resp_valid,
  output logic [7:0]   resp_ready,
  input  logic [407:0] resp_data,

  // Lane side
  output logic [7:0]   rsp_valid,
  input  logic [7:0]   rsp_ready,
  output logic [383:0] rsp_data
);

  logic [7:0]  head_valid;
  logic [7:0]  head_ready;
  logic [50:0] head_data [8];
  logic [7:0]  request   [8];
  logic [7:0]  grant     [8];
  logic [7:0]  taken     [8];
  logic [47:0] selected  [8];
  logic [7:0]  accept;
  logic [7:0]  load;

  // Slice responses pass straight to the arbiters, and wait in a held entry
  // only when their lane is busy, so a hit keeps its 10 cycles.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    ixc_skid_pass #(
      .WIDTH (51)
    ) u_hold (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (resp_valid[s]),
      .in_ready  (resp_ready[s]),
      .in_data   (resp_data[51*s +: 51]),
      .out_valid (head_valid[s]),
      .out_ready (head_ready[s]),
      .out_data  (head_data[s])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        out_clk;
    logic [47:0] out_data;

    // Collect the slices that answer this lane
    for (genvar s = 0; s < 8; s++) begin : g_request
      assign request[lane][s] = head_valid[s] & (head_data[s][50:48] == lane);
    end

    ixc_rr_arb #(
      .N (8)
    ) u_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[lane]),
      .advance (load[lane]),
      .grant   (grant[lane])
    );

    assign accept[lane] = ~rsp_valid[lane] | rsp_ready[lane];
    assign load[lane]   = accept[lane] & (|request[lane]);
    assign taken[lane]  = grant[lane] & {8{accept[lane]}};

    always_comb begin
      selected[lane] = '0;
      for (int s = 0; s < 8; s++) begin
        if (grant[lane][s]) begin
          selected[lane] = selected[lane] | head_data[s][47:0];
        end
      end
    end

    // Crossbar response register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[lane] <= 1'b0;
      end else if (accept[lane]) begin
        rsp_valid[lane] <= |request[lane];
      end
    end

    ixc_icg u_icg (
      .clk       (clk),
      .enable    (load[lane]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= selected[lane];
    end

    assign rsp_data[48*lane +: 48] = out_data;
  end

  // Pop each slice whose response was taken
  always_comb begin
    head_ready = '0;
    for (int lane = 0; lane < 8; lane++) begin
      head_ready = head_ready | taken[lane];
    end
  end

endmodule
