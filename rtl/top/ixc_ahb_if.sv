// AHB-Lite slave and handshake to the core clock

module ixc_ahb_if (
  // AHB domain
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_rst_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        address_phase;
  logic        address_taken;
  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_sync;
  logic        request_sync;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        busy;
  logic        start;

  // AHB side

  assign address_phase = (state == IDLE || state == ERROR_LAST) & hsel & htrans[1] & hready;

  // The synchronized reset ends two edges after the pin, and a master may start a
  // transfer at the first. Take its address phase anyway and keep its data phase.
  // The pin clears address_taken at once, so that no edge in reset keeps a state
  // from power-up. The master drives IDLE around the release, so the register's
  // input equals its cleared value there and recovery cannot upset it.
  ixc_clear_register u_address_taken (
    .clk         (hclk),
    .test_mode   (test_mode),
    .raw_clear_n (hresetn),
    .d           (address_phase),
    .q           (address_taken)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n && !address_taken && !address_phase) begin
      state     <= IDLE;
      request   <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          hresp <= 1'b0;
          if (address_phase) begin
            state     <= DATA;
            hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end
        // Raise the request once the previous acknowledge has fallen
        DATA: begin
          if (!ack_sync) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            if (ack_err) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state     <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end
        // Finish the two-cycle error response
        default: begin
          state     <= ERROR_LAST;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Hold address, direction and data while the request is high
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      request_addr  <= haddr[11:2];
      request_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA && !ack_sync) begin
      request_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == REQUEST && ack_sync) begin
      hrdata <= ack_rdata;
    end
  end

  ixc_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  // Core side

  ixc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign start = request_sync & ~ack & ~busy;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      busy      <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= start & rst_n;
      if (start) begin
        busy <= rst_n;
      end else if (cmd_done || !rst_n) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cmd_write <= request_write;
      cmd_addr  <= request_addr;
      cmd_wdata <= request_wdata;
    end
  end

  // Answer with an error while the core is in reset, so that the access has no effect
  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      ack     <= 1'b0;
      ack_err <= 1'b0;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end else if (start && !rst_n) begin
      ack     <= 1'b1;
      ack_err <= 1'b1;
    end else if (busy && (cmd_done || !rst_n)) begin
      ack     <= 1'b1;
      ack_err <= ~rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && cmd_done) begin
      ack_rdata <= cmd_rdata;
    end
  end

endmodule
