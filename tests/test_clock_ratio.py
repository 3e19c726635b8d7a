import json
import math
import os
import random
import re
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.zel.contour import ContourWriter  # noqa: E402
from test_contour_rtl import Stimulus, dense_row, observed_cuts  # noqa: E402
from test_fifo_rtl import DEPTH, PORT_RECORDS, SOURCES as FIFO_SOURCES, Stimulus as FifoStimulus, accepts, check, \
    parse  # noqa: E402

BUILD = Path(os.environ.get("CLOCK_RATIO_BUILD", ROOT / "build" / "clock_ratio"))
UNIT = ROOT / "tests" / "unit"
CONTOUR_FIFO_RTL = ["zel_pkg.sv", "zel_clock_gate.sv", "zel_sram_1p256.sv", "zel_record_bank.sv",
                    "zel_record_queue.sv", "zel_record_writer.sv", "zel_link_window.sv", "zel_contour.sv",
                    "zel_sync.sv", "zel_reset_sync.sv", "zel_sram_2p512.sv", "zel_fifo_phase.sv",
                    "zel_fifo_write.sv", "zel_fifo_read.sv", "zel_record_fifo.sv"]

# CLOCKS BY RELEASE, in ps
FAB_PS = 13333
PIX_PS = {"1.3": 8928, "2.0": 8000}

# STREAM AND FIFO FIGURES
ROW_CYCLES = 1216
FRAME_ROWS = 1536
ROW_WORDS = 256          # 255 numbered records and the row marker
QUEUE_DRAIN = 129        # clk_pix cycles from a row's last slot to its marker
ROW_TAG_GAP = 194        # clk_pix cycles from slot 1,022 to the next row's slot 1
PORT_WORDS = DEPTH + PORT_RECORDS
LATENCY_FAB = 6
FREE_LAG_PIX = 5
RECOVERY = 10


# DERIVED BOUNDS

def fab_cycles_per_row(pix_ps):
    return ROW_CYCLES * pix_ps / FAB_PS


def share_needed(pix_ps):
    return ROW_WORDS / fab_cycles_per_row(pix_ps)


def pair_span():
    """clk_pix cycles from the first to the last write of two capped rows at the shortest spacing."""
    return 2 * ROW_WORDS + (ROW_TAG_GAP - QUEUE_DRAIN) - 1


def most_waiting(pix_ps):
    """Words written and not yet taken at the end of two capped rows, with the fabric always ready.

    The first word is offered one clk_pix cycle and six clk_fab cycles after its write, and one word
    leaves in every clk_fab cycle from then on."""
    span_ps = pair_span() * pix_ps
    taken = (span_ps - pix_ps - LATENCY_FAB * FAB_PS) // FAB_PS + 1
    return 2 * ROW_WORDS - taken


def figures(release):
    pix_ps = PIX_PS[release]
    frame_ns = ROW_CYCLES * FRAME_ROWS * pix_ps / 1000
    return {
        "clk_pix": f"{pix_ps / 1000:.3f} ns",
        "pixel rate": f"{2e6 / pix_ps:.1f} Mpixel/s",
        "row period": f"{ROW_CYCLES * pix_ps / 1e6:.3f} us",
        "clk_fab cycles a row": f"{fab_cycles_per_row(pix_ps):.1f}",
        "frame rate": f"{1e9 / frame_ns:.1f} frames/s",
        "share": f"{100 * share_needed(pix_ps):.1f}%",
        "most waiting": f"{most_waiting(pix_ps)}",
        "fill": f"{PORT_WORDS * pix_ps / 1e6:.3f} us",
        "drain": f"{PORT_WORDS * FAB_PS / 1e6:.3f} us",
        "drain in clk_pix": f"{math.ceil(PORT_WORDS * FAB_PS / pix_ps)}",
        "queue drain": f"{QUEUE_DRAIN * pix_ps / 1e6:.3f} us",
        "latency": f"{(pix_ps + LATENCY_FAB * FAB_PS) / 1000:.1f} ns",
        "free lag": f"{(FAB_PS + FREE_LAG_PIX * pix_ps) / 1000:.1f} ns",
        "recovery": f"{RECOVERY * (pix_ps + FAB_PS) / 1000:.1f} ns",
    }


