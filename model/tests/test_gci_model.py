"""Reference model tests"""

import math
import random

import pytest

import gci_model as model
from gci_model import (BANKS, COUNT_MODULO, MAX_BINS, PHASE_MODULO, RING_ROWS, WINDOW, BinResult, Chip, Config,
                       SearchResult, bank_of, buffer_bytes, lane_schedule, passes, ring_row, sample_fields,
                       search_bin, staging_row, strobe_outcome, sum_beats, tree_bin)

F_STEP = 419430
F_BASE = (-32 * F_STEP) % PHASE_MODULO


def send_sum(chip, i, q):
    for n, data in enumerate(sum_beats(i, q)):
        chip.link_cycle(0, int(n == 0), 1, data)


def strobe(chip):
    return chip.link_cycle(1, 0, 0, 0)


def idle(chip, count):
    for _ in range(count):
        chip.link_cycle(0, 0, 0, 0)


def tone_words(step, amplitude=1000, signs=(1, 1, 1, 1), start=0):
    """Window words of an exact tone at a phase step, with one sign per bit."""
    words = []
    for j in range(WINDOW):
        angle = 2 * math.pi * (start + j) * step / PHASE_MODULO
        level = amplitude * signs[j // 10]
        words.append((round(level * math.cos(angle)), round(level * math.sin(angle))))
    return words


def random_words(rng, amplitude=2047):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(WINDOW)]


# Tables and formats

def test_sine_table_matches_specification():
    assert model.COSINE[:9] == (127, 125, 117, 106, 90, 71, 49, 25, 0)
    assert model.SINE[:9] == (0, 25, 49, 71, 90, 106, 117, 125, 127)
    for k in range(1, 16):
        assert model.COSINE[16 - k] == -model.COSINE[k]
        assert model.SINE[16 - k] == model.SINE[k]
    for k in range(1, 32):
        assert model.COSINE[32 - k] == model.COSINE[k]
        assert model.SINE[32 - k] == -model.SINE[k]


def test_config_word_round_trip():
    config = Config(bin_count=200, f_base=0xABCDEF, f_step=0x123456, search_enable=1, phase_restrict=1,
                    bit_phase=9)
    word = config.word()
    assert word == 200 | 0xABCDEF << 8 | 0x123456 << 32 | 1 << 56 | 1 << 57 | 9 << 58
    assert Config.from_word(word) == config
    assert config.bins == MAX_BINS


def test_header_and_records_packing():
    result = BinResult(5, [])
    result.first, result.second, result.noise = (0x3FFFF, 63, 7), (0x12345, 1, 2), 0x1FFFFFF
    search = SearchResult(0x1234_5678, 119, Config(), 0, [result])
    assert search.header() == 0xC5 << 56 | 1 << 48 | 119 << 41 | 0x1234_5678
    assert search.header(incomplete=True, overrun=True) == search.header() | 1 << 40 | 1 << 39
    assert result.record_a() == 5 << 56 | 63 << 50 | 7 << 47 | 1 << 41 | 2 << 38 | 0x1FFFFFF
    assert result.record_b() == 0x3FFFF << 32 | 0x12345
    stream = buffer_bytes(search.words())
    assert len(stream) == 8 * (1 + 2 * 1)
    assert stream[:8] == [0xC5, 0x01, 0xEE, 0x00, 0x12, 0x34, 0x56, 0x78]


def test_sum_beats_follow_link_format():
    assert sum_beats(0x9AB, 0x5CD) == [0xAB, 0xD9, 0x5C]
    assert sum_beats(-1, -2048) == [0xFF, 0x0F, 0x80]


# Memory map

def test_ring_map_holds_every_bin_and_window_position_once():
    addresses = {(bank_of(b, s), ring_row(b, s)) for b in range(MAX_BINS) for s in range(WINDOW)}
    assert len(addresses) == BANKS * RING_ROWS
    assert all(row < RING_ROWS for _, row in addresses)
    for b in range(MAX_BINS):
        for s in range(COUNT_MODULO):
            assert (bank_of(b, s), ring_row(b, s)) == (bank_of(b, s % WINDOW), ring_row(b, s % WINDOW))


