#!/usr/bin/env python3
# Scan chain order from the final netlists

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap

SCRIPT = "flow/handoff/scan_order.py"
TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:#=])"
    r"|(?P<skip>//[^\n]*|/\*.*?\*/|\s+)",
    re.S,
)

# Output pins of the kit's standard cells, every other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "QN0", "QN1", "QN2", "QN3", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF\w*|SDF\w*|D[HL]Lx\w*|ASYNC\w*)_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


# Read the tokens of a netlist
def tokens(text, path):
    position = 0
    items = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        items.append(("name", match.group("escaped")) if kind == "escaped" else (kind, match.group(kind)))
    if position != len(text):
        raise TraceError(f"{path}: cannot read the end of the file")
    return items


class Reader:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise TraceError(f"no netlist {path}")
        with open(path) as handle:
            self.items = tokens(handle.read(), path)
        self.path = path
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise TraceError(f"{self.path}: the file ends early")
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            raise TraceError(f"{self.path}: expected {expected!r}, found {item[1]!r} (token {self.index})")
        self.index += 1
        return item

    def bounds(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    # Bits of a connection, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "constant":
            width, _, digits = value.partition("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            size = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(size))]
        if kind != "name":
            raise TraceError(f"{self.path}: unexpected {value!r} in a connection in {module.name}")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]


# Modules of a structural netlist, by name
def read_netlist(path):
    print(f"scan_order: reading {path}")
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.take()[1])
        modules[module.name] = module
        while reader.take()[1] != ";":
            pass
        while True:
            kind, value = reader.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                bounds = reader.bounds() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.ports[name] = value
                    if reader.take()[1] == ";":
                        break
                continue
            if value == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{path}: an assign in {module.name} joins {len(left)} bits to {len(right)}")
                module.assigns.update(zip(left, right))
                continue
            if kind != "name":
                raise TraceError(f"{path}: unexpected {value!r} in module {module.name}")
            instance = Instance(value, reader.take()[1])
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                instance.pins[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            if instance.name in module.instances:
                raise TraceError(f"{path}: instance {instance.name} appears twice in {module.name}")
            module.instances[instance.name] = instance
    if not modules:
        raise TraceError(f"{path} holds no module")
    return modules


# Drivers and pin nets of one module
class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.drivers = {}
        self.pin_nets = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                names = self.pin_names(instance, pin, len(bits))
                for name, net in zip(names, bits):
                    self.pin_nets[(instance.name, name)] = net
                    if self.is_output(instance, name):
                        self.drivers.setdefault(net, []).append((instance, name))
        for port, direction in module.ports.items():
            if direction != "input":
                continue
            for name in self.port_bits(module, port):
                self.drivers.setdefault(name, []).append((None, name))
        for left, right in module.assigns.items():
            self.drivers.setdefault(left, []).append(("assign", right))

    @staticmethod
    def port_bits(module, port):
        if port not in module.ranges:
            return [port]
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    # Names of a pin's bits, most significant first
    def pin_names(self, instance, pin, count):
        if instance.master in self.partitions:
            partition = self.partitions[instance.master]
            if pin not in partition.ports:
                raise TraceError(f"{instance.name}: {instance.master} has no port {pin}")
            names = self.port_bits(partition, pin)
            if len(names) != count:
                raise TraceError(f"{instance.name}.{pin} joins {count} bits to a port of {len(names)}")
            return names
        if count == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in reversed(range(count))]

    def is_output(self, instance, name):
        if instance.master in self.partitions:
            return self.partitions[instance.master].ports[name.split("[")[0]] == "output"
        return name.split("[")[0] in OUTPUT_PINS

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise TraceError(f"net {net} in {self.module.name} has {len(found)} drivers")
        return found[0]

    def net(self, instance, pin):
        net = self.pin_nets.get((instance.name, pin))
        if net is None:
            raise TraceError(f"{instance.name} ({instance.master}) in {self.module.name} has nothing on {pin}")
        return net


