// Step pipeline: pick, compare, writeback

module ixc_step
  import ixc_slice_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Flush and context allocation in P1
  input  logic                       flush_start,
  input  logic                       context_alloc,
  input  logic [CW-1:0]              context_alloc_index,

  // Pick of the oldest ready context
  input  logic                       any_ready,
  input  logic                       pick_valid,
  input  logic [CONTEXTS-1:0]        picked,
  input  logic [CW-1:0]              pick_index,
  output logic [CONTEXTS-1:0]        pick_taken,
  input  logic [CONTEXTS-1:0][2:0]   context_source,
  input  logic [CONTEXTS-1:0][7:0]   context_slot,

  // First steps from P3
  input  logic                       first_valid,
  input  logic [CW-1:0]              first_context,
  input  logic [2:0]                 first_source,
  input  logic [7:0]                 first_slot,
  input  logic [ROW_W-1:0]           first_row,
  output logic                       first_take,

  // Fill register
  input  logic [511:0]               fill_line,
  input  logic [3:0]                 fill_entry,
  input  logic                       fill_has_slot,
  input  logic [7:0]                 fill_slot,
  output logic                       release_fill,
  output logic                       release_next,
  output logic                       fill_step,
  output logic                       fill_step_kind,
  output logic                       complete,
  output logic [3:0]                 complete_entry,
  output logic [7:0]                 complete_slot,

  // Node store
  output logic                       node_enable,
  output logic                       node_write,
  output logic [7:0]                 node_slot,
  input  logic [511:0]               node_rdata,

  // Context rows
  output logic                       row_read,
  output logic [CW-1:0]              row_read_context,
  input  logic [ROW_W-1:0]           row_rdata,
  output logic                       row_write,
  output logic [CW-1:0]              row_write_context,
  output logic [ROW_W-1:0]           row_wdata,

  // Region offset
  output logic [4:0]                 step_region,
  input  logic [2:0]                 step_offset,

  // Miss queue
  input  logic [ENTRIES-1:0][25:0]   entry_lines,
  input  logic [ENTRIES-1:0][7:0]    entry_slots,
  input  logic [ENTRIES-1:0][4:0]    entry_regions,
  input  logic [ENTRIES-1:0][2:0]    entry_levels,
  input  logic [ENTRIES-1:0]         entry_heads,
  input  logic [ENTRIES-1:0][31:0]   entry_los,
  input  logic [ENTRIES-1:0][31:0]   entry_his,
  input  logic [ENTRIES-1:0]         ready_match,
  input  logic [ENTRIES-1:0]         merge_match,
  input  logic                       target_valid,
  input  logic [3:0]                 target,
  output logic [5:0]                 step_set,
  input  logic [3:0]                 step_reserved,
  output logic                       alloc,
  output logic [3:0]                 alloc_entry,
  output logic [25:0]                alloc_line,
  output logic [2:0]                 alloc_level,
  output logic [4:0]                 alloc_region,
  output logic [31:0]                alloc_lo,
  output logic [31:0]                alloc_hi,
  output logic [7:0]                 alloc_slot,
  output logic                       alloc_has_slot,
  output logic                       alloc_insert,
  output logic                       alloc_head,
  output logic [CW-1:0]              alloc_waiter,

  // Ways named elsewhere
  input  logic [3:0]                 step_named,
  input  logic [3:0]                 first_named,
  input  logic                       probe_hit,
  input  logic [7:0]                 probe_slot,
  input  logic [2:0]                 victim_lru,

  // Outcome to the context state
  output logic                       outcome_valid,
  output logic [CW-1:0]              outcome_context,
  output logic [2:0]                 outcome,
  output logic [7:0]                 outcome_slot,
  output logic [3:0]                 outcome_entry,

  // Wake on a kept line whose tag is the walk's own
  output logic                       kept_wake,
  output logic [CW-1:0]              kept_wake_context,
  output logic [7:0]                 kept_wake_slot,

  // Response queue
  input  logic                       resp_available,
  output logic                       resp_reserve,
  output logic                       resp_push,
  output logic [50:0]                resp_data,

  // Statistics
  output logic                       step_started
);

  // S1 signals
  logic                  take_context;
  logic                  take_first;
  logic [2:0]            picked_source;
  logic [7:0]            picked_slot;
  logic [2:0]            s1_source;
  logic [7:0]            s1_slot;
  logic                  bypass;
  logic                  s1_no_insert;
  logic [CONTEXTS-1:0]   no_insert;

  // S2 registers
  logic                  s2_valid;
  logic [CW-1:0]         s2_context;
  logic [2:0]            s2_source;
  logic                  s2_alternate;
  logic [ROW_W-1:0]      s2_alternate_row;
  logic                  s2_write;
  logic                  s2_fill;
  logic                  s2_no_insert;

  // S2 signals
  logic [ROW_W-1:0]      row;
  logic [511:0]          node;
  logic [31:0]           key;
  logic                  hash;
  logic [2:0]            level;
  logic [31:0]           value;
  logic                  node_step;
  logic                  fetch_step;
  logic                  answer_step;
  logic                  node_kind;
  logic                  node_leaf;
  logic                  found;
  logic [31:0]           found_value;
  logic                  chain_end;
  logic [25:0]           child_line;
  logic [31:0]           child_lo;
  logic [31:0]           child_hi;
  logic                  child_hi_is_value;
  logic                  ready_hit;
  logic [ENTRIES-1:0]    ready_entries;
  logic                  merge_hit;
  logic [ENTRIES-1:0]    merge_entries;
  logic                  forward_hit;
  logic                  go_on;
  logic                  finish;
  logic [1:0]            status;
  logic [31:0]           result;
  logic [2:0]            child_level;
  logic                  child_head;
  logic                  child_insert;
  logic [7:0]            insert_bits;
  logic [7:0]            ready_slot;
  logic [3:0]            ready_entry;
  logic [3:0]            merge_entry;
  logic [3:0]            excluded;
  logic                  victim_found;
  logic [1:0]            victim_way;
  logic [3:0][1:0]       victim_order;
  logic [3:0]            kept_named;
  logic [2:0]            next_outcome;
  logic [ROW_W-1:0]      next_row;
  logic                  range_full;
  logic                  range_point;

  // S3 registers
  logic                  s3_valid;
  logic [CW-1:0]         s3_context;
  logic                  s3_row_write;
  logic [ROW_W-1:0]      s3_row;
  logic                  s3_alloc;
  logic                  s3_push;
  logic [3:0]            s3_target;
  logic [7:0]            s3_slot;
  logic                  s3_has_slot;
  logic                  s3_insert;
  logic [31:0]           s3_lo;
  logic [31:0]           s3_hi;
  logic                  s3_hi_is_value;
  logic                  s3_full;
  logic [31:0]           s3_value;
  logic                  s3_check;
  logic [3:0]            s3_check_entry;
  logic [7:0]            s3_check_slot;
  logic                  same_tag;
  logic                  kept_take;

  // S1: oldest ready context, else the head of P3; none while S2 writes a slot
  assign take_context = pick_valid & ~s2_write;
  assign take_first   = first_valid & ~any_ready & ~s2_write;
  assign pick_taken   = s2_write ? '0 : picked;
  assign first_take   = take_first;
  assign step_started = take_context | take_first;

  always_comb begin
    picked_source = '0;
    picked_slot   = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (picked[c]) begin
        picked_source = picked_source | context_source[c];
        picked_slot   = picked_slot | context_slot[c];
      end
    end
  end

  assign s1_source = any_ready ? picked_source : first_source;
  assign s1_slot   = any_ready ? picked_slot : first_slot;

  // S2 of a fill step writes the line into its slot
  assign node_write  = s2_write;
  assign node_enable = s2_write | any_ready | first_valid;
  assign node_slot   = s2_write ? fill_slot : s1_slot;

  assign row_read         = take_context;
  assign release_next     = take_context & (picked_source == SOURCE_FILL);
  assign row_read_context = pick_index;

  // Mark every context at a flush, so that a walk taken in before it inserts
  // nothing more. A context allocated in the flush's first cycle has read the
  // tags before the sweep, so the mark wins over the allocation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_insert <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (flush_start) begin
          no_insert[c] <= 1'b1;
        end else if (context_alloc && context_alloc_index == CW'(c)) begin
          no_insert[c] <= 1'b0;
        end
      end
    end
  end

  assign s1_no_insert = take_context ? |(picked & no_insert) : no_insert[first_context];

  // Take the row from S3 when S3 writes the picked context
  assign bypass = take_context & s3_row_write & (s3_context == pick_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_valid <= take_context | take_first;
      s2_write <= take_context & (picked_source == SOURCE_FILL) & fill_has_slot;
    end
  end

  always_ff @(posedge clk) begin
    s2_context       <= take_context ? pick_index : first_context;
    s2_source        <= s1_source;
    s2_alternate     <= take_first | bypass;
    s2_alternate_row <= take_first ? first_row : s3_row;
    s2_fill          <= s1_source == SOURCE_FILL;
    s2_no_insert     <= s1_no_insert | flush_start;
  end

  // S2: row and node
  assign row  = s2_alternate ? s2_alternate_row : row_rdata;
  assign node = s2_fill ? fill_line : node_rdata;

  assign key         = row[ROW_KEY +: 32];
  assign hash        = row[ROW_KIND];
  assign level       = row[ROW_LEVEL +: 3];
  assign value       = compare_value(key, hash);
  assign step_region = row[ROW_REGION +: 5];
  assign step_set    = set_index(value, step_offset, step_region);
  assign insert_bits = {row[ROW_INSERT +: 7], row[ROW_HEAD]};

  assign node_step   = (s2_source == SOURCE_SLOT) | (s2_source == SOURCE_FILL);
  assign fetch_step  = (s2_source == SOURCE_RETRY) | (s2_source == SOURCE_ROOT);
  assign answer_step = ~node_step & ~fetch_step;

  ixc_key_compare u_compare (
    .node              (node),
    .value             (value),
    .key               (key),
    .fetch             (fetch_step),
    .fetch_line        (row[ROW_LINE +: 26]),
    .lines             (entry_lines),
    .ready_match       (ready_match),
    .merge_match       (merge_match),
    .forward_valid     (alloc & s3_has_slot & s3_insert),
    .forward_line      (s3_row[ROW_LINE +: 26]),
    .node_kind         (node_kind),
    .node_leaf         (node_leaf),
    .found             (found),
    .found_value       (found_value),
    .chain_end         (chain_end),
    .child_line        (child_line),
    .child_lo          (child_lo),
    .child_hi          (child_hi),
    .child_hi_is_value (child_hi_is_value),
    .ready_hit         (ready_hit),
    .ready_entries     (ready_entries),
    .merge_hit         (merge_hit),
    .merge_entries     (merge_entries),
    .forward_hit       (forward_hit)
  );

  // Decide whether the walk ends here
  always_comb begin
    go_on  = 1'b0;
    status = STATUS_FOUND;
    result = '0;
    if (fetch_step) begin
      go_on = 1'b1;
    end else if (answer_step) begin
      status = (s2_source == SOURCE_ERROR) ? STATUS_ERROR : row[ROW_LINE +: 2];
      result = (s2_source == SOURCE_ERROR) ? '0 : key;
    end else if (node_kind | node_leaf) begin
      if (found) begin
        result = found_value;
      end else if (node_kind & ~chain_end) begin
        go_on = 1'b1;
      end else begin
        status = STATUS_ABSENT;
      end
    end else begin
      go_on = 1'b1;
    end
    if (go_on && node_step && level == 3'd7) begin
      go_on  = 1'b0;
      status = STATUS_DEPTH;
      result = '0;
    end
  end

  assign finish = ~go_on;

  // Child of the step
  assign child_level  = fetch_step ? level : level + 3'd1;
  assign child_head   = fetch_step ? ((level == 3'd0) | row[ROW_HEAD]) : ~node_kind;
  assign child_insert = insert_bits[child_level] & ~s2_no_insert & ~flush_start;
  assign range_full   = fetch_step & (level == 3'd0);
  assign range_point  = fetch_step | node_kind;

  // Lowest matching entry
  always_comb begin
    ready_slot  = '0;
    ready_entry = '0;
    merge_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ready_entries[e]) begin
        ready_slot  = entry_slots[e];
        ready_entry = 4'(e);
      end
      if (merge_entries[e]) begin
        merge_entry = 4'(e);
      end
    end
    if (~merge_hit) begin
      merge_entry = s3_target;
    end
  end

  // Victim way: never one that a live entry, a ready context, P3, P2 or S3's
  // kept line names
  assign kept_named   = (s3_valid && s3_check && s3_check_slot[7:2] == step_set) ? (4'b0001 << s3_check_slot[1:0]) : 4'b0000;
  assign excluded     = step_reserved | step_named | first_named | kept_named
                      | ((probe_hit && probe_slot[7:2] == step_set) ? (4'b0001 << probe_slot[1:0]) : 4'b0000);
  assign victim_found = ~&excluded;

  // Ways in pseudo-LRU order: the tree's way, its sibling, then the other half
  assign victim_order[0] = victim_lru[0] ? {1'b1, victim_lru[2]} : {1'b0, victim_lru[1]};
  assign victim_order[1] = victim_order[0] ^ 2'b01;
  assign victim_order[2] = victim_lru[0] ? {1'b0, victim_lru[1]} : {1'b1, victim_lru[2]};
  assign victim_order[3] = victim_order[2] ^ 2'b01;

  always_comb begin
    victim_way = victim_order[3];
    for (int i = 2; i >= 0; i--) begin
      if (!excluded[victim_order[i]]) begin
        victim_way = victim_order[i];
      end
    end
  end

  // Outcome of the step
  always_comb begin
    if (finish) begin
      next_outcome = resp_available ? OUTCOME_DONE : OUTCOME_WAIT_RESP;
    end else if (ready_hit && !child_insert) begin
      next_outcome = OUTCOME_READY;
    end else if (merge_hit | forward_hit) begin
      next_outcome = OUTCOME_MERGE;
    end else if (target_valid) begin
      next_outcome = OUTCOME_ALLOCATE;
    end else begin
      next_outcome = OUTCOME_WAIT_LINE;
    end
  end

  assign outcome_valid   = s2_valid;
  assign outcome_context = s2_context;
  assign outcome         = next_outcome;
  assign outcome_slot    = ready_slot;
  assign outcome_entry   = (next_outcome == OUTCOME_ALLOCATE) ? target : merge_entry;
  assign resp_reserve    = s2_valid & finish & resp_available;

  // Fill step: release the register and complete the entry
  assign fill_step      = s2_valid & s2_fill;
  assign release_fill   = fill_step;
  assign fill_step_kind = node[0];
  assign complete       = fill_step & fill_has_slot;
  assign complete_entry = fill_entry;
  assign complete_slot  = fill_slot;

  // Row written back in S3
  always_comb begin
    next_row = row;
    if (finish) begin
      next_row[ROW_KEY +: 32] = result;
      next_row[ROW_LINE +: 2] = status;
    end else begin
      next_row[ROW_LEVEL +: 3] = child_level;
      next_row[ROW_LINE +: 26] = child_line;
      if (child_level != 3'd0) begin
        next_row[ROW_HEAD] = child_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_context     <= s2_context;
    s3_row_write   <= s2_valid & (next_outcome != OUTCOME_DONE);
    s3_row         <= next_row;
    s3_alloc       <= s2_valid & (next_outcome == OUTCOME_ALLOCATE);
    s3_push        <= s2_valid & (next_outcome == OUTCOME_DONE);
    s3_target      <= target;
    s3_slot        <= {step_set, victim_way};
    s3_has_slot    <= child_insert & victim_found;
    s3_insert      <= child_insert;
    s3_lo          <= range_point ? value : child_lo;
    s3_hi          <= child_hi;
    s3_hi_is_value <= range_point | child_hi_is_value;
    s3_full        <= range_full;
    s3_check       <= ready_hit & child_insert;
    s3_check_entry <= ready_entry;
    s3_check_slot  <= ready_slot;
  end

  // S3: row, allocation and response
  assign row_write         = s3_valid & s3_row_write;
  assign row_write_context = s3_context;
  assign row_wdata         = s3_row;

  assign s3_value     = compare_value(s3_row[ROW_KEY +: 32], s3_row[ROW_KIND]);

  // An inserting walk whose child is a kept line waits on a new entry from S2.
  // S3 compares the kept entry's tag with the walk's own and, where they are
  // the same or the walk has no way, wakes the walk on the kept slot in place
  // of the read. The compare runs on registers, off S2's compare path.
  assign same_tag = (entry_regions[s3_check_entry] == alloc_region) & (entry_slots[s3_check_entry][7:2] == s3_slot[7:2])
                  & (entry_levels[s3_check_entry] == alloc_level) & (entry_heads[s3_check_entry] == alloc_head)
                  & (entry_los[s3_check_entry] == alloc_lo) & (entry_his[s3_check_entry] == alloc_hi);
  assign kept_take = s3_valid & s3_alloc & s3_check & (same_tag | ~s3_has_slot);

  assign kept_wake         = kept_take;
  assign kept_wake_context = s3_context;
  assign kept_wake_slot    = s3_check_slot;

  assign alloc        = s3_valid & s3_alloc & ~kept_take;
  assign alloc_entry  = s3_target;
  assign alloc_line   = s3_row[ROW_LINE +: 26];
  assign alloc_level  = s3_row[ROW_LEVEL +: 3];
  assign alloc_region = s3_row[ROW_REGION +: 5];
  assign alloc_lo     = s3_full ? 32'h0 : s3_lo;
  assign alloc_hi     = s3_full ? 32'hffff_ffff : (s3_hi_is_value ? s3_value : s3_hi - 32'd1);
  assign alloc_slot   = s3_slot;
  assign alloc_has_slot = s3_has_slot;
  assign alloc_insert = s3_insert;
  assign alloc_head   = (s3_row[ROW_LEVEL +: 3] == 3'd0) | s3_row[ROW_HEAD];
  assign alloc_waiter = s3_context;

  assign resp_push = s3_valid & s3_push;
  assign resp_data = {s3_row[ROW_LANE +: 3], s3_row[ROW_TAG +: 11], s3_row[ROW_LINE +: 2], s3_row[ROW_RESUME +: 3], s3_row[ROW_KEY +: 32]};

endmodule
