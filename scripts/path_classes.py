#!/usr/bin/env python3
# ============================================================================
# path_classes.py    Failing setup paths sorted into classes
# ============================================================================

import argparse
import re
from collections import defaultdict

CELL = re.compile(r"^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
PORT = re.compile(r"^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((in|out)\)\s*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def unit_of(pin, tile_pattern):
    """The module instance that holds a pin, or the port's name."""
    name = pin.rsplit("/", 1)[0]
    if re.match(tile_pattern, name):
        return name.split("/")[0].split(".")[0].rstrip("0123456789_") + "*"
    head = re.split(r"[./]", name)[0]
    head = re.sub(r"\[\d+\]", "[*]", head)
    return head


def bus(name):
    """A port's bus, so that its bits fall into one class."""
    return re.sub(r"\[\d+\]$", "[*]", name)


def parse(path):
    paths = []
    current = None
    side = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "cells": [], "wire": 0.0, "cell": 0.0,
                           "start_port": False, "end_port": False}
                paths.append(current)
                side = None
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "data arrival time" in line and side == "data":
                side = "done"
            elif re.search(r"clock network delay|clock source latency", line) and side is None:
                side = "launch"
            elif "slack (" in line:
                current["slack"] = float(line.split()[0])
            elif side in ("launch", "data"):
                match = CELL.match(line)
                port = PORT.match(line)
                if port:
                    if port.group(4) == "in":
                        current["start_port"] = True
                        side = "data"
                    else:
                        current["end_port"] = True
                        current["wire"] += float(port.group(1))
                    continue
                if not match:
                    continue
                delay, _, pin, cell = match.groups()
                delay = float(delay)
                if side == "launch" and pin.endswith(("/Q", "/QN")):
                    side = "data"
                    current["cell"] += delay
                    current["cells"].append(cell)
                    continue
                if side != "data":
                    continue
                if pin.endswith(("/Y", "/CON", "/SN", "/Q", "/QN")) or "/Y" in pin:
                    current["cell"] += delay
                    current["cells"].append(cell)
                else:
                    current["wire"] += delay
    return [p for p in paths if "slack" in p]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--tile", default=r"^u_tile_\d+/")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    paths = parse(arguments.report)
    if not paths:
        raise SystemExit(f"path_classes.py: no path read from {arguments.report}")

    classes = defaultdict(list)
    for path in paths:
        start = "port " + bus(path["start"]) if path["start_port"] else unit_of(path["start"], arguments.tile)
        end = "port " + bus(path["end"]) if path["end_port"] else unit_of(path["end"], arguments.tile)
        classes[(start, end)].append(path)

    print(f"{arguments.title}{len(paths)} endpoints below the margin, {len(classes)} classes")
    print(f"{'start':24s} {'end':24s} {'ends':>5s} {'worst':>8s} {'depth':>5s} {'wire':>5s}  flavours (R/L/SL)")
    rows = []
    for (start, end), members in classes.items():
        worst = min(members, key=lambda p: p["slack"])
        depth = max(len(p["cells"]) for p in members)
        total = worst["cell"] + worst["wire"]
        share = 100.0 * worst["wire"] / total if total > 0 else 0.0
        count = {"R": 0, "L": 0, "SL": 0}
        for cell in worst["cells"]:
            flavour = FLAVOUR.search(cell)
            if flavour:
                count[flavour.group(1)] += 1
        rows.append((worst["slack"], start, end, len(members), depth, share, count))
    for slack, start, end, ends, depth, share, count in sorted(rows):
        print(f"{start[:24]:24s} {end[:24]:24s} {ends:5d} {slack:8.1f} {depth:5d} {share:4.0f}%  "
              f"{count['R']}/{count['L']}/{count['SL']}")


if __name__ == "__main__":
    main()
