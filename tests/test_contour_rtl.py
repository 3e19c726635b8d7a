import random
import subprocess
from pathlib import Path

import pytest

from model.zel.contour import ROW_CAP, Candidate, ContourWriter, decode_word

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "contour"
RTL = [
    "rtl/zel_pkg.sv",
    "rtl/zel_clock_gate.sv",
    "rtl/zel_sram_1p256.sv",
    "rtl/zel_record_bank.sv",
    "rtl/zel_record_queue.sv",
    "rtl/zel_record_writer.sv",
    "rtl/zel_link_window.sv",
    "rtl/zel_contour.sv",
    "tests/unit/contour/tb_contour.sv",
]

SLOTS = range(1, 1023)
ROW_GAP = 194
MIN_ROW_GAP = 130
FRAME_GAP = 400


def lane_bits(value, odd):
    word = 1 << 57
    word |= odd << 56
    word |= value.cx << 39
    word |= value.cy << 22
    word |= value.angle << 10
    word |= value.step
    return word


def tag_bits(slot=0, k=0, y=0, row_first=0, row_last=0, frame_start=0, frame_end=0, short=0):
    return (slot << 26) | (k << 16) | (y << 5) | (row_first << 4) | (row_last << 3) \
        | (frame_start << 2) | (frame_end << 1) | short


class Stimulus:
    """Cycle-by-cycle tags and lane results, with the FIFO's ready and drain per cycle."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.tags = []
        self.lane_words = []
        self.ready = []
        self.drain = []
        self.reset = []
        self.frames = []

    def idle(self, cycles):
        for _ in range(cycles):
            self.tags.append(0)
            self.lane_words.append((0, 0))

    def frame(self, rows, short=0, gap=ROW_GAP, **expect):
        """Present a frame of consecutive centre rows {y: candidates}; expect holds the check's options."""
        marks = {"start": len(self.tags), "rows": {}}
        self.tags.append(tag_bits(frame_start=1))
        self.lane_words.append((0, 0))
        self.idle(20)
        for y in sorted(rows):
            by_x = {value.x: value for value in rows[y]}
            marks["rows"][y] = len(self.tags)
            for k in SLOTS:
                self.tags.append(tag_bits(1, k, y, k == SLOTS[0], k == SLOTS[-1]))
                even = by_x.get(2 * k)
                odd = by_x.get(2 * k + 1)
                if self.lanes == 2:
                    words = (lane_bits(even, 0) if even else 0, lane_bits(odd, 1) if odd else 0)
                else:
                    assert not (even and odd)
                    single = even or odd
                    words = (lane_bits(single, single.x & 1) if single else 0, 0)
                self.lane_words.append(words)
            self.idle(gap)
        self.idle(4)
        self.tags.append(tag_bits(y=0, frame_end=1, short=short))
        self.lane_words.append((0, 0))
        self.idle(FRAME_GAP)
        self.frames.append(dict(rows=rows, last_y=max(rows), short=short, marks=marks, **expect))
        return marks

    def write(self, path):
        cycles = len(self.tags)
        ready = self.ready + [1] * (cycles - len(self.ready))
        drain = self.drain + [1] * (cycles - len(self.drain))
        reset = self.reset + [0] * (cycles - len(self.reset))
        with open(path, "w") as out:
            for i in range(cycles):
                lane0, lane1 = self.lane_words[i]
                vector = (reset[i] << 145) | (self.tags[i] << 118) | (lane1 << 60) | (lane0 << 2) \
                    | (ready[i] << 1) | drain[i]
                out.write(f"{vector:040x}\n")
        return cycles

    def set_range(self, signal, start, stop, value):
        series = getattr(self, signal)
        if len(series) < stop:
            series.extend([int(signal != "reset")] * (stop - len(series)))
        for i in range(start, stop):
            series[i] = value


# CANDIDATES

def make(x, y, angle, rng):
    return Candidate(x, min((x << 5) | rng.randrange(32), 0xFFFF), (y << 5) | rng.randrange(32), angle, rng.randrange(1024))


def random_row(y, density, rng, lanes, near=None, span=(2, 2045)):
    row = []
    for x in range(span[0], span[1] + 1):
        if lanes == 1 and row and row[-1].x >> 1 == x >> 1:
            continue
        if rng.random() < density:
            angle = rng.randrange(4096)
            if near is not None and x in near and rng.random() < 0.7:
                angle = (near[x] + rng.randrange(-300, 301)) % 4096
            row.append(make(x, y, angle, rng))
    return row


