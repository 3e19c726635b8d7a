"""Release 1.3's removed count in row marker bits 10:0, at the contour writer of the committed RTL.

Each stream runs on the committed RTL and on release 1.2's contour writer with the same vectors. Release
1.2's sources are rebuilt from release 1.3's commit, whose RTL is release 1.1's, with release 1.2's patch
of that commit applied. Every word and write cycle must match, except that a row marker of release 1.3
adds the removed count in bits 10:0.
The expected count comes from the rules alone (removed_reference), and every frame is also compared
with the model of release 1.2, with cut rows and refused markers taken from the words. The second top
removed_check asserts, on every stream, when the held count is written and when each row marker reads it.

Hand-made faults were applied to scratch copies of the release 1.3 sources, whose count runs in slices
of bits 1:0, 5:2 and 10:6 with the removal registered as cap_removed beside cap_valid. Those sources were
release 1.1's with the patches of releases 1.2 and 1.3. Their contour writer files differ from the
committed ones only in the (* keep *) on word_without_removed in zel_record_writer.sv and its comment.
Each copy was run through this file with REMOVED_COUNT_RTL naming its folder, and through the block
bench's removed_count case with the copy's files in place of release 1.3's. The tests that failed, with
two lanes and with one lane unless noted, and the bench's errors were as follows. The count tests are
the eleven from no_removals_give_zero to closest_row_spacing, and the open frame is
frame_start_without_a_frame_end, which runs with two lanes only. The 129-edge read test fails with two
lanes and no fault, and is listed only where it failed with one lane. When the faults were run,
both_lanes was skipped with one lane; it now checks with one lane that the same rows count one candidate
a slot, and the faults were not run through it again.

  fault                                            tests that failed                               bench
  a   both lanes of a slot counted as one          two lanes only: some, carry, both_lanes,        32 errors
                                                   last_slot, saturation, frame_start_restarts,
                                                   frame_start_at_the_closest_spacing, reset,
                                                   closest_row_spacing, field_place, open frame
  b   the count wraps past 2,047                   saturation_at_2047                              1 error
  c   no restart at frame start nor at frame end   frame_start_restarts,                           2 errors
                                                   frame_start_at_the_closest_spacing, open frame
  c'  no restart at frame start alone              open frame                                      pass
  d1  the middle slice loaded one cycle later      some, carry, last_slot, saturation, reset,      28 errors
                                                   refused_marker, closest_row_spacing, open frame,
                                                   and with two lanes both_lanes,
                                                   frame_start_restarts,
                                                   frame_start_at_the_closest_spacing
  d1' the high slice and the saturation bit        some, last_slot, saturation, reset,             22 errors
      land one cycle later with their values       held_value_written_only_at_row_ends, with two
                                                   lanes both_lanes, with one lane carry
  d1" the high slice loaded one cycle later        some, carry, last_slot, saturation, reset,      27 errors
                                                   closest_row_spacing, field_place
  d2  the middle slice loaded with the low slice   removals_in_the_last_slot, and with two lanes   3 errors
                                                   both_lanes, frame_start_at_the_closest_spacing
  d2' the high slice loaded with the middle slice  removals_in_the_last_slot, saturation_at_2047   1 error
  d3  the marker reads the running count           every count test but no_removals_give_zero,     32 errors
                                                   held_value_written_only_at_row_ends,
                                                   field_place, open frame
  d4  the low slice loaded one cycle later         every count test but no_removals_give_zero      8 errors
                                                   and both_lanes, open frame
  e   the field one bit higher in the word         every count test but no_removals_give_zero,     32 errors
                                                   the pipeline-bound read test, field_place,
                                                   other_fields_match_the_model, open frame, and
                                                   with one lane the 129-edge read test
  f   the marker's row one higher                  every count test, the pipeline-bound read     1,515 errors
                                                   test, field_place, other_fields_match_the_model,
                                                   open frame
  g   cap_removed loaded for step <= floor         no_removals_give_zero, refused_marker, with     22 errors
                                                   two lanes closest_row_spacing, with one lane
                                                   some
  h   frame_open left out of removed_now           none                                            pass

c' changes nothing on a stream that the front can present, since its frame end always comes first and
restarts the count too, so the bench passes. d1' changes the held value at the row end's fourth edge, and
a marker read at the earliest edge, 3 edges after the first write, misses its high slice.

Only a candidate at exactly the floor tells g apart. These streams place none there on purpose, and g
failed only where a random step fell on the floor. The bench case has steps at exactly its floor of 598
in frame 1.

No test fails on h. A row end needs an open frame, and the next frame start restarts every slice, so a
count made while no frame is open never reaches a marker. The reset frame does present removals with no
frame open after its reset. This is reasoned from the RTL and was not run through the equivalence checker.
"""

import json
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.zel.contour import ContourWriter, decode_word  # noqa: E402
from test_contour_rtl import FRAME_GAP, MIN_ROW_GAP, ROW_GAP, SLOTS, Stimulus, lane_bits, make, random_row, \
    split_frames, tag_bits  # noqa: E402

BUILD = ROOT / "build" / "removed_count"
UNIT = ROOT / "tests" / "unit"
CONTOUR_RTL = ["zel_pkg.sv", "zel_clock_gate.sv", "zel_sram_1p256.sv", "zel_record_bank.sv", "zel_record_queue.sv",
               "zel_record_writer.sv", "zel_link_window.sv", "zel_contour.sv"]
STEP_BIT = 146
REMOVED_MASK = 0x7FF
REMOVED_LIMIT = 2047
LOW_HALF = 0xFFFF
MAX_CYCLES = 1 << 17


