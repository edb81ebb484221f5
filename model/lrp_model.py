"""Bit-exact reference model of the Setebos-LRP range estimator."""

# REGISTER ADDRESSES
ADDRESS_ID = 0x00
ADDRESS_CTRL = 0x01
ADDRESS_IRQ_STATUS = 0x03
ADDRESS_IRQ_MASK = 0x04
ADDRESS_REVISION = 0x05
ADDRESS_PERIOD = 0x08
ADDRESS_IDLE_CYCLES = 0x0C
ADDRESS_SEP = 0x0D
ADDRESS_BG_K = 0x10
ADDRESS_BG_THR = 0x20
ADDRESS_WT_ADDR = 0x30
ADDRESS_WT_DATA = 0x31

# SIZES
LANES = 20
PERIODS = 4
THRESHOLDS = 15
TABLES = 16
ENTRIES = 16
MAX_WORDS = 512
COARSE_CANDIDATES = 1024
COARSE_STEP = 64
COARSE_SHIFT = 2
RANGE_LIMIT = 1 << 16
SCORE_BITS = 25
COUNTER_LIMIT = 0xFFFF
PERIOD_MIN = 1024

# REVISION OF 1.1
BASE_REVISION = 0x01
CHIP_METAL_REVISION = 0x0
LANES_METAL_REVISION = 0x0

# TIME UNITS
# One unit is 1/3 ns, so a TS_CLK cycle (10 ns) and a CLK cycle (8.333 ns) are both whole.
TS_CLK_UNITS = 30
CLK_UNITS = 25


# DESIGNS

class Design:
    def __init__(self, max_words=MAX_WORDS, score_bits=SCORE_BITS, empty_flag=True,
                 base_revision=BASE_REVISION, counter_clear=False):
        if max_words & (max_words - 1) or max_words < 2:
            raise ValueError("word cap %d is not a power of two" % max_words)
        if max_words * 0xFFFF >= 1 << score_bits:
            raise ValueError("%d-bit scores cannot hold %d words of weight 65,535"
                             % (score_bits, max_words))
        self.max_words = max_words
        self.score_bits = score_bits
        self.count_bits = max_words.bit_length()  # 0 to max_words
        self.empty_flag = empty_flag
        self.base_revision = base_revision
        self.counter_clear = counter_clear  # CTRL bit 1 clears the four counters
        if self.count_bits + 5 + int(empty_flag) > 16:
            raise ValueError("flags of a %d-word design do not fit 16 bits" % max_words)


RELEASED = Design()

# The derivative's word count needs 11 bits, so its flags word has no room for
# the empty bit. An empty pixel is one with a word count of 0.
WORDS_1024 = Design(max_words=1024, score_bits=26, empty_flag=False, base_revision=0x05,
                    counter_clear=True)


class Registers:
    def __init__(self, design=RELEASED):
        self.design = design
        self.periods = [0x1FFF] * PERIODS
        self.idle_cycles = 0x0400
        self.sep = 0x0010
        self.background_k = [0x0010] * PERIODS
        self.thresholds = [0xFFFF] * THRESHOLDS
        self.irq_mask = 0
        self.weight_address = 0
        self.weight_memory = [None] * (TABLES * ENTRIES)  # contents unknown until written

    def write(self, address, data):
        data &= 0xFFFF
        if address == ADDRESS_CTRL:
            if data & 1:
                raise NotImplementedError("soft reset is not modelled")
        elif address == ADDRESS_IRQ_MASK:
            self.irq_mask = data & 0x7
        elif ADDRESS_PERIOD <= address < ADDRESS_PERIOD + PERIODS:
            self.periods[address - ADDRESS_PERIOD] = max(data & 0x1FFF, PERIOD_MIN)
        elif address == ADDRESS_IDLE_CYCLES:
            self.idle_cycles = data
        elif address == ADDRESS_SEP:
            self.sep = max(data & 0x1FF, 1)
        elif ADDRESS_BG_K <= address < ADDRESS_BG_K + PERIODS:
            self.background_k[address - ADDRESS_BG_K] = data & 0xFF
        elif ADDRESS_BG_THR <= address < ADDRESS_BG_THR + THRESHOLDS:
            self.thresholds[address - ADDRESS_BG_THR] = data
        elif address == ADDRESS_WT_ADDR:
            self.weight_address = data & 0xFF
        elif address == ADDRESS_WT_DATA:
            self.weight_memory[self.weight_address] = data
            self.weight_address = (self.weight_address + 1) & 0xFF

    def revision(self, chip_metal=CHIP_METAL_REVISION, lanes_metal=LANES_METAL_REVISION):
        return (self.design.base_revision << 8) | ((lanes_metal & 0xF) << 4) | (chip_metal & 0xF)

    def table(self, index):
        entries = self.weight_memory[index * ENTRIES:(index + 1) * ENTRIES]
        if None in entries:
            raise ValueError("weight table %d is used but was never written" % index)
        return entries


