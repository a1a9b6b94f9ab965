// Per-context state and wake-up

module ixc_ctx_state
  import ixc_slice_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Allocation in P1
  input  logic                       alloc,
  input  logic [CW-1:0]              alloc_context,

  // Pick in S1
  input  logic [CONTEXTS-1:0]        picked,

  // Outcome of S2
  input  logic                       outcome_valid,
  input  logic [CW-1:0]              outcome_context,
  input  logic [2:0]                 outcome,
  input  logic [7:0]                 outcome_slot,
  input  logic [3:0]                 outcome_entry,

  // Completion of an entry by its first waiter's step
  input  logic                       complete,
  input  logic [3:0]                 complete_entry,
  input  logic [7:0]                 complete_slot,

  // Fill landing
  input  logic                       land,
  input  logic                       land_err,
  input  logic [3:0]                 land_entry,
  input  logic [CW-1:0]              land_first,

  // Wake on a kept line in S3
  input  logic                       kept_wake,
  input  logic [CW-1:0]              kept_wake_context,
  input  logic [7:0]                 kept_wake_slot,

  // Resources for waiting contexts
  input  logic                       entry_available,
  input  logic                       resp_available,

  // State seen by the pick and the probe path
  output logic [CONTEXTS-1:0]        ready,
  output logic [CONTEXTS-1:0]        newly_ready,
  output logic [CONTEXTS-1:0]        free,
  output logic [CONTEXTS-1:0][2:0]   source,
  output logic [CONTEXTS-1:0][7:0]   slot,

  // Ways named by ready contexts in the step's set
  input  logic [5:0]                 step_set,
  output logic [3:0]                 step_named
);

  logic [CONTEXTS-1:0]        busy;
  logic [CONTEXTS-1:0]        wait_line;
  logic [CONTEXTS-1:0]        wait_resource;
  logic [CONTEXTS-1:0][3:0]   entry;
  logic [CONTEXTS-1:0]        ready_next;

  logic [CONTEXTS-1:0]        resource_candidate;
  logic [CONTEXTS-1:0]        resource_retrying;
  logic [CONTEXTS-1:0]        resource_wake;
  logic [CONTEXTS-1:0]        after_turn;
  logic [CW-1:0]              resource_turn;
  logic                       entry_free;
  logic                       resp_free;

  assign free = ~(busy | ready | wait_line | wait_resource);

  // Wake one context a cycle for a free entry or response slot, in turn, and
  // only once the last one woken has been picked, so that the waiters do not
  // all retry for one resource. The woken step checks the resource again, so
  // the availability is taken a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= 1'b0;
      resp_free  <= 1'b0;
    end else begin
      entry_free <= entry_available;
      resp_free  <= resp_available;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_candidate
    assign resource_candidate[c] = wait_resource[c] & ((source[c] == SOURCE_RETRY) ? entry_free : resp_free);
    assign resource_retrying[c]  = ready[c] & ((source[c] == SOURCE_RETRY) | (source[c] == SOURCE_ANSWER));
  end

  assign after_turn = {CONTEXTS{1'b1}} << resource_turn;

  always_comb begin
    resource_wake = '0;
    if (~|resource_retrying) begin
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (resource_candidate[c]) begin
          resource_wake    = '0;
          resource_wake[c] = 1'b1;
        end
      end
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (resource_candidate[c] && after_turn[c]) begin
          resource_wake    = '0;
          resource_wake[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resource_turn <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (resource_wake[c]) begin
          resource_turn <= (c == CONTEXTS - 1) ? '0 : CW'(c + 1);
        end
      end
    end
  end

  // Outcome classes, shared by the contexts
  // These nets and each context's outcome and wake terms are kept apart in
  // synthesis, so that an ECO of the context state finds them in the routed
  // netlist and changes a context's next state with a few gates.
  (* keep *) logic outcome_ready;
  (* keep *) logic outcome_line;
  (* keep *) logic outcome_resource;

  assign outcome_ready    = outcome == OUTCOME_READY;
  assign outcome_line     = outcome == OUTCOME_MERGE | outcome == OUTCOME_ALLOCATE;
  assign outcome_resource = outcome == OUTCOME_WAIT_LINE | outcome == OUTCOME_WAIT_RESP;

  // Next state of each context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    (* keep *) logic own_outcome;
    (* keep *) logic wake_complete;
    (* keep *) logic wake_error;
    (* keep *) logic wake_fill;
    (* keep *) logic wake_kept;
    logic wake_resource;

    assign own_outcome        = outcome_valid & (outcome_context == CW'(c));
    assign wake_complete      = wait_line[c] & complete & (entry[c] == complete_entry);
    assign wake_error         = wait_line[c] & land & land_err & (entry[c] == land_entry);
    assign wake_fill          = wait_line[c] & land & ~land_err & (land_first == CW'(c));
    assign wake_resource      = resource_wake[c];
    assign wake_kept          = kept_wake & (kept_wake_context == CW'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[c]          <= 1'b0;
        ready[c]         <= 1'b0;
        wait_line[c]     <= 1'b0;
        wait_resource[c] <= 1'b0;
      end else begin
        if (alloc && alloc_context == CW'(c)) begin
          busy[c] <= 1'b1;
        end
        if (picked[c]) begin
          ready[c] <= 1'b0;
          busy[c]  <= 1'b1;
        end
        if (own_outcome) begin
          busy[c]          <= 1'b0;
          ready[c]         <= outcome_ready;
          wait_line[c]     <= outcome_line;
          wait_resource[c] <= outcome_resource;
        end
        if (wake_complete | wake_error | wake_fill | wake_kept) begin
          wait_line[c] <= 1'b0;
          ready[c]     <= 1'b1;
        end
        if (wake_resource) begin
          wait_resource[c] <= 1'b0;
          ready[c]         <= 1'b1;
        end
      end
    end

    // Load the step fields through a clock gate
    logic       fields_clk;
    logic       fields_load;
    logic [3:0] entry_q;
    logic [7:0] slot_q;
    logic [2:0] source_q;

    assign fields_load = own_outcome | wake_complete | wake_error | wake_fill | wake_kept;

    ixc_icg u_gate (
      .clk       (clk),
      .enable    (fields_load),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      if (own_outcome) begin
        entry_q <= outcome_entry;
        slot_q  <= outcome_slot;
        case (outcome)
          OUTCOME_WAIT_LINE: source_q <= SOURCE_RETRY;
          OUTCOME_WAIT_RESP: source_q <= SOURCE_ANSWER;
          default:           source_q <= SOURCE_SLOT;
        endcase
      end else if (wake_kept) begin
        source_q <= SOURCE_SLOT;
        slot_q   <= kept_wake_slot;
      end else if (wake_complete) begin
        source_q <= SOURCE_SLOT;
        slot_q   <= complete_slot;
      end else if (wake_error) begin
        source_q <= SOURCE_ERROR;
      end else begin
        source_q <= SOURCE_FILL;
      end
    end

    assign entry[c]  = entry_q;
    assign slot[c]   = slot_q;
    assign source[c] = source_q;

    assign ready_next[c] = (ready[c] & ~picked[c]) | (own_outcome & outcome_ready) | wake_complete | wake_error | wake_fill | wake_kept | wake_resource;
  end

  assign newly_ready = ready_next & ~(ready & ~picked);

  // Ways named by ready contexts that read a slot
  always_comb begin
    step_named = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ready[c] && source[c] == SOURCE_SLOT && slot[c][7:2] == step_set) begin
        step_named[slot[c][1:0]] = 1'b1;
      end
    end
  end

endmodule
