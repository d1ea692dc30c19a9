#!/usr/bin/env python3
"""Sum a detailed route violation report by type, layer and place on the fabric."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--tiles", required=True)
parser.add_argument("--tile-size", default="110.808,65.34")
parser.add_argument("--examples", type=int, default=3)
args = parser.parse_args()

width, height = (float(v) for v in args.tile_size.split(","))
tiles = []
with open(args.tiles) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit():
            x, y = float(fields[4]), float(fields[5])
            tiles.append((fields[1], x, y, x + width, y + height))
if not tiles:
    raise SystemExit("drc_regions: no tiles read")


def place(x0, y0, x1, y1):
    """Where a box lies: at a tile's top or bottom edge, over a tile, or elsewhere."""
    for name, tx0, ty0, tx1, ty1 in tiles:
        if x1 < tx0 or x0 > tx1:
            continue
        for edge, ty in (("bottom", ty0), ("top", ty1)):
            if ty - 1.0 <= y0 and y1 <= ty + 1.0:
                return f"tile {edge} edge", f"{name} {edge} edge y {ty:.3f}"
        if ty0 <= y1 and y0 <= ty1:
            return "over a tile", name
    return "elsewhere", ""


text = open(args.report).read()
entries = re.findall(r"violation type: (.+)\n\s+srcs: (.*)\n\s+bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)", text)
if len(entries) != text.count("violation type:"):
    raise SystemExit(f"drc_regions: read {len(entries)} of {text.count('violation type:')} violations")
by_kind = collections.Counter()
by_place = collections.Counter()
examples = collections.defaultdict(list)
nets = collections.Counter()
for kind, sources, x0, y0, x1, y1, layer in entries:
    box = tuple(float(v) for v in (x0, y0, x1, y1))
    where, detail = place(*box)
    by_kind[(kind, layer)] += 1
    by_place[(where, kind, layer)] += 1
    for source in sources.split():
        if source.startswith("net:"):
            nets[re.sub(r"\d+", "N", source[4:])] += 1
    if len(examples[(kind, layer)]) < args.examples:
        examples[(kind, layer)].append(f"{sources} at ({x0}, {y0}) - ({x1}, {y1}), {where} {detail}")
print(f"drc_regions: {len(entries)} violations")
for (kind, layer), number in by_kind.most_common():
    print(f"  {kind:28s} {layer:4s} {number:6d}")
print("drc_regions: by place")
for (where, kind, layer), number in by_place.most_common():
    print(f"  {where:18s} {kind:28s} {layer:4s} {number:6d}")
print("drc_regions: nets by name pattern")
for name, number in nets.most_common(8):
    print(f"  {name:40s} {number:6d}")
print("drc_regions: examples")
for key, lines in examples.items():
    for line in lines:
        print(f"  {key[0]} {key[1]}: {line}")
