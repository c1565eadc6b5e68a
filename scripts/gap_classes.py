#!/usr/bin/env python3
"""Paths short of a period, sorted into classes."""

import argparse
import collections
import json
import os
import re
import sys

# Threshold swap factors on delay at SS, from the kit's INVx1, BUFx2, NAND2x1, AO22x1, OA21x2 and XOR2x1 tables
# at their middle slew and load: SLVT over LVT 0.79 to 0.85, SLVT over RVT 0.59 to 0.69.
SWAP_FACTOR = {"L": 0.83, "R": 0.65, "SL": 1.0}
# Margins above zero that the estimate lifts every endpoint to: the ECO stage's own, and one that also covers
# the difference between the flow's extraction and sign-off's
MARGINS_PS = (5.0, 20.0)

# Classes, first match wins: name, pattern on the startpoint, pattern on the endpoint, either or both
CLASSES = [
    ("AXI4-Lite", r"(^|/)s_axi_|u_axi_regs\.", r"(^|/)s_axi_|u_axi_regs\.", "either"),
    ("clock gates", None, r"(^|/)u_gate\.|(^|/)clock_gate|ICG", "end"),
    ("wakeup-select loop", r"(^|/)wake_(in_)?(tag|valid)", r"(^|/)wake_(in_)?(tag|valid)", "either"),
    ("wakeup-select loop", r"u_queue\.", r"u_queue\.(request|g_entry\[\d+\]\.src[12]_ready)", "both"),
    ("result bus outputs", None, r"(^|/)res_(bus|word)", "end"),
    ("dispatch and load-return inputs", r"(^|/)(disp_|ld_wake|ld_data|ld_resv_)", None, "start"),
    ("writeback into the macros", r"(^|/)wb_", r"(^|/)wb_|u_macro", "either"),
    ("register read", r"(^|/)rd_", r"(^|/)rd_", "either"),
    ("ALU plus bypass", r"(^|/)(u_exec/)?(g_lane\[\d+\]\.(select_[ab]|op|operand)|r0_)", r"(^|/)(u_exec/)?r0_", "both"),
]


