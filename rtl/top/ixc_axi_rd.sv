// AXI read data and fill bus

module ixc_axi_rd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         power_rst_n,
  input  logic         scan_en,

  // AXI read data channel
  input  logic         rvalid,
  output logic         rready,
  input  logic [511:0] rdata,
  input  logic [6:0]   rid,
  input  logic [1:0]   rresp,
  input  logic         rlast,

  // Read tracking
  input  logic         epoch,
  input  logic         draining,
  output logic         r_fire,

  // Fill ports of the four slices
  output logic [3:0]   fill_valid,
  input  logic [3:0]   fill_ready,
  output logic [15:0]  fill_id,
  output logic [3:0]   fill_err,
  output logic [511:0] fill_data
);

  logic         beat_drop;
  logic         beat_err;
  logic         head_valid;
  logic         head_ready;
  logic [519:0] head_data;
  logic         head_drop;
  logic         head_err;
  logic [1:0]   head_slice;
  logic [3:0]   head_entry;
  logic         launch;
  logic         fill_clk;

  // Drop beats of an old epoch and beats that arrive while older reads drain
  assign beat_drop = draining | (rid[6] ^ epoch) | ~rst_n;
  assign beat_err  = rresp[1] | ~rlast;

  assign r_fire = rvalid & rready;

  // R register slice
  ixc_skid #(
    .WIDTH (520)
  ) u_beat (
    .clk       (clk),
    .rst_n     (power_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rvalid),
    .in_ready  (rready),
    .in_data   ({beat_drop, beat_err, rid[5:0], rdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  assign head_drop  = head_data[519];
  assign head_err   = head_data[518];
  assign head_slice = head_data[517:516];
  assign head_entry = head_data[515:512];

  // Launch a beat only while its slice can take a fill
  assign launch     = head_valid & ~head_drop & rst_n & fill_ready[head_slice];
  assign head_ready = launch | head_drop | ~rst_n;

  // Fill bus register
  ixc_icg u_fill_icg (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= head_data[511:0];
  end

  // Fill valid and entry beside each slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[s] <= 1'b0;
      end else begin
        fill_valid[s] <= launch & (head_slice == s);
      end
    end

    always_ff @(posedge clk) begin
      fill_id[4*s +: 4] <= head_entry;
      fill_err[s]       <= head_err;
    end
  end

endmodule
