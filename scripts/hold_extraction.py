#!/usr/bin/env python3
"""Hold slack per endpoint with the router's and sign-off's extraction."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_extraction: cannot read line {number} of {path}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold_extraction: no endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    router = read_slacks(args.router)
    signoff = read_slacks(args.signoff)
    common = sorted(set(router) & set(signoff))
    if not common:
        sys.exit("hold_extraction: the two runs share no endpoint")
    differences = sorted(signoff[name] - router[name] for name in common)
    count = len(differences)

    def share(fraction):
        return differences[min(count - 1, int(count * fraction))]

    lines = [
        f"endpoints in both runs     {count}",
        f"router only, sign-off only {len(router) - count}, {len(signoff) - count}",
        "sign-off minus router, ps  "
        f"min {differences[0]:.2f}, 1% {share(0.01):.2f}, median {share(0.5):.2f}, "
        f"99% {share(0.99):.2f}, max {differences[-1]:.2f}",
        f"worst slack, ps            router {min(router.values()):.2f}, sign-off {min(signoff.values()):.2f}",
        f"hold margin, ps            {args.margin_ps:.1f}",
    ]
    verdict = "PASS" if -differences[0] <= args.margin_ps else "FAIL"
    lines.append(f"verdict {verdict}: the margin {'covers' if verdict == 'PASS' else 'does not cover'} "
                 f"the largest loss of {-differences[0]:.2f} ps")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"hold_extraction: {line}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
