import filecmp
import os
import subprocess
import sys

from model.zel import contour, stream

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "bench", "cases_link_reset")
LINK_WORDS = 256


def read_words(name, case):
    with open(os.path.join(CASES, case, name)) as source:
        return [int(line, 16) for line in source.read().split()]


def test_committed_cases_match_their_generator():
    os.makedirs(BUILD, exist_ok=True)
    result = subprocess.run([sys.executable, os.path.join(CASES, "generate_link_reset.py"), "--out", BUILD],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr
    for name, files in [("link_bist", ["program.hex", "rows.hex", "expect.hex", "frames.hex", "link_words.hex"]),
                        ("reset_minimum", ["program.hex", "rows.hex", "expect.hex", "frames.hex"])]:
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, name), os.path.join(BUILD, name), files,
                                                   shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ from the generator"


def test_link_table_holds_the_fill_under_the_written_lists():
    table = read_words("link_words.hex", "link_bist")
    assert len(table) == 4 * LINK_WORDS
    fill, after = table[:2 * LINK_WORDS], table[2 * LINK_WORDS:]
    for bank in range(2):
        changed = [address for address in range(LINK_WORDS)
                   if after[bank * LINK_WORDS + address] != fill[bank * LINK_WORDS + address]]
        # the contour writer writes from address 0 up and never address 255
        assert changed == list(range(len(changed))) and 128 < len(changed) < LINK_WORDS
        pairs = [after[bank * LINK_WORDS + address] >> 22 for address in changed]
        assert all(0 < pair <= 1022 for pair in pairs)


def test_link_memories_swap_at_every_centre_row():
    # The first frame presents centre rows 3 to 6, row 5 without candidates, so the second frame starts
    # again in LINK0. Row 6 overwrites only the first of row 4's two words.
    first = {3: [(10, 0, 0, 0, 0)], 4: [(12, 0, 0, 400, 0), (30, 0, 0, 0, 0)],
             6: [(20, 0, 0, 0, 0), (21, 0, 0, 0, 0)]}
    frames = [{'rows': {y: [contour.candidate(value) for value in row] for y, row in first.items()}, 'last_y': 6},
              {'rows': {3: [contour.candidate((40, 0, 0, 0, 0))]}, 'last_y': 3}]
    original = stream.frames
    stream.frames = lambda words, lanes=2, release=None: frames
    try:
        link0, link1 = stream.link_memories([])
        held = stream.link_memories([], memories=({7: 1}, {}))
    finally:
        stream.frames = original
    assert link0 == {0: 20 << 22 | 1 << 21}
    assert link1 == {0: 10 << 22 | 1 << 21 | 1 << 10, 1: 15 << 22 | 1 << 21}
    assert held[0] == {0: 20 << 22 | 1 << 21, 7: 1}
