#!/usr/bin/env python3
"""Repair and hold buffers of a layout by what each serves.

The buffers are those that the power table (scripts/power_table.py) groups as repair and hold buffers: buffers,
inverters and delay cells that the layout added outside the clock tree. Each is put in one class:

  hold at macro inputs            hold cells whose chain of buffers ends at a data pin of an SRAM or register file
  hold on scan links              hold cells whose chain ends at scan inputs (SI) alone
  hold at ports                   hold cells whose chain ends at an output port or starts at an input port
  hold on other register paths    every other hold cell
  port buffers                    the buffers that the layout put on the ports (also where hold repair sized them)
  setup repair                    buffers and inverters that setup repair added after global placement
  slew and capacitance repair     buffers of the design repairs on nets of fewer than --fanout loads
  fanout repair                   buffers of the design repairs on nets of --fanout loads or more, named in a list

The layout names each cell after the repair that made it (hold, input, output, rebuffer, load_slew, remap). A
rebuffer cell that the netlist after global placement already holds came from that stage's design repair; a later one
came from setup repair. The script stops on a cell, pin or line that it cannot place.
"""

import argparse
import collections
import re
import sys

from power_table import clock_buffers

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
KIND = re.compile(r"^(hold|input|output|rebuffer|load_slew|remap)\d+$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]*);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)

CLASSES = ["hold at macro inputs", "hold on scan links", "hold at ports", "hold on other register paths",
           "port buffers", "setup repair", "slew and capacitance repair", "fanout repair"]


def fail(text):
    sys.exit("buffer_classes: " + text)


def read_lef(paths):
    """Cells of the LEF files: name -> (area in um2, {pin: direction})."""
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = [0.0, {}]
                pin = None
            elif name and words[0] == "SIZE":
                cells[name][0] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name][1][re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not cells:
        fail("no cell read from the LEF files")
    return cells


def split_nets(text):
    """Nets of one connection: a net, or a concatenation of nets and constants."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"connection not understood: {text[:80]}")
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text] if text else []
    return [part for part in parts if part and not re.match(r"^\d+'[bhd]", part)]


def read_netlist(path, lef):
    """Ports and instances of a flat netlist: name -> (cell, [(pin, net)])."""
    text = open(path).read()
    header, body = text.split(");", 1)
    ports = {"input": set(), "output": set()}
    for direction, width, names in DECLARATION.findall(body):
        if direction in ports:
            for name in names.split(","):
                ports[direction].add(name.strip())
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        if cell not in lef:
            fail(f"{path}: cell {cell} of {name.strip()} is in no LEF file")
        depth = 0
        start = match.end() - 1
        for position in range(start, len(body)):
            if body[position] == "(":
                depth += 1
            elif body[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            fail(f"{path}: instance {name} has no end")
        pins = []
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body[start + 1:position]):
            for net in split_nets(connection):
                pins.append((pin, net))
        instances[name.strip().lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return ports, instances


def base_name(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--placed", required=True, help="the netlist after global placement")
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--instances", help="the sign-off power table, power/instances.tsv, for the power column")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk", "tap_tck"])
    parser.add_argument("--fanout", type=int, default=32, help="loads from which a repaired net counts as high-fanout")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    ports, layout = read_netlist(args.netlist, lef)
    _, placed = read_netlist(args.placed, lef)
    _, synthesized = read_netlist(args.synth, lef)

    # NETS
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in layout.items():
        directions = lef[cell][1]
        for pin, net in pins:
            if pin not in directions:
                fail(f"pin {pin} of {name} ({cell}) is not in its LEF")
            if directions[pin] == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def single(name, pin):
        nets = [net for found, net in layout[name][1] if found == pin]
        return nets[0] if nets else None

    # CLOCK BUFFERS
    # The power table's own walk of the clock nets, so that both tables group the same cells.
    connections = {name: (cell, dict(pins)) for name, (cell, pins) in layout.items()}
    clock_cells = set(clock_buffers(connections, args.clocks))

    repair = {name for name, (cell, pins) in layout.items()
              if BUFFER.match(cell) and name not in synthesized and name not in clock_cells}

    def ends(net, seen):
        """Pins at which a chain of buffers from this net ends, and whether it reaches an output port."""
        found = []
        if base_name(net) in ports["output"]:
            found.append("port")
        for name, pin in loads.get(net, []):
            cell = layout[name][0]
            if BUFFER.match(cell) and pin == "A":
                if name in seen:
                    continue
                seen.add(name)
                output = single(name, "Y")
                if output:
                    found += ends(output, seen)
            elif lef[cell][0] > 20.0:
                found.append("macro")
            elif pin == "SI":
                found.append("scan")
            else:
                found.append("logic")
        return found

    def root(net):
        """The net at the start of a chain of repair buffers."""
        seen = set()
        while net in drivers and drivers[net][0] in repair and drivers[net][0] not in seen:
            seen.add(drivers[net][0])
            net = single(drivers[net][0], "A")
        return net

    # CLASSES
    classes = {}
    fanouts = {}
    high_fanout = collections.Counter()
    for name in sorted(repair):
        match = KIND.match(name)
        if not match:
            fail(f"{name} ({layout[name][0]}) is a buffer that no repair named")
        kind = match.group(1)
        if kind == "hold":
            output = single(name, "Y")
            found = set(ends(output, set())) if output else set()
            start = root(single(name, "A"))
            if "macro" in found:
                group = "hold at macro inputs"
            elif "port" in found or base_name(start) in ports["input"]:
                group = "hold at ports"
            elif found == {"scan"}:
                group = "hold on scan links"
            elif found:
                group = "hold on other register paths"
            else:
                fail(f"hold cell {name} drives nothing")
        elif kind in ("input", "output"):
            group = "port buffers"
        elif kind == "remap" or (kind == "rebuffer" and name not in placed):
            group = "setup repair"
        else:
            start = root(single(name, "A"))
            if start not in fanouts:
                fanouts[start] = len(ends(start, set()))
            if fanouts[start] >= args.fanout:
                group = "fanout repair"
                high_fanout[start] += 1
            else:
                group = "slew and capacitance repair"
        classes[name] = group

    # POWER
    power = {}
    if args.instances:
        with open(args.instances) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"unexpected header in {args.instances}: {header}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{args.instances} line {number} is not understood: {line.strip()}")
                power[fields[0].lstrip("\\")] = float(fields[5]) * 1e3
        missing = [name for name in classes if name not in power]
        if missing:
            fail(f"{len(missing)} buffers have no row in {args.instances}, such as {missing[0]}")

    # TABLE
    if args.title:
        print(args.title)
    print("%-30s %8s %10s %10s" % ("class", "cells", "area_um2", "power_mW"))
    total_cells = 0
    total_area = total_power = 0.0
    for group in CLASSES:
        members = [name for name, found in classes.items() if found == group]
        area = sum(lef[layout[name][0]][0] for name in members)
        watts = sum(power[name] for name in members) if power else None
        print("%-30s %8d %10.1f %10s" % (group, len(members), area, "%.3f" % watts if power else "-"))
        total_cells += len(members)
        total_area += area
        total_power += watts or 0.0
    print("%-30s %8d %10.1f %10s" % ("all repair and hold buffers", total_cells, total_area,
                                       "%.3f" % total_power if power else "-"))
    if high_fanout:
        print("high-fanout nets, by fanout repair buffers:")
        for net, count in high_fanout.most_common(12):
            print("  %-60s %5d" % (net, count))


if __name__ == "__main__":
    main()
