// Configuration space and statistics

module ixc_slice_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration port
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [45:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // Policy access
  output logic        policy_read,
  output logic        policy_write,
  output logic [4:0]  policy_region,
  output logic [45:0] policy_wdata,
  input  logic [45:0] policy_rdata,

  // Flush
  output logic        flush_start,
  input  logic        sweep_busy,

  // Events counted
  input  logic        count_probe,
  input  logic        count_range_hit,
  input  logic        count_miss,
  input  logic        count_step
);

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic        request_flush;
  logic        read_policy;
  logic        read_high;
  logic [31:0] read_value;
  logic        read_clk;
  logic [31:0] probes;
  logic [31:0] range_hits;
  logic [31:0] misses;
  logic [31:0] steps;
  logic [3:0]  events;

  // Capture the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  logic request_clk;

  ixc_icg u_request_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_flush <= cfg_wdata[0];
  end

  // Policy rows take the macro's port in the cycle of the access, so that the
  // row read can be registered before it leaves the slice
  assign policy_write  = cfg_valid & cfg_write & (cfg_addr[7:5] == 3'b000);
  assign policy_read   = cfg_valid & ~cfg_write & (cfg_addr[7:6] == 2'b00);
  assign policy_region = cfg_addr[4:0];
  assign policy_wdata  = cfg_wdata;
  assign flush_start   = request_valid & request_write & (request_addr == 8'h40) & request_flush;

  // Count events a cycle after they happen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events     <= '0;
      probes     <= '0;
      range_hits <= '0;
      misses     <= '0;
      steps      <= '0;
    end else begin
      events     <= {count_step, count_miss, count_range_hit, count_probe};
      probes     <= probes + 32'(events[0]);
      range_hits <= range_hits + 32'(events[1]);
      misses     <= misses + 32'(events[2]);
      steps      <= steps + 32'(events[3]);
    end
  end

  // Answer reads two cycles after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= request_valid & ~request_write;
    end
  end

  // Register the read data two cycles after the access
  always_comb begin
    case (request_addr)
      8'h40:   read_value = {31'b0, sweep_busy};
      8'h41:   read_value = probes;
      8'h42:   read_value = range_hits;
      8'h43:   read_value = misses;
      8'h44:   read_value = steps;
      default: read_value = '0;
    endcase
    read_policy = request_addr[7:6] == 2'b00;
    read_high   = request_addr[5];
  end

  ixc_icg u_read_gate (
    .clk       (clk),
    .enable    (request_valid & ~request_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_policy) begin
      cfg_rdata <= read_high ? {18'b0, policy_rdata[45:32]} : policy_rdata[31:0];
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
