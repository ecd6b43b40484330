#!/usr/bin/env python3
"""Writes the generated test cases in tests/cases/ from the reference model (fixed seeds)."""

import itertools
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tdi_model as tm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/make_cases.py"
MAX_CYCLES = 32768
MAX_LINES = 24
MARGIN = 8
TAIL = 200
FRAME_PERIOD = 1040

LARGEST = [2047, 2047, 2047, 2047]
MOST_NEGATIVE = [-2048, -2048, -2048, -2048]
ALTERNATING = [-2048, 2047, 2047, -2048]
UNITY = [0, 1024, 0, 0]


# Kernel tables

def cubic_weight(x, a=-0.5):
    x = abs(x)
    if x <= 1:
        return (a + 2) * x ** 3 - (a + 3) * x ** 2 + 1
    if x < 2:
        return a * x ** 3 - 5 * a * x ** 2 + 8 * a * x - 4 * a
    return 0.0


def cubic_kernel():
    """Keys cubic convolution (a = -0.5), 64 phases, taps summing to exactly 1024."""
    table = []
    for phase in range(tm.PHASES):
        t = phase / tm.PHASES
        weights = [cubic_weight(1 + t), cubic_weight(t), cubic_weight(1 - t), cubic_weight(2 - t)]
        taps = [int(math.floor(1024 * w + 0.5)) for w in weights]
        taps[int(np.argmax(weights))] += 1024 - sum(taps)
        table.append(tm.pack_taps(taps))
    return table


def framing_kernel():
    table = cubic_kernel()
    table[1] = tm.pack_taps(LARGEST)
    table[2] = tm.pack_taps(MOST_NEGATIVE)
    table[3] = tm.pack_taps(ALTERNATING)
    table[4] = tm.pack_taps([1024, 0, 0, 0])
    table[63] = tm.pack_taps([-1024, 2047, 0, 0])
    return table


# Stimulus building

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.notes = []

    @property
    def now(self):
        return len(self.cycles)

    def idle(self, count, junk=False):
        for _ in range(count):
            if junk:
                data = int(self.rng.integers(0, 1 << 48))
                self.cycles.append([0, 0, 0, data, 0, int(self.rng.integers(0, 1024)), int(self.rng.integers(0, 128))])
            else:
                self.cycles.append([0, 0, 0, 0, 0, 0, 0])

    def word(self, data, sof=0, sor=0):
        self.cycles.append([1, sof, sor, int(data), 0, 0, 0])

    def frame(self, rows, row_gap=0, word_gaps=()):
        """Send rows (lists of 48-bit words).

        word_gaps holds (row, word, cycles, sof, sor) idle stretches before that word, with
        pix_sof and pix_sor driven while pix_valid is low.
        """
        gaps = {(row, word): rest for row, word, *rest in word_gaps}
        start = self.now
        last = None
        for s, row in enumerate(rows):
            if s and row_gap:
                self.idle(row_gap)
            for w, data in enumerate(row):
                if (s, w) in gaps:
                    cycles, sof, sor = gaps[(s, w)]
                    first = self.now
                    self.idle(cycles, junk=True)
                    self.cycles[first][1:3] = [sof, sor]
                self.word(data, sof=int(s == 0 and w == 0), sor=int(w == 0))
                if s == 7 and w == 127:
                    last = self.now - 1
        return start, last

    def sample(self, cycle, enc_x, enc_y):
        while self.now <= cycle:
            self.idle(1)
        self.cycles[cycle][4:7] = [1, enc_x, enc_y]

    def records(self):
        return [tm.Cycle(*fields) for fields in self.cycles]


def frame_words(pixels):
    return [[tm.pack_pixels(row[4 * w:4 * w + 4]) for w in range(tm.ROW_WORDS)] for row in pixels]


def random_rows(rng):
    return frame_words(rng.integers(0, tm.PIXEL_MAX + 1, size=(tm.ROWS, tm.ROW_PIXELS)))


def random_words(rng, count):
    return [int(rng.integers(0, 1 << 48)) for _ in range(count)]


def full_scale_rows():
    return frame_words(np.full((tm.ROWS, tm.ROW_PIXELS), tm.PIXEL_MAX))


def checker_rows():
    columns = np.arange(tm.ROW_PIXELS)
    pixels = [np.where((columns + s) % 2 == 0, tm.PIXEL_MAX, 0) for s in range(tm.ROWS)]
    return frame_words(np.array(pixels))


# Cases

