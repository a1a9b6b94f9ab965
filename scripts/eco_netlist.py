#!/usr/bin/env python3
# Netlists of a routed database for functional ECOs: pin directions from the
# LEF views, cell classes and a reader of the netlist that the layout writes
import re
from collections import defaultdict


def fail(text):
    raise SystemExit(f"FAIL eco: {text}")


# Pin directions and macro classes from the LEF views
outputs = defaultdict(set)
blocks = set()


def read_lef(paths):
    for path in paths:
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
        for statement in text.split(";"):
            self.statement(statement.strip())
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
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

    def apply(self, lines):
        # Edits in the patch language of the layout stage (cell, pin, rewire,
        # move, join), so that the analysis sees the netlist after them
        def net(ref):
            kind_, _, name = ref.partition(":")
            if kind_ in ("db", "new"):
                return name
            if kind_ == "pin":
                cell, _, pin = name.rpartition(":")
                return self.cells[cell][1][pin]
            fail(f"bad net reference {ref}")

        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            verb = words[0]
            if verb == "cell":
                self.cells[words[1]] = (words[2], {})
            elif verb in ("pin", "rewire", "move"):
                cell = words[1].replace("\\", "")
                if cell not in self.cells:
                    fail(f"patch line names no cell: {line}")
                self.cells[cell][1][words[2]] = net(words[3])
            elif verb == "join":
                source, target = net(words[1]), net(words[2])
                for master, pins in self.cells.values():
                    for pin, other in pins.items():
                        if other == source:
                            pins[pin] = target
            else:
                fail(f"patch line not allowed before the analysis: {line}")
        self.index()

        # A netlist reader refuses a cell and a net of one name
        clashes = sorted(set(self.cells) & (set(self.driver) | set(self.loads)))
        if clashes:
            fail(f"cells and nets share names: {', '.join(clashes[:5])}")


# Apply a patch to a netlist and report what it adds, as a check of the patch alone
if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    read_lef(args.lef)
    netlist = Netlist(args.netlist)
    count = len(netlist.cells)
    with open(args.patch) as handle:
        netlist.apply([line.strip() for line in handle if line.strip() and not line.startswith("#")])
    print(f"PASS eco_patch: {len(netlist.cells) - count} cells added to {count}")
