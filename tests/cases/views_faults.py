#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

import klayout.db as layout_db

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("faults")
parser.add_argument("design")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
arguments = parser.parse_args()
views, faults, design, corners = arguments.views, arguments.faults, arguments.design, arguments.corners
names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.spef", f"{design}_pins.tsv",
         f"{design}_pins.rst"] + [f"{design}_{corner}.lib" for corner in corners] + \
        [f"{design}_{mode}.sdc" for mode in arguments.modes]


def read(name):
    with open(os.path.join(views, name), encoding="utf-8") as text:
        return text.read()


def case(folder_name, changed, written=()):
    folder = os.path.join(faults, folder_name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in names:
        if name in written:
            continue
        if name in changed:
            if changed[name] is not None:
                with open(os.path.join(folder, name), "w", encoding="utf-8") as text:
                    text.write(changed[name])
        else:
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))
    print(f"{folder_name}: {', '.join(list(changed) + list(written))}")
    return folder


# PIN REMOVED
lef = read(f"{design}.lef")
pinless, count = re.subn(r"\n  PIN cpl_out_valid\n.*?\n  END cpl_out_valid\n", "\n", lef, flags=re.S)
if count != 1:
    sys.exit("cpl_out_valid is not a pin of the LEF")
case("pin_removed", {f"{design}.lef": pinless})

# FAST VIEW COPIED FROM THE SLOW ONE
# The header keeps the fast corner's name and supply, so only the delays tell the copy apart, as in a view written
# with every corner loaded.
slow = read(f"{design}_{corners[0]}.lib")
fast = read(f"{design}_{corners[-1]}.lib")
copied = slow.replace(f"library ({design}_{corners[0]})", f"library ({design}_{corners[-1]})", 1)
for attribute in ("nom_process", "nom_temperature", "nom_voltage"):
    wanted = re.search(rf"^  {attribute} : .*$", fast, flags=re.M).group(0)
    copied = re.sub(rf"^  {attribute} : .*$", wanted, copied, count=1, flags=re.M)
copied = re.sub(r'^  voltage_map\("VDD".*$', re.search(r'^  voltage_map\("VDD".*$', fast, flags=re.M).group(0), copied,
                count=1, flags=re.M)
case("fast_from_slow", {f"{design}_{corners[-1]}.lib": copied})

# UNPARSED LINE
lines = read(f"{design}_{corners[0]}.lib").split("\n")
middle = next(index for index in range(len(lines) // 2, len(lines)) if lines[index].strip().startswith("pin("))
lines.insert(middle, "    this line is not Liberty")
case("unparsed_line", {f"{design}_{corners[0]}.lib": "\n".join(lines)})

# MISSING NETLIST
case("missing_netlist", {f"{design}.v": None})

# SDC COPIED FROM THE CONSTRAINTS
# The mode's own constraints in place of the written view: they source the sign-off helper and keep its variables.
constraints = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "constraints", f"{design}_func.sdc")
with open(constraints, encoding="utf-8") as text:
    case("sdc_copied", {f"{design}_func.sdc": text.read()})

# SDC REASON LOST
# As where the view is written without putting the reasons back.
shift = read(f"{design}_shift.sdc").split("\n")
first = next(index for index, line in enumerate(shift) if line.startswith("set_false_path"))
start = first
while shift[start - 1].startswith("# ") and not re.fullmatch(r"#+", shift[start - 1].strip()):
    start -= 1
if start == first:
    sys.exit("the first false path of the shift view has no reason above it")
case("sdc_reason_lost", {f"{design}_shift.sdc": "\n".join(shift[:start] + shift[first:])})

# SDC PERIOD
func = read(f"{design}_func.sdc")
slower, count = re.subn(r"^(create_clock -name core_clk -period )\S+", r"\g<1>1000.0000", func, flags=re.M)
if count != 1:
    sys.exit("no core_clk in the func view")
case("sdc_period", {f"{design}_func.sdc": slower})

# SDC EXCEPTION DROPPED
# The reset bound is gone, as where its port name matched nothing in the timing tool.
bound = r"^(# [^\n]*\n)*set_max_delay -ignore_clock_latency\\\n    -from \[get_ports \{core_rst_n\}\] \S+\n"
dropped, count = re.subn(bound, "", func, flags=re.M)
if count != 1:
    sys.exit("no bound on core_rst_n in the func view")
case("sdc_exception_dropped", {f"{design}_func.sdc": dropped})

# PIN ORDER
table = read(f"{design}_pins.tsv").split("\n")
header = table[0].split("\t")
rows = [line.split("\t") for line in table[1:] if line]
column = {name: index for index, name in enumerate(header)}


def tsv(changed_rows):
    return "\n".join(["\t".join(header)] + ["\t".join(row) for row in changed_rows]) + "\n"


# One bit listed twice and another not at all.
twice = [list(row) for row in rows]
index = next(number for number, row in enumerate(twice) if row[column["pin"]] == "cpl_in_data[1]")
twice[index][column["pin"]] = "cpl_in_data[0]"
case("pins_bit_twice", {f"{design}_pins.tsv": tsv(twice)})

# Neighbours swapped, as in a table from an earlier pin placement.
swapped = [list(row) for row in rows]
first = next(number for number, row in enumerate(swapped) if row[column["pin"]] == "rd_req_hdr[0]")
second = next(number for number, row in enumerate(swapped) if row[column["pin"]] == "rd_req_hdr[1]")
swapped[first][column["pin"]], swapped[second][column["pin"]] = "rd_req_hdr[1]", "rd_req_hdr[0]"
case("pins_swapped", {f"{design}_pins.tsv": tsv(swapped)})

# An east pin moved onto the keep-out's stretch of the edge, with the row kept in order.
moved = [list(row) for row in rows]
east = [number for number, row in enumerate(moved) if row[column["edge"]] == "east"]
moved[east[0]][column["position_um"]] = moved[east[0]][column["y_um"]] = "10.000"
case("pins_on_keepout", {f"{design}_pins.tsv": tsv(moved)})

# The RST table left from an earlier run.
rst = read(f"{design}_pins.rst")
stale, count = re.subn(r"^(west +1 +cpl_in_active .* )(\d+\.\d+)$", r"\g<1>99.999", rst, count=1, flags=re.M)
if count != 1:
    sys.exit("no first west row in the RST pin table")
case("pins_rst_stale", {f"{design}_pins.rst": stale})

# GDS
# Written in one session, since reading the stream takes most of the time.
layout = layout_db.Layout()
layout.read(os.path.join(views, f"{design}.gds"))
top = layout.cell(design)

# Top cell under another name, as a stream of an older block.
folder = case("gds_top_renamed", {}, written=[f"{design}.gds"])
layout.rename_cell(top.cell_index(), f"{design}_old")
layout.write(os.path.join(folder, f"{design}.gds"))
layout.rename_cell(top.cell_index(), design)

# One flop missing, as a stream from before the last ECO.
folder = case("gds_instance_missing", {}, written=[f"{design}.gds"])
instance = next(instance for instance in top.each_inst() if instance.cell.name.startswith("SDFHx1_"))
missing = instance.cell_inst
instance.delete()
layout.write(os.path.join(folder, f"{design}.gds"))
top.insert(missing)

# SLVT cells without their layout, as a merge that left out one library.
folder = case("gds_slvt_unmerged", {}, written=[f"{design}.gds"])
for cell in layout.each_cell():
    if cell.name.endswith("_ASAP7_75t_SL"):
        cell.clear()
layout.write(os.path.join(folder, f"{design}.gds"))
