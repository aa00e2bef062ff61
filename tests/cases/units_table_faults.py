#!/usr/bin/env python3
import os
import re
import sys

report, usage, faults = sys.argv[1:4]

with open(report, encoding="utf-8") as text:
    report_lines = text.readlines()
with open(usage, encoding="utf-8") as text:
    usage_lines = text.readlines()


def case(name, file_name, lines):
    folder = os.path.join(faults, name)
    os.makedirs(folder)
    if lines is not None:
        with open(os.path.join(folder, file_name), "w", encoding="utf-8") as text:
            text.writelines(lines)
    print(name)


# REPORT FAULTS
case("report_missing", "cells.rpt", None)
case("report_cut", "cells.rpt", report_lines[: len(report_lines) * 2 // 5])

middle = len(report_lines) // 2
case("report_unparsed_line", "cells.rpt", report_lines[:middle] + ["  this line is not a cell count\n"] + report_lines[middle:])

# One more cell of the first kind in the first module, so its cells no longer add up to its total.
first_cell = next(number for number, line in enumerate(report_lines)
                  if re.match(r"^\s+\d+\s+\d+\.\d+\s+\S+$", line) and not line.rstrip().endswith(" cells"))
changed = re.sub(r"^(\s+)(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 1}", report_lines[first_cell])
case("report_wrong_sum", "cells.rpt", report_lines[:first_cell] + [changed] + report_lines[first_cell + 1:])

# USAGE FAULTS
case("usage_missing", "usage.tsv", None)
case("usage_unparsed_line", "usage.tsv", usage_lines + ["cplt_merge\tINVx1_ASAP7_75t_L\tmany\t1.000\n"])
case("usage_unknown_module", "usage.tsv", [re.sub(r"^cplt_mbist\t", "cplt_bist\t", line) for line in usage_lines])
case("usage_unknown_cell", "usage.tsv",
     usage_lines[:1] + [re.sub(r"\tINVx1_ASAP7_75t_L\t", "\tINVx1_UNKNOWN\t", line) for line in usage_lines[1:]])
