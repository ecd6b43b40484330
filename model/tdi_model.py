"""Reference model of the TDI corrector, bit-exact and cycle-level at the pixel, encoder and line ports.

The model covers the running state only (stop, BIST and resets are not modelled). It starts with
the frame count at 0, every slot count at zero, both row buffers free and the pass queue empty,
and takes one input record per clk cycle, numbered from 0 as the cycles appear at the ports.
Pass times use the same numbering. The rules below are the interface specification's, stated here
as the model applies them:

1. Pass timing. A pass is ready 3 cycles after the cycle in which its frame is resolved (the last
   word of a full frame, the word that makes a frame malformed, or the start of a dropped frame).
   It issues its first word in the later of that cycle and the cycle after the previous pass's
   last issue. A sweep issues 1,024 words and an accumulator-only pass 128. The model's first
   issue is the cycle in which the hardware decides the sweep, one cycle before its first token.
2. A buffer is free for a start of frame from the cycle after its sweep's last issue.
3. A sample presented in cycle t is stored for every buffer whose frame started in cycle t or
   earlier and whose sweep starts after cycle t. This holds when a backlog delays the sweep
   too, so a sample may then count although it comes 20 or more cycles after the frame's last
   word. A sample stored before a frame starts never counts for that frame.
4. A sweep whose buffer received no sample takes the sample of the previous sweep, whether that
   one was fresh or reused (enc_x = enc_y = 0 before the first sweep), and counts CNT_ENC_REUSE.
5. The pass queue holds the passes that have not issued their first word. The pass being issued
   is not in it. A frame that is resolved while four passes wait gets no pass, does not advance
   the frame count, is not counted in CNT_FRAMES, frees its buffer at once and counts
   CNT_DROPPED once. A malformed frame that meets a full queue counts in CNT_MALFORMED as well.
   A frame without a buffer that meets a full queue counts in CNT_DROPPED only once.
6. The frame count, the line slot of each stage and CNT_FRAMES follow the order in which frames
   get a pass. Every frame is resolved before the next one starts, so that order is frame order.
7. CNT_OVERRUN counts every dropped word: each word after the 128th of rows 0 to 6, and every
   word of row 7 or of a further row after the frame has been judged full.
8. Words with pix_valid = 1 that belong to no frame are ignored and not counted. This covers
   words before the first start of frame and the rest of a dropped frame or of a frame made
   malformed by a start of row.
9. pix_sof = 1 with pix_valid = 1 starts row 0 whatever pix_sor is.
10. enc_x and enc_y are ignored while enc_valid = 0.
11. The lines of every pass that has started are returned, with idle input assumed after the
    stimulus. Counters are those after the last pass has started.
"""

from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

ROWS = 8
ROW_WORDS = 128
ROW_PIXELS = 512
WORD_PIXELS = 4
PHASES = 64
SWEEP_WORDS = ROWS * ROW_WORDS
ACC_WORDS = ROW_WORDS
QUEUE_DEPTH = 4
START_LATENCY = 3
PIXEL_MAX = 4095
CORRECTED_MAX = 8191
COUNTER_NAMES = ("CNT_FRAMES", "CNT_DROPPED", "CNT_MALFORMED", "CNT_OVERRUN",
                 "CNT_ENC_REUSE", "CNT_LINES", "CNT_PARTIAL")


class Cycle(NamedTuple):
    pix_valid: int = 0
    pix_sof: int = 0
    pix_sor: int = 0
    pix_data: int = 0
    enc_valid: int = 0
    enc_x: int = 0
    enc_y: int = 0


IDLE = Cycle()


# Field formats

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_x(enc_x):
    return signed(enc_x >> 6, 4), enc_x & 0x3F


def decode_y(enc_y):
    return (-1 if (enc_y >> 6) & 1 else 0), enc_y & 0x3F


def encode_x(xi, phase):
    return ((xi & 0xF) << 6) | phase


def encode_y(yi, fy):
    return (0x40 if yi < 0 else 0) | fy


def word_pixels(data, width=12):
    mask = (1 << width) - 1
    return [(data >> (width * k)) & mask for k in range(WORD_PIXELS)]


def pack_pixels(pixels, width=12):
    value = 0
    for k, pixel in enumerate(pixels):
        value |= (int(pixel) & ((1 << width) - 1)) << (width * k)
    return value


def entry_taps(entry):
    return [signed(entry >> (12 * k), 12) for k in range(4)]


def pack_taps(taps):
    return pack_pixels(taps, 12)