def test_staging_rows_are_separate_and_unique():
    addresses = {(bank_of(b, s), staging_row(b, s)) for b in range(MAX_BINS) for s in range(2)}
    assert len(addresses) == 2 * MAX_BINS
    assert all(960 <= row <= 1007 for _, row in addresses)


def test_window_words_of_every_start_and_bin_in_distinct_banks():
    for window_start in range(COUNT_MODULO):
        for b in range(MAX_BINS):
            banks = [bank_of(b, (window_start + j) % COUNT_MODULO) for j in range(WINDOW)]
            assert banks == [(banks[0] + j) % BANKS for j in range(WINDOW)]


@pytest.mark.parametrize("lanes", [6, 7, 8])
def test_lane_schedule_is_conflict_free(lanes):
    # Bank selection depends on (W0 + b) mod 8 only, so nine bins from any start cover every bin change
    for window_start in (0, 5, 83):
        cycles = lane_schedule(window_start, 9, lanes)
        taken = {}
        for reads in cycles:
            banks = [read[4] for read in reads]
            assert len(banks) == len(set(banks))
            for lane, b, pass_number, index, bank, row in reads:
                sub_epoch = (window_start + index) % COUNT_MODULO
                assert (bank, row) == (bank_of(b, sub_epoch), ring_row(b, sub_epoch))
                taken.setdefault((lane, b, pass_number), []).append(index)
        assert len(taken) == 9 * lanes * passes(lanes)
        assert all(indexes == list(range(WINDOW)) for indexes in taken.values())


# Commit

def test_commit_moves_staging_to_ring_and_invalidates_staging():
    chip = Chip()
    chip.pending = Config(bin_count=4)
    strobe(chip)
    for b in range(4):
        send_sum(chip, 100 + b, -200 - b)
    for b in range(4):
        assert sample_fields(chip.banks[bank_of(b, 0)][staging_row(b, 0)]) == (1, 0, 100 + b, -200 - b)
    strobe(chip)
    for b in range(MAX_BINS):
        bank = chip.banks[bank_of(b, 0)]
        assert bank[staging_row(b, 0)] == 0
        expected = (1, 0, 100 + b, -200 - b) if b < 4 else (0, 0, 0, 0)
        assert sample_fields(bank[ring_row(b, 0)]) == expected


def test_silent_bin_never_returns():
    def run(chip):
        chip.pending = Config(bin_count=2)
        for epoch in range(140):
            strobe(chip)
            send_sum(chip, 500, 500)
            if epoch < 10:
                send_sum(chip, 700, -700)
        strobe(chip)
        return chip.window_words(1, (139 - 39) % COUNT_MODULO)

    assert run(Chip()) == [(0, 0)] * WINDOW

    # Show that the test sees old sums when the commit leaves staging valid
    class LeakyChip(Chip):
        def commit(self, sub_epoch):
            for b in range(MAX_BINS):
                bank = self.banks[bank_of(b, sub_epoch)]
                staged = bank[staging_row(b, sub_epoch)]
                valid, tag, _, _ = sample_fields(staged)
                bank[ring_row(b, sub_epoch)] = staged if valid and tag == sub_epoch else 0

    assert run(LeakyChip()) != [(0, 0)] * WINDOW


def test_count_wrap_keeps_window():
    chip = Chip()
    chip.pending = Config(bin_count=3)
    sent = {}
    strobe(chip)
    for epoch in range(260):
        for b in range(3):
            sent[(epoch, b)] = ((epoch * 7 + b) % 4000 - 2000, (epoch * 13 + 5 * b) % 4000 - 2000)
            send_sum(chip, *sent[(epoch, b)])
        strobe(chip)
        assert chip.sub_epoch == (epoch + 1) % COUNT_MODULO
        if epoch >= WINDOW - 1:
            window_start = (epoch - (WINDOW - 1)) % COUNT_MODULO
            for b in range(3):
                expected = [sent[(epoch - (WINDOW - 1) + j, b)] for j in range(WINDOW)]
                assert chip.window_words(b, window_start) == expected


# Lane arithmetic and sign tree

