import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from zel import front  # noqa: E402
from zel.front import (grid_packet, idle_words, parse_stream, register_packet,  # noqa: E402
                       row_words)

WIDTH = 2048


def flat_rows(count, value=1000):
    return [[value] * WIDTH for _ in range(count)]


def frame_stream(rows, blanking=192):
    words = []
    for index, row in enumerate(rows):
        words += row_words(row, frame_start=index == 0) + idle_words(blanking)
    return words


def frame_of(rows, threshold=0, roi=(0, 2047, 0, 1535)):
    words = register_packet(0, [threshold, *roi]) + frame_stream(rows)
    frames = parse_stream(words)
    assert len(frames) == 1
    return frames[0]


# REFERENCE, written position by position from the rules

def reference_detect(frame):
    rows = frame["rows"]
    x0, x1, y0, y1 = frame["roi"]

    def magnitude_at(x, y):
        gx, gy = gradient_at(x, y)
        return abs(gx) + abs(gy)

    def gradient_at(x, y):
        p = lambda dx, dy: rows[y + dy][x + dx]  # noqa: E731
        gx = (p(1, -1) + 2 * p(1, 0) + p(1, 1)) - (p(-1, -1) + 2 * p(-1, 0) + p(-1, 1))
        gy = (p(-1, 1) + 2 * p(0, 1) + p(1, 1)) - (p(-1, -1) + 2 * p(0, -1) + p(1, -1))
        return gx, gy

    found = []
    for y in range(3, min(len(rows) - 3, 1533)):
        for x in range(3, 2045):
            if x - 3 < x0 or x + 3 > x1 or y - 3 < y0 or y + 3 > y1:
                continue
            gx, gy = gradient_at(x, y)
            m = abs(gx) + abs(gy)
            if 5 * abs(gy) <= 2 * abs(gx):
                a, b = (x - 1, y), (x + 1, y)
            elif 5 * abs(gx) <= 2 * abs(gy):
                a, b = (x, y - 1), (x, y + 1)
            elif (gx > 0) == (gy > 0):
                a, b = (x - 1, y - 1), (x + 1, y + 1)
            else:
                a, b = (x + 1, y - 1), (x - 1, y + 1)
            if m > magnitude_at(*a) and m >= magnitude_at(*b) and m >= frame["threshold"]:
                found.append((y, x, m))
    return found


# PACKETS AND FRAMING

def test_packet_before_first_frame_sets_registers_and_grid():
    words = register_packet(0, [250, 10, 2000, 4, 1500])
    words += grid_packet(823, [(-3, 7), (-32768, 32767), (5, 5)])
    words += grid_packet(0, [(1024, -1024)])
    words += idle_words(3) + frame_stream(flat_rows(8))
    frame = parse_stream(words)[0]
    assert frame["threshold"] == 250
    assert frame["roi"] == (10, 2000, 4, 1500)
    assert frame["grid"][823] == (-3, 7)
    assert frame["grid"][824] == (-32768, 32767)
    assert frame["grid"][0] == (1024, -1024)
    assert frame["grid"][1] is None
    assert len(frame["grid"]) == 825
    assert frame["short"] and len(frame["rows"]) == 8


def test_reset_values_let_the_whole_image_through():
    frame = parse_stream(frame_stream(flat_rows(7)))[0]
    assert frame["threshold"] == 0
    assert frame["roi"] == (0, 2047, 0, 1535)


def test_registers_switch_at_the_next_frame_start():
    rows = flat_rows(7)
    words = frame_stream(rows) + register_packet(0, [77]) + frame_stream(rows)
    words += register_packet(1, [5, 6]) + frame_stream(rows)
    first, second, third = parse_stream(words)
    assert first["threshold"] == 0
    assert second["threshold"] == 77
    assert third["threshold"] == 77 and third["roi"] == (5, 6, 0, 1535)
    assert first["short"] and first["ended"]


def test_rows_after_a_mid_frame_reset_are_ignored_but_packets_count():
    rows = flat_rows(4, 123)
    words = []
    for row in rows:
        words += row_words(row) + idle_words(192)
    words += register_packet(0, [999])
    for row in rows:
        words += row_words(row) + idle_words(192)
    assert parse_stream(words) == []
    words += frame_stream(flat_rows(7, 55))
    frames = parse_stream(words)
    assert len(frames) == 1
    assert frames[0]["threshold"] == 999
    assert len(frames[0]["rows"]) == 7
    assert frames[0]["rows"][0][0] == 55


def test_full_frame_ends_after_its_last_row():
    row = [7] * WIDTH
    words = frame_stream([row] * 1536) + row_words(row) + idle_words(10)
    frames = parse_stream(words)
    assert len(frames) == 1
    assert len(frames[0]["rows"]) == 1536
    assert not frames[0]["short"] and frames[0]["ended"]


