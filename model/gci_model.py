"""GCI chip reference model"""

import math
from dataclasses import dataclass
from functools import lru_cache

BANKS = 8
BANK_WORDS = 1024
RING_ROWS = 960
STAGING_BASE = 960
MAX_BINS = 192
COUNT_MODULO = 120
WINDOW = 40
BIT_LENGTH = 10
BITS = 4
HYPOTHESES = 64
PATTERNS = 8
PHASE_MODULO = 1 << 24
TABLE_SHIFT = 19
COUNTER_LIMIT = 255
HEADER_MARK = 0xC5
LOAD_DELAY = 400

COSINE = tuple(round(127 * math.cos(2 * math.pi * k / 32)) for k in range(32))
SINE = tuple(round(127 * math.sin(2 * math.pi * k / 32)) for k in range(32))
ZERO_ROTATIONS = ((0, 0),) * 32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, is_signed=True):
    low, high = (-(1 << (bits - 1)), 1 << (bits - 1)) if is_signed else (0, 1 << bits)
    if not low <= value < high:
        raise OverflowError(f"{value} does not fit {bits} bits")
    return value


# Configuration

@dataclass(frozen=True)
class Config:
    bin_count: int = 0
    f_base: int = 0
    f_step: int = 0
    search_enable: int = 0
    phase_restrict: int = 0
    bit_phase: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(bin_count=word & 0xFF,
                   f_base=(word >> 8) & 0xFFFFFF,
                   f_step=(word >> 32) & 0xFFFFFF,
                   search_enable=(word >> 56) & 1,
                   phase_restrict=(word >> 57) & 1,
                   bit_phase=(word >> 58) & 0xF)

    def word(self):
        return ((self.bin_count & 0xFF)
                | (self.f_base % PHASE_MODULO) << 8
                | (self.f_step % PHASE_MODULO) << 32
                | (self.search_enable & 1) << 56
                | (self.phase_restrict & 1) << 57
                | (self.bit_phase & 0xF) << 58)

    @property
    def bins(self):
        return min(self.bin_count, MAX_BINS)

    def step(self, hypothesis):
        return (self.f_base + hypothesis * self.f_step) % PHASE_MODULO

    def searches(self, window_start):
        if not self.search_enable or self.bins == 0:
            return False
        return not self.phase_restrict or window_start % BIT_LENGTH == self.bit_phase


# Memory map

def bank_of(bin_number, sub_epoch):
    return (sub_epoch + bin_number) % BANKS


