#!/usr/bin/env python3
"""Misima-SYNC assembler"""

import argparse
import os
import re
import sys

SLOTS = ("V1", "V2", "V3", "S1", "S2")

# Mnemonic: (slots, opcode, operand format)
VECTOR_ALU = {
    "vmov": (1, "da"), "vadd": (2, "dab"), "vsub": (3, "dab"), "vasr": (4, "dan"),
    "vlsl": (5, "dan"), "vand": (6, "dab"), "vor": (7, "dab"), "vxor": (8, "dab"),
    "vcon": (9, "da"), "vrot": (10, "dan"), "vtriang": (11, "dab"), "vlevel": (12, "dan"),
    "vreal": (13, "da"), "vimag": (14, "da"),
}
MULTIPLY = {"vcml": (1, "dab"), "vcmc": (2, "dab")}
SCALAR = {
    "add": (1, "rst"), "sub": (2, "rst"), "addi": (3, "rsi"), "and": (4, "rst"),
    "or": (5, "rst"), "xor": (6, "rst"), "lsl": (7, "rsk"), "asr": (8, "rsk"),
    "max": (9, "rst"), "min": (10, "rst"), "par": (11, "rk"), "stat": (12, "rk"),
}
SLOT_S1 = {
    "beq": (16, "bst"), "bne": (17, "bst"), "blt": (18, "bst"), "bge": (19, "bst"),
    "j": (20, "L"), "vstore": (21, "av"), "rmax": (22, "rv"), "imax": (23, "rv"),
    "rgrep": (24, "rvl"), "igrep": (25, "rvl"), "report": (26, "pq"), "trig": (27, ""),
}
SLOT_S2 = {"modi": (16, "rstm"), "vload": (17, "ws"), "spread": (18, "wst"), "pinld": (19, "w")}
NOPS = {"nop", "vnop", "cnop"}


class AsmError(Exception):
    pass


def field_layout(slot):
    if slot == "V1":
        return 0, 17
    if slot == "V2":
        return 17, 17
    if slot == "V3":
        return 34, 14
    return (48, 24) if slot == "S1" else (72, 24)


