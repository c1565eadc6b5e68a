#!/usr/bin/env python3
# DRC windows of sign-off draws

import argparse
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db


# Find the window that a clipped GDS covers
# A clip keeps whole shapes that cross it, so a layer's extent can run past the window, far past for long straps.
# The die is cut into a grid of windows of about the given size, and the window that holds the most shape centres
# of the clip's three fullest layers is the clip's.
def window_of(path, size):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / size)
    rows = math.ceil(die.height() / size)
    width = die.width() / columns
    height = die.height() / rows
    layers = sorted(layout.layer_indexes(), key=lambda index: top.shapes(index).size(), reverse=True)[:3]
    counts = collections.Counter()
    for index in layers:
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            column = math.floor((centre.x - die.left) / width)
            row = math.floor((centre.y - die.bottom) / height)
            if 0 <= column < columns and 0 <= row < rows:
                counts[(column, row)] += 1
    if not counts:
        raise ValueError(f"{path} holds no shape inside the die")
    return counts.most_common(1)[0][0], columns * rows


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows that sign-off draws covered")
    parser.add_argument("--draw", action="append", required=True, help="NAME=OUT folder of a sign-off run with drc")
    parser.add_argument("--window-um", type=float, default=10.0)
    arguments = parser.parse_args()

    covered = {}
    for item in arguments.draw:
        name, _, folder = item.partition("=")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        report_path = os.path.join(folder, "report.json")
        if not paths or not os.path.exists(report_path):
            print(f"drc_windows: FAIL {name}, no windows or no report in {folder}")
            return 1
        with open(report_path) as source:
            drc = json.load(source)["checks"].get("drc")
        if not drc or drc.get("status") not in ("pass", "fail", "open"):
            print(f"drc_windows: FAIL {name}, the drc check did not run in {folder}")
            return 1
        found = [window_of(path, arguments.window_um) for path in paths]
        windows = {window for window, _ in found}
        total = found[0][1]
        if len(windows) != len(paths):
            print(f"drc_windows: FAIL {name}, {len(paths)} clips give only {len(windows)} windows")
            return 1
        covered[name] = windows
        figures = drc.get("figures", {})
        rules = collections.Counter()
        with open(os.path.join(folder, "drc", "violations.txt")) as source:
            for line in source:
                if line.strip():
                    rules[line.split()[0]] += 1
        print(f"drc_windows: {name}: {len(windows)} of {total} windows, status {drc['status']}, "
              f"judged markers {figures.get('drc_violations', {}).get('value')}, "
              f"stock markers {figures.get('drc_stock_markers', {}).get('value')}")
        print(f"drc_windows: {name}: markers by rule {dict(sorted(rules.items()))}")
        print(f"drc_windows: {name}: windows {' '.join(f'{x},{y}' for x, y in sorted(windows))}")

    union = set().union(*covered.values())
    shared = set.intersection(*covered.values())
    print(f"drc_windows: {len(union)} of {total} windows covered together, {len(shared)} by every draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
