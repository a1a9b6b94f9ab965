// AXI4 read slave with a DRAM image behind it
`timescale 1ns / 1ps
module ixc_tb_axi_slave #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [6:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [6:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import ixc_tb_pkg::*;

  // Outstanding reads, one per ID
  bit busy[128];
  bit [25:0] read_line[128];
  bit [511:0] read_data[128];
  int read_error[128];
  longint unsigned read_due[128];
  longint unsigned read_order[128];
  bit read_old[128];
  longint unsigned read_issue[128];
  longint unsigned order_count;

  // Settings
  int latency_min;
  int latency_max;
  int arready_percent;
  int gap_percent;
  int error_percent;
  bit reorder;
  bit withhold;
  bit hold_arready;
  int prefer_slice;
  int extra_delay[bit [25:0]];

  // Records
  int reads_of_line[bit [25:0]];
  longint unsigned reads_total;
  longint unsigned beats_total;
  longint unsigned rready_low_cycles;
  longint unsigned old_reads_dropped;
  int outstanding_slice[4];
  int most_outstanding_slice[4];
  bit checks_enabled;
  bit revision_b;
  bit trace;

  // Reads in the order of their addresses, for runs that check each read's entry
  bit record_reads;
  bit [25:0] recorded_line[$];
  bit [6:0] recorded_id[$];

  // Reset and epoch tracking
  bit epoch_known;
  bit epoch;
  int old_outstanding;
  bit held_pending;
  bit [31:0] held_addr;
  bit [6:0] held_id;
  int reset_cycles;
  longint unsigned reset_cycle;

  // Address channel history
  logic ar_waiting;
  logic [31:0] ar_addr_last;
  logic [6:0] ar_id_last;
  logic r_waiting;

  initial begin
    latency_min = 12;
    latency_max = 40;
    arready_percent = 100;
    gap_percent = 0;
    error_percent = 0;
    reorder = 1'b1;
    withhold = 1'b0;
    hold_arready = 1'b0;
    prefer_slice = -1;
    checks_enabled = 1'b0;
    revision_b = $test$plusargs("revision_b");
    trace = $test$plusargs("trace_axi");
    record_reads = 1'b0;
    power_up();
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // Both resets together: nothing outstanding, epoch not yet seen
  function automatic void power_up();
    for (int id = 0; id < 128; id++)
      busy[id] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      outstanding_slice[s] = 0;
      most_outstanding_slice[s] = 0;
    end
    epoch_known = 1'b0;
    old_outstanding = 0;
    held_pending = 1'b0;
    ar_waiting = 1'b0;
    r_waiting = 1'b0;
    order_count = 0;
    reads_total = 0;
    beats_total = 0;
    rready_low_cycles = 0;
    old_reads_dropped = 0;
    reset_cycles = 0;
    reset_cycle = 0;
    epoch = 1'b0;
    for (int id = 0; id < 128; id++)
      read_old[id] = 1'b0;
  endfunction

  // A core reset alone: reads issued so far belong to the old epoch
  function automatic void core_reset();
    for (int id = 0; id < 128; id++)
      if (busy[id] && !read_old[id]) begin
        read_old[id] = 1'b1;
        old_outstanding++;
      end
    if (arvalid === 1'b1 && !held_pending) begin
      held_pending = 1'b1;
      held_addr = araddr;
      held_id = arid;
    end
    if (trace)
      $display("[%0t] cycle %0d AXI %0d core reset: ARVALID %b ARADDR %08h ARID %02h, %0d reads outstanding",
               $realtime, clk_cycle, PORT, arvalid, araddr, arid, outstanding());
    if (epoch_known)
      epoch = !epoch;
    reset_cycle = clk_cycle;
  endfunction

  function automatic string describe_old();
    string text;
    text = "";
    for (int id = 0; id < 128; id++)
      if (busy[id] && read_old[id])
        text = {text, $sformatf(" id %02h line %07h accepted %0d cycles after the reset", id, read_line[id],
                                longint'(read_issue[id]) - longint'(reset_cycle))};
    return text;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 128; id++)
      count += busy[id];
    return count;
  endfunction

  function automatic void clear_records();
    reads_of_line.delete();
    rready_low_cycles = 0;
    for (int s = 0; s < 4; s++)
      most_outstanding_slice[s] = 0;
  endfunction

  function automatic int reads_of(bit [25:0] line);
    return reads_of_line.exists(line) ? reads_of_line[line] : 0;
  endfunction

  // Accept an address
  function automatic void take_address(bit [31:0] addr, bit [6:0] id);
    bit old;
    int latency;
    int local_slice;
    bit [25:0] line;

    line = addr[31:6];
    local_slice = int'(id[5:4]);
    if (addr[5:0] != 6'h0)
      fail($sformatf("AXI %0d: ARADDR %08h not aligned to a line", PORT, addr));
    if (busy[id])
      fail($sformatf("AXI %0d: ARID %02h reused before its data returned", PORT, id));
    if (!memory.mapped(line))
      fail($sformatf("AXI %0d: read of line %07h, which holds no node", PORT, line));

    old = 1'b0;
    if (trace)
      $display("[%0t] cycle %0d AXI %0d AR %08h id %02h%s", $realtime, clk_cycle, PORT, addr, id,
               held_pending && addr == held_addr && id == held_id ? " (offered at the reset)" : "");
    if (held_pending && addr == held_addr && id == held_id) begin
      old = 1'b1;
      held_pending = 1'b0;
      old_outstanding++;
    end else begin
      if (held_pending)
        fail($sformatf("AXI %0d: the AR offered at the core reset was withdrawn (%08h id %02h, then %08h id %02h)",
                       PORT, held_addr, held_id, addr, id));
      held_pending = 1'b0;
      if (epoch_known && id[6] != epoch) begin
        fail($sformatf("AXI %0d: ARID %02h (%08h) has the epoch from before the last core reset, %0d cycles after it",
                       PORT, id, addr, clk_cycle - reset_cycle));
        old = 1'b1;
        old_outstanding++;
      end else if (old_outstanding != 0) begin
        fail($sformatf("AXI %0d: new AR %08h id %02h while %0d reads from before the core reset are outstanding (%s)",
                       PORT, addr, id, old_outstanding, describe_old()));
      end
    end
    if (!old) begin
      epoch_known = 1'b1;
      epoch = id[6];
      scoreboard.read_issued(4 * PORT + local_slice);
    end

    if (record_reads) begin
      recorded_line.push_back(line);
      recorded_id.push_back(id);
    end

    latency = $urandom_range(latency_min, latency_max);
    if (extra_delay.exists(line))
      latency += extra_delay[line];
    busy[id] = 1'b1;
    read_line[id] = line;
    read_data[id] = memory.read(line, 1'b0);
    read_error[id] = memory.line_error(line);
    if (read_error[id] == ixc_tb_memory::ERROR_NONE && $urandom_range(1, 100) <= error_percent)
      read_error[id] = $urandom_range(ixc_tb_memory::ERROR_SLVERR, ixc_tb_memory::ERROR_NO_LAST);
    read_due[id] = clk_cycle + longint'(latency);
    read_order[id] = order_count++;
    read_issue[id] = clk_cycle;
    read_old[id] = old;
    reads_of_line[line] = reads_of(line) + 1;
    reads_total++;
    outstanding_slice[local_slice]++;
    if (outstanding_slice[local_slice] > 16)
      fail($sformatf("AXI %0d: %0d reads outstanding from slice %0d, which has 16 miss entries", PORT,
                     outstanding_slice[local_slice], 4 * PORT + local_slice));
    if (outstanding_slice[local_slice] > most_outstanding_slice[local_slice])
      most_outstanding_slice[local_slice] = outstanding_slice[local_slice];
  endfunction

  // Pick the next beat: due, not withheld; random order across IDs when reordering
  function automatic int pick_beat();
    int chosen;
    int candidates;
    bit preferred;
    chosen = -1;
    candidates = 0;
    preferred = 1'b0;
    for (int id = 0; id < 128; id++) begin
      if (!busy[id] || read_due[id] > clk_cycle || (withhold && !read_old[id]))
        continue;
      if (prefer_slice >= 0 && int'(id[5:4]) == prefer_slice % 4 && !preferred) begin
        preferred = 1'b1;
        chosen = id;
        candidates = 1;
        continue;
      end
      if (preferred && int'(id[5:4]) != prefer_slice % 4)
        continue;
      candidates++;
      if (chosen < 0 || (reorder ? $urandom_range(1, candidates) == 1 : read_order[id] < read_order[chosen]))
        chosen = id;
    end
    return chosen;
  endfunction

  always @(posedge clk) begin
    int beat;
    if (rst_n === 1'b0)
      reset_cycles++;
    else
      reset_cycles = 0;

    // Address channel rules
    if (checks_enabled) begin
      if (ar_waiting) begin
        if (arvalid !== 1'b1)
          fail($sformatf("AXI %0d: ARVALID fell before ARREADY (%08h id %02h)", PORT, ar_addr_last, ar_id_last));
        else if (araddr !== ar_addr_last || arid !== ar_id_last)
          fail($sformatf("AXI %0d: AR changed while waiting: %08h id %02h, then %08h id %02h", PORT, ar_addr_last,
                         ar_id_last, araddr, arid));
      end
      if (rst_n === 1'b1 && ($isunknown(arvalid) || $isunknown(rready)))
        fail($sformatf("AXI %0d: unknown ARVALID or RREADY", PORT));
      if (arvalid === 1'b1 && ($isunknown(araddr) || $isunknown(arid)))
        fail($sformatf("AXI %0d: unknown ARADDR %08h or ARID %02h with ARVALID high", PORT, araddr, arid));
    end
    // An AR raised while a core reset reaches the arbiter counts as offered at the reset. A power-up
    // clears the AR register, and checks stay off through it.
    if (checks_enabled && rst_n === 1'b0 && reset_cycles <= 4 && arvalid === 1'b1 && !ar_waiting && !held_pending) begin
      held_pending = 1'b1;
      held_addr = araddr;
      held_id = arid;
    end
    if (arvalid === 1'b1 && arready)
      take_address(araddr, arid);
    ar_waiting <= arvalid === 1'b1 && !arready;
    ar_addr_last <= araddr;
    ar_id_last <= arid;

    // Read data channel
    if (rvalid && rready === 1'b1) begin
      beats_total++;
      busy[rid] = 1'b0;
      outstanding_slice[rid[5:4]]--;
      if (read_old[rid]) begin
        read_old[rid] = 1'b0;
        old_outstanding--;
        old_reads_dropped++;
      end else if (read_error[rid] != ixc_tb_memory::ERROR_NONE) begin
        scoreboard.error_beat(4 * PORT + int'(rid[5:4]), read_line[rid]);
      end
    end
    if (rvalid && rready !== 1'b1) begin
      rready_low_cycles++;
      if (checks_enabled && revision_b && rst_n === 1'b1 && reset_cycles == 0)
        fail($sformatf("AXI %0d: RREADY low with a beat waiting, in revision B", PORT));
    end

    beat = -1;
    if (!rvalid || rready === 1'b1) begin
      if ($urandom_range(1, 100) > gap_percent)
        beat = pick_beat();
      if (beat >= 0) begin
        rvalid <= 1'b1;
        rid <= 7'(beat);
        rdata <= read_data[beat];
        rresp <= read_error[beat] == ixc_tb_memory::ERROR_SLVERR ? RESP_SLVERR :
                 read_error[beat] == ixc_tb_memory::ERROR_DECERR ? RESP_DECERR : RESP_OKAY;
        rlast <= read_error[beat] != ixc_tb_memory::ERROR_NO_LAST;
      end else begin
        rvalid <= 1'b0;
        rdata <= {16{$urandom()}};
        rid <= 7'($urandom());
      end
    end

    // Nothing is taken before the first reset has acted
    arready <= checks_enabled && !hold_arready && $urandom_range(1, 100) <= arready_percent;
  end

endmodule
