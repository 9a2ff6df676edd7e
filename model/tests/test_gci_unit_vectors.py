"""Sign tree and strobe bench vector tests"""

from pathlib import Path

import gci_strobe_vectors as strobe_vectors
import gci_tree_vectors as tree_vectors
from gci_model import HYPOTHESES, signed, tree_bin
from gci_vectors import compare

TESTS_FOLDER = Path(__file__).resolve().parents[2] / "tests"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_tree_vectors_on_disk_are_current():
    assert compare(TESTS_FOLDER / "tree", tree_vectors.generated_files()) == []


def test_strobe_vectors_on_disk_are_current():
    assert compare(TESTS_FOLDER / "strobe", strobe_vectors.generated_files()) == []


def decode_event(word):
    sums = [(signed(word >> (80 + 20 * k), 17), signed(word >> (20 * k), 17)) for k in range(4)]
    return {"cycle": word >> 200, "kind": word >> 196 & 0xF, "lane": word >> 192 & 0xF,
            "active": word >> 188 & 1, "hypothesis": word >> 180 & 0x3F, "bin": word >> 172 & 0xFF, "sums": sums}


def test_tree_records_follow_from_the_events_alone():
    # Rank every bin whose 64 active results arrive before a stop or flush, and drop one that a flush overtakes
    for lanes in tree_vectors.LANE_COUNTS:
        folder = TESTS_FOLDER / "tree" / f"lanes{lanes}"
        events = [decode_event(word) for word in read_hex(folder / "events.hex")]
        expected = read_hex(folder / "expect.hex")
        assert read_hex(folder / "info.hex") == [lanes, len(events), len(expected), events[-1]["cycle"]]

        found, collected, ended = [], {}, False
        for event in events:
            if event["kind"] in (tree_vectors.IDLE, tree_vectors.END):
                collected, ended = {}, False
            elif event["kind"] == tree_vectors.STOP:
                ended = True
            elif event["kind"] == tree_vectors.FLUSH:
                ended = True
                if found and found[-1][0] >= event["cycle"] - 1:
                    found.pop()
            elif event["active"] and not ended:
                sums = collected.setdefault(event["bin"], {})
                sums[event["hypothesis"]] = event["sums"]
                if len(sums) == HYPOTHESES:
                    result = tree_bin(event["bin"], [sums[h] for h in range(HYPOTHESES)])
                    found.append((event["cycle"], result.record_a(), result.record_b()))
        assert [(word >> 160, word >> 64 & (1 << 64) - 1, word & (1 << 64) - 1) for word in expected] == found


def test_strobe_outcome_rows_follow_the_rule():
    rows = read_hex(TESTS_FOLDER / "strobe" / "outcome.hex")
    assert len(rows) == 2 * len(strobe_vectors.OFFSETS)
    for row in rows:
        bin_number, offset = row >> 24, signed(row >> 16, 8)
        bins, incomplete, counted = row >> 8 & 0xFF, row >> 4 & 0xF, row & 0xF
        finished = bin_number + 1 if offset >= 0 else bin_number
        assert (bins, incomplete, counted) == (finished, int(finished < 3), int(finished < 3))
