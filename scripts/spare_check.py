#!/usr/bin/env python3
# Spare cells of a final layout

import argparse
import math
import os
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def log(text):
    print(f"spare_check: {text}", flush=True)


class CheckError(Exception):
    pass


# Read cell sizes, classes and pin directions
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as source:
            for line in source:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = {"class": None, "size": None, "pins": {}}
                    masters[fields[1]] = master
                elif fields[0] == "SITE" and master is None and len(fields) == 2:
                    site = fields[1]
                elif fields[0] == "SIZE" and site is not None and master is None:
                    sites[site] = (float(fields[1]), float(fields[3]))
                    site = None
                elif master is None:
                    continue
                elif fields[0] == "CLASS" and pin is None and master["class"] is None:
                    master["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif fields[0] == "SIZE" and pin is None:
                    master["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    master["pins"][fields[1]] = pin
                elif fields[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = fields[1]
                elif fields[0] == "USE" and pin is not None:
                    pin["use"] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and pin is not None and fields[1] in master["pins"]:
                    pin = None
    return masters, sites


# Read rows, components, placement blockages, ports and the spares' nets
def read_def(path):
    layout = {"units": None, "rows": [], "components": {}, "blockages": [], "ports": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("ROW "):
                    fields = text.split()
                    if fields[6] != "DO" or fields[8] != "BY" or fields[9] != "1":
                        raise CheckError(f"cannot read row: {text}")
                    layout["rows"].append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]),
                                           int(fields[11])))
                elif text.startswith(("COMPONENTS ", "BLOCKAGES ", "PINS ", "NETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if text.startswith("- "):
                statement = [text]
            else:
                statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(whole, layout)
            elif section == "BLOCKAGES":
                read_blockage(whole, layout)
            elif section == "PINS":
                fields = whole.split()
                direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else None
                layout["ports"][fields[1]] = direction
            elif section == "NETS" and "spare_" in whole.split(" + ")[0]:
                fields = whole.split()
                layout["nets"][fields[1]] = CONNECTION.findall(whole.split(" + ")[0])
    if layout["units"] is None or not layout["rows"] or not layout["components"]:
        raise CheckError(f"{path} has no units, rows or components")
    return layout


def read_component(text, layout):
    fields = text.replace("(", " ( ").replace(")", " ) ").split()
    name, master = fields[1], fields[2]
    component = {"master": master, "status": None, "location": None, "halo": (0, 0, 0, 0)}
    for index, field in enumerate(fields):
        if field in ("PLACED", "FIXED", "COVER") and fields[index - 1] == "+":
            component["status"] = field
            component["location"] = (int(fields[index + 2]), int(fields[index + 3]))
            component["orient"] = fields[index + 5]
        elif field == "UNPLACED" and fields[index - 1] == "+":
            component["status"] = field
        elif field == "HALO" and fields[index - 1] == "+":
            values = [value for value in fields[index + 1:index + 6] if value != "SOFT"][:4]
            component["halo"] = tuple(int(value) for value in values)
    layout["components"][name] = component


def read_blockage(text, layout):
    fields = text.replace("(", " ( ").replace(")", " ) ").split()
    if fields[1] != "PLACEMENT":
        return
    numbers = [int(field) for field in fields if re.fullmatch(r"-?\d+", field)]
    for index in range(0, len(numbers) - 3, 4):
        xlo, ylo, xhi, yhi = numbers[index:index + 4]
        layout["blockages"].append(("placement blockage", min(xlo, xhi), min(ylo, yhi), max(xlo, xhi), max(ylo, yhi)))


def read_mix(text):
    mix = {}
    for item in text.split():
        match = re.fullmatch(r"([a-z0-9]+)=(\w+):(\d+)", item)
        if not match:
            raise CheckError(f"cannot read mix item {item}")
        mix[match.group(1)] = (match.group(2), int(match.group(3)))
    if "tie" not in mix:
        raise CheckError("the mix names no tie cell")
    return mix


# Read the change's list of used spare pins
def read_used(path):
    used = {}
    if path is None:
        return used
    if not os.path.isfile(path):
        raise CheckError(f"no list of used spares {path}")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3:
                raise CheckError(f"cannot read line {number} of {path}: {text}")
            name, pin, net = fields
            pins = used.setdefault(name, {})
            if pin in pins:
                raise CheckError(f"line {number} of {path} lists {name}/{pin} a second time")
            pins[pin] = net
    return used


# Compare net names whether or not their brackets are escaped
def same_net(net, other):
    return net is not None and other is not None and net.replace("\\", "") == other.replace("\\", "")


def box_of(component, masters, units):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no size for {component['master']}")
    width, height = (round(size * units) for size in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="Check a layout's spare cells against the plan.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="kind=MASTER:COUNT for each kind of a cluster")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--distance", type=float, required=True, help="um from any row point to a cluster")
    parser.add_argument("--max-spread", type=float, required=True, help="um from a cluster's centre to its cells")
    parser.add_argument("--step", type=float, default=0.5, help="um between row samples")
    parser.add_argument("--used", help="list of used spare pins, one 'INSTANCE PIN NET' a line")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        mix = read_mix(arguments.mix)
        log(f"reading {len(arguments.lef)} LEF files")
        masters, sites = read_lef(arguments.lef)
        log(f"reading {arguments.def_path}")
        layout = read_def(arguments.def_path)
        used = read_used(arguments.used)
        if arguments.used is None:
            log("no list of used spares, so every spare is taken as free")
        else:
            log(f"{arguments.used} names {sum(len(pins) for pins in used.values())} pins of {len(used)} spares")
        failures = check(arguments, mix, masters, sites, layout, used)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        log(f"FAIL {level}: could not finish: {error}")
        return 1

    for failure in failures[:40]:
        log(f"  {failure}")
    if len(failures) > 40:
        log(f"  and {len(failures) - 40} more")
    if failures:
        log(f"FAIL {level}: {len(failures)} finding{'s' if len(failures) != 1 else ''}")
        return 1
    log(f"PASS {level}")
    return 0


def signal_pins(master):
    return {pin: data["direction"] for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")}


def spare_order(name):
    match = SPARE.match(name)
    return int(match.group(1)), match.group(2), int(match.group(3))


# Count the loads of a net other than its driver
# An input port drives the net, so it is no load.
def loads_on(net, driver, layout, masters):
    loads = 0
    for component, pin in layout["nets"][net]:
        if (component, pin) == driver:
            continue
        if component == "PIN":
            if layout["ports"].get(pin) != "INPUT":
                loads += 1
            continue
        instance = layout["components"].get(component)
        if instance is None:
            raise CheckError(f"net {net} reaches {component}, which is no component")
        if masters[instance["master"]]["pins"].get(pin, {}).get("direction") != "OUTPUT":
            loads += 1
    return loads


# Hold a used spare to its lines in the list
def check_used(name, pins, listed, tie_net, pins_on, layout, masters, failures):
    notes = []
    for pin, direction in sorted(pins.items()):
        net = pins_on.get((name, pin))
        wanted = listed.get(pin)
        if wanted is not None and not same_net(net, wanted):
            failures.append(f"{name}/{pin} is on {net or 'no net'}, the list has {wanted}")
        if direction == "INPUT":
            if wanted is not None:
                notes.append(f"{pin} on {net or 'no net'} (listed)")
            elif net == tie_net:
                notes.append(f"{pin} on the tie net")
            else:
                failures.append(f"{name}/{pin} is on {net or 'no net'}, "
                                f"neither in the list nor on the tie net {tie_net}")
        elif direction == "OUTPUT":
            if net is None:
                failures.append(f"{name} is used, but its output {pin} is left open")
                notes.append(f"{pin} open")
                continue
            if wanted is None:
                failures.append(f"{name}/{pin} drives {net}, which the list does not name")
            loads = loads_on(net, (name, pin), layout, masters)
            if loads == 0:
                failures.append(f"{name}/{pin} drives {net}, which has no load")
            notes.append(f"{pin} drives {net} ({loads} load{'s' if loads != 1 else ''})")
    return notes


def check(arguments, mix, masters, sites, layout, used):
    units = layout["units"]
    failures = []
    components = layout["components"]

    # Count the standard cells
    cells = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"component {name} has master {component['master']}, which no LEF holds")
        kind = (master["class"] or "").split()
        if kind[:1] == ["CORE"] and kind[1:] not in (["SPACER"], ["WELLTAP"]) and not name.startswith("spare_"):
            cells += 1

    # Gather the spares by cluster
    clusters = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            failures.append(f"{name} does not follow spare_CLUSTER_KIND_N")
            continue
        cluster, kind, number = int(match.group(1)), match.group(2), int(match.group(3))
        clusters.setdefault(cluster, {}).setdefault(kind, []).append((number, name, component))
    spares = sum(len(items) for kinds in clusters.values() for items in kinds.values())
    per_cluster = sum(count for _, count in mix.values())
    log(f"{arguments.level}: {spares} spares in {len(clusters)} clusters, {100.0 * spares / max(cells, 1):.2f}% of "
        f"{cells} other standard cells")

    # Check the count and mix
    # Used spares stay in the mix, the spread and the reach, because a metal-only change leaves every cell in place.
    if len(clusters) != arguments.clusters:
        failures.append(f"{len(clusters)} clusters, the plan has {arguments.clusters}")
    if sorted(clusters) != list(range(len(clusters))):
        failures.append("cluster numbers do not run from 0 without a gap")
    for cluster in sorted(clusters):
        kinds = clusters[cluster]
        for kind in sorted(set(kinds) | set(mix)):
            items = kinds.get(kind, [])
            if kind not in mix:
                failures.append(f"cluster {cluster} has kind {kind}, which the plan does not")
                continue
            master, count = mix[kind]
            if sorted(number for number, _, _ in items) != list(range(count)):
                failures.append(f"cluster {cluster} has {len(items)} of {kind}, the plan {count}")
            for _, name, component in items:
                if component["master"] != master:
                    failures.append(f"{name} is a {component['master']}, the plan a {master}")
    log(f"{arguments.level}: plan of {arguments.clusters} clusters of {per_cluster} cells, "
        f"{arguments.clusters * per_cluster} spares")

    # Take the rows as the standard-cell area
    row_height = None
    rows = []
    for site, x, y, count, step in layout["rows"]:
        if site not in sites:
            raise CheckError(f"no size for site {site}")
        row_height = round(sites[site][1] * units)
        rows.append((x, y, x + count * step, y + row_height))

    # Check where each spare stands
    keepouts = list(layout["blockages"])
    for name, component in components.items():
        if masters[component["master"]]["class"] == "BLOCK" and component["location"] is not None:
            xlo, ylo, xhi, yhi = box_of(component, masters, units)
            left, bottom, right, top = component["halo"]
            keepouts.append((name, xlo - left, ylo - bottom, xhi + right, yhi + top))
    centres = {}
    spread = {}
    for cluster in sorted(clusters):
        points = []
        for items in clusters[cluster].values():
            for _, name, component in items:
                if component["status"] not in ("PLACED", "FIXED"):
                    failures.append(f"{name} is not placed")
                    continue
                xlo, ylo, xhi, yhi = box_of(component, masters, units)
                if not any(row[0] <= xlo and xhi <= row[2] and row[1] == ylo and yhi <= row[3] for row in rows):
                    failures.append(f"{name} at ({xlo / units:.3f}, {ylo / units:.3f}) stands in no row")
                for keepout, kxlo, kylo, kxhi, kyhi in keepouts:
                    if xlo < kxhi and xhi > kxlo and ylo < kyhi and yhi > kylo:
                        failures.append(f"{name} stands under {keepout}")
                points.append(((xlo + xhi) / 2.0, (ylo + yhi) / 2.0))
        if not points:
            continue
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centres[cluster] = centre
        spread[cluster] = max(math.hypot(x - centre[0], y - centre[1]) for x, y in points) / units
    widest = max(spread, key=spread.get) if spread else None
    if widest is not None:
        log(f"{arguments.level}: widest spread {spread[widest]:.2f} um (cluster {widest}), "
            f"limit {arguments.max_spread} um")
    for cluster, value in sorted(spread.items()):
        if value > arguments.max_spread:
            failures.append(f"cluster {cluster} spreads {value:.2f} um from its centre, over {arguments.max_spread} um")

    # Map the spares' pins to their nets
    pins_on = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            pins_on[(component, pin)] = net

    # Check the names in the list
    kind_of = {name: kind for kinds in clusters.values() for kind, items in kinds.items() for _, name, _ in items}
    listed = {}
    for name, pins in sorted(used.items()):
        if name not in components:
            failures.append(f"the list names {name}, which the layout does not hold")
        elif name not in kind_of:
            failures.append(f"the list names {name}, which is not a spare")
        elif kind_of[name] == "tie":
            failures.append(f"the list names {name}, which ties its cluster's inputs")
        else:
            master = components[name]["master"]
            for pin in sorted(set(pins) - set(signal_pins(masters[master]))):
                failures.append(f"the list names {name}/{pin}, which a {master} does not have")
            listed[name] = pins

    # Check the ties, the open outputs and the used spares
    usage = {}
    for cluster in sorted(clusters):
        tie_name = f"spare_{cluster}_tie_0"
        tie = components.get(tie_name)
        tie_net = None
        if tie is not None:
            outputs = [pin for pin, data in masters[tie["master"]]["pins"].items() if data["direction"] == "OUTPUT"]
            tie_net = pins_on.get((tie_name, outputs[0])) if outputs else None
        if tie_net is None:
            failures.append(f"cluster {cluster} has no tie net")
            continue
        for component, _ in layout["nets"][tie_net]:
            if not component.startswith(f"spare_{cluster}_"):
                failures.append(f"tie net {tie_net} of cluster {cluster} reaches {component}")
        for kind, items in clusters[cluster].items():
            if kind == "tie":
                continue
            for _, name, component in items:
                pins = signal_pins(masters[component["master"]])
                if name in listed:
                    usage[name] = check_used(name, pins, listed[name], tie_net, pins_on, layout, masters, failures)
                    continue
                connected = []
                for pin, direction in pins.items():
                    net = pins_on.get((name, pin))
                    if direction == "INPUT" and net is None:
                        failures.append(f"{name}/{pin} is on no net, not on the tie net {tie_net}")
                    elif direction == "INPUT" and net != tie_net or direction == "OUTPUT" and net is not None:
                        connected.append(f"{pin} on {net}")
                if connected:
                    failures.append(f"{name} is used in the layout ({', '.join(connected)}), "
                                    f"but the list does not name it")
                    usage[name] = connected + ["not in the list"]

    # List the free and used spares by kind
    log(f"{arguments.level}: spares by kind, free and used, without the tie cells")
    for kind, (master, _) in mix.items():
        if kind == "tie":
            continue
        names = [name for name in kind_of if kind_of[name] == kind]
        taken = sum(1 for name in names if name in usage)
        log(f"{arguments.level}:   {kind:<6} {master:<22} {len(names) - taken:>4} free {taken:>3} used")
    for name in sorted(usage, key=spare_order):
        log(f"{arguments.level}: used {name}: {', '.join(usage[name])}")

    # Sample the rows and measure the reach
    step = round(arguments.step * units)
    samples = []
    for xlo, ylo, xhi, yhi in rows:
        xs = numpy.append(numpy.arange(xlo, xhi, step), xhi)
        for y in (ylo, yhi):
            samples.append(numpy.column_stack((xs, numpy.full(len(xs), y))))
    samples = numpy.concatenate(samples).astype(float)
    log(f"{arguments.level}: {len(samples)} row points from {len(rows)} rows, every {arguments.step} um")
    if not centres:
        failures.append("no cluster to measure the reach from")
        return failures
    centre_array = numpy.array([centres[cluster] for cluster in sorted(centres)])
    nearest = numpy.empty(len(samples))
    for start in range(0, len(samples), 20000):
        chunk = samples[start:start + 20000]
        distances = numpy.hypot(chunk[:, None, 0] - centre_array[None, :, 0], chunk[:, None, 1] - centre_array[None, :, 1])
        nearest[start:start + 20000] = distances.min(axis=1)
    worst = int(numpy.argmax(nearest))
    worst_distance = nearest[worst] / units
    worst_x, worst_y = samples[worst] / units
    log(f"{arguments.level}: farthest row point ({worst_x:.3f}, {worst_y:.3f}) lies {worst_distance:.2f} um "
        f"from a cluster, limit {arguments.distance} um")
    if worst_distance > arguments.distance:
        far = int(numpy.count_nonzero(nearest > arguments.distance * units))
        failures.append(f"{far} row points lie farther than {arguments.distance} um from every cluster, the farthest "
                        f"({worst_x:.3f}, {worst_y:.3f}) {worst_distance:.2f} um")
    return failures


if __name__ == "__main__":
    sys.exit(main())
