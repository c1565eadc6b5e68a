#!/usr/bin/env python3
# Slack of written and committed constraints

import argparse
import os
import sys

CORNERS = ("slow", "fast")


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
    parser.add_argument("--results", required=True, help="folder of the sessions' slack files")
    arguments = parser.parse_args()

    def session(mode, source, corners):
        return os.path.join(arguments.results, f"{arguments.level}.{mode}.{source}.{corners}.txt")

    compared = 0
    differing = []
    missing = []
    for mode in arguments.modes.split():

        # Read every session of the mode
        sessions = {}
        for source in ("committed", "written"):
            for corners in ("both",) + CORNERS:
                path = session(mode, source, corners)
                try:
                    sessions[source, corners] = read_slack(path)
                except (OSError, ValueError) as error:
                    missing.append(f"{mode} {source} at {corners}: {error}")

        # Compare the written constraints with their source, and each corner alone with both loaded
        pairs = (
            ("committed", "both", "written", "both", "written against committed, both corners loaded"),
            ("written", "both", "written", "slow", "written, slow alone against both loaded"),
            ("written", "both", "written", "fast", "written, fast alone against both loaded"),
        )
        for first_source, first_corners, second_source, second_corners, what in pairs:
            first = sessions.get((first_source, first_corners))
            second = sessions.get((second_source, second_corners))
            if first is None or second is None:
                continue
            for corner in CORNERS:
                if corner not in second:
                    continue
                if corner not in first:
                    missing.append(f"{mode} {first_source} at {first_corners}: no {corner} figures")
                    continue
                for check in ("setup", "hold"):
                    compared += 1
                    expected = first[corner][check]
                    found = second[corner][check]
                    same = expected == found
                    log(f"{arguments.level} {mode} {corner} {check}: {expected} and {found} ps, "
                        f"{'same' if same else 'DIFFERENT'} ({what})")
                    if not same:
                        differing.append(f"{mode} {corner} {check} {expected} against {found} ps ({what})")

        # Show what one corner a session gives from the committed constraints
        for corner in CORNERS:
            committed = sessions.get(("committed", corner), {}).get(corner)
            written = sessions.get(("written", corner), {}).get(corner)
            if committed is None or written is None:
                continue
            for check in ("setup", "hold"):
                gap = float(written[check]) - float(committed[check])
                log(f"{arguments.level} {mode} {corner} {check}, one corner a session: committed "
                    f"{committed[check]}, written {written[check]} ps, {gap:+.3f} ps")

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
