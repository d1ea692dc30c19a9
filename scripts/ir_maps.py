#!/usr/bin/env python3
"""Static IR maps per instance"""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

import numpy

NETS = ("VDD", "VSS")
FEED = re.compile(r"ir_feed_(\d+)_(VDD|VSS)_\d+$")
MEANING = ("an instance's figure is the worst of its feed points in the fabric plus its worst cell "
           "with the feeds held at nominal, which bounds its worst cell")

# viridis, sampled at five points
PALETTE = ((0x44, 0x01, 0x54), (0x3b, 0x52, 0x8b), (0x21, 0x91, 0x8c), (0x5e, 0xc9, 0x62), (0xfd, 0xe7, 0x25))
LEVELS = 32


def fail(message):
    sys.exit(f"ir_maps: {message}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


# Pin voltages of one analysis: instance names, x, y (um) and drop (V)
def read_drops(path, nominal):
    names, points, drops = [], [], []
    with open(need(path)) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or header[-1] != "Voltage" or header[3] != "X location":
            fail(f"{path} is no pin voltage file")
        for row in rows:
            names.append(row[0])
            points.append((float(row[3]), float(row[4])))
            drops.append(abs(nominal - float(row[5])))
    if not drops:
        fail(f"{path} has no pin voltage")
    return names, numpy.array(points), numpy.array(drops)


def count_lines(path):
    with open(need(path)) as source:
        return sum(1 for line in source if line.strip())


def total_power(path):
    report = json.load(open(need(path)))
    try:
        return report["Total"]["total"], report["Macro"]["total"]
    except KeyError:
        fail(f"{path} has no total power")


def read_tiles(path):
    tiles = []
    for line in open(need(path)).readlines()[1:]:
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: cannot read '{line.strip()}'")
        output, instance, _, _, x, y, orientation = fields
        tiles.append((int(output), instance, float(x), float(y), orientation))
    if len(tiles) != 8:
        fail(f"{path} lists {len(tiles)} tiles, not 8")
    return sorted(tiles)


def read_bumps(path):
    bumps = []
    for line in open(need(path)).readlines()[1:]:
        fields = line.split()
        bumps.append((fields[0], float(fields[3]), float(fields[4])))
    if not bumps:
        fail(f"{path} lists no bump")
    return bumps


def lef_size(path, macro):
    text = open(need(path)).read()
    found = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not found:
        fail(f"{path} gives no size of {macro}")
    return float(found.group(1)), float(found.group(2))


def def_die(path):
    units = None
    with open(need(path)) as source:
        for line in source:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return tuple(int(value) / units for value in found.groups())
    fail(f"{path} gives no units or die area")


def limit_pct(path):
    limits = tomllib.load(open(need(path), "rb")).get("limits", {})
    if "ir_drop_pct" not in limits:
        fail(f"{path} gives no ir_drop_pct")
    return float(limits["ir_drop_pct"])


# Place tile coordinates in the fabric for a DEF orientation
def place(points, x, y, width, height, orientation):
    local_x, local_y = points[:, 0], points[:, 1]
    flip_x = orientation in ("MY", "R180")
    flip_y = orientation in ("MX", "R180")
    if orientation not in ("R0", "MY", "MX", "R180"):
        fail(f"orientation {orientation} is not handled")
    return numpy.column_stack((x + (width - local_x if flip_x else local_x),
                               y + (height - local_y if flip_y else local_y)))


# Offset of the bump grid from the instance's lower-left corner, and the
# net that the checkerboard puts at that grid point
def bump_offset(bumps, x, y, pitch):
    net, bump_x, bump_y = bumps[0]
    dx, dy = (bump_x - x) % pitch, (bump_y - y) % pitch
    steps = round((x + dx - bump_x) / pitch) + round((y + dy - bump_y) / pitch)
    return dx, dy, net if steps % 2 == 0 else ("VSS" if net == "VDD" else "VDD")


# Worst drop in each bin of a box
def bin_max(points, values, box, step):
    x0, y0, x1, y1 = box
    columns = max(1, int(round((x1 - x0) / step)))
    rows = max(1, int(round((y1 - y0) / step)))
    grid = numpy.full((rows, columns), numpy.nan)
    i = numpy.clip(((points[:, 0] - x0) / (x1 - x0) * columns).astype(int), 0, columns - 1)
    j = numpy.clip(((points[:, 1] - y0) / (y1 - y0) * rows).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, j * columns + i, values)
    flat[numpy.isinf(flat)] = numpy.nan
    grid[:, :] = flat.reshape(rows, columns)
    return grid


def palette_colour(level):
    position = level / (LEVELS - 1) * (len(PALETTE) - 1)
    low = min(int(position), len(PALETTE) - 2)
    share = position - low
    red, green, blue = (round(a + (b - a) * share) for a, b in zip(PALETTE[low], PALETTE[low + 1]))
    return (red << 16) | (green << 8) | blue


# Draw the maps of one instance, both nets side by side, with bump pads,
# outlines, a colour bar and a title of one or more lines
def draw(path, title_lines, panels, scale_mv, pixel_width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    view = lay.LayoutView()
    view.show_layout(layout, False)

    def layer(number, colour, hollow=False, width=1):
        index = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return index

    colour_layers = [layer(level + 1, palette_colour(level), width=0) for level in range(LEVELS)]
    frame_layer = layer(100, 0x000000, hollow=True)
    bump_layers = {"VDD": layer(101, 0xffffff, hollow=True, width=2), "VSS": layer(102, 0xff3030, hollow=True, width=2)}
    text_layer = layer(103, 0x000000, hollow=True)

    # The font is a fixed bitmap, so the margins are set in pixels.
    x_low = min(box[0] for _, box, _, _, _ in panels)
    y_low = min(box[1] for _, box, _, _, _ in panels)
    y_high = max(box[3] for _, box, _, _, _ in panels)
    gap = 0.06 * (panels[0][1][2] - panels[0][1][0])
    span_x = sum(box[2] - box[0] for _, box, _, _, _ in panels) + gap * (len(panels) - 1)
    margin = 0.02 * span_x
    um_per_pixel = (span_x + 2 * margin) / pixel_width
    line = 15 * um_per_pixel

    left = x_low
    for label, box, grid, outlines, bumps in panels:
        x0, y0, x1, y1 = box
        rows, columns = grid.shape
        step_x, step_y = (x1 - x0) / columns, (y1 - y0) / rows
        shift = left - x0
        for j in range(rows):
            for i in range(columns):
                value = grid[j, i]
                if numpy.isnan(value):
                    continue
                level = int(min(LEVELS - 1, max(0, value / scale_mv * LEVELS)))
                top.shapes(colour_layers[level]).insert(db.DBox(
                    shift + x0 + i * step_x, y0 + j * step_y, shift + x0 + (i + 1) * step_x, y0 + (j + 1) * step_y))
        for outline in outlines + [box]:
            top.shapes(frame_layer).insert(db.DBox(shift + outline[0], outline[1], shift + outline[2], outline[3]))
        for net, bump_box in bumps:
            clipped = db.DBox(*bump_box) & db.DBox(*box)
            if not clipped.empty():
                top.shapes(bump_layers[net]).insert(clipped.moved(shift, 0))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(left, y_high + 0.4 * line))))
        left += (x1 - x0) + gap

    # colour bar
    bar_top = y_low - 0.8 * line
    bar_bottom = bar_top - 0.8 * line
    for level in range(LEVELS):
        top.shapes(colour_layers[level]).insert(db.DBox(
            x_low + span_x * level / LEVELS, bar_bottom, x_low + span_x * (level + 1) / LEVELS, bar_top))
    for fraction in (0.0, 0.5, 1.0):
        text = f"{scale_mv * fraction:.1f} mV"
        x = x_low + span_x * fraction - (len(text) * 7 * um_per_pixel if fraction == 1.0 else 0.0)
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(db.DVector(x, bar_bottom - 1.2 * line))))

    # title
    for number, text in enumerate(reversed(title_lines)):
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(db.DVector(x_low, y_high + (1.6 + number) * line))))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.max_hier()
    frame = db.DBox(x_low - margin, bar_bottom - 1.8 * line, x_low + span_x + margin,
                    y_high + (2.4 + len(title_lines)) * line)
    view.zoom_box(frame)
    view.save_image(path, pixel_width, int(round(frame.height() / um_per_pixel)))


