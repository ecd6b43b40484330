"""Self-checks of the reference model and of the generated case files."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tdi_model as tm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
UNITY_TABLE = [tm.pack_taps([0, 1024, 0, 0])] * tm.PHASES


def uniform_frame(value, rows=tm.ROWS, words=tm.ROW_WORDS):
    data = tm.pack_pixels([value] * 4)
    cycles = []
    for s in range(rows):
        for w in range(words):
            cycles.append(tm.Cycle(1, int(s == 0 and w == 0), int(w == 0), data))
    return cycles


def with_sample(cycles, index, enc_x, enc_y):
    cycles[index] = cycles[index]._replace(enc_valid=1, enc_x=enc_x, enc_y=enc_y)
    return cycles


def scalar_pixel(rows, stage, x, taps, xi, yi, fy):
    """One corrected pixel straight from the formulas, one value at a time."""
    r0 = min(max(stage + yi, 0), 7)
    r1 = min(max(stage + yi + 1, 0), 7)
    total = 0
    for k in range(4):
        column = min(max(x + xi - 1 + k, 0), 511)
        blended = (int(rows[r0][column]) * (64 - fy) + int(rows[r1][column]) * fy + 16) // 32
        total += taps[k] * blended
    return min(max((total + 512) // 1024, 0), 8191)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]


class Arithmetic(unittest.TestCase):
    def test_blend(self):
        self.assertEqual(list(tm.blend_row([100, 4095, 4095, 1], [200, 4095, 0, 2], 32)), [300, 8190, 4095, 3])
        self.assertEqual(list(tm.blend_row([1, 1], [0, 0], 48)), [1, 1])
        self.assertEqual(list(tm.blend_row([1], [0], 49)), [0])
        self.assertEqual(list(tm.blend_row([4095, 7], [0, 9], 0)), [8190, 14])
        self.assertEqual(list(tm.blend_row([0, 4095], [4095, 4095], 63)), [8062, 8190])

    def test_interpolate_against_scalar_formula(self):
        rng = np.random.default_rng(7)
        rows = rng.integers(0, 4096, size=(8, 512))
        cases = [([0, 1024, 0, 0], -8, 0, 0), ([2047, 2047, 2047, 2047], 7, -1, 63),
                 ([-2048, 2047, 2047, -2048], 3, 0, 17), ([-2048] * 4, -1, -1, 40), ([-70, 600, 550, -56], 0, 0, 32)]
        for taps, xi, yi, fy in cases:
            kernel = [tm.pack_taps(taps)] * tm.PHASES
            frame = tm.correct_frame(rows, kernel, tm.encode_x(xi, 9), tm.encode_y(yi, fy))
            for stage in (0, 3, 7):
                for x in (0, 1, 2, 255, 509, 510, 511):
                    self.assertEqual(frame[stage][x], scalar_pixel(rows, stage, x, taps, xi, yi, fy), (taps, xi, stage, x))

    def test_round_half_up_and_clamp(self):
        blended = np.array([1] * 512)
        self.assertEqual(tm.interpolate_row(blended, [0, 512, 0, 0], 0)[5], 1)
        self.assertEqual(tm.interpolate_row(blended, [0, 511, 0, 0], 0)[5], 0)
        self.assertEqual(tm.interpolate_row(blended, [0, -512, 0, 0], 0)[5], 0)
        self.assertEqual(tm.interpolate_row(blended * 3, [0, -512, 0, 0], 0)[5], 0)
        self.assertEqual(tm.interpolate_row(np.full(512, 8190), [2047] * 4, 0)[5], 8191)
        ramp = np.arange(512)
        self.assertEqual(list(tm.interpolate_row(ramp, [1024, 0, 0, 0], -8)[:3]), [0, 0, 0])
        self.assertEqual(list(tm.interpolate_row(ramp, [0, 0, 0, 1024], 7)[-3:]), [511, 511, 511])


class FrameRules(unittest.TestCase):
    def test_dropped_frame_keeps_lines_aligned(self):
        values = [100 * (g + 1) for g in range(12)]
        cycles = []
        for g, value in enumerate(values):
            frame = uniform_frame(value, rows=1 if g == 3 else 8)
            cycles += frame
            if g not in (1, 2):
                cycles += [tm.IDLE] * (16 if g != 3 else 34)
        result = tm.run(cycles, UNITY_TABLE)
        self.assertEqual(result.counters["CNT_DROPPED"], 1)
        self.assertEqual(result.counters["CNT_FRAMES"], 12)
        self.assertEqual([entry.sweep for entry in result.passes], [g != 3 for g in range(12)])
        for f, line in enumerate(result.lines):
            stages = [s for s in range(8) if 0 <= f - 7 + s != 3]
            expected = sum(2 * values[f - 7 + s] for s in stages)
            self.assertEqual(line.words[0] & 0xFFFF, expected, f)
            self.assertEqual(line.partial, int(len(stages) != 8), f)

    def test_malformed_long_and_extra_rows(self):
        short = uniform_frame(50)
        del short[300:310]
        long_row = uniform_frame(60)
        long_row[256:256] = [tm.Cycle(1, 0, 0, tm.pack_pixels([9] * 4))] * 3
        ninth = uniform_frame(70) + uniform_frame(80, rows=1)
        ninth[1024] = ninth[1024]._replace(pix_sof=0)
        missing = uniform_frame(90, rows=7)
        cycles = short + [tm.IDLE] * 20 + long_row + [tm.IDLE] * 40 + ninth + [tm.IDLE] * 40 + missing + uniform_frame(5)
        result = tm.run(cycles, UNITY_TABLE)
        self.assertEqual(result.counters["CNT_MALFORMED"], 2)
        self.assertEqual(result.counters["CNT_OVERRUN"], 3 + 128)
        self.assertEqual([entry.sweep for entry in result.passes], [False, True, True, False, True])
        self.assertTrue(all((entry.rows == 60).all() for entry in result.passes[1:2]))

    def test_queue_full_drops_the_fifth_frame(self):
        cycles = uniform_frame(10) + [tm.IDLE] * 10
        for _ in range(6):
            cycles += uniform_frame(20, rows=1, words=3) + [tm.IDLE] * 10
        result = tm.run(cycles, UNITY_TABLE)
        self.assertEqual(result.counters["CNT_MALFORMED"], 5)
        self.assertEqual(result.counters["CNT_DROPPED"], 1)
        self.assertEqual(result.counters["CNT_FRAMES"], 5)
        self.assertEqual(len(result.lines), 5)


class EncoderBinding(unittest.TestCase):
    def test_late_missing_and_repeated_samples(self):
        frames = []
        for index in range(4):
            frames.append(uniform_frame(100) + [tm.IDLE] * 60)
        with_sample(frames[0], 0, tm.encode_x(2, 0), 0)
        with_sample(frames[1], 1023 + 30, tm.encode_x(3, 0), 0)
        with_sample(frames[2], 10, tm.encode_x(4, 0), 0)
        with_sample(frames[2], 900, tm.encode_x(5, 0), 0)
        result = tm.run(sum(frames, []), UNITY_TABLE)
        samples = [entry.sample[0] >> 6 for entry in result.passes]
        self.assertEqual(samples, [2, 2, 5, 5])
        self.assertEqual([entry.reused for entry in result.passes], [False, True, False, True])
        self.assertEqual(result.counters["CNT_ENC_REUSE"], 2)


class CaseFiles(unittest.TestCase):
    def test_files_replay_through_the_model(self):
        names = ("basic", "framing")
        for name in names:
            folder = CASES_DIR / name
            kernel = read_hex(folder / "kernel.hex")
            stim = read_hex(folder / "stim.hex")
            cycles = [tm.Cycle((v >> 68) & 1, (v >> 67) & 1, (v >> 66) & 1, (v >> 17) & ((1 << 48) - 1),
                               (v >> 65) & 1, (v >> 7) & 0x3FF, v & 0x7F) for v in stim]
            result = tm.run(cycles, kernel)
            words = [(line.partial << 64) | word for line in result.lines for word in line.words]
            self.assertEqual(len(kernel), 64)
            self.assertEqual(read_hex(folder / "lines.hex"), words, name)
            self.assertEqual(read_hex(folder / "counters.hex"), [result.counters[k] for k in tm.COUNTER_NAMES], name)
            self.assertEqual(read_hex(folder / "meta.hex"), [len(stim), len(result.lines)], name)


if __name__ == "__main__":
    unittest.main()
