# Liberty and leakage reading for the hand-off views

import os
import re
from collections import defaultdict, namedtuple

PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
REPORT = re.compile(r"misima_sync leakage at (\w+) of \S+: total ([\d.]+) uW, cells ([\d.]+) uW, "
                    r"SRAM macros ([\d.]+) uW\n")

# Leakage of one cell in W: least and greatest over its states, the library's average, and whether it is a memory
Leakage = namedtuple("Leakage", "least greatest average memory")


class Fault(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# Full reader: every token must fit a group, a simple attribute or a complex attribute
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise Fault(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value, line
        line += value.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path, header_only=False):
    text = read_text(path)
    if header_only:
        # The kit's cell groups are not all well formed, and only the library's own attributes are needed
        match = re.search(r"\n\s*cell\s*\(", text)
        if match is None:
            raise Fault(f"{path}: no cell group")
        text = text[:match.start()] + "\n}\n"
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Fault(f"{path}: ends early")
        value, line = stream[index]
        if expected is not None and value != expected:
            raise Fault(f"{path}:{line}: {expected!r} expected, {value!r} found")
        index += 1
        return value

    def statement(parent):
        name = take()
        line = stream[index - 1][1]
        if name in "(){}:;,":
            raise Fault(f"{path}:{line}: unparsed token {name!r}")
        following = take()
        if following == ":":
            values = []
            while stream[index][0] != ";":
                values.append(take())
            take(";")
            parent.attributes[name] = " ".join(values).strip('"')
        elif following == "(":
            args = []
            while stream[index][0] != ")":
                value = take()
                if value != ",":
                    args.append(value.strip('"'))
            take(")")
            after = take()
            if after == "{":
                group = Group(name, args)
                while stream[index][0] != "}":
                    statement(group)
                take("}")
                parent.groups.append(group)
            elif after == ";":
                parent.complex[name].append(args)
            else:
                raise Fault(f"{path}:{stream[index - 1][1]}: ';' or '{{' expected after {name}(...)")
        else:
            raise Fault(f"{path}:{line}: unparsed statement at {name!r}")

    top = Group("file", [])
    while index < len(stream):
        statement(top)
    libraries = top.find("library")
    if len(libraries) != 1 or top.attributes or top.complex:
        raise Fault(f"{path}: one library group and nothing else expected")
    return libraries[0]


def unit(library, name):
    if name in library.attributes:
        return library.attributes[name].lower()
    if name in library.complex:
        return ",".join(library.complex[name][0]).lower()
    return "none"


def pin_groups(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def watts(text):
    match = re.fullmatch(r"([\d.]+)\s*([fpnum]?)w", text.lower())
    if match is None:
        raise Fault(f"unreadable power unit {text!r}")
    return float(match.group(1)) * PREFIXES[match.group(2)]


def power_unit(text, path):
    """Scale of the file's leakage_power_unit to W, and the unit as written."""
    match = re.search(r'\n\s*leakage_power_unit\s*:\s*"?([^";]+?)"?\s*;', text)
    if match is None:
        raise Fault(f"{path}: no leakage_power_unit")
    return watts(match.group(1)), match.group(1)


# Pattern reader of the kit's libraries, whose cell groups are not all well formed
def cell_groups(text):
    """Name and body of every cell group."""
    starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield start.group(1), text[start.end():end]


# The average is the library's unconditional leakage_power, or its cell_leakage_power, or else the mean of the
# states. A cell with none of them is left out, so that a netlist that uses it fails to sum.
def cell_leakage(path):
    """Leakage of every cell of one library."""
    text = read_text(path)
    scale, _ = power_unit(text, path)
    cells = {}
    for name, body in cell_groups(text):
        states = defaultdict(float)
        average = None
        for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
            value = re.search(r"\bvalue\s*:\s*([-+\d.eE]+)", group.group(1))
            if value is None:
                raise Fault(f"{path}: a leakage_power group of {name} has no value")
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group.group(1))
            if when:
                states[when.group(1)] += float(value.group(1))
            else:
                average = (average or 0.0) + float(value.group(1))
        attribute = re.search(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)", body)
        if attribute and average is None:
            average = float(attribute.group(1))
        if not states and average is None:
            continue
        least = min(states.values()) if states else average
        greatest = max(states.values()) if states else average
        if average is None:
            average = sum(states.values()) / len(states)
        memory = re.search(r"\bmemory\s*\(\s*\)\s*\{", body) is not None
        cells[name] = Leakage(least * scale, greatest * scale, average * scale, memory)
    return cells


def read_masters(path):
    """Instance count of every master in a netlist."""
    masters = defaultdict(int)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    if not masters:
        raise Fault(f"{path}: no instances")
    return masters


def netlist_leakage(masters, cells, corner):
    """Leakage of the cells and of the SRAM macros in W, from each master's average."""
    missing = sorted(master for master in masters if master not in cells)
    if missing:
        raise Fault(f"no {corner.upper()} leakage for {', '.join(missing)}")
    logic = sum(count * cells[master].average for master, count in masters.items() if not cells[master].memory)
    memories = sum(count * cells[master].average for master, count in masters.items() if cells[master].memory)
    return logic, memories


# Leakage report, one line
def leakage_line(corner, netlist, logic, memories):
    return (f"misima_sync leakage at {corner.upper()} of {os.path.basename(netlist)}: "
            f"total {(logic + memories) * 1e6:.6f} uW, cells {logic * 1e6:.6f} uW, SRAM macros {memories * 1e6:.6f} uW")


def read_leakage(path, corner):
    """Total leakage of the block from the report, in W."""
    text = read_text(path)
    match = REPORT.fullmatch(text)
    if match is None:
        raise Fault(f"{path}: unparsed report: {text.strip()[:120]!r}")
    if match.group(1).lower() != corner.lower():
        raise Fault(f"{path} is at {match.group(1)}, not {corner.upper()}")
    return float(match.group(2)) * 1e-6
