// Range tags, tag state and replacement state

module ixc_tag_store (
  input  logic         clk,
  input  logic         rst_n,

  // Probe read in P1
  input  logic         probe_read,
  input  logic [5:0]   probe_set,
  output logic         port_busy,
  output logic [255:0] range_rdata,
  output logic [83:0]  state_rdata,

  // Tag write of a miss entry
  input  logic         write_request,
  input  logic [5:0]   write_set,
  input  logic [1:0]   write_way,
  input  logic         write_valid,
  input  logic [20:0]  write_word,
  input  logic [31:0]  write_lo,
  input  logic [31:0]  write_hi,
  output logic         write_grant,
  output logic         write_done,

  // Flush and clear
  input  logic         flush_start,
  output logic         sweep_busy,

  // Replacement state
  input  logic         probe_touch,
  input  logic [5:0]   probe_touch_set,
  input  logic [1:0]   probe_touch_way,
  input  logic         insert_touch,
  input  logic [5:0]   insert_touch_set,
  input  logic [1:0]   insert_touch_way,
  input  logic [5:0]   victim_set,
  output logic [2:0]   victim_bits
);

  logic        sweep_pending;
  logic        sweeping;
  logic [5:0]  sweep_set;
  logic        rmw_write;
  logic        rmw_read;
  logic        sweep_go;
  logic        range_enable;
  logic        range_write;
  logic        state_enable;
  logic        state_write;
  logic [5:0]  address;
  logic [255:0] range_wdata;
  logic [83:0]  state_wdata;
  logic [63:0][2:0] lru;
  logic [2:0]  inserted_bits;
  logic        touch_late;
  logic [5:0]  touch_late_set;
  logic [1:0]  touch_late_way;

  // Grant the port: sweep, then tag write, then probes
  assign sweep_go   = sweep_pending & ~rmw_write;
  assign rmw_read   = write_request & ~sweep_pending & ~sweeping & ~rmw_write;
  assign port_busy  = sweep_pending | sweeping | rmw_write | write_request;
  assign write_grant = rmw_read;
  assign write_done  = rmw_write;
  assign sweep_busy  = sweep_pending | sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= 1'b1;
      sweeping      <= 1'b0;
      sweep_set     <= '0;
      rmw_write     <= 1'b0;
    end else begin
      rmw_write <= rmw_read;
      if (flush_start) begin
        sweep_pending <= 1'b1;
      end else if (sweep_go) begin
        sweep_pending <= 1'b0;
      end
      if (sweep_go) begin
        sweeping  <= 1'b1;
        sweep_set <= '0;
      end else if (sweeping) begin
        sweep_set <= sweep_set + 6'd1;
        if (sweep_set == 6'd63) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  // Merge the entry's way into the set. Each way is written at a constant
  // offset, because synthesis turns a part-select at a variable offset into
  // a shifted select wider than its source, which the simulator misreads.
  always_comb begin
    range_wdata = range_rdata;
    state_wdata = state_rdata;
    for (int w = 0; w < 4; w++) begin
      if (write_way == 2'(w)) begin
        if (write_valid) begin
          range_wdata[64 * w +: 64] = {write_hi, write_lo};
          state_wdata[21 * w +: 21] = write_word;
        end else begin
          state_wdata[21 * w +: 21] = '0;
        end
      end
    end
    if (sweeping) begin
      state_wdata = '0;
    end
  end

  // Drive the macros
  always_comb begin
    address = probe_set;
    if (sweeping) begin
      address = sweep_set;
    end else if (rmw_read | rmw_write) begin
      address = write_set;
    end
  end

  assign range_write  = rmw_write & write_valid;
  assign range_enable = rmw_read | range_write | probe_read;
  assign state_write  = rmw_write | sweeping;
  assign state_enable = rmw_read | state_write | probe_read;

  ixc_sram_range u_range (
    .clk     (clk),
    .enable  (range_enable),
    .write   (range_write),
    .address (address),
    .wdata   (range_wdata),
    .rdata   (range_rdata)
  );

  for (genvar m = 0; m < 3; m++) begin : g_state
    ixc_sram_tag u_state (
      .clk     (clk),
      .enable  (state_enable),
      .write   (state_write),
      .address (address),
      .wdata   (state_wdata[28 * m +: 28]),
      .rdata   (state_rdata[28 * m +: 28])
    );
  end

  // Apply a probe's touch a cycle late, off the range compare's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_late <= 1'b0;
    end else begin
      touch_late <= probe_touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_late_set <= probe_touch_set;
    touch_late_way <= probe_touch_way;
  end

  // Update tree pseudo-LRU bits, inserts first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (insert_touch && insert_touch_set == 6'(s)) begin
          lru[s][0] <= ~insert_touch_way[1];
          if (insert_touch_way[1]) begin
            lru[s][2] <= ~insert_touch_way[0];
          end else begin
            lru[s][1] <= ~insert_touch_way[0];
          end
        end else if (touch_late && touch_late_set == 6'(s)) begin
          lru[s][0] <= ~touch_late_way[1];
          if (touch_late_way[1]) begin
            lru[s][2] <= ~touch_late_way[0];
          end else begin
            lru[s][1] <= ~touch_late_way[0];
          end
        end
      end
    end
  end

  // Replacement bits of the victim's set, with this cycle's insert applied.
  // The insert's own set is read from its register, so that only the set
  // compare and a 2:1 select sit behind the victim's set index.
  always_comb begin
    inserted_bits = lru[insert_touch_set];
    inserted_bits[0] = ~insert_touch_way[1];
    if (insert_touch_way[1]) begin
      inserted_bits[2] = ~insert_touch_way[0];
    end else begin
      inserted_bits[1] = ~insert_touch_way[0];
    end
  end

  assign victim_bits = (insert_touch && insert_touch_set == victim_set) ? inserted_bits : lru[victim_set];

endmodule
