#!/usr/bin/env python3
# SRAM timing views without power tables

import re
import sys


# Drop internal_power groups and leakage figures, keeping pins and arcs
# Sign-off adds the specification's macro power to what the Liberty view gives,
# and the kit's placeholder views carry power tables of their own.
def strip_power(text):
    output = []
    position = 0
    pattern = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.M)
    while True:
        found = pattern.search(text, position)
        if not found:
            output.append(text[position:])
            break
        output.append(text[position:found.start()])
        depth = 0
        index = found.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1
        if position < len(text) and text[position] == "\n":
            position += 1
    stripped = "".join(output)
    stripped = re.sub(r"^[ \t]*cell_leakage_power\s*:.*\n", "", stripped, flags=re.M)
    return stripped


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_views.py SOURCE.lib OUTPUT.lib")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    groups = len(re.findall(r"internal_power\s*\(\s*\)", text))
    stripped = strip_power(text)
    if "internal_power" in stripped.replace("leakage_power_unit", ""):
        sys.exit(f"macro_views: internal_power left in {target}")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"macro_views: unbalanced braces in {target}")
    with open(target, "w") as handle:
        handle.write(stripped)
    print(f"macro_views: {source} to {target}, {groups} internal_power groups removed")


if __name__ == "__main__":
    main()
