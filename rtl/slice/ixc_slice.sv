// Cache slice

module ixc_slice
  import ixc_slice_pkg::*;
#(
  parameter int CONTEXTS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [50:0]  probe_data,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [50:0]  resp_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [25:0]  miss_line,
  output logic [3:0]   miss_id,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [3:0]   fill_id,
  input  logic         fill_err,
  input  logic [511:0] fill_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [45:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  localparam int CW = $clog2(CONTEXTS);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Configuration and policy
  logic        cfg_policy_read;
  logic        cfg_policy_write;
  logic [4:0]  cfg_policy_region;
  logic [45:0] cfg_policy_wdata;
  logic [45:0] policy_rdata;
  logic        flush_start;
  logic        sweep_busy;
  logic        probe_policy_read;
  logic [4:0]  probe_policy_region;
  logic [4:0]  probe_lookup_region;
  logic        probe_policy_written;
  logic        p1_policy_written;
  logic        p1_policy_kind;
  logic [2:0]  p1_policy_offset;
  logic        probe_policy_kind;
  logic [2:0]  probe_policy_offset;
  logic [4:0]  step_region;
  logic [2:0]  step_offset;

  // Tags
  logic         tag_read;
  logic [5:0]   tag_set;
  logic         tag_busy;
  logic [255:0] range_rdata;
  logic [83:0]  state_rdata;
  logic         tag_request;
  logic [5:0]   tag_write_set;
  logic [1:0]   tag_write_way;
  logic         tag_write_valid;
  logic [20:0]  tag_write_word;
  logic [31:0]  tag_write_lo;
  logic [31:0]  tag_write_hi;
  logic         tag_grant;
  logic         tag_done;
  logic         probe_touch;
  logic [5:0]   probe_touch_set;
  logic [1:0]   probe_touch_way;
  logic [2:0]   victim_lru;

  // Probe path
  logic [5:0]          reserved_set;
  logic [3:0]          probe_reserved;
  logic                context_alloc;
  logic [CW-1:0]       context_alloc_index;
  logic                probe_stage_hit;
  logic [7:0]          probe_stage_slot;
  logic [3:0]          first_named;
  logic                first_valid;
  logic [CW-1:0]       first_context;
  logic [2:0]          first_source;
  logic [7:0]          first_slot;
  logic [ROW_W-1:0]    first_row;
  logic                first_take;
  logic                count_probe;
  logic                count_range_hit;

  // Contexts and pick
  logic [CONTEXTS-1:0]      ready;
  logic [CONTEXTS-1:0]      newly_ready;
  logic [CONTEXTS-1:0]      free;
  logic [CONTEXTS-1:0][2:0] context_source;
  logic [CONTEXTS-1:0][7:0] context_slot;
  logic [3:0]               step_named;
  logic [CONTEXTS-1:0]      pick_taken;
  logic                     any_ready;
  logic                     pick_valid;
  logic [CONTEXTS-1:0]      picked;
  logic [CW-1:0]            pick_index;

  // Step pipeline
  logic                 outcome_valid;
  logic [CW-1:0]        outcome_context;
  logic [2:0]           outcome;
  logic [7:0]           outcome_slot;
  logic [3:0]           outcome_entry;
  logic                 complete;
  logic [3:0]           complete_entry;
  logic [7:0]           complete_slot;
  logic                 node_enable;
  logic                 node_write;
  logic [7:0]           node_slot;
  logic [511:0]         node_rdata;
  logic                 row_read;
  logic [CW-1:0]        row_read_context;
  logic [ROW_W-1:0]     row_rdata;
  logic                 row_write;
  logic [CW-1:0]        row_write_context;
  logic [ROW_W-1:0]     row_wdata;
  logic [5:0]           step_set;
  logic                 resp_available;
  logic                 resp_reserve;
  logic                 resp_push;
  logic [50:0]          resp_push_data;
  logic                 count_step;

  // Miss queue and fill
  logic [ENTRIES-1:0][25:0] entry_lines;
  logic [ENTRIES-1:0][7:0]  entry_slots;
  logic [ENTRIES-1:0][4:0]  entry_regions;
  logic [ENTRIES-1:0][2:0]  entry_levels;
  logic [ENTRIES-1:0]       entry_heads;
  logic [ENTRIES-1:0][31:0] entry_los;
  logic [ENTRIES-1:0][31:0] entry_his;
  logic                     kept_wake;
  logic [CW-1:0]            kept_wake_context;
  logic [7:0]               kept_wake_slot;
  logic [ENTRIES-1:0]       ready_match;
  logic [ENTRIES-1:0]       merge_match;
  logic                     target_valid;
  logic [3:0]               target;
  logic [3:0]               step_reserved;
  logic                     alloc;
  logic [3:0]               alloc_entry;
  logic [25:0]              alloc_line;
  logic [2:0]               alloc_level;
  logic [4:0]               alloc_region;
  logic [31:0]              alloc_lo;
  logic [31:0]              alloc_hi;
  logic [7:0]               alloc_slot;
  logic                     alloc_has_slot;
  logic                     alloc_insert;
  logic                     alloc_head;
  logic [CW-1:0]            alloc_waiter;
  logic                     land;
  logic                     land_err;
  logic                     land_has_slot;
  logic [7:0]               land_slot;
  logic                     landed;
  logic                     landed_err;
  logic [3:0]               landed_entry;
  logic [CW-1:0]            landed_first;
  logic                     fill_step;
  logic                     fill_step_kind;
  logic                     release_fill;
  logic                     release_next;
  logic [511:0]             fill_line;
  logic [3:0]               fill_entry;
  logic                     fill_has_slot;
  logic [7:0]               fill_slot;

  ixc_slice_cfg u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .policy_read     (cfg_policy_read),
    .policy_write    (cfg_policy_write),
    .policy_region   (cfg_policy_region),
    .policy_wdata    (cfg_policy_wdata),
    .policy_rdata    (policy_rdata),
    .flush_start     (flush_start),
    .sweep_busy      (sweep_busy),
    .count_probe     (count_probe),
    .count_range_hit (count_range_hit),
    .count_miss      (alloc),
    .count_step      (count_step)
  );

  ixc_policy u_policy (
    .clk                 (clk),
    .rst_n               (rst_n),
    .probe_read          (probe_policy_read),
    .probe_region        (probe_policy_region),
    .cfg_read            (cfg_policy_read),
    .cfg_write           (cfg_policy_write),
    .cfg_region          (cfg_policy_region),
    .cfg_wdata           (cfg_policy_wdata),
    .rdata               (policy_rdata),
    .probe_lookup_region (probe_lookup_region),
    .probe_lookup_written (probe_policy_written),
    .probe_lookup_kind   (probe_policy_kind),
    .probe_lookup_offset (probe_policy_offset),
    .probe_written       (p1_policy_written),
    .probe_kind          (p1_policy_kind),
    .probe_offset        (p1_policy_offset),
    .step_lookup_region  (step_region),
    .step_lookup_offset  (step_offset)
  );

  ixc_tag_store u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .probe_read       (tag_read),
    .probe_set        (tag_set),
    .port_busy        (tag_busy),
    .range_rdata      (range_rdata),
    .state_rdata      (state_rdata),
    .write_request    (tag_request),
    .write_set        (tag_write_set),
    .write_way        (tag_write_way),
    .write_valid      (tag_write_valid),
    .write_word       (tag_write_word),
    .write_lo         (tag_write_lo),
    .write_hi         (tag_write_hi),
    .write_grant      (tag_grant),
    .write_done       (tag_done),
    .flush_start      (flush_start),
    .sweep_busy       (sweep_busy),
    .probe_touch      (probe_touch),
    .probe_touch_set  (probe_touch_set),
    .probe_touch_way  (probe_touch_way),
    .insert_touch     (alloc & alloc_has_slot),
    .insert_touch_set (alloc_slot[7:2]),
    .insert_touch_way (alloc_slot[1:0]),
    .victim_set       (step_set),
    .victim_bits      (victim_lru)
  );

  ixc_probe_path #(
    .CONTEXTS (CONTEXTS)
  ) u_probe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .probe_valid       (probe_valid),
    .probe_ready       (probe_ready),
    .probe_data        (probe_data),
    .hold              (sweep_busy | flush_start),
    .policy_read       (probe_policy_read),
    .policy_region     (probe_policy_region),
    .policy_lookup_region (probe_lookup_region),
    .policy_busy       (cfg_policy_read | cfg_policy_write),
    .policy_change     (cfg_policy_write),
    .policy_written    (probe_policy_written),
    .policy_kind       (probe_policy_kind),
    .policy_offset     (probe_policy_offset),
    .policy_p1_written (p1_policy_written),
    .policy_p1_kind    (p1_policy_kind),
    .policy_p1_offset  (p1_policy_offset),
    .policy_rdata      (policy_rdata),
    .tag_read          (tag_read),
    .tag_set           (tag_set),
    .tag_busy          (tag_busy),
    .range_rdata       (range_rdata),
    .state_rdata       (state_rdata),
    .reserved_set      (reserved_set),
    .reserved          (probe_reserved),
    .touch             (probe_touch),
    .touch_set         (probe_touch_set),
    .touch_way         (probe_touch_way),
    .free              (free),
    .alloc             (context_alloc),
    .alloc_context     (context_alloc_index),
    .probe_stage_hit   (probe_stage_hit),
    .probe_stage_slot  (probe_stage_slot),
    .step_set          (step_set),
    .first_named       (first_named),
    .first_valid       (first_valid),
    .first_context     (first_context),
    .first_source      (first_source),
    .first_slot        (first_slot),
    .first_row         (first_row),
    .first_take        (first_take),
    .accepted          (count_probe),
    .range_hit         (count_range_hit)
  );

  ixc_ctx_state #(
    .CONTEXTS (CONTEXTS)
  ) u_contexts (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc           (context_alloc),
    .alloc_context   (context_alloc_index),
    .picked          (pick_taken),
    .outcome_valid   (outcome_valid),
    .outcome_context (outcome_context),
    .outcome         (outcome),
    .outcome_slot    (outcome_slot),
    .outcome_entry   (outcome_entry),
    .complete        (complete),
    .complete_entry  (complete_entry),
    .complete_slot   (complete_slot),
    .land            (landed),
    .land_err        (landed_err),
    .land_entry      (landed_entry),
    .land_first      (landed_first),
    .kept_wake         (kept_wake),
    .kept_wake_context (kept_wake_context),
    .kept_wake_slot    (kept_wake_slot),
    .entry_available (target_valid),
    .resp_available  (resp_available),
    .ready           (ready),
    .newly_ready     (newly_ready),
    .free            (free),
    .source          (context_source),
    .slot            (context_slot),
    .step_set        (step_set),
    .step_named      (step_named)
  );

  ixc_pick #(
    .CONTEXTS (CONTEXTS)
  ) u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready       (ready),
    .newly_ready (newly_ready),
    .any_ready   (any_ready),
    .pick_valid  (pick_valid),
    .picked      (picked),
    .pick_index  (pick_index)
  );

  ixc_ctx_store #(
    .CONTEXTS (CONTEXTS)
  ) u_rows (
    .clk           (clk),
    .read          (row_read),
    .read_context  (row_read_context),
    .rdata         (row_rdata),
    .write         (row_write),
    .write_context (row_write_context),
    .wdata         (row_wdata)
  );

  ixc_node_store u_nodes (
    .clk    (clk),
    .enable (node_enable),
    .write  (node_write),
    .slot   (node_slot),
    .wdata  (fill_line),
    .rdata  (node_rdata)
  );

  ixc_step #(
    .CONTEXTS (CONTEXTS)
  ) u_step (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush_start         (flush_start),
    .context_alloc       (context_alloc),
    .context_alloc_index (context_alloc_index),
    .any_ready         (any_ready),
    .pick_valid        (pick_valid),
    .picked            (picked),
    .pick_index        (pick_index),
    .pick_taken        (pick_taken),
    .context_source    (context_source),
    .context_slot      (context_slot),
    .first_valid       (first_valid),
    .first_context     (first_context),
    .first_source      (first_source),
    .first_slot        (first_slot),
    .first_row         (first_row),
    .first_take        (first_take),
    .fill_line         (fill_line),
    .fill_entry        (fill_entry),
    .fill_has_slot     (fill_has_slot),
    .fill_slot         (fill_slot),
    .release_fill      (release_fill),
    .release_next      (release_next),
    .fill_step         (fill_step),
    .fill_step_kind    (fill_step_kind),
    .complete          (complete),
    .complete_entry    (complete_entry),
    .complete_slot     (complete_slot),
    .node_enable       (node_enable),
    .node_write        (node_write),
    .node_slot         (node_slot),
    .node_rdata        (node_rdata),
    .row_read          (row_read),
    .row_read_context  (row_read_context),
    .row_rdata         (row_rdata),
    .row_write         (row_write),
    .row_write_context (row_write_context),
    .row_wdata         (row_wdata),
    .step_region       (step_region),
    .step_offset       (step_offset),
    .entry_lines       (entry_lines),
    .entry_slots       (entry_slots),
    .entry_regions     (entry_regions),
    .entry_levels      (entry_levels),
    .entry_heads       (entry_heads),
    .entry_los         (entry_los),
    .entry_his         (entry_his),
    .ready_match       (ready_match),
    .merge_match       (merge_match),
    .target_valid      (target_valid),
    .target            (target),
    .step_set          (step_set),
    .step_reserved     (step_reserved),
    .alloc             (alloc),
    .alloc_entry       (alloc_entry),
    .alloc_line        (alloc_line),
    .alloc_level       (alloc_level),
    .alloc_region      (alloc_region),
    .alloc_lo          (alloc_lo),
    .alloc_hi          (alloc_hi),
    .alloc_slot        (alloc_slot),
    .alloc_has_slot    (alloc_has_slot),
    .alloc_insert      (alloc_insert),
    .alloc_head        (alloc_head),
    .alloc_waiter      (alloc_waiter),
    .step_named        (step_named),
    .first_named       (first_named),
    .probe_hit         (probe_stage_hit),
    .probe_slot        (probe_stage_slot),
    .victim_lru        (victim_lru),
    .outcome_valid     (outcome_valid),
    .outcome_context   (outcome_context),
    .outcome           (outcome),
    .outcome_slot      (outcome_slot),
    .outcome_entry     (outcome_entry),
    .kept_wake         (kept_wake),
    .kept_wake_context (kept_wake_context),
    .kept_wake_slot    (kept_wake_slot),
    .resp_available    (resp_available),
    .resp_reserve      (resp_reserve),
    .resp_push         (resp_push),
    .resp_data         (resp_push_data),
    .step_started      (count_step)
  );

  ixc_miss_queue #(
    .CONTEXTS (CONTEXTS)
  ) u_misses (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc           (alloc),
    .alloc_entry     (alloc_entry),
    .alloc_line      (alloc_line),
    .alloc_level     (alloc_level),
    .alloc_region    (alloc_region),
    .alloc_lo        (alloc_lo),
    .alloc_hi        (alloc_hi),
    .alloc_slot      (alloc_slot),
    .alloc_has_slot  (alloc_has_slot),
    .alloc_insert    (alloc_insert),
    .alloc_head      (alloc_head),
    .alloc_waiter    (alloc_waiter),
    .target_valid    (target_valid),
    .target          (target),
    .ready_match     (ready_match),
    .merge_match     (merge_match),
    .lines           (entry_lines),
    .slots           (entry_slots),
    .regions         (entry_regions),
    .levels          (entry_levels),
    .heads           (entry_heads),
    .los             (entry_los),
    .his             (entry_his),
    .probe_set       (reserved_set),
    .probe_reserved  (probe_reserved),
    .step_set        (step_set),
    .step_reserved   (step_reserved),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_err        (fill_err),
    .land            (land),
    .land_err        (land_err),
    .land_has_slot   (land_has_slot),
    .land_slot       (land_slot),
    .landed          (landed),
    .landed_err      (landed_err),
    .landed_entry    (landed_entry),
    .landed_first    (landed_first),
    .fill_step       (fill_step),
    .fill_step_entry (fill_entry),
    .fill_step_kind  (fill_step_kind),
    .flush_start     (flush_start),
    .tag_request     (tag_request),
    .tag_set         (tag_write_set),
    .tag_way         (tag_write_way),
    .tag_valid       (tag_write_valid),
    .tag_word        (tag_write_word),
    .tag_lo          (tag_write_lo),
    .tag_hi          (tag_write_hi),
    .tag_grant       (tag_grant),
    .tag_done        (tag_done),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_line       (miss_line),
    .miss_id         (miss_id)
  );

  ixc_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .land          (land),
    .land_err      (land_err),
    .land_entry    (fill_id),
    .land_has_slot (land_has_slot),
    .land_slot     (land_slot),
    .release_fill  (release_fill),
    .release_next  (release_next),
    .line          (fill_line),
    .entry         (fill_entry),
    .has_slot      (fill_has_slot),
    .slot          (fill_slot)
  );

  ixc_resp_queue u_responses (
    .clk        (clk),
    .rst_n      (rst_n),
    .reserve    (resp_reserve),
    .available  (resp_available),
    .push       (resp_push),
    .push_data  (resp_push_data),
    .resp_valid (resp_valid),
    .resp_ready (resp_ready),
    .resp_data  (resp_data)
  );

endmodule
