#!/usr/bin/env python3
# Revision B's edits by hand on revision A's routed netlist, ahead of the cone
# analysis (scripts/eco_cones.py --hand)
#
# Revision B changes the step pipeline's pick in three ways that the layout's
# netlist can take at a few points, where a copy of the synthesized revision B
# would replace whole cones:
#
# 1. The pick of the fill's first waiter blocks the ordinary picks, as a slot
#    write in S2 does: take_context, take_first and pick_taken read
#    "s2_write or fill_pick" where revision A reads s2_write. The slot write's
#    own readers (the node memories' enable, write enable and address, and the
#    scan path) keep s2_write. The readers of the register's output are split
#    by the endpoints that each gate reaches: a gate that reaches only picks
#    reads the new net in place, and a gate that reaches both is copied.
# 2. The wake of the fill's first waiter one cycle after the landing goes: the
#    readers of the removed first-waiter registers (u_misses.landed_first)
#    read a context number above the last context, so that no context wakes.
#    Their output is inverted, so they read 0.
# 3. Everything else that changes (the fill pick's effect on the picked
#    context, the S2 registers, the fill register's ready and the context row
#    read) is left to the cone analysis, which copies small cones of the
#    synthesized revision B.
#
# The equivalence check of the whole ECO netlist against the revision B RTL
# judges the result; these edits are only where the patch starts.
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, sys.path[0])
from eco_netlist import Netlist, database, fail, function, is_output, kind, read_lef, register

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="netlist of revision A's routed database")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for the pin directions")
parser.add_argument("--prefix", default="eco_h", help="prefix of the new cell and net names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

read_lef(args.lef)
netlist = Netlist(args.before)
lines = []


def register_cell(name):
    found = [cell for cell, (master, _) in netlist.cells.items() if kind(master) == "flop" and register(cell) == name]
    if len(found) != 1:
        fail(f"{len(found)} registers named {name}")
    return found[0]


def port_buffer(port):
    # The net after an input port's buffer, which the layout's logic reads
    loads = netlist.loads.get(port, [])
    if len(loads) != 1 or loads[0][0] == "port" or kind(netlist.master(loads[0][0])) != "buffer":
        fail(f"input {port} has no single port buffer")
    cell = loads[0][0]
    return next(net for pin, net in netlist.cells[cell][1].items() if is_output(netlist.master(cell), pin))


def new_cell(name, master, pins):
    lines.append(f"cell {name} {master}")
    for pin, ref in pins.items():
        lines.append(f"pin {name} {pin} {ref}")


# 1. The blocking net: nblock = not (s2_write or fill_pick), with
# fill_pick = fill_valid and not fill_err, from the ports alone
s2_write = register_cell("u_step.s2_write")
inverted_write = netlist.cells[s2_write][1]["QN"]
p = args.prefix
new_cell(f"{p}_fill_ok", "INVx1_ASAP7_75t_R", {"A": f"db:{port_buffer('fill_err')}", "Y": f"new:{p}_fill_ok_Y"})
new_cell(f"{p}_no_fill_pick", "NAND2xp5_ASAP7_75t_R",
         {"A": f"db:{port_buffer('fill_valid')}", "B": f"new:{p}_fill_ok_Y", "Y": f"new:{p}_no_fill_pick_Y"})
new_cell(f"{p}_nblock", "AND2x2_ASAP7_75t_R",
         {"A": f"db:{inverted_write}", "B": f"new:{p}_no_fill_pick_Y", "Y": f"new:{p}_nblock_Y"})


def keeps_write(cell, pin):
    # Endpoints that read the slot write itself in revision B
    if pin == "SI":
        return True
    return kind(netlist.master(cell)) == "macro" and cell.startswith("u_nodes.")


# The gates between the register's output and the endpoints
cone_cells = set()
stack = [inverted_write]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    for cell, pin in netlist.loads.get(net, []):
        if cell == "port" or kind(netlist.master(cell)) not in ("logic", "buffer"):
            continue
        cone_cells.add(cell)
        master, pins = netlist.cells[cell]
        stack.extend(other for out_pin, other in pins.items() if is_output(master, out_pin) and other)


def outputs_of(cell):
    master, pins = netlist.cells[cell]
    return [(pin, net) for pin, net in pins.items() if is_output(master, pin) and net]


# Which kinds of endpoint each net of the cone reaches: "keep", "pick" or both
reach = {}


def reaches(net):
    if net in reach:
        return reach[net]
    found = set()
    reach[net] = found
    for cell, pin in netlist.loads.get(net, []):
        if cell == "port":
            found.add("pick")
        elif cell in cone_cells:
            for _, other in outputs_of(cell):
                found |= reaches(other)
        else:
            found.add("keep" if keeps_write(cell, pin) else "pick")
    return found


sys.setrecursionlimit(100000)
cell_reach = {cell: set().union(*(reaches(net) for _, net in outputs_of(cell))) for cell in cone_cells}
in_place = sorted(cell for cell, found in cell_reach.items() if found == {"pick"})
copied = sorted(cell for cell, found in cell_reach.items() if found == {"pick", "keep"})

# The net that a pick gate reads in place of a net of the cone
pick_net = {inverted_write: f"new:{p}_nblock_Y"}
for index, cell in enumerate(copied):
    for pin, net in outputs_of(cell):
        pick_net[net] = f"new:{p}_copy{index}_{pin}"


def pick_input(net):
    if net in pick_net:
        return pick_net[net]
    return None


# Copies of the gates that reach both, reading the pick side
for index, cell in enumerate(copied):
    master, pins = netlist.cells[cell]
    connections = {}
    for pin, net in pins.items():
        if net is None:
            continue
        if is_output(master, pin):
            connections[pin] = f"new:{p}_copy{index}_{pin}"
        else:
            connections[pin] = pick_input(net) or f"db:{net}"
    new_cell(f"{p}_copy{index}", master, connections)

# Gates that reach only picks read the pick side in place
rewired = 0
for cell in in_place:
    master, pins = netlist.cells[cell]
    for pin, net in pins.items():
        if net is not None and not is_output(master, pin) and pick_input(net):
            lines.append(f"rewire {database(cell)} {pin} {pick_input(net)}")
            rewired += 1

# Pick endpoints that read a net of the cone directly
endpoints = 0
for net, ref in list(pick_net.items()):
    for cell, pin in netlist.loads.get(net, []):
        if cell == "port":
            fail(f"output port {net} reads the slot write's cone")
        if cell in cone_cells or keeps_write(cell, pin):
            continue
        lines.append(f"rewire {database(cell)} {pin} {ref}")
        endpoints += 1

# 2. The removed first-waiter registers read as all ones
# A buffer or inverter that leads only to scan inputs is the register's scan
# path, which the ECO closes when it removes the register, so it stays.
def scan_path_only(cell, depth=0):
    master, pins = netlist.cells[cell]
    if depth > 8 or kind(master) != "buffer" and not function(master).startswith("INV"):
        return False
    outputs = [net for pin, net in pins.items() if is_output(master, pin)]
    loads = [load for net in outputs for load in netlist.loads.get(net, [])]
    return bool(loads) and all(reader != "port" and (pin == "SI" or scan_path_only(reader, depth + 1))
                               for reader, pin in loads)


new_cell(f"{p}_zero", "TIELOx1_ASAP7_75t_R", {"L": f"new:{p}_zero_Y"})
tied = 0
for bit in range(5):
    cell = register_cell(f"u_misses.landed_first[{bit}]")
    net = netlist.cells[cell][1]["QN"]
    for reader, pin in netlist.loads.get(net, []):
        if reader == "port" or pin == "SI" or scan_path_only(reader):
            continue
        lines.append(f"rewire {database(reader)} {pin} new:{p}_zero_Y")
        tied += 1

with open(args.out, "w") as handle:
    handle.write("# Generated by scripts/eco_revb_hand.py from the routed netlist of revision A\n")
    handle.write("\n".join(lines) + "\n")
print(f"eco_revb_hand: the slot write's cone has {len(cone_cells)} gates: {len(in_place)} reach only picks "
      f"({rewired} pins rewired in place), {len(copied)} reach both and are copied, "
      f"{len(cone_cells) - len(in_place) - len(copied)} keep the slot write; {endpoints} pick endpoints rewired")
print(f"eco_revb_hand: {tied} readers of the first-waiter registers tied")
print(f"eco_revb_hand: wrote {args.out}")
