// Models of the kit cells in the RTL

// Flip-flop with clear and preset, both active low
// The kit's primitive-based model of this cell is turned into blocking
// assignments inside the clock edge's code by Verilator-based benches, so a
// flop behind it took its new value in the same edge; this model keeps the
// edge's ordering in every simulator.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  // Show a clear or preset at once, also one held from time zero, which
  // gives the edge-triggered block no event until the first clock edge
  assign QN = !RESETN ? 1'b1 : !SETN ? 1'b0 : ~state;

endmodule

// Clock gate with a latch open while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