# Frame-level arithmetic

def blend_row(row_a, row_b, fy):
    """Blend two stage rows by fy/64 into 12.1 pixels, rounded half up."""
    row_a = np.asarray(row_a, dtype=np.int64)
    row_b = np.asarray(row_b, dtype=np.int64)
    return (row_a * (64 - fy) + row_b * fy + 16) >> 5


def interpolate_row(blended, taps, xi):
    """Shift a blended row by xi with a four-tap kernel, replicating the edge pixels."""
    blended = np.asarray(blended, dtype=np.int64)
    columns = np.arange(ROW_PIXELS)
    total = np.zeros(ROW_PIXELS, dtype=np.int64)
    for k, tap in enumerate(taps):
        total += tap * blended[np.clip(columns + xi - 1 + k, 0, ROW_PIXELS - 1)]
    return np.clip((total + 512) >> 10, 0, CORRECTED_MAX)


def correct_row(rows, stage, kernel, enc_x, enc_y):
    xi, phase = decode_x(enc_x)
    yi, fy = decode_y(enc_y)
    row_0 = min(max(stage + yi, 0), ROWS - 1)
    row_1 = min(max(stage + yi + 1, 0), ROWS - 1)
    blended = blend_row(rows[row_0], rows[row_1], fy)
    return interpolate_row(blended, entry_taps(kernel[phase]), xi)


def correct_frame(rows, kernel, enc_x, enc_y):
    """Corrected output row of every stage of an 8 x 512 frame for one encoder sample."""
    return np.stack([correct_row(rows, stage, kernel, enc_x, enc_y) for stage in range(ROWS)])


def line_words(pixels):
    return [pack_pixels(pixels[WORD_PIXELS * w:WORD_PIXELS * (w + 1)], 16) for w in range(ROW_WORDS)]


# Cycle-level block

@dataclass
class Line:
    frame: int
    slot: int
    partial: int
    words: list


@dataclass
class Pass:
    frame: int
    sweep: bool
    start: int
    end: int
    buffer: int = None
    rows: object = None
    resolved: int = 0
    last_word: int = None
    sample: tuple = None
    reused: bool = False


@dataclass
class Buffer:
    start: int
    rows: object
    sample: tuple = None
    sweep: Pass = None


@dataclass
class Result:
    lines: list
    counters: dict
    passes: list
    frame_starts: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    resolutions: list = field(default_factory=list)


