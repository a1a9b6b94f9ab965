// Register map and slice configuration

module ixc_cfg (
  input  logic         clk,
  input  logic         rst_n,

  // Commands from the AHB port
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [9:0]   cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,

  // Slice configuration ports
  output logic [7:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [45:0]  cfg_wdata,
  input  logic [7:0]   cfg_rvalid,
  input  logic [255:0] cfg_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h4958_4301;
  localparam logic [7:0]  SLICE_STATUS   = 8'h40;
  localparam logic [7:0]  SLICE_COUNTERS = 8'h41;

  logic        is_ident;
  logic        is_control;
  logic        is_policy;
  logic        is_counter;
  logic        policy_high;
  logic [4:0]  region;
  logic [2:0]  slice;
  logic [7:0]  slice_mask;
  logic [7:0]  slice_index;
  logic        staging_load;
  logic [31:0] staging;
  logic [31:0] local_rdata;
  logic [2:0]  waiting;
  logic [31:0] slice_rdata;
  logic [31:0] slice_result;

  // Decode the word address
  assign is_ident    = cmd_addr == 10'h000;
  assign is_control  = cmd_addr == 10'h001;
  assign is_policy   = cmd_addr[9:6] == 4'b0001;
  assign is_counter  = cmd_addr[9:5] == 5'b00100;
  assign policy_high = cmd_addr[0];
  assign region      = cmd_addr[5:1];
  assign slice       = cmd_addr[4:2];

  // Choose the slices and the slice register of each access
  always_comb begin
    slice_mask  = '0;
    slice_index = SLICE_STATUS;
    if (is_control) begin
      slice_mask = '1;
    end else if (is_policy) begin
      slice_index = {2'b00, ~cmd_write & policy_high, region};
      if (cmd_write) begin
        slice_mask = {8{policy_high}};
      end else begin
        slice_mask = 8'h01;
      end
    end else if (is_counter && !cmd_write) begin
      slice_mask  = 8'h01 << slice;
      slice_index = SLICE_COUNTERS + {6'b0, cmd_addr[1:0]};
    end
  end

  assign local_rdata = (is_ident && !cmd_write) ? IDENTIFICATION : '0;

  // Stage POLICY_LO until the next POLICY_HI write
  assign staging_load = cmd_valid & cmd_write & is_policy & ~policy_high;

  always_ff @(posedge clk) begin
    if (staging_load) begin
      staging <= cmd_wdata;
    end
  end

  // Slice configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= slice_mask & {8{cmd_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cfg_write <= cmd_write;
      cfg_addr  <= slice_index;
      cfg_wdata <= {cmd_wdata[13:0], (is_policy & policy_high) ? staging : cmd_wdata};
    end
  end

  // Wait for the slices' fixed read latency, also after writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting  <= '0;
      cmd_done <= 1'b0;
    end else begin
      waiting  <= {waiting[1:0], cmd_valid & (|slice_mask)};
      cmd_done <= (cmd_valid & ~(|slice_mask)) | waiting[2];
    end
  end

  // Merge the read data of the slices that answer
  always_comb begin
    slice_rdata = '0;
    for (int s = 0; s < 8; s++) begin
      if (cfg_rvalid[s]) begin
        slice_rdata = slice_rdata | cfg_rdata[32*s +: 32];
      end
    end
  end

  assign slice_result = (cfg_addr == SLICE_STATUS) ? {31'b0, slice_rdata[0]} : slice_rdata;

  always_ff @(posedge clk) begin
    cmd_rdata <= waiting[2] ? slice_result : local_rdata;
  end

endmodule