# Trace chains backward from each scan output, across partition pins
class Tracer:
    def __init__(self, top, partitions):
        self.top = Level(top, partitions)
        self.levels = {name: Level(module, {}) for name, module in partitions.items()}
        self.partitions = partitions
        self.clocks = {}

    # Step from a net to the cell or port that drives it
    def step(self, level, inside, net):
        driver = level.driver(net)
        instance, pin = driver
        if instance == "assign":
            return "assign", None, pin
        if instance is None:
            if inside is None:
                return "top port", None, pin
            outer = self.top.module.instances[inside]
            return "partition input", outer, self.top.net(outer, pin)
        return "cell", instance, pin

    # Port that clocks a pin, and whether the clock path inverts
    def clock_root(self, level, inside, net):
        key = (inside, net)
        if key in self.clocks:
            return self.clocks[key]
        start = key
        inverted = 0
        for _ in range(256):
            kind, instance, value = self.step(level, inside, net)
            if kind == "top port":
                result = (value, inverted)
                break
            if kind == "assign":
                net = value
                continue
            if kind == "partition input":
                level, inside, net = self.top, None, value
                continue
            if BUFFER.match(instance.master):
                net = level.net(instance, "A")
            elif INVERTER.match(instance.master):
                inverted ^= 1
                net = level.net(instance, "A")
            elif CLOCK_GATE.match(instance.master) and value == "GCLK":
                net = level.net(instance, "CLK")
            else:
                raise TraceError(f"the clock net {start[1]} reaches {instance.master} {instance.name} "
                                 f"pin {value}, not a buffer, inverter or clock gate")
        else:
            raise TraceError(f"the clock net {start[1]} does not reach a port")
        self.clocks[start] = result
        return result

    def element(self, kind, level, inside, instance):
        clock, inverted = self.clock_root(level, inside, level.net(instance, "CLK"))
        path = f"{inside}/{instance.name}" if inside else instance.name
        edge = SCAN_FLOP.match(instance.master) or LATCH.match(instance.master)
        return {"kind": kind, "instance": path, "name": instance.name, "inside": inside, "cell": instance.master,
                "clock": clock, "clock_inverted": inverted, "active": edge.group(1)}

    def trace(self, index):
        level = self.top
        inside = None
        net = f"scan_out[{index}]"
        if net not in self.top.drivers:
            raise TraceError(f"chain {index}: nothing drives scan_out[{index}]")
        steps = []
        crossings = []
        seen = set()
        for _ in range(1000000):
            kind, instance, value = self.step(level, inside, net)
            if kind == "top port":
                if value != f"scan_in[{index}]":
                    raise TraceError(f"chain {index}: scan_out[{index}] is reached from {value}, "
                                     f"not from scan_in[{index}]")
                break
            if kind == "assign":
                net = value
                continue
            if kind == "partition input":
                if not net.startswith("scan_in["):
                    raise TraceError(f"chain {index}: reaches the input {net} of {instance.name}")
                crossings.append((instance.name, "in", net))
                level, inside, net = self.top, None, value
                continue
            key = (inside, instance.name)
            if key in seen:
                raise TraceError(f"chain {index}: loops back to {instance.name}")
            seen.add(key)
            if instance.master in self.partitions:
                if not value.startswith("scan_out["):
                    raise TraceError(f"chain {index}: reaches the output {value} of {instance.name}")
                crossings.append((instance.name, "out", value))
                level, inside, net = self.levels[instance.master], instance.name, value
                continue
            where = f"{inside}/{instance.name}" if inside else instance.name
            scan_flop = SCAN_FLOP.match(instance.master)
            latch = LATCH.match(instance.master)
            if scan_flop and value == "QN":
                steps.append(("invert", where))
                steps.append(("element", self.element("flop", level, inside, instance)))
                net = level.net(instance, "SI")
            elif latch and value == "Q":
                steps.append(("element", self.element("lockup latch", level, inside, instance)))
                net = level.net(instance, "D")
            elif BUFFER.match(instance.master):
                steps.append(("buffer", where))
                net = level.net(instance, "A")
            elif INVERTER.match(instance.master):
                steps.append(("invert", where))
                steps.append(("inverter", where))
                net = level.net(instance, "A")
            else:
                raise TraceError(f"chain {index}: breaks at {instance.master} {where} pin {value}, "
                                 f"which is no scan flop, lockup latch, buffer or inverter")
        else:
            raise TraceError(f"chain {index}: no end found")

        # Walk forward from scan_in and count the inversions
        elements = []
        parity = 0
        buffers = 0
        inverters = 0
        for kind, item in reversed(steps):
            if kind == "element":
                item["polarity"] = parity
                elements.append(item)
            elif kind == "invert":
                parity ^= 1
            elif kind == "buffer":
                buffers += 1
            elif kind == "inverter":
                inverters += 1
        return {"chain": index, "elements": elements, "parity": parity, "buffers": buffers,
                "inverters": inverters, "crossings": list(reversed(crossings))}


