import random
import re
import subprocess
from pathlib import Path

import pytest

from model.zel.correction import NODES, X_LIMIT, correct, grid_word

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "correct"
BENCH = ROOT / "tests" / "unit" / "correct" / "tb_zel_correct.sv"
SOURCES = [
    "zel_pkg.sv",
    "zel_clock_gate.sv",
    "zel_sram_1p1024.sv",
    "zel_grid.sv",
    "zel_correction.sv",
    "zel_correct.sv",
]
LAST_SLOT = 1022
LAT_LANE = int(re.search(r"LAT_LANE\s*=\s*(\d+)", (ROOT / "rtl" / "zel_pkg.sv").read_text()).group(1))
LATENCY = 8              # cycles from in_valid to out_valid
OFFSET_LIMIT = 3584      # 3.5 pixels in Q4.10


def tag(slot=0, k=0, y=0, row_first=0, row_last=0, frame_start=0, frame_end=0, frame_short=0):
    return (slot << 26) | (k << 16) | (y << 5) | (row_first << 4) | (row_last << 3) | (frame_start << 2) | (frame_end << 1) | frame_short


def random_grid(rng):
    grid = []
    for index in range(NODES):
        column = index % 33
        row = index // 33
        spread = 8192 if rng.random() < 0.8 else 32767
        node = [rng.randint(-spread, spread), rng.randint(-spread, spread)]
        # Border nodes with large offsets, to saturate at every image edge
        if column in (0, 32) and rng.random() < 0.5:
            node[0] = -32000 if column == 0 else 32000
        if row in (0, 24) and rng.random() < 0.5:
            node[1] = -32000 if row == 0 else 32000
        grid.append((min(node[0], 32767), min(node[1], 32767)))
    return grid


