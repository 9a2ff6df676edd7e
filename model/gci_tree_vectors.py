#!/usr/bin/env python3
"""GCI sign tree vector generator"""

import argparse
import random
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gci_model import BITS, HYPOTHESES, WINDOW, bin_cycles, passes, tree_bin
from gci_vectors import compare

LANE_COUNTS = (8, 7, 6)
LANE_SUM_LIMIT = 28800
FULL_SCALE = (-(1 << 16), (1 << 16) - 1)
RECORD_DEADLINE = 40
SCENARIO_GAP = 100
MAX_EVENTS = 8192
MAX_RECORDS = 256

RESULT, STOP, FLUSH, IDLE, END = range(5)


@dataclass
class Scenario:
    name: str
    intent: str
    bins: list
    first_bin: int = 0
    stop: tuple = None
    flush: tuple = None
    records: list = field(default_factory=list)


# Bit sums of one bin

def random_sums(rng, limit=LANE_SUM_LIMIT):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(BITS)]


def random_bin(rng, limit=LANE_SUM_LIMIT):
    return [random_sums(rng, limit) for _ in range(HYPOTHESES)]


def quiet_bin(rng, limit=3):
    return random_bin(rng, limit)


def zero_bin():
    return [[(0, 0)] * BITS for _ in range(HYPOTHESES)]


def scaled(sums, factor):
    return [(i * factor, q * factor) for i, q in sums]


TIED_SUMS = [(3, 3), (3, -3), (3, 3), (-3, 3)]


def tie_bins(rng):
    """Patterns 1 and 4 tied at the maximum, alone, above noise and in every frequency, and tied frequencies."""
    alone = zero_bin()
    alone[0] = list(TIED_SUMS)

    above = quiet_bin(rng)
    above[37] = scaled(TIED_SUMS, 1000)

    everywhere = [list(TIED_SUMS) for _ in range(HYPOTHESES)]

    # Equal peaks in one pass, in the next pass and later, with a larger one after them
    peaks = quiet_bin(rng, 2)
    first = [(3000, 400), (0, 0), (0, 0), (0, 0)]
    second = [(2000, 400), (-1000, 0), (0, 0), (0, 0)]
    for hypothesis, sums in ((3, first), (4, second), (11, first), (40, second)):
        peaks[hypothesis] = list(sums)
    peaks[50] = [(1500, 0), (1500, 0), (1500, 0), (-1500, 0)]
    peaks[63] = [(1500, 0), (1500, 0), (1500, 0), (-1500, 0)]

    return [alone, above, everywhere, peaks, quiet_bin(rng, 1)]


def extreme_bins(rng):
    """Full-scale 17-bit bit sums whose magnitudes still fit 18 bits."""
    largest = [[(FULL_SCALE[1], 0)] * BITS for _ in range(HYPOTHESES)]
    mixed = []
    while len(mixed) < HYPOTHESES:
        sums = [(rng.choice(FULL_SCALE + (0,)), rng.choice(FULL_SCALE + (0,))) for _ in range(BITS)]
        try:
            tree_bin(0, [sums])
        except OverflowError:
            continue
        mixed.append(sums)
    negative = zero_bin()
    for hypothesis in range(0, HYPOTHESES, 5):
        negative[hypothesis] = [(FULL_SCALE[0], FULL_SCALE[0])] + [(0, 0)] * (BITS - 1)
    return [largest, mixed, negative]


# Lane timing

def lane_cycle(start, lanes, bin_index, pass_number, lane):
    return start + bin_index * bin_cycles(lanes) + WINDOW * pass_number + lane


def last_active_lane(lanes):
    return (HYPOTHESES - 1) - lanes * (passes(lanes) - 1)


def bin_end(start, lanes, bin_index):
    """Cycle in which the last active lane of the bin's last pass presents its result."""
    return lane_cycle(start, lanes, bin_index, passes(lanes) - 1, last_active_lane(lanes))