class Assembler:
    def __init__(self, defines=()):
        self.symbols = {}
        self.defines = set(defines)
        self.lines = []

    # Read source lines, following includes and conditionals
    def load(self, path, text=None):
        if text is None:
            with open(path) as handle:
                text = handle.read()
        active = [True]
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.split(";", 1)[0].strip()
            where = "%s:%d" % (path, number)
            if not line:
                continue
            words = line.split(None, 1)
            directive = words[0].lower()
            argument = words[1].strip() if len(words) > 1 else ""
            if directive in (".ifdef", ".ifndef"):
                present = argument in self.defines
                active.append(active[-1] and (present if directive == ".ifdef" else not present))
                continue
            if directive == ".else":
                if len(active) < 2:
                    raise AsmError("%s: .else without .ifdef" % where)
                active[-1] = active[-2] and not active[-1]
                continue
            if directive == ".endif":
                if len(active) < 2:
                    raise AsmError("%s: .endif without .ifdef" % where)
                active.pop()
                continue
            if not active[-1]:
                continue
            if directive == ".define":
                self.defines.add(argument)
            elif directive == ".include":
                name = argument.strip('"')
                self.load(os.path.join(os.path.dirname(path), name))
            else:
                self.lines.append((where, line))
        if len(active) != 1:
            raise AsmError("%s: .ifdef without .endif" % path)

    def evaluate(self, text, address, where):
        text = text.strip()
        if text.startswith("#"):
            text = text[1:]
        tokens = re.findall(r"\s*([+-]|0x[0-9a-fA-F]+|\d+|[A-Za-z_]\w*|\.)", text)
        if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
            raise AsmError("%s: bad expression %r" % (where, text))
        total = 0
        sign = 1
        for token in tokens:
            if token == "+":
                continue
            if token == "-":
                sign = -sign
                continue
            if token == ".":
                value = address
            elif token[0].isdigit():
                value = int(token, 0)
            elif token in self.symbols:
                value = self.symbols[token]
            else:
                raise AsmError("%s: unknown symbol %r" % (where, token))
            total += sign * value
            sign = 1
        return total

    def vector(self, text, where):
        match = re.fullmatch(r"v([0-3])\.([0-3])", text.strip().lower())
        if not match:
            raise AsmError("%s: bad vector register %r" % (where, text))
        return 4 * int(match.group(1)) + int(match.group(2))

    def scalar(self, text, where):
        match = re.fullmatch(r"r(\d+)", text.strip().lower())
        if not match or int(match.group(1)) > 15:
            raise AsmError("%s: bad scalar register %r" % (where, text))
        return int(match.group(1))

    def immediate(self, text, address, where, low, high):
        value = self.evaluate(text, address, where)
        if not low <= value <= high:
            raise AsmError("%s: value %d outside %d to %d" % (where, value, low, high))
        return value

    # Encode one slot operation into its field value
    def encode(self, slot, mnemonic, operands, address, where):
        if mnemonic == ".field":
            return self.evaluate(operands[0], address, where)
        if slot in ("V1", "V2", "V3"):
            table = MULTIPLY if slot == "V3" else VECTOR_ALU
            opcode, form = table[mnemonic]
            if len(operands) != len(form):
                raise AsmError("%s: %s takes %d operands" % (where, mnemonic, len(form)))
            d = self.vector(operands[0], where)
            a = self.vector(operands[1], where)
            b = 0
            if form == "dab":
                b = self.vector(operands[2], where)
            elif form == "dan":
                b = self.immediate(operands[2], address, where, 0, 15)
            return (opcode << 12) | (d << 8) | (a << 4) | b

        table = dict(SCALAR)
        table.update(SLOT_S1 if slot == "S1" else SLOT_S2)
        opcode, form = table[mnemonic]
        count = {"rst": 3, "rsi": 3, "rsk": 3, "rk": 2, "bst": 3, "L": 1, "av": 2, "rv": 2,
                 "rvl": 3, "pq": 2, "": 0, "rstm": 4, "ws": 2, "wst": 3, "w": 1}[form]
        if len(operands) != count:
            raise AsmError("%s: %s takes %d operands" % (where, mnemonic, count))
        f1 = f2 = f3 = 0
        if form in ("rst", "rsi", "rsk", "rstm"):
            f1 = self.scalar(operands[0], where)
            f2 = self.scalar(operands[1], where)
            if form == "rst":
                f3 = self.scalar(operands[2], where) << 7
            elif form == "rsi":
                f3 = self.immediate(operands[2], address, where, -1024, 1023) & 0x7FF
            elif form == "rsk":
                f3 = self.immediate(operands[2], address, where, 0, 15)
            else:
                f3 = (self.scalar(operands[2], where) << 7) | (
                    self.immediate(operands[3], address, where, -64, 63) & 0x7F)
        elif form == "rk":
            f1 = self.scalar(operands[0], where)
            f3 = self.immediate(operands[1], address, where, 0, 15)
        elif form == "bst":
            f1 = self.scalar(operands[0], where)
            f2 = self.scalar(operands[1], where)
            f3 = self.immediate(operands[2], address, where, 0, 255)
        elif form == "L":
            f3 = self.immediate(operands[0], address, where, 0, 255)
        elif form in ("av", "rv", "rvl"):
            f1 = self.scalar(operands[0], where)
            f2 = self.vector(operands[1], where)
            if form == "rvl":
                f3 = self.immediate(operands[2], address, where, 0, 7)
        elif form == "pq":
            f2 = self.scalar(operands[0], where)
            f3 = self.scalar(operands[1], where) << 7
        elif form in ("ws", "wst", "w"):
            f1 = self.vector(operands[0], where)
            if form != "w":
                f2 = self.scalar(operands[1], where)
            if form == "wst":
                f3 = self.scalar(operands[2], where) << 7
        return (opcode << 19) | (f1 << 15) | (f2 << 11) | f3

    # Split a bundle line into slot operations
    def parse_bundle(self, text, where):
        operations = []
        for part in text.split("|"):
            part = part.strip()
            if not part:
                continue
            slot = None
            match = re.match(r"(V1|V2|V3|S1|S2):\s*(.*)$", part, re.IGNORECASE)
            if match:
                slot = match.group(1).upper()
                part = match.group(2)
            words = part.split(None, 1)
            mnemonic = words[0].lower()
            operands = [item.strip() for item in words[1].split(",")] if len(words) > 1 else []
            operations.append((slot, mnemonic, operands))
        return operations

    def candidates(self, mnemonic, where):
        if mnemonic in VECTOR_ALU:
            return ("V1", "V2")
        if mnemonic in MULTIPLY:
            return ("V3",)
        if mnemonic in SLOT_S1:
            return ("S1",)
        if mnemonic in SLOT_S2:
            return ("S2",)
        if mnemonic in SCALAR:
            return ("S1", "S2")
        raise AsmError("%s: unknown mnemonic %r" % (where, mnemonic))

    def place(self, operations, where):
        placed = {}
        for slot, mnemonic, operands in operations:
            if slot is None:
                continue
            if mnemonic not in NOPS and mnemonic != ".field" and slot not in self.candidates(mnemonic, where):
                raise AsmError("%s: %s cannot go in %s" % (where, mnemonic, slot))
            if slot in placed:
                raise AsmError("%s: slot %s used twice" % (where, slot))
            placed[slot] = (mnemonic, operands)

        # Place single-slot operations before those that may take either slot
        free = [item for item in operations if item[0] is None and item[1] not in NOPS]
        free.sort(key=lambda item: len(self.candidates(item[1], where)))
        for _, mnemonic, operands in free:
            for slot in self.candidates(mnemonic, where):
                if slot not in placed:
                    placed[slot] = (mnemonic, operands)
                    break
            else:
                raise AsmError("%s: no free slot for %s" % (where, mnemonic))
        return placed

    def assemble(self):
        # Collect labels and constants
        bundles = []
        address = 0
        for where, line in self.lines:
            while True:
                match = re.match(r"([A-Za-z_]\w*):\s*(.*)$", line)
                if not match or match.group(1).upper() in SLOTS:
                    break
                name = match.group(1)
                if name in self.symbols:
                    raise AsmError("%s: %s defined twice" % (where, name))
                self.symbols[name] = address
                line = match.group(2)
            if not line:
                continue
            if line.lower().startswith(".equ"):
                name, _, value = line[4:].partition(",")
                self.symbols[name.strip()] = self.evaluate(value, address, where)
                continue
            if line.startswith("."):
                raise AsmError("%s: unknown directive %r" % (where, line.split()[0]))
            bundles.append((where, address, line))
            address += 1
        if address > 256:
            raise AsmError("program has %d bundles, the program memory holds 256" % address)

        # Encode every bundle
        words = []
        for where, address, line in bundles:
            word = 0
            for slot, (mnemonic, operands) in self.place(self.parse_bundle(line, where), where).items():
                if mnemonic in NOPS:
                    continue
                shift, width = field_layout(slot)
                value = self.encode(slot, mnemonic, operands, address, where)
                if not 0 <= value < (1 << width):
                    raise AsmError("%s: field value out of range" % where)
                word |= value << shift
            words.append(word)
        return words


def assemble_text(text, defines=(), name="<text>"):
    assembler = Assembler(defines)
    assembler.load(name, text)
    return assembler.assemble()


def assemble_file(path, defines=()):
    assembler = Assembler(defines)
    assembler.load(path)
    return assembler.assemble()


def main():
    parser = argparse.ArgumentParser(description="Assemble a Misima-SYNC program.")
    parser.add_argument("source")
    parser.add_argument("-D", dest="defines", action="append", default=[])
    parser.add_argument("-o", dest="output", help="write here instead of standard output")
    parser.add_argument("--packet", action="store_true",
                        help="write a program packet with the restart bit as 17-digit stream words")
    args = parser.parse_args()

    try:
        bundles = assemble_file(args.source, args.defines)
    except (AsmError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    if args.packet:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import misima
        lines = [misima.format_stream_word(word) for word in misima.program_packet(bundles)]
    else:
        lines = ["%024x" % bundle for bundle in bundles]
    output = open(args.output, "w") if args.output else sys.stdout
    output.write("\n".join(lines) + "\n")
    if args.output:
        output.close()
    print("%d bundles" % len(bundles), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
