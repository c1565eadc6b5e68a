#!/usr/bin/env python3
# Slack of written and committed constraints

import argparse
import os
import sys


def log(text):
    print(f"sdc_slack: {text}", flush=True)


# Read one session's worst slack
# Each line is 'CORNER setup_ps X hold_ps Y'.
def read_slack(path):
    slack = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or fields[1] != "setup_ps" or fields[3] != "hold_ps":
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            slack[fields[0]] = {"setup": fields[2], "hold": fields[4]}
    return slack


def main():
    parser = argparse.ArgumentParser(description="Compare the worst slack of written and committed constraints.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True, help="modes, parted by spaces")
    parser.add_argument("--corners", required=True, help="corners, parted by spaces")
    parser.add_argument("--results", required=True, help="folder of the sessions' slack files")
    arguments = parser.parse_args()

    compared = 0
    differing = []
    missing = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():

            # Read both sessions of the mode and corner
            sessions = {}
            for source in ("committed", "written"):
                path = os.path.join(arguments.results, f"{arguments.level}.{mode}.{source}.{corner}.txt")
                try:
                    slack = read_slack(path)
                except (OSError, ValueError) as error:
                    missing.append(f"{mode} {source} at {corner}: {error}")
                    continue
                if corner not in slack:
                    missing.append(f"{mode} {source} at {corner}: no {corner} figures in {path}")
                    continue
                sessions[source] = slack[corner]
            if len(sessions) != 2:
                continue

            # Compare the written constraints with their source
            for check in ("setup", "hold"):
                compared += 1
                expected = sessions["committed"][check]
                found = sessions["written"][check]
                same = expected == found
                log(f"{arguments.level} {mode} {corner} {check}: committed {expected}, written {found} ps, "
                    f"{'same' if same else 'DIFFERENT'}")
                if not same:
                    differing.append(f"{mode} {corner} {check}: committed {expected}, written {found} ps")

    # Judge
    for item in missing:
        log(f"missing: {item}")
    for item in differing:
        log(f"differs: {item}")
    if missing or differing:
        log(f"FAIL {arguments.level}: {len(differing)} of {compared} figures differ, {len(missing)} sessions missing")
        return 1
    if compared == 0:
        log(f"FAIL {arguments.level}: nothing compared")
        return 1
    log(f"PASS {arguments.level}: {compared} of {compared} figures the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
