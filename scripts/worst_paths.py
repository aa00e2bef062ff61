#!/usr/bin/env python3
import argparse
import json
import sys

MACROS = ("fakeram", "fakeregfile")


def load(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("{")), None)
    if start is None:
        sys.exit(f"{path}: no paths")
    for line in lines[:start]:
        if not line.startswith("[WARNING STA-"):
            sys.exit(f"{path}: unparsed line: {line}")
    try:
        checks = json.loads("\n".join(lines[start:]))["checks"]
    except (ValueError, KeyError) as error:
        sys.exit(f"{path}: unparsed paths: {error}")
    if not checks:
        sys.exit(f"{path}: no paths")
    return checks


def describe(check):
    points = check["source_path"]
    start = next((index for index, point in enumerate(points) if point["pin"] == check["startpoint"]), None)
    if start is None:
        sys.exit(f"startpoint {check['startpoint']} is not on its own path")
    data = points[start:]
    wire = cell = 0.0
    for before, after in zip(data, data[1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] and before["instance"] == after["instance"]:
            cell += step
        else:
            wire += step
    stages = len({point["instance"] for point in data[1:-1] if point["instance"]})
    start_point, end_point = data[0], data[-1]
    if not start_point["instance"]:
        limit = "port budget (input)"
    elif not end_point["instance"]:
        limit = "port budget (output)"
    elif start_point["cell"].startswith(MACROS) or end_point["cell"].startswith(MACROS):
        limit = "macro access"
    elif stages == 0:
        limit = "clock skew (flop to flop)"
    elif wire > 0.35 * (wire + cell):
        limit = "wire"
    else:
        limit = "logic depth"
    return stages, wire * 1e12, cell * 1e12, limit


def table(title, checks, count):
    rows = []
    for check in sorted(checks, key=lambda check: check["slack"])[:count]:
        stages, wire, cell, limit = describe(check)
        rows.append((f"``{check['startpoint']}``", f"``{check['endpoint']}``", f"{check['slack'] * 1e12:+.1f}",
                     str(stages), f"{wire:.0f}", f"{cell:.0f}", limit))
    header = ("start", "end", "slack (ps)", "cells", "wire (ps)", "cells (ps)", "limited by")
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell_text in row[1:]:
            print(f"     - {cell_text}")
    print()


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--setup", required=True, help="folder of the slow corner's paths")
parser.add_argument("--hold", required=True, help="folder of the fast corner's paths")
parser.add_argument("--mode", required=True)
parser.add_argument("--count", type=int, default=10)
arguments = parser.parse_args()

table(f"{arguments.mode}: worst setup paths at SS, run {arguments.run}", load(f"{arguments.setup}/setup.json"),
      arguments.count)
table(f"{arguments.mode}: worst register-to-register setup paths at SS, run {arguments.run}",
      load(f"{arguments.setup}/setup_internal.json"), arguments.count)
table(f"{arguments.mode}: worst hold paths at FF, run {arguments.run}", load(f"{arguments.hold}/hold.json"),
      arguments.count)
table(f"{arguments.mode}: allocate-and-mark loop, free map to free map, setup at SS, run {arguments.run}",
      load(f"{arguments.setup}/tag_loop.json"), 1)
