#!/usr/bin/env python3
import collections
import re
import sys

SECTION = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+(\d+\.\d+)\s+(\S+)$")
COUNT = re.compile(r"^\s+(\d+)\s+- (ports|port bits|submodules)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
MODULE_AREA = re.compile(r"^\s+Chip area for (top )?module '\\(.+)': (\d+\.\d+)$")
SEQUENTIAL_AREA = re.compile(r"^\s+of which used for sequential elements: ")
HIERARCHY = "design hierarchy"


class ReportError(Exception):
    pass


# Variants that the tool writes of one module (m$1, m__hash) count as the module.
def module_name(variant):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", variant)


# REPORT
def read_report(path):
    modules = {}
    top = None
    section = None
    with open(path) as text:
        lines = text.readlines()
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        where = f"{path}:{number}"
        if not line.strip():
            continue

        match = SECTION.match(line)
        if match:
            name = match.group(1)
            if name in modules:
                raise ReportError(f"{where}: module {name} is reported twice")
            section = modules[name] = {"total": None, "cells": {}, "submodules": {}, "area": None}
            continue
        if section is None:
            raise ReportError(f"{where}: line before the first module: {line.strip()}")

        match = CELL.match(line)
        if match:
            count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            if cell == "cells" and section["total"] is None:
                section["total"] = (count, area)
            elif cell in section["cells"]:
                raise ReportError(f"{where}: cell {cell} is counted twice")
            else:
                section["cells"][cell] = (count, area)
            continue

        match = SUBMODULE.match(line)
        if match:
            section["submodules"][match.group(2)] = int(match.group(1))
            continue
        if COUNT.match(line) or SEQUENTIAL_AREA.match(line):
            continue

        match = MODULE_AREA.match(line)
        if match:
            section["area"] = float(match.group(3))
            if match.group(1):
                top = match.group(2)
            continue

        raise ReportError(f"{where}: line not understood: {line.strip()}")

    return modules, top


def check_sections(modules, top):
    if HIERARCHY not in modules:
        raise ReportError(f"no '{HIERARCHY}' section, so the report is cut short")
    if top is None or top not in modules:
        raise ReportError("the top module is not named")
    for name, section in modules.items():
        if section["total"] is None:
            raise ReportError(f"module {name} has no cell total")
        if not section["cells"] and not section["submodules"]:
            raise ReportError(f"module {name} lists no cells")
        count = sum(count for count, _ in section["cells"].values())
        area = sum(area for _, area in section["cells"].values())
        if count != section["total"][0]:
            raise ReportError(f"module {name}: its cells add up to {count}, its total is {section['total'][0]}")
        if abs(area - section["total"][1]) > 0.001 * len(section["cells"]) + 0.01:
            raise ReportError(f"module {name}: its cells add up to {area:.3f} um2, its total is {section['total'][1]}")
        for submodule in section["submodules"]:
            if submodule not in modules:
                raise ReportError(f"module {name} holds {submodule}, which has no section")


def instance_counts(modules, top):
    counts = collections.Counter()

    def walk(name, instances, path):
        if name in path:
            raise ReportError(f"module {name} holds itself")
        counts[name] += instances
        for submodule, count in modules[name]["submodules"].items():
            walk(submodule, instances * count, path + [name])

    walk(top, 1, [])
    for name in modules:
        if name != HIERARCHY and name not in counts:
            raise ReportError(f"module {name} is not reached from the top {top}")
    return counts


# USAGE BY MODULE
def usage_by_module(path):
    modules, top = read_report(path)
    check_sections(modules, top)
    counts = instance_counts(modules, top)

    usage = collections.defaultdict(lambda: [0, 0.0])
    totals = collections.Counter()
    for name, instances in counts.items():
        for cell, (count, area) in modules[name]["cells"].items():
            entry = usage[(module_name(name), cell)]
            entry[0] += count * instances
            entry[1] += area * instances
            totals[cell] += count * instances

    # The whole design's list must match the modules' lists cell by cell.
    design = {cell: count for cell, (count, _) in modules[HIERARCHY]["cells"].items()}
    for cell in sorted(set(design) | set(totals)):
        if design.get(cell, 0) != totals.get(cell, 0):
            raise ReportError(f"{cell}: {totals.get(cell, 0)} in the modules, {design.get(cell, 0)} in the design")
    return usage


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_usage.py CELL_USAGE_REPORT")
    try:
        usage = usage_by_module(sys.argv[1])
    except (OSError, ReportError) as error:
        sys.exit(f"cell_usage.py: {error}")

    lines = ["module\tcell\tcount\tarea_um2"]
    for (module, cell), (count, area) in sorted(usage.items()):
        lines.append(f"{module}\t{cell}\t{count}\t{area:.3f}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
