#!/usr/bin/env python3
# Deliberate test bug: one abstract pin moved

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", default="in_data[0]")
    arguments = parser.parse_args()

    # Move the pin's first rectangle 0.48 um north
    lines = open(arguments.lef).read().splitlines(keepends=True)
    inside = False
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {arguments.pin}":
            inside = True
        elif inside and line.strip() == f"END {arguments.pin}":
            break
        elif inside:
            match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)", line, re.S)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[1:5])
                lines[index] = f"{match.group(1)}{x1:g} {y1 + 0.48:g} {x2:g} {y2 + 0.48:g}{match.group(6)}"
                open(arguments.lef, "w").write("".join(lines))
                print(f"lef_pin_moved: {arguments.pin} moved to y = {y1 + 0.48:g}")
                return
    sys.exit(f"lef_pin_moved: no rectangle of {arguments.pin} in {arguments.lef}")


if __name__ == "__main__":
    main()
