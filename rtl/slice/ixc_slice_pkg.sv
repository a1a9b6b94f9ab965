// Slice constants

package ixc_slice_pkg;

  // Context row fields
  localparam int ROW_W          = 92;
  localparam int ROW_KEY        = 0;
  localparam int ROW_TAG        = 32;
  localparam int ROW_LANE       = 43;
  localparam int ROW_REGION     = 46;
  localparam int ROW_LEVEL      = 51;
  localparam int ROW_RESUME     = 54;
  localparam int ROW_KIND       = 57;
  localparam int ROW_INSERT     = 59;

  // Bit 58 is the chain-head flag of the node to fetch. While the level field
  // is 0 it holds the insert bit of level 0 instead, because the root is
  // always a chain head and its fetch may have to be retried.
  localparam int ROW_HEAD       = 58;

  // The line to fetch again; an answer keeps its status in the low two bits
  localparam int ROW_LINE       = 66;

  // Miss entry states
  localparam logic [2:0] ENTRY_FREE     = 3'd0;
  localparam logic [2:0] ENTRY_ISSUE    = 3'd1;
  localparam logic [2:0] ENTRY_PENDING  = 3'd2;
  localparam logic [2:0] ENTRY_FILLED   = 3'd3;
  localparam logic [2:0] ENTRY_TAGWRITE = 3'd4;
  localparam logic [2:0] ENTRY_KEPT     = 3'd5;

  // Sources of a context's next step
  localparam logic [2:0] SOURCE_SLOT   = 3'd0;
  localparam logic [2:0] SOURCE_FILL   = 3'd1;
  localparam logic [2:0] SOURCE_ERROR  = 3'd2;
  localparam logic [2:0] SOURCE_RETRY  = 3'd3;
  localparam logic [2:0] SOURCE_ANSWER = 3'd4;
  localparam logic [2:0] SOURCE_ROOT   = 3'd5;

  // Response status
  localparam logic [1:0] STATUS_FOUND  = 2'd0;
  localparam logic [1:0] STATUS_ABSENT = 2'd1;
  localparam logic [1:0] STATUS_ERROR  = 2'd2;
  localparam logic [1:0] STATUS_DEPTH  = 2'd3;

  // Step outcomes
  localparam logic [2:0] OUTCOME_DONE      = 3'd0;
  localparam logic [2:0] OUTCOME_READY     = 3'd1;
  localparam logic [2:0] OUTCOME_MERGE     = 3'd2;
  localparam logic [2:0] OUTCOME_ALLOCATE  = 3'd3;
  localparam logic [2:0] OUTCOME_WAIT_LINE = 3'd4;
  localparam logic [2:0] OUTCOME_WAIT_RESP = 3'd5;

  localparam int ENTRIES      = 16;
  localparam int RESP_SLOTS   = 3;

  // Compare value of a key
  function automatic logic [31:0] compare_value(input logic [31:0] key, input logic hash);
    logic [31:0] bucket;
    bucket = {16'h0, key[31:16] ^ key[15:0]};
    return hash ? bucket : key;
  endfunction

  // Set index from the compare value, offset and region
  function automatic logic [5:0] set_index(input logic [31:0] value, input logic [2:0] offset, input logic [4:0] region);
    logic [5:0] bits;
    case (offset)
      3'd0:    bits = value[31:26];
      3'd1:    bits = value[27:22];
      3'd2:    bits = value[23:18];
      3'd3:    bits = value[19:14];
      3'd4:    bits = value[15:10];
      3'd5:    bits = value[11:6];
      3'd6:    bits = value[7:2];
      default: bits = value[5:0];
    endcase
    return bits ^ {region, 1'b0};
  endfunction

endpackage
