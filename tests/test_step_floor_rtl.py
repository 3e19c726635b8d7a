import importlib.util
import json
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.zel import front, stream  # noqa: E402
from model.zel.contour import ROW_CAP, ContourWriter, decode_word  # noqa: E402
from test_contour_rtl import Stimulus, frame_a, make, random_row, split_frames  # noqa: E402

BUILD = ROOT / "build" / "step_floor"
UNIT = ROOT / "tests" / "unit" / "step_floor"
STEP_MIN = 5
STEP_MASK = 0x3FF
# Cycles from a port word to the shadow register that it loads
SHADOW_LATENCY = 2
# Cycles that the front bench runs past the last word
FRONT_TAIL = 20

FRONT_RTL = ["zel_pkg.sv", "zel_clock_gate.sv", "zel_delay.sv", "zel_sram_1p1024.sv", "zel_input.sv",
             "zel_line_store.sv", "zel_window.sv", "zel_gradient.sv", "zel_front.sv"]
CONTOUR_RTL = ["zel_pkg.sv", "zel_clock_gate.sv", "zel_sram_1p256.sv", "zel_record_bank.sv", "zel_record_queue.sv",
               "zel_record_writer.sv", "zel_link_window.sv", "zel_contour.sv"]

_spec = importlib.util.spec_from_file_location("bench_cases", ROOT / "tests" / "cases" / "generate.py")
cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cases)


# COMMITTED RTL

@pytest.fixture(scope="module")
def committed():
    """The RTL that the design file lists, in its order and by file name."""
    design = json.loads((ROOT / "design.json").read_text())
    paths = [ROOT / name for name in design["files"]]
    files = {path.name: path for path in paths}
    for path in paths:
        assert path.is_file(), f"{path} of the design file is missing"
    for name in ("zel_input.sv", "zel_front.sv", "zel_contour.sv", "zel.sv"):
        assert "step_min" in files[name].read_text(), f"{name} carries no step_min"
    return paths, files


def simulate(command, log, timeout=600):
    result = subprocess.run([str(ROOT / "tools" / "sim"), *map(str, command)], cwd=ROOT, capture_output=True,
                            text=True, timeout=timeout)
    log.write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def writer_model(lanes):
    """The contour writer's model as the committed RTL builds its words, with release 1.3's removed count
    in the row markers."""
    return ContourWriter(lanes, removed_count=True)


# REGISTER MODEL

class FloorParser(front.StreamParser):
    """The model's input unit with the pending and shadow copies of step_min beside its own registers."""

    def __init__(self):
        super().__init__()
        self.pending_floor = 0
        self.floor = 0

    def _payload(self, data):
        if self.packet['kind'] == front.PACKET_REGISTERS and self.packet['address'] == STEP_MIN:
            self.pending_floor = data & STEP_MASK
        super()._payload(data)

    def step(self, word):
        count = len(self.frames)
        events = super().step(word)
        if len(self.frames) > count:
            self.floor = self.pending_floor
            self.frames[-1]['step_min'] = self.floor
        return events


def frame_floors(words):
    parser = FloorParser()
    for word in words:
        parser.step(word)
    return [frame['step_min'] for frame in parser.frames]


# FRONT: DECODE AND SHADOW

def frame_marker(pairs=12):
    """A frame-start word and the first pairs of its row 0."""
    return [(1, 1, 1, 0x100100)] + [(1, 0, 0, 0x100100 + j) for j in range(1, pairs)] + front.idle_words(8)


def decode_stream():
    words = front.idle_words(5) + frame_marker()
    plan = [
        (front.register_packet(0, [600, 0, 2047, 0, 1535, 300]), 300),
        (front.register_packet(5, [77]), 77),
        (front.register_packet(5, [0xFC00 | 0x1AB, 9, 10]), 0x1AB),
        (front.register_packet(6, [5, 6, 7]), 0x1AB),
        (front.register_packet(4, [1535]), 0x1AB),
        (front.register_packet(4, [1535, 611]), 611),
        (front.register_packet(0, [1, 2, 3, 4, 5]), 611),
        ([(1, 1, 0, front.header_word(3, 5, 1)), (1, 0, 0, 99), (1, 1, 0, front.header_word(1, 5, 0)),
          (1, 0, 0, 98)], 611),
        (front.register_packet(5, [1023]) + front.idle_words(50), 1023),
        (front.register_packet(3, [0, 1535, 222])[:3], 1023),
        (front.register_packet(3, [0, 1535, 222]), 222),
        (front.register_packet(7, [1, 2]) + front.register_packet(5, [5]) + front.register_packet(6, [900]), 5),
    ]
    floors = [0]
    for packet, floor in plan:
        words += packet + frame_marker()
        floors.append(floor)
    # A packet header in mid-row ends the frame and is taken at once.
    words += front.register_packet(5, [0]) + frame_marker(40)[:20] + front.register_packet(5, [321]) + frame_marker()
    floors += [0, 321]
    return words + front.idle_words(10), floors


