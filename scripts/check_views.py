#!/usr/bin/env python3
import argparse
import re
import sys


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
    design = {"pins": {}, "keepouts": []}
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
                elif re.match(r"PINS \d+ ;", stripped):
                    section = "pins"
                elif re.match(r"BLOCKAGES \d+ ;", stripped):
                    section = "blockages"
                elif stripped.startswith("SPECIALNETS") or stripped == "END DESIGN":
                    break
                continue
            if stripped in ("END PINS", "END BLOCKAGES"):
                section = None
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


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the netlist, DEF and SPEF.")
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
