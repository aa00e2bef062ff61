#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap

# Port groups of the interface specification, first match wins.
INTERFACES = [
    ("rd_req_", "read requests"),
    ("sub_req_", "sub-requests"),
    ("cpl_in_", "completion ingress"),
    ("cpl_out_pw_", "posted-write order"),
    ("cpl_out_", "completion egress"),
    ("ring_", "register ring"),
    ("tap_", "test access port"),
    ("scan_", "scan"),
    ("test_mode", "scan"),
    ("core_", "core clock and reset"),
]
EDGES = ("west", "north", "east", "south")
COLUMNS = ("edge", "order", "pin", "interface", "direction", "layer", "position_um", "x_um", "y_um")


class DefError(Exception):
    pass


def interface(name):
    for prefix, group in INTERFACES:
        if name.startswith(prefix):
            return group
    raise DefError(f"{name} belongs to no interface")


# DEF PINS
def read_pins(path):
    design = {"pins": []}
    pin = None
    in_pins = False
    with open(path, encoding="utf-8") as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            where = f"{path}:{number}"
            if not in_pins:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise DefError(f"{where}: die area is not a rectangle")
                    design["die"] = numbers
                elif re.fullmatch(r"PINS \d+ ;", stripped):
                    in_pins = True
                continue
            if stripped == "END PINS":
                break
            match = re.fullmatch(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", stripped)
            if match:
                pin = {"name": match.group(1), "direction": match.group(2).lower(), "use": match.group(3),
                       "shapes": []}
                design["pins"].append(pin)
            elif stripped == "+ PORT" and pin is not None:
                pass
            elif (match := re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)) \
                    and pin is not None:
                pin["shapes"].append([match.group(1)] + [int(value) for value in match.groups()[1:]])
            elif (match := re.fullmatch(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", stripped)) \
                    and pin is not None:
                if match.group(3) != "N":
                    raise DefError(f"{where}: pin orientation {match.group(3)} is not handled")
                x, y = int(match.group(1)), int(match.group(2))
                pin["location"] = (x, y)
            else:
                raise DefError(f"{where}: unparsed pin line: {stripped}")
        else:
            raise DefError(f"{path}: no END PINS")
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise DefError(f"{path}: no {key} found")
    return design


def pin_rows(design):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1 or "location" not in pin:
            raise DefError(f"{pin['name']}: {len(pin['shapes'])} shapes, one placed shape expected")
        layer, left, bottom, right, top = pin["shapes"][0]
        x, y = pin["location"]
        box = (left + x, bottom + y, right + x, top + y)
        touched = [edge for edge, hit in zip(EDGES, (box[0] == x1, box[3] == y2, box[2] == x2, box[1] == y1)) if hit]
        if len(touched) != 1:
            raise DefError(f"{pin['name']}: on {len(touched)} die edges, one expected")
        edge = touched[0]
        centre = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
        position = centre[1] if edge in ("west", "east") else centre[0]
        rows.append({"edge": edge, "pin": pin["name"], "interface": interface(pin["name"]),
                     "direction": pin["direction"], "layer": layer, "position_um": position,
                     "x_um": centre[0], "y_um": centre[1]})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position_um"]))
    for edge in EDGES:
        for order, row in enumerate([row for row in rows if row["edge"] == edge], 1):
            row["order"] = order
    return rows


def text(row, column):
    value = row[column]
    return f"{value:.3f}" if isinstance(value, float) else str(value)


# TABLES
def write_tsv(path, rows):
    with open(path, "w", encoding="utf-8") as output:
        output.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            output.write("\t".join(text(row, column) for column in COLUMNS) + "\n")


def rst_table(header, lines):
    widths = [max(len(value) for value in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    out += [" ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines]
    return out + [rule]


def wrap(paragraph):
    return textwrap.fill(paragraph, 79, break_on_hyphens=False, break_long_words=False)


def write_rst(path, rows, design, source, run):
    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    taken = f"run {run}" if run else "an unnamed run"
    introduction = (
        f"The {len(rows):,} signal pins of ``{design['name']}`` in order along each die edge, as placed in the final "
        f"layout of {taken} (``{source['name']}``, MD5 {source['md5']}). The die is {width:.3f} x {height:.3f} um "
        "with its lower-left corner at the origin. The position is the centre of the pin along its edge, in um from "
        "the south-west corner: x on the north and south edges, y on the west and east edges. The order runs from "
        "that corner, so west to east and south to north.")
    generated = (
        "This file is generated from the final DEF by ``scripts/pin_order.py`` (``make views``) and copied here by "
        "``make pin-order-doc``. It is not edited by hand. The same rows, with both coordinates, are in "
        f"``build/views/{design['name']}_pins.tsv`` for the top's pin placement.")
    lines = ["Pin order", "=========", "", wrap(introduction), "", wrap(generated), "",
             "Summary", "-------", ""]
    summary = []
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        for group in dict.fromkeys(row["interface"] for row in on_edge):
            members = [row for row in on_edge if row["interface"] == group]
            summary.append([edge, group, str(len(members)), ", ".join(sorted({row["layer"] for row in members})),
                            f"{min(row['position_um'] for row in members):.3f}",
                            f"{max(row['position_um'] for row in members):.3f}"])
    lines += rst_table(["edge", "interface", "pins", "layers", "first (um)", "last (um)"], summary)
    lines += ["", "Pins", "----", ""]
    lines += rst_table(["edge", "order", "pin", "interface", "direction", "layer", "position (um)"],
                       [[text(row, column) for column in COLUMNS[:7]] for row in rows])
    with open(path, "w", encoding="utf-8") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order of the final layout from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", default="", help="the layout run that made the DEF")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    try:
        design = read_pins(arguments.def_file)
        rows = pin_rows(design)
    except (DefError, OSError) as error:
        print(f"error: {error}")
        return 1
    digest = hashlib.md5()
    with open(arguments.def_file, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            digest.update(block)
    source = {"name": arguments.def_file.rsplit("/", 1)[-1], "md5": digest.hexdigest()}

    write_tsv(arguments.tsv, rows)
    write_rst(arguments.rst, rows, design, source, arguments.run)
    for edge in EDGES:
        print(f"{edge}: {sum(row['edge'] == edge for row in rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
