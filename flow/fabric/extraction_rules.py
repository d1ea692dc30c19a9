#!/usr/bin/env python3
"""Extraction rules for the fabric with each metal's capacitance scaled.

Generated at build time from the kit's rules; the output is never committed.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--scale", nargs="+", required=True, help="metal and factor pairs, such as M2 0.857")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if len(args.scale) % 2:
        sys.exit("extraction_rules: --scale takes metal and factor pairs")
    factors = {}
    for metal, factor in zip(args.scale[0::2], args.scale[1::2]):
        if not re.fullmatch(r"M\d", metal):
            sys.exit(f"extraction_rules: {metal} is no metal name")
        factors[int(metal[1:])] = float(factor)

    number = r"-?[\d.]+(e-?\d+)?"
    metal = None
    section = None
    scaled = {key: 0 for key in factors}
    lines = []
    with open(args.rules) as handle:
        for line in handle:
            header = re.match(r"Metal (\d+) (\w+)", line)
            if header:
                metal = int(header.group(1))
                section = header.group(2)
            fields = line.split()

            # scale the capacitance columns of each table row, never resistance
            if (section != "RESOVER" and metal in factors and len(fields) == 4
                    and all(re.fullmatch(number, field) for field in fields)):
                fields[1] = f"{float(fields[1]) * factors[metal]:g}"
                fields[2] = f"{float(fields[2]) * factors[metal]:g}"
                line = " ".join(fields) + "\n"
                scaled[metal] += 1
            lines.append(line)

    missing = [f"M{key}" for key, count in scaled.items() if not count]
    if missing:
        sys.exit(f"extraction_rules: no capacitance rows for {' '.join(missing)} in {args.rules}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    summary = ", ".join(f"M{key} x{factors[key]} ({scaled[key]} rows)" for key in sorted(factors))
    print(f"extraction_rules: wrote {args.out}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