def frame_a(rng, lanes):
    """No FIFO pressure: the link cases, the numbering cap, the queue steering case and random rows."""
    rows = {}
    rows[3] = [make(100, 3, 0, rng), make(300, 3, 1, rng), make(500, 3, 4095, rng)]
    rows[4] = [make(100, 4, 257, rng), make(300, 4, 258, rng), make(500, 4, 200, rng)]
    rows[5] = [make(x, 5, 700, rng) for x in range(100, 300, 1 if lanes == 2 else 2)] + [make(1000, 5, 700, rng)]
    rows[6] = [make(x, 6, a, rng) for x, a in ((20, 2048), (22, 0), (24, 2048), (26, 0))]
    rows[6] += [make(1000, 6, 700, rng)]
    rows[6] += [make(x, 6, a, rng) for x, a in ((1499, 100), (1500, 100), (1599, 100), (1601, 100),
                                               (1701, 2048), (1702, 100))]
    rows[7] = [make(x, 7, a, rng) for x, a in ((25, 0), (1500, 100), (1600, 100), (1701, 100))]
    if lanes == 2:
        rows[6] = sorted(rows[6] + [make(1501, 6, 100, rng)])
        rows[8] = [make(x, 8, rng.randrange(4096), rng) for x in range(2, 302)]
        near = {value.x: value.angle for value in rows[8]}
        rows[9] = random_row(9, 0.8, rng, lanes, near, (2, 600))
        steering = [2 * k + odd for k in range(400, 485) for odd in (0, 1)] + [2 * k for k in range(485, 570)]
        rows[10] = [make(x, 10, rng.randrange(4096), rng) for x in steering]
    else:
        rows[8] = [make(x, 8, rng.randrange(4096), rng) for x in range(2, 602, 2)]
        near = {value.x: value.angle for value in rows[8]}
        rows[9] = random_row(9, 0.8, rng, lanes, near, (2, 700))
        rows[10] = [make(x, 10, rng.randrange(4096), rng) for x in range(801, 1141, 2)]
    previous = {value.x: value.angle for value in rows[10]}
    for y in range(11, 14):
        rows[y] = random_row(y, 0.06, rng, lanes, previous)
        previous = {value.x: value.angle for value in rows[y]}
    rows[14] = []
    rows[15] = random_row(15, 0.05, rng, lanes)
    return rows


def dense_row(y, rng, lanes, at_end=False):
    step = 1 if lanes == 2 else 2
    first = 2046 - 300 * step if at_end else 2
    return [make(x, y, rng.randrange(4096), rng) for x in range(first, first + 300 * step, step)]


def build(lanes, seed):
    rng = random.Random(seed)
    stimulus = Stimulus(lanes)

    # Frame A, no pressure
    stimulus.frame(frame_a(rng, lanes), kind="exact")

    # Frame B, a dense band with the drain stopped for three rows and resumed mid-row
    rows = {y: dense_row(y, rng, lanes) for y in range(100, 108)}
    marks = stimulus.frame(rows, kind="cut")
    start = marks["rows"][101]
    stop = marks["rows"][104] + 60
    stimulus.set_range("drain", marks["rows"][100], start, 0)
    for i in range(marks["rows"][100], start, 2):
        stimulus.drain[i] = 1
    stimulus.set_range("drain", start, stop, 0)

    # Frame C, the FIFO in reset from the middle of a row
    rows = {y: random_row(y, 0.05, rng, lanes) for y in range(200, 205)}
    marks = stimulus.frame(rows, kind="interrupted")
    start = marks["rows"][202] + 500
    stimulus.set_range("ready", start, start + 300, 0)

    # Frame D, records resume
    rows = {y: random_row(y, 0.08, rng, lanes) for y in range(300, 304)}
    stimulus.frame(rows, kind="exact", short=1)

    # Frame E, the writer reset in mid-frame with the FIFO, and frame F after it
    rows = {y: random_row(y, 0.08, rng, lanes) for y in range(400, 404)}
    marks = stimulus.frame(rows, kind="reset")
    start = marks["rows"][402] + 300
    stimulus.frames[-1]["reset_cycle"] = start
    stimulus.set_range("reset", start, start + 5, 1)
    stimulus.set_range("ready", start, start + 12, 0)
    rows = {y: random_row(y, 0.08, rng, lanes) for y in range(3, 7)}
    stimulus.frame(rows, kind="after_reset")

    # Frame G, the shortest row gap, each row's burst at its end meeting the next row's burst at its start
    rows = {y: dense_row(y, rng, lanes, at_end=y % 2 == 0) for y in range(500, 504)}
    stimulus.frame(rows, kind="exact", gap=MIN_ROW_GAP)
    return stimulus


