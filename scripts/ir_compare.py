#!/usr/bin/env python3
"""Fabric IR rise between two sign-off results"""

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

from ir_hotspots import NETS, fail, read_layout, read_settings, read_voltages, region

PIXELS_PER_UM = 2
VIRIDIS = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))
DIVERGING = ((33, 102, 172), (146, 197, 222), (247, 247, 247), (244, 165, 130), (178, 24, 43))
EMPTY = (200, 200, 200)

# 5 by 7 glyphs, one string of five bits per row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000", " ": "00000 00000 00000 00000 00000 00000 00000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "H": "10001 10001 10001 11111 10001 10001 10001", "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100", "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001", "m": "00000 00000 11010 10101 10101 10101 10101",
    "u": "00000 00000 10001 10001 10001 10011 01101",
}


def colour(palette, fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(palette) - 1)
    low = min(int(position), len(palette) - 2)
    share = position - low
    return tuple(round(a + (b - a) * share) for a, b in zip(palette[low], palette[low + 1]))


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def text(image, left, top, string, scale=2, ink=(0, 0, 0)):
    for character in string:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "])).split()
        for j, bits in enumerate(rows):
            for i, bit in enumerate(bits):
                if bit == "1":
                    image[top + j * scale:top + (j + 1) * scale, left + i * scale:left + (i + 1) * scale] = ink
        left += 6 * scale


# Worst value per bin, and the point that gave it
def bin_worst(points, values, die, step):
    columns, rows = int(numpy.ceil(die[2] / step)), int(numpy.ceil(die[3] / step))
    i = numpy.clip((points[:, 0] / step).astype(int), 0, columns - 1)
    j = numpy.clip((points[:, 1] / step).astype(int), 0, rows - 1)
    flat = j * columns + i
    order = numpy.lexsort((values, flat))
    last = numpy.flatnonzero(numpy.diff(numpy.append(flat[order], -1)) != 0)
    grid = numpy.full(rows * columns, numpy.nan)
    where = numpy.full(rows * columns, -1)
    grid[flat[order][last]] = values[order][last]
    where[flat[order][last]] = order[last]
    return grid.reshape(rows, columns), where.reshape(rows, columns)


