// Key compare and child match

module ixc_key_compare
  import ixc_slice_pkg::*;
(
  // Node row and step
  input  logic [511:0]              node,
  input  logic [31:0]               value,
  input  logic [31:0]               key,
  input  logic                      fetch,
  input  logic [25:0]               fetch_line,

  // Miss queue lines and qualifiers
  input  logic [ENTRIES-1:0][25:0]  lines,
  input  logic [ENTRIES-1:0]        ready_match,
  input  logic [ENTRIES-1:0]        merge_match,
  input  logic                      forward_valid,
  input  logic [25:0]               forward_line,

  // Node decode
  output logic                      node_kind,
  output logic                      node_leaf,

  // Search result of a leaf or chain node
  output logic                      found,
  output logic [31:0]               found_value,
  output logic                      chain_end,

  // Child of the step
  output logic [25:0]               child_line,
  output logic [31:0]               child_lo,
  output logic [31:0]               child_hi,
  output logic                      child_hi_is_value,
  output logic                      ready_hit,
  output logic [ENTRIES-1:0]        ready_entries,
  output logic                      merge_hit,
  output logic [ENTRIES-1:0]        merge_entries,
  output logic                      forward_hit
);

  logic [2:0]                    count;
  logic [6:0][31:0]              separator;
  logic [7:0][31:0]              pointer;
  logic [7:0][25:0]              pointer_line;
  logic [6:0]                    present;
  logic [6:0]                    at_most;
  logic [6:0]                    equal;
  logic [6:0]                    first_equal;
  logic [7:0]                    thermometer_onehot;
  logic [7:0]                    select;
  logic [7:0]                    last;
  logic [7:0][ENTRIES-1:0]       line_match;
  logic [7:0]                    pointer_ready;
  logic [7:0]                    pointer_merge;
  logic [7:0]                    pointer_forward;

  // Decode the node
  assign node_kind = node[0];
  assign node_leaf = node[1];
  assign count     = node[7:5];

  for (genvar i = 0; i < 7; i++) begin : g_separator
    assign separator[i] = node[32 * i + 32 +: 32];
    assign present[i]   = 3'(i) < count;
    assign at_most[i]   = present[i] & (separator[i] <= value);
    assign equal[i]     = present[i] & (separator[i] == key);
  end

  for (genvar j = 0; j < 8; j++) begin : g_pointer
    assign pointer[j] = node[32 * j + 256 +: 32];
    assign last[j]    = 3'(j) == count;
  end

  // A fetch step matches its own line in place of pointer 0
  assign pointer_line[0] = fetch ? fetch_line : pointer[0][31:6];
  for (genvar j = 1; j < 8; j++) begin : g_pointer_line
    assign pointer_line[j] = pointer[j][31:6];
  end

  // Child of an inner node: one past the separators at most the value
  assign thermometer_onehot[0] = ~at_most[0];
  for (genvar j = 1; j < 7; j++) begin : g_onehot
    assign thermometer_onehot[j] = at_most[j - 1] & ~at_most[j];
  end
  assign thermometer_onehot[7] = at_most[6];

  always_comb begin
    if (fetch) begin
      select = 8'h01;
    end else if (node_kind) begin
      select = 8'h80;
    end else begin
      select = thermometer_onehot;
    end
  end

  // Match every pointer against the entries in parallel with the compare
  for (genvar j = 0; j < 8; j++) begin : g_match
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign line_match[j][e] = pointer_line[j] == lines[e];
    end
    assign pointer_ready[j]   = |(line_match[j] & ready_match);
    assign pointer_merge[j]   = |(line_match[j] & merge_match);
    assign pointer_forward[j] = forward_valid & (pointer_line[j] == forward_line);
  end

  assign ready_hit   = |(select & pointer_ready);
  assign merge_hit   = |(select & pointer_merge);
  assign forward_hit = |(select & pointer_forward);

  always_comb begin
    ready_entries = '0;
    merge_entries = '0;
    child_line    = '0;
    for (int j = 0; j < 8; j++) begin
      if (select[j]) begin
        ready_entries = ready_entries | (line_match[j] & ready_match);
        merge_entries = merge_entries | (line_match[j] & merge_match);
        child_line    = child_line | pointer_line[j];
      end
    end
  end

  // Range of an inner node's child; an open side takes the value
  always_comb begin
    child_lo          = thermometer_onehot[0] ? value : '0;
    child_hi          = '0;
    child_hi_is_value = thermometer_onehot[7];
    for (int j = 1; j < 8; j++) begin
      if (thermometer_onehot[j]) begin
        child_lo = child_lo | separator[j - 1];
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (thermometer_onehot[j]) begin
        child_hi          = child_hi | separator[j];
        child_hi_is_value = child_hi_is_value | last[j];
      end
    end
  end

  // Search a leaf or chain node for the key
  assign first_equal[0] = equal[0];
  for (genvar i = 1; i < 7; i++) begin : g_first
    assign first_equal[i] = equal[i] & ~|equal[i - 1:0];
  end

  assign found = |equal;

  always_comb begin
    found_value = '0;
    for (int i = 0; i < 7; i++) begin
      if (first_equal[i]) begin
        found_value = found_value | pointer[i];
      end
    end
  end

  assign chain_end = pointer[7] == '0;

endmodule
