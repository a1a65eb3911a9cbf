#!/usr/bin/env python3
"""Misima-SYNC test vector generator"""

import argparse
import collections
import importlib.util
import math
import os
import random
import sys

import numpy

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)
CASES = os.path.join(ROOT, "tests", "cases")
VECTORS = os.path.join(ROOT, "tests", "vectors")
sys.path.insert(0, MODEL)

# Keep bytecode caches out of the model and case folders
sys.dont_write_bytecode = True

import asm  # noqa: E402
import misima  # noqa: E402

LANES = 4
LOOP_LIMIT = 20
THRESHOLD = 16384
FREE_RUN_BUNDLES = 2000
CHECK_FILL = 0x5EED
FLUSH_ROTATIONS = 4
FLUSH_SAMPLES = [(4321, -1234), (-2468, 1357), (3579, 2468), (-1122, -3344)]
TRACE_BUNDLES = 30
STOP_SWEEP = 20
TRACE_KINDS = {"bundle": 1, "scalar": 2, "vector": 3}

# Short training sequence, IEEE Std 802.11a clause 17.3.3 (PLCP preamble),
# subcarriers -26 to 26, scaled by sqrt(13/6) and multiplied by (1+j)
SHORT_TRAINING = (0, 0, 1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0,
                  0, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0)


class GenerationError(Exception):
    pass


def short_symbol():
    spectrum = numpy.zeros(64, dtype=complex)
    for index, sign in enumerate(SHORT_TRAINING):
        spectrum[(index - 26) % 64] = math.sqrt(13.0 / 6.0) * sign * (1 + 1j)
    period = numpy.fft.ifft(spectrum)[:16] * 64
    return period / math.sqrt(numpy.mean(numpy.abs(period) ** 2))


def gaussian_pair(rng):
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    angle = 2.0 * math.pi * rng.random()
    return radius * math.cos(angle), radius * math.sin(angle)


# Noise and preambles; a preamble is ten periods at the given RMS level and phase
def preamble_stream(layout, noise_rms, seed, frequency_offset):
    rng = random.Random(seed)
    symbol = short_symbol()
    values = []
    for kind, first, second in layout:
        if kind == "noise":
            for _ in range(first):
                real, imag = gaussian_pair(rng)
                values.append(complex(real, imag) * noise_rms / math.sqrt(2.0))
        else:
            for n in range(160):
                phase = second + 2.0 * math.pi * frequency_offset * n
                values.append(symbol[n % 16] * first * complex(math.cos(phase), math.sin(phase)))
    samples = [(int(round(value.real)), int(round(value.imag))) for value in values]
    if any(abs(part) > 32767 for sample in samples for part in sample):
        raise GenerationError("a sample does not fit 16 bits")
    return samples


def detector_samples():
    layout = [("noise", 600, 0), ("preamble", 4000, 0.3), ("noise", 1100, 0), ("preamble", 2500, 1.7),
              ("noise", 1100, 0), ("preamble", 1500, -2.2), ("noise", 720, 0)]
    return preamble_stream(layout, 300, 1, 0.002)


def plateau_samples():
    layout = [("noise", 200, 0), ("preamble", 4000, 0.0), ("noise", 200, 0)]
    return preamble_stream(layout, 300, 2, 0.0)


def random_samples(vectors, seed):
    rng = random.Random(seed)
    return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(vectors * LANES)]


def directed_samples():
    if LANES == 2:
        x0 = [(32767, -32768), (-32768, 32767)]
        x1 = [(1, -1), (-32768, -32768)]
        x2 = [(32767, -32768), (32767, 100)]
        a = [(-32768, -32768), (1, -3)]
        b = [(-32768, -32768), (16384, 0)]
        x5 = [(111, 222), (333, 444)]
        return x0 + x1 + x2 + x0 + x1 + a + b + x5
    x0 = [(32767, -32768), (-32768, 32767), (12345, -23456), (-1, 1)]
    x1 = [(1, -1), (-32768, -32768), (16384, 16384), (-16384, 3)]
    x2 = [(32767, -32768), (32767, -32768), (-32768, 32767), (-32768, 100)]
    a = [(-32768, -32768), (1, -1), (3, -3), (12345, -23456)]
    b = [(-32768, -32768), (16384, 0), (16384, 0), (-32768, 32767)]
    x5 = [(111, 222), (333, 444), (555, 666), (777, 888)]
    return x0 + x1 + x2 + x0 + x1 + a + b + x5


