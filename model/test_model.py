#!/usr/bin/env python3
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import lrp_model as model

CELLS = (300, 1009)
SIGNAL = 100
BACKGROUND = 156
SIGMA = 2.0


def pulse_pixel(rng, periods, target, signal=SIGNAL, background=BACKGROUND, sigma=SIGMA):
    words = []
    for _ in range(signal):
        p = rng.randrange(4)
        words.append((p, (target + int(round(rng.gauss(0, sigma)))) % periods[p]))
    for _ in range(background):
        p = rng.randrange(4)
        words.append((p, rng.randrange(periods[p])))
    rng.shuffle(words)
    return words


def offset_errors(table, flat_coarse=True):
    """Range A minus target for a pulse at each of the 64 offsets of two coarse cells."""
    periods = gen_cases.PERIODS_NEAR_4000
    errors = []
    for cell in CELLS:
        for offset in range(model.COARSE_STEP):
            rng = random.Random(cell * 100 + offset)
            target = model.COARSE_STEP * cell + offset
            words = pulse_pixel(rng, periods, target)
            range_a, _, _, _ = model.estimate(words, periods, table, sep=16,
                                              flat_coarse=flat_coarse)
            errors.append(range_a - target)
    return errors


def resolution_table():
    return gen_cases.pulse_table(SIGNAL, BACKGROUND, sigma=SIGMA, bins=4150, peak=30000)


# INDEPENDENT ESTIMATOR
# Written again from the definitions with plain loops over every candidate, to
# check the model's faster coarse scoring and its peak and refinement rules.

