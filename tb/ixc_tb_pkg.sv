// Testbench package
`timescale 1ns / 1ps
package ixc_tb_pkg;

  localparam int LANES = 8;
  localparam int SLICES = 8;
  localparam int REGIONS = 32;
  localparam int TAGS = 2048;

  localparam bit [1:0] STATUS_FOUND = 2'd0;
  localparam bit [1:0] STATUS_ABSENT = 2'd1;
  localparam bit [1:0] STATUS_ERROR = 2'd2;
  localparam bit [1:0] STATUS_DEPTH = 2'd3;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_POLICY = 12'h100;
  localparam bit [11:0] REG_COUNTERS = 12'h200;
  localparam bit [31:0] ID_VALUE = 32'h4958_4301;

  // Policy word: root [25:0], kind [26], offset [29:27], insert [37:30], bypass [45:38]
  typedef struct packed {
    bit [7:0] bypass;
    bit [7:0] insert;
    bit [2:0] offset;
    bit kind;
    bit [25:0] root;
  } policy_t;

  // Decoded node line
  typedef struct {
    bit kind;
    bit leaf;
    bit [2:0] count;
    bit [31:0] keys[7];
    bit [31:0] pointers[8];
  } node_t;

  // One path node of a reference walk
  typedef struct {
    bit [25:0] line;
    int level;
    bit kind;
    bit leaf;
    bit resumable;
  } path_node_t;

  // Outcome of a reference walk
  typedef struct {
    bit [1:0] status;
    bit [31:0] result;
    int depth_levels;
    path_node_t path[$];
  } walk_t;

  // Cycle count of clk, kept by the top
  longint unsigned clk_cycle;

  // Resource wakes seen by the wake order checkers, by instance, and those with candidates on both
  // sides of the turn
  longint unsigned resource_wakes[string];
  longint unsigned resource_wakes_across[string];

  // Bench error count and the limit at which a run stops
  int error_count;
  int error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0t (cycle %0d): %s", $realtime, clk_cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // A hang ends the run at once, so that a stuck design costs little time
  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors, stopping on a hang", error_count);
    $finish;
  endfunction

  function automatic int slice_of(bit [31:0] key);
    return int'(3'(key[2:0] ^ key[10:8] ^ key[18:16] ^ key[26:24]));
  endfunction

  function automatic bit [31:0] compare_value(bit kind, bit [31:0] key);
    return kind ? {16'h0, key[31:16] ^ key[15:0]} : key;
  endfunction

  function automatic int set_of(bit [31:0] value, bit [2:0] offset, bit [4:0] region);
    bit [5:0] bits;
    if (offset == 3'd7)
      bits = value[5:0];
    else
      bits = value[31 - 4 * offset -: 6];
    return int'(6'(bits ^ {region, 1'b0}));
  endfunction

  function automatic bit [511:0] encode_node(node_t node, bit [2:0] level, bit [23:0] reserved);
    bit [511:0] line;
    line = '0;
    line[0] = node.kind;
    line[1] = node.leaf;
    line[4:2] = level;
    line[7:5] = node.count;
    line[31:8] = reserved;
    for (int i = 0; i < 7; i++)
      line[32 * i + 32 +: 32] = node.keys[i];
    for (int j = 0; j < 8; j++)
      line[32 * j + 256 +: 32] = node.pointers[j];
    return line;
  endfunction

  function automatic node_t decode_node(bit [511:0] line);
    node_t node;
    node.kind = line[0];
    node.leaf = line[1];
    node.count = line[7:5];
    for (int i = 0; i < 7; i++)
      node.keys[i] = line[32 * i + 32 +: 32];
    for (int j = 0; j < 8; j++)
      node.pointers[j] = line[32 * j + 256 +: 32];
    return node;
  endfunction

  function automatic bit [47:0] request_word(bit [31:0] key, bit [4:0] region, bit [10:0] tag);
    return {tag, region, key};
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      STATUS_FOUND: return "found";
      STATUS_ABSENT: return "absent";
      STATUS_ERROR: return "error";
      default: return "depth";
    endcase
  endfunction

  `include "ixc_tb_memory.svh"
  `include "ixc_tb_model.svh"
  `include "ixc_tb_probe.svh"
  `include "ixc_tb_index_builder.svh"
  `include "ixc_tb_scoreboard.svh"
  `include "ixc_tb_placement.svh"

  // Shared bench objects, made by the top before any traffic
  ixc_tb_memory memory;
  ixc_tb_model model;
  ixc_tb_scoreboard scoreboard;

endpackage
