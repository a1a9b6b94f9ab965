// Index builder for the DRAM image
class ixc_tb_index_builder;

  ixc_tb_memory memory;

  // Keys and values of the last index built
  bit [31:0] keys[$];
  bit [31:0] values[$];
  int depth;

  // Leaves of the last tree: line, first key and key count
  bit [25:0] leaf_line[$];
  int leaf_first[$];
  int leaf_count[$];

  // Nodes of one level under construction
  bit [25:0] node_line[$];
  bit [31:0] node_low[$];
  bit [31:0] node_high[$];
  int node_height[$];

  // Height of each pending node above the leaves
  int line_height[bit [25:0]];
  node_t pending_node[bit [25:0]];

  bit junk_fields;

  function new(ixc_tb_memory memory_image);
    memory = memory_image;
    junk_fields = 1'b1;
  endfunction

  function bit [31:0] junk();
    return junk_fields ? $urandom() : 32'h0;
  endfunction

  function node_t empty_node(bit kind, bit leaf);
    node_t node;
    node.kind = kind;
    node.leaf = leaf;
    node.count = 3'd0;
    for (int i = 0; i < 7; i++)
      node.keys[i] = junk();
    for (int j = 0; j < 8; j++)
      node.pointers[j] = junk();
    return node;
  endfunction

  function bit [31:0] pointer_to(bit [25:0] line);
    return {line, junk_fields ? 6'($urandom()) : 6'h0};
  endfunction

  // Write a node now, with its level in the header
  function void put(bit [25:0] line, node_t node, int level);
    bit [2:0] level_field;
    level_field = 3'(level);
    if (junk_fields && $urandom_range(0, 3) == 0)
      level_field = 3'($urandom());
    memory.write(line, encode_node(node, level_field, 24'(junk())));
  endfunction

  // Random distinct sorted keys, none equal to an excluded key
  function void random_keys(int count, bit [31:0] low, bit [31:0] high, ref bit [31:0] result[$]);
    bit [31:0] candidate;
    bit seen[bit [31:0]];
    result.delete();
    while (result.size() < count) begin
      candidate = low + 32'($urandom() % (64'(high) - 64'(low) + 1));
      if (!seen.exists(candidate)) begin
        seen[candidate] = 1'b1;
        result.push_back(candidate);
      end
    end
    result.sort();
  endfunction

  // Split n items into groups of 1 to max_group, about n / groups each
  function void split(int n, int groups, int max_group, ref int sizes[$]);
    int left;
    int share;
    sizes.delete();
    left = n;
    for (int g = groups; g > 0; g--) begin
      share = (left + g - 1) / g;
      if (g > 1 && share > 1 && $urandom_range(0, 2) == 0)
        share = share - 1;
      if (share > max_group)
        share = max_group;
      if (left - share > (g - 1) * max_group)
        share = left - (g - 1) * max_group;
      if (share < 1)
        share = 1;
      sizes.push_back(share);
      left -= share;
    end
  endfunction

  // Separator between two neighbouring subtrees
  function bit [31:0] separator(bit [31:0] left_high, bit [31:0] right_low);
    return left_high + 32'(1 + ($urandom() % (64'(right_low) - 64'(left_high))));
  endfunction

  // Join the current bottom level into inner nodes until one root is left
  function bit [25:0] build_directory(int levels_above, int max_fanout);
    bit [25:0] line_next[$];
    bit [31:0] low_next[$];
    bit [31:0] high_next[$];
    int sizes[$];
    int groups;
    int first;
    real fanout;
    node_t node;
    bit [25:0] line;

    for (int k = levels_above; k > 0; k--) begin
      fanout = $ceil($pow(real'(node_line.size()), 1.0 / real'(k)) - 0.000001);
      if (fanout > real'(max_fanout))
        fanout = real'(max_fanout);
      if (fanout < 1.0)
        fanout = 1.0;
      groups = (node_line.size() + int'(fanout) - 1) / int'(fanout);
      if (k == 1 && groups > 1)
        fail($sformatf("index builder: %0d nodes under one root", node_line.size()));
      split(node_line.size(), groups, max_fanout, sizes);
      line_next.delete();
      low_next.delete();
      high_next.delete();
      first = 0;
      foreach (sizes[g]) begin
        line = memory.allocate();
        node = empty_node(1'b0, 1'b0);
        node.count = 3'(sizes[g] - 1);
        for (int c = 0; c < sizes[g]; c++) begin
          node.pointers[c] = pointer_to(node_line[first + c]);
          if (c > 0)
            node.keys[c - 1] = separator(node_high[first + c - 1], node_low[first + c]);
        end
        pending_node[line] = node;
        line_height[line] = k;
        line_next.push_back(line);
        low_next.push_back(node_low[first]);
        high_next.push_back(node_high[first + sizes[g] - 1]);
        first += sizes[g];
      end
      node_line = line_next;
      node_low = low_next;
      node_high = high_next;
    end
    return node_line[0];
  endfunction

  // Write the inner nodes with their levels once the root is known
  function void write_pending(int root_height);
    foreach (pending_node[line])
      put(line, pending_node[line], root_height - line_height[line]);
    pending_node.delete();
    line_height.delete();
  endfunction

  // B+tree over the given sorted keys, with leaves at level levels - 1
  function bit [25:0] build_tree(bit [31:0] tree_keys[$], int levels, int max_leaf, int max_fanout);
    int sizes[$];
    int leaves;
    int first;
    node_t node;
    bit [25:0] line;
    bit [25:0] root;

    keys = tree_keys;
    values.delete();
    foreach (keys[i])
      values.push_back($urandom_range(0, 15) == 0 ? 32'h0 : $urandom());
    depth = levels;

    // Leaves
    leaves = (keys.size() + max_leaf - 1) / max_leaf;
    if (levels > 1 && leaves < 2 && keys.size() > 1)
      leaves = 2;
    if (levels == 1 && leaves > 1)
      fail($sformatf("index builder: %0d keys in a one-level tree", keys.size()));
    split(keys.size(), leaves, max_leaf, sizes);
    leaf_line.delete();
    leaf_first.delete();
    leaf_count.delete();
    node_line.delete();
    node_low.delete();
    node_high.delete();
    first = 0;
    foreach (sizes[g]) begin
      line = memory.allocate();
      node = empty_node(1'b0, 1'b1);
      node.count = 3'(sizes[g]);
      for (int i = 0; i < sizes[g]; i++) begin
        node.keys[i] = keys[first + i];
        node.pointers[i] = values[first + i];
      end
      pending_node[line] = node;
      line_height[line] = 0;
      leaf_line.push_back(line);
      leaf_first.push_back(first);
      leaf_count.push_back(sizes[g]);
      node_line.push_back(line);
      node_low.push_back(keys[first]);
      node_high.push_back(keys[first + sizes[g] - 1]);
      first += sizes[g];
    end

    root = build_directory(levels - 1, max_fanout);
    write_pending(levels - 1);
    return root;
  endfunction

  // Hash region: directory levels over buckets, then chains of up to chain_nodes nodes
  function bit [25:0] build_hash(bit [31:0] hash_keys[$], int directory_levels, int max_entries, int chain_nodes,
                                 int max_fanout);
    bit [31:0] sorted[$];
    bit [47:0] by_bucket[$];
    bit [31:0] chain_keys[$];
    bit [31:0] chain_values[$];
    bit [15:0] bucket;
    bit [15:0] chain_low;
    bit [15:0] chain_high;
    int target;
    int least;
    int per_node;
    int sizes[$];
    int first;
    bit [25:0] lines[$];
    node_t node;
    bit [25:0] root;

    keys.delete();
    values.delete();
    depth = directory_levels;
    foreach (hash_keys[i])
      by_bucket.push_back({hash_keys[i][31:16] ^ hash_keys[i][15:0], hash_keys[i]});
    by_bucket.sort();

    node_line.delete();
    node_low.delete();
    node_high.delete();
    // Fewest keys per chain that the directory can still hold
    least = by_bucket.size();
    for (int l = 0; l < directory_levels; l++)
      least = (least + max_fanout - 1) / max_fanout;
    least = least + 1;
    if (least > max_entries * chain_nodes)
      fail($sformatf("index builder: %0d hash keys do not fit %0d directory levels", by_bucket.size(),
                     directory_levels));
    for (int i = 0; i < by_bucket.size(); ) begin
      // Gather whole buckets into one chain
      target = $urandom_range(least, max_entries * chain_nodes);
      chain_keys.delete();
      chain_values.delete();
      chain_low = by_bucket[i][47:32];
      do begin
        bucket = by_bucket[i][47:32];
        while (i < by_bucket.size() && by_bucket[i][47:32] == bucket) begin
          chain_keys.push_back(by_bucket[i][31:0]);
          chain_values.push_back($urandom_range(0, 15) == 0 ? 32'h0 : $urandom());
          i++;
        end
      end while (i < by_bucket.size() && chain_keys.size() < target
                 && chain_keys.size() + 1 <= max_entries * chain_nodes);
      chain_high = bucket;
      foreach (chain_keys[k]) begin
        keys.push_back(chain_keys[k]);
        values.push_back(chain_values[k]);
      end

      // Lay the chain out back to front
      per_node = (chain_keys.size() + chain_nodes - 1) / chain_nodes;
      if (per_node < 1)
        per_node = 1;
      split(chain_keys.size(), (chain_keys.size() + per_node - 1) / per_node, max_entries, sizes);
      lines.delete();
      foreach (sizes[n])
        lines.push_back(memory.allocate());
      first = 0;
      foreach (sizes[n]) begin
        node = empty_node(1'b1, junk_fields ? 1'($urandom()) : 1'b0);
        node.count = 3'(sizes[n]);
        for (int e = 0; e < sizes[n]; e++) begin
          node.keys[e] = chain_keys[first + e];
          node.pointers[e] = chain_values[first + e];
        end
        node.pointers[7] = n + 1 < sizes.size() ? pointer_to(lines[n + 1]) : 32'h0;
        put(lines[n], node, directory_levels + n);
        first += sizes[n];
      end
      node_line.push_back(lines[0]);
      node_low.push_back({16'h0, chain_low});
      node_high.push_back({16'h0, chain_high});
    end

    root = build_directory(directory_levels, max_fanout);
    write_pending(directory_levels);
    return root;
  endfunction

  // A key that the last index does not hold
  function bit [31:0] absent_key();
    bit [31:0] candidate;
    bit clash;
    do begin
      candidate = $urandom();
      clash = 1'b0;
      foreach (keys[i])
        if (keys[i] == candidate)
          clash = 1'b1;
    end while (clash);
    return candidate;
  endfunction

endclass
