#!/usr/bin/env python3
# Sign-off report excerpts

import argparse
import glob
import json
import os
import sys

LEVELS = ("issue_lane", "exec_unit", "issue_slice")

# Figures kept from each run, in this order
FIGURES = (
    "bench_uops_per_kcycle", "bench_cycles", "lines_percent", "branches_percent", "mutants_percent",
    "control_mutants_percent", "synth_cells", "placed_cells", "die_area_um2", "core_area_um2", "cell_area_um2",
    "utilisation_pct", "wire_length_um", "router_violations", "drc_violations", "power_mw", "ir_drop_pct",
    "ir_drop_mv", "period_ns", "setup_slack_ns", "hold_slack_ns", "setup_slack_func_SS_ns",
    "hold_slack_func_SS_ns", "hold_slack_func_FF_ns", "clock_skew_ns", "port_skew_ns", "timed_endpoints",
    "exceptions", "excepted_endpoints", "eco_touched_share", "all_levels_cells",
)

HEADER = "# Excerpt of {source}, written by scripts/report_excerpts.py\n"


def log(text):
    print(f"report_excerpts: {text}", flush=True)


def write(path, source, text):
    with open(path, "w") as sink:
        sink.write(HEADER.format(source=source))
        sink.write(text)
    log(f"wrote {path}")


# Summarize the verdict and every check
def summary(report):
    lines = []
    counts = {}
    for name, check in report["checks"].items():
        status = check["status"]
        counts.setdefault(status, []).append(name)
        items = check["items"]
        passed = sum(1 for item in items if item["status"] == "pass")
        if status == "n/a":
            # Keep the lock check's note out, since it names a folder outside the project.
            notes = "the locked limits were not compared in this checkout" if name == "lock" else "; ".join(check["notes"])
            lines.append(f"N/A   {name:12} {notes}")
            continue
        lines.append(f"{status.upper():5} {name:12} {passed} of {len(items)} items passed, {check['seconds']:.0f} s")
        for item in items:
            if item["status"] != "pass":
                lines.append(f"        {item['status']} {item['name']}: {item['text']}")
        for note in check["notes"]:
            lines.append(f"        note: {note}")
    parts = [f"{len(counts.get('pass', []))} passed"]
    for status, label in (("fail", "failed"), ("error", "errors"), ("open", "open"), ("n/a", "not applicable")):
        if counts.get(status):
            parts.append(f"{label}: {', '.join(counts[status])}")
    if report.get("not_run"):
        parts.append(f"not run: {', '.join(report['not_run'])}")
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}: {'; '.join(parts)}")
    return "\n".join(lines) + "\n"


# Take the worst path of a timing report
def worst_path(path):
    with open(path) as source:
        text = source.read()
    paths = []
    current = []
    for line in text.splitlines():
        current.append(line)
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            slack = float(line.split()[0])
            paths.append((slack, "\n".join(current) + "\n"))
            current = []
    if not paths:
        raise ValueError(f"{path} holds no path with a slack")
    return min(paths)[1]


def main():
    parser = argparse.ArgumentParser(description="Copy short excerpts of sign-off reports into the repository.")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one per configuration")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--out", required=True, help="folder of the excerpts, one per configuration")
    parser.add_argument("--top", required=True)
    parser.add_argument("configs", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for config in arguments.configs:
        level = next((name for name in LEVELS if config.startswith(name)), config)
        revision = config[len(level):]
        run = os.path.join(arguments.signoff, config)
        out = os.path.join(arguments.out, config)
        os.makedirs(out, exist_ok=True)
        for old in glob.glob(os.path.join(out, "*")):
            os.remove(old)
        log(f"{config} from {run}")
        try:

            # Copy the verdict and the main figures
            with open(os.path.join(run, "report.json")) as source:
                report = json.load(source)
            write(os.path.join(out, "signoff_summary.txt"), f"{run}/report.json", summary(report))
            figures = report["figures"]
            text = "".join(f"{name}={figures[name]:.6g}\n" for name in FIGURES if name in figures)
            write(os.path.join(out, "figures.txt"), f"{run}/report.json", text)

            # Copy the worst setup and hold paths
            for mode, corner, check in (("func", "SS", "setup"), ("func", "FF", "hold")):
                path = os.path.join(run, "timing", mode, corner, f"{check}.rpt")
                write(os.path.join(out, f"{check}_{mode}_{corner}.txt"), path, worst_path(path))

            # Copy the SLVT count of the level's last stage, and what a release ECO changed
            # Release 1.2 keeps every cell of release 1.1, so its SLVT count is release 1.1's. A revision C
            # partition's folder holds copies of its last round's files, whose reports stay in the round's folder.
            if "_870" in revision:
                stage = "round"
                rounds = sorted(glob.glob(os.path.join(arguments.build, f"{config}_[0-9]*", "reports")), reverse=True)
                reports = [os.path.join(arguments.build, config, "reports")] + rounds
                reports = [folder for folder in reports if os.path.exists(os.path.join(folder, "round.slvt.rpt"))]
                if not reports:
                    raise FileNotFoundError(f"no round report for {config}")
                for name in ("round.slvt.rpt", "round.figures.rpt", "round.touched.rpt"):
                    path = os.path.join(reports[0], name)
                    with open(path) as source:
                        write(os.path.join(out, name), path, source.read())
            else:
                stage = "release" if "_r1" in revision else "eco" if revision else "final"
                cells_from = config.replace("_r12", "_r11")
                path = os.path.join(arguments.build, cells_from, "reports", f"{stage}.slvt.rpt")
                with open(path) as source:
                    write(os.path.join(out, f"{stage}.slvt.rpt"), path, source.read())
            if "_r11" in revision:
                path = os.path.join(arguments.build, config, "reports", "release.touched.rpt")
                with open(path) as source:
                    write(os.path.join(out, "release.touched.rpt"), path, source.read())
            if ("_r12" in revision or "_870" in revision) and level == arguments.top:
                for name in ("metal.touched.rpt", "metal.moves.rpt", "spares_used.rpt"):
                    path = os.path.join(arguments.build, config, "reports", name)
                    with open(path) as source:
                        write(os.path.join(out, name), path, source.read())

            # Copy the top's own checks
            if level == arguments.top:
                logs = sorted(glob.glob(os.path.join(arguments.build, "checks", f"flat_timing{revision}", "*.log")))
                if not logs:
                    raise FileNotFoundError(f"no flat timing log for {config}")
                text = ""
                for path in logs:
                    with open(path) as source:
                        text += "".join(line for line in source if line.startswith("flat_timing:"))
                write(os.path.join(out, "flat_timing.txt"), "the flat timing logs", text)
                path = os.path.join(arguments.build, "checks", f"macro_pin_markers{revision}.txt")
                with open(path) as source:
                    write(os.path.join(out, "macro_pin_markers.txt"), path, source.read())
        except (OSError, ValueError, KeyError) as error:
            log(f"FAIL {config}: {error}")
            failed += 1

    if failed:
        log(f"FAIL, {failed} of {len(arguments.configs)} configurations incomplete")
        return 1
    log(f"PASS, {len(arguments.configs)} configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
