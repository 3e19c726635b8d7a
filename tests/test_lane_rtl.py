import math
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from zel import lane, masks  # noqa: E402

BUILD = ROOT / "build" / "lane"
SOURCES = [
    "rtl/zel_masks_pkg.sv",
    "rtl/zel_solver_pkg.sv",
    "rtl/zel_round_shift.sv",
    "rtl/zel_clock_gate.sv",
    "rtl/zel_cordic_vectoring.sv",
    "rtl/zel_cordic_rotation.sv",
    "rtl/zel_divider.sv",
    "rtl/zel_moment_lane.sv",
    "rtl/zel_edge_solver.sv",
    "rtl/zel_lane.sv",
    "tests/unit/lane/tb_zel_lane.sv",
]


def _flat(value):
    return [[value] * 7 for _ in range(7)]


def _extremes():
    windows = [_flat(0), _flat(4095), _flat(2048)]
    for row in range(7):
        for column in range(7):
            for background, spike in ((0, 4095), (4095, 0), (200, 3000)):
                window = _flat(background)
                window[row][column] = spike
                windows.append(window)
    # half planes and their complements in 16 directions, the largest |Z11|
    for k in range(16):
        angle = 2 * math.pi * k / 16
        window = [[4095 if (c - 3) * math.cos(angle) + (r - 3) * math.sin(angle) > 0 else 0
                   for c in range(7)] for r in range(7)]
        windows.append(window)
    # largest and smallest Z20, and the same with a small tilt
    for sign in (1, -1):
        window = [[4095 if sign * masks.Z20[r][c] > 0 else 0 for c in range(7)] for r in range(7)]
        windows.append(window)
        tilted = [row[:] for row in window]
        tilted[3][6] = 4095 - tilted[3][6]
        windows.append(tilted)
    # checkerboards and stripes
    windows.append([[4095 * ((r + c) % 2) for c in range(7)] for r in range(7)])
    windows.append([[4095 * (c % 2) for c in range(7)] for r in range(7)])
    windows.append([[4095 * (r % 2) for c in range(7)] for r in range(7)])
    return windows


def _windows(generator):
    windows = _extremes()
    for _ in range(1500):
        angle = generator.uniform(0, 2 * math.pi)
        distance = generator.uniform(-3.4, 3.4)
        base = generator.choice((0, 200, generator.randrange(0, 4096)))
        step = generator.uniform(1, 4095 - base) if base < 4095 else 0
        windows.append(lane.edge_window(angle, distance, base, step))
    for _ in range(1200):
        windows.append([[generator.randrange(4096) for _ in range(7)] for _ in range(7)])
    for _ in range(300):
        centre = generator.randrange(4096)
        windows.append([[min(4095, max(0, centre + generator.randrange(-8, 9))) for _ in range(7)]
                        for _ in range(7)])
    return windows


def _write_vectors(windows, generator):
    """Stimulus with a few idle cycles among the back-to-back windows."""
    stimulus = []
    expected = []
    for window in windows:
        if generator.random() < 0.05:
            stimulus.append(0)
        bits = 1 << (7 * 7 * 12)
        for row in range(7):
            for column in range(7):
                bits |= window[row][column] << ((row * 7 + column) * 12)
        stimulus.append(bits)
        angle, step, dx, dy = lane.to_fields(*lane.lane(window))
        expected.append((angle << 38) | (step << 28) | (dx << 14) | dy)
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "stimulus.hex").write_text("".join(f"{v:0148x}\n" for v in stimulus))
    (BUILD / "expected.hex").write_text("".join(f"{v:013x}\n" for v in expected))
    return len(stimulus), len(expected)


def run_lane(windows, seed=1, expected_override=None):
    generator = random.Random(seed)
    cycles, results = _write_vectors(windows, generator)
    if expected_override is not None:
        expected_override(BUILD / "expected.hex")
    command = [str(ROOT / "tools" / "sim")] + [str(ROOT / s) for s in SOURCES] + [
        "--top", "tb_zel_lane",
        f"+stimulus={BUILD / 'stimulus.hex'}",
        f"+expected={BUILD / 'expected.hex'}",
        f"+cycles={cycles}",
        f"+results={results}",
        f"+latency={lane.LATENCY}",
    ]
    run = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=50)
    (BUILD / "sim.log").write_text(run.stdout + run.stderr)
    return run, results


def test_lane_matches_model():
    windows = _windows(random.Random(2024))
    run, results = run_lane(windows)
    summary = re.search(r"lane: (\d+) results checked, (\d+) mismatches", run.stdout)
    assert summary, run.stdout[-2000:] + run.stderr[-2000:]
    assert int(summary.group(1)) == results
    assert int(summary.group(2)) == 0, run.stdout[-3000:]
    assert run.returncode == 0
    assert results >= 3000


def test_lane_bench_catches_a_wrong_result():
    """One expected step height off by one must be reported."""
    def corrupt(path):
        lines = path.read_text().split()
        value = int(lines[len(lines) // 2], 16) ^ (1 << 28)
        lines[len(lines) // 2] = f"{value:013x}"
        path.write_text("".join(line + "\n" for line in lines))

    windows = _windows(random.Random(7))[:400]
    run, results = run_lane(windows, seed=3, expected_override=corrupt)
    summary = re.search(r"lane: (\d+) results checked, (\d+) mismatches", run.stdout)
    assert summary, run.stdout[-2000:] + run.stderr[-2000:]
    assert int(summary.group(2)) == 1
    assert run.returncode != 0
