#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import json
import re
import sys

from netlist import Connectivity, NetlistError, read_directions, read_netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")


class Cones:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.connectivity = Connectivity(module, directions)
        self.blocks = set(blocks)
        self.registers = {instance.name: instance for instance in module.instances
                          if SEQUENTIAL.match(instance.master)}

    # Classify a net's driver as a cone cell or a boundary
    def source(self, bit):
        bit, driver = self.connectivity.driver(bit)
        if driver is None:
            raise NetlistError(f"{self.module.name}: net {bit} has no driver")
        if driver[0] == "port":
            return ("port", bit), None
        instance, pin, _ = driver
        if SEQUENTIAL.match(instance.master) or instance.master in self.blocks:
            return ("pin", instance.name, pin), None
        return None, instance

    def outputs(self, instance):
        return {pin for pin, bits in instance.connections.items()
                if any(self.connectivity.drivers.get(item, (None,))[0] is instance for item in bits)}

    def output_pin(self, instance, bit):
        for pin, bits in instance.connections.items():
            if bit in bits and self.connectivity.drivers.get(bit, (None,))[0] is instance:
                return pin
        raise NetlistError(f"{instance.name} does not drive {bit}")

    def data_bit(self, register):
        return self.connectivity.scalar(self.registers[register], "D")

    # Collect the cells between a register's D pin and the boundary
    def cone(self, bit, cells):
        boundary, instance = self.source(bit)
        if boundary is not None or instance.name in cells:
            return
        cells[instance.name] = instance
        for pin, bits in instance.connections.items():
            if pin not in self.outputs(instance):
                for item in bits:
                    self.cone(item, cells)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the patch that turns one netlist's registers into another's")
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--directions", nargs="+", required=True, help="cell, macro and partition models")
    parser.add_argument("--differences", required=True, help="report of the equivalence check, new against old")
    parser.add_argument("--block", action="append", default=[], help="hardened partition taken as a boundary")
    parser.add_argument("--keep-names", default="", help="pattern of new cells that keep their names")
    parser.add_argument("--prefix", default="patch_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    # Read both netlists
    directions = read_directions(arguments.directions)
    print(f"eco_patch: reading {arguments.old} and {arguments.new}")
    old = Cones(read_netlist(arguments.old)[arguments.top], directions, arguments.block)
    new = Cones(read_netlist(arguments.new)[arguments.top], directions, arguments.block)

    # Take the registers whose next state differs
    with open(arguments.differences) as source:
        report = json.load(source)
    comparison = report.get("comparison") or {}
    if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("differences_truncated") is not False:
        raise NetlistError(f"{arguments.differences}: verdict {report.get('verdict')}, "
                           f"truncated {comparison.get('differences_truncated')}; a full list of differences is needed")
    changed = set()
    for difference in comparison.get("differences", []):
        point = difference.get("golden", "")
        name, _, kind = point.rpartition(":")
        if kind != "data" or name not in new.registers or name not in old.registers:
            raise NetlistError(f"difference at {point}, which is not a register's data in both netlists")
        changed.add(name)
    if not changed:
        raise NetlistError(f"{arguments.differences} lists no difference")
    print(f"eco_patch: {len(changed)} registers differ in the equivalence report")

    # Add the registers whose new logic reads a kept cell, so that the cell drives them as in the new netlist
    keep = re.compile(arguments.keep_names) if arguments.keep_names else None
    if keep:
        for name in sorted(new.registers):
            if name in changed or not new.registers[name].master.startswith("DFF"):
                continue
            cells = {}
            new.cone(new.data_bit(name), cells)
            if any(keep.search(cell) for cell in cells):
                changed.add(name)
    changed = sorted(changed)
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        raise NetlistError(f"registers gone from the new netlist: {' '.join(removed[:5])}")
    for name in changed:
        print(f"eco_patch: new logic for {name}")

    # Gather the new logic of the changed registers
    cells = {}
    owners = {}
    for name in changed:
        before = set(cells)
        new.cone(new.data_bit(name), cells)
        for cell in set(cells) - before:
            owners[cell] = name

    def cell_name(name):
        return name if keep and keep.search(name) else f"{arguments.prefix}{name.strip('_')}"

    nets = {}

    def net_name(bit):
        boundary, _ = new.source(bit)
        if boundary is not None:
            return None
        bit, _ = new.connectivity.driver(bit)
        if bit not in nets:
            nets[bit] = f"{arguments.prefix}net_{len(nets)}"
        return nets[bit]

    # Write the patch as Tcl lists
    lines = [f"# Functional patch, generated by scripts/eco_patch.py from {arguments.old} and {arguments.new}",
             f"set patch_registers {{{' '.join(tcl_word(name) for name in changed)}}}",
             "set patch_cells {"]
    for name in sorted(cells):
        lines.append(f"    {{{tcl_word(cell_name(name))} {cells[name].master} {tcl_word(owners[name])}}}")
    lines.append("}")
    kept = sorted(cell_name(name) for name in cells if keep and keep.search(name))
    lines.append(f"set patch_kept {{{' '.join(tcl_word(name) for name in kept)}}}")
    lines.append("set patch_pins {")
    boundaries = set()
    for name in sorted(cells):
        instance = cells[name]
        for pin in sorted(instance.connections):
            bits = instance.connections[pin]
            if len(bits) != 1:
                raise NetlistError(f"pin {pin} of {name} is a bus")
            boundary, _ = new.source(bits[0])
            if boundary is not None and pin not in new.outputs(instance):
                lines.append(f"    {{{tcl_word(cell_name(name))} {pin} {boundary[0]} {' '.join(tcl_word(item) for item in boundary[1:])}}}")
                boundaries.add(boundary)
            else:
                lines.append(f"    {{{tcl_word(cell_name(name))} {pin} net {net_name(bits[0])}}}")
    lines.append("}")
    lines.append("set patch_data {")
    for name in changed:
        lines.append(f"    {{{tcl_word(name)} {net_name(new.data_bit(name))}}}")
    lines.append("}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(cells)} cells, {len(nets)} nets and {len(boundaries)} boundary signals in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"eco_patch: FAIL {error}")
        sys.exit(1)
