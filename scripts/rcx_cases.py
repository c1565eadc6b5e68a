#!/usr/bin/env python3
# Extraction test layouts

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef_compare import CompareError, read_routes, read_spef, read_vias, write_table  # noqa: E402

# Routing layers of the kit's tech LEF: direction, width and pitch, and the track offset of the layout's own
# tracks modulo the pitch, in nm
LAYERS = {
    "M1": ("V", 18, 36, 9),
    "M2": ("H", 18, 36, 9),
    "M3": ("V", 18, 36, 9),
    "M4": ("H", 24, 48, 12),
    "M5": ("V", 24, 48, 12),
    "M6": ("H", 32, 64, 12),
    "M7": ("V", 32, 64, 16),
}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = {"M1": "VIA12", "M2": "VIA23", "M3": "VIA34", "M4": "VIA45", "M5": "VIA56", "M6": "VIA67"}
CELL = "INVx1_ASAP7_75t_R"
ROW_HEIGHT = 270
# Pin A of the inverter, where a router drops its via
CELL_PIN_A = (27, 135)
# Boxes are whole multiples of every pitch, of the row height and of the site width, so that a case keeps its
# place on the tracks and rows in any box
BOX = 34560
BOX_ORIGIN = 8640
# A move that keeps every layer on its tracks, and one that takes the case off them
ON_GRID_SHIFT = 1728
OFF_GRID_SHIFT = 17
LENGTHS_UM = (10, 20)
# Tracks inside the middle row for the wires over cells, each on its layer's tracks
ROW_TRACKS = {"M2": (45, 153), "M4": (156,), "M6": (140,)}


def log(text):
    print(f"rcx_cases: {text}", flush=True)


def track(layer, origin):
    return origin + LAYERS[layer][3]


