#!/usr/bin/env python3
import glob
import os
import shutil
import sys

ir, power, faults = sys.argv[1:4]
VOLTAGES = {rail: os.path.join(ir, f"{rail}.voltage.csv") for rail in ("VDD", "VSS")}


def lines(path, count):
    with open(path, encoding="utf-8", newline="") as text:
        head = [text.readline() for _ in range(count)]
    if not head[-1].endswith("\n"):
        sys.exit(f"{path} has fewer than {count} lines")
    return head


def case(name, changed=None, power_changed=None):
    folder = os.path.join(faults, name)
    shutil.rmtree(folder, ignore_errors=True)
    for source, target, edits in ((ir, "ir", changed or {}), (power, "power", power_changed or {})):
        os.makedirs(os.path.join(folder, target))
        for path in sorted(glob.glob(os.path.join(source, "*"))):
            file_name = os.path.basename(path)
            destination = os.path.join(folder, target, file_name)
            if file_name not in edits:
                os.symlink(os.path.abspath(path), destination)
            elif edits[file_name] is not None:
                with open(destination, "w", encoding="utf-8", newline="") as text:
                    text.write(edits[file_name])
    print(f"{name}: {', '.join(list(changed or {}) + list(power_changed or {}))}")


# RAIL MISSING
case("vss_rail_missing", {"VSS.voltage.csv": None, "VSS.log": None})

# EMPTY AND HEADER ONLY
case("vdd_empty", {"VDD.voltage.csv": ""})
case("vdd_header_only", {"VDD.voltage.csv": lines(VOLTAGES["VDD"], 1)[0]})

# TRUNCATED IN A LINE
head = lines(VOLTAGES["VDD"], 5001)
case("vdd_truncated", {"VDD.voltage.csv": "".join(head[:5000]) + head[5000][:len(head[5000]) // 2]})

# TRUNCATED AT A LINE END
with open(VOLTAGES["VDD"], encoding="utf-8") as text:
    total = sum(1 for _ in text)
case("vdd_lines_dropped", {"VDD.voltage.csv": "".join(lines(VOLTAGES["VDD"], total - 1000))})

# GARBLED LINE
with open(VOLTAGES["VSS"], encoding="utf-8", newline="") as text:
    rows = text.readlines()
fields = rows[1000].split(",")
fields[5] = fields[5].replace(".", ".#", 1)
rows[1000] = ",".join(fields)
case("vss_garbled", {"VSS.voltage.csv": "".join(rows)})

# NO SUPPLY IN THE LOG
with open(os.path.join(ir, "VDD.log"), encoding="utf-8") as text:
    log = [line for line in text if not line.startswith("Supply voltage")]
case("vdd_log_no_supply", {"VDD.log": "".join(log)})

# NO CORNER IN THE POWER LOG
stripped = {}
for path in glob.glob(os.path.join(power, "*.log")):
    with open(path, encoding="utf-8", errors="replace") as text:
        stripped[os.path.basename(path)] = "".join(line for line in text if ".lib" not in line)
case("power_log_no_corner", power_changed=stripped)