def basic_case():
    rng = np.random.default_rng(20240611)
    stim = Stimulus(rng)
    samples = [(-8, 17, 0, 0), (7, 40, -1, 63), (0, 0, 0, 0), (-8, 63, -1, 0), (7, 0, 0, 63), (3, 32, -1, 32)]
    while len(samples) < 12:
        samples.append((int(rng.integers(-8, 8)), int(rng.integers(0, 64)), int(rng.choice([-1, 0])), int(rng.integers(0, 64))))
    stim.idle(4)
    for index, (xi, phase, yi, fy) in enumerate(samples):
        start = stim.now
        stim.frame(random_rows(rng))
        stim.idle(FRAME_PERIOD - tm.SWEEP_WORDS)
        last = start + tm.SWEEP_WORDS - 1
        if index % 3 == 1:
            stim.sample(int(rng.integers(start, last - 200)), int(rng.integers(0, 1024)), int(rng.integers(0, 128)))
        cycle = start if index == 4 else int(rng.integers(last - 200, last - MARGIN))
        stim.sample(cycle, tm.encode_x(xi, phase), tm.encode_y(yi, fy))
    stim.idle(tm.START_LATENCY + tm.SWEEP_WORDS + TAIL)
    return "basic", cubic_kernel(), stim.records()


def framing_case():
    rng = np.random.default_rng(20240612)
    stim = Stimulus(rng)
    gap = 40

    # stray words before the first frame
    stim.idle(3)
    for data in random_words(rng, 5):
        stim.word(data)
    stim.idle(6, junk=True)

    # full scale with the largest taps
    start, last = stim.frame(full_scale_rows())
    stim.sample(start + 300, tm.encode_x(0, 1), tm.encode_y(0, 63))
    stim.idle(gap, junk=True)

    # long row in each position, row 3's frame also with a ninth row
    for position in range(tm.ROWS):
        rows = checker_rows() if position in (0, 5) else random_rows(rng)
        rows[position] = rows[position] + random_words(rng, position + 1)
        if position == 3:
            rows.append(random_words(rng, tm.ROW_WORDS))
        word_gaps = {1: [(4, 88, 1, 1, 1)], 4: [(2, 77, 2, 0, 1)],
                     6: [(2, 50, 3, 0, 0), (5, 0, 2, 0, 0)]}.get(position, ())
        start, last = stim.frame(rows, row_gap=2 if position == 6 else 0, word_gaps=word_gaps)
        if position == 0:
            stim.sample(start + 10, tm.encode_x(-1, 3), tm.encode_y(-1, 0))
        elif position == 2:
            stim.sample(last + 30, tm.encode_x(5, 7), tm.encode_y(0, 9))
        elif position == 3:
            stim.sample(start + 100, tm.encode_x(2, 2), tm.encode_y(0, 5))
            stim.sample(start + 900, tm.encode_x(-8, 63), tm.encode_y(-1, 63))
        elif position == 4:
            stim.sample(start, tm.encode_x(7, 4), tm.encode_y(0, 0))
        elif position == 5:
            stim.sample(start + 500, tm.encode_x(0, 2), tm.encode_y(0, 31))
        elif position == 6:
            stim.sample(start + 45, tm.encode_x(-3, 0), tm.encode_y(-1, 33))
        elif position == 7:
            stim.sample(start + 700, tm.encode_x(1, 63), tm.encode_y(0, 40))
        stim.idle(gap, junk=True)

    # short row, then a missing row
    rows = random_rows(rng)
    rows[4] = rows[4][:100]
    stim.frame(rows)
    stim.idle(gap, junk=True)
    stim.frame(random_rows(rng)[:7])
    stim.idle(gap, junk=True)

    # backlog: tiny frames during a sweep fill the pass queue
    start, last_x = stim.frame(random_rows(rng))
    stim.sample(start + 800, tm.encode_x(-8, 32), tm.encode_y(-1, 16))
    stim.idle(20)
    for _ in range(5):
        stim.frame([random_words(rng, 4)])
        stim.idle(12)
    start_y, last_y = stim.frame(random_rows(rng))
    stim.sample(start_y + 400, tm.encode_x(6, 50), tm.encode_y(0, 12))
    sweep_y = last_x + 3 + tm.SWEEP_WORDS + 4 * tm.ACC_WORDS
    stim.idle(35, junk=True)
    start_z, last_z = stim.frame(random_rows(rng))
    stim.sample(sweep_y + 260, tm.encode_x(-2, 1), tm.encode_y(-1, 60))
    sweep_z = sweep_y + tm.SWEEP_WORDS

    # no free buffer: two dropped frames
    stim.idle(65)
    stim.frame(random_rows(rng)[:1])
    stim.idle(20)
    stim.frame(random_rows(rng)[:1])
    stim.idle(sweep_z + 57 - stim.now)
    start_e, last_e = stim.frame(random_rows(rng))
    stim.sample(start_e + 380, tm.encode_x(4, 0), tm.encode_y(0, 0))

    # short frame followed early by a good one
    stim.idle(56)
    start_k, _ = stim.frame(random_rows(rng)[:3])
    stim.sample(start_k + 300, tm.encode_x(-5, 5), tm.encode_y(0, 5))
    stim.idle(37)
    stim.frame(full_scale_rows())
    stim.idle(tm.START_LATENCY + tm.SWEEP_WORDS + TAIL)
    return "framing", framing_kernel(), stim.records()


