"""Top level of the model: a pixel stream in, the words of the record FIFO out."""

from . import contour, correction, front, lane

FIRST_CENTRE_ROW = 3
LAST_CENTRE_ROW = front.HEIGHT - 4


def last_centre_row(frame):
    """Centre row of the frame's last presented slot, or None when it presented none."""
    rows = len(frame['rows'])
    last = rows - 4
    if frame['partial'] is not None and frame.get('cut_pairs', 0) > 3 and rows >= 6:
        last = rows - 3
    last = min(last, LAST_CENTRE_ROW)
    if last < FIRST_CENTRE_ROW:
        return None
    return last


def presented(words, release=front.DEFAULT_RELEASE):
    """For each frame of a stream that starts after reset, in order, whether it presents a slot.

    Only a frame that presents a slot has markers, so these flags pair the frame-start words that the
    design takes with the frames of frames() and run_frames().
    """
    return [last_centre_row(frame) is not None for frame in front.parse_stream(words, release)]


def slot_candidates(frame, lanes):
    """Candidate positions of a frame as {y: [x, ...]} in raster order.

    With one lane a slot keeps only its stronger position, the even one on a tie.
    """
    found = front.detect(frame)
    rows = {}
    for y, x, magnitude in found:
        rows.setdefault(y, []).append((x, magnitude))
    if lanes == 2:
        return {y: [x for x, _ in row] for y, row in rows.items()}
    picked = {}
    for y, row in rows.items():
        best = {}
        for x, magnitude in row:
            k = x >> 1
            if k not in best or magnitude > best[k][1]:
                best[k] = (x, magnitude)
        picked[y] = [best[k][0] for k in sorted(best)]
    return picked


def measure(frame, x, y):
    """Candidate (x, corrected x, corrected y, angle, step) of the pixel (x, y)."""
    angle, step, dx, dy = lane.lane(front.window7(frame, x, y))
    cx, cy = correction.correct(x, y, dx, dy, frame['grid'])
    return contour.Candidate(x, cx, cy, angle, step)


def frame_rows(frame, lanes=2):
    """Measured candidates of a frame as {y: [Candidate, ...]}, ascending in y."""
    positions = slot_candidates(frame, lanes)
    return {y: [measure(frame, x, y) for x in positions[y]] for y in sorted(positions)}


def frames(words, lanes=2, release=front.DEFAULT_RELEASE):
    """Frames of a stream that starts after reset, each as a dict.

    A frame holds its rows of measured candidates ('rows'), whether it ended
    ('ended'), its 'short' flag, the centre row of its last slot ('last_y')
    and the step_min taken at its frame start ('step_floor', always 0 under
    release 1.1). The rows keep the candidates below the floor, which the
    contour writer removes. A frame that presents no slot is left out, since
    the front gives it no markers.
    """
    result = []
    for frame in front.parse_stream(words, release):
        last = last_centre_row(frame)
        if last is None:
            continue
        result.append({
            'rows': frame_rows(frame, lanes),
            'ended': frame['ended'],
            'short': frame['short'],
            'last_y': last,
            'step_floor': frame['step_min'],
        })
    return result


def step_floor(frame):
    return frame.get('step_floor', 0)


def frame_words(writer, frame):
    """Words of one frame from a ContourWriter; an unended frame has no frame-end marker."""
    return writer.frame(frame['rows'], short=frame['short'], last_y=frame['last_y'],
                        frame_end_lost=not frame['ended'], step_floor=step_floor(frame))


def run(words, lanes=2, release=front.DEFAULT_RELEASE):
    """Expected FIFO words of a stream that starts after reset, with no FIFO pressure.

    words: one (valid, frame_start, row_start, data) tuple per clk_pix cycle.
    release: "1.1", "1.2" or "1.3". Releases 1.2 and 1.3 take register 5 as step_min, and release 1.3's
    row markers report the candidates that the floor removed.
    """
    writer = contour.ContourWriter(lanes, contour.reports_removed(release))
    result = []
    for frame in frames(words, lanes, release):
        result.extend(frame_words(writer, frame))
    return result


def link_memories(words, lanes=2, memories=None, release=front.DEFAULT_RELEASE):
    """LINK0 and LINK1 after a stream that starts after reset, as two {address: word} dicts.

    The first centre row after reset writes LINK0, and the two swap at the end of every presented
    centre row, whether it had candidates or not. A row writes its link words from address 0 up, so
    the words of an earlier and longer row stay above them. memories gives the words held before the
    stream (by BIST, for example); they are copied, not changed.
    """
    result = tuple(dict(memory) for memory in memories) if memories else ({}, {})
    bank = 0
    for frame in frames(words, lanes, release):
        for y in range(FIRST_CENTRE_ROW, frame['last_y'] + 1):
            numbered, _ = contour.number_row(frame['rows'].get(y, []), step_floor(frame))
            for address, word in enumerate(contour.link_words(numbered)):
                result[bank][address] = word
            bank ^= 1
    return result


def run_frames(words, lanes=2, release=front.DEFAULT_RELEASE):
    """Expected FIFO words of the stream split by frame, each with its rows.

    Each entry holds 'words' (the frame's words with no FIFO pressure) and
    'rows', a list of (y, records, numbered, cap_dropped) per row that had
    candidates, where records are the row's candidate records in number
    order. A row cut by a full FIFO delivers a prefix of its records. A row
    whose candidates all lie below the frame's step floor is left out.
    """
    writer = contour.ContourWriter(lanes, contour.reports_removed(release))
    result = []
    for frame in frames(words, lanes, release):
        rows = []
        previous_y = None
        previous = {}
        for y, candidates in frame['rows'].items():
            numbered, cap_dropped = contour.number_row(candidates, step_floor(frame))
            if previous_y != y - 1:
                previous = {}
            links, previous = contour.link_row(numbered, previous)
            previous_y = y
            if not numbered:
                continue
            records = [contour.record_word(value.cx, value.cy, value.angle, value.step, link)
                       for value, link in zip(numbered, links)]
            rows.append((y, records, len(numbered), cap_dropped))
        result.append({'words': frame_words(writer, frame), 'rows': rows,
                       'short': frame['short'], 'last_y': frame['last_y'],
                       'ended': frame['ended'], 'step_floor': step_floor(frame)})
    return result
