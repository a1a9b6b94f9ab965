// Four-state reset bench
`timescale 1ns / 1ps
module four_state_tb;

  localparam int CHECKED_CYCLES = 256;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;
  int checked = 0;
  int unknown = 0;

  // Valids idle and data unknown, so that only reset can settle the control outputs
  logic [7:0] lane_req_valid = '0;
  logic [383:0] lane_req_data = 'x;
  logic [7:0] lane_rsp_ready = '1;
  logic axi_arready = 1'b1;
  logic axi_rvalid = 1'b0;
  logic [511:0] axi_rdata = 'x;
  logic [6:0] axi_rid = 'x;
  logic [1:0] axi_rresp = 'x;
  logic axi_rlast = 'x;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;

  wire [7:0] lane_req_ready;
  wire [7:0] lane_rsp_valid;
  wire [383:0] lane_rsp_data;
  wire axi0_arvalid;
  wire axi0_rready;
  wire axi1_arvalid;
  wire axi1_rready;
  wire [31:0] axi0_araddr;
  wire [31:0] axi1_araddr;
  wire [6:0] axi0_arid;
  wire [6:0] axi1_arid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;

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
    .axi0_arready   (axi_arready),
    .axi0_araddr    (axi0_araddr),
    .axi0_arid      (axi0_arid),
    .axi0_rvalid    (axi_rvalid),
    .axi0_rready    (axi0_rready),
    .axi0_rdata     (axi_rdata),
    .axi0_rid       (axi_rid),
    .axi0_rresp     (axi_rresp),
    .axi0_rlast     (axi_rlast),
    .axi1_arvalid   (axi1_arvalid),
    .axi1_arready   (axi_arready),
    .axi1_araddr    (axi1_araddr),
    .axi1_arid      (axi1_arid),
    .axi1_rvalid    (axi_rvalid),
    .axi1_rready    (axi1_rready),
    .axi1_rdata     (axi_rdata),
    .axi1_rid       (axi_rid),
    .axi1_rresp     (axi_rresp),
    .axi1_rlast     (axi_rlast),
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

  always #0.5555 clk = ~clk;
  always #2.0 hclk = ~hclk;

  // Report each control output that is unknown at a falling edge
  task automatic check_controls(string domain);
    struct {string name; logic [7:0] value;} controls[$];
    controls.push_back('{"lane_req_ready", lane_req_ready});
    controls.push_back('{"lane_rsp_valid", lane_rsp_valid});
    controls.push_back('{"axi0_arvalid", {7'b0, axi0_arvalid}});
    controls.push_back('{"axi0_rready", {7'b0, axi0_rready}});
    controls.push_back('{"axi1_arvalid", {7'b0, axi1_arvalid}});
    controls.push_back('{"axi1_rready", {7'b0, axi1_rready}});
    controls.push_back('{"ahb_hreadyout", {7'b0, ahb_hreadyout}});
    controls.push_back('{"ahb_hresp", {7'b0, ahb_hresp}});
    controls.push_back('{"scan_out", scan_out});
    foreach (controls[i]) begin
      if ($isunknown(controls[i].value)) begin
        unknown++;
        if (unknown <= 20) $display("[%0t] four_state: %s is %b at a %s edge", $realtime, controls[i].name,
                                    controls[i].value, domain);
      end
    end
    checked++;
  endtask

  always @(negedge clk) if (checking) check_controls("clk");
  always @(negedge hclk) if (checking) check_controls("hclk");

  // Read one register over AHB, so that the handshake to the core runs once
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 'x;
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    // Hold both resets for six AHB cycles, then release them in the order asked for
    $display("four_state: resets asserted from an unknown state");
    repeat (6) @(posedge hclk);
    if ($test$plusargs("ahb_first")) begin
      @(negedge hclk);
      hresetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge hclk);
      hresetn = 1'b1;
    end
    $display("[%0t] four_state: resets released, %s first", $realtime,
             $test$plusargs("ahb_first") ? "hresetn" : "rst_n");
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // Stay idle, then read the identification register
    repeat (CHECKED_CYCLES / 2) @(posedge clk);
    fork
      ahb_read(12'h000, data, error);
      begin
        repeat (400) @(posedge hclk);
        $display("four_state: the AHB read did not complete");
        unknown++;
      end
    join_any
    disable fork;
    $display("[%0t] four_state: identification register read %h, hresp %b", $realtime, data, error);
    repeat (CHECKED_CYCLES / 2) @(posedge clk);
    checking = 1'b0;

    if (unknown) begin
      $display("FAIL four_state: %0d unknown control outputs in %0d edges after reset", unknown, checked);
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS four_state: no control output unknown in %0d edges after reset", checked);
    end
    $finish;
  end

endmodule