class Layout:
    def __init__(self):
        self.nets = collections.OrderedDict()
        self.ports = []
        self.components = []
        self.rails = []
        self.slot = 0

    # Hand each case a box of its own, far enough apart that no two cases couple
    def box(self):
        x = (self.slot % 10) * BOX + BOX_ORIGIN
        y = (self.slot // 10) * BOX + BOX_ORIGIN
        self.slot += 1
        return x, y

    def net(self, name):
        return self.nets.setdefault(name, {"pins": [], "routes": []})

    def port(self, net, layer, x, y):
        half = LAYERS[layer][1] // 2
        name = f"{net}_p{len(self.net(net)['pins'])}"
        self.ports.append((name, net, layer, half, x, y))
        self.net(net)["pins"].append(f"( PIN {name} )")

    def wire(self, net, layer, x1, y1, x2, y2):
        self.net(net)["routes"].append(f"{layer} ( {x1} {y1} ) ( {x2} {y2} )")

    def via(self, net, layer, x, y):
        self.net(net)["routes"].append(f"{layer} ( {x} {y} ) {VIAS[layer]}")

    def cell(self, name, x, y, pin=None, net=None):
        self.components.append((name, x, y, CELL, "N"))
        if net:
            self.net(net)["pins"].append(f"( {name} {pin} )")

    # Copy the cells of a window of another layout, the window's lower left corner placed at x, y
    def copy_cells(self, cells, prefix, x, y, width, height):
        window_x, window_y = cells["origin"]
        for name, master, cell_x, cell_y, orient in cells["placed"]:
            if window_x <= cell_x < window_x + width and window_y <= cell_y < window_y + height:
                self.components.append((f"{prefix}_{len(self.components)}", x + cell_x - window_x,
                                        y + cell_y - window_y, master, orient))

    # Draw a straight wire along the layer's direction with a port at each end
    def line(self, net, layer, x, y, length):
        x2, y2 = (x + length, y) if LAYERS[layer][0] == "H" else (x, y + length)
        self.wire(net, layer, x, y, x2, y2)
        self.port(net, layer, x, y)
        self.port(net, layer, x2, y2)

    # Draw lines of another layer across a wire, on every second track, tied together 2 um to the side
    def comb(self, net, layer, x, y, length, direction):
        reach = 2000
        pitch = LAYERS[layer][2]
        start = track(layer, x if direction == "H" else y)
        teeth = range(start, start + length + 1, 2 * pitch)
        for place in teeth:
            if direction == "H":
                self.wire(net, layer, place, y - reach, place, y + reach)
            else:
                self.wire(net, layer, x - reach, place, x + reach, place)
        if direction == "H":
            self.wire(net, layer, teeth[0], y - reach, teeth[-1], y - reach)
            self.port(net, layer, teeth[0], y - reach)
        else:
            self.wire(net, layer, x - reach, teeth[0], x - reach, teeth[-1])
            self.port(net, layer, x - reach, teeth[0])

    def write(self, path, design):
        width = BOX * min(max(self.slot, 1), 10) + BOX_ORIGIN
        height = BOX * ((self.slot + 9) // 10) + BOX_ORIGIN
        with open(path, "w") as out:
            out.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {design} ;\n")
            out.write(f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {width} {height} ) ;\n")
            for layer in ORDER:
                _, _, pitch, offset = LAYERS[layer]
                for axis, size in (("X", width), ("Y", height)):
                    out.write(f"TRACKS {axis} {offset} DO {(size - offset) // pitch + 1} STEP {pitch} LAYER {layer} ;\n")
            out.write(f"COMPONENTS {len(self.components)} ;\n")
            for name, x, y, master, orient in self.components:
                out.write(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
            out.write("END COMPONENTS\n")
            out.write(f"PINS {len(self.ports)} ;\n")
            for name, net, layer, half, x, y in self.ports:
                out.write(f"    - {name} + NET {net} + DIRECTION INPUT + USE SIGNAL\n"
                          f"      + PORT + LAYER {layer} ( -{half} -{half} ) ( {half} {half} ) + PLACED ( {x} {y} ) N ;\n")
            out.write("END PINS\n")
            if self.rails:
                out.write("SPECIALNETS 1 ;\n    - VSS ( * VSS ) + USE GROUND\n")
                out.write("\n".join(f"      {'+ ROUTED' if index == 0 else 'NEW'} {rail}"
                                    for index, rail in enumerate(self.rails)) + " ;\nEND SPECIALNETS\n")
            out.write(f"NETS {len(self.nets)} ;\n")
            for net, parts in self.nets.items():
                out.write(f"    - {net} {' '.join(parts['pins'])} + USE SIGNAL\n")
                for index, route in enumerate(parts["routes"]):
                    out.write(f"      {'+ ROUTED' if index == 0 else 'NEW'} {route}\n")
                out.write("    ;\n")
            out.write("END NETS\nEND DESIGN\n")


def build(cells=None):
    layout = Layout()
    for layer in ORDER[1:]:
        direction, _, pitch, _ = LAYERS[layer]
        below = ORDER[ORDER.index(layer) - 1]
        above = ORDER[ORDER.index(layer) + 1] if layer != ORDER[-1] else None

        def place(shift=0):
            x, y = layout.box()
            x, y = x + shift, y + shift
            return (x, track(layer, y)) if direction == "H" else (track(layer, x), y)

        def across(x, y, offset):
            return (x, y + offset) if direction == "H" else (x + offset, y)

        for length_um in LENGTHS_UM:
            length = length_um * 1000

            # Add the wire alone
            layout.line(f"{layer}_alone_{length_um}", layer, *place(), length)

            # Add a wire between two neighbours at one, two and three times the layer's pitch
            for spacing, case in ((1, "row"), (2, "gap"), (3, "far")):
                x, y = place()
                for offset, side in ((-spacing * pitch, "a"), (0, "mid"), (spacing * pitch, "b")):
                    layout.line(f"{layer}_{case}_{length_um}_{side}", layer, *across(x, y, offset), length)

            # Add a wire over and under a comb of crossing lines, on the tracks, moved along them, and off them
            for side, other in (("over", below), ("under", above)):
                if other is None:
                    continue
                for suffix, shift in (("", 0), ("_moved", ON_GRID_SHIFT), ("_offgrid", OFF_GRID_SHIFT)):
                    x, y = place(shift)
                    name = f"{layer}_{side}{suffix}_{length_um}"
                    layout.line(name, layer, x, y, length)
                    layout.comb(f"{name}_comb", other, x, y, length, direction)

            # Add a wire between neighbours and combs on both sides, as in dense routing
            if above:
                x, y = place()
                for offset, side in ((-pitch, "a"), (0, "mid"), (pitch, "b")):
                    layout.line(f"{layer}_dense_{length_um}_{side}", layer, *across(x, y, offset), length)
                layout.comb(f"{layer}_dense_{length_um}_below", below, x, y, length, direction)
                layout.comb(f"{layer}_dense_{length_um}_above", above, x, y, length, direction)

    # Add a via between two ports, and a chain of ten vias along a wire
    for layer in VIAS:
        upper = ORDER[ORDER.index(layer) + 1]
        x, y = layout.box()
        net = f"via_{layer}_{upper}_single"
        layout.port(net, layer, x, y)
        layout.via(net, layer, x, y)
        layout.port(net, upper, x, y)
        x, y = layout.box()
        net = f"via_{layer}_{upper}_chain"
        step = 1008
        layout.port(net, layer, x, y)
        for index in range(11):
            current = layer if index % 2 == 0 else upper
            layout.wire(net, current, x + index * step, y, x + (index + 1) * step, y)
            if index < 10:
                layout.via(net, layer, x + (index + 1) * step, y)
        layout.port(net, layer, x + 11 * step, y)

    # Add a stack of vias from M2 to M6 between two ports
    x, y = layout.box()
    net = "via_M2_M6_stack"
    layout.port(net, "M2", x, y)
    for layer in ("M2", "M3", "M4", "M5"):
        layout.via(net, layer, x, y)
    layout.port(net, "M6", x, y)

    # Add an M2 wire that starts on an inverter's input pin, the same wire from a bare via, and the wire alone
    for case, with_cell in (("pin_cell", True), ("pin_bare", False)):
        x, y = layout.box()
        net = f"{case}_M2_5"
        pin_x, pin_y = x + CELL_PIN_A[0], y + CELL_PIN_A[1]
        if with_cell:
            layout.cell(f"{case}_inv", x, y, "A", net)
        layout.via(net, "M1", pin_x, pin_y)
        layout.wire(net, "M2", pin_x, pin_y, pin_x + 5000, pin_y)
        layout.port(net, "M2", pin_x + 5000, pin_y)
    x, y = layout.box()
    layout.line("pin_none_M2_5", "M2", x + CELL_PIN_A[0], y + CELL_PIN_A[1], 5000)

    # Add wires over a window of the real layout's cells, with and without the row rails on M1 and M2
    if cells:
        for layer in ORDER[1:6]:
            direction = LAYERS[layer][0]
            for length_um in LENGTHS_UM:
                length = length_um * 1000
                for context in ("cells", "cellsrails", "rails"):
                    for offset in ROW_TRACKS.get(layer, (0,)):
                        x, y = layout.box()
                        suffix = f"_{offset}" if len(ROW_TRACKS.get(layer, ())) > 1 else ""
                        name = f"{layer}_{context}{suffix}_{length_um}"
                        across_window = 10 * ROW_HEIGHT if direction == "H" else 3024
                        along_window = max(LENGTHS_UM) * 1000 + 2160
                        if direction == "H":
                            left, bottom, width, height = x - 1080, y - 5 * ROW_HEIGHT, along_window, across_window
                        else:
                            left, bottom, width, height = x - 1512, y - 1080, across_window, along_window
                        if context != "rails":
                            layout.copy_cells(cells, name, left, bottom, width, height)
                        if context != "cells":
                            for row in range(height // ROW_HEIGHT + 1):
                                for rail_layer in ("M1", "M2"):
                                    layout.rails.append(f"{rail_layer} 18 + SHAPE FOLLOWPIN ( {left} "
                                                        f"{bottom + row * ROW_HEIGHT} ) ( {left + width} "
                                                        f"{bottom + row * ROW_HEIGHT} )")
                        if direction == "H":
                            layout.line(name, layer, x, y + offset, length)
                        else:
                            layout.line(name, layer, track(layer, x), y, length)
    return layout


# Read the placed cells of a layout, with the lower left corner of the window to copy
def read_cells(def_path, origin):
    placed = []
    in_components = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    placed.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
    if not placed:
        raise CompareError(f"{def_path}: no placed cells")
    return {"origin": origin, "placed": placed}


def write(arguments):
    cells = read_cells(arguments.cells_from, tuple(arguments.window)) if arguments.cells_from else None
    layout = build(cells)
    layout.write(arguments.def_file, "rcx_cases")
    log(f"wrote {arguments.def_file}: {len(layout.nets)} nets, {len(layout.ports)} ports, "
        f"{len(layout.components)} cells")
    return 0


# Copy a DEF without the power grid's shapes, or with only one net in every so many
def variant(arguments):
    kept = dropped = 0
    section = None
    statement = []
    with open(arguments.source) as source, open(arguments.def_file, "w") as out:
        for line in source:
            if line.startswith(("SPECIALNETS", "NETS")):
                section = line.split()[0]
                out.write(line)
                continue
            if line.startswith(("END SPECIALNETS", "END NETS")):
                section = None
            if section is None:
                out.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "SPECIALNETS" and arguments.no_power_routing:
                head = text.split("+ ROUTED")[0].rstrip()
                out.write(head + " ;\n")
            elif section == "NETS" and arguments.every > 1:
                if (kept + dropped) % arguments.every == arguments.offset:
                    out.write(text)
                    kept += 1
                else:
                    dropped += 1
            else:
                out.write(text)
    log(f"wrote {arguments.def_file}: {kept} nets kept, {dropped} dropped")
    return 0


# Copy cell LEFs without their obstructions
def hollow(arguments):
    os.makedirs(arguments.out_dir, exist_ok=True)
    for path in arguments.lefs:
        dropped = 0
        lines = []
        in_obstruction = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["OBS"]:
                    in_obstruction = True
                elif in_obstruction and words == ["END"]:
                    in_obstruction = False
                elif in_obstruction:
                    dropped += words[:1] == ["RECT"]
                else:
                    lines.append(line)
        if in_obstruction:
            raise CompareError(f"{path}: an obstruction has no END")
        target = os.path.join(arguments.out_dir, os.path.basename(path))
        with open(target, "w") as out:
            out.writelines(lines)
        log(f"wrote {target}: {dropped} rects dropped")
    return 0


# Join the extractions of a layout's sparse copies into one table, each net taken from the copy that routes it
def merge(arguments):
    if len(arguments.defs) != len(arguments.spefs):
        raise CompareError("give one SPEF for each DEF")
    cuts = None
    merged = {}
    for def_path, spef_path in zip(arguments.defs, arguments.spefs):
        cuts = cuts or read_vias(arguments.lef, def_path)
        routed = {name for name, (lengths, vias, _) in read_routes(def_path, cuts).items() if lengths or vias}
        nets = read_spef(spef_path)
        missing = routed - set(nets)
        if missing:
            raise CompareError(f"{spef_path}: {len(missing)} routed nets missing, such as {sorted(missing)[0]}")
        for name in routed:
            if name in merged:
                raise CompareError(f"net {name} is routed in two copies")
            merged[name] = nets[name]
        log(f"{spef_path}: {len(routed)} nets")
    write_table(arguments.table, merged)
    log(f"wrote {arguments.table}: {len(merged)} nets")
    return 0


def per_um(spef, name, getter):
    short = spef.get(f"{name}_10")
    long = spef.get(f"{name}_20")
    if short is None or long is None:
        raise CompareError(f"case {name} is missing from an extraction")
    return (getter(long) - getter(short)) / 10.0


def report(arguments):
    names = (arguments.first_name, arguments.second_name)
    spefs = []
    for path in (arguments.first, arguments.second):
        log(f"reading {path}")
        spefs.append(read_spef(path))
    missing = sorted(set(spefs[0]) ^ set(spefs[1]))
    if missing:
        raise CompareError(f"nets in one extraction only: {' '.join(missing[:10])}")

    def row(label, values, digits):
        one, two = values
        difference = 100.0 * (one - two) / two if two else float("nan")
        return (label, f"{one:.{digits}f}", f"{two:.{digits}f}", f"{difference:+.1f}%")

    def show(title, header, rows):
        print(f"\n{title}")
        widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
        for line in [header] + rows:
            print("  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)))

    header = ("case", names[0], names[1], "difference")

    # Per um: capacitance of every case, and the middle wire's coupling and grounded parts
    rows = []
    for layer in ORDER[1:]:
        for case in ("alone", "row", "gap", "far", "over", "over_moved", "over_offgrid", "under", "under_moved",
                     "under_offgrid", "dense"):
            name = f"{layer}_{case}"
            if case in ("row", "gap", "far", "dense"):
                if f"{name}_10_mid" not in spefs[0]:
                    continue
                values = [(spef[f"{name}_20_mid"].total - spef[f"{name}_10_mid"].total) / 10.0 for spef in spefs]
            elif f"{name}_10" not in spefs[0]:
                continue
            else:
                values = [per_um(spef, name, lambda net: net.total) for spef in spefs]
            rows.append(row(f"{layer} {case}", values, 4))
    show("Capacitance per um of wire (fF), from the 20 um and 10 um cases", header, rows)

    rows = []
    for layer in ORDER[1:]:
        for case in ("row", "gap", "dense"):
            if f"{layer}_{case}_10_mid" not in spefs[0]:
                continue
            for part, getter in (("grounded", lambda net: net.ground), ("coupling", lambda net: net.coupling)):
                values = [(getter(spef[f"{layer}_{case}_20_mid"]) - getter(spef[f"{layer}_{case}_10_mid"])) / 10.0
                          for spef in spefs]
                rows.append(row(f"{layer} {case} {part}", values, 4))
    show("Middle wire of three, grounded and coupling parts per um (fF)", header, rows)

    rows = []
    wire_ohms = {}
    for layer in ORDER[1:]:
        values = [per_um(spef, f"{layer}_alone", lambda net: net.resistance) for spef in spefs]
        wire_ohms[layer] = values
        rows.append(row(f"{layer}", values, 3))
    show("Resistance per um of wire (ohm)", header, rows)

    # Vias: the single via is the whole net, and the chain's share is what is left after its wire
    rows = []
    for layer, upper in zip(ORDER[:-1], ORDER[1:]):
        single = f"via_{layer}_{upper}_single"
        chain = f"via_{layer}_{upper}_chain"
        rows.append(row(f"{single} ohm", [spef[single].resistance for spef in spefs], 2))
        if layer in wire_ohms:
            shares = []
            for index, spef in enumerate(spefs):
                wire = 1.008 * (6 * wire_ohms[layer][index] + 5 * wire_ohms[upper][index])
                shares.append((spef[chain].resistance - wire) / 10.0)
            rows.append(row(f"{chain} ohm a via", shares, 2))
        rows.append(row(f"{chain} fF", [spef[chain].total for spef in spefs], 4))
    for name in ("via_M2_M6_stack",):
        rows.append(row(f"{name} ohm", [spef[name].resistance for spef in spefs], 2))
    show("Vias", header, rows)

    # Pins and cells: whole nets
    rows = []
    for name in sorted(net for net in spefs[0] if net.startswith("pin_")):
        rows.append(row(f"{name} fF", [spef[name].total for spef in spefs], 4))
    show("Cell pins (whole net, fF)", header, rows)

    rows = []
    contexts = sorted({re.sub(r"_(10|20)$", "", net) for net in spefs[0]
                       if re.match(r"M\d_(cells|cellsrails|rails)(_\d+)?_(10|20)$", net)})
    for name in contexts:
        rows.append(row(name, [per_um(spef, name, lambda net: net.total) for spef in spefs], 4))
    show("Wires over the real layout's cells and rails, per um (fF)", header, rows)
    log("done")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write extraction test layouts and compare their extractions.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("def_file")
    command.add_argument("--cells-from", help="layout whose cells the wires run over")
    command.add_argument("--window", type=int, nargs=2, default=(20520, 20520),
                         help="lower left corner of the copied cells, in DEF units on a row boundary")
    command = commands.add_parser("variant")
    command.add_argument("source")
    command.add_argument("def_file")
    command.add_argument("--no-power-routing", action="store_true")
    command.add_argument("--every", type=int, default=1, help="keep one net in this many")
    command.add_argument("--offset", type=int, default=0, help="which one of them, from 0")
    command = commands.add_parser("hollow")
    command.add_argument("out_dir")
    command.add_argument("lefs", nargs="+")
    command = commands.add_parser("merge")
    command.add_argument("table")
    command.add_argument("--defs", nargs="+", required=True)
    command.add_argument("--spefs", nargs="+", required=True)
    command.add_argument("--lef", required=True, help="technology LEF, for the vias")
    command = commands.add_parser("report")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("--first-name", default="flow")
    command.add_argument("--second-name", default="signoff")
    arguments = parser.parse_args()
    try:
        return {"write": write, "variant": variant, "hollow": hollow, "merge": merge, "report": report}[arguments.command](arguments)
    except (CompareError, OSError) as error:
        log(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
