#!/usr/bin/env python3
import re
import sys

PATTERN = re.compile(r"^start state: (.+) (\S+)$")

values = {}
for line in sys.stdin:
    if not line.startswith("start state:"):
        continue
    match = PATTERN.match(line.rstrip("\n"))
    if not match or match.group(2) not in ("0", "1"):
        sys.exit(f"unparsed start state line: {line.rstrip()}")
    values.setdefault(match.group(1), []).append(match.group(2))

if not values:
    sys.exit("no start state lines in the logs")

missing = []
for name, seen in values.items():
    print(f"start values of {name}: {''.join(seen)}")
    if "0" not in seen or "1" not in seen:
        missing.append(name)
if len({len(seen) for seen in values.values()}) != 1:
    sys.exit("the logs hold a different number of start values for some flops")
if missing:
    sys.exit("started at one value only: " + ", ".join(missing))
print(f"each of {len(values)} probed stages started at 0 and at 1")
