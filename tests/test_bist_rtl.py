import random
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "fifo"
BENCH = ROOT / "tests" / "unit" / "bist" / "tb_bist.sv"
SOURCES = [
    "zel_pkg.sv",
    "zel_sync.sv",
    "zel_reset_sync.sv",
    "zel_sram_1p1024.sv",
    "zel_sram_1p256.sv",
    "zel_sram_2p512.sv",
    "zel_bist.sv",
]

# Macro order of the BIST port and each macro's words
WORDS = [1024] * 8 + [256] * 2 + [512] * 2
MACROS = len(WORDS)
# Timing of the BIST port chapter, in clk_pix cycles from the request's cycle
WRITE_DONE = 2
READ_DATA = 5
PINS_BEFORE = 3
MASK32 = (1 << 32) - 1


class Port:
    """Per-cycle values of the BIST port and the reset pins."""

    def __init__(self):
        self.rows = []

    def cycle(self, pix=True, fab=True, enable=False, write=False, read=False, select=0, addr=0, wdata=0):
        self.rows.append(dict(pix=pix, fab=fab, enable=enable, write=write, read=read,
                              select=select, addr=addr, wdata=wdata))

    def idle(self, count, **held):
        for _ in range(count):
            self.cycle(**held)

    def write_file(self, path):
        lines = []
        for row in self.rows:
            word = (row["pix"] << 50) | (row["fab"] << 49) | (row["enable"] << 48)
            word |= (row["write"] << 47) | (row["read"] << 46) | (row["select"] << 42)
            word |= (row["addr"] << 32) | row["wdata"]
            lines.append(f"{word:013x}\n")
        path.write_text("".join(lines))


def expected(rows):
    """bist_rdata in every cycle, from the rules of the BIST port chapter."""
    count = len(rows)
    memory = [dict() for _ in range(MACROS)]
    both = [row["pix"] and row["fab"] for row in rows]

    def pins_held(first, last):
        return all(both[cycle] for cycle in range(max(first, 0), min(last, count - 1) + 1)) and first >= 0

    operations = {}
    for cycle, row in enumerate(rows):
        if not (row["write"] or row["read"]) or row["select"] >= MACROS:
            continue
        if cycle == 0 or not (row["enable"] and rows[cycle - 1]["enable"]):
            continue
        if not pins_held(cycle - PINS_BEFORE, cycle + WRITE_DONE):
            continue
        operations.setdefault(cycle + WRITE_DONE, []).append(row)

    data = 0
    pending = {}
    result = []
    for cycle in range(count):
        for row in operations.get(cycle, []):
            words = WORDS[row["select"]]
            address = row["addr"] % words
            if row["write"]:
                memory[row["select"]][address] = row["wdata"]
            if row["read"]:
                value = memory[row["select"]].get(address)
                pending[cycle + READ_DATA - WRITE_DONE] = value
        if not both[cycle]:
            data = 0
            pending = {key: value for key, value in pending.items() if key < cycle}
        elif cycle in pending:
            data = pending.pop(cycle)
        result.append(data)
    return result


