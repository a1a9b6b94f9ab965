// Scoreboard of probes and responses
class ixc_tb_scoreboard;

  ixc_tb_model model;
  ixc_tb_memory memory;

  ixc_tb_probe probes[int];
  bit lost[int];
  int next_tag[LANES];

  // Counts since the last core reset
  int accepted_count[SLICES];
  int answered_count[SLICES];
  int deeper_count[SLICES];
  int reads_issued[SLICES];
  int status_count[4];
  int resume_count[8];
  longint unsigned accepted_total;
  longint unsigned answered_total;

  // Beats that came back with an error, for walks that may have waited on them
  int error_beat_slice[$];
  bit [25:0] error_beat_line[$];
  longint unsigned error_beat_cycle[$];

  // Walks that reach level 7: answered there as depth exceeded, or after reading the level-7 node
  int depth_rule_stop;
  int depth_rule_read;
  int matched_last;

  bit old_view_open;
  bit timeouts_suspended;
  longint unsigned tag_clear_end;
  longint unsigned timeout_base_cycle;
  int last_resume[LANES];
  bit [1:0] last_status[LANES];
  longint unsigned last_latency[LANES];

  function new(ixc_tb_model walk_model, ixc_tb_memory memory_image);
    model = walk_model;
    memory = memory_image;
    for (int lane = 0; lane < LANES; lane++) begin
      next_tag[lane] = $urandom_range(0, TAGS - 1);
      last_resume[lane] = 0;
      last_status[lane] = 2'd0;
      last_latency[lane] = 0;
    end
    old_view_open = 1'b0;
    timeouts_suspended = 1'b0;
    timeout_base_cycle = 0;
    tag_clear_end = 0;
    accepted_total = 0;
    answered_total = 0;
    depth_rule_stop = 0;
    depth_rule_read = 0;
    matched_last = 0;
    for (int s = 0; s < 4; s++)
      status_count[s] = 0;
    for (int level = 0; level < 8; level++)
      resume_count[level] = 0;
    clear_counts();
  endfunction

  function void clear_counts();
    for (int s = 0; s < SLICES; s++) begin
      accepted_count[s] = 0;
      answered_count[s] = 0;
      deeper_count[s] = 0;
      reads_issued[s] = 0;
    end
  endfunction

  function int index_of(int lane, bit [10:0] tag);
    return lane * TAGS + int'(tag);
  endfunction

  // Make a probe with a free walk tag, or return null when the lane has none
  function ixc_tb_probe present(int lane, bit [31:0] key, bit [4:0] region, int exact_resume, int timeout_cycles);
    ixc_tb_probe probe;
    int tag;
    for (int n = 0; n < TAGS; n++) begin
      tag = next_tag[lane];
      next_tag[lane] = (tag + 1) % TAGS;
      if (!probes.exists(index_of(lane, 11'(tag))) && !lost.exists(index_of(lane, 11'(tag)))) begin
        probe = new(lane, 11'(tag), key, region);
        probe.exact_resume = exact_resume;
        probe.timeout_cycles = timeout_cycles;
        probes[index_of(lane, 11'(tag))] = probe;
        return probe;
      end
    end
    return null;
  endfunction

  // Record an accepted probe and mark the nodes that it may insert
  function void accept(ixc_tb_probe probe, bit in_reset);
    probe.accepted = 1'b1;
    probe.accept_cycle = clk_cycle;
    if (in_reset) begin
      lost[index_of(probe.lane, probe.tag)] = 1'b1;
      probes.delete(index_of(probe.lane, probe.tag));
      return;
    end
    probe.visible_generation = model.visible_generation;
    probe.old_view_allowed = old_view_open;
    probe.policy_valid.push_back(model.policy_valid[probe.region]);
    probe.policies.push_back(model.policy[probe.region]);
    if (model.write_pending[probe.region]) begin
      probe.policy_valid.push_back(1'b1);
      probe.policies.push_back(model.pending_policy[probe.region]);
    end
    accepted_count[probe.slice]++;
    accepted_total++;
    mark_probe(probe);
  endfunction

  function void mark_probe(ixc_tb_probe probe);
    walk_t outcome;
    foreach (probe.policies[a]) begin
      if (!probe.policy_valid[a])
        continue;
      for (int view = 0; view <= int'(probe.old_view_allowed); view++) begin
        outcome = model.walk(probe.policies[a], probe.key, view[0], 7);
        model.mark(probe.region, probe.policies[a], outcome);
      end
    end
  endfunction

  // A policy write starts: outstanding probes of the region may read either policy
  function void begin_policy_write(int region, policy_t value);
    foreach (probes[i]) begin
      if (probes[i].accepted && probes[i].region == 5'(region)) begin
        probes[i].policy_valid.push_back(1'b1);
        probes[i].policies.push_back(value);
        mark_probe(probes[i]);
      end
    end
  endfunction

  // A flush starts: outstanding walks may still insert into the new generation
  function void begin_flush();
    model.begin_flush();
    foreach (probes[i])
      if (probes[i].accepted)
        mark_probe(probes[i]);
  endfunction

  // The image changes: walks already accepted may still see the old nodes
  function void open_old_view();
    old_view_open = 1'b1;
    foreach (probes[i])
      if (probes[i].accepted && !probes[i].old_view_allowed) begin
        probes[i].old_view_allowed = 1'b1;
        mark_probe(probes[i]);
      end
  endfunction

  function void end_flush();
    model.end_flush();
    old_view_open = 1'b0;
  endfunction

  // Every accepted walk is lost at a core reset
  function void core_reset();
    int indices[$];
    foreach (probes[i])
      if (probes[i].accepted)
        indices.push_back(i);
    foreach (indices[n]) begin
      lost[indices[n]] = 1'b1;
      probes.delete(indices[n]);
    end
    model.core_reset();
    clear_counts();
    error_beat_slice.delete();
    error_beat_line.delete();
    error_beat_cycle.delete();
  endfunction

  function void read_issued(int slice);
    reads_issued[slice]++;
  endfunction

  function void error_beat(int slice, bit [25:0] line);
    error_beat_slice.push_back(slice);
    error_beat_line.push_back(line);
    error_beat_cycle.push_back(clk_cycle);
  endfunction

  function bit transient_error(ixc_tb_probe probe, walk_t outcome, int resume);
    foreach (error_beat_line[e]) begin
      if (error_beat_slice[e] != probe.slice || error_beat_cycle[e] < probe.accept_cycle)
        continue;
      for (int i = resume; i < outcome.path.size(); i++)
        if (outcome.path[i].line == error_beat_line[e])
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Compare a response with every outcome the specification allows
  function bit allows(ixc_tb_probe probe, bit [1:0] status, int resume, bit [31:0] result, bit describe,
                      output string expected);
    walk_t outcome;
    bit [7:0] allowed;
    bit depth_at_six;
    bit boundary_differs;
    int error_level;
    expected = "";
    foreach (probe.policies[a]) begin
      if (!probe.policy_valid[a]) begin
        if (describe)
          expected = {expected, " [error, resume 0, no policy]"};
        if (status == STATUS_ERROR && resume == 0 && result == 0)
          return 1'b1;
        continue;
      end
      for (int view = 0; view <= int'(probe.old_view_allowed); view++) begin
        depth_at_six = 1'b0;
        for (int last = 6; last <= 7; last++) begin
          // Level 7 is read only under the other reading of the depth rule
          if (last == 7 && !depth_at_six)
            continue;
          outcome = model.walk(probe.policies[a], probe.key, view[0], last);
          if (last == 6) begin
            depth_at_six = outcome.status == STATUS_DEPTH;
            boundary_differs = depth_at_six
                               && model.walk(probe.policies[a], probe.key, view[0], 7).status != STATUS_DEPTH;
          end
          allowed = model.allowed_levels(probe.region, probe.policies[a], outcome, probe.visible_generation);
          if (describe) begin
            expected = {expected, $sformatf(" [%s %08h, resume levels %08b", status_name(outcome.status),
                                            outcome.result, allowed)};
            if (view != 0)
              expected = {expected, ", old image"};
            expected = {expected, "]"};
          end
          if (resume >= outcome.path.size() || !allowed[resume])
            continue;
          error_level = model.first_error_level(outcome, resume);
          if (error_level >= 0) begin
            if (status == STATUS_ERROR && result == 0)
              return 1'b1;
            continue;
          end
          if (status == outcome.status && result == outcome.result) begin
            matched_last = boundary_differs ? last : 0;
            return 1'b1;
          end
          if (status == STATUS_ERROR && result == 0 && transient_error(probe, outcome, resume))
            return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function void respond(int lane, bit [47:0] word);
    ixc_tb_probe probe;
    bit [10:0] tag;
    bit [1:0] status;
    int resume;
    bit [31:0] result;
    string expected;
    int index;

    tag = word[47:37];
    status = word[36:35];
    resume = int'(word[34:32]);
    result = word[31:0];
    index = index_of(lane, tag);
    if (!probes.exists(index) || !probes[index].accepted) begin
      if (lost.exists(index))
        fail($sformatf("lane %0d: response for tag %0d, a walk lost in a core reset", lane, tag));
      else
        fail($sformatf("lane %0d: response for tag %0d, which has no outstanding request", lane, tag));
      return;
    end
    probe = probes[index];
    probes.delete(index);
    if (clk_cycle < tag_clear_end)
      fail($sformatf("%s: answered %0d cycles before the tag clear after the core reset can have ended",
                     probe.describe(), tag_clear_end - clk_cycle));

    matched_last = 0;
    if (!allows(probe, status, resume, result, 1'b0, expected)) begin
      void'(allows(probe, status, resume, result, 1'b1, expected));
      fail($sformatf("%s: seen %s %08h resume %0d, expected one of%s", probe.describe(), status_name(status),
                     result, resume, expected));
    end
    if (probe.exact_resume >= 0 && resume != probe.exact_resume)
      fail($sformatf("%s: resume level %0d, expected exactly %0d", probe.describe(), resume, probe.exact_resume));

    if (matched_last == 6)
      depth_rule_stop++;
    else if (matched_last == 7)
      depth_rule_read++;
    answered_count[probe.slice]++;
    answered_total++;
    status_count[status]++;
    resume_count[resume]++;
    last_resume[lane] = resume;
    last_status[lane] = status;
    last_latency[lane] = clk_cycle - probe.accept_cycle;
    if (resume > 0)
      deeper_count[probe.slice]++;
  endfunction

  function int outstanding();
    int count;
    count = 0;
    foreach (probes[i])
      if (probes[i].accepted)
        count++;
    return count;
  endfunction

  function int old_view_outstanding();
    int count;
    count = 0;
    foreach (probes[i])
      if (probes[i].accepted && probes[i].old_view_allowed)
        count++;
    return count;
  endfunction

  function void suspend_timeouts(bit suspend);
    timeouts_suspended = suspend;
    if (!suspend)
      timeout_base_cycle = clk_cycle;
  endfunction

  // Every accepted probe must be answered in time
  function void check_ages();
    longint unsigned since;
    if (timeouts_suspended)
      return;
    foreach (probes[i]) begin
      if (!probes[i].accepted)
        continue;
      since = probes[i].accept_cycle > timeout_base_cycle ? probes[i].accept_cycle : timeout_base_cycle;
      if (clk_cycle - since > longint'(probes[i].timeout_cycles)) begin
        fatal($sformatf("%s: no response after %0d cycles", probes[i].describe(), probes[i].timeout_cycles));
      end
    end
  endfunction

  // Compare one slice's statistics counters at a quiet time
  function void check_counters(int slice, bit [31:0] probes_seen, bit [31:0] hits, bit [31:0] misses, bit [31:0] steps);
    if (probes_seen != 32'(accepted_count[slice]))
      fail($sformatf("slice %0d: probe counter %0d, expected %0d", slice, probes_seen, accepted_count[slice]));
    if (hits > probes_seen || hits < 32'(deeper_count[slice]))
      fail($sformatf("slice %0d: hit counter %0d, expected %0d to %0d", slice, hits, deeper_count[slice], probes_seen));
    if (misses != 32'(reads_issued[slice]))
      fail($sformatf("slice %0d: miss counter %0d, expected %0d reads issued", slice, misses, reads_issued[slice]));
    if (steps < probes_seen)
      fail($sformatf("slice %0d: step counter %0d below the probe count %0d", slice, steps, probes_seen));
  endfunction

endclass