@pytest.mark.parametrize("hypothesis", [24, 29, 33, 39])
def test_tone_peaks_at_its_hypothesis(hypothesis):
    config = Config(bin_count=1, f_base=F_BASE, f_step=F_STEP)
    for start in (0, 3, 17):
        result = search_bin(0, tone_words(config.step(hypothesis), start=start), config, 8)
        assert result.first[1:] == (hypothesis, 0)
        assert result.first[0] > 1.4 * result.second[0]


def test_hypotheses_forty_steps_apart_alias():
    # 40 steps of 12.5 Hz make one cycle per 2 ms sub-epoch, so h and h + 40 see the same tone
    config = Config(bin_count=1, f_base=F_BASE, f_step=F_STEP)
    result = search_bin(0, tone_words(config.step(10)), config, 8)
    assert {result.first[1], result.second[1]} == {10, 50}
    assert abs(result.first[0] - result.second[0]) < result.first[0] // 100


@pytest.mark.parametrize("pattern", range(8))
def test_sign_pattern_undoes_navigation_bits(pattern):
    config = Config(bin_count=1, f_base=F_BASE, f_step=F_STEP)
    signs = [1] + [-1 if pattern >> (n - 1) & 1 else 1 for n in range(1, 4)]
    flipped = [-s for s in signs]
    for bit_signs in (signs, flipped):
        result = search_bin(0, tone_words(config.step(30), signs=bit_signs), config, 8)
        assert result.first[1:] == (30, pattern)


def test_lane_rounding_and_magnitude():
    sums = model.lane_bit_sums(model.rotations([(1000, 0)] + [(0, 0)] * 39), step=0)
    assert sums[0] == ((1000 * 127 + 64) >> 7, 0)
    sums = model.lane_bit_sums(model.rotations([(-1, 0)] + [(0, 0)] * 39), step=0)
    assert sums[0] == ((-127 + 64) >> 7, 0)
    assert model.magnitude(-100, 37) == 100 + (37 >> 2) + (37 >> 3)
    assert model.magnitude(5, -9) == 9 + 1 + 0


def test_lane_phase_table_index():
    # Quarter-cycle step: words rotated by 0, -90, -180 and -270 degrees
    sums = model.lane_bit_sums(model.rotations([(0, 1000)] * 4 + [(0, 0)] * 36), step=PHASE_MODULO // 4)
    xs = [(1000 * s + 64) >> 7 for s in (0, 127, 0, -127)]
    ys = [(1000 * c + 64) >> 7 for c in (127, 0, -127, 0)]
    assert sums[0] == (sum(xs), sum(ys))


def test_top_two_rules():
    result = BinResult(0, [(0, 0)] * 64)
    result.rank()
    assert (result.first, result.second, result.noise) == ((0, 0, 0), (0, 0, 0), 0)

    best = [(0, 0)] * 64
    best[0] = (50, 3)
    result = BinResult(0, best)
    result.rank()
    assert (result.first, result.second) == ((50, 0, 3), (0, 0, 0))

    best = [(10, 0)] * 64
    best[7], best[9], best[20] = (90, 1), (90, 2), (90, 4)
    result = BinResult(0, best)
    result.rank()
    assert (result.first, result.second) == ((90, 7, 1), (90, 9, 2))
    assert result.noise == 61 * 10 + 3 * 90

    best[30] = (91, 5)
    result = BinResult(0, best)
    result.rank()
    assert (result.first, result.second) == ((91, 30, 5), (90, 7, 1))


def test_lowest_pattern_wins_a_tie():
    # One bit sum only: every pattern gives the same magnitude
    best = model.best_pattern([[300, -200], [0, 0], [0, 0], [0, 0]])
    assert best == (model.magnitude(300, -200), 0)


def enumerated_best(bit_sums):
    """Best magnitude and lowest pattern reaching it, over all eight patterns at once."""
    values = []
    for signs in model.PATTERN_SIGNS:
        total_i = bit_sums[0][0] + sum(sign * part[0] for sign, part in zip(signs, bit_sums[1:]))
        total_q = bit_sums[0][1] + sum(sign * part[1] for sign, part in zip(signs, bit_sums[1:]))
        values.append(model.magnitude(total_i, total_q))
    return max(values), values.index(max(values))


def test_tree_forms_patterns_in_ascending_pairs():
    assert model.pattern_pairs() == [(0, 1), (2, 3), (4, 5), (6, 7)]
    assert model.pattern_pairs(2) == [(0, 4), (1, 5), (2, 6), (3, 7)]
    sums = [(5, -7), (11, 13), (-17, 19), (23, -29)]
    for lower, _ in model.pattern_pairs():
        shared = [sums[0][n] + model.PATTERN_SIGNS[lower][1] * sums[2][n] + model.PATTERN_SIGNS[lower][2] * sums[3][n]
                  for n in range(2)]
        assert model.pattern_pair(sums, lower) == ((shared[0] + sums[1][0], shared[1] + sums[1][1]),
                                                   (shared[0] - sums[1][0], shared[1] - sums[1][1]))


# Pairing on bit 2 passes the patterns on as 0, 4, 1, 5, ..., gives pattern 4 and must fail
@pytest.mark.parametrize("paired_bit", [0, pytest.param(2, id="bad_order", marks=pytest.mark.xfail(
    strict=True, raises=AssertionError, reason="patterns 1 and 4 tie and 4 arrives first"))])
def test_tied_patterns_across_cycles(paired_bit):
    sums = [(3, 3), (3, -3), (3, 3), (-3, 3)]
    assert enumerated_best(sums) == (12, 1)
    assert model.best_pattern(sums, paired_bit) == (12, 1)


def test_pair_schedule_equals_enumeration():
    rng = random.Random(11)
    ordered_differs = 0
    for trial in range(4000):
        # Small values give many ties, full-scale values the widest sums
        limit = (3, 40, 32767)[trial % 3]
        sums = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(4)]
        assert model.best_pattern(sums) == enumerated_best(sums), sums
        ordered_differs += model.best_pattern(sums, 2) != enumerated_best(sums)
    assert ordered_differs > 0


