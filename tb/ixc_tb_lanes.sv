// Lane drivers and monitors
`timescale 1ns / 1ps
module ixc_tb_lanes (
  input  logic         clk,
  input  logic         rst_n,
  output logic [7:0]   req_valid,
  input  logic [7:0]   req_ready,
  output logic [383:0] req_data,
  input  logic [7:0]   rsp_valid,
  output logic [7:0]   rsp_ready,
  input  logic [383:0] rsp_data
);

  import ixc_tb_pkg::*;

  // Requests waiting on each lane
  bit [31:0] queue_key[LANES][$];
  bit [4:0] queue_region[LANES][$];
  int queue_exact[LANES][$];
  int queue_timeout[LANES][$];

  ixc_tb_probe presented[LANES];

  // Traffic shape
  int valid_percent;
  int ready_percent;
  bit ready_stall[LANES];
  bit checks_enabled;
  bit trace;

  // Acceptance records
  longint unsigned first_accept_cycle;
  longint unsigned last_accept_cycle;
  realtime first_accept_time;
  realtime last_accept_time;
  longint unsigned accept_count;
  longint unsigned last_accept_of_lane[LANES];
  longint unsigned accepts_of_lane[LANES];
  longint unsigned first_accept_since_mark[LANES];
  bit accepted_since_mark[LANES];
  longint unsigned response_count;

  logic [7:0] rsp_ready_q;
  logic [7:0] rsp_valid_last;
  logic [383:0] rsp_data_last;
  logic [7:0] rsp_ready_last;
  int reset_cycles;

  initial begin
    valid_percent = 100;
    ready_percent = 100;
    checks_enabled = 1'b0;
    trace = $test$plusargs("trace_lanes");
    accept_count = 0;
    response_count = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    first_accept_time = 0.0;
    last_accept_time = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_stall[lane] = 1'b0;
      presented[lane] = null;
      last_accept_of_lane[lane] = 0;
      accepts_of_lane[lane] = 0;
      first_accept_since_mark[lane] = 0;
      accepted_since_mark[lane] = 1'b0;
    end
    req_valid = '0;
    req_data = '0;
    rsp_ready_q = '1;
    rsp_valid_last = '0;
    rsp_ready_last = '0;
    rsp_data_last = '0;
    reset_cycles = 0;
  end

  // Responses are refused while the core reset is asserted
  assign rsp_ready = rst_n ? rsp_ready_q : 8'h00;

  function automatic void send(int lane, bit [31:0] key, bit [4:0] region, int exact_resume = -1,
                               int timeout_cycles = 4000);
    queue_key[lane].push_back(key);
    queue_region[lane].push_back(region);
    queue_exact[lane].push_back(exact_resume);
    queue_timeout[lane].push_back(timeout_cycles);
  endfunction

  function automatic int queued();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += queue_key[lane].size() + (presented[lane] != null ? 1 : 0);
    return count;
  endfunction

  // Start looking for each lane's next acceptance
  function automatic void mark();
    for (int lane = 0; lane < LANES; lane++)
      accepted_since_mark[lane] = 1'b0;
  endfunction

  function automatic void clear_accept_records();
    accept_count = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
  endfunction

  // Drive requests, take responses
  always @(posedge clk) begin
    logic [7:0] next_valid;
    logic [383:0] next_data;
    logic [7:0] next_ready;

    next_valid = req_valid;
    next_data = req_data;
    next_ready = rsp_ready_q;

    if (rst_n === 1'b0)
      reset_cycles++;
    else
      reset_cycles = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (trace && (req_valid[lane] || rsp_valid[lane] === 1'b1))
        $display("[%0t] cycle %0d lane %0d: req valid %b ready %b data %012h, rsp valid %b ready %b data %012h",
                 $realtime, clk_cycle, lane, req_valid[lane], req_ready[lane], req_data[48 * lane +: 48],
                 rsp_valid[lane], rsp_ready[lane], rsp_data[48 * lane +: 48]);

      // Acceptance
      if (req_valid[lane] && req_ready[lane] === 1'b1 && presented[lane] != null) begin
        scoreboard.accept(presented[lane], rst_n !== 1'b1);
        if (accept_count == 0) begin
          first_accept_cycle = clk_cycle;
          first_accept_time = $realtime;
        end
        last_accept_cycle = clk_cycle;
        last_accept_time = $realtime;
        last_accept_of_lane[lane] = clk_cycle;
        accepts_of_lane[lane]++;
        if (!accepted_since_mark[lane]) begin
          accepted_since_mark[lane] = 1'b1;
          first_accept_since_mark[lane] = clk_cycle;
        end
        accept_count++;
        presented[lane] = null;
        next_valid[lane] = 1'b0;
      end

      // Next request; a presented request stays valid until it is accepted
      if (presented[lane] == null && queue_key[lane].size() != 0
          && $urandom_range(1, 100) <= valid_percent) begin
        presented[lane] = scoreboard.present(lane, queue_key[lane][0], queue_region[lane][0], queue_exact[lane][0],
                                             queue_timeout[lane][0]);
        if (presented[lane] != null) begin
          void'(queue_key[lane].pop_front());
          void'(queue_region[lane].pop_front());
          void'(queue_exact[lane].pop_front());
          void'(queue_timeout[lane].pop_front());
          next_valid[lane] = 1'b1;
          next_data[48 * lane +: 48] = request_word(presented[lane].key, presented[lane].region,
                                                   presented[lane].tag);
        end
      end

      // Response taken
      if (checks_enabled && rsp_valid[lane] === 1'b1 && $isunknown(rsp_data[48 * lane +: 48]))
        fail($sformatf("lane %0d: unknown bits in a valid response %012h", lane, rsp_data[48 * lane +: 48]));
      if (rsp_valid[lane] === 1'b1 && rsp_ready[lane] === 1'b1) begin
        scoreboard.respond(lane, rsp_data[48 * lane +: 48]);
        response_count++;
      end

      // A response held against ready low must not change
      if (checks_enabled && rst_n === 1'b1 && reset_cycles == 0 && rsp_valid_last[lane] && !rsp_ready_last[lane]) begin
        if (rsp_valid[lane] !== 1'b1)
          fail($sformatf("lane %0d: lane_rsp_valid fell before the response was taken", lane));
        else if (rsp_data[48 * lane +: 48] !== rsp_data_last[48 * lane +: 48])
          fail($sformatf("lane %0d: lane_rsp_data changed while lane_rsp_ready was low", lane));
      end

      next_ready[lane] = !ready_stall[lane] && $urandom_range(1, 100) <= ready_percent;
    end

    // Port rules in and out of reset
    if (checks_enabled) begin
      if (reset_cycles >= 5 && (req_ready !== 8'h00 || rsp_valid !== 8'h00))
        fail($sformatf("lanes active in core reset: lane_req_ready %02h lane_rsp_valid %02h", req_ready, rsp_valid));
      if (rst_n === 1'b1 && ($isunknown(req_ready) || $isunknown(rsp_valid)))
        fail($sformatf("unknown lane control: lane_req_ready %02h lane_rsp_valid %02h", req_ready, rsp_valid));
    end

    rsp_valid_last <= rsp_valid;
    rsp_data_last <= rsp_data;
    rsp_ready_last <= rsp_ready;
    req_valid <= next_valid;
    req_data <= next_data;
    rsp_ready_q <= next_ready;
  end

endmodule
