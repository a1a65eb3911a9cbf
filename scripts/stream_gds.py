# Stream the routed design to GDS

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and reader options from the kit's technology
    print(f"gds: technology {args.lyt}")
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt's own LEF paths count from the DEF's folder, so give every LEF by its full path.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0

    # Read the routed DEF with the cells' layouts
    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {layout.cells()} cells")

    # Stop on a kit cell that got no drawn layout from the kit's GDS; the SRAMs stay empty black boxes
    gate = layout.find_layer(7, 0)
    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    for name in sorted(used):
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            print(f"gds: {name} left empty, a black box")
        elif "_ASAP7_75t_" in name and (gate is None or layout.cell(name).shapes(gate).is_empty()):
            empty.append(name)
    kit_cells = sum(1 for name in used if "_ASAP7_75t_" in name)
    print(f"gds: {kit_cells - len(empty)} of {kit_cells} kit cells drawn from the kit's GDS")
    if empty:
        print(f"gds: {len(empty)} cells have no drawn layout: {', '.join(empty[:20])}")
        return 1

    # Stop if the signal vias were lost, which the reader only warns about
    def count(layers):
        total = 0
        for number in layers:
            index = layout.find_layer(number, 0)
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    total += 1
                    iterator.next()
        return total

    wires = count((20, 30, 40, 50, 60, 70))
    vias = count((25, 35, 45, 55, 65))
    print(f"gds: {wires} shapes on M2 to M7, {vias} cuts from V2 to V6")
    if vias == 0 or wires == 0:
        print("gds: the routing is missing from the stream")
        return 1

    # Write without the library and cell dates, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out} ({os.path.getsize(args.out) // 1024} KiB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
