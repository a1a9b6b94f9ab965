// AXI read address arbiter

module ixc_axi_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         power_rst_n,
  input  logic         scan_en,

  // Miss ports of the four slices
  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [103:0] miss_line,
  input  logic [15:0]  miss_id,

  // AXI read address channel
  output logic         arvalid,
  input  logic         arready,
  output logic [31:0]  araddr,
  output logic [6:0]   arid,

  // Read tracking
  input  logic         r_fire,
  output logic         epoch,
  output logic         draining
);

  logic [3:0]  head_valid;
  logic [3:0]  head_ready;
  logic [29:0] head_data [4];
  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  slice;
  logic [29:0] selected;
  logic        issue_valid;
  logic        issue_ready;
  logic        issue_fire;
  logic        skid_valid;
  logic        skid_refill;
  logic        skid_load;
  logic        skid_next;
  logic        ar_load;
  logic        address_clk;
  logic        skid_clk;
  logic [32:0] skid_address;
  logic [32:0] address;
  logic        ar_fire;
  logic [6:0]  outstanding;
  logic        rst_n_prev;

  // Miss registers, one per slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    ixc_skid #(
      .WIDTH (30)
    ) u_hold (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (miss_valid[s]),
      .in_ready  (miss_ready[s]),
      .in_data   ({miss_id[4*s +: 4], miss_line[26*s +: 26]}),
      .out_valid (head_valid[s]),
      .out_ready (head_ready[s]),
      .out_data  (head_data[s])
    );
  end

  // Hold new reads while the core is in reset or older reads drain
  assign request = head_valid & {4{rst_n & ~draining}};

  ixc_rr_arb #(
    .N (4)
  ) u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (issue_fire),
    .grant   (grant)
  );

  assign issue_valid = |request;
  assign head_ready  = grant & {4{issue_ready}};

  always_comb begin
    selected = '0;
    slice    = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        selected = selected | head_data[s];
        slice    = slice | s[1:0];
      end
    end
  end

  // AR register, kept through a core reset
  assign issue_fire = issue_valid & issue_ready;

  // A core reset drops the skid entry, because that read was never offered
  assign skid_refill = skid_valid & rst_n;
  assign ar_load     = skid_refill ? arready : issue_fire & (~arvalid | arready);
  assign skid_load   = issue_fire & arvalid & ~arready;
  assign skid_next   = skid_valid ? ~arready : skid_load;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      arvalid <= 1'b0;
    end else begin
      arvalid <= skid_refill | issue_fire | (arvalid & ~arready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      skid_valid  <= skid_next;
      issue_ready <= ~skid_next;
    end
  end

  ixc_icg u_address_icg (
    .clk       (clk),
    .enable    (ar_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  ixc_icg u_skid_icg (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= skid_refill ? skid_address : {epoch, slice, selected};
  end

  always_ff @(posedge skid_clk) begin
    skid_address <= {epoch, slice, selected};
  end

  assign araddr = {address[25:0], 6'b0};
  assign arid   = address[32:26];

  // Count reads in flight across core resets
  assign ar_fire = arvalid & arready;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      outstanding <= '0;
    end else if (ar_fire != r_fire) begin
      outstanding <= r_fire ? outstanding - 1'b1 : outstanding + 1'b1;
    end
  end

  // Toggle the epoch as a core reset begins
  always_ff @(posedge clk) begin
    rst_n_prev <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      epoch <= 1'b0;
    end else if (rst_n_prev & ~rst_n) begin
      epoch <= ~epoch;
    end
  end

  // Drain every read issued before the last core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b1;
    end else if (outstanding == '0 && !arvalid) begin
      draining <= 1'b0;
    end
  end

endmodule