def test_gap_in_a_row_cuts_the_frame():
    rows = flat_rows(9)
    words = frame_stream(rows[:8]) + row_words(rows[8])[:300] + idle_words(1) + row_words(rows[8])[300:]
    words += row_words(rows[0]) + idle_words(5)
    frames = parse_stream(words)
    assert len(frames) == 1
    frame = frames[0]
    assert frame["short"] and len(frame["rows"]) == 8
    assert frame["cut_pairs"] == 300 and len(frame["partial"]) == 600


def test_row_start_in_mid_row_cuts_the_frame_and_is_ignored():
    rows = flat_rows(8)
    words = frame_stream(rows[:7]) + row_words(rows[7])[:10] + row_words(rows[7]) + idle_words(200)
    frames = parse_stream(words)
    assert len(frames) == 1
    assert len(frames[0]["rows"]) == 7 and frames[0]["cut_pairs"] == 10


def test_frame_start_in_mid_row_begins_the_next_frame():
    rows = flat_rows(8)
    words = frame_stream(rows[:7]) + row_words(rows[7])[:10] + frame_stream(rows)
    first, second = parse_stream(words)
    assert first["short"] and len(first["rows"]) == 7
    assert len(second["rows"]) == 8


def test_packet_in_mid_row_cuts_the_frame_and_is_accepted():
    rows = flat_rows(8)
    words = frame_stream(rows[:7]) + row_words(rows[7])[:10] + register_packet(0, [42]) + frame_stream(rows)
    first, second = parse_stream(words)
    assert first["short"] and first["cut_pairs"] == 10
    assert second["threshold"] == 42


def test_long_row_and_stray_words_are_ignored():
    rows = flat_rows(8)
    words = row_words(rows[0], frame_start=True) + [(1, 0, 0, 0xFFFFFF)] * 5 + idle_words(10)
    words += [(1, 0, 0, 3)] * 4
    for row in rows[1:]:
        words += row_words(row) + idle_words(192)
    frames = parse_stream(words)
    assert len(frames) == 1 and len(frames[0]["rows"]) == 8
    assert frames[0]["rows"][0] == rows[0]


def test_packet_cut_short_keeps_what_arrived():
    words = register_packet(0, [10, 20, 30])[:3] + idle_words(1)
    words += grid_packet(5, [(1, 2), (3, 4)])[:4] + row_words(flat_rows(1)[0], frame_start=True)
    words += [(1, 1, 0, front.header_word(9, 0, 3))] + [(1, 0, 0, 1)] * 3
    frames = parse_stream(words)
    assert frames[0]["threshold"] == 10 and frames[0]["roi"][0] == 20
    assert frames[0]["grid"][5] == (1, 2)
    assert frames[0]["grid"][6] is None
    assert frames[0]["short"]


def test_header_with_no_count_and_late_addresses():
    words = [(1, 1, 0, front.header_word(1, 0, 0)), (1, 0, 0, 500)]
    words += register_packet(4, [9, 9, 9]) + grid_packet(824, [(1, 1), (2, 2)])
    frame = parse_stream(words + frame_stream(flat_rows(7)))[0]
    assert frame["threshold"] == 0
    assert frame["roi"] == (0, 2047, 0, 9)
    assert frame["grid"][824] == (1, 1)


# GRADIENT, SUPPRESSION AND REGION

def horizontal_edge_rows(count, edge_row, low=1000, high=1400):
    return [[high if y >= edge_row else low] * WIDTH for y in range(count)]


def test_horizontal_edge_gives_both_pixels_of_every_pair_and_the_border_centres():
    frame = frame_of(horizontal_edge_rows(12, 6))
    found = detect_set(frame)
    # The step lies between rows 5 and 6; both have m = 1600 and row 5 wins the tie.
    assert {x for y, x in found if y == 5} == set(range(3, 2045))
    assert all(y == 5 for y, x in found)
    assert front.detect(frame)[0] == (5, 3, 1600)


def detect_set(frame):
    return {(y, x) for y, x, m in front.detect(frame)}


def test_vertical_edge_ties_go_to_the_earlier_pixel_at_both_borders():
    rows = []
    for y in range(9):
        row = [500] * WIDTH
        for x in range(4, 2045):
            row[x] = 900
        rows.append(row)
    found = detect_set(frame_of(rows))
    assert {x for y, x in found} == {3, 2044}
    assert {y for y, x in found} == {3, 4, 5}


def test_region_bounds_are_inclusive():
    rows = horizontal_edge_rows(16, 9)
    found = detect_set(frame_of(rows, roi=(10, 2000, 5, 11)))
    assert found == {(8, x) for x in range(13, 1998)}
    assert detect_set(frame_of(rows, roi=(11, 1999, 5, 11))) == {(8, x) for x in range(14, 1997)}
    assert detect_set(frame_of(rows, roi=(10, 2000, 6, 11))) == set()
    assert detect_set(frame_of(rows, roi=(10, 2000, 5, 10))) == set()
    assert detect_set(frame_of(rows, roi=(0, 2047, 0, 11))) == {(8, x) for x in range(3, 2045)}


