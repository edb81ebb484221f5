#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lrp_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

# ENGINE ESTIMATE FOR PACING
# Pixels are spaced from a deliberately slow estimate of the engine, so that no
# case without flag bit 0 can run out of timestamp banks.
CYCLES_PER_WORD = 68
SLOW_MIN_WORDS = 24
SLOW_OVERHEAD = 3000
MAX_GAP = 0xFFFF

# FASTEST GRADE
# A CLK cycle of the 150 MHz grade (6.667 ns) in the model's units. Cases that must keep the engine busy
# space their pixels by it, so that the pixels come faster than the engine takes them at either grade.
FAST_CLK_UNITS = 20

# PERIOD SETS
# Within each set no two multiples of different periods below 65,536 come closer
# than 184 bins, so an alias of one period never shares a coarse cell with another's.
PERIODS_NEAR_4000 = (3821, 4026, 4266, 4498)
PERIODS_NEAR_5000 = (4766, 5056, 5263, 5489)
PERIODS_LONG = (6950, 7313, 7710, 8191)


def slow_cost(stored):
    return (CYCLES_PER_WORD * max(stored, SLOW_MIN_WORDS) + SLOW_OVERHEAD) * model.CLK_UNITS


def gap_clear_of_idle(gap, idle):
    limit = idle * model.CLK_UNITS
    return 2 * (gap + 1) * model.TS_CLK_UNITS < limit or gap * model.TS_CLK_UNITS > 2 * limit


def pulse_table(signal, background, sigma=2.0, peak=30000, bins=4000):
    """log(1 + s*h/b) at one-bin spacing, entry 8 on the candidate, scaled to peak."""
    density = background / bins
    values = []
    for entry in range(model.ENTRIES):
        offset = entry - 8
        shape = math.exp(-offset * offset / (2 * sigma * sigma)) / (sigma * math.sqrt(2 * math.pi))
        values.append(math.log(1 + signal * shape / density))
    scale = peak / max(values)
    return [min(0xFFFF, int(round(v * scale))) for v in values]


def word(start, period_id, arrival):
    return (start << 15) | (period_id << 13) | (arrival & 0x1FFF)


