#!/usr/bin/env python3
# Deliberate test bug: one port budget changed in handed-off constraints

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", default="rpt_ready")
    parser.add_argument("--change", type=float, default=30.0, help="ps added to the port's -max delay")
    arguments = parser.parse_args()

    # Raise the first -max delay that names the port
    lines = open(arguments.sdc).read().splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = re.match(r"(\s*set_(?:input|output)_delay\b.* -max )(-?[\d.]+)( .*)", line, re.S)
        if match and re.search(rf"\b{re.escape(arguments.port)}\b", match.group(3)):
            value = float(match.group(2))
            lines[index] = f"{match.group(1)}{value + arguments.change:.3f}{match.group(3)}"
            open(arguments.sdc, "w").write("".join(lines))
            print(f"sdc_budget_changed: {arguments.port} -max {value:.3f} -> {value + arguments.change:.3f}")
            return
    sys.exit(f"sdc_budget_changed: no -max delay of {arguments.port} in {arguments.sdc}")


if __name__ == "__main__":
    main()