def brute_score(words, r, s, periods, table):
    total = 0
    for p, t in words:
        e = (r - 8 * 2 ** s) % periods[p]
        d = (t - e) % periods[p]
        if d < 16 * 2 ** s:
            total += table[d // 2 ** s]
    return total


def brute_best(words, candidates, s, periods, table):
    scored = [(brute_score(words, r, s, periods, table), -i, r)
              for i, r in enumerate(candidates) if 0 <= r <= 65535]
    score, _, r = max(scored)
    return r, score


def brute_estimate(words, periods, table, sep, lanes):
    flat = [max(table)] * 16
    coarse = [brute_score(words, 64 * c, 2, periods, flat) for c in range(1024)]
    c1 = max(range(1024), key=lambda c: (coarse[c], -c))
    others = [c for c in range(1024) if abs(c - c1) >= sep]
    c2 = max(others, key=lambda c: (coarse[c], -c)) if others else c1
    result = []
    for c in (c1, c2):
        q = -(-128 // lanes)
        r1, _ = brute_best(words, [64 * c - q * (lanes // 2) + q * l for l in range(lanes)],
                           1, periods, table)
        result += brute_best(words, [r1 - lanes // 2 + l for l in range(lanes)], 0, periods, table)
    return tuple(result)


class Resolution(unittest.TestCase):
    def test_every_offset_within_one_bin(self):
        errors = offset_errors(resolution_table())
        histogram = {e: errors.count(e) for e in sorted(set(errors))}
        print("\n  %d pulses, range A minus target: %s" % (len(errors), histogram))
        self.assertTrue(all(abs(e) <= 1 for e in errors), errors)

    def test_coarse_window_from_table_misses(self):
        # The pulse table on the coarse grid scores a target in its low entries
        # hardly at all, so some offsets are lost (the failure the flat window fixes).
        errors = offset_errors(resolution_table(), flat_coarse=False)
        misses = sum(1 for e in errors if abs(e) > 1)
        print("\n  coarse window from the pulse table: %d of %d pulses off by more than one bin"
              % (misses, len(errors)))
        self.assertGreater(misses, 0)

    def test_shifted_table_misses(self):
        table = resolution_table()
        shifted = table[4:] + [table[-1]] * 4
        errors = offset_errors(shifted)
        self.assertTrue(any(abs(e) > 1 for e in errors))


class Scoring(unittest.TestCase):
    def test_fast_coarse_matches_direct(self):
        rng = random.Random(7)
        for trial in range(12):
            periods = [rng.choice((1024, 1025, 4001, 8191, rng.randrange(1024, 8192)))
                       for _ in range(4)]
            table = [rng.randrange(65536) for _ in range(16)]
            words = [(p, rng.randrange(periods[p])) for p in
                     (rng.randrange(4) for _ in range(rng.randrange(1, 12)))]
            words += [(0, 0), (1, periods[1] - 1)]
            for coarse_table in (table, model.flat_table(table)):
                self.assertEqual(model.coarse_scores(words, periods, coarse_table),
                                 model.coarse_scores_direct(words, periods, coarse_table))

    def test_estimate_matches_brute_force(self):
        rng = random.Random(11)
        targets = [0, 3, 40, 65535, 65500, 64 * 1009 + 21]
        for trial in range(10):
            periods = [rng.randrange(1024, 8192) for _ in range(4)]
            table = gen_cases.pulse_table(10, 10, peak=rng.randrange(1000, 65536))
            target = targets[trial] if trial < len(targets) else rng.randrange(65536)
            words = pulse_pixel(rng, periods, target, signal=8, background=rng.randrange(0, 6))
            sep = rng.choice((1, 6, 16, 511))
            for lanes in (12, 16, 24):
                self.assertEqual(model.estimate(words, periods, table, sep, lanes),
                                 brute_estimate(words, periods, table, sep, lanes),
                                 (trial, lanes))

    def test_ties_take_lowest(self):
        self.assertEqual(model.find_peaks([0] * 1024, 16), (0, 16))
        self.assertEqual(model.find_peaks([5, 9, 9, 1, 9] + [0] * 1019, 2), (1, 4))
        self.assertEqual(model.find_peaks([1] * 1024, 511), (0, 511))
        candidates = [-16, -8, 0, 8, 16]
        table = [1] * 16
        self.assertEqual(model.fine_pass([(0, 100)], candidates, 1, [4000] * 4, table), (0, 0))
        self.assertEqual(model.fine_pass([(0, 4)], candidates, 1, [4000] * 4, table), (0, 1))

    def test_score_width(self):
        table = [0xFFFF] * 16
        words = [(0, 1000)] * model.MAX_WORDS
        result = model.estimate(words, [4001] * 4, table, 16)
        self.assertEqual(result[1], model.MAX_WORDS * 0xFFFF)
        self.assertLess(result[1], 1 << 25)


class Framing(unittest.TestCase):
    @staticmethod
    def chip(idle=0x0400):
        chip = model.Chip()
        chip.write(model.ADDRESS_PERIOD, 4001)
        chip.write(model.ADDRESS_IDLE_CYCLES, idle)
        chip.write(model.ADDRESS_WT_ADDR, 0)
        for entry in range(16):
            chip.write(model.ADDRESS_WT_DATA, 100 + entry)
        return chip

    def test_out_of_range_start_opens_pixel(self):
        chip = self.chip()
        records = chip.run([], [(0, gen_cases.word(0, 0, 5)), (0, gen_cases.word(1, 0, 4001)),
                                (0, gen_cases.word(1, 0, 7)), (0, gen_cases.word(0, 0, 4500))])
        self.assertEqual(len(records), 2)
        self.assertEqual(records[0].words(), [0, 0, 0, 0, 0, 0, 0, 0, 0x8000])
        self.assertEqual(records[1].pixel, 1)
        self.assertEqual(records[1].word_count, 1)
        self.assertEqual(chip.count_range, 3)

    def test_idle_close(self):
        chip = self.chip(idle=120)
        stream = [(0, gen_cases.word(1, 0, 5)), (40, gen_cases.word(0, 0, 6)),
                  (300, gen_cases.word(0, 0, 7)), (0, gen_cases.word(0, 0, 8))]
        records = chip.run([], stream)
        self.assertEqual([r.word_count for r in records], [2])
        self.assertEqual(chip.count_range, 2)

        chip = self.chip(idle=0)
        records = chip.run([], stream)
        self.assertEqual([r.word_count for r in records], [4])

    def test_cap(self):
        chip = self.chip()
        stream = [(0, gen_cases.word(int(n == 0), 0, n)) for n in range(600)]
        records = chip.run([], stream)
        self.assertEqual(records[0].word_count, 512)
        self.assertTrue(records[0].cap_overflow)
        self.assertEqual(records[0].flags() >> 14, 1)
        self.assertEqual(chip.count_cap, 88)
        self.assertEqual(records[0].background, (512 * 16) >> 8)

    def test_pixel_number_wraps(self):
        chip = self.chip()
        records = chip.run([], [(0, gen_cases.word(1, 0, 8000))] * 65538)
        self.assertEqual([r.pixel for r in records[-3:]], [65535, 0, 1])
        self.assertEqual(chip.count_range, 65535)


class Registers(unittest.TestCase):
    def test_write_rules(self):
        registers = model.Registers()
        registers.write(model.ADDRESS_PERIOD + 2, 100)
        registers.write(model.ADDRESS_PERIOD + 3, 0xFFFF)
        registers.write(model.ADDRESS_SEP, 0)
        registers.write(model.ADDRESS_BG_K + 1, 0x1234)
        self.assertEqual(registers.periods, [0x1FFF, 0x1FFF, 1024, 0x1FFF])
        self.assertEqual(registers.sep, 1)
        self.assertEqual(registers.background_k[1], 0x34)

        registers.write(model.ADDRESS_WT_ADDR, 0x1FF)
        registers.write(model.ADDRESS_WT_DATA, 7)
        registers.write(model.ADDRESS_WT_DATA, 8)
        self.assertEqual(registers.weight_memory[255], 7)
        self.assertEqual(registers.weight_memory[0], 8)
        self.assertRaises(ValueError, registers.table, 0)

    def test_revision(self):
        registers = model.Registers()
        self.assertEqual(registers.revision(), 0x0100)
        self.assertEqual(registers.revision(chip_metal=1), 0x0101)
        self.assertEqual(registers.revision(lanes_metal=0xA, chip_metal=3), 0x01A3)
        before = vars(registers).copy()
        registers.write(model.ADDRESS_REVISION, 0xFFFF)
        self.assertEqual(vars(registers), before)

    def test_background_and_index(self):
        self.assertEqual(model.background_level([100, 0, 0, 0], [255, 0, 0, 0]), 99)
        self.assertEqual(model.background_level([512] * 4, [0xFFFF] * 4), 0xFFFF)
        thresholds = [4 * (i + 1) for i in range(15)]
        self.assertEqual(model.table_index(4, thresholds), 0)
        self.assertEqual(model.table_index(5, thresholds), 1)
        self.assertEqual(model.table_index(61, thresholds), 15)
        self.assertEqual(model.table_index(0xFFFF, [0xFFFF] * 15), 0)

    def test_record_layout(self):
        record = model.Record(0x1234, 0x2345, 0x1ABCDEF, 0x3456, 0x0012345, 0x0077,
                              empty=False, cap_overflow=True, index=9, word_count=512)
        self.assertEqual(record.flags(), 0x4000 | (9 << 10) | 512)
        self.assertEqual(record.bytes().hex(),
                         "1234" "2345" "01abcdef" "3456" "00012345" "0077" "6600")
        self.assertEqual(record.words(), [0x1234, 0x2345, 0x1AB, 0xCDEF, 0x3456, 0x1, 0x2345,
                                          0x77, 0x6600])


class Cases(unittest.TestCase):
    def read(self, folder, name):
        with open(os.path.join(folder, name)) as handle:
            return [int(line, 16) for line in handle if line.strip()]

    @staticmethod
    def load(folder):
        case = {}
        for name in ("meta", "setup", "stream", "expect", "counts"):
            with open(os.path.join(folder, name + ".hex")) as handle:
                case[name] = [int(line, 16) for line in handle if line.strip()]
        case["setup"] = [(v >> 16, v & 0xFFFF) for v in case["setup"]]
        case["stream"] = [(v >> 16, v & 0xFFFF) for v in case["stream"]]
        return case

    def test_files_current(self):
        self.assertTrue(os.path.isdir(gen_cases.CASES), "tests/cases is missing")
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(scratch)
            self.assertEqual(gen_cases.compare(gen_cases.CASES, scratch), [])

    def test_files_replay(self):
        # Each case is read back from its own files only and run through the model again.
        # the generator's own cases; tests/cases also holds the project checks' bad inputs
        names = [build().name for build in gen_cases.ALL_CASES]
        self.assertGreaterEqual(len(names), 9)
        for name in names:
            folder = os.path.join(gen_cases.CASES, name)
            meta = self.read(folder, "meta.hex")
            setup = [(v >> 16, v & 0xFFFF) for v in self.read(folder, "setup.hex")]
            stream = [(v >> 16, v & 0xFFFF) for v in self.read(folder, "stream.hex")]
            expect = self.read(folder, "expect.hex")
            self.assertEqual(meta[:3], [len(setup), len(stream), len(expect) // 9], name)

            chip = model.Chip()
            records = chip.run(setup, stream)
            self.assertEqual([w for r in records for w in r.words()], expect, name)
            self.assertEqual([chip.count_range, chip.count_cap], self.read(folder, "counts.hex"))
            idle = chip.registers.idle_cycles
            self.assertTrue(all(gen_cases.gap_clear_of_idle(g, idle) for g, _ in stream), name)
            if name != "range_drop":
                self.assertEqual(stream[0][1] >> 15, 1, name)


# DERIVATIVE OF 1,024 WORDS

def offset_pixels(signal=SIGNAL, background=BACKGROUND):
    """The pulses of offset_errors as (target, words), with the word counts given."""
    periods = gen_cases.PERIODS_NEAR_4000
    pixels = []
    for cell in CELLS:
        for offset in range(model.COARSE_STEP):
            rng = random.Random(cell * 100 + offset)
            target = model.COARSE_STEP * cell + offset
            pixels.append((target, pulse_pixel(rng, periods, target, signal, background)))
    return pixels


def stream_of(pixels):
    stream = []
    for words in pixels:
        for n, (period_id, arrival) in enumerate(words):
            stream.append((0, gen_cases.word(int(n == 0), period_id, arrival)))
    return stream


class Words1024(unittest.TestCase):
    design = model.WORDS_1024

    def chip(self, periods=gen_cases.PERIODS_NEAR_4000, tables=None, background_k=None,
             thresholds=None):
        chip = model.Chip(design=self.design)
        for p, period in enumerate(periods):
            chip.write(model.ADDRESS_PERIOD + p, period)
        for p, k in enumerate(background_k or ()):
            chip.write(model.ADDRESS_BG_K + p, k)
        for i, threshold in enumerate(thresholds or ()):
            chip.write(model.ADDRESS_BG_THR + i, threshold)
        chip.write(model.ADDRESS_WT_ADDR, 0)
        for table in tables or [resolution_table()]:
            for entry in table:
                chip.write(model.ADDRESS_WT_DATA, entry)
        return chip

    def test_released_pulses_same_ranges(self):
        periods = gen_cases.PERIODS_NEAR_4000
        table = resolution_table()
        for target, words in offset_pixels():
            released = model.estimate(words, periods, table, sep=16)
            result = model.estimate(words, periods, table, sep=16,
                                    score_bits=self.design.score_bits)
            self.assertEqual(result, released, target)
            self.assertLessEqual(abs(result[0] - target), 1, target)

        rng = random.Random(11)
        for target in (0, 3, 40, 65535, 65500, 64 * 1009 + 21):
            periods = [rng.randrange(1024, 8192) for _ in range(4)]
            table = gen_cases.pulse_table(10, 10, peak=rng.randrange(1000, 65536))
            words = pulse_pixel(rng, periods, target, signal=8, background=rng.randrange(0, 6))
            self.assertEqual(model.estimate(words, periods, table, 16,
                                            score_bits=self.design.score_bits),
                             brute_estimate(words, periods, table, 16, model.LANES), target)

    def test_pulse_placements_in_full_pixels(self):
        # The same 128 placements with four times the signal and background, so
        # every pixel fills the 1,024 words.
        pixels = offset_pixels(4 * SIGNAL, 4 * BACKGROUND)
        chip = self.chip()
        records = chip.run([], stream_of([words for _, words in pixels]))
        self.assertEqual(len(records), len(pixels))
        self.assertEqual({record.word_count for record in records}, {1024})
        self.assertFalse(any(record.cap_overflow for record in records))
        self.assertEqual(chip.count_cap, 0)

        errors = [record.range_a - target for record, (target, _) in zip(records, pixels)]
        print("\n  %d pixels of 1,024 words, range A minus target: %s"
              % (len(errors), {e: errors.count(e) for e in sorted(set(errors))}))
        self.assertTrue(all(abs(e) <= 1 for e in errors), errors)

    def test_full_weight(self):
        # Every entry at 65,535, so each word scores the largest weight in every lane's window.
        table = [0xFFFF] * model.ENTRIES
        periods = [4001] * 4
        words = [(p % 4, 1000) for p in range(1024)]
        self.assertEqual(model.lane_score(words, 1000, 0, periods, table,
                                          self.design.score_bits), 67107840)

        chip = self.chip(periods=periods, tables=[table])
        record, = chip.run([], stream_of([words]))
        self.assertEqual(record.score_a, 1024 * 65535)
        self.assertEqual(record.score_a, 67107840)
        self.assertLess(record.score_a, 1 << 26)
        self.assertEqual(record.words()[2:4], [0x03FF, 0xFC00])
        self.assertEqual(record.bytes()[4:8].hex(), "03fffc00")
        self.assertEqual((record.range_a, record.score_a, record.range_b, record.score_b),
                         brute_estimate(words, periods, table, 16, model.LANES))

    def test_background_above_510(self):
        thresholds = (64, 128, 256, 384, 509, 510, 511, 512, 600, 768, 900, 1000, 1018, 1019,
                      1020)
        tables = [gen_cases.pulse_table(20, 40, peak=1000 + 1000 * t) for t in range(16)]
        chip = self.chip(tables=tables, background_k=(255,) * 4, thresholds=thresholds)
        rng = random.Random(5)
        sizes = (1024, 1023, 513, 514)
        pixels = [pulse_pixel(rng, chip.registers.periods, 30000, size // 4, size - size // 4)
                  for size in sizes]
        records = chip.run([], stream_of(pixels))
        self.assertEqual([r.word_count for r in records], list(sizes))
        self.assertEqual([r.background for r in records], [1020, 1019, 510, 511])
        self.assertEqual([r.index for r in records], [14, 13, 5, 6])
        self.assertEqual(records[0].flags(), (14 << 11) | 1024)

    def test_word_1025_dropped(self):
        rng = random.Random(6)
        periods = gen_cases.PERIODS_NEAR_4000
        pixels = [pulse_pixel(rng, periods, 12345, 300, 725),
                  pulse_pixel(rng, periods, 54321, 300, 800),
                  pulse_pixel(rng, periods, 23456, 300, 724)]
        chip = self.chip()
        records = chip.run([], stream_of(pixels))
        self.assertEqual([r.word_count for r in records], [1024, 1024, 1024])
        self.assertEqual([r.cap_overflow for r in records], [True, True, False])
        self.assertEqual(chip.count_cap, 1 + 76)
        self.assertEqual([r.flags() for r in records], [0x8400, 0x8400, 0x0400])

        # The stored words are the first 1,024, so the capped pixels score as if cut there.
        cut = self.chip().run([], stream_of([words[:1024] for words in pixels]))
        for record, reference in zip(records, cut):
            self.assertEqual(record.words()[:8], reference.words()[:8])

    def test_record_layout(self):
        record = model.Record(0x1234, 0x2345, 0x3FFFC00, 0x3456, 0x2ABCDEF, 0x03FC,
                              empty=False, cap_overflow=True, index=9, word_count=1024,
                              design=self.design)
        self.assertEqual(record.flags(), 0x8000 | (9 << 11) | 1024)
        self.assertEqual(record.bytes().hex(),
                         "1234" "2345" "03fffc00" "3456" "02abcdef" "03fc" "cc00")

        chip = self.chip()
        record, = chip.run([], [(0, gen_cases.word(1, 0, 4000))])
        self.assertEqual(record.words(), [0] * 9)

    def test_revision(self):
        registers = model.Registers(self.design)
        self.assertEqual(registers.revision(), 0x0500)
        self.assertEqual(registers.revision(lanes_metal=0xA, chip_metal=3), 0x05A3)

    def test_counter_clear(self):
        chip = self.chip()
        words = self.design.max_words + 6
        stream = [(0, gen_cases.word(int(n == 0), 0, n)) for n in range(words)]
        stream += [(0, gen_cases.word(0, 1, 4095))] * 3
        chip.run([], stream)
        self.assertEqual([chip.count_range, chip.count_cap, chip.count_record], [3, 6, 1])

        registers = vars(chip.registers).copy()
        chip.write(model.ADDRESS_CTRL, 0x0002)
        self.assertEqual([chip.count_range, chip.count_cap, chip.count_pixdrop,
                          chip.count_record], [0, 0, 0, 0])
        self.assertEqual(vars(chip.registers), registers)

        # A saturated counter clears to 0 and counts again.
        chip.count_range = model.COUNTER_LIMIT
        chip.word(0, gen_cases.word(1, 0, 4000))
        self.assertEqual(chip.count_range, model.COUNTER_LIMIT)
        chip.write(model.ADDRESS_CTRL, 0x0002)
        chip.word(0, gen_cases.word(0, 0, 4000))
        self.assertEqual(chip.count_range, 1)

    def test_case_files_replay(self):
        folder = os.path.join(gen_cases.CASES, gen_cases.WORDS_1024_FOLDER)
        names = [build().name for build in gen_cases.WORDS_1024_CASES]
        self.assertGreaterEqual(len(names), 15)
        for name in names:
            case = Cases.load(os.path.join(folder, name))
            chip = model.Chip(design=self.design)
            records = chip.run(case["setup"], case["stream"])
            self.assertEqual([w for r in records for w in r.words()], case["expect"], name)
            self.assertEqual([chip.count_range, chip.count_cap], case["counts"], name)

        cap = Cases.load(os.path.join(folder, "cap"))
        self.assertEqual(cap["counts"], [2, 76])
        self.assertEqual([cap["expect"][9 * i + 8] for i in range(2)], [0x8400, 0x0400])

        full = Cases.load(os.path.join(folder, "full_weight"))
        self.assertEqual(full["expect"][2:4], [0x03FF, 0xFC00])

        background = Cases.load(os.path.join(folder, "background"))
        self.assertEqual([background["expect"][9 * i + 7] for i in range(3)], [1020, 1019, 511])

        workload = Cases.load(os.path.join(folder, "workload_1024"))
        self.assertEqual(workload["meta"], [len(workload["setup"]), 3072, 3, 0])
        self.assertEqual([workload["expect"][9 * i + 8] for i in range(3)], [0x0400] * 3)


class Designs(unittest.TestCase):
    def test_parameters(self):
        released = model.RELEASED
        self.assertEqual((released.max_words, released.score_bits, released.count_bits),
                         (512, 25, 10))
        derivative = model.WORDS_1024
        self.assertEqual((derivative.max_words, derivative.score_bits, derivative.count_bits),
                         (1024, 26, 11))
        self.assertRaises(ValueError, model.Design, max_words=1024, score_bits=25)
        self.assertRaises(ValueError, model.Design, max_words=1000, score_bits=26)
        self.assertRaises(ValueError, model.Design, max_words=1024, score_bits=26)

    def test_released_ignores_counter_clear(self):
        chip = model.Chip()
        chip.run([], [(0, gen_cases.word(0, 0, 5))])
        chip.write(model.ADDRESS_CTRL, 0x0002)
        self.assertEqual(chip.count_range, 1)

    def test_released_workload_reused(self):
        released = gen_cases.case_workload().build()
        derivative = gen_cases.case_workload(model.WORDS_1024).build()
        self.assertTrue(derivative.same_files(released))

    def test_derivative_tests_fail_on_released_design(self):
        # The released pulses give the same ranges in both designs, so that test passes on either.
        class OnReleased(Words1024):
            design = model.RELEASED

        result = unittest.TestResult()
        unittest.defaultTestLoader.loadTestsFromTestCase(OnReleased).run(result)
        failed = sorted(test._testMethodName for test, _ in result.failures + result.errors)
        expected = sorted(name for name in unittest.defaultTestLoader.getTestCaseNames(Words1024)
                          if name != "test_released_pulses_same_ranges")
        self.assertEqual(failed, expected)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
