# Shape added to one layer of a GDS, over one cell instance

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="7/0", help="layer/datatype of the added shape")
    parser.add_argument("--instance", default="spare_x11y01_nor2_0", help="instance that the shape lies in")
    parser.add_argument("--size", default="0.016,0.2", help="width,height of the shape in um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Find the instance by the name that the GDS keeps in its properties
    found = [inst for inst in top.each_inst() if inst.property(1) == args.instance]
    if len(found) != 1:
        print(f"fault: {len(found)} instances named {args.instance} in {args.gds}")
        return 1
    center = found[0].bbox().center()

    # Draw the shape in the top cell at the middle of the instance
    layer, datatype = [int(value) for value in args.layer.split("/")]
    width, height = [round(float(value) / layout.dbu) for value in args.size.split(",")]
    box = kdb.Box(center.x - width // 2, center.y - height // 2, center.x + width // 2, center.y + height // 2)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(args.out)
    print(f"fault: {args.layer} box {box} added over {args.instance} ({found[0].cell.name}), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
