#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import os
import re
import sys

# Keep compiled modules out of the source folder
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def log(text):
    print(f"slvt: {text}", flush=True)


# Read the edits of a fault case
# Each line is 'swap PATTERN FLAVOR' and moves every cell whose name matches PATTERN to FLAVOR.
def read_edits(path):
    edits = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or fields[0] != "swap" or fields[2] not in ("R", "L", "SL"):
                raise ValueError(f"{path}: cannot read edit {line.strip()}")
            edits.append((re.compile(fields[1]), fields[2]))
    return edits


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of a level's standard cells.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--edits", help="edits of a fault case")
    arguments = parser.parse_args()

    try:
        edits = read_edits(arguments.edits) if arguments.edits else []
        log(f"reading {arguments.level} from {arguments.netlist}")
        modules = read_netlist(arguments.netlist)
        if arguments.level not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {arguments.level}")
        instances = modules[arguments.level].instances
    except (NetlistError, OSError, ValueError, re.error) as error:
        log(f"FAIL {arguments.level}: {error}")
        return 1

    # Count cells by flavor, leaving out taps, fillers, decaps, macros and partitions
    counts = {"R": 0, "L": 0, "SL": 0}
    swapped = 0
    others = {}
    for instance in instances:
        match = CELL.match(instance.master)
        if match is None:
            others[instance.master] = others.get(instance.master, 0) + 1
            continue
        if PHYSICAL_ONLY.match(match.group(1)):
            continue
        flavor = match.group(2)
        for pattern, target in edits:
            if pattern.search(match.group(1)) and flavor != target:
                flavor = target
                swapped += 1
                break
        counts[flavor] += 1
    if edits:
        log(f"edit: {swapped} cells moved to another flavor")
    cells = sum(counts.values())
    if cells == 0:
        log(f"FAIL {arguments.level}: no standard cell in {arguments.netlist}")
        return 1
    if others:
        log("not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))

    # Report the share against the limit
    share = 100.0 * counts["SL"] / cells
    log(f"{arguments.level}: {cells} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    log(f"{verdict} {arguments.level}: SLVT share {share:.1f}% against at most {arguments.limit_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
