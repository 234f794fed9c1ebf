#!/usr/bin/env python3
# Scan shift testbench generator

import argparse
import random
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
SHIFT_PERIOD_NS = 10


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = {}
        self.instance_lines = {}


# Name of an instance without its escape
def bare_name(token):
    return token[1:] if token.startswith("\\") else token


# Name as written in Verilog, escaped where needed
def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


# Read ports and instances of every module in a netlist
def read_netlist(path, modules):
    current = None
    pending = None
    with open(path) as netlist:
        lines = netlist.read().split("\n")
    for number, line in enumerate(lines):
        if pending is not None:
            pending[1].append(line)
            if line.rstrip().endswith(");"):
                current.instances[pending[0]][1] = " ".join(pending[1])
                pending = None
            continue
        stripped = line.strip()
        if stripped.startswith("module "):
            current = Module(stripped.split()[1].split("(")[0])
            modules[current.name] = current
            continue
        if current is None:
            continue
        match = DECLARATION.match(line)
        if match:
            direction, msb, lsb, names = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            for name in names.split(","):
                current.ports.append((direction, bare_name(name.strip()), width))
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            master, token, rest = match.groups()
            name = bare_name(token)
            current.instances[name] = [master, rest]
            current.instance_lines[name] = (path, number)
            if not rest.rstrip().endswith(");"):
                pending = (name, [rest])
    return lines


# Read a chain order file of the flow, cells from scan_in to scan_out
def read_chains(path, prefix, offset):
    chains = []
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            # Take the chain's own scan_in index where the record gives one
            if fields[0] == "chain":
                port = int(fields[1])
                if len(fields) > 3:
                    port = int(re.search(r"\[(\d+)\]", fields[2]).group(1))
                chains.append({"port": port + offset, "flops": int(fields[-1]), "cells": [],
                               "prefix": prefix, "source": path})
            else:
                chains[-1]["cells"].append(line.strip().replace("\\", ""))
    return chains


# Pins named in an instance's connections
def pin_names(connections):
    return set(re.findall(r"\.([A-Za-z_]\w*)\s*\(", connections))


# Find the flops and the lockup latches of each chain in the netlist
def classify_cells(chains, modules, top):
    for chain in chains:
        module = top
        if chain["prefix"]:
            module = modules[top.instances[chain["prefix"]][0]]
        kinds = []
        for cell in chain["cells"]:
            if cell not in module.instances:
                sys.exit(f"scan: cell {cell} of {chain['source']} is not in module {module.name}")
            master, connections = module.instances[cell]
            pins = pin_names(connections)
            if "SI" in pins:
                kinds.append(("flop", "QN" if "QN" in pins else "Q"))
            else:
                kinds.append(("latch", "Q"))
        flops = sum(1 for kind in kinds if kind[0] == "flop")
        if flops != chain["flops"]:
            sys.exit(f"scan: chain at scan_in[{chain['port']}] lists {chain['flops']} flops, "
                     f"the netlist has {flops} scan flops among its cells")
        chain["kinds"] = kinds


