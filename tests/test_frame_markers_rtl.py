import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.zel import contour, front, stream  # noqa: E402

BUILD = ROOT / "build" / "frame_markers"
UNIT = ROOT / "tests" / "unit" / "frame_markers"
RELEASE = "1.3"
OVERFLOW = "contour event queue overflow"

_spec = importlib.util.spec_from_file_location("bench_cases", ROOT / "tests" / "cases" / "generate.py")
cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cases)


# CASES

class MarkerCase(cases.Case):
    """A bench case whose frames without slots have no words, as the front drops them."""

    def expected(self):
        if self.restarts:
            raise ValueError(f"{self.name}: a marker case has no reset")
        shown = stream.presented(self.words, RELEASE)
        taken = [first for first, slot in zip(self.frame_starts(0, len(self.words)), shown) if slot]
        frames = stream.run_frames(self.words, self.lanes, RELEASE)
        assert len(frames) == len(taken)
        for number, frame in enumerate(frames):
            if not frame['ended']:
                raise ValueError(f"{self.name}: frame {number} never ends; end the stream with a packet")
        return [(cases.CHECK_EXACT, frame) for frame in frames]

    def blank(self, cycles):
        if cycles:
            super().blank(cycles)

    def setup(self):
        rng = np.random.default_rng(41)
        self.registers(0)
        self.grid(cases.smooth_grid(rng, 1.0))
        self.blank(100)

    def image(self, image, last_blanking=cases.BLANKING):
        for y, pixels in enumerate(image):
            self.row(self.base(pixels), 0, y == 0, cases.BLANKING if y < len(image) - 1 else last_blanking)

    def end(self):
        self.registers(0)
        self.blank(64)


def capped_tail_image():
    """Nine rows whose centre row 5 holds 255 candidates in its last 128 slots (two lanes)."""
    image = np.full((9, front.WIDTH), 2000)
    image[:6, 1790:] = 800
    image[6:, 1790:] = 2900
    return image


