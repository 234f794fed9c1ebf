#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import os
import sys

from sessions import SessionError, read_session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk", "tck"])
    arguments = parser.parse_args()

    # Read every session
    problems = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.dir, f"{mode}_{corner}.txt")
            try:
                session = read_session(path)
            except SessionError as error:
                problems.append(str(error))
                continue
            print(f"flat: read {path} ({session['seconds']} s)")
            for check in ("setup", "hold"):
                if check not in session["checks"]:
                    problems.append(f"{path} has no {check} figures")
            for clock in arguments.clocks:
                registers = session["clocks"].get(clock, {}).get("all", {}).get("registers", 0)
                if registers == 0:
                    problems.append(f"{clock} reaches no register in {mode} at {corner}")
            if session["unannotated"]:
                problems.append(f"{session['unannotated']} loaded nets without parasitics in {mode} at {corner}")
            if session["partial"]:
                problems.append(f"{session['partial']} nets across a partition pin lack one level's "
                                f"parasitics in {mode} at {corner}")
            for clock in ("clk",):
                if clock not in session["references"]:
                    problems.append(f"no port reference for {clock} in {mode} at {corner}")
                else:
                    print(f"flat: {mode} {corner}: {clock} port delays count from "
                          f"{session['references'][clock]}")
            slew = session["slew"]
            if slew is None:
                problems.append(f"no slew count in {mode} at {corner}")
            elif slew["violations"]:
                problems.append(f"{slew['violations']} pins over their slew limit in {mode} at {corner} "
                                f"(worst {slew['worst']:.1f} ps)")
            if mode == "shift":
                lockup = session["lockup"]
                if lockup is None or lockup["latches"] == 0:
                    problems.append(f"no lockup latch crossing reported in shift at {corner}")
                else:
                    print(f"flat: shift {corner}: {lockup['latches']} lockup latches, worst setup "
                          f"{lockup['setup']:.1f} ps, worst hold {lockup['hold']:.1f} ps")
            rows.append((mode, corner, session))

    # Tabulate slack and find the worst
    print(f"flat: {'mode':<8} {'corner':<6} {'setup wns':>10} {'tns':>10} {'fails':>6} "
          f"{'hold wns':>10} {'tns':>10} {'fails':>6} {'clk spread':>11}")
    worst = {"setup": None, "hold": None}
    for mode, corner, session in rows:
        checks = session["checks"]
        if "setup" not in checks or "hold" not in checks:
            continue
        spread = session["clocks"].get("clk", {}).get("all", {}).get("skew", float("nan"))
        print(f"flat: {mode:<8} {corner:<6} {checks['setup']['wns']:>10.1f} {checks['setup']['tns']:>10.1f} "
              f"{checks['setup']['violations']:>6} {checks['hold']['wns']:>10.1f} {checks['hold']['tns']:>10.1f} "
              f"{checks['hold']['violations']:>6} {spread:>11.1f}")
        for check in ("setup", "hold"):
            if worst[check] is None or checks[check]["wns"] < worst[check][0]:
                worst[check] = (checks[check]["wns"], f"{mode} {corner}")
    for check, entry in worst.items():
        if entry and entry[0] < 0:
            problems.append(f"{check} misses by {-entry[0]:.1f} ps in {entry[1]}")

    for problem in problems:
        print(f"flat: {problem}")
    if worst["setup"] is None or worst["hold"] is None:
        print("FAIL flat_timing: no session could be read")
        return 1
    summary = (f"worst setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
               f"worst hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]}), "
               f"{len(rows)} of {len(arguments.modes) * len(arguments.corners)} sessions (at least 0 ps)")
    if problems:
        print(f"FAIL flat_timing: {summary}")
        return 1
    print(f"PASS flat_timing: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
