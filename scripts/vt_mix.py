# Vt mix of the final netlist

import argparse
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z]\w*)_ASAP7_75t_([A-Z]+)\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rvt-min", type=float, default=30.0)
    parser.add_argument("--slvt-max", type=float, default=35.0)
    args = parser.parse_args()

    # Count the logic cells by flavour, fill and taps left out
    print(f"vt_mix: reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()
    counts = {name: 0 for name in FLAVOURS.values()}
    other = {}
    for base, flavour in CELL.findall(text):
        if PHYSICAL.match(base):
            continue
        if flavour in FLAVOURS:
            counts[FLAVOURS[flavour]] += 1
        else:
            other[flavour] = other.get(flavour, 0) + 1
    total = sum(counts.values()) + sum(other.values())
    if total == 0:
        print("vt_mix: no cells found")
        return 1

    # Write the shares and hold them to the limits
    lines = ["flavour  cells  share"]
    for name, count in counts.items():
        lines.append(f"{name:7s}  {count:5d}  {100.0 * count / total:5.1f}%")
    for flavour, count in other.items():
        lines.append(f"{flavour:7s}  {count:5d}  {100.0 * count / total:5.1f}%")
    lines.append(f"total    {total:5d}")
    rvt = 100.0 * counts["RVT"] / total
    slvt = 100.0 * counts["SLVT"] / total
    faults = []
    if rvt < args.rvt_min:
        faults.append(f"RVT {rvt:.1f}% is under {args.rvt_min:.0f}%")
    if slvt > args.slvt_max:
        faults.append(f"SLVT {slvt:.1f}% is over {args.slvt_max:.0f}%")
    if other:
        faults.append(f"cells of unknown flavour: {', '.join(other)}")
    lines.append("result   " + ("; ".join(faults) if faults else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"vt_mix: {line}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
