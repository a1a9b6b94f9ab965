// Oldest-ready pick over an age matrix

module ixc_pick #(
  parameter int CONTEXTS = 32,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CONTEXTS-1:0] ready,
  input  logic [CONTEXTS-1:0] newly_ready,
  output logic                any_ready,
  output logic                pick_valid,
  output logic [CONTEXTS-1:0] picked,
  output logic [CW-1:0]       pick_index
);

  // older[i][j], i < j: context i became ready before context j
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;

  assign any_ready  = |ready;
  assign pick_valid = any_ready;

  // Update the upper triangle; a newly ready context is the youngest
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_row
    for (genvar j = 0; j < CONTEXTS; j++) begin : g_column
      if (i < j) begin : g_stored
        logic bit_q;
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            bit_q <= 1'b0;
          end else if (newly_ready[i] & newly_ready[j]) begin
            bit_q <= 1'b1;
          end else if (newly_ready[i]) begin
            bit_q <= 1'b0;
          end else if (newly_ready[j]) begin
            bit_q <= 1'b1;
          end
        end
        assign older[i][j] = bit_q;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = ~older[j][i];
      end else begin : g_diagonal
        assign older[i][j] = 1'b1;
      end
    end
  end

  // A ready context is picked when it is older than every other ready one
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_pick
    assign picked[i] = ready[i] & (&(older[i] | ~ready));
  end

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_index = pick_index | (picked[i] ? CW'(i) : '0);
    end
  end

endmodule