# SOURCES OF BOTH RELEASES

RELEASE_1_3 = "683b3e1187132b23f5bc80b3e969dbb433c3203e"
OLDER = BUILD / "release_1.2"


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, timeout=120)
    assert result.returncode == 0, f"git {' '.join(args)}: {result.stderr.decode(errors='replace')}"
    return result.stdout


def release_1_2_files():
    """Release 1.1's RTL and design file from release 1.3's commit, patched by that commit's release 1.2
    patch in a scratch folder."""
    found = subprocess.run(["git", "cat-file", "-e", f"{RELEASE_1_3}^{{commit}}"], cwd=ROOT, capture_output=True,
                           timeout=60)
    assert found.returncode == 0, f"commit {RELEASE_1_3} of release 1.3 is not in this clone's history " \
        f"(a shallow clone?): {found.stderr.decode(errors='replace')}"
    assert shutil.which("patch"), "patch is not installed"
    shutil.rmtree(OLDER, ignore_errors=True)
    OLDER.mkdir(parents=True)
    names = git("ls-tree", "-r", "--name-only", RELEASE_1_3, "--", "rtl", "design.json").decode().splitlines()
    assert "design.json" in names and all(f"rtl/{name}" in names for name in CONTOUR_RTL), names
    for name in names:
        path = OLDER / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(git("show", f"{RELEASE_1_3}:{name}"))

    # Run patch with -d on the scratch folder: a path in the patch must never reach the checkout's rtl/.
    patch = git("show", f"{RELEASE_1_3}:eco/release-1.2.patch")
    result = subprocess.run(["patch", "-d", str(OLDER), "-p1", "--forward", "--batch", "--no-backup-if-mismatch"],
                            input=patch, capture_output=True, timeout=60)
    assert result.returncode == 0, (result.stdout + result.stderr).decode(errors="replace")
    assert not list(OLDER.rglob("*.rej")), "patch left rejects"
    return {name: OLDER / "rtl" / name for name in CONTOUR_RTL}


def committed_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = {Path(name).name: ROOT / name for name in design["files"]}
    missing = [name for name in CONTOUR_RTL if name not in files or not files[name].is_file()]
    assert not missing, f"the design file lists no {missing}"
    return files


@pytest.fixture(scope="module")
def releases():
    """The contour writer's sources of release 1.2 and 1.3: release 1.2 rebuilt from history, release 1.3
    the committed RTL.

    REMOVED_COUNT_RTL names another folder for release 1.3 (a scratch copy with a fault in it)."""
    older = release_1_2_files()
    newer = committed_files()
    assert "step_min" in older["zel_contour.sv"].read_text(), "release 1.2's contour writer has no step floor"
    assert "row_removed" not in older["zel_record_writer.sv"].read_text(), "release 1.2's writer has a removed count"
    assert "row_removed" in newer["zel_record_writer.sv"].read_text(), "the committed writer has no removed count"
    other = os.environ.get("REMOVED_COUNT_RTL")
    if other:
        newer = {name: Path(other) / name for name in CONTOUR_RTL}
    return [older[name] for name in CONTOUR_RTL], [newer[name] for name in CONTOUR_RTL]


# STIMULUS

class CountStimulus(Stimulus):
    """The contour bench's stimulus with the step_min input, frames of any spacing and named frames."""

    def __init__(self, lanes):
        super().__init__(lanes)
        self.floor_changes = [(0, 0)]

    def set_floor(self, cycle, value):
        self.floor_changes.append((cycle, value))
        self.floor_changes.sort(key=lambda change: change[0])

    def slot_words(self, row, k):
        even = row.get(2 * k)
        odd = row.get(2 * k + 1)
        if self.lanes == 2:
            return (lane_bits(even, 0) if even else 0, lane_bits(odd, 1) if odd else 0)
        assert not (even and odd), f"two candidates in slot {k} with one lane"
        single = even or odd
        return (lane_bits(single, single.x & 1) if single else 0, 0)

    def counted_frame(self, name, rows, floor, gap=ROW_GAP, lead=20, tail=4, after=FRAME_GAP, frame_end=True,
                      slots=SLOTS, kind="exact", floor_from=None):
        """Present a frame of consecutive centre rows {y: candidates} with the given floor.

        The floor goes onto step_min at floor_from (default: the frame start) and stays there."""
        start = len(self.tags)
        self.set_floor(start if floor_from is None else floor_from, floor)
        marks = {"start": start, "rows": {}, "last_slots": {}}
        self.tags.append(tag_bits(frame_start=1))
        self.lane_words.append((0, 0))
        self.idle(lead)
        for number, y in enumerate(sorted(rows)):
            by_x = {value.x: value for value in rows[y]}
            marks["rows"][y] = len(self.tags)
            for k in slots:
                self.tags.append(tag_bits(1, k, y, k == slots[0], k == slots[-1]))
                self.lane_words.append(self.slot_words(by_x, k))
            marks["last_slots"][y] = len(self.tags) - 1
            if number < len(rows) - 1:
                self.idle(gap)
        self.idle(tail)
        if frame_end:
            self.tags.append(tag_bits(y=0, frame_end=1))
            self.lane_words.append((0, 0))
        self.idle(after)
        self.frames.append(dict(name=name, rows=rows, floor=floor, last_y=max(rows), short=0, marks=marks,
                                kind=kind, frame_end=frame_end))
        return marks

    def write(self, path):
        cycles = len(self.tags)
        assert cycles <= MAX_CYCLES, f"{cycles} cycles do not fit the bench's vector memory"
        ready = self.ready + [1] * (cycles - len(self.ready))
        drain = self.drain + [1] * (cycles - len(self.drain))
        reset = self.reset + [0] * (cycles - len(self.reset))
        floor = 0
        changes = iter(self.floor_changes + [(cycles, None)])
        change = next(changes)
        with open(path, "w") as out:
            for i in range(cycles):
                while change[0] <= i:
                    floor = change[1]
                    change = next(changes)
                lane0, lane1 = self.lane_words[i]
                vector = (floor << STEP_BIT) | (reset[i] << 145) | (self.tags[i] << 118) \
                    | (lane1 << 60) | (lane0 << 2) | (ready[i] << 1) | drain[i]
                out.write(f"{vector:040x}\n")
        return cycles