# One panel per rail, with tile outlines, mouth regions, a mark at each
# rail's worst point and a colour bar under it
def draw(path, panels, layout, step, palette, low, high, unit):
    die = layout["die"]
    width, height = int(round(die[2] * PIXELS_PER_UM)), int(round(die[3] * PIXELS_PER_UM))
    gap, head, foot = 24, 44, 56
    image = numpy.full((head + height + foot, len(panels) * (width + gap) + gap, 3), 255, numpy.uint8)
    for number, (title, grid, worst) in enumerate(panels):
        left = gap + number * (width + gap)
        panel = numpy.zeros((height, width, 3), numpy.uint8)
        panel[:, :] = EMPTY
        rows, columns = grid.shape
        size = int(round(step * PIXELS_PER_UM))
        for j in range(rows):
            for i in range(columns):
                if not numpy.isnan(grid[j, i]):
                    panel[j * size:(j + 1) * size, i * size:(i + 1) * size] = colour(palette, (grid[j, i] - low) / (high - low))

        def outline(box, ink, thickness=1):
            x0, x1 = (int(round(value * PIXELS_PER_UM)) for value in (box[0], box[2]))
            y0, y1 = (int(round(value * PIXELS_PER_UM)) for value in (box[1], box[3]))
            x1, y1 = min(x1, width - 1), min(y1, height - 1)
            for t in range(thickness):
                panel[y0 + t, x0:x1 + 1] = ink
                panel[y1 - t, x0:x1 + 1] = ink
                panel[y0:y1 + 1, x0 + t] = ink
                panel[y0:y1 + 1, x1 - t] = ink

        for box in layout["tiles"].values():
            outline(box, (0, 0, 0), 2)
        for box in layout["mouths"]:
            outline(box, (230, 0, 230), 2)
        x, y = (int(round(value * PIXELS_PER_UM)) for value in worst)
        panel[max(y - 8, 0):y + 9, max(x - 1, 0):x + 2] = (255, 255, 255)
        panel[max(y - 1, 0):y + 2, max(x - 8, 0):x + 9] = (255, 255, 255)

        # The picture's rows run down, the layout's y runs up.
        image[head:head + height, left:left + width] = panel[::-1]
        text(image, left, 12, title)
        for k in range(width):
            image[head + height + 10:head + height + 24, left + k] = colour(palette, k / (width - 1))
        text(image, left, head + height + 32, f"{low:+.1f}" if low < 0 else f"{low:.1f}")
        label = f"{high:.1f} {unit}"
        text(image, left + width - 12 * len(label), head + height + 32, label)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="Map where the static drop rose between two sign-off drop analyses of the fabric.")
    parser.add_argument("--base-ir", required=True, help="sign-off ir folder of the older result")
    parser.add_argument("--base-def", required=True, help="the older result's fabric DEF")
    parser.add_argument("--new-ir", required=True, help="sign-off ir folder of the newer result")
    parser.add_argument("--new-def", required=True, help="the newer result's fabric DEF")
    parser.add_argument("--settings", required=True, help="the fabric's flow settings")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--base-name", required=True, help="name of the older result in the pictures")
    parser.add_argument("--new-name", required=True, help="name of the newer result in the pictures")
    parser.add_argument("--step", type=float, default=5.0, help="bin of the rise map, um")
    parser.add_argument("--top", type=int, default=10, help="bins to list by rise")
    parser.add_argument("--out-dir", required=True, help="folder of the maps and pictures")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    # read both layouts
    settings = read_settings(args.settings)
    layouts = {}
    for name, path in (("base", args.base_def), ("new", args.new_def)):
        print(f"ir_compare: reading {path}", flush=True)
        layouts[name] = read_layout(path, settings)
    if layouts["base"]["tiles"] != layouts["new"]["tiles"] or layouts["base"]["die"] != layouts["new"]["die"]:
        fail("the two layouts differ in die or tile placement, so their bins do not compare")
    layout = layouts["new"]
    reach = settings["m5_pitch"]

    drop_panels, rise_panels = [], []
    drop_high, rise_high = 0.0, 0.0
    for net in NETS:
        nominal = args.volts if net == "VDD" else 0.0
        maps = {}
        for name, folder in (("base", args.base_ir), ("new", args.new_ir)):
            print(f"ir_compare: reading the {name} {net} analysis", flush=True)
            names, points, drops = read_voltages(f"{folder}/{net}.voltage.csv", nominal)
            maps[name] = (names, points, drops * 1e3)

        # bin the new result's drop at 1 um
        names, points, drops = maps["new"]
        fine, _ = bin_worst(points, drops, layout["die"], 1.0)
        worst = points[drops.argmax()]
        drop_panels.append((f"{net} {args.new_name} DROP, WORST {drops.max():.2f} mV AT ({worst[0]:.1f}, {worst[1]:.1f})", fine, worst))
        drop_high = max(drop_high, drops.max())

        # bin the rise
        base_grid, _ = bin_worst(maps["base"][1], maps["base"][2], layout["die"], args.step)
        new_grid, new_where = bin_worst(points, drops, layout["die"], args.step)
        rise = new_grid - base_grid
        rows, columns = rise.shape
        table = []
        for j in range(rows):
            for i in range(columns):
                if numpy.isnan(rise[j, i]):
                    continue
                x, y = points[new_where[j, i]]
                table.append((rise[j, i], i * args.step, j * args.step, base_grid[j, i], new_grid[j, i],
                              region(layout, x, y, reach)))
        table.sort(key=lambda row: -row[0])
        with open(f"{args.out_dir}/rise_{net}.csv", "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["x0 um", "y0 um", "base worst mV", "new worst mV", "rise mV", "region of new worst"])
            for row in sorted(table, key=lambda row: (row[2], row[1])):
                writer.writerow([f"{row[1]:g}", f"{row[2]:g}", f"{row[3]:.3f}", f"{row[4]:.3f}", f"{row[0]:.3f}", row[5]])

        # print the summary
        print(f"{net}: worst base {maps['base'][2].max():.3f} mV, new {drops.max():.3f} mV; "
              f"{args.top} bins of {args.step:g} um by rise:")
        for value, x0, y0, old, new, label in table[:args.top]:
            print(f"{net}:   x {x0:g}-{x0 + args.step:g} y {y0:g}-{y0 + args.step:g}: {old:.2f} -> {new:.2f} mV "
                  f"({value:+.2f}) {label}")
        for title, chosen in (("in or beside a mouth region", lambda label: "mouth region" in label),
                              ("elsewhere", lambda label: "mouth region" not in label)):
            values = numpy.array([row[0] for row in table if chosen(row[5])])
            print(f"{net}:   {title}: {len(values)} bins, most {values.max():+.2f} mV, mean {values.mean():+.3f} mV, "
                  f"{int((values > 1.0).sum())} over +1 mV")
        rise_panels.append((f"{net} RISE {args.new_name} - {args.base_name}, MOST {numpy.nanmax(rise):+.2f} mV", rise, worst))
        rise_high = max(rise_high, numpy.nanmax(numpy.abs(rise)))

    # draw the pictures
    top = float(numpy.ceil(drop_high))
    draw(f"{args.out_dir}/drop.png", drop_panels, layout, 1.0, VIRIDIS, 0.0, top, "mV")
    span = float(numpy.ceil(rise_high))
    draw(f"{args.out_dir}/rise.png", rise_panels, layout, args.step, DIVERGING, -span, span, "mV")
    print(f"ir_compare: pictures drop.png (0 to {top:g} mV) and rise.png ({-span:g} to {span:+g} mV), "
          f"maps rise_VDD.csv and rise_VSS.csv in {args.out_dir}")


if __name__ == "__main__":
    main()
