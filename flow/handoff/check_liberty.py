# Timing model check and arc summary

import argparse
import re
import sys

ARC_NAMES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "setup_falling": "setup on the falling edge",
    "hold_falling": "hold on the falling edge",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output on the falling edge",
    "combinational": "combinational",
    "recovery_rising": "recovery",
    "removal_rising": "removal",
    "min_clock_tree_path": "clock latency",
    "max_clock_tree_path": "clock latency",
}


def read_library(path):
    """Return the library's name, cell, nominal voltage and pins {name: {direction, arcs, delays}}."""
    with open(path) as handle:
        text = handle.read()
    library = re.match(r"\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not library or len(cells) != 1 or not voltage:
        sys.exit(f"check_liberty: FAIL {path} has no library name, one cell and a nominal voltage")
    pins = {}
    pin = None
    arc = None
    depth = 0
    pin_depth = None
    for line in text.split("\n"):
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if match:
            pin = match.group(1)
            pins[pin] = {"direction": None, "arcs": set(), "delays": []}
            pin_depth = depth
        elif pin and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            arc = {"related": "", "type": "combinational"}
        elif pin and arc is not None and "related_pin" in line:
            arc["related"] = line.split('"')[1]
        elif pin and arc is not None and "timing_type" in line:
            arc["type"] = line.split(":")[1].strip(" ;")
        elif pin and "direction" in line and arc is None:
            pins[pin]["direction"] = line.split(":")[1].strip(" ;")
        elif pin and arc is not None and line.strip().startswith("values(") and arc["type"] == "rising_edge":
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line)]
            if arc.get("table") in ("cell_rise", "cell_fall"):
                pins[pin]["delays"].extend(numbers)
        elif pin and arc is not None:
            table = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", line)
            if table:
                arc["table"] = table.group(1)
        depth += line.count("{") - line.count("}")
        if arc is not None and pin and depth == pin_depth + 1:
            if arc["type"] not in ARC_NAMES:
                sys.exit(f"check_liberty: FAIL {path} pin {pin} has an arc of type {arc['type']}")
            pins[pin]["arcs"].add((ARC_NAMES[arc["type"]], arc["related"]))
            arc = None
        if pin and depth <= pin_depth:
            pin = None
    return library.group(1), cells[0], float(voltage.group(1)), pins


def netlist_ports(path):
    """Return every port bit of the netlist's module."""
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+)\s*;", text, re.M):
        if width:
            high, low = sorted(int(value) for value in width.split(":"))[::-1]
            ports.update(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            ports.add(name)
    return ports


parser = argparse.ArgumentParser(description="Check the timing models of one level and summarize their arcs")
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                    help="corners from the slowest to the fastest")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

ports = netlist_ports(arguments.netlist)
failures = []
models = []
for corner, path in arguments.lib:
    name, cell, voltage, pins = read_library(path)
    delays = [delay for pin in pins.values() for delay in pin["delays"]]
    mean = sum(delays) / len(delays) if delays else 0.0
    print(f"check_liberty: {path}: library {name}, cell {cell}, {voltage} V, {len(pins)} pins, "
          f"{sum(len(pin['arcs']) for pin in pins.values())} arcs, mean clock to output {mean:.1f} ps")
    if name != f"{arguments.design}_{corner}" or cell != arguments.design:
        failures.append(f"{path} names library {name} and cell {cell}")
    # The model keeps the supplies as plain input pins without arcs
    signals = set(pins) - {"VDD", "VSS"}
    if signals != ports:
        failures.append(f"{path} pins differ from the netlist's ports: {sorted(signals ^ ports)[:10]}")
    if not delays:
        failures.append(f"{path} has no clock to output arc")
    models.append((corner, path, voltage, mean, pins))

# Expect the same arcs at every corner, and the delays falling from slow to fast
first = models[0]
for corner, path, voltage, mean, pins in models[1:]:
    if {name: pin["arcs"] for name, pin in pins.items()} != {name: pin["arcs"] for name, pin in first[4].items()}:
        failures.append(f"{path} has other arcs than {first[1]}")
for slower, faster in zip(models, models[1:]):
    if not faster[3] < slower[3]:
        failures.append(f"mean clock to output at {faster[0]} ({faster[3]:.1f} ps) is not below {slower[0]} "
                        f"({slower[3]:.1f} ps)")

# Summarize the arcs by interface and direction
groups = {}
for name, pin in first[4].items():
    interface = re.sub(r"\[\d+\]$", "", name).split("_")[0]
    arcs = ", ".join(sorted(f"{kind} ({related})" if related else kind for kind, related in pin["arcs"])) or "none"
    key = (interface, pin["direction"], arcs)
    groups[key] = groups.get(key, 0) + 1
lines = [f"# Arcs of the {arguments.design} timing models, written by flow/handoff/check_liberty.py",
         f"{'interface':<12} {'direction':<9} {'pins':>5}  arcs"]
for (interface, direction, arcs), count in sorted(groups.items()):
    lines.append(f"{interface:<12} {direction:<9} {count:>5}  {arcs}")
for corner, path, voltage, mean, pins in models:
    lines.append(f"corner {corner}: {voltage} V, mean clock to output {mean:.1f} ps")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(f"check_liberty: {line}" for line in lines[1:]))

for failure in failures:
    print(f"check_liberty: FAIL {failure}")
if failures:
    sys.exit(f"check_liberty: {len(failures)} failures")
print(f"check_liberty: PASS {len(models)} corners of {arguments.design}")
