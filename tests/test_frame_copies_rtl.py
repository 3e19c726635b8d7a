"""Per-frame register copies when a packet cuts a frame a few pairs into its row 6.

A frame that has taken pair 3 of its row 6 has slots, and the front presents its frame start only with
its first run, up to 40 cycles after that pair's port word. A register packet that cuts the row there,
and the next frame's start word right behind it, must not change the values that the cut frame's
candidates are judged with: the step-height floor at the contour writer, and the threshold and the
region in the gradient. The cases run the top-level bench at the specification's clk_pix period, with
two lanes and with one, and compare every word with the model's.
"""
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

BUILD = ROOT / "build" / "frame_copies"
ONE_LANE = ROOT / "tests" / "unit" / "frame_markers" / "one_lane.sv"
RELEASE = "1.3"

_spec = importlib.util.spec_from_file_location("bench_cases", ROOT / "tests" / "cases" / "generate.py")
cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cases)

# Cycles from the port word of pair 3 of the cut frame's row 6 to the next frame-start word: the packet's
# header and its one payload word take the first two cycles after the pair.
SPACINGS = range(3, 41)

# A register and the values of the cut frame and of the next one: (name, address, first, second).
FLOOR_UP = ("step_min", front.STEP_MIN, 0, 1000)
FLOOR_DOWN = ("step_min", front.STEP_MIN, 1000, 0)
THRESHOLD_UP = ("threshold", 0, 100, 0xFFFF)
THRESHOLD_DOWN = ("threshold", 0, 0xFFFF, 100)
REGION_UP = ("x0", 1, 0, 1000)
REGION_DOWN = ("x0", 1, 1000, 0)

# The record of the cut frame's one candidate, at column 3 of centre row 3: x 112/32, y 96/32, angle 0,
# step 250, no link.
CUT_RECORD = 0x003800180000FAFF


def stripe_image():
    """Rows of 1,500 with 2,500 in columns 4 to 15, 28 to 39 and so on up to 199, and 2,000 from 200 on."""
    columns = np.arange(front.WIDTH)
    row = np.full(front.WIDTH, 1500)
    row[(columns < 200) & ((columns - 4) % 24 < 12) & (columns >= 4)] = 2500
    row[columns >= 200] = 2000
    return row


class CopyCase(cases.Case):
    """Pairs of frames: the first cut by a one-register packet after pair 3 of its row 6, the second
    starting `spacing` cycles after that pair."""

    def expected(self):
        frames = stream.run_frames(self.words, self.lanes, RELEASE)
        assert len(frames) == len(self.frame_starts(0, len(self.words)))
        for number, frame in enumerate(frames):
            if not frame['ended']:
                raise ValueError(f"{self.name}: frame {number} never ends; end the stream with a packet")
        return [(cases.CHECK_EXACT, frame) for frame in frames]

    def settings(self, name, value):
        values = [100, 0, front.WIDTH - 1, 0, front.HEIGHT - 1, 0]
        values[["threshold", "x0", "x1", "y0", "y1", "step_min"].index(name)] = value
        self.stream_words(front.register_packet(0, values))

    def pair(self, change, spacing):
        name, address, first, second = change
        row = self.base(stripe_image())
        self.settings(name, first)
        self.blank(40)
        for y in range(6):
            self.row(row, 0, y == 0)
        self.partial_row(row, 0, 4)
        self.stream_words(front.register_packet(address, [second]))
        self.blank(spacing - 3)
        for y in range(8):
            self.row(row, 0, y == 0)


def copy_case(lanes, changes, spacings=SPACINGS):
    case = CopyCase(f"copies_{lanes}_{'_'.join(f'{c[0]}{c[2]}' for c in changes)}", lanes)
    case.grid([(0, 0)] * front.GRID_NODES)
    case.blank(40)
    for change in changes:
        for spacing in spacings:
            case.pair(change, spacing)
    # A packet ends the last frame.
    case.settings("threshold", 100)
    case.blank(64)
    return case


# BENCH

def pixel_period():
    clocks = json.loads((ROOT / "design.json").read_text())["clocks"]
    periods = [clock["period_ns"] for clock in clocks if clock["port"] == "clk_pix"]
    assert len(periods) == 1, "design.json names no single clk_pix period"
    return periods[0]


def check_bench(case):
    """Runs the top-level testbench on the case; every frame must be checked word for word."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    folder = BUILD / "cases"
    frames = case.write(str(folder))
    period = pixel_period()
    tops = ["--top", "zel_tb"] + (["--top", "one_lane"] if case.lanes == 1 else [])
    extra = [ONE_LANE] if case.lanes == 1 else []
    command = [ROOT / "tools" / "sim", *files, ROOT / "tb" / "zel_tb.sv", *extra, *tops,
               f"+test={case.name}", f"+cases={folder}", f"+period_ns={period}"]
    result = subprocess.run(list(map(str, command)), cwd=ROOT, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    (BUILD / f"bench_{case.name}.log").write_text(output)
    assert f"clk_pix {period:.3f} ns" in output, output[-3000:]
    assert result.returncode == 0 and "BENCH PASS" in output, output[-3000:]
    assert f"in {len(frames)} of {len(frames)} frames" in output, output[-3000:]
    return [frame for _, frame in frames]


def decoded(frame):
    return [contour.decode_word(word) for word in frame['words']]


# TESTS

@pytest.fixture(scope="module", autouse=True)
def build_folder():
    BUILD.mkdir(parents=True, exist_ok=True)


@pytest.mark.parametrize("lanes", [2, 1])
def test_model_gives_each_frame_its_own_values(lanes):
    """The model's words for the case: the cut frame keeps its candidate under its own floor, threshold
    and region, and loses it under its own; the next frame has the other values."""
    for change in (FLOOR_UP, FLOOR_DOWN, THRESHOLD_UP, THRESHOLD_DOWN, REGION_UP, REGION_DOWN):
        frames = [frame for _, frame in copy_case(lanes, [change], [3]).expected()]
        assert len(frames) == 2
        cut, following = frames
        cut_words = decoded(cut)
        end = cut_words[-1]
        assert end["kind"] == "frame" and end["y"] == 3 and end["short"]
        keeps_cut = change in (FLOOR_UP, THRESHOLD_UP, REGION_UP)
        if keeps_cut:
            assert cut['words'][0] == CUT_RECORD
            assert [word["kind"] for word in cut_words] == ["record", "row", "frame"]
            assert cut_words[1]["y"] == 3 and end["delivered"] == 1
            assert [word["kind"] for word in decoded(following)] == ["frame"]
            assert decoded(following)[-1]["y"] == 4 and decoded(following)[-1]["delivered"] == 0
        else:
            assert [word["kind"] for word in cut_words] == ["frame"] and end["delivered"] == 0
            assert decoded(following)[-1]["y"] == 4 and decoded(following)[-1]["delivered"] > 0


# The bench reads at most 256 frames, so each case holds one register's two directions.
@pytest.mark.parametrize("lanes", [2, 1])
@pytest.mark.parametrize("changes", [(FLOOR_UP, FLOOR_DOWN), (THRESHOLD_UP, THRESHOLD_DOWN), (REGION_UP, REGION_DOWN)],
                         ids=["step_min", "threshold", "region"])
def test_values_of_a_frame_cut_in_row_6(lanes, changes):
    frames = check_bench(copy_case(lanes, changes))
    assert len(frames) == 2 * len(changes) * len(SPACINGS)
