#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists
import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

from eco_netlist import Netlist, base_pin, database, function, is_output, kind, plain, read_lef, register

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="netlist of the routed database of the frozen revision")
parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for the pin directions")
parser.add_argument("--liberty", action="append", default=[], help="cell Liberty, for the functions")
parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the simulation")
parser.add_argument("--prefix", default="eco_b", help="prefix of the new cell and net names")
parser.add_argument("--inserted", action="append", default=[],
                    help="outputs that the layout added, such as the scan outputs, which are left as they are")
parser.add_argument("--prove", required=True, help="command that proves the cones of a folder equal, given the folder")
parser.add_argument("--proof-folder", required=True, help="folder of the proofs")
parser.add_argument("--rounds", type=int, default=1, help="rounds of new drivers for frozen nets")
parser.add_argument("--hand", help="edits made by hand ahead of the analysis, in the layout stage's patch language")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL eco_cones: {text}")
    sys.exit(1)


read_lef(args.lef)


# Output functions of the logic cells, as sums of products
functions = defaultdict(dict)
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = function(match.group(1))
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                terms = []
                for term in match.group(1).split("+"):
                    literals = re.findall(r"(!?)\s*(\w+)", term)
                    terms.append([(name, bool(negated)) for negated, name in literals])
                functions[cell][pin] = terms


def truth_table(terms, masks, full):
    value = 0
    for term in terms:
        product = full
        for name, negated in term:
            if name == "0":
                product = 0
            elif name != "1":
                product &= (full ^ masks[name]) if negated else masks[name]
        value |= product
    return value


# The frozen revision is read from the layout itself, so that every net that
# repair added, cloned or rebuilt is seen as it is
before = Netlist(args.before)
after = Netlist(args.after)
hand_lines = []
if args.hand:
    with open(args.hand) as handle:
        hand_lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    before.apply(hand_lines)
    print(f"eco_cones: {len(hand_lines)} edits by hand applied first", flush=True)
layout = before
print(f"eco_cones: read {len(before.cells)} and {len(after.cells)} cells", flush=True)

FULL = (1 << args.patterns) - 1


def source_key(netlist, net):
    # The name under which a net is a free input of the simulation, if it is one
    if net.startswith("const"):
        return ("const", net[5:])
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    name, pin = driver
    if name == "port":
        return ("port", net)
    cell_kind = kind(netlist.master(name))
    if cell_kind == "flop":
        return ("reg", register(name), pin)
    if cell_kind in ("macro", "gate"):
        return (cell_kind, name, pin)
    if cell_kind in ("one", "zero"):
        return ("const", "1" if cell_kind == "one" else "0")
    return None


