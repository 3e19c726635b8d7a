import pytest

from model.zel.contour import (
    NO_LINK,
    ContourWriter,
    Candidate,
    angle10,
    angles_close,
    decode_word,
    frame_end_word,
    frame_words,
    frame_words_cut,
    link_words,
    record_word,
    row_marker_word,
)


def at(x, angle, step=0):
    return Candidate(x, x << 5, 0, angle, step)


def records(words):
    return [decode_word(word) for word in words if not word >> 63]


def markers(words, kind):
    return [decode_word(word) for word in words if decode_word(word)["kind"] == kind]


def links_of_row(rows, y):
    """Links of row y's records, from a frame of the given rows."""
    words = frame_words(rows, last_y=max(rows))
    result = []
    current = []
    for word in words:
        fields = decode_word(word)
        if fields["kind"] == "record":
            current.append(fields["link"])
        elif fields["kind"] == "row":
            if fields["y"] == y:
                result = current
            current = []
    return result


# ANGLES

def test_angle_rounding_boundary():
    assert angle10(0) == 0
    assert angle10(257) == 64
    assert angle10(258) == 65
    assert angle10(4094) == 0
    assert angles_close(0, 257)
    assert not angles_close(1, 258)
    assert angles_close(257, 0)
    assert not angles_close(258, 1)
    assert angles_close(4095, 200)
    assert not angles_close(4095, 260)


def test_link_at_angle_boundary():
    rows = {10: [at(100, 0), at(300, 1)], 11: [at(100, 257), at(300, 258)]}
    assert links_of_row(rows, 11) == [0, NO_LINK]


# NUMBERING

def test_numbering_cap():
    dense = [at(x, 1000) for x in range(2, 2 + 300)]
    rows = {20: dense, 21: [at(255, 1000), at(256, 1000), at(257, 1000)]}
    words = frame_words(rows, last_y=21)
    row_markers = markers(words, "row")
    assert len(records(words)) == 255 + 3
    assert row_markers[0]["numbered"] == 255
    assert row_markers[0]["delivered"] == 255
    assert row_markers[0]["dropped"] == 45
    assert row_markers[0]["cut"] == 0
    assert row_markers[1]["dropped"] == 0
    # Number 254 sits at pixel 256; the candidates after it are unnumbered.
    assert links_of_row(rows, 21) == [253, 254, 254]
    frame = markers(words, "frame")[0]
    assert frame["delivered"] == 258
    assert frame["dropped"] == 45


# LINK ORDER

def test_straight_above_wins():
    rows = {5: [at(99, 100), at(100, 100), at(101, 100)], 6: [at(100, 100)]}
    assert links_of_row(rows, 6) == [1]


def test_left_diagonal_breaks_the_tie():
    rows = {5: [at(99, 100), at(101, 100)], 6: [at(100, 100)]}
    assert links_of_row(rows, 6) == [0]


def test_far_angle_above_falls_to_diagonal():
    rows = {5: [at(99, 2048), at(100, 2048), at(101, 100)], 6: [at(100, 100)]}
    assert links_of_row(rows, 6) == [2]


def test_no_link_beyond_one_pixel_or_row():
    rows = {5: [at(98, 100), at(102, 100)], 6: [at(100, 100)], 8: [at(100, 100)]}
    assert links_of_row(rows, 6) == [NO_LINK]
    assert links_of_row(rows, 8) == [NO_LINK]


def test_dense_previous_row():
    previous = [at(20, 2048), at(22, 0), at(24, 2048), at(26, 0)]
    rows = {40: previous, 41: [at(25, 0)]}
    assert links_of_row(rows, 41) == [3]


def test_head_drops_in_empty_slots():
    previous = [at(x, 700) for x in range(100, 300)] + [at(1000, 700)]
    rows = {30: previous, 31: [at(1000, 700)]}
    assert links_of_row(rows, 31) == [200]


def test_link_words():
    assert link_words([at(20, 0), at(21, 4095), at(27, 8)]) == [
        (10 << 22) | (1 << 21) | (0 << 11) | (1 << 10) | 0,
        (13 << 22) | (1 << 10) | 2,
    ]


# QUEUE STEERING

