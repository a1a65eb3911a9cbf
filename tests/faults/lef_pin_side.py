#!/usr/bin/env python3
# Deliberate test bug: one west pin moved to the east edge

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", default="in_valid")
    arguments = parser.parse_args()

    # Mirror the pin's rectangles across the macro's width, at the same height and layer
    lines = open(arguments.lef).read().splitlines(keepends=True)
    width = None
    inside = False
    moved = []
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) == 5:
            width = float(words[1])
        elif words == ["PIN", arguments.pin]:
            inside = True
        elif inside and words == ["END", arguments.pin]:
            break
        elif inside and width is not None:
            match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)", line, re.S)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[1:5])
                lines[index] = f"{match.group(1)}{width - x2:g} {y1:g} {width - x1:g} {y2:g}{match.group(6)}"
                moved.append(width - x2)
    if not moved:
        sys.exit(f"lef_pin_side: no rectangle of {arguments.pin} in {arguments.lef}")
    open(arguments.lef, "w").write("".join(lines))
    print(f"lef_pin_side: {arguments.pin} moved to x = {min(moved):g} at the same height")


if __name__ == "__main__":
    main()
