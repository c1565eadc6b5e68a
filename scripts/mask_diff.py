#!/usr/bin/env python3
# Mask layers that differ between two layouts

import argparse
import bisect
import collections
import re
import sys
import time

LAYERS = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
          "M8", "V8", "M9", "V9", "Pad"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
GROUPS = ["signal", "supply", "pins", "fill"]
QUOTED = re.compile(r'"[^"]*"|[^\s"]+')
NUMBER = re.compile(r"-?\d+$")

# Sections that hold no mask geometry
SKIPPED = {"PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES"}
SECTION_ENDS = {"DESIGN", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS",
                "STYLES", "SLOTS", "COMPONENTMASKSHIFT"} | SKIPPED
HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY", "ROW",
           "TRACKS", "GCELLGRID"}

# Net and pin options that draw nothing, with the number of values each takes
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ESTCAP": 1, "PATTERN": 1, "ORIGINAL": 1, "XTALK": 1,
               "FREQUENCY": 1, "SHIELDNET": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "PROPERTY": 2}
PIN_OPTIONS = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
               "GROUNDSENSITIVITY": 1, "ANTENNAMODEL": 1, "ANTENNAPINPARTIALMETALAREA": 1,
               "ANTENNAPINPARTIALMETALSIDEAREA": 1, "ANTENNAPINPARTIALCUTAREA": 1, "ANTENNAPINDIFFAREA": 1,
               "ANTENNAPINGATEAREA": 1, "ANTENNAPINMAXAREACAR": 1, "ANTENNAPINMAXSIDEAREACAR": 1,
               "ANTENNAPINMAXCUTCAR": 1}
COMPONENT_OPTIONS = {"EEQMASTER": 1, "SOURCE": 1, "WEIGHT": 1, "REGION": 1, "PROPERTY": 2}


def log(text):
    print(f"mask_diff: {text}", flush=True)


class ReadError(Exception):
    def __init__(self, text, index=None):
        super().__init__(text)
        self.index = index


# Split a file into statements, each with the line of every token
def statements(path):
    tokens = []
    starts = []
    numbers = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if '"' in line or "#" in line:
                fields = QUOTED.findall(line)
                for index, field in enumerate(fields):
                    if field.startswith("#"):
                        del fields[index:]
                        break
            else:
                fields = line.split()
            if not fields:
                continue
            if fields[-1].endswith(";") and fields[-1] != ";":
                fields[-1:] = [fields[-1][:-1], ";"]
            starts.append(len(tokens))
            numbers.append(number)
            tokens.extend(fields)
            if ";" not in fields and fields[0] != "END":
                continue
            while tokens:
                if tokens[0] == "END" and len(tokens) >= 2 and tokens[1] in SECTION_ENDS:
                    end = 2
                elif ";" in tokens:
                    end = tokens.index(";") + 1
                else:
                    break
                yield tokens[:end], starts, numbers
                tokens = tokens[end:]
                starts = [0] if tokens else []
                numbers = numbers[-1:] if tokens else []
    if tokens:
        raise ReadError(f"{path} ends inside a statement at line {numbers[0]}: {' '.join(tokens[:8])}")


