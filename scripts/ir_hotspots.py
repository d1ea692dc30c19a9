#!/usr/bin/env python3
"""Fabric IR hotspots"""

import argparse
import os
import re
import sys

import numpy

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SETTINGS = ("tile_master", "tile_pin_keepout", "mouth_via_column", "mouth_via_spine", "m5_pitch")


def fail(message):
    sys.exit(f"ir_hotspots: {message}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: cannot read '{text}' as a number")


def read_settings(path):
    settings = {}
    for line in open(need(path)):
        found = re.match(r"\s*set\s+fabric\((\w+)\)\s+(\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        fail(f"{path} sets no fabric({', '.join(missing)})")
    for name in SETTINGS[1:]:
        settings[name] = number(settings[name], path, 0)
    return settings


# Die, core, tile boxes and corridor mouths of the fabric's DEF
def read_layout(path, settings):
    units, die, rows, tiles, blockages = None, None, [], [], []
    master = settings["tile_master"]
    section = None
    with open(need(path)) as source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "BLOCKAGES", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif words[0] == "SPECIALNETS":
                break
            if words[0] == "UNITS":
                units = number(words[3], path, line_number)
            elif words[0] == "DIEAREA":
                die = [number(words[index], path, line_number) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                rows.append([number(words[index], path, line_number) for index in (3, 4, 7, 11)])
            elif section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and words[2] == master:
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not found:
                    fail(f"{path}:{line_number}: tile {words[1]} is not placed")
                tiles.append((words[1].replace("\\", ""), int(found.group(1)), int(found.group(2)), found.group(3)))
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", "M1"]:
                found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    blockages.append(tuple(int(value) for value in found.groups()))
    if units is None or die is None or not rows:
        fail(f"{path} gives no units, die area or rows")
    if not tiles:
        fail(f"{path} places no {master}")

    # take the core from the rows
    row_y = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(row_y, row_y[1:])) if len(row_y) > 1 else 0
    core = (min(row[0] for row in rows) / units, row_y[0] / units,
            max(row[0] + row[2] * row[3] for row in rows) / units, (row_y[-1] + row_height) / units)
    die = tuple(value / units for value in die)

    # The DEF holds no macro size, so each tile's box is its M1 blockage
    # grown by the pin keep-out that the floorplan cut it by.
    keepout = round(settings["tile_pin_keepout"] * units)
    boxes = {}
    for name, x, y, _ in tiles:
        match = [box for box in blockages if abs(box[0] - keepout - x) <= 1 and abs(box[1] - keepout - y) <= 1]
        if len(match) != 1:
            fail(f"{path}: no single M1 blockage over tile {name} at ({x / units:g}, {y / units:g})")
        box = match[0]
        boxes[name] = (x / units, y / units, (box[2] + keepout) / units, (box[3] + keepout) / units)

    # cut the corridor mouths as the power grid script does
    middle = (die[0] + die[2]) / 2
    columns = {"west": [], "east": []}
    for name, box in boxes.items():
        columns["west" if box[0] < middle else "east"].append((name, box))
    if not columns["west"] or not columns["east"]:
        fail(f"{path}: tiles do not stand in two columns")
    west_edge = max(box[2] for _, box in columns["west"])
    east_edge = min(box[0] for _, box in columns["east"])
    mouths = []
    for side in columns:
        column = sorted(columns[side], key=lambda item: item[1][1])
        if side == "west":
            x0, x1 = west_edge - settings["mouth_via_column"], west_edge + settings["mouth_via_spine"]
        else:
            x0, x1 = east_edge - settings["mouth_via_spine"], east_edge + settings["mouth_via_column"]
        bottom = core[1]
        for name, box in column:
            mouths.append((x0, bottom, x1, box[1]))
            bottom = box[3]
        mouths.append((x0, bottom, x1, core[3]))
        columns[side] = column
    return {"units": units, "die": die, "core": core, "tiles": boxes, "columns": columns,
            "west_edge": west_edge, "east_edge": east_edge, "mouths": mouths}


# A point within one M5 pitch of a mouth region still lies on a rail span
# that has lost a stack, so it is marked as beside the mouth.
def region(layout, x, y, reach=0.0):
    gap = min(max(x0 - x, x - x1, 0.0) if y0 <= y <= y1 else float("inf") for x0, y0, x1, y1 in layout["mouths"])
    prefix = "mouth region, " if gap == 0.0 else (f"{gap:.1f} um beside a mouth region, " if gap <= reach else "")
    for name, (x0, y0, x1, y1) in layout["tiles"].items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{prefix}tile {name}"
    if layout["west_edge"] < x < layout["east_edge"]:
        return f"{prefix}spine"
    side = "west" if x <= layout["west_edge"] else "east"
    column = layout["columns"][side]
    for (lower, lower_box), (upper, upper_box) in zip(column, column[1:]):
        if lower_box[3] < y < upper_box[1] and lower_box[0] <= x <= lower_box[2]:
            return f"{prefix}corridor {side} {lower}/{upper}"
    if y < column[0][1][1]:
        return f"{prefix}margin {side} bottom"
    if y > column[-1][1][3]:
        return f"{prefix}margin {side} top"
    return f"{prefix}margin {side} edge"


def csv_rows(path, header_wanted):
    with open(need(path)) as source:
        header = source.readline().rstrip("\r\n").split(",")
        if header != header_wanted:
            fail(f"{path}: header {header} is not {header_wanted}")
        for line_number, line in enumerate(source, 2):
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != len(header_wanted):
                fail(f"{path}:{line_number}: {len(fields)} fields, not {len(header_wanted)}")
            yield line_number, fields


def read_voltages(path, nominal):
    names, points, drops = [], [], []
    for line_number, fields in csv_rows(path, VOLTAGE_HEADER):
        names.append(fields[0].replace("\\", ""))
        points.append((number(fields[3], path, line_number), number(fields[4], path, line_number)))
        drops.append(abs(nominal - number(fields[5], path, line_number)))
    if not drops:
        fail(f"{path} holds no pin voltage")
    return numpy.array(names), numpy.array(points), numpy.array(drops)


# Rail via stacks, as the M2 to M3 vias that the solver kept
def read_stacks(path):
    stacks = []
    for line_number, fields in csv_rows(path, CURRENT_HEADER):
        number(fields[6], path, line_number)
        if fields[0] == "M2" and fields[3] == "M3":
            stacks.append((number(fields[1], path, line_number), number(fields[2], path, line_number)))
    if not stacks:
        fail(f"{path} holds no M2 to M3 via")
    return numpy.array(stacks)


# Cell powers and bump feed points of the solver's script. Its boxes are in
# database units, which are the DEF's.
def read_script(path, units):
    powers, feeds = {}, []
    for line in open(need(path)):
        if line.startswith("set ::so::watts"):
            items = re.findall(r'"([^"]*)"', line)
            for name, watts in zip(items[0::2], items[1::2]):
                powers[name.replace("\\", "")] = number(watts, path, 0)
        elif line.startswith("set ::so::sources"):
            for x0, y0, x1, y1 in re.findall(r'\[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]', line):
                feeds.append(((int(x0) + int(x1)) / 2 / units, (int(y0) + int(y1)) / 2 / units))
    if not powers:
        fail(f"{path} gives no cell power")
    return powers, numpy.array(feeds)


# Worst points at least spacing apart, worst first
def hotspots(points, drops, count, spacing):
    chosen = []
    for index in numpy.argsort(-drops):
        if all(numpy.hypot(*(points[index] - points[other])) >= spacing for other in chosen):
            chosen.append(index)
            if len(chosen) == count:
                break
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Locate and label the worst static drop of each fabric rail in a sign-off drop analysis.")
    parser.add_argument("--signoff-ir", required=True, help="sign-off ir folder with NET.voltage.csv, NET.current.csv and NET.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the fabric's DEF")
    parser.add_argument("--settings", required=True, help="the fabric's flow settings")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--radius", type=float, default=3.0, help="radius of the cell count around the worst point, um")
    parser.add_argument("--spacing", type=float, default=10.0, help="least distance between hotspots, um")
    parser.add_argument("--count", type=int, default=5, help="hotspots to list per rail")
    args = parser.parse_args()

    # check the inputs
    paths = [args.def_file, args.settings]
    for net in NETS:
        paths += [f"{args.signoff_ir}/{net}.{kind}" for kind in ("voltage.csv", "current.csv", "tcl")]
    for path in paths:
        need(path)

    # read the floorplan
    settings = read_settings(args.settings)
    print(f"ir_hotspots: reading {args.def_file}", flush=True)
    layout = read_layout(args.def_file, settings)
    print(f"ir_hotspots: {len(layout['tiles'])} tiles, spine {layout['west_edge']:.3f} to {layout['east_edge']:.3f} um, "
          f"{len(layout['mouths'])} mouth regions "
          f"{settings['mouth_via_column']:g} um into the columns and {settings['mouth_via_spine']:g} um into the spine")

    reach = settings["m5_pitch"]
    for net in NETS:
        nominal = args.volts if net == "VDD" else 0.0
        print(f"ir_hotspots: reading the {net} analysis", flush=True)
        names, points, drops = read_voltages(f"{args.signoff_ir}/{net}.voltage.csv", nominal)
        stacks = read_stacks(f"{args.signoff_ir}/{net}.current.csv")
        powers, feeds = read_script(f"{args.signoff_ir}/{net}.tcl", layout["units"])

        # find the worst point
        worst = int(drops.argmax())
        x, y = points[worst]
        drop_mv = drops[worst] * 1e3
        print(f"{net}: worst {drop_mv:.3f} mV, {100 * drops[worst] / args.volts:.3f}% of {args.volts:g} V "
              f"at ({x:.3f}, {y:.3f}) um, M1 pin of {names[worst]}")
        print(f"{net}:   region {region(layout, x, y, reach)}")

        # measure the nearest feeds
        on_rail = stacks[numpy.abs(stacks[:, 1] - y) < 0.005, 0]
        left = x - on_rail[on_rail <= x].max() if (on_rail <= x).any() else float("nan")
        right = on_rail[on_rail > x].min() - x if (on_rail > x).any() else float("nan")
        nearest = numpy.hypot(stacks[:, 0] - x, stacks[:, 1] - y).min()
        print(f"{net}:   nearest rail via stack {nearest:.2f} um, along its rail {left:.2f} um left and {right:.2f} um right")
        if len(feeds):
            print(f"{net}:   nearest bump feed point {numpy.hypot(feeds[:, 0] - x, feeds[:, 1] - y).min():.2f} um")

        # count the cells around it
        near = numpy.hypot(points[:, 0] - x, points[:, 1] - y) <= args.radius
        currents = numpy.array([powers.get(name, 0.0) for name in names[near]]) / args.volts
        print(f"{net}:   within {args.radius:g} um: {int(near.sum())} instances, {int((currents > 0).sum())} drawing "
              f"{currents.sum() * 1e6:.1f} uA")

        # list distinct hotspots
        print(f"{net}: {args.count} worst hotspots at least {args.spacing:g} um apart")
        for rank, index in enumerate(hotspots(points, drops, args.count, args.spacing), 1):
            x, y = points[index]
            print(f"{net}:   {rank}. {drops[index] * 1e3:.3f} mV, {100 * drops[index] / args.volts:.3f}% "
                  f"at ({x:.3f}, {y:.3f}) {region(layout, x, y, reach)}, {names[index]}")
    print("ir_hotspots: done")


if __name__ == "__main__":
    main()
