// Checkers bound into the slice
`timescale 1ns / 1ps

// Order of resource wakes in one slice's context state
module ixc_tb_wake_order #(
  parameter int CONTEXTS = 32
) (
  input logic                clk,
  input logic                rst_n,
  input logic [CONTEXTS-1:0] wait_resource,
  input logic [CONTEXTS-1:0] resource_candidate,
  input logic [CONTEXTS-1:0] resource_wake,
  input logic [CONTEXTS-1:0] picked
);

  import ixc_tb_pkg::*;

  string name;
  int turn;
  int last_woken;
  int woken;
  int expected;
  bit below;
  bit above;
  bit reset_seen;

  initial begin
    name = $sformatf("%m");
    resource_wakes[name] = 0;
    resource_wakes_across[name] = 0;
    turn = 0;
    last_woken = -1;
  end

  // Check each cycle in its middle, against a rotation kept here. After a power-up from a random
  // state no rule holds until the slice's reset has been seen.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      turn = 0;
      last_woken = -1;
      reset_seen = rst_n === 1'b0;
    end else if (reset_seen && $isunknown({wait_resource, resource_candidate, resource_wake, picked})) begin
      fail($sformatf("%s: unknown wake state, candidates %h wake %h", name, resource_candidate, resource_wake));
    end else if (reset_seen) begin
      woken = -1;
      for (int c = 0; c < CONTEXTS; c++)
        if (resource_wake[c])
          woken = c;

      // Find the first candidate from the turn on, wrapping once
      expected = -1;
      below = 1'b0;
      above = 1'b0;
      for (int n = 0; n < CONTEXTS; n++) begin
        if (resource_candidate[(turn + n) % CONTEXTS] && expected < 0)
          expected = (turn + n) % CONTEXTS;
        if (resource_candidate[n] && n < turn)
          below = 1'b1;
        if (resource_candidate[n] && n >= turn)
          above = 1'b1;
      end

      if ($countones(resource_wake) > 1)
        fail($sformatf("%s: %0d contexts woken for a resource in one cycle (%h)", name, $countones(resource_wake),
                       resource_wake));
      else if (woken >= 0 && !wait_resource[woken])
        fail($sformatf("%s: context %0d woken for a resource while not waiting for one", name, woken));
      else if (woken >= 0 && last_woken >= 0)
        fail($sformatf("%s: context %0d woken before context %0d, woken last, was picked", name, woken,
                       last_woken));
      else if (woken >= 0 && woken != expected)
        fail($sformatf("%s: context %0d woken for a resource, expected %0d, the first candidate from turn %0d (candidates %h)",
                       name, woken, expected, turn, resource_candidate));
      else if (woken < 0 && expected >= 0 && last_woken < 0)
        fail($sformatf("%s: no context woken with candidates %h and none woken still unpicked", name, resource_candidate));

      // Follow the rotation and the last woken context's pick
      if (last_woken >= 0 && picked[last_woken])
        last_woken = -1;
      if (woken >= 0) begin
        resource_wakes[name]++;
        if (below && above)
          resource_wakes_across[name]++;
        turn = (woken + 1) % CONTEXTS;
        last_woken = woken;
      end
    end
  end

endmodule

bind ixc_ctx_state ixc_tb_wake_order #(.CONTEXTS(CONTEXTS)) u_wake_order (
  .clk                (clk),
  .rst_n              (rst_n),
  .wait_resource      (wait_resource),
  .resource_candidate (resource_candidate),
  .resource_wake      (resource_wake),
  .picked             (picked)
);
