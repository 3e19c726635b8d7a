import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate  # noqa: E402
from generate import (CHECK_RESET, DENSE_ROTATION, DENSE_THRESHOLD, FABRIC_RANDOM,  # noqa: E402
                      FABRIC_STALL, OP_BIST, OP_RESET, RESET_BOTH, RESET_PIX, Case)
from model.zel import contour, front, stream  # noqa: E402

# BIST OPERATIONS (tb/zel_tb.sv)
BIST_LINK_FILL = 0x1
BIST_LINK_CHECK = 0x2
LINK_WORDS = 256
ADDRESS_BITS = 8


class ResetCase(Case):
    """A case with staggered pulses of both resets and pixel resets that release into a held stream."""

    def staggered(self, phase, stagger, delay):
        """Both resets at the minimum length; stagger in eighths of a period, as the bench's OP_RESET."""
        if not -7 <= stagger <= 7:
            raise ValueError("the two pulses overlap only for a stagger of -7 to 7")
        self.program.append((OP_RESET << 28) | (RESET_BOTH << 24) | (phase << 20) | ((stagger & 0xF) << 16) | delay)
        self.restarts.append(len(self.words) + delay)

    def held(self):
        """rst_pix_n for one clk_pix cycle from the edge after the last word, with the stream held.

        The bench releases the pin at a falling edge, so the next word is sampled on the second rising edge
        after the release and is ignored, and the word after it, on the third edge, is the first one taken.
        """
        self.program.append((OP_RESET << 28) | (1 << 27) | (RESET_PIX << 24))
        start = len(self.words)
        self.ignored.add(start)
        self.restarts.append(start + 1)


class LinkCase(Case):
    """A case that fills LINK0 and LINK1 through BIST first and reads them back after its last frame."""

    def __init__(self, name, rng):
        super().__init__(name)
        self.fill = [[int(word) for word in rng.integers(0, 1 << 32, LINK_WORDS)] for _ in range(2)]
        self.program.append((OP_BIST << 28) | (BIST_LINK_FILL << 24))
        self.first_word = len(self.words)

    def check(self):
        self.program.append((OP_BIST << 28) | (BIST_LINK_CHECK << 24))

    def memories(self):
        """The model's LINK0 and LINK1 after the stream, over the BIST fill."""
        held = [dict(enumerate(bank)) for bank in self.fill]
        return stream.link_memories(self.words[self.first_word:], self.lanes, held)

    def write(self, root):
        frames = super().write(root)
        after = self.memories()
        with open(os.path.join(root, self.name, "link_words.hex"), "w") as out:
            for bank in self.fill:
                out.writelines(f"{word:08x}\n" for word in bank)
            for memory in after:
                out.writelines(f"{memory[address]:08x}\n" for address in range(LINK_WORDS))
        return frames


# CASES

LINK_THRESHOLD = 600
LINK_ROWS = 14
# Texture columns of each image row. The band narrows twice, so the later rows of each macro are shorter
# and it ends up holding parts of four rows above one another, with the fill above them.
LINK_COLUMNS = [1400] * 7 + [700] * 2 + [240] * 5


def check_link_lists(case):
    """Every address bit of either macro must tell apart two words that the contour writer wrote."""
    written = stream.link_memories(case.words[case.first_word:], case.lanes)
    for bank, memory in enumerate(written):
        assert len(memory) > LINK_WORDS // 2, (bank, len(memory))
        for bit in range(ADDRESS_BITS):
            assert any(address ^ (1 << bit) in memory and memory[address] != memory[address ^ (1 << bit)]
                       for address in memory), (bank, bit)
    rows = stream.frames(case.words[case.first_word:])[0]['rows']
    counts = [len(contour.link_words(contour.number_row(rows.get(y, []))[0])) for y in range(3, 11)]
    # rows 5, 7 and 9 of LINK0 and rows 6, 8 and 10 of LINK1 each shorter than the one before
    assert counts[6] < counts[4] < counts[2] and counts[7] < counts[5] < counts[3], counts


def link_bist():
    rng = np.random.default_rng(22)
    case = LinkCase("link_bist", rng)
    case.blank(32)
    case.grid(generate.smooth_grid(rng, 2.0))
    case.registers(LINK_THRESHOLD)
    case.blank(64)
    image = generate.texture(rng, LINK_ROWS, 2.0, 600)
    for row, columns in enumerate(LINK_COLUMNS):
        image[row, columns:] = 2000
    case.image_rows(image)
    check_link_lists(case)
    case.registers(LINK_THRESHOLD)
    case.blank(64)
    case.check()
    case.blank(16)
    return case


def reset_minimum():
    case = ResetCase("reset_minimum")
    rng = np.random.default_rng(23)
    case.grid(generate.smooth_grid(rng, 2.0))
    index = case.base(generate.dense_row())

    # Both resets in mid-traffic, with rst_fab_n first by 7, 4 and 1 eighths of a clk_fab period and
    # rst_pix_n first by 1, 4 and 7 eighths of a clk_pix period.
    case.fabric(FABRIC_RANDOM)
    for number, (phase, stagger) in enumerate([(1, -7), (6, 4), (3, -1), (0, 7), (5, -4), (2, 1)]):
        case.registers(DENSE_THRESHOLD)
        case.blank(40)
        for y in range(10):
            if y == 8:
                if number % 2 == 0:
                    case.fabric(FABRIC_STALL, 300)
                    case.fabric(FABRIC_RANDOM, 700)
                case.staggered(phase, stagger, 500)
            case.row(index, DENSE_ROTATION * y, y == 0)
        case.mark(CHECK_RESET)

    # rst_pix_n alone, released into a held stream. A frame start on the second edge after the release is
    # ignored with its frame.
    case.registers(DENSE_THRESHOLD)
    case.blank(600)
    case.held()
    for y in range(8):
        case.row(index, DENSE_ROTATION * y, y == 0)

    # A register packet on the third edge is taken: without its threshold the next frame would differ.
    case.blank(600)
    case.held()
    case.blank(1)
    case.registers(DENSE_THRESHOLD)
    case.blank(40)
    for y in range(10):
        case.row(index, DENSE_ROTATION * y + 3, y == 0)
    case.registers(DENSE_THRESHOLD)

    # A packet on the second edge is ignored whole: its region would leave out the left half of the frame.
    case.blank(600)
    case.held()
    case.registers(DENSE_THRESHOLD, x0=1000)
    case.blank(1)
    case.stream_words(front.register_packet(0, [DENSE_THRESHOLD]))
    case.blank(40)
    for y in range(10):
        case.row(index, DENSE_ROTATION * y + 5, y == 0)
    case.registers(DENSE_THRESHOLD)
    case.blank(64)
    return case


CASES = {
    "link_bist": link_bist,
    "reset_minimum": reset_minimum,
}


def main(arguments):
    root = HERE
    if arguments[:1] == ["--out"]:
        root = arguments[1]
        arguments = arguments[2:]
    for name in arguments or CASES:
        case = CASES[name]()
        frames = case.write(root)
        print("\n".join(generate.summary(name, frames)))


if __name__ == "__main__":
    main(sys.argv[1:])