# CANDIDATES

def candidate(x, y, step, rng):
    return make(x, y, rng.randrange(4096), rng)._replace(step=step)


def slot_pixels(k, lanes, both=True):
    """Pixels of slot k: both with two lanes, else one of them."""
    if lanes == 2 and both:
        return [2 * k, 2 * k + 1]
    return [2 * k + (k & 1)]


def low(rng, floor):
    return rng.randrange(0, floor)


def high(rng, floor):
    return rng.randrange(floor, 1024)


def removed_at(y, slots, floor, rng, lanes, both=True):
    return [candidate(x, y, low(rng, floor), rng) for k in slots for x in slot_pixels(k, lanes, both)]


def passing_at(y, slots, floor, rng, lanes, both=True):
    return [candidate(x, y, high(rng, floor), rng) for k in slots for x in slot_pixels(k, lanes, both)]


def row(*parts):
    values = sorted(value for part in parts for value in part)
    assert len({value.x for value in values}) == len(values)
    return values


def removals_first(y, count, floor, rng, lanes, first=2):
    """count removed candidates from slot first on, both pixels of a slot with two lanes."""
    values = []
    k = first
    while len(values) < count:
        pixels = slot_pixels(k, lanes)[:count - len(values)]
        values += [candidate(x, y, low(rng, floor), rng) for x in pixels]
        k += 1
    return values, k


def full_removed(y, floor, rng, lanes):
    return removed_at(y, SLOTS, floor, rng, lanes)


# REFERENCE FROM THE RULES

def removed_reference(frame, before=None):
    """The removed count of every row that gets a marker, by centre row.

    The count starts at 0 with the frame, adds each row's removed candidates, and is taken and restarted
    at every row with a passing candidate; it saturates at 2,047. before: only the rows whose last slot
    came before this cycle (a reset)."""
    count = 0
    expected = {}
    for y in sorted(frame["rows"]):
        if before is not None and frame["marks"]["last_slots"][y] >= before:
            break
        steps = [value.step for value in frame["rows"][y]]
        count += sum(step < frame["floor"] for step in steps)
        if any(step >= frame["floor"] for step in steps):
            expected[y] = min(count, REMOVED_LIMIT)
            count = 0
    return expected


def removed_in(frame, y):
    return sum(value.step < frame["floor"] for value in frame["rows"][y])


# SIMULATION

def simulate(files, stimulus, tag, check=True, checker=True, plusargs=()):
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = BUILD / f"vectors_{tag}.hex"
    out = BUILD / f"words_{tag}.txt"
    trace = BUILD / f"trace_{tag}.txt"
    for path in (out, trace):
        if path.exists():
            path.unlink()
    cycles = stimulus.write(vectors)
    command = [ROOT / "tools" / "sim", *files, UNIT / "step_floor" / "tb_contour_floor.sv", "--top", "tb_contour_floor",
               "-G", f"LANES={stimulus.lanes}", f"+vectors={vectors}", f"+out={out}", f"+cycles={cycles}"]
    # Release 1.2 has no held count, so its run has no check of it.
    if checker:
        command += [UNIT / "removed_count" / "removed_check.sv", "--top", "removed_check", f"+removed_trace={trace}",
                    *plusargs]
    result = subprocess.run(list(map(str, command)), cwd=ROOT, capture_output=True, text=True, timeout=600)
    (BUILD / f"sim_{tag}.log").write_text(result.stdout + result.stderr)
    if not check:
        return result
    # The words stay usable when only the held-value check failed; held_value_errors reports that.
    output = result.stdout + result.stderr
    others = [line for line in output.splitlines() if "error" in line.lower() and "removed_check.sv" not in line]
    assert not others and (result.returncode == 0 or checker), output[-3000:]
    lines = out.read_text().split("\n")
    assert "done 0" in lines, "simulation did not finish or the FIFO overflowed"
    words = [(int(line.split()[0]), int(line.split()[1], 16)) for line in lines if line and not line.startswith("done")]
    if not checker:
        return words, None
    trace = parse_trace(trace)
    trace["exit"] = result.returncode
    trace["messages"] = [line for line in output.splitlines() if "removed_check.sv" in line]
    return words, trace


def parse_trace(path):
    events = {"E": [], "R": [], "C": [], "errors": None}
    for line in path.read_text().splitlines():
        kind, *values = line.split()
        if kind == "errors":
            events["errors"] = int(values[0])
        else:
            events[kind].append(tuple(int(value) for value in values))
    assert events["errors"] is not None, f"{path} has no closing line"
    return events


def held_value_errors(run):
    """The held-value check's messages; the run must have passed exactly when there are none."""
    trace = run.trace
    assert (trace["exit"] == 0) == (trace["errors"] == 0) == (not trace["messages"]), trace["messages"][:5]
    return trace["messages"]


