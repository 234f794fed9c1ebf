#!/usr/bin/env python3
"""Clock insertion and skew by level"""

import argparse
import sys

from sessions import SessionError, read_session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "FILE"),
                        help="one timing session's results, repeated for each level and corner")
    parser.add_argument("--clocks", nargs=2, action="append", required=True, metavar=("LEVEL", "CLOCKS"),
                        help="comma-separated clocks that must reach registers at a level")
    parser.add_argument("--max-skew", type=float, default=None,
                        help="a skew limit in ps; the specification sets none")
    arguments = parser.parse_args()

    wanted = {level: clocks.split(",") for level, clocks in arguments.clocks}
    problems = []
    worst = None
    print(f"clock: {'level':<14} {'corner':<6} {'clock':<8} {'group':<14} {'registers':>9} "
          f"{'min':>8} {'max':>8} {'mean':>8} {'skew':>7}")
    for level, corner, path in arguments.session:
        try:
            session = read_session(path)
        except SessionError as error:
            problems.append(str(error))
            continue
        if level not in wanted:
            problems.append(f"no clocks are named for level {level}")
            continue
        for clock in wanted[level]:
            groups = session["clocks"].get(clock)
            if not groups or groups.get("all", {}).get("registers", 0) == 0:
                problems.append(f"{clock} reaches no register at {level} ({corner})")
                continue
            for group in ["all"] + sorted(name for name in groups if name != "all"):
                figures = groups[group]
                if group != "all" and len(groups) == 2:
                    continue
                print(f"clock: {level:<14} {corner:<6} {clock:<8} {group:<14} {figures['registers']:>9} "
                      f"{figures['min']:>8.1f} {figures['max']:>8.1f} {figures['mean']:>8.1f} "
                      f"{figures['skew']:>7.1f}")
            skew = groups["all"]["skew"]
            if worst is None or skew > worst[0]:
                worst = (skew, f"{clock} at {level} ({corner})")
            if arguments.max_skew is not None and skew > arguments.max_skew:
                problems.append(f"{clock} skew {skew:.1f} ps at {level} ({corner})")

    for problem in problems:
        print(f"clock: {problem}")
    if worst is None:
        print("FAIL clock_skew: no session could be read")
        return 1
    limit = f"at most {arguments.max_skew:g} ps" if arguments.max_skew is not None else \
        "no limit in the specification, every clock measured"
    summary = f"largest skew {worst[0]:.1f} ps, {worst[1]} ({limit})"
    if problems:
        print(f"FAIL clock_skew: {summary}")
        return 1
    print(f"PASS clock_skew: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
