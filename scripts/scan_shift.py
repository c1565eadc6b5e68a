#!/usr/bin/env python3
# Scan shift bench

import argparse
import os
import re
import sys

# Keep compiled modules out of the source folder
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Connectivity, NetlistError, read_directions, read_netlist  # noqa: E402

PARTITIONS = ("issue_lane", "exec_unit")

# Chains of each level
# A chain runs from its scan input to its scan output, either through one partition instance or through the
# level's own flops on one clock.
CHAINS = {
    "issue_lane": [(0, "own", "core_clk")],
    "exec_unit": [(0, "own", "core_clk")],
    "issue_slice": [
        (0, "u_lane0", "core_clk"),
        (1, "u_lane1", "core_clk"),
        (2, "u_lane2", "core_clk"),
        (3, "u_lane3", "core_clk"),
        (4, "u_exec", "core_clk"),
        (5, "own", "core_clk"),
        (6, "own", "axi_clk"),
    ],
}

SHIFT_HALF_PERIOD_NS = 5
EXTRA_CYCLES = 256

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")


class ChainError(Exception):
    pass


def log(text):
    print(f"scan_shift: {text}", flush=True)


def chain_port(module, name, chain):
    _, bounds = module.widths[name]
    return name if bounds is None else f"{name}[{chain}]"


# Trace a clock pin back to a port through buffers, inverters and clock gates
def clock_source(connectivity, bit):
    for _ in range(256):
        bit, driver = connectivity.driver(bit)
        if driver is None:
            raise ChainError(f"clock net {bit} has no driver")
        if driver[0] == "port":
            return driver[1]
        instance = driver[0]
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            bit = connectivity.scalar(instance, "A")
        elif CLOCK_GATE.match(instance.master):
            bit = connectivity.scalar(instance, "CLK")
        else:
            raise ChainError(f"clock net {bit} is driven by {instance.master} {instance.name}")
    raise ChainError(f"clock net {bit} is deeper than 256 cells")