def is_row_marker(word):
    return word >> 62 == 0b10


def markers_by_row(words):
    found = {}
    for _, word in words:
        if is_row_marker(word):
            y = decode_word(word)["y"]
            assert y not in found, f"two row markers of row {y}"
            found[y] = word
    return found


class Run:
    """Words of both releases on one stream, the trace of the held-value check and the frames by name."""

    def __init__(self, releases, stimulus, tag):
        older, newer = releases
        self.stimulus = stimulus
        self.words, self.trace = simulate(newer, stimulus, f"{tag}_13")
        self.older, _ = simulate(older, stimulus, f"{tag}_12", checker=False)
        self.markers = markers_by_row(self.words)
        self.frames = {frame["name"]: frame for frame in stimulus.frames}

    def removed(self, y):
        return self.markers[y] & REMOVED_MASK

    def check_frame(self, name, before=None):
        """Every marker of the frame carries the reference count; rows that must have one have it."""
        frame = self.frames[name]
        expected = removed_reference(frame, before)
        observed = {y: self.removed(y) for y in frame["rows"] if y in self.markers}
        assert set(observed) <= set(expected), f"{name}: markers of rows {set(observed) - set(expected)}"
        assert observed == {y: expected[y] for y in observed}, f"{name}: expected {expected}, got {observed}"
        if frame["kind"] == "exact":
            assert set(observed) == set(expected), f"{name}: no marker for rows {set(expected) - set(observed)}"
        return expected, observed


# STREAMS

FLOOR = 400


def rows_stream(lanes, seed):
    """Counts within rows and across rows without a marker, both lanes of a slot and the last slot."""
    rng = random.Random(seed)
    stimulus = CountStimulus(lanes)

    stimulus.counted_frame("zero", {y: random_row(y, 0.08, rng, lanes) for y in range(10, 16)}, 0)
    rows = {y: [value._replace(step=max(value.step, 300)) for value in random_row(y, 0.08, rng, lanes)]
            for y in range(20, 24)}
    stimulus.counted_frame("all_pass", rows, 300)

    stimulus.counted_frame("some", {y: random_row(y, 0.1, rng, lanes) for y in range(30, 36)}, 512)

    first, _ = removals_first(41, 5, FLOOR, rng, lanes, 300)
    second, _ = removals_first(42, 7, FLOOR, rng, lanes, 900)
    fourth, _ = removals_first(44, 3, FLOOR, rng, lanes, 1)
    fifth, _ = removals_first(45, 2, FLOOR, rng, lanes, 700)
    seventh, _ = removals_first(47, 60, FLOOR, rng, lanes, 200)
    eighth, _ = removals_first(48, 10, FLOOR, rng, lanes, 1000)
    rows = {
        40: random_row(40, 0.1, rng, lanes),
        41: first,
        42: second,
        43: [],
        44: fourth,
        45: row(fifth, passing_at(45, [20], FLOOR, rng, lanes, False)),
        46: passing_at(46, [500], FLOOR, rng, lanes, False),
        47: seventh,
        48: eighth,
        49: passing_at(49, [1022], FLOOR, rng, lanes, False),
    }
    stimulus.counted_frame("carry", rows, FLOOR)

    rows = {
        50: row(removed_at(50, range(100, 130), FLOOR, rng, lanes), passing_at(50, [600], FLOOR, rng, lanes)),
        51: row([candidate(2 * k + (k & 1), 51, low(rng, FLOOR), rng) for k in range(300, 320)],
                [candidate(2 * k + 1 - (k & 1), 51, high(rng, FLOOR), rng) for k in range(300, 320)])
        if lanes == 2 else row(removed_at(51, range(300, 320), FLOOR, rng, lanes),
                               passing_at(51, [330], FLOOR, rng, lanes)),
        52: row(removed_at(52, [1, 1022], FLOOR, rng, lanes), passing_at(52, [511], FLOOR, rng, lanes)),
    }
    stimulus.counted_frame("both_lanes", rows, FLOOR)

    # Carries out of the low slice at the last slot, at the one before it and at the next row's first.
    per_slot = lanes
    rows = {}
    rows[60] = row(passing_at(60, [10], FLOOR, rng, lanes, False), removed_at(60, [1022], FLOOR, rng, lanes))
    rows[61] = row(removals_first(61, 64 - per_slot, FLOOR, rng, lanes, 100)[0],
                   passing_at(61, [600], FLOOR, rng, lanes, False), removed_at(61, [1022], FLOOR, rng, lanes))
    rows[62] = row(removals_first(62, 63, FLOOR, rng, lanes, 100)[0], passing_at(62, [600], FLOOR, rng, lanes, False),
                   removed_at(62, [1022], FLOOR, rng, lanes))
    rows[63] = row(removals_first(63, 63, FLOOR, rng, lanes, 100)[0], removed_at(63, [1021], FLOOR, rng, lanes, False),
                   passing_at(63, [1022], FLOOR, rng, lanes, False))
    rows[64] = row(removed_at(64, [1, 2, 3], FLOOR, rng, lanes), passing_at(64, [4], FLOOR, rng, lanes, False))
    rows[65] = row(removals_first(65, 127, FLOOR, rng, lanes, 100)[0], passing_at(65, [700], FLOOR, rng, lanes, False),
                   removed_at(65, [1022], FLOOR, rng, lanes, False))
    rows[66] = row(removals_first(66, 190, FLOOR, rng, lanes, 100)[0], passing_at(66, [800], FLOOR, rng, lanes, False),
                   removed_at(66, [1022], FLOOR, rng, lanes))
    stimulus.counted_frame("last_slot", rows, FLOOR)
    return stimulus


