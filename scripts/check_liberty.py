# Timing model against the routed design's port timing

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from liberty import Fault, cell_leakage, pin_groups, read_leakage, read_liberty, read_masters, unit, watts

# The model may read a port's slack at most 2 ps better and at most 20 ps worse than the routed design does.
# Both are timed in the same context, so what differs is the model itself: its tables are interpolated at the
# 4 fF port load, which falls between index points (under 1 ps seen), and its arcs come from the router's own
# timer. That timer takes the OAI322xp33 arcs on the rpt_ready paths differently from the sign-off timer: one early
# arc 11 ps faster (rpt_ready hold 8 ps worse in the model), and with the spare cells in the layout one late falling
# arc 65.4 ps against 49.7 ps at SS on the same netlist and parasitics (rpt_ready setup 15.7 ps worse). A model that
# is worse only costs the chip margin, so that side has the wider bound.
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 20.0
CHECKS = ["max_rise", "max_fall", "min_rise", "min_fall"]
CONTEXTS = ["bare", "driven"]

# The outline's area is exact to the DEF's grid, and the leakage is written from the measurement to 1 ppm
AREA_UM2 = 0.001
LEAKAGE_RELATIVE = 1e-6


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*wire\b", line):
                break
    if not ports:
        raise Fault(f"{path}: no port declarations")
    return ports


def read_table(path, side):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7 or words[0] not in CONTEXTS:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
            values = []
            for word in words[3:]:
                if word in ("INF", "inf"):
                    values.append(math.inf)
                elif word in ("-INF", "-inf"):
                    values.append(-math.inf)
                else:
                    values.append(float(word))
            table[(words[0], words[1])] = (words[2], values)
    for context in CONTEXTS:
        if not any(key[0] == context for key in table):
            raise Fault(f"{path}: no {context} section on the {side} side")
    return table


