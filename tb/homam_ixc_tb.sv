// Homam-IXC top-level testbench
`timescale 1ns / 1ps
`include "ixc_tb_trace.svh"

module homam_ixc_tb;

  import ixc_tb_pkg::*;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real period_ns;
  real hclk_period_ns;

  // Lanes
  logic [7:0] lane_req_valid;
  logic [7:0] lane_req_ready;
  logic [383:0] lane_req_data;
  logic [7:0] lane_rsp_valid;
  logic [7:0] lane_rsp_ready;
  logic [383:0] lane_rsp_data;

  // AXI ports
  logic axi0_arvalid;
  logic axi0_arready;
  logic [31:0] axi0_araddr;
  logic [6:0] axi0_arid;
  logic axi0_rvalid;
  logic axi0_rready;
  logic [511:0] axi0_rdata;
  logic [6:0] axi0_rid;
  logic [1:0] axi0_rresp;
  logic axi0_rlast;
  logic axi1_arvalid;
  logic axi1_arready;
  logic [31:0] axi1_araddr;
  logic [6:0] axi1_arid;
  logic axi1_rvalid;
  logic axi1_rready;
  logic [511:0] axi1_rdata;
  logic [6:0] axi1_rid;
  logic [1:0] axi1_rresp;
  logic axi1_rlast;

  // AHB port
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Test pins
  logic [7:0] scan_out;

  homam_ixc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .lane_req_valid (lane_req_valid),
    .lane_req_ready (lane_req_ready),
    .lane_req_data  (lane_req_data),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_ready (lane_rsp_ready),
    .lane_rsp_data  (lane_rsp_data),
    .axi0_arvalid   (axi0_arvalid),
    .axi0_arready   (axi0_arready),
    .axi0_araddr    (axi0_araddr),
    .axi0_arid      (axi0_arid),
    .axi0_rvalid    (axi0_rvalid),
    .axi0_rready    (axi0_rready),
    .axi0_rdata     (axi0_rdata),
    .axi0_rid       (axi0_rid),
    .axi0_rresp     (axi0_rresp),
    .axi0_rlast     (axi0_rlast),
    .axi1_arvalid   (axi1_arvalid),
    .axi1_arready   (axi1_arready),
    .axi1_araddr    (axi1_araddr),
    .axi1_arid      (axi1_arid),
    .axi1_rvalid    (axi1_rvalid),
    .axi1_rready    (axi1_rready),
    .axi1_rdata     (axi1_rdata),
    .axi1_rid       (axi1_rid),
    .axi1_rresp     (axi1_rresp),
    .axi1_rlast     (axi1_rlast),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  ixc_tb_lanes u_lanes (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (lane_req_valid),
    .req_ready (lane_req_ready),
    .req_data  (lane_req_data),
    .rsp_valid (lane_rsp_valid),
    .rsp_ready (lane_rsp_ready),
    .rsp_data  (lane_rsp_data)
  );

  ixc_tb_axi_slave #(.PORT(0)) u_axi0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi0_arvalid),
    .arready (axi0_arready),
    .araddr  (axi0_araddr),
    .arid    (axi0_arid),
    .rvalid  (axi0_rvalid),
    .rready  (axi0_rready),
    .rdata   (axi0_rdata),
    .rid     (axi0_rid),
    .rresp   (axi0_rresp),
    .rlast   (axi0_rlast)
  );

  ixc_tb_axi_slave #(.PORT(1)) u_axi1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi1_arvalid),
    .arready (axi1_arready),
    .araddr  (axi1_araddr),
    .arid    (axi1_arid),
    .rvalid  (axi1_rvalid),
    .rready  (axi1_rready),
    .rdata   (axi1_rdata),
    .rid     (axi1_rid),
    .rresp   (axi1_rresp),
    .rlast   (axi1_rlast)
  );

  ixc_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  ixc_tb_trace u_trace (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_req_valid (lane_req_valid),
    .lane_req_ready (lane_req_ready),
    .lane_req_data  (lane_req_data),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_ready (lane_rsp_ready),
    .lane_rsp_data  (lane_rsp_data),
    .axi0_arvalid   (axi0_arvalid),
    .axi0_arready   (axi0_arready),
    .axi0_araddr    (axi0_araddr),
    .axi0_arid      (axi0_arid),
    .axi0_rvalid    (axi0_rvalid),
    .axi0_rready    (axi0_rready),
    .axi0_rdata     (axi0_rdata),
    .axi0_rid       (axi0_rid),
    .axi0_rresp     (axi0_rresp),
    .axi0_rlast     (axi0_rlast),
    .axi1_arvalid   (axi1_arvalid),
    .axi1_arready   (axi1_arready),
    .axi1_araddr    (axi1_araddr),
    .axi1_arid      (axi1_arid),
    .axi1_rvalid    (axi1_rvalid),
    .axi1_rready    (axi1_rready),
    .axi1_rdata     (axi1_rdata),
    .axi1_rid       (axi1_rid),
    .axi1_rresp     (axi1_rresp),
    .axi1_rlast     (axi1_rlast),
    .scan_out       (scan_out),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  ixc_tb_index_builder builder;
  string test_name;
  int seed;
  real watchdog_ns;
  bit traffic_on;
  realtime core_release_time;

  // Clock generation, with the core clock's halves adding up to the period exactly
  initial begin
    real high_ns;
    clk = 1'b0;
    wait (period_ns > 0.0);
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (hclk_period_ns > 0.0);
    #(0.3137);
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1'b1;
      #(hclk_period_ns / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Response watchdog on every accepted probe
  always @(posedge clk)
    if (clk_cycle % 64 == 0 && scoreboard != null)
      scoreboard.check_ages();

  // Run watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fatal($sformatf("run watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // Port rules from power-up
  bit power_checks;
  bit ahb_started;
  longint unsigned core_edges;
  int core_high_edges;
  longint unsigned ahb_edges;
  int ahb_high_edges;
  longint unsigned core_reset_end;
  longint unsigned lanes_ready_edge;
  longint unsigned power_check_cycles;

  // Count the edges at which each pin was sampled high. The core reset ends at the second, and the
  // lanes raise lane_req_ready at the third.
  always @(posedge clk) begin
    core_edges = core_edges + 1;
    if (rst_n !== 1'b1)
      core_high_edges = 0;
    else if (core_high_edges < 3)
      core_high_edges = core_high_edges + 1;
    if (core_high_edges == 2 && core_reset_end == 0)
      core_reset_end = core_edges;
    if (core_high_edges == 3 && lanes_ready_edge == 0)
      lanes_ready_edge = core_edges;
  end

  always @(posedge hclk) begin
    ahb_edges = ahb_edges + 1;
    if (hresetn !== 1'b1)
      ahb_high_edges = 0;
    else if (ahb_high_edges < 2)
      ahb_high_edges = ahb_high_edges + 1;
  end

  // Check the core ports in the middle of every cycle after the first edge
  always @(negedge clk) begin
    if (power_checks && core_edges > 0) begin
      power_check_cycles = power_check_cycles + 1;
      if (core_high_edges < 2) begin
        if (lane_req_ready !== 8'h00 || lane_rsp_valid !== 8'h00)
          fail($sformatf("power-up: lane_req_ready %02h lane_rsp_valid %02h %0d cycles after the first edge, in reset",
                         lane_req_ready, lane_rsp_valid, core_edges));
        if (axi0_arvalid !== 1'b0 || axi1_arvalid !== 1'b0)
          fail($sformatf("power-up: axi0_arvalid %b axi1_arvalid %b %0d cycles after the first edge, in reset",
                         axi0_arvalid, axi1_arvalid, core_edges));
      end else begin
        if (core_high_edges < 3 && lane_req_ready !== 8'h00)
          fail($sformatf("power-up: lane_req_ready %02h %0d cycles after the first edge, before the third edge at which rst_n was high",
                         lane_req_ready, core_edges));
        if (core_edges == lanes_ready_edge && lane_req_ready !== 8'hFF)
          fail($sformatf("power-up: lane_req_ready %02h after the third edge at which rst_n was high",
                         lane_req_ready));
        if ($isunknown(lane_req_ready))
          fail($sformatf("power-up: lane_req_ready %02h after the core reset", lane_req_ready));
        if (u_lanes.accept_count == 0 && (lane_rsp_valid !== 8'h00 || axi0_arvalid !== 1'b0 || axi1_arvalid !== 1'b0))
          fail($sformatf("power-up: lane_rsp_valid %02h axi0_arvalid %b axi1_arvalid %b before any probe was accepted",
                         lane_rsp_valid, axi0_arvalid, axi1_arvalid));
      end
      if ($isunknown(axi0_rready) || $isunknown(axi1_rready))
        fail($sformatf("power-up: axi0_rready %b axi1_rready %b", axi0_rready, axi1_rready));
    end
  end

  // Check the AHB port in the middle of every hclk cycle after the first edge, until a transfer starts
  always @(negedge hclk) begin
    if (power_checks && ahb_edges > 0 && (ahb_high_edges < 2 || !ahb_started)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("power-up: ahb_hreadyout %b ahb_hresp %b %0d hclk cycles after the first edge, %s",
                       ahb_hreadyout, ahb_hresp, ahb_edges, ahb_high_edges < 2 ? "in reset" : "idle"));
    end
  end

  // Policy, key and timing utilities

  function automatic policy_t make_policy(bit [25:0] root, bit kind, bit [2:0] offset, bit [7:0] insert,
                                          bit [7:0] bypass);
    policy_t value;
    value.root = root;
    value.kind = kind;
    value.offset = offset;
    value.insert = insert;
    value.bypass = bypass;
    return value;
  endfunction

  // A tree key for a given slice and set
  function automatic bit [31:0] tree_key(int slice, int set, bit [4:0] region, bit [2:0] offset);
    bit [31:0] key;
    bit [5:0] bits;
    int group;
    key = $urandom();
    bits = 6'(set) ^ {region, 1'b0};
    if (offset == 3'd7)
      key[5:0] = bits;
    else
      key[31 - 4 * offset -: 6] = bits;
    group = (offset == 3'd4 || offset == 3'd5) ? 0 : 8;
    key[group +: 3] = key[group +: 3] ^ 3'(slice_of(key) ^ slice);
    return key;
  endfunction

  // A hash key whose bucket gives a slice and set
  function automatic bit [31:0] hash_key_in_bucket(bit [15:0] bucket);
    bit [31:0] key;
    key[15:0] = 16'($urandom());
    key[31:16] = bucket ^ key[15:0];
    return key;
  endfunction

  function automatic bit [15:0] hash_bucket(int slice, int set, bit [4:0] region, bit [2:0] offset);
    bit [31:0] value;
    bit [5:0] bits;
    int group;
    value = {16'h0, 16'($urandom())};
    bits = 6'(set) ^ {region, 1'b0};
    if (offset == 3'd7)
      value[5:0] = bits;
    else
      value[31 - 4 * offset -: 6] = bits;
    group = (offset == 3'd4 || offset == 3'd5) ? 0 : 8;
    value[group +: 3] = value[group +: 3] ^ 3'(int'(value[2:0] ^ value[10:8]) ^ slice);
    return value[15:0];
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size,
                              output bit [31:0] read_data, output bit error);
    @(posedge hclk);
    u_ahb.transfer(write, address, data, size, read_data, error);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
    if (error)
      fail($sformatf("AHB write of %03h got an ERROR response", address));
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
    if (error)
      fail($sformatf("AHB read of %03h got an ERROR response", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("register %03h (%s): read %08h, expected %08h", address, what, data, expected));
  endtask

  // Write a policy, which every probe accepted after the write completes uses
  task automatic write_policy(int region, policy_t value, bit read_back = 1'b0);
    ahb_write(REG_POLICY + 12'(8 * region), value[31:0]);
    model.begin_policy_write(region, value);
    scoreboard.begin_policy_write(region, value);
    ahb_write(REG_POLICY + 12'(8 * region + 4), {18'($urandom()), value[45:32]});
    @(negedge clk);
    model.end_policy_write(region);
    if (read_back) begin
      expect_register(REG_POLICY + 12'(8 * region), value[31:0], "POLICY_LO");
      expect_register(REG_POLICY + 12'(8 * region + 4), {18'h0, value[45:32]}, "POLICY_HI");
    end
  endtask

  // Poll the control register until no flush or tag clear runs
  task automatic wait_clear();
    bit [31:0] data;
    bit error;
    int polls;
    polls = 0;
    forever begin
      ahb_transfer(1'b0, REG_CONTROL, 32'h0, 3'd2, data, error);
      polls++;
      if (polls > 400)
        fatal("control register bit 0 never cleared");
      if (error) begin
        // The AHB side may see the core reset a few cycles late
        if ($realtime - core_release_time > 20.0 * hclk_period_ns)
          fail("control register read got an ERROR response after the core reset ended");
        continue;
      end
      if (!data[0])
        break;
    end
  endtask

  task automatic flush();
    scoreboard.begin_flush();
    ahb_write(REG_CONTROL, 32'h1);
    wait_clear();
    @(negedge clk);
    scoreboard.end_flush();
  endtask

  // Wait until every request is answered and every read returned
  task automatic wait_quiet(int limit = 12000);
    longint unsigned start;
    start = clk_cycle;
    while (u_lanes.queued() != 0 || scoreboard.outstanding() != 0 || u_axi0.outstanding() != 0
           || u_axi1.outstanding() != 0) begin
      @(posedge clk);
      if (clk_cycle - start > longint'(limit)) begin
        fatal($sformatf("not quiet after %0d cycles: %0d queued, %0d outstanding, %0d and %0d reads", limit,
                        u_lanes.queued(), scoreboard.outstanding(), u_axi0.outstanding(), u_axi1.outstanding()));
      end
    end
  endtask

  task automatic settle();
    wait_quiet();
    clocks(30);
  endtask

  task automatic read_counters(int slice, output bit [31:0] probes, output bit [31:0] hits, output bit [31:0] misses,
                               output bit [31:0] steps);
    ahb_read(REG_COUNTERS + 12'(16 * slice), probes);
    ahb_read(REG_COUNTERS + 12'(16 * slice + 4), hits);
    ahb_read(REG_COUNTERS + 12'(16 * slice + 8), misses);
    ahb_read(REG_COUNTERS + 12'(16 * slice + 12), steps);
  endtask

  task automatic check_counters();
    bit [31:0] probes;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] steps;
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      read_counters(s, probes, hits, misses, steps);
      scoreboard.check_counters(s, probes, hits, misses, steps);
    end
  endtask

  task automatic send_wait(int lane, bit [31:0] key, bit [4:0] region, int exact_resume = -1);
    u_lanes.send(lane, key, region, exact_resume);
    settle();
  endtask

  // Both resets together, then both released in a random order
  task automatic power_up();
    u_lanes.checks_enabled = 1'b0;
    u_axi0.checks_enabled = 1'b0;
    u_axi1.checks_enabled = 1'b0;
    u_ahb.checks_enabled = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    u_axi0.power_up();
    u_axi1.power_up();
    if ($urandom_range(0, 1) != 0) begin
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      @(negedge hclk);
      hresetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
    end
    core_release_time = $realtime;
    clocks(4);
    u_lanes.checks_enabled = 1'b1;
    u_axi0.checks_enabled = 1'b1;
    u_axi1.checks_enabled = 1'b1;
    u_ahb.checks_enabled = 1'b1;
    wait_clear();
    expect_register(REG_ID, ID_VALUE, "identification");
  endtask

  // Core reset alone, asserted and released between clock edges
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    scoreboard.core_reset();
    u_axi0.core_reset();
    u_axi1.core_reset();
    $display("[%0t] core reset asserted for %0d cycles", $realtime, cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    scoreboard.tag_clear_end = clk_cycle + 64;
  endtask

  task automatic set_axi(int latency_min, int latency_max, int arready_percent, int gap_percent);
    u_axi0.latency_min = latency_min;
    u_axi0.latency_max = latency_max;
    u_axi0.arready_percent = arready_percent;
    u_axi0.gap_percent = gap_percent;
    u_axi1.latency_min = latency_min;
    u_axi1.latency_max = latency_max;
    u_axi1.arready_percent = arready_percent;
    u_axi1.gap_percent = gap_percent;
  endtask

  function automatic int reads_of(bit [25:0] line);
    return u_axi0.reads_of(line) + u_axi1.reads_of(line);
  endfunction

  // Random tree region over random keys
  function automatic bit [25:0] random_tree(int levels, int key_count, int max_leaf, int max_fanout);
    bit [31:0] keys[$];
    builder.random_keys(key_count, 32'h0, 32'hFFFF_FFFF, keys);
    return builder.build_tree(keys, levels, max_leaf, max_fanout);
  endfunction

  // Background traffic over a set of regions, until traffic_on falls
  task automatic background_traffic(bit [31:0] keys[$], bit [4:0] regions[$], int percent, int absent_percent);
    while (traffic_on) begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_lanes.queue_key[lane].size() < 2 && $urandom_range(1, 100) <= percent) begin
          int pick;
          pick = $urandom_range(0, keys.size() - 1);
          u_lanes.send(lane, $urandom_range(1, 100) <= absent_percent ? $urandom() : keys[pick], regions[pick]);
        end
      end
    end
  endtask

  // Sustained workload, hit latency

  task automatic test_workload();
    localparam bit [4:0] REGION = 5'd3;
    bit [31:0] slice_keys[SLICES][$];
    bit [31:0] keys[$];
    bit [25:0] root;
    int window;
    bit [31:0] probes_start[SLICES];
    bit [31:0] hits_start[SLICES];
    bit [31:0] misses_start[SLICES];
    bit [31:0] steps_start[SLICES];
    bit [31:0] probes_end[SLICES];
    bit [31:0] hits_end[SLICES];
    bit [31:0] misses_end[SLICES];
    bit [31:0] steps_end[SLICES];
    longint unsigned steps_total;
    real window_ns;
    longint unsigned latency;
    int figure;

    if (!$value$plusargs("window=%d", window))
      window = 1500;

    // Sixteen keys per slice, each in a leaf and a set of its own, so that every key's walk inserts its own leaf
    builder.random_keys(420, 32'h0, 32'hFFFF_FFFF, keys);
    root = builder.build_tree(keys, 3, 7, 8);
    for (int s = 0; s < SLICES; s++) begin
      bit used_set[64];
      int leaves[$];
      for (int leaf = 0; leaf < builder.leaf_line.size(); leaf++)
        leaves.push_back(leaf);
      leaves.shuffle();
      foreach (leaves[n]) begin
        for (int i = 0; i < builder.leaf_count[leaves[n]] && slice_keys[s].size() < 16; i++) begin
          bit [31:0] key;
          int set;
          key = builder.keys[builder.leaf_first[leaves[n]] + i];
          set = set_of(key, 3'd7, REGION);
          if (slice_of(key) == s && !used_set[set]) begin
            used_set[set] = 1'b1;
            slice_keys[s].push_back(key);
            break;
          end
        end
      end
      if (slice_keys[s].size() != 16)
        fail($sformatf("workload: only %0d keys found for slice %0d", slice_keys[s].size(), s));
    end
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00), 1'b1);

    // Warm-up from DRAM, then one hit on every leaf
    $display("[%0t] workload: warm-up", $realtime);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < slice_keys[s].size(); k++)
        u_lanes.send($urandom_range(0, LANES - 1), slice_keys[s][k], REGION);
    settle();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < slice_keys[s].size(); k++)
        u_lanes.send($urandom_range(0, LANES - 1), slice_keys[s][k], REGION, 2);
    settle();

    // Hit latency, no other traffic
    u_lanes.send(0, slice_keys[3][5], REGION, 2);
    settle();
    latency = scoreboard.last_latency[0];
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency != 10)
      fail($sformatf("hit latency %0d cycles, the interface gives 10", latency));

    // Sustained window: lane i's n-th probe to slice (i + n) mod 8, every probe a leaf hit
    for (int s = 0; s < SLICES; s++)
      read_counters(s, probes_start[s], hits_start[s], misses_start[s], steps_start[s]);
    u_lanes.clear_accept_records();
    $display("[%0t] workload: window of %0d cycles", $realtime, window);
    for (int n = 0; n < window; n++)
      for (int lane = 0; lane < LANES; lane++)
        u_lanes.send(lane, slice_keys[(lane + n) % SLICES][(n + 5 * lane) % 16], REGION, 2);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      read_counters(s, probes_end[s], hits_end[s], misses_end[s], steps_end[s]);

    steps_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      steps_total += longint'(steps_end[s] - steps_start[s]);
      if (probes_end[s] - probes_start[s] != 32'(window))
        fail($sformatf("workload: slice %0d counted %0d probes, expected %0d", s, probes_end[s] - probes_start[s],
                       window));
      if (hits_end[s] - hits_start[s] != probes_end[s] - probes_start[s])
        fail($sformatf("workload: slice %0d counted %0d hits of %0d probes", s, hits_end[s] - hits_start[s],
                       probes_end[s] - probes_start[s]));
      if (misses_end[s] != misses_start[s])
        fail($sformatf("workload: slice %0d allocated %0d miss entries", s, misses_end[s] - misses_start[s]));
      if (steps_end[s] - steps_start[s] != probes_end[s] - probes_start[s])
        fail($sformatf("workload: slice %0d started %0d steps for %0d leaf hits", s, steps_end[s] - steps_start[s],
                       probes_end[s] - probes_start[s]));
    end
    if (u_lanes.accept_count != longint'(LANES * window))
      fail($sformatf("workload: %0d probes accepted, expected %0d", u_lanes.accept_count, LANES * window));
    window_ns = (u_lanes.last_accept_time - u_lanes.first_accept_time) + period_ns;
    $display("[%0t] workload: %0d steps in %0d cycles (%0.3f ns)", $realtime, steps_total,
             u_lanes.last_accept_cycle - u_lanes.first_accept_cycle + 1, window_ns);
    figure = $rtoi(real'(steps_total) / window_ns * 1000.0);
    $display("FIGURE msteps_per_s %0d", figure);
    check_counters();
  endtask

  // Tree and hash regions, masks, depth, register map

  task automatic test_regions();
    bit [31:0] keys[$];
    bit [31:0] key;
    bit [31:0] other;
    bit [25:0] root;
    bit [25:0] lines[$];
    node_t node;
    bit [31:0] data;
    int lane;

    // Six-level tree
    $display("[%0t] regions: six-level tree", $realtime);
    root = random_tree(6, 40, 2, 2);
    write_policy(1, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00), 1'b1);
    key = builder.keys[$urandom_range(0, builder.keys.size() - 1)];
    send_wait(0, key, 1, 0);
    send_wait(1, key, 1, 5);
    send_wait(2, key + 1, 1);
    foreach (builder.keys[i])
      u_lanes.send($urandom_range(0, LANES - 1), builder.keys[i], 1);
    for (int i = 0; i < 20; i++)
      u_lanes.send($urandom_range(0, LANES - 1), $urandom(), 1);
    settle();
    write_policy(1, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h20));
    foreach (builder.keys[i])
      u_lanes.send($urandom_range(0, LANES - 1), builder.keys[i], 1);
    settle();

    regions_boundaries();
    regions_offset_sets();
    regions_both_clear();
    regions_hash();
    regions_depth();

    // Region without a policy
    $display("[%0t] regions: unwritten policy", $realtime);
    for (int i = 0; i < 16; i++)
      u_lanes.send(i % LANES, $urandom(), 9, 0);
    settle();

    regions_register_map();
    check_counters();
  endtask

  // Cached ranges end one below the next separator, and at the walk's key on an open side
  task automatic regions_boundaries();
    localparam bit [4:0] REGION = 5'd8;
    bit [31:0] low_separator;
    bit [31:0] high_separator;
    bit [31:0] below;
    bit [31:0] inner_key;
    bit [31:0] above;
    bit [31:0] lowest;
    bit [25:0] root;
    bit [25:0] leaf[3];
    node_t node;
    int slice;

    $display("[%0t] regions: range boundaries", $realtime);
    // Keys share bits [31:26], so one set under offset 0, and one slice
    low_separator = {6'h2D, 26'($urandom())};
    slice = slice_of(low_separator);
    high_separator = low_separator + 32'h0010_0000;
    while (slice_of(high_separator) != slice)
      high_separator++;
    below = low_separator - 32'h100;
    while (slice_of(below) != slice)
      below--;
    lowest = below - 32'h1000;
    while (slice_of(lowest) != slice)
      lowest--;
    inner_key = high_separator - 32'h80;
    while (slice_of(inner_key) != slice)
      inner_key--;
    above = high_separator + 32'h40;
    while (slice_of(above) != slice)
      above++;

    for (int i = 0; i < 3; i++)
      leaf[i] = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd2;
    node.keys[0] = low_separator;
    node.keys[1] = high_separator;
    for (int i = 0; i < 3; i++)
      node.pointers[i] = builder.pointer_to(leaf[i]);
    builder.put(root, node, 0);
    node = builder.empty_node(1'b0, 1'b1);
    node.count = 3'd2;
    node.keys[0] = lowest;
    node.keys[1] = below;
    node.pointers[0] = 32'h1111_0001;
    node.pointers[1] = 32'h1111_0002;
    builder.put(leaf[0], node, 1);
    node.count = 3'd2;
    node.keys[0] = low_separator;
    node.keys[1] = inner_key;
    node.pointers[0] = 32'h2222_0001;
    node.pointers[1] = 32'h2222_0002;
    builder.put(leaf[1], node, 1);
    node.count = 3'd2;
    node.keys[0] = high_separator;
    node.keys[1] = above;
    node.pointers[0] = 32'h3333_0001;
    node.pointers[1] = 32'h3333_0002;
    builder.put(leaf[2], node, 1);
    write_policy(REGION, make_policy(root, 1'b0, 3'd0, 8'hFF, 8'h00));

    send_wait(0, below, REGION, 0);
    send_wait(1, low_separator, REGION, 0);
    send_wait(2, inner_key, REGION, 1);
    send_wait(3, high_separator, REGION, 0);
    send_wait(4, above, REGION, 0);
    send_wait(5, lowest, REGION, 0);
  endtask

  // Offset 5 takes the set from bits [11:6], so keys that differ in bits [5:3] alone share a set
  task automatic regions_offset_sets();
    localparam bit [4:0] REGION = 5'd12;
    bit [31:0] keys[$];
    bit [31:0] first_key[SLICES];
    bit [31:0] second_key[SLICES];
    bit [25:0] root;
    node_t node;

    $display("[%0t] regions: set index at offset 5 on every slice", $realtime);
    builder.random_keys(48, 32'h0, 32'hFFFF_FFFF, keys);
    root = builder.build_tree(keys, 2, 6, 8);
    node = decode_node(memory.read(root, 1'b0));
    if (node.count < 3'd2)
      fail($sformatf("offset sets: root with %0d separators", node.count));
    write_policy(REGION, make_policy(root, 1'b0, 3'd5, 8'hFF, 8'h00));

    // Pick each slice's keys inside a middle child, whose range both separators bound
    for (int s = 0; s < SLICES; s++) begin
      int child;
      bit [31:0] low;
      bit [31:0] span;
      bit [31:0] key;
      bit [2:0] step;
      child = 1 + s % (int'(node.count) - 1);
      low = node.keys[child - 1];
      span = node.keys[child] - low;
      if (span < 32'h0000_4000)
        fail($sformatf("offset sets: child %0d spans only %0d keys", child, span));
      key = low + 32'h1000 + 32'($urandom() % (span - 32'h2000));
      key[2:0] = key[2:0] ^ 3'(slice_of(key) ^ s);
      if (key[5:0] == key[11:6])
        key[3] = !key[3];
      first_key[s] = key;
      do begin
        step = 3'($urandom_range(1, 7));
        key = first_key[s] ^ {26'h0, step, 3'b0};
      end while (key[5:0] == key[11:6]);
      second_key[s] = key;
    end

    // Root and leaf land in one set of each slice, then both keys resume at the leaf
    for (int s = 0; s < SLICES; s++)
      u_lanes.send(s, first_key[s], REGION, 0);
    settle();
    for (int s = 0; s < SLICES; s++) begin
      u_lanes.send(s, first_key[s], REGION, 1);
      u_lanes.send((s + 1) % LANES, second_key[s], REGION, 1);
    end
    settle();
  endtask

  // A level with insert and bypass clear: no merging there, and cached nodes still resume
  task automatic regions_both_clear();
    localparam bit [4:0] REGION = 5'd2;
    bit [31:0] keys[$];
    bit [25:0] root;
    bit [25:0] inner;
    node_t node;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    int slice;
    int child;
    int reads_before;

    $display("[%0t] regions: insert and bypass both clear", $realtime);
    builder.random_keys(90, 32'h0, 32'hFFFF_FFFF, keys);
    root = builder.build_tree(keys, 3, 5, 6);
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'b0000_0101, 8'h00), 1'b1);

    // Two probes under one level-1 node, same slice, on two lanes at once
    node = decode_node(memory.read(root, 1'b0));
    child = $urandom_range(0, int'(node.count));
    inner = node.pointers[child][31:6];
    first = 0;
    second = 0;
    for (int i = 0; i < builder.keys.size() && second == 0; i++) begin
      bit [31:0] candidate;
      walk_t outcome;
      candidate = builder.keys[i];
      outcome = model.walk(model.policy[REGION], candidate, 1'b0, 7);
      if (outcome.path[1].line != inner)
        continue;
      if (first == 0)
        first = candidate;
      else if (slice_of(candidate) == slice_of(first))
        second = candidate;
    end
    if (second == 0)
      second = first;
    reads_before = reads_of(inner);
    u_lanes.send(1, first, REGION);
    u_lanes.send(6, second, REGION);
    settle();
    if (reads_of(inner) - reads_before != 2)
      fail($sformatf("both-clear level: %0d reads of the shared node, expected one per walk",
                     reads_of(inner) - reads_before));

    // A node cached while its level was inserted still resumes with both bits clear
    third = builder.keys[$urandom_range(0, builder.keys.size() - 1)];
    write_policy(REGION, make_policy(root, 1'b0, 3'd3, 8'hFF, 8'h00));
    flush();
    send_wait(2, third, REGION, 0);
    send_wait(3, third, REGION, 2);
    write_policy(REGION, make_policy(root, 1'b0, 3'd3, 8'b0000_0101, 8'b0000_0100));
    send_wait(4, third, REGION, 1);
    write_policy(REGION, make_policy(root, 1'b0, 3'd3, 8'b0000_0101, 8'h00));
    send_wait(5, third, REGION, 2);
    write_policy(REGION, make_policy(root, 1'b0, 3'd3, 8'h00, 8'b0000_0110));
    send_wait(6, third, REGION, 0);
  endtask

  // Lay out a hash region by hand: a directory root, then a two-node chain in the middle child
  task automatic hash_region(bit [15:0] bucket, ref bit [31:0] head_key, ref bit [31:0] tail_key,
                             ref bit [31:0] missing_key, output bit [25:0] root);
    bit [25:0] left;
    bit [25:0] head;
    bit [25:0] tail;
    bit [25:0] right;
    node_t node;

    left = memory.allocate();
    head = memory.allocate();
    tail = memory.allocate();
    right = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd2;
    node.keys[0] = {16'h0, bucket - 16'd5};
    node.keys[1] = {16'h0, bucket + 16'd7};
    node.pointers[0] = builder.pointer_to(left);
    node.pointers[1] = builder.pointer_to(head);
    node.pointers[2] = builder.pointer_to(right);
    builder.put(root, node, 0);

    head_key = hash_key_in_bucket(bucket);
    tail_key = hash_key_in_bucket(bucket);
    missing_key = hash_key_in_bucket(bucket);
    node = builder.empty_node(1'b1, 1'b1);
    node.count = 3'd3;
    node.keys[0] = hash_key_in_bucket(bucket + 16'd1);
    node.keys[1] = head_key;
    node.keys[2] = hash_key_in_bucket(bucket - 16'd2);
    node.pointers[0] = $urandom();
    node.pointers[1] = $urandom();
    node.pointers[2] = $urandom();
    node.pointers[7] = builder.pointer_to(tail);
    builder.put(head, node, 1);
    node = builder.empty_node(1'b1, 1'b0);
    node.count = 3'd2;
    node.keys[0] = hash_key_in_bucket(bucket + 16'd3);
    node.keys[1] = tail_key;
    node.pointers[0] = $urandom();
    node.pointers[1] = $urandom();
    node.pointers[7] = 32'h0;
    builder.put(tail, node, 2);

    node = builder.empty_node(1'b1, 1'b0);
    node.count = 3'd1;
    node.keys[0] = hash_key_in_bucket(bucket - 16'd9);
    node.pointers[0] = $urandom();
    node.pointers[7] = 32'h0;
    builder.put(left, node, 1);
    node.keys[0] = hash_key_in_bucket(bucket + 16'd9);
    builder.put(right, node, 1);
  endtask

  task automatic regions_hash();
    bit [31:0] head_key;
    bit [31:0] tail_key;
    bit [31:0] missing_key;
    bit [15:0] bucket;
    bit [25:0] root;
    bit [31:0] keys[$];

    $display("[%0t] regions: hash chains", $realtime);

    // Chain head and second node both cached: the head is the resume point
    bucket = hash_bucket($urandom_range(0, 7), $urandom_range(0, 63), 4, 3'd6);
    hash_region(bucket, head_key, tail_key, missing_key, root);
    write_policy(4, make_policy(root, 1'b1, 3'd6, 8'hFF, 8'h00), 1'b1);
    send_wait(0, tail_key, 4, 0);
    send_wait(1, head_key, 4, 1);
    send_wait(2, tail_key, 4, 1);
    send_wait(3, missing_key, 4, 1);

    // Only the second chain node cached: never a resume point
    bucket = hash_bucket($urandom_range(0, 7), $urandom_range(0, 63), 5, 3'd7);
    hash_region(bucket, head_key, tail_key, missing_key, root);
    write_policy(5, make_policy(root, 1'b1, 3'd7, 8'b0000_0100, 8'h00));
    send_wait(4, tail_key, 5, 0);
    send_wait(5, head_key, 5, 0);
    send_wait(6, tail_key, 5, 0);
    send_wait(7, missing_key, 5, 0);

    // Built hash region with a two-level directory
    builder.random_keys(120, 32'h0, 32'hFFFF_FFFF, keys);
    root = builder.build_hash(keys, 2, 4, 3, 6);
    write_policy(10, make_policy(root, 1'b1, 3'd5, 8'hFF, 8'h00));
    foreach (builder.keys[i])
      u_lanes.send($urandom_range(0, LANES - 1), builder.keys[i], 10);
    for (int i = 0; i < 30; i++)
      u_lanes.send($urandom_range(0, LANES - 1), $urandom(), 10);
    settle();
    foreach (builder.keys[i])
      u_lanes.send($urandom_range(0, LANES - 1), builder.keys[i], 10);
    settle();
  endtask

  // Walks that run past level 6
  task automatic regions_depth();
    bit [25:0] lines[$];
    bit [31:0] chain_keys[$];
    node_t node;

    $display("[%0t] regions: depth exceeded", $realtime);
    // Tree: nine inner nodes, then a leaf
    for (int i = 0; i < 11; i++)
      lines.push_back(memory.allocate());
    for (int level = 0; level < 9; level++) begin
      node = builder.empty_node(1'b0, 1'b0);
      node.count = 3'(level % 3);
      for (int i = 0; i < int'(node.count); i++)
        node.keys[i] = 32'h4000_0000 * (i + 1);
      for (int j = 0; j <= int'(node.count); j++)
        node.pointers[j] = builder.pointer_to(lines[level + 1]);
      builder.put(lines[level], node, level);
    end
    node = builder.empty_node(1'b0, 1'b1);
    node.count = 3'd1;
    node.keys[0] = 32'h1234_5678;
    node.pointers[0] = 32'h0BAD_0BAD;
    builder.put(lines[9], node, 9);
    write_policy(6, make_policy(lines[0], 1'b0, 3'd1, 8'hFF, 8'h00));
    for (int i = 0; i < 6; i++)
      u_lanes.send(i, i < 3 ? 32'h1234_5678 : $urandom(), 6);
    settle();
    for (int i = 0; i < 6; i++)
      u_lanes.send(i, i < 3 ? 32'h1234_5678 : $urandom(), 6);
    settle();

    // Hash: a directory root over one chain of nine nodes
    lines.delete();
    for (int i = 0; i < 10; i++)
      lines.push_back(memory.allocate());
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd0;
    node.pointers[0] = builder.pointer_to(lines[1]);
    builder.put(lines[0], node, 0);
    for (int level = 1; level < 10; level++) begin
      node = builder.empty_node(1'b1, 1'b0);
      node.count = 3'd2;
      node.keys[0] = $urandom();
      node.keys[1] = $urandom();
      chain_keys.push_back(node.keys[0]);
      chain_keys.push_back(node.keys[1]);
      node.pointers[0] = $urandom();
      node.pointers[1] = $urandom();
      node.pointers[7] = level < 9 ? builder.pointer_to(lines[level + 1]) : 32'h0;
      builder.put(lines[level], node, level);
    end
    write_policy(7, make_policy(lines[0], 1'b1, 3'd7, 8'hFF, 8'h00));
    foreach (chain_keys[i])
      u_lanes.send(i % LANES, chain_keys[i], 7);
    u_lanes.send(0, $urandom(), 7);
    settle();
    foreach (chain_keys[i])
      u_lanes.send(i % LANES, chain_keys[i], 7);
    settle();
  endtask

  task automatic regions_register_map();
    bit [31:0] data;
    bit error;
    bit [31:0] staged_first;
    bit [31:0] staged_second;
    policy_t value;

    $display("[%0t] regions: register map", $realtime);
    expect_register(REG_ID, ID_VALUE, "identification");
    ahb_transfer(1'b0, 12'h001, 32'h0, 3'd0, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("byte read of the identification register: %08h, error %0d", data, error));
    ahb_transfer(1'b0, 12'h006, 32'h0, 3'd1, data, error);
    if (error || data[31:1] !== 31'h0)
      fail($sformatf("halfword read of the control register: %08h, error %0d", data, error));
    for (int i = 0; i < 8; i++) begin
      bit [11:0] address;
      address = i == 0 ? 12'h008 : i == 1 ? 12'h00C : i == 2 ? 12'h0FC : i == 3 ? 12'h280 :
                i == 4 ? 12'h2FC : i == 5 ? 12'h300 : i == 6 ? 12'h7FC : 12'hFFC;
      ahb_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, "unlisted");
    end
    ahb_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "identification after a write");
    ahb_write(REG_COUNTERS, 32'h0);

    // One staging register for every region
    value = make_policy(26'($urandom()), 1'b0, 3'($urandom()), 8'($urandom()), 8'($urandom()));
    write_policy(30, value, 1'b1);
    staged_first = value[31:0];
    staged_second = $urandom();
    ahb_write(REG_POLICY + 12'(8 * 30), staged_second);
    expect_register(REG_POLICY + 12'(8 * 30), staged_first, "POLICY_LO before its commit");
    value[31:0] = staged_second;
    value[45:32] = 14'($urandom());
    model.begin_policy_write(31, value);
    scoreboard.begin_policy_write(31, value);
    ahb_write(REG_POLICY + 12'(8 * 31 + 4), {18'h0, value[45:32]});
    @(negedge clk);
    model.end_policy_write(31);
    expect_register(REG_POLICY + 12'(8 * 31), staged_second, "POLICY_LO committed by another region's HI");
    expect_register(REG_POLICY + 12'(8 * 31 + 4), {18'h0, value[45:32]}, "POLICY_HI");
    expect_register(REG_POLICY + 12'(8 * 30), staged_first, "POLICY_LO of the region not written");
  endtask

  // Merged misses, AXI errors

  // Tree whose keys share one set and one slice
  function automatic bit [25:0] narrow_tree(bit [5:0] top_bits, int slice, int key_count, int max_leaf,
                                            int levels = 3);
    bit [31:0] keys[$];
    bit [31:0] key;
    bit seen[bit [31:0]];
    while (keys.size() < key_count) begin
      key = {top_bits, 26'($urandom())};
      key[2:0] = key[2:0] ^ 3'(slice_of(key) ^ slice);
      if (!seen.exists(key)) begin
        seen[key] = 1'b1;
        keys.push_back(key);
      end
    end
    keys.sort();
    return builder.build_tree(keys, levels, max_leaf, 8);
  endfunction

  function automatic bit [31:0] leaf_key(int leaf, int which);
    return builder.keys[builder.leaf_first[leaf] + which % builder.leaf_count[leaf]];
  endfunction

  // An error fill invalidates its victim way, which a probe of another region must then not resume at
  task automatic merge_error_victim();
    localparam int SLICE = 4;
    localparam bit [4:0] REGION = 5'd15;
    localparam bit [4:0] OTHER = 5'd0;
    bit [25:0] root;
    bit [25:0] leaf[6];
    bit [25:0] other_root;
    bit [31:0] keys[6];
    bit [31:0] other_keys[5];
    node_t node;
    int set;
    int hits;

    $display("[%0t] merge: an error fill replaces one of four ways", $realtime);
    set = $urandom_range(0, 63);

    // Root over six leaves; leaves 1 to 4 take the set's four ways, leaf 5 fails
    for (int j = 0; j < 6; j++)
      leaf[j] = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd5;
    for (int i = 0; i < 5; i++)
      node.keys[i] = 32'h2000_0000 * (i + 1);
    for (int j = 0; j < 6; j++)
      node.pointers[j] = builder.pointer_to(leaf[j]);
    builder.put(root, node, 0);
    for (int j = 0; j < 6; j++) begin
      keys[j] = tree_key(SLICE, set, REGION, 3'd7);
      keys[j][31:29] = 3'(j);
      node = builder.empty_node(1'b0, 1'b1);
      node.count = 3'd1;
      node.keys[0] = keys[j];
      node.pointers[0] = 32'h5150_0000 + j;
      builder.put(leaf[j], node, 1);
    end
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'b0000_0010, 8'h00));

    // Region 0: one uncached leaf whose keys fall in the ranges of leaves 1 to 4, in the same set
    other_root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b1);
    node.count = 3'd4;
    for (int j = 1; j < 5; j++) begin
      other_keys[j] = tree_key(SLICE, set_of(keys[j], 3'd7, REGION), OTHER, 3'd7);
      other_keys[j][31:29] = 3'(j);
      node.keys[j - 1] = other_keys[j];
      node.pointers[j - 1] = 32'h0E0E_0000 + j;
    end
    builder.put(other_root, node, 0);
    write_policy(OTHER, make_policy(other_root, 1'b0, 3'd7, 8'h00, 8'h00));

    // Fill the four ways
    for (int j = 1; j < 5; j++)
      send_wait(j, keys[j], REGION, 0);
    for (int j = 1; j < 5; j++)
      u_lanes.send(j, keys[j], REGION, 1);
    settle();

    // The failed leaf takes a way and leaves it invalid
    memory.set_error(leaf[5], ixc_tb_memory::ERROR_SLVERR);
    send_wait(5, keys[5], REGION, 0);
    if (scoreboard.last_status[5] != STATUS_ERROR)
      fail($sformatf("error victim: the failed leaf answered %s", status_name(scoreboard.last_status[5])));
    memory.set_error(leaf[5], ixc_tb_memory::ERROR_NONE);

    // Region 0 finds its own leaf, and three of the four ways still resume
    for (int j = 1; j < 5; j++)
      u_lanes.send(j, other_keys[j], OTHER, 0);
    settle();
    for (int j = 1; j < 5; j++)
      u_lanes.send(j, keys[j], REGION);
    settle();
    hits = 0;
    for (int j = 1; j < 5; j++)
      hits += scoreboard.last_resume[j] == 1;
    if (hits != 3)
      fail($sformatf("error victim: %0d of four cached leaves resumed after the error fill, expected three", hits));
  endtask

  // A failing root read in every slice, while the slice's 23 other walks wait on a second root
  task automatic merge_error_wakes();
    localparam bit [4:0] FAIL_REGION = 5'd20;
    localparam bit [4:0] WAIT_REGION = 5'd21;
    localparam int WAITERS = 23;
    bit [25:0] fail_root;
    bit [25:0] wait_root;
    node_t node;

    $display("[%0t] merge: an error fill with every other context waiting on another line", $realtime);
    fail_root = memory.allocate();
    wait_root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b1);
    builder.put(fail_root, node, 0);
    builder.put(wait_root, node, 0);
    memory.set_error(fail_root, ixc_tb_memory::ERROR_SLVERR);
    write_policy(FAIL_REGION, make_policy(fail_root, 1'b0, 3'd7, 8'h00, 8'h00));
    write_policy(WAIT_REGION, make_policy(wait_root, 1'b0, 3'd7, 8'h01, 8'h00));

    // The failing walk takes context 0 of each slice, and the error beat returns once contexts 1 to 23
    // all wait on the other root's shared read
    set_axi(8, 8, 100, 0);
    u_axi0.extra_delay[fail_root] = 150;
    u_axi1.extra_delay[fail_root] = 150;
    u_axi0.extra_delay[wait_root] = 400;
    u_axi1.extra_delay[wait_root] = 400;
    for (int s = 0; s < SLICES; s++)
      u_lanes.send(s, tree_key(s, $urandom_range(0, 63), FAIL_REGION, 3'd7), FAIL_REGION);
    while (reads_of(fail_root) < SLICES)
      @(posedge clk);
    for (int n = 0; n < WAITERS; n++)
      for (int s = 0; s < SLICES; s++)
        u_lanes.send((s + n) % LANES, tree_key(s, $urandom_range(0, 63), WAIT_REGION, 3'd7), WAIT_REGION, 0);
    settle();
    if (reads_of(wait_root) != SLICES)
      fail($sformatf("merge: the walks waiting in eight slices read their root %0d times, expected 8",
                     reads_of(wait_root)));

    memory.set_error(fail_root, ixc_tb_memory::ERROR_NONE);
    u_axi0.extra_delay.delete();
    u_axi1.extra_delay.delete();
    set_axi(12, 40, 100, 0);
  endtask

  task automatic test_merge();
    bit [25:0] root;
    int lanes[$];
    int reads_before;
    bit [25:0] line;
    int kinds[3];

    $display("[%0t] merge: two lanes a cycle apart", $realtime);
    root = narrow_tree(6'h15, 3, 100, 3);
    write_policy(10, make_policy(root, 1'b0, 3'd0, 8'hFF, 8'h00));
    send_wait(0, leaf_key(0, 0), 10, 0);
    for (int gap = 0; gap < 8; gap++) begin
      line = builder.leaf_line[1 + gap];
      reads_before = reads_of(line);
      lanes = {0, 1, 2, 3, 4, 5, 6, 7};
      lanes.shuffle();
      u_lanes.send(lanes[0], leaf_key(1 + gap, 0), 10);
      clocks(gap);
      u_lanes.send(lanes[1], leaf_key(1 + gap, 1), 10);
      settle();
      if (reads_of(line) - reads_before != 1)
        fail($sformatf("merge: two walks %0d cycles apart read their leaf %0d times", gap,
                       reads_of(line) - reads_before));
    end

    $display("[%0t] merge: eight lanes", $realtime);
    for (int round = 0; round < 4; round++) begin
      line = builder.leaf_line[9 + round];
      reads_before = reads_of(line);
      for (int lane = 0; lane < LANES; lane++) begin
        u_lanes.send(lane, leaf_key(9 + round, round == 0 ? 0 : lane), 10);
        if (round == 3)
          clocks($urandom_range(0, 2));
      end
      settle();
      if (reads_of(line) - reads_before != 1)
        fail($sformatf("merge: eight walks under one leaf read it %0d times", reads_of(line) - reads_before));
    end

    // Three waiters on a line that fails, for each kind of AXI error
    $display("[%0t] merge: AXI errors with three waiters", $realtime);
    kinds[0] = ixc_tb_memory::ERROR_SLVERR;
    kinds[1] = ixc_tb_memory::ERROR_DECERR;
    kinds[2] = ixc_tb_memory::ERROR_NO_LAST;
    for (int k = 0; k < 3; k++) begin
      line = builder.leaf_line[13 + k];
      memory.set_error(line, kinds[k]);
      reads_before = reads_of(line);
      lanes = {0, 1, 2, 3, 4, 5, 6, 7};
      lanes.shuffle();
      for (int w = 0; w < 3; w++) begin
        u_lanes.send(lanes[w], leaf_key(13 + k, w), 10);
        clocks(k);
      end
      settle();
      for (int w = 0; w < 3; w++)
        if (scoreboard.last_status[lanes[w]] != STATUS_ERROR)
          fail($sformatf("merge: waiter on lane %0d of a failed line answered %s", lanes[w],
                         status_name(scoreboard.last_status[lanes[w]])));
      if (reads_of(line) - reads_before != 1)
        fail($sformatf("merge: three waiters on a failed line issued %0d reads", reads_of(line) - reads_before));
      send_wait(lanes[3], leaf_key(13 + k, 0), 10);
      if (reads_of(line) - reads_before != 2)
        fail("merge: a failed line was cached");
    end

    merge_error_wakes();

    // Round-robin service: eight lanes saturate one slice with leaf hits
    $display("[%0t] merge: eight lanes on one slice", $realtime);
    begin
      longint unsigned start_counts[LANES];
      longint unsigned spread_low;
      longint unsigned spread_high;
      longint unsigned start_cycle;
      longint unsigned start_responses;
      for (int lane = 0; lane < LANES; lane++)
        for (int n = 0; n < 60; n++)
          u_lanes.send(lane, leaf_key(0, n), 10);
      while (u_lanes.accepts_of_lane[0] + u_lanes.accepts_of_lane[4] < 30)
        @(posedge clk);
      for (int lane = 0; lane < LANES; lane++)
        start_counts[lane] = u_lanes.accepts_of_lane[lane];
      start_cycle = clk_cycle;
      start_responses = u_lanes.response_count;
      clocks(200);
      $display("[%0t] merge: %0d cycles, %0d responses", $realtime, clk_cycle - start_cycle,
               u_lanes.response_count - start_responses);
      spread_low = 1 << 30;
      spread_high = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        longint unsigned taken;
        taken = u_lanes.accepts_of_lane[lane] - start_counts[lane];
        if (taken < spread_low)
          spread_low = taken;
        if (taken > spread_high)
          spread_high = taken;
      end
      $display("[%0t] merge: 200 cycles of one slice gave each lane %0d to %0d probes", $realtime, spread_low,
               spread_high);
      if (spread_high - spread_low > 2 || spread_low == 0)
        fail($sformatf("round-robin: lanes sharing one slice took %0d to %0d probes in 200 cycles", spread_low,
                       spread_high));
      settle();
    end

    // Many lanes over one slice's fresh leaves at once
    $display("[%0t] merge: mixed", $realtime);
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        u_lanes.send(lane, leaf_key(16 + round * 3 + $urandom_range(0, 2), $urandom_range(0, 3)), 10);
      settle();
    end

    merge_error_victim();

    // The root line fails: every walk answers error at level 0
    root = random_tree(2, 20, 4, 8);
    memory.set_error(root, ixc_tb_memory::ERROR_SLVERR);
    write_policy(12, make_policy(root, 1'b0, 3'd2, 8'hFF, 8'h00));
    for (int lane = 0; lane < 3; lane++)
      u_lanes.send(lane, builder.keys[lane], 12, 0);
    settle();
    memory.set_error(root, ixc_tb_memory::ERROR_NONE);
    for (int lane = 0; lane < 3; lane++)
      u_lanes.send(lane, builder.keys[lane], 12, 0);
    settle();
    check_counters();
  endtask

  // Walks that wait for a miss entry retry their reads in round-robin order of their contexts. The test
  // places them in contexts 7, 8, 18 and 19, since contexts are taken lowest index first, so that the
  // turn must pass from 7 to 8 with a waiter on each side. It must run before any walk of slice 7 has
  // waited for a resource, because the turn starts at 0 only after reset.
  task automatic full_wake_order();
    localparam int SLICE = 7;
    localparam bit [4:0] HOLD_REGION = 5'd16;
    localparam bit [4:0] MERGE_REGION = 5'd17;
    localparam bit [4:0] RETRY_REGION = 5'd18;
    bit [31:0] hold_keys[$];
    bit [31:0] merge_keys[$];
    bit [31:0] retry_keys[4][$];
    bit [25:0] hold_root;
    bit [25:0] merge_root;
    bit [25:0] retry_root[4];
    int order[$];
    string seen;

    // Build one-level trees, so that every walk ends on the line it waits for
    hold_root = narrow_tree(6'h11, SLICE, 4, 4, 1);
    hold_keys = builder.keys;
    merge_root = narrow_tree(6'h12, SLICE, 4, 4, 1);
    merge_keys = builder.keys;
    for (int n = 0; n < 4; n++) begin
      retry_root[n] = narrow_tree(6'(6'h13 + n), SLICE, 4, 4, 1);
      retry_keys[n] = builder.keys;
    end

    // Insert only the merge region's root, so that only its entry is matchable
    write_policy(HOLD_REGION, make_policy(hold_root, 1'b0, 3'd0, 8'h00, 8'h00));
    write_policy(MERGE_REGION, make_policy(merge_root, 1'b0, 3'd0, 8'h01, 8'h00));
    for (int n = 0; n < 4; n++)
      write_policy(RETRY_REGION + 5'(n), make_policy(retry_root[n], 1'b0, 3'd0, 8'h00, 8'h00));

    // Return the held fills back to back, so that entries free faster than walks are woken and no
    // woken walk finds the entries taken again
    u_axi1.latency_min = 20;
    u_axi1.latency_max = 20;
    u_axi1.extra_delay[hold_root] = 600;
    u_axi1.extra_delay[merge_root] = 150;
    u_axi1.recorded_line.delete();
    u_axi1.recorded_id.delete();
    u_axi1.record_reads = 1'b1;

    // Take all 16 entries from contexts 0 to 5 and 9 to 17, with contexts 6 to 8 on one line
    $display("[%0t] full: wake order, 16 entries held in slice %0d", $realtime, SLICE);
    for (int n = 0; n < 6; n++)
      u_lanes.send(0, hold_keys[n % 4], HOLD_REGION);
    for (int n = 0; n < 3; n++)
      u_lanes.send(0, merge_keys[n], MERGE_REGION);
    for (int n = 0; n < 9; n++)
      u_lanes.send(0, hold_keys[n % 4], HOLD_REGION);
    clocks(250);

    // Give the kept entry of the merge region to context 6, then queue four walks for an entry
    u_lanes.send(0, hold_keys[0], HOLD_REGION);
    clocks(30);
    for (int n = 0; n < 4; n++)
      u_lanes.send(0, retry_keys[n][0], RETRY_REGION + 5'(n));
    clocks(50);
    for (int n = 0; n < 4; n++)
      if (u_axi1.reads_of(retry_root[n]) != 0)
        fail($sformatf("full: wake order, walk %0d read its line before the held entries were freed", n));
    if (u_axi1.reads_of(merge_root) != 1)
      fail($sformatf("full: wake order, the merge region's line was read %0d times, expected once",
                     u_axi1.reads_of(merge_root)));

    // Compare the order of the retried reads once the held fills return
    settle();
    u_axi1.record_reads = 1'b0;
    u_axi1.extra_delay.delete(hold_root);
    u_axi1.extra_delay.delete(merge_root);
    u_axi1.latency_min = 12;
    u_axi1.latency_max = 40;
    foreach (u_axi1.recorded_line[i])
      for (int n = 0; n < 4; n++)
        if (u_axi1.recorded_line[i] == retry_root[n])
          order.push_back(n);
    seen = "";
    foreach (order[i])
      seen = {seen, $sformatf(" %0d", order[i])};
    $display("[%0t] full: wake order, retried reads in the order%s", $realtime, seen);
    if (order.size() != 4 || order[0] != 0 || order[1] != 1 || order[2] != 2 || order[3] != 3)
      fail($sformatf("full: walks waiting for an entry in contexts 7, 8, 18 and 19 retried in the order%s, expected 0 1 2 3",
                     seen));
  endtask

  // Full contexts, full miss queue, fill back-pressure

  task automatic test_full();
    localparam int SLICE = 5;
    bit [25:0] root;
    int leaves[$];
    int sent;
    longint unsigned stable_since;
    int most;

    full_wake_order();

    root = narrow_tree(6'h2A, SLICE, 100, 2);
    write_policy(13, make_policy(root, 1'b0, 3'd0, 8'hFF, 8'h00));
    send_wait(0, leaf_key(0, 0), 13, 0);

    for (int round = 0; round < 2; round++) begin
      // Insert no level below the root, so that no miss entry gets a slot and no walk merges.
      // Every walk then takes an entry of its own, and 24 contexts fill all 16 whatever the keys.
      write_policy(13, make_policy(root, 1'b0, 3'd0, round == 0 ? 8'h00 : 8'h01, 8'h00));
      $display("[%0t] full: fills withheld, round %0d, insert mask %02h", $realtime, round,
               round == 0 ? 8'h00 : 8'h01);
      u_axi1.clear_records();
      u_axi1.withhold = 1'b1;
      scoreboard.suspend_timeouts(1'b1);
      leaves.delete();
      for (int leaf = 1; leaf < builder.leaf_line.size(); leaf++)
        leaves.push_back(leaf);
      leaves.shuffle();
      sent = 0;
      for (int n = 0; n < 72; n++) begin
        u_lanes.send(n % LANES, leaf_key(leaves[n % 30], n / 30), 13);
        sent++;
      end

      // Wait until the slice's reads stop growing
      stable_since = clk_cycle;
      most = 0;
      while (clk_cycle - stable_since < 300) begin
        @(posedge clk);
        if (u_axi1.outstanding_slice[SLICE % 4] != most) begin
          most = u_axi1.outstanding_slice[SLICE % 4];
          stable_since = clk_cycle;
        end
      end
      $display("[%0t] full: %0d reads outstanding, %0d requests still at the lanes", $realtime, most,
               u_lanes.queued());
      if (most != 16)
        fail($sformatf("full: %0d reads outstanding from one slice with fills withheld, expected 16", most));
      if (u_lanes.queued() == 0)
        fail("full: every request was accepted while every context was waiting");

      // Release: beats back to back to the one slice
      u_axi1.prefer_slice = SLICE;
      u_axi1.latency_min = 1;
      u_axi1.latency_max = 4;
      u_axi1.withhold = 1'b0;
      scoreboard.suspend_timeouts(1'b0);
      settle();
      $display("[%0t] full: RREADY low for %0d cycles with a beat waiting", $realtime, u_axi1.rready_low_cycles);
      if (!u_axi1.revision_b && u_axi1.rready_low_cycles == 0)
        fail("full: back-to-back beats to one slice never saw RREADY fall in revision A");
      u_axi1.prefer_slice = -1;
      u_axi1.latency_min = 12;
      u_axi1.latency_max = 40;

      // Start the next round from an empty cache with the root cached
      write_policy(13, make_policy(root, 1'b0, 3'd0, 8'hFF, 8'h00));
      flush();
      send_wait(0, leaf_key(0, 0), 13, 0);
    end

    // Back-to-back misses on every slice of both ports
    $display("[%0t] full: all slices", $realtime);
    set_axi(1, 3, 100, 0);
    root = random_tree(3, 300, 6, 8);
    write_policy(14, make_policy(root, 1'b0, 3'd6, 8'hFF, 8'h00));
    for (int n = 0; n < 400; n++)
      u_lanes.send(n % LANES, builder.keys[$urandom_range(0, builder.keys.size() - 1)], 14);
    settle();
    full_pick_order();
    check_counters();
  endtask

  // A walk woken while older walks of higher context numbers still wait for the pick must go behind them.
  // Contexts 0 to 7 and 9 to 23 share one root read, and context 8 alone waits on a root that fails, whose
  // beat follows three cycles later. Context 8 then becomes ready behind contexts 9 and up.
  task automatic full_pick_order();
    localparam int SLICE = 5;
    localparam int LATE = 8;
    localparam bit [4:0] SHARED_REGION = 5'd16;
    localparam bit [4:0] LATE_REGION = 5'd17;
    bit [25:0] shared_root;
    bit [25:0] late_root;
    node_t node;

    $display("[%0t] full: pick order, context %0d of slice %0d woken after 22 others", $realtime, LATE, SLICE);
    shared_root = memory.allocate();
    late_root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b1);
    builder.put(shared_root, node, 0);
    builder.put(late_root, node, 0);
    memory.set_error(late_root, ixc_tb_memory::ERROR_SLVERR);
    write_policy(SHARED_REGION, make_policy(shared_root, 1'b0, 3'd7, 8'h01, 8'h00));
    write_policy(LATE_REGION, make_policy(late_root, 1'b0, 3'd7, 8'h00, 8'h00));

    // Send every walk on one lane, so that the slice takes contexts in this order
    set_axi(8, 8, 100, 0);
    u_axi1.reorder = 1'b0;
    u_axi0.withhold = 1'b1;
    u_axi1.withhold = 1'b1;
    for (int n = 0; n < 24; n++) begin
      if (n == LATE)
        u_lanes.send(0, tree_key(SLICE, $urandom_range(0, 63), LATE_REGION, 3'd7), LATE_REGION);
      else
        u_lanes.send(0, tree_key(SLICE, $urandom_range(0, 63), SHARED_REGION, 3'd7), SHARED_REGION, 0);
    end
    while (u_lanes.queued() != 0 || reads_of(late_root) == 0)
      @(posedge clk);
    clocks(30);

    // Return the shared beat first, then the failing one three cycles after it was taken
    @(negedge clk);
    u_axi1.withhold = 1'b0;
    @(negedge clk iff axi1_rvalid === 1'b1);
    u_axi1.withhold = 1'b1;
    @(negedge clk iff axi1_rvalid !== 1'b1);
    repeat (3) @(negedge clk);
    u_axi0.withhold = 1'b0;
    u_axi1.withhold = 1'b0;
    settle();

    memory.set_error(late_root, ixc_tb_memory::ERROR_NONE);
    u_axi1.reorder = 1'b1;
    set_axi(12, 40, 100, 0);
  endtask

  // Tag flush and policy writes in traffic

  task automatic change_leaf(int leaf);
    node_t node;
    node = decode_node(memory.read(builder.leaf_line[leaf], 1'b0));
    for (int i = 0; i < int'(node.count); i++)
      node.pointers[i] = $urandom();
    if (node.count > 1 && $urandom_range(0, 1))
      node.keys[0] = node.keys[0] ^ 32'h0000_0100;
    memory.change(builder.leaf_line[leaf], encode_node(node, 3'd2, 24'h0));
  endtask

  // A policy write takes each slice's policy port for one cycle, and the probe that waits in the
  // port then looks its region up again. Under a stream of leaf hits to every slice the port must
  // take a probe every cycle again afterwards, so the lanes lose only a few cycles to each write.
  task automatic policy_write_stream();
    localparam bit [4:0] REGION = 5'd22;
    localparam int WINDOW = 400;
    localparam int WRITES = 2;
    // A write stops the probe path for its cycle and the look-up again; the rest is margin
    localparam int LOST_PER_WRITE = 8;
    bit [31:0] slice_keys[SLICES][$];
    bit [31:0] keys[$];
    bit [25:0] root;
    longint unsigned cycles;

    // Eight keys per slice, each in a leaf and a set of its own, so that every key's walk inserts its own leaf
    root = random_tree(3, 420, 7, 8);
    for (int s = 0; s < SLICES; s++) begin
      bit used_set[64];
      for (int leaf = 0; leaf < builder.leaf_line.size() && slice_keys[s].size() < 8; leaf++) begin
        for (int i = 0; i < builder.leaf_count[leaf]; i++) begin
          bit [31:0] key;
          key = builder.keys[builder.leaf_first[leaf] + i];
          if (slice_of(key) == s && !used_set[set_of(key, 3'd7, REGION)]) begin
            used_set[set_of(key, 3'd7, REGION)] = 1'b1;
            slice_keys[s].push_back(key);
            keys.push_back(key);
            break;
          end
        end
      end
      if (slice_keys[s].size() != 8)
        fail($sformatf("flush: only %0d keys found for slice %0d", slice_keys[s].size(), s));
    end
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));

    // Cache every key's leaf, then stream leaf hits with policy writes in the window
    foreach (keys[i])
      u_lanes.send(i % LANES, keys[i], REGION);
    settle();
    foreach (keys[i])
      u_lanes.send(i % LANES, keys[i], REGION, 2);
    settle();
    $display("[%0t] flush: %0d policy writes under a stream of leaf hits", $realtime, WRITES);
    u_lanes.clear_accept_records();
    for (int n = 0; n < WINDOW; n++)
      for (int lane = 0; lane < LANES; lane++)
        u_lanes.send(lane, slice_keys[(lane + n) % SLICES][(n + 3 * lane) % 8], REGION, 2);
    for (int w = 0; w < WRITES; w++) begin
      clocks(100);
      write_policy(23, make_policy(26'($urandom()), 1'($urandom()), 3'($urandom()), 8'($urandom()), 8'($urandom())));
    end
    wait_quiet();
    cycles = u_lanes.last_accept_cycle - u_lanes.first_accept_cycle + 1;
    $display("[%0t] flush: %0d probes accepted in %0d cycles", $realtime, u_lanes.accept_count, cycles);
    if (u_lanes.accept_count != longint'(LANES * WINDOW))
      fail($sformatf("flush: %0d probes of the stream accepted, expected %0d", u_lanes.accept_count, LANES * WINDOW));
    else if (cycles > longint'(WINDOW + WRITES * LOST_PER_WRITE))
      fail($sformatf("flush: the stream took %0d cycles with %0d policy writes, at most %0d allowed", cycles, WRITES,
                     WINDOW + WRITES * LOST_PER_WRITE));
  endtask

  task automatic test_flush();
    bit [31:0] keys[$];
    bit [4:0] regions[$];
    bit [25:0] root;
    bit [25:0] slow_line;
    bit [31:0] slow_key;
    policy_t tree_policy;

    root = random_tree(3, 150, 6, 6);
    tree_policy = make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00);
    write_policy(14, tree_policy);
    foreach (builder.keys[i]) begin
      keys.push_back(builder.keys[i]);
      regions.push_back(14);
    end
    foreach (keys[i])
      u_lanes.send(i % LANES, keys[i], 14);
    settle();

    $display("[%0t] flush: nodes change under traffic", $realtime);
    traffic_on = 1'b1;
    fork
      background_traffic(keys, regions, 60, 10);
    join_none
    for (int round = 0; round < 3; round++) begin
      clocks(200);
      for (int leaf = round; leaf < builder.leaf_line.size(); leaf += 3)
        change_leaf(leaf);
      scoreboard.open_old_view();
      flush();
      while (scoreboard.old_view_outstanding() != 0)
        @(posedge clk);
      memory.forget_old();
    end

    // A line in flight across the flush is not cached
    $display("[%0t] flush: a read in flight across the flush", $realtime);
    traffic_on = 1'b0;
    settle();
    flush();
    slow_line = builder.leaf_line[1];
    slow_key = leaf_key(1, 0);
    u_axi0.extra_delay[slow_line] = 300;
    u_axi1.extra_delay[slow_line] = 300;
    u_lanes.send(0, slow_key, 14);
    while (reads_of(slow_line) == 0)
      @(posedge clk);
    change_leaf(1);
    scoreboard.open_old_view();
    flush();
    u_lanes.send(1, slow_key, 14);
    u_lanes.send(2, leaf_key(1, 1), 14);
    settle();
    memory.forget_old();
    u_axi0.extra_delay.delete();
    u_axi1.extra_delay.delete();

    // Policy writes in traffic
    $display("[%0t] flush: policy writes in traffic", $realtime);
    traffic_on = 1'b1;
    fork
      background_traffic(keys, regions, 60, 10);
    join_none
    for (int round = 0; round < 6; round++) begin
      clocks(150);
      case (round % 3)
        0: write_policy(14, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'hFE));
        1: write_policy(14, make_policy(root, 1'b0, 3'd7, 8'h00, 8'h00));
        default: write_policy(14, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
      endcase
      write_policy(20, make_policy(26'($urandom()), 1'($urandom()), 3'($urandom()), 8'($urandom()),
                                   8'($urandom())));
    end
    clocks(200);
    traffic_on = 1'b0;
    settle();
    policy_write_stream();
    check_counters();

    // Walks in flight when a flush begins
    test_flush_walks();
  endtask

  // Four ways of one set

  task automatic test_sets();
    localparam int SLICE = 6;
    bit [31:0] set_keys[5];
    bit [31:0] keys[$];
    bit [25:0] root;
    int set;
    int hits;

    set = $urandom_range(0, 63);
    for (int r = 0; r < 5; r++) begin
      set_keys[r] = tree_key(SLICE, set, 5'(16 + r), 3'd7);
      builder.random_keys(20, 32'h0, 32'hFFFF_FFFF, keys);
      keys.push_back(set_keys[r]);
      keys.sort();
      keys = keys.unique();
      root = builder.build_tree(keys, 2, 4, 8);
      write_policy(16 + r, make_policy(root, 1'b0, 3'd7, 8'b0000_0010, 8'h00));
    end

    // Four inserts back to back, with probes of earlier ways between them
    $display("[%0t] sets: four ways filled back to back", $realtime);
    for (int r = 0; r < 4; r++) begin
      u_lanes.send(r, set_keys[r], 5'(16 + r), 0);
      if (r > 0)
        u_lanes.send(4 + r, set_keys[r - 1], 5'(16 + r - 1));
      clocks(1);
    end
    clocks(8);
    for (int r = 0; r < 4; r++)
      u_lanes.send(4 + r, set_keys[r], 5'(16 + r));
    settle();
    for (int r = 0; r < 4; r++)
      u_lanes.send(r, set_keys[r], 5'(16 + r), 1);
    settle();

    // A fifth node replaces exactly one way
    send_wait(4, set_keys[4], 20, 0);
    for (int r = 0; r < 5; r++)
      u_lanes.send(r, set_keys[r], 5'(16 + r));
    settle();
    hits = 0;
    for (int r = 0; r < 5; r++)
      hits += scoreboard.last_resume[r] == 1;
    if (hits != 4)
      fail($sformatf("sets: %0d of five nodes of one set resumed, expected four", hits));

    // Five misses to a second set with all fills withheld: at most four get a way
    $display("[%0t] sets: every way reserved", $realtime);
    set = (set + 17) % 64;
    for (int r = 0; r < 5; r++) begin
      set_keys[r] = tree_key(SLICE, set, 5'(21 + r), 3'd7);
      builder.random_keys(20, 32'h0, 32'hFFFF_FFFF, keys);
      keys.push_back(set_keys[r]);
      keys.sort();
      keys = keys.unique();
      root = builder.build_tree(keys, 2, 4, 8);
      write_policy(21 + r, make_policy(root, 1'b0, 3'd7, 8'b0000_0011, 8'h00));
    end
    u_axi1.withhold = 1'b1;
    scoreboard.suspend_timeouts(1'b1);
    for (int r = 0; r < 5; r++)
      u_lanes.send(r, set_keys[r], 5'(21 + r), 0);
    clocks(300);
    u_axi1.withhold = 1'b0;
    scoreboard.suspend_timeouts(1'b0);
    settle();
    for (int r = 0; r < 5; r++)
      u_lanes.send(r, set_keys[r], 5'(21 + r));
    settle();

    // Hits on a way while misses choose victims in the same set
    $display("[%0t] sets: hits against replacements", $realtime);
    set_axi(2, 6, 100, 0);
    for (int n = 0; n < 240; n++) begin
      int r;
      r = $urandom_range(0, 4);
      u_lanes.send(n % LANES, set_keys[r], 5'(21 + r));
    end
    settle();

    // Walks through kept lines keep the pick busy, so that first steps wait in P3 while victims are chosen
    $display("[%0t] sets: first steps waiting against replacements", $realtime);
    begin
      bit [31:0] busy_keys[$];
      bit [31:0] base;
      int best;
      base = {$urandom()} & 32'hFFFF_0000;
      builder.random_keys(40, base, base + 32'h0000_FFFF, keys);
      foreach (keys[i])
        keys[i][10:8] = keys[i][10:8] ^ 3'(slice_of(keys[i]) ^ SLICE);
      keys.sort();
      keys = keys.unique();
      root = builder.build_tree(keys, 7, 7, 2);
      write_policy(27, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
      best = 0;
      for (int leaf = 0; leaf < builder.leaf_line.size(); leaf++)
        if (builder.leaf_count[leaf] > builder.leaf_count[best])
          best = leaf;
      for (int i = 0; i < builder.leaf_count[best]; i++)
        busy_keys.push_back(leaf_key(best, i));
      send_wait(0, busy_keys[0], 27);

      root = narrow_tree(6'h33, SLICE, 30, 4, 2);
      write_policy(28, make_policy(root, 1'b0, 3'd0, 8'b0000_0010, 8'h00));
      for (int n = 0; n < 320; n++) begin
        if (n % 5 < 3)
          u_lanes.send(n % LANES, busy_keys[$urandom_range(0, busy_keys.size() - 1)], 27);
        else
          u_lanes.send(n % LANES, builder.keys[$urandom_range(0, builder.keys.size() - 1)], 28);
      end
      settle();
    end
    set_axi(12, 40, 100, 0);
    check_counters();

    // Two inserts into one set in close cycles
    test_set_inserts();
  endtask

  // Walks across a flush, inserts into one set, lines kept in the miss queue

  // Root split at multiples of 2000_0000 over eight leaves, each key in the leaf of its bits [31:29]
  function automatic bit [25:0] eighths_tree(bit [31:0] keys[$], bit [31:0] values[$], output bit [25:0] leaves[8]);
    bit [63:0] entries[$];
    bit [25:0] root;
    node_t node;

    for (int j = 0; j < 8; j++)
      leaves[j] = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd7;
    for (int j = 1; j < 8; j++)
      node.keys[j - 1] = 32'h2000_0000 * j;
    for (int j = 0; j < 8; j++)
      node.pointers[j] = builder.pointer_to(leaves[j]);
    builder.put(root, node, 0);

    for (int j = 0; j < 8; j++) begin
      entries.delete();
      foreach (keys[i])
        if (int'(keys[i][31:29]) == j)
          entries.push_back({keys[i], values[i]});
      entries.sort();
      node = builder.empty_node(1'b0, 1'b1);
      node.count = 3'(entries.size());
      foreach (entries[n]) begin
        node.keys[n] = entries[n][63:32];
        node.pointers[n] = entries[n][31:0];
      end
      builder.put(leaves[j], node, 1);
    end
    return root;
  endfunction

  task automatic read_hits(int slice, output bit [31:0] hits);
    ahb_read(REG_COUNTERS + 12'(16 * slice + 4), hits);
  endtask

  // Send one probe alone, and check its resume level and the slice's count of probes that found a covering node
  task automatic send_counted(string what, int lane, bit [31:0] key, bit [4:0] region, int exact_resume,
                              int hits_expected);
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    read_hits(slice_of(key), hits_before);
    send_wait(lane, key, region, exact_resume);
    read_hits(slice_of(key), hits_after);
    $display("[%0t] %s: key %08h of region %0d answered %s at level %0d, hit counter of slice %0d up %0d", $realtime,
             what, key, region, status_name(scoreboard.last_status[lane]), scoreboard.last_resume[lane], slice_of(key),
             hits_after - hits_before);
    if (scoreboard.last_resume[lane] != exact_resume)
      fail($sformatf("%s: key %08h of region %0d resumed at level %0d, expected %0d", what, key, region,
                     scoreboard.last_resume[lane], exact_resume));
    if (hits_after - hits_before != 32'(hits_expected))
      fail($sformatf("%s: key %08h of region %0d moved the hit counter of slice %0d by %0d, expected %0d", what, key,
                     region, slice_of(key), hits_after - hits_before, hits_expected));
  endtask

  task automatic test_flush_walks();
    localparam int SLICE = 1;
    localparam bit [4:0] REGION = 5'd5;
    localparam bit [4:0] DEEP_REGION = 5'd6;
    bit [25:0] root;
    bit [25:0] low_leaf;
    bit [25:0] high_leaf;
    bit [25:0] new_leaf;
    bit [31:0] key;
    bit [31:0] other_key;
    node_t node;
    policy_t policy;
    walk_t walk;
    int set;
    int reads_before;

    $display("[%0t] flush_walks: a root beat held across a flush of a changed index", $realtime);
    set = $urandom_range(0, 63);
    key = tree_key(SLICE, set, REGION, 3'd7);
    key[31:28] = 4'($urandom_range(1, 3));
    other_key = tree_key(SLICE, set, REGION, 3'd7);
    other_key[31:30] = 2'b01;

    // Build a root split at 8000_0000, with the first key in the low leaf
    low_leaf = memory.allocate();
    high_leaf = memory.allocate();
    new_leaf = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b1);
    node.count = 3'd1;
    node.keys[0] = key;
    node.pointers[0] = 32'h111;
    builder.put(low_leaf, node, 1);
    node.keys[0] = 32'h8000_0000 | $urandom();
    node.pointers[0] = 32'h222;
    builder.put(high_leaf, node, 1);
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd1;
    node.keys[0] = 32'h8000_0000;
    node.pointers[0] = builder.pointer_to(low_leaf);
    node.pointers[1] = builder.pointer_to(high_leaf);
    builder.put(root, node, 0);
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'h02, 8'h00));
    flush();

    // Hold every beat, so that the root's read stays in flight
    u_axi0.withhold = 1'b1;
    u_axi1.withhold = 1'b1;
    u_lanes.send(0, key, REGION);
    while (reads_of(root) == 0)
      @(posedge clk);
    $display("[%0t] flush_walks: root of key %08h read, beat held", $realtime, key);

    // Move the split to 4000_0000 over a new leaf with the second key, and change the first key's value
    node = builder.empty_node(1'b0, 1'b1);
    node.count = 3'd1;
    node.keys[0] = other_key;
    node.pointers[0] = 32'h333;
    builder.put(new_leaf, node, 1);
    node.keys[0] = key;
    node.pointers[0] = 32'h444;
    memory.change(low_leaf, encode_node(node, 3'd1, 24'h0));
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd1;
    node.keys[0] = 32'h4000_0000;
    node.pointers[0] = builder.pointer_to(low_leaf);
    node.pointers[1] = builder.pointer_to(new_leaf);
    memory.change(root, encode_node(node, 3'd0, 24'h0));
    scoreboard.open_old_view();
    flush();

    // Return the old root after the flush
    $display("[%0t] flush_walks: flush done, beat released", $realtime);
    u_axi0.withhold = 1'b0;
    u_axi1.withhold = 1'b0;
    settle();
    memory.forget_old();
    $display("[%0t] flush_walks: key %08h answered %s at level %0d", $realtime, key,
             status_name(scoreboard.last_status[0]), scoreboard.last_resume[0]);

    // Probe the second key, which lies in the low leaf's old range but now leads to the new leaf
    send_wait(1, other_key, REGION, 0);
    $display("[%0t] flush_walks: key %08h answered %s at level %0d", $realtime, other_key,
             status_name(scoreboard.last_status[1]), scoreboard.last_resume[1]);
    if (scoreboard.last_status[1] != STATUS_FOUND || scoreboard.last_resume[1] != 0)
      fail($sformatf("flush_walks: key %08h answered %s at level %0d, expected found 00000333 at level 0",
                     other_key, status_name(scoreboard.last_status[1]), scoreboard.last_resume[1]));

    // Flush while a four-level walk has reads in flight, then probe its key again
    set_axi(40, 40, 100, 0);
    root = random_tree(4, 60, 3, 3);
    policy = make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00);
    write_policy(DEEP_REGION, policy);
    for (int round = 0; round < 2; round++) begin
      flush();
      key = builder.keys[$urandom_range(0, builder.keys.size() - 1)];
      walk = model.walk(policy, key, 1'b0, 7);
      $display("[%0t] flush_walks: four-level walk of key %08h, flush at its read of level %0d", $realtime, key,
               round);
      reads_before = reads_of(walk.path[round].line);
      u_lanes.send(2, key, DEEP_REGION);
      while (reads_of(walk.path[round].line) == reads_before)
        @(posedge clk);
      flush();
      settle();
      send_wait(3, key, DEEP_REGION, 0);
      $display("[%0t] flush_walks: key %08h probed again resumed at level %0d", $realtime, key,
               scoreboard.last_resume[3]);
      if (scoreboard.last_resume[3] != 0)
        fail($sformatf("flush_walks: key %08h resumed at level %0d after a flush during its walk, expected 0",
                       key, scoreboard.last_resume[3]));
    end
    set_axi(12, 40, 100, 0);
    flush_at_fill_steps();
    check_counters();
  endtask

  // Flush while the walks that shared a root read step to their leaves
  task automatic flush_at_fill_steps();
    localparam int SLICE = 0;
    localparam bit [4:0] REGION = 5'd8;
    bit [25:0] root;
    bit [25:0] leaves[8];
    bit [31:0] keys[$];
    bit [31:0] values[$];
    bit [31:0] hits_before;
    bit [31:0] hits_after;

    // One key in each eighth, so that every walk fetches a leaf of its own
    for (int n = 0; n < 8; n++) begin
      keys.push_back(tree_key(SLICE, $urandom_range(0, 63), REGION, 3'd7));
      keys[n][31:29] = 3'(n);
      values.push_back($urandom());
    end
    root = eighths_tree(keys, values, leaves);
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'h03, 8'h00));
    flush();
    $display("[%0t] flush_walks: eight walks of slice %0d share a root read, flush as its beat returns", $realtime,
             SLICE);

    // Hold the root's beat while the walks join its read
    set_axi(8, 8, 100, 0);
    u_axi0.withhold = 1'b1;
    u_axi1.withhold = 1'b1;
    foreach (keys[n])
      u_lanes.send(n, keys[n], REGION);
    while (reads_of(root) == 0)
      @(posedge clk);
    clocks(40);

    // Release the beat as the flush write's address phase is driven. The flush then begins 6 or 7 cycles
    // after the beat reaches the slice, whatever the phase of hclk, which puts it among the eight leaf
    // steps in both revisions.
    scoreboard.begin_flush();
    fork
      ahb_write(REG_CONTROL, 32'h1);
      begin
        wait (ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b1 && ahb_haddr === REG_CONTROL);
        @(negedge clk);
        u_axi0.withhold = 1'b0;
        u_axi1.withhold = 1'b0;
      end
    join
    wait_clear();
    @(negedge clk);
    scoreboard.end_flush();
    settle();

    // Probe every key again without inserts: none may find a leaf
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'h00, 8'h00));
    read_hits(SLICE, hits_before);
    foreach (keys[n])
      u_lanes.send(n, keys[n], REGION, 0);
    settle();
    read_hits(SLICE, hits_after);
    $display("[%0t] flush_walks: the eight keys probed again, hit counter of slice %0d up %0d", $realtime, SLICE,
             hits_after - hits_before);
    if (hits_after != hits_before)
      fail($sformatf("flush_walks: %0d keys found a leaf that a walk from before the flush inserted",
                     hits_after - hits_before));
    set_axi(12, 40, 100, 0);
  endtask

  task automatic test_set_inserts();
    localparam bit [4:0] REGION = 5'd7;
    localparam int ROUNDS = 4;
    bit [25:0] root;
    bit [25:0] leaves[8];
    bit [31:0] keys[$];
    bit [31:0] values[$];
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    string what;
    int slice;
    int set;
    int reads_before;

    // Reads return 8 cycles after their address, so that both leaves land close together
    set_axi(8, 8, 100, 0);
    for (int round = 0; round < ROUNDS; round++) begin
      // Use a set that no earlier round touched, so that its replacement state is still the one after reset
      slice = round < 2 ? 2 : 5;
      set = 9 + 13 * round;
      keys.delete();
      values.delete();
      for (int n = 0; n < 4; n++) begin
        keys.push_back(tree_key(slice, set, REGION, 3'd7));
        keys[n][31:29] = n == 0 ? 3'd7 : 3'(n - 1);
        values.push_back($urandom());
      end
      root = eighths_tree(keys, values, leaves);
      $display("[%0t] set_inserts: round %0d, slice %0d set %0d, two leaves %s", $realtime, round, slice, set,
               round % 2 == 0 ? "sent in one cycle on lanes 0 and 1" : "sent back to back on lane 0");

      // Cache the root alone
      write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'h01, 8'h00));
      flush();
      send_wait(0, keys[0], REGION, 0);

      // Insert leaves 0 and 1 from the cached root, two walks a cycle apart
      write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'h02, 8'h00));
      read_hits(slice, hits_before);
      u_lanes.send(0, keys[1], REGION, 0);
      u_lanes.send(round % 2 == 0 ? 1 : 0, keys[2], REGION, 0);
      settle();
      read_hits(slice, hits_after);
      if (hits_after - hits_before != 2)
        fail($sformatf("set_inserts: round %0d, %0d of two walks resumed at the cached root", round,
                       hits_after - hits_before));

      // Check that the set holds the root and both leaves
      write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'h00, 8'h00));
      reads_before = reads_of(root);
      what = $sformatf("set_inserts: round %0d", round);
      send_counted(what, 0, keys[1], REGION, 1, 1);
      send_counted(what, 0, keys[2], REGION, 1, 1);
      send_counted(what, 0, keys[3], REGION, 0, 1);
      if (reads_of(root) != reads_before)
        fail($sformatf("set_inserts: round %0d, the root was read again from memory after two inserts into its set",
                       round));
    end
    set_axi(12, 40, 100, 0);
    check_counters();
  endtask

  task automatic test_kept_line();
    localparam int SLICE = 4;
    localparam bit [4:0] ROOT_REGION = 5'd10;
    localparam bit [4:0] RANGE_REGION = 5'd11;
    localparam bit [4:0] FIRST_REGION = 5'd12;
    localparam bit [4:0] SHARING_REGION = 5'd13;
    localparam bit [31:0] LOW_KEY = 32'hE074_C37C;
    localparam bit [31:0] HIGH_KEY = 32'hFA6A_77FC;
    bit [25:0] root;
    bit [25:0] leaves[8];
    bit [31:0] keys[$];
    bit [31:0] values[$];
    bit [31:0] key;
    policy_t policy;
    int first_set;
    int second_set;

    // Keep the root in the miss queue, then take it from a walk of another set
    first_set = $urandom_range(0, 63);
    second_set = (first_set + $urandom_range(1, 63)) % 64;
    keys.delete();
    for (int n = 0; n < 3; n++) begin
      keys.push_back(tree_key(SLICE, n == 0 ? first_set : second_set, ROOT_REGION, 3'd7));
      keys[n][31:29] = 3'(2 * n + 1);
      values.push_back($urandom());
    end
    root = eighths_tree(keys, values, leaves);
    $display("[%0t] kept_line: root kept from slice %0d set %0d, taken by a walk of set %0d", $realtime, SLICE,
             first_set, second_set);
    write_policy(ROOT_REGION, make_policy(root, 1'b0, 3'd7, 8'h01, 8'h00));
    flush();
    send_counted("kept_line: root", 0, keys[0], ROOT_REGION, 0, 0);
    send_counted("kept_line: root", 1, keys[1], ROOT_REGION, 0, 0);
    $display("[%0t] kept_line: root read %0d times", $realtime, reads_of(root));
    send_counted("kept_line: root", 2, keys[2], ROOT_REGION, 0, 1);

    // Cache leaf 7 up to the lower key, then take its kept line for the higher key
    $display("[%0t] kept_line: last leaf cached as [e0000000, %08h], taken for %08h, slice %0d set %0d", $realtime,
             LOW_KEY, HIGH_KEY, slice_of(HIGH_KEY), set_of(HIGH_KEY, 3'd7, RANGE_REGION));
    keys = {LOW_KEY, HIGH_KEY};
    values = {$urandom(), $urandom()};
    root = eighths_tree(keys, values, leaves);
    write_policy(RANGE_REGION, make_policy(root, 1'b0, 3'd7, 8'h02, 8'h00));
    flush();
    send_counted("kept_line: range", 0, LOW_KEY, RANGE_REGION, 0, 0);
    send_counted("kept_line: range", 1, LOW_KEY, RANGE_REGION, 1, 1);
    send_counted("kept_line: range", 2, HIGH_KEY, RANGE_REGION, 0, 0);
    send_counted("kept_line: range", 3, HIGH_KEY, RANGE_REGION, 1, 1);

    // Share one index between two regions, the second taking the leaf that the first keeps
    key = tree_key(SLICE, $urandom_range(0, 63), FIRST_REGION, 3'd7);
    $display("[%0t] kept_line: regions %0d and %0d share one index, key %08h", $realtime, FIRST_REGION,
             SHARING_REGION, key);
    keys = {key};
    values = {$urandom()};
    root = eighths_tree(keys, values, leaves);
    policy = make_policy(root, 1'b0, 3'd7, 8'h02, 8'h00);
    write_policy(FIRST_REGION, policy);
    write_policy(SHARING_REGION, policy);
    flush();
    send_counted("kept_line: shared index", 0, key, FIRST_REGION, 0, 0);
    send_counted("kept_line: shared index", 1, key, SHARING_REGION, 0, 0);
    send_counted("kept_line: shared index", 2, key, SHARING_REGION, 1, 1);
    check_counters();
  endtask

  // Core reset alone

  task automatic rewrite_policies(bit [4:0] regions[$], policy_t values[$]);
    wait_clear();
    foreach (regions[i])
      write_policy(regions[i], values[i]);
  endtask

  // Present requests on every lane so that one is waiting when the reset ends
  task automatic present_through_reset();
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < 8; n++)
        u_lanes.send(lane, $urandom(), 5'($urandom_range(0, 31)), 0);
  endtask

  // Requests waiting at the end of the reset are accepted within a few cycles
  task automatic check_first_accepts(longint unsigned release_cycle, bit waiting[LANES]);
    string cycles;
    cycles = "";
    for (int lane = 0; lane < LANES; lane++)
      if (waiting[lane] && u_lanes.accepted_since_mark[lane])
        cycles = {cycles, $sformatf(" %0d", u_lanes.first_accept_since_mark[lane] - release_cycle)};
    $display("[%0t] core reset: first accepts, cycles after the reset ended:%s", $realtime, cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      if (waiting[lane] && (!u_lanes.accepted_since_mark[lane]
                            || u_lanes.first_accept_since_mark[lane] > release_cycle + 6))
        fail($sformatf("lane %0d: the request waiting at the end of the core reset was not accepted within 6 cycles",
                       lane));
    end
  endtask

  task automatic release_core_reset(int cycles, output longint unsigned release_cycle, output bit waiting[LANES]);
    core_reset_pulse(cycles);
    release_cycle = clk_cycle;
    u_lanes.mark();
    for (int lane = 0; lane < LANES; lane++)
      waiting[lane] = u_lanes.presented[lane] != null;
  endtask

  // Power-up reset that joins a core reset and cuts a POLICY_HI write whose request reached the core
  // domain during the core reset. The AHB reset drops the request only at the first hclk edge after
  // rst_n is first sampled high, so the request synchronizer still holds it in the first cycle after
  // the core reset. The write must have no effect there, and the region stays unwritten.
  task automatic power_up_joins_core_reset(int region, policy_t value, bit [31:0] keys[$]);
    realtime clk_edge;
    realtime cut_edge;
    realtime sampled_edge;
    realtime release_delay;
    real offset;
    bit [31:0] unused;
    bit error;
    int errors;

    $display("[%0t] core reset: joined by the AHB reset during a POLICY_HI write of region %0d", $realtime, region);
    wait_quiet();
    wait_clear();

    // Stage the low word, which the cut write would commit
    ahb_write(REG_POLICY + 12'(8 * region), value[31:0]);

    // Assert the core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    scoreboard.core_reset();
    u_axi0.core_reset();
    u_axi1.core_reset();
    clocks(8);
    clk_edge = $realtime;

    // Choose the address phase so that the hclk edge that takes the AHB reset lies well inside a clk cycle
    do begin
      @(negedge hclk);
      cut_edge = $realtime + 2.5 * hclk_period_ns;
      offset = cut_edge - clk_edge - period_ns * $floor((cut_edge - clk_edge) / period_ns);
    end while (offset < 0.25 * period_ns || offset > 0.75 * period_ns);
    sampled_edge = cut_edge - offset;

    // Drive the write, pull hresetn after its request rose, and release rst_n half a cycle before sampled_edge
    fork
      u_ahb.transfer(1'b1, REG_POLICY + 12'(8 * region + 4), {18'($urandom()), value[45:32]}, 3'd2, unused, error,
                     1'b1);
      begin
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
        u_axi0.power_up();
        u_axi1.power_up();
        release_delay = sampled_edge - 0.5 * period_ns - $realtime;
        if (release_delay <= 0.0)
          fatal($sformatf("core reset: no time between hresetn falling and rst_n rising (%0.3f ns)", release_delay));
        #(release_delay);
        rst_n = 1'b1;
        core_release_time = $realtime;
        scoreboard.tag_clear_end = clk_cycle + 64;
        $display("[%0t] core reset: rst_n released, sampled at %0.3f ns, hclk edge with hresetn low at %0.3f ns",
                 $realtime, sampled_edge, cut_edge);
      end
    join
    if (!u_ahb.aborted)
      fail("core reset: the POLICY_HI write ended before the AHB reset cut it");

    // Hold the AHB reset, then release it just after an hclk edge
    repeat (5) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_clear();

    // Every probe to the region must find no policy
    errors = scoreboard.status_count[STATUS_ERROR];
    for (int n = 0; n < 16; n++)
      u_lanes.send(n % LANES, keys[$urandom_range(0, keys.size() - 1)], 5'(region));
    settle();
    errors = scoreboard.status_count[STATUS_ERROR] - errors;
    $display("[%0t] core reset: %0d of 16 probes to region %0d answered with status error after the cut write",
             $realtime, errors, region);
    if (errors != 16)
      fail($sformatf("core reset: %0d of 16 probes to region %0d found a policy, so the cut POLICY_HI write took effect",
                     16 - errors, region));
  endtask

  task automatic test_core_reset();
    bit [31:0] keys[$];
    bit [31:0] hash_keys[$];
    bit [4:0] key_regions[$];
    bit [4:0] regions[$];
    policy_t values[$];
    bit [25:0] root;
    bit [25:0] slow_line;
    bit [31:0] data;
    bit error;
    longint unsigned release_cycle;
    bit waiting[LANES];

    root = random_tree(3, 120, 4, 6);
    regions.push_back(21);
    values.push_back(make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
    foreach (builder.keys[i]) begin
      keys.push_back(builder.keys[i]);
      key_regions.push_back(21);
    end
    builder.random_keys(100, 32'h0, 32'hFFFF_FFFF, hash_keys);
    root = builder.build_hash(hash_keys, 2, 5, 2, 8);
    regions.push_back(22);
    values.push_back(make_policy(root, 1'b1, 3'd6, 8'hFF, 8'h00));
    foreach (builder.keys[i]) begin
      keys.push_back(builder.keys[i]);
      key_regions.push_back(22);
    end
    rewrite_policies(regions, values);

    // Reads on both ports before the first reset, so that the epoch is known
    foreach (keys[i])
      u_lanes.send(i % LANES, keys[i], key_regions[i]);
    settle();

    for (int cycle = 0; cycle < 3; cycle++) begin
      $display("[%0t] core reset: mid-traffic, round %0d", $realtime, cycle);
      // Fresh tree so that walks miss; hold AR on port 0, delay reads on port 1
      root = random_tree(3, 120, 4, 6);
      regions.push_back(23);
      values.push_back(make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
      write_policy(23, values[values.size() - 1]);
      u_axi0.hold_arready = 1'b1;
      u_axi1.latency_min = 200;
      u_axi1.latency_max = 400;
      for (int n = 0; n < 48; n++)
        u_lanes.send(n % LANES, builder.keys[$urandom_range(0, builder.keys.size() - 1)], 23);
      while (!(axi0_arvalid === 1'b1 && u_axi1.outstanding() > 2))
        @(posedge clk);
      clocks($urandom_range(0, 20));
      present_through_reset();
      release_core_reset(cycle == 2 ? 80 : 10, release_cycle, waiting);
      void'(regions.pop_back());
      void'(values.pop_back());
      clocks(8);
      check_first_accepts(release_cycle, waiting);
      u_axi0.hold_arready = 1'b0;
      u_axi1.latency_min = 12;
      u_axi1.latency_max = 40;
      rewrite_policies(regions, values);
      for (int n = 0; n < 64; n++) begin
        int pick;
        pick = $urandom_range(0, keys.size() - 1);
        u_lanes.send(n % LANES, keys[pick], key_regions[pick]);
      end
      settle();
      if (u_axi0.old_outstanding != 0 || u_axi1.old_outstanding != 0)
        fail("core reset: reads from before the reset never returned");
      check_counters();
    end

    // Two resets during one outstanding read
    $display("[%0t] core reset: two resets during one read", $realtime);
    root = random_tree(2, 30, 4, 8);
    write_policy(24, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
    slow_line = builder.leaf_line[0];
    u_axi0.extra_delay[slow_line] = 1500;
    u_axi1.extra_delay[slow_line] = 1500;
    u_axi0.extra_delay[root] = 1500;
    u_axi1.extra_delay[root] = 1500;
    u_lanes.send(0, leaf_key(0, 0), 24);
    while (reads_of(root) == 0)
      @(posedge clk);
    clocks(20);
    core_reset_pulse(12);
    clocks(40);
    present_through_reset();
    release_core_reset(12, release_cycle, waiting);
    clocks(8);
    check_first_accepts(release_cycle, waiting);
    rewrite_policies(regions, values);
    for (int n = 0; n < 64; n++) begin
      int pick;
      pick = $urandom_range(0, keys.size() - 1);
      u_lanes.send(n % LANES, keys[pick], key_regions[pick]);
    end
    settle();
    u_axi0.extra_delay.delete();
    u_axi1.extra_delay.delete();

    // AHB access during a long core reset
    $display("[%0t] core reset: AHB access during the reset", $realtime);
    fork
      core_reset_pulse(100);
      begin
        clocks(30);
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, data, error);
        if (!error)
          fail("core reset: an AHB read during the core reset got an OKAY response");
        ahb_transfer(1'b1, REG_POLICY + 12'(8 * 21 + 4), 32'h0, 3'd2, data, error);
        if (!error)
          fail("core reset: an AHB write during the core reset got an OKAY response");
      end
    join
    rewrite_policies(regions, values);
    for (int n = 0; n < 32; n++) begin
      int pick;
      pick = $urandom_range(0, keys.size() - 1);
      u_lanes.send(n % LANES, keys[pick], key_regions[pick]);
    end
    settle();
    check_counters();

    // Power-up reset over a core reset, with a write in flight
    power_up_joins_core_reset(27, values[0], keys);
    rewrite_policies(regions, values);
    for (int n = 0; n < 32; n++) begin
      int pick;
      pick = $urandom_range(0, keys.size() - 1);
      u_lanes.send(n % LANES, keys[pick], key_regions[pick]);
    end
    settle();
    check_counters();
  endtask

  // AHB reset alone

  task automatic test_ahb_reset();
    bit [31:0] keys[$];
    bit [31:0] hash_keys[$];
    bit [4:0] regions[$];
    bit [25:0] root;
    bit [31:0] data;
    bit error;
    policy_t value;

    root = random_tree(3, 100, 5, 6);
    write_policy(24, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
    foreach (builder.keys[i]) begin
      keys.push_back(builder.keys[i]);
      regions.push_back(24);
    end
    builder.random_keys(80, 32'h0, 32'hFFFF_FFFF, hash_keys);
    root = builder.build_hash(hash_keys, 1, 6, 2, 8);
    write_policy(25, make_policy(root, 1'b1, 3'd7, 8'hFF, 8'h00));
    foreach (builder.keys[i]) begin
      keys.push_back(builder.keys[i]);
      regions.push_back(25);
    end

    traffic_on = 1'b1;
    fork
      background_traffic(keys, regions, 70, 20);
    join_none

    for (int round = 0; round < 6; round++) begin
      $display("[%0t] AHB reset: round %0d", $realtime, round);
      clocks(100);

      // A transfer in progress when the reset arrives
      fork
        begin
          case (round % 3)
            0: ahb_transfer(1'b1, REG_POLICY + 12'(8 * 30 + 4), $urandom(), 3'd2, data, error);
            1: ahb_transfer(1'b0, REG_COUNTERS + 12'(4 * $urandom_range(0, 31)), 32'h0, 3'd2, data, error);
            default: ahb_transfer(1'b0, REG_CONTROL, 32'h0, 3'd2, data, error);
          endcase
        end
        begin
          repeat ($urandom_range(1, 3)) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b0;
        end
      join
      repeat (5) @(posedge hclk);

      // A transfer in the first cycle after the reset ends
      @(negedge hclk);
      hresetn = 1'b1;
      fork
        begin
          if (round % 2 == 0)
            u_ahb.transfer(1'b0, REG_ID, 32'h0, 3'd2, data, error, 1'b1);
          else
            u_ahb.transfer(1'b0, REG_POLICY + 12'(8 * 24), 32'h0, 3'd2, data, error, 1'b1);
        end
        begin
          @(posedge hclk);
          if (ahb_hreadyout !== 1'b1)
            fail("AHB reset: HREADYOUT low in the first cycle after the reset");
        end
      join
      if (error)
        fail("AHB reset: the transfer in the first cycle after the reset got an ERROR response");
      else if (round % 2 == 0 && data !== ID_VALUE)
        fail($sformatf("AHB reset: first read after the reset returned %08h", data));
      else if (round % 2 == 1 && data !== model.policy[24][31:0])
        fail($sformatf("AHB reset: first policy read after the reset returned %08h", data));

      // The interrupted policy write is settled by writing the policy again
      value = make_policy(26'($urandom()), 1'b0, 3'($urandom()), 8'($urandom()), 8'($urandom()));
      write_policy(30, value, 1'b1);
    end
    traffic_on = 1'b0;
    settle();
    check_counters();
  endtask

  // Lane response back-pressure

  task automatic test_backpressure();
    bit [31:0] keys[$];
    bit [4:0] regions[$];
    bit [25:0] root;
    int lane;

    root = random_tree(3, 120, 5, 6);
    write_policy(26, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
    foreach (builder.keys[i]) begin
      keys.push_back(builder.keys[i]);
      regions.push_back(26);
    end
    root = random_tree(2, 40, 7, 8);
    write_policy(27, make_policy(root, 1'b0, 3'd5, 8'b0000_0010, 8'h00));
    foreach (builder.keys[i]) begin
      keys.push_back(builder.keys[i]);
      regions.push_back(27);
    end

    set_axi(4, 60, 60, 20);
    u_lanes.ready_percent = 30;
    for (int n = 0; n < 1600; n++) begin
      int pick;
      pick = $urandom_range(0, keys.size() - 1);
      u_lanes.send($urandom_range(0, LANES - 1), keys[pick], regions[pick], -1, 20000);
    end

    // One lane at a time refuses responses for a while
    for (int round = 0; round < 8; round++) begin
      lane = $urandom_range(0, LANES - 1);
      $display("[%0t] back-pressure: lane %0d stalls", $realtime, lane);
      u_lanes.ready_stall[lane] = 1'b1;
      clocks(250);
      u_lanes.ready_stall[lane] = 1'b0;
      clocks(50);
    end
    for (int lane_index = 0; lane_index < LANES; lane_index++)
      u_lanes.ready_stall[lane_index] = 1'b1;
    clocks(300);
    for (int lane_index = 0; lane_index < LANES; lane_index++)
      u_lanes.ready_stall[lane_index] = 1'b0;
    u_lanes.ready_percent = 100;
    settle();
    check_counters();
  endtask

  // Random mixed traffic

  task automatic test_random();
    bit [31:0] keys[$];
    bit [4:0] key_regions[$];
    bit [4:0] regions[$];
    bit [25:0] roots[$];
    bit kinds[$];
    bit [31:0] region_keys[$];
    bit [25:0] root;
    int levels;
    int max_leaf;
    int fanout;
    int count;
    int pick;
    bit errors;
    policy_t value;

    errors = seed % 2 == 0;
    for (int r = 0; r < 6; r++) begin
      bit [4:0] region;
      region = 5'(r * 5 + 1);
      if (r < 4) begin
        levels = $urandom_range(1, 7);
        max_leaf = $urandom_range(1, 7);
        fanout = $urandom_range(2, 8);
        count = max_leaf;
        for (int l = 1; l < levels && count < 80; l++)
          count *= fanout;
        if (count > 80)
          count = 80;
        count = $urandom_range((count + 1) / 2, count);
        builder.random_keys(count, 32'h0, 32'hFFFF_FFFF, region_keys);
        root = builder.build_tree(region_keys, levels, max_leaf, fanout);
        kinds.push_back(1'b0);
      end else begin
        int entries;
        int chain;
        builder.random_keys($urandom_range(20, 80), 32'h0, 32'hFFFF_FFFF, region_keys);
        entries = $urandom_range(2, 7);
        chain = $urandom_range(1, 3);
        levels = (region_keys.size() + 7) / 8 + 1 <= entries * chain && $urandom_range(0, 1) ? 1 : 2;
        root = builder.build_hash(region_keys, levels, entries, chain, 8);
        kinds.push_back(1'b1);
      end
      $display("[%0t] random: region %0d, %s, %0d keys, %0d levels", $realtime, region,
               r < 4 ? "tree" : "hash", builder.keys.size(), levels);
      foreach (builder.keys[i]) begin
        keys.push_back(builder.keys[i]);
        key_regions.push_back(region);
      end
      regions.push_back(region);
      roots.push_back(root);
      value = make_policy(root, kinds[r], 3'($urandom_range(kinds[r] ? 4 : 0, 7)), 8'($urandom()),
                          $urandom_range(0, 2) == 0 ? 8'(1 << $urandom_range(0, 7)) : 8'h00);
      write_policy(region, value);
      if (errors && builder.keys.size() > 4)
        memory.set_error(builder.leaf_line.size() > 1 && r < 4 ?
                         builder.leaf_line[$urandom_range(0, builder.leaf_line.size() - 1)] : root,
                         $urandom_range(1, 3));
    end
    if (errors) begin
      u_axi0.error_percent = 2;
      u_axi1.error_percent = 2;
    end
    set_axi(4, 80, 70, 10);
    u_lanes.valid_percent = 80;
    u_lanes.ready_percent = 85;

    for (int phase = 0; phase < 4; phase++) begin
      $display("[%0t] random: phase %0d", $realtime, phase);
      for (int n = 0; n < 600; n++) begin
        pick = $urandom_range(0, keys.size() - 1);
        if ($urandom_range(1, 100) <= 5)
          u_lanes.send($urandom_range(0, LANES - 1), $urandom(), 5'($urandom_range(0, 31)), -1, 20000);
        else
          u_lanes.send($urandom_range(0, LANES - 1), $urandom_range(1, 100) <= 25 ? $urandom() : keys[pick],
                       key_regions[pick], -1, 20000);
      end
      clocks(400);
      case (phase)
        0: begin
          pick = $urandom_range(0, regions.size() - 1);
          value = model.policy[regions[pick]];
          value.insert = 8'($urandom());
          value.bypass = 8'($urandom()) & 8'($urandom());
          write_policy(regions[pick], value);
        end
        1: flush();
        default: begin
          pick = $urandom_range(0, regions.size() - 1);
          value = model.policy[regions[pick]];
          value.insert = 8'hFF;
          value.bypass = 8'h00;
          value.offset = 3'($urandom_range(kinds[pick] ? 4 : 0, 7));
          write_policy(regions[pick], value);
        end
      endcase
    end
    settle();
    $display("[%0t] random: %0d found, %0d absent, %0d error, %0d depth", $realtime, scoreboard.status_count[0],
             scoreboard.status_count[1], scoreboard.status_count[2], scoreboard.status_count[3]);
    check_counters();
  endtask

  // Placement of lines: miss entries, victim ways and hash sets, in two passes of four slices

  // Slices of the pass that runs, two on each AXI port
  int placed_slices[4] = '{0, 3, 4, 7};

  // Reads issued by one slice since the last check
  function automatic void slice_reads(int slice, ref bit [25:0] lines[$], ref bit [6:0] ids[$]);
    lines.delete();
    ids.delete();
    if (slice < 4) begin
      foreach (u_axi0.recorded_id[i])
        if (int'(u_axi0.recorded_id[i][5:4]) == slice) begin
          lines.push_back(u_axi0.recorded_line[i]);
          ids.push_back(u_axi0.recorded_id[i]);
        end
    end else begin
      foreach (u_axi1.recorded_id[i])
        if (int'(u_axi1.recorded_id[i][5:4]) == slice - 4) begin
          lines.push_back(u_axi1.recorded_line[i]);
          ids.push_back(u_axi1.recorded_id[i]);
        end
    end
  endfunction

  // Every placed slice issued the reference's reads, in order, each from the reference's entry
  task automatic check_slice_reads(ixc_tb_placement reference, string what);
    bit [25:0] lines[$];
    bit [6:0] ids[$];
    string expected;
    string seen;
    foreach (placed_slices[i]) begin
      slice_reads(placed_slices[i], lines, ids);
      expected = "";
      seen = "";
      foreach (reference.read_line[r])
        expected = {expected, $sformatf(" %07h/%0d", reference.read_line[r], reference.read_entry[r])};
      foreach (lines[r])
        seen = {seen, $sformatf(" %07h/%0d", lines[r], ids[r][3:0])};
      if (seen != expected)
        fail($sformatf("%s: slice %0d read line/entry%s, expected%s", what, placed_slices[i],
                       seen == "" ? " nothing" : seen, expected == "" ? " nothing" : expected));
    end
    u_axi0.recorded_line.delete();
    u_axi0.recorded_id.delete();
    u_axi1.recorded_line.delete();
    u_axi1.recorded_id.delete();
  endtask

  // Leaf holding sorted keys, with random values
  function automatic node_t leaf_node(bit [31:0] sorted[$]);
    node_t node;
    node = builder.empty_node(1'b0, 1'b1);
    node.count = 3'(sorted.size());
    foreach (sorted[k]) begin
      node.keys[k] = sorted[k];
      node.pointers[k] = $urandom();
    end
    return node;
  endfunction

  // One set of each placed slice takes six leaves in turn, so that pseudo-LRU victims show in the resume levels
  task automatic placement_ways();
    localparam bit [4:0] REGION = 5'd1;
    localparam int SET = 45;
    ixc_tb_placement reference;
    bit [25:0] root;
    bit [25:0] leaf[6];
    bit [31:0] keys[4][6];
    bit [31:0] sorted[$];
    bit [25:0] lines[$];
    node_t node;
    int leaves[$];
    bit hit;

    $display("[%0t] placement: victim ways of one set", $realtime);
    reference = new();
    for (int j = 0; j < 6; j++)
      leaf[j] = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd5;
    for (int j = 0; j < 5; j++)
      node.keys[j] = 32'h2000_0000 * (j + 1);
    for (int j = 0; j < 6; j++)
      node.pointers[j] = builder.pointer_to(leaf[j]);
    builder.put(root, node, 0);
    for (int j = 0; j < 6; j++) begin
      sorted.delete();
      foreach (placed_slices[i]) begin
        keys[i][j] = tree_key(placed_slices[i], SET, REGION, 3'd7);
        keys[i][j][31:29] = 3'(j);
        sorted.push_back(keys[i][j]);
      end
      sorted.sort();
      builder.put(leaf[j], leaf_node(sorted), 1);
    end
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'b0000_0010, 8'h00));

    // Four inserts, hits that reorder them, then replacements
    leaves = {0, 1, 2, 3, 2, 0, 4, 1, 3, 5, 0, 4, 2, 5, 1, 3};
    repeat (12)
      leaves.push_back($urandom_range(0, 5));
    foreach (leaves[n]) begin
      hit = reference.probe_hits(SET, leaves[n]);
      if (hit) begin
        reference.read_line.delete();
        reference.read_entry.delete();
      end else begin
        lines = {root, leaf[leaves[n]]};
        reference.walk(lines, SET, leaves[n], 1'b0);
      end
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][leaves[n]], REGION, hit ? 1 : 0);
      wait_quiet();
      clocks(10);
      check_slice_reads(reference, $sformatf("ways: probe %0d, of leaf %0d", n, leaves[n]));
    end
  endtask

  // Every set of each placed slice runs the same probes. The order makes each of a set's
  // three replacement bits decide a victim after inserts into either half, from any starting state.
  task automatic placement_sets();
    localparam int NODES = 5;
    localparam bit [4:0] REGIONS[8] = '{5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd24, 5'd25};
    ixc_tb_placement reference;
    bit [31:0] keys[4][64][NODES];
    bit [31:0] sorted[$];
    bit [25:0] root;
    bit [25:0] inner[5];
    bit [25:0] leaf;
    node_t node;
    int nodes[$];
    int exact;

    $display("[%0t] placement: victim ways of all 64 sets", $realtime);
    reference = new();

    // Per region, eight sets of five leaves under five inner nodes
    for (int group = 0; group < 8; group++) begin
      for (int k = 0; k < 5; k++)
        inner[k] = memory.allocate();
      root = memory.allocate();
      node = builder.empty_node(1'b0, 1'b0);
      node.count = 3'd4;
      for (int k = 0; k < 4; k++)
        node.keys[k] = 32'(8 * (k + 1)) << 26;
      for (int k = 0; k < 5; k++)
        node.pointers[k] = builder.pointer_to(inner[k]);
      builder.put(root, node, 0);
      for (int k = 0; k < 5; k++) begin
        node = builder.empty_node(1'b0, 1'b0);
        node.count = 3'd7;
        for (int m = 0; m < 7; m++)
          node.keys[m] = 32'(8 * k + m + 1) << 26;
        for (int m = 0; m < 8; m++) begin
          leaf = memory.allocate();
          node.pointers[m] = builder.pointer_to(leaf);
          sorted.delete();
          foreach (placed_slices[i]) begin
            bit [31:0] key;
            key = {6'(8 * k + m), 26'(tree_key(placed_slices[i], 8 * group + (8 * k + m) / NODES, REGIONS[group], 3'd7))};
            key[10:8] = key[10:8] ^ 3'(slice_of(key) ^ placed_slices[i]);
            keys[i][8 * group + (8 * k + m) / NODES][(8 * k + m) % NODES] = key;
            sorted.push_back(key);
          end
          sorted.sort();
          builder.put(leaf, leaf_node(sorted), 2);
        end
        builder.put(inner[k], node, 1);
      end
      write_policy(REGIONS[group], make_policy(root, 1'b0, 3'd7, 8'b0000_0100, 8'h00));
    end

    nodes = {3, 0, 4, 3, 2, 1, 4, 2};
    foreach (nodes[n]) begin
      for (int set = 0; set < 64; set++) begin
        if (reference.probe_hits(set, nodes[n])) begin
          exact = 2;
        end else begin
          exact = 0;
          reference.insert(set, nodes[n], -1, 1'b0);
        end
        foreach (placed_slices[i])
          u_lanes.send((set + 2 * i) % LANES, keys[i][set][nodes[n]], REGIONS[set / 8], exact);
      end
      settle();
    end
  endtask

  // Waiters of one root fill become ready together, and one of them chooses a victim while the
  // others name the root's way. A leaf cached before them must survive the choice.
  task automatic placement_wave();
    localparam bit [4:0] REGION = 5'd30;
    localparam int SET = 40;
    localparam int WAITERS = 23;
    bit [25:0] root;
    bit [25:0] leaf[3];
    bit [31:0] keys[4][3];
    bit [31:0] sorted[$];
    node_t node;

    $display("[%0t] placement: a victim chosen while %0d walks are ready on one set", $realtime, WAITERS);
    for (int j = 0; j < 3; j++)
      leaf[j] = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd2;
    node.keys[0] = 32'h4000_0000;
    node.keys[1] = 32'h8000_0000;
    for (int j = 0; j < 3; j++)
      node.pointers[j] = builder.pointer_to(leaf[j]);
    builder.put(root, node, 0);
    for (int j = 0; j < 3; j++) begin
      sorted.delete();
      foreach (placed_slices[i]) begin
        keys[i][j] = {2'(j), 30'(tree_key(placed_slices[i], SET, REGION, 3'd7))};
        sorted.push_back(keys[i][j]);
      end
      sorted.sort();
      builder.put(leaf[j], leaf_node(sorted), 1);
    end

    // Leaf 0 alone takes a way of the set, the root not cached
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'b0000_0010, 8'h00));
    foreach (placed_slices[i])
      u_lanes.send(2 * i, keys[i][0], REGION, 0);
    settle();

    // One walk to leaf 1 fetches the slow root, and the waiters to leaf 2 merge into its read
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'b0000_0011, 8'h00));
    u_axi0.extra_delay[root] = 300;
    u_axi1.extra_delay[root] = 300;
    foreach (placed_slices[i])
      u_lanes.send(2 * i, keys[i][1], REGION, 0);
    clocks(4);
    for (int n = 0; n < WAITERS; n++)
      foreach (placed_slices[i])
        u_lanes.send((4 * n + i) % LANES, keys[i][2], REGION, 0);
    settle();
    u_axi0.extra_delay.delete();
    u_axi1.extra_delay.delete();

    // The root's way was named and leaf 1's reserved, so leaf 2 took the pseudo-LRU way, not leaf 0's
    for (int j = 0; j < 3; j++)
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][j], REGION, 1);
    settle();
  endtask

  // Walks one at a time: leaves of sets of their own keep the lowest entries, then eight leaves of
  // one set displace each other, so that kept entries of the next numbers are freed by victims
  task automatic placement_displaced(int singles);
    localparam bit [4:0] REGION = 5'd1;
    localparam int LEAVES = 24;
    ixc_tb_placement reference;
    bit [25:0] root;
    bit [25:0] inner[3];
    bit [25:0] leaf[LEAVES];
    bit [31:0] keys[4][LEAVES];
    int sets[LEAVES];
    bit [31:0] sorted[$];
    bit [25:0] lines[$];
    node_t node;
    int pick;
    bit hit;

    $display("[%0t] placement: kept entries displaced by victims, above %0d kept", $realtime, singles);
    reference = new();
    for (int j = 0; j < LEAVES; j++)
      leaf[j] = memory.allocate();
    for (int k = 0; k < 3; k++)
      inner[k] = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd2;
    for (int k = 0; k < 2; k++)
      node.keys[k] = 32'(8 * (k + 1)) << 27;
    for (int k = 0; k < 3; k++)
      node.pointers[k] = builder.pointer_to(inner[k]);
    builder.put(root, node, 0);
    for (int k = 0; k < 3; k++) begin
      node = builder.empty_node(1'b0, 1'b0);
      node.count = 3'd7;
      for (int m = 0; m < 7; m++)
        node.keys[m] = 32'(8 * k + m + 1) << 27;
      for (int m = 0; m < 8; m++)
        node.pointers[m] = builder.pointer_to(leaf[8 * k + m]);
      builder.put(inner[k], node, 1);
    end

    // Leaves 0 to 7 share set 50, the others have a set each
    for (int j = 0; j < LEAVES; j++) begin
      sets[j] = j < 8 ? 50 : 12 + j;
      sorted.delete();
      foreach (placed_slices[i]) begin
        keys[i][j] = tree_key(placed_slices[i], sets[j], REGION, 3'd7);
        keys[i][j][31:27] = 5'(j);
        sorted.push_back(keys[i][j]);
      end
      sorted.sort();
      builder.put(leaf[j], leaf_node(sorted), 2);
    end
    write_policy(REGION, make_policy(root, 1'b0, 3'd7, 8'b0000_0100, 8'h00));

    for (int n = 0; n < singles + 16; n++) begin
      pick = n < singles ? 8 + n : (n - singles) % 8;
      hit = reference.probe_hits(sets[pick], pick);
      if (hit) begin
        reference.read_line.delete();
        reference.read_entry.delete();
      end else begin
        lines = {root, inner[pick / 8], leaf[pick]};
        reference.walk(lines, sets[pick], pick, 1'b0);
      end
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][pick], REGION, hit ? 2 : 0);
      wait_quiet();
      clocks(10);
      check_slice_reads(reference, $sformatf("displaced: probe %0d, of leaf %0d", n, pick));
    end
  endtask

  // Walks one at a time take the miss entries in the order of the specification; every other leaf fails first
  task automatic placement_entries();
    localparam int LEAVES = 32;
    ixc_tb_placement reference;
    bit [25:0] root;
    bit [25:0] inner[4];
    bit [25:0] leaf[LEAVES];
    bit [31:0] keys[4][LEAVES];
    bit [31:0] sorted[$];
    bit [25:0] lines[$];
    int kept_leaf[16];
    int kept_leaves[$];
    bit [25:0] parent;
    int position;
    node_t node;
    bit failed;

    $display("[%0t] placement: miss entries, region 0 with failing leaves", $realtime);
    for (int j = 0; j < LEAVES; j++)
      leaf[j] = memory.allocate();
    for (int i = 0; i < 4; i++)
      inner[i] = memory.allocate();
    root = memory.allocate();
    node = builder.empty_node(1'b0, 1'b0);
    node.count = 3'd3;
    for (int i = 0; i < 3; i++)
      node.keys[i] = 32'h4000_0000 * (i + 1);
    for (int i = 0; i < 4; i++)
      node.pointers[i] = builder.pointer_to(inner[i]);
    builder.put(root, node, 0);
    for (int i = 0; i < 4; i++) begin
      node = builder.empty_node(1'b0, 1'b0);
      node.count = 3'd7;
      for (int m = 0; m < 7; m++)
        node.keys[m] = 32'(8 * i + m + 1) << 27;
      for (int m = 0; m < 8; m++)
        node.pointers[m] = builder.pointer_to(leaf[8 * i + m]);
      builder.put(inner[i], node, 1);
    end

    // Leaf j holds one key of each placed slice, in set j of region 0
    for (int j = 0; j < LEAVES; j++) begin
      sorted.delete();
      foreach (placed_slices[i]) begin
        keys[i][j] = tree_key(placed_slices[i], j, 5'd0, 3'd7);
        keys[i][j][31:27] = 5'(j);
        sorted.push_back(keys[i][j]);
      end
      sorted.sort();
      builder.put(leaf[j], leaf_node(sorted), 2);
    end

    // Region 0: a failed leaf frees its entry, the next walk takes it again
    reference = new();
    write_policy(0, make_policy(root, 1'b0, 3'd7, 8'b0000_0100, 8'h00));
    for (int j = 0; j < LEAVES; j++) begin
      failed = j % 2 == 0;
      if (failed)
        memory.set_error(leaf[j], ixc_tb_memory::ERROR_SLVERR);
      lines = {root, inner[j / 8], leaf[j]};
      reference.walk(lines, j, j, failed);
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][j], 5'd0, 0);
      wait_quiet();
      clocks(10);
      check_slice_reads(reference, $sformatf("entries: walk %0d, region 0, leaf %0d%s", j, j, failed ? " failing" : ""));
    end

    // Every kept leaf resumes under its own region's tag
    for (int j = 1; j < LEAVES; j += 2)
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][j], 5'd0, 2);
    settle();
    reference.read_line.delete();
    reference.read_entry.delete();
    check_slice_reads(reference, "entries: leaves of region 0 again");
    for (int j = 0; j < LEAVES; j += 2)
      memory.set_error(leaf[j], ixc_tb_memory::ERROR_NONE);

    // Region 31 after a flush, every entry in turn
    $display("[%0t] placement: miss entries, region 31", $realtime);
    flush();
    reference.flush();
    write_policy(31, make_policy(root, 1'b0, 3'd7, 8'b0000_0100, 8'h00));
    for (int j = 0; j < 16; j++) begin
      lines = {root, inner[j / 8], leaf[j]};
      reference.walk(lines, j ^ 62, j, 1'b0);
      kept_leaf[reference.read_entry[2]] = j;
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][j], 5'd31, 0);
      wait_quiet();
      clocks(10);
      check_slice_reads(reference, $sformatf("entries: walk %0d, region 31, leaf %0d", j, j));
    end
    for (int j = 0; j < 16; j++)
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][j], 5'd31, 2);
    settle();
    reference.read_line.delete();
    reference.read_entry.delete();
    check_slice_reads(reference, "entries: leaves of region 31 again");

    // Root region 9 at each kept leaf in turn, so that its first step takes the leaf from the entry
    $display("[%0t] placement: miss entries, each kept leaf as the root of region 9", $realtime);
    for (int e = 0; e < 16; e++) begin
      if (!reference.kept[e])
        continue;
      write_policy(9, make_policy(leaf[kept_leaf[e]], 1'b0, 3'd7, 8'h00, 8'h00));
      foreach (placed_slices[i])
        u_lanes.send(2 * i, keys[i][kept_leaf[e]], 5'd9, 0);
      wait_quiet();
    end
    settle();
    check_slice_reads(reference, "entries: kept leaves as roots of region 9");

    // Reach every kept leaf through each pointer of a root that region 9 reads first
    $display("[%0t] placement: miss entries, each kept leaf under pointers 0 to 7 of a root of region 9", $realtime);
    kept_leaves.delete();
    for (int e = 0; e < 16; e++)
      if (reference.kept[e])
        kept_leaves.push_back(kept_leaf[e]);
    kept_leaves.sort();

    // The root's read must take a free entry, because a kept one would be displaced
    if (kept_leaves.size() == 16)
      fail("entries: every miss entry is kept, none is free for the root's read");

    // Slide a window of eight sorted kept leaves over the pointers of a new root each time
    for (int first = -7; first < kept_leaves.size(); first++) begin
      parent = memory.allocate();
      node = builder.empty_node(1'b0, 1'b0);
      node.count = 3'd7;
      for (int m = 0; m < 7; m++) begin
        position = first + m + 1;
        if (position <= 0)
          node.keys[m] = 32'h0;
        else if (position >= kept_leaves.size())
          node.keys[m] = 32'hFFFF_FFFF;
        else
          node.keys[m] = 32'(kept_leaves[position]) << 27;
      end
      for (int m = 0; m < 8; m++) begin
        position = first + m;
        if (position >= 0 && position < kept_leaves.size())
          node.pointers[m] = builder.pointer_to(leaf[kept_leaves[position]]);
      end
      builder.put(parent, node, 0);
      write_policy(9, make_policy(parent, 1'b0, 3'd7, 8'h00, 8'h00));

      // Probe one key under each pointer in turn; only the root is read
      reference.read_line.delete();
      reference.read_entry.delete();
      for (int m = 0; m < 8; m++) begin
        position = first + m;
        if (position < 0 || position >= kept_leaves.size())
          continue;
        reference.read_line.push_back(parent);
        reference.read_entry.push_back(reference.allocate(-1));
        foreach (placed_slices[i])
          u_lanes.send(2 * i, keys[i][kept_leaves[position]], 5'd9, 0);
        wait_quiet();
      end
      clocks(10);
      check_slice_reads(reference, $sformatf("entries: kept leaves %0d to %0d under pointers of a region 9 root",
                                             first < 0 ? 0 : first, first + 7 < kept_leaves.size() ? first + 7 : kept_leaves.size() - 1));
    end
  endtask

  // Chain heads cached at each hash offset resume keys whose low halves are all zeros and all ones
  task automatic placement_hash();
    bit [31:0] first_keys[$];
    bit [31:0] low_keys[$];
    bit [31:0] tail_keys[$];
    bit [4:0] regions[$];

    $display("[%0t] placement: hash sets at offsets 4 to 7", $realtime);
    foreach (placed_slices[i]) begin
      for (int offset = 4; offset < 8; offset++) begin
        bit [4:0] region;
        bit [15:0] bucket;
        bit [25:0] root;
        bit [25:0] left;
        bit [25:0] head;
        bit [25:0] tail;
        bit [25:0] right;
        bit [31:0] chain[3];
        node_t node;

        region = 5'(8 + 4 * i + offset - 4);
        do
          bucket = hash_bucket(placed_slices[i], 10 + 11 * (offset - 4), region, 3'(offset));
        while (bucket < 16'h0010 || bucket > 16'hFFEF);

        left = memory.allocate();
        head = memory.allocate();
        tail = memory.allocate();
        right = memory.allocate();
        root = memory.allocate();
        node = builder.empty_node(1'b0, 1'b0);
        node.count = 3'd2;
        node.keys[0] = {16'h0, bucket - 16'd5};
        node.keys[1] = {16'h0, bucket + 16'd7};
        node.pointers[0] = builder.pointer_to(left);
        node.pointers[1] = builder.pointer_to(head);
        node.pointers[2] = builder.pointer_to(right);
        builder.put(root, node, 0);

        // Head: a random key, then keys whose low halves are zeros and ones
        chain[0] = hash_key_in_bucket(bucket);
        chain[1] = {bucket, 16'h0000};
        chain[2] = {bucket ^ 16'hFFFF, 16'hFFFF};
        node = builder.empty_node(1'b1, 1'b1);
        node.count = 3'd3;
        for (int k = 0; k < 3; k++) begin
          node.keys[k] = chain[k];
          node.pointers[k] = $urandom();
        end
        node.pointers[7] = builder.pointer_to(tail);
        builder.put(head, node, 1);
        first_keys.push_back(chain[0]);
        low_keys.push_back(chain[1]);
        low_keys.push_back(chain[2]);
        regions.push_back(region);

        node = builder.empty_node(1'b1, 1'b0);
        node.count = 3'd1;
        node.keys[0] = hash_key_in_bucket(bucket);
        node.pointers[0] = $urandom();
        node.pointers[7] = 32'h0;
        builder.put(tail, node, 2);
        tail_keys.push_back(node.keys[0]);
        tail_keys.push_back(hash_key_in_bucket(bucket));

        node = builder.empty_node(1'b1, 1'b0);
        node.count = 3'd1;
        node.keys[0] = hash_key_in_bucket(bucket - 16'd9);
        node.pointers[0] = $urandom();
        node.pointers[7] = 32'h0;
        builder.put(left, node, 1);
        node.keys[0] = hash_key_in_bucket(bucket + 16'd9);
        builder.put(right, node, 1);
        write_policy(region, make_policy(root, 1'b1, 3'(offset), 8'hFF, 8'h00));
      end
    end

    foreach (first_keys[n])
      u_lanes.send(n % LANES, first_keys[n], regions[n], 0);
    settle();
    foreach (low_keys[n])
      u_lanes.send(n % LANES, low_keys[n], regions[n / 2], 1);
    settle();
    foreach (tail_keys[n])
      u_lanes.send(n % LANES, tail_keys[n], regions[n / 2], 1);
    settle();
  endtask

  // Four chain heads take the four ways of one set, then a chain node and a tree leaf behind two of
  // them are cached. Only the tree leaf may resume a walk, because the chain node is no chain head.
  task automatic placement_chains();
    localparam int SET = 27;
    ixc_tb_placement reference;
    bit [31:0] head_keys[4][4];
    bit [31:0] tail_keys[4][2][2];
    bit [15:0] buckets[$];
    bit [25:0] root;
    bit [25:0] head[4];
    bit [25:0] tail[2];
    node_t node;
    int exact;

    $display("[%0t] placement: chain heads in every way of a set, and nodes behind them", $realtime);
    reference = new();
    foreach (placed_slices[i]) begin
      bit [4:0] region;
      region = 5'(26 + i);

      // Four distinct buckets of the set, in ascending order
      buckets.delete();
      while (buckets.size() < 4) begin
        bit [15:0] bucket;
        bit fresh;
        bucket = hash_bucket(placed_slices[i], SET, region, 3'd7);
        fresh = bucket != 16'h0;
        foreach (buckets[n])
          if (buckets[n] == bucket)
            fresh = 1'b0;
        if (fresh)
          buckets.push_back(bucket);
      end
      buckets.sort();

      // Root: a directory of one head per bucket
      for (int b = 0; b < 4; b++)
        head[b] = memory.allocate();
      for (int t = 0; t < 2; t++)
        tail[t] = memory.allocate();
      root = memory.allocate();
      node = builder.empty_node(1'b0, 1'b0);
      node.count = 3'd3;
      for (int b = 1; b < 4; b++)
        node.keys[b - 1] = {16'h0, buckets[b]};
      for (int b = 0; b < 4; b++)
        node.pointers[b] = builder.pointer_to(head[b]);
      builder.put(root, node, 0);

      // Heads of buckets 0 and 2 lead on to a chain node and to a tree leaf
      for (int b = 0; b < 4; b++) begin
        head_keys[i][b] = hash_key_in_bucket(buckets[b]);
        node = builder.empty_node(1'b1, 1'b0);
        node.count = 3'd1;
        node.keys[0] = head_keys[i][b];
        node.pointers[0] = $urandom();
        node.pointers[7] = b % 2 == 0 ? builder.pointer_to(tail[b / 2]) : 32'h0;
        builder.put(head[b], node, 1);
      end
      for (int t = 0; t < 2; t++) begin
        do begin
          tail_keys[i][t][0] = hash_key_in_bucket(buckets[2 * t]);
          tail_keys[i][t][1] = hash_key_in_bucket(buckets[2 * t]);
        end while (tail_keys[i][t][0] == tail_keys[i][t][1] || tail_keys[i][t][0] == head_keys[i][2 * t]
                   || tail_keys[i][t][1] == head_keys[i][2 * t]);
        if (tail_keys[i][t][0] > tail_keys[i][t][1]) begin
          bit [31:0] lower;
          lower = tail_keys[i][t][1];
          tail_keys[i][t][1] = tail_keys[i][t][0];
          tail_keys[i][t][0] = lower;
        end
        node = builder.empty_node(t == 0 ? 1'b1 : 1'b0, t == 0 ? 1'b0 : 1'b1);
        node.count = 3'd2;
        for (int k = 0; k < 2; k++) begin
          node.keys[k] = tail_keys[i][t][k];
          node.pointers[k] = $urandom();
        end
        if (t == 0)
          node.pointers[7] = 32'h0;
        builder.put(tail[t], node, 2);
      end
      write_policy(region, make_policy(root, 1'b1, 3'd7, 8'b0000_0110, 8'h00));
    end

    // Heads one at a time, one in each way of the set, then a probe of each
    for (int b = 0; b < 4; b++) begin
      reference.insert(SET, b, -1, 1'b0);
      foreach (placed_slices[i])
        u_lanes.send(2 * i, head_keys[i][b], 5'(26 + i), 0);
      wait_quiet();
      clocks(10);
    end
    for (int b = 0; b < 4; b++) begin
      exact = reference.probe_hits(SET, b) ? 1 : 0;
      foreach (placed_slices[i])
        u_lanes.send(2 * i, head_keys[i][b], 5'(26 + i), exact);
      wait_quiet();
      clocks(10);
    end

    // Each node behind a head is fetched once, then probed again; only the cached tree leaf resumes
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 2; k++) begin
        if (t == 1 && reference.way_of(SET, 5) >= 0) begin
          exact = 2;
          void'(reference.probe_hits(SET, 5));
        end else begin
          exact = reference.probe_hits(SET, 2 * t) ? 1 : 0;
          if (exact == 0)
            reference.insert(SET, 2 * t, -1, 1'b0);
          if (reference.way_of(SET, 4 + t) < 0)
            reference.insert(SET, 4 + t, -1, 1'b0);
        end
        foreach (placed_slices[i])
          u_lanes.send(2 * i, tail_keys[i][t][k], 5'(26 + i), exact);
        wait_quiet();
        clocks(10);
      end
    end
  endtask

  // Chains of a head and three more chain nodes, each walked once and then probed again, which
  // must resume at the head. The first round gives the miss entries in turn to the nodes behind
  // the heads, and the second, which starts with a lone head, gives them the entries in between.
  task automatic placement_chain_entries();
    localparam int CHAINS = 6;
    bit [31:0] first_keys[4][2][CHAINS];
    bit [31:0] again_keys[4][2][CHAINS];
    bit [4:0] region;
    bit [25:0] root;
    bit [25:0] line[CHAINS][4];
    bit [15:0] buckets[$];
    node_t node;
    int chains;

    for (int round = 0; round < 2; round++) begin
      chains = round == 0 ? CHAINS : 5;
      $display("[%0t] placement: nodes behind chain heads take the miss entries, round %0d", $realtime, round);
      foreach (placed_slices[i]) begin
        region = 5'(16 + 4 * round + i);

        // A bucket in a set of its own for each chain, in ascending order
        buckets.delete();
        for (int c = 0; c < chains; c++) begin
          bit [15:0] bucket;
          do
            bucket = hash_bucket(placed_slices[i], 30 + 6 * round + c, region, 3'd7);
          while (bucket == 16'h0);
          buckets.push_back(bucket);
        end
        buckets.sort();

        // Directory, then per bucket a head and three chain nodes, the last holding the keys; in the
        // second round the first bucket has a head alone
        root = memory.allocate();
        node = builder.empty_node(1'b0, 1'b0);
        node.count = 3'(chains - 1);
        for (int c = 0; c < chains; c++) begin
          for (int n = 0; n < 4; n++)
            line[c][n] = memory.allocate();
          if (c > 0)
            node.keys[c - 1] = {16'h0, buckets[c]};
          node.pointers[c] = builder.pointer_to(line[c][0]);
        end
        builder.put(root, node, 0);
        for (int c = 0; c < chains; c++) begin
          do begin
            first_keys[i][round][c] = hash_key_in_bucket(buckets[c]);
            again_keys[i][round][c] = hash_key_in_bucket(buckets[c]);
          end while (first_keys[i][round][c] == again_keys[i][round][c]);
          for (int n = 0; n < 4; n++) begin
            node = builder.empty_node(1'b1, 1'b0);
            node.count = 3'd0;
            node.pointers[7] = 32'h0;
            if ((round == 1 && c == 0 && n == 0) || n == 3) begin
              node.count = 3'd2;
              node.keys[0] = first_keys[i][round][c];
              node.keys[1] = again_keys[i][round][c];
              node.pointers[0] = $urandom();
              node.pointers[1] = $urandom();
            end else begin
              node.pointers[7] = builder.pointer_to(line[c][n + 1]);
            end
            builder.put(line[c][n], node, n + 1);
          end
        end
        write_policy(region, make_policy(root, 1'b1, 3'd7, 8'b0001_1110, 8'h00));
      end

      // Each chain is walked and cached, then probed again
      for (int c = 0; c < chains; c++) begin
        foreach (placed_slices[i])
          u_lanes.send(2 * i, first_keys[i][round][c], 5'(16 + 4 * round + i), 0);
        wait_quiet();
        clocks(10);
        foreach (placed_slices[i])
          u_lanes.send(2 * i, again_keys[i][round][c], 5'(16 + 4 * round + i), 1);
        wait_quiet();
        clocks(10);
      end
      flush();
    end
  endtask

  task automatic test_placement();
    set_axi(1, 3, 100, 0);
    for (int pass = 0; pass < 2; pass++) begin
      placed_slices = pass == 0 ? '{0, 3, 4, 7} : '{1, 2, 5, 6};
      $display("[%0t] placement: pass %0d, slices %0d %0d %0d %0d", $realtime, pass, placed_slices[0],
               placed_slices[1], placed_slices[2], placed_slices[3]);
      placement_wave();
      flush();
      u_axi0.record_reads = 1'b1;
      u_axi1.record_reads = 1'b1;
      placement_ways();
      for (int singles = 0; singles < 16; singles += 4) begin
        flush();
        placement_displaced(singles);
      end
      u_axi0.record_reads = 1'b0;
      u_axi1.record_reads = 1'b0;
      flush();
      placement_sets();
      flush();
      u_axi0.record_reads = 1'b1;
      u_axi1.record_reads = 1'b1;
      placement_entries();
      u_axi0.record_reads = 1'b0;
      u_axi1.record_reads = 1'b0;
      flush();
      placement_hash();
      flush();
      placement_chains();
      flush();
      placement_chain_entries();
    end
    check_counters();

    // Inserts after a walk takes a kept line
    test_kept_line();
  endtask

  // Power-up from an arbitrary state

  // Take an AHB transfer whose address phase is sampled at the second rising edge after hresetn rose
  task automatic ahb_first_transfer(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] data,
                                    output bit error);
    @(posedge hclk);
    @(negedge hclk);
    ahb_started = 1'b1;
    u_ahb.transfer(write, address, write_data, 3'd2, data, error, 1'b1);
  endtask

  // Release the core pin and note the lanes that wait for the end of its reset
  task automatic release_power_up_core(ref bit waiting[LANES]);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    u_lanes.mark();
    for (int lane = 0; lane < LANES; lane++)
      waiting[lane] = u_lanes.presented[lane] != null;
  endtask

  task automatic test_power_up();
    string held;
    bit [31:0] data;
    bit error;
    bit waiting[LANES];
    string pin;
    string late;
    bit [31:0] keys[$];
    bit [25:0] root;

    if (!$value$plusargs("reset=%s", held))
      held = "both";
    if (held != "both" && held != "core" && held != "ahb")
      fatal($sformatf("power-up: +reset=%s is not both, core or ahb", held));
    pin = held == "both" ? "neither pin" : held == "core" ? "rst_n" : "hresetn";
    $display("[%0t] power-up: both pins low, %s held", $realtime, pin);

    u_lanes.checks_enabled = 1'b0;
    u_axi0.checks_enabled = 1'b0;
    u_axi1.checks_enabled = 1'b0;
    u_ahb.checks_enabled = 1'b0;
    power_checks = 1'b1;
    u_axi0.power_up();
    u_axi1.power_up();
    present_through_reset();
    repeat (6) @(posedge hclk);

    // Release the pins, the held one last
    case (held)
      "both": begin
        release_power_up_core(waiting);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      "core": begin
        @(negedge hclk);
        hresetn = 1'b1;
        $display("[%0t] power-up: hresetn released, rst_n held", $realtime);
        ahb_first_transfer(1'b0, REG_ID, 32'h0, data, error);
        if (!error)
          fail("power-up: the first AHB read after the AHB reset got OKAY with the core in reset");
        clocks(20);
        release_power_up_core(waiting);
      end
      default: begin
        release_power_up_core(waiting);
        $display("[%0t] power-up: rst_n released, hresetn held", $realtime);
        repeat (30) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    endcase
    $display("[%0t] power-up: pins high, %0d cycles checked so far", $realtime, power_check_cycles);

    // Access the AHB port in its first cycle
    if (held != "core") begin
      ahb_first_transfer(1'b0, REG_ID, 32'h0, data, error);
      if (error)
        fail("power-up: the first AHB read after both resets got an ERROR response");
      else if (data !== ID_VALUE)
        fail($sformatf("power-up: the first AHB read after both resets returned %08h", data));
    end

    // Take the waiting requests at the fourth edge at which rst_n is high. The lanes note an accept
    // with the cycle count of the edge before it, which is lanes_ready_edge.
    clocks(8);
    late = "";
    for (int lane = 0; lane < LANES; lane++)
      if (waiting[lane] && (!u_lanes.accepted_since_mark[lane]
                            || u_lanes.first_accept_since_mark[lane] != longint'(lanes_ready_edge)))
        late = {late, $sformatf(" lane %0d at %0d", lane, u_lanes.first_accept_since_mark[lane])};
    if (late != "")
      fail($sformatf("power-up: requests waiting at the end of the core reset not taken at %0d:%s",
                     lanes_ready_edge, late));
    u_lanes.checks_enabled = 1'b1;
    u_axi0.checks_enabled = 1'b1;
    u_axi1.checks_enabled = 1'b1;
    u_ahb.checks_enabled = 1'b1;
    wait_clear();
    expect_register(REG_ID, ID_VALUE, "identification");
    settle();
    $display("[%0t] power-up: reset ended at cycle %0d, lanes ready at %0d, %0d probes answered, %0d cycles checked",
             $realtime, core_reset_end, lanes_ready_edge, scoreboard.answered_total, power_check_cycles);
    power_checks = 1'b0;

    // Walk a fresh tree from the arbitrary start
    root = random_tree(3, 120, 4, 6);
    write_policy(9, make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00));
    keys = builder.keys;
    for (int n = 0; n < 240; n++)
      u_lanes.send(n % LANES, keys[$urandom_range(0, keys.size() - 1)], 9);
    settle();
    check_counters();
  endtask

  // Register map

  task automatic read_all_counters(output bit [31:0] values[SLICES][4]);
    for (int slice = 0; slice < SLICES; slice++)
      read_counters(slice, values[slice][0], values[slice][1], values[slice][2], values[slice][3]);
  endtask

  task automatic compare_counters(string when);
    bit [31:0] values[SLICES][4];
    read_all_counters(values);
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("[%0t] register map: %s, slice %0d counters %0d %0d %0d %0d", $realtime, when, slice,
               values[slice][0], values[slice][1], values[slice][2], values[slice][3]);
      scoreboard.check_counters(slice, values[slice][0], values[slice][1], values[slice][2], values[slice][3]);
    end
  endtask

  task automatic register_map_traffic(int count);
    for (int n = 0; n < count; n++)
      u_lanes.send(n % LANES, builder.keys[$urandom_range(0, builder.keys.size() - 1)], 9);
    settle();
  endtask

  task automatic test_register_map();
    bit [31:0] data;
    bit [31:0] untouched[SLICES][4];
    bit [31:0] written[SLICES][4];
    bit [25:0] root;
    policy_t policy;

    // Check the control register after reset and with every bit but the flush written
    ahb_read(REG_CONTROL, data);
    $display("[%0t] register map: control reads %08h after reset", $realtime, data);
    if (data !== 32'h0)
      fail($sformatf("register map: control reads %08h after reset, expected 00000000", data));
    ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
    ahb_read(REG_CONTROL, data);
    if (data !== 32'h0)
      fail($sformatf("register map: control reads %08h after FFFFFFFE was written, expected 00000000", data));

    // Start a flush and read bit 0 while it runs
    scoreboard.begin_flush();
    ahb_write(REG_CONTROL, 32'h1);
    ahb_read(REG_CONTROL, data);
    $display("[%0t] register map: control reads %08h right after a flush was started", $realtime, data);
    if (data !== 32'h1)
      fail($sformatf("register map: control reads %08h right after a flush was started, expected 00000001", data));
    wait_clear();
    @(negedge clk);
    scoreboard.end_flush();

    // Compare every slice's counters at 0x200 + 16 * s
    root = random_tree(3, 120, 4, 6);
    policy = make_policy(root, 1'b0, 3'd7, 8'hFF, 8'h00);
    write_policy(9, policy);
    register_map_traffic(160);
    compare_counters("after 160 probes");

    // Write every counter and the bits that once enabled and cleared them, which changes nothing
    read_all_counters(untouched);
    for (int slice = 0; slice < SLICES; slice++)
      for (int n = 0; n < 4; n++)
        ahb_write(REG_COUNTERS + 12'(16 * slice + 4 * n), 32'hFFFF_FFFF);
    ahb_write(REG_CONTROL, 32'h6);
    ahb_read(REG_CONTROL, data);
    if (data !== 32'h0)
      fail($sformatf("register map: control reads %08h after 00000006 was written, expected 00000000", data));
    read_all_counters(written);
    for (int slice = 0; slice < SLICES; slice++)
      for (int n = 0; n < 4; n++)
        if (written[slice][n] !== untouched[slice][n])
          fail($sformatf("register map: counter %03h moved from %0d to %0d after writes, with no traffic",
                         REG_COUNTERS + 12'(16 * slice + 4 * n), untouched[slice][n], written[slice][n]));

    // Count on with no enable
    ahb_write(REG_CONTROL, 32'h0);
    register_map_traffic(80);
    compare_counters("after 80 more");

    // Keep the counters through an AHB reset alone
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    $display("[%0t] register map: AHB reset released", $realtime);
    compare_counters("after an AHB reset");

    // Clear them with a core reset alone
    core_reset_pulse(10);
    wait_clear();
    read_all_counters(written);
    for (int slice = 0; slice < SLICES; slice++)
      for (int n = 0; n < 4; n++)
        if (written[slice][n] !== 32'h0)
          fail($sformatf("register map: counter %03h reads %0d after a core reset, expected 0",
                         REG_COUNTERS + 12'(16 * slice + 4 * n), written[slice][n]));
    write_policy(9, policy);
    register_map_traffic(80);
    compare_counters("after 80 probes from the core reset");
  endtask

  // Resource wakes checked in each slice. The checkers are bound only where the simulator's file list
  // adds them (tb/bench.mk), not in the sign-off's runs or in a netlist, and the line then says so.
  function automatic void report_wakes();
    string line;
    if (resource_wakes.size() == 0) begin
      $display("[%0t] resource wakes: not checked, no checker bound", $realtime);
      return;
    end
    line = "";
    foreach (resource_wakes[name])
      line = {line, $sformatf(" %0d/%0d", resource_wakes[name], resource_wakes_across[name])};
    $display("[%0t] resource wakes checked in %0d slices (wakes/across the turn):%s", $realtime,
             resource_wakes.size(), line);
  endfunction

  // Run

  initial begin
    real watchdog_us;
    clk_cycle = 0;
    error_count = 0;
    error_limit = 20;
    core_release_time = 0.0;
    traffic_on = 1'b0;
    power_checks = 1'b0;
    ahb_started = 1'b0;
    core_edges = 0;
    core_high_edges = 0;
    ahb_edges = 0;
    ahb_high_edges = 0;
    core_reset_end = 0;
    lanes_ready_edge = 0;
    power_check_cycles = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_n = test_name == "power_up";
    hresetn = test_name == "power_up";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      hclk_period_ns = 4.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = test_name == "placement" ? 80.0 : 40.0;
    watchdog_ns = watchdog_us * 1000.0;
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    $display("homam_ixc_tb: test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, period_ns,
             hclk_period_ns);

    // Drop the pins for a power-up after time zero, because a simulator starts a variable at its
    // value without an edge, and an asynchronous reset would then wait for the first clock edge
    if (test_name == "power_up") begin
      #0.05;
      rst_n = 1'b0;
      hresetn = 1'b0;
    end

    memory = new();
    model = new(memory);
    scoreboard = new(model, memory);
    builder = new(memory);
    u_axi0.revision_b = $test$plusargs("revision_b");
    u_axi1.revision_b = $test$plusargs("revision_b");
    begin
      int window;
      u_trace.open($sformatf("+test=%s +seed=%0d%s +period_ns=%0.3f +hclk_period_ns=%0.3f", test_name, seed,
                             $value$plusargs("window=%d", window) ? $sformatf(" +window=%0d", window) : "",
                             period_ns, hclk_period_ns));
    end

    if (test_name != "power_up")
      power_up();
    case (test_name)
      "workload": test_workload();
      "regions": test_regions();
      "merge": test_merge();
      "full": test_full();
      "flush": test_flush();
      "sets": test_sets();
      "flush_walks": test_flush_walks();
      "set_inserts": test_set_inserts();
      "kept_line": test_kept_line();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "backpressure": test_backpressure();
      "random": test_random();
      "placement": test_placement();
      "power_up": test_power_up();
      "register_map": test_register_map();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    u_trace.close();

    $display("[%0t] %s: %0d probes accepted, %0d answered, %0d reads, %0d cycles", $realtime, test_name,
             scoreboard.accepted_total, scoreboard.answered_total, u_axi0.reads_total + u_axi1.reads_total, clk_cycle);
    $display("[%0t] AXI: %0d and %0d reads from before a core reset returned, RREADY low on a waiting beat %0d and %0d cycles",
             $realtime, u_axi0.old_reads_dropped, u_axi1.old_reads_dropped, u_axi0.rready_low_cycles,
             u_axi1.rready_low_cycles);
    if (scoreboard.depth_rule_stop + scoreboard.depth_rule_read != 0)
      $display("[%0t] walks past level 6: %0d answered depth exceeded on leaving level 6, %0d after reading level 7",
               $realtime, scoreboard.depth_rule_stop, scoreboard.depth_rule_read);
    report_wakes();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