def saturation_stream(lanes, seed):
    """Counts of 2,046 to 4,088 removed candidates before a marker, and the count after them."""
    rng = random.Random(seed)
    stimulus = CountStimulus(lanes)
    full = 2 * len(SLOTS) if lanes == 2 else len(SLOTS)
    rows = {}
    y = 100

    def carried(total, y):
        """Rows removed whole, then a row with the rest removed at its end and one candidate passing."""
        while total >= full:
            rows[y] = full_removed(y, FLOOR, rng, lanes)
            total -= full
            y += 1
        slots = []
        k = SLOTS[-1]
        while sum(len(slot_pixels(slot, lanes)) for slot in slots) < total:
            slots.append(k)
            k -= 1
        removed = removed_at(y, sorted(slots), FLOOR, rng, lanes)
        extra = len(removed) - total
        removed = removed[extra:]
        rows[y] = row(passing_at(y, [1], FLOOR, rng, lanes, False), removed)
        return y + 1

    for total in (2047, 2048, 2046, 4000 if lanes == 2 else 3000):
        y = carried(total, y)
        rows[y] = row(removed_at(y, [400, 401], FLOOR, rng, lanes, False), passing_at(y, [700], FLOOR, rng, lanes))
        y += 1
    stimulus.counted_frame("saturation", rows, FLOOR)
    return stimulus


def frames_stream(lanes, seed):
    """Restarts at frame starts, at the closest spacing, by a reset, and a refused marker."""
    rng = random.Random(seed)
    stimulus = CountStimulus(lanes)

    # A frame with removals after its last marker, at the usual spacing
    rows = {
        100: row(removed_at(100, [50, 51], FLOOR, rng, lanes), passing_at(100, [60], FLOOR, rng, lanes, False)),
        101: removed_at(101, range(200, 209), FLOOR, rng, lanes, False),
        102: [],
    }
    stimulus.counted_frame("trailing", rows, FLOOR)
    rows = {110: row(removed_at(110, [5], FLOOR, rng, lanes), passing_at(110, [300], FLOOR, rng, lanes, False)),
            111: row(removed_at(111, [5], FLOOR, rng, lanes, False), passing_at(111, [6], FLOOR, rng, lanes, False))}
    stimulus.counted_frame("after_trailing", rows, FLOOR)

    # The frame end and the next frame start right after a last row that loses every candidate. The
    # next frame's floor is on step_min from the middle of that row on, and its steps lie between the
    # two floors, so either floor applied to the other frame changes the counts.
    close_floor = 600
    rows = {
        120: row(removed_at(120, [7, 8], FLOOR, rng, lanes), passing_at(120, [9], FLOOR, rng, lanes, False)),
        121: row(removed_at(121, range(990, 1023), FLOOR, rng, lanes)),
    }
    marks = stimulus.counted_frame("close_before", rows, FLOOR, tail=0, after=0)
    middle = marks["rows"][121] + 500
    between = [candidate(x, 130, rng.randrange(FLOOR, close_floor), rng) for k in (1, 2, 3)
               for x in slot_pixels(k, lanes)]
    rows = {130: row(between, passing_at(130, [4], close_floor, rng, lanes, False)),
            131: row(removed_at(131, [1], close_floor, rng, lanes), passing_at(131, [2], close_floor, rng, lanes))}
    stimulus.counted_frame("close_after", rows, close_floor, lead=1, floor_from=middle)

    # The same spacing after a last row that has a marker, with removals in its last slot
    rows = {170: row(removed_at(170, [7], FLOOR, rng, lanes, False), passing_at(170, [9], FLOOR, rng, lanes, False)),
            171: row(removed_at(171, [400, 1022], FLOOR, rng, lanes), passing_at(171, [500], FLOOR, rng, lanes, False))}
    stimulus.counted_frame("marked_before", rows, FLOOR, tail=0, after=0)
    rows = {180: row(removed_at(180, [1, 2], FLOOR, rng, lanes), passing_at(180, [3], FLOOR, rng, lanes, False))}
    stimulus.counted_frame("marked_after", rows, FLOOR, lead=1)

    # Row markers refused while the FIFO is full, with the drain stopped from the frame start
    dense = range(1, 129) if lanes == 2 else range(1, 256)
    rows = {
        140: row(passing_at(140, dense, FLOOR, rng, lanes), removed_at(140, range(600, 605), FLOOR, rng, lanes, False)),
        141: row(passing_at(141, dense, FLOOR, rng, lanes), removed_at(141, range(600, 606), FLOOR, rng, lanes, False)),
        142: row(passing_at(142, range(300, 320), FLOOR, rng, lanes, False),
                 removed_at(142, range(600, 607), FLOOR, rng, lanes, False)),
        143: row(passing_at(143, range(300, 320), FLOOR, rng, lanes, False),
                 removed_at(143, range(600, 608), FLOOR, rng, lanes, False)),
        144: removed_at(144, range(600, 611), FLOOR, rng, lanes, False),
        145: row(passing_at(145, range(300, 310), FLOOR, rng, lanes, False),
                 removed_at(145, range(600, 609), FLOOR, rng, lanes, False)),
    }
    marks = stimulus.counted_frame("refused", rows, FLOOR, kind="cut")
    stimulus.set_range("drain", marks["start"], marks["last_slots"][143] + 200, 0)

    # A reset in mid-row after some of the row's removals, and the first frame after it
    rows = {150: row(removed_at(150, [40, 41], FLOOR, rng, lanes), passing_at(150, [42], FLOOR, rng, lanes, False)),
            151: removed_at(151, range(100, 110), FLOOR, rng, lanes),
            152: row(removed_at(152, range(100, 120), FLOOR, rng, lanes), passing_at(152, [900], FLOOR, rng, lanes)),
            153: random_row(153, 0.1, rng, lanes)}
    marks = stimulus.counted_frame("reset", rows, FLOOR, kind="reset")
    start = marks["rows"][152] + 300
    stimulus.frames[-1]["reset_cycle"] = start
    stimulus.set_range("reset", start, start + 5, 1)
    stimulus.set_range("ready", start, start + 12, 0)
    rows = {160: row(removed_at(160, [30], FLOOR, rng, lanes, False), passing_at(160, [31], FLOOR, rng, lanes)),
            161: random_row(161, 0.1, rng, lanes)}
    stimulus.counted_frame("after_reset", rows, FLOOR)
    return stimulus


