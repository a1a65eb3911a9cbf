#!/usr/bin/env python3
# Deliberate test bug: two M3 squares too close in the monitor keep-out

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="misima_sync")
    arguments = parser.parse_args()

    # Draw two 100 nm squares 8 nm apart in window (13, 9), where M3 is empty
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    metal3 = layout.layer(30, 0)
    top.shapes(metal3).insert(db.DBox(126.0, 85.0, 126.1, 85.1))
    top.shapes(metal3).insert(db.DBox(126.108, 85.0, 126.208, 85.1))
    layout.write(arguments.gds)
    print(f"drc_spacing: two M3 squares 8 nm apart at (126.0, 85.0) in {arguments.gds}")


if __name__ == "__main__":
    main()
