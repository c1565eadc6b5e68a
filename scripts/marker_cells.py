#!/usr/bin/env python3
# Cells next to DRC markers

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--violations", required=True)
parser.add_argument("--rule", required=True)
parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a partition")
parser.add_argument("--distance", type=float, default=0.25, help="reach from a marker to a cell outline (um)")
parser.add_argument("--allow-none", action="store_true", help="pass when the report holds no marker of the rule")
args = parser.parse_args()

SPARE = re.compile(r"^spare_(\d+)_(inv|buf|nand2|nor2|aoi21|aoi22|oai21|oai22|ao22|dff|tiehi|tielo|tie)_(\d+)$")
RELEASE_TIE = re.compile(r"^u_axi_regs\.u_release_id\.u_(major|minor)_\d+$")
PLACEMENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS|E|W|FE|FW)$")
BIN = 5.0


def log(text):
    print(f"marker_cells: {text}", flush=True)


def fail(text):
    print(f"marker_cells: FAIL {text}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")


# Read the markers
def read_markers(path, rule):
    need(path)
    markers = []
    rules = Counter()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number} unparsed: {line.strip()}")
        if box[0] > box[2] or box[1] > box[3]:
            fail(f"{path}:{number} box corners out of order: {line.strip()}")
        rules[fields[0]] += 1
        if fields[0] == rule:
            markers.append(box)
    return markers, rules


# Read cell sizes and classes
def read_lefs(paths):
    masters = {}
    for path in paths:
        need(path)
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"{path}: MACRO {name} has no SIZE")
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            masters[name] = ((float(size.group(1)), float(size.group(2))), kind.group(1) if kind else "")
    return masters


# Read a DEF's die and placed components
def read_def(path):
    need(path)
    log(f"reading {path}")
    units = None
    die = None
    declared = None
    components = []
    in_section = False
    statement = ""
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not in_section:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif text.startswith("COMPONENTS "):
                declared = int(text.split()[1])
                in_section = True
            continue
        if text.startswith("END COMPONENTS"):
            break
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";"):
            continue
        match = PLACEMENT.match(statement[:-1].strip())
        if not match:
            fail(f"{path}:{number} component not placed or unparsed: {statement}")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
        statement = ""
    if units is None or die is None or declared is None:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components, {len(components)} were read")
    return tuple(value / units for value in die), components


# Turn a placed component into its outline
def outline(x, y, orient, size):
    width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
    return (x, y, x + width, y + height)


# Map a top box into a partition's own frame
def to_local(box, placed, die):
    x0, y0, x1, y1 = placed["box"]
    width, height = x1 - x0, y1 - y0
    points = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        px, py = px - x0, py - y0
        frames = {"N": (px, py), "FN": (width - px, py), "S": (width - px, height - py), "FS": (px, height - py)}
        if placed["orient"] not in frames:
            fail(f"{placed['name']}: orientation {placed['orient']} is not handled")
        local = frames[placed["orient"]]
        points.append((local[0] + die[0], local[1] + die[1]))
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# Measure the gap between two boxes
def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