def spacing_stream(lanes, seed):
    """Rows at the closest spacing, each ending in a burst of 255 passing candidates that keeps its
    marker waiting while the next row's removals begin."""
    rng = random.Random(seed)
    stimulus = CountStimulus(lanes)
    burst = range(895, 1023) if lanes == 2 else range(768, 1023)
    rows = {}
    for number, y in enumerate(range(200, 206)):
        removed, _ = removals_first(y, 3 + 20 * number, FLOOR, rng, lanes, 1)
        rows[y] = row(removed, passing_at(y, burst, FLOOR, rng, lanes))
    rows[206] = row(removals_first(206, 64, FLOOR, rng, lanes, 1)[0], passing_at(206, [600], FLOOR, rng, lanes, False))
    stimulus.counted_frame("spacing", rows, FLOOR, gap=MIN_ROW_GAP)
    return stimulus


def open_stream(lanes, seed):
    """A frame start that follows the last row of an open frame with no frame-end tag. The front never
    presents this (its frame end always comes first), so it is the one stream that tells the restart at
    a frame start apart from the restart at a frame end."""
    rng = random.Random(seed)
    stimulus = CountStimulus(lanes)
    rows = {
        300: row(removed_at(300, [10], FLOOR, rng, lanes), passing_at(300, [11], FLOOR, rng, lanes, False)),
        301: removed_at(301, range(500, 530), FLOOR, rng, lanes),
    }
    stimulus.counted_frame("open", rows, FLOOR, frame_end=False, kind="open")
    rows = {310: row(removed_at(310, [20, 21], FLOOR, rng, lanes), passing_at(310, [22], FLOOR, rng, lanes, False))}
    stimulus.counted_frame("after_open", rows, FLOOR)
    return stimulus


# RUNS

@pytest.fixture(scope="module", params=[2, 1], ids=["two_lanes", "one_lane"])
def lanes(request):
    return request.param


@pytest.fixture(scope="module")
def rows_run(releases, lanes):
    return Run(releases, rows_stream(lanes, 8100 + lanes), f"rows_{lanes}")


@pytest.fixture(scope="module")
def saturation_run(releases, lanes):
    return Run(releases, saturation_stream(lanes, 8200 + lanes), f"saturation_{lanes}")


@pytest.fixture(scope="module")
def frames_run(releases, lanes):
    return Run(releases, frames_stream(lanes, 8300 + lanes), f"frames_{lanes}")


@pytest.fixture(scope="module")
def spacing_run(releases, lanes):
    return Run(releases, spacing_stream(lanes, 8400 + lanes), f"spacing_{lanes}")


# COUNTS IN ROWS

def test_no_removals_give_zero(rows_run):
    for name in ("zero", "all_pass"):
        expected, observed = rows_run.check_frame(name)
        assert len(observed) >= 3 and set(observed.values()) == {0}
        assert all(rows_run.markers[y] & LOW_HALF == 0 for y in observed)


def test_some_removed_in_each_row(rows_run):
    frame = rows_run.frames["some"]
    expected, observed = rows_run.check_frame("some")
    assert all(removed_in(frame, y) > 0 for y in frame["rows"]) and len(observed) == len(frame["rows"])
    assert observed == {y: removed_in(frame, y) for y in frame["rows"]}


def test_rows_without_a_marker_carry_their_count(rows_run):
    expected, observed = rows_run.check_frame("carry")
    assert 41 not in observed and 44 not in observed and 47 not in observed
    assert observed[45] == 5 + 7 + 3 + 2 and observed[46] == 0 and observed[49] == 60 + 10


def test_both_lanes_removed_in_one_slot(rows_run):
    # With one lane the frame carries one candidate a slot, so the same rows count one a slot.
    expected, observed = rows_run.check_frame("both_lanes")
    if rows_run.stimulus.lanes == 2:
        assert observed == {50: 60, 51: 20, 52: 4}
    else:
        assert observed == {50: 30, 51: 20, 52: 2}


def test_removals_in_the_last_slot(rows_run):
    expected, observed = rows_run.check_frame("last_slot")
    lanes = rows_run.stimulus.lanes
    assert observed == {60: lanes, 61: 64, 62: 63 + lanes, 63: 64, 64: 3 * lanes, 65: 128, 66: 190 + lanes}


# SATURATION

def test_saturation_at_2047(saturation_run):
    expected, observed = saturation_run.check_frame("saturation")
    values = [observed[y] for y in sorted(observed)]
    assert values == [2047, 2, 2047, 2, 2046, 2, 2047, 2]
    totals = []
    count = 0
    frame = saturation_run.frames["saturation"]
    for y in sorted(frame["rows"]):
        count += removed_in(frame, y)
        if y in observed:
            totals.append(count)
            count = 0
    assert totals[0::2] == [2047, 2048, 2046, 4000 if saturation_run.stimulus.lanes == 2 else 3000]


