import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from zel import front  # noqa: E402

BUILD = ROOT / "build" / "front"
RTL = ["zel_pkg.sv", "zel_clock_gate.sv", "zel_delay.sv", "zel_sram_1p1024.sv",
       "zel_input.sv", "zel_line_store.sv", "zel_window.sv", "zel_gradient.sv", "zel_front.sv"]
BENCH = ROOT / "tests" / "unit" / "front" / "tb_front.sv"
WINDOW_SAMPLE = 37


# STIMULUS

def edge_rows(rng, count, noise=40):
    """Rows with steps near both image borders, slanted steps and a noise band."""
    slants = [(rng.randrange(200, 1800), rng.choice([-3, -1, 1, 2, 5]), rng.randrange(300, 2500)) for _ in range(4)]
    rows = []
    for y in range(count):
        row = []
        for x in range(2048):
            value = 900
            if x >= 4:
                value += 700
            if x >= 2045:
                value -= 1100
            for start, slope, height in slants:
                if x > start + slope * y:
                    value += height // 4
            if 900 <= x < 1100:
                value += rng.randrange(-600, 600)
            value += rng.randrange(-noise, noise + 1)
            row.append(min(4095, max(0, value)))
        rows.append(row)
    return rows


def frame_words(rows, blanking=192, cut=None):
    """Words of a frame; cut = (row, pair, word) replaces that pair with another word."""
    words = []
    for index, row in enumerate(rows):
        row_words = front.row_words(row, frame_start=index == 0)
        if cut is not None and cut[0] == index:
            row_words = row_words[:cut[1]] + [cut[2]]
            words += row_words
            return words
        words += row_words + front.idle_words(blanking)
    return words


def full_registers(threshold, x0=0, x1=2047, y0=0, y1=1535):
    return front.register_packet(0, [threshold, x0, x1, y0, y1])


def stream_after_reset(rng):
    words = front.idle_words(5)
    words += full_registers(600)
    words += front.grid_packet(823, [(-3, 7), (1000, -1000), (5, 5)])
    words += front.idle_words(10)

    # frame 1: ten rows, one with no blanking, ended by a packet
    rows = edge_rows(rng, 10)
    words += frame_words(rows[:4])
    for index, row in enumerate(rows[4:]):
        words += front.row_words(row) + front.idle_words(0 if index == 1 else 192)
    words += full_registers(300, 20, 2030, 2, 11)

    # frame 2: a valid gap in row 10 ends it; two orphan rows follow
    rows = edge_rows(rng, 12)
    words += frame_words(rows, cut=(10, 500, (0, 0, 0, 0)))
    for row in rows[:2]:
        words += front.idle_words(100) + front.row_words(row)
    words += front.idle_words(200) + full_registers(0)

    # frame 3: a row start in mid-row
    rows = edge_rows(rng, 9, noise=400)
    words += front.idle_words(50)
    words += frame_words(rows, cut=(8, 700, (1, 0, 1, 5)))
    words += front.idle_words(300) + full_registers(900, 0, 2047, 0, 1535)

    # frame 4: a frame start in mid-row begins frame 5, which a packet ends while frame 4's run finishes
    rows = edge_rows(rng, 8)
    words += frame_words(rows, cut=(7, 300, (1, 1, 1, 77)))
    words += front.row_words(rows[0])[1:100] + front.register_packet(0, [700])
    words += frame_words(edge_rows(rng, 8))
    words += front.idle_words(50)
    return words


def stream_mid_frame(rng):
    rows = edge_rows(rng, 8)
    words = []
    for row in rows[:3]:
        words += front.row_words(row) + front.idle_words(192)
    words += full_registers(500, 6, 2040, 0, 1535)
    for row in rows[3:5]:
        words += front.row_words(row) + front.idle_words(192)
    words += frame_words(rows)
    return words


def stream_ties(rng):
    """Pixels of three levels, so magnitudes and direction tests tie often."""
    rows = [[rng.randrange(3) for _ in range(2048)] for _ in range(9)]
    words = full_registers(2) + frame_words(rows, blanking=0)
    return words + front.idle_words(20)


STREAMS = {"after_reset": stream_after_reset, "mid_frame": stream_mid_frame, "ties": stream_ties}


# SIMULATION

def write_stimulus(path, words):
    with open(path, "w") as handle:
        for valid, frame_start, row_start, data in words:
            handle.write("%07x\n" % ((valid << 26) | (frame_start << 25) | (row_start << 24) | data))