# Read the tech vias and the masters of cells, macros and partitions
def read_lef(paths):
    vias = {}
    masters = {}
    for path in paths:
        log(f"reading {path}")
        block = None
        name = None
        with open(path) as source:
            for line in source:
                fields = line.replace(";", " ; ").split()
                if not fields or fields[0].startswith("#"):
                    continue
                if block is None:
                    if fields[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE") and len(fields) >= 2:
                        block, name = fields[0], fields[1]
                        if block == "VIA":
                            vias[name] = []
                        elif block == "MACRO":
                            masters.setdefault(name, set())
                    elif fields[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        block, name = fields[0], fields[0]
                    elif fields[0] == "NONDEFAULTRULE" and len(fields) >= 2:
                        block, name = fields[0], fields[1]
                    continue
                if fields[0] == "END" and len(fields) >= 2 and fields[1] == name:
                    block = None
                elif fields[0] == "LAYER" and len(fields) >= 2 and block == "VIA":
                    vias[name].append(fields[1])
                elif fields[0] == "LAYERS" and len(fields) >= 4 and block == "VIA":
                    vias[name] += fields[1:4]
                elif fields[0] == "LAYER" and len(fields) >= 2 and block == "MACRO":
                    masters[name].add(fields[1])
        if block is not None:
            raise ReadError(f"{path} ends inside {block} {name}")
    return {via: tuple(sorted(set(names), key=layer_order)) for via, names in vias.items()}, masters


def layer_order(layer):
    return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)


class Layout:
    def __init__(self, tech):
        self.tech = tech
        self.design = None
        self.units = None
        self.diearea = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.shapes = {group: {} for group in GROUPS}
        self.counts = collections.Counter()


# Walk one statement's tokens with the index of each
class Cursor:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise ReadError("statement ends early", self.index - 1)
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, word):
        if self.peek() != word:
            raise ReadError(f"expected '{word}', found '{self.peek()}'", self.index)
        self.index += 1

    def number(self):
        text = self.take()
        try:
            return int(text)
        except ValueError:
            raise ReadError(f"expected a number, found '{text}'", self.index - 1) from None

    # Read a bracketed list of numbers or stars
    def bracket(self, most):
        start = self.index
        self.expect("(")
        values = []
        while self.peek() != ")":
            word = self.peek()
            if len(values) == most or word is None or not (NUMBER.match(word) or word == "*"):
                raise ReadError(f"cannot read '{' '.join(self.tokens[start:self.index + 1])}'", start)
            values.append(self.take())
        self.take()
        return values

    def point(self):
        start = self.index
        values = self.bracket(2)
        if len(values) != 2 or "*" in values:
            raise ReadError(f"point '( {' '.join(values)} )' does not hold two numbers", start)
        return int(values[0]), int(values[1])

    def fail(self, text=None):
        raise ReadError(text or f"cannot read '{self.peek()}'", self.index)


def check_layer(cursor, layer):
    if layer not in LAYERS:
        raise ReadError(f"layer '{layer}' is none of {', '.join(LAYERS)}", cursor.index - 1)
    return layer


# Resolve a via name to its definition and layers
def via_key(layout, cursor, name):
    if name in layout.vias:
        signature, layers = layout.vias[name]
    elif name in layout.tech["vias"]:
        signature, layers = "LEF", layout.tech["vias"][name]
    else:
        raise ReadError(f"via '{name}' is in neither the DEF's VIAS nor a LEF", cursor.index - 1)
    for layer in layers:
        if layer not in LAYERS:
            raise ReadError(f"via '{name}' has layer '{layer}', none of {', '.join(LAYERS)}", cursor.index - 1)
    return name, signature, layers


def read_vias(layout, cursor):
    cursor.expect("-")
    name = cursor.take()
    layers = set()
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("RECT", "POLYGON"):
            layer = check_layer(cursor, cursor.take())
            layers.add(layer)
            if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                cursor.index += 3
            while cursor.peek() == "(":
                cursor.point()
        elif keyword == "LAYERS":
            for _ in range(3):
                layers.add(check_layer(cursor, cursor.take()))
        elif keyword in ("VIARULE", "PATTERN"):
            cursor.take()
        elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN", "OFFSET", "ENCLOSURE"):
            for _ in range({"ENCLOSURE": 4, "OFFSET": 4}.get(keyword, 2)):
                cursor.number()
        else:
            cursor.fail(f"via option '{keyword}' is not read")
    layout.vias[name] = (tuple(cursor.tokens[2:-1]), tuple(sorted(layers, key=layer_order)))


def read_rule(layout, cursor):
    cursor.expect("-")
    name = cursor.take()
    widths = {}
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword == "LAYER":
            layer = check_layer(cursor, cursor.take())
            drawn = []
            while cursor.peek() not in ("+", ";"):
                word = cursor.take()
                value = cursor.number()
                if word in ("WIDTH", "DIAGWIDTH", "WIREEXT"):
                    drawn.append((word, value))
                elif word not in ("SPACING",):
                    cursor.fail(f"rule option '{word}' is not read")
            widths[layer] = tuple(drawn)
        elif keyword in ("VIA", "VIARULE"):
            cursor.take()
        elif keyword == "MINCUTS":
            cursor.take()
            cursor.number()
        elif keyword == "HARDSPACING":
            pass
        elif keyword == "PROPERTY":
            cursor.take()
            cursor.take()
        else:
            cursor.fail(f"rule option '{keyword}' is not read")
    layout.rules[name] = widths