def ring_row(bin_number, sub_epoch):
    return 5 * bin_number + (sub_epoch // 8) % 5


def staging_row(bin_number, sub_epoch):
    return STAGING_BASE + 2 * (bin_number // 8) + sub_epoch % 2


def sample_word(i, q, sub_epoch):
    return 1 << 31 | (sub_epoch & 0x7F) << 24 | (q & 0xFFF) << 12 | (i & 0xFFF)


def sample_fields(word):
    """Return (valid, tag, i, q) of a sample word."""
    return word >> 31, (word >> 24) & 0x7F, signed(word, 12), signed(word >> 12, 12)


def window_sub_epoch(window_start, index):
    return (window_start + index) % COUNT_MODULO


# Search schedule

def passes(lanes):
    return -(-HYPOTHESES // lanes)


def bin_cycles(lanes):
    return WINDOW * passes(lanes) + 1


def lane_schedule(window_start, bins, lanes):
    """Return, per cycle of the search, the reads of the busy lanes as (lane, bin, pass, index, bank, row)."""
    span = WINDOW * passes(lanes)
    cycles = [[] for _ in range(bins * (span + 1) + lanes)]
    for bin_number in range(bins):
        start = bin_number * (span + 1)
        for lane in range(lanes):
            for position in range(span):
                index = position % WINDOW
                sub_epoch = window_sub_epoch(window_start, index)
                cycles[start + lane + position].append(
                    (lane, bin_number, position // WINDOW, index,
                     bank_of(bin_number, sub_epoch), ring_row(bin_number, sub_epoch)))
    return cycles


# Lane arithmetic

@lru_cache(maxsize=8192)
def table_indexes(step):
    """Sine table index of each time index of a pass."""
    return tuple(((j * step) % PHASE_MODULO) >> TABLE_SHIFT for j in range(WINDOW))


def rotations(words):
    """Each window word (i, q) rotated by minus every table angle and rounded, as [index][k]."""
    table = []
    for i, q in words:
        if i == 0 and q == 0:
            table.append(ZERO_ROTATIONS)
            continue
        table.append(tuple(((i * cosine + q * sine + 64) >> 7, (q * cosine - i * sine + 64) >> 7)
                           for cosine, sine in zip(COSINE, SINE)))
    return table


def lane_bit_sums(rotated, step):
    """Four bit sums of a pass, taking the rotation of each word at the phase of its time index."""
    indexes = table_indexes(step)
    sums = []
    for first in range(0, WINDOW, BIT_LENGTH):
        sum_i = sum_q = 0
        for j in range(first, first + BIT_LENGTH):
            value_i, value_q = rotated[j][indexes[j]]
            sum_i += value_i
            sum_q += value_q
        sums.append((check_width(sum_i, 17), check_width(sum_q, 17)))
    return sums


# Sign tree

PATTERN_SIGNS = tuple(tuple(-1 if pattern >> bit & 1 else 1 for bit in range(BITS - 1))
                      for pattern in range(PATTERNS))
TREE_CYCLES = PATTERNS // 2
PAIRED_BIT = 0


def magnitude(value_i, value_q):
    a, b = abs(value_i), abs(value_q)
    low = min(a, b)
    return max(a, b) + (low >> 2) + (low >> 3)


def pattern_pairs(paired_bit=PAIRED_BIT):
    """Patterns of each tree cycle as (lower, higher), which differ only in bit paired_bit of p.

    The tree pairs on bit 0, the sign of B[1], so cycle k forms X[2k] and X[2k + 1]. Any other bit is kept for the
    tests, which show that pairing on bit 2 breaks the tie rule.
    """
    pairs = []
    for cycle in range(TREE_CYCLES):
        low_bits = cycle & ((1 << paired_bit) - 1)
        lower = (cycle >> paired_bit) << (paired_bit + 1) | low_bits
        pairs.append((lower, lower | 1 << paired_bit))
    return pairs


def pattern_pair(bit_sums, lower, paired_bit=PAIRED_BIT):
    """X[lower] and X[higher] of one cycle: the shared sum with the paired bit sum added and subtracted."""
    shared_i, shared_q = bit_sums[0]
    for bit in range(BITS - 1):
        if bit != paired_bit:
            sign = PATTERN_SIGNS[lower][bit]
            shared_i += sign * bit_sums[bit + 1][0]
            shared_q += sign * bit_sums[bit + 1][1]
    paired_i, paired_q = bit_sums[paired_bit + 1]
    return (shared_i + paired_i, shared_q + paired_q), (shared_i - paired_i, shared_q - paired_q)


def best_pattern(bit_sums, paired_bit=PAIRED_BIT):
    """Return (best magnitude, lowest pattern reaching it), forming two patterns a cycle in ascending order.

    The running best starts at magnitude 0 and pattern 0, and a pattern replaces it only when strictly larger.
    """
    best, best_sign, largest = 0, 0, 0
    for lower, higher in pattern_pairs(paired_bit):
        for pattern, (total_i, total_q) in zip((lower, higher), pattern_pair(bit_sums, lower, paired_bit)):
            largest = max(largest, abs(total_i), abs(total_q))
            value = magnitude(total_i, total_q)
            if value > best:
                best, best_sign = value, pattern
    check_width(largest, 19)
    check_width(best, 18, is_signed=False)
    return best, best_sign


@dataclass
class BinResult:
    bin_number: int
    best: list
    first: tuple = (0, 0, 0)
    second: tuple = (0, 0, 0)
    noise: int = 0

    def rank(self):
        """Rank (magnitude, hypothesis, sign) in ascending hypothesis order, strictly larger replaces."""
        self.first = self.second = (0, 0, 0)
        self.noise = 0
        for hypothesis, (value, sign) in enumerate(self.best):
            self.noise += value
            if value > self.first[0]:
                self.second = self.first
                self.first = (value, hypothesis, sign)
            elif value > self.second[0]:
                self.second = (value, hypothesis, sign)
        check_width(self.noise, 25, is_signed=False)

    def record_a(self):
        return (self.bin_number << 56 | self.first[1] << 50 | self.first[2] << 47
                | self.second[1] << 41 | self.second[2] << 38 | self.noise)

    def record_b(self):
        return self.first[0] << 32 | self.second[0]


def tree_bin(bin_number, bit_sums):
    """Rank a bin from the bit sums of its frequencies, given in the order h = 0, 1, ..., 63."""
    result = BinResult(bin_number, [best_pattern(sums) for sums in bit_sums])
    result.rank()
    return result


def search_bin(bin_number, words, config, lanes, mask_idle_lanes=True):
    """Run the passes of one bin over its 40 window words and rank the hypotheses."""
    rotated = rotations(words)
    bit_sums = {}
    for pass_number in range(passes(lanes)):
        for lane in range(lanes):
            hypothesis = lanes * pass_number + lane
            if hypothesis >= HYPOTHESES and mask_idle_lanes:
                continue
            bit_sums[hypothesis] = lane_bit_sums(rotated, config.step(hypothesis))
    return tree_bin(bin_number, [bit_sums[h] for h in sorted(bit_sums)])


# Results

@dataclass
class SearchResult:
    number: int
    window_start: int
    config: Config
    link_cycle: int
    bins: list

    @property
    def bin_count(self):
        return len(self.bins)

    def header(self, incomplete=False, overrun=False):
        return (HEADER_MARK << 56 | len(self.bins) << 48 | self.window_start << 41
                | int(incomplete) << 40 | int(overrun) << 39 | self.number & 0xFFFFFFFF)

    def words(self, incomplete=False, overrun=False):
        block = [self.header(incomplete, overrun)]
        for result in self.bins:
            block += [result.record_a(), result.record_b()]
        return block


def strobe_outcome(search, bin_number, offset, lanes=8, overrun=False):
    """Buffer words of a search that a strobe ends, and whether the search-overrun counter advances.

    The offset is in core cycles from the cycle in which the last active lane of the bin's last pass presents its
    result to the cycle in which the strobe reaches the sequencer. An offset of 0 or more keeps the bin, and for the
    last bin means that the search has finished. Offsets must lie within the bin's own span of the schedule.
    """
    if not 0 <= bin_number < search.bin_count:
        raise ValueError(f"bin {bin_number} is not searched, the search has {search.bin_count} bins")
    last = bin_number == search.bin_count - 1
    if offset <= -bin_cycles(lanes) or (offset >= bin_cycles(lanes) and not last):
        raise ValueError(f"offset {offset} reaches beyond bin {bin_number}")
    finished = bin_number + 1 if offset >= 0 else bin_number
    aborted = finished < search.bin_count
    kept = SearchResult(search.number, search.window_start, search.config, search.link_cycle,
                        search.bins[:finished])
    return kept.words(incomplete=aborted, overrun=overrun), aborted


def buffer_bytes(words):
    """Output port byte stream of a buffer, each word most significant byte first."""
    return [(word >> shift) & 0xFF for word in words for shift in range(56, -8, -8)]


# Link word

def link_word(strobe=0, frame=0, valid=0, data=0):
    return (strobe & 1) << 10 | (frame & 1) << 9 | (valid & 1) << 8 | (data & 0xFF)


def link_fields(word):
    return (word >> 10) & 1, (word >> 9) & 1, (word >> 8) & 1, word & 0xFF


def sum_beats(i, q):
    return [i & 0xFF, (q & 0xF) << 4 | (i >> 8) & 0xF, (q >> 4) & 0xFF]


# Chip

class Chip:
    """Link receiver, sample banks, commit, configuration and search, without cycle timing."""

    def __init__(self, lanes=8, mask_idle_lanes=True):
        if lanes not in (6, 7, 8):
            raise ValueError("lanes must be 6, 7 or 8")
        self.lanes = lanes
        self.mask_idle_lanes = mask_idle_lanes
        self.reset()

    def reset(self):
        self.pending = Config()
        self.active = Config()
        self.loads = []
        self.link_drops = 0
        self.search_number = 0
        self.searches = []
        self.cycle = 0
        self.clear()

    def clear(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.receiving = False
        self.sub_epoch = 0
        self.bin_counter = 0
        self.partial = None

    # Configuration ring

    def schedule_load(self, link_cycle, config):
        """Ring load starting at a link cycle, pending from LOAD_DELAY link cycles later."""
        self.loads.append((link_cycle, config))
        self.loads.sort(key=lambda load: load[0])

    def _update_pending(self, strobe):
        while self.loads and self.loads[0][0] + LOAD_DELAY <= self.cycle:
            self.pending = self.loads.pop(0)[1]
        if strobe:
            for start, _ in self.loads:
                if start < self.cycle:
                    raise ValueError(f"strobe at link cycle {self.cycle} falls inside the ring load "
                                     f"started at {start}")

    # Link receiver

    def _drop(self):
        self.link_drops = min(self.link_drops + 1, COUNTER_LIMIT)

    def link_cycle(self, strobe, frame, valid, data):
        """Handle one link cycle and return the search it started, if any."""
        self._update_pending(strobe)
        search = None
        if strobe:
            if self.partial is not None:
                self._drop()
                self.partial = None
            self.bin_counter = 0
            if self.receiving:
                self.active = self.pending
                search = self._close_sub_epoch()
            else:
                self.receiving = True
                self.active = self.pending
        if valid:
            self._beat(frame, data)
        self.cycle += 1
        return search

    def _beat(self, frame, data):
        if not self.receiving:
            self._drop()
            return
        if frame:
            if self.partial is not None:
                self._drop()
            self.partial = [data]
            return
        if self.partial is None:
            self._drop()
            return
        self.partial.append(data)
        if len(self.partial) == 3:
            self._accept(self.partial)
            self.partial = None

    def _accept(self, beats):
        i = signed(beats[0] | (beats[1] & 0xF) << 8, 12)
        q = signed(beats[1] >> 4 | beats[2] << 4, 12)
        bin_number = self.bin_counter
        if bin_number >= self.active.bins:
            self._drop()
            return
        self.bin_counter += 1
        self.banks[bank_of(bin_number, self.sub_epoch)][staging_row(bin_number, self.sub_epoch)] = \
            sample_word(i, q, self.sub_epoch)

    # Commit and search

    def commit(self, sub_epoch):
        for bin_number in range(MAX_BINS):
            bank = self.banks[bank_of(bin_number, sub_epoch)]
            staged = bank[staging_row(bin_number, sub_epoch)]
            valid, tag, _, _ = sample_fields(staged)
            bank[ring_row(bin_number, sub_epoch)] = staged if valid and tag == sub_epoch else 0
            bank[staging_row(bin_number, sub_epoch)] = 0

    def _close_sub_epoch(self):
        committed = self.sub_epoch
        self.commit(committed)
        self.sub_epoch = (committed + 1) % COUNT_MODULO
        window_start = (committed - (WINDOW - 1)) % COUNT_MODULO
        if not self.active.searches(window_start):
            return None
        result = self.search(window_start, self.active)
        self.searches.append(result)
        return result

    def window_words(self, bin_number, window_start):
        words = []
        for index in range(WINDOW):
            sub_epoch = window_sub_epoch(window_start, index)
            word = self.banks[bank_of(bin_number, sub_epoch)][ring_row(bin_number, sub_epoch)]
            valid, _, i, q = sample_fields(word)
            words.append((i, q) if valid else (0, 0))
        return words

    def search(self, window_start, config):
        bins = [search_bin(b, self.window_words(b, window_start), config, self.lanes, self.mask_idle_lanes)
                for b in range(config.bins)]
        result = SearchResult(self.search_number, window_start, config, self.cycle, bins)
        self.search_number += 1
        return result


def run_case(link_words, ring_loads, lanes=8):
    """Replay a link stream with its ring loads from a fresh reset and return the chip."""
    chip = Chip(lanes)
    for link_cycle, config in ring_loads:
        chip.schedule_load(link_cycle, config)
    for word in link_words:
        chip.link_cycle(*link_fields(word))
    return chip
