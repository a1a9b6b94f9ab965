// Port trace of the top
`timescale 1ns / 1ps
module ixc_tb_trace (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   lane_req_valid,
  input  logic [7:0]   lane_req_ready,
  input  logic [383:0] lane_req_data,
  input  logic [7:0]   lane_rsp_valid,
  input  logic [7:0]   lane_rsp_ready,
  input  logic [383:0] lane_rsp_data,
  input  logic         axi0_arvalid,
  input  logic         axi0_arready,
  input  logic [31:0]  axi0_araddr,
  input  logic [6:0]   axi0_arid,
  input  logic         axi0_rvalid,
  input  logic         axi0_rready,
  input  logic [511:0] axi0_rdata,
  input  logic [6:0]   axi0_rid,
  input  logic [1:0]   axi0_rresp,
  input  logic         axi0_rlast,
  input  logic         axi1_arvalid,
  input  logic         axi1_arready,
  input  logic [31:0]  axi1_araddr,
  input  logic [6:0]   axi1_arid,
  input  logic         axi1_rvalid,
  input  logic         axi1_rready,
  input  logic [511:0] axi1_rdata,
  input  logic [6:0]   axi1_rid,
  input  logic [1:0]   axi1_rresp,
  input  logic         axi1_rlast,
  input  logic [7:0]   scan_out,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  input  logic [31:0]  ahb_hrdata
);

  import ixc_tb_pkg::*;

  // One clock's ports: the sample held back until the next edge, the values
  // last written or expected, and the golden lines still to come
  class ixc_tb_trace_stream;
    string name;
    string prefix;
    string ports[$];
    int widths[$];
    int index[string];
    bit started;
    bit held;
    longint unsigned held_cycle;
    realtime held_time;
    string held_values[$];
    string last_values[$];
    bit have_last;
    longint unsigned last_cycle;
    longint unsigned cycles_done;
    longint unsigned lines_done;
    string lines[$];
    longint unsigned line_cycles[$];
    longint unsigned end_cycle;

    function new(string clock_name, string line_prefix);
      name = clock_name;
      prefix = line_prefix;
      started = 1'b0;
      held = 1'b0;
      have_last = 1'b0;
      last_cycle = 0;
      cycles_done = 0;
      lines_done = 0;
      end_cycle = 0;
    endfunction

    function void add(string port, int width);
      index[port] = ports.size();
      ports.push_back(port);
      widths.push_back(width);
      held_values.push_back("");
      last_values.push_back("");
    endfunction

    function string port_line();
      string text;
      text = {"ports ", name};
      foreach (ports[p])
        text = {text, $sformatf(" %s:%0d", ports[p], widths[p])};
      return text;
    endfunction
  endclass

  ixc_tb_trace_stream clk_stream;
  ixc_tb_trace_stream hclk_stream;

  // Set before any process runs, because the testbench opens the trace at time 0
  bit printing = 1'b0;
  bit checking = 1'b0;
  bit opened = 1'b0;
  bit stopped = 1'b0;
  string check_path;
  string golden_run;
  string golden_ports[2];
  longint unsigned hclk_cycle = 0;

  // Name the ports of each clock
  function automatic void make_streams();
    clk_stream = new("clk", "c");
    hclk_stream = new("hclk", "h");

    // Inputs that the testbench drives on clk, then the outputs; the test inputs are tied low
    clk_stream.add("rst_n", 1);
    clk_stream.add("lane_req_valid", 8);
    clk_stream.add("lane_req_data", 384);
    clk_stream.add("lane_rsp_ready", 8);
    clk_stream.add("axi0_arready", 1);
    clk_stream.add("axi0_rvalid", 1);
    clk_stream.add("axi0_rdata", 512);
    clk_stream.add("axi0_rid", 7);
    clk_stream.add("axi0_rresp", 2);
    clk_stream.add("axi0_rlast", 1);
    clk_stream.add("axi1_arready", 1);
    clk_stream.add("axi1_rvalid", 1);
    clk_stream.add("axi1_rdata", 512);
    clk_stream.add("axi1_rid", 7);
    clk_stream.add("axi1_rresp", 2);
    clk_stream.add("axi1_rlast", 1);
    clk_stream.add("lane_req_ready", 8);
    clk_stream.add("lane_rsp_valid", 8);
    clk_stream.add("lane_rsp_data", 384);
    clk_stream.add("axi0_arvalid", 1);
    clk_stream.add("axi0_araddr", 32);
    clk_stream.add("axi0_arid", 7);
    clk_stream.add("axi0_rready", 1);
    clk_stream.add("axi1_arvalid", 1);
    clk_stream.add("axi1_araddr", 32);
    clk_stream.add("axi1_arid", 7);
    clk_stream.add("axi1_rready", 1);
    clk_stream.add("scan_out", 8);

    // AHB port; HREADY is HREADYOUT looped back
    hclk_stream.add("hresetn", 1);
    hclk_stream.add("ahb_hsel", 1);
    hclk_stream.add("ahb_haddr", 12);
    hclk_stream.add("ahb_htrans", 2);
    hclk_stream.add("ahb_hwrite", 1);
    hclk_stream.add("ahb_hsize", 3);
    hclk_stream.add("ahb_hwdata", 32);
    hclk_stream.add("ahb_hreadyout", 1);
    hclk_stream.add("ahb_hresp", 1);
    hclk_stream.add("ahb_hrdata", 32);

  endfunction

  // Values as hexadecimal text, unknown digits included
  function automatic void sample_clk();
    clk_stream.held_values[0] = $sformatf("%h", rst_n);
    clk_stream.held_values[1] = $sformatf("%h", lane_req_valid);
    clk_stream.held_values[2] = $sformatf("%h", lane_req_data);
    clk_stream.held_values[3] = $sformatf("%h", lane_rsp_ready);
    clk_stream.held_values[4] = $sformatf("%h", axi0_arready);
    clk_stream.held_values[5] = $sformatf("%h", axi0_rvalid);
    clk_stream.held_values[6] = $sformatf("%h", axi0_rdata);
    clk_stream.held_values[7] = $sformatf("%h", axi0_rid);
    clk_stream.held_values[8] = $sformatf("%h", axi0_rresp);
    clk_stream.held_values[9] = $sformatf("%h", axi0_rlast);
    clk_stream.held_values[10] = $sformatf("%h", axi1_arready);
    clk_stream.held_values[11] = $sformatf("%h", axi1_rvalid);
    clk_stream.held_values[12] = $sformatf("%h", axi1_rdata);
    clk_stream.held_values[13] = $sformatf("%h", axi1_rid);
    clk_stream.held_values[14] = $sformatf("%h", axi1_rresp);
    clk_stream.held_values[15] = $sformatf("%h", axi1_rlast);
    clk_stream.held_values[16] = $sformatf("%h", lane_req_ready);
    clk_stream.held_values[17] = $sformatf("%h", lane_rsp_valid);
    clk_stream.held_values[18] = $sformatf("%h", lane_rsp_data);
    clk_stream.held_values[19] = $sformatf("%h", axi0_arvalid);
    clk_stream.held_values[20] = $sformatf("%h", axi0_araddr);
    clk_stream.held_values[21] = $sformatf("%h", axi0_arid);
    clk_stream.held_values[22] = $sformatf("%h", axi0_rready);
    clk_stream.held_values[23] = $sformatf("%h", axi1_arvalid);
    clk_stream.held_values[24] = $sformatf("%h", axi1_araddr);
    clk_stream.held_values[25] = $sformatf("%h", axi1_arid);
    clk_stream.held_values[26] = $sformatf("%h", axi1_rready);
    clk_stream.held_values[27] = $sformatf("%h", scan_out);
  endfunction

  function automatic void sample_hclk();
    hclk_stream.held_values[0] = $sformatf("%h", hresetn);
    hclk_stream.held_values[1] = $sformatf("%h", ahb_hsel);
    hclk_stream.held_values[2] = $sformatf("%h", ahb_haddr);
    hclk_stream.held_values[3] = $sformatf("%h", ahb_htrans);
    hclk_stream.held_values[4] = $sformatf("%h", ahb_hwrite);
    hclk_stream.held_values[5] = $sformatf("%h", ahb_hsize);
    hclk_stream.held_values[6] = $sformatf("%h", ahb_hwdata);
    hclk_stream.held_values[7] = $sformatf("%h", ahb_hreadyout);
    hclk_stream.held_values[8] = $sformatf("%h", ahb_hresp);
    hclk_stream.held_values[9] = $sformatf("%h", ahb_hrdata);
  endfunction

  // Stop the run at the first difference
  function automatic void stop(string message);
    if (stopped)
      return;
    stopped = 1'b1;
    error_count++;
    $display("BENCH ERROR at %0t (cycle %0d): trace check: %s", $realtime, clk_cycle, message);
    $display("BENCH FAIL: the trace check against %s failed", check_path);
    $error("BENCH FAIL");
    $finish;
  endfunction

  // Write one sample: the ports that changed since the last line, all of them on the first
  function automatic void write_sample(ixc_tb_trace_stream stream);
    string text;
    bit any;
    any = 1'b0;
    text = $sformatf("%s %0d", stream.prefix, stream.held_cycle);
    foreach (stream.ports[p]) begin
      if (!stream.have_last || stream.held_values[p] != stream.last_values[p]) begin
        text = {text, " ", stream.ports[p], "=", stream.held_values[p]};
        stream.last_values[p] = stream.held_values[p];
        any = 1'b1;
      end
    end
    stream.have_last = 1'b1;
    if (any) begin
      $display("TRACE %s", text);
      stream.lines_done++;
    end
  endfunction

  // Take the golden values of one line
  function automatic void apply_line(ixc_tb_trace_stream stream, string line);
    string token;
    string name;
    int start;
    int equals;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) == " ") begin
        if (start >= 0) begin
          token = line.substr(start, i - 1);
          equals = -1;
          for (int k = token.len() - 1; k > 0; k--)
            if (token.getc(k) == "=")
              equals = k;
          if (equals > 0 && equals < token.len() - 1) begin
            name = token.substr(0, equals - 1);
            if (!stream.index.exists(name))
              stop($sformatf("the %s trace names an unknown port %s at cycle %0d", stream.name, name,
                             stream.held_cycle));
            else
              stream.last_values[stream.index[name]] = token.substr(equals + 1, token.len() - 1);
          end
        end
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // Compare one port's sample with the golden value
  // A payload counts only while its valid is high, because the interface
  // leaves it undefined otherwise; an unknown valid digit counts as high.
  // Each valid is compared before its payload, so both sides agree on it.
  function automatic bit differs(ixc_tb_trace_stream stream, int p);
    string name;
    string seen;
    string expected;
    string valid;
    int digits;
    name = stream.ports[p];
    seen = stream.held_values[p];
    expected = stream.last_values[p];
    if (seen.len() != expected.len())
      return 1'b1;
    if (name == "axi0_araddr" || name == "axi0_arid")
      return stream.held_values[stream.index["axi0_arvalid"]] == "0" ? 1'b0 : seen != expected;
    if (name == "axi1_araddr" || name == "axi1_arid")
      return stream.held_values[stream.index["axi1_arvalid"]] == "0" ? 1'b0 : seen != expected;
    if (name != "lane_rsp_data")
      return seen != expected;
    valid = stream.held_values[stream.index["lane_rsp_valid"]];
    digits = seen.len() / 8;
    for (int lane = 0; lane < 8; lane++) begin
      string digit;
      int first;
      digit = valid.substr(lane < 4 ? 1 : 0, lane < 4 ? 1 : 0);
      if (digit.atohex() % (2 ** (lane % 4 + 1)) < 2 ** (lane % 4) && digit != "x" && digit != "X"
          && digit != "z" && digit != "Z")
        continue;
      first = seen.len() - digits * (lane + 1);
      if (seen.substr(first, first + digits - 1) != expected.substr(first, first + digits - 1))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Apply the golden line of this cycle, if any, then compare every port
  function automatic void check_sample(ixc_tb_trace_stream stream);
    longint unsigned cycle;
    cycle = stream.held_cycle;
    if (!stream.have_last && (stream.line_cycles.size() == 0 || stream.line_cycles[0] != cycle)) begin
      stop($sformatf("the %s trace starts at cycle %0d, this run at cycle %0d", stream.name,
                     stream.line_cycles.size() == 0 ? 0 : stream.line_cycles[0], cycle));
      return;
    end
    if (cycle > stream.end_cycle) begin
      stop($sformatf("this run goes on past the %s trace's last cycle %0d", stream.name, stream.end_cycle));
      return;
    end
    if (stream.line_cycles.size() != 0 && stream.line_cycles[0] < cycle) begin
      stop($sformatf("the %s trace has a line at cycle %0d, which this run never sampled", stream.name,
                     stream.line_cycles[0]));
      return;
    end
    if (stream.line_cycles.size() != 0 && stream.line_cycles[0] == cycle) begin
      apply_line(stream, stream.lines.pop_front());
      void'(stream.line_cycles.pop_front());
    end
    stream.have_last = 1'b1;
    foreach (stream.ports[p]) begin
      if (differs(stream, p)) begin
        stop($sformatf("first difference at %s cycle %0d, port %s: expected %s, seen %s", stream.name, cycle,
                       stream.ports[p], stream.last_values[p], stream.held_values[p]));
        return;
      end
    end
    stream.cycles_done++;
  endfunction

  // Hand the held sample on, then hold this one
  function automatic void take(ixc_tb_trace_stream stream, longint unsigned cycle);
    if (stream.held) begin
      if (printing)
        write_sample(stream);
      if (checking)
        check_sample(stream);
      stream.last_cycle = stream.held_cycle;
    end
    stream.held = 1'b1;
    stream.held_cycle = cycle;
    stream.held_time = $realtime;
    if (stream == clk_stream)
      sample_clk();
    else
      sample_hclk();
  endfunction

  // Read the golden file whole, and refuse one that is missing, empty or cut short
  function automatic void load(string path);
    int file;
    string line;
    int count;
    int change_lines;
    longint unsigned cycle;
    longint unsigned clk_end;
    longint unsigned hclk_end;
    int lines_end;
    bit ended;

    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    change_lines = 0;
    lines_end = 0;
    ended = 1'b0;
    golden_run = "";
    golden_ports[0] = "";
    golden_ports[1] = "";
    while ($fgets(line, file) != 0) begin
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      count++;
      if (ended) begin
        stop($sformatf("%s holds lines after its end line", path));
        return;
      end
      if (line.len() > 4 && line.substr(0, 3) == "run ") begin
        golden_run = line.substr(4, line.len() - 1);
      end else if (line.len() > 10 && line.substr(0, 9) == "ports clk ") begin
        golden_ports[0] = line;
      end else if (line.len() > 11 && line.substr(0, 10) == "ports hclk ") begin
        golden_ports[1] = line;
      end else if (line.len() > 2 && (line.substr(0, 1) == "c " || line.substr(0, 1) == "h ")) begin
        cycle = longint'(line.substr(2, line.len() - 1).atoi());
        if (line.getc(0) == "c") begin
          clk_stream.lines.push_back(line);
          clk_stream.line_cycles.push_back(cycle);
        end else begin
          hclk_stream.lines.push_back(line);
          hclk_stream.line_cycles.push_back(cycle);
        end
        change_lines++;
      end else if (line.len() > 4 && line.substr(0, 3) == "end ") begin
        if ($sscanf(line, "end clk %d hclk %d lines %d", clk_end, hclk_end, lines_end) != 3) begin
          stop($sformatf("%s: unreadable end line", path));
          return;
        end
        ended = 1'b1;
      end else begin
        stop($sformatf("%s: unreadable line %0d", path, count));
        return;
      end
    end
    $fclose(file);
    if (count == 0) begin
      stop($sformatf("%s is empty", path));
      return;
    end
    if (!ended) begin
      stop($sformatf("%s is cut short: it has no end line", path));
      return;
    end
    if (lines_end != change_lines) begin
      stop($sformatf("%s is cut short: %0d of its %0d lines", path, change_lines, lines_end));
      return;
    end
    if (golden_run == "" || golden_ports[0] == "" || golden_ports[1] == "") begin
      stop($sformatf("%s lacks its run or port lines", path));
      return;
    end
    clk_stream.end_cycle = clk_end;
    hclk_stream.end_cycle = hclk_end;
    $display("[%0t] trace check: %0d lines of %s, to clk cycle %0d and hclk cycle %0d", $realtime, change_lines,
             path, clk_end, hclk_end);
  endfunction

  // Start the trace or its check; the run's description must match the golden one
  function automatic void open(string run);
    printing = $test$plusargs("trace_print");
    checking = $value$plusargs("trace_check=%s", check_path);
    if (!printing && !checking)
      return;
    make_streams();
    if (printing) begin
      $display("TRACE run %s", run);
      $display("TRACE %s", clk_stream.port_line());
      $display("TRACE %s", hclk_stream.port_line());
    end
    if (checking) begin
      $display("[%0t] trace check: reading %s", $realtime, check_path);
      if ($test$plusargs("revision_b")) begin
        stop("the golden trace holds revision A only, and this run has +revision_b");
        return;
      end
      load(check_path);
      if (stopped)
        return;
      if (golden_run != run) begin
        stop($sformatf("the trace is of the run '%s', this run is '%s'", golden_run, run));
        return;
      end
      if (golden_ports[0] != clk_stream.port_line() || golden_ports[1] != hclk_stream.port_line()) begin
        stop("the trace's port lines differ from the testbench's ports");
        return;
      end
    end
    opened = 1'b1;
  endfunction

  // Sample each rising edge once the domain's reset has ended
  always @(posedge clk) begin
    if (opened) begin
      if (rst_n === 1'b1)
        clk_stream.started = 1'b1;
      if (clk_stream.started)
        take(clk_stream, clk_cycle);
    end
  end

  always @(posedge hclk) begin
    if (opened) begin
      if (hresetn === 1'b1)
        hclk_stream.started = 1'b1;
      if (hclk_stream.started)
        take(hclk_stream, hclk_cycle);
    end
    hclk_cycle++;
  end

  // A sample taken at the very instant of the end is dropped, because the
  // order of processes woken by one edge is the simulator's choice
  function automatic void close_stream(ixc_tb_trace_stream stream);
    if (stream.held && stream.held_time < $realtime) begin
      if (printing)
        write_sample(stream);
      if (checking)
        check_sample(stream);
      stream.last_cycle = stream.held_cycle;
    end
    stream.held = 1'b0;
  endfunction

  // End the trace or its check with the run
  function automatic void close();
    if (!opened)
      return;
    close_stream(clk_stream);
    close_stream(hclk_stream);
    if (printing)
      $display("TRACE end clk %0d hclk %0d lines %0d", clk_stream.last_cycle, hclk_stream.last_cycle,
               clk_stream.lines_done + hclk_stream.lines_done);
    if (checking && !stopped) begin
      if (clk_stream.last_cycle != clk_stream.end_cycle || hclk_stream.last_cycle != hclk_stream.end_cycle)
        stop($sformatf("this run ended at clk cycle %0d and hclk cycle %0d, the trace at %0d and %0d",
                       clk_stream.last_cycle, hclk_stream.last_cycle, clk_stream.end_cycle, hclk_stream.end_cycle));
      else if (clk_stream.lines.size() + hclk_stream.lines.size() != 0)
        stop($sformatf("%0d lines of the trace were never reached",
                       clk_stream.lines.size() + hclk_stream.lines.size()));
      else
        $display("[%0t] trace check: %0d clk cycles and %0d hclk cycles match %s", $realtime,
                 clk_stream.cycles_done, hclk_stream.cycles_done, check_path);
    end
  endfunction

endmodule
