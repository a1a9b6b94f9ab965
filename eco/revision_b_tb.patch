--- a/tb/homam_ixc_tb.sv
+++ b/tb/homam_ixc_tb.sv
@@ -1445,6 +1445,8 @@
     int most;
 
     full_wake_order();
+    if (u_axi1.revision_b)
+      full_freed_entry();
 
     root = narrow_tree(6'h2A, SLICE, 100, 2);
     write_policy(13, make_policy(root, 1'b0, 3'd0, 8'hFF, 8'h00));
@@ -3571,6 +3573,21 @@
              resource_wakes.size(), line);
   endfunction
 
+  `include "ixc_tb_revision_b.svh"
+
+  // Fills checked for a single filled cycle in each slice
+  function automatic void report_filled();
+    string line;
+    if (filled_entries.size() == 0) begin
+      $display("[%0t] revision B: filled state not checked, no checker bound", $realtime);
+      return;
+    end
+    line = "";
+    foreach (filled_entries[name])
+      line = {line, $sformatf(" %0d", filled_entries[name])};
+    $display("[%0t] revision B: filled entries checked in %0d slices:%s", $realtime, filled_entries.size(), line);
+  endfunction
+
   // Run
 
   initial begin
@@ -3647,6 +3664,11 @@
       "placement": test_placement();
       "power_up": test_power_up();
       "register_map": test_register_map();
+      "revb_pick": test_revb_pick();
+      "revb_fills": test_revb_fills();
+      "revb_events": test_revb_events();
+      "revb_misses": test_revb_misses();
+      "revb_reuse": test_revb_reuse();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
@@ -3657,6 +3679,11 @@
     $display("[%0t] AXI: %0d and %0d reads from before a core reset returned, RREADY low on a waiting beat %0d and %0d cycles",
              $realtime, u_axi0.old_reads_dropped, u_axi1.old_reads_dropped, u_axi0.rready_low_cycles,
              u_axi1.rready_low_cycles);
+    if (u_axi0.revision_b)
+      $display("[%0t] revision B: RREADY low in %0d and %0d cycles", $realtime, u_axi0.rready_low_any,
+               u_axi1.rready_low_any);
+    if (u_axi0.revision_b)
+      report_filled();
     if (scoreboard.depth_rule_stop + scoreboard.depth_rule_read != 0)
       $display("[%0t] walks past level 6: %0d answered depth exceeded on leaving level 6, %0d after reading level 7",
                $realtime, scoreboard.depth_rule_stop, scoreboard.depth_rule_read);
--- a/tb/ixc_tb_axi_slave.sv
+++ b/tb/ixc_tb_axi_slave.sv
@@ -42,11 +42,20 @@
   int prefer_slice;
   int extra_delay[bit [25:0]];
 
+  // Lines whose beats wait for the script, and the script of held lines with the cycles between their beats
+  bit hold_line[bit [25:0]];
+  bit [25:0] script_line[$];
+  int script_gap[$];
+  longint unsigned script_last;
+
   // Records
   int reads_of_line[bit [25:0]];
   longint unsigned reads_total;
   longint unsigned beats_total;
   longint unsigned rready_low_cycles;
+  longint unsigned rready_low_any;
+  bit [1:0] rready_risen;
+  longint unsigned beat_cycle[bit [25:0]];
   longint unsigned old_reads_dropped;
   int outstanding_slice[4];
   int most_outstanding_slice[4];
@@ -115,6 +124,8 @@
     reads_total = 0;
     beats_total = 0;
     rready_low_cycles = 0;
+    rready_low_any = 0;
+    rready_risen = 1'b0;
     old_reads_dropped = 0;
     reset_cycles = 0;
     reset_cycle = 0;
@@ -168,6 +179,22 @@
       most_outstanding_slice[s] = 0;
   endfunction
 
+  // Hold a line's beat until the script lets it go
+  function automatic void hold(bit [25:0] line);
+    hold_line[line] = 1'b1;
+  endfunction
+
+  // Let held lines go in the given order, each a number of cycles after the one before
+  function automatic void release_script(bit [25:0] lines[$], int gaps[$]);
+    script_line = lines;
+    script_gap = gaps;
+    script_last = 0;
+  endfunction
+
+  function automatic bit script_done();
+    return script_line.size() == 0;
+  endfunction
+
   function automatic int reads_of(bit [25:0] line);
     return reads_of_line.exists(line) ? reads_of_line[line] : 0;
   endfunction
@@ -253,8 +280,21 @@
     chosen = -1;
     candidates = 0;
     preferred = 1'b0;
+    // Send the script's next line once its gap has passed, and no other held line
+    if (script_line.size() != 0 && clk_cycle >= script_last + longint'(script_gap[0])) begin
+      for (int id = 0; id < 128; id++) begin
+        if (busy[id] && read_line[id] == script_line[0] && read_due[id] <= clk_cycle) begin
+          void'(script_line.pop_front());
+          void'(script_gap.pop_front());
+          script_last = clk_cycle;
+          if (script_line.find_first_index(line) with (line == read_line[id]).size() == 0)
+            hold_line.delete(read_line[id]);
+          return id;
+        end
+      end
+    end
     for (int id = 0; id < 128; id++) begin
-      if (!busy[id] || read_due[id] > clk_cycle || (withhold && !read_old[id]))
+      if (!busy[id] || read_due[id] > clk_cycle || (withhold && !read_old[id]) || hold_line.exists(read_line[id]))
         continue;
       if (prefer_slice >= 0 && int'(id[5:4]) == prefer_slice % 4 && !preferred) begin
         preferred = 1'b1;
@@ -308,6 +348,7 @@
     // Read data channel
     if (rvalid && rready === 1'b1) begin
       beats_total++;
+      beat_cycle[read_line[rid]] = clk_cycle;
       busy[rid] = 1'b0;
       outstanding_slice[rid[5:4]]--;
       if (read_old[rid]) begin
@@ -318,10 +359,17 @@
         scoreboard.error_beat(4 * PORT + int'(rid[5:4]), read_line[rid]);
       end
     end
-    if (rvalid && rready !== 1'b1) begin
+    if (rvalid && rready !== 1'b1)
       rready_low_cycles++;
-      if (checks_enabled && revision_b && rst_n === 1'b1 && reset_cycles == 0)
-        fail($sformatf("AXI %0d: RREADY low with a beat waiting, in revision B", PORT));
+
+    // Revision B never lowers RREADY once it has risen after power-up, with or without a beat, in a core reset
+    // or out of it. A power-up reset (power_up) clears the R slice, and the rule is armed again once RREADY has fallen and risen
+    rready_risen = !checks_enabled ? 2'd1 : rready === 1'b1 ? (rready_risen == 2'd0 ? 2'd0 : 2'd2)
+                   : (rready_risen == 2'd2 ? 2'd2 : 2'd1);
+    if (checks_enabled && revision_b && rready_risen == 2'd2 && rready !== 1'b1) begin
+      rready_low_any++;
+      fail($sformatf("AXI %0d: RREADY %b at cycle %0d in revision B (RVALID %b, core reset %0d cycles)", PORT, rready,
+                     clk_cycle, rvalid, reset_cycles));
     end
 
     beat = -1;
--- a/tb/ixc_tb_checkers.sv
+++ b/tb/ixc_tb_checkers.sv
@@ -97,3 +97,50 @@
   .resource_wake      (resource_wake),
   .picked             (picked)
 );
+
+// Revision B: a miss entry stays filled for exactly one cycle
+module ixc_tb_filled_once #(
+  parameter int ENTRIES = 16,
+  parameter logic [2:0] FILLED = 3'd3
+) (
+  input logic                    clk,
+  input logic                    rst_n,
+  input logic [ENTRIES-1:0][2:0] state
+);
+
+  import ixc_tb_pkg::*;
+
+  string name;
+  bit [ENTRIES-1:0] filled_before;
+  bit reset_seen;
+
+  initial begin
+    name = $sformatf("%m");
+    filled_entries[name] = 0;
+    filled_before = '0;
+  end
+
+  // Judge only after the slice's reset has been seen, since a power-up may start in any state
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) begin
+      filled_before = '0;
+      reset_seen = rst_n === 1'b0;
+    end else if (reset_seen) begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        if (state[e] === FILLED && filled_before[e])
+          fail($sformatf("%s: miss entry %0d filled for a second cycle, revision B leaves the state after one", name,
+                         e));
+        if (state[e] === FILLED && !filled_before[e])
+          filled_entries[name]++;
+        filled_before[e] = state[e] === FILLED;
+      end
+    end
+  end
+
+endmodule
+
+bind ixc_miss_queue ixc_tb_filled_once #(.ENTRIES(ENTRIES), .FILLED(ENTRY_FILLED)) u_filled_once (
+  .clk   (clk),
+  .rst_n (rst_n),
+  .state (state)
+);
--- a/tb/ixc_tb_pkg.sv
+++ b/tb/ixc_tb_pkg.sv
@@ -66,6 +66,9 @@
   longint unsigned resource_wakes[string];
   longint unsigned resource_wakes_across[string];
 
+  // Revision B: fills seen by the filled state checkers, by instance
+  longint unsigned filled_entries[string];
+
   // Bench error count and the limit at which a run stops
   int error_count;
   int error_limit = 20;
--- /dev/null
+++ b/tb/ixc_tb_revision_b.svh
@@ -0,0 +1,859 @@
+// Revision B runs
+
+  // Cycles from the R handshake to lane_rsp_valid of a walk picked with its fill (R register, register beside the
+  // slice, S2, S3 and three response registers)
+  localparam int FILL_TO_RESPONSE = 7;
+
+  // An error fill is not picked, so its waiters are ready two cycles after it reaches the slice
+  localparam int ERROR_TO_RESPONSE = 9;
+
+  // From a pick in S1 to lane_rsp_valid of a step that answers
+  localparam int PICK_TO_RESPONSE = 5;
+
+  // Root over eight leaves, every key in one slice and one set
+  bit [31:0] fan_keys[8][$];
+  bit [25:0] fan_lines[8];
+
+  // Consecutive R handshakes on each port
+  int beat_run[2];
+  int longest_beat_run[2];
+
+  always @(posedge clk) begin
+    beat_run[0] <= axi0_rvalid === 1'b1 && axi0_rready === 1'b1 ? beat_run[0] + 1 : 0;
+    beat_run[1] <= axi1_rvalid === 1'b1 && axi1_rready === 1'b1 ? beat_run[1] + 1 : 0;
+    if (beat_run[0] > longest_beat_run[0])
+      longest_beat_run[0] <= beat_run[0];
+    if (beat_run[1] > longest_beat_run[1])
+      longest_beat_run[1] <= beat_run[1];
+  end
+
+  function automatic bit [25:0] fan_tree(int slice, int set, bit [4:0] region, int keys_per_leaf);
+    bit [25:0] root;
+    bit [31:0] key;
+    node_t node;
+
+    root = memory.allocate();
+    for (int j = 0; j < 8; j++)
+      fan_lines[j] = memory.allocate();
+    node = builder.empty_node(1'b0, 1'b0);
+    node.count = 3'd7;
+    for (int i = 0; i < 7; i++)
+      node.keys[i] = 32'h2000_0000 * (i + 1);
+    for (int j = 0; j < 8; j++)
+      node.pointers[j] = builder.pointer_to(fan_lines[j]);
+    builder.put(root, node, 0);
+
+    // Leaf j holds keys whose top three bits are j
+    for (int j = 0; j < 8; j++) begin
+      fan_keys[j].delete();
+      while (fan_keys[j].size() < keys_per_leaf) begin
+        key = tree_key(slice, set, region, 3'd7);
+        key[31:29] = 3'(j);
+        if (fan_keys[j].find_first_index(k) with (k == key).size() == 0)
+          fan_keys[j].push_back(key);
+      end
+      fan_keys[j].sort();
+      node = builder.empty_node(1'b0, 1'b1);
+      node.count = 3'(keys_per_leaf);
+      for (int i = 0; i < keys_per_leaf; i++) begin
+        node.keys[i] = fan_keys[j][i];
+        node.pointers[i] = $urandom();
+      end
+      builder.put(fan_lines[j], node, 1);
+    end
+    return root;
+  endfunction
+
+  // Give a leaf new values for the same keys
+  function automatic void renew_leaf(bit [25:0] line);
+    node_t node;
+    node = decode_node(memory.read(line, 1'b0));
+    for (int i = 0; i < int'(node.count); i++)
+      node.pointers[i] = ~node.pointers[i];
+    builder.put(line, node, 1);
+  endfunction
+
+  function automatic longint unsigned beat_of(bit [25:0] line);
+    if (u_axi0.beat_cycle.exists(line))
+      return u_axi0.beat_cycle[line];
+    if (u_axi1.beat_cycle.exists(line))
+      return u_axi1.beat_cycle[line];
+    return 0;
+  endfunction
+
+  function automatic void hold_lines(bit [25:0] lines[$]);
+    foreach (lines[n]) begin
+      u_axi0.hold(lines[n]);
+      u_axi1.hold(lines[n]);
+    end
+  endfunction
+
+  function automatic void release_held(int port, bit [25:0] lines[$], int gaps[$]);
+    if (port == 0)
+      u_axi0.release_script(lines, gaps);
+    else
+      u_axi1.release_script(lines, gaps);
+  endfunction
+
+  function automatic void drop_holds();
+    u_axi0.hold_line.delete();
+    u_axi1.hold_line.delete();
+    u_axi0.script_line.delete();
+    u_axi1.script_line.delete();
+    u_axi0.script_gap.delete();
+    u_axi1.script_gap.delete();
+  endfunction
+
+  function automatic int steps_logged();
+    int steps;
+    steps = 0;
+    foreach (scoreboard.log_resume[n])
+      steps += 2 - scoreboard.log_resume[n];
+    return steps;
+  endfunction
+
+  function automatic int read_count(bit [25:0] lines[$]);
+    int count;
+    count = 0;
+    foreach (lines[n])
+      count += reads_of(lines[n]);
+    return count;
+  endfunction
+
+  // Wait until the lanes are empty and each line has one more read, then let merges settle
+  task automatic wait_reads(bit [25:0] lines[$], int counts[$]);
+    longint unsigned start;
+    bit missing;
+    start = clk_cycle;
+    do begin
+      @(posedge clk);
+      missing = u_lanes.queued() != 0;
+      foreach (lines[n])
+        missing |= reads_of(lines[n]) <= counts[n];
+      if (clk_cycle - start > 2000)
+        fatal("revision B: the held lines were never read");
+    end while (missing);
+    clocks(40);
+  endtask
+
+  task automatic slice_steps(int slice, output bit [31:0] steps);
+    bit [31:0] probes;
+    bit [31:0] hits;
+    bit [31:0] misses;
+    read_counters(slice, probes, hits, misses, steps);
+  endtask
+
+  // Check the answer cycles of the 14 walks on leaf p. The first waiter is picked when its fill reaches the slice and
+  // the others are ready two cycles later, and no ordinary pick is taken in q's fill cycle or in a slot write.
+  function automatic void check_waiter_cycles(int gap, longint unsigned beat_p, longint unsigned beat_q);
+    longint unsigned fill_p;
+    longint unsigned fill_q;
+    longint unsigned cycle;
+    longint unsigned expected[$];
+    longint unsigned seen[$];
+    string text;
+
+    fill_p = beat_p + 2;
+    fill_q = beat_q + 2;
+    expected.push_back(fill_p + PICK_TO_RESPONSE);
+    cycle = fill_p + 2;
+    while (expected.size() < 14) begin
+      if (cycle != fill_q && cycle != fill_q + 1)
+        expected.push_back(cycle + PICK_TO_RESPONSE);
+      cycle++;
+    end
+    foreach (scoreboard.log_lane[n])
+      if (scoreboard.log_lane[n] != 7)
+        seen.push_back(scoreboard.log_cycle[n]);
+    seen.sort();
+    if (seen != expected) begin
+      text = "";
+      foreach (seen[n])
+        text = {text, $sformatf(" %0d", longint'(seen[n]) - longint'(beat_p))};
+      text = {text, ", expected"};
+      foreach (expected[n])
+        text = {text, $sformatf(" %0d", longint'(expected[n]) - longint'(beat_p))};
+      fail($sformatf("revb_pick: gap %0d, the walks on the first leaf answered at%s, counted from its beat", gap, text));
+    end
+  endfunction
+
+  // The first waiter of a fill takes the next pick ahead of older ready contexts
+
+  task automatic test_revb_pick();
+    localparam int SLICE = 2;
+    localparam bit [4:0] REGION = 5'd18;
+    bit [25:0] root;
+    bit [25:0] lines[$];
+    int counts[$];
+    bit [31:0] steps_before;
+    bit [31:0] steps_after;
+    longint unsigned latency;
+    longint unsigned answered;
+    int later;
+    int p;
+    int q;
+
+    root = fan_tree(SLICE, $urandom_range(0, 63), REGION, 3);
+    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
+
+    // Measure one fill in an idle slice
+    send_wait(0, fan_keys[0][0], REGION, 0);
+    send_wait(7, fan_keys[1][0], REGION, 0);
+    latency = scoreboard.last_answer_cycle[7] - beat_of(fan_lines[1]);
+    $display("[%0t] revb_pick: idle slice, R beat to response in %0d cycles", $realtime, latency);
+    if (latency != FILL_TO_RESPONSE)
+      fail($sformatf("revb_pick: a fill in an idle slice answered %0d cycles after its R beat, expected %0d", latency,
+                     FILL_TO_RESPONSE));
+
+    // An error fill's waiters, the first included, are ready two cycles after it reaches the slice
+    memory.set_error(fan_lines[7], ixc_tb_memory::ERROR_SLVERR);
+    send_wait(7, fan_keys[7][0], REGION, 0);
+    memory.set_error(fan_lines[7], ixc_tb_memory::ERROR_NONE);
+    latency = scoreboard.last_answer_cycle[7] - beat_of(fan_lines[7]);
+    $display("[%0t] revb_pick: idle slice, error beat to response in %0d cycles", $realtime, latency);
+    if (scoreboard.last_status[7] != STATUS_ERROR)
+      fail($sformatf("revb_pick: the walk on an error beat answered %s", status_name(scoreboard.last_status[7])));
+    if (latency != ERROR_TO_RESPONSE)
+      fail($sformatf("revb_pick: an error fill in an idle slice answered %0d cycles after its R beat, expected %0d",
+                     latency, ERROR_TO_RESPONSE));
+
+    // Fourteen waiters on leaf p, then one walk on leaf q whose beat follows p's by a gap
+    for (int gap = 1; gap <= 8; gap++) begin
+      p = 1 + (gap % 3) * 2;
+      q = p + 1;
+      flush();
+      send_wait(0, fan_keys[0][0], REGION, 0);
+      lines = {fan_lines[p], fan_lines[q]};
+      counts = {reads_of(fan_lines[p]), reads_of(fan_lines[q])};
+      hold_lines(lines);
+      slice_steps(SLICE, steps_before);
+      scoreboard.start_log();
+      for (int n = 0; n < 14; n++)
+        u_lanes.send(n % 7, fan_keys[p][n % 3], REGION, 0);
+      u_lanes.send(7, fan_keys[q][gap % 3], REGION, 0);
+      wait_reads(lines, counts);
+      release_held(SLICE / 4, lines, {0, gap});
+      wait_quiet();
+      scoreboard.log_answers = 1'b0;
+      slice_steps(SLICE, steps_after);
+
+      latency = scoreboard.last_answer_cycle[7] - beat_of(fan_lines[q]);
+      answered = scoreboard.last_answer_cycle[7];
+      later = 0;
+      foreach (scoreboard.log_lane[n])
+        later += scoreboard.log_lane[n] != 7 && scoreboard.log_cycle[n] > answered;
+      $display("[%0t] revb_pick: gap %0d, beats at %0d and %0d, R beat to response %0d cycles, %0d of the 14 walks on the first leaf answered after it",
+               $realtime, gap, beat_of(fan_lines[p]), beat_of(fan_lines[q]), latency, later);
+      if (beat_of(fan_lines[q]) - beat_of(fan_lines[p]) != longint'(gap))
+        fail($sformatf("revb_pick: beats %0d cycles apart, expected %0d", beat_of(fan_lines[q]) - beat_of(fan_lines[p]),
+                       gap));
+      if (latency != FILL_TO_RESPONSE)
+        fail($sformatf("revb_pick: gap %0d, the fill-woken walk answered %0d cycles after its R beat, expected %0d", gap,
+                       latency, FILL_TO_RESPONSE));
+      if (gap >= 3 && later == 0)
+        fail($sformatf("revb_pick: gap %0d, the fill-woken walk passed none of the 14 older ready waiters", gap));
+      check_waiter_cycles(gap, beat_of(fan_lines[p]), beat_of(fan_lines[q]));
+      if (reads_of(fan_lines[p]) - counts[0] != 1)
+        fail($sformatf("revb_pick: 14 waiters read their leaf %0d times", reads_of(fan_lines[p]) - counts[0]));
+      if (steps_after - steps_before != 32'(steps_logged()))
+        fail($sformatf("revb_pick: gap %0d, %0d steps counted for %0d nodes read", gap, steps_after - steps_before,
+                       steps_logged()));
+
+      // Read both slots back, which a pick in a slot write cycle would have spoilt
+      u_lanes.send(0, fan_keys[p][2], REGION, 1);
+      u_lanes.send(1, fan_keys[q][(gap + 1) % 3], REGION, 1);
+      settle();
+      if (reads_of(fan_lines[p]) - counts[0] != 1 || reads_of(fan_lines[q]) - counts[1] != 1)
+        fail($sformatf("revb_pick: gap %0d, a leaf filled beside another was read again", gap));
+    end
+
+    // A walk whose step reads the parent around the fill joins as a waiter, wakes in its S3 or finds the kept line
+    for (int offset = -8; offset <= 2; offset++) begin
+      p = 1 + (offset + 8) % 6;
+      flush();
+      send_wait(0, fan_keys[0][0], REGION, 0);
+      lines = {fan_lines[p]};
+      counts = {reads_of(fan_lines[p])};
+      hold_lines(lines);
+      for (int n = 0; n < 3; n++)
+        u_lanes.send(n, fan_keys[p][n], REGION, 0);
+      wait_reads(lines, counts);
+      if (offset < 0) begin
+        u_lanes.send(7, fan_keys[p][(offset + 8) % 3], REGION);
+        clocks(-offset);
+        release_held(SLICE / 4, lines, {0});
+      end else begin
+        release_held(SLICE / 4, lines, {0});
+        clocks(offset);
+        u_lanes.send(7, fan_keys[p][(offset + 8) % 3], REGION);
+      end
+      settle();
+      $display("[%0t] revb_pick: a walk accepted %0d cycles after the beat of its leaf resumed at level %0d",
+               $realtime, longint'(u_lanes.last_accept_of_lane[7]) - longint'(beat_of(fan_lines[p])),
+               scoreboard.last_resume[7]);
+      if (reads_of(fan_lines[p]) - counts[0] != 1)
+        fail($sformatf("revb_pick: a walk accepted around the fill of its leaf read the line again"));
+    end
+    check_counters();
+  endtask
+
+  // Fills in consecutive cycles at inserted levels
+
+  task automatic test_revb_fills();
+    localparam int SLICE = 6;
+    localparam int TREES = 6;
+    bit [4:0] regions[TREES];
+    bit [25:0] roots[TREES];
+    bit [25:0] tree_lines[TREES][8];
+    bit [31:0] tree_keys[TREES][8][3];
+    int sets[$];
+    bit [25:0] lines[$];
+    int counts[$];
+    int gaps[$];
+    int reads_before;
+    bit [31:0] steps_before;
+    bit [31:0] steps_after;
+    int lane;
+
+    // Six trees in six sets of one slice
+    for (int s = 0; s < 64; s++)
+      sets.push_back(s);
+    sets.shuffle();
+    for (int t = 0; t < TREES; t++) begin
+      regions[t] = 5'(24 + t);
+      roots[t] = fan_tree(SLICE, sets[t], regions[t], 3);
+      for (int j = 0; j < 8; j++) begin
+        tree_lines[t][j] = fan_lines[j];
+        for (int k = 0; k < 3; k++)
+          tree_keys[t][j][k] = fan_keys[j][k];
+      end
+      write_policy(regions[t], make_policy(roots[t], 1'b0, 3'd7, 8'hFF, 8'h00));
+    end
+    for (int t = 0; t < TREES; t++)
+      u_lanes.send(t, tree_keys[t][0][0], regions[t], 0);
+    settle();
+
+    // Leaf 1 of each tree, one to three waiters each, beats back to back
+    $display("[%0t] revb_fills: six sets, one beat a cycle", $realtime);
+    lines.delete();
+    counts.delete();
+    gaps.delete();
+    for (int t = 0; t < TREES; t++) begin
+      lines.push_back(tree_lines[t][1]);
+      counts.push_back(reads_of(tree_lines[t][1]));
+      gaps.push_back(t == 0 ? 0 : 1);
+    end
+    hold_lines(lines);
+    slice_steps(SLICE, steps_before);
+    scoreboard.start_log();
+    lane = 0;
+    for (int t = 0; t < TREES; t++)
+      for (int w = 0; w <= t % 3; w++) begin
+        u_lanes.send(lane % LANES, tree_keys[t][1][w], regions[t], 0);
+        lane++;
+      end
+    wait_reads(lines, counts);
+    release_held(SLICE / 4, lines, gaps);
+    wait_quiet();
+    scoreboard.log_answers = 1'b0;
+    slice_steps(SLICE, steps_after);
+    for (int t = 1; t < TREES; t++)
+      if (beat_of(lines[t]) != beat_of(lines[t - 1]) + 1)
+        fail($sformatf("revb_fills: beat of tree %0d at cycle %0d, %0d cycles after the one ahead, expected 1", t,
+                       beat_of(lines[t]), beat_of(lines[t]) - beat_of(lines[t - 1])));
+    foreach (lines[t])
+      if (reads_of(lines[t]) - counts[t] != 1)
+        fail($sformatf("revb_fills: %0d waiters of tree %0d read their leaf %0d times", t % 3 + 1, t,
+                       reads_of(lines[t]) - counts[t]));
+
+    // Each first waiter answers as if its fill were alone
+    for (int t = 0; t < TREES; t++) begin
+      longint unsigned first;
+      first = 0;
+      foreach (scoreboard.log_key[n])
+        if ((scoreboard.log_key[n] == tree_keys[t][1][0] || scoreboard.log_key[n] == tree_keys[t][1][1]
+             || scoreboard.log_key[n] == tree_keys[t][1][2]) && (first == 0 || scoreboard.log_cycle[n] < first))
+          first = scoreboard.log_cycle[n];
+      if (first != beat_of(lines[t]) + FILL_TO_RESPONSE)
+        fail($sformatf("revb_fills: the first walk of tree %0d answered %0d cycles after its beat, expected %0d", t,
+                       longint'(first) - longint'(beat_of(lines[t])), FILL_TO_RESPONSE));
+    end
+    if (steps_after - steps_before != 32'(steps_logged()))
+      fail($sformatf("revb_fills: %0d steps counted for %0d nodes read", steps_after - steps_before, steps_logged()));
+
+    // Every leaf filled back to back is now a resume point, read without DRAM
+    reads_before = read_count(lines);
+    for (int t = 0; t < TREES; t++)
+      u_lanes.send(t, tree_keys[t][1][2], regions[t], 1);
+    settle();
+    if (read_count(lines) != reads_before)
+      fail($sformatf("revb_fills: %0d leaves filled back to back were read again", read_count(lines) - reads_before));
+
+    // Two leaves of one set and one of another back to back, the middle one an error
+    $display("[%0t] revb_fills: three beats a cycle apart, the middle one an error", $realtime);
+    lines = {tree_lines[0][2], tree_lines[0][3], tree_lines[1][2]};
+    counts = {reads_of(lines[0]), reads_of(lines[1]), reads_of(lines[2])};
+    memory.set_error(lines[1], ixc_tb_memory::ERROR_SLVERR);
+    hold_lines(lines);
+    scoreboard.start_log();
+    for (int w = 0; w < 2; w++) begin
+      u_lanes.send(w, tree_keys[0][2][w], regions[0], 0);
+      u_lanes.send(2 + w, tree_keys[0][3][w], regions[0], 0);
+      u_lanes.send(4 + w, tree_keys[1][2][w], regions[1], 0);
+    end
+    wait_reads(lines, counts);
+    release_held(SLICE / 4, lines, {0, 1, 1});
+    wait_quiet();
+    scoreboard.log_answers = 1'b0;
+    memory.set_error(lines[1], ixc_tb_memory::ERROR_NONE);
+    foreach (scoreboard.log_lane[n])
+      if ((scoreboard.log_lane[n] / 2 == 1) != (scoreboard.log_status[n] == STATUS_ERROR))
+        fail($sformatf("revb_fills: key %08h on lane %0d answered %s", scoreboard.log_key[n], scoreboard.log_lane[n],
+                       status_name(scoreboard.log_status[n])));
+    reads_before = reads_of(lines[1]);
+    send_wait(2, tree_keys[0][3][2], regions[0]);
+    if (reads_of(lines[1]) != reads_before + 1)
+      fail("revb_fills: the line of the error fill was cached");
+
+    // Four walks on one line of a level that is not inserted, each with its own read
+    $display("[%0t] revb_fills: four reads of one line that is not inserted, beats back to back", $realtime);
+    write_policy(regions[1], make_policy(roots[1], 1'b0, 3'd7, 8'b0000_0001, 8'h00));
+    lines = {tree_lines[1][5]};
+    reads_before = reads_of(lines[0]);
+    hold_lines(lines);
+    for (int w = 0; w < 4; w++)
+      u_lanes.send(w, tree_keys[1][5][w % 3], regions[1], 0);
+    while (reads_of(lines[0]) - reads_before < 4)
+      @(posedge clk);
+    clocks(20);
+    release_held(SLICE / 4, {lines[0], lines[0], lines[0], lines[0]}, {0, 1, 1, 1});
+    settle();
+    if (reads_of(lines[0]) - reads_before != 4)
+      fail($sformatf("revb_fills: four walks on a line that is not inserted issued %0d reads",
+                     reads_of(lines[0]) - reads_before));
+    check_counters();
+  endtask
+
+  // Flush and core reset while fills land
+
+  task automatic test_revb_events();
+    localparam int SLICE = 1;
+    localparam bit [4:0] REGION = 5'd9;
+    bit [25:0] root;
+    bit [25:0] lines[$];
+    int counts[$];
+    policy_t value;
+
+    root = fan_tree(SLICE, $urandom_range(0, 63), REGION, 3);
+    value = make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00);
+    write_policy(REGION, value);
+    lines = {fan_lines[1], fan_lines[2], fan_lines[3], fan_lines[4]};
+
+    // Beats back to back while a flush starts, at several distances
+    for (int delay = 0; delay <= 40; delay += 5) begin
+      $display("[%0t] revb_events: flush, beats start %0d cycles after its write", $realtime, delay);
+      flush();
+      send_wait(0, fan_keys[0][0], REGION, 0);
+      counts.delete();
+      foreach (lines[n])
+        counts.push_back(reads_of(lines[n]));
+      hold_lines(lines);
+      for (int j = 0; j < 4; j++)
+        for (int w = 0; w < 2; w++)
+          u_lanes.send(2 * j + w, fan_keys[1 + j][w], REGION, 0);
+      wait_reads(lines, counts);
+      fork
+        flush();
+        begin
+          clocks(delay);
+          release_held(SLICE / 4, lines, {0, 1, 1, 1});
+        end
+      join
+      wait_quiet();
+
+      // Nothing fetched before the flush is a resume point after it
+      foreach (lines[n]) begin
+        counts[n] = reads_of(lines[n]);
+        send_wait(n, fan_keys[1 + n][2], REGION, 0);
+        if (reads_of(lines[n]) != counts[n] + 1)
+          fail($sformatf("revb_events: flush %0d cycles before the beats, leaf %0d was not read again", delay, n + 1));
+      end
+    end
+
+    // Core reset while the beats of held reads reach the slice
+    for (int offset = 0; offset <= 6; offset++) begin
+      $display("[%0t] revb_events: core reset %0d cycles after the first of four beats", $realtime, offset);
+      flush();
+      send_wait(0, fan_keys[0][0], REGION);
+      counts.delete();
+      foreach (lines[n])
+        counts.push_back(reads_of(lines[n]));
+      hold_lines(lines);
+      for (int j = 0; j < 4; j++)
+        for (int w = 0; w < 2; w++)
+          u_lanes.send(2 * j + w, fan_keys[1 + j][w], REGION, 0);
+      wait_reads(lines, counts);
+      release_held(SLICE / 4, lines, {0, 1, 1, 1});
+      clocks(offset);
+      core_reset_pulse(10);
+      drop_holds();
+
+      // Give the leaves new values, so that a beat from before the reset would answer with the old ones
+      foreach (lines[n])
+        renew_leaf(lines[n]);
+      wait_clear();
+      write_policy(REGION, value);
+      foreach (lines[n])
+        u_lanes.send(n, fan_keys[1 + n][1], REGION, 0);
+      settle();
+      if (u_axi0.old_outstanding != 0 || u_axi1.old_outstanding != 0)
+        fail("revb_events: reads from before the core reset never returned");
+    end
+    check_counters();
+  endtask
+
+  // Miss-heavy traffic, every context waiting
+
+  task automatic test_revb_misses();
+    localparam int SLICE = 5;
+    bit [25:0] root;
+    int leaves[$];
+    longint unsigned stable_since;
+    int most;
+
+    // Every context of one slice waits, then the beats come back to back
+    root = narrow_tree(6'h2A, SLICE, 100, 2);
+    write_policy(13, make_policy(root, 1'b0, 3'd0, 8'hFF, 8'h00));
+    send_wait(0, leaf_key(0, 0), 13, 0);
+    for (int round = 0; round < 2; round++) begin
+      $display("[%0t] revb_misses: every context waits, round %0d", $realtime, round);
+      u_axi1.withhold = 1'b1;
+      scoreboard.suspend_timeouts(1'b1);
+      leaves.delete();
+      for (int leaf = 1; leaf < builder.leaf_line.size(); leaf++)
+        leaves.push_back(leaf);
+      leaves.shuffle();
+      for (int n = 0; n < 72; n++)
+        u_lanes.send(n % LANES, leaf_key(leaves[n % 30], n / 30), 13);
+      stable_since = clk_cycle;
+      most = 0;
+      while (clk_cycle - stable_since < 300) begin
+        @(posedge clk);
+        if (u_axi1.outstanding_slice[SLICE % 4] != most) begin
+          most = u_axi1.outstanding_slice[SLICE % 4];
+          stable_since = clk_cycle;
+        end
+      end
+      $display("[%0t] revb_misses: %0d reads outstanding, %0d requests still at the lanes", $realtime, most,
+               u_lanes.queued());
+      if (u_lanes.queued() == 0)
+        fail("revb_misses: every request was accepted while every context was waiting");
+      longest_beat_run[1] = 0;
+      u_axi1.prefer_slice = SLICE;
+      u_axi1.latency_min = 1;
+      u_axi1.latency_max = 4;
+      u_axi1.withhold = 1'b0;
+      scoreboard.suspend_timeouts(1'b0);
+      settle();
+      $display("[%0t] revb_misses: longest run of beats to one slice, one a cycle: %0d", $realtime,
+               longest_beat_run[1]);
+      if (longest_beat_run[1] < most)
+        fail($sformatf("revb_misses: %0d withheld beats to one slice ran back to back for only %0d cycles", most,
+                       longest_beat_run[1]));
+      u_axi1.prefer_slice = -1;
+      u_axi1.latency_min = 12;
+      u_axi1.latency_max = 40;
+      flush();
+      send_wait(0, leaf_key(0, 0), 13, 0);
+    end
+
+    // Misses on every slice, short latency, some levels not inserted and some beats in error
+    $display("[%0t] revb_misses: every slice", $realtime);
+    set_axi(1, 3, 100, 0);
+    u_axi0.error_percent = 2;
+    u_axi1.error_percent = 2;
+    longest_beat_run[0] = 0;
+    longest_beat_run[1] = 0;
+    root = random_tree(3, 300, 6, 8);
+    write_policy(14, make_policy(root, 1'b0, 3'd6, 8'hFF, 8'h00));
+    write_policy(15, make_policy(root, 1'b0, 3'd7, 8'b0000_0001, 8'h00));
+    for (int n = 0; n < 1600; n++)
+      u_lanes.send(n % LANES, builder.keys[$urandom_range(0, builder.keys.size() - 1)], 5'(14 + n % 2));
+    settle();
+    u_axi0.error_percent = 0;
+    u_axi1.error_percent = 0;
+    $display("[%0t] revb_misses: %0d and %0d beats, longest runs %0d and %0d, RREADY low %0d and %0d cycles",
+             $realtime, u_axi0.beats_total, u_axi1.beats_total, longest_beat_run[0], longest_beat_run[1],
+             u_axi0.rready_low_any, u_axi1.rready_low_any);
+    check_counters();
+  endtask
+
+  // A walk ready again on a kept line in the cycle in which a new miss takes the line's slot
+
+  task automatic test_revb_reuse();
+    localparam int SLICE = 3;
+    localparam int BURSTS = 6;
+    localparam bit [4:0] REGION = 5'd20;
+    bit [25:0] root;
+    bit [25:0] main_lines[8];
+    bit [31:0] main_keys[8][3];
+    bit [4:0] burst_regions[BURSTS];
+    bit [25:0] burst_lines[BURSTS][8];
+    bit [31:0] burst_keys[BURSTS][8][3];
+    bit [25:0] lines[$];
+    int counts[$];
+    int gaps[$];
+    int sets[$];
+    int walk_leaf;
+    int walk_key;
+    int reread;
+    int rounds_reread;
+    longint unsigned accepted;
+    longint unsigned first_beat;
+    longint unsigned last_beat;
+
+    // One tree for the kept lines, six more in other sets for beats that hold the ordinary picks
+    for (int s = 0; s < 64; s++)
+      sets.push_back(s);
+    sets.shuffle();
+    root = fan_tree(SLICE, sets[0], REGION, 3);
+    for (int j = 0; j < 8; j++) begin
+      main_lines[j] = fan_lines[j];
+      for (int k = 0; k < 3; k++)
+        main_keys[j][k] = fan_keys[j][k];
+    end
+    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
+    for (int b = 0; b < BURSTS; b++) begin
+      burst_regions[b] = 5'(21 + b);
+      write_policy(burst_regions[b], make_policy(fan_tree(SLICE, sets[1 + b], burst_regions[b], 3), 1'b0, 3'd7,
+                                                 8'hFF, 8'h00));
+      for (int j = 0; j < 8; j++) begin
+        burst_lines[b][j] = fan_lines[j];
+        for (int k = 0; k < 3; k++)
+          burst_keys[b][j][k] = fan_keys[j][k];
+      end
+    end
+    set_axi(1, 1, 100, 0);
+
+    rounds_reread = 0;
+    for (int offset = -4; offset <= 3; offset++) begin
+      for (int delay = 2; delay <= 4; delay++) begin
+        // Fill the burst trees' entries first, so that new misses reuse them and not the main tree's
+        flush();
+        for (int b = 0; b < BURSTS; b++)
+          send_wait(b, burst_keys[b][0][1], burst_regions[b], 0);
+
+        // Root and the first and last leaves, whose ranges stop at the keys that fetched them, then a fourth way
+        send_wait(0, main_keys[0][1], REGION, 0);
+        send_wait(0, main_keys[7][1], REGION, 0);
+        send_wait(0, main_keys[1][1], REGION, 0);
+
+        // Twelve held reads for the burst, and the new miss's line
+        lines.delete();
+        counts.delete();
+        for (int b = 0; b < BURSTS; b++)
+          for (int j = 1; j <= 2; j++) begin
+            lines.push_back(burst_lines[b][j]);
+            counts.push_back(reads_of(burst_lines[b][j]));
+          end
+        hold_lines(lines);
+        hold_lines({main_lines[2]});
+        for (int b = 0; b < BURSTS; b++)
+          for (int j = 1; j <= 2; j++)
+            u_lanes.send(3 + (2 * b + j) % 5, burst_keys[b][j][0], burst_regions[b], 0);
+        wait_reads(lines, counts);
+
+        // The new miss, then a walk on a kept leaf outside its range, offset cycles later
+        walk_leaf = (offset + delay) % 2 == 0 ? 0 : 7;
+        walk_key = walk_leaf == 0 ? 0 : 2;
+        counts = {reads_of(main_lines[walk_leaf])};
+        accepted = u_lanes.last_accept_of_lane[2];
+        if (offset >= 0) begin
+          u_lanes.send(1, main_keys[2][0], REGION, 0);
+          clocks(offset);
+          u_lanes.send(2, main_keys[walk_leaf][walk_key], REGION, 0);
+        end else begin
+          u_lanes.send(2, main_keys[walk_leaf][walk_key], REGION, 0);
+          clocks(-offset);
+          u_lanes.send(1, main_keys[2][0], REGION, 0);
+        end
+        while (u_lanes.last_accept_of_lane[2] == accepted)
+          @(posedge clk);
+        clocks(delay);
+
+        // Beats one a cycle, the new miss's tenth, so that its read has returned by then
+        gaps.delete();
+        for (int n = 0; n < 13; n++)
+          gaps.push_back(n == 0 ? 0 : 1);
+        lines.insert(9, main_lines[2]);
+        release_held(SLICE / 4, lines, gaps);
+        settle();
+        first_beat = beat_of(lines[0]);
+        last_beat = beat_of(lines[12]);
+        reread = reads_of(main_lines[walk_leaf]) - counts[0];
+        rounds_reread += reread;
+        $display("[%0t] revb_reuse: offset %0d, delay %0d, leaf %0d: walk accepted %0d cycles after the new miss and %0d before the burst, beats %0d cycles long with the new miss at %0d, line read again %0d times, answered %0d cycles after the burst",
+                 $realtime, offset, delay, walk_leaf,
+                 longint'(u_lanes.last_accept_of_lane[2]) - longint'(u_lanes.last_accept_of_lane[1]),
+                 longint'(first_beat) - longint'(u_lanes.last_accept_of_lane[2]),
+                 last_beat - first_beat + 1, longint'(beat_of(main_lines[2])) - longint'(first_beat), reread,
+                 longint'(scoreboard.last_answer_cycle[2]) - longint'(last_beat));
+      end
+    end
+    $display("[%0t] revb_reuse: the walk read its kept line again in %0d of 24 rounds", $realtime, rounds_reread);
+    set_axi(12, 40, 100, 0);
+    check_counters();
+  endtask
+
+  // A walk waiting for an entry after a good fill and after an error fill
+
+  // IDs of the outstanding reads of a line on AXI port 1
+  function automatic bit [127:0] port1_reads(bit [25:0] line);
+    bit [127:0] ids;
+    for (int id = 0; id < 128; id++)
+      ids[id] = u_axi1.busy[id] && u_axi1.read_line[id] == line;
+    return ids;
+  endfunction
+
+  // ID of the latest outstanding read of a line on AXI port 1
+  function automatic int port1_latest_read(bit [25:0] line);
+    int latest;
+    latest = -1;
+    for (int id = 0; id < 128; id++)
+      if (u_axi1.busy[id] && u_axi1.read_line[id] == line
+          && (latest < 0 || u_axi1.read_issue[id] > u_axi1.read_issue[latest]))
+        latest = id;
+    return latest;
+  endfunction
+
+  // Return one held read of a line while a walk waits for an entry, and give the freed entry's ID, the ID of the
+  // walk's read and the cycles from the R beat to the walk's AR
+  task automatic retry_after_fill(bit [25:0] freed_line, bit [25:0] retry_line, bit [31:0] retry_key,
+                                  bit [4:0] retry_region, output int freed_id, output int retry_id,
+                                  output longint delay);
+    bit [127:0] held;
+    bit [127:0] freed;
+    longint unsigned beats;
+    longint unsigned start;
+    int reads;
+
+    // Send the walk and let it wait for an entry
+    reads = reads_of(retry_line);
+    u_lanes.send(0, retry_key, retry_region);
+    clocks(60);
+    if (reads_of(retry_line) != reads)
+      fail("full: freed entry, a walk read its line while all 16 entries were in use");
+
+    // Release one beat, lowest ID first. The script's second entry never comes due, so the line's other reads
+    // stay held.
+    held = port1_reads(freed_line);
+    beats = u_axi1.beats_total;
+    u_axi1.release_script({freed_line, freed_line}, {0, 1 << 30});
+    start = clk_cycle;
+    while (u_axi1.beats_total == beats) begin
+      @(posedge clk);
+      if (clk_cycle - start > 1000)
+        fatal("full: freed entry, the held beat was never sent");
+    end
+    freed = held & ~port1_reads(freed_line);
+    if ($countones(freed) != 1)
+      fatal($sformatf("full: freed entry, %0d reads of line %07h ended with one beat", $countones(freed), freed_line));
+    freed_id = 0;
+    while (!freed[freed_id])
+      freed_id++;
+
+    // Wait for the walk's read
+    while (reads_of(retry_line) == reads) begin
+      @(posedge clk);
+      if (clk_cycle - start > 1000)
+        fatal("full: freed entry, the walk waiting for an entry never read its line");
+    end
+    retry_id = port1_latest_read(retry_line);
+    delay = longint'(u_axi1.read_issue[retry_id]) - longint'(u_axi1.beat_cycle[freed_line]);
+    if (retry_id != freed_id)
+      fail($sformatf("full: freed entry, the waiting walk read its line with ARID %02h, expected %02h of the freed entry",
+                     retry_id, freed_id));
+  endtask
+
+  // An entry without a slot is freed by its first waiter's step, one cycle after its fill reaches the slice, and
+  // an error fill frees its entry at once. A walk waiting for an entry is woken by the entry's state, so its read
+  // must reach the AXI port exactly one cycle later after a good fill than after an error fill, for every entry.
+  task automatic full_freed_entry();
+    localparam int SLICE = 4;
+    localparam bit [4:0] HOLD_REGION = 5'd24;
+    localparam bit [4:0] RETRY_REGION = 5'd25;
+    bit [31:0] hold_keys[$];
+    bit [31:0] retry_keys[$];
+    bit [25:0] hold_root;
+    bit [25:0] retry_root;
+    bit [127:0] error_read;
+    int freed_id;
+    int retry_id;
+    longint error_delay;
+    longint delay;
+    longint unsigned start;
+    string delays;
+    string late;
+
+    // Build one-level trees and insert none, so that every walk takes an entry without a slot
+    hold_root = narrow_tree(6'h21, SLICE, 4, 4, 1);
+    hold_keys = builder.keys;
+    retry_root = narrow_tree(6'h22, SLICE, 4, 4, 1);
+    retry_keys = builder.keys;
+    write_policy(HOLD_REGION, make_policy(hold_root, 1'b0, 3'd0, 8'h00, 8'h00));
+    write_policy(RETRY_REGION, make_policy(retry_root, 1'b0, 3'd0, 8'h00, 8'h00));
+
+    // Take all 16 entries with reads of one held line, the first of them failing
+    $display("[%0t] full: freed entry, 16 entries held in slice %0d", $realtime, SLICE);
+    hold_lines({hold_root, retry_root});
+    scoreboard.suspend_timeouts(1'b1);
+    memory.set_error(hold_root, ixc_tb_memory::ERROR_SLVERR);
+    u_lanes.send(0, hold_keys[0], HOLD_REGION);
+    start = clk_cycle;
+    while (reads_of(hold_root) == 0) begin
+      @(posedge clk);
+      if (clk_cycle - start > 1000)
+        fatal("full: freed entry, the first walk never read its line");
+    end
+    memory.set_error(hold_root, ixc_tb_memory::ERROR_NONE);
+    error_read = port1_reads(hold_root);
+    for (int n = 1; n < 16; n++)
+      u_lanes.send(0, hold_keys[n % 4], HOLD_REGION);
+    while (u_axi1.outstanding_slice[SLICE % 4] < 16 || u_lanes.queued() != 0) begin
+      @(posedge clk);
+      if (clk_cycle - start > 2000)
+        fatal($sformatf("full: freed entry, %0d reads of slice %0d outstanding, expected 16",
+                        u_axi1.outstanding_slice[SLICE % 4], SLICE));
+    end
+
+    // Free the failing read's entry first
+    retry_after_fill(hold_root, retry_root, retry_keys[0], RETRY_REGION, freed_id, retry_id, error_delay);
+    if (!error_read[freed_id])
+      fatal($sformatf("full: freed entry, the first beat sent was ARID %02h, not the failing read", freed_id));
+    $display("[%0t] full: freed entry, error fill of entry %0d, the waiting walk read its line %0d cycles after the R beat",
+             $realtime, freed_id % 16, error_delay);
+
+    // Free every other entry by a good fill, then the first entry again, whose read is now a waiting walk's
+    delays = "";
+    late = "";
+    for (int n = 1; n <= 16; n++) begin
+      retry_after_fill(n < 16 ? hold_root : retry_root, retry_root, retry_keys[n % 4], RETRY_REGION, freed_id,
+                       retry_id, delay);
+      delays = {delays, $sformatf(" %0d", delay)};
+      if (delay != error_delay + 1) begin
+        if (late != "")
+          late = {late, ","};
+        late = {late, $sformatf(" entry %0d after %0d", freed_id % 16, delay)};
+      end
+    end
+    $display("[%0t] full: freed entry, good fills of entries 1 to 15 and 0, the waiting walks read their lines%s cycles after the R beats",
+             $realtime, delays);
+    if (late != "")
+      fail($sformatf("full: freed entry, walks waiting for an entry read their lines at the wrong cycle after the R beat of a good fill (%s), expected %0d, one cycle later than after an error fill",
+                     late.substr(1, late.len() - 1), error_delay + 1));
+
+    // Let the held reads return
+    drop_holds();
+    scoreboard.suspend_timeouts(1'b0);
+    settle();
+  endtask
--- a/tb/ixc_tb_scoreboard.svh
+++ b/tb/ixc_tb_scoreboard.svh
@@ -35,6 +35,15 @@
   int last_resume[LANES];
   bit [1:0] last_status[LANES];
   longint unsigned last_latency[LANES];
+  longint unsigned last_answer_cycle[LANES];
+
+  // Answers in the order seen, while the log is on
+  bit log_answers;
+  int log_lane[$];
+  bit [31:0] log_key[$];
+  int log_resume[$];
+  bit [1:0] log_status[$];
+  longint unsigned log_cycle[$];
 
   function new(ixc_tb_model walk_model, ixc_tb_memory memory_image);
     model = walk_model;
@@ -44,7 +53,9 @@
       last_resume[lane] = 0;
       last_status[lane] = 2'd0;
       last_latency[lane] = 0;
+      last_answer_cycle[lane] = 0;
     end
+    log_answers = 1'b0;
     old_view_open = 1'b0;
     timeouts_suspended = 1'b0;
     timeout_base_cycle = 0;
@@ -302,10 +313,27 @@
     last_resume[lane] = resume;
     last_status[lane] = status;
     last_latency[lane] = clk_cycle - probe.accept_cycle;
+    last_answer_cycle[lane] = clk_cycle;
+    if (log_answers) begin
+      log_lane.push_back(lane);
+      log_key.push_back(probe.key);
+      log_resume.push_back(resume);
+      log_status.push_back(status);
+      log_cycle.push_back(clk_cycle);
+    end
     if (resume > 0)
       deeper_count[probe.slice]++;
   endfunction
 
+  function void start_log();
+    log_lane.delete();
+    log_key.delete();
+    log_resume.delete();
+    log_status.delete();
+    log_cycle.delete();
+    log_answers = 1'b1;
+  endfunction
+
   function int outstanding();
     int count;
     count = 0;
