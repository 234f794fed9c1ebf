#!/usr/bin/env python3
"""Scan chain lengths at each level"""

import argparse
import re
import sys
from collections import defaultdict

from netlist import ParseError, plain_name, read_lef_masters, read_netlist

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def read_chains(path):
    """Chain number to (recorded flop count, cells from scan_in to scan_out)"""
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
                    raise ParseError(f"{path}:{number}: chain {current} appears twice")
                chains[current] = (int(header.group(2)), [])
            elif line.startswith(" ") and current is not None and len(line.split()) == 1:
                chains[current][1].append(plain_name(line.strip()))
            else:
                raise ParseError(f"{path}:{number}: cannot read {line.rstrip()!r}")
    return chains


class Connectivity:
    """Loads of every net of one module, with the pins that drive onward"""

    def __init__(self, module, masters, partitions):
        self.module = module
        self.masters = masters
        self.partitions = partitions
        self.loads = defaultdict(list)
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                for name, bit in self.pin_bits(instance, pin, bits):
                    if self.direction(instance, name) == "input":
                        self.loads[bit].append((instance, name))

    def pin_names(self, instance, pin):
        """Names of a pin's bits, most significant first"""
        if instance.master in self.partitions:
            module = self.partitions[instance.master]
            if pin not in module.ports:
                raise ParseError(f"{instance.name}: {instance.master} has no port {pin}")
            if pin not in module.ranges:
                return [pin]
            high, low = module.ranges[pin]
            step = -1 if high >= low else 1
            return [f"{pin}[{index}]" for index in range(high, low + step, step)]
        if instance.master not in self.masters:
            raise ParseError(f"{instance.name} is a {instance.master}, which no LEF describes")
        pins = self.masters[instance.master]["pins"]
        if pin in pins:
            return [pin]
        indices = [int(name[len(pin) + 1:-1]) for name in pins
                   if name.startswith(pin + "[") and name[len(pin) + 1:-1].isdigit()]
        if not indices:
            raise ParseError(f"{instance.name}: {instance.master} has no pin {pin}")
        return [f"{pin}[{index}]" for index in sorted(indices, reverse=True)]

    def pin_bits(self, instance, pin, bits):
        names = self.pin_names(instance, pin)
        if len(names) != len(bits):
            raise ParseError(f"{instance.name}.{pin} has {len(bits)} bits, not {len(names)}")
        return zip(names, bits)

    def direction(self, instance, name):
        if instance.master in self.partitions:
            return self.partitions[instance.master].ports[name.split("[")[0]]
        return self.masters[instance.master]["pins"][name]

    def sinks(self, net, lockup):
        """Scan inputs, lockup latches, partition pins and ports that a net reaches through buffers"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^scan_out\[\d+\]$", net) and "scan_out" in self.module.ports:
                found.append(("port", net))
            for instance, pin in self.loads.get(net, []):
                if pin == "SI":
                    found.append(("flop", instance.name))
                elif instance.master.startswith(lockup) and instance.name.startswith("scan_lockup_") and pin == "D":
                    found.append(("latch", instance.name))
                elif instance.master in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", f"{instance.name}/{pin}"))
                elif PASS_THROUGH.match(instance.master) and "Y" in instance.pins:
                    pending.extend(instance.pins["Y"])
        return found

    def output_net(self, name, pin):
        bits = self.instances[name].pins.get(pin, [])
        if len(bits) != 1:
            raise ParseError(f"{name} has no single net on {pin}")
        return bits[0]

    def partition_net(self, name, port, bit):
        instance = self.instances[name]
        for pin, net in self.pin_bits(instance, port, instance.pins.get(port, [])):
            if pin == f"{port}[{bit}]":
                return net
        raise ParseError(f"{name} has no net on {port}[{bit}]")


def trace(connectivity, start, lockup):
    """Elements of one chain from a scan input to the port or pin it ends on"""
    elements = []
    net = start
    for _ in range(200000):
        sinks = connectivity.sinks(net, lockup)
        if len(sinks) != 1:
            return elements, f"{len(sinks)} scan sinks on net {net} after {len(elements)} cells"
        kind, name = sinks[0]
        if kind in ("port", "partition"):
            return elements, name
        elements.append((kind, name))
        net = connectivity.output_net(name, "Q" if kind == "latch" else "QN")
    return elements, "no end"


def check_level(label, netlist, design, chains_path, count, masters, partitions, lockup, tolerance):
    print(f"scan: {label}: reading {netlist} and {chains_path}")
    modules = read_netlist(netlist)
    if design not in modules:
        raise ParseError(f"{netlist} has no module {design}")
    module = modules[design]
    connectivity = Connectivity(module, masters, partitions)
    recorded = read_chains(chains_path)
    problems = []
    if sorted(recorded) != list(range(count)):
        problems.append(f"{chains_path} lists chains {sorted(recorded)}, not 0 to {count - 1}")
    lengths = []
    for chain in range(count):
        elements, end = trace(connectivity, f"scan_in[{chain}]", lockup)
        flops = sum(1 for kind, _ in elements if kind == "flop")
        lengths.append(flops)
        names = [name for _, name in elements]
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        if chain in recorded:
            listed_count, listed = recorded[chain]
            if listed != names:
                where = next((index for index, pair in enumerate(zip(listed, names)) if pair[0] != pair[1]),
                             min(len(listed), len(names)))
                problems.append(f"chain {chain} differs from {chains_path} at cell {where}")
            if listed_count != flops:
                problems.append(f"chain {chain} holds {flops} flops, {chains_path} says {listed_count}")
        print(f"scan: {label}: chain {chain} holds {flops} flops "
              f"and {len(elements) - flops} lockup latches, ends at {end}")
    if module.ranges.get("scan_in", (count - 1, 0))[0] + 1 < count:
        problems.append(f"{design} has fewer than {count} scan inputs")
    shortest, longest = min(lengths), max(lengths)
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    print(f"scan: {label}: {count} chains of {shortest} to {longest} flops, "
          f"spread {spread:.2f}% of the shortest")
    if spread > tolerance:
        problems.append(f"{label} spread {spread:.2f}% is over {tolerance:g}%")
    return connectivity, spread, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition", default="lq_bank")
    parser.add_argument("--top", default="mangalore_lq")
    parser.add_argument("--partition-count", type=int, default=6)
    parser.add_argument("--top-count", type=int, default=8)
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--total", type=int, default=32)
    parser.add_argument("--lockup", default="DLL", help="master prefix of the lockup latches, which repair may resize")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    arguments = parser.parse_args()

    # Trace each level's chains
    try:
        masters = read_lef_masters(arguments.lef)
        partition_modules = read_netlist(arguments.partition_netlist)
        if arguments.partition not in partition_modules:
            raise ParseError(f"{arguments.partition_netlist} has no module {arguments.partition}")
        partitions = {arguments.partition: partition_modules[arguments.partition]}
        _, bank_spread, problems = check_level(
            arguments.partition, arguments.partition_netlist, arguments.partition,
            arguments.partition_chains, arguments.partition_count, masters, {}, arguments.lockup,
            arguments.tolerance)
        connectivity, top_spread, top_problems = check_level(
            arguments.top, arguments.top_netlist, arguments.top, arguments.top_chains,
            arguments.top_count, masters, partitions, arguments.lockup, arguments.tolerance)
        problems += top_problems

        # Follow each partition chain from the top's pins to the partition and back
        copies = sorted((instance.name for instance in connectivity.module.instances
                         if instance.master == arguments.partition),
                        key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
        if len(copies) != arguments.copies:
            problems.append(f"{arguments.top} holds {len(copies)} copies of {arguments.partition}")
        joined = 0
        for copy_index, name in enumerate(copies):
            for chain in range(arguments.partition_count):
                number = arguments.top_count + arguments.partition_count * copy_index + chain
                _, end = trace(connectivity, f"scan_in[{number}]", arguments.lockup)
                back = connectivity.sinks(connectivity.partition_net(name, "scan_out", chain), arguments.lockup)
                if end != f"{name}/scan_in[{chain}]":
                    problems.append(f"scan_in[{number}] reaches {end}, not {name}/scan_in[{chain}]")
                elif back != [("port", f"scan_out[{number}]")]:
                    problems.append(f"{name}/scan_out[{chain}] reaches {back}, not scan_out[{number}]")
                else:
                    joined += 1
        print(f"scan: {joined} of {len(copies) * arguments.partition_count} partition chains "
              f"joined to the top's pins")
        total = arguments.top_count + joined
        if total != arguments.total:
            problems.append(f"{total} chains in all, not {arguments.total}")
    except (OSError, ParseError, KeyError) as error:
        print(f"scan: {error}")
        print("FAIL scan_lengths: the chains could not be read")
        return 1

    for problem in problems:
        print(f"scan: {problem}")
    summary = (f"spread {bank_spread:.2f}% in {arguments.partition}, {top_spread:.2f}% in {arguments.top}, "
               f"{total} chains (at most {arguments.tolerance:g}%, {arguments.total} chains)")
    if problems:
        print(f"FAIL scan_lengths: {summary}")
        return 1
    print(f"PASS scan_lengths: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