def test_ties_between_frequencies():
    one = [(300, 40), (0, 0), (0, 0), (0, 0)]
    two = [(200, 40), (-100, 0), (0, 0), (0, 0)]
    assert (model.best_pattern(one), model.best_pattern(two)) == ((315, 0), (315, 1))

    # Equal peaks in one pass, across passes, and equal to the second place
    sums = [[(1, 0), (0, 0), (0, 0), (0, 0)]] * 64
    sums[3], sums[4], sums[11], sums[40] = one, two, one, two
    result = tree_bin(7, sums)
    assert (result.first, result.second) == ((315, 3, 0), (315, 4, 1))
    assert result.noise == 4 * 315 + 60

    # A larger peak later moves the first place down, and a tie with it does not displace the second
    sums[50] = [(400, 0), (0, 0), (0, 0), (0, 0)]
    sums[60] = [(400, 0), (0, 0), (0, 0), (0, 0)]
    result = tree_bin(7, sums)
    assert (result.first, result.second) == ((400, 50, 0), (400, 60, 0))
    sums[60] = [(0, 0), (0, 0), (0, 0), (0, 0)]
    result = tree_bin(7, sums)
    assert (result.first, result.second) == ((400, 50, 0), (315, 3, 0))

    # Zero magnitudes never enter the places
    result = tree_bin(0, [[(0, 0)] * 4] * 64)
    assert (result.first, result.second, result.noise) == ((0, 0, 0), (0, 0, 0), 0)
    assert (result.record_a(), result.record_b()) == (0, 0)


# Lane counts

def test_lane_counts_give_the_same_records():
    assert [passes(lanes) for lanes in (6, 7, 8)] == [11, 10, 8]
    assert [model.bin_cycles(lanes) for lanes in (6, 7, 8)] == [441, 401, 321]
    rng = random.Random(4)
    config = Config(bin_count=4, f_base=rng.randrange(PHASE_MODULO), f_step=rng.randrange(PHASE_MODULO))
    for b in range(4):
        words = random_words(rng, 1200)
        results = [search_bin(b, words, config, lanes) for lanes in (6, 7, 8)]
        assert all(r.best == results[2].best and r.record_a() == results[2].record_a()
                   and r.record_b() == results[2].record_b() for r in results)
        assert len(results[0].best) == 64


