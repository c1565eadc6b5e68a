#!/usr/bin/env python3
# Cells touched by timing ECO rounds

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# Read the standard cells of a DEF: name to master and placement
def read_cells(path, blocks):
    cells = {}
    inside = False
    statement = ""
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement)
            statement = ""
            if not match:
                sys.exit(f"cells_touched: FAIL, unparsed component in {path}: {line.strip()}")
            name, master, rest = match.groups()
            if PHYSICAL.match(master) or master in blocks:
                continue
            placement = PLACEMENT.search(rest)
            if not placement:
                sys.exit(f"cells_touched: FAIL, {name} in {path} has no placement")
            cells[name] = (master, placement.group(2, 3, 4))
    if not cells:
        sys.exit(f"cells_touched: FAIL, no standard cells read from {path}")
    return cells


# Count the cells added, removed, resized and moved against one start
def compare(start, now):
    added = sum(1 for name in now if name not in start)
    removed = sum(1 for name in start if name not in now)
    resized = sum(1 for name in now if name in start and now[name][0] != start[name][0])
    moved = sum(1 for name in now if name in start and now[name][0] == start[name][0] and now[name][1] != start[name][1])
    return {"added": added, "removed": removed, "resized": resized, "moved": moved,
            "touched": added + removed + resized + moved, "start_cells": len(start)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the rounds")
    parser.add_argument("--start", action="append", required=True,
                        help="LABEL=DEF of a start layout; the first one carries the limit")
    parser.add_argument("--block", action="append", default=[], help="master of a macro or partition")
    parser.add_argument("--limit", type=float, required=True, help="largest share of touched cells against the first start")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"cells_touched: reading {args.def_file}")
    now = read_cells(args.def_file, set(args.block))
    lines = [f"cells {len(now)}"]
    verdict = 0
    for index, entry in enumerate(args.start):
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"cells_touched: FAIL, --start {entry} is not LABEL=DEF")
        print(f"cells_touched: against {label}, {path}")
        counts = compare(read_cells(path, set(args.block)), now)
        share = counts["touched"] / counts["start_cells"]
        counts["touched_pct"] = f"{100 * share:.2f}"
        lines += [f"{label}_{key} {value}" for key, value in counts.items()]
        if index == 0 and share > args.limit:
            print(f"cells_touched: FAIL, {100 * share:.2f}% of {label}'s cells touched, over {100 * args.limit:.0f}%")
            verdict = 1
        else:
            print(f"cells_touched: {counts['touched']} cells touched against {label}, {100 * share:.2f}%")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