# Metric of the detector computed directly from its definition
def detector_reference(samples, threshold):
    def multiply(a, b, conjugate):
        return misima.complex_multiply(a, b, conjugate)

    def delayed(n):
        return samples[n] if n >= 0 else (0, 0)

    correlation = [multiply(delayed(n), delayed(n - 16), True) for n in range(len(samples))]
    energy = [multiply(delayed(n), delayed(n), True)[0] for n in range(len(samples))]
    quarter = threshold >> 2
    metric = []
    for n in range(len(samples)):
        window = correlation[max(0, n - 15):n + 1]
        real = sum(value[0] for value in window)
        imag = sum(value[1] for value in window)
        power = sum(energy[max(0, n - 31):n + 1])
        if max(abs(real), abs(imag), power) > 32767:
            raise GenerationError("the windowed sums saturate at sample %d" % n)
        squared = multiply((real, imag), (real, imag), True)[0]
        power_squared = multiply((power, 0), (power, 0), True)[0]
        metric.append((squared, multiply((power_squared, 0), (quarter, 0), False)[0]))
    return metric


def check_plateau_reports(core, samples, threshold):
    metric = detector_reference(samples, threshold)
    reports = core.reports
    position = 0
    for vector in range(core.vectors_taken - 1):
        squared, scaled = metric[LANES * vector + LANES - 1]
        word = ((LANES * (vector + 2)) << 32) | ((squared & 0xFFFF) << 16) | (scaled & 0xFFFF)
        while position < len(reports) and reports[position] != word:
            position += 1
        if position == len(reports):
            raise GenerationError("no metric report for vector %d matches the reference" % vector)
        position += 1
    return core.vectors_taken - 1


# A program whose text depends on the lane count has its own form in a folder of that count
def case_path(name):
    own = os.path.join(CASES, "lanes%d" % LANES, name)
    if LANES != 4 and os.path.exists(own):
        return own
    return os.path.join(CASES, name)