def dense_image():
    """Nine rows of vertical edges every six pixels, so every centre row is capped at 255."""
    columns = np.arange(front.WIDTH)
    return np.tile(np.where((columns // 6) % 2 == 0, 1000, 3000), (9, 1))


# Restarts behind a capped row: idle cycles before the frame start, words of the frame, idle cycles after
RESTARTS = [(0, 10, 10), (20, 4, 5), (7, 33, 64), (1, 17, 30)]


def restart_case(lanes, with_restarts=True):
    """Frames whose last row is capped at its end, each restarted twice: by a frame start in the cycle
    after its last pair (or a few cycles later) whose frame a gap cuts at once, and by the next frame."""
    case = MarkerCase(f"restart_{lanes}" if with_restarts else f"restart_{lanes}_clean", lanes)
    case.setup()
    tail = capped_tail_image()
    for delay, words, gap in RESTARTS:
        case.image(tail, last_blanking=0)
        case.blank(delay)
        if with_restarts:
            case.partial_row(case.base(tail[0]), 0, words, frame_start=True)
        case.blank(gap)
    for _ in range(4):
        case.image(dense_image(), last_blanking=300)
    case.end()
    return case


# Cycles from the port word of pair 3 of a frame's row 6 to its frame start at the writer's offer stage
FRAME_START_DELAY = 40


def start_case():
    """Two frames with slots, the first with row gaps of 192 cycles and a frame start three cycles after its
    last pair, the second with row gaps of 400 and 193 cycles."""
    case = MarkerCase("start_delay", 2)
    case.setup()
    image = dense_image()
    case.image(image[:8], last_blanking=0)
    case.blank(3)
    for y in range(8):
        case.row(case.base(image[y]), 0, y == 0, 400 if y == 2 else 193)
    case.end()
    return case


# Frame-start words in a row, and the cycles from one to the next
SPACINGS = [1, 2, 3, 4]
ONE_WORD_FRAMES = 16


def one_word_case(lanes, with_frames=True):
    """Runs of one-word frames, each run followed by a frame with slots."""
    case = MarkerCase(f"one_word_{lanes}" if with_frames else f"one_word_{lanes}_clean", lanes)
    case.setup()
    for spacing in SPACINGS:
        for _ in range(ONE_WORD_FRAMES if with_frames else 0):
            case.stream_words([(1, 1, 1, 0x7D07D0)])
            case.blank(spacing - 1)
        case.blank(200)
        case.image(dense_image(), last_blanking=300)
    case.end()
    return case


# Ways to end a frame in mid-row: a gap, a row start, a frame start or a packet header
CUTS = ["gap", "row", "frame", "header", "none"]


def random_case(lanes, seed):
    """Frames of six to nine rows, half of them capped at the end of their last row, with row gaps of at
    least the specification's 192 cycles, cut in mid-row at random by each kind of marker or by a gap,
    with runs of one-word frames at random spacings between them."""
    rng = np.random.default_rng(seed)
    case = MarkerCase(f"random_{lanes}_{seed}", lanes)
    case.setup()
    images = [capped_tail_image(), dense_image()]
    for _ in range(12):
        image = images[int(rng.integers(2))]
        rows = int(rng.integers(6, 10))
        for y in range(rows):
            case.row(case.base(image[y]), 0, y == 0, int(rng.choice([192, 193, 250, 400])))
        cut = CUTS[int(rng.integers(len(CUTS)))]
        if cut != "none" and rows < 9:
            case.partial_row(case.base(image[rows]), 0, int(rng.integers(1, 40)))
        if cut == "gap":
            case.blank(int(rng.integers(1, 30)))
        elif cut == "row":
            case.stream_words([(1, 0, 1, 0x7D07D0)])
            case.blank(int(rng.integers(1, 30)))
        elif cut == "header":
            case.registers(0)
        for _ in range(int(rng.choice([0, 0, 3, 16]))):
            case.stream_words([(1, 1, 1, 0x7D07D0)])
            case.blank(int(rng.integers(0, 6)))
    case.end()
    return case


# BENCH

def pixel_period():
    clocks = json.loads((ROOT / "design.json").read_text())["clocks"]
    periods = [clock["period_ns"] for clock in clocks if clock["port"] == "clk_pix"]
    assert len(periods) == 1, "design.json names no single clk_pix period"
    return periods[0]


def run_bench(case, probe=None):
    """Runs the top-level testbench on the case, with the start probe when a trace file is given; returns
    the return code, the output and the frames."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    folder = BUILD / "cases"
    frames = case.write(str(folder))
    period = pixel_period()
    tops = ["--top", "zel_tb"] + (["--top", "one_lane"] if case.lanes == 1 else [])
    extra = [UNIT / "one_lane.sv"] if case.lanes == 1 else []
    if probe is not None:
        tops += ["--top", "start_probe"]
        extra += [UNIT / "start_probe.sv", f"+probe={probe}"]
    command = [ROOT / "tools" / "sim", *files, ROOT / "tb" / "zel_tb.sv", *extra, *tops,
               f"+test={case.name}", f"+cases={folder}", f"+period_ns={period}"]
    result = subprocess.run(list(map(str, command)), cwd=ROOT, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    (BUILD / f"bench_{case.name}.log").write_text(output)
    assert f"clk_pix {period:.3f} ns" in output, output[-3000:]
    return result.returncode, output, [frame for _, frame in frames]


def check_bench(case, probe=None):
    code, output, frames = run_bench(case, probe)
    assert OVERFLOW not in output, output[-3000:]
    assert code == 0 and "BENCH PASS" in output, output[-3000:]
    assert f"in {len(frames)} of {len(frames)} frames" in output, output[-3000:]
    return frames


def markers(frame):
    fields = [contour.decode_word(word) for word in frame['words'] if word >> 63]
    return [(field["kind"], field["y"], field.get("delivered")) for field in fields]


# TESTS

@pytest.fixture(scope="module", autouse=True)
def build_folder():
    BUILD.mkdir(parents=True, exist_ok=True)


def test_dropped_frames_leave_the_others_unchanged():
    """The model gives every frame with slots the words that it has without the frames that present none."""
    for lanes in (2, 1):
        for build in (restart_case, one_word_case):
            full = [frame['words'] for _, frame in build(lanes).expected()]
            clean = [frame['words'] for _, frame in build(lanes, False).expected()]
            assert full == clean


def test_restart_case_holds_its_features():
    frames = [frame for _, frame in restart_case(2).expected()]
    assert len(frames) == len(RESTARTS) + 4
    for frame in frames[:len(RESTARTS)]:
        rows = [(kind, y, delivered) for kind, y, delivered in markers(frame) if kind == "row"]
        assert rows == [("row", 3, 1), ("row", 4, 1), ("row", 5, 255)]
        end = contour.decode_word(frame['words'][-1])
        assert end["kind"] == "frame" and end["short"] and end["delivered"] == 257
    for frame in frames[len(RESTARTS):]:
        rows = [contour.decode_word(word) for word in frame['words'] if word >> 62 == 2]
        assert [row["y"] for row in rows] == [3, 4, 5] and all(row["numbered"] == 255 for row in rows)
        assert contour.decode_word(frame['words'][-1])["delivered"] == 765


@pytest.mark.parametrize("lanes", [2, 1])
def test_frame_restarted_twice_behind_a_capped_row(lanes):
    frames = check_bench(restart_case(lanes))
    assert len(frames) == len(RESTARTS) + 4


@pytest.mark.parametrize("lanes", [2, 1])
def test_run_of_one_word_frames(lanes):
    frames = check_bench(one_word_case(lanes))
    assert len(frames) == len(SPACINGS)


def test_frame_start_reaches_the_writer_after_row_6():
    """A frame start reaches the writer's offer stage a fixed delay after pair 3 of the frame's row 6, so at
    least 6,147 + FRAME_START_DELAY cycles after its frame-start word, whatever the blanking."""
    probe = BUILD / "start_probe.txt"
    if probe.exists():
        probe.unlink()
    frames = check_bench(start_case(), probe)
    events = {"P": [], "R": [], "S": []}
    for line in probe.read_text().splitlines():
        kind, cycle, *rest = line.split()
        events[kind].append(int(cycle))
    assert len(frames) == 2 and len(events["P"]) == 2 and len(events["S"]) == 2
    for start, writer in zip(events["P"], events["S"]):
        rows = [cycle for cycle in events["R"] if cycle > start]
        assert writer == rows[5] + 3 + FRAME_START_DELAY
        assert writer - start >= 6 * front.PAIRS + 3 + FRAME_START_DELAY


@pytest.mark.parametrize("lanes", [2, 1])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_malformed_frames(lanes, seed):
    frames = check_bench(random_case(lanes, seed))
    assert frames