# Trace a chain back from its scan output to its scan input
# Returns the flops in shift order and the number of inversions, each flop's QN counting as one.
def trace_chain(level, connectivity, scan_in, scan_out, partitions):
    flops = []
    inversions = 0
    bit = scan_out
    visited = set()
    while True:
        bit, driver = connectivity.driver(bit)
        if driver is None:
            raise ChainError(f"{level}: net {bit} on the chain to {scan_out} has no driver")
        if driver[0] == "port":
            if driver[1] != scan_in.split("[")[0] or bit != scan_in:
                raise ChainError(f"{level}: chain to {scan_out} starts at {bit}, not at {scan_in}")
            break
        instance, pin, _ = driver
        if instance.name in visited:
            raise ChainError(f"{level}: chain to {scan_out} loops at {instance.name}")
        visited.add(instance.name)
        if SCAN_FLOP.match(instance.master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            bit = connectivity.scalar(instance, "SI")
        elif BUFFER.match(instance.master):
            bit = connectivity.scalar(instance, "A")
        elif INVERTER.match(instance.master):
            inversions += 1
            bit = connectivity.scalar(instance, "A")
        elif instance.master in partitions and pin == "scan_out":
            inner = partitions[instance.master]
            flops.extend((instance.name, flop) for flop in inner["flops"])
            inversions += inner["inversions"]
            bit = connectivity.scalar(instance, "scan_in")
        else:
            raise ChainError(f"{level}: chain to {scan_out} passes through {instance.master} {instance.name} pin {pin}")
    flops.reverse()
    return flops, inversions


def registers_of(module):
    return [instance for instance in module.instances if REGISTER.match(instance.master)]


# Trace every chain of a level
def trace_level(level, module, directions, partitions):
    connectivity = Connectivity(module, directions)
    chains = []
    on_chain = set()
    for chain, through, clock in CHAINS[level]:
        scan_in = chain_port(module, "scan_in", chain)
        scan_out = chain_port(module, "scan_out", chain)
        flops, inversions = trace_chain(level, connectivity, scan_in, scan_out, partitions)
        if not flops:
            raise ChainError(f"{level}: chain {chain} holds no flop")
        if through == "own":
            for flop in flops:
                if isinstance(flop, tuple):
                    raise ChainError(f"{level}: chain {chain} runs through partition {flop[0]}")
                source = clock_source(connectivity, connectivity.scalar(flop, "CLK"))
                if source != clock:
                    raise ChainError(f"{level}: chain {chain} holds {flop.name} clocked from {source}, not {clock}")
                on_chain.add(flop.name)
        else:
            outside = [flop for flop in flops if not isinstance(flop, tuple) or flop[0] != through]
            if outside:
                raise ChainError(f"{level}: chain {chain} holds flops outside {through}")
            instance = next((item for item in module.instances if item.name == through), None)
            if instance is None:
                raise ChainError(f"{level}: no instance {through}")
            source = clock_source(connectivity, connectivity.scalar(instance, clock))
            if source != clock:
                raise ChainError(f"{level}: {through} is clocked from {source}, not {clock}")
        chains.append({"chain": chain, "through": through, "clock": clock, "scan_in": scan_in,
                       "scan_out": scan_out, "flops": flops, "inversions": inversions})
        log(f"{level} chain {chain} through {through} on {clock}: {len(flops)} flops, "
            f"{inversions} inversions, polarity {'inverting' if inversions % 2 else 'true'}")

    # Refuse registers left off every chain, and spare flip-flops on one
    registers = registers_of(module)
    spares = [instance.name for instance in registers if instance.name.startswith("spare_")]
    stitched = [name for name in spares if name in on_chain]
    if stitched:
        raise ChainError(f"{level}: {len(stitched)} spare flip-flops on a chain, first {stitched[:3]}")
    missing = [instance.name for instance in registers if instance.name not in on_chain and instance.name not in spares]
    if missing:
        raise ChainError(f"{level}: {len(missing)} registers on no chain, first {missing[:3]}")
    if spares:
        print(f"scan_shift: {level}: {len(spares)} spare flip-flops left out, on no chain")
    return chains


# Apply the edits of a fault case to a netlist's text
# Each line is 'tie INSTANCE PIN VALUE' and ties one pin of one instance to a constant.
def apply_edits(text, edits_path):
    with open(edits_path) as source:
        lines = [line.split() for line in source if line.strip() and not line.lstrip().startswith("#")]
    for fields in lines:
        if len(fields) != 4 or fields[0] != "tie":
            raise ChainError(f"{edits_path}: cannot read edit {' '.join(fields)}")
        _, name, pin, value = fields
        statement = re.compile(r"(\\?" + re.escape(name) + r"\s+\()(.*?)(\);)", re.DOTALL)
        match = statement.search(text)
        if match is None:
            raise ChainError(f"{edits_path}: no instance {name}")
        body, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", f".{pin}(1'b{value})", match.group(2))
        if count != 1:
            raise ChainError(f"{edits_path}: instance {name} has no pin {pin}")
        text = text[:match.start(2)] + body + text[match.end(2):]
        log(f"edit: {pin} of {name} tied to {value}")
    return text


# Connect a port for shifting
# Every clock gets the shift clock, scan_en is held high and other inputs low.
def port_connection(module, port):
    width, bounds = module.widths[port]
    direction = module.directions[port]
    if port == "scan_in":
        return f"scan_bits_in{'' if bounds else '[0]'}"
    if port == "scan_out":
        return f"scan_bits_out{'' if bounds else '[0]'}"
    if port == "scan_en":
        return "1'b1"
    if port.endswith("_clk"):
        return "shift_clk"
    if direction == "input":
        return f"{{{width}{{1'b0}}}}"
    return ""


# Write the bench
# Each chain shifts its own pseudo-random bits, which leave the chain exactly its length of cycles later and
# inverted once for each inversion on the way. The scan inputs start unknown, like the flops, so nothing known
# may leave a chain earlier.
def write_bench(path, level, module, chains):
    count = len(chains)
    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
    connections = ",\n".join(f"        .{port}({port_connection(module, port)})" for port in module.ports)
    lengths = "\n".join(f"        length[{index}] = {len(chain['flops'])};\n"
                        f"        polarity[{index}] = 1'b{chain['inversions'] % 2};\n"
                        f"        state[{index}] = 32'h{0x9e3779b9 ^ (index * 0x85ebca6b) & 0xffffffff:08x};"
                        for index, chain in enumerate(chains))
    text = f"""// Scan shift bench for {level}

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = {count};
    localparam integer CYCLES = {cycles};

    reg               shift_clk = 1'b0;
    reg  [CHAINS-1:0] scan_bits_in = {{CHAINS{{1'bx}}}};
    wire [CHAINS-1:0] scan_bits_out;

    reg               driven [0:CHAINS-1][0:CYCLES-1];
    integer           length [0:CHAINS-1];
    reg               polarity [0:CHAINS-1];
    reg  [31:0]       state [0:CHAINS-1];
    integer           compared [0:CHAINS-1];
    integer           mismatched [0:CHAINS-1];
    integer           early [0:CHAINS-1];
    integer           first_bad [0:CHAINS-1];
    integer           chain;
    integer           cycle;
    integer           failed;
    reg               observed;
    reg               expected;

    {module.name} dut (
{connections}
    );

    always #{SHIFT_HALF_PERIOD_NS} shift_clk = ~shift_clk;

    // Step a chain's xorshift generator
    function automatic [31:0] next_state(input [31:0] value);
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            next_state = mixed ^ (mixed << 5);
        end
    endfunction

    initial begin
{lengths}
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            mismatched[chain] = 0;
            early[chain] = 0;
            first_bad[chain] = -1;
        end
        $display("scan_shift: {level}, %0d chains, %0d shift cycles at %0d ns", CHAINS, CYCLES, {2 * SHIFT_HALF_PERIOD_NS});

        // Shift on falling edges and compare what left each chain since the last rising edge
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge shift_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed = scan_bits_out[chain];
                if (cycle < length[chain]) begin
                    if (observed !== 1'bx) begin
                        early[chain] = early[chain] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end else begin
                    expected = driven[chain][cycle - length[chain]] ^ polarity[chain];
                    compared[chain] = compared[chain] + 1;
                    if (observed !== expected) begin
                        mismatched[chain] = mismatched[chain] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end
                state[chain] = next_state(state[chain]);
                driven[chain][cycle] = state[chain][0];
                scan_bits_in[chain] = state[chain][0];
            end
            if (cycle % 500 == 0)
                $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
        end

        // Report each chain
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_shift: chain %0d length %0d %s: %0d bits compared, %0d wrong, %0d known too early%s",
                     chain, length[chain], polarity[chain] ? "inverting" : "true", compared[chain],
                     mismatched[chain], early[chain], first_bad[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_bad[chain]));
            if (mismatched[chain] != 0 || early[chain] != 0 || compared[chain] < {EXTRA_CYCLES})
                failed = failed + 1;
        end
        if (failed != 0) begin
            $display("scan_shift: FAIL {level}, %0d of %0d chains wrong", failed, CHAINS);
            $error("scan chains wrong");
            $finish;
        end
        $display("scan_shift: PASS {level}, %0d chains shifted", CHAINS);
        $finish;
    end

endmodule
"""
    with open(path, "w") as sink:
        sink.write(text)


def main():
    parser = argparse.ArgumentParser(description="Trace a level's scan chains and write a shift bench for them.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="a partition's netlist, for the top")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--macro", action="append", default=[], help="a macro model")
    parser.add_argument("--edits", help="edits of a fault case, applied to the level's netlist")
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        directions = read_directions([arguments.cells] + arguments.macro)

        # Trace the partitions first, since the top's chains pass through them
        partitions = {}
        netlists = []
        for item in arguments.partition:
            name, path = item.split("=", 1)
            log(f"reading {name} from {path}")
            modules = read_netlist(path)
            if name not in modules:
                raise ChainError(f"{path} holds no module {name}")
            chains = trace_level(name, modules[name], directions, {})
            directions[name] = modules[name].directions
            partitions[name] = {"flops": chains[0]["flops"], "inversions": chains[0]["inversions"]}
            netlists.append(path)

        # Edit and trace the level
        netlist = arguments.netlist
        if arguments.edits:
            with open(netlist) as source:
                text = apply_edits(source.read(), arguments.edits)
            netlist = os.path.join(arguments.out, f"{arguments.level}.edited.v")
            with open(netlist, "w") as sink:
                sink.write(text)
        log(f"reading {arguments.level} from {arguments.netlist}")
        modules = read_netlist(netlist)
        if arguments.level not in modules:
            raise ChainError(f"{netlist} holds no module {arguments.level}")
        module = modules[arguments.level]
        expected = [name for name in PARTITIONS if any(item.master == name for item in module.instances)]
        missing = [name for name in expected if name not in partitions]
        if missing:
            raise ChainError(f"{arguments.level} instantiates {', '.join(missing)} but no netlist was given")
        chains = trace_level(arguments.level, module, directions, partitions)
        netlists.append(netlist)

        # Write the bench and its file list
        bench = os.path.join(arguments.out, "scan_shift_tb.sv")
        write_bench(bench, arguments.level, module, chains)
        files = [arguments.cells] + arguments.macro + netlists + [bench]
        with open(os.path.join(arguments.out, "files.f"), "w") as sink:
            sink.write("\n".join(os.path.abspath(path) for path in files) + "\n")
        log(f"bench for {len(chains)} chains written to {bench}")
    except (ChainError, NetlistError, OSError, KeyError, ValueError) as error:
        log(f"FAIL {arguments.level}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