def simulate(name, words, plusargs=()):
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus = BUILD / (name + ".hex")
    trace = BUILD / (name + ".log")
    write_stimulus(stimulus, words)
    if trace.exists():
        trace.unlink()
    command = [str(ROOT / "tools" / "sim")] + [str(ROOT / "rtl" / f) for f in RTL] + [
        str(BENCH), "--top", "tb_front",
        "+stimulus=" + str(stimulus), "+trace=" + str(trace), "+words=%d" % len(words)] + list(plusargs)
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = trace.read_text().splitlines()
    counts = [line.split()[1:] for line in lines if line.startswith("C ")]
    assert len(counts) == 1, "the bench wrote no count of line-store enable cycles"
    enable_cycles, enable_errors = map(int, counts[0])
    assert enable_errors == 0, "%d cycles where a macro row's enable differs from pair_valid" % enable_errors
    assert enable_cycles > 0, "pair_valid was never high, so the enables were not compared"
    slots = []
    grid = []
    for line in lines:
        fields = line.split()
        if fields[0] == "T":
            values = [int(v) for v in fields[1:13]]
            slots.append((values, fields[13]))
        elif fields[0] == "G":
            grid.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
    return slots, grid


def window_pixel(window_hex, row, column):
    text = window_hex[len(window_hex) - 3 * (row * 10 + column + 1):][:3]
    return None if "x" in text or "z" in text else int(text, 16)


def expected_slots(words):
    entries = []
    for entry in front.front_trace(words):
        values = [entry["cycle"], entry["slot"], entry["k"], entry["y"], entry["row_first"],
                  entry["row_last"], entry["frame_start"], entry["frame_end"], entry["frame_short"],
                  entry["cand_even"], entry["cand_odd"], entry["pick_odd"]]
        entries.append((values, entry))
    return entries


def expected_grid(words):
    parser = front.StreamParser()
    writes = []
    for cycle, word in enumerate(words):
        before = len(parser.grid_writes)
        parser.step(word)
        for address, data in parser.grid_writes[before:]:
            writes.append((cycle + 2, address, data))
    return writes


def compare(words, slots, grid, expected=None, grid_expected=None):
    if expected is None:
        expected = expected_slots(words)
    if grid_expected is None:
        grid_expected = expected_grid(words)
    got = [values for values, _ in slots]
    want = [values for values, _ in expected]
    for index, (g, w) in enumerate(zip(got, want)):
        assert g == w, "output %d differs: rtl %s model %s" % (index, g, w)
    assert len(got) == len(want), "rtl gave %d outputs, model %d" % (len(got), len(want))

    checked = 0
    for index, ((values, window_hex), (_, entry)) in enumerate(zip(slots, expected)):
        if not entry["slot"] or entry["suppressed"]:
            continue
        if not (entry["cand_even"] or entry["cand_odd"] or index % WINDOW_SAMPLE == 0):
            continue
        model = front.window10(entry["frame"], entry["k"], entry["y"])
        for r in range(7):
            for c in range(10):
                if model[r][c] is None:
                    continue
                assert window_pixel(window_hex, r, c) == model[r][c], \
                    "window of slot k=%d y=%d differs at row %d column %d" % (entry["k"], entry["y"], r, c)
        checked += 1

    assert grid == grid_expected
    return sum(v[9] + v[10] for v in want), checked


@pytest.mark.parametrize("name", sorted(STREAMS))
def test_front_matches_model(name):
    rng = random.Random(name)
    words = STREAMS[name](rng)
    slots, grid = simulate(name, words)
    candidates, windows = compare(words, slots, grid)
    assert candidates > 100
    assert windows > 100


def test_reset_in_mid_row_and_first_word_after_it():
    """A reset during a run; rows without a frame follow, then a packet and a frame."""
    rng = random.Random("reset")
    rows = edge_rows(rng, 10)
    prefix = full_registers(400) + frame_words(rows[:8]) + front.row_words(rows[8])[:500]
    reset_at = len(prefix)
    reset_cycles = 3
    resumed = front.row_words(rows[8])[500 + reset_cycles:] + front.idle_words(192)
    resumed += front.row_words(rows[9]) + front.idle_words(192)
    resumed += full_registers(300, 0, 2047, 0, 1535) + frame_words(rows[:8])
    # The word in the first cycle after the reset is a packet header.
    suffix = full_registers(350) + resumed
    words = prefix + front.idle_words(reset_cycles) + suffix

    # The model needs the row closed to use its pairs; the gap reaches no output before the reset.
    before = [e for e in expected_slots(prefix + front.idle_words(1)) if e[0][0] < reset_at]
    after = []
    for values, entry in expected_slots(suffix):
        shifted = [values[0] + reset_at + reset_cycles] + values[1:]
        entry = dict(entry, cycle=shifted[0])
        after.append((shifted, entry))
    grid_after = [(c + reset_at + reset_cycles, a, d) for c, a, d in expected_grid(suffix)]

    slots, grid = simulate("reset", words, ["+reset_at=%d" % reset_at, "+reset_cycles=%d" % reset_cycles])
    candidates, windows = compare(words, slots, grid, before + after, grid_after)
    assert before[-1][0][1] == 1 and before[-1][0][3] == 5
    assert [v[0] for v, _ in after if v[6]] and candidates > 100
