// Request crossbar

module ixc_req_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lane side
  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [383:0] req_data,
  input  logic [23:0]  req_slice,

  // Slice side
  output logic [7:0]   probe_valid,
  input  logic [7:0]   probe_ready,
  output logic [407:0] probe_data
);

  logic [7:0]  target    [8];
  logic [7:0]  request   [8];
  logic [7:0]  grant     [8];
  logic [7:0]  taken     [8];
  logic [50:0] selected  [8];
  logic [7:0]  accept;
  logic [7:0]  offer;

  // Decode each lane's slice
  for (genvar lane = 0; lane < 8; lane++) begin : g_target
    for (genvar s = 0; s < 8; s++) begin : g_decode
      assign target[lane][s] = req_valid[lane] & (req_slice[3*lane +: 3] == s);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic        probe_clk;
    logic [50:0] held_data;

    // Collect the lanes that want this slice
    for (genvar lane = 0; lane < 8; lane++) begin : g_request
      assign request[s][lane] = target[lane][s];
    end

    ixc_rr_arb #(
      .N (8)
    ) u_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[s]),
      .advance (offer[s] & accept[s]),
      .grant   (grant[s])
    );

    assign offer[s] = |request[s];
    assign accept[s] = ~probe_valid[s] | probe_ready[s];
    assign taken[s]      = grant[s] & {8{accept[s]}};

    // Select the granted probe and tag it with its lane
    always_comb begin
      selected[s] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (grant[s][lane]) begin
          selected[s] = selected[s] | {lane[2:0], req_data[48*lane +: 48]};
        end
      end
    end

    // Crossbar register toward the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_valid[s] <= 1'b0;
      end else if (accept[s]) begin
        probe_valid[s] <= offer[s];
      end
    end

    ixc_icg u_icg (
      .clk       (clk),
      .enable    (offer[s] & accept[s]),
      .scan_en   (scan_en),
      .gated_clk (probe_clk)
    );

    always_ff @(posedge probe_clk) begin
      held_data <= selected[s];
    end

    assign probe_data[51*s +: 51] = held_data;

  end

  // Pop each lane whose probe was taken
  always_comb begin
    req_ready = '0;
    for (int s = 0; s < 8; s++) begin
      req_ready = req_ready | taken[s];
    end
  end

endmodule