def main():
    parser = argparse.ArgumentParser(description="Add each tile instance's drop in the fabric to the tile's own drop, and draw the drop over each instance.")
    parser.add_argument("--ir-dir", required=True, help="folder of the drop analyses (fabric/ and tile/)")
    parser.add_argument("--tiles", required=True, help="tile placement report of the floorplan")
    parser.add_argument("--bumps", required=True, help="bump report of the floorplan")
    parser.add_argument("--bump-pitch", type=float, required=True, help="bump pitch, um")
    parser.add_argument("--bump-pad", type=float, required=True, help="bump pad size, um")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for its size")
    parser.add_argument("--fabric-def", required=True, help="the fabric's routed DEF, for its die")
    parser.add_argument("--fabric-limits", required=True, help="the fabric's limits, with its ir_drop_pct")
    parser.add_argument("--tile-limits", required=True, help="the tile's limits, with its ir_drop_pct")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the maps as a multiple of the analysed power")
    parser.add_argument("--max-png-kb", type=float, default=60.0, help="largest picture to write, kB")
    parser.add_argument("--out-dir", required=True, help="folder of the table, the report and the pictures")
    args = parser.parse_args()

    # limits
    # The sign-off limits are each level's share restated at the workload's
    # power, so at the maps' power they add up to the whole budget.
    fabric_share = args.scale * limit_pct(args.fabric_limits)
    tile_share = args.scale * limit_pct(args.tile_limits)
    budget = fabric_share + tile_share
    print(f"ir_maps: limits at {args.scale:g} times the power: fabric {fabric_share:.2f}%, tile {tile_share:.2f}%, "
          f"total {budget:.2f}% of {args.volts:g} V")

    tiles = read_tiles(args.tiles)
    bumps = read_bumps(args.bumps)
    tile_width, tile_height = lef_size(args.tile_lef, "xbar_tile")
    die = def_die(args.fabric_def)
    tile_names = {instance for _, instance, _, _, _ in tiles}
    nominal = {"VDD": args.volts, "VSS": 0.0}
    to_mv = 1e3 * args.scale

    # powers
    fabric_total, fabric_macro = total_power(f"{args.ir_dir}/fabric/power.json")
    fabric_own = fabric_total - fabric_macro
    tile_power = {output: total_power(f"{args.ir_dir}/tile/tile_{output}.power.json")[0] for output, *_ in tiles}
    print(f"ir_maps: fabric's own cells {fabric_own * 1e3:.2f} mW, tiles "
          + ", ".join(f"{tile_power[output] * 1e3:.3f}" for output in sorted(tile_power)) + " mW")

    # fabric drops, at the tiles' feed points and over its own cells
    # Each tile draws at its own feed points, so a tile terminal in the
    # voltage file means that the analysis predates them.
    fabric = {}
    at_tile = {}
    for net in NETS:
        names, points, drops = read_drops(f"{args.ir_dir}/fabric/{net}.csv", nominal[net])
        terminals = tile_names & set(names)
        if terminals:
            fail(f"the fabric's {net} analysis still draws at the terminal of {', '.join(sorted(terminals))}")
        feeds = [FEED.match(name) for name in names]
        owner = numpy.array([int(found.group(1)) if found and found.group(2) == net else -1 for found in feeds])
        for output, *_ in tiles:
            expected = count_lines(f"{args.ir_dir}/tile/tile_{output}.{net}.feeds.csv")
            mine = owner == output
            if mine.sum() != expected:
                fail(f"the fabric's {net} analysis has {mine.sum()} feed points of tile {output}, its own analysis {expected}")
            at_tile[net, output] = (points[mine], drops[mine])
        is_feed = numpy.array([found is not None for found in feeds])
        fabric[net] = (points[~is_feed], drops[~is_feed])

    # tile drops
    own = {}
    for output, *_ in tiles:
        for net in NETS:
            _, points, drops = read_drops(f"{args.ir_dir}/tile/tile_{output}.{net}.csv", nominal[net])
            own[output, net] = (points, drops)

    # table
    rows = []
    for output, instance, x, y, orientation in tiles:
        for net in NETS:
            fabric_mv = at_tile[net, output][1].max() * to_mv
            own_mv = own[output, net][1].max() * to_mv
            total = fabric_mv + own_mv
            rows.append((instance.replace("\\", ""), net, fabric_mv, own_mv, total, 100.0 * total / 1e3 / args.volts))
    for net in NETS:
        fabric_mv = fabric[net][1].max() * to_mv
        rows.append(("fabric cells", net, fabric_mv, 0.0, fabric_mv, 100.0 * fabric_mv / 1e3 / args.volts))
    os.makedirs(args.out_dir, exist_ok=True)
    with open(f"{args.out_dir}/table.csv", "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["instance", "net", "fabric worst feed mV", "own worst mV", "total mV", "%", "limit %"])
        for instance, net, fabric_mv, own_mv, total, percent in rows:
            table.writerow([instance, net, f"{fabric_mv:.2f}", f"{own_mv:.2f}", f"{total:.2f}", f"{percent:.3f}", f"{budget:.2f}"])

    # pictures
    # The tiles share one colour scale, so that they compare, and the
    # fabric has its own.
    tile_scale_mv = float(numpy.ceil(max(row[4] for row in rows if row[0] != "fabric cells")))
    fabric_scale_mv = float(numpy.ceil(max(row[4] for row in rows)))
    pad = args.bump_pad / 2
    bump_boxes = [(net, (bx - pad, by - pad, bx + pad, by + pad)) for net, bx, by in bumps]
    for output, instance, x, y, orientation in tiles:
        box = (x, y, x + tile_width, y + tile_height)
        dx, dy, net_at = bump_offset(bumps, x, y, args.bump_pitch)
        panels = []
        for net in NETS:
            points, drops = own[output, net]
            placed = place(points, x, y, tile_width, tile_height, orientation)
            total = (drops + at_tile[net, output][1].max()) * to_mv
            grid = bin_max(placed, total, box, 1.08)
            panels.append((f"{net}  worst {total.max():.2f} mV, {100 * total.max() / 1e3 / args.volts:.3f}%",
                           box, grid, [], bump_boxes))
        name = instance.replace("\\", "")
        title = [f"{name}  output {output}, {orientation}, {args.scale:g} x workload power, own drop + worst feed",
                 f"bump grid offset ({dx:.2f}, {dy:.2f}) um from lower left, {net_at} there",
                 f"pitch {args.bump_pitch:g} um, pads white VDD, red VSS"]
        draw(f"{args.out_dir}/tile_{output}.png", title, panels, tile_scale_mv, 640)
    panels = []
    outlines = [(x, y, x + tile_width, y + tile_height) for _, _, x, y, _ in tiles]
    dx, dy, net_at = bump_offset(bumps, die[0], die[1], args.bump_pitch)
    for net in NETS:
        points, drops = fabric[net]
        feed_points = [at_tile[net, output][0] for output, *_ in tiles]
        feed_drops = [at_tile[net, output][1] for output, *_ in tiles]
        grid = bin_max(numpy.vstack([points] + feed_points), numpy.concatenate([drops] + feed_drops) * to_mv, die, 2.0)
        worst = drops.max() * to_mv
        panels.append((f"{net}  cells' worst {worst:.2f} mV, {100 * worst / 1e3 / args.volts:.3f}%",
                       die, grid, outlines, bump_boxes))
    title = [f"xbar_fabric own cells, {args.scale:g} x workload power, tiles at their feed points",
             f"bump grid offset ({dx:.2f}, {dy:.2f}) um from lower left, {net_at} there",
             f"pitch {args.bump_pitch:g} um, pads white VDD, red VSS"]
    draw(f"{args.out_dir}/fabric.png", title, panels, fabric_scale_mv, 640)

    # Refuse a picture too large to keep with the run records.
    for output in [f"tile_{output}" for output, *_ in tiles] + ["fabric"]:
        size_kb = os.path.getsize(f"{args.out_dir}/{output}.png") / 1024
        if size_kb > args.max_png_kb:
            fail(f"{args.out_dir}/{output}.png takes {size_kb:.1f} kB, over {args.max_png_kb:g} kB")

    # report
    worst = max(rows, key=lambda row: row[5])
    with open(f"{args.out_dir}/report.txt", "w") as out:
        out.write(f"scale {args.scale:g}\nvolts {args.volts:g}\nlimit_pct {budget:.2f}\n")
        out.write(f"fabric_own_mw {fabric_own * 1e3:.3f}\n")
        for output in sorted(tile_power):
            out.write(f"tile_{output}_mw {tile_power[output] * 1e3:.3f}\n")
        for net in NETS:
            out.write(f"fabric_{net}_worst_pct {fabric[net][1].max() * to_mv / 10 / args.volts:.3f} share {fabric_share:.2f}\n")
            out.write(f"tile_{net}_worst_pct {max(own[o, net][1].max() for o in tile_power) * to_mv / 10 / args.volts:.3f} "
                      f"share {tile_share:.2f}\n")
        out.write(f"worst {worst[0]} {worst[1]} {worst[5]:.3f}\n")
        out.write(f"meaning {MEANING}\n")
    for instance, net, fabric_mv, own_mv, total, percent in rows:
        print(f"ir_maps: {instance:<18} {net} fabric {fabric_mv:6.2f} + own {own_mv:6.2f} = {total:6.2f} mV, {percent:.3f}%")
    print(f"ir_maps: {MEANING}")
    print(f"ir_maps: worst {worst[0]} {worst[1]} at {worst[5]:.3f}% against {budget:.2f}%, pictures and table in {args.out_dir}")
    if worst[5] > budget:
        print("ir_maps: FAIL")
        sys.exit(1)
    print("ir_maps: PASS")


if __name__ == "__main__":
    main()
