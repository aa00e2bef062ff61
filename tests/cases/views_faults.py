#!/usr/bin/env python3
import os
import re
import shutil
import sys

views, faults, design = sys.argv[1:4]
corners = sys.argv[4:]
names = [f"{design}.lef", f"{design}.v", f"{design}.spef"] + [f"{design}_{corner}.lib" for corner in corners]


def read(name):
    with open(os.path.join(views, name), encoding="utf-8") as text:
        return text.read()


def case(folder_name, changed):
    folder = os.path.join(faults, folder_name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in names:
        if name in changed:
            if changed[name] is not None:
                with open(os.path.join(folder, name), "w", encoding="utf-8") as text:
                    text.write(changed[name])
        else:
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))
    print(f"{folder_name}: {', '.join(changed)}")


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
