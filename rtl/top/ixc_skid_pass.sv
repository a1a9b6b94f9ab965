// Skid buffer that passes data through while empty

module ixc_skid_pass #(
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

  logic             held_valid;
  logic [WIDTH-1:0] held_data;
  logic             held_load;
  logic             held_clk;

  // Hold a transfer that the output could not take
  assign held_load = in_valid & in_ready & ~out_ready;

  assign out_valid = held_valid | in_valid;
  assign out_data  = held_valid ? held_data : in_data;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      held_valid <= held_valid ? ~out_ready : held_load;
      in_ready   <= held_valid ? out_ready : ~held_load;
    end
  end

  // Held entry
  // Load it on every transfer in, since it is read only while held_valid is
  // set, when in_ready is low. Its gate then waits on no late out_ready.
  ixc_icg u_held_icg (
    .clk       (clk),
    .enable    (in_valid & in_ready),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
  end

endmodule
