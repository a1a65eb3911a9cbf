# Cell instance moved in a GDS

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", default="spare_x11y01_inv_1")
    parser.add_argument("--shift", type=float, default=0.054, help="move to the east in um, one site by default")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    found = [inst for inst in top.each_inst() if inst.property(1) == args.instance]
    if len(found) != 1:
        print(f"fault: {len(found)} instances named {args.instance} in {args.gds}")
        return 1
    before = found[0].trans
    found[0].transform(kdb.Trans(round(args.shift / layout.dbu), 0))
    layout.write(args.out)
    print(f"fault: {args.instance} ({found[0].cell.name}) moved from {before} to {found[0].trans}, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
