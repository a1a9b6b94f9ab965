// Reference model of the walk
class ixc_tb_model;

  ixc_tb_memory memory;

  policy_t policy[REGIONS];
  bit policy_valid[REGIONS];
  policy_t pending_policy[REGIONS];
  bit write_pending[REGIONS];

  // Generations separate the cache contents across flushes and core resets
  int generation;
  int visible_generation;
  int cached_generation[bit [30:0]];

  function new(ixc_tb_memory memory_image);
    memory = memory_image;
    generation = 1;
    visible_generation = 1;
    for (int r = 0; r < REGIONS; r++) begin
      policy_valid[r] = 1'b0;
      write_pending[r] = 1'b0;
    end
  endfunction

  // Forget policies and cached nodes at a core reset
  function void core_reset();
    for (int r = 0; r < REGIONS; r++) begin
      policy_valid[r] = 1'b0;
      write_pending[r] = 1'b0;
    end
    generation++;
    visible_generation = generation;
  endfunction

  function void begin_policy_write(int region, policy_t value);
    pending_policy[region] = value;
    write_pending[region] = 1'b1;
  endfunction

  function void end_policy_write(int region);
    policy[region] = pending_policy[region];
    policy_valid[region] = 1'b1;
    write_pending[region] = 1'b0;
  endfunction

  // Nodes fetched from here on belong to a new generation
  function void begin_flush();
    generation++;
  endfunction

  // Probes accepted from here on see only the new generation
  function void end_flush();
    visible_generation = generation;
  endfunction

  // Walk the image from the root; nodes up to last_level are read
  function walk_t walk(policy_t region_policy, bit [31:0] key, bit old_view, int last_level);
    walk_t outcome;
    bit [25:0] line;
    bit [31:0] value;
    bit [31:0] next;
    bit from_chain;
    int level;
    node_t node;
    path_node_t step;

    line = region_policy.root;
    value = compare_value(region_policy.kind, key);
    from_chain = 1'b0;
    level = 0;
    outcome.path.delete();
    outcome.result = '0;
    forever begin
      node = decode_node(memory.read(line, old_view));
      step.line = line;
      step.level = level;
      step.kind = node.kind;
      step.leaf = node.leaf;
      step.resumable = !(region_policy.kind && node.kind && from_chain);
      outcome.path.push_back(step);

      // Leaf: search with the key
      if (!node.kind && node.leaf) begin
        outcome.status = STATUS_ABSENT;
        for (int i = 0; i < int'(node.count); i++) begin
          if (node.keys[i] == key) begin
            outcome.status = STATUS_FOUND;
            outcome.result = node.pointers[i];
            break;
          end
        end
        return outcome;
      end

      // Inner node: count separators at or below the compare value
      if (!node.kind) begin
        int child;
        child = 0;
        for (int i = 0; i < int'(node.count); i++)
          if (node.keys[i] <= value)
            child++;
        next = node.pointers[child];
        from_chain = 1'b0;
      end else begin
        // Chain node: entries hold keys, pointer 7 is the next node
        for (int i = 0; i < int'(node.count); i++) begin
          if (node.keys[i] == key) begin
            outcome.status = STATUS_FOUND;
            outcome.result = node.pointers[i];
            return outcome;
          end
        end
        if (node.pointers[7] == 32'h0) begin
          outcome.status = STATUS_ABSENT;
          return outcome;
        end
        next = node.pointers[7];
        from_chain = 1'b1;
      end

      if (level >= last_level) begin
        outcome.status = STATUS_DEPTH;
        return outcome;
      end
      line = next[31:6];
      level++;
    end
  endfunction

  // Mark the nodes of a walk that its policy may insert
  function void mark(bit [4:0] region, policy_t region_policy, walk_t outcome);
    foreach (outcome.path[i]) begin
      if (memory.line_error(outcome.path[i].line) != ixc_tb_memory::ERROR_NONE)
        break;
      if (region_policy.insert[i] && !region_policy.bypass[i])
        cached_generation[{region, outcome.path[i].line}] = generation;
    end
  endfunction

  // Levels at which a walk may resume: the root, and path nodes that may be cached
  function bit [7:0] allowed_levels(bit [4:0] region, policy_t region_policy, walk_t outcome, int probe_generation);
    bit [7:0] mask;
    bit [30:0] node_key;
    mask = 8'h01;
    for (int i = 1; i < outcome.path.size(); i++) begin
      node_key = {region, outcome.path[i].line};
      if (outcome.path[i].resumable && !region_policy.bypass[i] && cached_generation.exists(node_key)
          && cached_generation[node_key] >= probe_generation)
        mask[i] = 1'b1;
    end
    return mask;
  endfunction

  // Level of the first permanent error line from a level on, or -1
  function int first_error_level(walk_t outcome, int from_level);
    for (int i = from_level; i < outcome.path.size(); i++)
      if (memory.line_error(outcome.path[i].line) != ixc_tb_memory::ERROR_NONE)
        return i;
    return -1;
  endfunction

endclass
