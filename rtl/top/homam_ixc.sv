// Homam-IXC top

module homam_ixc (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // Request and response lanes
  input  logic [7:0]   lane_req_valid,
  output logic [7:0]   lane_req_ready,
  input  logic [383:0] lane_req_data,
  output logic [7:0]   lane_rsp_valid,
  input  logic [7:0]   lane_rsp_ready,
  output logic [383:0] lane_rsp_data,

  // AXI read port 0, slices 0 to 3
  output logic         axi0_arvalid,
  input  logic         axi0_arready,
  output logic [31:0]  axi0_araddr,
  output logic [6:0]   axi0_arid,
  input  logic         axi0_rvalid,
  output logic         axi0_rready,
  input  logic [511:0] axi0_rdata,
  input  logic [6:0]   axi0_rid,
  input  logic [1:0]   axi0_rresp,
  input  logic         axi0_rlast,

  // AXI read port 1, slices 4 to 7
  output logic         axi1_arvalid,
  input  logic         axi1_arready,
  output logic [31:0]  axi1_araddr,
  output logic [6:0]   axi1_arid,
  input  logic         axi1_rvalid,
  output logic         axi1_rready,
  input  logic [511:0] axi1_rdata,
  input  logic [6:0]   axi1_rid,
  input  logic [1:0]   axi1_rresp,
  input  logic         axi1_rlast,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_rst_n;
  logic         core_edge_rst_n;
  logic         ahb_rst_n;
  logic         ahb_rst_core_n;
  logic         either_rst_n;
  logic         power_rst_n;
  logic         lane_rst_n;
  logic [7:0]   slice_rst_n;

  logic [7:0]   lane_req_ready_q;
  logic [7:0]   lane_rsp_valid_q;
  logic         arvalid_0;
  logic         arvalid_1;

  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [383:0] req_data;
  logic [23:0]  req_slice;
  logic [7:0]   rsp_valid;
  logic [7:0]   rsp_ready;
  logic [383:0] rsp_data;

  logic [7:0]   probe_valid;
  logic [7:0]   probe_ready;
  logic [407:0] probe_data;
  logic [7:0]   resp_valid;
  logic [7:0]   resp_ready;
  logic [407:0] resp_data;
  logic [7:0]   miss_valid;
  logic [7:0]   miss_ready;
  logic [207:0] miss_line;
  logic [31:0]  miss_id;
  logic [7:0]   fill_valid;
  logic [7:0]   fill_ready;
  logic [31:0]  fill_id;
  logic [7:0]   fill_err;
  logic [511:0] fill_data_0;
  logic [511:0] fill_data_1;

  logic         cmd_valid;
  logic         cmd_write;
  logic [9:0]   cmd_addr;
  logic [31:0]  cmd_wdata;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;
  logic [7:0]   cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [45:0]  cfg_wdata;
  logic [7:0]   cfg_rvalid;
  logic [255:0] cfg_rdata;

  logic         epoch_0;
  logic         draining_0;
  logic         r_fire_0;
  logic         epoch_1;
  logic         draining_1;
  logic         r_fire_1;

  logic [3:0]   slice_scan_out [8];

  // Reset synchronizers
  ixc_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  ixc_reset_sync u_ahb_reset (
    .clk       (hclk),
    .test_mode (test_mode),
    .raw_rst_n (hresetn),
    .rst_n     (ahb_rst_n)
  );

  ixc_reset_sync u_ahb_reset_core (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (hresetn),
    .rst_n     (ahb_rst_core_n)
  );

  // Take the core reset again at clk edges for the registers that a core
  // reset keeps on the AR path and the AHB port's core side, so that a fall
  // close to an edge cannot split their decisions. The R path keeps the
  // at-once reset: it must drain its beats as soon as the slices stop taking
  // fills, or revision B's RREADY would fall.
  ixc_sync u_core_reset_edge (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_edge_rst_n)
  );

  // Detect power-up as both resets asserted together
  assign either_rst_n = core_rst_n | ahb_rst_core_n;

  always_ff @(posedge clk) begin
    power_rst_n <= either_rst_n;
  end

  // Hold the port handshakes low in reset. The registers behind them are
  // cleared only at the next edge, and the synchronizers assert at once. The
  // lanes take a copy of the reset of their own, near their pins, which
  // releases in the same cycle as lane_req_ready.
  ixc_reset_retime u_lane_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (lane_rst_n)
  );

  assign lane_req_ready = lane_req_ready_q & {8{lane_rst_n}};
  assign lane_rsp_valid = lane_rsp_valid_q & {8{lane_rst_n}};

  // Hold the AR valids low from the moment both resets are asserted, before
  // power_rst_n has cleared the AR registers
  assign axi0_arvalid = arvalid_0 & either_rst_n;
  assign axi1_arvalid = arvalid_1 & either_rst_n;

  // Lanes and crossbars
  ixc_lane_if u_lane_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_req_valid (lane_req_valid),
    .lane_req_ready (lane_req_ready_q),
    .lane_req_data  (lane_req_data),
    .lane_rsp_valid (lane_rsp_valid_q),
    .lane_rsp_ready (lane_rsp_ready),
    .lane_rsp_data  (lane_rsp_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_slice      (req_slice),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data)
  );

  ixc_req_xbar u_req_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .req_slice   (req_slice),
    .probe_valid (probe_valid),
    .probe_ready (probe_ready),
    .probe_data  (probe_data)
  );

  ixc_rsp_xbar u_rsp_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .resp_valid (resp_valid),
    .resp_ready (resp_ready),
    .resp_data  (resp_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data)
  );

  // AXI read port 0
  ixc_axi_arb u_axi_arb_0 (
    .clk         (clk),
    .rst_n       (core_edge_rst_n),
    .power_rst_n (power_rst_n),
    .scan_en     (scan_en),
    .miss_valid  (miss_valid[3:0]),
    .miss_ready  (miss_ready[3:0]),
    .miss_line   (miss_line[103:0]),
    .miss_id     (miss_id[15:0]),
    .arvalid     (arvalid_0),
    .arready     (axi0_arready),
    .araddr      (axi0_araddr),
    .arid        (axi0_arid),
    .r_fire      (r_fire_0),
    .epoch       (epoch_0),
    .draining    (draining_0)
  );

  ixc_axi_rd u_axi_rd_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .power_rst_n (power_rst_n),
    .scan_en     (scan_en),
    .rvalid      (axi0_rvalid),
    .rready      (axi0_rready),
    .rdata       (axi0_rdata),
    .rid         (axi0_rid),
    .rresp       (axi0_rresp),
    .rlast       (axi0_rlast),
    .epoch       (epoch_0),
    .draining    (draining_0),
    .r_fire      (r_fire_0),
    .fill_valid  (fill_valid[3:0]),
    .fill_ready  (fill_ready[3:0]),
    .fill_id     (fill_id[15:0]),
    .fill_err    (fill_err[3:0]),
    .fill_data   (fill_data_0)
  );

  // AXI read port 1
  ixc_axi_arb u_axi_arb_1 (
    .clk         (clk),
    .rst_n       (core_edge_rst_n),
    .power_rst_n (power_rst_n),
    .scan_en     (scan_en),
    .miss_valid  (miss_valid[7:4]),
    .miss_ready  (miss_ready[7:4]),
    .miss_line   (miss_line[207:104]),
    .miss_id     (miss_id[31:16]),
    .arvalid     (arvalid_1),
    .arready     (axi1_arready),
    .araddr      (axi1_araddr),
    .arid        (axi1_arid),
    .r_fire      (r_fire_1),
    .epoch       (epoch_1),
    .draining    (draining_1)
  );

  ixc_axi_rd u_axi_rd_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .power_rst_n (power_rst_n),
    .scan_en     (scan_en),
    .rvalid      (axi1_rvalid),
    .rready      (axi1_rready),
    .rdata       (axi1_rdata),
    .rid         (axi1_rid),
    .rresp       (axi1_rresp),
    .rlast       (axi1_rlast),
    .epoch       (epoch_1),
    .draining    (draining_1),
    .r_fire      (r_fire_1),
    .fill_valid  (fill_valid[7:4]),
    .fill_ready  (fill_ready[7:4]),
    .fill_id     (fill_id[31:16]),
    .fill_err    (fill_err[7:4]),
    .fill_data   (fill_data_1)
  );

  // AHB port and register map
  ixc_ahb_if u_ahb_if (
    .hclk        (hclk),
    .hrst_n      (ahb_rst_n),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .clk         (clk),
    .rst_n       (core_edge_rst_n),
    .power_rst_n (power_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata)
  );

  ixc_cfg u_cfg (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .cmd_done   (cmd_done),
    .cmd_rdata  (cmd_rdata),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  // Slice 0
  ixc_reset_retime u_slice_reset_0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[0])
  );

  ixc_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out    (slice_scan_out[0]),
    .probe_valid (probe_valid[0]),
    .probe_ready (probe_ready[0]),
    .probe_data  (probe_data[50:0]),
    .resp_valid  (resp_valid[0]),
    .resp_ready  (resp_ready[0]),
    .resp_data   (resp_data[50:0]),
    .miss_valid  (miss_valid[0]),
    .miss_ready  (miss_ready[0]),
    .miss_line   (miss_line[25:0]),
    .miss_id     (miss_id[3:0]),
    .fill_valid  (fill_valid[0]),
    .fill_ready  (fill_ready[0]),
    .fill_id     (fill_id[3:0]),
    .fill_err    (fill_err[0]),
    .fill_data   (fill_data_0),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[31:0])
  );

  assign scan_out[0] = slice_scan_out[0][3];

  // Slice 1
  ixc_reset_retime u_slice_reset_1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[1])
  );

  ixc_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out    (slice_scan_out[1]),
    .probe_valid (probe_valid[1]),
    .probe_ready (probe_ready[1]),
    .probe_data  (probe_data[101:51]),
    .resp_valid  (resp_valid[1]),
    .resp_ready  (resp_ready[1]),
    .resp_data   (resp_data[101:51]),
    .miss_valid  (miss_valid[1]),
    .miss_ready  (miss_ready[1]),
    .miss_line   (miss_line[51:26]),
    .miss_id     (miss_id[7:4]),
    .fill_valid  (fill_valid[1]),
    .fill_ready  (fill_ready[1]),
    .fill_id     (fill_id[7:4]),
    .fill_err    (fill_err[1]),
    .fill_data   (fill_data_0),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[63:32])
  );

  assign scan_out[1] = slice_scan_out[1][3];

  // Slice 2
  ixc_reset_retime u_slice_reset_2 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[2])
  );

  ixc_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out    (slice_scan_out[2]),
    .probe_valid (probe_valid[2]),
    .probe_ready (probe_ready[2]),
    .probe_data  (probe_data[152:102]),
    .resp_valid  (resp_valid[2]),
    .resp_ready  (resp_ready[2]),
    .resp_data   (resp_data[152:102]),
    .miss_valid  (miss_valid[2]),
    .miss_ready  (miss_ready[2]),
    .miss_line   (miss_line[77:52]),
    .miss_id     (miss_id[11:8]),
    .fill_valid  (fill_valid[2]),
    .fill_ready  (fill_ready[2]),
    .fill_id     (fill_id[11:8]),
    .fill_err    (fill_err[2]),
    .fill_data   (fill_data_0),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[95:64])
  );

  assign scan_out[2] = slice_scan_out[2][3];

  // Slice 3
  ixc_reset_retime u_slice_reset_3 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[3])
  );

  ixc_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out    (slice_scan_out[3]),
    .probe_valid (probe_valid[3]),
    .probe_ready (probe_ready[3]),
    .probe_data  (probe_data[203:153]),
    .resp_valid  (resp_valid[3]),
    .resp_ready  (resp_ready[3]),
    .resp_data   (resp_data[203:153]),
    .miss_valid  (miss_valid[3]),
    .miss_ready  (miss_ready[3]),
    .miss_line   (miss_line[103:78]),
    .miss_id     (miss_id[15:12]),
    .fill_valid  (fill_valid[3]),
    .fill_ready  (fill_ready[3]),
    .fill_id     (fill_id[15:12]),
    .fill_err    (fill_err[3]),
    .fill_data   (fill_data_0),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[127:96])
  );

  assign scan_out[3] = slice_scan_out[3][3];

  // Slice 4
  ixc_reset_retime u_slice_reset_4 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[4])
  );

  ixc_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out    (slice_scan_out[4]),
    .probe_valid (probe_valid[4]),
    .probe_ready (probe_ready[4]),
    .probe_data  (probe_data[254:204]),
    .resp_valid  (resp_valid[4]),
    .resp_ready  (resp_ready[4]),
    .resp_data   (resp_data[254:204]),
    .miss_valid  (miss_valid[4]),
    .miss_ready  (miss_ready[4]),
    .miss_line   (miss_line[129:104]),
    .miss_id     (miss_id[19:16]),
    .fill_valid  (fill_valid[4]),
    .fill_ready  (fill_ready[4]),
    .fill_id     (fill_id[19:16]),
    .fill_err    (fill_err[4]),
    .fill_data   (fill_data_1),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[4]),
    .cfg_rdata   (cfg_rdata[159:128])
  );

  assign scan_out[4] = slice_scan_out[4][3];

  // Slice 5
  ixc_reset_retime u_slice_reset_5 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[5])
  );

  ixc_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out    (slice_scan_out[5]),
    .probe_valid (probe_valid[5]),
    .probe_ready (probe_ready[5]),
    .probe_data  (probe_data[305:255]),
    .resp_valid  (resp_valid[5]),
    .resp_ready  (resp_ready[5]),
    .resp_data   (resp_data[305:255]),
    .miss_valid  (miss_valid[5]),
    .miss_ready  (miss_ready[5]),
    .miss_line   (miss_line[155:130]),
    .miss_id     (miss_id[23:20]),
    .fill_valid  (fill_valid[5]),
    .fill_ready  (fill_ready[5]),
    .fill_id     (fill_id[23:20]),
    .fill_err    (fill_err[5]),
    .fill_data   (fill_data_1),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[5]),
    .cfg_rdata   (cfg_rdata[191:160])
  );

  assign scan_out[5] = slice_scan_out[5][3];

  // Slice 6
  ixc_reset_retime u_slice_reset_6 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[6])
  );

  ixc_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out    (slice_scan_out[6]),
    .probe_valid (probe_valid[6]),
    .probe_ready (probe_ready[6]),
    .probe_data  (probe_data[356:306]),
    .resp_valid  (resp_valid[6]),
    .resp_ready  (resp_ready[6]),
    .resp_data   (resp_data[356:306]),
    .miss_valid  (miss_valid[6]),
    .miss_ready  (miss_ready[6]),
    .miss_line   (miss_line[181:156]),
    .miss_id     (miss_id[27:24]),
    .fill_valid  (fill_valid[6]),
    .fill_ready  (fill_ready[6]),
    .fill_id     (fill_id[27:24]),
    .fill_err    (fill_err[6]),
    .fill_data   (fill_data_1),
    .cfg_valid   (cfg_valid[6]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[6]),
    .cfg_rdata   (cfg_rdata[223:192])
  );

  assign scan_out[6] = slice_scan_out[6][3];

  // Slice 7
  ixc_reset_retime u_slice_reset_7 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (slice_rst_n[7])
  );

  ixc_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out    (slice_scan_out[7]),
    .probe_valid (probe_valid[7]),
    .probe_ready (probe_ready[7]),
    .probe_data  (probe_data[407:357]),
    .resp_valid  (resp_valid[7]),
    .resp_ready  (resp_ready[7]),
    .resp_data   (resp_data[407:357]),
    .miss_valid  (miss_valid[7]),
    .miss_ready  (miss_ready[7]),
    .miss_line   (miss_line[207:182]),
    .miss_id     (miss_id[31:28]),
    .fill_valid  (fill_valid[7]),
    .fill_ready  (fill_ready[7]),
    .fill_id     (fill_id[31:28]),
    .fill_err    (fill_err[7]),
    .fill_data   (fill_data_1),
    .cfg_valid   (cfg_valid[7]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[7]),
    .cfg_rdata   (cfg_rdata[255:224])
  );

  assign scan_out[7] = slice_scan_out[7][3];

endmodule