def read_component(layout, cursor):
    cursor.expect("-")
    name = cursor.take()
    master = cursor.take()
    if master not in layout.tech["masters"]:
        raise ReadError(f"component {name} has master {master}, which no LEF holds", cursor.index - 1)
    place = None
    extra = []
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = cursor.point() + (cursor.take(),)
            if place[2] not in ORIENTS:
                cursor.fail(f"orientation '{place[2]}'")
        elif keyword == "UNPLACED":
            place = None
        elif keyword == "MASKSHIFT":
            extra.append(("MASKSHIFT", cursor.take()))
        elif keyword == "HALO":
            if cursor.peek() == "SOFT":
                cursor.take()
            for _ in range(4):
                cursor.number()
        elif keyword == "ROUTEHALO":
            cursor.number()
            cursor.take()
            cursor.take()
        elif keyword in COMPONENT_OPTIONS:
            for _ in range(COMPONENT_OPTIONS[keyword]):
                cursor.take()
        else:
            cursor.fail(f"component option '{keyword}' is not read")
    if name in layout.components:
        raise ReadError(f"component {name} is given twice", 1)
    layout.components[name] = (master, place, tuple(extra))


# Read a routed path up to the next NEW, option or end, adding its shapes
def read_path(layout, cursor, shapes, layer, widths):
    last = None
    mask = None
    while True:
        word = cursor.peek()
        if word in ("NEW", "+", ";", None):
            return
        if word == "(":
            start = cursor.index
            values = cursor.bracket(3)
            if len(values) < 2 or values[2:] == ["*"] or last is None and "*" in values:
                raise ReadError(f"cannot read point '( {' '.join(values)} )'", start)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            point = (x, y, extension)
            if last is not None and last[3] == layer:
                ends = sorted((last[:3], point), key=lambda end: (end[0], end[1], end[2] is not None, end[2] or 0))
                width = widths.get(layer, ()) if isinstance(widths, dict) else widths
                shapes[("wire", (layer,), width, mask, ends[0], ends[1])] += 1
                mask = None
            last = (x, y, extension, layer)
        elif word == "MASK":
            cursor.take()
            mask = cursor.take()
        elif word == "VIRTUAL":
            cursor.take()
            x, y = cursor.point()
            last = (x, y, None, layer)
        elif word == "RECT":
            cursor.take()
            start = cursor.index
            offsets = cursor.bracket(4)
            if len(offsets) != 4 or "*" in offsets:
                raise ReadError(f"cannot read RECT '( {' '.join(offsets)} )'", start)
            offsets = [int(offset) for offset in offsets]
            if last is None:
                cursor.fail("RECT before any point")
            box = (last[0] + min(offsets[0], offsets[2]), last[1] + min(offsets[1], offsets[3]),
                   last[0] + max(offsets[0], offsets[2]), last[1] + max(offsets[1], offsets[3]))
            shapes[("rect", (layer,), mask) + box] += 1
            mask = None
        else:
            cursor.take()
            if last is None:
                cursor.fail(f"via '{word}' before any point")
            name, signature, layers = via_key(layout, cursor, word)
            orient = "N"
            if cursor.peek() in ORIENTS:
                orient = cursor.take()
            array = None
            if cursor.peek() == "DO":
                cursor.take()
                columns = cursor.number()
                cursor.expect("BY")
                rows = cursor.number()
                cursor.expect("STEP")
                array = (columns, rows, cursor.number(), cursor.number())
            shapes[("via", layers, name, signature, mask, last[0], last[1], orient, array)] += 1
            mask = None
            metals = [name for name in layers if not name.startswith("V")]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            last = (last[0], last[1], None, layer)