def test_threshold_is_inclusive():
    rows = horizontal_edge_rows(12, 6)
    assert len(front.detect(frame_of(rows, threshold=1600))) == 2042
    assert front.detect(frame_of(rows, threshold=1601)) == []


def test_flat_image_has_no_candidates():
    assert front.detect(frame_of(flat_rows(10))) == []


def test_model_matches_the_rules_on_noisy_frames():
    rng = random.Random(7)
    directions = set()
    for levels in (3, 40, 4096):
        rows = [[rng.randrange(levels) for _ in range(WIDTH)] for _ in range(9)]
        frame = frame_of(rows, threshold=levels // 3)
        assert front.detect(frame) == reference_detect(frame)
        if levels == 3:
            gx, gy = front._gradients(frame)
            centre = (slice(3, 6), slice(3, 2045))
            directions.add(bool((5 * abs(gy[centre]) == 2 * abs(gx[centre])).any()))
            directions.add(bool(((gx[centre] == 0) & (gy[centre] == 0)).any()))
    # Exact ties of the direction rule and flat spots both occurred.
    assert directions == {True}


def test_cut_row_keeps_only_slots_with_whole_windows():
    rows = horizontal_edge_rows(10, 6)
    words = frame_stream(rows[:9]) + row_words(rows[9])[:40] + idle_words(3)
    frame = parse_stream(words)[0]
    found = detect_set(frame)
    # Row 9 carries the windows of centre row 6; 40 pairs serve slots 1 to 37.
    assert {x for y, x in found if y == 5} == set(range(3, 2045))
    assert {x for y, x in found if y == 6} == set()
    rows = horizontal_edge_rows(10, 7)
    frame = parse_stream(frame_stream(rows[:9]) + row_words(rows[9])[:40] + idle_words(3))[0]
    assert {x for y, x in detect_set(frame) if y == 6} == set(range(3, 76))


def test_window7_takes_rows_and_columns_around_the_centre():
    rows = [[(y * 100 + x) % 4096 for x in range(WIDTH)] for y in range(8)]
    frame = frame_of(rows)
    window = front.window7(frame, 2044, 4)
    assert window[0][0] == rows[1][2041]
    assert window[6][6] == rows[7][2047]
    assert len(window) == 7 and all(len(r) == 7 for r in window)


# SLOT SEQUENCE

def test_trace_presents_whole_runs_between_frame_markers():
    rows = horizontal_edge_rows(9, 5)
    words = frame_stream(rows) + row_words(rows[0], frame_start=True) + idle_words(10)
    trace = front.front_trace(words)
    kinds = [("start" if e["frame_start"] else "end" if e["frame_end"] else "slot") for e in trace]
    # The second frame presents no slot, so it has no markers.
    assert kinds[0] == "start" and kinds[-1] == "end" and kinds.count("start") == 1 and kinds.count("end") == 1
    slots = [e for e in trace if e["slot"]]
    assert trace[0]["cycle"] == slots[0]["cycle"] - front.RUN_LOOKAHEAD
    assert len(slots) == 3 * 1022
    assert [e["k"] for e in slots[:1022]] == list(range(1, 1023))
    assert all(b["cycle"] == a["cycle"] + 1 for a, b in zip(slots[:1021], slots[1:1022]))
    assert slots[0]["row_first"] and slots[1021]["row_last"]
    assert trace[-1]["frame_short"]
    # Slot k of centre row y leaves 9 cycles after the word of pair k+1 of row y+3.
    row6_start = 6 * (1024 + 192)
    assert slots[0]["cycle"] == row6_start + 2 + front.SLOT_LATENCY
    candidates = [(e["y"], 2 * e["k"] + odd) for e in slots for odd in (0, 1) if e[("cand_even", "cand_odd")[odd]]]
    assert candidates == [(y, x) for y, x, m in front.detect(parse_stream(words)[0])]


def test_cut_run_is_presented_whole_with_candidates_suppressed():
    rows = horizontal_edge_rows(10, 7)
    words = frame_stream(rows[:9]) + row_words(rows[9])[:40] + frame_stream(rows[:2])
    trace = front.front_trace(words)
    run = [e for e in trace if e["slot"] and e["y"] == 6]
    assert [e["k"] for e in run] == list(range(1, 1023))
    assert [e["k"] for e in run if e["suppressed"]] == list(range(38, 1023))
    assert not any(e["cand_even"] or e["cand_odd"] for e in run if e["suppressed"])
    ends = [i for i, e in enumerate(trace) if e["frame_end"]]
    assert trace[ends[0] - 1]["row_last"] and trace[ends[0]]["frame_short"]
    assert ends == [len(trace) - 1]