# Index a level's cells on a coarse grid
class Level:
    def __init__(self, path, masters, skip=()):
        self.die, self.components = read_def(path)
        self.bins = defaultdict(list)
        self.physical = 0
        self.count = 0
        for name, master, x, y, orient in self.components:
            if master in skip:
                continue
            if master not in masters:
                fail(f"{path}: master {master} of {name} is in no LEF given")
            size, kind = masters[master]
            if kind in ("CORE SPACER", "CORE WELLTAP"):
                self.physical += 1
                continue
            box = outline(x, y, orient, size)
            cell = {"name": name, "master": master, "box": box}
            for key in self.keys(box, 0.0):
                self.bins[key].append(cell)
            self.count += 1

    def keys(self, box, reach):
        columns = range(int((box[0] - reach) // BIN), int((box[2] + reach) // BIN) + 1)
        rows = range(int((box[1] - reach) // BIN), int((box[3] + reach) // BIN) + 1)
        return [(column, row) for column in columns for row in rows]

    def near(self, box, reach):
        found = {}
        for key in self.keys(box, reach):
            for cell in self.bins.get(key, ()):
                distance = gap(box, cell["box"])
                if distance <= reach:
                    found[cell["name"]] = (cell, distance)
        return list(found.values())


# Sort a marker's cells into its cause
# The groups go by rank, and within the first group found the nearest cell names the kind.
def classify(cells):
    for cell, prefix, _ in cells:
        spare = SPARE.match(cell["name"])
        if spare:
            return f"spare {spare.group(2)}"
    if any(prefix == "" and RELEASE_TIE.match(cell["name"]) for cell, prefix, _ in cells):
        return "release tie"
    if any(cell["master"].startswith(("TIEHI", "TIELO")) for cell, _, _ in cells):
        return "other tie"
    if cells:
        return "other cells"
    return "none"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Read the report
markers, rules = read_markers(args.violations, args.rule)
log(f"{args.violations}: {plural(sum(rules.values()), 'marker')} of {plural(len(rules), 'rule')}, "
    f"{len(markers)} of {args.rule}")
if not markers:
    if args.allow_none:
        log(f"PASS, the report holds no marker of {args.rule}")
        sys.exit(0)
    fail(f"the report holds no marker of {args.rule}, so nothing was classed")

# Read the layouts
masters = read_lefs(args.lef)
log(f"{len(masters)} masters in {len(args.lef)} LEF files")
partitions = {}
for item in args.partition:
    if "=" not in item:
        fail(f"--partition {item} is not MASTER=DEF")
    master, path = item.split("=", 1)
    partitions[master] = Level(path, masters)
    log(f"partition {master}: {partitions[master].count} cells, {partitions[master].physical} fill and tap cells")
top = Level(args.def_path, masters, skip=partitions)
placed = []
for name, master, x, y, orient in top.components:
    if master in partitions:
        die = partitions[master].die
        box = outline(x, y, orient, (die[2] - die[0], die[3] - die[1]))
        placed.append({"name": name, "master": master, "box": box, "orient": orient})
log(f"top: {top.count} cells, {top.physical} fill and tap cells, {len(placed)} partition instances")
if partitions and not placed:
    fail(f"{args.def_path} places none of the partitions {', '.join(partitions)}")

# Find the cells near each marker
# Fill and tap cells hold no signal pin, so they are left out of every list and class.
classes = Counter()
by_master = Counter()
nearest = Counter()
unexplained = []
for number, box in enumerate(markers, 1):
    cells = [(cell, "", distance) for cell, distance in top.near(box, args.distance)]
    inside = []
    for instance in placed:
        if gap(box, instance["box"]) > args.distance:
            continue
        inside.append(instance["name"])
        level = partitions[instance["master"]]
        local = to_local(box, instance, level.die)
        cells += [(cell, f"{instance['name']}/", distance) for cell, distance in level.near(local, args.distance)]
    cells.sort(key=lambda item: (item[2], item[1], item[0]["name"]))
    cause = classify(cells)
    classes[cause] += 1
    for master in {cell["master"] for cell, _, _ in cells}:
        by_master[master] += 1
    if cells:
        nearest[cells[0][0]["master"]] += 1
    centre = f"({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})"
    where = f" in {'+'.join(inside)}" if inside else ""
    listed = ", ".join(f"{prefix}{cell['name']} {cell['master']} {distance:.3f}" for cell, prefix, distance in cells)
    print(f"marker {number} {args.rule} {centre}{where}: {cause}: {listed or 'no cell'}", flush=True)
    if cause == "none":
        unexplained.append(centre)

# Summarize by class and master
log(f"{len(markers)} markers of {args.rule}, cells within {args.distance} um")
for cause, count in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
    log(f"  class {cause}: {count}")
for master, count in sorted(by_master.items(), key=lambda item: (-nearest[item[0]], -item[1], item[0])):
    log(f"  master {master}: nearest cell at {plural(nearest[master], 'marker')}, within reach of {count}")
if unexplained:
    fail(f"{len(unexplained)} of {len(markers)} markers of {args.rule} have no cell within {args.distance} um: "
         f"{', '.join(unexplained[:5])}")
log(f"PASS, every marker of {args.rule} has a cell within {args.distance} um")
