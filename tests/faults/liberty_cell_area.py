#!/usr/bin/env python3
# Deliberate test bug: a timing view that gives the cells' area instead of the outline's

import argparse
import re
import sys


def cell_area(text, path):
    match = re.search(r'cell\s*\(\s*"?misima_sync"?\s*\)\s*\{\s*area\s*:\s*([^;\s]+)\s*;', text)
    if match is None:
        sys.exit(f"liberty_cell_area: no area of misima_sync in {path}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="handed-off view, changed in place")
    parser.add_argument("--model", required=True, help="the layout tool's model, which gives the cells' area")
    arguments = parser.parse_args()

    # Put the model's area into the view
    model = open(arguments.model).read()
    cells = cell_area(model, arguments.model).group(1)
    text = open(arguments.liberty).read()
    match = cell_area(text, arguments.liberty)
    open(arguments.liberty, "w").write(text[:match.start(1)] + cells + text[match.end(1):])
    print(f"liberty_cell_area: area {match.group(1)} -> {cells} in {arguments.liberty}")


if __name__ == "__main__":
    main()
