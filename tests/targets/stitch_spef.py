#!/usr/bin/env python3
"""Flat parasitics across the hierarchy"""

# Each net that crosses a partition pin is written twice: the top's SPEF has its wire from the
# top's driver or loads to the partition pin, and the partition's SPEF has the wire from its
# port to its own cells. A timer keeps one network per net, so this script joins the two at
# the pin node into one net of a single flat SPEF, and copies every other net with its
# instance path.

import argparse
import re
import sys

INDEX = re.compile(r"^\*(\d+)$")


class SpefError(Exception):
    pass


class Spef:
    """One SPEF file, with its name map resolved"""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = {}
        self.order = []
        self.read()

    def name(self, token):
        """Resolve a mapped name, a mapped instance pin or a mapped internal node"""
        head, colon, tail = token.partition(":")
        match = INDEX.match(head)
        if match:
            if match.group(1) not in self.map:
                raise SpefError(f"{self.path}: {head} is not in the name map")
            head = self.map[match.group(1)]
        return head + colon + tail

    def read(self):
        self.map = {}
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                if keyword == "*NAME_MAP":
                    section = "map"
                    continue
                if keyword == "*PORTS":
                    section = "ports"
                    continue
                if keyword == "*D_NET":
                    section = "net"
                    net = {"name": self.name(words[1]), "cap": float(words[2]),
                           "conn": [], "caps": [], "res": []}
                    if net["name"] in self.nets:
                        raise SpefError(f"{self.path}:{number}: net {net['name']} appears twice")
                    self.nets[net["name"]] = net
                    self.order.append(net["name"])
                    continue
                if section == "header":
                    if keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        self.units[keyword] = " ".join(words[1:])
                    self.header.append(line.rstrip("\n"))
                elif section == "map":
                    match = INDEX.match(keyword)
                    if not match or len(words) != 2:
                        raise SpefError(f"{self.path}:{number}: cannot read name map line {line!r}")
                    self.map[match.group(1)] = words[1]
                elif section == "ports":
                    self.ports.append([self.name(words[0])] + words[1:])
                elif section == "net":
                    if keyword in ("*CONN", "*CAP", "*RES"):
                        part = keyword
                    elif keyword == "*END":
                        section = "between"
                    elif keyword in ("*P", "*I"):
                        if part != "*CONN":
                            raise SpefError(f"{self.path}:{number}: {keyword} outside *CONN")
                        net["conn"].append([keyword, self.name(words[1])] + words[2:])
                    elif part == "*CAP" and len(words) == 3:
                        net["caps"].append([self.name(words[1]), words[2]])
                    elif part == "*CAP" and len(words) == 4:
                        net["caps"].append([self.name(words[1]), self.name(words[2]), words[3]])
                    elif part == "*RES" and len(words) == 4:
                        net["res"].append([self.name(words[1]), self.name(words[2]), words[3]])
                    else:
                        raise SpefError(f"{self.path}:{number}: cannot read {line!r}")
                elif section == "between":
                    raise SpefError(f"{self.path}:{number}: cannot read {line!r} between nets")
        if section not in ("between", "ports") or not self.nets:
            raise SpefError(f"{self.path}: no complete net")
        del self.map


def unescape(name):
    return name.replace("\\", "")


def node_net(node):
    """Net of an internal node name, or None for a pin or port node"""
    head, colon, tail = node.rpartition(":")
    if colon and tail.isdigit():
        return head
    return None


