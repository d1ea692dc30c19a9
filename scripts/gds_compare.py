#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates that the
library and structure headers carry."""
import argparse
import struct
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"gds_compare: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_compare: {path} has a record of length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length] if kind not in DATED else b""
        offset += length
        if kind == 0x04:
            return
    raise SystemExit(f"gds_compare: {path} has no ENDLIB record")


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

count = 0
dated = 0
for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in zip(records(args.first), records(args.second), strict=False):
    count += 1
    dated += kind_a in DATED
    if kind_a != kind_b or body_a != body_b:
        print(f"gds_compare: DIFFERENT at record {count} (byte {offset_a} and {offset_b}): type {kind_a:#04x} against {kind_b:#04x}")
        sys.exit(1)
counts = [sum(1 for _ in records(path)) for path in (args.first, args.second)]
if counts[0] != counts[1]:
    print(f"gds_compare: DIFFERENT, {counts[0]} records against {counts[1]}")
    sys.exit(1)
print(f"gds_compare: SAME, {count} records equal, dates of {dated} headers left out")
