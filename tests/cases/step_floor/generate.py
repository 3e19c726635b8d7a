import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

import generate  # noqa: E402
from generate import CHECK_EXACT, DENSE_ROTATION, DENSE_THRESHOLD, Case  # noqa: E402
from model.zel import front, stream  # noqa: E402

RELEASE = "1.2"
NAME = "step_floor"
FRAME_ROWS = 10
STEP_LIMIT = (1 << 10) - 1

# Rotations of a frame's first row that put candidates up to x = 2,044 into the last centre row (6),
# so that the frame's last candidates leave the front at the end of its last row. The last
# candidates of the first have steps of 538 to 545, below the band's median, and those of the
# second 598 to 616.
LOW_END = 704
HIGH_END = 192


class FloorCase(Case):
    """A case of one clean stream whose expected words come from the release's model."""

    def expected(self):
        if self.restarts or self.marks:
            raise ValueError(f"{self.name}: the release's case has no resets and checks every frame exactly")
        frames = stream.run_frames(self.words, self.lanes, RELEASE)
        if not all(frame['ended'] for frame in frames):
            raise ValueError(f"{self.name}: a frame never ends; end the stream with a packet")
        return [(CHECK_EXACT, frame) for frame in frames]


def band_frame(case, index, rotation, floor=None):
    """Ten rows of the dense band, with no blanking after the last one.

    A floor comes as a one-register packet between the last row and the next frame start, so the
    front takes the new floor while the last candidates of the frame before are still in the lanes.
    """
    if floor is not None:
        case.stream_words(front.register_packet(front.STEP_MIN, [floor]))
    for y in range(FRAME_ROWS):
        last = y == FRAME_ROWS - 1
        case.row(index, rotation + DENSE_ROTATION * y, y == 0, 0 if last else generate.BLANKING)


def band_steps(case):
    """Steps of the first frame's candidates, before any floor."""
    first = stream.frames(case.words, case.lanes, RELEASE)[0]
    return sorted(value.step for row in first['rows'].values() for value in row)


def check_flight(case):
    """Count per frame of the candidates that leave the front after the next frame's floor is taken
    and that the two floors decide differently.

    Without the contour writer's own copy of the floor, these would come out wrong.
    """
    frames = stream.frames(case.words, case.lanes, RELEASE)
    starts = [i for i, word in enumerate(case.words) if word[0] and word[1] and word[2]]
    order = {}
    late = [0] * len(frames)
    for entry in front.front_trace(case.words):
        if not entry['slot'] or entry['suppressed']:
            continue
        number = order.setdefault(id(entry['frame']), len(order))
        if number + 1 >= len(frames) or entry['cycle'] < starts[number + 1] + 2:
            continue
        old, new = frames[number]['step_floor'], frames[number + 1]['step_floor']
        row = {value.x: value for value in frames[number]['rows'].get(entry['y'], [])}
        for x in (2 * entry['k'], 2 * entry['k'] + 1):
            if x in row and (row[x].step >= old) != (row[x].step >= new):
                late[number] += 1
    return late


def step_floor():
    case = FloorCase(NAME)
    rng = np.random.default_rng(24)
    case.grid(generate.smooth_grid(rng, 2.0))
    case.stream_words(front.register_packet(0, [DENSE_THRESHOLD, 0, front.WIDTH - 1, 0, front.HEIGHT - 1, 0]))
    case.blank(64)
    index = case.base(generate.dense_row())

    # Floors of 0, the band's median step, 1,023 (nothing passes), 0 and the median again. Each
    # frame ends with candidates that its own floor and the next one decide differently.
    band_frame(case, index, LOW_END)
    steps = band_steps(case)
    median = steps[len(steps) // 2]
    band_frame(case, index, HIGH_END, median)
    band_frame(case, index, HIGH_END, STEP_LIMIT)
    band_frame(case, index, LOW_END, 0)
    band_frame(case, index, HIGH_END, median)
    case.registers(DENSE_THRESHOLD)
    case.blank(64)

    frames = stream.frames(case.words, case.lanes, RELEASE)
    assert [frame['step_floor'] for frame in frames] == [0, median, STEP_LIMIT, 0, median]
    assert median in steps and max(steps) < STEP_LIMIT
    for frame in frames[1::3]:
        found = [value.step for row in frame['rows'].values() for value in row]
        assert 0.3 * len(found) < sum(step < median for step in found) < 0.7 * len(found)
    late = check_flight(case)
    assert all(count >= 4 for count in late[:-1]), late
    return case


def summary(frames):
    lines = generate.summary(NAME, frames)
    for line, (_, frame) in zip(lines, frames):
        print(f"{line}, floor {frame['step_floor']}")


def main(arguments):
    root = os.path.dirname(HERE)
    if arguments[:1] == ["--out"]:
        root = arguments[1]
    frames = step_floor().write(root)
    summary(frames)


if __name__ == "__main__":
    main(sys.argv[1:])