@pytest.mark.parametrize("lanes", [6, 7])
def test_idle_lanes_never_count(lanes):
    config = Config(bin_count=1, f_base=F_BASE, f_step=F_STEP)
    words = tone_words(config.step(64))
    masked = search_bin(0, words, config, lanes)
    unmasked = search_bin(0, words, config, lanes, mask_idle_lanes=False)
    assert masked.record_a() == search_bin(0, words, config, 8).record_a()
    assert (unmasked.first, unmasked.noise) != (masked.first, masked.noise)


# Strobe near the end of a bin

def three_bin_search():
    rng = random.Random(8)
    config = Config(bin_count=3, f_base=F_BASE, f_step=F_STEP, search_enable=1)
    bins = [search_bin(b, random_words(rng), config, 8) for b in range(3)]
    return SearchResult(17, 25, config, 0, bins)


def test_strobe_rule_keeps_a_bin_from_offset_zero():
    search = three_bin_search()
    complete = search.words()
    for offset in range(-3, 41):
        words, counted = strobe_outcome(search, 1, offset)
        finished = 2 if offset >= 0 else 1
        assert words[0] == search.header(incomplete=True) & ~(0xFF << 48) | finished << 48
        assert words[1:] == complete[1:1 + 2 * finished]
        assert counted

        words, counted = strobe_outcome(search, 2, offset)
        if offset >= 0:
            assert (words, counted) == (complete, False)
        else:
            assert words[0] >> 40 & 1 and words[0] >> 48 & 0xFF == 2
            assert words[1:] == complete[1:5]
            assert counted


def test_strobe_rule_limits():
    search = three_bin_search()
    words, counted = strobe_outcome(search, 0, -1)
    assert words == [search.header(incomplete=True) & ~(0xFF << 48)] and counted
    assert strobe_outcome(search, 2, 5000) == (search.words(), False)
    assert strobe_outcome(search, 1, 0, overrun=True)[0][0] >> 39 & 1
    for bin_number, offset, lanes in ((1, -321, 8), (1, 321, 8), (0, 441, 6), (3, 0, 8)):
        with pytest.raises(ValueError):
            strobe_outcome(search, bin_number, offset, lanes)
    assert strobe_outcome(search, 1, 400, lanes=6)[0][0] >> 48 & 0xFF == 2


# Link receiver

def test_nothing_accepted_before_first_strobe():
    chip = Chip()
    chip.pending = Config(bin_count=2)
    send_sum(chip, 1, 2)
    chip.link_cycle(0, 0, 1, 0x55)
    assert chip.link_drops == 4
    assert not any(any(bank) for bank in chip.banks)
    strobe(chip)
    send_sum(chip, 1, 2)
    assert sample_fields(chip.banks[bank_of(0, 0)][staging_row(0, 0)]) == (1, 0, 1, 2)
    assert chip.link_drops == 4


def test_framing_errors_are_dropped_and_counted():
    chip = Chip()
    chip.pending = Config(bin_count=3)
    strobe(chip)
    beats = sum_beats(-5, 6)

    # Sum cut by a framed beat
    chip.link_cycle(0, 1, 1, beats[0])
    chip.link_cycle(0, 0, 1, beats[1])
    send_sum(chip, 11, 12)
    assert chip.link_drops == 1

    # Frame ignored without valid, unframed beat with no sum
    chip.link_cycle(0, 1, 0, 0xFF)
    chip.link_cycle(0, 0, 1, 0x12)
    assert chip.link_drops == 2

    # Gaps and idle frames inside a sum
    chip.link_cycle(0, 1, 1, beats[0])
    chip.link_cycle(0, 1, 0, 0x77)
    chip.link_cycle(0, 0, 1, beats[1])
    chip.link_cycle(0, 0, 0, 0)
    chip.link_cycle(0, 0, 1, beats[2])
    assert sample_fields(chip.banks[bank_of(1, 0)][staging_row(1, 0)]) == (1, 0, -5, 6)

    # Strobe with an unframed beat cuts the partial sum and drops the beat
    chip.link_cycle(0, 1, 1, beats[0])
    chip.link_cycle(1, 0, 1, beats[1])
    assert chip.link_drops == 4
    assert chip.sub_epoch == 1
    assert chip.banks[bank_of(2, 0)][ring_row(2, 0)] == 0

    # Framed beat with a strobe belongs to the new sub-epoch
    chip.link_cycle(1, 1, 1, beats[0])
    chip.link_cycle(0, 0, 1, beats[1])
    chip.link_cycle(0, 0, 1, beats[2])
    assert sample_fields(chip.banks[bank_of(0, 2)][staging_row(0, 2)]) == (1, 2, -5, 6)


