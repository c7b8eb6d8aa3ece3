#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

CHAIN_HEADER = re.compile(
    r"^chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+) inversions (\d+)$")
CHAIN_MEMBER = re.compile(r"^  (\S+)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$")
INSTANCE = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\((.*)$")

CLOCKS = ("clk", "fclk")
RESETS = ("rst_n", "frst_n")
SCAN_HELD_HIGH = ("scan_mode", "scan_en")
MACROS = ("fakeram_256x128", "fakeregfile_64x64")
BANKS = 8
BANK_CHAINS = 4
EXTRA_CYCLES = 200


def fail(message):
    print(f"scan_flush: FAIL, {message}")
    sys.exit(1)


# CHAIN REPORT
def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    for number, line in enumerate(lines, 1):
        header = CHAIN_HEADER.match(line)
        member = CHAIN_MEMBER.match(line)
        if header:
            index, clock, port_in, port_out, length, inversions = header.groups()
            index = int(index)
            if int(port_in) != index or int(port_out) != index or index in chains:
                fail(f"{path}:{number}: chain {index} has ports {port_in} and {port_out} or is listed twice")
            current = {"clock": clock, "length": int(length), "inversions": int(inversions), "flops": []}
            chains[index] = current
        elif member and current is not None:
            current["flops"].append(member.group(1))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"{path}: chain {index} says length {chain['length']} and lists {len(chain['flops'])} flops")
    return chains


# NETLIST
def read_netlist(path):
    modules = {}
    module = None
    header = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    with stream:
        for line in stream:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                module = {"header": [], "ports": [], "cells": {}, "empty_cells": set(), "scan_flops": 0}
                modules[name] = module
                header = line.split("(", 1)[1] if "(" in line else ""
                if ");" not in header:
                    continue
            if module is None:
                continue
            if header is not None:
                if not line.startswith("module "):
                    header += line
                if ");" in header:
                    module["header"] = [port.strip() for port in header.split(");")[0].split(",")]
                    header = None
                continue
            if line.startswith("endmodule"):
                missing = set(module["header"]) - {name for direction, name, width in module["ports"]}
                if missing:
                    fail(f"{path}: ports without a declaration that this script reads: {' '.join(sorted(missing))}")
                module = None
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                width = int(msb) - int(lsb) + 1 if msb is not None else 1
                module["ports"].append((direction, name, width))
                continue
            instance = INSTANCE.match(line)
            if instance:
                cell = instance.group(1)
                module["cells"][cell] = module["cells"].get(cell, 0) + 1
                if instance.group(3).strip() == ");":
                    module["empty_cells"].add(cell)
                if cell.startswith("SDF"):
                    module["scan_flops"] += 1
    return modules


def port_widths(module):
    return {name: width for direction, name, width in module["ports"]}


# EXPECTED CHAINS
def expected_chains(level, modules, chains, bank_chains):
    expected = {}
    if level == "ctx_bank":
        for index, chain in chains.items():
            expected[index] = (chain["length"], chain["inversions"] % 2)
        if modules["ctx_bank"]["scan_flops"] != sum(chain["length"] for chain in chains.values()):
            fail(f"the netlist has {modules['ctx_bank']['scan_flops']} scan flops, the chain report lists "
                 f"{sum(chain['length'] for chain in chains.values())}")
        return expected

    if sorted(bank_chains) != list(range(BANK_CHAINS)):
        fail(f"the partition's chain report gives chains {sorted(bank_chains)}, not 0 to {BANK_CHAINS - 1}")
    for bank in range(BANKS):
        for chain in range(BANK_CHAINS):
            expected[bank * BANK_CHAINS + chain] = (bank_chains[chain]["length"], bank_chains[chain]["inversions"] % 2)
    for index, chain in chains.items():
        if index in expected:
            fail(f"the top's chain report lists chain {index}, which belongs to a partition")
        expected[index] = (chain["length"], chain["inversions"] % 2)
    for name, report in (("ctx_cache", chains), ("ctx_bank", bank_chains)):
        listed = sum(chain["length"] for chain in report.values())
        if modules[name]["scan_flops"] != listed:
            fail(f"module {name} has {modules[name]['scan_flops']} scan flops, its chain report lists {listed}")
    if modules["ctx_cache"]["cells"].get("ctx_bank", 0) != BANKS:
        fail(f"the top holds {modules['ctx_cache']['cells'].get('ctx_bank', 0)} partitions, not {BANKS}")
    return expected