def read_net(layout, cursor, special):
    cursor.expect("-")
    name = cursor.take()
    group = "supply" if special else "signal"
    if name in layout.shapes[group]:
        raise ReadError(f"net {name} is given twice", 1)
    shapes = collections.Counter()
    layout.shapes[group][name] = shapes
    rule = None
    if "NONDEFAULTRULE" in cursor.tokens:
        index = cursor.tokens.index("NONDEFAULTRULE") + 1
        rule = cursor.peek(index - cursor.index)
        if rule not in layout.rules:
            raise ReadError(f"net {name} takes rule {rule}, which the DEF does not define", index)

    # Skip the connections
    while cursor.peek() == "(":
        while cursor.take() != ")":
            pass
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and keyword == "SHIELD"):
            if keyword == "SHIELD":
                cursor.take()
            first = True
            while first or cursor.peek() == "NEW":
                if not first:
                    cursor.take()
                first = False
                layer = check_layer(cursor, cursor.take())
                if special:
                    widths = cursor.number()
                    while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
                        if cursor.peek(1) != "SHAPE":
                            cursor.fail(f"'{cursor.peek(1)}' in special wiring is not read")
                        cursor.index += 3
                else:
                    widths = layout.rules[rule] if rule else {}
                    if cursor.peek() == "TAPER":
                        cursor.take()
                        widths = {}
                    elif cursor.peek() == "TAPERRULE":
                        cursor.take()
                        taper = cursor.take()
                        if taper not in layout.rules:
                            cursor.fail(f"taper rule {taper} is not defined")
                        widths = layout.rules[taper]
                    if cursor.peek() == "STYLE":
                        cursor.fail("STYLE wiring is not read")
                read_path(layout, cursor, shapes, layer, widths)
        elif keyword == "NONDEFAULTRULE":
            cursor.take()
        elif special and keyword in ("RECT", "POLYGON"):
            layer = check_layer(cursor, cursor.take())
            mask = None
            if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                cursor.index += 2
                mask = cursor.take()
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point())
            if keyword == "RECT" and len(points) != 2 or len(points) < 2:
                cursor.fail(f"{keyword} with {len(points)} points")
            shapes[(keyword.lower(), (layer,), mask, tuple(points))] += 1
        elif special and keyword == "VIA":
            via, signature, layers = via_key(layout, cursor, cursor.take())
            mask = None
            if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                cursor.index += 2
                mask = cursor.take()
            orient = cursor.take() if cursor.peek() in ORIENTS else "N"
            while cursor.peek() == "(":
                x, y = cursor.point()
                shapes[("via", layers, via, signature, mask, x, y, orient, None)] += 1
        elif keyword in NET_OPTIONS:
            for _ in range(NET_OPTIONS[keyword]):
                cursor.take()
        else:
            cursor.fail(f"net option '{keyword}' is not read")
    layout.counts[group] += sum(shapes.values())


def read_pin(layout, cursor):
    cursor.expect("-")
    name = cursor.take()
    if name in layout.shapes["pins"]:
        raise ReadError(f"pin {name} is given twice", 1)
    shapes = collections.Counter()
    layout.shapes["pins"][name] = shapes
    port = []

    # Place a port's shapes where its placement says, or leave them unplaced
    def close(place):
        for shape in port:
            shapes[shape + (place,)] += 1
        port.clear()

    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword == "PORT":
            close(None)
        elif keyword in ("LAYER", "POLYGON"):
            layer = check_layer(cursor, cursor.take())
            mask = None
            while cursor.peek() != "(":
                word = cursor.take()
                if word == "MASK":
                    mask = cursor.take()
                elif word in ("SPACING", "DESIGNRULEWIDTH"):
                    cursor.number()
                else:
                    cursor.fail(f"pin shape option '{word}' is not read")
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point())
            port.append(("pin", (layer,), mask, tuple(points)))
        elif keyword == "VIA":
            via, signature, layers = via_key(layout, cursor, cursor.take())
            mask = None
            if cursor.peek() == "MASK":
                cursor.take()
                mask = cursor.take()
            port.append(("pinvia", layers, via, signature, mask, cursor.point()))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place = cursor.point() + (cursor.take(),)
            close(place)
        elif keyword in PIN_OPTIONS:
            for _ in range(PIN_OPTIONS[keyword]):
                cursor.take()
            if keyword.startswith("ANTENNAPIN") and cursor.peek() == "LAYER":
                cursor.take()
                cursor.take()
        else:
            cursor.fail(f"pin option '{keyword}' is not read")
    close(None)
    layout.counts["pins"] += sum(shapes.values())


def read_fill(layout, cursor):
    cursor.expect("-")
    shapes = layout.shapes["fill"].setdefault("FILLS", collections.Counter())
    kind = cursor.take()
    name = cursor.take()
    mask = None
    while cursor.peek() == "+":
        cursor.take()
        word = cursor.take()
        if word == "MASK":
            mask = cursor.take()
        elif word != "OPC":
            cursor.fail(f"fill option '{word}' is not read")
    if kind == "LAYER":
        layer = check_layer(cursor, name)
        while cursor.peek() in ("RECT", "POLYGON"):
            shape = cursor.take().lower()
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point())
            shapes[(shape, (layer,), mask, tuple(points))] += 1
    elif kind == "VIA":
        via, signature, layers = via_key(layout, cursor, name)
        while cursor.peek() == "(":
            x, y = cursor.point()
            shapes[("via", layers, via, signature, mask, x, y, "N", None)] += 1
    else:
        cursor.fail(f"fill kind '{kind}' is not read")
    if cursor.peek() != ";":
        cursor.fail()
    layout.counts["fill"] += 1