def load_generator(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(CASES, name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def case_list():
    random_bundles = load_generator("random_bundles")
    shift_left = load_generator("shift_left")
    forwarding = load_generator("forwarding")
    cases = [
        dict(name="detector", source="detector.s", parameters=[THRESHOLD], samples=detector_samples(),
             throughput=True, flags=0),
        dict(name="detector_plateau", source="detector_plateau.s", parameters=[THRESHOLD],
             samples=plateau_samples(), plateau=True, flags=0),
    ]
    for seed in (1, 2, 3):
        text, parameters = random_bundles.generate(seed, LANES)
        cases.append(dict(name="random_%d" % seed, text=text, parameters=parameters, samples=[]))
    cases += [
        dict(name="directed", source="directed.s", parameters=[1000 * k - 7000 for k in range(16)],
             samples=directed_samples(), flags=3),
        dict(name="stall", source="stall.s", samples=random_samples(32 // LANES, 11), pinld_cycles=True, flags=0),
        dict(name="restart_old", source="restart_old.s", samples=[], free_running=True, loop=True, flags=0),
        dict(name="restart_new", source="restart_new.s", samples=[], trace=True, flags=0),
        dict(name="reports_burst", source="reports_burst.s", samples=random_samples(16, 12), flags=0),
    ]
    for slot in ("V1", "V2"):
        text, samples = shift_left.generate(slot, LANES)
        cases.append(dict(name="shift_%s" % slot.lower(), text=text, samples=samples, paced=True, flags=0))
    for register_file in (1, 2, 3):
        text, samples = forwarding.generate(register_file, LANES)
        cases.append(dict(name="forward_%d" % register_file, text=text, samples=samples, flags=0))
    cases.append(dict(name="stall_multiply", source="stall_multiply.s", samples=random_samples(16, 13),
                      pinld_cycles=True, flags=0))
    cases.append(dict(name="conflicts", source="conflicts.s", samples=random_samples(8, 14), flags=1))
    return cases


def run_case(words, free_running, fill=None):
    budget = FREE_RUN_BUNDLES if free_running else 1000000
    core = misima.run_stream(words, LANES, fill=fill, max_bundles=budget, record_events=True, record_trace=True)
    if core.limit_reached != bool(free_running):
        raise GenerationError("the program %s" % ("ended" if free_running else "never waited or ended"))
    return core


def steady_loop(core):
    gaps = collections.Counter(b - a for a, b in zip(core.pinld_steps, core.pinld_steps[1:]))
    if not gaps:
        raise GenerationError("too few vectors to measure the loop")
    return gaps.most_common(1)[0][0], (core.pinld_steps[-1] - core.pinld_steps[0]) / (len(core.pinld_steps) - 1)


# Cycles from one pinld leaving EX to the next, bank-conflict freezes included, the same for every vector
def pinld_cycles(core):
    steps = core.pinld_steps
    spans = sorted(set(b - a + sum(1 for event in core.events[a + 1:b + 1] if event[3])
                       for a, b in zip(steps, steps[1:])))
    if len(spans) != 1:
        raise GenerationError("the cycles from one pinld to the next vary (%s)" % ", ".join(map(str, spans)))
    return spans[0]


# Bundles of the loop that a free-running program ends in, from the period of its addresses
def free_loop(core):
    addresses = [event[0] for event in core.events[-10 * LOOP_LIMIT:]]
    for period in range(1, len(addresses) // 2):
        if all(addresses[i] == addresses[i + period] for i in range(len(addresses) - period)):
            return period
    raise GenerationError("the free-running program ends in no loop")


# Trace records of the first bundles after a restart, 36 digits each: kind, register, bundle address and value
def trace_lines(trace, bundles):
    lines = []
    count = 0
    for kind, key, value in trace:
        if kind == "bundle":
            count += 1
            if count > bundles:
                break
        if kind == "vector":
            packed = 0
            for lane, sample in enumerate(value):
                packed |= misima.pack_sample(sample) << (32 * lane)
        else:
            packed = (value or 0) & 0xFFFF
        lines.append("%x%x%02x%032x" % (TRACE_KINDS[kind], 0 if kind == "bundle" else key,
                                        key if kind == "bundle" else 0, packed))
    if count < bundles:
        raise GenerationError("the program runs %d bundles after its restart, %d are traced" % (count, bundles))
    return lines


def write_lines(path, lines, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("// %s\n" % header)
        handle.write("".join(line + "\n" for line in lines))


def generate_case(case):
    name = case["name"]
    if "text" in case:
        bundles = asm.assemble_text(case["text"], name=name)
    else:
        bundles = asm.assemble_file(case_path(case["source"]))
    parameters = misima.parameter_packet(case["parameters"]) if case.get("parameters") else []
    program = misima.program_packet(bundles)
    samples = misima.sample_packets(case["samples"]) if case["samples"] else []
    words = parameters + program + samples

    # Run, then run again from other undefined contents to show the program sets what it reads
    core = run_case(words, case.get("free_running"))
    other = run_case(words, case.get("free_running"), fill=CHECK_FILL)
    if (other.reports, other.triggers) != (core.reports, core.triggers):
        raise GenerationError("the reports depend on state that reset leaves undefined")
    trace = []
    if case.get("trace"):
        trace = trace_lines(core.trace, TRACE_BUNDLES)
        if trace_lines(other.trace, TRACE_BUNDLES) != trace:
            raise GenerationError("the trace depends on state that reset leaves undefined")

    # Collisions and broadcast conflicts only where the case means them
    if "flags" in case and core.flags != case["flags"]:
        raise GenerationError("status flags %d, the program means %d" % (core.flags, case["flags"]))

    loop = 0
    notes = []
    if case.get("throughput"):
        loop, mean = steady_loop(core)
        if loop > LOOP_LIMIT:
            raise GenerationError("the loop takes %d bundles a vector, over %d" % (loop, LOOP_LIMIT))
        if core.conflicts:
            raise GenerationError("%d bank-conflict freezes in the kernel" % core.conflicts)
        notes.append("%d bundles a vector, %.3f with events" % (loop, mean))
    if case.get("paced"):
        loop, _ = steady_loop(core)
        notes.append("%d bundles a vector, so the bench paces the samples" % loop)
    if case.get("plateau"):
        checked = check_plateau_reports(core, case["samples"], case["parameters"][0])
        notes.append("metric of %d vectors matches the reference" % checked)
    if case.get("pinld_cycles"):
        loop = pinld_cycles(core)
        notes.append("%d cycles from one pinld to the next" % loop)
    if case.get("loop"):
        loop = free_loop(core)
        notes.append("ends in a loop of %d bundles" % loop)
    if trace:
        notes.append("%d trace records of the first %d bundles" % (len(trace), TRACE_BUNDLES))

    vectors = core.report_vectors[-1] if core.reports else 0
    write_case(name, parameters, program, samples, core.reports, core.triggers, vectors, loop, trace)
    return core, notes


# The restart trace after a stop anywhere in another program must be the trace from reset
def check_restart_trace(old_words, new_words, stops):
    expected = None
    for stop in stops:
        machine = misima.Misima(LANES, max_bundles=stop)
        machine.core.trace = []
        machine.feed_words(old_words)
        machine.settle()
        if not machine.core.limit_reached and machine.core.step_count < stop:
            raise GenerationError("the program to be stopped ended or waited after %d bundles" % machine.core.step_count)

        # Stop with no further bundle at the header, then run the new program to its end
        machine.max_bundles = 0
        machine.feed_words(new_words[:1])
        if machine.core.step_count != stop:
            raise GenerationError("the program header stopped the core after %d bundles, not %d"
                                  % (machine.core.step_count, stop))
        machine.max_bundles = 1000000
        machine.feed_words(new_words[1:])
        lines = trace_lines(machine.finish().trace, TRACE_BUNDLES)
        if expected is not None and lines != expected:
            raise GenerationError("the restart trace after a stop at bundle %d differs" % stop)
        expected = lines
    return expected


def write_case(name, parameters, program, samples, reports, triggers, vectors, loop, trace=()):
    stem = os.path.join(VECTORS, name)
    if parameters:
        write_lines(stem + ".param.hex", [misima.format_stream_word(word) for word in parameters])
    elif os.path.exists(stem + ".param.hex"):
        os.remove(stem + ".param.hex")
    write_lines(stem + ".prog.hex", [misima.format_stream_word(word) for word in program])
    write_lines(stem + ".samples.hex", [misima.format_stream_word(word) for word in samples])
    write_lines(stem + ".expect.hex", ["%016x" % report for report in reports])
    if trace:
        write_lines(stem + ".trace.hex", trace, "Trace of %s after its restart, written by model/gen_vectors.py. "
                    "Do not edit." % name)
    elif os.path.exists(stem + ".trace.hex"):
        os.remove(stem + ".trace.hex")
    info = [len(program), len(parameters), len(samples), len(reports), triggers, vectors, loop, len(trace)]
    write_lines(stem + ".info.hex", ["%08x" % value for value in info])


# Run a program until its last bundle waits, then stop it with the dump program
def run_flush(waiting, dump, report_wait, fill=None):
    machine = misima.Misima(LANES, fill)
    core = machine.core
    words = misima.program_packet(waiting)
    if report_wait:
        core.report_space = misima.REPORT_PATH_WORDS
        words += misima.sample_packets(FLUSH_SAMPLES)
    machine.feed_words(words)
    if core.run(FREE_RUN_BUNDLES) != "waiting":
        raise GenerationError("the program to be stopped never waits")
    fields = misima.decode(core.program[core.pc])
    if fields["S2"][0] != 19 or fields["S1"][0] != 26:
        raise GenerationError("the program waits at bundle %d, which lacks its pinld and report" % core.pc)
    before = list(core.reports)

    # The receiver takes words again once the program packet has stopped the core
    replacement = misima.program_packet(dump)
    machine.feed_words(replacement[:1])
    core.report_space = None
    core.trace = []
    machine.feed_words(replacement[1:])
    machine.finish()
    if not core.halted or core.triggers:
        raise GenerationError("the dump program does not end as meant")
    return before, core.reports[len(before):], trace_lines(core.trace, TRACE_BUNDLES)


def generate_flush_cases():
    dump = asm.assemble_file(case_path("flush_dump.s"))
    dump_reports = None
    dump_trace = None
    lines = []
    for rotation in range(1, FLUSH_ROTATIONS + 1):
        name = "flush_%d" % rotation
        waiting = asm.assemble_file(case_path("flush_wait.s"), ["ROTATE_%d" % rotation])

        # Both causes of the wait and other undefined contents leave the same state
        runs = [run_flush(waiting, dump, report_wait, fill) for report_wait in (False, True)
                for fill in (None, CHECK_FILL)]
        if any(run != runs[0] for run in runs):
            raise GenerationError("%s: the reports depend on the cause of the wait or on undefined state" % name)
        before, after, trace = runs[0]
        if dump_reports is not None and (after, trace) != (dump_reports, dump_trace):
            raise GenerationError("%s: the registers after the stop differ from flush_1" % name)
        dump_reports = after
        dump_trace = trace
        program = misima.program_packet(waiting)
        samples = misima.sample_packets(FLUSH_SAMPLES)
        write_case(name, [], program, samples, before, 0, 0, 0)
        lines.append("%s: %d reports before the wait, %d from the dump" % (name, len(before), len(after)))
    write_case("flush_dump", [], misima.program_packet(dump), [], dump_reports, 0, 0, 0, dump_trace)
    lines.append("flush_dump: %d reports and %d trace records, the same after every stopped program"
                 % (len(dump_reports), len(dump_trace)))
    return lines


def main():
    global LANES
    parser = argparse.ArgumentParser(description="Write the test vectors of every case.")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=LANES,
                        help="complex lanes a vector of the block that the vectors are for")
    LANES = parser.parse_args().lanes
    os.makedirs(VECTORS, exist_ok=True)
    print("vectors for %d lanes in %s" % (LANES, VECTORS))

    try:
        cases = case_list()

        # Check the detector metric on the detection input as well
        words = misima.parameter_packet([THRESHOLD])
        words += misima.program_packet(asm.assemble_file(case_path("detector.s"), ["PLATEAU"]))
        words += misima.sample_packets(cases[0]["samples"])
        checked = check_plateau_reports(run_case(words, False), cases[0]["samples"], THRESHOLD)
        print("detector metric of %d vectors matches the reference" % checked)

        for case in cases:
            core, notes = generate_case(case)
            print("%s: %d bundles run, %d vectors, %d reports, %d triggers%s"
                  % (case["name"], core.step_count, core.vectors_taken, len(core.reports), core.triggers,
                     "".join(", " + note for note in notes)))
        for line in generate_flush_cases():
            print(line)

        # The restart trace after stops at consecutive bundles of the old loop and of the detector
        new_words = misima.program_packet(asm.assemble_file(case_path("restart_new.s")))
        old_words = misima.program_packet(asm.assemble_file(case_path("restart_old.s")))
        detector_words = misima.parameter_packet([THRESHOLD])
        detector_words += misima.program_packet(asm.assemble_file(case_path("detector.s")))
        detector_words += misima.sample_packets(cases[0]["samples"][:4 * 48])
        expected = trace_lines(run_case(new_words, False).trace, TRACE_BUNDLES)
        for name, words, first in (("restart_old", old_words, 100), ("detector", detector_words, 300)):
            if check_restart_trace(words, new_words, range(first, first + STOP_SWEEP)) != expected:
                raise GenerationError("the restart trace after %s differs from the one from reset" % name)
            print("restart_new: the same trace after %s stopped at %d consecutive bundles" % (name, STOP_SWEEP))
    except (GenerationError, misima.ModelError, asm.AsmError, RuntimeError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
