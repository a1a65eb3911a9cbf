#!/usr/bin/env python3
"""Router DRC marker summary"""

import argparse
import collections
import glob
import re
import sys

LAYER_NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def read_markers(folder):
    markers = set()
    files = sorted(glob.glob(f"{folder}/tile_*.rpt"))
    if not files:
        sys.exit(f"router_drc_summary: no tile reports in {folder}")
    for path in files:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            if not line.strip():
                index += 1
                continue
            kind = re.match(r"violation type: (.+)$", line)
            if not kind or index + 2 >= len(lines):
                sys.exit(f"router_drc_summary: unparsed line in {path}: {line}")
            sources = lines[index + 1].strip()
            box = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                           lines[index + 2])
            if not sources.startswith("srcs:") or not box:
                sys.exit(f"router_drc_summary: unparsed marker in {path}: {lines[index + 1]} {lines[index + 2]}")
            coordinates = tuple(float(value) for value in box.groups()[:4])
            markers.add((kind.group(1), box.group(5), coordinates, sources[5:].strip()))
            index += 3
    return markers


# Describe what the GDS holds at each marker
def gds_states(markers, gds):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    regions = {}
    for name, number in LAYER_NUMBERS.items():
        region = db.Region(top.begin_shapes_rec(layout.find_layer(number, 0)))
        region.merge()
        regions[name] = region
    states = {}
    for marker in markers:
        kind, layer, (x1, y1, x2, y2), _ = marker
        if layer not in regions:
            sys.exit(f"router_drc_summary: no GDS layer for {layer}")
        box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
        if box.width() == 0 or box.height() == 0:
            touched = regions[layer].interacting(db.Region(box.enlarged(1, 1))).count()
            states[marker] = f"zero area, on {touched} polygon(s)"
            continue
        covered = (regions[layer] & db.Region(box)).area() / box.area()
        if covered > 0.999:
            states[marker] = "inside one polygon"
        elif covered > 0:
            states[marker] = "partly metal"
        else:
            near = list(regions[layer].interacting(db.Region(box.enlarged(2, 2))).each())
            states[marker] = f"space between {len(near)} polygon(s)"
    return states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--gds", help="stream of the same design, to say what lies at each marker")
    arguments = parser.parse_args()
    for folder in arguments.folders:
        markers = read_markers(folder)
        print(f"router_drc_summary: {folder}: {len(markers)} markers")
        counts = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
        for (kind, layer), count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:6d}  {layer:4s} {kind}")
        if arguments.gds:
            states = gds_states(markers, arguments.gds)
            print(f"router_drc_summary: {folder} against {arguments.gds}")
            groups = collections.Counter()
            for marker, state in states.items():
                kind, layer, _, sources = marker
                nets = "one net" if len(sources.split()) == 1 else "two nets"
                groups[(layer, kind, nets, state)] += 1
            for key, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
                print(f"  {count:6d}  " + " | ".join(key))


if __name__ == "__main__":
    main()
