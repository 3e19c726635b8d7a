import random
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "fifo"
BENCH = ROOT / "tests" / "unit" / "fifo" / "tb_record_fifo.sv"
SOURCES = [
    "zel_pkg.sv",
    "zel_sync.sv",
    "zel_reset_sync.sv",
    "zel_clock_gate.sv",
    "zel_sram_2p512.sv",
    "zel_fifo_phase.sv",
    "zel_fifo_write.sv",
    "zel_fifo_read.sv",
    "zel_record_fifo.sv",
]

DEPTH = 512
PORT_RECORDS = 4
MASK32 = (1 << 32) - 1
# Reset effects and recovery bounds of the record port chapter, in cycles
STOP_CYCLES = 4
RECOVERY_CYCLES = 10
LATENCY_FAB_CYCLES = 6
DRAIN_CYCLES = 2000


def record_hash(ident):
    return ((ident * 2654435761) & MASK32) ^ 0x5A3C96E1


# STIMULUS

class Stimulus:
    """Per-cycle reset pins and write attempts or rec_ready, for both clocks over one span of time."""

    def __init__(self, pix_ps, fab_ps, pix_cycles):
        self.pix_ps = pix_ps
        self.fab_ps = fab_ps
        self.pix_cycles = pix_cycles
        self.fab_cycles = pix_cycles * pix_ps // fab_ps + 1
        self.pix_reset = [False] * self.pix_cycles
        self.fab_reset = [False] * self.fab_cycles
        self.attempt = [False] * self.pix_cycles
        self.ready = [False] * self.fab_cycles
        self.power_up(1, 1)

    def power_up(self, pix_length, fab_length):
        self.reset_pix(0, pix_length)
        self.reset_fab(0, fab_length)

    def reset_pix(self, start, length):
        for cycle in range(start, min(start + length, self.pix_cycles)):
            self.pix_reset[cycle] = True

    def reset_fab(self, start, length):
        for cycle in range(start, min(start + length, self.fab_cycles)):
            self.fab_reset[cycle] = True

    def fab_cycle(self, pix_cycle):
        return pix_cycle * self.pix_ps // self.fab_ps

    def random_traffic(self, rng, write_rate, ready_rate, burst=16):
        cycle = 0
        while cycle < self.pix_cycles:
            length = rng.randint(1, burst)
            value = rng.random() < write_rate
            for index in range(cycle, min(cycle + length, self.pix_cycles)):
                self.attempt[index] = value
            cycle += length
        cycle = 0
        while cycle < self.fab_cycles:
            length = rng.randint(1, burst)
            value = rng.random() < ready_rate
            for index in range(cycle, min(cycle + length, self.fab_cycles)):
                self.ready[index] = value
            cycle += length

    def write_files(self, name):
        pix_path = BUILD / f"{name}_pix.hex"
        fab_path = BUILD / f"{name}_fab.hex"
        pix_path.write_text("".join(f"{(r << 1) | a:x}\n" for r, a in zip(self.pix_reset, self.attempt)))
        fab_path.write_text("".join(f"{(r << 1) | a:x}\n" for r, a in zip(self.fab_reset, self.ready)))
        return pix_path, fab_path


# SIMULATION

def run(name, stimulus, extra=()):
    BUILD.mkdir(parents=True, exist_ok=True)
    pix_path, fab_path = stimulus.write_files(name)
    log_path = BUILD / f"{name}.log"
    if log_path.exists():
        log_path.unlink()
    command = [str(ROOT / "tools" / "sim")]
    command += [str(ROOT / "rtl" / source) for source in SOURCES]
    command += [str(BENCH), "--top", "tb_record_fifo", "--threads", "1", *extra]
    command += [
        f"+PIX_PS={stimulus.pix_ps}",
        f"+FAB_PS={stimulus.fab_ps}",
        f"+PIX_STIM={pix_path}",
        f"+FAB_STIM={fab_path}",
        f"+PIX_CYCLES={stimulus.pix_cycles}",
        f"+FAB_CYCLES={stimulus.fab_cycles}",
        f"+LOG={log_path}",
    ]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=BUILD)
    (BUILD / f"{name}.out").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return parse(log_path.read_text())


def number(text):
    return int(text) if text.isdigit() else None