def simulate(command, log, timeout=300):
    cores = os.environ.get("CLOCK_RATIO_CORES")
    prefix = ["taskset", "-c", cores] if cores else []
    result = subprocess.run([*prefix, str(ROOT / "tools" / "sim"), *map(str, command)], cwd=BUILD,
                            capture_output=True, text=True, timeout=timeout)
    log.write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


# CONTOUR WRITER AND RECORD FIFO

def capped_rows(rng, count, clustered):
    """Capped rows of 300 candidates; clustered rows alternate between the row's end and the next row's start."""
    return {y: dense_row(y, rng, 2, at_end=clustered and y % 2 == 0) for y in range(3, 3 + count)}


def run_contour_fifo(name, rows, pix_ps, share=Fraction(1)):
    """Present one frame of rows to the writer and the real FIFO; rec_ready is high in `share` of clk_fab cycles."""
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus = Stimulus(2)
    stimulus.frame(rows)
    vectors = BUILD / f"{name}_vectors.hex"
    cycles = stimulus.write(vectors)
    fab_cycles = cycles * pix_ps // FAB_PS + 1
    ready = [((index + 1) * share.numerator) // share.denominator - (index * share.numerator) // share.denominator
             for index in range(fab_cycles)]
    ready_path = BUILD / f"{name}_ready.hex"
    ready_path.write_text("".join(f"{bit}\n" for bit in ready))
    out = BUILD / f"{name}_words.txt"
    if out.exists():
        out.unlink()
    sources = [ROOT / "rtl" / source for source in CONTOUR_FIFO_RTL]
    simulate([*sources, UNIT / "clock_ratio" / "tb_contour_fifo.sv", "--top", "tb_contour_fifo", "--threads", "1",
              f"+pix_ps={pix_ps}", f"+fab_ps={FAB_PS}", f"+vectors={vectors}", f"+cycles={cycles}",
              f"+ready={ready_path}", f"+fab_cycles={fab_cycles}", f"+out={out}"], BUILD / f"{name}.log")
    lines = out.read_text().splitlines()
    done = [line.split() for line in lines if line.startswith("done")]
    assert done, f"{name}: the run did not finish"
    accepted, transferred, waiting, entries, least_free, drained = map(int, done[0][1:])
    assert drained == 1, f"{name}: the port did not drain"
    words = [int(line.split()[3], 16) for line in lines if line.startswith("R ")]
    assert len(words) == transferred == accepted
    return stimulus, words, dict(waiting=waiting, entries=entries, least_free=least_free)


def expected_words(stimulus, words):
    """The model's words, with the rows that the FIFO cut and the markers it refused read from the words."""
    frame = stimulus.frames[0]
    delivered, lost = observed_cuts(frame, words)
    numbered = {y: min(len(row), 255) for y, row in frame["rows"].items()}
    cut = {y: count for y, count in delivered.items() if count < numbered[y]}
    expected = ContourWriter(2).frame(frame["rows"], last_y=frame["last_y"], delivered=cut, lost_markers=lost)
    return expected, cut, lost


@pytest.mark.parametrize("release", ["1.3", "2.0"])
def test_capped_rows_at_the_shortest_spacing(release):
    """Pairs of capped rows, one at its end and the next at its start, with a fabric that is always ready."""
    rows = capped_rows(random.Random(21), 8, clustered=True)
    stimulus, words, measured = run_contour_fifo(f"pairs_{release}", rows, PIX_PS[release])
    expected, cut, lost = expected_words(stimulus, words)
    assert not cut and not lost
    assert words == expected
    assert measured["waiting"] <= most_waiting(PIX_PS[release])
    assert measured["entries"] <= measured["waiting"]
    assert measured["least_free"] >= DEPTH - most_waiting(PIX_PS[release]) - 2 * PORT_RECORDS
    # Release 1.3's figure does not cover the faster clock.
    if release == "2.0":
        assert measured["waiting"] > most_waiting(PIX_PS["1.3"])


@pytest.mark.parametrize("release,share,cuts", [("1.3", Fraction(1, 3), False), ("2.0", Fraction(1, 3), True),
                                                ("2.0", Fraction(37, 100), False)])