def event_word(cycle, kind, lane=0, active=0, hypothesis=0, bin_number=0, sums=None):
    word = cycle << 200 | kind << 196 | lane << 192 | active << 188 | hypothesis << 180 | bin_number << 172
    for k, (value_i, value_q) in enumerate(sums or [(0, 0)] * BITS):
        word |= (value_i & 0x1FFFF) << (80 + 20 * k) | (value_q & 0x1FFFF) << (20 * k)
    return word


def expect_word(earliest, deadline, record_a, record_b):
    return earliest << 160 | deadline << 128 | record_a << 64 | record_b


def scenario_events(scenario, start, lanes, rng):
    """Lane results, stop or flush of one scenario, and its expected records as (cycle, word) pairs."""
    stop_cycle = flush_cycle = None
    if scenario.stop:
        stop_cycle = bin_end(start, lanes, scenario.stop[0]) + scenario.stop[1]
    if scenario.flush:
        flush_cycle = bin_end(start, lanes, scenario.flush[0]) + scenario.flush[1]
    cut = min(c for c in (stop_cycle, flush_cycle, 1 << 30) if c is not None)

    events = [(start - 1, event_word(start - 1, IDLE))]
    for bin_index, bit_sums in enumerate(scenario.bins):
        bin_number = scenario.first_bin + bin_index
        for pass_number in range(passes(lanes)):
            for lane in range(lanes):
                # Lanes go on presenting results for a few cycles after a stop or flush, which the tree must ignore
                hypothesis = lanes * pass_number + lane
                cycle = lane_cycle(start, lanes, bin_index, pass_number, lane)
                if cycle > cut + lanes:
                    continue
                if hypothesis < HYPOTHESES:
                    sums, active = bit_sums[hypothesis], 1
                else:
                    sums, active = random_sums(rng), 0
                events.append((cycle, event_word(cycle, RESULT, lane, active, hypothesis % HYPOTHESES,
                                                 bin_number, sums)))
    if stop_cycle is not None:
        events.append((stop_cycle, event_word(stop_cycle, STOP)))
    if flush_cycle is not None:
        events.append((flush_cycle, event_word(flush_cycle, FLUSH)))

    # A bin counts when its last active lane presents its result no later than the stop, and its record is due
    # before a flush. A flush in the cycle after a bin ends discards the bin, because no tree ranks that fast.
    records = []
    ends = []
    for bin_index, bit_sums in enumerate(scenario.bins):
        end = bin_end(start, lanes, bin_index)
        deadline = lane_cycle(start, lanes, bin_index, passes(lanes) - 1, 0) + RECORD_DEADLINE
        ends.append(end)
        if stop_cycle is not None and end > stop_cycle:
            continue
        if flush_cycle is not None and flush_cycle <= deadline:
            if flush_cycle > end + 1:
                raise ValueError(f"{scenario.name}: the flush falls while the record of bin {bin_index} is due")
            continue
        result = tree_bin(scenario.first_bin + bin_index, bit_sums)
        records.append(expect_word(end, deadline, result.record_a(), result.record_b()))
    last = min(max(ends), cut) + RECORD_DEADLINE
    return sorted(events), records, last


# Scenarios

def scenarios():
    rng = random.Random(2024)
    listed = [
        Scenario("random", "six bins of random bit sums back to back", [random_bin(rng) for _ in range(6)]),
        Scenario("ties", "patterns 1 and 4 tied (alone, above noise, in every frequency), tied frequencies, "
                 "bit sums of -1 to 1", tie_bins(rng)),
        Scenario("zero", "two bins whose bit sums are all zero", [zero_bin(), zero_bin()]),
        Scenario("extreme", "full-scale 17-bit bit sums in bins 189 to 191", extreme_bins(rng), first_bin=189),
    ]
    stops = (("stop_mid_pass", 1, -200, "in a middle pass of bin 1"),
             ("stop_minus_3", 1, -3, "three cycles before bin 1 ends"),
             ("stop_minus_1", 1, -1, "one cycle before bin 1 ends"),
             ("stop_at_end", 1, 0, "in the cycle in which bin 1 ends"),
             ("stop_plus_1", 1, 1, "one cycle after bin 1 ends"),
             ("stop_plus_20", 1, 20, "20 cycles after bin 1 ends"),
             ("stop_first_bin", 0, -1, "one cycle before bin 0 ends"),
             ("stop_after_last", 2, 3, "3 cycles after the last bin ends"))
    for name, bin_index, offset, where in stops:
        listed.append(Scenario(name, f"stop {where}", [random_bin(rng) for _ in range(3)], stop=(bin_index, offset)))
    listed.append(Scenario("flush_after_end", "flush one cycle after bin 1 ends", [random_bin(rng) for _ in range(3)],
                           flush=(1, 1)))
    listed.append(Scenario("flush_mid_pass", "flush in a middle pass of bin 0", [random_bin(rng) for _ in range(2)],
                           flush=(0, -150)))
    listed.append(Scenario("after", "two bins of random bit sums after the flush", [random_bin(rng) for _ in range(2)]))
    return listed


