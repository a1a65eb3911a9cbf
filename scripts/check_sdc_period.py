# Clock periods of the handed-off constraints against the limits

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

# The timer prints periods to 1e-6 ns, so anything beyond that is a real difference
TOLERANCE_NS = 1e-6
MARKER = "check_sdc_period:"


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
        print(f"check_sdc_period: {line}", flush=True)
        self.lines.append(line)


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = limits.get("timing", {}).get("clock", [])
    if not clocks:
        raise ValueError(f"{path} has no [[timing.clock]] entry")
    for entry in clocks:
        if "period_ns" not in entry or "name" not in entry:
            raise ValueError(f"{path}: a [[timing.clock]] entry without name or period_ns")
        if isinstance(entry["name"], str):
            entry["name"] = [entry["name"]]
    return clocks


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"path not handled in the session script: {text}")
    return "{" + text + "}"


def write_session(path, libraries, netlist, top, sdc):
    lines = [
        f"# Clock periods of {os.path.basename(sdc)}, read alone",
        "",
        "# Read the design",
        f"foreach file {{{' '.join(tcl_word(library) for library in libraries)}}} {{",
        "    read_liberty $file",
        "}",
        f"read_verilog {tcl_word(netlist)}",
        f"link_design {top}",
        "",
        "# Read the constraints and list each clock in ns",
        f'puts "{MARKER} reading {os.path.basename(sdc)}"',
        f"read_sdc {tcl_word(sdc)}",
        "set_cmd_units -time ns",
        "foreach clock [all_clocks] {",
        f'    puts "{MARKER} clock [get_name $clock] period [get_property $clock period]"',
        "}",
        f'puts "{MARKER} done"',
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# One timer session with nothing in the environment but PATH, as the receiving team may run it
def run_session(args, script, log):
    command = ["env", "-i", f"PATH={os.environ.get('PATH', '')}", args.sta, "-no_init", "-no_splash", "-exit",
               "-threads", str(args.threads), script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {args.timeout} s"
        except OSError as error:
            return str(error)
    if result.returncode != 0:
        return f"the timer exited with {result.returncode}"
    return None


def read_session(log):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    reading = False
    done = False
    messages = []
    clocks = {}
    for line in lines:
        if line.startswith(f"{MARKER} reading"):
            reading = True
        elif line == f"{MARKER} done":
            done = True
        elif reading and re.match(r"\s*(Warning|Error)\b", line):
            messages.append(line.strip())
        match = re.fullmatch(rf"{MARKER} clock (\S+) period (\S+)", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    return done, messages, clocks, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "SDC"))
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner followed by its cell and SRAM libraries")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="misima_sync")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--work", required=True, help="folder for the session scripts and logs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report()
    os.makedirs(args.work, exist_ok=True)
    libraries = {entry[0].lower(): entry[1:] for entry in args.liberty}

    # Read the limits
    limits_name = os.path.basename(args.limits)
    report.say(f"reading {args.limits}")
    try:
        limits = read_limits(args.limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        limits = None
        report.check(False, f"{limits_name} read completely: {error}")

    for mode, corner, sdc in args.case if limits is not None else []:
        case = f"{mode} {corner.upper()}"
        name = os.path.basename(sdc)
        paths = [sdc, args.netlist] + libraries.get(corner.lower(), [])
        missing = [f"{path} is missing" for path in paths if not os.path.isfile(path)]
        if corner.lower() not in libraries:
            missing.append(f"no libraries are given for {corner}")
        if missing:
            report.check(False, f"{case}: {name} read alone without error or warning", missing)
            continue

        # Read the constraints in a session of their own
        script = os.path.join(args.work, f"period_{mode}_{corner}.tcl")
        log = os.path.join(args.work, f"period_{mode}_{corner}.log")
        write_session(script, libraries[corner.lower()], os.path.abspath(args.netlist), args.top,
                      os.path.abspath(sdc))
        report.say(f"reading {sdc} at {corner.upper()} with an empty environment, log in {log}")
        error = run_session(args, script, log)
        done, messages, clocks, lines = read_session(log)
        if error is None and not done:
            error = "the session did not finish"
        details = [error] + (messages or lines[-5:]) if error else messages
        report.check(error is None and not messages, f"{case}: {name} read alone without error or warning", details)
        if error is not None:
            continue
        report.check(bool(clocks), f"{case}: {name} creates {len(clocks)} clock{'' if len(clocks) == 1 else 's'}")

        # Compare every clock with the limits of its mode
        entries = [entry for entry in limits if mode in entry.get("modes", [mode])]
        for clock, period in sorted(clocks.items()):
            matching = [entry for entry in entries
                        if any(fnmatch.fnmatchcase(clock, pattern) for pattern in entry["name"])]
            if not matching:
                report.check(False, f"{case}: {clock} in {name} has no period for {mode} in {limits_name}")
                continue
            for entry in matching:
                expected = float(entry["period_ns"])
                report.check(abs(period - expected) <= TOLERANCE_NS,
                             f"{case}: {clock} period in {name} is {period * 1000:.3f} ps, in {limits_name} "
                             f"{expected * 1000:.3f} ps")
        for entry in entries:
            if not any(fnmatch.fnmatchcase(clock, pattern) for clock in clocks for pattern in entry["name"]):
                report.check(False, f"{case}: {name} creates no clock {' '.join(entry['name'])} of {limits_name}")

    report.say("result: " + ("PASS" if report.failures == 0 else f"FAIL ({report.failures} checks)"))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
