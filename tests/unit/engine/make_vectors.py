"""Writes engine bench vectors from the reference model."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import lrp_model  # noqa: E402


def pulse_table(width, height, floor):
    return [min(0xFFFF, floor + int(height * math.exp(-((k - 8) / width) ** 2))) for k in range(16)]


def pixel_words(rng, count, target, periods, signal_share):
    words = []
    for _ in range(count):
        period_id = rng.randrange(4)
        period = periods[period_id]
        if rng.random() < signal_share:
            arrival = (target + int(rng.gauss(0, 1.5))) % period
        else:
            arrival = rng.randrange(period)
        words.append((period_id, arrival))
    return words


def suite(name, rng, lanes):
    periods = [1024, 8191, 3001, 5557]
    sep = 16
    tables = [pulse_table(1.5 + 0.4 * t, 3000 + 900 * t, 20 * t) for t in range(16)]
    if name == "steady":
        plan = [(256, rng.randrange(65536)) for _ in range(7)]
    elif name == "retable":
        plan = [(48, 5000), (48, 5000), (48, 30000)]
    elif name.startswith("fixed"):
        plan = [(int(name[5:]), rng.randrange(65536)) for _ in range(9)]
    elif name == "short":
        plan = [(count, rng.randrange(65536)) for count in (16, 16, 20, 24, 16, 32, 16, 18)]
    else:
        plan = [(40, 64 * 1009 + 5), (1, 300), (2, 65530), (0, 0), (20, 1234), (35, 40000),
                (512, 64 * 300 + 17), (256, 5), (0, 0), (64, 65535), (100, 64 * 1023 + 40),
                (3, 777), (180, 20000)]
    pixels = []
    retable = None
    for number, (count, target) in enumerate(plan):
        table_index = rng.randrange(16)
        if name == "retable":
            # The bench rewrites table 5 after the first record.
            table_index = 5
        table = tables[table_index]
        if name == "retable":
            if number > 0:
                table = retable = [min(0xFFFF, 2 * w + 100) if k % 3 else w // 4 for k, w in enumerate(tables[5])]
        words = pixel_words(rng, count, target, periods, 0.6)
        if count:
            result = lrp_model.estimate(words, periods, table, sep, lanes)
            coarse = lrp_model.coarse_scores(words, periods, lrp_model.flat_table(table))
            first, second = lrp_model.find_peaks(coarse, sep)
        else:
            result = (0, 0, 0, 0)
            first = second = 0
        pixels.append((number, table_index, words, result, first, second))
    return periods, sep, tables, pixels, retable


def write(folder, periods, sep, tables, pixels, retable):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as out:
        for value in periods + [sep] + [w for table in tables for w in table]:
            out.write("%04x\n" % value)
        for value in [0xFFFF] * 17 if retable is None else [5] + retable:
            out.write("%04x\n" % value)
    with open(os.path.join(folder, "pixels.hex"), "w") as out:
        out.write("%04x\n" % len(pixels))
        for number, table_index, words, _, _, _ in pixels:
            out.write("%04x\n%04x\n%04x\n" % (len(words), table_index, number))
            for period_id, arrival in words:
                out.write("%04x\n" % ((period_id << 13) | arrival))
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        for _, _, _, (range_a, score_a, range_b, score_b), first, second in pixels:
            out.write("%08x\n%08x\n%08x\n%08x\n%08x\n%08x\n" % (range_a, score_a, range_b, score_b, first, second))


def main():
    folder, name, lanes, seed = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    rng = random.Random(seed)
    write(folder, *suite(name, rng, lanes))


if __name__ == "__main__":
    main()
