# Vt report of the signed-off netlist

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from liberty import Fault, cell_groups, cell_leakage, netlist_leakage, read_masters, read_text

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MASTER = re.compile(r"^([A-Za-z]\w*)_ASAP7_75t_([A-Z]+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
POWER = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
GROUP = re.compile(r"^(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name: (master, {pin: [nets]})."""
    text = read_text(path)
    body = text[text.index(");") + 2:] if ");" in text else text
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            parts = nets.strip("{}").split(",") if nets.startswith("{") else [nets]
            pins[pin] = [unescape(part.strip()) for part in parts if part.strip()]
        instances[unescape(name)] = (master, pins)
    if not instances:
        raise Fault(f"{path}: no instances")
    return instances


def read_libraries(paths, masters):
    """Area, output pins and clock pins of each master in use."""
    cells = {}
    for path in paths:
        for name, chunk in cell_groups(read_text(path)):
            if name not in masters or name in cells:
                continue
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", chunk)
            if area is None:
                raise Fault(f"{path}: {name} has no area")
            outputs, clocks = set(), set()
            pins = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)', chunk))
            for number, pin in enumerate(pins):
                body = chunk[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(chunk)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(2))
                if re.search(r"\bclock\s*:\s*\"?true", body):
                    clocks.add(pin.group(2))
            cells[name] = {"area": float(area.group(1)), "outputs": outputs, "clocks": clocks}
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise Fault(f"no Liberty for {', '.join(missing)}")
    return cells


def read_power(path, instances):
    """Leakage of each instance and the timer's own totals, in uW."""
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    leakage = {}
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            group = GROUP.match(line)
            if group:
                sums[group.group(1)] = float(group.group(4)) * 1e6
                continue
            match = POWER.match(line)
            if not match:
                continue
            try:
                values = [float(value) for value in match.groups()[:4]]
            except ValueError:
                continue
            leakage[match.group(5).replace("\\", "")] = values[2] * 1e6
    missing = sorted(set(instances) - set(leakage))
    if missing:
        raise Fault(f"{path}: no power for {len(missing)} instances, first {missing[0]}")
    if set(sums) != {"Total", "Macro"}:
        raise Fault(f"{path}: no Total and Macro rows of the power report")
    return leakage, sums


def flavour(master):
    match = MASTER.match(master)
    if not match:
        return None
    return FLAVOURS.get(match.group(2), match.group(2))


def own_unit(name):
    return name.split(".", 1)[0] if "." in name and name.startswith("u_") else None


def assign_units(instances, cells):
    """Unit of each instance: its own name's, else that of the nearest named cells its logic feeds or is fed by."""
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            for net in nets:
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    drivers[net] = name
                elif pin not in cell["clocks"]:
                    loads[net].append(name)
    units = {name: own_unit(name) for name in instances}

    def spread(frontier, neighbours):
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours(name):
                    if units[other] is None:
                        votes[other][units[name]] += 1
            frontier = []
            for other, count in votes.items():
                best = max(count.values())
                units[other] = min(unit for unit, number in count.items() if number == best)
                frontier.append(other)

    def fanin(name):
        master, pins = instances[name]
        cell = cells[master]
        for pin, nets in pins.items():
            if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"] or pin in cell["clocks"]:
                continue
            for net in nets:
                if net in drivers:
                    yield drivers[net]

    def fanout(name):
        master, pins = instances[name]
        cell = cells[master]
        for pin, nets in pins.items():
            if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                for net in nets:
                    yield from loads.get(net, ())

    # Logic takes the unit of the registers and named cells it feeds, and what is left that of its drivers
    spread([name for name, unit in units.items() if unit], fanin)
    spread([name for name, unit in units.items() if unit], fanout)
    return units, drivers


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="signed-off netlist")
    parser.add_argument("--power", required=True, help="its instance power at TT")
    parser.add_argument("--before-netlist", required=True, help="netlist before the leakage recovery")
    parser.add_argument("--before-power", required=True)
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="typical libraries of every Vt and of the SRAM macros")
    parser.add_argument("--rvt-min", type=float, default=30.0)
    parser.add_argument("--slvt-max", type=float, default=35.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print(f"vt_report: reading {args.netlist} and {args.before_netlist}")
        after = read_netlist(args.netlist)
        before = read_netlist(args.before_netlist)
        masters = {master for master, pins in list(after.values()) + list(before.values())}
        print(f"vt_report: reading {len(args.liberty)} typical libraries for {len(masters)} masters")
        cells = read_libraries(args.liberty, masters)
        print(f"vt_report: reading the leakage states of the {len(args.liberty)} typical libraries")
        leakages = {}
        for path in args.liberty:
            leakages.update(cell_leakage(path))
        print(f"vt_report: reading {args.power} and {args.before_power}")
        leakage, sums = read_power(args.power, after)
        before_leakage, before_sums = read_power(args.before_power, before)

        # Sum each netlist's leakage as the Liberty views do, and the least that its cells' states allow
        states = []
        for path, netlist in ((args.before_netlist, before), (args.netlist, after)):
            counts = read_masters(path)
            if Counter(counts) != Counter(master for master, pins in netlist.values()):
                raise Fault(f"{path}: the two netlist readers count different instances")
            logic, memories = netlist_leakage(counts, leakages, "tt")
            least = sum(count * leakages[master].least for master, count in counts.items()
                        if not leakages[master].memory)
            states.append((logic * 1e6, memories * 1e6, least * 1e6))
    except (Fault, OSError, ValueError) as error:
        print(f"vt_report: FAIL {error}")
        return 1

    # Group the standard cells by Vt and unit, macros apart
    units, drivers = assign_units(after, cells)
    by_vt = defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0.0]))
    macros = defaultdict(lambda: [0, 0.0, 0.0])
    named = 0
    for name, (master, pins) in after.items():
        vt = flavour(master)
        entry = (1, cells[master]["area"], leakages[master].average * 1e6)
        unit = units[name] or "top level"
        if vt is None:
            for index, value in enumerate(entry):
                macros[unit][index] += value
            continue
        named += own_unit(name) is not None
        for target in (by_vt[vt], by_unit[unit][vt], by_unit[unit]["all"]):
            for index, value in enumerate(entry):
                target[index] += value
    total = [sum(entry[index] for entry in by_vt.values()) for index in range(3)]
    if total[0] == 0:
        print("vt_report: FAIL no standard cells")
        return 1
    unknown = sorted(vt for vt in by_vt if vt not in FLAVOURS.values())

    # Sum the timer's leakage of the cells over the instances
    timer = []
    for netlist, power in ((before, before_leakage), (after, leakage)):
        timer.append(sum(power[name] for name, (master, pins) in netlist.items() if flavour(master)))

    # Headline
    change = states[1][0] - states[0][0]
    below = all(figure < state[2] for figure, state in zip(timer, states))
    lines = ["Vt report of misima_sync", ""]
    lines += [f"Cells' leakage     {states[0][0]:.3f} uW before the recovery, {states[1][0]:.3f} uW after "
              f"({change:+.3f} uW, {100 * change / states[0][0]:+.1f}%), at TT from the Liberty states' average",
              f"Timer's figure     {timer[0]:.3f} uW before, {timer[1]:.3f} uW after, "
              f"{'below' if below else 'not below'} the least that the cells' Liberty states allow "
              f"({states[0][2]:.3f} and {states[1][2]:.3f} uW)", ""]
    lines += [f"Netlist            {os.path.basename(args.netlist)}, {total[0]} standard cells and "
              f"{sum(entry[0] for entry in macros.values())} SRAM macros",
              f"Before recovery    {os.path.basename(args.before_netlist)}",
              "Leakage            typical corner (0.70 V, 25 C), each cell at the average of its Liberty leakage "
              "states, as in the Liberty views",
              "Timer              each instance's power from the timer's state-dependent tables under the "
              "functional constraints",
              f"Specification      RVT at least {args.rvt_min:.0f}% and SLVT at most {args.slvt_max:.0f}% of the "
              "standard cells", ""]

    # Vt mix
    rows = []
    for vt in ["RVT", "LVT", "SLVT"] + unknown:
        count, area, power = by_vt.get(vt, [0, 0.0, 0.0])
        rows.append([vt, count, f"{100 * count / total[0]:.1f}%", f"{area:.1f}", f"{100 * area / total[1]:.1f}%",
                     f"{power:.3f}", f"{100 * power / total[2]:.1f}%"])
    rows.append(["total", total[0], "", f"{total[1]:.1f}", "", f"{total[2]:.3f}", ""])
    lines += ["Vt mix"] + table(rows, ["Vt", "cells", "share", "area um2", "share", "leakage uW", "share"]) + [""]
    rvt = 100 * by_vt.get("RVT", [0])[0] / total[0]
    slvt = 100 * by_vt.get("SLVT", [0])[0] / total[0]
    verdicts = [("RVT", rvt, rvt >= args.rvt_min, f"at least {args.rvt_min:.0f}%"),
                ("SLVT", slvt, slvt <= args.slvt_max, f"at most {args.slvt_max:.0f}%")]
    for vt, share, met, limit in verdicts:
        lines.append(f"{vt:4s} {share:5.1f}% of cells, {limit}: {'met' if met else 'NOT MET'}")
    if unknown:
        lines.append(f"cells of unknown flavour: {', '.join(unknown)}")
    lines.append("")

    # Units
    rows = []
    for unit in sorted(by_unit, key=lambda name: (name == "top level", name)):
        groups = by_unit[unit]
        count, area, power = groups["all"]
        rows.append([unit, count] + [groups.get(vt, [0])[0] for vt in ("RVT", "LVT", "SLVT")]
                    + [f"{100 * groups.get('RVT', [0])[0] / count:.1f}%", f"{area:.1f}", f"{power:.3f}"])
    lines += ["Units"] + table(rows, ["unit", "cells", "RVT", "LVT", "SLVT", "RVT share", "area um2", "leakage uW"])
    lines += [f"{named} cells carry their unit in their name (registers, clock gates). Synthesis flattens the "
              "logic, so every other cell is counted to the unit of the nearest named cells that it feeds, or "
              "failing that of those that drive it. Top level holds the clock tree and the cells between ports.", ""]
    rows = [[unit, count, f"{area:.1f}", f"{power:.3f}"] for unit, (count, area, power) in sorted(macros.items())]
    lines += ["SRAM macros"] + table(rows, ["unit", "macros", "area um2", "leakage uW"]) + [""]

    # Leakage before and after the recovery
    rows = []
    for label, netlist, (logic, memories, least), figure in (
            (os.path.basename(args.before_netlist), before, states[0], timer[0]),
            (os.path.basename(args.netlist), after, states[1], timer[1])):
        counts = Counter(flavour(master) for master, pins in netlist.values())
        rows.append([label, counts["RVT"], counts["LVT"], counts["SLVT"], f"{logic:.3f}", f"{memories:.3f}",
                     f"{logic + memories:.3f}", f"{least:.3f}", f"{figure:.3f}"])
    lines += ["Leakage at TT before and after the recovery"]
    lines += table(rows, ["netlist", "RVT", "LVT", "SLVT", "cells uW", "macros uW", "total uW", "least state uW",
                          "timer uW"])
    own = [before_sums["Total"] - before_sums["Macro"], sums["Total"] - sums["Macro"]]
    lines.append(f"The timer's figure adds up its instances. Its own total less the macros is {own[0]:.3f} uW "
                 f"before and {own[1]:.3f} uW after ({own[1] - timer[1]:+.3f} uW against the sum).")

    # Cells that the timer gives no leakage
    silent = [name for name, (master, pins) in after.items() if flavour(master) and leakage[name] == 0.0]
    if silent:
        fed = sum(1 for name in silent if any(flavour(after[drivers[net]][0]) is None
                                               for pin, nets in after[name][1].items() for net in nets
                                               if drivers.get(net) not in (None, name)))
        lines.append(f"The timer reports no power at all for {len(silent)} cells, {fed} of them fed by SRAM read "
                     "data, so its figure misses their leakage.")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"vt_report: {line}")
    return 0 if all(met for vt, share, met, limit in verdicts) and not unknown else 1


if __name__ == "__main__":
    sys.exit(main())