# FRAME STARTS AND RESETS

def test_frame_start_restarts_the_count(frames_run):
    before, _ = frames_run.check_frame("trailing")
    after, observed = frames_run.check_frame("after_trailing")
    assert before == {100: 2 * frames_run.stimulus.lanes} and removed_in(frames_run.frames["trailing"], 101) == 9
    assert observed == {110: frames_run.stimulus.lanes, 111: 1}


def test_frame_start_at_the_closest_spacing(frames_run):
    frame = frames_run.frames["close_before"]
    marks = frame["marks"]
    following = frames_run.frames["close_after"]["marks"]["start"]
    assert following == marks["last_slots"][121] + 2, "the frame end and start do not follow the last slot"
    expected, observed = frames_run.check_frame("close_before")
    assert observed == {120: 2 * frames_run.stimulus.lanes} and removed_in(frame, 121) > 30
    expected, observed = frames_run.check_frame("close_after")
    lanes = frames_run.stimulus.lanes
    assert observed == {130: 3 * lanes, 131: lanes}
    marks = frames_run.frames["marked_before"]["marks"]
    assert frames_run.frames["marked_after"]["marks"]["start"] == marks["last_slots"][171] + 2
    expected, observed = frames_run.check_frame("marked_before")
    assert observed == {170: 1, 171: 4 if lanes == 2 else 2}
    expected, observed = frames_run.check_frame("marked_after")
    assert observed == {180: 2 * lanes}


def test_reset_mid_frame(frames_run):
    frame = frames_run.frames["reset"]
    reset = frame["reset_cycle"]
    expected, observed = frames_run.check_frame("reset", before=reset)
    assert observed == expected == {150: 2 * frames_run.stimulus.lanes}
    assert 152 not in frames_run.markers and frame["marks"]["rows"][152] < reset < frame["marks"]["last_slots"][152]
    expected, observed = frames_run.check_frame("after_reset")
    assert observed[160] == 1


def test_refused_marker_loses_its_count(frames_run):
    frame = frames_run.frames["refused"]
    expected, observed = frames_run.check_frame("refused")
    lost = sorted(set(expected) - set(observed))
    assert lost == [142, 143], f"refused markers of rows {lost}"
    assert all(expected[y] > 0 for y in lost)
    assert observed[145] == removed_in(frame, 144) + removed_in(frame, 145) == 20
    frames = split_frames(frames_run.stimulus, frames_run.words)
    end = decode_word(frames[frames_run.stimulus.frames.index(frame)][-1])
    assert end["kind"] == "frame" and end["lost_marker"] == 1


# CLOSEST ROW SPACING AND THE HELD VALUE

def test_closest_row_spacing(spacing_run):
    frame = spacing_run.frames["spacing"]
    expected, observed = spacing_run.check_frame("spacing")
    assert observed == {y: 3 + 20 * (y - 200) for y in range(200, 206)} | {206: 64}
    ends = [cycle for cycle, _ in spacing_run.trace["E"]]
    assert min(b - a for a, b in zip(ends, ends[1:])) == len(SLOTS) + MIN_ROW_GAP
    assert frame["marks"]["rows"][201] - frame["marks"]["last_slots"][200] == MIN_ROW_GAP + 1


RUNS_OF = ("rows_run", "saturation_run", "frames_run", "spacing_run")
CHANGE_MESSAGE = "held removed count changed"
READ_MESSAGE = "row marker of row"
READ_FIRST = 3
READ_LIMIT = 131
LATE_READ = pytest.mark.xfail(strict=True, reason="the bound of 129 leaves out the writer's pipeline stages; the "
                              "RTL reads the held value up to 131 edges after the row end's first write of it")


def test_held_value_written_only_at_row_ends(rows_run, saturation_run, frames_run, spacing_run):
    """removed_check: the held count changes only at the row end's first three edges, one slice at each,
    and then not again for 1,022 edges."""
    for name, run in zip(RUNS_OF, (rows_run, saturation_run, frames_run, spacing_run)):
        messages = [line for line in held_value_errors(run) if CHANGE_MESSAGE in line]
        assert not messages, f"{name}: {len(messages)} errors, the first: {messages[0]}"
        changes = [cycle for cycle, _ in run.trace["C"]]
        assert changes, f"{name}: the held count never changed"


def reads_of(runs):
    """Every marker's read from the trace, checked against the words: one read a row, with the value that
    its marker carries."""
    result = []
    for name, run in zip(RUNS_OF, runs):
        reads = run.trace["R"]
        assert len(reads) >= len(run.markers), f"{name}: fewer reads than markers"
        written = {y: value & REMOVED_MASK for y, value in run.markers.items()}
        assert all(written[y] == value for _, y, value, _ in reads if y in written)
        assert len({y for _, y, _, _ in reads}) == len(reads)
        result += [since for *_, since in reads]
    return result


def test_every_marker_reads_its_own_row_within_129_cycles(request, lanes, rows_run, saturation_run, frames_run,
                                                           spacing_run):
    """Every marker reads the count that its own row end wrote, at most 129 edges after that write. A full
    record queue needs two lanes, so the bound holds with one lane."""
    if lanes == 2:
        request.applymarker(LATE_READ)
    latest = max(reads_of((rows_run, saturation_run, frames_run, spacing_run)))
    print(f"latest read {latest} edges after the row end's write of the held value")
    assert latest <= 129


