# Vt plan of a faster grade: SLVT candidates against the cap, and their leakage

import argparse
import os
import re
import sys
from collections import Counter

from liberty import Fault, cell_leakage, netlist_leakage, read_masters

MASTER = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_CAP = 35.0


def read_cells(path):
    """Candidate cells as kind: {instance: master}."""
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    sets = {"cone": {}, "path": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[0] not in sets:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
            sets[words[0]][words[1]] = words[2]
    if not sets["cone"]:
        raise Fault(f"{path} holds no cone")
    return sets


def slvt_twin(master):
    match = MASTER.match(master)
    if not match:
        raise Fault(f"{master} has no Vt suffix")
    return f"{match.group(1)}_ASAP7_75t_SL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        # Read the timing summary, the candidates and the netlist's cells
        print(f"vt_plan: reading {args.timing}, {args.cells} and {args.netlist}")
        if not os.path.isfile(args.timing):
            raise Fault(f"{args.timing} is missing")
        with open(args.timing) as handle:
            timing = handle.read().rstrip("\n")
        sets = read_cells(args.cells)
        masters = read_masters(args.netlist)
        logic = {master: count for master, count in masters.items() if MASTER.match(master)
                 and not PHYSICAL.match(master)}
        total = sum(logic.values())
        slvt_now = sum(count for master, count in logic.items() if master.endswith("_SL"))

        # Sum the leakage at TT as built and with each candidate set in SLVT
        cells = {}
        for path in args.liberty:
            for name, value in cell_leakage(path).items():
                cells.setdefault(name, value)
        used = {master: count for master, count in masters.items() if not PHYSICAL.match(master)}
        base, memories = netlist_leakage(used, cells, "tt")
        rows = []
        for kind in ("cone", "path"):
            delta = 0.0
            moved = 0
            for instance, master in sets[kind].items():
                twin = slvt_twin(master)
                if twin not in cells or master not in cells:
                    raise Fault(f"no TT leakage for {master} or {twin}")
                if twin != master:
                    delta += cells[twin].average - cells[master].average
                    moved += 1
            share = 100.0 * (slvt_now + moved) / total
            rows.append((kind, len(sets[kind]), share, (base + delta) * 1e6, (base + delta) / base))
    except Fault as fault:
        print(f"vt_plan: FAIL {fault}")
        return 1

    # Write the plan
    lines = [timing, "", f"logic cells {total}, SLVT now {slvt_now}; cap {SLVT_CAP:.0f}%",
             f"cell leakage at TT as built {base * 1e6:.3f} uW (Liberty states' average), SRAM {memories * 1e6:.3f} uW",
             "", "set    cells  SLVT share  cell leakage at TT  ratio"]
    for kind, count, share, leakage, ratio in rows:
        verdict = "within" if share <= SLVT_CAP else "over"
        lines.append(f"{kind:5s} {count:6d}  {share:8.1f}%  {leakage:13.3f} uW  {ratio:5.2f}  {verdict} the cap")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[-3:]:
        print(f"vt_plan: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
