from collections import defaultdict

import numpy as np

from .formats import to_signed

# IMAGE
WIDTH = 2048
HEIGHT = 1536
PAIRS = WIDTH // 2
FIRST_SLOT = 1
LAST_SLOT = 1022

# PACKETS
PACKET_REGISTERS = 1
PACKET_GRID = 2
GRID_NODES = 825

# REGISTERS, in packet address order
THRESHOLD = 0
X0 = 1
X1 = 2
Y0 = 3
Y1 = 4
STEP_MIN = 5
REGISTER_RESET = (0, 0, WIDTH - 1, 0, HEIGHT - 1, 0)
REGISTER_MASK = (0xFFFF, 0x7FF, 0x7FF, 0x7FF, 0x7FF, 0x3FF)

# Register addresses that each release takes; a packet skips the others. Release 1.3 has the
# register map of release 1.2 and adds the removed count to the row marker (zel.contour).
RELEASES = {"1.1": 5, "1.2": 6, "1.3": 6}
DEFAULT_RELEASE = "1.1"

# Cycles from a port word to the parser's registered events, and to the tag sequencer.
EVENT_DELAY = 7
RUN_LOOKAHEAD = 5
# Cycles from the port word of pair k + 1 to the front's outputs for slot k.
SLOT_LATENCY = 10


# STREAM BUILDERS

def header_word(kind, address, count):
    return (kind << 20) | (address << 10) | count


def register_packet(address, values):
    words = [(1, 1, 0, header_word(PACKET_REGISTERS, address, len(values)))]
    for value in values:
        words.append((1, 0, 0, value & 0xFFFF))
    return words


def grid_packet(address, nodes):
    words = [(1, 1, 0, header_word(PACKET_GRID, address, len(nodes)))]
    for x_offset, y_offset in nodes:
        words.append((1, 0, 0, x_offset & 0xFFFF))
        words.append((1, 0, 0, y_offset & 0xFFFF))
    return words


