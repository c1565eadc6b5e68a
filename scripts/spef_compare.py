#!/usr/bin/env python3
# SPEF comparison by net, size and layer

import argparse
import collections
import gzip
import re
import sys

import numpy

CAP_BINS_FF = (0.5, 1.0, 2.0, 3.0, 5.0, 10.0, 20.0)
SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def log(text):
    print(f"spef_compare: {text}", flush=True)


class CompareError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "pin_ground", "coupling", "resistance", "pins", "ports", "resistors")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.pin_ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.pins = 0
        self.ports = 0
        self.resistors = []


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


TABLE_FIELDS = ("total", "ground", "pin_ground", "coupling", "resistance", "pins", "ports")


# Write and read nets as a table, for extractions joined from several files
def write_table(path, nets):
    with open(path, "w") as out:
        out.write("net\t" + "\t".join(TABLE_FIELDS) + "\n")
        for name in sorted(nets):
            net = nets[name]
            out.write(name + "\t" + "\t".join(repr(getattr(net, field)) for field in TABLE_FIELDS) + "\n")


def read_table(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if tuple(header[1:]) != TABLE_FIELDS:
            raise CompareError(f"{path}: not a net table")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise CompareError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            net = Net(float(words[1]))
            for field, word in zip(TABLE_FIELDS[1:], words[2:]):
                setattr(net, field, int(word) if field in ("pins", "ports") else float(word))
            nets[words[0]] = net
    return nets


# Read a SPEF into nets keyed by their plain names, capacitance in fF and resistance in ohms
# Every line must be understood, since a skipped section would pass as missing capacitance.
def read_spef(path, keep_resistors=False):
    if path.endswith(".tsv"):
        return read_table(path)
    names = {}
    nets = {}
    cap_scale = res_scale = None
    divider = "/"
    section = "header"
    net = None
    net_prefix = ""

    def resolve(token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            head = names.get(head[1:], head[1:]) if head[1:].isdigit() else head[1:]
            return plain(head + colon + tail)
        return plain(token)

    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if key == "*C_UNIT":
                    cap_scale = float(words[1]) * SCALE[words[2].upper()]
                elif key == "*R_UNIT":
                    res_scale = float(words[1]) * SCALE[words[2].upper()]
                elif key == "*DIVIDER":
                    divider = words[1]
                elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = key
                elif key == "*D_NET":
                    section = "net"
                    name = resolve(words[1])
                    net = nets[name] = Net(float(words[2]) * cap_scale)
                    net_prefix = name + ":"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    section = "between"
                    net = None
                elif section == "header" and key.startswith("*"):
                    pass
                elif section == "*NAME_MAP":
                    names[key[1:]] = " ".join(words[1:])
                elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    pass
                elif section == "*CONN" and key in ("*I", "*P"):
                    if key == "*I":
                        net.pins += 1
                    else:
                        net.ports += 1
                elif section == "*CAP" and len(words) == 3:
                    node = resolve(words[1])
                    value = float(words[2]) * cap_scale
                    net.ground += value
                    if not node.startswith(net_prefix):
                        net.pin_ground += value
                elif section == "*CAP" and len(words) == 4:
                    net.coupling += float(words[3]) * cap_scale
                elif section == "*RES" and len(words) == 4:
                    value = float(words[3]) * res_scale
                    net.resistance += value
                    if keep_resistors:
                        net.resistors.append((resolve(words[1]), resolve(words[2]), value))
                else:
                    raise ValueError("unexpected line")
            except (ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
                raise CompareError(f"{path}:{number}: cannot read '{line.strip()[:80]}' ({error})")
    if cap_scale is None or res_scale is None:
        raise CompareError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise CompareError(f"{path}: no nets")
    if divider != "/":
        log(f"{path}: divider {divider}")
    return nets


# Read the technology's and the DEF's vias into their cut layers
def read_vias(lef_path, def_path):
    cuts = {}
    via = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
            elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d", words[1]):
                cuts[via] = words[1]
            elif via and words[:2] == ["END", via]:
                via = None
    in_vias = False
    statement = ""
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("VIAS"):
                in_vias = True
                continue
            if line.startswith("END VIAS"):
                break
            if not in_vias:
                continue
            statement += line
            if ";" in line:
                words = statement.split()
                cut = [word for word in words if re.fullmatch(r"V\d", word)]
                if not cut:
                    raise CompareError(f"{def_path}: via {words[1]} has no cut layer")
                cuts[words[1]] = cut[0]
                statement = ""
    return cuts


# Sum each net's routed length per layer in um and its vias per cut layer
def read_routes(def_path, cuts):
    routes = {}
    units = None
    in_nets = False
    statement = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

    def finish(text):
        head = text.split(None, 2)
        name = plain(head[1])
        lengths = collections.Counter()
        vias = collections.Counter()
        patches = collections.Counter()
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
            part = part.split("+ USE")[0].split("+ SOURCE")[0].strip().rstrip(";").strip()
            words = part.split()
            if not words:
                continue
            layer = words[0]
            rest = part[len(layer):]
            rest = re.sub(r"TAPER(RULE \S+)?|MASK \S+|STYLE \S+", "", rest)
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest):
                patches[layer] += 1
            rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
            points = point.findall(rest)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
            tail = point.sub("", rest).split()
            for word in tail:
                if word in cuts:
                    vias[cuts[word]] += 1
                elif word != "VIRTUAL":
                    raise CompareError(f"{def_path}: net {name}: cannot read '{word}' in its routing")
        routes[name] = (lengths, vias, patches)

    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    finish(" ".join(statement))
                    statement = []
    if units is None or not routes:
        raise CompareError(f"{def_path}: no units or no nets")
    return routes


def pair(first_path, second_path, keep_resistors=False, subset=False):
    log(f"reading {first_path}")
    first = read_spef(first_path, keep_resistors)
    log(f"reading {second_path}")
    second = read_spef(second_path, keep_resistors)
    common = sorted(set(first) & set(second))
    log(f"{len(first)} and {len(second)} nets, {len(common)} in both")
    if not subset and len(common) < 0.99 * max(len(first), len(second)):
        raise CompareError("the files share fewer than 99% of their nets; are they of the same layout?")
    return first, second, common


def percent(first, second):
    return 100.0 * (first - second) / second if second else float("nan")


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def bin_label(value, edges):
    for low, high in zip((0.0,) + edges, edges):
        if value < high:
            return f"{low:g} to {high:g}"
    return f"{edges[-1]:g} and more"


def pin_label(count):
    if count <= 4:
        return str(count)
    return "5 to 8" if count <= 8 else "9 and more"


# Report the totals and the split by size and by pins
def totals(arguments):
    first, second, common = pair(arguments.first, arguments.second, subset=arguments.subset)
    names = (arguments.first_name, arguments.second_name)
    rows = []
    for label, getter, unit, scale in (
        ("total capacitance", lambda net: net.total, "pF", 1e-3),
        ("grounded capacitance", lambda net: net.ground, "pF", 1e-3),
        ("  of it at pin nodes", lambda net: net.pin_ground, "pF", 1e-3),
        ("coupling capacitance", lambda net: net.coupling, "pF", 1e-3),
        ("resistance", lambda net: net.resistance, "Mohm", 1e-6),
    ):
        one = sum(getter(first[name]) for name in common) * scale
        two = sum(getter(second[name]) for name in common) * scale
        rows.append((label, f"{one:.3f}", f"{two:.3f}", unit, f"{percent(one, two):+.1f}%"))
    table("Whole layout, nets in both", ("figure",) + names + ("unit", "difference"), rows)

    for title, label_of in (
        (f"By the total capacitance in {names[1]} (fF)", lambda net: bin_label(net.total, CAP_BINS_FF)),
        ("By instance pins and ports", lambda net: pin_label(net.pins + net.ports)),
    ):
        groups = collections.defaultdict(list)
        for name in common:
            groups[label_of(second[name])].append(name)
        order = sorted(groups, key=lambda label: float(label.split()[0]))
        rows = []
        for label in order:
            members = groups[label]
            one = sum(first[name].total for name in members)
            two = sum(second[name].total for name in members)
            one_res = sum(first[name].resistance for name in members)
            two_res = sum(second[name].resistance for name in members)
            one_pin = sum(first[name].pin_ground for name in members)
            two_pin = sum(second[name].pin_ground for name in members)
            rows.append((label, len(members), f"{one / len(members):.3f}", f"{two / len(members):.3f}",
                         f"{percent(one, two):+.1f}%", f"{(one_pin - two_pin) / len(members):+.3f}",
                         f"{percent(one_res, two_res):+.1f}%"))
        table(title, ("group", "nets", f"{names[0]} fF", f"{names[1]} fF", "capacitance", "pin node fF",
                      "resistance"), rows)


# Fit each net's capacitance and resistance to its length per layer, vias per cut layer and pins
def layers(arguments):
    first, second, common = pair(arguments.first, arguments.second, subset=arguments.subset)
    names = (arguments.first_name, arguments.second_name)
    cuts = read_vias(arguments.lef, arguments.def_file)
    log(f"reading routing of {arguments.def_file}")
    routes = read_routes(arguments.def_file, cuts)
    metals = sorted({layer for lengths, _, _ in routes.values() for layer in lengths})
    vias = sorted({cut for _, counts, _ in routes.values() for cut in counts})
    common = [name for name in common if name in routes and sum(routes[name][0].values()) > 0]
    log(f"{len(common)} routed nets, layers {' '.join(metals)}, cuts {' '.join(vias)}")

    # Sum the routing per layer
    rows = []
    for layer in metals:
        length = sum(routes[name][0][layer] for name in common)
        rows.append((layer, f"{length:.1f}"))
    for cut in vias:
        rows.append((cut, sum(routes[name][1][cut] for name in common)))
    table("Routing in the DEF", ("layer", "um or cuts"), rows)

    columns = [f"{layer} um" for layer in metals] + [f"{cut} cuts" for cut in vias] + ["pins", "ports"]
    matrix = numpy.array([[routes[name][0][layer] for layer in metals] + [routes[name][1][cut] for cut in vias] +
                          [first[name].pins, first[name].ports] for name in common])
    rows = []
    fits = {}
    for label, getter in (("capacitance fF", lambda net: net.total), ("resistance ohm", lambda net: net.resistance)):
        for index, spef in enumerate((first, second)):
            values = numpy.array([getter(spef[name]) for name in common])
            solution, _, _, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
            fitted = matrix @ solution
            spread = numpy.sqrt(numpy.mean((values - fitted) ** 2))
            fits[(label, index)] = (solution, spread)
    # Give each term its share of the whole difference: the fitted difference times the term's total
    amounts = matrix.sum(axis=0)
    for column_index, column in enumerate(columns):
        cap_one = fits[("capacitance fF", 0)][0][column_index]
        cap_two = fits[("capacitance fF", 1)][0][column_index]
        res_one = fits[("resistance ohm", 0)][0][column_index]
        res_two = fits[("resistance ohm", 1)][0][column_index]
        rows.append((column, f"{cap_one:.4f}", f"{cap_two:.4f}", f"{cap_one - cap_two:+.4f}",
                     f"{(cap_one - cap_two) * amounts[column_index] * 1e-3:+.3f}",
                     f"{res_one:.2f}", f"{res_two:.2f}", f"{res_one - res_two:+.2f}",
                     f"{(res_one - res_two) * amounts[column_index] * 1e-6:+.4f}"))
    rows.append(("rms of fit", f"{fits[('capacitance fF', 0)][1]:.4f}", f"{fits[('capacitance fF', 1)][1]:.4f}", "",
                 "", f"{fits[('resistance ohm', 0)][1]:.2f}", f"{fits[('resistance ohm', 1)][1]:.2f}", "", ""))
    table("Least-squares fit per unit (capacitance in fF and resistance in ohm per um, cut or pin)",
          ("term", f"{names[0]} fF", f"{names[1]} fF", "difference", "share pF", f"{names[0]} ohm",
           f"{names[1]} ohm", "difference", "share Mohm"), rows)

    # Nets by the layer that holds most of their length
    groups = collections.defaultdict(list)
    for name in common:
        lengths = routes[name][0]
        groups[max(lengths, key=lengths.get)].append(name)
    rows = []
    for layer in metals:
        members = groups.get(layer, [])
        if not members:
            continue
        one = sum(first[name].total for name in members)
        two = sum(second[name].total for name in members)
        length = sum(sum(routes[name][0].values()) for name in members)
        rows.append((layer, len(members), f"{length / len(members):.2f}", f"{one / length:.4f}",
                     f"{two / length:.4f}", f"{percent(one, two):+.1f}%"))
    table("Nets by their main layer (fF per um of all their wire)",
          ("layer", "nets", "um a net", names[0], names[1], "difference"), rows)


# Print single nets side by side
def nets(arguments):
    first, second, common = pair(arguments.first, arguments.second, keep_resistors=True, subset=arguments.subset)
    names = (arguments.first_name, arguments.second_name)
    for name in arguments.nets:
        if name not in first or name not in second:
            raise CompareError(f"net {name} is not in both files")
        rows = []
        for label, spef in zip(names, (first, second)):
            net = spef[name]
            rows.append((label, f"{net.total:.4f}", f"{net.ground:.4f}", f"{net.pin_ground:.4f}",
                         f"{net.coupling:.4f}", f"{net.resistance:.2f}", len(net.resistors), net.pins + net.ports))
        table(f"Net {name}", ("extraction", "total fF", "grounded fF", "at pins fF", "coupling fF", "ohm",
                              "resistors", "pins"), rows)
        if arguments.resistors:
            for label, spef in zip(names, (first, second)):
                print(f"  {label}:")
                for node_one, node_two, value in spef[name].resistors:
                    print(f"    {node_one} {node_two} {value:.3f}")


# Split a path of the timer's full report (ps and fF) into stages: the launching register from its clock pin, then
# each cell from its input pin, with the wire delay that leads to that input
def path_stages(path):
    with open(path) as source:
        lines = source.read().splitlines()
    start = next((line.split()[1] for line in lines if line.startswith("Startpoint:")), None)
    if start is None:
        raise CompareError(f"{path}: no startpoint")
    pins = []
    figures = {}
    section = "launch"
    for line in lines:
        words = line.split()
        edge = next((index for index, word in enumerate(words) if word in ("^", "v")), None)
        text = line.strip()
        if edge is not None and len(words) > edge + 1:
            numbers = [float(word) for word in words[:edge]]
            if len(numbers) not in (3, 5):
                raise CompareError(f"{path}: cannot read '{text}'")
            pin = {"pin": words[edge + 1], "cell": words[edge + 2].strip("()") if len(words) > edge + 2 else "",
                   "slew": numbers[-3], "delay": numbers[-2], "time": numbers[-1],
                   "load": numbers[1] if len(numbers) == 5 else None, "section": section}
            pins.append(pin)
            if section == "launch" and pin["pin"].startswith(start + "/"):
                section = "data"
            continue
        if section == "capture" and text.endswith("edge)") and "edge" not in figures:
            figures["edge"] = float(words[1])
        for label, key in (("data arrival time", "arrival"), ("clock uncertainty", "uncertainty"),
                           ("clock reconvergence pessimism", "common path"), ("library setup time", "setup"),
                           ("data required time", "required")):
            if text.endswith(label) and key not in figures:
                figures[key] = float(words[0])
                if key == "arrival":
                    section = "capture"
        if text.endswith("(VIOLATED)") or text.endswith("(MET)"):
            figures["slack"] = float(words[0])
    launch = [pin for pin in pins if pin["section"] == "launch"]
    data = [pin for pin in pins if pin["section"] == "data"]
    capture = [pin for pin in pins if pin["section"] == "capture"]
    if not launch or not data or not capture or len(figures) != 7:
        raise CompareError(f"{path}: not a full path report with its clock paths")
    stages = []
    points = [launch[-1]] + data
    index = 0
    while index < len(points) - 1:
        into, out = points[index], points[index + 1]
        if out["load"] is None:
            raise CompareError(f"{path}: no output pin after {into['pin']}")
        stages.append({"instance": out["pin"].rsplit("/", 1)[0], "cell": out["cell"], "slew": into["slew"],
                       "load": out["load"], "cell_delay": out["delay"], "wire": into["delay"] if index else 0.0,
                       "pins": (into["pin"], out["pin"])})
        index += 2
        if index == len(points) - 1:
            last = points[index]
            stages.append({"instance": last["pin"].rsplit("/", 1)[0], "cell": last["cell"], "slew": last["slew"],
                           "load": None, "cell_delay": None, "wire": last["delay"], "pins": (last["pin"], None)})
    summary = {"launch clock": launch[-1]["time"], "capture clock": capture[-1]["time"] - figures.pop("edge")}
    summary.update(figures)
    return stages, summary


# Print a path's stages as two extractions time them
def stages(arguments):
    first, first_summary = path_stages(arguments.first)
    second, second_summary = path_stages(arguments.second)
    names = (arguments.first_name, arguments.second_name)
    if [stage["pins"] for stage in first] != [stage["pins"] for stage in second]:
        raise CompareError("the two paths do not run through the same pins")

    def number(value, digits=1):
        return "" if value is None else f"{value:.{digits}f}"

    rows = []
    for index, (one, two) in enumerate(zip(first, second)):
        rows.append((index, one["instance"], one["cell"].replace("_ASAP7_75t", ""),
                     number(one["slew"]), number(two["slew"]), number(one["load"], 2), number(two["load"], 2),
                     number(one["cell_delay"]), number(two["cell_delay"]), number(one["wire"]), number(two["wire"]),
                     number((one["cell_delay"] or 0) + one["wire"] - (two["cell_delay"] or 0) - two["wire"])))
    short = [name[:4] for name in names]
    table("Stages (ps and fF; input slew, load, cell delay and wire delay to the stage's input)",
          ("", "instance", "cell", f"slew {short[0]}", f"slew {short[1]}", f"load {short[0]}", f"load {short[1]}",
           f"cell {short[0]}", f"cell {short[1]}", f"wire {short[0]}", f"wire {short[1]}", "difference"), rows)

    rows = []
    totals = {}
    for index, stage_list in enumerate((first, second)):
        totals[("cells", index)] = sum(stage["cell_delay"] or 0 for stage in stage_list)
        totals[("wires", index)] = sum(stage["wire"] for stage in stage_list)
        totals[("load", index)] = sum(stage["load"] or 0 for stage in stage_list)
    for label, key in (("data path cells", "cells"), ("data path wires", "wires"), ("loads, fF", "load")):
        one, two = totals[(key, 0)], totals[(key, 1)]
        rows.append((label, f"{one:.1f}", f"{two:.1f}", f"{one - two:+.1f}"))
    for label in first_summary:
        one, two = first_summary[label], second_summary[label]
        rows.append((label, f"{one:.1f}", f"{two:.1f}", f"{one - two:+.1f}"))
    table("Totals (ps)", ("", names[0], names[1], "difference"), rows)


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files of one layout.")
    parser.add_argument("--first-name", default="flow")
    parser.add_argument("--second-name", default="signoff")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stages")
    command.add_argument("first", help="full path report on the first extraction")
    command.add_argument("second", help="full path report on the second extraction")
    for name in ("totals", "layers", "nets"):
        command = commands.add_parser(name)
        command.add_argument("first")
        command.add_argument("second")
        command.add_argument("--subset", action="store_true", help="compare the nets in both, however few")
        if name == "layers":
            command.add_argument("--def", dest="def_file", required=True)
            command.add_argument("--lef", required=True, help="technology LEF, for the vias")
        if name == "nets":
            command.add_argument("nets", nargs="+")
            command.add_argument("--resistors", action="store_true")
    arguments = parser.parse_args()
    try:
        {"totals": totals, "layers": layers, "nets": nets, "stages": stages}[arguments.command](arguments)
    except (CompareError, OSError, KeyError, ValueError) as error:
        log(f"FAIL {error}")
        return 1
    log("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