def max_index(net):
    highest = 0
    for entry in net["caps"] + net["res"]:
        for node in entry[:-1]:
            if node_net(node) == net["name"]:
                highest = max(highest, int(node.rpartition(":")[2]))
    return highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", required=True, help="the partition's SPEF")
    parser.add_argument("--instances", nargs="+", required=True, help="the partition's instances")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both levels
    try:
        top = Spef(arguments.top)
        print(f"stitch: read {len(top.nets)} nets from {arguments.top}")
        partition = Spef(arguments.partition)
        print(f"stitch: read {len(partition.nets)} nets from {arguments.partition}")
    except (OSError, SpefError, ValueError, IndexError) as error:
        print(f"stitch: {error}")
        return 1
    if top.units != partition.units or len(top.units) != 4:
        print(f"stitch: units differ or are missing: {top.units} and {partition.units}")
        return 1

    # Find each partition port's net
    port_net = {}
    for name in partition.order:
        ports = [entry[1] for entry in partition.nets[name]["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            print(f"stitch: partition net {name} reaches {len(ports)} ports, which this script cannot join")
            return 1
        if ports:
            port_net[ports[0]] = name
    print(f"stitch: {len(port_net)} partition ports have a net")

    # Find the top nets that reach each partition pin
    instances = set(arguments.instances)
    joins = {}
    for name in top.order:
        for entry in top.nets[name]["conn"]:
            instance, _, pin = entry[1].rpartition(":")
            if entry[0] == "*I" and instance in instances:
                joins.setdefault(instance, {})[unescape(pin)] = name
    ports = {unescape(port): net for port, net in port_net.items()}

    # Number the join nodes after each top net's own nodes
    # The pin node takes the first free number, and the partition net's internal nodes follow.
    next_free = {}
    offsets = {}
    pin_nodes = {}
    empty_pins = []
    for instance in arguments.instances:
        for pin, top_name in sorted(joins.get(instance, {}).items()):
            if top_name not in next_free:
                next_free[top_name] = max_index(top.nets[top_name]) + 1
            offset = next_free[top_name]
            if pin in ports:
                next_free[top_name] += max_index(partition.nets[ports[pin]]) + 1
                offsets[(instance, ports[pin])] = (top_name, offset)
            else:
                next_free[top_name] += 1
                empty_pins.append(f"{instance}/{pin}")
            pin_nodes[f"{instance}:{pin}"] = f"{top_name}:{offset}"

    # Rename the top's pin nodes and drop the partition pins from its connections
    def top_node(node):
        instance, _, pin = node.rpartition(":")
        if instance in instances:
            return pin_nodes.get(f"{instance}:{unescape(pin)}", node)
        return node

    merged = {}
    for name in top.order:
        net = top.nets[name]
        merged[name] = {
            "name": name, "cap": net["cap"],
            "conn": [entry for entry in net["conn"] if top_node(entry[1]) == entry[1]],
            "caps": [[top_node(node) for node in entry[:-1]] + entry[-1:] for entry in net["caps"]],
            "res": [[top_node(node) for node in entry[:-1]] + entry[-1:] for entry in net["res"]],
        }

    # Join the partition's port nets and copy the rest below each instance
    def rename(node, instance):
        net = node_net(node)
        if net is not None:
            if net not in partition.nets:
                raise SpefError(f"internal node {node} of an unknown net")
            if (instance, net) in offsets:
                target, offset = offsets[(instance, net)]
                return f"{target}:{offset + int(node.rpartition(':')[2])}"
            return f"{instance}/{node}"
        if unescape(node) in ports:
            net = ports[unescape(node)]
            if (instance, net) in offsets:
                target, offset = offsets[(instance, net)]
                return f"{target}:{offset}"
            return f"{instance}/{net}:{max_index(partition.nets[net]) + 1}"
        return f"{instance}/{node}"

    joined = 0
    extra = []
    try:
        for instance in arguments.instances:
            for name in partition.order:
                source = partition.nets[name]
                conn = [[entry[0], rename(entry[1], instance)] + entry[2:]
                        for entry in source["conn"] if entry[0] == "*I"]
                caps = [[rename(node, instance) for node in entry[:-1]] + entry[-1:]
                        for entry in source["caps"]]
                res = [[rename(node, instance) for node in entry[:-1]] + entry[-1:]
                       for entry in source["res"]]
                if (instance, name) in offsets:
                    net = merged[offsets[(instance, name)][0]]
                    net["cap"] += source["cap"]
                    net["conn"] += conn
                    net["caps"] += caps
                    net["res"] += res
                    joined += 1
                else:
                    extra.append({"name": f"{instance}/{name}", "cap": source["cap"], "conn": conn,
                                  "caps": caps, "res": res})
    except SpefError as error:
        print(f"stitch: {error}")
        return 1

    # Check that no partition pin is left as a node or a connection
    for net in list(merged.values()) + extra:
        for node in [entry[1] for entry in net["conn"]] + [node for entry in net["caps"] + net["res"]
                                                           for node in entry[:-1]]:
            instance, _, pin = node.rpartition(":")
            if instance in instances:
                print(f"stitch: partition pin {node} is still a node of {net['name']}")
                return 1

    # Write one flat SPEF
    with open(arguments.out, "w") as handle:
        for line in top.header:
            handle.write(line + "\n")
        handle.write("\n*PORTS\n")
        for entry in top.ports:
            handle.write(" ".join(entry) + "\n")
        for net in [merged[name] for name in top.order] + extra:
            handle.write(f"\n*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
            for entry in net["conn"]:
                handle.write(" ".join(entry) + "\n")
            handle.write("*CAP\n")
            for index, entry in enumerate(net["caps"], 1):
                handle.write(f"{index} {' '.join(entry)}\n")
            handle.write("*RES\n")
            for index, entry in enumerate(net["res"], 1):
                handle.write(f"{index} {' '.join(entry)}\n")
            handle.write("*END\n")
    print(f"stitch: joined {joined} partition nets to top nets at their pins, "
          f"copied {len(extra)} partition nets, {len(empty_pins)} partition pins with no net inside")
    print(f"stitch: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
