import random
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tag"
BENCH = ROOT / "tests" / "unit" / "tag" / "tb_tag_delay.sv"
SOURCES = ["zel_pkg.sv", "zel_clock_gate.sv", "zel_delay.sv", "zel_tag_delay.sv"]
LAST_SLOT = 1022
GAPS = [0, 1, 2, 3, 7, 8, 9, 23, 24, 25, 31, 32, 33, 60, 194]


def tag(slot=0, k=0, y=0, row_first=0, row_last=0, frame_start=0, frame_end=0, frame_short=0):
    return (slot << 26) | (k << 16) | (y << 5) | (row_first << 4) | (row_last << 3) | (frame_start << 2) | (frame_end << 1) | frame_short


class Stream:
    """Cycles of the front's tag output and the reset pin, by the rules of the tag sequencer."""

    def __init__(self):
        self.cycles = []
        self.resets_in_runs = 0
        self.back_to_back = 0
        self.short_ends = 0

    def idle(self, count):
        self.cycles += [(1, 0)] * count

    def marker(self, **flags):
        self.cycles.append((1, tag(**flags)))

    def run(self, y, length=LAST_SLOT):
        for k in range(1, length + 1):
            self.cycles.append((1, tag(slot=1, k=k, y=y, row_first=k == 1, row_last=k == LAST_SLOT)))

    def reset(self, count):
        self.cycles += [(0, 0)] * count

    def write(self, path):
        path.write_text("".join(f"{(rst_n << 27) | value:07x}\n" for rst_n, value in self.cycles))


def random_stream(seed, frames):
    rng = random.Random(seed)
    stream = Stream()
    stream.reset(3)
    stream.idle(5)
    for _ in range(frames):
        stream.marker(frame_start=1)
        stream.idle(rng.choice(GAPS))
        y = rng.randrange(3, 1400)
        for row in range(rng.randrange(1, 6)):
            roll = rng.random()
            if roll < 0.15:
                # Reset in mid-run, the run's tags and the markers in the lines are lost.
                stream.run(y + row, length=rng.choice([1, 2, 8, 9, 24, 25, 31, 32, 33, rng.randrange(34, LAST_SLOT)]))
                stream.reset(rng.choice([1, 2, 5, 40]))
                stream.resets_in_runs += 1
                stream.idle(rng.choice(GAPS))
                stream.marker(frame_start=1)
                continue
            stream.run(y + row)
            gap = rng.choice(GAPS)
            if gap == 0:
                stream.back_to_back += 1
            stream.idle(gap)
        if rng.random() < 0.1:
            # Reset while the end marker is still in the lines
            stream.marker(frame_end=1)
            stream.idle(rng.randrange(0, 33))
            stream.reset(rng.choice([1, 3]))
            stream.idle(rng.choice(GAPS))
            continue
        short = rng.random() < 0.5
        stream.short_ends += short
        stream.marker(frame_end=1, frame_short=int(short))
        stream.idle(rng.choice(GAPS))
    stream.idle(40)
    return stream


def run_bench(stream, name, test_enable=0):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    stimulus = directory / "stimulus.hex"
    stream.write(stimulus)
    sources = [str(ROOT / "rtl" / source) for source in SOURCES] + [str(BENCH)]
    command = [str(ROOT / "tools" / "sim"), *sources, "--top", "tb_tag_delay", "-G", f"TEST_ENABLE={test_enable}",
               f"+stimulus={stimulus}", f"+cycles={len(stream.cycles)}"]
    result = subprocess.run(command, cwd=directory, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    return result.returncode, log


def checked(log):
    line = next(line for line in log.splitlines() if line.startswith("checked"))
    words = line.split()
    return int(words[1]), int(words[3]), int(words[5])


@pytest.mark.parametrize("test_enable", [0, 1])
def test_both_taps_match_plain_delay_lines(test_enable):
    stream = random_stream(5, 40)
    code, log = run_bench(stream, f"random_test{test_enable}", test_enable)
    cycles, slots, markers = checked(log)
    assert code == 0, log[-3000:]
    assert "PASS" in log.splitlines(), log[-3000:]
    assert cycles == len(stream.cycles)
    assert slots > 50 * LAST_SLOT
    assert markers > 40


def test_stream_holds_the_hard_cases():
    stream = random_stream(5, 40)
    assert stream.resets_in_runs >= 5
    assert stream.back_to_back >= 2
    assert stream.short_ends >= 5


def test_run_cut_before_its_tap_slot_is_lost():
    # A run cut by the next one before its slot 24 breaks the rule that every run completes, and
    # the taps never start it.
    stream = Stream()
    stream.reset(3)
    stream.marker(frame_start=1)
    stream.run(10, length=20)
    stream.run(11)
    stream.idle(40)
    code, log = run_bench(stream, "restart")
    assert code == 0, log[-3000:]
    assert "FAIL" in " ".join(log.splitlines()[-3:])
