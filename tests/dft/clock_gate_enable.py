#!/usr/bin/env python3
# Clock gate test enable check
#
# Every ICG's test enable must come from the scan_en port through buffers alone,
# so that the gates are open in shift and follow their functional enables in
# capture, where scan can test their enable logic.

import re
import sys

# Read the instances of a flat gate-level netlist
def read_instances(path):
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    instances = []
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        instances.append((cell, name, {pin: net.strip() for pin, net in pins.items()}))
    return instances


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_gate_enable.py NETLIST")
    instances = read_instances(sys.argv[1])

    # Map each buffer's output to its input
    buffered = {}
    for cell, _, pins in instances:
        if cell.startswith("BUF") and "Y" in pins and "A" in pins:
            buffered[pins["Y"]] = pins["A"]

    # Trace each gate's test enable back to a port
    gates = [(name, pins.get("SE")) for cell, name, pins in instances if cell.startswith("ICG")]
    passed = 0
    failed = 0
    for name, net in gates:
        seen = 0
        while net in buffered and seen < 1000:
            net = buffered[net]
            seen += 1
        if net == "scan_en":
            passed += 1
        else:
            failed += 1
            print(f"clock gates: FAIL {name}: test enable comes from {net}, not scan_en")

    # Report
    if not gates:
        print("clock gates: FAIL no clock gate found in the netlist")
        failed += 1
    print(f"clock gates: {len(gates)} gates in {sys.argv[1]}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