def test_fabric_share_for_a_capped_band(release, share, cuts):
    """A band of capped rows against a fabric that takes a record in a fixed share of its cycles.

    A third of the clk_fab cycles is above release 1.3's need and below release 2.0's."""
    assert (share < share_needed(PIX_PS[release])) == cuts
    rows = capped_rows(random.Random(22), 36, clustered=False)
    name = f"share_{release}_{share.numerator}_{share.denominator}"
    stimulus, words, measured = run_contour_fifo(name, rows, PIX_PS[release], share)
    expected, cut, lost = expected_words(stimulus, words)
    assert words == expected
    assert bool(cut) == cuts, f"cut rows {sorted(cut)}, most waiting {measured['waiting']}"
    # The backlog grows by about 13 words a row, so the first cut comes well into the band.
    if cuts:
        assert min(cut) >= 3 + 12


# RECORD FIFO ALONE

def run_fifo(name, stimulus, extra=()):
    BUILD.mkdir(parents=True, exist_ok=True)
    pix_path = BUILD / f"{name}_pix.hex"
    fab_path = BUILD / f"{name}_fab.hex"
    pix_path.write_text("".join(f"{(r << 1) | a:x}\n" for r, a in zip(stimulus.pix_reset, stimulus.attempt)))
    fab_path.write_text("".join(f"{(r << 1) | a:x}\n" for r, a in zip(stimulus.fab_reset, stimulus.ready)))
    log = BUILD / f"{name}_cycles.log"
    if log.exists():
        log.unlink()
    simulate([*[ROOT / "rtl" / source for source in FIFO_SOURCES], UNIT / "fifo" / "tb_record_fifo.sv",
              "--top", "tb_record_fifo", "--threads", "1", *extra,
              f"+PIX_PS={stimulus.pix_ps}", f"+FAB_PS={stimulus.fab_ps}", f"+PIX_STIM={pix_path}",
              f"+FAB_STIM={fab_path}", f"+PIX_CYCLES={stimulus.pix_cycles}", f"+FAB_CYCLES={stimulus.fab_cycles}",
              f"+LOG={log}"], BUILD / f"{name}.log")
    pix, fab = parse(log.read_text())
    result = check(pix, fab, stimulus.pix_ps, stimulus.fab_ps)
    assert not result["errors"], "\n".join(result["errors"][:20])
    return pix, fab, result


def test_fill_and_drain_behind_a_stalled_fabric():
    pix_ps = PIX_PS["2.0"]
    stimulus = FifoStimulus(pix_ps, FAB_PS, 1800)
    for cycle in range(20, 800):
        stimulus.attempt[cycle] = True
    resume = stimulus.fab_cycle(900)
    for cycle in range(resume, stimulus.fab_cycles):
        stimulus.ready[cycle] = True
    pix, fab, result = run_fifo("stalled_fabric", stimulus)

    # Fill: one word a clk_pix cycle until the memory and the port's registers hold PORT_WORDS
    writes = [sample["time"] for sample in pix if accepts(sample)]
    assert len(writes) == result["delivered"] == PORT_WORDS
    assert writes[-1] - writes[0] == (PORT_WORDS - 1) * pix_ps

    # Drain: one word in every clk_fab cycle from the first transfer to the last
    moves = [index for index, sample in enumerate(fab) if sample["valid"] and sample["ready"]]
    assert len(moves) == PORT_WORDS
    assert moves[-1] - moves[0] == PORT_WORDS - 1
    assert math.ceil(PORT_WORDS * FAB_PS / pix_ps) == int(figures("2.0")["drain in clk_pix"])


