// Two-entry skid register

module ixc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             out_clk;
  logic             skid_clk;

  assign in_fire = in_valid & in_ready;

  // Refill the output from the skid entry first
  assign out_load  = skid_valid ? out_ready : in_fire & (~out_valid | out_ready);
  assign skid_load = in_fire & out_valid & ~out_ready;

  assign skid_valid_next = skid_valid ? ~out_ready : skid_load;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= skid_valid | in_fire | (out_valid & ~out_ready);
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Data entries
  ixc_icg u_out_icg (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // Load the skid entry on every transfer in, since it is read only while
  // skid_valid is set, when in_ready is low. Its gate then waits on no late
  // out_ready.
  ixc_icg u_skid_icg (
    .clk       (clk),
    .enable    (in_fire),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