def test_bin_counter_stops_at_bin_count():
    chip = Chip()
    chip.pending = Config(bin_count=2)
    strobe(chip)
    for value in range(5):
        send_sum(chip, value, value)
    assert chip.bin_counter == 2
    assert chip.link_drops == 3
    strobe(chip)
    assert [chip.window_words(b, (0 - 39) % COUNT_MODULO)[39] for b in range(3)] == [(0, 0), (1, 1), (0, 0)]


def test_bin_count_above_192_acts_as_192():
    chip = Chip()
    chip.pending = Config(bin_count=255)
    strobe(chip)
    for value in range(MAX_BINS + 1):
        send_sum(chip, value % 2000, 0)
    assert chip.link_drops == 1
    assert sample_fields(chip.banks[bank_of(191, 0)][staging_row(191, 0)]) == (1, 0, 191, 0)


def test_link_drops_saturate():
    chip = Chip()
    for _ in range(300):
        chip.link_cycle(0, 0, 1, 0)
    assert chip.link_drops == 255


# Configuration timing

def test_ring_load_waits_for_the_next_strobe():
    chip = Chip()
    chip.schedule_load(0, Config(bin_count=1))
    idle(chip, 400)
    strobe(chip)
    assert chip.active.bins == 1
    chip.schedule_load(chip.cycle, Config(bin_count=3))
    idle(chip, 400)
    for value in range(3):
        send_sum(chip, value, 0)
    assert chip.active.bins == 1 and chip.pending.bins == 3
    assert chip.link_drops == 2
    strobe(chip)
    assert chip.active.bins == 3


def test_strobe_inside_a_ring_load_is_refused():
    chip = Chip()
    chip.schedule_load(0, Config(bin_count=1))
    idle(chip, 399)
    with pytest.raises(ValueError):
        strobe(chip)


def test_later_of_two_loads_wins():
    chip = Chip()
    chip.schedule_load(0, Config(bin_count=1))
    chip.schedule_load(400, Config(bin_count=2))
    idle(chip, 800)
    strobe(chip)
    assert chip.active.bins == 2


# Search trigger and numbering

def run_strobes(chip, count):
    return [strobe(chip) for _ in range(count)]


def test_search_trigger():
    chip = Chip()
    chip.pending = Config(bin_count=1)
    assert run_strobes(chip, 3) == [None] * 3
    chip.pending = Config(bin_count=0, search_enable=1)
    assert run_strobes(chip, 3) == [None] * 3
    chip.pending = Config(bin_count=1, search_enable=1, phase_restrict=1, bit_phase=4)
    found = [s.window_start for s in run_strobes(chip, 30) if s]
    assert found and all(start % 10 == 4 for start in found)
    assert len(found) == 3
    chip.pending = Config(bin_count=1, search_enable=1, phase_restrict=1, bit_phase=12)
    assert run_strobes(chip, 20) == [None] * 20


def test_first_strobe_commits_nothing_and_window_start():
    chip = Chip()
    chip.pending = Config(bin_count=1, search_enable=1)
    assert strobe(chip) is None
    search = strobe(chip)
    assert search.window_start == (0 - 39) % COUNT_MODULO
    assert search.bins[0].record_a() == 0 and search.bins[0].record_b() == 0


def test_search_numbers_count_from_reset():
    chip = Chip()
    chip.pending = Config(bin_count=1, search_enable=1)
    numbers = [s.number for s in run_strobes(chip, 4) if s]
    chip.clear()
    numbers += [s.number for s in run_strobes(chip, 3) if s]
    assert numbers == [0, 1, 2, 3, 4]
    chip.reset()
    chip.pending = Config(bin_count=1, search_enable=1)
    assert [s.number for s in run_strobes(chip, 3) if s] == [0, 1]