def parse(text):
    pix = []
    fab = []
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "P":
            pix.append(dict(
                time=int(fields[1]), pin=fields[2] == "1", rst_n=fields[3] == "1",
                write=fields[4] == "1", ready=fields[5] == "1", free=number(fields[6]),
                ident=int(fields[7]), write_pointer=number(fields[8]), read_pointer=number(fields[9])))
        else:
            data = fields[6]
            fab.append(dict(
                time=int(fields[1]), pin=fields[2] == "1", rst_n=fields[3] == "1",
                valid=fields[4] == "1", ready=fields[5] == "1",
                read=fields[7] == "1", address=number(fields[8]),
                data=int(data, 16) if "x" not in data.lower() and "z" not in data.lower() else None))
    assert pix and fab, "empty log"
    return pix, fab


# CHECKS

def low_intervals(samples, key, period):
    """Times [start, end) where a sampled reset is low, widened by half a period at each end."""
    intervals = []
    start = None
    for sample in samples:
        if not sample[key] and start is None:
            start = sample["time"] - period // 2
        if sample[key] and start is not None:
            intervals.append((start, sample["time"] - period // 2))
            start = None
    if start is not None:
        intervals.append((start, samples[-1]["time"] + period))
    return intervals


def accepts(sample):
    return sample["write"] and sample["ready"] and bool(sample["free"])


def check(pix, fab, pix_ps, fab_ps):
    """Every rule of the record port chapter that the logs can show; returns figures."""
    errors = []
    accepted = [(sample["time"], sample["ident"]) for sample in pix if accepts(sample)]
    transfers = [(sample["time"], sample["data"]) for sample in fab if sample["valid"] and sample["ready"]]
    accepted_ids = {ident for _, ident in accepted}

    # Integrity and order
    last = -1
    delivered = set()
    for time, data in transfers:
        if data is None:
            errors.append(f"{time}: unknown rec_data in a transfer")
            continue
        ident = data & MASK32
        if data >> 32 != record_hash(ident):
            errors.append(f"{time}: corrupted record {data:016x}")
            continue
        if ident not in accepted_ids:
            errors.append(f"{time}: record {ident} was never written")
        if ident <= last:
            errors.append(f"{time}: record {ident} after {last} (duplicate or out of order)")
        last = max(last, ident)
        delivered.add(ident)

    # Completeness: a record written after the last reset assertion must come out
    assertions = [sample["time"] for sample in pix if not sample["pin"]]
    assertions += [sample["time"] for sample in fab if not sample["pin"]]
    margin = 2 * (pix_ps + fab_ps)
    last_assertion = max(assertions)
    lost = [ident for time, ident in accepted if time > last_assertion + margin and ident not in delivered]
    if lost:
        errors.append(f"{len(lost)} records lost without a reset, first {lost[0]}")

    # Each reset's effect on the ports
    pix_low = low_intervals(pix, "rst_n", pix_ps)
    fab_low = low_intervals(fab, "rst_n", fab_ps)

    def held_low(intervals, time, since):
        return any(start <= time - since and time <= end for start, end in intervals)

    for sample in fab:
        if not sample["rst_n"] and sample["valid"]:
            errors.append(f"{sample['time']}: rec_valid high in fabric reset")
        if held_low(pix_low, sample["time"], STOP_CYCLES * fab_ps) and sample["valid"]:
            errors.append(f"{sample['time']}: rec_valid high {STOP_CYCLES} clk_fab cycles into a pixel reset")
    for sample in pix:
        if not sample["rst_n"] and (sample["ready"] or sample["free"] != 0):
            errors.append(f"{sample['time']}: ready or free set in pixel reset")
        if held_low(fab_low, sample["time"], STOP_CYCLES * pix_ps) and sample["ready"]:
            errors.append(f"{sample['time']}: ready high {STOP_CYCLES} clk_pix cycles into a fabric reset")

    # The first cycle after each reset ends takes no transfer
    first_after = 0
    for previous, sample in zip(pix, pix[1:]):
        if not previous["rst_n"] and sample["rst_n"]:
            first_after += 1
            if sample["ready"] or sample["free"]:
                errors.append(f"{sample['time']}: write possible in the first cycle after a pixel reset")
    for previous, sample in zip(fab, fab[1:]):
        if not previous["rst_n"] and sample["rst_n"]:
            first_after += 1
            if sample["valid"]:
                errors.append(f"{sample['time']}: rec_valid in the first cycle after a fabric reset")

    # rec_valid and rec_data hold under a stall, outside resets
    for previous, sample in zip(fab, fab[1:]):
        if previous["valid"] and not previous["ready"]:
            recent = held_low(pix_low, sample["time"], 0) or any(
                start <= sample["time"] and end >= previous["time"] - (STOP_CYCLES + 1) * fab_ps
                for start, end in pix_low)
            if not recent and sample["rst_n"] and (not sample["valid"] or sample["data"] != previous["data"]):
                errors.append(f"{sample['time']}: record changed or withdrawn under a stall")

    # free is zero while ready is low and in the first cycle of ready
    for previous, sample in zip(pix, pix[1:]):
        if sample["free"] != 0 and not (sample["ready"] and previous["ready"]):
            errors.append(f"{sample['time']}: free {sample['free']} without ready in this and the last cycle")

    # free never overstates
    lowest_margin = DEPTH
    for sample in pix:
        if sample["free"] is None or sample["write_pointer"] is None or sample["read_pointer"] is None:
            continue
        used = (sample["write_pointer"] - sample["read_pointer"]) % 1024
        if sample["ready"] and sample["free"] > DEPTH - used:
            errors.append(f"{sample['time']}: free {sample['free']} above {DEPTH - used}")
        if sample["ready"]:
            lowest_margin = min(lowest_margin, DEPTH - used - sample["free"])

    # Recovery: ready high within the bound after the later release
    all_low = sorted(pix_low + fab_low)
    merged = []
    for start, end in all_low:
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    bound = RECOVERY_CYCLES * (pix_ps + fab_ps)
    worst_recovery = 0
    for index, (start, end) in enumerate(merged):
        limit = end + bound
        if index + 1 < len(merged) and merged[index + 1][0] < limit + pix_ps:
            continue
        rise = next((sample["time"] for sample in pix if sample["time"] > end and sample["ready"]), None)
        if rise is None or rise > limit:
            errors.append(f"ready not back within {RECOVERY_CYCLES} cycles of each clock after the release at {end}")
        else:
            worst_recovery = max(worst_recovery, rise - end)

    return dict(
        errors=errors,
        written=len(accepted),
        delivered=len(delivered),
        transfers=len(transfers),
        releases=first_after,
        resets=len(merged),
        worst_recovery_ps=worst_recovery,
        free_margin=lowest_margin,
    )


def assert_clean(name, figures):
    (BUILD / f"{name}.figures").write_text(repr({k: v for k, v in figures.items() if k != "errors"}) + "\n")
    assert not figures["errors"], "\n".join(figures["errors"][:20])


# CLOCK RATIOS: nominal, fabric faster, equal with an offset, fabric much slower, pixel much slower
RATIOS = [(8928, 13333), (8928, 4100), (8928, 8928), (8928, 31000), (27000, 8928)]


@pytest.mark.parametrize("pix_ps,fab_ps", RATIOS)
def test_traffic_in_order(pix_ps, fab_ps):
    rng = random.Random(pix_ps * 7 + fab_ps)
    stimulus = Stimulus(pix_ps, fab_ps, 6000)
    stimulus.random_traffic(rng, write_rate=0.6, ready_rate=0.6)
    name = f"traffic_{pix_ps}_{fab_ps}"
    pix, fab = run(name, stimulus)
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    assert figures["delivered"] == figures["written"] > 1000


@pytest.mark.parametrize("pix_ps,fab_ps,overflow", [(8928, 13333, False), (8928, 4100, False), (8928, 13333, True)])
def test_fill_and_drain_every_address(pix_ps, fab_ps, overflow):
    """Fill to 512, go on writing (with overflow, also with free at zero), then drain every address."""
    stimulus = Stimulus(pix_ps, fab_ps, 1400)
    for cycle in range(10, 900):
        stimulus.attempt[cycle] = True
    for cycle in range(stimulus.fab_cycle(1000), stimulus.fab_cycles):
        stimulus.ready[cycle] = True
    name = f"fill_{pix_ps}_{fab_ps}_{'overflow' if overflow else 'plain'}"
    pix, fab = run(name, stimulus, extra=["+OVERFLOW"] if overflow else [])
    refused = sum(1 for sample in pix if sample["write"] and sample["ready"] and not sample["free"])
    assert (refused > 300) == overflow
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    # The memory fills, and four more records wait in the port registers
    assert figures["written"] == DEPTH + PORT_RECORDS
    assert figures["delivered"] == DEPTH + PORT_RECORDS
    full = [sample for sample in pix
            if sample["ready"] and (sample["write_pointer"] - sample["read_pointer"]) % 1024 == DEPTH]
    assert full and all(sample["free"] == 0 for sample in full)
    # Every address of port B was read, in order
    addresses = [sample["address"] for sample in fab if sample["read"]]
    assert addresses == [index % DEPTH for index in range(DEPTH + PORT_RECORDS)]
    # One record in every clk_fab cycle from the first transfer to the last
    moving = [index for index, sample in enumerate(fab) if sample["valid"] and sample["ready"]]
    assert moving[-1] - moving[0] + 1 == DEPTH + PORT_RECORDS
    assert max(sample["free"] for sample in pix if sample["free"] is not None) == DEPTH


def reset_schedule(stimulus, rng, kinds, count, gap):
    """Resets of the given kinds spread over the run, at random pointer phases and lengths."""
    events = []
    cycle = 400
    while len(events) < count and cycle < stimulus.pix_cycles - 600:
        kind = kinds[len(events) % len(kinds)]
        length = rng.choice([1, 1, 2, 3, 7, 25])
        fab_start = stimulus.fab_cycle(cycle)
        if kind in ("pix", "both"):
            stimulus.reset_pix(cycle, length)
        if kind in ("fab", "both"):
            fab_length = length if kind == "fab" else rng.choice([1, 2, 5, 20])
            stimulus.reset_fab(fab_start + rng.randint(0, 3), fab_length)
        events.append((kind, cycle, length))
        cycle += gap + rng.randint(0, gap)
    return events


@pytest.mark.parametrize("pix_ps,fab_ps", [(8928, 13333), (8928, 4100), (27000, 8928)])
def test_resets_in_traffic(pix_ps, fab_ps):
    rng = random.Random(pix_ps + 3 * fab_ps)
    stimulus = Stimulus(pix_ps, fab_ps, 12000)
    stimulus.random_traffic(rng, write_rate=0.7, ready_rate=0.5)
    events = reset_schedule(stimulus, rng, ["pix", "fab", "both"], 24, 300)
    name = f"resets_{pix_ps}_{fab_ps}"
    pix, fab = run(name, stimulus)
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    assert len(events) == 24
    assert figures["releases"] >= 2 * 16
    assert figures["delivered"] > 1000


@pytest.mark.parametrize("kind", ["pix", "fab"])
def test_reset_in_each_cycle_of_a_crossing(kind):
    """One record at a time, and a minimum-length reset at every cycle offset from its write."""
    pix_ps, fab_ps = 8928, 13333
    stimulus = Stimulus(pix_ps, fab_ps, 6000)
    for cycle in range(stimulus.fab_cycles):
        stimulus.ready[cycle] = True
    offsets = 0
    cycle = 100
    for offset in range(14):
        for attempt_cycle in range(cycle, cycle + 40):
            stimulus.attempt[attempt_cycle] = True
        stimulus.attempt[cycle + 40] = True
        write_cycle = cycle + 40
        if kind == "pix":
            stimulus.reset_pix(write_cycle + offset, 1)
        else:
            stimulus.reset_fab(stimulus.fab_cycle(write_cycle) + offset, 1)
        # Attempts go on through the reset, so the first cycle after it is tried too
        for attempt_cycle in range(write_cycle + 1, write_cycle + 60):
            stimulus.attempt[attempt_cycle] = True
        offsets += 1
        cycle += 300
    name = f"crossing_{kind}"
    pix, fab = run(name, stimulus)
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    assert offsets == 14
    assert figures["releases"] >= 14
    # Latency of a record into an empty FIFO, from its write edge to the rec_valid edge
    # (the first record of each burst, which finds the FIFO empty)
    writes = [(sample["time"] + pix_ps // 2, sample["ident"]) for sample in pix if accepts(sample)]
    first = {ident: time for (before, _), (time, ident) in zip(writes, writes[1:]) if time - before > 100 * pix_ps}
    latencies = [sample["time"] - fab_ps // 2 - first[sample["data"] & MASK32]
                 for sample in fab if sample["valid"] and sample["ready"] and sample["data"] & MASK32 in first]
    assert len(latencies) >= 10
    assert max(latencies) <= pix_ps + LATENCY_FAB_CYCLES * fab_ps, max(latencies)


@pytest.mark.parametrize("kind", ["pix", "fab", "both"])
def test_reset_at_pointer_phases(kind):
    """Long runs between resets, so the pointers stand anywhere in their range, wrap included."""
    pix_ps, fab_ps = 8928, 13333
    rng = random.Random(len(kind))
    stimulus = Stimulus(pix_ps, fab_ps, 16000)
    stimulus.random_traffic(rng, write_rate=0.95, ready_rate=0.95, burst=40)
    reset_schedule(stimulus, rng, [kind], 10, 700)
    name = f"phases_{kind}"
    pix, fab = run(name, stimulus)
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    fab_falls = [sample["time"] for before, sample in zip(fab, fab[1:]) if before["pin"] and not sample["pin"]]
    pix_falls = [sample["time"] for before, sample in zip(pix, pix[1:]) if before["pin"] and not sample["pin"]]
    phases = []
    index = 0
    for fall in sorted(fab_falls + pix_falls):
        while index + 1 < len(pix) and pix[index + 1]["time"] < fall:
            index += 1
        if pix[index]["write_pointer"] is not None:
            phases.append(pix[index]["write_pointer"])
    assert len(phases) >= 10
    assert any(pointer >= DEPTH for pointer in phases) and any(pointer < DEPTH for pointer in phases)


@pytest.mark.parametrize("seed", [11, 12, 13])
def test_minimum_resets_from_random_state(seed):
    """Registers start random, both pins pulse low for one cycle, then traffic and short resets."""
    rng = random.Random(seed)
    pix_ps, fab_ps = 8928, 13333
    stimulus = Stimulus(pix_ps, fab_ps, 5000)
    stimulus.random_traffic(rng, write_rate=0.8, ready_rate=0.7)
    for cycle in range(0, 30):
        stimulus.attempt[cycle] = True
    reset_schedule(stimulus, rng, ["both", "pix", "fab"], 9, 250)
    name = f"random_state_{seed}"
    pix, fab = run(name, stimulus, extra=["-initreg", f"random:{seed}"])
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    assert figures["delivered"] > 500


@pytest.mark.parametrize("pix_ps,fab_ps,seed", [(8928, 13333, 1), (8928, 4100, 2), (8928, 8928, 3), (27000, 8928, 4)])
def test_dense_short_resets(pix_ps, fab_ps, seed):
    """Short resets of either side every few dozen cycles, to hit every phase of the reset sequence."""
    rng = random.Random(seed)
    stimulus = Stimulus(pix_ps, fab_ps, 8000)
    stimulus.random_traffic(rng, write_rate=0.7, ready_rate=0.7)
    cycle = 200
    while cycle < stimulus.pix_cycles - 800:
        kind = rng.choice(["pix", "fab", "both"])
        if kind in ("pix", "both"):
            stimulus.reset_pix(cycle, rng.randint(1, 3))
        if kind in ("fab", "both"):
            stimulus.reset_fab(stimulus.fab_cycle(cycle) + rng.randint(0, 6), rng.randint(1, 3))
        cycle += rng.randint(3, 60)
    name = f"dense_{pix_ps}_{fab_ps}"
    pix, fab = run(name, stimulus)
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    assert figures["releases"] > 150
    assert figures["delivered"] > 100


def test_resets_from_the_pins_in_test_mode():
    """With test_mode the resets bypass their synchronizers; the sequence must still hold."""
    pix_ps, fab_ps = 8928, 13333
    rng = random.Random(77)
    stimulus = Stimulus(pix_ps, fab_ps, 8000)
    stimulus.random_traffic(rng, write_rate=0.7, ready_rate=0.6)
    reset_schedule(stimulus, rng, ["pix", "fab", "both"], 15, 250)
    name = "test_mode"
    pix, fab = run(name, stimulus, extra=["+TEST_MODE"])
    assert all(sample["pin"] == sample["rst_n"] for sample in pix)
    figures = check(pix, fab, pix_ps, fab_ps)
    assert_clean(name, figures)
    assert figures["releases"] >= 2 * 10