def random_offset(rng, pixel):
    """A Q4.10 offset, often one that puts the position on or next to a cell border."""
    choice = rng.random()
    if choice < 0.25:
        border = ((pixel + 32) // 64) * 64
        offset = ((border - pixel) << 10) + rng.choice([-1, 0, 1])
        if abs(offset) <= OFFSET_LIMIT:
            return offset
    if choice < 0.35:
        return rng.choice([-OFFSET_LIMIT, OFFSET_LIMIT, -8192, 8191])
    if choice < 0.5:
        # Weights on multiples of 1/8 cell give rounding ties in both interpolation steps
        snapped = ((pixel + 4) // 8) * 8
        return (snapped - pixel) << 10
    return rng.randint(-OFFSET_LIMIT, OFFSET_LIMIT)


class Vectors:
    def __init__(self, lanes):
        self.lanes = lanes
        self.cycles = []
        self.records = [[] for _ in range(lanes)]

    def idle(self, count, tag_value=0):
        for index in range(count):
            self.cycle(tag_value=tag_value if index == 0 else 0)

    def cycle(self, write=None, tag_value=0, lanes=None):
        address, data = write if write else (0, 0)
        lanes = lanes or [(0, 0, 0, 0, 0, 0)] * self.lanes
        self.cycles.append((1 if write else 0, address, data, tag_value, lanes))

    def grid_packet(self, grid, rng, gaps):
        order = list(range(NODES))
        for address in order:
            self.cycle(write=(address, grid_word(*grid[address])))
            if gaps and rng.random() < 0.2:
                self.idle(rng.randint(1, 3))

    def row(self, y, density, rng, grid, other_grid=None, rewrites=None):
        for k in range(1, LAST_SLOT + 1):
            lanes = []
            picked_odd = rng.randrange(2)
            for lane in range(self.lanes):
                odd = lane if self.lanes == 2 else picked_odd
                x = 2 * k + odd
                valid = rng.random() < density
                dx = random_offset(rng, x)
                dy = random_offset(rng, y)
                angle = rng.randrange(4096)
                step = rng.randrange(1024)
                if valid:
                    expect = correct(x, y, dx, dy, grid)
                    other = correct(x, y, dx, dy, other_grid) if other_grid else expect
                    self.records[lane].append((expect, angle, step, other))
                lanes.append((int(valid), x, dx & 0x3FFF, dy & 0x3FFF, angle, step))
            write = next(rewrites) if rewrites else None
            self.cycle(write=write, tag_value=tag(1, k, y, int(k == 1), int(k == LAST_SLOT)), lanes=lanes)

    def write(self, directory, corrupt=False):
        directory.mkdir(parents=True, exist_ok=True)
        stimulus = directory / "stimulus.hex"
        expected = directory / "expected.txt"
        with stimulus.open("w") as handle:
            for write, address, data, tag_value, lanes in self.cycles:
                fields = [f"{write:x}", f"{address:x}", f"{data:x}", f"{tag_value:x}"]
                for lane in lanes:
                    fields += [f"{value:x}" for value in lane]
                handle.write(" ".join(fields) + "\n")
        with expected.open("w") as handle:
            for lane, records in enumerate(self.records):
                for index, ((x, y), angle, step, (other_x, other_y)) in enumerate(records):
                    if corrupt and lane == self.lanes - 1 and index == len(records) // 2:
                        x ^= 1
                        other_x ^= 1
                    handle.write(f"{lane} {x:x} {y:x} {angle:x} {step:x} {other_x:x} {other_y:x}\n")
        return stimulus, expected


def rewrite_bursts(grid, rng):
    # A grid node takes two payload words of a packet, so writes come at most every second cycle.
    address = 0
    while True:
        for _ in range(rng.randint(1, 40)):
            yield address, grid_word(*grid[address])
            yield None
            address = (address + 1) % NODES
        for _ in range(rng.randint(1, 20)):
            yield None


def build_vectors(lanes, seed, rows):
    rng = random.Random(seed)
    vectors = Vectors(lanes)
    first = random_grid(rng)
    second = random_grid(rng)

    # Grid packet before the frame
    vectors.idle(4)
    vectors.grid_packet(first, rng, gaps=True)
    vectors.idle(20)
    vectors.idle(30, tag(frame_start=1))

    # Rows, dense and sparse, with the shortest blanking the unit allows and longer ones
    for index, y in enumerate(rows):
        density = 0.95 if index % 2 == 0 else 0.05
        vectors.row(y, density, rng, first)
        vectors.idle(rng.choice([63, 100, 192]))

    # Grid words written again with their own values while a row runs, at the packet's full
    # rate, so that refill reads wait behind writes and the results stay those of the grid
    vectors.row(1000, 0.95, rng, first, rewrites=rewrite_bursts(first, rng))
    vectors.idle(100)

    # A last row still in flight when the next grid packet starts
    vectors.row(1532, 0.95, rng, first, other_grid=second)
    vectors.idle(1, tag(frame_end=1))
    vectors.grid_packet(second, rng, gaps=False)
    vectors.idle(100)

    # A row corrected with the new grid
    vectors.idle(10, tag(frame_start=1))
    vectors.row(3, 0.95, rng, second)
    vectors.idle(1, tag(frame_end=1))
    vectors.idle(20)
    return vectors


def run_bench(lanes, seed, rows, name, corrupt=False):
    vectors = build_vectors(lanes, seed, rows)
    directory = BUILD / name
    stimulus, expected = vectors.write(directory, corrupt=corrupt)
    sources = [str(ROOT / "rtl" / source) for source in SOURCES] + [str(BENCH)]
    command = [
        str(ROOT / "tools" / "sim"), *sources,
        "--top", "tb_zel_correct", "-G", f"LANES={lanes}", "-G", f"LATENCY={LATENCY}",
        f"+stimulus={stimulus}", f"+expected={expected}",
    ]
    result = subprocess.run(command, cwd=directory, capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    return result.returncode, log, vectors


def records_checked(log):
    return sum(int(line.split()[2]) for line in log.splitlines() if line.startswith("lane") and "records checked" in line)


@pytest.mark.parametrize("lanes", [2, 1])
def test_correct_rtl_matches_model(lanes):
    rows = [3, 4, 60, 66, 71, 72, 127, 700, 1471, 1480, 1500]
    code, log, vectors = run_bench(lanes, 11 + lanes, rows, f"lanes{lanes}")
    expected = sum(len(records) for records in vectors.records)
    assert code == 0, log[-3000:]
    assert "PASS" in log.splitlines()
    assert records_checked(log) == expected
    assert expected > 1000 * lanes


def test_correct_rtl_detects_wrong_expectation():
    code, log, _ = run_bench(2, 3, [700], "corrupt", corrupt=True)
    assert code != 0
    assert "FAIL: 1 mismatches" in log


def test_saturating_cases_are_in_the_vectors():
    vectors = build_vectors(2, 13, [3, 1500])
    values = [record[0] for records in vectors.records for record in records]
    assert any(x == 0 for x, _ in values)
    assert any(x == X_LIMIT for x, _ in values)
    assert any(y == 0 for _, y in values)


def test_latency_matches_package():
    package = (ROOT / "rtl" / "zel_pkg.sv").read_text()
    match = re.search(r"LAT_CORRECTION\s*=\s*(\d+)", package)
    assert match, "LAT_CORRECTION not found in the package"
    assert int(match.group(1)) == LATENCY


def test_window_constants_match_model():
    from model.zel import correction

    text = (ROOT / "rtl" / "zel_grid.sv").read_text()
    constants = dict(re.findall(r"localparam int (\w+) = (\d+);", text))
    assert int(constants["LOAD_PHASE"]) == correction.LOAD_PHASE
    assert int(constants["WINDOW_COLUMNS"]) == correction.WINDOW_COLUMNS
    assert int(constants["WINDOW_ROWS"]) == correction.WINDOW_ROWS
    assert int(constants["LAST_ROW_BASE"]) == correction.LAST_CELL_ROW - 1
    assert int(constants["NODE_COLUMNS"]) == correction.NODE_COLUMNS