class Case:
    def __init__(self, name, seed, summary, design=model.RELEASED):
        self.name = name
        self.summary = summary
        self.design = design
        self.random = random.Random(seed)
        self.registers = model.Registers(design)
        self.setup = []
        self.stream = []
        self.pixels = 0
        self.flags = 0
        self.time = -model.TS_CLK_UNITS
        self.starts = []
        self.stored = []
        self.finish = []

    # REGISTER WRITES

    def write(self, address, data):
        self.setup.append((address, data & 0xFFFF))
        self.registers.write(address, data)

    def configure(self, periods, idle=0x0400, sep=0x0010, background_k=(0x10,) * 4,
                  thresholds=(0xFFFF,) * 15):
        for p, period in enumerate(periods):
            self.write(model.ADDRESS_PERIOD + p, period)
        self.write(model.ADDRESS_IDLE_CYCLES, idle)
        self.write(model.ADDRESS_SEP, sep)
        for p, k in enumerate(background_k):
            self.write(model.ADDRESS_BG_K + p, k)
        for i, threshold in enumerate(thresholds):
            self.write(model.ADDRESS_BG_THR + i, threshold)

    def load_table(self, index, entries):
        self.write(model.ADDRESS_WT_ADDR, index * model.ENTRIES)
        for entry in entries:
            self.write(model.ADDRESS_WT_DATA, entry)

    # TIMESTAMP WORDS

    def target_words(self, targets, background, sigma=2.0, periods=(0, 1, 2, 3)):
        words = []
        for target, count in targets:
            for _ in range(count):
                p = self.random.choice(periods)
                offset = int(round(self.random.gauss(0, sigma)))
                words.append((p, (target + offset) % self.registers.periods[p]))
        for _ in range(background):
            p = self.random.choice(periods)
            words.append((p, self.random.randrange(self.registers.periods[p])))
        self.random.shuffle(words)
        return words

    def send(self, gap, value):
        if not 0 <= gap <= MAX_GAP:
            raise ValueError("%s: gap %d does not fit 16 bits" % (self.name, gap))
        if not gap_clear_of_idle(gap, self.registers.idle_cycles):
            raise ValueError("%s: gap %d is too close to IDLE_CYCLES" % (self.name, gap))
        self.stream.append((gap, value))
        self.time += (gap + 1) * model.TS_CLK_UNITS

    def stray(self, words, gap=0):
        for period_id, arrival in words:
            self.send(gap, word(0, period_id, arrival))
            gap = 0

    def pixel(self, words, gap=0, inside=(0, 2), at=None, pace=True):
        """Send one pixel; `words` is a list of (period, bin), the first carries pixel_start."""
        earliest = self.time + (gap + 1) * model.TS_CLK_UNITS
        if at is not None:
            earliest = max(earliest, at)
        if pace and len(self.starts) >= 3:
            earliest = max(earliest, self.settled(len(self.starts) - 3))
        gap = -(-(earliest - self.time) // model.TS_CLK_UNITS) - 1
        if not gap_clear_of_idle(gap, self.registers.idle_cycles):
            gap = 2 * self.registers.idle_cycles * model.CLK_UNITS // model.TS_CLK_UNITS + 1

        self.starts.append(self.time + (gap + 1) * model.TS_CLK_UNITS)
        periods = self.registers.periods
        self.stored.append(min(self.design.max_words, sum(1 for p, t in words if t < periods[p])))
        self.pixels += 1

        for n, (period_id, arrival) in enumerate(words):
            self.send(gap, word(int(n == 0), period_id, arrival))
            gap = self.random.randint(*inside)

    def settled(self, pixel):
        # Serial estimate: a pixel closes at the next start and then takes its slow cost.
        while len(self.finish) <= pixel:
            k = len(self.finish)
            previous = self.finish[-1] if self.finish else 0
            close = self.starts[k + 1] if k + 1 < len(self.starts) else self.time
            self.finish.append(max(close, previous) + slow_cost(self.stored[k]))
        return self.finish[pixel]

    # OUTPUT

    def duration(self):
        """Rough simulated time of the case in us, from the slow engine estimate."""
        finish = self.settled(len(self.starts) - 2) if len(self.starts) > 1 else 0
        finish = max(finish, self.time) + slow_cost(self.stored[-1])
        return finish / (1000 * model.TS_CLK_UNITS // 10)

    def build(self):
        chip = model.Chip(design=self.design)
        records = chip.run(self.setup, self.stream)
        if len(records) != self.pixels:
            raise ValueError("%s: %d records for %d pixels" % (self.name, len(records), self.pixels))
        self.records = records
        self.counts = (chip.count_range, chip.count_cap)
        return self

    def files(self):
        meta = [len(self.setup), len(self.stream), self.pixels, self.flags]
        return {
            "meta.hex": ["%04x" % v for v in meta],
            "setup.hex": ["%02x%04x" % (a, d) for a, d in self.setup],
            "stream.hex": ["%04x%04x" % (g, w) for g, w in self.stream],
            "expect.hex": ["%04x" % v for r in self.records for v in r.words()],
            "counts.hex": ["%04x" % v for v in self.counts],
        }

    def same_files(self, other):
        return self.files() == other.files()

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        for name, lines in self.files().items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")


# CASES

def case_basic(design=model.RELEASED):
    case = Case("basic", 1, "Five pixels of 24 to 40 words: single targets, two targets "
                "and background only.", design)
    case.configure(periods=PERIODS_NEAR_4000)
    case.load_table(0, pulse_table(signal=30, background=12))
    case.pixel(case.target_words([(12345, 28)], 10))
    case.pixel(case.target_words([(40000, 24)], 14))
    case.pixel(case.target_words([(5000, 18), (30007, 14)], 8))
    case.pixel(case.target_words([], 24))
    case.pixel(case.target_words([(777, 16)], 8))
    return case


def case_workload(design=model.RELEASED):
    case = Case("workload", 2, "Six pixels of exactly 256 stored words arriving every "
                "12,000 CLK cycles of the 150 MHz grade (9,600 at 120 MHz), faster than they are "
                "processed at either grade (steady-state throughput). Bank exhaustion can drop pixels.",
                design)
    case.flags = 1
    case.configure(periods=PERIODS_NEAR_5000)
    case.load_table(0, pulse_table(signal=100, background=156, bins=5100, peak=0xFFFF))
    spacing = 12000 * FAST_CLK_UNITS
    for k in range(6):
        target = case.random.randrange(2000, 63000)
        words = case.target_words([(target, 100)], 156)
        case.pixel(words, inside=(0, 0), at=k * spacing, pace=False)
    return case


def case_short(design=model.RELEASED):
    case = Case("short", 3, "Twelve pixels of 16 words every 1,000 CLK cycles of the 150 MHz "
                "grade (800 at 120 MHz), faster than they are processed (short-pixel cost). Bank "
                "exhaustion can drop pixels.", design)
    case.flags = 1
    case.configure(periods=PERIODS_NEAR_4000, idle=256)
    case.load_table(0, pulse_table(signal=8, background=8))
    spacing = 1000 * FAST_CLK_UNITS
    for k in range(12):
        target = case.random.randrange(0, 65536)
        case.pixel(case.target_words([(target, 8)], 8), inside=(0, 0), at=k * spacing, pace=False)
    return case


def case_sizes(design=model.RELEASED):
    if design.max_words < 600:
        last = "is capped at %d and scores above 2^24." % design.max_words
    else:
        last = "is stored whole and scores above 2^25."
    case = Case("sizes", 4, "Pixels of 1, 2, 20, 35, 512 and 600 words. The last one " + last,
                design)
    case.configure(periods=PERIODS_LONG)
    case.load_table(0, pulse_table(signal=400, background=112, peak=0xFFFF))
    case.pixel([(2, 1234)])
    case.pixel([(0, 17), (3, 4000)])
    case.pixel(case.target_words([(21000, 14)], 6))
    case.pixel(case.target_words([(33333, 25)], 10))
    case.pixel(case.target_words([(50505, 400)], 112))
    case.pixel(case.target_words([(9876, 580)], 20, sigma=0.5), inside=(0, 0))
    return case


def case_range_drop(design=model.RELEASED):
    case = Case("range_drop", 5, "Out-of-range bins, words outside any pixel, PERIOD3 written "
                "below 1,024, and out-of-range start words between normal pixels.", design)
    case.configure(periods=PERIODS_NEAR_4000[:3] + (100,))
    case.load_table(0, pulse_table(signal=16, background=8))
    edge = [(0, 3820), (0, 3821), (1, 4025), (1, 4026), (3, 1023), (3, 1024), (2, 8191)]

    case.stray([(0, 10), (1, 20), (2, 8000)])
    words = case.target_words([(15000, 14)], 4) + edge
    case.pixel(words)
    case.pixel([(0, 8191)])
    case.pixel(case.target_words([(22222, 16)], 6))
    case.pixel([(1, 4095)] + case.target_words([(3000, 12)], 4))
    case.pixel([(3, 2000)])
    case.pixel([(2, 4266)])
    case.pixel(case.target_words([(60000, 10)], 4) + [(3, 5000)])
    case.stray([(0, 100), (3, 200)], gap=3 * 0x0400)
    case.pixel(case.target_words([(100, 12)], 4), gap=0)
    case.pixel([(3, 1023)])
    return case


def case_offsets(design=model.RELEASED):
    case = Case("offsets", 6, "Targets at offsets 0, 1, 2, 31, 32, 33, 62 and 63 of coarse "
                "cell 200, in cell 1,009, near range 0 and in the last cell.", design)
    case.configure(periods=PERIODS_NEAR_4000)
    case.load_table(0, pulse_table(signal=32, background=16))
    targets = [64 * 200 + offset for offset in (0, 1, 2, 31, 32, 33, 62, 63)]
    targets += [64 * 1009 + 21, 3, 65500]
    for target in targets:
        case.pixel(case.target_words([(target, 32)], 16))
    return case


def case_alternate(design=model.RELEASED):
    case = Case("alternate", 7, "Pixels of 64 words and of one word in alternation.", design)
    case.configure(periods=PERIODS_LONG)
    case.load_table(0, pulse_table(signal=40, background=24))
    for k in range(4):
        target = case.random.randrange(0, 65536)
        case.pixel(case.target_words([(target, 40)], 24))
        case.pixel(case.target_words([(case.random.randrange(0, 65536), 1)], 0))
    return case


def case_separation(design=model.RELEASED):
    case = Case("separation", 8, "Two targets per pixel, 3, 5, 6 and 100 coarse steps "
                "apart, against SEP = 6.", design)
    case.configure(periods=PERIODS_NEAR_4000, sep=6)
    case.load_table(0, pulse_table(signal=30, background=10))
    for steps in (3, 5, 6, 100):
        first = 64 * case.random.randrange(100, 800) + case.random.randrange(64)
        second = first + 64 * steps
        case.pixel(case.target_words([(first, 30), (second, 20)], 10))
    return case


def case_separation_wide(design=model.RELEASED):
    case = Case("separation_wide", 9, "SEP = 511 with the best peak near cell 512, at cell 0 "
                "and at cell 1,023.", design)
    case.configure(periods=PERIODS_NEAR_4000, sep=511)
    case.load_table(0, pulse_table(signal=30, background=10))
    case.pixel(case.target_words([(64 * 512 + 5, 30), (64 * 1023 + 9, 16)], 10))
    case.pixel(case.target_words([(64 * 511 + 40, 30), (20, 16)], 10))
    case.pixel(case.target_words([(10, 30), (64 * 600, 16)], 10))
    case.pixel(case.target_words([(64 * 1023 + 30, 30)], 10))
    return case


def case_separation_one(design=model.RELEASED):
    case = Case("separation_one", 10, "SEP written as 0, which stores 1.", design)
    case.configure(periods=PERIODS_NEAR_4000, sep=0)
    case.load_table(0, pulse_table(signal=30, background=10))
    case.pixel(case.target_words([(64 * 300 + 31, 30)], 10))
    case.pixel(case.target_words([(64 * 700 + 2, 24), (64 * 701 + 2, 20)], 10))
    return case


def case_tables(design=model.RELEASED):
    case = Case("tables", 11, "", design)
    thresholds = (1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24)
    background_k = (255, 192, 128, 64)
    case.configure(periods=PERIODS_NEAR_4000, background_k=background_k,
                   thresholds=thresholds)
    counts_list = [(0, 1, 0, 1), (1, 1, 1, 1), (3, 2, 1, 4), (5, 5, 4, 4), (8, 6, 8, 7),
                   (8, 8, 8, 8), (12, 10, 9, 12)]
    indices = []
    for counts in counts_list:
        level = model.background_level(counts, background_k)
        indices.append(model.table_index(level, thresholds))
    for index in sorted(set(indices)):
        background = 4 + 4 * index
        case.load_table(index, pulse_table(signal=20, background=background,
                                           peak=4000 + 3000 * index))
    for counts in counts_list:
        target = case.random.randrange(0, 65536)
        words = []
        for p, n in enumerate(counts):
            signal = (n + 1) // 2
            words += case.target_words([(target, signal)], n - signal, periods=(p,))
        case.random.shuffle(words)
        case.pixel(words)

    equal = sum(1 for counts in counts_list
                if model.background_level(counts, background_k) in thresholds)
    used = [str(i) for i in sorted(set(indices))]
    case.summary = ("Background levels selecting tables %s and %s. In %d pixels the level "
                    "equals a threshold." % (", ".join(used[:-1]), used[-1], equal))
    return case


# CASES OF THE 1,024-WORD DERIVATIVE

def case_cap(design=model.WORDS_1024):
    case = Case("cap", 21, "A pixel of 1,100 words in range, whose last 76 are dropped at the cap, "
                "with two out-of-range words among them, then a pixel of exactly 1,024 words.",
                design)
    case.configure(periods=PERIODS_NEAR_4000)
    case.load_table(0, pulse_table(signal=300, background=724, peak=20000))

    # The dropped words form a narrow pulse of their own, so a design that stores
    # any of them reports another range B.
    kept = case.target_words([(23456, 300)], design.max_words - 300)
    dropped = case.target_words([(50000, 76)], 0, sigma=0)
    dropped[10:10] = [(1, 4026)]
    dropped[60:60] = [(3, 8191)]
    case.pixel(kept + dropped)

    case.pixel(case.target_words([(40404, 200)], design.max_words - 200))
    return case


def case_full_weight(design=model.WORDS_1024):
    case = Case("full_weight", 22, "Two pixels of 1,024 words at the largest weight. In the first "
                "every word lies on the target, so score A is 1,024 x 65,535 = 67,107,840, "
                "just below 2^26.", design)
    case.configure(periods=PERIODS_LONG)
    case.load_table(0, pulse_table(signal=400, background=112, peak=0xFFFF))
    case.pixel(case.target_words([(31337, design.max_words)], 0, sigma=0), inside=(0, 0))
    case.pixel(case.target_words([(777, 1000)], design.max_words - 1000, sigma=0),
               inside=(0, 0))
    return case


def case_background(design=model.WORDS_1024):
    case = Case("background", 23, "Every BG_K at 255 and pixels of 1,024, 1,023 and 514 words, "
                "so B is 1,020, 1,019 and 511 against thresholds from 16 to 1,019. The pixels "
                "select tables 15, 14 and 8.", design)
    thresholds = (16, 64, 128, 256, 384, 500, 509, 510, 511, 512, 700, 900, 1000, 1018, 1019)
    case.configure(periods=PERIODS_NEAR_5000, background_k=(255,) * 4, thresholds=thresholds)
    sizes = (design.max_words, design.max_words - 1, 514)
    for size in sizes:
        level = model.background_level([size, 0, 0, 0], case.registers.background_k)
        index = model.table_index(level, thresholds)
        case.load_table(index, pulse_table(signal=size // 4, background=size - size // 4,
                                           bins=5100, peak=2000 + 4000 * index))
    for size in sizes:
        target = case.random.randrange(0, 65536)
        case.pixel(case.target_words([(target, size // 4)], size - size // 4))
    return case


def case_workload_1024(design=model.WORDS_1024):
    case = Case("workload_1024", 24, "Three pixels of exactly 1,024 stored words arriving every "
                "48,000 CLK cycles at 120 MHz, faster than they are processed (steady-state "
                "throughput of full pixels).", design)
    case.configure(periods=PERIODS_NEAR_5000)
    case.load_table(0, pulse_table(signal=400, background=624, bins=5100, peak=0xFFFF))
    spacing = 48000 * model.CLK_UNITS
    for k in range(3):
        target = case.random.randrange(2000, 63000)
        words = case.target_words([(target, 400)], design.max_words - 400)
        case.pixel(words, inside=(0, 0), at=k * spacing, pace=False)
    return case


ALL_CASES = [case_basic, case_workload, case_short, case_sizes, case_range_drop, case_offsets,
             case_alternate, case_separation, case_separation_wide, case_separation_one,
             case_tables]

# The derivative runs every released case again, with its own cap and record layout.
WORDS_1024_FOLDER = "words1024"
WORDS_1024_CASES = ALL_CASES + [case_cap, case_full_weight, case_background, case_workload_1024]


# README

def readme(cases):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "The case folders listed below are generated by the reference model. Do not",
        "edit them by hand; regenerate them from the repository root with::",
        "",
        "    %s" % COMMAND,
        "",
        "and check that the committed files are current with ``%s --check``." % COMMAND,
        "",
        "Every case folder holds five files read with ``$readmemh``, one word per line.",
        "",
        "============  =====  ==========================================================",
        "file          bits   contents",
        "============  =====  ==========================================================",
        "meta.hex      16     setup words, stream words, pixels, flags (bit 0: pixels may",
        "                     be dropped for lack of a bank, so records are matched by",
        "                     pixel number)",
        "setup.hex     24     register writes in order, {address[7:0], data[15:0]}",
        "stream.hex    32     {gap[15:0], TS_D[15:0]}, gap in idle TS_CLK cycles before",
        "                     the word",
        "expect.hex    16     nine words per pixel: pixel number, range A, score A",
        "                     [24:16], score A [15:0], range B, score B [24:16],",
        "                     score B [15:0], background, flags",
        "counts.hex    16     CNT_RANGE and CNT_CAP after the stream",
        "============  =====  ==========================================================",
        "",
        "Every idle gap is shorter than half of IDLE_CYCLES or longer than twice it, so",
        "the pixel framing does not depend on the crossing latency. The last pixel of a",
        "stream is closed by the idle time-out, so the testbench keeps TS_CLK running",
        "after the last word. Pixels of cases without flag bit 0 are spaced from a slow",
        "estimate of the engine (%d cycles per word, at least %d words, plus %d cycles)"
        % (CYCLES_PER_WORD, SLOW_MIN_WORDS, SLOW_OVERHEAD),
        "so that a timestamp bank is always free.",
        "",
        "The folder ``checks`` is not generated. It holds the hand-written bad inputs",
        "on which the project's own checks are seen to fail (``make test-checks``).",
        "The folder ``mutants`` is not generated either. Each patch in it puts one",
        "survivor of sign-off's mutants check of the chip into a copy of the RTL, for the",
        "proofs of ``make mutant-proofs`` and ``make test-mutant-proofs``, for the",
        "bench's fault test of the capture-mode reset and for the failure test of the",
        "capture-mode reset bench (``make test-capture-reset-bench``).",
        "",
        "Cases",
        "-----",
        "",
    ]
    lines += case_table(cases)
    return "\n".join(lines)


def case_table(cases):
    lines = []
    width = max(len(case.name) for case in cases)
    rule = "=" * width + "  ======  =====  " + "=" * 60
    lines += [rule, "case".ljust(width) + "  pixels  words  contents", rule]
    for case in cases:
        text = case.summary.split()
        rows = [""]
        for piece in text:
            if len(rows[-1]) + len(piece) + 1 > 60:
                rows.append("")
            rows[-1] = (rows[-1] + " " + piece).strip()
        lines.append("%s  %6d  %5d  %s" % (case.name.ljust(width), case.pixels,
                                           len(case.stream), rows[0]))
        for row in rows[1:]:
            lines.append(" " * (width + 17) + row)
    lines += [rule, ""]
    return lines


def readme_words1024(cases, released):
    same = [case.name for case in cases
            if case.name in released and case.same_files(released[case.name])]
    changed = [case.name for case in cases
               if case.name in released and case.name not in same]
    paragraphs = [
        "These cases are generated by the reference model for the derivative lrp_chip_1k, "
        "which stores up to 1,024 words per pixel. They are written and checked by the same "
        "commands as the released cases in the folder above, and have the same five files.",
        "Every released case is generated here again under its own name, from the same "
        "register writes and stream, so the testbench runs its tests on the derivative by "
        "reading its cases from this folder (``+cases=tests/cases/%s``). The expected records "
        "or counts of %s differ from those of the released cases, and those of %s are the same."
        % (WORDS_1024_FOLDER, join_names(changed), join_names(same)),
        "The derivative's records differ from the released design's in two fields:",
    ]
    lines = ["Testbench cases of the 1,024-word derivative",
             "============================================", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 79) + [""]
    lines += [
        "- Score A and score B are 26 bits wide, so the upper words of expect.hex hold",
        "  bits [25:16].",
        "- The flags word is {cap_overflow, table index [3:0], word count [10:0]}. It has",
        "  no empty bit, and an empty pixel has a word count of 0.",
        "",
    ]
    lines += textwrap.wrap(
        "A pixel of 1,024 words takes up to 56 x 1,024 + 200 = 57,544 CLK cycles, so the "
        "cases of full pixels hold three of them or fewer. The testbench measures the cycles "
        "per pixel of full pixels (pixel_cycles_1024) on workload_1024.", 79)
    lines += [
        "",
        "Cases",
        "-----",
        "",
    ]
    lines += case_table(cases)
    return "\n".join(lines)


def join_names(names):
    if len(names) == 1:
        return names[0]
    return ", ".join(names[:-1]) + " and " + names[-1]


def generate(folder, names=None):
    cases = [make().build() for make in ALL_CASES]
    derivative = [make(model.WORDS_1024).build() for make in WORDS_1024_CASES]
    for case in cases:
        case.path = case.name
    for case in derivative:
        case.path = os.path.join(WORDS_1024_FOLDER, case.name)

    for case in cases + derivative:
        if names and case.path not in names:
            continue
        case.write_files(os.path.join(folder, case.path))

    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(cases))
    released = {case.name: case for case in cases}
    os.makedirs(os.path.join(folder, WORDS_1024_FOLDER), exist_ok=True)
    with open(os.path.join(folder, WORDS_1024_FOLDER, "README.rst"), "w") as handle:
        handle.write(readme_words1024(derivative, released))
    return cases + derivative


def compare(reference, candidate):
    differences = []
    for path, folders, files in os.walk(candidate):
        for name in files:
            relative = os.path.relpath(os.path.join(path, name), candidate)
            other = os.path.join(reference, relative)
            if not os.path.exists(other) or not filecmp.cmp(os.path.join(path, name), other,
                                                             shallow=False):
                differences.append(relative)
    return sorted(differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    parser.add_argument("case", nargs="*", help="only these cases")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(scratch, arguments.case)
            differences = compare(arguments.out, scratch)
        for name in differences:
            print("stale: %s" % name)
        print("%d passed, %d failed" % (0 if differences else 1, 1 if differences else 0))
        return 1 if differences else 0

    cases = generate(arguments.out, arguments.case)
    for case in cases:
        print("%-26s %3d pixels %5d words  CNT_RANGE %d  CNT_CAP %d  about %d us"
              % (case.path, case.pixels, len(case.stream), case.counts[0], case.counts[1],
                 case.duration()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