def expected_shadow(words, resets=(), reset_cycles=3):
    """The shadow register's value in every cycle; a reset clears it and the parser restarts after it."""
    values = []
    parser = FloorParser()
    taken = 0
    for cycle in range(len(words) + SHADOW_LATENCY + FRONT_TAIL):
        if cycle in resets:
            parser = None
            taken = cycle + reset_cycles
        if parser is None and cycle >= taken + SHADOW_LATENCY:
            parser = FloorParser()
        if parser is not None:
            while taken <= cycle - SHADOW_LATENCY and taken < len(words):
                parser.step(words[taken])
                taken += 1
        values.append(parser.floor if parser is not None else 0)
    return values


def simulate_front(files, name, words, resets=()):
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus = BUILD / f"{name}.hex"
    trace = BUILD / f"{name}.log"
    with open(stimulus, "w") as handle:
        for valid, frame_start, row_start, data in words:
            handle.write("%07x\n" % ((valid << 26) | (frame_start << 25) | (row_start << 24) | data))
    if trace.exists():
        trace.unlink()
    plusargs = [f"+stimulus={stimulus}", f"+trace={trace}", f"+words={len(words)}"]
    for name_arg, cycle in zip(("reset_at", "reset_again"), resets):
        plusargs.append(f"+{name_arg}={cycle}")
    simulate([*[files[f] for f in FRONT_RTL], UNIT / "tb_front_floor.sv", "--top", "tb_front_floor", *plusargs],
             BUILD / f"sim_{name}.log")
    changes = []
    for line in trace.read_text().splitlines():
        kind, cycle, value = line.split()
        assert kind == "S"
        changes.append((int(cycle), int(value)))
    return changes


def changes_of(values, cycles):
    result = []
    for cycle in range(cycles):
        if cycle == 0 or values[cycle] != values[cycle - 1]:
            result.append((cycle, values[cycle]))
    return result


def test_front_decodes_register_5_into_the_shadow_at_frame_start(committed):
    _, files = committed
    words, floors = decode_stream()
    changes = simulate_front(files, "front_decode", words)
    assert frame_floors(words) == floors
    assert changes == changes_of(expected_shadow(words), len(words) + FRONT_TAIL + 1)
    # The shadow takes every value of the plan in turn, and only at a frame start.
    distinct = [value for i, value in enumerate(floors) if i == 0 or value != floors[i - 1]]
    assert [value for _, value in changes] == distinct
    starts = {i + SHADOW_LATENCY for i, word in enumerate(words) if word[0] and word[1] and word[2]}
    assert all(cycle in starts for cycle, _ in changes[1:])


def test_front_reset_clears_pending_and_shadow(committed):
    _, files = committed
    words = front.idle_words(5) + front.register_packet(5, [300]) + frame_marker(200)
    first_reset = len(words) - 100
    words += front.idle_words(20) + frame_marker()
    # After the first reset: 40 in the shadow and 50 pending when the second reset comes.
    words += front.register_packet(5, [40]) + frame_marker() + front.register_packet(5, [50]) + front.idle_words(10)
    second_reset = len(words) - 4
    words += front.idle_words(10) + frame_marker() + front.idle_words(10)
    changes = simulate_front(files, "front_reset", words, (first_reset, second_reset))
    values = expected_shadow(words, (first_reset, second_reset))
    assert changes == changes_of(values, len(words) + FRONT_TAIL + 1)
    assert [value for _, value in changes] == [0, 300, 0, 40, 0]
    assert changes[2][0] == first_reset and changes[4][0] == second_reset


# CONTOUR WRITER: THE FILTER

STEP_BIT = 146