class Corrector:
    def __init__(self, kernel, start_latency=START_LATENCY, acc_latency=None, pass_gap=0):
        if len(kernel) != PHASES:
            raise ValueError("kernel table needs 64 entries")
        self.kernel = list(kernel)
        self.start_latency = start_latency
        self.acc_latency = start_latency if acc_latency is None else acc_latency
        self.pass_gap = pass_gap
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.frame_count = 0
        self.passes = []
        self.next_pass = 0
        self.buffers = [None, None]
        self.last_sample = (0, 0)
        self.acc = np.zeros((ROWS, ROW_PIXELS), dtype=np.int64)
        self.slot_counts = [0] * ROWS
        self.lines = []
        self.frame_state = "none"
        self.frame_buffer = None
        self.row = 0
        self.row_words = 0
        self.frame_starts = []
        self.samples = []
        self.resolutions = []

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFF

    # pass queue

    def waiting(self, t):
        return sum(1 for entry in self.passes[self.next_pass:] if entry.start > t)

    def resolve(self, t, sweep, buffer=None, dropped=False):
        waiting = self.waiting(t)
        self.resolutions.append((t, waiting))
        if waiting >= QUEUE_DEPTH:
            if buffer is not None:
                self.buffers[buffer] = None
            if not dropped:
                self.count("CNT_DROPPED")
            return False
        latency = self.start_latency if sweep else self.acc_latency
        start = t + latency
        if self.passes:
            start = max(start, self.passes[-1].end + 1 + self.pass_gap)
        words = SWEEP_WORDS if sweep else ACC_WORDS
        entry = Pass(self.frame_count, sweep, start, start + words - 1, resolved=t)
        if sweep:
            entry.buffer = buffer
            entry.rows = self.buffers[buffer].rows
            entry.last_word = t
            self.buffers[buffer].sweep = entry
        self.passes.append(entry)
        self.frame_count += 1
        self.count("CNT_FRAMES")
        return True

    def start_pass(self, entry):
        out_slot = (entry.frame - 7) % ROWS
        if entry.sweep:
            owner = self.buffers[entry.buffer]
            if owner.sample is None:
                entry.sample = self.last_sample
                entry.reused = True
                self.count("CNT_ENC_REUSE")
            else:
                entry.sample = owner.sample
            self.last_sample = entry.sample
            corrected = correct_frame(entry.rows, self.kernel, *entry.sample)
            for stage in range(ROWS - 1):
                slot = (entry.frame - stage) % ROWS
                if self.slot_counts[slot] == 0:
                    self.acc[slot] = 0
                self.acc[slot] += corrected[stage]
                self.slot_counts[slot] += 1
            base = self.acc[out_slot] if self.slot_counts[out_slot] else np.zeros(ROW_PIXELS, np.int64)
            pixels = base + corrected[ROWS - 1]
            partial = int(self.slot_counts[out_slot] != ROWS - 1)
        else:
            pixels = self.acc[out_slot] if self.slot_counts[out_slot] else np.zeros(ROW_PIXELS, np.int64)
            partial = 1
        self.slot_counts[out_slot] = 0
        self.lines.append(Line(entry.frame, out_slot, partial, line_words(pixels)))
        self.count("CNT_LINES")
        self.count("CNT_PARTIAL", partial)

    # frame writer

    def malformed(self, t):
        self.count("CNT_MALFORMED")
        buffer = self.frame_buffer
        self.buffers[buffer] = None
        self.frame_buffer = None
        self.resolve(t, sweep=False)

    def start_frame(self, t):
        self.frame_starts.append(t)
        if self.frame_state == "filling":
            self.malformed(t)
        free = [b for b in (0, 1) if self.buffers[b] is None]
        if not free:
            self.count("CNT_DROPPED")
            self.frame_state = "ignore"
            self.resolve(t, sweep=False, dropped=True)
            return
        buffer = free[0]
        self.buffers[buffer] = Buffer(t, np.zeros((ROWS, ROW_PIXELS), dtype=np.int64))
        self.frame_buffer = buffer
        self.frame_state = "filling"
        self.row = 0
        self.row_words = 0

    def write_word(self, t, data):
        rows = self.buffers[self.frame_buffer].rows
        w = self.row_words
        rows[self.row, WORD_PIXELS * w:WORD_PIXELS * (w + 1)] = word_pixels(data)
        self.row_words += 1
        if self.row == ROWS - 1 and self.row_words == ROW_WORDS:
            self.frame_state = "judged"
            self.resolve(t, sweep=True, buffer=self.frame_buffer)
            self.frame_buffer = None

    def pixel_word(self, t, cycle):
        if cycle.pix_sof:
            self.start_frame(t)
            if self.frame_state == "filling":
                self.write_word(t, cycle.pix_data)
            return
        if self.frame_state == "judged":
            self.count("CNT_OVERRUN")
            return
        if self.frame_state != "filling":
            return
        if cycle.pix_sor:
            if self.row_words < ROW_WORDS:
                self.malformed(t)
                self.frame_state = "ignore"
                return
            self.row += 1
            self.row_words = 0
            self.write_word(t, cycle.pix_data)
            return
        if self.row_words >= ROW_WORDS:
            self.count("CNT_OVERRUN")
            return
        self.write_word(t, cycle.pix_data)

    # one clk cycle

    def step(self, t, cycle):
        while self.next_pass < len(self.passes) and self.passes[self.next_pass].start == t:
            self.start_pass(self.passes[self.next_pass])
            self.next_pass += 1
        for b in (0, 1):
            owner = self.buffers[b]
            if owner is not None and owner.sweep is not None and owner.sweep.end < t:
                self.buffers[b] = None
        if cycle.pix_valid:
            self.pixel_word(t, cycle)
        if cycle.enc_valid:
            self.samples.append(t)
            for owner in self.buffers:
                if owner is not None and owner.start <= t and (owner.sweep is None or owner.sweep.start > t):
                    owner.sample = (cycle.enc_x & 0x3FF, cycle.enc_y & 0x7F)

    def run(self, cycles):
        t = 0
        for t, cycle in enumerate(cycles):
            self.step(t, cycle)
        while self.next_pass < len(self.passes):
            t += 1
            self.step(t, IDLE)
        return Result(self.lines, dict(self.counters), list(self.passes),
                      self.frame_starts, self.samples, self.resolutions)


def run(cycles, kernel, **timing):
    """Run a list of Cycle records from the start of running and return lines, counters and passes."""
    return Corrector(kernel, **timing).run(cycles)
