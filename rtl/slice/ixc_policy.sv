// Region policy store

module ixc_policy (
  input  logic        clk,
  input  logic        rst_n,

  // Probe read in P1
  input  logic        probe_read,
  input  logic [4:0]  probe_region,

  // Configuration access
  input  logic        cfg_read,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_region,
  input  logic [45:0] cfg_wdata,

  // Row of the last read
  output logic [45:0] rdata,

  // Flop copies for the probe path, at acceptance and again in P1
  input  logic [4:0]  probe_lookup_region,
  output logic        probe_lookup_written,
  output logic        probe_lookup_kind,
  output logic [2:0]  probe_lookup_offset,
  output logic        probe_written,
  output logic        probe_kind,
  output logic [2:0]  probe_offset,

  // Flop copy for the step pipeline
  input  logic [4:0]  step_lookup_region,
  output logic [2:0]  step_lookup_offset
);

  logic [31:0]      written;
  logic [31:0]      kind;
  logic [31:0][2:0] offset;
  logic             macro_enable;
  logic [4:0]       macro_address;

  // Share the port, configuration first
  assign macro_enable  = cfg_read | cfg_write | probe_read;
  assign macro_address = (cfg_read | cfg_write) ? cfg_region : probe_region;

  ixc_sram_policy u_policy (
    .clk     (clk),
    .enable  (macro_enable),
    .write   (cfg_write),
    .address (macro_address),
    .wdata   (cfg_wdata),
    .rdata   (rdata)
  );

  // Track written regions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (cfg_write) begin
      written[cfg_region] <= 1'b1;
    end
  end

  // Keep kind and offset beside the macro
  always_ff @(posedge clk) begin
    if (cfg_write) begin
      kind[cfg_region]   <= cfg_wdata[26];
      offset[cfg_region] <= cfg_wdata[29:27];
    end
  end

  assign probe_lookup_written = written[probe_lookup_region];
  assign probe_written        = written[probe_region];
  assign probe_kind           = kind[probe_region];
  assign probe_offset         = offset[probe_region];
  assign probe_lookup_kind   = kind[probe_lookup_region];
  assign probe_lookup_offset = offset[probe_lookup_region];
  assign step_lookup_offset  = offset[step_lookup_region];

endmodule
