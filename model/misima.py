#!/usr/bin/env python3
"""Misima-SYNC reference model"""

import argparse
import os
import random
import sys

PROGRAM_WORDS = 256
SCRATCHPAD_SAMPLES = 1024
REPORT_PATH_WORDS = 4
COUNT_LIMIT = 0xFFFF

KIND_SAMPLES = 1
KIND_PROGRAM = 2
KIND_PARAMETERS = 3

# Write priority inside one vector register file, oldest bundle first
RANK_MULTIPLY = 0
RANK_LOAD = 1
RANK_V1 = 2
RANK_V2 = 3
RANK_S2 = 4

# Vector ALU operations that read the a and b fields
ALU_READS_A = set(range(1, 15))
ALU_READS_B = {2, 3, 6, 7, 8, 11}


class ModelError(Exception):
    pass


def saturate(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def to_signed(value, bits=16):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def count_up(count, amount=1):
    return min(COUNT_LIMIT, count + amount)


def zero_vector(lanes):
    return ((0, 0),) * lanes


def complex_multiply(a, b, conjugate):
    ar, ai = a
    br, bi = b
    if conjugate:
        real = ar * br + ai * bi
        imag = ai * br - ar * bi
    else:
        real = ar * br - ai * bi
        imag = ar * bi + ai * br
    return (saturate((real + (1 << 14)) >> 15), saturate((imag + (1 << 14)) >> 15))


def vector_alu(op, a, b, n, lanes):
    if op == 1:
        return a
    if op == 2:
        return tuple((saturate(x[0] + y[0]), saturate(x[1] + y[1])) for x, y in zip(a, b))
    if op == 3:
        return tuple((saturate(x[0] - y[0]), saturate(x[1] - y[1])) for x, y in zip(a, b))
    if op == 4:
        return tuple((x[0] >> n, x[1] >> n) for x in a)
    if op == 5:
        return tuple((saturate(x[0] << n), saturate(x[1] << n)) for x in a)
    if op == 6:
        return tuple((x[0] & y[0], x[1] & y[1]) for x, y in zip(a, b))
    if op == 7:
        return tuple((x[0] | y[0], x[1] | y[1]) for x, y in zip(a, b))
    if op == 8:
        return tuple((x[0] ^ y[0], x[1] ^ y[1]) for x, y in zip(a, b))
    if op == 9:
        return tuple((x[0], saturate(-x[1])) for x in a)
    if op == 10:
        return tuple(a[(i + n) % lanes] for i in range(lanes))
    if op == 11:
        result = []
        real = 0
        imag = 0
        for i in range(lanes):
            real += a[i][0]
            imag += a[i][1]
            result.append((saturate(real + b[i][0]), saturate(imag + b[i][1])))
        return tuple(result)
    if op == 12:
        return (a[n % lanes],) * lanes
    if op == 13:
        return tuple((x[0], 0) for x in a)
    if op == 14:
        return tuple((x[1], 0) for x in a)
    return None


def decode(bundle):
    fields = {}
    for name, shift, width in (("V1", 0, 17), ("V2", 17, 17), ("V3", 34, 14)):
        field = (bundle >> shift) & ((1 << width) - 1)
        fields[name] = (field >> 12, (field >> 8) & 15, (field >> 4) & 15, field & 15)
    for name, shift in (("S1", 48), ("S2", 72)):
        field = (bundle >> shift) & 0xFFFFFF
        fields[name] = (field >> 19, (field >> 15) & 15, (field >> 11) & 15, field & 0x7FF)
    return fields


def word_samples(data):
    first = (to_signed(data), to_signed(data >> 16))
    second = (to_signed(data >> 32), to_signed(data >> 48))
    return first, second


def pack_sample(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def header(kind, length, address=0, restart=False):
    return (kind << 60) | (int(restart) << 59) | ((length & 0xFFFF) << 32) | (address & 0xFF)


def program_packet(bundles, restart=True, address=0):
    words = [(1, header(KIND_PROGRAM, 2 * len(bundles), address, restart))]
    for bundle in bundles:
        words.append((0, bundle & ((1 << 64) - 1)))
        words.append((0, (bundle >> 64) & 0xFFFFFFFF))
    return words


def parameter_packet(values, address=0):
    words = [(1, header(KIND_PARAMETERS, len(values), address))]
    words.extend((0, value & 0xFFFF) for value in values)
    return words


def sample_packets(samples, words_per_packet=64):
    if len(samples) % 2:
        raise ModelError("sample count must be even")
    payload = [pack_sample(samples[i]) | (pack_sample(samples[i + 1]) << 32)
               for i in range(0, len(samples), 2)]
    words = []
    for start in range(0, len(payload), words_per_packet):
        chunk = payload[start:start + words_per_packet]
        words.append((1, header(KIND_SAMPLES, len(chunk))))
        words.extend((0, data) for data in chunk)
    return words


def format_stream_word(word):
    return "%017x" % ((word[0] << 64) | word[1])


def read_stream_file(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                value = int(text, 16)
            except ValueError:
                raise ModelError("%s:%d: not a hex word: %r" % (path, number, text))
            words.append(((value >> 64) & 1, value & ((1 << 64) - 1)))
    return words


class Core:
    def __init__(self, lanes=4, fill=None):
        if lanes not in (2, 4, 8):
            raise ModelError("LANES must be 2, 4 or 8")
        self.lanes = lanes

        # Keep 4 KB at every lane count, so the depth and the address width follow the lanes
        self.scratchpad_words = SCRATCHPAD_SAMPLES // lanes

        # Fill what reset leaves undefined, zeros or a seeded pattern
        generator = random.Random(fill) if fill is not None else None

        def value():
            return to_signed(generator.getrandbits(16)) if generator else 0

        def vector():
            return tuple((value(), value()) for _ in range(lanes))

        self.vectors = [[vector() for _ in range(4)] for _ in range(3)]
        self.scalars = [0] + [value() for _ in range(15)]
        self.scratchpad = [vector() for _ in range(self.scratchpad_words)]
        self.program = [None] * PROGRAM_WORDS
        self.parameters = [0] * 16

        self.flags = 0
        self.dropped = 0
        self.skipped = 0
        self.conflicts = 0
        self.sample_index = 0
        self.samples = []
        self.sample_head = 0

        self.running = False
        self.halted = False
        self.limit_reached = False
        self.pc = 0
        self.step_count = 0
        self.redirects = {}
        self.pending = {}
        self.last_self_jump = None

        self.reports = []
        self.report_vectors = []
        self.triggers = 0
        self.vectors_taken = 0
        self.pinld_steps = []
        self.events = None

        # Executed bundles and the register writes of each, since the last restart, None when not kept
        self.trace = None

        # Words the report path still takes while the receiver holds rpt_ready low, None while it keeps up
        self.report_space = None

    # Register access
    def read_vector(self, code):
        if code < 4:
            return zero_vector(self.lanes)
        return self.vectors[(code >> 2) - 1][code & 3]

    def stat(self, k):
        if k == 0:
            return self.flags
        if k == 1:
            return to_signed(self.dropped)
        if k == 2:
            return to_signed(self.skipped)
        if k == 3:
            return to_signed(self.sample_index)
        if k == 4:
            return to_signed(self.conflicts)
        return 0

    def scalar_common(self, op, f2, f3):
        rs = self.scalars[f2]
        rt = self.scalars[f3 >> 7]
        k = f3 & 15
        if op == 1:
            return saturate(rs + rt)
        if op == 2:
            return saturate(rs - rt)
        if op == 3:
            return saturate(rs + to_signed(f3, 11))
        if op == 4:
            return rs & rt
        if op == 5:
            return rs | rt
        if op == 6:
            return rs ^ rt
        if op == 7:
            return to_signed(rs << k)
        if op == 8:
            return rs >> k
        if op == 9:
            return max(rs, rt)
        if op == 10:
            return min(rs, rt)
        if op == 11:
            return self.parameters[k]
        if op == 12:
            return self.stat(k)
        return None

    def samples_waiting(self):
        return len(self.samples) - self.sample_head

    def is_self_jump(self, address):
        bundle = self.program[address]
        following = [self.program[(address + i) % PROGRAM_WORDS] for i in (1, 2)]
        return (bundle == ((20 << 19 | address) << 48)) and following == [0, 0]

    # One bundle, or False when a pinld must wait for samples or a report for room
    def step(self):
        address = self.pc
        bundle = self.program[address]
        if bundle is None:
            raise ModelError("bundle %d executed but never written" % address)
        fields = decode(bundle)
        lanes = self.lanes
        s1_op, s1_f1, s1_f2, s1_f3 = fields["S1"]
        s2_op, s2_f1, s2_f2, s2_f3 = fields["S2"]
        if s2_op == 19 and self.samples_waiting() < lanes:
            return False
        if s1_op == 26 and self.report_space == 0:
            return False

        # Collect vector readers in broadcast priority order
        readers = []
        for slot in ("V1", "V2"):
            op, _, a, b = fields[slot]
            readers.append((slot, "a", a if op in ALU_READS_A else None))
            readers.append((slot, "b", b if op in ALU_READS_B else None))
        op, _, a, b = fields["V3"]
        readers.append(("V3", "a", a if op in (1, 2) else None))
        readers.append(("V3", "b", b if op in (1, 2) else None))
        readers.append(("S1", "vs", s1_f2 if 21 <= s1_op <= 25 else None))

        # Resolve local and broadcast reads
        operands = {}
        ports = {}
        broadcast_conflict = False
        for slot, name, code in readers:
            if code is None or code < 4:
                operands[(slot, name)] = zero_vector(lanes)
                continue
            register_file = code >> 2
            if slot == "V%d" % register_file:
                operands[(slot, name)] = self.read_vector(code)
                continue
            chosen = ports.setdefault(register_file, code)
            if chosen != code:
                broadcast_conflict = True
            operands[(slot, name)] = self.read_vector(chosen)

        vector_writes = []
        scalar_writes = []
        store = None
        load = None
        report = None
        trigger = False
        pinld = False

        # Vector ALU slots
        for slot, rank in (("V1", RANK_V1), ("V2", RANK_V2)):
            op, d, a, b = fields[slot]
            if op == 0:
                continue
            result = vector_alu(op, operands[(slot, "a")], operands[(slot, "b")], b, lanes)
            if result is not None and d >= 4:
                vector_writes.append((rank, d, result))

        # Complex multiplier, written two bundles on
        op, d, a, b = fields["V3"]
        if op in (1, 2) and d >= 4:
            result = tuple(complex_multiply(x, y, op == 2)
                           for x, y in zip(operands[("V3", "a")], operands[("V3", "b")]))
            self.pending.setdefault(self.step_count + 2, []).append((RANK_MULTIPLY, d, result))

        # Scalar slot S1
        vs = operands[("S1", "vs")]
        if 1 <= s1_op <= 15:
            result = self.scalar_common(s1_op, s1_f2, s1_f3)
            if result is not None:
                scalar_writes.append((s1_f1, result))
        elif 16 <= s1_op <= 20:
            rs = self.scalars[s1_f1]
            rt = self.scalars[s1_f2]
            taken = {16: rs == rt, 17: rs != rt, 18: rs < rt, 19: rs >= rt, 20: True}[s1_op]
            if taken:
                self.redirects[self.step_count + 3] = s1_f3 & 0xFF
        elif s1_op == 21:
            store = (self.scalars[s1_f1] % self.scratchpad_words, vs)
        elif s1_op == 22:
            scalar_writes.append((s1_f1, max(x[0] for x in vs)))
        elif s1_op == 23:
            scalar_writes.append((s1_f1, max(x[1] for x in vs)))
        elif s1_op == 24:
            scalar_writes.append((s1_f1, vs[(s1_f3 & 7) % lanes][0]))
        elif s1_op == 25:
            scalar_writes.append((s1_f1, vs[(s1_f3 & 7) % lanes][1]))
        elif s1_op == 26:
            rs = self.scalars[s1_f2]
            rt = self.scalars[s1_f3 >> 7]
            report = (self.sample_index << 32) | ((rs & 0xFFFF) << 16) | (rt & 0xFFFF)
        elif s1_op == 27:
            trigger = True

        # Scalar slot S2
        if 1 <= s2_op <= 15:
            result = self.scalar_common(s2_op, s2_f2, s2_f3)
            if result is not None:
                scalar_writes.append((s2_f1, result))
        elif s2_op == 16:
            t = self.scalars[s2_f2] + to_signed(s2_f3, 7)
            modulus = self.scalars[s2_f3 >> 7]
            if t >= modulus:
                t -= modulus
            elif t < 0:
                t += modulus
            scalar_writes.append((s2_f1, to_signed(t)))
        elif s2_op == 17:
            load = self.scalars[s2_f2] % self.scratchpad_words
            if s2_f1 >= 4:
                self.pending.setdefault(self.step_count + 1, []).append(
                    (RANK_LOAD, s2_f1, self.scratchpad[load]))
        elif s2_op == 18:
            if s2_f1 >= 4:
                value = (self.scalars[s2_f2], self.scalars[s2_f3 >> 7])
                vector_writes.append((RANK_S2, s2_f1, (value,) * lanes))
        elif s2_op == 19:
            start = self.sample_head
            result = tuple(self.samples[start:start + lanes])
            self.sample_head += lanes
            pinld = True
            if s2_f1 >= 4:
                vector_writes.append((RANK_S2, s2_f1, result))

        # Resolve write ports at the end of the bundle
        vector_writes.extend(self.pending.pop(self.step_count, []))
        vector_writes.sort(key=lambda write: write[0])
        collision = False
        vectors_written = []
        scalars_written = {}
        for register_file in (1, 2, 3):
            due = [write for write in vector_writes if write[1] >> 2 == register_file]
            if not due:
                continue
            if len(due) > 1:
                collision = True
            _, code, value = due[0]
            self.vectors[register_file - 1][code & 3] = value
            vectors_written.append((code, value))
        for register, value in scalar_writes:
            if register:
                self.scalars[register] = value
                scalars_written[register] = value

        # Scratchpad, bank conflict count and side effects
        bank_conflict = store is not None and load is not None and (store[0] & 1) == (load & 1)
        if store is not None:
            self.scratchpad[store[0]] = store[1]
        if bank_conflict:
            self.conflicts = count_up(self.conflicts)
        if collision:
            self.flags |= 1
        if broadcast_conflict:
            self.flags |= 2
        if pinld:
            self.sample_index = (self.sample_index + lanes) & 0xFFFFFFFF
            self.vectors_taken += 1
            self.pinld_steps.append(self.step_count)
        if report is not None:
            self.reports.append(report)
            self.report_vectors.append(self.vectors_taken)
            if self.report_space is not None:
                self.report_space -= 1
        if trigger:
            self.triggers += 1
        if self.events is not None:
            self.events.append((address, collision, broadcast_conflict, bank_conflict))

        # Trace the bundle, then its scalar writes (S2's alone where both slots write one register) and the
        # write of each vector register file
        if self.trace is not None:
            self.trace.append(("bundle", address, None))
            self.trace.extend(("scalar", register, value) for register, value in scalars_written.items())
            self.trace.extend(("vector", code, value) for code, value in vectors_written)

        # Fetch order with two delay slots
        if self.is_self_jump(address):
            if self.last_self_jump == (address, self.step_count - 3):
                self.halted = True
            self.last_self_jump = (address, self.step_count)
        self.step_count += 1
        self.pc = self.redirects.pop(self.step_count, (address + 1) % PROGRAM_WORDS)
        return True

    def run(self, max_bundles=None):
        start = self.step_count
        while self.running and not self.halted:
            if max_bundles is not None and self.step_count - start >= max_bundles:
                return "limit"
            if not self.step():
                return "waiting"
        return "halted" if self.halted else "stopped"

    def stop(self):
        self.running = False
        self.halted = False
        self.redirects = {}
        self.pending = {}
        self.last_self_jump = None
        self.samples = []
        self.sample_head = 0

    def restart(self):
        self.running = True
        self.halted = False
        self.pc = 0
        self.sample_index = 0
        if self.trace is not None:
            self.trace = []


class Misima:
    """Input stream parser in front of the core."""

    def __init__(self, lanes=4, fill=None, max_bundles=1000000):
        self.core = Core(lanes, fill)
        self.max_bundles = max_bundles
        self.packet = None

    # Run the core on the samples it has, as if configuration came after them
    def settle(self):
        if self.core.running and not self.core.halted:
            if self.core.run(self.max_bundles) == "limit":
                self.core.limit_reached = True

    def end_packet(self, cut):
        packet = self.packet
        self.packet = None
        if cut and packet["kind"] in (KIND_SAMPLES, KIND_PROGRAM, KIND_PARAMETERS):
            self.core.skipped = count_up(self.core.skipped)
        if not cut and packet["kind"] == KIND_PROGRAM and packet["restart"]:
            self.core.restart()

    def feed(self, first, data):
        core = self.core
        if first:
            if self.packet is not None:
                self.end_packet(cut=True)
            kind = (data >> 60) & 15
            length = (data >> 32) & 0xFFFF
            self.packet = {"kind": kind, "remaining": length, "address": data & 0xFF,
                           "restart": bool((data >> 59) & 1), "index": 0, "low": 0}
            if kind == KIND_PROGRAM:
                self.settle()
                core.stop()
            elif kind == KIND_PARAMETERS:
                self.settle()
            elif kind != KIND_SAMPLES:
                core.skipped = count_up(core.skipped)
            if length == 0:
                self.end_packet(cut=False)
            return

        packet = self.packet
        if packet is None:
            return
        kind = packet["kind"]
        if kind == KIND_SAMPLES:
            if core.running:
                core.samples.extend(word_samples(data))
            else:
                core.dropped = count_up(core.dropped, 2)
        elif kind == KIND_PROGRAM:
            index = packet["index"]
            if index % 2 == 0:
                packet["low"] = data
            else:
                bundle = packet["low"] | ((data & 0xFFFFFFFF) << 64)
                core.program[(packet["address"] + index // 2) % PROGRAM_WORDS] = bundle
        elif kind == KIND_PARAMETERS:
            core.parameters[(packet["address"] + packet["index"]) % 16] = to_signed(data)
        packet["index"] += 1
        packet["remaining"] -= 1
        if packet["remaining"] == 0:
            self.end_packet(cut=False)

    def feed_words(self, words):
        for first, data in words:
            self.feed(first, data)

    def finish(self):
        self.settle()
        return self.core


def run_stream(words, lanes=4, fill=None, max_bundles=1000000, record_events=False, record_trace=False):
    machine = Misima(lanes, fill, max_bundles)
    if record_events:
        machine.core.events = []
    if record_trace:
        machine.core.trace = []
    machine.feed_words(words)
    return machine.finish()


def main():
    parser = argparse.ArgumentParser(
        description="Run a Misima-SYNC input stream and print the report words.")
    parser.add_argument("inputs", nargs="+",
                        help="stream files of 17-digit hex words, or assembly (.s) that becomes a "
                             "program packet with the restart bit, in stream order")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--max-bundles", type=int, default=1000000,
                        help="bundles the core may run between two packets")
    parser.add_argument("--fill", type=int, default=None,
                        help="seed for the contents that reset leaves undefined (default zeros)")
    parser.add_argument("-D", dest="defines", action="append", default=[],
                        help="assembler symbol to define")
    args = parser.parse_args()

    words = []
    for path in args.inputs:
        if path.endswith(".s"):
            sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
            import asm
            words.extend(program_packet(asm.assemble_file(path, args.defines)))
        else:
            words.extend(read_stream_file(path))

    try:
        core = run_stream(words, args.lanes, args.fill, args.max_bundles)
    except ModelError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    for report in core.reports:
        print("%016x" % report)
    print("reports %d, triggers %d, bundles %d, vectors %d, flags %d, conflict freezes %d%s"
          % (len(core.reports), core.triggers, core.step_count, core.vectors_taken, core.flags,
             core.conflicts, ", bundle limit reached" if core.limit_reached else ""),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