# Checks

def decision_margins(result):
    """List every stimulus event closer than MARGIN cycles to a point decided by pass timing."""
    problems = []
    sweeps = [entry for entry in result.passes if entry.sweep]
    for t in result.frame_starts:
        for entry in sweeps:
            if abs(t - (entry.end + 1)) < MARGIN:
                problems.append(f"frame start {t} near buffer free {entry.end + 1}")
    for t in result.samples:
        for entry in sweeps:
            if entry.last_word - MARGIN < t < entry.start + MARGIN:
                problems.append(f"sample {t} between last word {entry.last_word} and sweep start {entry.start}")
    for index, (t, _) in enumerate(result.resolutions):
        earlier = [entry for entry in result.passes if entry.resolved < t]
        late = sum(1 for entry in earlier if entry.start > t - MARGIN) >= tm.QUEUE_DEPTH
        early = sum(1 for entry in earlier if entry.start > t + MARGIN) >= tm.QUEUE_DEPTH
        if late != early:
            problems.append(f"resolution {t} near a queue change")
    return problems


def outcome(result):
    return [(line.partial, line.words) for line in result.lines], result.counters


def check_case(name, kernel, cycles):
    result = tm.run(cycles, kernel)
    problems = decision_margins(result)
    if len(cycles) > MAX_CYCLES:
        problems.append(f"{len(cycles)} cycles")
    if len(result.lines) > MAX_LINES:
        problems.append(f"{len(result.lines)} lines")
    if result.passes and result.passes[-1].end + TAIL > len(cycles):
        problems.append("stimulus ends before the last line has left")
    reference = outcome(result)
    for sweep_latency, acc_latency, gap in itertools.product((1, 3, 4, 11), (1, 3, 11), (0, 2)):
        other = tm.run(cycles, kernel, start_latency=sweep_latency, acc_latency=acc_latency, pass_gap=gap)
        if outcome(other) != reference:
            problems.append(f"outcome changes with latency {sweep_latency}/{acc_latency} and gap {gap}")
    if problems:
        raise SystemExit(f"case {name}: " + "; ".join(problems))
    return result


# Files

def write_hex(path, width, values, case):
    lines = [f"// generated by {GENERATOR} (case {case}), do not edit"]
    lines += [f"{value:0{width}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def stim_value(cycle):
    return ((cycle.pix_valid << 68) | (cycle.pix_sof << 67) | (cycle.pix_sor << 66) | (cycle.enc_valid << 65)
            | (cycle.pix_data << 17) | (cycle.enc_x << 7) | cycle.enc_y)


def write_case(name, kernel, cycles, result):
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "kernel.hex", 12, kernel, name)
    write_hex(folder / "stim.hex", 18, [stim_value(cycle) for cycle in cycles], name)
    words = [(line.partial << 64) | word for line in result.lines for word in line.words]
    write_hex(folder / "lines.hex", 17, words, name)
    write_hex(folder / "counters.hex", 4, [result.counters[key] for key in tm.COUNTER_NAMES], name)
    write_hex(folder / "meta.hex", 8, [len(cycles), len(result.lines)], name)


def summary(name, cycles, result):
    partial = "".join(str(line.partial) for line in result.lines)
    counters = ", ".join(f"{key} {value}" for key, value in result.counters.items())
    print(f"{name}: {len(cycles)} cycles, {len(result.lines)} lines, partial flags {partial}")
    print(f"  {counters}")
    for entry in result.passes:
        kind = "sweep" if entry.sweep else "acc"
        extra = f" buffer {entry.buffer} sample {entry.sample} reused {entry.reused}" if entry.sweep else ""
        print(f"  f{entry.frame} {kind} resolved {entry.resolved} issue {entry.start}..{entry.end}{extra}")


def main():
    for build in (basic_case, framing_case):
        name, kernel, cycles = build()
        result = check_case(name, kernel, cycles)
        write_case(name, kernel, cycles, result)
        summary(name, cycles, result)


if __name__ == "__main__":
    main()
