// One probe from presentation to response
class ixc_tb_probe;

  int lane;
  bit [10:0] tag;
  bit [31:0] key;
  bit [4:0] region;
  int slice;
  bit accepted;
  longint unsigned accept_cycle;
  bit policy_valid[$];
  policy_t policies[$];
  int visible_generation;
  bit old_view_allowed;
  int exact_resume;
  int timeout_cycles;

  function new(int lane_index, bit [10:0] walk_tag, bit [31:0] probe_key, bit [4:0] probe_region);
    lane = lane_index;
    tag = walk_tag;
    key = probe_key;
    region = probe_region;
    slice = slice_of(probe_key);
    accepted = 1'b0;
    exact_resume = -1;
    timeout_cycles = 4000;
    old_view_allowed = 1'b0;
  endfunction

  function string describe();
    return $sformatf("lane %0d tag %0d key %08h region %0d slice %0d accepted at cycle %0d",
                     lane, tag, key, region, slice, accept_cycle);
  endfunction

endclass