def random_value(key):
    if key[0] == "const":
        return FULL if key[1] == "1" else 0
    digest = hashlib.shake_256(repr(key).encode()).digest(args.patterns // 8)
    return int.from_bytes(digest, "little")


# Simulate a netlist on random values of its registers, ports and macro outputs,
# the same values for the same names in both revisions
class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        for net in list(netlist.driver):
            self.evaluate(net)

    def inputs(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        return master, pin, pins

    def compute(self, net, values):
        master, pin, pins = self.inputs(net)
        base = function(master)
        terms = functions.get(base, {}).get(pin)
        if terms is None:
            fail(f"no function of {master} pin {pin}")
        masks = {name: values[other] for name, other in pins.items() if not is_output(master, name)}
        return truth_table(terms, masks, FULL)

    def evaluate(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            key = source_key(self.netlist, net)
            if key is not None:
                self.values[net] = random_value(key)
                stack.pop()
                continue
            master, pin, pins = self.inputs(net)
            missing = [other for name, other in pins.items() if not is_output(master, name) and other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[net] = self.compute(net, self.values)
            stack.pop()
        return self.values[start]


simulation_before = Simulation(before)
simulation_after = Simulation(after)


# Endpoints: register and clock-gate inputs, macro inputs and output ports
def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell_kind = kind(master)
        if cell_kind not in ("flop", "macro", "gate"):
            continue
        for pin, net in pins.items():
            if is_output(master, pin) or net is None:
                continue
            key = ("reg", register(name), pin) if cell_kind == "flop" else (cell_kind, name, pin)
            found[key] = (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.inserted):
            found[("port", port, "")] = ("port", port, port)
    return found


ends_before = endpoints(before)
ends_after = endpoints(after)
added_flops = {}
for key, (name, pin, net) in ends_after.items():
    if key not in ends_before:
        if key[0] != "reg":
            fail(f"new endpoint {key} is not a register")
        added_flops[name] = after.master(name)
registers_after = {register(name) for name, (master, _) in after.cells.items() if kind(master) == "flop"}
removed_flops = sorted(name for name, (master, _) in before.cells.items()
                       if kind(master) == "flop" and register(name) not in registers_after)
common = sorted(key for key in ends_after if key in ends_before)


changed = {key for key in common
           if simulation_before.values[ends_before[key][2]] != simulation_after.values[ends_after[key][2]]}
print(f"eco_cones: {len(changed)} of {len(common)} endpoints differ on random patterns, {len(added_flops)} registers added, "
      f"{len(removed_flops)} removed", flush=True)

layout_registers = {register(name): name for name, (master, _) in layout.cells.items() if kind(master) == "flop"}


def layout_net(net):
    # A net that new logic may read: not a port that has a port buffer, whose
    # output is read in its place, and not an output port
    if before.ports.get(net) == "output" or net not in before.driver:
        return None
    if before.ports.get(net) == "input":
        loads = before.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port" and kind(before.master(loads[0][0])) == "buffer":
            return None
    return net


# Nets on the scan paths, from each scan input pin and inserted output back
# through the cells with one input, keep their drivers
scan_paths = set()
stack = [net for name, (master, pins) in before.cells.items() if kind(master) == "flop"
         for pin, net in pins.items() if pin == "SI" and net]
stack += [port for port, direction in before.ports.items()
          if direction == "output" and any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.inserted)]
while stack:
    net = stack.pop()
    if net in scan_paths:
        continue
    scan_paths.add(net)
    driver = before.driver.get(net)
    if driver and driver[0] != "port":
        master, pins = before.cells[driver[0]]
        inputs = [other for pin, other in pins.items() if not is_output(master, pin)]
        if len(inputs) == 1:
            stack.append(inputs[0])


# Cones are proven equal by the equivalence checker: each pair of nets is one
# output of two small netlists over the same registers, ports and macro pins.
# A frozen net that takes a new driver is read as the new netlist's cone.
source_names = {}


def cone_body(netlist, nets, wire_prefix, substitutes):
    names = {}
    body = []
    seen = set()

    def name(source, net):
        key = source_key(source, net)
        if key is not None:
            if key[0] == "const":
                return "1'b1" if key[1] == "1" else "1'b0"
            return source_names.setdefault(key, f"s{len(source_names)}")
        prefix = wire_prefix if source is netlist else "m"
        return names.setdefault((prefix, net), f"{prefix}{len(names)}")

    stack = [(netlist, net) for net in nets.values()]
    while stack:
        source, net = stack.pop()
        if source_key(source, net) is not None:
            continue
        if source is netlist and net in substitutes:
            if ("new", net) not in seen:
                seen.add(("new", net))
                body.append(f"  BUFx2_ASAP7_75t_R c{len(body)} (.A({name(after, substitutes[net])}), .Y({name(source, net)}));")
                stack.append((after, substitutes[net]))
            continue
        cell = source.driver[net][0]
        if (id(source), cell) in seen:
            continue
        seen.add((id(source), cell))
        master, pins = source.cells[cell]
        connections = []
        for pin, other in pins.items():
            if other is None:
                continue
            if is_output(master, pin) and source is netlist and other in substitutes:
                connections.append(f".{pin}()")
                continue
            connections.append(f".{pin}({name(source, other)})")
            if not is_output(master, pin):
                stack.append((source, other))
        body.append(f"  {master} c{len(body)} ({', '.join(connections)});")
    for index, net in nets.items():
        body.append(f"  BUFx2_ASAP7_75t_R o{index}_buffer (.A({name(netlist, net)}), .Y(o{index}));")
    lookup = {wire: net for (prefix, net), wire in names.items()}
    return body, list(names.values()), lookup


def write_cones(path, body, wires, outputs):
    ports = sorted(source_names.values()) + [f"o{index}" for index in outputs]
    with open(path, "w") as handle:
        handle.write(f"module cones ({', '.join(ports)});\n")
        for port in sorted(source_names.values()):
            handle.write(f"  input {port};\n")
        for index in outputs:
            handle.write(f"  output o{index};\n")
        for wire in wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(body) + "\nendmodule\n")


proof_runs = defaultdict(int)


def check(pairs, indices, label, substitutes):
    # One run of the checker on some pairs of (frozen net, new net). Returns
    # its status, the pairs that differ and the frozen nets that the checker
    # names as able to mend every difference, each with its new net.
    folder = os.path.join(args.proof_folder, label)
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    candidate, candidate_wires, candidate_nets = cone_body(before, {index: pairs[index][0] for index in indices}, "a", substitutes)
    golden, golden_wires, golden_nets = cone_body(after, {index: pairs[index][1] for index in indices}, "b", {})
    write_cones(os.path.join(folder, "in", "candidate.v"), candidate, candidate_wires, indices)
    write_cones(os.path.join(folder, "in", "golden.v"), golden, golden_wires, indices)
    for name in ("differ.txt", "suspects.txt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    status = subprocess.run(f"{args.prove} {folder}", shell=True).returncode
    proof_runs[label] += 1
    shutil.copy(os.path.join(folder, "checker.log"), os.path.join(folder, f"run_{proof_runs[label]}.log"))
    differ = set()
    suspects = []
    if status == 1:
        with open(os.path.join(folder, "differ.txt")) as handle:
            differ = {int(word[1:]) for word in handle.read().split() if re.fullmatch(r"o\d+", word)}
        with open(os.path.join(folder, "suspects.txt")) as handle:
            for line in handle:
                wire, golden_wire = line.split()
                if wire in candidate_nets and golden_wire in golden_nets:
                    suspects.append((candidate_nets[wire], golden_nets[golden_wire]))
    if status not in (0, 1) or (status == 1 and not differ):
        fail(f"the proof of {label} gave no answer (status {status}, {folder})")
    return status, differ, suspects


def prove(pairs, label, substitutes):
    # The indices of the pairs proven equal. Each run drops the pairs that the
    # checker found different, until it passes.
    remaining = list(range(len(pairs)))
    while remaining:
        status, differ, _ = check(pairs, remaining, label, substitutes)
        if status == 0:
            break
        remaining = [index for index in remaining if index not in differ]
        print(f"eco_cones: {label}: {len(differ)} differ, {len(remaining)} left to prove", flush=True)
    print(f"eco_cones: {label}: {len(remaining)} of {len(pairs)} proven equal", flush=True)
    return set(remaining)


def can_take_driver(net):
    # A frozen logic net, off the scan paths, that new logic may drive
    driver = before.driver.get(net)
    return (layout_net(net) == net and net not in scan_paths and driver is not None and driver[0] != "port"
            and kind(before.master(driver[0])) == "logic")


def group(key):
    # Endpoints of one register vector or array, or of one macro pin vector
    if key[0] in ("macro", "gate"):
        return f"{key[1]}/{base_pin(key[2])}"
    return re.sub(r"\[\d+\]", "", register(key[1]))


# Give frozen nets new drivers where the checker finds that one net can mend
# every difference of a group of endpoints. The proof below judges every
# endpoint after them.
pairs = [(ends_before[key][2], ends_after[key][2]) for key in common]
everything = list(range(len(pairs)))
substitutes = {}
status, differ, suspects = check(pairs, everything, "endpoints", substitutes)
print(f"eco_cones: {len(differ)} of {len(pairs)} endpoints differ before new drivers", flush=True)
for attempt in range(args.rounds):
    if status == 0:
        break
    groups = defaultdict(list)
    for index in differ:
        groups[group(common[index])].append(index)
    found = {}
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        _, _, named = check(pairs, sorted(members), "groups", substitutes)
        for net_before, net_after in named:
            if can_take_driver(net_before) and net_before not in substitutes:
                found.setdefault(net_before, net_after)
                print(f"eco_cones: {name} ({len(members)} endpoints): {net_before} takes the new netlist's {net_after}", flush=True)
                break
    if not found:
        break
    substitutes.update(found)
    status, differ, _ = check(pairs, everything, "endpoints", substitutes)
    print(f"eco_cones: round {attempt + 1}: {len(found)} new drivers, {len(differ)} endpoints differ in the first run", flush=True)

# Endpoints that still differ are driven from copies of the new cones
proven = prove(pairs, "endpoints", substitutes)
changed = {key for index, key in enumerate(common) if index not in proven}
for key in changed:
    if key[2] == "CLK":
        fail(f"the clock of {key[1]} changed")
print(f"eco_cones: {len(substitutes)} frozen nets take new drivers, {len(changed)} endpoints still differ", flush=True)

# Nets of the new netlist in the changed cones and in the new drivers
needed = set()
stack = [ends_after[key][2] for key in changed] + [after.cells[name][1]["D"] for name in added_flops]
stack += list(substitutes.values())
while stack:
    net = stack.pop()
    if net in needed or net not in after.driver or source_key(after, net) is not None:
        continue
    needed.add(net)
    master, pins = after.cells[after.driver[net][0]]
    stack.extend(other for pin, other in pins.items() if not is_output(master, pin))

# Registers, ports and macro pins as the layout carries them, through buffers
source_nets = {}
for net in before.driver:
    if layout_net(net) is None:
        continue
    origin = before.source(net)[0]
    key = source_key(before, origin)
    if key is not None and (key not in source_nets or net == origin):
        source_nets[key] = net

# Nets of the layout that the new logic may read, found by value and kept
# only where the proof shows them equal
by_value = defaultdict(list)
for net, value in simulation_before.values.items():
    found = layout_net(net)
    if found is not None and source_key(before, net) is None:
        by_value[value].append(found)
offers = [(net_before, net_after) for net_after in sorted(needed)
          if kind(after.master(after.driver[net_after][0])) != "buffer"
          for net_before in by_value.get(simulation_after.values[net_after], [])[:3]]
accepted = prove(offers, "reuse", substitutes)
reuse = {}
for index in sorted(accepted):
    net_before, net_after = offers[index]
    reuse.setdefault(net_after, net_before)
print(f"eco_cones: {len(needed)} nets in the new cones, {len(offers)} offered from the layout, "
      f"{len(reuse)} taken", flush=True)

# The new drivers read no net after any of them, so that they form no loop
after_substitutes = set()
stack = list(substitutes)
while stack:
    net = stack.pop()
    if net in after_substitutes:
        continue
    after_substitutes.add(net)
    for name, pin in before.loads.get(net, []):
        if name == "port" or kind(before.master(name)) not in ("logic", "buffer"):
            continue
        master, pins = before.cells[name]
        stack.extend(other for other_pin, other in pins.items() if is_output(master, other_pin) and other)
early_reuse = {net_after: net_before for net_after, net_before in reuse.items() if net_before not in after_substitutes}


# Cells of the layout that the patch leaves without a reader, by endpoint.
# New gates take such a cell of the same master from the cone that their
# endpoint drops, where there is one, so that it is rewired in place rather
# than removed.
rewired_pins = set()
for key in changed:
    if key[0] == "port":
        cell = layout.driver[key[1]][0]
        rewired_pins.add((cell, next(pin for pin in layout.cells[cell][1] if not is_output(layout.master(cell), pin))))
    elif key[0] == "reg":
        rewired_pins.add((layout_registers.get(key[1]), ends_before[key][1]))
    else:
        rewired_pins.add((ends_before[key][0], ends_before[key][1]))
removed_cells = {layout_registers.get(register(name), name) for name in removed_flops}
live_nets = set(reuse.values()) | set(source_nets.values()) | set(substitutes)
stack = []
for name, (master, pins) in before.cells.items():
    if kind(master) in ("logic", "buffer", "physical", "one", "zero") or name in removed_cells:
        continue
    stack += [net for pin, net in pins.items() if net and not is_output(master, pin) and (name, pin) not in rewired_pins]
stack += [port for port, direction in before.ports.items() if direction == "output"]
stack += list(live_nets)
live_cells = set()
while stack:
    net = stack.pop()
    driver = before.driver.get(net)
    if driver is None or driver[0] == "port" or net in substitutes:
        continue
    name = driver[0]
    if name in live_cells:
        continue
    master, pins = before.cells[name]
    if kind(master) not in ("logic", "buffer"):
        continue
    live_cells.add(name)
    stack += [other for pin, other in pins.items() if other and not is_output(master, pin) and (name, pin) not in rewired_pins]
dead_cells = {name for name, (master, _) in before.cells.items()
              if kind(master) in ("logic", "buffer") and name not in live_cells}
dead_cells -= {before.driver[net][0] for net in substitutes}


def dead_pool(key):
    pool = defaultdict(list)
    stack = [ends_before[key][2]] if key[0] != "port" else []
    if key[0] == "port":
        cell = layout.driver[key[1]][0]
        stack = [net for pin, net in layout.cells[cell][1].items() if not is_output(layout.master(cell), pin)]
    seen = set()
    while stack:
        net = stack.pop()
        driver = before.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] not in dead_cells or driver[0] in seen:
            continue
        seen.add(driver[0])
        master, pins = before.cells[driver[0]]
        outputs = [pin for pin in pins if is_output(master, pin)]
        if len(outputs) == 1:
            pool[master].append(driver[0])
        stack += [other for pin, other in pins.items() if other and not is_output(master, pin)]
    return pool


taken_cells = set()
print(f"eco_cones: {len(dead_cells)} cells of the layout lose every reader", flush=True)


lines = []
new_cells = []
built = {}
count = [0]


def constant(bit):
    cell = f"{args.prefix}_tie_{bit}"
    if cell not in new_cells:
        lines.append(f"cell {cell} {'TIEHIx1_ASAP7_75t_R' if bit == '1' else 'TIELOx1_ASAP7_75t_R'}")
        lines.append(f"pin {cell} {'H' if bit == '1' else 'L'} new:{cell}_Y")
        new_cells.append(cell)
    return f"new:{cell}_Y"


def realize(start, table, pool=None):
    # A net of the layout with the value of the new netlist's net, copying its
    # gates where no proven net of the layout has it
    memo = built
    stack = [start]
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        key = source_key(after, net)
        found = f"db:{table[net]}" if net in table else None
        if key is not None:
            if key[0] == "reg" and after.driver[net][0] in added_flops:
                found = f"new:{plain(key[1])}__{key[2]}"
            elif key[0] == "const":
                found = constant(key[1])
            elif key in source_nets:
                found = f"db:{source_nets[key]}"
            else:
                fail(f"no net of the layout carries {key}")
        if found is not None:
            memo[net] = found
            stack.pop()
            continue
        name, pin = after.driver[net]
        master, pins = after.cells[name]
        inputs = [(input_pin, other) for input_pin, other in pins.items() if not is_output(master, input_pin)]
        if kind(master) == "buffer":
            if inputs[0][1] in memo:
                memo[net] = memo[inputs[0][1]]
                stack.pop()
            else:
                stack.append(inputs[0][1])
            continue
        missing = [other for _, other in inputs if other not in memo]
        if missing:
            stack.extend(missing)
            continue
        spare = next((name for name in (pool or {}).get(master, []) if name not in taken_cells), None)
        if spare:
            taken_cells.add(spare)
            for input_pin, other in inputs:
                lines.append(f"rewire {database(spare)} {input_pin} {memo[other]}")
            memo[net] = f"db:{before.cells[spare][1][pin]}"
            stack.pop()
            continue
        count[0] += 1
        cell = f"{args.prefix}_{count[0]}"
        lines.append(f"cell {cell} {master}")
        new_cells.append(cell)
        for input_pin, other in inputs:
            lines.append(f"pin {cell} {input_pin} {memo[other]}")
        memo[net] = f"new:{cell}_{pin}"
        lines.append(f"pin {cell} {pin} {memo[net]}")
        stack.pop()
    return memo[start]


# New registers, with the clock that the new netlist gives them
for name, master in sorted(added_flops.items()):
    clock = after.cells[name][1].get("CLK")
    driver = after.driver.get(clock)
    clock_source = "none" if driver is None else "clk" if driver[0] == "port" else driver[0]
    lines.append(f"flop {database(register(name))} {master} {database(clock_source)}")
    lines.append(f"pin {database(register(name))} QN new:{plain(register(name))}__QN")

# Move each old driver aside and let the new logic drive its net
for net_before in substitutes:
    cell, pin = before.driver[net_before]
    lines.append(f"move {database(cell)} {pin} new:{args.prefix}_keep_{plain(net_before)}")
for net_before, net_after in substitutes.items():
    found = realize(net_after, early_reuse)
    if found.startswith("new:"):
        lines.append(f"join {found} db:{net_before}")
    else:
        lines.append(f"join db:{net_before} {found}")

# Drive the remaining endpoints from copies of their new cones
for key in sorted(changed):
    name, pin, net_after = ends_after[key]
    if key[0] == "port":
        driver = layout.driver.get(key[1])
        if driver is None or driver[0] == "port" or kind(layout.master(driver[0])) != "buffer":
            fail(f"output {key[1]} has no port buffer")
        cell = driver[0]
        pin = next(input_pin for input_pin in layout.cells[cell][1] if not is_output(layout.master(cell), input_pin))
    elif key[0] == "reg":
        cell = layout_registers.get(key[1])
    else:
        cell = name
    if cell not in layout.cells:
        fail(f"no cell {cell} in the layout")
    lines.append(f"rewire {database(cell)} {pin} {realize(net_after, reuse, dead_pool(key))}")
for name in sorted(added_flops):
    lines.append(f"pin {database(register(name))} D {realize(after.cells[name][1]['D'], reuse)}")

for name in removed_flops:
    lines.append(f"remove {database(layout_registers.get(register(name), name))}")

# A joined net is gone, so later lines name the net that it joined
alias = {}
written = []
for line in hand_lines + lines:
    words = [alias.get(word, word) for word in line.split()]
    if words[0] == "join":
        alias[words[1]] = words[2]
        for other, target in alias.items():
            if target == words[1]:
                alias[other] = words[2]
    written.append(" ".join(words))
with open(args.out, "w") as handle:
    handle.write("\n".join(written) + "\n")
print(f"eco_cones: {len(new_cells)} new logic cells, {len(taken_cells)} cells of the layout rewired in place, "
      f"{len(substitutes)} nets with new drivers, {len(changed)} endpoints rewired, "
      f"{len(added_flops)} registers added and {len(removed_flops)} removed")
for name, master in sorted(added_flops.items()):
    print(f"eco_cones: new register {register(name)} ({master})")
for name in removed_flops:
    print(f"eco_cones: removed register {register(name)}")
print(f"eco_cones: wrote {args.out}")