def read_die(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if scale is None or len(numbers) != 4:
                    raise Fault(f"{path}: DIEAREA is not a rectangle after UNITS: {line.strip()}")
                return (numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Fault(f"{path}: no DIEAREA")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, condition, message, details=()):
        self.say(("ok   " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1
            for line in list(details)[:10]:
                self.say("     " + line)

    def say(self, line):
        print(f"check_liberty: {line}", flush=True)
        self.lines.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True, help="timing model under check")
    parser.add_argument("--kit-liberty", required=True, help="a cell library of the same corner")
    parser.add_argument("--netlist", required=True, help="hand-off netlist, for the ports")
    parser.add_argument("--flat", required=True, help="port timing of the routed design")
    parser.add_argument("--model", required=True, help="port timing of the model in a wrapper")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout, for the outline")
    parser.add_argument("--leakage", required=True, help="leakage measured at the corner")
    parser.add_argument("--cell-liberty", nargs="+", required=True,
                        help="every Liberty of the netlist's cells and macros at the corner")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report()

    try:
        report.say(f"reading {args.liberty}")
        library = read_liberty(args.liberty)
        report.say(f"reading {args.kit_liberty}")
        kit = read_liberty(args.kit_liberty, header_only=True)
        ports = read_ports(args.netlist)
        flat = read_table(args.flat, "flat")
        model = read_table(args.model, "model")
        width, height = read_die(args.def_file)
        measured = read_leakage(args.leakage, args.corner)
        masters = read_masters(args.netlist)
        report.say(f"reading {len(args.cell_liberty)} cell and macro libraries for their leakage")
        leakages = {}
        for path in args.cell_liberty:
            leakages.update(cell_leakage(path))
    except (Fault, OSError, ValueError) as error:
        report.check(False, f"views read completely: {error}")
        write(report, args.report)
        return 1

    # Library and corner
    report.check(library.args == [f"misima_sync_{args.corner}"], f"library misima_sync_{args.corner} "
                 f"({' '.join(library.args)})")
    for name in ("nom_voltage", "nom_temperature", "nom_process"):
        ours, theirs = library.attributes.get(name), kit.attributes.get(name)
        same = ours is not None and theirs is not None and float(ours) == float(theirs)
        report.check(same, f"{name} {ours} is the {args.corner} cell library's {theirs}")
    for name in ("time_unit", "capacitive_load_unit"):
        ours = unit(library, name)
        theirs = unit(kit, name)
        report.check(ours == theirs and ours != "none", f"{name} {ours} is the cell library's {theirs}")
    cells = library.find("cell")
    report.check(len(cells) == 1 and cells[0].args == ["misima_sync"],
                 f"one cell, misima_sync ({', '.join(' '.join(cell.args) for cell in cells)})")
    if len(cells) != 1:
        write(report, args.report)
        return 1
    pins = pin_groups(cells[0])

    # Area of the outline
    area = cells[0].attributes.get("area")
    die = width * height
    try:
        area_ok = area is not None and abs(float(area) - die) <= AREA_UM2
    except ValueError:
        area_ok = False
    report.check(area_ok, f"area {area} um2 is the die area of {os.path.basename(args.def_file)}, "
                 f"{width:g} x {height:g} um ({die:.4f} um2)")

    # Leakage, as measured and within what the cell libraries allow for the netlist
    leakage = cells[0].attributes.get("cell_leakage_power")
    value = None
    if leakage is None:
        report.check(False, "the cell gives cell_leakage_power")
    else:
        try:
            value = float(leakage) * watts(unit(library, "leakage_power_unit"))
        except (Fault, ValueError) as error:
            report.check(False, f"cell_leakage_power {leakage} in {unit(library, 'leakage_power_unit')}: {error}")
    if value is not None:
        report.check(abs(value - measured) <= LEAKAGE_RELATIVE * measured,
                     f"cell_leakage_power {value * 1e6:.6f} uW is the leakage measured at {args.corner.upper()}, "
                     f"{measured * 1e6:.6f} uW ({os.path.basename(args.leakage)})")
        least = greatest = average = 0.0
        unknown = sorted(master for master in masters if master not in leakages)
        for master, count in masters.items():
            if master in leakages:
                least += count * leakages[master].least
                greatest += count * leakages[master].greatest
                average += count * leakages[master].average
        report.check(not unknown and least <= value * (1 + 1e-9) and value <= greatest * (1 + 1e-9),
                     f"cell_leakage_power {value * 1e6:.3f} uW lies between {least * 1e6:.3f} and "
                     f"{greatest * 1e6:.3f} uW, the least and greatest state leakage of the netlist's "
                     f"{sum(masters.values())} instances in the {args.corner.upper()} libraries "
                     f"(their libraries' average {average * 1e6:.3f} uW)",
                     [f"no leakage for {master}" for master in unknown])

    # Pins and arcs
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    report.check(not missing and not extra, f"{len(pins)} pins, the netlist's {len(ports)} ports",
                 [f"not in the model: {name}" for name in missing] + [f"not in the netlist: {name}" for name in extra])
    wrong = [f"{name} is {pins[name].attributes.get('direction')}, the netlist's {ports[name]}"
             for name in sorted(set(pins) & set(ports)) if pins[name].attributes.get("direction") != ports[name]]
    report.check(not wrong, "every pin has the netlist's direction", wrong)
    clocks = [name for name, pin in pins.items() if pin.attributes.get("clock") == "true"]
    report.check(len(clocks) == 1, f"one clock pin ({', '.join(clocks)})")
    clock = clocks[0] if clocks else None
    kinds = defaultdict(list)
    wrong = []
    for name, pin in sorted(pins.items()):
        if name == clock:
            continue
        arcs = pin.find("timing")
        types = sorted(arc.attributes.get("timing_type", "combinational") for arc in arcs)
        related = {arc.attributes.get("related_pin") for arc in arcs}
        if not arcs:
            kinds["untimed"].append(name)
            continue
        if related != {clock}:
            wrong.append(f"{name} has arcs from {', '.join(sorted(map(str, related)))}")
        expected = ["hold_rising", "setup_rising"] if ports.get(name) == "input" else ["rising_edge", "rising_edge"]
        if types != expected:
            wrong.append(f"{name} has {', '.join(types)}, {', '.join(expected)} expected")
        kinds[ports.get(name)].append(name)
        for arc in arcs:
            tables = [group for group in arc.groups if group.find("values") or "values" in group.complex]
            if not tables:
                wrong.append(f"{name}: a {arc.attributes.get('timing_type')} arc has no tables")
    report.check(not wrong, f"setup and hold at {len(kinds['input'])} inputs, clock to output at "
                 f"{len(kinds['output'])} outputs, all from {clock}", wrong)
    report.say(f"     ports without arcs: {', '.join(kinds['untimed']) or 'none'}")

    # Port timing of the model against the routed design, context by context
    keys = set(flat) | set(model)
    missing = sorted(f"{context} {name}" for context, name in keys if (context, name) not in flat
                     or (context, name) not in model)
    report.check(not missing, f"both sides time the same {len(flat)} port entries", missing)
    untimed = set(kinds["untimed"])
    worst = {}
    faults = []
    for key in sorted(set(flat) & set(model)):
        context, name = key
        direction, flat_values = flat[key]
        model_values = model[key][1]
        for check, flat_slack, model_slack in zip(CHECKS, flat_values, model_values):
            label = f"{context} {name} {check}"
            if math.isinf(flat_slack) or math.isinf(model_slack):
                if flat_slack != model_slack:
                    faults.append(f"{label}: {flat_slack} flat, {model_slack} in the model")
                continue
            if name in untimed and flat_slack != model_slack:
                faults.append(f"{label}: the model has no arc, the routed design has {flat_slack:.2f} ps")
            difference = model_slack - flat_slack
            if difference > OPTIMISTIC_PS or difference < -PESSIMISTIC_PS:
                faults.append(f"{label}: {model_slack:.2f} ps in the model, {flat_slack:.2f} ps flat "
                              f"({difference:+.2f} ps)")
            group = (context, direction, check)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, name, flat_slack, model_slack)
    meaning = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "clock to output, late",
               ("output", "min"): "clock to output, early"}
    report.say(f"     slack of the model less the routed design's, largest by context and check (ps):")
    for (context, direction, check), (difference, name, flat_slack, model_slack) in sorted(worst.items()):
        kind = meaning[(direction, check.split("_")[0])]
        report.say(f"     {context:6s} {kind:22s} {check.split('_')[1]:4s} {difference:+7.2f}  {name} "
                   f"(flat {flat_slack:.2f}, model {model_slack:.2f})")
    report.check(not faults, f"every port's slack in the model is within +{OPTIMISTIC_PS:.0f} / "
                 f"-{PESSIMISTIC_PS:.0f} ps of the routed design's", faults)

    report.say("result: " + ("PASS" if report.failures == 0 else f"FAIL ({report.failures} checks)"))
    write(report, args.report)
    return 1 if report.failures else 0


def write(report, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
