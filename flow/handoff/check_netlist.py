# Netlist pair check

import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")


def read_netlist(path, top):
    """Return the ports and the instances {name: (cell, {pin: net})} of the top module."""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != [top]:
        sys.exit(f"check_netlist: FAIL {path} holds modules {modules}, expected {top} alone")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = set()
    instances = {}
    for statement in body.split(";\n"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            ports.add(statement.split()[-1])
            continue
        if word in ("wire", "assign"):
            continue
        match = re.fullmatch(r"(\S+) (\\\S+ |\S+) ?\((.*)\)", statement)
        if not match:
            sys.exit(f"check_netlist: FAIL unparsed statement in {path}: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s?\(((?:[^()]|\{[^}]*\})*)\)", connections))
        instances[name.strip()] = (cell, pins)
    return ports, instances


parser = argparse.ArgumentParser(description="Compare a netlist with its copy that has supply pins")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--power", required=True)
arguments = parser.parse_args()

ports, instances = read_netlist(arguments.netlist, arguments.top)
power_ports, power_instances = read_netlist(arguments.power, arguments.top)
print(f"check_netlist: {arguments.netlist} has {len(ports)} ports and {len(instances)} instances")
print(f"check_netlist: {arguments.power} has {len(power_ports)} ports and {len(power_instances)} instances")
failures = []

# Expect the same ports, and the supplies besides
if power_ports != ports | set(SUPPLIES):
    failures.append(f"ports differ: {sorted(power_ports ^ (ports | set(SUPPLIES)))[:10]}")

# Expect the same instances, each connected alike and to both supplies
if set(power_instances) != set(instances):
    failures.append(f"instances differ: {sorted(set(power_instances) ^ set(instances))[:10]}")
unpowered = []
cells = {}
for name, (cell, pins) in power_instances.items():
    cells[cell] = cells.get(cell, 0) + 1
    if any(pins.get(supply) != supply for supply in SUPPLIES):
        unpowered.append(name)
    signals = {pin: net for pin, net in pins.items() if pin not in SUPPLIES}
    if name in instances and instances[name] != (cell, signals):
        failures.append(f"instance {name} is connected differently")
if unpowered:
    failures.append(f"{len(unpowered)} instances without both supplies, such as {unpowered[:5]}")
blocks = {cell: count for cell, count in cells.items() if not cell.endswith("_ASAP7_75t_L")
          and not cell.endswith("_ASAP7_75t_R") and not cell.endswith("_ASAP7_75t_SL")}
print(f"check_netlist: macros and partitions {blocks}")

for failure in failures[:20]:
    print(f"check_netlist: FAIL {failure}")
if failures:
    sys.exit(f"check_netlist: {len(failures)} failures")
print(f"check_netlist: PASS {len(power_instances)} instances, each on VDD and VSS")
