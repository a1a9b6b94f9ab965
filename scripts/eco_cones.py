#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists
import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="netlist of the routed database of the frozen revision")
parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for the pin directions")
parser.add_argument("--liberty", action="append", default=[], help="cell Liberty, for the functions")
parser.add_argument("--patterns", type=int, default=65536, help="random patterns of the simulation")
parser.add_argument("--prefix", default="eco_b", help="prefix of the new cell and net names")
parser.add_argument("--inserted", action="append", default=[],
                    help="outputs that the layout added, such as the scan outputs, which are left as they are")
parser.add_argument("--search", help="file that keeps the substitutions found, for a rerun on the same netlists")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL eco_cones: {text}")
    sys.exit(1)


# Pin directions and macro classes from the LEF views
outputs = defaultdict(set)
blocks = set()
for path in args.lef:
    master = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)


def base_pin(pin):
    return pin.split("[")[0]


def is_output(master, pin):
    return pin in outputs[master] or base_pin(pin) in outputs[master]


# Cell function without drive strength and threshold flavour
FUNCTION = re.compile(r"^(.*?)x(?:p\d+|\d+)f?_ASAP7_75t_(?:L|R|SL)$")


def function(master):
    match = FUNCTION.match(master)
    name = match.group(1) if match else master
    if name == "SDFH":
        return "DFFHQN"
    return name


def kind(master):
    if master in blocks:
        return "macro"
    name = function(master)
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if name.startswith("TIEHI"):
        return "one"
    if name.startswith("TIELO"):
        return "zero"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def register(name):
    return name.split("$")[0]


def database(name):
    # The database keeps the brackets of an escaped cell name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return re.sub(r"\W", "_", name)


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


