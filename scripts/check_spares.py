# Spare cells against the floorplan's plan

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE = re.compile(r"^spare_x(\d\d)y(\d\d)_([a-z0-9]+)_(\d+)$")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


class Fault(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}, "block": False}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    if masters[macro]["size"] is None:
                        raise Fault(f"{path}:{number}: {macro} has no SIZE")
                    macro = None
    return masters


def statements(text, section):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}", start)
    if start < 0 or end < 0:
        raise Fault(f"the DEF has no {section} section")
    body = text[text.index(";", start) + 1:end]
    return [part.strip() for part in body.split(";") if part.strip()]


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Fault(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Fault(f"{path}: unreadable component {statement[:60]!r}")
        name = words[1].replace("\\", "")
        master = words[2]
        if master not in masters:
            raise Fault(f"{path}: {name} is a {master}, which no LEF gives")
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise Fault(f"{path}: {name} is not placed")
        cells[name] = {"master": master, "status": place.group(1), "x": int(place.group(2)) / scale,
                       "y": int(place.group(3)) / scale, "orient": place.group(4)}
    nets = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise Fault(f"{path}: unreadable net {statement[:60]!r}")
        head = statement.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[match.group(1).replace("\\", "")] = pins
    return outline, cells, nets


def read_taken(value):
    if os.path.isfile(value):
        with open(value) as handle:
            words = [line.split("#")[0].strip() for line in handle]
    else:
        words = value.split(",")
    return [word.strip() for word in words if word.strip()]


def spare_type(master):
    return re.sub(r"x\d+(p\d+)?$", "", master.split("_ASAP7_")[0]).lower()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final design")
    parser.add_argument("--lef", nargs="+", required=True, help="kit and macro LEF files")
    parser.add_argument("--cluster", required=True, help="cell=count list of one cluster, ties included")
    parser.add_argument("--vt", default="R", help="flavour suffix of every spare")
    parser.add_argument("--pitch", required=True, help="grid pitch x,y in um")
    parser.add_argument("--origin", required=True, help="first grid point x,y in um")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to each type, um")
    parser.add_argument("--dense-reach", type=float, required=True, help="the same inside dense squares, um")
    parser.add_argument("--share", required=True, help="lowest,highest share of the placed cells, percent")
    parser.add_argument("--keepout", required=True, help="width,height of the keep-out at the north-east corner")
    parser.add_argument("--start-def", help="design in which the spares were placed, to compare with")
    parser.add_argument("--netlist", help="final netlist, which must hold every spare")
    parser.add_argument("--gds", help="final GDS, which must hold every spare in its place")
    parser.add_argument("--taken", help="spares that an engineering change takes, as NAME,NAME or a file of "
                        "one name a line; their inputs may leave the ties and their outputs may drive logic")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = []
    lines = []

    def check(condition, message, details=()):
        results.append(bool(condition))
        lines.append(f"{'PASS' if condition else 'FAIL'} {message}")
        lines.extend(f"  {detail}" for detail in list(details)[:20])
        print(f"spares: {'PASS' if condition else 'FAIL'} {message}")

    try:
        masters = read_lef(args.lef)
        print(f"spares: reading {args.def_path}")
        outline, cells, nets = read_def(args.def_path, masters)
        plan = {}
        for item in args.cluster.split(","):
            cell, count = item.split("=")
            plan[f"{cell}_ASAP7_75t_{args.vt}"] = int(count)
        pitch = [float(value) for value in args.pitch.split(",")]
        origin = [float(value) for value in args.origin.split(",")]
        low, high = [float(value) for value in args.share.split(",")]
        keep_width, keep_height = [float(value) for value in args.keepout.split(",")]
        taken = read_taken(args.taken) if args.taken is not None else []
    except (Fault, OSError, ValueError) as error:
        print(f"spares: FAIL cannot read the inputs: {error}")
        return 1

    # Sort spares into clusters
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    clusters = defaultdict(dict)
    badly_named = []
    for name, cell in spares.items():
        match = SPARE.match(name)
        if not match:
            badly_named.append(name)
            continue
        clusters[(int(match.group(1)), int(match.group(2)))][name] = cell
    check(spares, f"the design holds {len(spares)} spare cells in {len(clusters)} clusters")
    check(not badly_named, "every spare's name is spare_xNNyNN_TYPE_N", badly_named)

    # Compare each cluster with the plan
    wrong = []
    for key, members in sorted(clusters.items()):
        counts = Counter(cell["master"] for cell in members.values())
        if counts != Counter(plan):
            wrong.append(f"spare_x{key[0]:02d}y{key[1]:02d}: {dict(counts)}")
    check(not wrong, f"every cluster holds {sum(plan.values())} cells as planned: "
          + ", ".join(f"{count} {cell}" for cell, count in plan.items()), wrong)
    loose = [name for name, cell in spares.items() if cell["status"] != "FIXED"]
    check(not loose, "every spare is FIXED", loose)

    # Hold the taken spares to their cluster's cells
    if args.taken is not None:
        strange = []
        for name in taken:
            cell = spares.get(name)
            match = SPARE.match(name)
            if cell is None and name in cells:
                strange.append(f"{name} is a {cells[name]['master']} of the logic, not a spare")
            elif cell is None:
                strange.append(f"{name} is not in the design")
            elif not match:
                strange.append(f"{name} is not named as a spare")
            elif cell["master"].startswith("TIE"):
                strange.append(f"{name} is a tie cell, whose net must stay whole")
            elif match.group(3) != spare_type(cell["master"]):
                strange.append(f"{name} is a {cell['master']}")
            elif cell["status"] != "FIXED":
                strange.append(f"{name} is {cell['status']}")
        strange += [f"{name} is listed twice" for name, count in Counter(taken).items() if count > 1]
        check(taken and not strange, f"the {len(set(taken))} taken cells are FIXED spare gates and flops of their "
              "named types", strange)

    # Place the clusters on the grid
    dense_squares = []
    off_grid = []
    for (half_x, half_y), members in clusters.items():
        grid_x = origin[0] + half_x * pitch[0] / 2
        grid_y = origin[1] + half_y * pitch[1] / 2
        xs = [cell["x"] for cell in members.values()]
        ys = [cell["y"] for cell in members.values()]
        if abs((min(xs) + max(xs)) / 2 - grid_x) > pitch[0] / 4 or abs((min(ys) + max(ys)) / 2 - grid_y) > pitch[1] / 4:
            off_grid.append(f"spare_x{half_x:02d}y{half_y:02d} lies at ({min(xs):.2f}, {min(ys):.2f})")
        if half_x % 2 and half_y % 2:
            dense_squares.append((grid_x - pitch[0] / 2, grid_y - pitch[1] / 2, grid_x + pitch[0] / 2, grid_y + pitch[1] / 2))
        elif half_x % 2 or half_y % 2:
            off_grid.append(f"spare_x{half_x:02d}y{half_y:02d} is neither on a grid point nor in a square's middle")
    check(not off_grid, "every cluster lies within a quarter pitch of its grid point", off_grid)

    # Keep them out of the keep-out and the macros
    keepout = (outline[2] - keep_width, outline[3] - keep_height, outline[2], outline[3])

    def box(cell):
        width, height = masters[cell["master"]]["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)

    def overlaps(a, b):
        return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6

    macros = [box(cell) for cell in cells.values() if masters[cell["master"]]["block"]]
    inside = [name for name, cell in spares.items() if overlaps(box(cell), keepout)]
    check(not inside, "no spare in the keep-out", inside)
    on_macro = [name for name, cell in spares.items() if any(overlaps(box(cell), macro) for macro in macros)]
    check(not on_macro, "no spare on a macro", on_macro)

    # Count them against the placed cells
    logic = [name for name, cell in cells.items() if not name.startswith("spare_")
             and not masters[cell["master"]]["block"] and not cell["master"].startswith(SKIPPED)]
    spare_logic = [name for name, cell in spares.items() if not cell["master"].startswith("TIE")]
    share = 100.0 * len(spare_logic) / max(len(logic), 1)
    check(low <= share <= high, f"{len(spare_logic)} spare gates and flops besides {len(spares) - len(spare_logic)} "
          f"ties are {share:.2f}% of the {len(logic)} other placed cells, within {low:g} to {high:g}%")

    # Measure the distance from every cell to the nearest spare of each type
    def center(cell):
        left, bottom, right, top = box(cell)
        return ((left + right) / 2, (bottom + top) / 2)

    points = numpy.array([center(cells[name]) for name in logic])
    in_dense = numpy.zeros(len(points), dtype=bool)
    for left, bottom, right, top in dense_squares:
        in_dense |= (points[:, 0] >= left) & (points[:, 0] < right) & (points[:, 1] >= bottom) & (points[:, 1] < top)
    lines.append("")
    lines.append(f"{'type':24s} {'spares':>6s} {'largest (um)':>12s} {'in dense squares':>16s}   farthest cell")
    far = []
    for master in plan:
        if master.startswith("TIE"):
            continue
        targets = numpy.array([center(cell) for cell in spares.values() if cell["master"] == master])
        if not len(targets):
            far.append(f"{master}: no spare")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for start in range(0, len(targets), 32):
            chunk = targets[start:start + 32]
            distance = numpy.abs(points[:, None, :] - chunk[None, :, :]).sum(axis=2)
            nearest = numpy.minimum(nearest, distance.min(axis=1))
        worst = int(nearest.argmax())
        dense_worst = float(nearest[in_dense].max()) if in_dense.any() else 0.0
        lines.append(f"{master:24s} {len(targets):6d} {nearest[worst]:12.2f} {dense_worst:16.2f}   {logic[worst]} "
                     f"at ({points[worst][0]:.2f}, {points[worst][1]:.2f})")
        print(f"spares: {master} largest distance {nearest[worst]:.2f} um, {dense_worst:.2f} um in dense squares")
        if nearest[worst] > args.reach:
            far.append(f"{master}: {nearest[worst]:.2f} um from {logic[worst]}")
        if dense_worst > args.dense_reach:
            far.append(f"{master}: {dense_worst:.2f} um inside a dense square")
    lines.append("")
    check(not far, f"every cell has each type within {args.reach:g} um, and within {args.dense_reach:g} um in the "
          f"{len(dense_squares)} dense squares ({int(in_dense.sum())} cells)", far)

    # Follow the wiring: inputs on the cluster's ties, flop clocks on the tree, outputs open
    drivers = {}
    readers = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN" or inst not in cells:
                continue
            direction = masters[cells[inst]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            readers[(inst, pin)].append(net)
    wiring = []
    taken_wiring = defaultdict(list)
    for name, cell in sorted(spares.items()):
        cluster = name[:len("spare_x00y00")]
        master = masters[cell["master"]]
        for pin, info in master["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            on = readers.get((name, pin), [])
            if name in taken:
                taken_wiring[name].append(f"{pin} {'/'.join(on) or 'open'}")
            if info["direction"] == "OUTPUT":
                net_pins = [other for net in on for other in nets[net] if other != (name, pin)]
                if name in taken:
                    continue
                if cell["master"].startswith("TIE"):
                    strays = [f"{inst}/{other}" for inst, other in net_pins if not inst.startswith(cluster + "_")]
                    if strays:
                        wiring.append(f"{name}/{pin} ties {strays[0]} outside its cluster")
                elif net_pins:
                    wiring.append(f"{name}/{pin} drives {net_pins[0][0]}/{net_pins[0][1]}")
                continue
            if len(on) != 1:
                wiring.append(f"{name}/{pin} is on {len(on)} nets")
                continue
            driver = drivers.get(on[0])
            is_clock = pin == "CLK" and cell["master"].startswith("SDF")
            if is_clock:
                if driver is None or cells[driver[0]]["master"].startswith("TIE") or driver[0].startswith("spare_"):
                    if not (driver is None and ("PIN", "clk") in nets[on[0]]):
                        wiring.append(f"{name}/{pin} is on {on[0]}, not the clock tree")
            elif name in taken:
                continue
            elif driver is None or not driver[0].startswith(cluster + "_tie"):
                wiring.append(f"{name}/{pin} is on {on[0]}, not a tie cell of its cluster")
    if args.taken is None:
        check(not wiring, "every spare input is on a tie cell of its cluster, each flop's clock on the tree, "
              "and no output drives anything", wiring)
    else:
        check(not wiring, f"every spare input is on a tie cell of its cluster except on the {len(taken_wiring)} "
              "taken spares, each flop's clock on the tree, and no output of an untaken spare drives anything",
              wiring)
        lines.append("")
        for name in taken:
            if name in spares:
                cell = spares[name]
                lines.append(f"taken {name} {cell['master']} {cell['status']} ({cell['x']}, {cell['y']}) "
                             f"{cell['orient']}: " + ", ".join(taken_wiring[name]))
            else:
                lines.append(f"taken {name}, not a spare")
        lines.append("")
        for name in taken:
            if name in spares:
                print(f"spares: taken {name}: {', '.join(taken_wiring[name])}")

    # Compare with the design in which they were placed
    if args.start_def:
        try:
            _, start_cells, _ = read_def(args.start_def, masters)
        except (Fault, OSError) as error:
            check(False, f"cannot read {args.start_def}: {error}")
        else:
            start = {name: cell for name, cell in start_cells.items() if name.startswith("spare_")}
            changed = sorted(set(start) ^ set(spares))
            for name in sorted(set(start) & set(spares)):
                before = start[name]
                after = spares[name]
                if any(before[key] != after[key] for key in ("master", "x", "y", "orient")):
                    changed.append(f"{name}: {before['master']} ({before['x']}, {before['y']}) {before['orient']} "
                                   f"became {after['master']} ({after['x']}, {after['y']}) {after['orient']}")
            check(not changed, f"all {len(start)} spares keep their names, types and places since "
                  f"{args.start_def.split('/')[-1]}", changed)

    # Find every spare in the netlist
    if args.netlist:
        try:
            text = open(args.netlist).read()
        except OSError as error:
            check(False, f"cannot read {args.netlist}: {error}")
        else:
            found = {name.replace("\\", ""): master for master, name in
                     re.findall(r"^\s*(\S+)\s+(\\?spare_\S+)\s*\(", text, re.M)}
            lost = [name for name, cell in sorted(spares.items()) if found.get(name) != cell["master"]]
            lost += [name for name in sorted(set(found) - set(spares))]
            check(not lost, f"the netlist holds the same {len(found)} spares with their types", lost)

    # Find every spare in the GDS by its instance name, with its master and placement
    if args.gds:
        try:
            import klayout.db as kdb
            layout = kdb.Layout()
            layout.read(args.gds)
            top = layout.top_cell()
        except Exception as error:
            check(False, f"cannot read {args.gds}: {error}")
        else:
            placed = {}
            for inst in top.each_inst():
                name = inst.property(1)
                if isinstance(name, str) and name.startswith("spare_"):
                    placed[name] = (inst.cell.name, inst.trans)
            scale = 1.0 / layout.dbu
            lost = []
            for name, cell in sorted(spares.items()):
                width, height = masters[cell["master"]]["size"]
                if cell["orient"] == "N":
                    expected = kdb.Trans(0, False, round(cell["x"] * scale), round(cell["y"] * scale))
                elif cell["orient"] == "FS":
                    expected = kdb.Trans(0, True, round(cell["x"] * scale), round((cell["y"] + height) * scale))
                else:
                    lost.append(f"{name} is {cell['orient']}, which rows never take")
                    continue
                if name not in placed:
                    lost.append(f"{name} is missing")
                elif placed[name] != (cell["master"], expected):
                    lost.append(f"{name} is {placed[name][0]} at {placed[name][1]}, not {cell['master']} at {expected}")
            lost += [f"{name} is in the GDS only" for name in sorted(set(placed) - set(spares))]
            check(not lost, f"the GDS holds {len(placed)} spares, each with its type and place", lost)

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    failed = results.count(False)
    print(f"spares: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
