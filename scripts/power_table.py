#!/usr/bin/env python3
"""Power of the sign-off power table by group of cells.

Reads the sign-off command's table of instance power (power/instances.tsv of its out folder), the layout's netlist and
the synthesized netlist, and prints one row per group: cells, leakage and total power in mW, and the leakage by
threshold voltage. The groups:

  flops                     scan and other flip-flops
  clock gates               the integrated clock gates
  gated-branch roots        clock buffers driven by a clock gate
  other clock buffers       every other buffer on a clock net: port roots, trunk, leaves and the macro clock buffers
  repair and hold buffers   buffers, inverters and delay cells that the layout added outside the clock tree
  logic from synthesis      all other standard cells (logic that the layout rebuilt among them)
  macros                    at the specification's access power from the limits file, as sign-off charges them

Fillers, decaps and taps draw no power in the table and are left out. The script stops on a line or an instance that
it cannot place.
"""

import argparse
import re
import sys
import tomllib

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]./]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Instances of a netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)}
        instances[name.strip().lstrip("\\")] = (cell, connections)
    if not instances:
        sys.exit(f"power_table: no instance read from {path}")
    return instances


def clock_buffers(instances, clock_ports):
    """Buffers on clock nets: those reached from the clock ports and the clock gates' outputs through buffers.
    Returns name -> True if a clock gate drives it."""
    gate_outputs = {conn["GCLK"] for cell, conn in instances.values() if cell.startswith("ICG") and "GCLK" in conn}
    by_input = {}
    for name, (cell, conn) in instances.items():
        if BUFFER.match(cell) and "A" in conn:
            by_input.setdefault(conn["A"], []).append(name)
    found = {}
    frontier = [(net, net in gate_outputs) for net in list(clock_ports) + sorted(gate_outputs)]
    seen = set()
    while frontier:
        net, behind_gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in by_input.get(net, []):
            cell, conn = instances[name]
            found[name] = behind_gate and net in gate_outputs
            if "Y" in conn:
                frontier.append((conn["Y"], False))
    return found


def threshold(cell):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True, help="the sign-off power table, power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk", "tap_tck"])
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    layout = read_netlist(args.netlist)
    synthesized = set(read_netlist(args.synth))
    clocks = clock_buffers(layout, args.clocks)
    macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]

    groups = ["flops", "clock gates", "gated-branch roots", "other clock buffers", "repair and hold buffers",
              "logic from synthesis", "macros"]
    rows = {group: {"cells": 0, "leakage": 0.0, "total": 0.0, "vt": {}} for group in groups}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header in {args.instances}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: {args.instances} line {number} is not understood: {line.strip()}")
            name, cell = fields[0], fields[1]
            leakage, total = float(fields[4]) * 1e3, float(fields[5]) * 1e3
            if PHYSICAL.match(cell):
                continue
            if cell in macro_mw:
                group = "macros"
                total = macro_mw[cell]
                leakage = 0.0
            elif FLOP.match(cell):
                group = "flops"
            elif cell.startswith("ICG"):
                group = "clock gates"
            elif name in clocks:
                group = "gated-branch roots" if clocks[name] else "other clock buffers"
            elif BUFFER.match(cell) and name not in synthesized:
                group = "repair and hold buffers"
            else:
                if name not in layout:
                    sys.exit(f"power_table: {name} is in the power table but not in {args.netlist}")
                group = "logic from synthesis"
            row = rows[group]
            row["cells"] += 1
            row["leakage"] += leakage
            row["total"] += total
            vt = threshold(cell)
            row["vt"][vt] = row["vt"].get(vt, 0.0) + leakage

    if args.title:
        print(args.title)
    print("%-26s %8s %12s %10s   %s" % ("group", "cells", "leakage_mW", "total_mW", "leakage by threshold (mW)"))
    leakage_sum = total_sum = 0.0
    for group in groups:
        row = rows[group]
        split = " ".join("%s %.3f" % (vt, value) for vt, value in sorted(row["vt"].items()) if vt != "other")
        print("%-26s %8d %12.3f %10.2f   %s" % (group, row["cells"], row["leakage"], row["total"], split))
        leakage_sum += row["leakage"]
        total_sum += row["total"]
    print("%-26s %8s %12.3f %10.2f" % ("block", "", leakage_sum, total_sum))


if __name__ == "__main__":
    main()
