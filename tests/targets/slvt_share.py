#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import sys

from netlist import ParseError, read_lef_masters, read_netlist

LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def count_level(path, design, masters, partition=None):
    print(f"slvt: reading {path}")
    modules = read_netlist(path)
    if design not in modules:
        raise ParseError(f"{path} has no module {design}")
    counts = {"slvt": 0, "cells": 0, "left_out": 0, "macros": 0, "partitions": 0}
    for instance in modules[design].instances:
        if partition and instance.master == partition:
            counts["partitions"] += 1
            continue
        if instance.master not in masters:
            raise ParseError(f"{path}: {instance.name} is a {instance.master}, which no LEF describes")
        kind = masters[instance.master]["class"]
        if kind.startswith("BLOCK"):
            counts["macros"] += 1
        elif kind.startswith(LEFT_OUT):
            counts["left_out"] += 1
        elif kind.startswith("CORE"):
            counts["cells"] += 1
            if instance.master.endswith("_SL"):
                counts["slvt"] += 1
        else:
            raise ParseError(f"{path}: {instance.master} has LEF class {kind!r}")
    return counts


def share(counts):
    return 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition", default="lq_bank")
    parser.add_argument("--top", default="mangalore_lq")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=35.0)
    arguments = parser.parse_args()

    # Count each level's cells by threshold
    try:
        masters = read_lef_masters(arguments.lef)
        print(f"slvt: {len(masters)} masters from {len(arguments.lef)} LEF files")
        bank = count_level(arguments.partition_netlist, arguments.partition, masters)
        top = count_level(arguments.top_netlist, arguments.top, masters, arguments.partition)
        if top["partitions"] != arguments.copies:
            raise ParseError(f"{arguments.top_netlist} holds {top['partitions']} copies of "
                             f"{arguments.partition}, not {arguments.copies}")
        if bank["cells"] == 0 or top["cells"] == 0:
            raise ParseError("a level has no standard cells")
    except (OSError, ParseError) as error:
        print(f"slvt: {error}")
        print("FAIL slvt_share: the netlists could not be read")
        return 1

    # Add up the chip from four partitions and the top
    chip = {key: arguments.copies * bank[key] + top[key] for key in ("slvt", "cells", "left_out")}
    print("slvt: counted are the standard cells, with tie cells, clock gates and lockup latches;")
    print("slvt: fill, decap, tap cells, SRAMs and the partition's instances are left out")
    print(f"slvt: {'level':<26} {'cells':>8} {'SLVT':>8} {'share':>7} {'left out':>9}")
    rows = [
        (arguments.partition, bank),
        (f"{arguments.top} (own)", top),
        (f"chip ({arguments.copies} x {arguments.partition} + top)", chip),
    ]
    for label, counts in rows:
        print(f"slvt: {label:<26} {counts['cells']:>8} {counts['slvt']:>8} {share(counts):>6.1f}% "
              f"{counts['left_out']:>9}")

    worst_label, worst = max(((label, share(counts)) for label, counts in rows), key=lambda row: row[1])
    summary = (f"{share(bank):.1f}% {arguments.partition}, {share(top):.1f}% top, {share(chip):.1f}% chip "
               f"(at most {arguments.limit:g}%)")
    if worst > arguments.limit:
        print(f"FAIL slvt_share: {summary}; {worst_label} is over")
        return 1
    print(f"PASS slvt_share: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
