#!/usr/bin/env python3
"""Worst sign-off timing paths of one level"""

import argparse
import json
import os
import re
import sys

SLOW = "SS"
FAST = "FF"
DATA_LINES = 6

# Sign-off rounds its report times to 0.1 ps and its figures to 1 fs.
AGREEMENT_NS = 0.00006

# The last line above the required time names the kind of check.
CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "time borrowed from endpoint": "latch setup",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "gating setup",
    "clock gating hold time": "gating hold",
    "max_delay": "max delay",
    "min_delay": "min delay",
}

POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
TIMES = re.compile(r"^\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+(\S.*?)\s*$")
ARRIVAL = re.compile(r"^\s+-?\d+\.\d+\s+data arrival time$")
REQUIRED = re.compile(r"^\s+-?\d+\.\d+\s+data required time$")
PIN = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+){2,4}[\^v]\s+(\S+)")


class ReportError(Exception):
    pass


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "top" not in report or "name" not in report:
        raise ReportError(f"{path} has no name, top or figures")
    return report["name"], report["top"], figures


def split_paths(path):
    """Return the paths of a report_checks file, each as its list of lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    paths = []
    for line in lines:
        if line.startswith("Startpoint:"):
            paths.append([])
        if paths:
            paths[-1].append(line)
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def read_path(path, lines, side):
    """Return the fields and the excerpt of one path, or fail on any line that does not fit."""
    found = {}
    for line in lines:
        match = POINT.match(line)
        if match:
            found[match.group(1)] = match.group(2)
        elif line.startswith("Path Group: "):
            found["group"] = line.split(": ", 1)[1].strip()
        elif line.startswith("Path Type: "):
            found["type"] = line.split(": ", 1)[1].strip()
    start = found.get("Startpoint")
    for key in ("Startpoint", "Endpoint", "group", "type"):
        if not found.get(key):
            raise ReportError(f"{path}: a path from {start or '?'} has no {key.lower()} line")
    if found["type"] != side:
        raise ReportError(f"{path}: a path from {start} is of type {found['type']}, wanted {side}")

    # header, arrival section and required section
    header = next((n for n, line in enumerate(lines) if re.search(r"\bTime\s+Description$", line)), None)
    arrival = next((n for n, line in enumerate(lines) if ARRIVAL.match(line)), None)
    required = next((n for n, line in enumerate(lines) if REQUIRED.match(line)), None)
    slack = next((n for n, line in enumerate(lines) if SLACK.match(line)), None)
    if None in (header, arrival, required, slack) or not header < arrival < required < slack:
        raise ReportError(f"{path}: the path from {start} lacks its column header, arrival, required time "
                          "or slack line")

    # data path from the startpoint's first pin
    data = []
    for line in lines[header + 2:arrival]:
        pin = PIN.match(line)
        if not data and pin and (pin.group(1) == start or pin.group(1).startswith(start + "/")):
            data.append(line)
        elif data and line.strip():
            data.append(line)
    if len(data) < 2:
        raise ReportError(f"{path}: the path from {start} does not reach its arrival time from a pin of it")

    # endpoint pin
    endpoint = found["Endpoint"]
    pin = PIN.match(data[-1])
    if not pin or not (pin.group(1) == endpoint or pin.group(1).startswith(endpoint + "/")):
        raise ReportError(f"{path}: the last arrival line of the path to {endpoint} is not its endpoint: "
                          f"'{data[-1].strip()}'")

    # kind of check
    above = TIMES.match(lines[required - 1])
    if not above:
        raise ReportError(f"{path}: cannot read '{lines[required - 1].strip()}' above the required time "
                          f"of the path to {endpoint}")
    label = above.group(2)
    if label == "output external delay":
        check = "output " + ("setup" if side == "max" else "hold")
    elif label in CHECKS:
        check = CHECKS[label]
    else:
        raise ReportError(f"{path}: unknown check '{label}' on the path to {endpoint}")

    excerpt = [lines[header]] + data[-DATA_LINES:] + [lines[arrival], lines[required], lines[slack]]
    return {
        "startpoint": found["Startpoint"],
        "endpoint": endpoint,
        "group": found["group"],
        "check": check,
        "slack_ns": float(SLACK.match(lines[slack]).group(1)),
        "excerpt": [line.rstrip() for line in excerpt],
    }


def worst_path(folder, mode, corner, word, side, figure):
    relative = os.path.join("timing", mode, corner, f"{word}.rpt")
    path = os.path.join(folder, relative)

    # the timer's session must have ended
    log = os.path.join(folder, "timing", mode, corner, "sta.log")
    try:
        with open(log) as handle:
            finished = "SCRIPT FINISHED" in handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {log}: {error}")
    if not finished:
        raise ReportError(f"{log} does not end its session, so {relative} may be cut short")

    paths = [read_path(path, lines, side) for lines in split_paths(path)]
    worst = min(paths, key=lambda entry: entry["slack_ns"])
    if abs(worst["slack_ns"] - figure) > AGREEMENT_NS:
        raise ReportError(f"{path}: worst slack {worst['slack_ns']:.4f} ns differs from the figure "
                          f"{figure:.6f} ns in report.json")
    worst.update(mode=mode, corner=corner, report=relative, slack_ps=figure * 1000)
    return worst


def figure_of(figures, key):
    value = figures.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ReportError(f"report.json has no figure {key}")
    return float(value)


def block(name, level, entry, heading):
    rows = [
        ("Level", level),
        ("Mode", entry["mode"]),
        ("Corner", entry["corner"]),
        ("Check", entry["check"]),
        ("Startpoint", f"``{entry['startpoint']}``"),
        ("Endpoint", f"``{entry['endpoint']}``"),
        ("Path group", entry["group"]),
        ("Slack", f"{entry['slack_ps']:.1f} ps"),
        ("Report", f"``{name}/{entry['report']}``"),
    ]
    left = max(len(key) for key, _ in rows)
    right = max(len(value) for _, value in rows)
    border = "=" * left + "  " + "=" * right
    title = f"{heading}, {entry['mode']} mode, {entry['corner']}"
    lines = [title, "-" * len(title), "", border]
    lines += [f"{key:<{left}}  {value}" for key, value in rows]
    lines += [border, "", "The end of the path, with times in ns::", ""]
    lines += ["   " + line if line else "" for line in entry["excerpt"]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder of one configuration, such as build/signoff/xbar_fabric")
    args = parser.parse_args()

    try:
        name, level, figures = read_figures(args.folder)

        # modes in sign-off's order
        modes = []
        for key in figures:
            match = re.fullmatch(rf"setup_slack_(.+)_{SLOW}_ns", key)
            if match:
                modes.append(match.group(1))
        if not modes:
            raise ReportError(f"report.json in {args.folder} has no setup_slack_MODE_{SLOW}_ns figure")

        # worst setup at the slow corner, worst hold at the fast corner
        entries = []
        for mode in modes:
            for heading, word, side, corner in (("Setup", "setup", "max", SLOW), ("Hold", "hold", "min", FAST)):
                figure = figure_of(figures, f"{word}_slack_{mode}_{corner}_ns")
                entry = worst_path(args.folder, mode, corner, word, side, figure)
                print(f"worst_paths: {name} {mode} {corner} {entry['check']} {entry['slack_ps']:.1f} ps, "
                      f"{entry['startpoint']} to {entry['endpoint']}", file=sys.stderr)
                entries.append((heading, entry))
    except ReportError as error:
        print(f"worst_paths: FAIL, {error}", file=sys.stderr)
        return 1

    lines = [name, "=" * len(name), ""]
    for heading, entry in entries:
        lines += block(name, level, entry, heading)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
