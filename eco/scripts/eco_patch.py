"""Derive a functional ECO from the synthesis of a patched RTL copy.

The routed database keeps every register's name from synthesis. The patch holds the registers
that the new synthesis has and the database lacks, and the fan-in cones of those registers and
of the registers whose next state the release changes (listed in the ECO configuration). Each
cone is copied from the new synthesis down to register outputs and ports, which the database
has by name. A gate of the cone whose function and inputs a database gate already has, sizes
and buffers aside, is taken from the database instead of copied, so that logic which the new
synthesis shares with the old one is not duplicated. Buffers of the synthesis are not copied:
the layout's repair buffers nets as their loads need.

The output is a Tcl file of calls to the ECO script's procedures. The equivalence check of the
routed netlist with the new synthesis proves the result, including that no other register's
next state changed.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
COMMUTATIVE = re.compile(r"^(and|or|nand|nor|xor|xnor)\d$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\").replace(" ", "")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in INSTANCE.findall(text):
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            name = plain(name)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise SystemExit(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
        if not self.cells:
            raise SystemExit(f"{path}: no cells read")

    def is_register(self, name):
        cell, pins = self.cells[name]
        return "CLK" in pins and "GCLK" not in pins

    def registers(self):
        return {name for name in self.cells if self.is_register(name)}

    def root(self, net):
        """The net through buffers back to its first other driver."""
        for _ in range(1000):
            net = self.aliases.get(net, net)
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if not BUFFER.match(cell):
                return net
            net = pins["A"]
        raise SystemExit(f"buffer loop at {net}")


def family(cell):
    return re.sub(r"_\d+$", "", cell.removeprefix("sg13g2_"))


def gate_key(cell, inputs):
    kind = family(cell)
    if COMMUTATIVE.match(kind):
        return (kind, tuple(sorted(inputs.values())))
    return (kind, tuple(sorted(inputs.items())))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--base-synth", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--synth", required=True, help="synthesis of the patched copy")
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    config = tomllib.loads(args.config.read_text())

    base = Netlist(args.base)
    old = Netlist(args.base_synth)
    new = Netlist(args.synth)

    # REGISTERS
    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"the patched synthesis lacks {len(removed)} registers, first {removed[0]}")
    added = sorted(new_registers - old_registers)
    changed = list(config["changed"])
    for name in added + changed:
        if name not in new.cells:
            raise SystemExit(f"{name}: not a register of the patched synthesis")
    for name in changed:
        if name not in base.cells:
            raise SystemExit(f"{name}: not in the routed database")
    for name in added:
        if name in base.cells:
            raise SystemExit(f"{name}: new register already in the routed database")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("the patched synthesis has other ports")

    # STRUCTURAL INDEX OF THE DATABASE
    index = {}
    for name, (cell, pins) in base.cells.items():
        if cell.startswith("RM_") or "CLK" in pins or BUFFER.match(cell) or TIE.match(cell):
            continue
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if len(outputs) != 1:
            continue
        inputs = {pin: base.root(net) for pin, net in pins.items() if pin not in OUTPUT_PINS}
        index.setdefault(gate_key(cell, inputs), pins[outputs[0]])

    # CONE COPY
    lines = []
    mapped = {}
    counts = {"copied": 0, "shared": 0}

    def source(net):
        """The database net, or a new one, that carries the new synthesis' net."""
        net = new.root(net)
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            mapped[net] = ("const", net[-1])
            return mapped[net]
        if net in new.inputs:
            mapped[net] = ("port", net)
            return mapped[net]
        if net not in new.driver:
            raise SystemExit(f"{net}: undriven in the patched synthesis")
        name, pin = new.driver[net]
        cell, pins = new.cells[name]
        if new.is_register(name):
            if name not in base.cells and name not in added:
                raise SystemExit(f"{name}: register missing in the routed database")
            mapped[net] = ("register", name, pin)
            return mapped[net]
        if TIE.match(cell):
            mapped[net] = ("const", "1" if "hi" in cell else "0")
            return mapped[net]
        if "GCLK" in pins or cell.startswith("RM_"):
            raise SystemExit(f"{name} ({cell}): a cone reaches a clock gate or macro")
        inputs = {p: source(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        roots = {}
        for p, value in inputs.items():
            if value[0] == "port":
                roots[p] = base.root(value[1])
            elif value[0] == "register" and value[1] in base.cells:
                roots[p] = base.root(base.cells[value[1]][1][value[2]])
            elif value[0] == "net":
                roots[p] = base.root(value[1])
        if len(roots) == len(inputs):
            shared = index.get(gate_key(cell, roots))
            if shared is not None:
                mapped[net] = ("net", shared)
                counts["shared"] += 1
                return mapped[net]
        gate = f"eco_{name.lstrip('_')}"
        out_net = f"eco_net_{name.lstrip('_')}"
        lines.append(f"eco_gate {gate} {cell}")
        lines.append(f"eco_net {out_net}")
        lines.append(f"eco_pin {gate} {pin} {out_net}")
        for p, value in inputs.items():
            lines.append(f"eco_pin {gate} {p} " + reference(value))
        mapped[net] = ("new", out_net)
        counts["copied"] += 1
        return mapped[net]

    def reference(value):
        kind = value[0]
        if kind == "register":
            return f"[eco_register_net {tcl_word(value[1])} {value[2]}]"
        if kind == "port":
            return f"[eco_port_net {tcl_word(value[1])}]"
        if kind == "const":
            return f"[eco_const_net {value[1]}]"
        return tcl_word(value[1])

    for name in added:
        cell, pins = new.cells[name]
        lines.append(f"eco_register {tcl_word(name)} {cell} {tcl_word(pins['Q'])}")
    for name in added + changed:
        cell, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or pin == "CLK" or (name in changed and pin != "D"):
                continue
            if pin == "RESET_B":
                value = source(net)
                if value[0] == "register":
                    lines.append(f"eco_reset {tcl_word(name)} {tcl_word(value[1])} {value[2]}")
                    continue
            lines.append(f"eco_pin {tcl_word(name)} {pin} " + reference(source(net)))
        if name in added:
            clock = new.root(pins["CLK"])
            if clock not in new.inputs:
                raise SystemExit(f"{name}: clock {clock} is not a port")
            lines.append(f"eco_clock {tcl_word(name)} {clock}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    header = [
        f"# Generated by scripts/eco_patch.py from {args.synth}; do not edit.",
        f"# new registers {len(added)}, changed registers {len(changed)}, "
        f"gates copied {counts['copied']}, gates shared with the database {counts['shared']}",
        f"set eco_new_registers {len(added)}",
        f"set eco_copied_gates {counts['copied']}",
    ]
    spares = config["spares"]
    header.append(
        f"set eco_spares {{groups {int(spares['groups'])} gates {{{' '.join(spares['gates'])}}} "
        f"flop {spares['flop']} tie_low {spares['tie_low']} tie_high {spares['tie_high']}}}")
    args.out.write_text("\n".join(header + lines) + "\n")
    print(header[1][2:])


if __name__ == "__main__":
    sys.exit(main())