def test_every_marker_reads_its_own_row_within_the_pipeline_bound(rows_run, saturation_run, frames_run,
                                                                    spacing_run):
    """removed_check: every marker built reads the count that its own row end wrote, 3 to 131 edges after
    the first write of it. With two lanes the closest row spacing keeps a marker behind a full record queue
    and reaches 131."""
    runs = (rows_run, saturation_run, frames_run, spacing_run)
    reads = reads_of(runs)
    print(f"reads {min(reads)} to {max(reads)} edges after the row end's write of the held value")
    assert READ_FIRST <= min(reads) and max(reads) <= READ_LIMIT
    assert min(reads) == READ_FIRST, "no marker was read in the cycle after the high slice's write"
    if rows_run.stimulus.lanes == 2:
        assert max(reads) == READ_LIMIT, "no stream kept a marker waiting behind a full queue"
    for name, run in zip(RUNS_OF, runs):
        messages = [line for line in held_value_errors(run) if READ_MESSAGE in line]
        assert not messages, f"{name}: {len(messages)} errors, the first: {messages[0]}"


# FIELD PLACE

def test_field_place_and_the_release_1_2_word(rows_run, saturation_run, frames_run, spacing_run):
    for run in (rows_run, saturation_run, frames_run, spacing_run):
        assert len(run.words) == len(run.older)
        for (cycle, word), (older_cycle, older) in zip(run.words, run.older):
            assert cycle == older_cycle, f"word {word:016x} written in cycle {cycle}, release 1.2 in {older_cycle}"
            if is_row_marker(word):
                assert older & LOW_HALF == 0 and word & ~REMOVED_MASK == older, f"{word:016x} against {older:016x}"
            else:
                assert word == older, f"{word:016x} against {older:016x}"
    assert REMOVED_LIMIT in [saturation_run.removed(y) for y in saturation_run.markers]


def model_words(stimulus, words):
    """The model's words of release 1.2 for every frame, with the cut rows and refused markers taken from
    the words as the contour tests do."""
    frames = split_frames(stimulus, words)
    writer = ContourWriter(stimulus.lanes)
    result = []
    for frame, observed in zip(stimulus.frames, frames):
        if frame["kind"] == "reset":
            result.append((ContourWriter(stimulus.lanes).frame(frame["rows"], last_y=frame["last_y"],
                                                                step_floor=frame["floor"]), True))
            writer = ContourWriter(stimulus.lanes)
            continue
        delivered, lost = {}, set()
        if frame["kind"] == "cut":
            for y in frame["rows"]:
                delivered[y] = sum(1 for word in observed if not word >> 63 and decode_word(word)["y"] >> 5 == y)
            lost = {y for y in removed_reference(frame) if y not in markers_by_row([(0, word) for word in observed])}
        result.append((writer.frame(frame["rows"], last_y=frame["last_y"], delivered=delivered, lost_markers=lost,
                                    step_floor=frame["floor"]), False))
    return frames, result


def test_other_fields_match_the_model(rows_run, saturation_run, frames_run, spacing_run):
    for run in (rows_run, saturation_run, frames_run, spacing_run):
        frames, expected = model_words(run.stimulus, run.words)
        assert len(frames) == len(expected)
        for frame, observed, (want, prefix) in zip(run.stimulus.frames, frames, expected):
            masked = [word & ~REMOVED_MASK if is_row_marker(word) else word for word in observed]
            if prefix:
                assert 0 < len(masked) < len(want)
                want = want[:len(masked)]
            assert masked == want, f"frame {frame['name']} differs from the model"


# FRAME START WITHOUT A FRAME END

def test_frame_start_without_a_frame_end(releases):
    run = Run(releases, open_stream(2, 8500), "open_2")
    assert not held_value_errors(run)
    expected, observed = run.check_frame("open")
    assert observed == {300: 2}
    expected, observed = run.check_frame("after_open")
    assert observed == {310: 4}


# THE HELD-VALUE CHECK ON A BAD STREAM

def test_held_value_check_fails_on_rows_closer_than_the_specification(releases):
    """Rows of 300 slots end 430 cycles apart, against the 1,152 that full rows at the closest spacing
    take, so the held count changes too soon and the check must fail the run."""
    rng = random.Random(8600)
    stimulus = CountStimulus(2)
    rows = {y: row(removed_at(y, range(10, 10 + y - 399), FLOOR, rng, 2), passing_at(y, [200], FLOOR, rng, 2))
            for y in range(400, 404)}
    stimulus.counted_frame("short_rows", rows, FLOOR, gap=MIN_ROW_GAP, slots=range(1, 301))
    result = simulate(releases[1], stimulus, "short_rows_2", check=False)
    output = result.stdout + result.stderr
    assert result.returncode != 0, "the run passed with the held count changing every 430 cycles"
    assert "edges after its previous change" in output, output[-3000:]


def test_read_check_fails_one_edge_below_the_pipeline_bound(releases):
    """The closest row spacing with two lanes and the read bound set to 130: the markers read 131 edges
    after the write must fail the run."""
    result = simulate(releases[1], spacing_stream(2, 8402), "read_limit_2", check=False,
                      plusargs=[f"+read_limit={READ_LIMIT - 1}"])
    output = result.stdout + result.stderr
    assert result.returncode != 0, "the run passed with the read bound one edge below the pipeline's"
    late = [line for line in output.splitlines() if READ_MESSAGE in line and f"{READ_LIMIT} edges after" in line]
    assert late, output[-3000:]
