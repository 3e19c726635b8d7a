"""Bench programs: the pixel stream of a case folder, and the FIFO words that the model expects for it."""

import pathlib

from . import contour, front, stream

# PROGRAM OPERATIONS
OP_IDLE = 0x0
OP_WORD = 0x1
OP_ROW = 0x2
OP_FABRIC = 0x3
OP_RESET = 0x4
OP_BIST = 0x5
OP_HOLD = 0x6
OP_NOISE = 0x7
OP_END = 0xF

RESET_FAB = 2


class ProgramError(ValueError):
    """A program word that the model cannot follow."""


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def row_table(words):
    """Rows of 2,048 pixels from the row table's {pixel 2j+1, pixel 2j} words."""
    if len(words) % front.PAIRS:
        raise ProgramError(f"the row table holds {len(words)} words, not a whole number of rows")
    rows = []
    for start in range(0, len(words), front.PAIRS):
        pixels = []
        for word in words[start:start + front.PAIRS]:
            pixels.append(word & 0xFFF)
            pixels.append((word >> 12) & 0xFFF)
        rows.append(pixels)
    return rows


class Stream:
    """The clk_pix words that a program drives, with the words after which the pixel domain restarts."""

    def __init__(self):
        self.words = []
        self.ignored = set()      # words that meet the synchronized reset
        self.restarts = []        # first word that the design takes after a reset of rst_pix_n
        self.cleared = set()      # restarts after BIST, which leaves GRID undefined


def replay(program, rows):
    """The Stream of a program, cycle for cycle as the bench drives it."""
    result = Stream()
    words = result.words
    for position, command in enumerate(program):
        operation = command >> 28
        if operation == OP_IDLE:
            words.extend(front.idle_words(command & 0xFFFFFFF))
        elif operation == OP_WORD:
            words.append((1, (command >> 26) & 1, (command >> 25) & 1, command & 0xFFFFFF))
        elif operation == OP_ROW:
            index = command & 0xFFFF
            if index >= len(rows):
                raise ProgramError(f"word {position} names row {index} of a table of {len(rows)}")
            rotation = (command >> 16) & 0x3FF
            pixels = rows[index][2 * rotation:] + rows[index][:2 * rotation]
            words.extend(front.row_words(pixels, bool((command >> 27) & 1)))
        elif operation == OP_RESET:
            which = (command >> 24) & 3
            hold = (command >> 27) & 1
            start = len(words) + (0 if hold else command & 0xFFFF)
            if which != RESET_FAB:
                if hold:
                    # The bench releases a held stream's rst_pix_n at a falling edge, so the next word
                    # meets the synchronized reset and the one after it is the first that is taken.
                    result.ignored.add(start)
                    start += 1
                result.restarts.append(start)
        elif operation == OP_HOLD:
            which = (command >> 24) & 3
            pix_cycles = (command >> 12) & 0xFFF
            fab_cycles = command & 0xFFF
            start = len(words)
            words.extend(front.idle_words(max(pix_cycles, fab_cycles) + 1))
            if which != RESET_FAB:
                release = start + pix_cycles
                result.ignored.update((release, release + 1))
                result.restarts.append(release + 2)
        elif operation == OP_BIST:
            # BIST holds both resets and leaves GRID undefined, so the model starts again without nodes.
            if any(word[0] for word in words):
                result.restarts.append(len(words))
                result.cleared.add(len(words))
        elif operation in (OP_FABRIC, OP_NOISE):
            pass
        elif operation == OP_END:
            return result
        else:
            raise ProgramError(f"word {position} has the unknown operation {operation:x}")
    raise ProgramError("the program has no end word")


def _frame_starts(result, low, high):
    return [i for i in range(low, high)
            if i not in result.ignored and result.words[i][0] and result.words[i][1] and result.words[i][2]]


def expected_frames(result, lanes=2, release=front.DEFAULT_RELEASE):
    """The model's frames in delivery order, each with its FIFO words under no FIFO pressure.

    After a reset of rst_pix_n the model starts again from reset, with the GRID content that the
    stream wrote before it, or with no nodes after BIST. A frame that a reset ends holds the words
    that it would have had without the reset, and the bench checks a prefix of them.
    """
    segments = [0] + result.restarts
    frames = []
    for number, start in enumerate(segments):
        end = segments[number + 1] if number + 1 < len(segments) else len(result.words)
        prefix = []
        if start and start not in result.cleared:
            parser = front.StreamParser()
            for word in result.words[:start]:
                parser.step(word)
            nodes = [node if node is not None else (0, 0) for node in parser.grid]
            prefix = front.grid_packet(0, nodes)
        taken = _frame_starts(result, start, end)
        words = prefix + result.words[start:]
        model = stream.run_frames(words, lanes, release)
        if number + 1 < len(segments):
            model = model[:sum(stream.presented(words, release)[:len(taken)])]
        for frame in model:
            if not frame['ended']:
                raise ProgramError("a frame never ends; the model writes its frame-end marker only at its end")
            frames.append(frame)
    return frames


def run_case(folder, lanes=2, release=front.DEFAULT_RELEASE):
    """FIFO words of a case folder (program.hex and rows.hex), split by frame."""
    folder = pathlib.Path(folder)
    rows = row_table(read_hex(folder / "rows.hex"))
    return expected_frames(replay(read_hex(folder / "program.hex"), rows), lanes, release)


# OUTPUT

def describe(word):
    """One line of text for a FIFO word."""
    fields = contour.decode_word(word)
    if fields["kind"] == "record":
        link = "none" if fields["link"] == contour.NO_LINK else str(fields["link"])
        return (f"record x {fields['x'] / 32:9.5f} y {fields['y'] / 32:9.5f} angle {fields['angle']:4d} "
                f"step {fields['step']:4d} link {link}")
    if fields["kind"] == "row":
        # Release 1.3's removed count is shown when a marker carries one, so earlier releases read as before.
        removed = f" removed {fields['removed']}" if fields['removed'] else ""
        return (f"row y {fields['y']} delivered {fields['delivered']} numbered {fields['numbered']} "
                f"dropped {fields['dropped']} cut {fields['cut']}{removed}")
    return (f"frame-end y {fields['y']} delivered {fields['delivered']} dropped {fields['dropped']} "
            f"interrupted {fields['interrupted']} short {fields['short']} lost-marker {fields['lost_marker']}")


def write_results(frames, folder):
    """Writes fifo.hex, frames.txt and records.txt into `folder`."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    words = [word for frame in frames for word in frame['words']]
    (folder / "fifo.hex").write_text("".join(f"{word:016x}\n" for word in words))
    (folder / "frames.txt").write_text("".join(f"{len(frame['words'])}\n" for frame in frames))
    (folder / "records.txt").write_text("".join(f"{describe(word)}\n" for word in words))
    return words


def compare(words, expect):
    """Index of the first word that differs from `expect`, or None when both are equal."""
    for index, (got, wanted) in enumerate(zip(words, expect)):
        if got != wanted:
            return index
    if len(words) != len(expect):
        return min(len(words), len(expect))
    return None