# Paths between two partitions in a flat run, by the instances at their ends
CROSSINGS = [
    ("wakeup-select loop", r"u_lane\d/", r"u_lane\d/"),
    ("writeback into the macros", r"u_exec/", r"u_lane\d/"),
    ("register read", r"u_lane\d/", r"u_exec/"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CROSSINGS:
        if re.match(start_pattern, start) and re.match(end_pattern, end):
            return name
    for name, start_pattern, end_pattern, rule in CLASSES:
        start_hit = bool(start_pattern and re.search(start_pattern, start))
        end_hit = bool(end_pattern and re.search(end_pattern, end))
        if rule == "either" and (start_hit or end_hit):
            return name
        if rule == "both" and start_hit and end_hit:
            return name
        if rule == "start" and start_hit:
            return name
        if rule == "end" and end_hit:
            return name
    return "others"


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "-"


def drive(cell):
    match = re.match(r"[A-Za-z0-9]+?(x\d+p?\d*f?|xp\d+)_", cell)
    return match.group(1) if match else "-"


def stages(check):
    """Each data stage as instance, cell, cell delay, wire delay ahead of it, arrival and place, in ps and um."""
    result = []
    previous_arrival = None
    wire = 0.0
    points = check["source_path"]
    # A register's clock pin may be left out of the data path: count its clock-to-output from the launch clock.
    input_arrival = clock_arrival(check.get("source_clock_path", [])) or None
    for point in points:
        arrival = point["arrival"] * 1e12
        pin = point["pin"]
        is_output = "capacitance" in point
        if point["instance"] == "":
            # A port: the path's start or end
            if previous_arrival is not None:
                wire = arrival - previous_arrival
            result.append({"instance": pin, "cell": "port", "cell_ps": 0.0, "wire_ps": wire, "arrival_ps": arrival,
                           "x": point.get("x", 0) * 1e6, "y": point.get("y", 0) * 1e6})
            wire = 0.0
        elif not is_output:
            if previous_arrival is not None:
                wire = arrival - previous_arrival
            input_arrival = arrival
        else:
            start = input_arrival if input_arrival is not None else previous_arrival
            cell_delay = arrival - start if start is not None else 0.0
            result.append({"instance": point["instance"], "cell": point["cell"], "cell_ps": cell_delay,
                           "wire_ps": wire, "arrival_ps": arrival, "x": point.get("x", 0) * 1e6,
                           "y": point.get("y", 0) * 1e6})
            wire = 0.0
            input_arrival = None
        previous_arrival = arrival
    if input_arrival is not None:
        result.append({"instance": "(endpoint)", "cell": "-", "cell_ps": 0.0, "wire_ps": wire,
                       "arrival_ps": input_arrival, "x": points[-1].get("x", 0) * 1e6,
                       "y": points[-1].get("y", 0) * 1e6})
    return result


def clock_arrival(path):
    return path[-1]["arrival"] * 1e12 if path else 0.0


def load(path):
    try:
        with open(path) as source:
            data = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"gap_classes: FAIL, cannot read {path}: {error}")
    if "checks" not in data:
        sys.exit(f"gap_classes: FAIL, {path} holds no checks")
    return data["checks"]


def swap_estimate(checks, margin_ps):
    """Cells that threshold swaps alone would touch to lift every endpoint to the margin."""
    swapped = {}
    short = []
    for check in sorted(checks, key=lambda item: item["slack"]):
        need = margin_ps - check["slack"] * 1e12
        if need <= 0:
            continue
        path = [stage for stage in stages(check) if stage["cell"] not in ("port", "-")]
        gained = sum(stage["cell_ps"] * (1 - SWAP_FACTOR.get(threshold(stage["cell"]), 1.0))
                     for stage in path if stage["instance"] in swapped)
        candidates = sorted((stage for stage in path if stage["instance"] not in swapped),
                            key=lambda stage: -stage["cell_ps"] * (1 - SWAP_FACTOR.get(threshold(stage["cell"]), 1.0)))
        for stage in candidates:
            if gained >= need:
                break
            gain = stage["cell_ps"] * (1 - SWAP_FACTOR.get(threshold(stage["cell"]), 1.0))
            if gain <= 0:
                continue
            swapped[stage["instance"]] = stage["cell"]
            gained += gain
        if gained < need:
            short.append((check, need, gained))
    return swapped, short


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dump", required=True, help="folder with setup.slow.json, hold.slow.json, hold.fast.json")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--cells", action="append", default=[], metavar="LEVEL=COUNT",
                        help="standard cells of a level, once a level")
    parser.add_argument("--slvt", action="append", default=[], metavar="LEVEL=COUNT",
                        help="SLVT cells of a level, once a level")
    parser.add_argument("--top-paths", type=int, default=1, help="worst paths shown per class")
    parser.add_argument("--places", help="folder for each class's worst path as 'x y name' lines, for a picture")
    args = parser.parse_args()
    try:
        args.cells = {name: int(count) for name, count in (item.split("=") for item in args.cells)}
        args.slvt = {name: int(count) for name, count in (item.split("=") for item in args.slvt)}
    except ValueError:
        sys.exit("gap_classes: FAIL, give --cells and --slvt as LEVEL=COUNT")

    out = []
    say = out.append
    say(f"gap_classes: {args.level} at {args.period_ps:.0f} ps, {args.dump}")

    for check_name, corner in (("setup", "slow"), ("hold", "slow"), ("hold", "fast")):
        checks = load(f"{args.dump}/{check_name}.{corner}.json")
        failing = [check for check in checks if check["slack"] < 0]
        worst = min((check["slack"] for check in checks), default=None)
        total = sum(check["slack"] for check in failing) * 1e12
        say(f"{check_name} {corner}: failing endpoints {len(failing)}, worst "
            f"{'none below the dump limit' if worst is None else f'{worst * 1e12:+.1f} ps'}, TNS {total:.1f} ps, "
            f"endpoints dumped {len(checks)}")
        if check_name != "setup":
            continue

        # Classes
        by_class = collections.defaultdict(list)
        for check in checks:
            by_class[classify(check["startpoint"], check["endpoint"])].append(check)
        say("class | failing | worst ps | TNS ps | dumped")
        for name in sorted(by_class, key=lambda item: min(check["slack"] for check in by_class[item])):
            members = by_class[name]
            bad = [check for check in members if check["slack"] < 0]
            say(f"{name} | {len(bad)} | {min(check['slack'] for check in members) * 1e12:+.1f} | "
                f"{sum(check['slack'] for check in bad) * 1e12:.1f} | {len(members)}")

        # Worst paths of each class by stages
        for name in by_class:
            for check in sorted(by_class[name], key=lambda item: item["slack"])[:args.top_paths]:
                launch = clock_arrival(check.get("source_clock_path", []))
                capture = clock_arrival(check.get("target_clock_path", []))
                path = stages(check)
                cell_total = sum(stage["cell_ps"] for stage in path)
                wire_total = sum(stage["wire_ps"] for stage in path)
                say(f"worst of {name}: {check['startpoint']} -> {check['endpoint']}, slack "
                    f"{check['slack'] * 1e12:+.1f} ps, launch clock {launch:.1f} ps, capture clock {capture:.1f} ps "
                    f"(capture minus launch {capture - launch:+.1f} ps), setup {check.get('margin', 0) * 1e12:.1f} ps, "
                    f"CRPR {check.get('crpr', 0) * 1e12:.1f} ps, cells {cell_total:.1f} ps, wires {wire_total:.1f} ps")
                if args.places and any(stage["x"] or stage["y"] for stage in path):
                    os.makedirs(args.places, exist_ok=True)
                    with open(os.path.join(args.places, re.sub(r"\W+", "_", name).strip("_") + ".path"), "w") as sink:
                        for stage in path:
                            sink.write(f"{stage['x']:.2f} {stage['y']:.2f} {stage['instance']}\n")
                for stage in path:
                    say(f"    {stage['instance']:<48} {stage['cell']:<26} cell {stage['cell_ps']:6.1f} "
                        f"wire {stage['wire_ps']:6.1f} at {stage['arrival_ps']:7.1f} "
                        f"({stage['x']:.1f}, {stage['y']:.1f})")

        if not failing:
            continue

        # Cells on the failing paths
        instances = {}
        cell_sum = 0.0
        wire_sum = 0.0
        for check in failing:
            for stage in stages(check):
                cell_sum += stage["cell_ps"]
                wire_sum += stage["wire_ps"]
                if stage["cell"] not in ("port", "-"):
                    instances[stage["instance"]] = stage["cell"]
        thresholds = collections.Counter(threshold(cell) for cell in instances.values())
        drives = collections.Counter(drive(cell) for cell in instances.values())
        say(f"cells on failing paths: {len(instances)} distinct, thresholds "
            + ", ".join(f"{name} {count}" for name, count in sorted(thresholds.items()))
            + "; drives " + ", ".join(f"{name} {count}" for name, count in drives.most_common()))
        say(f"delay on failing paths, summed over endpoints: cells {cell_sum:.0f} ps, wires {wire_sum:.0f} ps "
            f"({100 * wire_sum / max(cell_sum + wire_sum, 1):.1f}% wire)")

        # Estimate of swaps, for the dumped endpoints below each margin
        # In a flat run a cell of a partition counts once for the partition, whichever instance it was found in.
        for margin in MARGINS_PS:
            swapped, short = swap_estimate(checks, margin)
            by_level = collections.defaultdict(dict)
            for name, cell in swapped.items():
                match = re.match(r"(u_lane\d|u_exec)/(.*)", name)
                level = ("issue_lane" if match.group(1).startswith("u_lane") else "exec_unit") if match else args.level
                by_level[level][match.group(2) if match else name] = cell
            for level, cells in sorted(by_level.items()):
                new_slvt = sum(1 for cell in cells.values() if threshold(cell) != "SL")
                total = args.cells.get(level)
                slvt = args.slvt.get(level)
                if total is None or slvt is None:
                    say(f"swap estimate at {margin:.0f} ps margin, {level}: {len(cells)} cells to SLVT, {new_slvt} of "
                        f"them not SLVT now (no cell count given for {level})")
                    continue
                say(f"swap estimate at {margin:.0f} ps margin, {level}: {len(cells)} cells to SLVT "
                    f"({100 * len(cells) / total:.2f}% of {total}), SLVT after {100 * (slvt + new_slvt) / total:.1f}% "
                    f"(now {100 * slvt / total:.1f}%)")
            say(f"endpoints that swaps alone cannot lift to {margin:.0f} ps: {len(short)}")
            for check, need, gained in short[:10]:
                say(f"    short: {check['startpoint']} -> {check['endpoint']} needs {need:.1f} ps, "
                    f"swaps give {gained:.1f} ps")

    text = "\n".join(out)
    print(text)


if __name__ == "__main__":
    main()