# Open the scan input of the middle flop of a chain in a copy of the netlist
def cut_chain(lines, modules, top, chain, output):
    if chain["prefix"]:
        sys.exit(f"scan: scan_in[{chain['port']}] runs through {chain['prefix']}; cut a chain of the level itself")
    module = top
    flops = [cell for cell, kind in zip(chain["cells"], chain["kinds"]) if kind[0] == "flop"]
    victim = flops[len(flops) // 2]
    path, number = module.instance_lines[victim]
    for index in range(number, len(lines)):
        edited = re.sub(r"\.SI\([^()]*\)", ".SI()", lines[index])
        if edited != lines[index]:
            lines[index] = edited
            break
    else:
        sys.exit(f"scan: no SI pin found on {victim}")
    with open(output, "w") as netlist:
        netlist.write("\n".join(lines))
    print(f"scan: wrote {output} with the scan input of {victim} open "
          f"(flop {len(flops) // 2 + 1} of the chain at scan_in[{chain['port']}])")


# Pattern that starts with both transitions, then runs at random
def make_pattern(length, seed):
    generator = random.Random(seed)
    head = [0, 0, 1, 1, 0, 0, 1, 1]
    return (head + [generator.randint(0, 1) for _ in range(length)])[:length]


# Verilog literal with bit 0 first in the list
def bits_literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


# Write the testbench
def write_bench(path, top, modules, chains, clocks, constants):
    # Shift twice the longest chain, so that each chain fills and then empties
    cycles = 2 * max(chain["flops"] for chain in chains) + 16
    chains = sorted(chains, key=lambda chain: chain["port"])
    out = []
    emit = out.append

    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")

    # Declare the pins
    for direction, name, width in top.ports:
        vector = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        emit(f"  {kind} {vector}{verilog_name(name)};")
    emit("  integer cycle;")
    emit("  integer failures;")
    emit("  integer passes;")
    emit("")

    # Instantiate the netlist
    connections = ",\n    ".join(f".{verilog_name(name)}({verilog_name(name)})" for _, name, _ in top.ports)
    emit(f"  {top.name} dut (\n    {connections}\n  );")
    emit("")

    # Hold the shift mode
    emit("  initial begin")
    for direction, name, width in top.ports:
        if direction != "input":
            continue
        value = constants.get(name, 0)
        if name in clocks:
            value = 0
        emit(f"    {verilog_name(name)} = {value};")
    emit("  end")
    emit("")

    # Run the clocks at the shift rate
    half = SHIFT_PERIOD_NS / 2
    for clock in clocks:
        emit(f"  always #{half} {clock} = ~{clock};")
    emit("")

    # Declare each chain's pattern and its cells
    for index, chain in enumerate(chains):
        pattern = make_pattern(cycles, 1000 + chain["port"])
        emit(f"  localparam [{cycles - 1}:0] PATTERN_{index} = {bits_literal(pattern)};")
        cells = chain["cells"]
        prefix = verilog_name(chain["prefix"]) + "." if chain["prefix"] else ""
        taps = ", ".join(f"dut.{prefix}{verilog_name(cell)}.{kind[1]}"
                         for cell, kind in zip(reversed(cells), reversed(chain["kinds"])))
        emit(f"  wire [{len(cells) - 1}:0] cells_{index} = {{{taps}}};")
        # Expect each cell to hold the bit shifted in as many flops ago, inverted by each SDFH on the way
        expected = []
        flops = 0
        for kind in chain["kinds"]:
            if kind[0] == "flop":
                flops += 1
            expected.append(pattern[cycles - 1 - flops] ^ (flops & 1))
        emit(f"  localparam [{len(cells) - 1}:0] FINAL_{index} = {bits_literal(expected)};")
        emit(f"  reg [{len(cells) - 1}:0] state_{index};")
    emit("")

    # Name the cells for the report of a broken chain
    emit("  reg [8*160-1:0] cell_name;")
    emit("  task name_cell(input integer chain, input integer position);")
    emit("    begin")
    emit("      cell_name = \"?\";")
    emit("      case (chain)")
    for index, chain in enumerate(chains):
        emit(f"        {index}: case (position)")
        for position, cell in enumerate(chain["cells"]):
            label = (chain["prefix"] + "/" if chain["prefix"] else "") + cell
            emit(f"          {position}: cell_name = \"{label}\";")
        emit("          default: ;")
        emit("        endcase")
    emit("        default: ;")
    emit("      endcase")
    emit("    end")
    emit("  endtask")
    emit("")

    # Shift and compare every cycle
    emit("  integer mismatches [0:%d];" % (len(chains) - 1))
    emit("  integer first_bad [0:%d];" % (len(chains) - 1))
    emit("  integer index;")
    emit("  reg expected;")
    emit("  reg reported;")
    emit("  initial begin")
    emit("    failures = 0;")
    emit("    passes = 0;")
    emit(f"    for (index = 0; index < {len(chains)}; index = index + 1) begin")
    emit("      mismatches[index] = 0;")
    emit("      first_bad[index] = -1;")
    emit("    end")
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    emit(f"    $display(\"scan: {top.name}, {len(chains)} chains of {lengths} flops, "
         f"{cycles} shift cycles at {SHIFT_PERIOD_NS} ns\");")
    # Sample late in the low phase, where the lockup latch at a chain end is transparent
    emit(f"    #{SHIFT_PERIOD_NS // 2 + 1};")
    emit(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, chain in enumerate(chains):
        emit(f"      scan_in[{chain['port']}] = PATTERN_{index}[cycle];")
    emit(f"      #{SHIFT_PERIOD_NS - 2};")
    for index, chain in enumerate(chains):
        length = chain["flops"]
        emit(f"      if (cycle >= {length}) begin")
        emit(f"        expected = PATTERN_{index}[cycle - {length}] ^ 1'b{length & 1};")
        emit(f"        if (scan_out[{chain['port']}] !== expected) begin")
        emit(f"          if (first_bad[{index}] < 0) first_bad[{index}] = cycle;")
        emit(f"          mismatches[{index}] = mismatches[{index}] + 1;")
        emit("        end")
        emit("      end")
    emit(f"      if (cycle == {cycles - 1}) begin")
    for index, chain in enumerate(chains):
        emit(f"        state_{index} = cells_{index};")
    emit("      end")
    emit("      if (cycle % 200 == 199)")
    emit(f"        $display(\"scan: cycle %0d of {cycles}\", cycle + 1);")
    emit("      #2;")
    emit("    end")
    emit("")

    # Report each chain's output and its cells' final state
    for index, chain in enumerate(chains):
        port = chain["port"]
        length = chain["flops"]
        emit(f"    if (mismatches[{index}] == 0) begin")
        emit(f"      passes = passes + 1;")
        inverted = ", inverted" if length & 1 else ""
        emit(f"      $display(\"scan: chain scan_in[{port}] to scan_out[{port}], {length} flops: "
             f"pattern seen after {length} cycles{inverted}\");")
        emit("    end else begin")
        emit("      failures = failures + 1;")
        emit(f"      $display(\"scan: chain scan_in[{port}] to scan_out[{port}], {length} flops: "
             f"FAIL, %0d wrong bits from cycle %0d\", mismatches[{index}], first_bad[{index}]);")
        emit("    end")
        emit(f"    if (state_{index} === FINAL_{index}) begin")
        emit("      passes = passes + 1;")
        emit(f"      $display(\"scan: chain scan_in[{port}] holds the pattern in the recorded order, "
             f"{len(chain['cells'])} cells\");")
        emit("    end else begin")
        emit("      failures = failures + 1;")
        emit("      reported = 0;")
        emit(f"      for (index = 0; index < {len(chain['cells'])}; index = index + 1)")
        emit(f"        if (state_{index}[index] !== FINAL_{index}[index] && !reported) begin")
        emit(f"          name_cell({index}, index);")
        emit(f"          $display(\"scan: chain scan_in[{port}] FAIL, first wrong cell is %0d of "
             f"{len(chain['cells'])}, %0s, holds %b\", index + 1, cell_name, state_{index}[index]);")
        emit("          reported = 1;")
        emit("        end")
        emit("    end")
    emit("")
    emit("    if (failures == 0)")
    emit("      $display(\"SCAN SHIFT PASS\");")
    emit("    else")
    emit("      $display(\"SCAN SHIFT FAIL\");")
    emit("    $display(\"%0d passed, %0d failed\", passes, failures);")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    emit("")

    # Stand in for cells that have no pins
    defined = set(modules)
    empty = sorted({master for module in modules.values() for master, connections in module.instances.values()
                    if master not in defined and connections.strip().startswith(");")})
    for master in empty:
        emit(f"module {master};")
        emit("endmodule")
        emit("")

    with open(path, "w") as bench:
        bench.write("\n".join(out))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for a netlist.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; give the level's own first, then any partition netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="chain order file, optionally as FILE:INSTANCE:FIRST_PORT for a partition")
    parser.add_argument("--clocks", default="clk,reg_clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-chain", type=int, help="write a copy of the first netlist with this chain cut")
    parser.add_argument("--cut-out", help="file for the cut netlist")
    arguments = parser.parse_args()

    # Read the netlists and the chain order
    modules = {}
    first_lines = None
    for path in arguments.netlist:
        lines = read_netlist(path, modules)
        if first_lines is None:
            first_lines = lines
    if arguments.top not in modules:
        sys.exit(f"scan: module {arguments.top} is not in the netlists")
    top = modules[arguments.top]
    chains = []
    for entry in arguments.chains:
        fields = entry.split(":")
        prefix = fields[1] if len(fields) > 1 else ""
        offset = int(fields[2]) if len(fields) > 2 else 0
        chains.extend(read_chains(fields[0], prefix, offset))
    classify_cells(chains, modules, top)
    print(f"scan: read {len(chains)} chains with {sum(chain['flops'] for chain in chains)} flops "
          f"and {sum(len(chain['cells']) - chain['flops'] for chain in chains)} lockup latches")

    # Cut one chain in a copy of the netlist
    if arguments.cut_chain is not None:
        chain = next(chain for chain in chains if chain["port"] == arguments.cut_chain)
        cut_chain(first_lines, modules, top, chain, arguments.cut_out)

    # Hold scan enable and test mode high and every reset released
    port_names = {name for _, name, _ in top.ports}
    clocks = [clock for clock in arguments.clocks.split(",") if clock in port_names]
    constants = {"scan_en": 1, "test_mode": 1}
    for name in port_names:
        if name.endswith("rst_n"):
            constants[name] = 1
    cycles = write_bench(arguments.out, top, modules, chains, clocks, constants)
    print(f"scan: wrote {arguments.out}, {cycles} shift cycles on {', '.join(clocks)}")


if __name__ == "__main__":
    main()
