#!/usr/bin/env python3
import re
import sys

COVERS = [
    ("u_tag_pool", "tag_loop_taken"),
    ("u_tag_pool", "tag_loop_not_taken"),
    ("u_splitter", "piece_waits_for_tag"),
    ("u_splitter", "piece_held_by_queue"),
]
STEADY_RUN = "test=workload"


def fail(text):
    print(f"miss {text}")
    sys.exit(1)


def counts_of(path):
    found = {}
    try:
        lines = open(path, encoding="latin-1").read().splitlines()
    except OSError as error:
        fail(f"tag_loop_counts {path} unreadable ({error.strerror})")
    for line in lines:
        if not line.startswith("C '"):
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            fail(f"tag_loop_counts unparsed line in {path}: {line[:80]}")
        fields = match.group(1).split("\x01")
        hierarchy = [field[1:] for field in fields if field.startswith("h")]
        if not hierarchy:
            continue
        name = hierarchy[0].split(".")
        if len(name) >= 2:
            found[(name[-2], name[-1])] = found.get((name[-2], name[-1]), 0) + int(match.group(2))
    return found


def main():
    if len(sys.argv) < 2 or len(sys.argv) % 2 == 0:
        fail("tag_loop_counts usage: RUN FILE [RUN FILE ...]")
    pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))
    print("run " + " ".join(name for _, name in COVERS))
    totals = dict.fromkeys(COVERS, 0)
    steady = None
    for run, path in pairs:
        found = counts_of(path)
        for cover in COVERS:
            if cover not in found:
                fail(f"tag_loop_counts {run} has no count for {cover[0]}.{cover[1]}")
            totals[cover] += found[cover]
        print(run + " " + " ".join(str(found[cover]) for cover in COVERS))
        if run == STEADY_RUN:
            steady = found
    print("all " + " ".join(str(totals[cover]) for cover in COVERS))
    if steady is None:
        fail(f"tag_loop_counts no {STEADY_RUN} run")
    taken = steady[("u_tag_pool", "tag_loop_taken")]
    if taken == 0:
        fail(f"tag_loop_grants_{STEADY_RUN} 0 (the workload never ran out of tags)")
    print(f"ok tag_loop_grants_workload {taken} (grants of a tag freed while no other was free, each checked)")


if __name__ == "__main__":
    main()