class FloorStimulus(Stimulus):
    """The contour bench's stimulus with the step_min input in every cycle."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.floor_changes = [(0, 0)]

    def set_floor(self, cycle, value):
        self.floor_changes.append((cycle, value))
        self.floor_changes.sort()

    def floor_at(self, cycle):
        return [value for start, value in self.floor_changes if start <= cycle][-1]

    def write(self, path):
        cycles = len(self.tags)
        ready = self.ready + [1] * (cycles - len(self.ready))
        drain = self.drain + [1] * (cycles - len(self.drain))
        reset = self.reset + [0] * (cycles - len(self.reset))
        with open(path, "w") as out:
            for i in range(cycles):
                lane0, lane1 = self.lane_words[i]
                vector = (self.floor_at(i) << STEP_BIT) | (reset[i] << 145) | (self.tags[i] << 118) \
                    | (lane1 << 60) | (lane0 << 2) | (ready[i] << 1) | drain[i]
                out.write(f"{vector:040x}\n")
        return cycles


def at(x, y, angle, step, rng):
    return make(x, y, angle, rng)._replace(step=step)


def median_frame(rng, lanes):
    """Random rows around the median, with candidates exactly at and one below it stacked for links."""
    rows = {y: random_row(y, 0.08, rng, lanes) for y in range(20, 27)}
    steps = sorted(value.step for row in rows.values() for value in row)
    floor = steps[len(steps) // 2]
    spacing = 1 if lanes == 2 else 2
    for y in (27, 28, 29):
        rows[y] = [at(600 + spacing * i, y, 900, floor - 1 + (i + y) % 2, rng) for i in range(12)]
    return rows, floor


def top_frame(rng, lanes):
    """Steps of 1,022 and 1,023 among random ones; the 1,023s of row 41 link to those of row 40."""
    rows = {y: [value._replace(step=min(value.step, 1022)) for value in random_row(y, 0.05, rng, lanes)]
            for y in range(40, 44)}
    for y in (40, 41):
        extra = [at(x, y, 2000, 1023, rng) for x in (300, 302, 1500)]
        extra += [at(x, y, 2000, 1022, rng) for x in (304, 1502)]
        xs = {value.x for value in extra}
        rows[y] = sorted([value for value in rows[y] if value.x not in xs and value.x >> 1 not in {x >> 1 for x in xs}]
                         + extra)
    return rows


def tail_frame(rng, lanes, y0):
    """Four rows whose last two hold candidates across the whole row, so they are still arriving late."""
    rows = {y: random_row(y, 0.04, rng, lanes) for y in range(y0, y0 + 2)}
    for y in (y0 + 2, y0 + 3):
        rows[y] = random_row(y, 0.15, rng, lanes)
    return rows


def cap_frame(rng, lanes, floor):
    """Rows over the cap where the floor decides whether the cap still bites, a row that loses every
    candidate, and a link whose candidate straight above is taken out."""
    spacing = 1 if lanes == 2 else 2
    rows = {}
    # 400 candidates, 200 of them pass: numbered 200, none capped
    rows[60] = [at(2 + spacing * i, 60, 0, floor - 1 - i % 50 if i % 2 else floor + i % 70, rng) for i in range(400)]
    # 600 candidates, 300 pass: numbered 255, 45 capped
    rows[61] = [at(2 + spacing * i, 61, 0, floor + i % 90 if i % 2 else floor - 1 - i % 90, rng) for i in range(600)]
    # every candidate below the floor: no marker, and no links from row 63
    rows[62] = [at(100 + spacing * i, 62, 1000, floor - 1, rng) for i in range(40)]
    rows[63] = [at(100 + spacing * i, 63, 1000, floor + 3, rng) for i in range(40)]
    # x = 1500 is taken out, so x = 1500 in row 65 links to x = 1499
    rows[64] = [at(1200, 64, 300, floor - 1, rng), at(1499, 64, 300, floor, rng), at(1500, 64, 300, floor - 1, rng)]
    rows[65] = [at(1500, 65, 300, floor, rng)]
    return rows


CONTOUR_FLOORS = {"median": None, "top": 1023, "in_flight": (200, 700, 100), "cap": 400, "reset": 500}


def build_contour(lanes, seed):
    rng = random.Random(seed)
    stimulus = FloorStimulus(lanes)
    kinds = []

    # Floor 0 after reset: the frame of the 1.1 test
    stimulus.frame(frame_a(rng, lanes), kind="exact")
    kinds.append("zero")

    # The median step of the frame, then 1,023
    rows, median = median_frame(rng, lanes)
    stimulus.set_floor(len(stimulus.tags) - 200, median)
    stimulus.frame(rows, kind="exact")
    kinds.append("median")
    stimulus.set_floor(len(stimulus.tags) - 10, 1023)
    stimulus.frame(top_frame(rng, lanes), kind="exact")
    kinds.append("top")

    # The front's shadow register moves on while the frame's last rows are still at the writer.
    first, second, third = CONTOUR_FLOORS["in_flight"]
    stimulus.set_floor(len(stimulus.tags), first)
    marks = stimulus.frame(tail_frame(rng, lanes, 80), kind="exact")
    stimulus.set_floor(marks["rows"][82] + 500, second)
    kinds.append("in_flight_first")
    marks = stimulus.frame(tail_frame(rng, lanes, 90), kind="exact")
    stimulus.set_floor(marks["rows"][92] + 100, third)
    kinds.append("in_flight_second")
    stimulus.frame(tail_frame(rng, lanes, 100), kind="exact")
    kinds.append("in_flight_third")

    # Cap and markers
    stimulus.set_floor(len(stimulus.tags), CONTOUR_FLOORS["cap"])
    stimulus.frame(cap_frame(rng, lanes, CONTOUR_FLOORS["cap"]), kind="exact")
    kinds.append("cap")

    # A reset in mid-frame: the writer's floor and the front's shadow return to 0
    stimulus.set_floor(len(stimulus.tags), CONTOUR_FLOORS["reset"])
    rows = {y: random_row(y, 0.1, rng, lanes) for y in range(400, 404)}
    marks = stimulus.frame(rows, kind="reset")
    start = marks["rows"][402] + 300
    stimulus.frames[-1]["reset_cycle"] = start
    stimulus.set_range("reset", start, start + 5, 1)
    stimulus.set_range("ready", start, start + 12, 0)
    stimulus.set_floor(start, 0)
    kinds.append("reset")
    stimulus.frame({y: random_row(y, 0.1, rng, lanes) for y in range(3, 7)}, kind="after_reset")
    kinds.append("after_reset")
    for frame, kind in zip(stimulus.frames, kinds):
        frame["name"] = kind
        frame["floor"] = stimulus.floor_at(frame["marks"]["start"])
    return stimulus


def contour_expected(stimulus):
    writer = writer_model(stimulus.lanes)
    expected = []
    for frame in stimulus.frames:
        if frame["kind"] == "reset":
            expected.append(writer_model(stimulus.lanes).frame(frame["rows"], last_y=frame["last_y"],
                                                               step_floor=frame["floor"]))
            writer = writer_model(stimulus.lanes)
            continue
        expected.append(writer.frame(frame["rows"], short=frame["short"], last_y=frame["last_y"],
                                     step_floor=frame["floor"]))
    return expected


def describe(word):
    return f"{word:016x} {decode_word(word)}"


def compare(expected, observed):
    for index, (want, got) in enumerate(zip(expected, observed)):
        assert want == got, f"word {index}: expected {describe(want)}, got {describe(got)}"
    assert len(expected) == len(observed), f"expected {len(expected)} words, got {len(observed)}"


@pytest.fixture(scope="module", params=[2, 1], ids=["two_lanes", "one_lane"])
def contour_run(request, committed):
    _, files = committed
    lanes = request.param
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus = build_contour(lanes, 7000 + lanes)
    vectors = BUILD / f"contour_vectors_{lanes}.hex"
    out = BUILD / f"contour_words_{lanes}.txt"
    if out.exists():
        out.unlink()
    cycles = stimulus.write(vectors)
    simulate([*[files[f] for f in CONTOUR_RTL], UNIT / "tb_contour_floor.sv", "--top", "tb_contour_floor",
              "-G", f"LANES={lanes}", f"+vectors={vectors}", f"+out={out}", f"+cycles={cycles}"],
             BUILD / f"sim_contour_{lanes}.log")
    lines = out.read_text().split("\n")
    assert "done 0" in lines, "simulation did not finish or the FIFO overflowed"
    words = [(int(line.split()[0]), int(line.split()[1], 16)) for line in lines if line and not line.startswith("done")]
    frames = split_frames(stimulus, words)
    assert len(frames) == len(stimulus.frames)
    named = {frame["name"]: (frame, words) for frame, words in zip(stimulus.frames, frames)}
    return stimulus, named, dict(zip((f["name"] for f in stimulus.frames), contour_expected(stimulus)))


def removed(frame):
    return sum(value.step < frame["floor"] for row in frame["rows"].values() for value in row)


def test_contour_floor_zero_gives_the_unfiltered_words(contour_run):
    stimulus, frames, expected = contour_run
    frame, words = frames["zero"]
    assert frame["floor"] == 0
    compare(writer_model(stimulus.lanes).frame(frame["rows"], last_y=frame["last_y"]), words)


def test_contour_floor_at_the_median_step(contour_run):
    _, frames, expected = contour_run
    frame, words = frames["median"]
    at_floor = [value for row in frame["rows"].values() for value in row if value.step == frame["floor"]]
    assert len(at_floor) >= 10 and removed(frame) >= 30
    compare(expected["median"], words)


def test_contour_floor_at_1023(contour_run):
    _, frames, expected = contour_run
    frame, words = frames["top"]
    assert frame["floor"] == 1023
    compare(expected["top"], words)
    records = [decode_word(word) for word in words if not word >> 63]
    assert len(records) == 6 and all(record["step"] == 1023 for record in records)
    # The three of row 41 link to the three of row 40, numbered 0 to 2.
    assert [record["link"] for record in records[3:]] == [0, 1, 2]


def test_contour_floor_change_with_candidates_in_flight(contour_run):
    stimulus, frames, expected = contour_run
    first, second, third = CONTOUR_FLOORS["in_flight"]
    assert [frames[name][0]["floor"] for name in ("in_flight_first", "in_flight_second", "in_flight_third")] \
        == [first, second, third]
    for name, later in (("in_flight_first", second), ("in_flight_second", third)):
        frame, words = frames[name]
        change = [cycle for cycle, value in stimulus.floor_changes if value == later][0]
        last_row = max(frame["rows"])
        late = [value for value in frame["rows"][last_row]
                if min(frame["floor"], later) <= value.step < max(frame["floor"], later)
                and frame["marks"]["rows"][last_row] + (value.x >> 1) > change]
        assert len(late) >= 5, f"{name}: too few candidates after the change that the two floors judge apart"
        compare(expected[name], words)
    compare(expected["in_flight_third"], frames["in_flight_third"][1])


def test_contour_removed_candidates_are_neither_capped_nor_marked(contour_run):
    _, frames, expected = contour_run
    frame, words = frames["cap"]
    compare(expected["cap"], words)
    markers = {fields["y"]: fields for fields in map(decode_word, words) if fields["kind"] == "row"}
    assert markers[60]["numbered"] == 200 and markers[60]["delivered"] == 200
    assert markers[61]["numbered"] == ROW_CAP
    assert 62 not in markers and markers[63]["numbered"] == 40
    drops = {y: fields["dropped"] for y, fields in markers.items()}
    assert drops[60] == 0 and drops[61] == 300 - ROW_CAP and drops[63] == 0
    end = decode_word(words[-1])
    assert end["kind"] == "frame" and end["dropped"] == 300 - ROW_CAP
    records = [decode_word(word) for word in words if not word >> 63]
    assert all(record["link"] == 255 for record in records if record["y"] >> 5 == 63)
    assert records[-1]["y"] >> 5 == 65 and records[-1]["link"] == 0


def test_contour_reset_mid_frame_returns_the_floor_to_zero(contour_run):
    _, frames, expected = contour_run
    frame, words = frames["reset"]
    assert 0 < len(words) < len(expected["reset"])
    compare(expected["reset"][:len(words)], words)
    after, words = frames["after_reset"]
    assert after["floor"] == 0
    compare(expected["after_reset"], words)


# WHOLE BLOCK: THE TOP-LEVEL TESTBENCH

THRESHOLD = 600


class FloorCase(cases.Case):
    """A bench case whose expected words hold only the candidates at or above each frame's floor, with the
    removed count in every row marker."""

    def expected(self):
        segments = [0] + self.restarts
        frames = []
        for number, start in enumerate(segments):
            end = segments[number + 1] if number + 1 < len(segments) else len(self.words)
            prefix = []
            if start:
                # GRID keeps its content through a reset; the model's parser starts empty.
                parser = front.StreamParser()
                for word in self.words[:start]:
                    parser.step(word)
                prefix = front.grid_packet(0, [node if node is not None else (0, 0) for node in parser.grid])
            # Only a frame that presents a slot has markers.
            words = prefix + self.words[start:]
            shown = stream.presented(words)
            taken = [first for first, slot in zip(self.frame_starts(start, end), shown) if slot]
            floors = [floor for floor, slot in zip(frame_floors(words), shown) if slot]
            writer = writer_model(self.lanes)
            model = []
            for frame, floor in zip(stream.frames(words, self.lanes), floors):
                model.append({'words': writer.frame(frame['rows'], short=frame['short'], last_y=frame['last_y'],
                                                    frame_end_lost=not frame['ended'], step_floor=floor),
                              'ended': frame['ended'], 'floor': floor, 'rows': frame['rows'],
                              'last_y': frame['last_y']})
            if number + 1 < len(segments):
                model = model[:len(taken)]
            for index, frame in enumerate(model):
                frames.append((taken[index] if index < len(taken) else None, frame))

        result = []
        starts = [first for first, _ in frames]
        for index, (first, frame) in enumerate(frames):
            if not frame['ended']:
                raise ValueError(f"{self.name}: frame {index} never ends; end the stream with a packet")
            following = starts[index + 1] if index + 1 < len(starts) and starts[index + 1] is not None \
                else len(self.words)
            mode = cases.CHECK_EXACT
            for position, value in self.marks.items():
                if first is not None and first <= position < following:
                    mode = value
            frame['mode'] = mode
            result.append((mode, frame))
        return result

    def setup(self, seed):
        rng = np.random.default_rng(seed)
        self.grid(cases.smooth_grid(rng, 1.0))
        self.registers(THRESHOLD)
        self.blank(64)
        return rng

    def floor(self, value, first=STEP_MIN):
        self.stream_words(front.register_packet(first, [value]))
        self.blank(64)

    def image(self, image, last_blanking=cases.BLANKING):
        for y, pixels in enumerate(image):
            self.row(self.base(pixels), 0, y == 0, cases.BLANKING if y < len(image) - 1 else last_blanking)

    def end(self):
        self.registers(THRESHOLD)
        self.blank(64)


def strip_image(rng, rows, left=400, right=1880):
    """Smooth texture in a strip at each end of the row, flat between them."""
    texture = cases.texture(rng, rows, 2.0, 600)
    image = np.full((rows, front.WIDTH), 2000)
    image[:, :left] = texture[:, :left]
    image[:, right:] = texture[:, right:]
    return image


def model_steps(image, seed):
    """Sorted steps of the candidates of one frame of the image, as the model measures them."""
    case = FloorCase("scratch")
    case.setup(seed)
    case.image(image)
    case.end()
    return sorted(value.step for row in stream.frames(case.words)[0]['rows'].values() for value in row)


def parse_probe(path):
    events = {"F": [], "W": [], "C": [], "V": []}
    for line in path.read_text().splitlines():
        kind, *values = line.split()
        # The step of a lane without a candidate may be unknown.
        events[kind].append(tuple(int(value) if value.isdigit() else None for value in values))
    return events


def frame_floors_at_writer(events):
    """Each frame start at the contour writer with the floor its own front start copied, checked for
    every candidate that the writer judged by it.

    The frame start that leaves the slot sequencer belongs to the latest frame start taken at the front
    before it: a frame that ends before it presents a slot is dropped there, with its start.
    """
    latency = events["C"][0][0] - events["W"][0][0]
    waits = {cycle for (cycle,) in events["W"]}
    fronts = events["F"]
    frames = []
    for index, (cycle, taken) in enumerate(events["C"]):
        assert cycle - latency in waits, f"frame start at the writer in cycle {cycle} has no sequencer start"
        own = [number for number, (start, _) in enumerate(fronts) if start < cycle - latency][-1]
        following = events["C"][index + 1][0] if index + 1 < len(events["C"]) else None
        candidates = [value for value in events["V"]
                      if value[0] > cycle and (following is None or value[0] < following)]
        frames.append({"front": fronts[own][0], "floor": fronts[own][1], "writer": cycle, "taken": taken,
                       "next_front": fronts[own + 1][0] if own + 1 < len(fronts) else None,
                       "candidates": candidates})
    for frame in frames:
        if frame["candidates"]:
            assert frame["taken"] == frame["floor"], frame
            assert all(value[1] == frame["floor"] for value in frame["candidates"]), frame
    return frames


def pixel_period():
    """clk_pix period of the design file, at which the block bench runs."""
    clocks = json.loads((ROOT / "design.json").read_text())["clocks"]
    periods = [clock["period_ns"] for clock in clocks if clock["port"] == "clk_pix"]
    assert len(periods) == 1, "design.json names no single clk_pix period"
    return periods[0]


def run_bench(committed, case):
    files, _ = committed
    period = pixel_period()
    folder = BUILD / "cases"
    frames = case.write(str(folder))
    trace = BUILD / f"probe_{case.name}.txt"
    if trace.exists():
        trace.unlink()
    output = simulate([*files, ROOT / "tb" / "zel_tb.sv", UNIT / "floor_probe.sv", "--top", "zel_tb",
                       "--top", "floor_probe", f"+test={case.name}", f"+cases={folder}", f"+probe={trace}",
                       f"+period_ns={period}"],
                      BUILD / f"bench_{case.name}.log")
    assert f"clk_pix {period:.3f} ns" in output, output[-3000:]
    assert "BENCH PASS" in output, output[-3000:]
    assert f"in {len(frames)} of {len(frames)} frames" in output, output[-3000:]
    events = parse_probe(trace)
    return [frame for _, frame in frames], events, frame_floors_at_writer(events)


def records(frame):
    return [decode_word(word) for word in frame['words'] if not word >> 63]


def kept_and_removed(frame):
    steps = [value.step for row in frame['rows'].values() for value in row]
    return sum(step >= frame['floor'] for step in steps), sum(step < frame['floor'] for step in steps)


def test_block_floor_levels(committed):
    seed = 31
    case = FloorCase("step_floor_levels")
    rng = case.setup(seed)
    images = [strip_image(rng, 12) for _ in range(3)]
    images[2][:, 1000:1040] = 4095
    images[2][:, 1040:1080] = 0
    median = model_steps(images[1], seed)[len(model_steps(images[1], seed)) // 2]

    case.image(images[0])
    case.stream_words(front.register_packet(0, [THRESHOLD, 0, 2047, 0, 1535, median]))
    case.blank(64)
    case.image(images[1])
    case.floor(1023)
    case.image(images[2])
    case.end()
    frames, _, writer = run_bench(committed, case)

    assert [frame['floor'] for frame in frames] == [0, median, 1023]
    assert kept_and_removed(frames[0])[1] == 0 and len(records(frames[0])) > 200
    kept, gone = kept_and_removed(frames[1])
    assert kept > 100 and gone > 100
    assert any(record['step'] == median for record in records(frames[1]))
    top = records(frames[2])
    assert top and all(record['step'] == 1023 for record in top) and kept_and_removed(frames[2])[1] > 100
    assert all(frame["candidates"] for frame in writer)


def test_block_register_decode(committed):
    seed = 32
    case = FloorCase("step_floor_decode")
    rng = case.setup(seed)
    images = [strip_image(rng, 10) for _ in range(4)]
    steps = [model_steps(image, seed) for image in images]
    levels = [values[len(values) * share // 8] for values, share in zip(steps, (3, 3, 5, 2))]

    case.floor(levels[0])
    case.image(images[0])
    # Writes to 6 and above, to 4 alone, an unknown type and a count of 0 at 5 all leave the floor.
    case.stream_words(front.register_packet(6, [0, 0, 0]) + front.register_packet(4, [1535]))
    case.stream_words([(1, 1, 0, front.header_word(3, 5, 1)), (1, 0, 0, 0), (1, 1, 0, front.header_word(1, 5, 0)),
                       (1, 0, 0, 0)])
    case.blank(64)
    case.image(images[1])
    case.stream_words(front.register_packet(0, [THRESHOLD, 0, 2047, 0, 1535, levels[2]]))
    case.blank(64)
    case.image(images[2])
    case.stream_words(front.register_packet(5, [levels[3], 0, 0]))
    case.blank(64)
    case.image(images[3])
    case.end()
    frames, _, _ = run_bench(committed, case)

    assert [frame['floor'] for frame in frames] == [levels[0], levels[0], levels[2], levels[3]]
    for frame in frames:
        kept, gone = kept_and_removed(frame)
        assert kept > 50 and gone > 50


def test_block_floor_change_with_candidates_in_flight(committed):
    seed = 33
    case = FloorCase("step_floor_in_flight")
    rng = case.setup(seed)
    images = [strip_image(rng, 12) for _ in range(3)]
    high, low, middle = 420, 0, 300

    # Each frame's last row is followed at once by the packet and the next frame start.
    case.floor(high)
    case.image(images[0], last_blanking=0)
    case.stream_words(front.register_packet(STEP_MIN, [low]))
    case.image(images[1], last_blanking=0)
    case.stream_words(front.register_packet(STEP_MIN, [middle]))
    case.image(images[2])
    case.end()
    frames, events, writer = run_bench(committed, case)

    assert [frame['floor'] for frame in frames] == [high, low, middle]
    for frame, later in zip(writer, (low, middle)):
        late = [value for value in frame["candidates"] if value[0] > frame["next_front"]]
        judged_apart = [step for value in late for valid, step in (value[2:4], value[4:6])
                        if valid and min(frame["floor"], later) <= step < max(frame["floor"], later)]
        assert len(judged_apart) >= 3, f"only {len(judged_apart)} late candidates that the two floors judge apart"


def test_block_reset_clears_the_floor(committed):
    seed = 34
    case = FloorCase("step_floor_reset")
    rng = case.setup(seed)
    images = [strip_image(rng, 10) for _ in range(3)]

    # A reset in row 8 of a frame with a floor; the next frame is written no floor.
    case.floor(450)
    for y, pixels in enumerate(images[0]):
        if y == 8:
            case.reset(cases.RESET_PIX, 0, 500)
        case.row(case.base(pixels), 0, y == 0)
    case.mark(cases.CHECK_RESET)
    case.registers(THRESHOLD)
    case.blank(64)
    case.image(images[1])
    # A floor left pending by a long reset in the vertical blanking is cleared too.
    case.floor(700)
    case.hold(cases.RESET_PIX, 60, 0)
    case.blank(2)
    case.registers(THRESHOLD)
    case.blank(64)
    case.image(images[2])
    case.end()
    frames, _, _ = run_bench(committed, case)

    assert [frame['floor'] for frame in frames] == [450, 0, 0]
    assert frames[0]['mode'] == cases.CHECK_RESET
    assert any(record['step'] < 450 for record in records(frames[1]))
    assert any(record['step'] < 700 for record in records(frames[2]))


def test_block_removed_candidates_are_not_capped(committed):
    seed = 35
    case = FloorCase("step_floor_cap")
    rng = case.setup(seed)
    image = cases.texture(rng, 10, 2.0, 600)
    steps = model_steps(image, seed)
    # Rows hold about 560 candidates: the lower floor leaves the cap biting, the higher one not.
    lower, higher = steps[len(steps) * 2 // 5], steps[len(steps) * 7 // 10]

    for floor in (0, lower, higher):
        case.floor(floor)
        case.image(image)
    case.end()
    frames, _, _ = run_bench(committed, case)

    def markers(frame):
        return [fields for fields in map(decode_word, frame['words']) if fields['kind'] == 'row']

    def capped(frame):
        return decode_word(frame['words'][-1])['dropped']

    everything, biting, free = frames
    assert all(row['numbered'] == ROW_CAP for row in markers(everything))
    assert all(row['numbered'] == ROW_CAP for row in markers(biting))
    assert all(row['numbered'] < ROW_CAP for row in markers(free)) and capped(free) == 0
    assert capped(everything) > capped(biting) > 0
    assert capped(biting) == sum(max(0, sum(value.step >= lower for value in row) - ROW_CAP)
                                 for row in biting['rows'].values())


def boundary_case(name, full_rows):
    """Five frames whose starts follow each other as closely as the stream allows.

    The first frame's last row is cut at pair 4, just after its last run began, by the packet and the
    second frame start, which then waits in the sequencer for its own first run. The second frame has
    full_rows rows and a cut one, whose packet and the third frame start follow at once. The fourth
    frame ends after ten words, so it presents no slot and is dropped whole, and the fifth frame start
    follows it.
    """
    seed = 36
    case = FloorCase(name)
    rng = case.setup(seed)
    images = [strip_image(rng, rows) for rows in (13, full_rows + 1, 10, 10)]
    floors = [600, 0, 1023, 0, 800]

    case.floor(floors[0])
    case.image(images[0][:12])
    case.partial_row(case.base(images[0][12]), 0, 4)
    case.stream_words(front.register_packet(STEP_MIN, [floors[1]]))
    case.image(images[1][:full_rows])
    case.partial_row(case.base(images[1][full_rows]), 0, 300)
    case.stream_words(front.register_packet(STEP_MIN, [floors[2]]))
    case.image(images[2])
    case.floor(floors[3])
    case.partial_row(case.base(images[3][0]), 0, 10, frame_start=True)
    case.stream_words(front.register_packet(STEP_MIN, [floors[4]]))
    case.image(images[3])
    case.end()
    return case, floors


def check_boundary(committed, case, floors):
    frames, _, writer = run_bench(committed, case)
    # The fourth frame presents no slot, so neither the records nor the contour writer see it.
    presented = floors[:3] + floors[4:]
    assert [frame['floor'] for frame in frames] == presented
    assert [frame["floor"] for frame in writer] == presented
    waited = writer[1]
    assert waited["writer"] - waited["front"] > 6 * front.PAIRS, "the second frame start did not wait for its run"
    assert waited["candidates"] and waited["next_front"] > waited["writer"]
    assert any(record['step'] < floors[2] for record in records(frames[1]))
    last = writer[3]
    assert last["front"] > writer[2]["next_front"] and last["taken"] == floors[4] and last["candidates"]
    margins = [frame["next_front"] - frame["writer"] for frame in writer if frame["candidates"] and frame["next_front"]]
    print(f"latest frame start at the writer {max(f['writer'] - f['front'] for f in writer)} cycles after the front; "
          f"least margin before the next front start {min(margins)} cycles")


def test_block_frame_boundary_at_close_spacing(committed):
    """A frame that presents no slot sends no frame start to the contour writer, and each frame with slots
    takes its own floor there: a frame with candidates spans at least six rows at the front."""
    check_boundary(committed, *boundary_case("step_floor_boundary", 7))


def test_block_frame_boundary_at_the_closest_spacing(committed):
    """The second frame has six full rows and a seventh cut at pair 300, so it presents centre row 3 with
    slots 1 to 297, whose candidates the block delivers and the model's front gives."""
    check_boundary(committed, *boundary_case("step_floor_boundary_six", 6))
