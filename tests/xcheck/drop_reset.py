#!/usr/bin/env python3
# Copy the RTL with one reset removed

import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL folder and remove the reset of one register.")
    parser.add_argument("--source", required=True, help="RTL folder")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--target", required=True, help="FILE:SIGNAL, for example lq_merge.sv:vio_valid")
    arguments = parser.parse_args()

    # Copy every source file
    source = pathlib.Path(arguments.source)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copyfile(path, out / path.name)

    # Delete the assignment in the first reset branch that holds it
    file_name, signal = arguments.target.split(":")
    lines = (out / file_name).read_text().split("\n")
    reset_branch = re.compile(r"^\s*if \(!\w*rst_n\) begin")
    assignment = re.compile(r"^\s*" + re.escape(signal) + r"\s*<=")
    inside = False
    for number, line in enumerate(lines):
        if reset_branch.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            print(f"xcheck: removed line {number + 1} of {file_name}: {line.strip()}")
            del lines[number]
            (out / file_name).write_text("\n".join(lines))
            return
    sys.exit(f"xcheck: no reset of {signal} found in {file_name}")


if __name__ == "__main__":
    main()
