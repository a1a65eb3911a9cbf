#!/usr/bin/env python3
# Deliberate test bug: two M3 squares too close in the monitor keep-out

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="misima_sync")
    parser.add_argument("--x", type=float, default=126.0, help="lower-left corner of the first square, um")
    parser.add_argument("--y", type=float, default=85.0)
    arguments = parser.parse_args()

    # Draw two 100 nm squares 8 nm apart in a window where M3 is empty: (13, 9) of release 1.1 by default
    x, y = arguments.x, arguments.y
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    metal3 = layout.layer(30, 0)
    top.shapes(metal3).insert(db.DBox(x, y, x + 0.1, y + 0.1))
    top.shapes(metal3).insert(db.DBox(x + 0.108, y, x + 0.208, y + 0.1))
    layout.write(arguments.gds)
    print(f"drc_spacing: two M3 squares 8 nm apart at ({x}, {y}) in {arguments.gds}")


if __name__ == "__main__":
    main()
