// Fill register

module ixc_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill port
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_ready,

  // Landing on a pending entry
  input  logic         land,
  input  logic         land_err,
  input  logic [3:0]   land_entry,
  input  logic         land_has_slot,
  input  logic [7:0]   land_slot,

  // First waiter's step reads the register in S2, and is picked the cycle before
  input  logic         release_fill,
  input  logic         release_next,

  // Held line and its entry
  output logic [511:0] line,
  output logic [3:0]   entry,
  output logic         has_slot,
  output logic [7:0]   slot
);

  logic held;
  logic held_next;
  logic free_next;
  logic load;
  logic gated_clk;

  // Hold the register until the first waiter has read it
  assign held_next = (land & ~land_err) | (held & ~release_fill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= 1'b0;
      free_next <= 1'b0;
    end else begin
      held      <= held_next;
      free_next <= ~held_next | release_next;
    end
  end

  // Keep the ready output one gate from its own register, because the top
  // gives it most of the cycle
  assign fill_ready = ~fill_valid & free_next;

  // Check that the top sends a fill only while the register is free
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fill_into_free_register: assert (!fill_valid || free_next);
    end
  end

  // Load the line through a clock gate
  assign load = fill_valid & (~held | release_fill);

  ixc_icg u_line_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    line <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (land) begin
      entry    <= land_entry;
      has_slot <= land_has_slot;
      slot     <= land_slot;
    end
  end

endmodule
