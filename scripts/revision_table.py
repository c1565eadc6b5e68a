#!/usr/bin/env python3
"""Hold every design description's layout revision to its core clock period."""

import argparse
import json
import sys

# Layout revisions of doc/interface.rst: core clock period in ns, REVISION, MINOR
TABLE = {1.25: ("A", 10, 2), 1.20: ("B", 11, 2), 1.15: ("C", 12, 3)}


def log(text):
    print(f"revision_table: {text}", flush=True)


def check(path):
    """Return the faults of one description."""
    with open(path) as source:
        design = json.load(source)
    clocks = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    if "core_clk" not in clocks:
        return [f"{path}: no core_clk period"]
    row = TABLE.get(round(clocks["core_clk"], 3))
    if row is None:
        return [f"{path}: core_clk period {clocks['core_clk']} ns is no layout revision's"]
    name, revision, minor = row
    faults = []
    pairs = (("design", design.get("defines") or {}, "SLICE_REVISION", "SLICE_MINOR"),
             ("bench", (design.get("bench") or {}).get("defines") or {}, "EXPECTED_REVISION", "EXPECTED_MINOR"))
    for part, defines, revision_key, minor_key in pairs:
        for key, value in ((revision_key, revision), (minor_key, minor)):
            if key not in defines:
                faults.append(f"{path}: the {part} gives no {key}, revision {name} needs {value}")
            elif int(defines[key]) != value:
                faults.append(f"{path}: {key} is {defines[key]}, revision {name} at {clocks['core_clk']} ns "
                              f"needs {value}")
    if "axi_clk" in clocks and abs(clocks["axi_clk"] - 2 * clocks["core_clk"]) > 1e-9:
        faults.append(f"{path}: axi_clk period {clocks['axi_clk']} ns is not twice core_clk's")
    if not faults:
        log(f"{path}: revision {name}, {clocks['core_clk']} ns, REVISION {revision}, MINOR {minor}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="design descriptions")
    args = parser.parse_args()
    faults = []
    for path in args.designs:
        try:
            faults += check(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            faults.append(f"{path}: cannot read: {error}")
    for fault in faults:
        log(f"fault: {fault}")
    if faults:
        log(f"FAIL, {len(faults)} faults in {len(args.designs)} descriptions")
        return 1
    log(f"PASS, {len(args.designs)} descriptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
