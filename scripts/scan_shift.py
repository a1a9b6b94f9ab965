#!/usr/bin/env python3
# Scan shift simulation
import argparse
import glob
import os
import random
import re
import subprocess
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "primitive"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)", re.M)


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Take the kit's RVT models of the combinational cells for every flavour, since
# the flavours share their function; the primitives stay in the RVT copy alone.
# The sequential cells get models of their own, whose outputs change 10 ps after
# the edge, so that a flop behind a deeper branch of the zero-delay clock tree
# still takes its predecessor's old value.
SEQUENTIAL = """
module SDFH{drive}_ASAP7_75t_{tag} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
"""
FLOP = """
module DFFHQN{drive}_ASAP7_75t_{tag} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule
"""
LATCH = """
module DLL{drive}_ASAP7_75t_{tag} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) if (!CLK) Q <= #0.01 D;
endmodule
"""
RESET_FLOP = """
module DFFASRHQNx1_ASAP7_75t_{tag} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
endmodule
"""
GATE = """
module ICG{drive}_ASAP7_75t_{tag} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def cell_models(folder):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources = [path for path in sources if "_SEQ_" not in path]
    if len(sources) != 4:
        fail(f"{len(sources)} combinational model files under {kit}, 4 expected")
    text = "\n".join(read(path) for path in sources)
    models = []
    defined = set()
    for tag in ("R", "L", "SL"):
        path = os.path.join(folder, f"cells_{tag}.v")
        body = text
        if tag != "R":
            body = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", body, flags=re.M | re.S)
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", body)
        body += "".join(SEQUENTIAL.format(drive=f"x{d}", tag=tag) for d in (1, 2, 3, 4))
        body += "".join(FLOP.format(drive=f"x{d}", tag=tag) for d in (1, 2, 3))
        body += "".join(LATCH.format(drive=f"x{d}", tag=tag) for d in (1, 2, 3))
        body += RESET_FLOP.format(tag=tag)
        body += "".join(GATE.format(drive=d, tag=tag)
                        for d in ("x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"))
        with open(path, "w") as handle:
            handle.write(body)
        models.append(path)
        defined |= set(MODULE.findall(body))
    return models, defined


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven by the shift clock")
parser.add_argument("--hold-high", action="append", default=[], help="ports held at 1, such as the resets")
parser.add_argument("--record", help="the chain record of the stitch: 'chain N LENGTH' lines")
parser.add_argument("--models", action="append", default=[], help="models of the macros")
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--simulator", help="a command that compiles and runs {files} with top {top} in {folder}; "
                                        "Verilator's when not given")
args = parser.parse_args()
clocks = args.clock or ["clk"]
os.makedirs(args.out, exist_ok=True)

# Read the netlists and count their scan flops through the hierarchy
print(f"scan_shift: {args.top} with {args.chains} chains, from {', '.join(args.netlist)}")
netlists = {path: read(path) for path in args.netlist}
modules = {}
instances = {}
for text in netlists.values():
    for name, body in re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", text, re.M | re.S):
        found = [(m, i) for m, i in INSTANCE.findall(body) if m not in KEYWORDS]
        modules[name] = [m for m, i in found]
        instances[name] = {i.replace("\\", ""): m for m, i in found}
if args.top not in modules:
    fail(f"no module {args.top} in the netlists")


def scan_flops(name, depth=0):
    if depth > 64:
        fail(f"hierarchy under {name} too deep")
    total = 0
    for master in modules[name]:
        if master in modules:
            total += scan_flops(master, depth + 1)
        elif master.startswith("SDFH"):
            total += 1
    return total


flops = scan_flops(args.top)
print(f"scan_shift: {flops} scan flops in {args.top}")
if flops < args.chains:
    fail(f"{flops} scan flops for {args.chains} chains")

# Give every master that no model defines, such as taps and fillers, an empty module
models, defined = cell_models(args.out)
extra = list(args.models)
defined |= {name for path in extra for name in MODULE.findall(read(path))}
missing = sorted({m for masters in modules.values() for m in masters} - defined - set(modules))
empty = [m for m in missing if re.match(r"^(TAPCELL|FILLER|DECAP)", m)]
if len(empty) != len(missing):
    fail(f"no model for {', '.join(m for m in missing if m not in empty)}")
with open(os.path.join(args.out, "physical.v"), "w") as handle:
    for name in empty:
        handle.write(f"module {name};\nendmodule\n")
models.append(os.path.join(args.out, "physical.v"))

# Write the bench: shift random bits into every chain and print both ends each cycle
cycles = flops + 256
width = args.chains
connections = [f"    .{name}(clk)" for name in clocks]
connections += [f"    .{name}(1'b1)" for name in ["scan_en", "test_mode"] + args.hold_high]
connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
port_list = ",\n".join(connections)
bench = os.path.join(args.out, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""// Scan shift bench
`timescale 1ns / 1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;

  {args.top} dut (
{port_list}
  );

  always #5 clk = ~clk;

  initial begin
    int seed;
    seed = {args.seed};
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      scan_in = $random(seed);
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")

# Build and run, in Verilator from a random start state unless another simulator is named
files = [bench] + models + extra + args.netlist
log = os.path.join(args.out, "build.log")


def run_command(command, output):
    try:
        with open(output, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                  shell=isinstance(command, str)).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command if isinstance(command, str) else command[0]} ran past {args.timeout} s")
    except OSError as error:
        fail(f"cannot start {command[0]}: {error.strerror}")


if args.simulator:
    command = args.simulator.format(files=" ".join(files), top="scan_shift_tb", folder=args.out)
    print(f"scan_shift: simulating {cycles} cycles of shift")
    status = run_command(command, os.path.join(args.out, "run.log"))
else:
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
             "-j", str(args.threads), "--Mdir", os.path.join(args.out, "obj")] + files
    print(f"scan_shift: building {cycles} cycles of shift in Verilator")
    if run_command(build, log):
        fail(f"the build failed, see {log}")
    print("scan_shift: running")
    status = run_command([os.path.join(args.out, "obj", "Vscan_shift_tb"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{args.seed}"], os.path.join(args.out, "run.log"))
output = read(os.path.join(args.out, "run.log"))
samples = re.findall(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", output, re.M)
if status or "SHIFT DONE" not in output or len(samples) != cycles:
    fail(f"the run stopped after {len(samples)} of {cycles} cycles, see {args.out}/run.log")

# Find each chain's length: the delay after which scan_out repeats scan_in,
# inverted when the chain has an odd number of stages, since each stage drives
# its successor from QN. An unknown bit matches nothing.
def bit(text):
    return int(text) if text in "01" else None


inputs = [[bit(s[1][width - 1 - c]) for s in samples] for c in range(width)]
outputs = [[bit(s[2][width - 1 - c]) for s in samples] for c in range(width)]
# Count each chain's stages from the record. A scan flop is one stage, and a
# block adds every scan flop inside it. A lockup latch is open while its clock
# is low, so it passes the bit on within the cycle and adds none.
expected = {}
lockups = 0
if not args.record:
    print("scan_shift: no chain record given, so the lengths are judged by the flop count alone")
else:
    listed = {}
    chain = None
    for line in read(args.record).splitlines():
        header = re.match(r"^chain (\d+) (\d+)\b", line)
        if header:
            chain = int(header.group(1))
            listed[chain] = (int(header.group(2)), [])
        elif line.startswith("  ") and chain is not None:
            listed[chain][1].append(line.strip().replace("\\", ""))
        elif line.strip():
            fail(f"cannot read the line '{line}' of {args.record}")
    if sorted(listed) != list(range(width)):
        fail(f"the record {args.record} lists chains {sorted(listed)}")
    top_instances = instances[args.top]
    on_chains = set()
    for chain, (length, members) in sorted(listed.items()):
        stages = 0
        own = 0
        latches = 0
        for name in members:
            master = top_instances.get(name)
            if master is None:
                fail(f"chain {chain} of the record names {name}, which {args.top} does not hold")
            if master in modules:
                stages += scan_flops(master)
            elif master.startswith("SDFH"):
                stages += 1
                own += 1
            elif master.startswith("DLL"):
                latches += 1
                on_chains.add(name)
            else:
                fail(f"chain {chain} of the record names {name}, a {master}, "
                     "which is neither a scan flop, a lockup latch nor a block")
        if not members:
            stages = own = length
        if own != length:
            fail(f"chain {chain} of the record counts {length} flops of {args.top} and lists {own}")
        expected[chain] = stages
        lockups += latches
        print(f"scan_shift: chain {chain} of the record: {stages} stages, {own} of them in {args.top}, "
              f"{latches} lockup latches")
    stray = sorted(name for name, master in top_instances.items() if master.startswith("DLL") and name not in on_chains)
    if stray:
        fail(f"{len(stray)} latches of {args.top} lie on no chain of the record, such as {stray[0]}")
failures = []
total = 0
for chain in range(width):
    found = None
    for delay in range(1, cycles - 64):
        for polarity in (0, 1):
            if all(outputs[chain][t] is not None and inputs[chain][t - delay] is not None
                   and outputs[chain][t] == inputs[chain][t - delay] ^ polarity for t in range(delay, cycles)):
                found = (delay, polarity)
                break
        if found:
            break
    if not found:
        failures.append(f"chain {chain} never returns the pattern")
        print(f"scan_shift: chain {chain} never returns the pattern")
        continue
    delay, polarity = found
    total += delay
    text = f"chain {chain}: {delay} stages, {cycles - delay} bits back {'inverted' if polarity else 'true'}"
    if polarity != delay % 2:
        failures.append(f"chain {chain} returns the pattern {'inverted' if polarity else 'true'} after {delay} stages")
        text += ", wrong polarity for its length"
    if chain in expected and expected[chain] != delay:
        failures.append(f"chain {chain} has {delay} stages, the record {expected[chain]}")
        text += f", the record says {expected[chain]}"
    print(f"scan_shift: {text}")

# Every scan flop must lie on a chain
if total != flops and not any("never" in f for f in failures):
    failures.append(f"the chains hold {total} of {flops} scan flops")
if failures:
    fail("; ".join(failures))
print(f"PASS scan_shift: {width} chains shift {flops} scan flops through {lockups} lockup latches, "
      "each pattern back with its polarity")
