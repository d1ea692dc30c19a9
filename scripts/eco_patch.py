#!/usr/bin/env python3
"""Turn a synthesized patch module into the cell list of a layout ECO.

The patch module's ports are tied to the database by a connection file:
input ports of the fabric, outputs of its registers, the old next-state nets
of the registers whose input changes, and the new registers. The script
checks that the patch changes exactly the register inputs and adds exactly
the registers that the difference of the two synthesized netlists names,
then writes a Tcl file for the layout stage.
"""

import argparse
import json
import re
import sys


def log(message):
    print(f"eco_patch: {message}", flush=True)


def expand(entries):
    """Entries with 'bits' stand for one entry a bit, {bit} and {bit2} filled in."""
    result = []
    for entry in entries:
        if "bits" not in entry:
            result.append(dict(entry))
            continue
        for bit in range(entry["bits"]):
            result.append({key: value.format(bit=bit, bit2=bit + 2) if isinstance(value, str) else value
                           for key, value in entry.items() if key != "bits"})
    return result


def read_patch(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    if re.search(r"\bassign\b", text):
        sys.exit(f"eco_patch: {path} has assign statements, which the layout stage cannot place")
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_patch: no module in {path}")
    body = module.group(3)
    directions = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    directions[f"{name}[{bit}]"] = kind
            else:
                directions[name] = kind
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", pins)
        cells.append((name.lstrip("\\"), master, connections))
    return directions, cells


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--connections", required=True)
    parser.add_argument("--difference", required=True, help="register difference of the two synthesized netlists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    connections = json.load(open(args.connections))
    difference = json.load(open(args.difference))
    directions, cells = read_patch(args.patch)
    prefix = connections["prefix"]

    registers = expand(connections["registers"])
    ports = expand(connections["ports"])
    outputs = expand(connections["register_outputs"])
    replaced = expand(connections["replaced_inputs"])

    # the patch must change what the difference names, and nothing else
    wanted_new = set(difference["new_registers"])
    planned_new = {r["name"] for r in registers}
    wanted_pins = {(c["register"], c["pin"]) for c in difference["changed_pins"]}
    planned_pins = {(r["register"], r["pin"]) for r in replaced}
    problems = []
    for name in sorted(wanted_new - planned_new):
        problems.append(f"new register {name} of the reference is not in the patch")
    for name in sorted(planned_new - wanted_new):
        problems.append(f"patch register {name} is not new in the reference")
    for register, pin in sorted(wanted_pins - planned_pins):
        problems.append(f"changed input {register}/{pin} of the reference is not in the patch")
    for register, pin in sorted(planned_pins - wanted_pins):
        problems.append(f"patch changes {register}/{pin}, which the reference leaves as it was")
    if difference["removed_registers"] or difference["changed_outputs"]:
        problems.append("the reference removes registers or changes outputs, which this patch does not cover")
    for name in wanted_new & planned_new:
        master = difference["new_registers"][name]["cell"]
        if not master.startswith("DFFHQN"):
            problems.append(f"new register {name} is a {master}, not a plain flop that a scan flop can stand for")

    # every port of the patch is tied exactly once
    tied = {}
    for entry in ports:
        tied[entry["patch"]] = ("port", entry["port"])
    for entry in outputs:
        tied[entry["patch"]] = ("register_output", entry["register"], entry["pin"])
    for entry in replaced:
        tied[entry["patch"]] = ("old_input", entry["register"], entry["pin"])
        tied[entry["new"]] = ("new_input", entry["register"], entry["pin"])
    for entry in registers:
        tied[entry["d"]] = ("new_register_input", entry["name"], "D")
        tied[entry["qn"]] = ("new_register_output", entry["name"], "QN")
    for port in sorted(set(directions) - set(tied)):
        problems.append(f"patch port {port} is tied to nothing")
    for port in sorted(set(tied) - set(directions)):
        problems.append(f"connection {port} is not a port of the patch")
    if problems:
        for problem in problems:
            log(f"FAIL, {problem}")
        sys.exit(1)

    # cells with their nets, the patch's own nets renamed
    lines = [
        "# Generated by scripts/eco_patch.py from the synthesized patch and its connection file; do not edit.",
        f"set eco(prefix) {tcl_word(prefix)}",
        f"set eco(scan_before) {tcl_word(connections['scan_before'])}",
    ]
    cell_list = []
    for name, master, pins in cells:
        pin_list = []
        for pin, net in pins:
            net = net.lstrip("\\")
            if net.startswith("1'b"):
                sys.exit(f"eco_patch: cell {name} has a constant on {pin}, which the layout stage does not tie")
            pin_list.append([pin, net if net in tied else f"{prefix}_net{net.strip('_')}"])
        cell_list.append([f"{prefix}_cell{name.strip('_')}", master, pin_list])
    lines.append("set eco(cells) " + tcl_list(cell_list))
    lines.append("set eco(registers) " + tcl_list([[r["name"], r["d"], r["qn"]] for r in registers]))
    lines.append("set eco(ties) " + tcl_list([[key] + list(value) for key, value in sorted(tied.items())]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"{len(cells)} patch cells, {len(registers)} registers, {len(replaced)} register inputs changed, "
        f"{len(tied)} ties; the patch covers the difference exactly; wrote {args.out}")


if __name__ == "__main__":
    main()