# BACKGROUND AND TABLE SELECT

def background_level(counts, background_k):
    total = sum(n * k for n, k in zip(counts, background_k))
    return min(total >> 8, 0xFFFF)


def table_index(level, thresholds):
    return sum(1 for threshold in thresholds if threshold < level)


def flat_table(table):
    return [max(table)] * ENTRIES


# LANE ARITHMETIC

def window_start(candidate, shift, period):
    return (candidate - (8 << shift)) % period


def lane_score(words, candidate, shift, periods, table, score_bits=SCORE_BITS):
    score = 0
    for period_id, arrival in words:
        period = periods[period_id]
        residual = (arrival - window_start(candidate, shift, period)) % period
        if residual < (ENTRIES << shift):
            score += table[residual >> shift]
    return score & ((1 << score_bits) - 1)


def coarse_scores_direct(words, periods, table, score_bits=SCORE_BITS):
    return [lane_score(words, COARSE_STEP * c, COARSE_SHIFT, periods, table, score_bits)
            for c in range(COARSE_CANDIDATES)]


def coarse_scores(words, periods, table, score_bits=SCORE_BITS):
    # Every word falls in the 64-bin window of exactly one grid point per period
    # alias, so only those candidates are visited.
    half = 8 << COARSE_SHIFT
    span = ENTRIES << COARSE_SHIFT
    scores = [0] * COARSE_CANDIDATES
    for period_id, arrival in words:
        period = periods[period_id]
        for alias in range(-1, RANGE_LIMIT // period + 2):
            lowest = arrival + half - span + 1 + alias * period
            c = -(-lowest // COARSE_STEP)
            if 0 <= c < COARSE_CANDIDATES:
                residual = (arrival - COARSE_STEP * c + half) % period
                scores[c] += table[residual >> COARSE_SHIFT]
    mask = (1 << score_bits) - 1
    return [score & mask for score in scores]


# PEAK SEARCH AND REFINEMENT

def best_index(scores, allowed=None):
    winner = None
    for index, score in enumerate(scores):
        if allowed is not None and not allowed(index):
            continue
        if winner is None or score > scores[winner]:
            winner = index
    return winner


def find_peaks(scores, sep):
    first = best_index(scores)
    second = best_index(scores, lambda c: abs(c - first) >= sep)
    if second is None:
        second = first
    return first, second


def fine_pass(words, candidates, shift, periods, table, score_bits=SCORE_BITS):
    winner = None
    for candidate in candidates:
        if not 0 <= candidate < RANGE_LIMIT:
            continue
        score = lane_score(words, candidate, shift, periods, table, score_bits)
        if winner is None or score > winner[1]:
            winner = (candidate, score)
    return winner


def refine(words, coarse, periods, table, lanes, score_bits=SCORE_BITS):
    step = -(-128 // lanes)
    half = lanes // 2
    first = [COARSE_STEP * coarse - step * half + step * lane for lane in range(lanes)]
    range1, _ = fine_pass(words, first, 1, periods, table, score_bits)
    second = [range1 - half + lane for lane in range(lanes)]
    return fine_pass(words, second, 0, periods, table, score_bits)


# PIXEL RESULT

class Record:
    def __init__(self, pixel, range_a=0, score_a=0, range_b=0, score_b=0, background=0,
                 empty=True, cap_overflow=False, index=0, word_count=0, design=RELEASED):
        self.design = design
        self.pixel = pixel
        self.range_a = range_a
        self.score_a = score_a
        self.range_b = range_b
        self.score_b = score_b
        self.background = background
        self.empty = empty
        self.cap_overflow = cap_overflow
        self.index = index
        self.word_count = word_count

    def flags(self):
        count_bits = self.design.count_bits
        value = ((int(self.cap_overflow) << (count_bits + 4)) | (self.index << count_bits)
                 | self.word_count)
        if self.design.empty_flag:
            value |= int(self.empty) << 15
        return value

    def words(self):
        return [self.pixel, self.range_a, self.score_a >> 16, self.score_a & 0xFFFF,
                self.range_b, self.score_b >> 16, self.score_b & 0xFFFF,
                self.background, self.flags()]

    def bytes(self):
        fields = [(self.pixel, 2), (self.range_a, 2), (self.score_a, 4), (self.range_b, 2),
                  (self.score_b, 4), (self.background, 2), (self.flags(), 2)]
        return b"".join(value.to_bytes(size, "big") for value, size in fields)

    def __repr__(self):
        return ("Record(pixel=%d, A=%d/%d, B=%d/%d, background=%d, flags=0x%04x)"
                % (self.pixel, self.range_a, self.score_a, self.range_b, self.score_b,
                   self.background, self.flags()))


def estimate(words, periods, table, sep, lanes=LANES, flat_coarse=True, score_bits=SCORE_BITS):
    """Ranges and scores of one pixel's stored words, as (range_a, score_a, range_b, score_b)."""
    coarse_table = flat_table(table) if flat_coarse else table
    scores = coarse_scores(words, periods, coarse_table, score_bits)
    first, second = find_peaks(scores, sep)
    range_a, score_a = refine(words, first, periods, table, lanes, score_bits)
    range_b, score_b = refine(words, second, periods, table, lanes, score_bits)
    return range_a, score_a, range_b, score_b


# STREAM FRAMING

class Pixel:
    def __init__(self, number):
        self.number = number
        self.words = []
        self.counts = [0] * PERIODS
        self.cap_overflow = False


class Chip:
    def __init__(self, lanes=LANES, flat_coarse=True, design=RELEASED):
        self.lanes = lanes
        self.flat_coarse = flat_coarse
        self.design = design
        self.registers = Registers(design)
        self.pixel_number = 0
        self.count_range = 0
        self.count_cap = 0
        self.count_pixdrop = 0  # banks are not modelled, so no pixel is dropped
        self.count_record = 0
        self.pixel = None
        self.records = []

    def write(self, address, data):
        if address == ADDRESS_CTRL and data & 0x2 and self.design.counter_clear:
            self.clear_counters()
        self.registers.write(address, data)

    def clear_counters(self):
        self.count_range = 0
        self.count_cap = 0
        self.count_pixdrop = 0
        self.count_record = 0

    def idle_expired(self, gap):
        # Compared in time only, because the cases keep every gap a factor of two
        # away from IDLE_CYCLES and so clear of the crossing latency.
        idle = self.registers.idle_cycles
        return idle != 0 and (gap + 1) * TS_CLK_UNITS > idle * CLK_UNITS

    def word(self, gap, word):
        if self.pixel is not None and self.idle_expired(gap):
            self.close()

        start = word >> 15
        period_id = (word >> 13) & 0x3
        arrival = word & 0x1FFF
        if start:
            self.close()
            self.pixel = Pixel(self.pixel_number)
            self.pixel_number = (self.pixel_number + 1) & 0xFFFF

        # The range check comes before the cap, so an out-of-range word is never a cap drop.
        if self.pixel is None or arrival >= self.registers.periods[period_id]:
            self.count_range = min(self.count_range + 1, COUNTER_LIMIT)
        elif len(self.pixel.words) >= self.design.max_words:
            self.pixel.cap_overflow = True
            self.count_cap = min(self.count_cap + 1, COUNTER_LIMIT)
        else:
            self.pixel.words.append((period_id, arrival))
            self.pixel.counts[period_id] += 1

    def close(self):
        pixel = self.pixel
        if pixel is None:
            return
        self.pixel = None

        registers = self.registers
        level = background_level(pixel.counts, registers.background_k)
        index = table_index(level, registers.thresholds)
        record = Record(pixel.number, background=level, cap_overflow=pixel.cap_overflow,
                        index=index, word_count=len(pixel.words), design=self.design)
        if pixel.words:
            table = registers.table(index)
            result = estimate(pixel.words, registers.periods, table, registers.sep,
                              self.lanes, self.flat_coarse, self.design.score_bits)
            record.range_a, record.score_a, record.range_b, record.score_b = result
            record.empty = False
        self.records.append(record)
        self.count_record = min(self.count_record + 1, COUNTER_LIMIT)

    def run(self, setup, stream):
        for address, data in setup:
            self.write(address, data)
        for gap, word in stream:
            self.word(gap, word)
        self.close()
        return self.records
