# Leakage of the block from its netlist and the libraries of one corner

import argparse
import os
import re
import sys
from collections import defaultdict

PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Fault(Exception):
    pass


def read_instances(path):
    masters = defaultdict(int)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    if not masters:
        raise Fault(f"{path}: no instances")
    return masters


# Average leakage of every cell in W, and whether it is a memory. The average is the library's unconditional
# leakage_power, or its cell_leakage_power, or else the mean of the states. The kit's cell groups are read by
# pattern, since not all of them are well formed.
def average_leakage(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'\n\s*leakage_power_unit\s*:\s*"?([\d.]+)\s*([fpnum]?)W"?\s*;', text)
    if match is None:
        raise Fault(f"{path}: no leakage_power_unit")
    scale = float(match.group(1)) * PREFIXES[match.group(2)]
    cells = {}
    starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        states = defaultdict(float)
        unconditional = None
        for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
            value = re.search(r"\bvalue\s*:\s*([-+\d.eE]+)", group.group(1))
            if value is None:
                raise Fault(f"{path}: a leakage_power group of {start.group(1)} has no value")
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group.group(1))
            if when:
                states[when.group(1)] += float(value.group(1))
            else:
                unconditional = (unconditional or 0.0) + float(value.group(1))
        attribute = re.search(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)", body)
        if unconditional is not None:
            average = unconditional
        elif attribute:
            average = float(attribute.group(1))
        elif states:
            average = sum(states.values()) / len(states)
        else:
            continue
        cells[start.group(1)] = (average * scale, re.search(r"\bmemory\s*\(\s*\)\s*\{", body) is not None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="every library of the corner, SRAMs included")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the netlist's instances and each cell's average leakage
    try:
        print(f"block_leakage: reading {args.netlist}")
        masters = read_instances(args.netlist)
        cells = {}
        for path in args.liberty:
            if not os.path.isfile(path):
                raise Fault(f"{path} is missing")
            print(f"block_leakage: reading {path}")
            cells.update(average_leakage(path))
    except (Fault, OSError, ValueError) as error:
        print(f"block_leakage: {error}")
        return 1
    missing = sorted(master for master in masters if master not in cells)
    if missing:
        print(f"block_leakage: no {args.corner.upper()} leakage for {', '.join(missing)}")
        return 1

    # Sum over the instances, the SRAM macros apart
    logic = sum(count * cells[master][0] for master, count in masters.items() if not cells[master][1])
    memories = sum(count * cells[master][0] for master, count in masters.items() if cells[master][1])
    line = (f"misima_sync leakage at {args.corner.upper()} of {os.path.basename(args.netlist)}: "
            f"total {(logic + memories) * 1e6:.6f} uW, cells {logic * 1e6:.6f} uW, SRAM macros {memories * 1e6:.6f} uW")
    with open(args.report, "w") as handle:
        handle.write(line + "\n")
    print(f"block_leakage: {sum(masters.values())} instances of {len(masters)} masters; {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
