#!/usr/bin/env python3
"""Static drop of both levels together"""

import argparse
import json
import re
import sys


class ReportError(Exception):
    pass


def rail_drops(path, design):
    """Static drop in percent of the supply, by rail, from one sign-off report"""
    print(f"ir: reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if report.get("name") != design and report.get("top") != design:
        raise ReportError(f"{path} is the report of {report.get('name')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ReportError(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.match(r"^drop/(\S+)$", name)
        if not match:
            raise ReportError(f"{path}: cannot read the ir item {name!r}")
        figure = re.match(r"^\s*([0-9.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not figure:
            raise ReportError(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[match.group(1)] = float(figure.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check lists no rail")
    for rail, drop in sorted(drops.items()):
        print(f"ir: {design} {rail} {drop:.3f}% at the workload's power")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition", default="lq_bank")
    parser.add_argument("--top", default="mangalore_lq")
    parser.add_argument("--partition-share", type=float, default=0.5)
    parser.add_argument("--top-share", type=float, default=1.9)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    arguments = parser.parse_args()

    # Read each level's drop by rail
    try:
        partition = rail_drops(arguments.partition_report, arguments.partition)
        top = rail_drops(arguments.top_report, arguments.top)
        if set(partition) != set(top):
            raise ReportError(f"the levels report different rails: {sorted(partition)} and {sorted(top)}")
    except ReportError as error:
        print(f"ir: {error}")
        print("FAIL ir_levels: the sign-off reports could not be read")
        return 1

    # Add the levels' drops and scale them to 1.25 times the workload's power
    print(f"ir: {'rail':<5} {arguments.partition:>10} {arguments.top:>13} {'sum':>7} "
          f"{'x' + format(arguments.scale, 'g'):>7}")
    worst_rail, worst = None, -1.0
    for rail in sorted(partition):
        total = partition[rail] + top[rail]
        scaled = arguments.scale * total
        print(f"ir: {rail:<5} {partition[rail]:>9.3f}% {top[rail]:>12.3f}% {total:>6.3f}% {scaled:>6.3f}%")
        if scaled > worst:
            worst_rail, worst = rail, scaled
    # Show each level against its share
    for label, drops, share in ((arguments.partition, partition, arguments.partition_share),
                                (arguments.top, top, arguments.top_share)):
        highest = max(drops.values())
        state = "within" if highest <= share else "over"
        print(f"ir: {label} {highest:.3f}% against its share of {share:g}%, {state}")

    summary = (f"{worst_rail} {worst:.3f}% at {arguments.scale:g} times the workload's power, "
               f"both levels together (at most {arguments.limit:g}%)")
    if worst > arguments.limit:
        print(f"FAIL ir_levels: {summary}")
        return 1
    print(f"PASS ir_levels: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