def bank_backlog(slots):
    """Most records that either bank holds, steering by number parity.

    A slot's records are written at the end of its cycle, and the read side
    takes one record a cycle from the next cycle on.
    """
    banks = [0, 0]
    worst = 0
    number = 0
    read = 0
    for pair in slots + [()] * 300:
        if number > read:
            banks[read & 1] -= 1
            read += 1
        for _ in pair:
            if number < 255:
                banks[number & 1] += 1
                number += 1
        worst = max(worst, *banks)
    return worst


def test_queue_steering_bound():
    # Steering by lane would put 170 records into lane 0's queue here.
    assert bank_backlog([(0, 1)] * 85 + [(0,)] * 85) <= 64
    assert bank_backlog([(0, 1)] * 128) == 64
    assert bank_backlog([(0, 1)] * 200) == 64


# MARKER FORMATS

def test_record_layout():
    word = record_word(0xFFFF, 0x1ABCD, 0xFED, 0x3A5, 0x7C)
    assert word == (0xFFFF << 47) | (0x1ABCD << 30) | (0xFED << 18) | (0x3A5 << 8) | 0x7C
    assert word >> 63 == 0
    with pytest.raises(ValueError):
        record_word(1 << 16, 0, 0, 0, 0)


def test_row_marker_layout():
    word = row_marker_word(1532, 200, 255, 0xFFFF, 1)
    assert word >> 62 == 0b10
    assert (word >> 51) & 0x7FF == 1532
    assert (word >> 42) & 0x1FF == 200
    assert (word >> 33) & 0x1FF == 255
    assert (word >> 17) & 0xFFFF == 0xFFFF
    assert (word >> 16) & 1 == 1
    assert word & 0xFFFF == 0


def test_frame_end_layout():
    word = frame_end_word(1532, 0xFFFFF, 0x12345, 1, 0, 1)
    assert word >> 62 == 0b11
    fields = decode_word(word)
    assert fields == {"kind": "frame", "y": 1532, "delivered": 0xFFFFF, "dropped": 0x12345,
                      "interrupted": 1, "short": 0, "lost_marker": 1, "zero": 0}


def test_empty_frame_has_only_its_end():
    words = frame_words({}, last_y=1532)
    assert words == [frame_end_word(1532, 0, 0, 0, 0, 0)]


# CUTS AND DROPS

def test_cut_row_and_sticky_drops():
    rows = {y: [at(x, 100) for x in range(2, 2 + 10)] for y in (50, 51, 52)}
    words = frame_words_cut(rows, delivered={50: 4, 51: 0}, lost_markers={51}, last_y=52)
    row_markers = markers(words, "row")
    assert [m["y"] for m in row_markers] == [50, 52]
    assert row_markers[0]["delivered"] == 4
    assert row_markers[0]["cut"] == 1
    assert row_markers[0]["dropped"] == 6
    # Row 51's drops wait for row 52's marker.
    assert row_markers[1]["dropped"] == 10
    assert row_markers[1]["cut"] == 0
    frame = markers(words, "frame")[0]
    assert frame["delivered"] == 14
    assert frame["dropped"] == 6 + 10 + 1
    assert frame["lost_marker"] == 1
    assert len(records(words)) == 14


def test_sticky_count_crosses_frames():
    writer = ContourWriter()
    rows = {7: [at(x, 0) for x in range(10, 15)]}
    first = writer.frame(rows, delivered={7: 2}, lost_markers={7}, interrupted=True, frame_end_lost=True)
    assert len(first) == 2
    second = writer.frame(rows)
    assert markers(second, "row")[0]["dropped"] == 3


def test_cut_beyond_numbered_is_refused():
    with pytest.raises(ValueError):
        frame_words_cut({9: [at(10, 0)]}, delivered={9: 2})


def test_one_lane_rejects_pairs():
    with pytest.raises(ValueError):
        frame_words({9: [at(10, 0), at(11, 0)]}, lanes=1)


def test_sticky_count_saturates():
    rows = {7: [at(x, 0) for x in range(10, 15)]}
    words = frame_words_cut(rows, delivered={7: 1}, sticky=65533)
    assert markers(words, "row")[0]["dropped"] == 0xFFFF
    assert markers(words, "frame")[0]["dropped"] == 4