READERS = {"VIAS": read_vias, "NONDEFAULTRULES": read_rule, "COMPONENTS": read_component, "PINS": read_pin,
           "SPECIALNETS": lambda layout, cursor: read_net(layout, cursor, True),
           "NETS": lambda layout, cursor: read_net(layout, cursor, False), "FILLS": read_fill}


def located(path, starts, numbers, error):
    index = error.index if error.index is not None else 0
    line = numbers[max(bisect.bisect_right(starts, index) - 1, 0)] if numbers else "?"
    return f"{path} line {line}: {error}"


def read_def(path, tech):
    started = time.time()
    log(f"reading {path}")
    layout = Layout(tech)
    section = None
    expected = 0
    read = 0
    ended = False
    for tokens, starts, numbers in statements(path):
        if ended:
            raise ReadError(f"{path} has text after END DESIGN: {' '.join(tokens[:8])}")
        cursor = Cursor(tokens)
        try:
            keyword = tokens[0]
            if section is not None:
                if keyword == "END":
                    if tokens[1] != section:
                        cursor.fail(f"END {tokens[1]} inside {section}")
                    if section in READERS and read != expected:
                        cursor.fail(f"{section} announces {expected} items and holds {read}")
                    if section in READERS:
                        log(f"  {section} {read} read, {time.time() - started:.1f} s")
                    section = None
                elif section in READERS:
                    if keyword != "-":
                        cursor.fail()
                    read += 1
                    READERS[section](layout, cursor)
                continue
            if keyword == "END" and tokens[1] == "DESIGN":
                ended = True
            elif keyword in READERS:
                section = keyword
                cursor.take()
                expected = cursor.number()
                cursor.expect(";")
                read = 0
            elif keyword in SKIPPED:
                section = keyword
                log(f"  {keyword} holds no mask geometry and is not compared")
            elif keyword in ("STYLES", "SLOTS", "COMPONENTMASKSHIFT"):
                cursor.fail(f"section {keyword} is not read")
            elif keyword == "DESIGN":
                layout.design = tokens[1]
            elif keyword == "UNITS":
                cursor.take()
                cursor.expect("DISTANCE")
                cursor.expect("MICRONS")
                layout.units = cursor.number()
            elif keyword == "DIEAREA":
                cursor.take()
                points = []
                while cursor.peek() == "(":
                    points.append(cursor.point())
                cursor.expect(";")
                layout.diearea = tuple(points)
            elif keyword not in HEADERS:
                cursor.fail()
        except ReadError as error:
            raise ReadError(located(path, starts, numbers, error)) from None
    if not ended:
        raise ReadError(f"{path} ends before END DESIGN")
    if section is not None:
        raise ReadError(f"{path} ends inside {section}")
    if layout.design is None or layout.units is None:
        raise ReadError(f"{path} has no DESIGN or UNITS")
    log(f"  {path}: {len(layout.components)} components, {len(layout.shapes['signal'])} signal nets with "
        f"{layout.counts['signal']} shapes, {len(layout.shapes['supply'])} supply nets with "
        f"{layout.counts['supply']} shapes, {len(layout.shapes['pins'])} pins with {layout.counts['pins']} "
        f"shapes, {layout.counts['fill']} fills, {time.time() - started:.1f} s")
    return layout


def describe(place):
    return "unplaced" if place is None else f"( {place[0]} {place[1]} ) {place[2]}"


# Name every component that was added, removed, remastered, moved or flipped
def compare_components(before, after, masters):
    changes = []
    for name in sorted(set(before.components) | set(after.components)):
        old = before.components.get(name)
        new = after.components.get(name)
        if old == new:
            continue
        if old is None:
            text = f"added, {new[0]} at {describe(new[1])}"
        elif new is None:
            text = f"removed, {old[0]} at {describe(old[1])}"
        else:
            parts = []
            if old[0] != new[0]:
                parts.append(f"master {old[0]} to {new[0]}")
            if (old[1] or (None,) * 3)[:2] != (new[1] or (None,) * 3)[:2]:
                parts.append(f"moved {describe(old[1])} to {describe(new[1])}")
            elif old[1] != new[1]:
                parts.append(f"flipped {old[1][2]} to {new[1][2]}")
            if old[2] != new[2]:
                parts.append(f"mask shift {old[2]} to {new[2]}")
            text = ", ".join(parts)
        held = set()
        for entry in (old, new):
            if entry is not None:
                held |= masters[entry[0]]
        held = sorted((layer for layer in held if layer in LAYERS), key=layer_order)
        changes.append(f"{name}: {text} (its LEF view holds {', '.join(held) or 'no routing layer'})")
    return changes