def run(name, port):
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus = BUILD / f"{name}.hex"
    log = BUILD / f"{name}.log"
    if log.exists():
        log.unlink()
    port.write_file(stimulus)
    command = [str(ROOT / "tools" / "sim")]
    command += [str(ROOT / "rtl" / source) for source in SOURCES]
    command += [str(BENCH), "--top", "tb_bist", "--threads", "1",
                f"+STIM={stimulus}", f"+LOG={log}", f"+CYCLES={len(port.rows)}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=BUILD)
    (BUILD / f"{name}.out").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    samples = {}
    for line in log.read_text().splitlines():
        cycle, enables, accesses, rdata = line.split()
        cycle = int(cycle)
        if cycle < 0:
            continue
        samples[cycle] = dict(
            enables=int(enables, 16), accesses=int(accesses, 16),
            rdata=int(rdata, 16) if "x" not in rdata.lower() else None)
    return [samples[cycle] for cycle in range(len(port.rows))]


def check(port, samples):
    errors = []
    want = expected(port.rows)
    reads = 0
    for cycle, (sample, value) in enumerate(zip(samples, want)):
        if value is not None and sample["rdata"] != value:
            errors.append(f"cycle {cycle}: bist_rdata {sample['rdata']} expected {value:08x}")
        row = port.rows[cycle]
        if not (row["pix"] and row["fab"]):
            if sample["enables"] or sample["accesses"]:
                errors.append(f"cycle {cycle}: macro enabled or accessed while a reset pin is released")
    for cycle in range(1, len(samples)):
        before = samples[cycle - 1]
        after = samples[cycle]
        if before["enables"] not in (0, (1 << MACROS) - 1):
            errors.append(f"cycle {cycle - 1}: BIST enables differ between macros")
        released = not (port.rows[cycle]["pix"] and port.rows[cycle]["fab"])
        # A released pin drops the enable at once, so only the cycle after it is checked then.
        if before["enables"] != after["enables"] and (after["accesses"] or (before["accesses"] and not released)):
            errors.append(f"cycle {cycle}: access next to a BIST enable change")
        if bin(after["accesses"]).count("1") > 1:
            errors.append(f"cycle {cycle}: more than one macro accessed")
    changes = sum(1 for cycle in range(1, len(samples))
                  if samples[cycle]["enables"] != samples[cycle - 1]["enables"])
    reads = sum(1 for cycle in range(1, len(want)) if want[cycle] != want[cycle - 1])
    return errors, changes, reads


def start(port):
    """Both pins asserted, then BIST enabled at the earliest the chapter allows."""
    port.idle(3, pix=False, fab=False)
    port.idle(PINS_BEFORE + 1)
    port.idle(1, enable=True)


def finish(port):
    port.idle(READ_DATA + 2, enable=True)
    port.idle(6)
    port.idle(4, pix=False, fab=False)


def test_patterns_on_every_macro():
    rng = random.Random(5)
    port = Port()
    start(port)
    for select, words in enumerate(WORDS):
        for pattern in (0x5555AAAA, 0xAAAA5555, None):
            values = [rng.getrandbits(32) if pattern is None else pattern ^ (MASK32 if address & 1 else 0)
                      for address in range(words)]
            for address in range(words):
                port.cycle(enable=True, write=True, select=select, addr=address, wdata=values[address])
            for address in range(words):
                port.cycle(enable=True, read=True, select=select, addr=address)
    # Address aliasing of the smaller macros, and a write-through
    port.cycle(enable=True, write=True, select=8, addr=0x3FF, wdata=0x12345678)
    port.cycle(enable=True, read=True, select=8, addr=0x0FF)
    port.cycle(enable=True, write=True, read=True, select=11, addr=0x3FE, wdata=0xCAFEF00D)
    port.cycle(enable=True, read=True, select=11, addr=0x1FE)
    finish(port)
    samples = run("bist_patterns", port)
    errors, changes, reads = check(port, samples)
    assert not errors, "\n".join(errors[:20])
    assert changes == 2
    assert reads > 3 * sum(WORDS) // 2


def test_enable_changes_and_released_resets():
    rng = random.Random(9)
    port = Port()
    start(port)
    known = {}
    for select in range(MACROS):
        for address in range(8):
            value = rng.getrandbits(32)
            known[(select, address)] = value
            port.cycle(enable=True, write=True, select=select, addr=address, wdata=value)

    # Requests in the cycle that bist_enable rises, and back to back around a fall
    for _ in range(6):
        port.idle(rng.randint(0, 3))
        select = rng.randrange(MACROS)
        port.cycle(enable=True, write=True, select=select, addr=1, wdata=rng.getrandbits(32))
        for _ in range(rng.randint(1, 4)):
            port.cycle(enable=True, read=True, select=select, addr=rng.randrange(8))
        port.cycle(enable=False, write=True, select=select, addr=2, wdata=rng.getrandbits(32))
        port.cycle(enable=False, read=True, select=select, addr=2)

    # Requests while one reset pin or the other is released, and just after it falls again
    for pins in ({"pix": False}, {"fab": False}, {"pix": False, "fab": False}):
        for cycle in range(12):
            select = rng.randrange(MACROS)
            port.cycle(enable=True, write=cycle % 2 == 0, read=cycle % 2 == 1, select=select,
                       addr=rng.randrange(8), wdata=rng.getrandbits(32), **pins)
        for cycle in range(PINS_BEFORE + 3):
            select = rng.randrange(MACROS)
            port.cycle(enable=True, write=True, select=select, addr=rng.randrange(8), wdata=rng.getrandbits(32))

    # A pin released in the middle of reads, then read back everything
    port.cycle(enable=True, read=True, select=3, addr=0)
    port.cycle(enable=True, read=True, select=4, addr=0, pix=False)
    port.idle(2, enable=True)
    port.idle(PINS_BEFORE + 1)
    port.idle(1, enable=True)
    for select in range(MACROS):
        for address in range(8):
            port.cycle(enable=True, read=True, select=select, addr=address)
    # Selects 12 to 15 reach no macro
    for select in range(12, 16):
        port.cycle(enable=True, write=True, read=True, select=select, addr=0, wdata=0xFFFFFFFF)
    finish(port)
    samples = run("bist_enables", port)
    errors, changes, reads = check(port, samples)
    assert not errors, "\n".join(errors[:20])
    assert changes >= 14
    assert reads > 40
