// Miss queue

module ixc_miss_queue
  import ixc_slice_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Allocation in S3
  input  logic                      alloc,
  input  logic [3:0]                alloc_entry,
  input  logic [25:0]               alloc_line,
  input  logic [2:0]                alloc_level,
  input  logic [4:0]                alloc_region,
  input  logic [31:0]               alloc_lo,
  input  logic [31:0]               alloc_hi,
  input  logic [7:0]                alloc_slot,
  input  logic                      alloc_has_slot,
  input  logic                      alloc_insert,
  input  logic                      alloc_head,
  input  logic [CW-1:0]             alloc_waiter,

  // Entry for the next allocation
  output logic                      target_valid,
  output logic [3:0]                target,

  // Qualifiers and lines for the match in S2
  output logic [ENTRIES-1:0]        ready_match,
  output logic [ENTRIES-1:0]        merge_match,
  output logic [ENTRIES-1:0][25:0]  lines,
  output logic [ENTRIES-1:0][7:0]   slots,
  output logic [ENTRIES-1:0][4:0]   regions,
  output logic [ENTRIES-1:0][2:0]   levels,
  output logic [ENTRIES-1:0]        heads,
  output logic [ENTRIES-1:0][31:0]  los,
  output logic [ENTRIES-1:0][31:0]  his,

  // Ways held by live entries
  input  logic [5:0]                probe_set,
  output logic [3:0]                probe_reserved,
  input  logic [5:0]                step_set,
  output logic [3:0]                step_reserved,

  // Fill landing
  input  logic                      fill_valid,
  input  logic [3:0]                fill_id,
  input  logic                      fill_err,
  output logic                      land,
  output logic                      land_err,
  output logic                      land_has_slot,
  output logic [7:0]                land_slot,
  output logic                      landed,
  output logic                      landed_err,
  output logic [3:0]                landed_entry,
  output logic [CW-1:0]             landed_first,

  // First waiter's step on the fill
  input  logic                      fill_step,
  input  logic [3:0]                fill_step_entry,
  input  logic                      fill_step_kind,

  // Flush
  input  logic                      flush_start,

  // Tag write
  output logic                      tag_request,
  output logic [5:0]                tag_set,
  output logic [1:0]                tag_way,
  output logic                      tag_valid,
  output logic [20:0]               tag_word,
  output logic [31:0]               tag_lo,
  output logic [31:0]               tag_hi,
  input  logic                      tag_grant,
  input  logic                      tag_done,

  // Miss port
  output logic                      miss_valid,
  input  logic                      miss_ready,
  output logic [25:0]               miss_line,
  output logic [3:0]                miss_id
);

  logic [ENTRIES-1:0][2:0]    state;
  logic [ENTRIES-1:0][25:0]   line;
  logic [ENTRIES-1:0][2:0]    level;
  logic [ENTRIES-1:0][4:0]    region;
  logic [ENTRIES-1:0][31:0]   lo;
  logic [ENTRIES-1:0][31:0]   hi;
  logic [ENTRIES-1:0][7:0]    slot;
  logic [ENTRIES-1:0]         has_slot;
  logic [ENTRIES-1:0]         insert;
  logic [ENTRIES-1:0]         matchable;
  logic [ENTRIES-1:0]         error;
  logic [ENTRIES-1:0]         kind;
  logic [ENTRIES-1:0]         head;
  logic [ENTRIES-1:0][CW-1:0] first;

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_kept;
  logic [ENTRIES-1:0] is_issue;
  logic [ENTRIES-1:0] is_tagwrite;
  logic [ENTRIES-1:0] is_live;
  logic [ENTRIES-1:0] displaced;
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] kept_pick;

  logic       miss_load;
  logic       miss_taken;
  logic [1:0] miss_count;
  logic [1:0] miss_count_next;
  logic [25:0] skid_line;
  logic [3:0] skid_id;
  logic       issue_any;
  logic [3:0] issue_index;
  logic       tag_locked;
  logic [3:0] tag_locked_index;
  logic       tag_any;
  logic [3:0] tag_first_index;
  logic [3:0] tag_index;

  // Decode entry states
  for (genvar e = 0; e < ENTRIES; e++) begin : g_decode
    assign is_free[e]     = state[e] == ENTRY_FREE;
    assign is_kept[e]     = state[e] == ENTRY_KEPT;
    assign is_issue[e]    = state[e] == ENTRY_ISSUE;
    assign is_tagwrite[e] = state[e] == ENTRY_TAGWRITE;
    assign is_live[e]     = ~is_free[e] & ~is_kept[e];
    assign allocated[e]   = alloc & (alloc_entry == 4'(e));
    assign displaced[e]   = alloc & alloc_has_slot & is_kept[e] & (slot[e] == alloc_slot);
    assign lines[e]       = line[e];
    assign slots[e]       = slot[e];
    assign regions[e]     = region[e];
    assign levels[e]      = level[e];
    assign heads[e]       = head[e];
    assign los[e]         = lo[e];
    assign his[e]         = hi[e];

    // A kept entry whose slot S3 takes as its victim this cycle is not matched
    assign ready_match[e] = matchable[e] & (is_tagwrite[e] | is_kept[e]) & ~displaced[e];
    assign merge_match[e] = matchable[e] & (state[e] == ENTRY_ISSUE | state[e] == ENTRY_PENDING | state[e] == ENTRY_FILLED);
  end

  // Choose the next entry: a free one, else a kept one
  assign free_pick = is_free & ~allocated;
  assign kept_pick = is_kept & ~allocated;

  always_comb begin
    target_valid = 1'b0;
    target       = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (kept_pick[e]) begin
        target_valid = 1'b1;
        target       = 4'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_pick[e]) begin
        target_valid = 1'b1;
        target       = 4'(e);
      end
    end
  end

  // Ways reserved in the probe's and the step's sets
  always_comb begin
    probe_reserved = '0;
    step_reserved  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (is_live[e] && has_slot[e] && slot[e][7:2] == probe_set) begin
        probe_reserved[slot[e][1:0]] = 1'b1;
      end
      if (is_live[e] && has_slot[e] && slot[e][7:2] == step_set) begin
        step_reserved[slot[e][1:0]] = 1'b1;
      end
    end
    if (alloc && alloc_has_slot && alloc_slot[7:2] == probe_set) begin
      probe_reserved[alloc_slot[1:0]] = 1'b1;
    end
    if (alloc && alloc_has_slot && alloc_slot[7:2] == step_set) begin
      step_reserved[alloc_slot[1:0]] = 1'b1;
    end
  end

  // Landing of a fill on a pending entry
  assign land          = fill_valid & (state[fill_id] == ENTRY_PENDING);
  assign land_err      = fill_err;
  assign land_has_slot = has_slot[fill_id];
  assign land_slot     = slot[fill_id];

  // Check that every fill answers a read of this slice that is outstanding
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fill_for_pending_entry: assert (!fill_valid || state[fill_id] == ENTRY_PENDING);
    end
  end

  // Wake the waiters one cycle after the landing, off the input port's path.
  // A walk that joins the entry in the landing cycle is then waiting already.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
    end else begin
      landed <= land;
    end
  end

  always_ff @(posedge clk) begin
    landed_err   <= fill_err;
    landed_entry <= fill_id;
    landed_first <= first[fill_id];
  end

  // Pick the next read for the miss port
  always_comb begin
    issue_any   = 1'b0;
    issue_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (is_issue[e]) begin
        issue_any   = 1'b1;
        issue_index = 4'(e);
      end
    end
  end

  // Miss port: an output register and a skid register, so that miss_ready
  // only steers their loads
  assign miss_taken      = miss_valid & miss_ready;
  assign miss_load       = issue_any & (miss_count != 2'd2);
  assign miss_count_next = miss_count + 2'(miss_load) - 2'(miss_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_count <= '0;
      miss_valid <= 1'b0;
    end else begin
      miss_count <= miss_count_next;
      miss_valid <= miss_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_taken) begin
      miss_line <= (miss_count == 2'd2) ? skid_line : line[issue_index];
      miss_id   <= (miss_count == 2'd2) ? skid_id : issue_index;
    end else if (miss_count == 2'd0) begin
      miss_line <= line[issue_index];
      miss_id   <= issue_index;
    end
    if (miss_count == 2'd1) begin
      skid_line <= line[issue_index];
      skid_id   <= issue_index;
    end
  end

  // Pick the next tag write and hold it through its write cycle
  always_comb begin
    tag_any         = 1'b0;
    tag_first_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (is_tagwrite[e]) begin
        tag_any         = 1'b1;
        tag_first_index = 4'(e);
      end
    end
  end

  assign tag_index   = tag_locked ? tag_locked_index : tag_first_index;
  assign tag_request = tag_any & ~tag_locked;
  assign tag_set     = slot[tag_index][7:2];
  assign tag_way     = slot[tag_index][1:0];
  assign tag_valid   = insert[tag_index] & ~error[tag_index];
  assign tag_word    = {10'b0, head[tag_index], kind[tag_index], level[tag_index], region[tag_index], 1'b1};
  assign tag_lo      = lo[tag_index];
  assign tag_hi      = hi[tag_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_locked <= 1'b0;
    end else if (tag_grant) begin
      tag_locked <= 1'b1;
    end else if (tag_done) begin
      tag_locked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_grant) begin
      tag_locked_index <= tag_first_index;
    end
  end

  // Entry state
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e]     <= ENTRY_FREE;
        matchable[e] <= 1'b0;
        insert[e]    <= 1'b0;
        error[e]     <= 1'b0;
      end else if (allocated[e]) begin
        // An allocation in the flush's first cycle comes from a walk taken in before it
        state[e]     <= ENTRY_ISSUE;
        matchable[e] <= alloc_has_slot & alloc_insert & ~flush_start;
        insert[e]    <= alloc_insert & ~flush_start;
        error[e]     <= 1'b0;
      end else begin
        if (flush_start) begin
          matchable[e] <= 1'b0;
          insert[e]    <= 1'b0;
        end
        case (state[e])
          ENTRY_ISSUE: begin
            if (miss_load && issue_index == 4'(e)) begin
              state[e] <= ENTRY_PENDING;
            end
          end
          ENTRY_PENDING: begin
            if (fill_valid && fill_id == 4'(e)) begin
              if (fill_err) begin
                state[e]     <= has_slot[e] ? ENTRY_TAGWRITE : ENTRY_FREE;
                error[e]     <= 1'b1;
                matchable[e] <= 1'b0;
              end else begin
                state[e] <= ENTRY_FILLED;
              end
            end
          end
          ENTRY_FILLED: begin
            if (fill_step && fill_step_entry == 4'(e)) begin
              state[e] <= has_slot[e] ? ENTRY_TAGWRITE : ENTRY_FREE;
            end
          end
          ENTRY_TAGWRITE: begin
            if (tag_done && tag_locked_index == 4'(e)) begin
              state[e] <= (insert[e] & ~error[e] & ~flush_start) ? ENTRY_KEPT : ENTRY_FREE;
            end
          end
          ENTRY_KEPT: begin
            if (flush_start || displaced[e]) begin
              state[e] <= ENTRY_FREE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // Load the entry's fields through a clock gate
    logic          entry_clk;
    logic [25:0]   line_q;
    logic [2:0]    level_q;
    logic [4:0]    region_q;
    logic [31:0]   lo_q;
    logic [31:0]   hi_q;
    logic [7:0]    slot_q;
    logic          has_slot_q;
    logic          head_q;
    logic [CW-1:0] first_q;

    ixc_icg u_gate (
      .clk       (clk),
      .enable    (allocated[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q     <= alloc_line;
      level_q    <= alloc_level;
      region_q   <= alloc_region;
      lo_q       <= alloc_lo;
      hi_q       <= alloc_hi;
      slot_q     <= alloc_slot;
      has_slot_q <= alloc_has_slot;
      head_q     <= alloc_head;
      first_q    <= alloc_waiter;
    end

    assign line[e]     = line_q;
    assign level[e]    = level_q;
    assign region[e]   = region_q;
    assign lo[e]       = lo_q;
    assign hi[e]       = hi_q;
    assign slot[e]     = slot_q;
    assign has_slot[e] = has_slot_q;
    assign head[e]     = head_q;
    assign first[e]    = first_q;

    always_ff @(posedge clk) begin
      if (fill_step && fill_step_entry == 4'(e)) begin
        kind[e] <= fill_step_kind;
      end
    end
  end

endmodule