# Count the shapes held by one layout alone, per group and layer
def compare_shapes(before, after):
    removed = {group: collections.Counter() for group in GROUPS}
    added = {group: collections.Counter() for group in GROUPS}
    owners = {group: set() for group in GROUPS}
    for group in GROUPS:
        old_group = before.shapes[group]
        new_group = after.shapes[group]
        empty = collections.Counter()
        for name in set(old_group) | set(new_group):
            old = old_group.get(name, empty)
            new = new_group.get(name, empty)
            if old == new:
                continue
            owners[group].add(name)
            for counts, difference in ((removed[group], old - new), (added[group], new - old)):
                for shape, number in difference.items():
                    for layer in shape[1]:
                        counts[layer] += number
    return removed, added, owners


def layer_list(layers):
    return ", ".join(layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="before", required=True, help="DEF of the earlier layout")
    parser.add_argument("--to", dest="after", required=True, help="DEF of the later layout")
    parser.add_argument("--lef", action="append", required=True,
                        help="tech LEF with the vias, and LEFs of every cell, macro and partition")
    parser.add_argument("--allow", help="layers that may differ, such as 'M1 M2 V1'; base stands for the cells")
    parser.add_argument("--list-nets", action="store_true", help="name every net and pin whose shapes differ")
    arguments = parser.parse_args()
    started = time.time()

    try:
        allowed = None
        if arguments.allow is not None:
            allowed = arguments.allow.replace(",", " ").split()
            for layer in allowed:
                if layer not in LAYERS and layer != "base":
                    raise ReadError(f"--allow names '{layer}', which is no layer")
        vias, masters = read_lef(arguments.lef)
        if not vias:
            raise ReadError("no LEF defines a via, so no tech LEF was given")
        tech = {"vias": vias, "masters": masters}
        before = read_def(arguments.before, tech)
        after = read_def(arguments.after, tech)
        if before.design != after.design:
            raise ReadError(f"the layouts are of designs {before.design} and {after.design}")
        if before.units != after.units:
            raise ReadError(f"the layouts have {before.units} and {after.units} units per micron")
    except (ReadError, OSError, UnicodeDecodeError) as error:
        log(f"FAIL, could not finish: {error}")
        return 1

    # Compare cells, then shapes
    log(f"comparing {before.design}: {arguments.before} to {arguments.after}")
    changes = compare_components(before, after, masters)
    if before.diearea != after.diearea:
        changes.append(f"die area {before.diearea} to {after.diearea}")
    removed, added, owners = compare_shapes(before, after)

    print(f"{'layer':<6}" + "".join(f"{group + ' -':>10}{group + ' +':>10}" for group in GROUPS))
    differing = ["base"] if changes else []
    for layer in LAYERS:
        row = [(removed[group][layer], added[group][layer]) for group in GROUPS]
        print(f"{layer:<6}" + "".join(f"{old:>10}{new:>10}" for old, new in row))
        if any(old or new for old, new in row):
            differing.append(layer)
    print(f"{'base':<6}{len(changes):>10} components differ")
    log(f"shapes only in {arguments.before} count as -, only in {arguments.after} as +")
    for group in GROUPS:
        log(f"{len(owners[group])} {'pins' if group == 'pins' else group + ' nets'} with shapes that differ"
            if group != "fill" else f"fill {'differs' if owners[group] else 'is the same'}")
        if arguments.list_nets:
            for name in sorted(owners[group]):
                old = before.shapes[group].get(name, collections.Counter())
                new = after.shapes[group].get(name, collections.Counter())
                touched = sorted({layer for shape in (old - new) + (new - old) for layer in shape[1]},
                                 key=layer_order)
                state = "only in the earlier layout" if name not in after.shapes[group] else \
                    "only in the later layout" if name not in before.shapes[group] else layer_list(touched)
                log(f"  {group} {name}: {state}")
    for change in changes:
        log(f"base: {change}")
    log(f"compared in {time.time() - started:.1f} s")

    verdict = 0
    if allowed is not None:
        outside = [layer for layer in differing if layer not in allowed]
        if outside:
            log(f"FAIL, {layer_list(outside)} {'differs' if len(outside) == 1 else 'differ'} outside the allowed "
                f"layers {layer_list(allowed) or '(none)'}")
            verdict = 1
    if differing:
        log(f"{layer_list(differing)} {'differs' if len(differing) == 1 else 'differ'}")
    else:
        log("no layer differs")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