def build(lanes):
    rng = random.Random(lanes)
    events, records, rows = [], [], []
    start = SCENARIO_GAP
    for scenario in scenarios():
        scenario_list, expected, last = scenario_events(scenario, start, lanes, rng)
        events += scenario_list
        records += expected
        rows.append((scenario, len(expected), start))
        start = last + SCENARIO_GAP
    events.append((start, event_word(start, END)))
    if len(events) > MAX_EVENTS or len(records) > MAX_RECORDS:
        raise ValueError(f"{len(events)} events and {len(records)} records do not fit the bench's arrays")
    return [word for _, word in events], records, rows, start


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def readme(tables):
    rows = []
    for scenario, counts in tables:
        rows.append(f"   * - ``{scenario.name}``\n     - {scenario.intent}\n     - {len(scenario.bins)}\n"
                    f"     - {' / '.join(str(count) for count in counts)}")
    rows = "\n".join(rows)
    return f"""Sign tree vectors
=================

Every file here is generated by the sign tree vector generator and must not
be edited by hand. Regenerate them from the repository root with
``python3 model/gci_tree_vectors.py --out tests/tree``, and compare them with
fresh output with ``python3 model/gci_tree_vectors.py --check tests/tree``.
The expected records come from the reference model's sign tree, and the file
formats are given in *Verification plan*, section *Sign tree bench*.

Each folder ``lanesN`` holds the same scenarios timed for ``N`` lanes, one
after the other with {SCENARIO_GAP} idle cycles between them. The bit sums are the
same at every lane count, so the records are too. The idle lanes of a last
pass present random bit sums with their active flag low. Bit sums above
{LANE_SUM_LIMIT} in size never come from a lane, and the extreme scenario keeps
every magnitude within its 18 bits.

.. list-table::
   :header-rows: 1

   * - scenario
     - intent
     - bins
     - records at 8 / 7 / 6 lanes
{rows}
"""


def generated_files():
    files = {}
    counts = {}
    for lanes in LANE_COUNTS:
        events, records, rows, end = build(lanes)
        folder = f"lanes{lanes}"
        files[f"{folder}/events.hex"] = hex_lines(events, 56)
        files[f"{folder}/expect.hex"] = hex_lines(records, 48)
        files[f"{folder}/info.hex"] = hex_lines([lanes, len(events), len(records), end], 8)
        for scenario, count, _ in rows:
            counts.setdefault(scenario.name, (scenario, []))[1].append(count)
    files["README.rst"] = readme(counts.values())
    return files


def main():
    parser = argparse.ArgumentParser(description="Write or check the sign tree vectors.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="folder to write the vectors into")
    action.add_argument("--check", help="folder to compare with fresh output")
    arguments = parser.parse_args()

    started = time.time()
    files = generated_files()
    if arguments.check:
        differences = compare(arguments.check, files)
        for difference in differences:
            print(f"DIFFERENCE {difference}")
        print(f"{'FAIL' if differences else 'PASS'}: {len(files)} files checked in {time.time() - started:.1f} s")
        return 1 if differences else 0

    for relative, text in files.items():
        path = Path(arguments.out) / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"wrote {len(files)} files to {arguments.out} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
