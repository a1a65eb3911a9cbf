# Leakage of the block from its netlist and the libraries of one corner

import argparse
import os
import sys

from liberty import Fault, cell_leakage, leakage_line, netlist_leakage, read_masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="every library of the corner, SRAMs included")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the netlist's instances and each cell's average leakage, and sum them, the SRAM macros apart
    try:
        print(f"block_leakage: reading {args.netlist}")
        masters = read_masters(args.netlist)
        cells = {}
        for path in args.liberty:
            if not os.path.isfile(path):
                raise Fault(f"{path} is missing")
            print(f"block_leakage: reading {path}")
            cells.update(cell_leakage(path))
        logic, memories = netlist_leakage(masters, cells, args.corner)
    except (Fault, OSError, ValueError) as error:
        print(f"block_leakage: {error}")
        return 1

    # Write the report
    line = leakage_line(args.corner, args.netlist, logic, memories)
    with open(args.report, "w") as handle:
        handle.write(line + "\n")
    print(f"block_leakage: {sum(masters.values())} instances of {len(masters)} masters; {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
