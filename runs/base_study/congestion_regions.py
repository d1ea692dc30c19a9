#!/usr/bin/env python3
"""Sum a global route congestion report's overflow by region of the fabric."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--tiles", required=True)
parser.add_argument("--tile-size", default="110.808,65.34")
parser.add_argument("--mouth", type=float, default=15.0)
parser.add_argument("--pin-row", type=float, default=1.5)
args = parser.parse_args()

width, height = (float(v) for v in args.tile_size.split(","))
tiles = []
with open(args.tiles) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit():
            x, y = float(fields[4]), float(fields[5])
            tiles.append((x, y, x + width, y + height))
if not tiles:
    raise SystemExit("congestion_regions: no tiles read")
west_edge = max(t[2] for t in tiles if t[0] < 150)
east_edge = min(t[0] for t in tiles if t[0] > 150)


def region(x, y):
    for x0, y0, x1, y1 in tiles:
        if x0 <= x <= x1 and y0 <= y <= y1:
            if y - y0 < args.pin_row or y1 - y < args.pin_row:
                return "tile pin rows"
            return "over tiles"
    near_mouth = abs(x - west_edge) < args.mouth or abs(x - east_edge) < args.mouth
    if west_edge < x < east_edge:
        return "mouths, spine side" if near_mouth else "spine"
    in_row = any(y0 <= y <= y1 for x0, y0, x1, y1 in tiles)
    if in_row:
        return "egress strips"
    return "mouths, column side" if near_mouth else "corridors"


totals = {}
count = 0
text = open(args.report).read()
for match in re.finditer(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    tracks = int(match.group(1))
    x = (float(match.group(2)) + float(match.group(4))) / 2
    y = (float(match.group(3)) + float(match.group(5))) / 2
    key = region(x, y)
    totals[key] = totals.get(key, 0) + tracks
    count += 1
if count != text.count("violation type:"):
    raise SystemExit(f"congestion_regions: read {count} of {text.count('violation type:')} entries")
for key in sorted(totals, key=lambda k: -totals[k]):
    print(f"{key:16s} {totals[key]:5d}")
print(f"{'total':16s} {sum(totals.values()):5d} tracks on {count} gcell edges")
