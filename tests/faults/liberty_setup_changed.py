#!/usr/bin/env python3
# Deliberate test bug: one setup value raised in a timing view

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", default="rpt_ready")
    arguments = parser.parse_args()

    # Find the pin's setup arc and raise its first table value
    text = open(arguments.liberty).read()
    start = text.find(f'pin("{arguments.pin}")')
    arc = text.find("setup_rising", start) if start >= 0 else -1
    values = text.find('values("', arc) if arc >= 0 else -1
    if values < 0:
        sys.exit(f"liberty_setup_changed: no setup table of {arguments.pin} in {arguments.liberty}")
    first = values + len('values("')
    end = re.search(r"[,\"]", text[first:]).start() + first
    value = float(text[first:end])
    open(arguments.liberty, "w").write(text[:first] + f"{value + 30:.2f}" + text[end:])
    print(f"liberty_setup_changed: {arguments.pin} setup {value:.2f} -> {value + 30:.2f}")


if __name__ == "__main__":
    main()
