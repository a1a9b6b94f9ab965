#!/usr/bin/env python3
# SLVT share of cells
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(text):
    print(f"FAIL slvt: {text}")
    sys.exit(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section in the DEF")
    masters = Counter()
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        fail(f"read {sum(masters.values())} of the {section.group(1)} components that the DEF declares")
    return masters


# Count leaf cells through the hierarchy, from the module that nothing instantiates
def verilog_masters(text):
    modules = {}
    for name, body in re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", text, re.M | re.S):
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)
        modules[name] = Counter(m for m, _ in INSTANCE.findall(body) if m not in KEYWORDS)
    if not modules:
        fail("no module in the netlist")
    used = {m for counts in modules.values() for m in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"cannot tell the top module among {sorted(tops) or sorted(modules)}")

    def flatten(name, depth=0):
        if depth > 64:
            fail(f"hierarchy under {name} too deep")
        found = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in flatten(master, depth + 1).items():
                    found[leaf] += inner * count
            else:
                found[master] += count
        return found

    print(f"slvt: top module {tops[0]}, {len(modules)} modules")
    return flatten(tops[0])


parser = argparse.ArgumentParser()
parser.add_argument("design", help="a Verilog netlist or a DEF")
parser.add_argument("--limit-pct", type=float, default=25.0)
args = parser.parse_args()

# Read the design
try:
    with open(args.design, errors="replace") as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.design}: {error.strerror}")
print(f"slvt: reading {args.design}")
is_def = re.search(r"^DESIGN\s+\S+\s*;", text, re.M) is not None
masters = def_masters(text) if is_def else verilog_masters(text)

# Sort the cells by flavour
flavours = Counter()
physical = 0
others = Counter()
for master, count in masters.items():
    match = FLAVOUR.search(master)
    if PHYSICAL.match(master):
        physical += count
    elif match:
        flavours[match.group(1)] += count
    else:
        others[master] += count
cells = sum(flavours.values())
print(f"slvt: {physical} taps, fillers and decaps left out")
if others:
    listed = ", ".join(f"{name} x{count}" for name, count in sorted(others.items()))
    print(f"slvt: left out as macros or blocks: {listed}")
if cells == 0:
    fail("no cell of a known flavour")

# Judge the share
for tag, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"slvt: {name:4} {flavours[tag]:7d} cells  {100.0 * flavours[tag] / cells:5.1f}%")
share = 100.0 * flavours["SL"] / cells
summary = f"SLVT on {flavours['SL']} of {cells} cells, {share:.1f}%, limit {args.limit_pct:g}%"
if share > args.limit_pct:
    fail(summary)
print(f"PASS slvt: {summary}")