def test_crossing_bounds_at_125_mhz():
    """rec_valid after a write into an empty FIFO, free after a read, and ready after a reset, in time."""
    pix_ps = PIX_PS["2.0"]
    stimulus = FifoStimulus(pix_ps, FAB_PS, 16000)

    # Single writes with the fabric ready, at phases that the two periods sweep
    for cycle in range(40, 6000, 37):
        stimulus.attempt[cycle] = True
    for cycle in range(stimulus.fab_cycles):
        stimulus.ready[cycle] = True

    # Then 200 records behind a stalled fabric, taken one at a time
    for cycle in range(6100, 6300):
        stimulus.attempt[cycle] = True
    stall = stimulus.fab_cycle(6050)
    for cycle in range(stall, stimulus.fab_cycles):
        stimulus.ready[cycle] = (cycle - stall) % 29 == 28

    # Then single resets of each pin, far apart, with no traffic
    for number, cycle in enumerate(range(13000, 15800, 200)):
        if number % 2:
            stimulus.reset_fab(stimulus.fab_cycle(cycle), 1)
        else:
            stimulus.reset_pix(cycle, 1)
    pix, fab, result = run_fifo("crossing", stimulus)
    half_pix = pix_ps // 2
    half_fab = FAB_PS // 2

    # rec_valid: from the write edge to the edge that raises it, for writes into an empty port
    latency_bound = pix_ps + LATENCY_FAB * FAB_PS
    latencies = []
    for sample in pix:
        if accepts(sample) and sample["time"] < 6000 * pix_ps:
            edge = sample["time"] + half_pix
            rise = next(other["time"] - half_fab for other in fab if other["time"] > edge and other["valid"])
            latencies.append(rise - edge)
    assert len(latencies) > 150
    assert max(latencies) <= latency_bound, f"{max(latencies)} ps"

    # free: from each read edge of port B to the clk_pix edge that counts it
    lag_bound = FAB_PS + FREE_LAG_PIX * pix_ps
    lags = []
    reads = [sample["time"] + half_fab for sample in fab if sample["read"] and sample["time"] > 6400 * pix_ps
             and sample["time"] < 12900 * pix_ps]
    for edge in reads:
        before = next(sample["free"] for sample in reversed(pix) if sample["time"] < edge)
        counted = next(sample for sample in pix if sample["time"] > edge and sample["free"] > before)
        lags.append(counted["time"] - half_pix - edge)
    assert len(reads) > 100
    assert max(lags) <= lag_bound, f"{max(lags)} ps"

    # ready: recovery after each reset, which check() bounds by the same figure
    assert result["resets"] >= 14
    assert 0 < result["worst_recovery_ps"] <= RECOVERY * (pix_ps + FAB_PS)
    (BUILD / "crossing.figures").write_text(json.dumps({
        "latency_ps": max(latencies), "free_lag_ps": max(lags), "recovery_ps": result["worst_recovery_ps"]}) + "\n")


# SPECIFICATION

def section(path, title):
    text = path.read_text()
    start = text.index(title)
    return text[start:start + 9000]


def table_rows(text):
    rows = []
    for block in re.split(r"\n   \* - ", text)[1:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n     - ", block)]
        rows.append(cells)
    return rows


def test_specification_figures_follow_the_clocks():
    """Each figure of the clock-ratio tables is the derivation above at release 1.3's and 2.0's clocks."""
    ratio = {row[0]: row[1:3] for row in table_rows(section(ROOT / "doc" / "specification.rst", "Clock ratio\n"))}
    fifo = {row[0]: row[1:3] for row in table_rows(section(ROOT / "doc" / "spec" / "fifo.rst", "Bounds by release\n"))}
    places = {
        "clk_pix": (ratio, "``clk_pix`` period"),
        "pixel rate": (ratio, "pixel rate"),
        "row period": (ratio, "row period (1,216 cycles)"),
        "clk_fab cycles a row": (ratio, "``clk_fab`` cycles in a row period"),
        "frame rate": (ratio, "frame rate (1,536 rows)"),
        "share": (ratio, "share of ``clk_fab`` cycles that keeps pace with capped rows"),
        "most waiting": (ratio, "most words waiting, fabric always ready"),
        "queue drain": (ratio, "record queue drain (129 cycles)"),
        "fill": (fifo, "fill behind a stalled fabric (516 words)"),
        "drain": (fifo, "drain of 516 words"),
        "drain in clk_pix": (fifo, "drain of 516 words, in ``clk_pix`` cycles"),
        "latency": (fifo, "write to ``rec_valid``, empty port (1 ``clk_pix`` + 6 ``clk_fab``)"),
        "free lag": (fifo, "read to ``free`` (1 ``clk_fab`` + 5 ``clk_pix``)"),
        "recovery": (fifo, "release to ``ready`` (10 ``clk_pix`` + 10 ``clk_fab``)"),
    }
    for column, release in enumerate(["1.3", "2.0"]):
        derived = figures(release)
        for key, (table, label) in places.items():
            assert label in table, f"no row {label!r}"
            assert derived[key] in table[label][column], \
                f"{label}, release {release}: the table gives {table[label][column]!r}, the derivation {derived[key]!r}"