class Netlist:
    TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){}.,;\[\]:]|\S")

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in text.split(";"):
            self.statement(statement.strip())
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))

    def bits(self, name, low_high):
        if low_high is None:
            return [name]
        high, low = low_high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def statement(self, text):
        if not text:
            return
        words = text.split(None, 1)
        head = words[0]
        if head in ("module", "endmodule") or text.startswith("endmodule"):
            return
        if head in ("input", "output", "wire", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
            direction, high, low, names = match.groups()
            span = (int(high), int(low)) if high is not None else None
            for name in names.split(","):
                name = name.strip()
                if name.startswith("\\"):
                    name = name[1:]
                if not name:
                    continue
                self.widths[name] = span
                if direction in ("input", "output"):
                    for bit in self.bits(name, span):
                        self.ports[bit] = direction
            return
        if head == "assign":
            fail("assign statements are not handled")
        tokens = self.TOKEN.findall(text)
        if len(tokens) < 3 or tokens[2] != "(":
            return
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        k = 3
        while k < len(tokens):
            if tokens[k] == ".":
                pin = tokens[k + 1]
                k += 3
                depth = 1
                expression = []
                while depth:
                    token = tokens[k]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if not depth:
                            break
                    expression.append(token)
                    k += 1
                nets = self.expand(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            k += 1
        self.cells[name] = (master, pins)

    def expand(self, expression):
        nets = []
        for token in expression:
            if token in ("{", "}", ","):
                continue
            if token.startswith("\\"):
                nets.append(token[1:])
            elif re.match(r"\d+'b", token):
                nets.extend(f"const{bit}" for bit in token.split("b")[1])
            elif token in self.widths and self.widths[token] is not None:
                nets.extend(self.bits(token, self.widths[token]))
            else:
                nets.append(token)
        if not nets:
            nets = [None]
        return nets

    def master(self, name):
        return self.cells[name][0]

    def source(self, net):
        # What drives a net, seen through buffers
        seen = 0
        while net in self.driver:
            name, pin = self.driver[net]
            if name == "port" or kind(self.master(name)) != "buffer":
                return net, name, pin
            inputs = [n for p, n in self.cells[name][1].items() if not is_output(self.master(name), p)]
            net = inputs[0]
            seen += 1
            if seen > 100:
                break
        return net, None, None


# The frozen revision is read from the layout itself, so that every net that
# repair added, cloned or rebuilt is seen as it is
before = Netlist(args.before)
after = Netlist(args.after)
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
        self.order = []
        for net in list(netlist.driver):
            self.evaluate(net)
        self.position = {net: index for index, net in enumerate(self.order)}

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
            self.order.append(net)
            stack.pop()
        return self.values[start]

    def fanout(self, nets):
        # Logic nets after the given ones, in evaluation order
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, pin in self.netlist.loads.get(net, []):
                if name == "port":
                    continue
                master, pins = self.netlist.cells[name]
                if kind(master) not in ("logic", "buffer"):
                    continue
                for other_pin, other in pins.items():
                    if is_output(master, other_pin) and other not in found:
                        found.add(other)
                        stack.append(other)
        return sorted(found, key=lambda net: self.position.get(net, -1))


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
end_nets = defaultdict(list)
for key in common:
    end_nets[ends_before[key][2]].append(key)


def mismatches(values):
    return {key for key in common
            if values.get(ends_before[key][2], simulation_before.values.get(ends_before[key][2]))
            != simulation_after.values[ends_after[key][2]]}


current = dict(simulation_before.values)
changed = mismatches(current)
for key in changed:
    if key[2] == "CLK":
        fail(f"the clock of {key[1]} changed")
print(f"eco_cones: {len(changed)} of {len(common)} endpoints changed, {len(added_flops)} registers added, "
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


# Nets of the new netlist in the changed cones whose values the frozen one lacks
known = set(simulation_before.values.values())
needed = set()
stack = [ends_after[key][2] for key in changed] + [after.cells[name][1]["D"] for name in added_flops]
while stack:
    net = stack.pop()
    if net in needed or net not in after.driver or source_key(after, net) is not None:
        continue
    needed.add(net)
    master, pins = after.cells[after.driver[net][0]]
    stack.extend(other for pin, other in pins.items() if not is_output(master, pin))
novel = {}
for net in needed:
    value = simulation_after.values[net]
    if value not in known and kind(after.master(after.driver[net][0])) != "buffer":
        novel.setdefault(value, net)

# Frozen nets in the cones of the changed endpoints that the layout still has
cone = set()
stack = [ends_before[key][2] for key in changed]
while stack:
    net = stack.pop()
    if net in cone or net not in before.driver or source_key(before, net) is not None:
        continue
    cone.add(net)
    master, pins = before.cells[before.driver[net][0]]
    stack.extend(other for pin, other in pins.items() if not is_output(master, pin))


# Nets on the scan paths, from each scan input pin and inserted output back
# through the cells with one input, are left alone: the functional endpoints
# do not see them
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

cone = sorted((net for net in cone if layout_net(net) == net and net not in scan_paths
               and kind(before.master(before.driver[net][0])) == "logic"),
              key=lambda net: simulation_before.position[net])
print(f"eco_cones: {len(needed)} nets in the new cones, {len(novel)} new values, {len(cone)} frozen nets in the old cones",
      flush=True)

class Overlay:
    def __init__(self, base, top):
        self.base = base
        self.top = top

    def __getitem__(self, net):
        return self.top[net] if net in self.top else self.base[net]


def distance(key, values):
    return (values[ends_before[key][2]] ^ simulation_after.values[ends_after[key][2]]).bit_count()


reach = {}


def fanout(net_before):
    if net_before not in reach:
        reach[net_before] = simulation_before.fanout([net_before])
    return reach[net_before]


def propagate(net_before, value, values):
    trial = {net_before: value}
    view = Overlay(values, trial)
    for net in fanout(net_before):
        if net != net_before:
            trial[net] = simulation_before.compute(net, view)
    return trial


# The search is slow, so its result is kept for the same three netlists
inputs_sum = hashlib.sha256()
for path in (args.before, args.after):
    with open(path, "rb") as handle:
        inputs_sum.update(handle.read())
kept = None
if args.search and os.path.exists(args.search):
    with open(args.search) as handle:
        kept = json.load(handle)
    if kept.get("inputs") != inputs_sum.hexdigest():
        kept = None
if kept:
    substituted = {net_before: (net_after, FULL if net_after is None and constant_one else 0 if net_after is None
                                else simulation_after.values[net_after])
                   for net_before, net_after, constant_one in kept["substitutions"] if net_before not in scan_paths}
    print(f"eco_cones: {len(substituted)} substitutions taken from {args.search}")
else:
    # Offer each frozen net the new values closest to its own, besides the constants
    offers = defaultdict(list)
    cone_values = [(net, simulation_before.values[net]) for net in cone]
    for value, net_after in novel.items():
        nearest = min(cone_values, key=lambda item: (item[1] ^ value).bit_count())
        offers[nearest[0]].append(((nearest[1] ^ value).bit_count(), value, net_after))

    # Give a frozen net a new value, a constant or one of the new netlist's,
    # where that makes more changed endpoints equal to the new netlist than it
    # makes differ. Of equal gains the value that brings the endpoints closest
    # wins. A value that only brings them closer is refused, since its logic
    # would stay in the layout without a function of its own.
    substituted = {}
    for net_before in cone:
        if net_before in substituted or len(fanout(net_before)) > 2000:
            continue
        options = [(None, 0), (None, FULL)] + [(net_after, value) for _, value, net_after in sorted(offers[net_before])[:2]]
        best = None
        for net_after, value in options:
            if value == current[net_before]:
                continue
            trial = propagate(net_before, value, current)
            affected = {key for net in trial for key in end_nets.get(net, [])}
            view = Overlay(current, trial)
            mended = sum(1 for key in affected if key in changed and not distance(key, view))
            broken = sum(1 for key in affected if key not in changed and distance(key, view))
            closer = sum(distance(key, current) - distance(key, view) for key in affected)
            score = (mended - broken, closer)
            if mended > broken and (best is None or score > best[0]):
                best = (score, net_after, value, trial)
        if best:
            current.update(best[3])
            substituted[net_before] = (best[1], best[2])
            changed = {key for key in common if distance(key, current)}


def settle(chosen):
    values = dict(simulation_before.values)
    for net_before, (net_after, value) in chosen.items():
        values.update(propagate(net_before, value, values))
    return values, {key for key in common if distance(key, values)}


# Keep a substitution only where it leaves more endpoints equal
current, changed = settle(substituted)
for net_before in [] if kept else list(substituted):
    trial = dict(substituted)
    del trial[net_before]
    values, rest = settle(trial)
    if len(rest) <= len(changed):
        substituted = trial
        current, changed = values, rest
print(f"eco_cones: {len(substituted)} frozen nets take new drivers, {len(changed)} endpoints still differ", flush=True)
if args.search:
    with open(args.search, "w") as handle:
        json.dump({"inputs": inputs_sum.hexdigest(),
                   "substitutions": [[net_before, net_after, value == FULL]
                                     for net_before, (net_after, value) in substituted.items()]}, handle)

# Nets of the layout by value: a net with a new driver carries the new value,
# and its old driver moves to a net of its own that keeps the old one. Each
# net notes the last substitution, in the frozen netlist's order, that it
# comes after.
order = sorted(substituted, key=lambda net: simulation_before.position[net])
late = {}
for index, net_before in enumerate(order):
    for net in [net_before] + fanout(net_before):
        late[net] = index
reuse = defaultdict(list)
for net, value in current.items():
    found = layout_net(net)
    if found is None:
        continue
    reuse[value].append((f"db:{found}", late.get(net, -1)))
    if net in substituted:
        master, pins = before.cells[before.driver[net][0]]
        inputs = [other for pin, other in pins.items() if not is_output(master, pin)]
        reuse[simulation_before.values[net]].append(
            (f"new:{args.prefix}_keep_{plain(net)}", max([late.get(other, -1) for other in inputs] + [-1])))

lines = []
new_cells = []
built = {}
count = [0]


def constant(bit, owner=""):
    # A tie cell for each value, or one of its own for a net that takes a constant
    cell = f"{args.prefix}_tie_{bit}{owner}"
    if cell not in new_cells:
        lines.append(f"cell {cell} {'TIEHIx1_ASAP7_75t_R' if bit == '1' else 'TIELOx1_ASAP7_75t_R'}")
        lines.append(f"pin {cell} {'H' if bit == '1' else 'L'} new:{cell}")
        new_cells.append(cell)
    return f"new:{cell}"


def realize(start, before_index):
    # A net of the layout with the value of the new netlist's net, copying its
    # gates where none has it. Logic that will drive the frozen net of that
    # substitution reads nothing that comes after it or a later one, so that
    # it forms no loop.
    memo = built
    stack = [start]
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        value = simulation_after.values[net]
        key = source_key(after, net)
        found = next((ref for ref, index in reuse.get(value, []) if index < before_index), None)
        if found is None and key is not None:
            if key[0] == "reg" and after.driver[net][0] in added_flops:
                found = f"new:{plain(key[1])}__{key[2]}"
            elif key[0] == "const":
                found = constant(key[1])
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
for net_before in substituted:
    cell, pin = before.driver[net_before]
    lines.append(f"move {database(cell)} {pin} new:{args.prefix}_keep_{plain(net_before)}")
for index, net_before in enumerate(order):
    net_after, value = substituted[net_before]
    found = realize(net_after, index) if net_after else constant("1" if value else "0", f"_{plain(net_before)}")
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
    lines.append(f"rewire {database(cell)} {pin} {realize(net_after, len(order) + 1)}")
for name in sorted(added_flops):
    lines.append(f"pin {database(register(name))} D {realize(after.cells[name][1]['D'], len(order) + 1)}")

for name in removed_flops:
    lines.append(f"remove {database(layout_registers.get(register(name), name))}")

# A joined net is gone, so later lines name the net that it joined
alias = {}
written = []
for line in lines:
    words = [alias.get(word, word) for word in line.split()]
    if words[0] == "join":
        alias[words[1]] = words[2]
        for other, target in alias.items():
            if target == words[1]:
                alias[other] = words[2]
    written.append(" ".join(words))
with open(args.out, "w") as handle:
    handle.write("\n".join(written) + "\n")
print(f"eco_cones: {len(new_cells)} new logic cells, {len(substituted)} nets with new drivers, "
      f"{len(changed)} endpoints rewired, {len(added_flops)} registers added and {len(removed_flops)} removed")
for name, master in sorted(added_flops.items()):
    print(f"eco_cones: new register {register(name)} ({master})")
for name in removed_flops:
    print(f"eco_cones: removed register {register(name)}")
print(f"eco_cones: wrote {args.out}")