def simulate(lanes, seed, tag):
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus = build(lanes, seed)
    vectors = BUILD / f"vectors_{tag}.hex"
    out = BUILD / f"words_{tag}.txt"
    if out.exists():
        out.unlink()
    cycles = stimulus.write(vectors)
    command = ["tools/sim", *RTL, "--top", "tb_contour", "-G", f"LANES={lanes}",
               f"+vectors={vectors}", f"+out={out}", f"+cycles={cycles}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    (BUILD / f"sim_{tag}.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    lines = out.read_text().split("\n")
    assert "done 0" in lines, "simulation did not finish or the FIFO overflowed"
    words = [(int(line.split()[0]), int(line.split()[1], 16)) for line in lines if line and not line.startswith("done")]
    return stimulus, words


def split_frames(stimulus, words):
    """Words per presented frame: a frame ends with its frame-end marker or, when reset, at the reset."""
    frames = []
    current = []
    resets = [frame.get("reset_cycle") for frame in stimulus.frames]
    for cycle, word in words:
        reset = resets[len(frames)]
        if reset is not None and cycle >= reset:
            frames.append(current)
            current = []
        current.append(word)
        if word >> 62 == 0b11:
            frames.append(current)
            current = []
    assert not current, "words after the last frame-end marker"
    return frames


def observed_cuts(frame, words):
    """Delivered records per row and rows without a marker, read from the words of a frame."""
    delivered = {y: 0 for y in frame["rows"]}
    marked = set()
    for word in words:
        fields = decode_word(word)
        if fields["kind"] == "record":
            delivered[fields["y"] >> 5] += 1
        elif fields["kind"] == "row":
            marked.add(fields["y"])
    lost = {y for y, row in frame["rows"].items() if row and y not in marked}
    return delivered, lost


def expected_frames(stimulus, frames):
    writer = ContourWriter(stimulus.lanes)
    expected = []
    for frame, words in zip(stimulus.frames, frames):
        if frame["kind"] == "reset":
            expected.append(ContourWriter(stimulus.lanes).frame(frame["rows"], last_y=frame["last_y"]))
            writer = ContourWriter(stimulus.lanes)
            continue
        if frame["kind"] in ("exact", "after_reset"):
            expected.append(writer.frame(frame["rows"], short=frame["short"], last_y=frame["last_y"]))
            continue
        delivered, lost = observed_cuts(frame, words)
        expected.append(writer.frame(frame["rows"], short=frame["short"], last_y=frame["last_y"],
                                     delivered=delivered, lost_markers=lost,
                                     interrupted=frame["kind"] == "interrupted"))
    return expected


def describe(word):
    return f"{word:016x} {decode_word(word)}"


def compare(expected, observed):
    for index, (want, got) in enumerate(zip(expected, observed)):
        assert want == got, f"word {index}: expected {describe(want)}, got {describe(got)}"
    assert len(expected) == len(observed), f"expected {len(expected)} words, got {len(observed)}"


@pytest.fixture(scope="module", params=[2, 1], ids=["two_lanes", "one_lane"])
def run(request):
    lanes = request.param
    stimulus, words = simulate(lanes, 1000 + lanes, f"lanes{lanes}")
    frames = split_frames(stimulus, words)
    assert len(frames) == len(stimulus.frames)
    return stimulus, frames, expected_frames(stimulus, frames)


def test_frame_without_pressure(run):
    stimulus, frames, expected = run
    compare(expected[0], frames[0])


def test_link_cases(run):
    stimulus, frames, _ = run
    links = {}
    for word in frames[0]:
        fields = decode_word(word)
        if fields["kind"] == "record":
            links[(fields["y"] >> 5, fields["x"] >> 5)] = fields["link"]
    rows = stimulus.frames[0]["rows"]

    def number(y, x):
        return [value.x for value in rows[y]].index(x)

    assert [links[(4, x)] for x in (100, 300, 500)] == [0, 255, 2]
    assert links[(6, 1000)] == number(5, 1000)
    assert links[(7, 25)] == number(6, 26)
    assert links[(7, 1500)] == number(6, 1500)
    assert links[(7, 1600)] == number(6, 1599)
    assert links[(7, 1701)] == number(6, 1702)


def test_three_row_stall(run):
    stimulus, frames, expected = run
    compare(expected[1], frames[1])
    delivered, lost = observed_cuts(stimulus.frames[1], frames[1])
    numbered = {y: min(ROW_CAP, len(row)) for y, row in stimulus.frames[1]["rows"].items()}
    cut = [y for y in delivered if delivered[y] < numbered[y]]
    assert 0 < delivered[cut[0]] < numbered[cut[0]], "no row was cut in mid-row"
    assert lost, "no row marker was refused"
    assert delivered[107] == numbered[107], "records did not resume after the stall"


def test_fifo_reset_mid_frame(run):
    stimulus, frames, expected = run
    compare(expected[2], frames[2])
    assert decode_word(frames[2][-1])["interrupted"] == 1


def test_records_resume_after_reset(run):
    stimulus, frames, expected = run
    compare(expected[3], frames[3])


def test_reset_mid_frame(run):
    stimulus, frames, expected = run
    # Before the reset the frame runs without pressure, so its words are a prefix of the full frame.
    assert 0 < len(frames[4]) < len(expected[4])
    compare(expected[4][:len(frames[4])], frames[4])
    assert decode_word(frames[4][-1])["y"] >> 5 == 402


def test_first_frame_after_reset(run):
    stimulus, frames, expected = run
    compare(expected[5], frames[5])


def test_shortest_row_gap(run):
    stimulus, frames, expected = run
    compare(expected[6], frames[6])
