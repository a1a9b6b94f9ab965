// Context rows

module ixc_ctx_store
  import ixc_slice_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CW = $clog2(CONTEXTS)
) (
  input  logic             clk,
  input  logic             read,
  input  logic [CW-1:0]    read_context,
  output logic [ROW_W-1:0] rdata,
  input  logic             write,
  input  logic [CW-1:0]    write_context,
  input  logic [ROW_W-1:0] wdata
);

  localparam int BANKS = (CONTEXTS + 31) / 32;
  localparam int BW    = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANKS-1:0][ROW_W-1:0] bank_rdata;
  logic [BW-1:0]               read_bank;
  logic [BW-1:0]               write_bank;
  logic [4:0]                  read_address;
  logic [4:0]                  write_address;

  // Split the context index into bank and row
  if (BANKS > 1) begin : g_banked
    assign read_bank  = BW'(read_context >> 5);
    assign write_bank = BW'(write_context >> 5);
  end else begin : g_single
    assign read_bank  = '0;
    assign write_bank = '0;
  end

  assign read_address  = 5'(read_context);
  assign write_address = 5'(write_context);

  // Two register files per bank hold the 92-bit row
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      ixc_sram_ctx u_rows (
        .clk           (clk),
        .read          (read & (read_bank == BW'(b))),
        .read_address  (read_address),
        .rdata         (bank_rdata[b][46 * h +: 46]),
        .write         (write & (write_bank == BW'(b))),
        .write_address (write_address),
        .wdata         (wdata[46 * h +: 46])
      );
    end
  end

  // Select the bank that was read
  if (BANKS > 1) begin : g_bank_select
    logic [BW-1:0] read_bank_q;
    always_ff @(posedge clk) begin
      if (read) begin
        read_bank_q <= read_bank;
      end
    end
    assign rdata = bank_rdata[read_bank_q];
  end else begin : g_bank_only
    assign rdata = bank_rdata[0];
  end

endmodule
