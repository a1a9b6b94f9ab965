// Probe path: port register, policy and tag read, range compare

module ixc_probe_path
  import ixc_slice_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Probe port
  input  logic                 probe_valid,
  output logic                 probe_ready,
  input  logic [50:0]          probe_data,
  input  logic                 hold,

  // Policy
  output logic                 policy_read,
  output logic [4:0]           policy_region,
  output logic [4:0]           policy_lookup_region,
  input  logic                 policy_busy,
  input  logic                 policy_change,
  input  logic                 policy_written,
  input  logic                 policy_kind,
  input  logic [2:0]           policy_offset,
  input  logic                 policy_p1_written,
  input  logic                 policy_p1_kind,
  input  logic [2:0]           policy_p1_offset,
  input  logic [45:0]          policy_rdata,

  // Tags
  output logic                 tag_read,
  output logic [5:0]           tag_set,
  input  logic                 tag_busy,
  input  logic [255:0]         range_rdata,
  input  logic [83:0]          state_rdata,
  output logic [5:0]           reserved_set,
  input  logic [3:0]           reserved,
  output logic                 touch,
  output logic [5:0]           touch_set,
  output logic [1:0]           touch_way,

  // Contexts
  input  logic [CONTEXTS-1:0]  free,
  output logic                 alloc,
  output logic [CW-1:0]        alloc_context,

  // P2 and P3 as seen by the victim choice
  output logic                 probe_stage_hit,
  output logic [7:0]           probe_stage_slot,
  input  logic [5:0]           step_set,
  output logic [3:0]           first_named,

  // First step at the head of P3
  output logic                 first_valid,
  output logic [CW-1:0]        first_context,
  output logic [2:0]           first_source,
  output logic [7:0]           first_slot,
  output logic [ROW_W-1:0]     first_row,
  input  logic                 first_take,

  // Statistics
  output logic                 accepted,
  output logic                 range_hit
);

  // Port register, two entries
  logic [1:0][56:0]  port_data;
  logic [56:0]       accepted_data;
  logic [5:0]        refreshed;
  logic [2:0]        p1_offset;
  logic              p1_written;
  logic              p1_stale;
  logic [1:0]        port_count;
  logic [1:0]        port_count_next;
  logic              port_push;
  logic              port_pop;

  // P1
  logic [31:0]       p1_key;
  logic [4:0]        p1_region;
  logic              p1_kind;
  logic [31:0]       p1_value;
  logic [5:0]        p1_set;
  logic              context_any;
  logic [CW-1:0]     context_index;
  logic              first_room;
  logic              issue;

  // P2
  logic              p2_valid;
  logic [CW-1:0]     p2_context;
  logic [50:0]       p2_probe;
  logic              p2_kind;
  logic [31:0]       p2_value;
  logic [5:0]        p2_set;
  logic              p2_policy_valid;
  logic [7:0]        p2_insert;
  logic [3:0]        way_match;
  logic              hit;
  logic [1:0]        hit_way;
  logic [2:0]        hit_level;
  logic [ROW_W-1:0]  p2_row;
  logic [2:0]        p2_source;

  // P3 buffer
  logic [1:0]                    p3_valid;
  logic [1:0][CW-1:0]            p3_context;
  logic [1:0][2:0]               p3_source;
  logic [1:0][7:0]               p3_slot;
  logic [1:0][ROW_W-1:0]         p3_row;
  logic [1:0]                    p3_count;

  // Accept into the port register
  assign port_push       = probe_valid & probe_ready;
  assign port_pop        = issue;
  assign port_count_next = port_count + 2'(port_push) - 2'(port_pop);
  assign accepted        = port_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count  <= '0;
      probe_ready <= 1'b0;
    end else begin
      port_count  <= port_count_next;
      probe_ready <= (port_count_next < 2'd2) & ~hold;
    end
  end

  // Look the region's kind and offset up as the probe is accepted; a region
  // without a policy takes zeros, so that the tag address is never unknown
  assign policy_lookup_region = probe_data[36:32];
  assign accepted_data        = {1'b0, policy_written, policy_written ? {policy_offset, policy_kind} : 4'b0, probe_data};

  // A policy write makes every held probe stale, including one accepted in
  // the same cycle; P1 looks its region up again before it issues
  assign refreshed = {1'b0, policy_p1_written, policy_p1_written ? {policy_p1_offset, policy_p1_kind} : 4'b0};

  always_ff @(posedge clk) begin
    if (port_pop) begin
      port_data[0] <= port_data[1];
    end else if (p1_stale) begin
      port_data[0][56:51] <= refreshed;
    end
    if (port_push) begin
      if (port_count == 2'd0 || (port_count == 2'd1 && port_pop)) begin
        port_data[0] <= accepted_data;
      end else begin
        port_data[1] <= accepted_data;
      end
    end
    if (policy_change) begin
      port_data[0][56] <= 1'b1;
      port_data[1][56] <= 1'b1;
    end
  end

  // P1: compare value, set index and a free context
  assign p1_key        = port_data[0][31:0];
  assign p1_region     = port_data[0][36:32];
  assign p1_kind       = port_data[0][51];
  assign p1_offset     = port_data[0][54:52];
  assign p1_written    = port_data[0][55];
  assign p1_stale      = port_data[0][56] & (port_count != 2'd0);
  assign policy_region = p1_region;
  assign p1_value      = compare_value(p1_key, p1_kind);
  assign p1_set        = set_index(p1_value, p1_offset, p1_region);

  always_comb begin
    context_any   = 1'b0;
    context_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (free[c]) begin
        context_any   = 1'b1;
        context_index = CW'(c);
      end
    end
  end

  // Issue only when the result will find room in P3
  assign first_room = (3'(p3_count) + 3'(p2_valid)) <= (3'd1 + 3'(first_take));
  assign issue      = (port_count != 2'd0) & ~port_data[0][56] & ~policy_busy & ~tag_busy & context_any & first_room;

  assign policy_read   = issue;
  assign tag_read      = issue;
  assign tag_set       = p1_set;
  assign alloc         = issue;
  assign alloc_context = context_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= issue;
    end
  end

  // Load P2 through a clock gate
  logic p2_clk;

  ixc_icg u_p2_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_context      <= context_index;
    p2_probe        <= port_data[0][50:0];
    p2_kind         <= p1_kind;
    p2_value        <= p1_value;
    p2_set          <= p1_set;
    p2_policy_valid <= p1_written;
  end

  // P2: check each way of the set
  assign reserved_set      = p2_set;
  assign p2_insert         = policy_rdata[37:30] & ~policy_rdata[45:38];

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [20:0] word;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [2:0]  way_level;
    assign word      = state_rdata[21 * w +: 21];
    assign lo        = range_rdata[64 * w +: 32];
    assign hi        = range_rdata[64 * w + 32 +: 32];
    assign way_level = word[8:6];
    assign way_match[w] = word[0] & (word[5:1] == p2_probe[36:32]) & (lo <= p2_value) & (p2_value <= hi) & ~policy_rdata[6'(38) + 6'(way_level)] & ~(word[9] & ~word[10]) & ~reserved[w];
  end

  // Deepest covering way, lowest way on a tie
  always_comb begin
    hit       = 1'b0;
    hit_way   = '0;
    hit_level = '0;
    for (int w = 0; w < 4; w++) begin
      if (way_match[w] && (!hit || state_rdata[21 * w + 6 +: 3] > hit_level)) begin
        hit       = 1'b1;
        hit_way   = 2'(w);
        hit_level = state_rdata[21 * w + 6 +: 3];
      end
    end
  end

  assign range_hit = p2_valid & p2_policy_valid & hit;
  assign touch     = range_hit;
  assign touch_set = p2_set;
  assign touch_way = hit_way;

  // The way that P2 selects is kept from this cycle's victim choice
  assign probe_stage_hit  = range_hit;
  assign probe_stage_slot = {p2_set, hit_way};

  // First step: a cached node, the root, or an error
  always_comb begin
    p2_source = SOURCE_ERROR;
    if (p2_policy_valid) begin
      p2_source = hit ? SOURCE_SLOT : SOURCE_ROOT;
    end
  end

  always_comb begin
    p2_row                       = '0;
    p2_row[ROW_KEY +: 32]        = p2_probe[31:0];
    p2_row[ROW_TAG +: 11]        = p2_probe[47:37];
    p2_row[ROW_LANE +: 3]        = p2_probe[50:48];
    p2_row[ROW_REGION +: 5]      = p2_probe[36:32];
    p2_row[ROW_KIND]             = p2_kind;
    p2_row[ROW_HEAD]             = p2_insert[0];
    p2_row[ROW_INSERT +: 7]      = p2_insert[7:1];
    p2_row[ROW_LINE +: 26]       = policy_rdata[25:0];
    if (p2_policy_valid && hit) begin
      p2_row[ROW_LEVEL +: 3]  = hit_level;
      p2_row[ROW_RESUME +: 3] = hit_level;
    end
  end

  // P3: two-entry buffer of first steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_count <= '0;
    end else begin
      p3_count <= p3_count + 2'(p2_valid) - 2'(first_take);
    end
  end

  assign p3_valid[0] = p3_count != 2'd0;
  assign p3_valid[1] = p3_count == 2'd2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (p2_valid && 2'(i) == p3_count - 2'(first_take)) begin
        p3_context[i] <= p2_context;
        p3_source[i]  <= p2_source;
        p3_slot[i]    <= {p2_set, hit_way};
        p3_row[i]     <= p2_row;
      end else if (first_take && i == 0) begin
        p3_context[0] <= p3_context[1];
        p3_source[0]  <= p3_source[1];
        p3_slot[0]    <= p3_slot[1];
        p3_row[0]     <= p3_row[1];
      end
    end
  end

  assign first_valid   = p3_valid[0];
  assign first_context = p3_context[0];
  assign first_source  = p3_source[0];
  assign first_slot    = p3_slot[0];
  assign first_row     = p3_row[0];

  // Ways of the step's set named by P3
  always_comb begin
    first_named = '0;
    for (int i = 0; i < 2; i++) begin
      if (p3_valid[i] && p3_source[i] == SOURCE_SLOT && p3_slot[i][7:2] == step_set) begin
        first_named[p3_slot[i][1:0]] = 1'b1;
      end
    end
  end

endmodule
