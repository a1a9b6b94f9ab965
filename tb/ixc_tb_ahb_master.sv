// AHB-Lite master
`timescale 1ns / 1ps
module ixc_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import ixc_tb_pkg::*;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  bit checks_enabled;
  bit trace;
  bit busy;
  bit aborted;
  logic hresp_last;
  logic hreadyout_last;
  longint unsigned transfers;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    checks_enabled = 1'b0;
    trace = $test$plusargs("trace_ahb");
    busy = 1'b0;
    transfers = 0;
  end

  // One transfer. Inputs change at falling edges of hclk, half a cycle away from the edges that sample them.
  // With drive_now set, the address phase is driven at once, which must then be at a falling edge.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data, input bit [2:0] size,
                          output bit [31:0] read_data, output bit error, input bit drive_now = 1'b0);
    busy = 1'b1;
    aborted = 1'b0;
    if (!drive_now)
      @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;

    // Address phase ends at an edge with HREADY high
    do
      @(posedge hclk);
    while (hreadyout !== 1'b1 && hresetn !== 1'b0);
    if (hresetn === 1'b0) begin
      abort();
      read_data = '0;
      error = 1'b0;
      return;
    end
    @(negedge hclk);
    hsel = 1'($urandom_range(0, 1));
    htrans = TRANS_IDLE;
    haddr = 12'($urandom());
    hwrite = 1'($urandom());
    hwdata = write_data;

    // Data phase
    do begin
      @(posedge hclk);
      if (trace)
        $display("[%0t] AHB data phase: hreadyout %b hresp %b hrdata %08h", $realtime, hreadyout, hresp, hrdata);
    end while (hreadyout !== 1'b1 && hresetn !== 1'b0);
    if (hresetn === 1'b0) begin
      abort();
      read_data = '0;
      error = 1'b0;
      return;
    end
    read_data = hrdata;
    error = hresp === 1'b1;
    if (!write && !error && $isunknown(hrdata))
      fail($sformatf("AHB: unknown read data %08h from %03h", hrdata, address));
    if (hresp !== 1'b0 && hresp !== 1'b1)
      fail($sformatf("AHB: HRESP unknown at the end of a transfer to %03h", address));
    transfers++;
    if (trace)
      $display("[%0t] AHB %s %03h size %0d: %08h%s", $realtime, write ? "write" : "read", address, size,
               write ? write_data : read_data, error ? " ERROR" : "");
    busy = 1'b0;
  endtask

  // The AHB reset ends a transfer: the bus goes idle
  function automatic void abort();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    aborted = 1'b1;
    busy = 1'b0;
  endfunction

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    transfer(1'b1, address, data, 3'd2, unused, error);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error);
    transfer(1'b0, address, 32'h0, 3'd2, data, error);
  endtask

  // Protocol checks on the slave's responses
  always @(posedge hclk) begin
    if (trace)
      $display("[%0t] AHB bus: hresetn %b hsel %b htrans %b haddr %03h hwrite %b hwdata %08h hreadyout %b hresp %b hrdata %08h",
               $realtime, hresetn, hsel, htrans, haddr, hwrite, hwdata, hreadyout, hresp, hrdata);
    if (checks_enabled && hresetn === 1'b1) begin
      if ($isunknown(hreadyout))
        fail("AHB: HREADYOUT unknown");
      if (hresp === 1'b1 && hreadyout === 1'b1 && !(hresp_last === 1'b1 && hreadyout_last === 1'b0))
        fail("AHB: ERROR response without its first cycle");
      if (hresp_last === 1'b1 && hreadyout_last === 1'b0 && !(hresp === 1'b1))
        fail("AHB: ERROR response not held for its second cycle");
    end
    hresp_last <= hresp;
    hreadyout_last <= hreadyout;
  end

endmodule
