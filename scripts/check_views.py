#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tomllib

import sdc_reasons as sdc

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# NETLIST
def read_netlist(path, design):
    ports = {}
    listed = []
    state = "before"
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if state == "before":
                match = re.match(r"module\s+(\S+)\s*\((.*)$", stripped)
                if match and match.group(1) == design:
                    state = "list"
                    stripped = match.group(2)
                else:
                    continue
            if state == "list":
                match = re.fullmatch(r"([\w]+)\s*(,|\);)?", stripped)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed port list line: {stripped}")
                listed.append(match.group(1))
                if match.group(2) == ");":
                    state = "declarations"
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", stripped)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
                continue
            if stripped == "" or stripped.startswith("wire ") or stripped.startswith("//"):
                break
            raise Unreadable(f"{path}:{number}: unparsed declaration: {stripped}")
    if state == "before":
        raise Unreadable(f"{path}: no module {design}")
    if sorted(listed) != sorted(ports):
        raise Unreadable(f"{path}: the port list and the declarations of {design} differ")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, bus) in ports.items():
        if bus is None:
            bits[name] = direction
        else:
            for index in range(min(bus), max(bus) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# DEF
def read_def(path):
    design = {"pins": {}, "keepouts": [], "masters": {}}
    section = None
    pin = None
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}:{number}: die area is not a rectangle: {stripped}")
                    design["die"] = numbers
                elif re.match(r"COMPONENTS \d+ ;", stripped):
                    section = "components"
                elif re.match(r"PINS \d+ ;", stripped):
                    section = "pins"
                elif re.match(r"BLOCKAGES \d+ ;", stripped):
                    section = "blockages"
                elif stripped.startswith("SPECIALNETS") or stripped == "END DESIGN":
                    break
                continue
            if stripped in ("END COMPONENTS", "END PINS", "END BLOCKAGES"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)(?: |$)", stripped)
                if match:
                    design["masters"][match.group(2)] = design["masters"].get(match.group(2), 0) + 1
                elif not stripped.startswith("+"):
                    raise Unreadable(f"{path}:{number}: unparsed component: {stripped}")
                continue
            if section == "blockages":
                match = re.fullmatch(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", stripped)
                if match:
                    design["keepouts"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                elif not re.fullmatch(r"- PLACEMENT RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;", stripped):
                    raise Unreadable(f"{path}:{number}: unparsed blockage: {stripped}")
                continue
            match = re.fullmatch(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", stripped)
            if match:
                pin = {"direction": match.group(2), "use": match.group(3), "shapes": [], "pending": []}
                design["pins"][match.group(1)] = pin
                continue
            if stripped == "+ PORT" and pin is not None:
                continue
            match = re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
            if match and pin is not None:
                pin["pending"].append((match.group(1), [int(value) for value in match.groups()[1:]]))
                continue
            match = re.fullmatch(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", stripped)
            if match and pin is not None:
                if match.group(3) != "N":
                    raise Unreadable(f"{path}:{number}: pin orientation {match.group(3)} is not handled")
                x, y = int(match.group(1)), int(match.group(2))
                for layer, (x1, y1, x2, y2) in pin["pending"]:
                    pin["shapes"].append((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
                pin["pending"] = []
                continue
            raise Unreadable(f"{path}:{number}: unparsed pin line: {stripped}")
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise Unreadable(f"{path}: no {key} found")
    return design


# LEF
def read_lef(path):
    library = {"macros": {}}
    macro = pin = None
    context = []
    layer = None
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.split("#", 1)[0].strip()
            if not stripped:
                continue
            words = stripped.split()
            key = words[0]
            where = context[-1] if context else "library"
            if where == "library" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if where == "library" and stripped == "UNITS":
                context.append("units")
            elif where == "units" and re.fullmatch(r"DATABASE MICRONS \d+ ;", stripped):
                library["dbu"] = int(words[2])
            elif where == "units" and stripped == "END UNITS":
                context.pop()
            elif where == "library" and key == "MACRO" and len(words) == 2:
                macro = {"pins": {}, "obstructions": {}}
                library["macros"][words[1]] = macro
                context.append("macro")
            elif where == "macro" and key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN"):
                macro[key.lower()] = words[1:-1]
            elif where == "macro" and re.fullmatch(r"SIZE \S+ BY \S+ ;", stripped):
                macro["size"] = (float(words[1]), float(words[3]))
            elif where == "macro" and key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
                context.append("pin")
            elif where == "pin" and key in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                pin[key.lower()] = words[1]
            elif where == "pin" and stripped == "PORT":
                context.append("port")
            elif where in ("port", "obstructions") and re.fullmatch(r"LAYER \S+ ;", stripped):
                layer = words[1]
            elif where in ("port", "obstructions") and re.fullmatch(r"RECT(\s+-?[\d.]+){4} ;", stripped):
                rect = tuple(float(value) for value in words[1:5])
                if layer is None:
                    raise Unreadable(f"{path}:{number}: rectangle without a layer")
                if where == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif where == "port" and stripped == "END":
                context.pop()
                layer = None
            elif where == "pin" and stripped == f"END {pin['name']}":
                context.pop()
            elif where == "macro" and stripped == "OBS":
                context.append("obstructions")
                layer = None
            elif where == "obstructions" and stripped == "END":
                context.pop()
            elif where == "macro" and key == "END" and len(words) == 2 and library["macros"].get(words[1]) is macro:
                context.pop()
            elif where == "library" and stripped == "END LIBRARY":
                context.append("ended")
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {stripped}")
    if context != ["ended"]:
        raise Unreadable(f"{path}: ends without END LIBRARY")
    return library


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def split_arguments(text):
    return [value.strip().strip('"') for value in re.findall(r'"[^"]*"|[^,]+', text)] if text.strip() else []


def read_liberty(path):
    stack = []
    top = None
    statement = ""
    start = 0
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if statement:
                statement += " " + stripped
            else:
                statement = stripped
                start = number
            if statement.endswith("\\"):
                statement = statement[:-1]
                continue
            current = statement
            statement = ""
            if not current or re.fullmatch(r"/\*.*\*/", current):
                continue
            match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", current)
            if match:
                group = Group(match.group(1), split_arguments(match.group(2)))
                if stack:
                    stack[-1].groups.append(group)
                elif top is None:
                    top = group
                else:
                    raise Unreadable(f"{path}:{start}: a second top-level group")
                stack.append(group)
                continue
            if current == "}":
                if not stack:
                    raise Unreadable(f"{path}:{start}: closing brace without a group")
                stack.pop()
                continue
            if not stack:
                raise Unreadable(f"{path}:{start}: statement outside the library: {current}")
            match = re.fullmatch(r"(\w+)\s*:\s*(.+?)\s*;", current)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
                continue
            match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", current)
            if match:
                stack[-1].attributes[match.group(1)] = split_arguments(match.group(2))
                continue
            raise Unreadable(f"{path}:{start}: unparsed line: {current}")
    if statement or stack or top is None:
        raise Unreadable(f"{path}: ends inside a group")
    return top


def interpolate(indices, values, at):
    if len(indices) == 1:
        return values[0]
    for position in range(len(indices) - 1):
        if at <= indices[position + 1] or position == len(indices) - 2:
            low, high = indices[position], indices[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (at - low) / (high - low)


# A table is read at its first transition index and, where it has a load axis, at the given load.
def table_value(library, table, load):
    templates = {group.name(): group for group in library.find("lu_table_template")}
    template = templates.get(table.name())
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    variables = []
    for axis in (1, 2):
        variable = template.attributes.get(f"variable_{axis}") if template else None
        indices = table.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
        if variable:
            variables.append((variable, [float(value) for value in indices[0].split(",")]))
    if len(variables) == 2 and len(rows) == 1 and len(rows[0]) > 1:
        raise Unreadable(f"table of {table.name()} has one row for two axes")
    if len(variables) == 2:
        first, second = variables
        if first[0] == "total_output_net_capacitance":
            return interpolate(first[1], [row[0] for row in rows], load)
        if second[0] == "total_output_net_capacitance":
            return interpolate(second[1], rows[0], load)
        return rows[0][0]
    if len(variables) == 1 and variables[0][0] == "total_output_net_capacitance":
        return interpolate(variables[0][1], rows[0], load)
    return rows[0][0]


def arcs(library, pin, related, timing_type, early):
    found = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if related is not None and timing.attributes.get("related_pin") != related:
            continue
        if ("sdf_cond" in timing.attributes) != early:
            continue
        found.append(timing)
    return found


def arc_value(library, pin, related, timing_type, tables, load, early=False, pick=max):
    values = []
    for timing in arcs(library, pin, related, timing_type, early):
        for kind in tables:
            for table in timing.find(kind):
                values.append(table_value(library, table, load))
    if not values:
        raise Unreadable(f"no {timing_type} arc on {pin.name()}" + (f" from {related}" if related else ""))
    return pick(values)


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name()] = pin
    for bus in cell.find("bus"):
        pins[bus.name()] = bus
    return pins


# CHECKS
class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text, detail=""):
        if condition:
            print(f"ok    {text}")
        else:
            self.failures += 1
            print(f"fail  {text}" + (f": {detail}" if detail else ""))
        return condition


def some(names):
    names = sorted(names)
    shown = ", ".join(names[:5])
    return shown + (f" and {len(names) - 5} more" if len(names) > 5 else "")


LEF_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
SPEF_DIRECTIONS = {"input": "I", "output": "O", "inout": "B"}


def check_lef(checks, arguments, ports, bits, design):
    lef = read_lef(arguments.lef)
    macro = lef["macros"].get(arguments.design)
    if not checks.expect(macro is not None and len(lef["macros"]) == 1, f"LEF holds the one macro {arguments.design}",
                         f"macros {some(lef['macros'])}"):
        return
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    die = ((x2 - x1) / dbu, (y2 - y1) / dbu)
    checks.expect(macro.get("size") == die and (x1, y1) == (0, 0), f"LEF SIZE equals the DEF die {die[0]} x {die[1]} um",
                  f"SIZE {macro.get('size')}, die {design['die']}")
    checks.expect(macro.get("class") == ["BLOCK"], "LEF class is BLOCK", f"{macro.get('class')}")

    signal = {name: pin for name, pin in macro["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    missing = set(bits) - set(signal)
    extra = set(signal) - set(bits)
    checks.expect(not missing, f"every one of {len(bits)} port bits is a LEF pin", f"missing {some(missing)}")
    checks.expect(not extra, "every LEF signal pin is a port", f"extra {some(extra)}")
    wrong = [name for name in set(bits) & set(signal) if signal[name].get("direction") != LEF_DIRECTIONS[bits[name]]]
    checks.expect(not wrong, "LEF pin directions match the netlist", f"differ on {some(wrong)}")

    widths = {}
    for name in signal:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            widths.setdefault(match.group(1), set()).add(int(match.group(2)))
    wrong = [name for name, (direction, bus) in ports.items()
             if bus is not None and widths.get(name) != set(range(min(bus), max(bus) + 1))]
    wrong += [name for name in widths if name not in ports or ports[name][1] is None]
    checks.expect(not wrong, "LEF bus widths match the netlist", f"differ on {some(wrong)}")

    def microns(shapes):
        return sorted((layer, tuple(round(value / dbu, 4) for value in rect)) for layer, rect in shapes)

    def rounded(shapes):
        return sorted((layer, tuple(round(value, 4) for value in rect)) for layer, rect in shapes)

    moved = [name for name in set(signal) & set(design["pins"])
             if rounded(signal[name]["shapes"]) != microns(design["pins"][name]["shapes"])]
    checks.expect(not moved, "LEF pin layers and shapes equal the DEF pins", f"differ on {some(moved)}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        if not checks.expect(pin is not None and pin.get("use") == use, f"{supply} is a LEF pin of use {use}"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        checks.expect(set(arguments.power_layers) <= layers,
                      f"{supply} has pins on {' and '.join(arguments.power_layers)}", f"layers {some(layers)}")
        if supply in design["pins"]:
            lost = set(microns(design["pins"][supply]["shapes"])) - set(rounded(pin["shapes"]))
            checks.expect(not lost, f"{supply} keeps every DEF pin shape", f"{len(lost)} missing")

    keepouts = {tuple(round(value / dbu, 4) for value in rect) for _, rect in design["keepouts"]}
    if checks.expect(len(keepouts) == 1, "the DEF has one keep-out", f"{len(keepouts)} areas"):
        keepout = keepouts.pop()
        inside = [name for name, pin in macro["pins"].items() if any(overlaps(rect, keepout) for _, rect in pin["shapes"])]
        checks.expect(not inside, f"no LEF pin lies on the keep-out {keepout}", f"{some(inside)}")
        blocked = [layer for layer, rects in macro["obstructions"].items() if any(overlaps(rect, keepout) for rect in rects)]
        checks.expect(not blocked, "no LEF obstruction covers the keep-out", f"on {some(blocked)}")
    pin_layers = {layer for pin in signal.values() for layer, _ in pin["shapes"]}
    open_layers = pin_layers - set(macro["obstructions"])
    checks.expect(not open_layers, "every signal pin layer has an obstruction", f"open {some(open_layers)}")


def check_spef(checks, arguments, bits):
    found = {}
    name = None
    section = None
    with open_text(arguments.spef) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if stripped.startswith("*DESIGN "):
                name = stripped.split(None, 1)[1].strip('"')
            elif stripped == "*PORTS":
                section = "ports"
            elif section == "ports":
                if not stripped:
                    continue
                if stripped.startswith("*D_NET") or stripped.startswith("*DEFINE") or stripped.startswith("*POWER_NETS"):
                    break
                words = stripped.split()
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise Unreadable(f"{arguments.spef}:{number}: unparsed port line: {stripped}")
                found[words[0]] = words[1]
    checks.expect(name == arguments.design, f"SPEF describes {arguments.design}", f"*DESIGN {name}")
    missing = set(bits) - set(found)
    checks.expect(not missing, "every port bit is a SPEF port", f"missing {some(missing)}")
    wrong = [bit for bit in set(bits) & set(found) if found[bit] != SPEF_DIRECTIONS[bits[bit]]]
    checks.expect(not wrong, "SPEF port directions match the netlist", f"differ on {some(wrong)}")


def check_liberty(checks, arguments, ports, corner, path):
    library = read_liberty(path)
    checks.expect(library.kind == "library" and library.name() == f"{arguments.design}_{corner}",
                  f"{corner}: library is named {arguments.design}_{corner}", f"named {library.name()}")
    checks.expect(library.attributes.get("time_unit") == "1ps" and library.attributes.get("capacitive_load_unit") == ["1", "fF"],
                  f"{corner}: times in ps and loads in fF")
    cells = library.find("cell")
    if not checks.expect(len(cells) == 1 and cells[0].name() == arguments.design, f"{corner}: one cell {arguments.design}",
                         f"cells {some(cell.name() for cell in cells)}"):
        return None
    cell = cells[0]
    pins = liberty_pins(cell)
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    checks.expect(not missing, f"{corner}: every port is a Liberty pin or bus", f"missing {some(missing)}")
    checks.expect(not extra, f"{corner}: every Liberty pin is a port", f"extra {some(extra)}")
    types = {group.name(): group for group in library.find("type")}
    wrong_direction = []
    wrong_width = []
    for name in set(ports) & set(pins):
        direction, bus = ports[name]
        pin = pins[name]
        if pin.attributes.get("direction") != direction:
            wrong_direction.append(name)
        if (pin.kind == "bus") != (bus is not None):
            wrong_width.append(name)
        elif bus is not None:
            kind = types.get(pin.attributes.get("bus_type"))
            bits = {member.name() for member in pin.find("pin")}
            wanted = {f"{name}[{index}]" for index in range(min(bus), max(bus) + 1)}
            if (kind is None or int(kind.attributes.get("bit_width", -1)) != len(wanted)
                    or (int(kind.attributes.get("bit_from", -1)), int(kind.attributes.get("bit_to", -1))) != bus
                    or bits != wanted):
                wrong_width.append(name)
    checks.expect(not wrong_direction, f"{corner}: Liberty pin directions match the netlist", f"differ on {some(wrong_direction)}")
    checks.expect(not wrong_width, f"{corner}: Liberty bus widths match the netlist", f"differ on {some(wrong_width)}")

    figures = {"voltage": float(library.attributes.get("nom_voltage", "nan")),
               "temperature": float(library.attributes.get("nom_temperature", "nan"))}
    clock = pins.get(arguments.clock)
    output = pins.get(arguments.output)
    data = pins.get(arguments.input)
    if clock is None or output is None or data is None:
        raise Unreadable(f"{path}: {arguments.clock}, {arguments.output} or {arguments.input} is not a pin")
    delays = ("cell_rise", "cell_fall")
    constraints = ("rise_constraint", "fall_constraint")
    figures["latency_max"] = arc_value(library, clock, None, "max_clock_tree_path", delays, arguments.load)
    figures["latency_min"] = arc_value(library, clock, None, "min_clock_tree_path", delays, arguments.load, pick=min)
    figures["clock_to_output_max"] = arc_value(library, output, arguments.clock, "rising_edge", delays, arguments.load)
    figures["clock_to_output_min"] = arc_value(library, output, arguments.clock, "rising_edge", delays, arguments.load,
                                               early=True, pick=min)
    figures["setup"] = arc_value(library, data, arguments.clock, "setup_rising", constraints, arguments.load)
    figures["hold"] = arc_value(library, data, arguments.clock, "hold_rising", constraints, arguments.load)
    figures["min_period"] = arc_value(library, clock, arguments.clock, "minimum_period", constraints, arguments.load)
    return figures


# GDS
def check_gds(checks, arguments, design):
    try:
        import klayout.db as layout_db
    except ImportError:
        raise Unreadable("the GDS reader (klayout's Python module) is missing")
    if not os.path.isfile(arguments.gds):
        raise Unreadable(f"{arguments.gds}: No such file or directory")
    layout = layout_db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise Unreadable(f"{arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    checks.expect(tops == [arguments.design], f"GDS has the one top cell {arguments.design}", f"top cells {some(tops)}")
    top = layout.cell(arguments.design)
    if top is None:
        return

    dbu = design["dbu"]
    die = tuple(round(value / dbu, 4) for value in design["die"])
    box = top.bbox().to_dtype(layout.dbu)
    extent = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
    checks.expect(extent == die, f"GDS extent equals the DEF die {die}", f"extent {extent}")

    placed = {}
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
    masters = design["masters"]
    checks.expect(bool(masters), "the DEF lists its components", "no COMPONENTS section")
    missing = [name for name in masters if layout.cell(name) is None]
    checks.expect(not missing, f"every one of {len(masters)} DEF masters is a GDS cell", f"missing {some(missing)}")
    wrong = [name for name, count in masters.items() if placed.get(name, 0) != count]
    checks.expect(not wrong, f"GDS places each master as often as the DEF, {sum(masters.values())} instances",
                  "differ on " + some(f"{name} {placed.get(name, 0)} of {masters[name]}" for name in wrong))
    empty = [name for name in masters if name not in arguments.abstract_cells
             and layout.cell(name) is not None and layout.cell(name).bbox().empty()]
    checks.expect(not empty, "every master but the abstract macros has its layout merged", f"empty {some(empty)}")
    abstract = [name for name in arguments.abstract_cells if name in masters]
    print(f"GDS: {len(placed)} cells placed in {arguments.design}, macros without layout in the kit: {some(abstract)}")


# SDC
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_driving_cell", "set_input_transition", "set_load", "set_fanout_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_case_analysis", "set_disable_timing",
    "set_timing_derate", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_max_time_borrow", "set_ideal_network", "set_logic_zero", "set_logic_one", "set_wire_load_model",
    "set_operating_conditions", "set_units", "set_max_area", "set_min_pulse_width", "set_data_check",
    "set_sense", "group_path", "set_clock_gating_check", "set_resistance", "set_port_fanout_number",
}
OBJECT_COMMANDS = ("list", "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
                   "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers")


def substitutions(word, where):
    if sdc.braced(word):
        return []
    found = ["$" + name for name in re.findall(r"(?<!\\)\$(\w+)", re.sub(r"\[.*\]", "", word))]
    for inner in re.findall(r"^\[(.*)\]$", word):
        words = sdc.split_words(inner, where)
        if not words or words[0] not in OBJECT_COMMANDS:
            found.append(f"[{words[0] if words else ''}]")
        for argument in words[1:]:
            found += substitutions(argument, where)
    return found


def clocks(commands, where):
    found = {}
    for command in commands:
        if command.name() != "create_clock":
            continue
        words = command.words[1:]
        options = {}
        index = 0
        while index < len(words):
            if words[index] in ("-name", "-period", "-waveform") and index + 1 < len(words):
                options[words[index]] = words[index + 1]
                index += 2
            elif words[index] == "-add":
                index += 1
            else:
                options.setdefault("sources", []).append(words[index])
                index += 1
        if "-name" not in options or "-period" not in options:
            raise Unreadable(f"{where}:{command.line}: create_clock without a name or period")
        try:
            period = round(float(options["-period"]), 4)
        except ValueError:
            raise Unreadable(f"{where}:{command.line}: period {options['-period']} is not written out")
        ports = sorted(name for word in options.get("sources", []) for _, name in sdc.objects(word, where))
        found[options["-name"]] = (period, ports)
    return found


def check_sdc(checks, arguments, mode, path, sources):
    try:
        commands = sdc.read_commands(path)
        unknown = [f"{command.name()} (line {command.line})" for command in commands
                   if command.name() not in SDC_COMMANDS]
        checks.expect(not unknown, f"{mode}: every SDC command is a constraint", f"also {some(unknown)}")
        sourced = [str(command.line) for command in commands if command.name() == "source"]
        checks.expect(not sourced, f"{mode}: no source command", f"source on line {some(sourced)}")
        substituted = [f"{found} (line {command.line})" for command in commands for word in command.words[1:]
                       for found in substitutions(word, f"{path}:{command.line}")]
        checks.expect(not substituted, f"{mode}: every figure written out", f"substitutes {some(substituted)}")
        designs = [command.words[1:] for command in commands if command.name() == "current_design"]
        checks.expect(designs == [[arguments.design]], f"{mode}: current_design {arguments.design}", f"{designs}")

        source_commands = [command for source in sources for command in sdc.read_commands(source)]
        wanted = clocks(source_commands, sources[0])
        written = clocks(commands, path)
        differ = [f"{name} {written.get(name, ('none',))[0]} against {wanted.get(name, ('none',))[0]} ps"
                  for name in sorted(set(written) | set(wanted)) if written.get(name) != wanted.get(name)]
        checks.expect(bool(wanted) and not differ, f"{mode}: clocks and periods as the mode's constraints",
                      ", ".join(differ) or "no clocks")

        found = sdc.exceptions(commands, path)
        bare = [f"{exception.command.name()} (line {exception.command.line})" for exception in found
                if not sdc.reasons(exception.command)]
        checks.expect(bool(found) and not bare, f"{mode}: every one of {len(found)} exceptions has a written reason",
                      f"none above {some(bare)}")
        try:
            matched = sdc.match(found, sdc.source_exceptions(sources))
        except sdc.SdcError as error:
            checks.expect(False, f"{mode}: the exceptions are those of the mode's constraints", str(error))
            return
        lost = [f"{exception.command.name()} (line {exception.command.line})"
                for exception, origins in matched.items()
                if any(line not in exception.command.comments
                       for origin in origins for line in sdc.reasons(origin.command))]
        checks.expect(not lost, f"{mode}: the exceptions are those of the mode's constraints, with their reasons",
                      f"reason differs above {some(lost)}")
    except sdc.SdcError as error:
        raise Unreadable(str(error))


def modes_of(config):
    try:
        with open(config, "rb") as text:
            modes = tomllib.load(text).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{config}: {error}")
    if not modes:
        raise Unreadable(f"{config}: no [[mode]]")
    return {mode["name"]: [os.path.join(PROJECT_DIR, path) for path in mode["sdc"]] for mode in modes}


# PIN ORDER
PIN_COLUMNS = ["edge", "order", "pin", "interface", "direction", "layer", "position_um", "x_um", "y_um"]
# Edge of each interface in the interface specification, section Ports.
INTERFACE_EDGES = {"read requests": "north", "sub-requests": "north", "completion ingress": "west",
                   "completion egress": "east", "posted-write order": "east", "register ring": "south",
                   "test access port": "south", "scan": "south", "core clock and reset": "south"}


def read_pin_order(path):
    rows = []
    with open_text(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != PIN_COLUMNS:
            raise Unreadable(f"{path}:1: columns {header}, expected {PIN_COLUMNS}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(PIN_COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(PIN_COLUMNS)}")
            row = dict(zip(PIN_COLUMNS, fields))
            try:
                row["order"] = int(row["order"])
                for column in ("position_um", "x_um", "y_um"):
                    row[column] = float(row[column])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed number")
            rows.append(row)
    return rows


def read_rst_pins(path):
    with open_text(path) as text:
        lines = text.read().split("\n")
    for start, rule in enumerate(lines):
        if re.fullmatch(r"=+( +=+)+", rule) and start + 2 < len(lines) and "position (um)" in lines[start + 1]:
            break
    else:
        raise Unreadable(f"{path}: no table of pins with a position column")
    spans = [found.span() for found in re.finditer(r"=+", rule)]
    rows = []
    for number in range(start + 3, len(lines)):
        line = lines[number]
        if line == rule:
            return rows
        fields = [line[begin:end if index < len(spans) - 1 else None].strip()
                  for index, (begin, end) in enumerate(spans)]
        gaps = [line[end:end + 1] for begin, end in spans[:-1]]
        if "" in fields or any(gap not in (" ", "") for gap in gaps):
            raise Unreadable(f"{path}:{number + 1}: unparsed table row: {line}")
        rows.append(fields)
    raise Unreadable(f"{path}: the table of pins has no closing rule")


def edge_of(box, die):
    hits = [edge for edge, hit in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                   ("east", box[2] == die[2]), ("north", box[3] == die[3])) if hit]
    return hits[0] if len(hits) == 1 else None


def check_pin_order(checks, arguments, bits, design):
    rows = read_pin_order(arguments.pin_order)
    names = [row["pin"] for row in rows]
    twice = {name for name, count in collections.Counter(names).items() if count > 1}
    missing = set(bits) - set(names)
    extra = set(names) - set(bits)
    faults = [f"{label} {some(found)}" for label, found in
              (("missing", missing), ("twice", twice), ("not ports", extra)) if found]
    checks.expect(not faults, f"pin order: every one of {len(bits)} port bits exactly once", ", ".join(faults))
    wrong = [row["pin"] for row in rows if row["pin"] in bits and row["direction"] != bits[row["pin"]]]
    checks.expect(not wrong, "pin order: directions match the netlist", f"differ on {some(wrong)}")

    dbu = design["dbu"]
    die = design["die"]
    moved = []
    for row in rows:
        pin = design["pins"].get(row["pin"])
        if pin is None or len(pin["shapes"]) != 1:
            moved.append(row["pin"])
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        x, y = (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu
        along = y if edge in ("west", "east") else x
        if (edge, layer) != (row["edge"], row["layer"]) or max(abs(x - row["x_um"]), abs(y - row["y_um"]),
                                                               abs(along - row["position_um"])) > 0.0005:
            moved.append(row["pin"])
    checks.expect(not moved, "pin order: edges, layers and positions equal the DEF pins", f"differ on {some(moved)}")

    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    keepouts = {rect for _, rect in design["keepouts"]}
    outside = []
    for row in rows:
        length = height if row["edge"] in ("west", "east") else width
        if not 0 < row["position_um"] < length:
            outside.append(row["pin"])
        for x1, y1, x2, y2 in keepouts:
            if row["edge"] == "south" and y1 == die[1] and x1 / dbu <= row["position_um"] <= x2 / dbu:
                outside.append(row["pin"])
            if row["edge"] == "east" and x2 == die[2] and y1 / dbu <= row["position_um"] <= y2 / dbu:
                outside.append(row["pin"])
    checks.expect(not outside, "pin order: positions inside the die and off the keep-out's stretch",
                  f"{some(outside)}")

    unordered = []
    for edge in ("west", "north", "east", "south"):
        on_edge = [row for row in rows if row["edge"] == edge]
        if [row["order"] for row in on_edge] != list(range(1, len(on_edge) + 1)):
            unordered.append(f"{edge} numbering")
        unordered += [row["pin"] for row, after in zip(on_edge, on_edge[1:])
                      if after["position_um"] <= row["position_um"]]
    unordered += [row["pin"] for row in rows if row["edge"] not in INTERFACE_EDGES.values()]
    checks.expect(not unordered, "pin order: numbered along each edge from the south-west corner", f"{some(unordered)}")

    groups = {}
    for row in rows:
        groups.setdefault(re.sub(r"\[\d+\]$", "", row["pin"]), set()).add(row["interface"])
    astray = [row["pin"] for row in rows if INTERFACE_EDGES.get(row["interface"]) != row["edge"]]
    astray += [port for port, found in groups.items() if len(found) > 1]
    checks.expect(not astray, "pin order: each interface on its edge of the interface specification", f"{some(astray)}")

    table = read_rst_pins(arguments.pin_order_rst)
    wanted = [[row["edge"], str(row["order"]), row["pin"], row["interface"], row["direction"], row["layer"],
               f"{row['position_um']:.3f}"] for row in rows]
    differ = [fields[2] if len(fields) > 2 else "?" for fields, other in zip(table, wanted) if fields != other]
    checks.expect(table == wanted, "pin order: the RST table holds the same rows",
                  f"{len(table)} rows against {len(wanted)}, differ on {some(differ)}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the netlist, DEF, SPEF and the "
                                                 "constraints.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=PATH",
                        help="one per corner, slowest first")
    parser.add_argument("--power-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--output", default="cpl_out_valid")
    parser.add_argument("--input", default="cpl_in_valid")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF for the clock-to-output figure")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--abstract-cells", nargs="*", default=[], help="macros that the kit has no layout of")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=PATH", help="one per sign-off mode")
    parser.add_argument("--signoff-config", required=True, help="sign-off configuration that lists the modes")
    parser.add_argument("--pin-order", required=True, help="pin order table, tab-separated")
    parser.add_argument("--pin-order-rst", required=True)
    arguments = parser.parse_args()

    checks = Checks()
    try:
        ports = read_netlist(arguments.netlist, arguments.design)
        bits = port_bits(ports)
        print(f"netlist: {len(ports)} ports, {len(bits)} bits")
        design = read_def(arguments.def_file)
        checks.expect(design["name"] == arguments.design, f"DEF describes {arguments.design}", f"DESIGN {design['name']}")
        missing = set(bits) - set(design["pins"])
        checks.expect(not missing, "every port bit is a DEF pin", f"missing {some(missing)}")
        check_lef(checks, arguments, ports, bits, design)
        check_spef(checks, arguments, bits)

        corners = []
        for view in arguments.liberty:
            corner, _, path = view.partition("=")
            figures = check_liberty(checks, arguments, ports, corner, path)
            if figures is None:
                raise Unreadable(f"{path}: no figures")
            corners.append((corner, figures))

        check_pin_order(checks, arguments, bits, design)

        modes = modes_of(arguments.signoff_config)
        views = dict(view.partition("=")[::2] for view in arguments.sdc)
        checks.expect(sorted(views) == sorted(modes), "an SDC for every sign-off mode",
                      f"views for {some(views)}, modes {some(modes)}")
        for mode, path in views.items():
            if mode in modes:
                check_sdc(checks, arguments, mode, path, modes[mode])

        check_gds(checks, arguments, design)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"fail  {error}")
        print("VIEWS FAIL")
        return 1

    # CORNER ORDER
    # Views are given slowest first, so the supply rises and the clock tree and clock-to-output fall from each to the next.
    for (slow, slower), (fast, faster) in zip(corners, corners[1:]):
        checks.expect(faster["voltage"] > slower["voltage"], f"{fast} supply above {slow}",
                      f"{faster['voltage']} V against {slower['voltage']} V")
        checks.expect(faster["latency_max"] < slower["latency_max"], f"{fast} {arguments.clock} latency below {slow}",
                      f"{faster['latency_max']:.1f} ps against {slower['latency_max']:.1f} ps")
        checks.expect(faster["clock_to_output_max"] < slower["clock_to_output_max"],
                      f"{fast} {arguments.output} clock-to-output below {slow}",
                      f"{faster['clock_to_output_max']:.1f} ps against {slower['clock_to_output_max']:.1f} ps")
        checks.expect(faster["clock_to_output_min"] < slower["clock_to_output_min"],
                      f"{fast} {arguments.output} early clock-to-output below {slow}",
                      f"{faster['clock_to_output_min']:.1f} ps against {slower['clock_to_output_min']:.1f} ps")

    # FIGURES
    print(f"\nfigures in ps, at the first clock and data transition of each table, outputs at {arguments.load:g} fF")
    columns = [("supply V", "voltage", "{:.2f}"), ("temp C", "temperature", "{:.0f}"),
               (f"{arguments.clock} latency min", "latency_min", "{:.1f}"),
               (f"{arguments.clock} latency max", "latency_max", "{:.1f}"),
               (f"{arguments.output} clk-to-out min", "clock_to_output_min", "{:.1f}"),
               (f"{arguments.output} clk-to-out max", "clock_to_output_max", "{:.1f}"),
               (f"{arguments.input} setup", "setup", "{:.1f}"), (f"{arguments.input} hold", "hold", "{:.1f}"),
               ("min period", "min_period", "{:.1f}")]
    print(f"{'':34}" + "".join(f"{corner:>10}" for corner, _ in corners))
    for label, key, form in columns:
        print(f"{label:34}" + "".join(f"{form.format(figures[key]):>10}" for _, figures in corners))

    print("VIEWS PASS" if checks.failures == 0 else f"VIEWS FAIL ({checks.failures} checks)")
    return 0 if checks.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
