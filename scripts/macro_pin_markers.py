#!/usr/bin/env python3
# Markers on macro supply pins

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--violations", required=True)
parser.add_argument("--rule", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition", action="append", required=True, help="MASTER=DEF of a partition")
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--macro-prefix", default="fakeregfile_")
parser.add_argument("--reach", type=float, default=0.05)
args = parser.parse_args()


def fail(text):
    print(f"macro_pin_markers: FAIL {text}")
    sys.exit(1)


# Read a DEF's die and placed components
def read_def(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return size, components


# Read a macro's size and supply pin rectangles
def read_lef(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    text = open(path).read()
    size = tuple(float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    rects = []
    for pin in re.finditer(r"PIN (VDD|VSS)\b(.*?)END \1", text, re.S):
        for rect in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2)):
            rects.append(tuple(float(value) for value in rect))
    if not rects:
        fail(f"no supply pins in {path}")
    return size, rects


# Map a point into an instance's own frame
def to_local(point, x, y, orient, size):
    px, py = point[0] - x, point[1] - y
    width, height = size
    frames = {"N": (px, py), "FN": (width - px, py), "S": (width - px, height - py), "FS": (px, height - py)}
    if orient not in frames:
        fail(f"orientation {orient} is not handled")
    return frames[orient]


def inside(point, box, reach=0.0):
    return box[0] - reach <= point[0] <= box[2] + reach and box[1] - reach <= point[1] <= box[3] + reach


# Read the layouts
_, top_components = read_def(args.top_def)
partitions = {}
for item in args.partition:
    master, path = item.split("=", 1)
    size, components = read_def(path)
    macros = [c for c in components if c[1].startswith(args.macro_prefix)]
    partitions[master] = (size, macros)
lefs = {}
for master in {c[1] for size, macros in partitions.values() for c in macros}:
    lefs[master] = read_lef(os.path.join(args.lef_dir, f"{master}.lef"))
placed = [c for c in top_components if c[1] in partitions]
print(f"macro_pin_markers: {len(placed)} partitions, {sum(len(m) for _, m in partitions.values())} macros in their masters")

# Read the markers
if not os.path.exists(args.violations):
    fail(f"missing {args.violations}")
markers = []
for number, line in enumerate(open(args.violations), 1):
    fields = line.split()
    if len(fields) != 5:
        fail(f"{args.violations}:{number} unparsed: {line.strip()}")
    if fields[0] == args.rule:
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
print(f"macro_pin_markers: {len(markers)} markers of {args.rule}")

# Place each marker on a macro supply pin
elsewhere = []
for point in markers:
    found = False
    for name, master, x, y, orient in placed:
        size, macros = partitions[master]
        local = to_local(point, x, y, orient, size)
        if not inside(local, (0, 0, size[0], size[1])):
            continue
        for _, macro_master, mx, my, macro_orient in macros:
            macro_size, rects = lefs[macro_master]
            macro_local = to_local(local, mx, my, macro_orient, macro_size)
            if any(inside(macro_local, rect, args.reach) for rect in rects):
                found = True
                break
        break
    if not found:
        elsewhere.append(point)

if elsewhere:
    shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in elsewhere[:5])
    fail(f"{len(elsewhere)} of {len(markers)} markers of {args.rule} lie off the macros' supply pins: {shown}")
print(f"macro_pin_markers: PASS, all {len(markers)} markers of {args.rule} lie on supply pins of {args.macro_prefix}* "
      f"macros inside the partitions")