# Read a chain order file of the flow
def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.match(r"^chain (\d+) (\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise TraceError(f"{path}:{number}: chain {current} appears twice")
                chains[current] = {"flops": int(header.group(2)), "cells": []}
            elif line.startswith(" ") and current is not None and len(line.split()) == 1:
                chains[current]["cells"].append(line.strip().replace("\\", ""))
            else:
                raise TraceError(f"{path}:{number}: cannot read {line.rstrip()!r}")
    if not chains:
        raise TraceError(f"{path} lists no chain")
    return chains


# Compare one traced chain, or its part in one module, with the flow's record
def compare(chain, names, record, label):
    problems = []
    if record is None:
        return [f"chain {chain['chain']}: {label} has no such chain"]
    flops = sum(1 for name, kind in names if kind == "flop")
    if flops != record["flops"]:
        problems.append(f"chain {chain['chain']}: {flops} flops traced, {label} lists {record['flops']}")
    traced = [name for name, _ in names]
    if traced != record["cells"]:
        where = next((index for index, pair in enumerate(zip(traced, record["cells"])) if pair[0] != pair[1]),
                     min(len(traced), len(record["cells"])))
        found = traced[where] if where < len(traced) else "the end"
        listed = record["cells"][where] if where < len(record["cells"]) else "the end"
        problems.append(f"chain {chain['chain']}: cell {where + 1} is {found}, {label} lists {listed}")
    return problems


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spread(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else float("inf")


def simple_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(*sentences):
    text = re.sub(r"``.*?``", lambda match: match.group(0).replace(" ", "\u00a0"), " ".join(sentences))
    lines = textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\u00a0", " ") for line in lines] + [""]


def clock_label(element):
    return element["clock"] + (" (inverted)" if element["clock_inverted"] else "")


def write_outputs(chains, folder):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "scan_order.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "kind", "instance", "cell", "clock", "input_polarity"])
        for chain in chains:
            for position, element in enumerate(chain["elements"], 1):
                writer.writerow([chain["chain"], position, element["kind"], element["instance"], element["cell"],
                                 clock_label(element), "inverted" if element["polarity"] else "true"])
    print(f"scan_order: wrote {path}")
    path = os.path.join(folder, "scan_chains.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "level", "flops", "lockup_latches", "buffers", "inverters",
                         "clocks", "scan_out_polarity"])
        for chain in chains:
            writer.writerow([chain["chain"], f"scan_in[{chain['chain']}]", f"scan_out[{chain['chain']}]",
                             chain["level"], chain["flops"], chain["latches"], chain["buffers"], chain["inverters"],
                             " ".join(chain["clocks"]), "inverted" if chain["parity"] else "true"])
    print(f"scan_order: wrote {path}")


def write_document(chains, summary, path):
    sources = summary["sources"]
    header = textwrap.wrap(f"Generated by {SCRIPT} from {', '.join(source['path'] for source in sources)}. "
                           f"Run python3 {SCRIPT} {summary['command']} on new netlists rather than editing "
                           "this page.", width=96, break_on_hyphens=False)
    lines = [".. " + header[0]] + ["   " + line for line in header[1:]] + [
        "",
        "Mangalore-LQ scan chain order",
        "=============================",
        "",
    ]
    run = f" of {summary['run']}" if summary["run"] else ""
    lines += paragraph(
        f"This page is generated by ``{SCRIPT}``, which traces every scan chain through the final",
        f"netlists{run} from its ``scan_in`` pin to its ``scan_out`` pin. The chains were",
        "traced through the connections of the netlists, not copied from the flow's record of the stitching,",
        f"and {summary['compared']}.")
    rows = [[source["path"], source["module"], source["checksum"]] for source in sources]
    lines += simple_table(["Netlist", "Module", "MD5"], rows)
    lines.append("")
    flops = [element for chain in chains for element in chain["elements"] if element["kind"] == "flop"]
    latches = [element for chain in chains for element in chain["elements"] if element["kind"] != "flop"]
    edges = {("rising" if element["active"] == "H" else "falling") for element in flops}
    phases = {("low" if (element["active"] == "L") != bool(element["clock_inverted"]) else "high")
              for element in latches}
    cells = sorted({re.sub(r"x\w+$", "", element["cell"]) for element in flops})
    lines += paragraph(
        f"The block has {len(chains)} chains. Every flop shifts on the {' or '.join(sorted(edges))} edge of its",
        "clock while ``scan_en`` and ``test_mode`` are high. The scan flops",
        f"({', '.join(f'``{cell}``' for cell in cells)}) have only an inverting output, so every flop inverts",
        "the bit that it passes on, and a chain with an odd number of flops delivers the inverse of the bit",
        "shifted in.")
    partition_chains = [chain for chain in chains if chain["elements"] and chain["elements"][0]["inside"]]
    headed = all(chain["elements"][0]["kind"] == "lockup latch" for chain in partition_chains)
    lines += paragraph(
        *([f"Every lockup latch is transparent while its clock is {' or '.join(sorted(phases))}."] if phases else []),
        *(["A partition chain starts with a lockup latch between the partition's ``scan_in`` pin and its",
           "first flop."] if partition_chains and headed else []),
        "A top chain takes a lockup latch where it changes clock.")
    lines += ["Chains", "------", ""]
    rows = []
    for chain in chains:
        rows.append([chain["chain"], f"``scan_in[{chain['chain']}]``", f"``scan_out[{chain['chain']}]``",
                     chain["level"], chain["flops"], chain["latches"], ", ".join(chain["clocks"]),
                     "inverted" if chain["parity"] else "true"])
    lines += simple_table(["Chain", "Input", "Output", "Level", "Flops", "Lockup latches", "Clocks",
                           "Output polarity"], rows)
    lines.append("")
    lines += paragraph(
        "Output polarity says whether a bit shifted in at ``scan_in`` leaves ``scan_out`` as it went in",
        "(true) or inverted. It counts the flops of the chain and any inverter that the flow placed on the",
        "path.")
    rows = []
    for level, lengths in summary["lengths"].items():
        rows.append([level, len(lengths), f"{min(lengths)} to {max(lengths)}", f"{spread(lengths):.2f}%"])
    lines += simple_table(["Level", "Chains", "Flops per chain", "Spread"], rows)
    lines.append("")
    lines += paragraph(
        "The spread is the difference between the longest and the shortest chain of a level, over the",
        "shortest.",
        *[f"{note}." for note in summary["unscanned"]])
    lines += ["Element lists", "-------------", ""]
    lines += paragraph(
        "The order of every chain is written to the build's hand-off folder (``build/handoff/scan``).",
        "``scan_chains.csv`` holds the table above with the buffers and inverters that each chain passes",
        "through, and ``scan_order.csv`` lists every element of every chain from ``scan_in`` to",
        "``scan_out``, one a line.")
    rows = [
        ["``chain``", "Chain number, the index of its ``scan_in`` and ``scan_out`` pins"],
        ["``position``", "Place in the chain, 1 next to ``scan_in``"],
        ["``kind``", "``flop`` or ``lockup latch``"],
        ["``instance``", "Instance path, ``u_bankN/`` and the partition's own cell name for a partition cell"],
        ["``cell``", "Library cell"],
        ["``clock``", "Clock pin of the block that clocks the element"],
        ["``input_polarity``", "``inverted`` when the bit at the element's scan input is the inverse of the "
                               "bit at ``scan_in``"],
    ]
    lines += simple_table(["Column", "Meaning"], rows)
    lines.append("")
    lines += paragraph(
        "The k-th flop of a chain captures at the k-th shift edge the bit that was on ``scan_in`` before the",
        "first edge, because a lockup latch adds no cycle. It holds that bit inverted where its row says",
        "``inverted``, and its ``QN`` output shows the inverse of what it holds.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan_order: wrote {path}")


# Trace and check every chain of the netlists given
def build(arguments):
    sources = []
    partition_modules = read_netlist(arguments.partition_netlist)
    if arguments.partition not in partition_modules:
        raise TraceError(f"{arguments.partition_netlist} has no module {arguments.partition}")
    partition = partition_modules[arguments.partition]
    sources.append({"path": arguments.partition_netlist, "module": arguments.partition,
                    "checksum": checksum(arguments.partition_netlist)})
    if arguments.top_netlist:
        top_modules = read_netlist(arguments.top_netlist)
        if arguments.top not in top_modules:
            raise TraceError(f"{arguments.top_netlist} has no module {arguments.top}")
        top = top_modules[arguments.top]
        sources.insert(0, {"path": arguments.top_netlist, "module": arguments.top,
                           "checksum": checksum(arguments.top_netlist)})
        tracer = Tracer(top, {arguments.partition: partition})
        expected = arguments.chains
    else:
        top = partition
        tracer = Tracer(partition, {})
        expected = arguments.partition_chains
        print(f"scan_order: no top netlist given, tracing {arguments.partition} alone")

    # Count the chains at the level's pins
    inputs = len(Level.port_bits(top, "scan_in")) if "scan_in" in top.ports else 0
    outputs = len(Level.port_bits(top, "scan_out")) if "scan_out" in top.ports else 0
    if inputs != expected or outputs != expected:
        raise TraceError(f"{top.name} has {inputs} scan inputs and {outputs} scan outputs, not {expected}")

    # Trace every chain
    chains = []
    problems = []
    copies = sorted((instance.name for instance in top.instances.values() if instance.master == arguments.partition),
                    key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    partition_count = len(Level.port_bits(partition, "scan_in"))
    top_count = expected - partition_count * len(copies)
    for index in range(expected):
        try:
            chain = tracer.trace(index)
        except TraceError as error:
            message = str(error)
            problems.append(message if message.startswith("chain ") else f"chain {index}: {message}")
            continue
        elements = chain["elements"]
        chain["flops"] = sum(1 for element in elements if element["kind"] == "flop")
        chain["latches"] = len(elements) - chain["flops"]
        chain["clocks"] = sorted({clock_label(element) for element in elements})
        insides = sorted({element["inside"] or "" for element in elements})
        if chain["crossings"]:
            names = sorted({crossing[0] for crossing in chain["crossings"]})
            pins = [crossing[2] for crossing in chain["crossings"]]
            chain["level"] = f"{arguments.partition} ({', '.join(names)})"
            local = index - top_count
            wanted = copies[local // partition_count] if 0 <= local < partition_count * len(copies) else None
            if names != [wanted] or insides != [wanted] or pins != [f"scan_in[{local % partition_count}]",
                                                                    f"scan_out[{local % partition_count}]"]:
                problems.append(f"chain {index}: runs through {', '.join(f'{a}/{c}' for a, _, c in chain['crossings'])}"
                                f", not through {wanted} alone")
        else:
            chain["level"] = top.name
            if index >= top_count:
                problems.append(f"chain {index}: stays in {top.name}, where a partition chain is expected")
        chains.append(chain)
        print(f"scan_order: chain {index}: {chain['flops']} flops, {chain['latches']} lockup latches, "
              f"{chain['buffers']} buffers, {chain['inverters']} inverters, {chain['level']}, "
              f"scan_out {'inverted' if chain['parity'] else 'true'}")
    if len(chains) != expected:
        problems.append(f"{len(chains)} chains traced, not {expected}")

    # Put every scan flop on exactly one chain
    levels = [(None, top)] + [(name, partition) for name in copies]
    on_chain = {}
    for chain in chains:
        for element in chain["elements"]:
            key = (element["inside"], element["name"])
            if key in on_chain:
                problems.append(f"{element['instance']} is on chains {on_chain[key]} and {chain['chain']}")
            on_chain[key] = chain["chain"]
    unscanned = []
    groups_of = {}
    missing = []
    for inside, module in levels:
        left = {}
        for instance in module.instances.values():
            if (inside, instance.name) in on_chain:
                continue
            if SCAN_FLOP.match(instance.master) or instance.name.startswith("scan_lockup_"):
                missing.append(f"{inside + '/' if inside else ''}{instance.name}")
            elif SEQUENTIAL.match(instance.master):
                left[instance.master] = left.get(instance.master, 0) + 1
                groups_of.setdefault(inside, set()).add(instance.name.split(".")[0])
        if left and inside in (None, copies[0] if copies else None):
            count = sum(left.values())
            groups = sorted(groups_of.get(inside, set()))
            unscanned.append(f"{count} flops of {module.name} are not scanned, all of them below "
                             f"{', '.join(f'``{group}``' for group in groups)} "
                             f"({', '.join(f'{number} {master}' for master, number in sorted(left.items()))})")

    if missing:
        shown = ", ".join(missing[:3]) + (f" and {len(missing) - 3} more" if len(missing) > 3 else "")
        problems.append(f"{len(missing)} scan cells are on no chain: {shown}")

    # Compare with the flow's records
    compared = []
    records = [(arguments.top_chains, None)] if arguments.top_netlist else []
    records.append((arguments.partition_chain_file, arguments.partition))
    for path, level in records:
        if not path or not os.path.isfile(path):
            print(f"scan_order: no chain record {path}, so the comparison with it is left out")
            continue
        record = read_chain_file(path)
        label = path
        for chain in chains:
            if level is None and chain["level"] == top.name:
                names = [(element["name"], element["kind"]) for element in chain["elements"]]
                problems += compare(chain, names, record.get(chain["chain"]), label)
            elif level is not None and (not arguments.top_netlist or chain["level"] != top.name):
                local = (chain["chain"] - top_count) % partition_count if arguments.top_netlist else chain["chain"]
                names = [(element["name"], element["kind"]) for element in chain["elements"]]
                problems += compare(chain, names, record.get(local), label)
        compared.append(path)
        print(f"scan_order: compared the traced chains with {path}")

    lengths = {}
    for chain in chains:
        level = top.name if chain["level"] == top.name else arguments.partition
        lengths.setdefault(level, []).append(chain["flops"])
    if compared:
        text = "the result was compared with " + " and ".join(f"``{os.path.basename(path)}`` of "
                                                           f"{os.path.basename(os.path.dirname(path))}"
                                                           for path in compared) + ", cell by cell"
    else:
        text = "no record of the stitching was at hand to compare with"
    command = [f"--top-netlist {arguments.top_netlist}" if arguments.top_netlist else "",
               f"--partition-netlist {arguments.partition_netlist}", f"--run {arguments.run}" if arguments.run else "",
               f"--out {arguments.out}" if arguments.out else "", f"--doc {arguments.doc}" if arguments.doc else ""]
    summary = {"sources": sources, "lengths": lengths, "unscanned": unscanned, "compared": text,
               "run": arguments.run, "command": " ".join(part for part in command if part)}
    return chains, summary, problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the final netlists.")
    parser.add_argument("--top-netlist", help="netlist of the top, without it the partition is traced alone")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-chains", help="the flow's chain record of the top, by default beside its netlist")
    parser.add_argument("--partition-chain-file",
                        help="the flow's chain record of the partition, by default beside its netlist")
    parser.add_argument("--top", default="mangalore_lq")
    parser.add_argument("--partition", default="lq_bank")
    parser.add_argument("--chains", type=int, default=32, help="chains of the whole block")
    parser.add_argument("--partition-chains", type=int, default=6, help="chains of one partition")
    parser.add_argument("--run", help="name of the run that made the netlists, for the page")
    parser.add_argument("--out", help="folder for scan_order.csv and scan_chains.csv")
    parser.add_argument("--doc", help="reStructuredText page to write, from a full trace only")
    arguments = parser.parse_args()
    if arguments.top_netlist and not arguments.top_chains:
        arguments.top_chains = os.path.join(os.path.dirname(arguments.top_netlist), "scan_chains.txt")
    if not arguments.partition_chain_file:
        arguments.partition_chain_file = os.path.join(os.path.dirname(arguments.partition_netlist),
                                                      "scan_chains.txt")
    if arguments.doc and not arguments.top_netlist:
        parser.error("--doc needs --top-netlist, because the page covers every chain of the block")

    try:
        chains, summary, problems = build(arguments)
    except (OSError, TraceError) as error:
        print(f"scan_order: {error}")
        print("scan_order: FAIL, the chains could not be traced")
        return 1
    for problem in problems:
        print(f"scan_order: {problem}")
    for level, lengths in summary["lengths"].items():
        print(f"scan_order: {level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"spread {spread(lengths):.2f}%")
    if problems:
        print(f"scan_order: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    if arguments.out:
        write_outputs(chains, arguments.out)
    if arguments.doc:
        write_document(chains, summary, arguments.doc)
    print(f"scan_order: PASS, {len(chains)} chains traced from scan_in to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
