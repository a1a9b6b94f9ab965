// Response queue

module ixc_resp_queue
  import ixc_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Slot reserved in S2, written in S3
  input  logic        reserve,
  output logic        available,
  input  logic        push,
  input  logic [50:0] push_data,

  // Response port
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [50:0] resp_data
);

  // Slots behind the output register, a power of two
  localparam int DEPTH = RESP_SLOTS - 1;
  localparam int PW    = $clog2(DEPTH);
  localparam int CW    = $clog2(RESP_SLOTS + 1);

  logic [DEPTH-1:0][50:0] held;
  logic [PW-1:0]          read_pointer;
  logic [PW-1:0]          write_pointer;
  logic [CW-1:0]          held_count;
  logic [CW-1:0]          credit;
  logic                   taken;
  logic                   output_free;
  logic                   bypass;
  logic                   from_held;
  logic                   to_held;

  // The output register takes the oldest response; resp_ready steers only its load
  assign taken       = resp_valid & resp_ready;
  assign output_free = ~resp_valid | taken;
  assign from_held   = output_free & (held_count != '0);
  assign bypass      = output_free & (held_count == '0) & push;
  assign to_held     = push & ~bypass;
  assign available   = credit != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= CW'(RESP_SLOTS);
      held_count    <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      resp_valid    <= 1'b0;
    end else begin
      credit     <= credit - CW'(reserve) + CW'(taken);
      held_count <= held_count + CW'(to_held) - CW'(from_held);
      if (to_held) begin
        write_pointer <= write_pointer + PW'(1);
      end
      if (from_held) begin
        read_pointer <= read_pointer + PW'(1);
      end
      if (output_free) begin
        resp_valid <= (held_count != '0) | push;
      end
    end
  end

  // Write every response behind the output register; a bypassed one is not counted
  always_ff @(posedge clk) begin
    if (push) begin
      held[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      resp_data <= (held_count != '0) ? held[read_pointer] : push_data;
    end
  end

endmodule