def row_words(pixels, frame_start=False):
    words = []
    for j in range(len(pixels) // 2):
        data = (pixels[2 * j + 1] << 12) | pixels[2 * j]
        first = j == 0
        words.append((1, int(first and frame_start), int(first), data))
    return words


def idle_words(count):
    return [(0, 0, 0, 0)] * count


# PARSER

def _new_frame(shadow, grid):
    return {
        'rows': [],
        'partial': None,
        'threshold': shadow[THRESHOLD],
        'roi': (shadow[X0], shadow[X1], shadow[Y0], shadow[Y1]),
        'step_min': shadow[STEP_MIN],
        'grid': list(grid),
        'short': True,
        'ended': False,
    }


def register_count(release):
    """Register addresses that a release takes, from 0 up."""
    if release not in RELEASES:
        raise ValueError(f"release {release!r} is not one of {', '.join(RELEASES)}")
    return RELEASES[release]


class StreamParser:
    """Input unit state, stepped once per clk_pix cycle from reset."""

    def __init__(self, release=DEFAULT_RELEASE):
        self.registers = register_count(release)
        self.pending = list(REGISTER_RESET)
        self.shadow = list(REGISTER_RESET)
        self.grid = [None] * GRID_NODES
        self.grid_writes = []
        self.frames = []
        self.frame = None
        self.in_row = False
        self.row = 0
        self.pair = 0
        self.pixels = []
        self.packet = None

    def _end_frame(self, short, events):
        self.frame['short'] = short
        self.frame['ended'] = True
        events.append(('frame_end', self.frame, short))
        self.frame = None

    def _cut_row(self, events):
        self.frame['partial'] = self.pixels
        self.frame['cut_pairs'] = self.pair
        events.append(('cut', self.frame, self.pair))
        self.in_row = False
        self._end_frame(True, events)

    def _accept_pair(self, data, events):
        j = self.pair
        self.pixels.append(data & 0xFFF)
        self.pixels.append(data >> 12)
        if j == 3 and self.row >= 6:
            events.append(('run_start', self.frame, self.row - 3))
        self.pair = j + 1
        if j == PAIRS - 1:
            self.frame['rows'].append(self.pixels)
            self.in_row = False
            if self.row == HEIGHT - 1:
                self._end_frame(False, events)

    def _begin_row(self, data, events):
        self.in_row = True
        self.pair = 0
        self.pixels = []
        self._accept_pair(data, events)

    def _payload(self, data):
        packet = self.packet
        address = packet['address']
        if packet['kind'] == PACKET_REGISTERS:
            if address < self.registers:
                self.pending[address] = data & REGISTER_MASK[address]
            packet['address'] = address + 1
            packet['left'] -= 1
        elif not packet['half']:
            packet['x'] = data & 0xFFFF
            packet['half'] = True
        else:
            if address < GRID_NODES:
                y_offset = data & 0xFFFF
                self.grid[address] = (to_signed(packet['x'], 16), to_signed(y_offset, 16))
                self.grid_writes.append((address, (y_offset << 16) | packet['x']))
            packet['half'] = False
            packet['address'] = address + 1
            packet['left'] -= 1
        if packet['left'] == 0:
            self.packet = None

    def step(self, word):
        valid, frame_start, row_start, data = word
        valid = bool(valid)
        frame_word = valid and bool(frame_start) and bool(row_start)
        row_word = valid and bool(row_start) and not frame_start
        header = valid and bool(frame_start) and not row_start
        plain = valid and not frame_start and not row_start
        events = []

        if self.packet is not None:
            if plain:
                self._payload(data)
                return events
            self.packet = None

        if self.in_row:
            if plain:
                self._accept_pair(data, events)
                return events
            self._cut_row(events)

        if frame_word:
            if self.frame is not None:
                self._end_frame(True, events)
            self.shadow = list(self.pending)
            self.frame = _new_frame(self.shadow, self.grid)
            self.frames.append(self.frame)
            events.append(('frame_start', self.frame))
            self.row = 0
            self._begin_row(data, events)
        elif header:
            if self.frame is not None:
                self._end_frame(True, events)
            kind = (data >> 20) & 0xF
            count = data & 0x3FF
            if kind in (PACKET_REGISTERS, PACKET_GRID) and count > 0:
                self.packet = {'kind': kind, 'address': (data >> 10) & 0x3FF,
                               'left': count, 'half': False, 'x': 0}
        elif row_word and self.frame is not None:
            self.row += 1
            self._begin_row(data, events)
        return events


def parse_stream(words, release=DEFAULT_RELEASE):
    parser = StreamParser(release)
    for word in words:
        parser.step(word)
    return parser.frames


# GRADIENT AND CANDIDATES

def _gradients(frame):
    pixels = np.array(frame['rows'], dtype=np.int64).reshape(-1, WIDTH)
    rows = pixels.shape[0]
    gx = np.zeros((rows, WIDTH), dtype=np.int64)
    gy = np.zeros((rows, WIDTH), dtype=np.int64)
    if rows >= 3:
        smooth = pixels[:-2] + 2 * pixels[1:-1] + pixels[2:]
        diff = pixels[2:] - pixels[:-2]
        gx[1:-1, 1:-1] = smooth[:, 2:] - smooth[:, :-2]
        gy[1:-1, 1:-1] = diff[:, :-2] + 2 * diff[:, 1:-1] + diff[:, 2:]
    return gx, gy


def _slot_limit(frame, y):
    """Highest slot k presented for centre row y, or 0 for none."""
    rows = len(frame['rows'])
    if y < 3 or y > HEIGHT - 4:
        return 0
    if y + 3 < rows:
        return LAST_SLOT
    if y + 3 == rows and frame['partial'] is not None:
        return max(0, frame['cut_pairs'] - 3)
    return 0


def candidate_map(frame, threshold=None, roi=None):
    """Magnitude and candidate flag of every position, as arrays of rows by columns."""
    if threshold is None:
        threshold = frame['threshold']
    if roi is None:
        roi = frame['roi']
    x0, x1, y0, y1 = roi
    gx, gy = _gradients(frame)
    magnitude = np.abs(gx) + np.abs(gy)
    rows = magnitude.shape[0]
    candidate = np.zeros((rows, WIDTH), dtype=bool)
    # Centre row 3 needs rows 0 to 6: six full rows and a seventh that is cut after pair 3 present its
    # slots 1 to j - 3 (_slot_limit), so only a frame of fewer than six full rows has no candidates.
    if rows < 6:
        return magnitude, candidate

    ax = np.abs(gx)
    ay = np.abs(gy)
    horizontal = 5 * ay <= 2 * ax
    vertical = ~horizontal & (5 * ax <= 2 * ay)
    same_sign = ~horizontal & ~vertical & ((gx > 0) == (gy > 0))
    opposite = ~horizontal & ~vertical & ~same_sign

    padded = np.zeros((rows + 2, WIDTH + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = magnitude

    def shifted(dy, dx):
        return padded[1 + dy:rows + 1 + dy, 1 + dx:WIDTH + 1 + dx]

    first = np.where(horizontal, shifted(0, -1),
            np.where(vertical, shifted(-1, 0),
            np.where(same_sign, shifted(-1, -1), shifted(-1, 1))))
    second = np.where(horizontal, shifted(0, 1),
             np.where(vertical, shifted(1, 0),
             np.where(same_sign, shifted(1, 1), shifted(1, -1))))
    survives = (magnitude > first) & (magnitude >= second) & (magnitude >= threshold)

    xs = np.arange(WIDTH)
    column_ok = (xs >= 3) & (xs <= WIDTH - 4) & (xs - 3 >= x0) & (xs + 3 <= x1)
    for y in range(rows):
        limit = _slot_limit(frame, y)
        if limit == 0 or y - 3 < y0 or y + 3 > y1:
            continue
        presented = column_ok & (xs // 2 >= FIRST_SLOT) & (xs // 2 <= limit)
        candidate[y] = survives[y] & presented
    return magnitude, candidate


def detect(frame, threshold=None, roi=None):
    """Candidates of a frame in raster order, as (y, x, magnitude)."""
    magnitude, candidate = candidate_map(frame, threshold, roi)
    ys, xs = np.nonzero(candidate)
    return [(int(y), int(x), int(magnitude[y, x])) for y, x in zip(ys, xs)]


def _pixel(frame, x, y):
    rows = frame['rows']
    if y < 0 or x < 0 or x >= WIDTH:
        return None
    if y < len(rows):
        return rows[y][x]
    if y == len(rows) and frame['partial'] is not None and x < len(frame['partial']):
        return frame['partial'][x]
    return None


def window7(frame, x, y):
    """Pixels of rows y-3..y+3 and columns x-3..x+3."""
    return [[_pixel(frame, x + dx, y + dy) for dx in range(-3, 4)] for dy in range(-3, 4)]


def window10(frame, k, y):
    """Measure window of slot k: rows y-3..y+3, columns 2k-4..2k+5, None outside the data."""
    return [[_pixel(frame, 2 * k - 4 + c, y + dy) for c in range(10)] for dy in range(-3, 4)]


# CYCLE MODEL OF THE FRONT'S OUTPUTS

def _empty_tag():
    return {'slot': 0, 'k': 0, 'y': 0, 'row_first': 0, 'row_last': 0,
            'frame_start': 0, 'frame_end': 0, 'frame_short': 0}


def front_trace(words):
    """Every non-idle output cycle of the front for a stream that starts after reset.

    Returns a list of dicts with the output cycle (counted from the first word),
    the tag fields, cand_even, cand_odd, pick_odd, and for slots the frame and k
    so that the caller can build the expected window.
    """
    parser = StreamParser()
    events_at = defaultdict(list)
    shadow_at = {}
    run_ahead = set()
    for cycle, word in enumerate(words):
        for event in parser.step(word):
            events_at[cycle + EVENT_DELAY].append(event)
            if event[0] == 'run_start':
                run_ahead.add(cycle + EVENT_DELAY - RUN_LOOKAHEAD)
        shadow_at[cycle + 2] = tuple(parser.shadow)

    last_cycle = len(words) + PAIRS + 16
    maps = {}
    active = REGISTER_RESET
    shadow = REGISTER_RESET
    running = False
    k_next = 0
    y_run = 0
    run_frame = None
    suppress = False
    start_pending = False
    end_pending = False
    short_pending = False
    trace = []

    for cycle in range(last_cycle):
        shadow = shadow_at.get(cycle, shadow)
        events = events_at.get(cycle, [])
        kinds = {event[0]: event for event in events}
        tag = _empty_tag()
        frame = None
        slot_suppressed = False

        # slot or marker for this cycle
        if 'run_start' in kinds:
            _, frame, y = kinds['run_start']
            running = True
            run_frame = frame
            y_run = y
            suppress = False
            k_next = FIRST_SLOT
        if running:
            if 'cut' in kinds:
                suppress = True
            k = k_next
            tag.update(slot=1, k=k, y=y_run, row_first=int(k == FIRST_SLOT), row_last=int(k == LAST_SLOT))
            frame = run_frame
            slot_suppressed = suppress
            k_next = k + 1
            if k == LAST_SLOT:
                running = False
            emit_start = False
        elif end_pending:
            tag.update(frame_end=1, frame_short=int(short_pending))
            end_pending = False
            emit_start = False
        elif start_pending and cycle in run_ahead:
            # A frame start waits for its frame's first run, so a frame without slots has no markers.
            tag.update(frame_start=1)
            emit_start = True
        else:
            emit_start = False

        # pending frame markers, the end before the start
        if emit_start:
            start_pending = False
        if 'frame_end' in kinds:
            if start_pending:
                start_pending = False
            else:
                end_pending = True
                short_pending = kinds['frame_end'][2]
        if 'frame_start' in kinds:
            start_pending = True

        output = cycle + 2
        entry = dict(tag, cycle=output, cand_even=0, cand_odd=0, pick_odd=0)
        if tag['slot']:
            entry['frame'] = frame
            entry['suppressed'] = slot_suppressed
            if not slot_suppressed:
                key = (id(frame), active)
                if key not in maps:
                    maps[key] = candidate_map(frame, active[THRESHOLD], active[X0:Y1 + 1])
                magnitude, candidate = maps[key]
                x = 2 * tag['k']
                y = tag['y']
                even = bool(candidate[y, x])
                odd = bool(candidate[y, x + 1])
                entry['cand_even'] = int(even)
                entry['cand_odd'] = int(odd)
                entry['pick_odd'] = int(odd and (not even or magnitude[y, x + 1] > magnitude[y, x]))
        # The gradient loads its copy one cycle on, when this marker is in its register.
        if tag['frame_start']:
            active = shadow_at.get(cycle + 1, shadow)
        if any(tag.values()):
            trace.append(entry)
    return trace