# CELL MODELS
# read_liberty leaves out the clock gates, and cells without pins (taps, fillers) have no function.
def write_models(path, modules, library_cells):
    used = {}
    for module in modules.values():
        for cell in module["cells"]:
            used.setdefault(cell, True)
            if cell not in module["empty_cells"]:
                used[cell] = False
    lines = []
    for cell, empty in sorted(used.items()):
        if cell in modules or cell in MACROS or cell in library_cells:
            continue
        if re.match(r"^ICGx\w+_ASAP7_75t_\w+$", cell):
            lines += [f"module {cell} (GCLK, CLK, ENA, SE);",
                      "  output GCLK;",
                      "  input CLK, ENA, SE;",
                      "  reg enable;",
                      "  always @(CLK or ENA or SE)",
                      "    if (!CLK)",
                      "      enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;",
                      "endmodule", ""]
        elif empty:
            lines += [f"module {cell} ();", "endmodule", ""]
        else:
            fail(f"no simulation model for cell {cell}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# TESTBENCH AND PATTERN
# Each chain gets its own pseudo-random sequence, so a wrong length, a swapped pair or a stuck flop shows
# as a mismatch.
def write_bench(work, level, module, expected):
    widths = port_widths(module)
    chain_count = widths.get("scan_in", 0)
    if widths.get("scan_out") != chain_count or sorted(expected) != list(range(chain_count)):
        fail(f"scan_in and scan_out are {chain_count} and {widths.get('scan_out')} bits wide, "
             f"and the chain reports give chains {sorted(expected)}")
    cycles = max(length for length, parity in expected.values()) + EXTRA_CYCLES

    generator = random.Random(1)
    with open(f"{work}/pattern.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write(format(generator.getrandbits(chain_count), f"0{chain_count}b") + "\n")

    connections = []
    clocks = []
    for direction, name, width in module["ports"]:
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name in CLOCKS:
            clocks.append(name)
            connections.append(f"    .{name}({name})")
        elif name in RESETS or name in SCAN_HELD_HIGH:
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            fail(f"port {name} is {direction}")
    if "clk" not in clocks:
        fail(f"{level} has no clk port")

    bench = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        f"  localparam CHAINS = {chain_count};",
        f"  localparam CYCLES = {cycles};",
        "",
        *[f"  reg {clock} = 1'b0;" for clock in clocks],
        "  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};",
        "  wire [CHAINS-1:0] scan_out;",
        "  reg [CHAINS-1:0] pattern [0:CYCLES-1];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Shift at 100 MHz, every clock in phase",
        "  always #5 begin",
        *[f"    {clock} = ~{clock};" for clock in clocks],
        "  end",
        "",
        "  // Sample scan_out and apply scan_in at each falling edge",
        "  initial begin",
        f"    $readmemb(\"{work}/pattern.mem\", pattern);",
        f"    log = $fopen(\"{work}/scan_out.txt\", \"w\");",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      #1;",
        "      $fdisplay(log, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        "      @(negedge clk);",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(f"{work}/scan_flush_tb.v", "w") as stream:
        stream.write("\n".join(bench))
    return chain_count, cycles


def prepare(arguments):
    chains = read_chains(arguments.chains)
    bank_chains = read_chains(arguments.bank_chains) if arguments.level == "ctx_cache" else None
    modules = {}
    for netlist in arguments.netlist:
        for name, module in read_netlist(netlist).items():
            if name in modules:
                fail(f"module {name} is defined twice")
            modules[name] = module
    needed = ["ctx_bank"] if arguments.level == "ctx_bank" else ["ctx_cache", "ctx_bank"]
    for name in needed:
        if name not in modules:
            fail(f"no module {name} in {' '.join(arguments.netlist)}")

    library_cells = set(re.findall(r"^module (\S+)\(", open(arguments.library).read(), re.M))
    write_models(f"{arguments.work}/models.v", modules, library_cells)
    expected = expected_chains(arguments.level, modules, chains, bank_chains)
    chain_count, cycles = write_bench(arguments.work, arguments.level, modules[arguments.level], expected)

    cells = sum(sum(module["cells"].values()) for module in modules.values())
    with open(f"{arguments.work}/expected.json", "w") as stream:
        json.dump({"chains": {str(index): list(value) for index, value in expected.items()}, "cycles": cycles,
                   "flops": sum(length for length, parity in expected.values())}, stream)
    print(f"scan_flush: {arguments.level}, {chain_count} chains, {cells} instances in the netlists, "
          f"{cycles} shift cycles")


# JUDGE
# Cycle t of scan_out.txt is sampled while scan_in holds pattern line t, so a chain of length L shows line t - L.
def judge(arguments):
    try:
        expected = json.load(open(f"{arguments.work}/expected.json"))
        patterns = open(f"{arguments.work}/pattern.mem").read().split()
        samples = open(f"{arguments.work}/scan_out.txt").read().split()
    except (OSError, ValueError) as error:
        fail(f"cannot read the simulation's input or output: {error}")
    if len(samples) != expected["cycles"] or len(patterns) != expected["cycles"]:
        fail(f"{len(samples)} scan_out samples for {expected['cycles']} cycles")
    width = len(patterns[0])
    failures = 0
    for index, (length, parity) in sorted((int(key), value) for key, value in expected["chains"].items()):
        bit = width - 1 - index
        sent = [int(line[bit]) for line in patterns]
        seen = [line[bit] for line in samples]
        unknown = [cycle for cycle in range(length, len(seen)) if seen[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, len(seen))
                 if seen[cycle] in "01" and int(seen[cycle]) != sent[cycle - length] ^ parity]
        if not unknown and not wrong:
            continue
        failures += 1
        delay = found_delay(sent, seen)
        detail = f"first at cycle {min(unknown + wrong)}"
        if delay is not None:
            detail += f"; scan_out follows scan_in {'inverted ' if delay[1] else ''}after {delay[0]} cycles"
        print(f"chain {index}: length {length}, parity {parity}: {len(unknown)} unknown and {len(wrong)} wrong "
              f"of {len(seen) - length} bits, {detail}")
    if failures:
        fail(f"{failures} of {len(expected['chains'])} chains")
    print(f"scan_flush: PASS, {len(expected['chains'])} chains, {expected['flops']:,} flops")


def found_delay(sent, seen):
    known_from = max([cycle + 1 for cycle, value in enumerate(seen) if value not in "01"], default=0)
    for delay in range(max(known_from, 1), len(seen) - 32):
        for parity in (0, 1):
            if all(int(seen[cycle]) == sent[cycle - delay] ^ parity for cycle in range(delay, len(seen))):
                return delay, parity
    return None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=("ctx_bank", "ctx_cache"), required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--bank-chains")
    setup.add_argument("--library", required=True)
    setup.add_argument("--work", required=True)
    check = commands.add_parser("judge")
    check.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.level == "ctx_cache" and not arguments.bank_chains:
            fail("the top needs the partition's chain report")
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
