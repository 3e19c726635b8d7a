#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "dft" / "tb_scan_shift.sv"
SIM = ROOT / "tools" / "sim"

CHAINS = 16
PIX_CHAINS = 15
MAX_LENGTH = 2000

# Cells that a chain may pass through between two flops, and their output pins
PASS_CELLS = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERT_CELLS = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
# A MUX2 whose select a tie cell holds passes the input it selects: a metal-only ECO delays a
# scan input for hold with spare muxes
MUX_CELLS = re.compile(r"^sg13g2_mux2_\d+$")
TIE_CELLS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


class ChainError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF CONNECTIVITY

def read_def(path):
    """Instance masters and net connections of a DEF, with names unescaped."""
    masters = {}
    nets = {}
    section = None
    pending = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                pending = []
                continue
            pending.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            tokens = statement.split()
            if not tokens or tokens[0] != "-":
                continue
            if section == "components":
                masters[unescape(tokens[1])] = tokens[2]
            else:
                connections = []
                body = statement.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                    connections.append((unescape(inst), unescape(pin)))
                nets[unescape(tokens[1])] = connections
    if not masters or not nets:
        raise ChainError(f"{path} has no COMPONENTS or NETS section")
    return masters, nets


class Design:
    def __init__(self, masters, nets):
        self.masters = masters
        self.nets = nets
        self.net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def is_flop(self, inst):
        return self.masters.get(inst, "").startswith("sg13g2_sdf")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN" or pin in OUTPUT_PINS:
                return inst, pin
        return None

    def clock_port(self, inst):
        """Port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            master = self.masters[cell]
            if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                net = self.net_of.get((cell, "CLK"))
            elif PASS_CELLS.match(master) or INVERT_CELLS.match(master):
                net = self.net_of.get((cell, "A"))
            else:
                return None
        return None

    def tied(self, inst, pin):
        """0 or 1 where a tie cell drives the pin's net, else None."""
        source = self.driver(self.net_of.get((inst, pin)))
        if source is None or source[0] == "PIN":
            return None
        return TIE_CELLS.get(self.masters.get(source[0], ""))

    def scan_sinks(self, net, chain):
        """Scan inputs and scan_out pins reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                raise ChainError(f"chain {chain}: buffer loop at net {current}")
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin, parity))
                    continue
                master = self.masters.get(inst, "")
                if pin == "SCD" and self.is_flop(inst):
                    found.append((inst, pin, parity))
                elif pin == "A" and PASS_CELLS.match(master):
                    output = self.net_of.get((inst, "X"))
                    if output is not None:
                        stack.append((output, parity))
                elif pin == "A" and INVERT_CELLS.match(master):
                    output = self.net_of.get((inst, "Y"))
                    if output is not None:
                        stack.append((output, parity ^ 1))
                elif pin in ("A0", "A1") and MUX_CELLS.match(master) and self.tied(inst, "S") == int(pin[1]):
                    output = self.net_of.get((inst, "X"))
                    if output is not None:
                        stack.append((output, parity))
        return found


# CHAIN TRACE

def trace_chains(design):
    """Each chain as a list of (flop, inversions from scan_in to its SCD) and its scan_out inversion."""
    chains = []
    member = {}
    for chain in range(CHAINS):
        start = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            raise ChainError(f"scan_in[{chain}] is not connected")
        flops = []
        net = start
        parity = 0
        while True:
            sinks = design.scan_sinks(net, chain)
            if len(sinks) != 1:
                where = flops[-1][0] if flops else f"scan_in[{chain}]"
                names = ", ".join(f"{inst} {pin}" for inst, pin, _ in sinks) or "nothing"
                raise ChainError(f"chain {chain}: after {where} the scan path reaches {names}")
            inst, pin, inversion = sinks[0]
            parity ^= inversion
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {pin}")
                break
            if inst in member:
                raise ChainError(f"chain {chain}: {inst} is already in chain {member[inst]}")
            member[inst] = chain
            flops.append((inst, parity))
            if len(flops) > len(design.masters):
                raise ChainError(f"chain {chain} does not end")
            net = design.net_of.get((inst, "Q"))
            if net is None:
                raise ChainError(f"chain {chain}: {inst} has no Q net")
        chains.append((flops, parity))

    # Every scan flop in one chain, on the chain's own clock
    problems = []
    for inst in design.masters:
        if design.is_flop(inst) and inst not in member:
            problems.append(f"{inst} is in no chain")
    for chain, (flops, _) in enumerate(chains):
        expected = "clk_pix" if chain < PIX_CHAINS else "clk_fab"
        if len(flops) > MAX_LENGTH:
            problems.append(f"chain {chain} holds {len(flops)} flops, more than {MAX_LENGTH}")
        for inst, _ in flops:
            clock = design.clock_port(inst)
            if clock != expected:
                problems.append(f"chain {chain}: {inst} is clocked from {clock}, not {expected}")
    if problems:
        shown = problems[:20]
        if len(problems) > len(shown):
            shown.append(f"... {len(problems) - len(shown)} more")
        raise ChainError("\n".join(shown))
    return chains


def compare_record(chains, record):
    """The traced chains against the stitch record (chain, clock, count, first flop, last flop)."""
    problems = []
    for line in Path(record).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain":
            continue
        chain = int(fields[1])
        flops, _ = chains[chain]
        traced = (len(flops), flops[0][0] if flops else "", flops[-1][0] if flops else "")
        recorded = (int(fields[3]), fields[4], fields[5])
        if traced != recorded:
            problems.append(f"chain {chain}: traced {traced}, stitch record {recorded}")
    return problems


# TESTBENCH INCLUDE

def verilog_name(inst):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", inst):
        return inst
    return "\\" + inst + " "


def write_include(chains, path):
    longest = max(len(flops) for flops, _ in chains)
    lines = [
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [16] = '{" + ", ".join(str(len(flops)) for flops, _ in chains) + "};",
        "localparam bit CHAIN_INVERT [16] = '{" + ", ".join(str(parity) for _, parity in chains) + "};",
        "logic [LONGEST-1:0] chain_state [16];",
        "",
    ]
    for chain, (flops, _) in enumerate(chains):
        lines.append(f"wire [LONGEST-1:0] chain_state_{chain};")
        for position, (inst, parity) in enumerate(flops):
            invert = "~" if parity else ""
            lines.append(f"assign chain_state_{chain}[{position}] = {invert}dut.{verilog_name(inst)}.Q;")
        if len(flops) < longest:
            lines.append(f"assign chain_state_{chain}[LONGEST-1:{len(flops)}] = '0;")
        lines.append("")
    lines.append("always_comb begin")
    for chain in range(CHAINS):
        lines.append(f"  chain_state[{chain}] = chain_state_{chain};")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


# RUN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a placed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, the source of the chain order")
    parser.add_argument("--record", help="stitch record of the placement (scan_chains.txt)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=110)
    args = parser.parse_args()

    # The placement may be rebuilt during the run, so the check reads copies.
    work = Path(args.work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    copies = {}
    for option, name in (("netlist", args.netlist), ("def_file", args.def_file), ("record", args.record)):
        if name is None:
            continue
        if not Path(name).is_file():
            print(f"SCAN FAIL: {name} is missing")
            return 1
        copies[option] = inputs / Path(name).name
        shutil.copy(name, copies[option])
    args.netlist = copies["netlist"]
    args.def_file = copies["def_file"]
    args.record = copies.get("record")

    try:
        design = Design(*read_def(args.def_file))
        chains = trace_chains(design)
    except ChainError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    for chain, (flops, parity) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")
    if args.record:
        problems = compare_record(chains, args.record)
        if problems:
            print("SCAN FAIL: " + "\n".join(problems))
            return 1

    include = work / "scan_chains.svh"
    write_include(chains, include)
    command = [str(SIM), str(Path(args.netlist).resolve()), str(BENCH), "--top", "tb_scan_shift",
               f"+incdir+{work.resolve()}", f"+seed={args.seed}"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"SCAN FAIL: the simulation ran past {args.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (work / "scan_shift.log").write_text(log)

    # Name the flops that the bench reports by position
    for match in re.finditer(r"chain (\d+) position (\d+): link broken", log):
        chain, position = int(match.group(1)), int(match.group(2))
        flops = chains[chain][0]
        if position < len(flops):
            before = flops[position - 1][0] if position > 0 else f"scan_in[{chain}]"
            print(f"chain {chain} position {position}, link broken: {flops[position][0]} (after {before})")
    summary = [line for line in log.splitlines() if "SCAN" in line or "mismatch" in line]
    print("\n".join(summary[:40]))
    if result.returncode != 0 or "SCAN PASS" not in log:
        if "SCAN FAIL" not in log:
            print(f"SCAN FAIL: the simulator exited {result.returncode}; see {work / 'scan_shift.log'}")
            print("\n".join(log.splitlines()[-15:]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
