// Round-robin arbiter

module ixc_rr_arb #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] upper;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  // Take the first request at or above the pointer, else the first of all
  assign masked = request & upper;

  always_comb begin
    masked_first  = '0;
    request_first = '0;
    for (int i = 0; i < N; i++) begin
      masked_first[i]  = masked[i] & ~(|(masked & ((N'(1) << i) - 1'b1)));
      request_first[i] = request[i] & ~(|(request & ((N'(1) << i) - 1'b1)));
    end
  end

  assign grant = (|masked) ? masked_first : request_first;

  // Move the pointer past the granted requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (advance) begin
      upper <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
