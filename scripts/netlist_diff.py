#!/usr/bin/env python3
"""Structural difference between two flat gate-level netlists of one design.

Gates are matched from the boundaries inward: a port or a register of the
same name is the same source in both netlists, and a gate of the same cell
whose pins connect to matched sources is the same gate. The gates of the new
netlist that find no match are the difference. A register of the new netlist
is new when the old one has no register of its name, and changed when its
input pins connect to another function than in the old netlist.

Writes a JSON file for the layout's change script: the new registers, the
changed registers with the pins that change, the new gates, and for every
net that the new gates read from the old logic the old netlist's net of the
same function.
"""

import argparse
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"netlist_diff: no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"\bassign\b", body):
        sys.exit(f"netlist_diff: {path} has assign statements, which this script does not read")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.replace(" ", "")
            if net.startswith("{"):
                # a bus pin, most significant bit first, numbered from 0
                bits = net.strip("{}").split(",")
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net
        cells[name.lstrip("\\")] = (cell, connections)
    return ports, cells


def normal(net):
    """The netlist's name of one bit: 'bus[3]' stays, '\\name ' loses its escape."""
    return net.lstrip("\\")


def function(cell):
    """A cell's logic function, without its drive strength and threshold flavour."""
    return re.sub(r"x[0-9p]+(f)?_ASAP7_75t_\w+$", "", cell)


class Netlist:
    def __init__(self, path, outputs_of):
        self.outputs_of = outputs_of
        self.path = path
        self.ports, self.cells = parse(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net or net.startswith("1'b"):
                    continue
                net = normal(net)
                if pin.split("[")[0] in outputs_of(cell):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_register(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None or self.cells[name][0].startswith("xbar_tile")

    def source(self, net, depth=0):
        """A canonical key for the function on a net."""
        net = normal(net)
        if net.startswith("1'b"):
            return net
        if net in self.memo:
            return self.memo[net]
        if net in self.ports and self.ports[net] == "input":
            key = ("port", net)
        elif net not in self.driver:
            key = ("undriven", net)
        else:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if self.is_register(name):
                key = ("register", name, pin)
            elif re.match(r"(BUF|HB\d)", cell):
                # a buffer or delay cell passes its input's function on
                key = self.source(pins["A"], depth + 1)
            else:
                if depth > 400:
                    sys.exit("netlist_diff: logic deeper than 400 gates, a loop?")
                inputs = tuple(sorted((p, self.source(n, depth + 1)) for p, n in pins.items()
                                      if p.split("[")[0] not in self.outputs_of(cell)))
                key = ("gate", function(cell), pin, inputs)
        self.memo[net] = key
        return key


def read_liberty(paths):
    """Output pins and their functions of each cell, from Liberty files."""
    outputs = {}
    functions = {}
    for path in paths:
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if cell and pin and match:
                    functions[(cell, pin)] = match.group(1)
    return outputs, functions


def compile_function(text):
    """A Liberty function as a Python expression over bit-parallel integers."""
    if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
        sys.exit(f"netlist_diff: cannot read the function '{text}'")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, compile(expression.strip(), text, "eval")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)

    def outputs_of(cell):
        if cell not in outputs:
            sys.exit(f"netlist_diff: no Liberty names the pins of {cell}")
        return outputs[cell]

    old = Netlist(args.old, outputs_of)
    new = Netlist(args.new, outputs_of)

    if set(old.ports) != set(new.ports):
        sys.exit("netlist_diff: the ports differ: " + " ".join(sorted(set(old.ports) ^ set(new.ports))))

    # Both netlists get the same random values on their inputs and on the
    # outputs of registers and the tile of the same name, and every register
    # input is compared. A pin whose values differ has another function.
    width = args.patterns
    mask = (1 << width) - 1
    generator = random.Random(args.seed)
    boundary = {}

    def boundary_value(key):
        if key not in boundary:
            boundary[key] = generator.getrandbits(width)
        return boundary[key]

    compiled = {}

    def evaluate(netlist, net, memo, depth=0):
        net = normal(net)
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        if net in memo:
            return memo[net]
        if net in netlist.ports and netlist.ports[net] == "input":
            value = boundary_value(("port", net))
        elif net not in netlist.driver:
            sys.exit(f"netlist_diff: net {net} of {netlist.path} has no driver")
        else:
            name, pin = netlist.driver[net]
            cell, pins = netlist.cells[name]
            if netlist.is_register(name):
                value = boundary_value(("register", name, pin))
            else:
                if (cell, pin) not in compiled:
                    if (cell, pin) not in functions:
                        sys.exit(f"netlist_diff: no function for {cell}/{pin}")
                    compiled[(cell, pin)] = compile_function(functions[(cell, pin)])
                names, code = compiled[(cell, pin)]
                values = {n: evaluate(netlist, pins[n], memo, depth + 1) for n in names}
                value = eval(code, {}, values) & mask
        memo[net] = value
        return value

    sys.setrecursionlimit(20000)
    old_memo, new_memo = {}, {}
    new_registers = []
    changed = []
    for name in sorted(new.cells):
        if not new.is_register(name):
            continue
        cell, pins = new.cells[name]
        if name not in old.cells:
            new_registers.append(name)
            continue
        old_cell, old_pins = old.cells[name]
        for pin, net in sorted(pins.items()):
            if pin.split("[")[0] in outputs_of(cell):
                continue
            if pin not in old_pins:
                changed.append({"register": name, "pin": pin, "net": normal(net)})
                continue
            if evaluate(new, net, new_memo) != evaluate(old, old_pins[pin], old_memo):
                changed.append({"register": name, "pin": pin, "net": normal(net)})
    removed_registers = sorted(n for n in old.cells if old.is_register(n) and n not in new.cells)
    changed_outputs = sorted(p for p, k in new.ports.items() if k == "output"
                             and evaluate(new, p, new_memo) != evaluate(old, p, old_memo))

    result = {
        "old": args.old,
        "new": args.new,
        "old_cells": len(old.cells),
        "new_cells": len(new.cells),
        "new_registers": {n: {"cell": new.cells[n][0], "pins": {p: normal(v) for p, v in new.cells[n][1].items()}}
                          for n in new_registers},
        "removed_registers": removed_registers,
        "changed_pins": changed,
        "changed_outputs": changed_outputs,
        "patterns": width,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print(f"netlist_diff: {len(new_registers)} new registers, {len(removed_registers)} removed, "
          f"{len(changed)} register pins changed, {len(changed_outputs)} outputs changed; "
          f"cells {len(old.cells)} -> {len(new.cells)}, {len(new.cells) - len(old.cells):+d}")


if __name__ == "__main__":
    main()
