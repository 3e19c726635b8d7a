"""Derive a metal-only ECO from the synthesis of a patched RTL copy.

cut: the fan-in cones of the registers that the patched synthesis adds, and of the registers
whose next state the release changes, are copied from that synthesis down to nets that the
routed database already carries. A net is found in the database by its function of the
registers, macro outputs and ports that both netlists share: from a bit-parallel random
simulation of both, with sources at one-probabilities of 1/2, 1/16, 15/16, 1/4 and 3/4 (so that
a wide OR or AND, nearly constant at 1/2, still tells nets apart), and with the same sources in
both cones. The equivalence check of the routed netlist with the patched synthesis proves the
result. The rest of each cone is written as plain Verilog for the synthesis to map
onto the kinds of gate that the spare groups hold.

assign: the mapped gates and the new registers go to free spare cells by kind, placed to keep
the cones' wires short, and the connections are written as Tcl for the ECO stage.
"""
import argparse
import csv
import hashlib
import json
import multiprocessing
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import BUFFER, OUTPUT_PINS, TIE, Netlist, plain  # noqa: E402

# Five blocks of eight 64-bit words: sources with a one-probability of 1/2, 1/16, 15/16, 1/4, 3/4
BLOCK = 8
WORDS = 5 * BLOCK
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", re.M | re.S)
LIBERTY_FUNCTION = re.compile(r"function\s*:\s*\"([^\"]*)\"")
LIBERTY_DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)")


# CELL FUNCTIONS

def read_functions(path):
    """Output functions of each combinational cell of the Liberty file, as Python expressions."""
    text = Path(path).read_text()
    starts = [(m.start(), m.group(1)) for m in LIBERTY_CELL.finditer(text)]
    functions = {}
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        outputs = {}
        inputs = []
        for pin, pin_body in LIBERTY_PIN.findall(body):
            direction = LIBERTY_DIRECTION.search(pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                inputs.append(pin)
            elif direction.group(1) == "output":
                function = LIBERTY_FUNCTION.search(pin_body)
                if function is not None:
                    outputs[pin] = function.group(1)
        if outputs:
            functions[cell] = (inputs, outputs)
    return functions


def python_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def verilog_expression(function, names):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names[m.group(1)], text)



# LIBERTY TIMING

def braced(text, start):
    """The end of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return open_at, index
    raise SystemExit("unbalanced Liberty group")


def liberty_groups(text, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        open_at, close_at = braced(text, match.start())
        yield match.group(1), text[open_at + 1:close_at]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def table(body, name):
    for _, group in liberty_groups(body, name):
        index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", group).group(1))
        index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", group).group(1))
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1))
        return np.array(index_1), np.array(index_2), np.array(values).reshape(len(index_1), len(index_2))
    return None


def lookup(entry, first, second):
    index_1, index_2, values = entry
    first = min(max(first, index_1[0]), index_1[-1])
    second = min(max(second, index_2[0]), index_2[-1])
    i = min(int(np.searchsorted(index_1, first)), len(index_1) - 1)
    j = min(int(np.searchsorted(index_2, second)), len(index_2) - 1)
    i0, j0 = max(i - 1, 0), max(j - 1, 0)
    x = 0.0 if index_1[i] == index_1[i0] else (first - index_1[i0]) / (index_1[i] - index_1[i0])
    y = 0.0 if index_2[j] == index_2[j0] else (second - index_2[j0]) / (index_2[j] - index_2[j0])
    return float((1 - x) * (1 - y) * values[i0, j0] + x * (1 - y) * values[i, j0]
                 + (1 - x) * y * values[i0, j] + x * y * values[i, j])


class CellTiming:
    """Worst delay and output slew of a cell's arcs into its output, from the slow Liberty."""

    def __init__(self, text, cell):
        match = re.search(r"\bcell\s*\(\s*\"?" + cell + r"\"?\s*\)\s*\{", text)
        if match is None:
            raise SystemExit(f"{cell}: not in the Liberty file")
        open_at, close_at = braced(text, match.start())
        body = text[open_at + 1:close_at]
        self.capacitance = {}
        self.arcs = []
        self.setup = None
        for pin, pin_body in liberty_groups(body, "pin"):
            head = pin_body.split("timing", 1)[0]
            found = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", head)
            if found:
                self.capacitance[pin] = float(found.group(1))
            for _, arc in liberty_groups(pin_body, "timing"):
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
                kind = kind.group(1) if kind else "combinational"
                if kind in ("combinational", "rising_edge"):
                    tables = [table(arc, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")]
                    if all(tables):
                        self.arcs.append(tables)
                elif kind == "setup_rising" and pin == "D":
                    self.setup = [entry for entry in (table(arc, "rise_constraint"), table(arc, "fall_constraint")) if entry]
        if not self.arcs:
            raise SystemExit(f"{cell}: no delay arcs read")

    def delay(self, slew, load):
        delay = max(max(lookup(arc[0], slew, load), lookup(arc[1], slew, load)) for arc in self.arcs)
        out_slew = max(max(lookup(arc[2], slew, load), lookup(arc[3], slew, load)) for arc in self.arcs)
        return delay, out_slew

    def setup_time(self, slew, clock_slew):
        return max(lookup(entry, slew, clock_slew) for entry in self.setup)



def fitted(cell):
    """Delay and output slew of a cell as a + b slew + c load + d slew load, fitted to its tables."""
    samples = [(slew, load) for slew in np.linspace(0.02, 2.0, 12) for load in np.linspace(0.001, 0.3, 12)]
    basis = np.array([[1.0, slew, load, slew * load] for slew, load in samples])
    delays = np.array([cell.delay(slew, load) for slew, load in samples])
    delay_fit = np.linalg.lstsq(basis, delays[:, 0], rcond=None)[0]
    slew_fit = np.linalg.lstsq(basis, delays[:, 1], rcond=None)[0]
    return tuple(delay_fit), tuple(slew_fit)


def evaluate_fit(fit, slew, load):
    a, b, c, d = fit
    return a + b * slew + c * load + d * slew * load


class PathTiming:
    """Setup slack of the new logic's paths at the slow corner, from the fitted Liberty delays, the
    wire capacitance of each net's half perimeter and the start's timing at the joins."""

    def __init__(self, settings, fits, capacitance, gates, loads, fixed_loads, load_source, record, costing,
                 copy_points, places, slots):
        self.settings = settings
        self.fits = fits
        self.capacitance = capacitance
        self.gates = gates
        self.loads = loads
        self.fixed_loads = fixed_loads
        self.load_source = load_source
        self.record = record
        self.costing = costing
        self.copy_points = copy_points
        self.places = places
        self.slots = slots
        self.wire = float(settings["wire_ff_per_um"]) * 1e-3
        self.derate = 1.0 + float(settings["ocv"])
        self.existing_weight = float(settings["existing_weight"])
        # Routed wires run longer than the half perimeter, and delays in the layout came out
        # longer than the tables at the estimated load: both factors come from a routed trial.
        self.route_factor = float(settings["route_factor"])
        self.stage_factor = float(settings["stage_factor"])
        self.resistance = float(settings["wire_kohm_per_um"])
        self.existing_margin = float(settings["existing_margin_ns"])
        # Gates in an order where every gate comes after the gates that drive it
        order = []
        seen = set()

        def visit(name):
            if name in seen:
                return
            seen.add(name)
            for pin in sorted(gates[name][1]):
                if pin in OUTPUT_PINS:
                    continue
                driver = load_source.get((name, pin))
                if driver and driver[0] == "gate":
                    visit(driver[1])
            order.append(name)

        for name in sorted(gates):
            visit(name)
        self.order = order

    def join(self, name, x, y):
        """The arrival at a new load of a database net, through the copy that gives it earliest:
        the copy's own arrival, and the delay that the new wire adds at its driver."""
        best = None
        for net, arrival, slope, points, slack in self.copy_points[name]:
            if not points:
                continue
            distance = min(abs(px - x) + abs(py - y) for px, py in points)
            added = self.derate * slope * (self.wire * self.route_factor * distance + 0.003 + self.joined.get(net, 0.0))
            # The start's paths through the copy lose what the new wire adds
            at = arrival + added + self.existing_weight * max(0.0, added - slack + self.existing_margin)
            if best is None or at < best[0]:
                best = (at, net, self.wire * self.route_factor * distance + 0.003)
        if best is None:
            return self.costing[name]
        self.joined[best[1]] = self.joined.get(best[1], 0.0) + best[2]
        return best[0]

    def evaluate(self, placement, flop_clock):
        def point(name):
            return placement.point(name) if name in placement.where else self.places[name][1:3]

        arrival = {}
        slew = {}
        self.trace = {}
        self.joined = {}

        def length(driver, origin):
            members = [point(name) for name, pin in self.loads.get(driver, [])]
            members += [self.places[register][1:3] for register in self.fixed_loads.get(driver, [])]
            members.append(point(origin))
            # A new flop's output keeps its spare flop's scan link to the next flop of its chain
            if driver[0] == "input" and origin in placement.where:
                members += self.scan_points.get(self.slots[placement.where[origin]][0], [])
            xs = [x for x, y in members]
            ys = [y for x, y in members]
            return max(xs) - min(xs) + max(ys) - min(ys)

        def load_of(driver, origin):
            pins = sum(self.capacitance.get((name, pin), 0.003) for name, pin in self.loads.get(driver, []))
            pins += 0.003 * len(self.fixed_loads.get(driver, []))
            return pins + self.wire * self.route_factor * length(driver, origin)

        def wire_delay(driver, origin):
            """The distributed wire's own delay to its far end."""
            routed = self.route_factor * length(driver, origin)
            return 0.5 * self.resistance * routed * self.wire * routed

        def source(driver, load_name):
            if driver[0] == "gate":
                return arrival[driver], slew[driver]
            entry = self.record["inputs"][driver[1]]
            if entry["kind"] == "register":
                key = ("input", driver[1])
                if key not in arrival:
                    register = entry["register"]
                    fit_delay, fit_slew = self.fits["flop"]
                    load = load_of(driver, register)
                    clock = flop_clock[register]
                    arrival[key] = clock + self.derate * (self.stage_factor * evaluate_fit(fit_delay, 0.1, load)
                                                          + wire_delay(driver, register))
                    slew[key] = evaluate_fit(fit_slew, 0.1, load)
                return arrival[key], slew[key]
            x, y = point(load_name)
            return self.join(driver[1], x, y), 0.3

        for name in self.order:
            kind, pins = self.gates[name]
            spare_kind = self.slots[placement.where[name]][1]
            latest = 0.0
            sharpest = 0.05
            worst = None
            for pin in pins:
                if pin in OUTPUT_PINS:
                    continue
                at, sl = source(self.load_source[(name, pin)], name)
                if at >= latest:
                    worst = self.load_source[(name, pin)]
                latest = max(latest, at)
                sharpest = max(sharpest, sl)
            driver = ("gate", name)
            fit_delay, fit_slew = self.fits[spare_kind]
            load = load_of(driver, name)
            arrival[driver] = latest + self.derate * (self.stage_factor * evaluate_fit(fit_delay, sharpest, load)
                                                      + wire_delay(driver, name))
            slew[driver] = evaluate_fit(fit_slew, sharpest, load)
            self.trace[driver] = (worst, arrival[driver], slew[driver], load, spare_kind)

        # Each new net's slew at its driver above the goal, summed: a weak spare gate on a long
        # wire breaks the Liberty's transition limit at its far loads
        goal = float(self.settings["slew_goal_ns"])
        self.slew_excess = sum(max(0.0, value - goal) for value in slew.values())
        slacks = []
        period = float(self.settings["period_ns"]) - float(self.settings["uncertainty_ns"])
        for target in self.record["targets"]:
            if target["pin"] != "D":
                continue
            driver = self.load_source.get((target["register"], "D"))
            if driver is None:
                continue
            at, sl = source(driver, target["register"])
            if target["register"] in self.record["added"]:
                setup = evaluate_fit(self.fits["setup"], sl, 0.0)
                required = flop_clock[target["register"]] + period - setup - float(self.settings["clock_margin_ns"])
            else:
                required = self.costing[target["register"] + "/D"]
            slacks.append((required - at, target["register"]))
        return slacks


# SIMULATION

class Simulation:
    """Values of every net of a netlist for random values of its sources."""

    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources
        self.values = {}
        self.supports = {}
        self.ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))

    def source(self, key):
        if key not in self.sources:
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
            rng = np.random.default_rng(seed)
            a, b, c, d = (rng.integers(0, 2 ** 64, BLOCK, dtype=np.uint64) for _ in range(4))
            self.sources[key] = np.concatenate([a, a & b & c & d, a | b | c | d, a & b, a | b])
        return self.sources[key]

    def support(self, net):
        """The sources (registers, macro outputs, ports) that a net's cone reaches."""
        net = self.netlist.aliases.get(net, net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                self.supports[current] = frozenset()
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.supports[current] = frozenset([f"port {current}"])
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[name]
            if TIE.match(cell):
                self.supports[current] = frozenset()
                stack.pop()
                continue
            if cell not in self.functions or "CLK" in pins:
                key = f"register {name}" if self.netlist.is_register(name) or pin == "Q_N" else f"output {name} {pin}"
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            inputs = [self.netlist.aliases.get(pins.get(p, "1'b0"), pins.get(p, "1'b0")) for p in self.functions[cell][0]]
            pending = [net_in for net_in in inputs if net_in not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[net_in] for net_in in inputs))
            stack.pop()
        return self.supports[net]

    def value(self, net):
        stack = [net]
        while stack:
            current = self.netlist.aliases.get(stack[-1], stack[-1])
            if current in self.values:
                self.values[stack.pop()] = self.values[current]
                continue
            result, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[self.netlist.aliases.get(net, net)]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return np.zeros(WORDS, dtype=np.uint64), []
        if net in ("1'b1", "1'h1"):
            return self.ones.copy(), []
        if net not in self.netlist.driver:
            return self.source(f"port {net}"), []
        name, pin = self.netlist.driver[net]
        cell, pins = self.netlist.cells[name]
        if TIE.match(cell):
            return (self.ones.copy() if "hi" in cell else np.zeros(WORDS, dtype=np.uint64)), []
        if cell not in self.functions or "CLK" in pins:
            key = f"register {name}" if self.netlist.is_register(name) else f"output {name} {pin}"
            value = self.source(key)
            if pin == "Q_N":
                value = ~self.source(f"register {name}")
            return value, []
        inputs, outputs = self.functions[cell]
        pending = []
        scope = {}
        for input_pin in inputs:
            input_net = self.netlist.aliases.get(pins.get(input_pin, "1'b0"), pins.get(input_pin, "1'b0"))
            if input_net not in self.values:
                pending.append(input_net)
            else:
                scope[input_pin] = self.values[input_net]
        if pending:
            return None, pending
        return eval(python_expression(outputs[pin]), {}, scope) & self.ones, []


def signature(value):
    return value.tobytes()


# CUT

def cut(args):
    config = tomllib.loads(args.config.read_text())
    functions = read_functions(args.liberty)
    base = Netlist(args.base)
    old = Netlist(args.base_synth)
    new = Netlist(args.synth)

    added = sorted(new.registers() - old.registers())
    changed = list(config["changed"])
    for name in added:
        if name in base.cells:
            raise SystemExit(f"{name}: new register already in the routed database")
    for name in changed:
        if name not in base.cells or name not in new.cells:
            raise SystemExit(f"{name}: not a register of both the database and the patched synthesis")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("the patched synthesis has other ports")

    # Shared sources: registers by name, macro outputs by instance and pin, ports by name
    sources = {}
    base_simulation = Simulation(base, functions, sources)
    new_simulation = Simulation(new, functions, sources)

    index = {}
    zero = signature(np.zeros(WORDS, dtype=np.uint64))
    one = signature(base_simulation.ones)
    for net in base.driver:
        name, pin = base.driver[net]
        cell, pins = base.cells[name]
        if name.startswith("spare_") or "GCLK" in pins:
            continue
        key = signature(base_simulation.value(net))
        if key in (zero, one):
            continue
        index.setdefault(key, []).append(net)

    boundary = {}
    gates = {}
    constants = {}
    rejected = []

    def visit(net):
        net = new.aliases.get(net, net)
        if net in boundary or net in gates or net in constants:
            return
        value = new_simulation.value(net)
        key = signature(value)
        if key in (zero, one):
            constants[net] = 1 if key == one else 0
            return
        if net in new.driver:
            name, pin = new.driver[net]
            if new.is_register(name) and name in added:
                boundary[net] = {"kind": "register", "register": name, "pin": pin}
                return
        if key in index:
            # A database net of the same values stands for the net only if its cone reads the
            # same sources.
            support = new_simulation.support(net)
            nets = [candidate for candidate in index[key] if base_simulation.support(candidate) == support]
            rejected.extend(candidate for candidate in index[key] if candidate not in nets)
            if nets:
                boundary[net] = {"kind": "database", "nets": nets}
                return
        if net not in new.driver:
            raise SystemExit(f"{net}: a port or undriven net that the database does not carry")
        name, pin = new.driver[net]
        cell, pins = new.cells[name]
        if new.is_register(name) or cell not in functions:
            raise SystemExit(f"{net}: driven by {name} ({cell}), which the database lacks")
        gates[net] = (name, cell, pin)
        for input_pin in functions[cell][0]:
            visit(pins[input_pin])

    targets = []
    for name in added + changed:
        cell, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or pin == "CLK" or (name in changed and pin != "D"):
                continue
            visit(net)
            targets.append({"register": name, "pin": pin, "net": new.aliases.get(net, net)})

    # The cones as plain Verilog, with a port for each boundary net and target
    # Nets of the patched synthesis with one function share one input
    names = {}
    by_function = {}
    for net in sorted(boundary):
        key = signature(new_simulation.value(net))
        if key not in by_function:
            by_function[key] = f"in_{len(by_function)}"
        names[net] = by_function[key]
    for net, value in constants.items():
        names[net] = f"1'b{value}"
    for position, net in enumerate(sorted(gates)):
        names.setdefault(net, f"n_{position}")
    lines = ["module eco_logic ("]
    ports = [f"  input {name}" for name in sorted(set(names[net] for net in boundary), key=lambda n: int(n[3:]))]
    ports += [f"  output out_{position}" for position in range(len(targets))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(gates):
        lines.append(f"  wire {names[net]};")
    for net in sorted(gates):
        name, cell, pin = gates[net]
        pins = new.cells[name][1]
        inputs, outputs = functions[cell]
        pin_names = {p: names.get(new.aliases.get(pins[p], pins[p]), "?") for p in inputs}
        lines.append(f"  assign {names[net]} = {verilog_expression(outputs[pin], pin_names)};")
    for position, target in enumerate(targets):
        lines.append(f"  assign out_{position} = {names[target['net']]};")
    lines.append("endmodule")
    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "eco_logic.v").write_text("\n".join(lines) + "\n")

    record = {
        "added": added,
        "changed": changed,
        "inputs": {names[net]: boundary[net] for net in sorted(boundary)},
        "targets": [dict(target, port=f"out_{position}") for position, target in enumerate(targets)],
        "copied_gates": len(gates),
        "constants": len(constants),
        "rejected_for_sources": sorted(set(rejected)),
    }
    (args.out_dir / "eco_cut.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"new registers {len(added)}, changed registers {len(changed)}, gates to map {len(gates)}, "
          f"database nets taken {len(boundary) - len(added)}, database nets of equal values but other sources "
          f"{len(set(rejected))}")


# ASSIGNMENT

_RESTART = None


def _run_restart(restart):
    return _RESTART(restart)


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
# Each function that the mapping gives, and the spare kinds that can take it: an inverter is a
# NAND2 or NOR2 with both inputs on its net, a NAND2 is an AOI21 whose B input stays on the
# group's low tie, and a NOR2 is an AOI21 with both A inputs on one net.
TAKES = {
    "inv": ("inv", "nand2", "nor2"),
    "nand2": ("nand2", "a21oi"),
    "nor2": ("nor2", "a21oi"),
    "a21oi": ("a21oi",),
    "mux2": ("mux2",),
    "buf": ("mux2",),
    "flop": ("flop",),
}


def read_places(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for name, master, x, y in COMPONENT.findall(text, start, end):
        places[name.replace('\\', '')] = (master, int(x) / units, int(y) / units)
    return places


def kind_of(cell):
    match = re.match(r"^sg13g2_(inv|nand2|nor2|a21oi|mux2)_1$", cell)
    return match.group(1) if match else None


class Placement:
    """Spare slots and the assignment of mapped gates and new flops to them."""

    def __init__(self, items, nets, slots, rng):
        self.items = items
        self.nets = nets
        self.slots = slots
        self.rng = rng
        self.where = {}
        self.taken = {}
        self.item_nets = {name: [] for name in items}
        for index, net in enumerate(nets):
            for name in net["items"]:
                self.item_nets[name].append(index)

    def point(self, name):
        return self.slots[self.where[name]][2:4]

    def net_cost(self, index):
        net = self.nets[index]
        if "clock" in net:
            return net["weight"] * net["clock"][self.where[net["items"][0]]]
        xs = [x for x, y in net["fixed"]]
        ys = [y for x, y in net["fixed"]]
        for name in net["items"]:
            x, y = self.point(name)
            xs.append(x)
            ys.append(y)
        if len(xs) < 2:
            return 0.0
        return net["weight"] * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost(self):
        return sum(self.net_cost(index) for index in range(len(self.nets)))

    def place(self, name, slot):
        old = self.where.get(name)
        if old is not None:
            del self.taken[old]
        self.where[name] = slot
        self.taken[slot] = name

    def anneal(self, moves, reach, start_temperature, end_temperature, extra=None):
        """Moves to slots within a shrinking reach and swaps within the same kinds, at an
        exponentially falling temperature. extra gives a cost of the whole placement, such as
        the timing of its paths, that each move is judged by too."""
        names = sorted(self.items)
        extra_cost = extra(self) if extra else 0.0
        by_kind = {}
        for index, slot in enumerate(self.slots):
            by_kind.setdefault(slot[1], []).append(index)
        for step in range(moves):
            fraction = step / moves
            temperature = start_temperature * (end_temperature / start_temperature) ** fraction
            name = names[self.rng.integers(len(names))]
            radius = reach if self.items[name] == "flop" else reach * (1.0 - 0.75 * fraction)
            x, y = self.point(name)
            kinds = TAKES[self.items[name]]
            if self.rng.random() < 0.5:
                # Toward the middle of the item's nets, among the nearest slots of its kinds
                points = []
                for index in self.item_nets[name]:
                    net = self.nets[index]
                    points += net["fixed"] + [self.point(other) for other in net["items"] if other != name]
                if points:
                    x = sum(px for px, py in points) / len(points)
                    y = sum(py for px, py in points) / len(points)
                radius = 160.0
            choices = [index for kind in kinds for index in by_kind.get(kind, [])
                       if abs(self.slots[index][2] - x) + abs(self.slots[index][3] - y) <= radius]
            if not choices:
                continue
            target = choices[self.rng.integers(len(choices))]
            if target == self.where[name]:
                continue
            other = self.taken.get(target)
            if other is not None and self.slots[self.where[name]][1] not in TAKES[self.items[other]]:
                continue
            touched = set(self.item_nets[name])
            if other is not None:
                touched |= set(self.item_nets[other])
            before = sum(self.net_cost(index) for index in touched)
            origin = self.where[name]
            self.where[name] = target
            self.taken[target] = name
            if other is not None:
                self.where[other] = origin
                self.taken[origin] = other
            else:
                del self.taken[origin]
            after = sum(self.net_cost(index) for index in touched)
            moved_cost = extra(self) if extra else 0.0
            before += extra_cost
            after += moved_cost
            if after <= before or self.rng.random() < np.exp((before - after) / temperature):
                extra_cost = moved_cost
            else:
                self.where[name] = origin
                self.taken[origin] = name
                if other is not None:
                    self.where[other] = target
                    self.taken[target] = other
                else:
                    del self.taken[target]


def free_clock_leaves(netlist, places, root, fanout):
    """Nets of the free-running tree below the root port that drive flop clock pins, with their
    driver's place and free loads. Clock gates end the walk."""
    leaves = {}
    queue = [root]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        flops = 0
        others = 0
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.cells[name]
            if re.match(r"^sg13g2_(buf|inv)_\d+$", cell):
                out = pins.get("X", pins.get("Y"))
                if out:
                    queue.append(out)
                others += 1
            elif pin == "CLK" and "Q" in pins:
                flops += 1
            else:
                others += 1
        if flops and not others and net in netlist.driver:
            driver = netlist.driver[net][0]
            _, x, y = places[driver]
            loads = len(netlist.loads.get(net, []))
            if loads < fanout:
                leaves[net] = {"x": x, "y": y, "free": fanout - loads}
    return leaves


def assign(args):
    config = tomllib.loads(args.config.read_text())
    settings = config["assign"]
    record = json.loads((args.cut_dir / "eco_cut.json").read_text())
    mapped = Netlist(args.cut_dir / "eco_mapped.v")
    base = Netlist(args.base)
    places = read_places(args.def_file)
    fanout = int(settings["fanout_limit"])
    rng = np.random.default_rng(int(settings["seed"]))

    # MAPPED GATES
    # A buffer that the mapping put in for fanout is a spare mux with its select and other
    # input low; one that only joins a cone's input to its output is a plain connection.
    def pass_through(cell, pins):
        start = mapped.aliases.get(pins["A"], pins["A"])
        end = pins["X"]
        return start in record["inputs"] and end.startswith("out_")

    gates = {}
    for name, (cell, pins) in mapped.cells.items():
        if BUFFER.match(cell):
            if not pass_through(cell, pins):
                gates[name] = ("buf", pins)
            continue
        kind = kind_of(cell)
        if kind is None:
            raise SystemExit(f"{name}: {cell} is not a spare kind")
        gates[name] = (kind, pins)

    def source(net):
        """What drives a net of the mapped netlist: a gate, a cone input or a constant."""
        for _ in range(100):
            net = mapped.aliases.get(net, net)
            if net in ("1'b0", "1'b1"):
                return ("const", net[-1])
            if net in record["inputs"]:
                return ("input", net)
            if net not in mapped.driver:
                raise SystemExit(f"{net}: undriven in the mapped netlist")
            name, pin = mapped.driver[net]
            cell, pins = mapped.cells[name]
            if name in gates:
                return ("gate", name)
            net = pins["A"]
        raise SystemExit(f"{net}: buffer loop")

    # THE START'S TIMING
    costing = {}
    clock_arrival = {}
    spare_flops = {}
    fast_clock_arrival = {}
    fast_flops = {}
    for row in csv.DictReader(open(args.fast_costing)):
        if row["kind"] == "clock" and row["arrival_ns"]:
            fast_clock_arrival[row["name"]] = float(row["arrival_ns"])
        elif row["kind"] == "flop":
            fast_flops[row["name"]] = (float(row["arrival_ns"]), float(row["slack_ns"]))
    for row in csv.DictReader(open(args.costing)):
        if row["kind"] == "clock" and row["arrival_ns"]:
            clock_arrival[row["name"]] = float(row["arrival_ns"])
        elif row["kind"] == "pin" and row["required_ns"]:
            costing[row["name"]] = float(row["required_ns"])
        elif row["kind"] == "net" and row["arrival_ns"]:
            costing.setdefault(("net", row["name"]), float(row["arrival_ns"]))
            if row["slack_ns"]:
                costing.setdefault(("slack", row["name"]), float(row["slack_ns"]))
        elif row["kind"] == "flop":
            fast_arrival, fast_hold = fast_flops[row["name"]]
            spare_flops[row["name"]] = {"clock": row["clock"], "arrival": float(row["arrival_ns"]),
                                        "fast_arrival": fast_arrival,
                                        "scan_hold": min(float(row["slack_ns"]), fast_hold)}

    # SLOTS
    spare = re.compile(r"^spare_(\d+)_(inv|nand2|nor2|a21oi|mux2|flop)$")
    slots = []
    leaves = free_clock_leaves(base, places, "clk_pix", fanout)
    hold_margin = float(settings["hold_margin_ns"])
    branch_delay = float(settings["clock_branch_ns_per_um"])
    # A longer clock branch slows its leaf for every sink and sharpens no edge
    clock_reach = float(settings["clock_reach_um"])

    def scan_hold(flop, leaf):
        """The scan input's hold slack of a spare flop whose clock pin moves to the leaf."""
        own = spare_flops[flop]
        x, y = places[flop][1:3]
        distance = abs(leaves[leaf]["x"] - x) + abs(leaves[leaf]["y"] - y)
        if distance > clock_reach:
            return -1.0
        later = fast_clock_arrival[leaf] - own["fast_arrival"] + branch_delay * distance
        return own["scan_hold"] - max(0.0, later)

    # A spare flop of a clk_fab scan chain stays as it is: on clk_pix it would mix the clocks of
    # its chain. One whose scan input would miss hold on every free leaf stays too.
    usable_flops = {name for name, own in spare_flops.items()
                    if own["clock"] == "clk_pix" and any(scan_hold(name, leaf) > -1.0 for leaf in leaves)}
    hold_price = float(settings["hold_price_um_per_ns"])

    def leaf_price(flop, leaf):
        """The clock wire to the leaf, and the delay that the scan input would need for hold."""
        x, y = places[flop][1:3]
        distance = abs(leaves[leaf]["x"] - x) + abs(leaves[leaf]["y"] - y)
        return distance + hold_price * max(0.0, hold_margin - scan_hold(flop, leaf))
    for name, (master, x, y) in sorted(places.items()):
        match = spare.match(name)
        if match and (match.group(2) != "flop" or name in usable_flops):
            slots.append((name, match.group(2), x, y, int(match.group(1))))
    if not slots:
        raise SystemExit("no spare cells in the database")

    # LOADS OF EACH DRIVER
    items = {name: kind for name, (kind, pins) in gates.items()}
    for register in record["added"]:
        items[register] = "flop"
    loads = {}
    for name, (kind, pins) in sorted(gates.items()):
        for pin, net in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                loads.setdefault(source(net), []).append((name, pin))
    fixed_loads = {}
    for target in record["targets"]:
        driver = source(target["port"])
        if driver[0] == "const":
            raise SystemExit(f"{target['register']} {target['pin']}: constant")
        if target["register"] in record["added"]:
            loads.setdefault(driver, []).append((target["register"], target["pin"]))
        else:
            fixed_loads.setdefault(driver, []).append(target["register"])

    # A database net whose copies lack free loads for the cone is buffered by a pair of spare
    # inverters, each pair driving up to the fanout limit.
    def copies(driver):
        return record["inputs"][driver[1]]["nets"]

    def free_loads(net):
        return fanout - len(base.loads.get(net, []))

    buffers = {}
    for driver in sorted(loads):
        if driver[0] != "input" or record["inputs"][driver[1]]["kind"] != "database":
            continue
        need = len(loads[driver]) + len(fixed_loads.get(driver, []))
        # A net of few copies that many new loads would join gets a buffer; one with a copy for
        # each load near it, such as the reset tree, is joined directly.
        free = sum(max(0, free_loads(net)) for net in copies(driver))
        if need <= free and (need < int(settings["join_buffer_loads"]) or len(copies(driver)) >= need):
            continue
        pairs = []
        pin_loads = loads.pop(driver)
        for start in range(0, len(pin_loads), fanout):
            first = f"buffer_{driver[1]}_{start // fanout}_a"
            second = f"buffer_{driver[1]}_{start // fanout}_b"
            items[first] = "inv"
            items[second] = "inv"
            gates[first] = ("inv", {"A": driver[1], "Y": first})
            gates[second] = ("inv", {"A": first, "Y": second})
            loads.setdefault(driver, []).append((first, "A"))
            loads[("gate", first)] = [(second, "A")]
            loads[("gate", second)] = pin_loads[start:start + fanout]
            pairs.append((first, second))
        buffers[driver] = pairs

    load_source = {load: driver for driver, pin_loads in loads.items() for load in pin_loads}
    for driver, registers in fixed_loads.items():
        for register in registers:
            load_source[(register, "D")] = driver

    def pin_points(net):
        members = base.loads.get(net, []) + ([base.driver[net]] if net in base.driver else [])
        return [places[name][1:3] for name, pin in members if name in places]

    # DEPTH
    # Gates on the deepest paths weigh more, so that their wires come out shortest.
    fanin = {name: [] for name in gates}
    for driver, pin_loads in loads.items():
        for name, pin in pin_loads:
            if name in gates and driver[0] == "gate":
                fanin[name].append(driver[1])
    fanout_of = {name: [] for name in gates}
    for name, drivers in fanin.items():
        for driver in drivers:
            fanout_of[driver].append(name)
    arrival = {}

    def arrive(name):
        if name not in arrival:
            arrival[name] = 1 + max((arrive(driver) for driver in fanin[name]), default=0)
        return arrival[name]

    remaining_depth = {}

    def remain(name):
        if name not in remaining_depth:
            remaining_depth[name] = 1 + max((remain(load) for load in fanout_of[name]), default=0)
        return remaining_depth[name]

    depth = {name: arrive(name) + remain(name) - 1 for name in gates}
    deepest = max(depth.values())
    critical = float(settings["depth_weight"])

    def weight(names):
        through = [depth[name] for name in names if name in depth]
        if not through:
            return 1.0
        return 1.0 + critical * (max(through) / deepest) ** 2

    # NETS OF THE COST
    # A database net with copies joins each load to the nearest copy, so each load is a net of
    # its own to that copy's nearest pin.
    nets = []
    for driver in sorted(set(loads) | set(fixed_loads)):
        pin_loads = loads.get(driver, [])
        if driver[0] == "input" and record["inputs"][driver[1]]["kind"] == "database":
            points = [point for net in copies(driver) for point in pin_points(net)]
            for name, pin in pin_loads:
                nets.append({"items": [name], "fixed": [], "choices": points, "weight": weight([name])})
            continue
        members = {name for name, pin in pin_loads}
        if driver[0] == "gate":
            members.add(driver[1])
        elif record["inputs"][driver[1]]["kind"] == "register":
            members.add(record["inputs"][driver[1]]["register"])
        fixed = [places[register][1:3] for register in fixed_loads.get(driver, [])]
        nets.append({"items": sorted(members), "fixed": fixed, "choices": None, "weight": weight(members)})

    # Each new flop's clock comes from a free-running clk_pix leaf with a free load
    if not leaves:
        raise SystemExit("no free-running clk_pix leaf with a free load")
    # A flop's clock wire runs to the nearest leaf on which its scan input keeps hold
    clock_distance = {}
    for index, slot in enumerate(slots):
        if slot[1] == "flop":
            clock_distance[index] = min(leaf_price(slot[0], net) for net in leaves if scan_hold(slot[0], net) > -1.0)
    for register in record["added"]:
        nets.append({"items": [register], "fixed": [], "choices": None, "clock": clock_distance,
                     "weight": float(settings["clock_weight"])})

    placement = Placement(items, nets, slots, rng)

    # PATH TIMING
    liberty = Path(args.liberty).read_text()
    fits = {}
    for kind in ("inv", "nand2", "nor2", "a21oi", "mux2"):
        fits[kind] = fitted(CellTiming(liberty, f"sg13g2_{kind}_1"))
    flop_timing = CellTiming(liberty, config["spares"]["flop"])
    fits["flop"] = fitted(flop_timing)
    setups = [(slew, flop_timing.setup_time(slew, 0.1)) for slew in np.linspace(0.02, 2.0, 12)]
    slope, intercept = np.polyfit([s for s, _ in setups], [v for _, v in setups], 1)
    fits["setup"] = (float(intercept), float(slope), 0.0, 0.0)
    for name, entry in record["inputs"].items():
        if entry["kind"] == "database":
            arrivals = [costing[("net", net)] for net in entry["nets"] if ("net", net) in costing]
            if not arrivals:
                raise SystemExit(f"{entry['nets'][:3]}: no arrival in the costing")
            costing[name] = max(arrivals)
    for target in record["targets"]:
        if target["register"] in record["changed"] and target["register"] + "/D" not in costing:
            raise SystemExit(f"{target['register']}: no required time in the costing")
    for net in leaves:
        if net not in clock_arrival:
            raise SystemExit(f"{net}: no clock arrival in the costing")
    # Each copy of a database net: its arrival, the delay that its driver adds per fF of new
    # load, and its pins, which a new load joins nearest
    driver_slopes = {}

    def driver_slope(net):
        if net not in base.driver:
            return 0.0
        master = base.cells[base.driver[net][0]][0]
        if master not in driver_slopes:
            try:
                delay_fit, slew_fit = fitted(CellTiming(liberty, master))
                driver_slopes[master] = delay_fit[2] + delay_fit[3] * 0.3
            except SystemExit:
                driver_slopes[master] = float(settings["unknown_driver_ns_per_pf"])
        return driver_slopes[master]

    copy_points = {}
    for name, entry in record["inputs"].items():
        if entry["kind"] != "database":
            continue
        copy_points[name] = [(net, costing.get(("net", net), costing[name]), driver_slope(net), pin_points(net),
                              costing.get(("slack", net), 10.0)) for net in entry["nets"]]
    timing = PathTiming(settings, fits, {}, gates, loads, fixed_loads, load_source, record, costing,
                        copy_points, places, slots)
    # The base loads of each spare flop's output: the scan input of the next flop of its chain
    timing.scan_points = {}
    for slot in slots:
        if slot[1] == "flop":
            q_net = base.cells[slot[0]][1].get("Q")
            timing.scan_points[slot[0]] = [places[name][1:3] for name, pin in base.loads.get(q_net, [])
                                           if name in places]
    flop_clock = {register: min(clock_arrival.values()) for register in record["added"]}
    slack_goal = float(settings["slack_goal_ns"])
    timing_weight = float(settings["timing_weight"])
    slew_weight = float(settings["slew_weight"])

    def timing_cost(placement):
        matched = match_leaves(placement)
        # A flop left without a leaf pays by its distance to the nearest leaf with a load left
        left = {net: leaf["free"] for net, leaf in leaves.items()}
        for register, (net, price) in matched.items():
            left[net] -= 1
        stranded = 0.0
        for register in record["added"]:
            if register not in matched:
                x, y = placement.point(register)
                stranded += 1.0 + min(abs(leaves[net]["x"] - x) + abs(leaves[net]["y"] - y)
                                      for net in leaves if left[net] > 0) / 100.0
        slacks = timing.evaluate(placement, flop_clock)
        return timing_weight * (sum(max(0.0, slack_goal - slack) for slack, register in slacks) + 10.0 * stranded
                                + slew_weight * timing.slew_excess)

    def match_leaves(placement):
        """Each new flop to a free load of a leaf within reach: cheapest pairs first, then
        augmenting paths for the flops left over."""
        options = {}
        pairs = []
        for register in record["added"]:
            flop = slots[placement.where[register]][0]
            options[register] = sorted((leaf_price(flop, net), net) for net in leaves if scan_hold(flop, net) > -1.0)
            pairs += [(price, register, net) for price, net in options[register]]
        pairs.sort()
        left = {net: leaf["free"] for net, leaf in leaves.items()}
        users = {net: [] for net in leaves}
        matched = {}
        for price, register, net in pairs:
            if register in matched or left[net] == 0:
                continue
            matched[register] = (net, price)
            users[net].append(register)
            left[net] -= 1

        def augment(register, seen):
            for price, net in options[register]:
                if net in seen:
                    continue
                seen.add(net)
                if left[net] > 0:
                    left[net] -= 1
                    users[net].append(register)
                    matched[register] = (net, price)
                    return True
                for other in list(users[net]):
                    if augment(other, seen):
                        users[net].remove(other)
                        users[net].append(register)
                        matched[register] = (net, price)
                        return True
            return False

        for register in record["added"]:
            if register not in matched:
                augment(register, set())
        return matched

    def settle(placement):
        for net in placement.nets:
            if net["choices"] is None:
                continue
            x, y = placement.point(net["items"][0])
            net["fixed"] = [min(net["choices"], key=lambda point: abs(point[0] - x) + abs(point[1] - y))]
        for register, (net, distance) in match_leaves(placement).items():
            flop_clock[register] = clock_arrival[net]

    # Start: each item where its nets pull it, by repeated averaging from the fixed points,
    # then at the nearest free slot of its kinds, the deepest first
    settle_points = {}
    anchors = [point for net in nets for point in (net["fixed"] or (net["choices"] or [])[:1])]
    if not anchors:
        raise SystemExit("the cones have no fixed point in the database")
    cx = float(np.median([x for x, y in anchors]))
    cy = float(np.median([y for x, y in anchors]))
    ideal = {name: (cx, cy) for name in items}
    for net in nets:
        if net["choices"] is not None:
            net["fixed"] = [min(net["choices"], key=lambda point: abs(point[0] - cx) + abs(point[1] - cy))]
    for _ in range(60):
        sums = {name: [0.0, 0.0, 0.0] for name in items}
        for net in nets:
            points = list(net["fixed"]) + [ideal[name] for name in net["items"]]
            if len(points) < 2:
                continue
            mx = sum(x for x, y in points) / len(points)
            my = sum(y for x, y in points) / len(points)
            for name in net["items"]:
                sums[name][0] += net["weight"] * mx
                sums[name][1] += net["weight"] * my
                sums[name][2] += net["weight"]
        ideal = {name: (s[0] / s[2], s[1] / s[2]) if s[2] else ideal[name] for name, s in sums.items()}
    order = sorted(items, key=lambda n: (-(depth.get(n, deepest) if items[n] != "flop" else deepest + 1), n))
    for name in order:
        x, y = ideal[name]
        free = [index for index, slot in enumerate(slots) if slot[1] in TAKES[items[name]] and index not in placement.taken]
        placement.place(name, min(free, key=lambda index: (abs(slots[index][2] - x) + abs(slots[index][3] - y), index)))
    if os.environ.get("ECO_DEBUG"):
        print("start cost", placement.cost())

    # Annealing in two stages, each run in a fresh process forked from this one, so that the
    # result does not depend on the number of processes: first from the same start with several
    # seeds, then again from each of the best half of those results with new seeds. The result
    # with the best worst slack of the path model is kept (then the lower cost).
    def anneal_from(task):
        restart, where = task
        if where is not None:
            placement.where = dict(where)
            placement.taken = {slot: name for name, slot in where.items()}
        placement.rng = np.random.default_rng(int(settings["seed"]) + restart)
        for round_index in range(int(settings["rounds"])):
            settle(placement)
            placement.anneal(int(settings["moves"]), float(settings["reach_um"]),
                             float(settings["start_temperature"]), float(settings["end_temperature"]), timing_cost)
            if os.environ.get("ECO_DEBUG"):
                slacks = sorted(timing.evaluate(placement, flop_clock))
                print("restart", restart, "round", round_index, "cost", placement.cost(), "worst slacks",
                      [(round(float(s), 2), r) for s, r in slacks[:5]])
        settle(placement)
        worst = min(slack for slack, register in timing.evaluate(placement, flop_clock))
        # A slew above the goal counts against the worst slack, ns for ns
        worst -= timing.slew_excess
        return restart, float(worst), float(placement.cost() + timing_cost(placement)), dict(placement.where)

    def ranked(results):
        return sorted(results, key=lambda result: (-round(result[1], 3), result[2], result[0]))

    restarts = int(settings["restarts"])
    global _RESTART
    _RESTART = anneal_from
    context = multiprocessing.get_context("fork")
    with context.Pool(min(args.jobs, restarts), maxtasksperchild=1) as pool:
        first = pool.map(_run_restart, [(restart, None) for restart in range(restarts)])
    for restart, worst, cost, where in first:
        print(f"restart {restart}: worst slack of the path model less slew excess {worst:.2f} ns, cost {cost:.0f}")
    best = ranked(first)[:max(1, restarts // 2)]
    with context.Pool(min(args.jobs, len(best)), maxtasksperchild=1) as pool:
        second = pool.map(_run_restart, [(restarts + restart, where) for restart, worst, cost, where in best])
    for (start, *_), (restart, worst, cost, where) in zip(best, second):
        print(f"restart {restart} from {start}: worst slack of the path model less slew excess {worst:.2f} ns, "
              f"cost {cost:.0f}")
    restart, worst, cost, where = ranked(first + second)[0]
    print(f"kept restart {restart}")
    placement.where = dict(where)
    placement.taken = {slot: name for name, slot in where.items()}
    settle(placement)
    timing.evaluate(placement, flop_clock)
    print(f"path model: slew excess above {float(settings['slew_goal_ns']):.2f} ns {timing.slew_excess:.2f} ns")
    settle(placement)
    if os.environ.get("ECO_DEBUG"):
        costs = sorted(((placement.net_cost(i), i) for i in range(len(nets))), reverse=True)
        for cost, i in costs[:25]:
            net = nets[i]
            print(f"net cost {cost:.0f} weight {net['weight']:.1f} fixed {net['fixed']} items " +
                  " ".join(f"{n}@{placement.point(n)}" for n in net["items"]))

    # REPEATERS
    # A spare gate is the kit's smallest. Where one drives many loads, or loads spread far
    # apart, a spare inverter near the driver feeds one spare inverter near each cluster of
    # loads, so that each drives a few loads over a short wire.
    def position(name):
        return placement.point(name) if name in placement.where else places[name][1:3]

    inverter_slots = [index for index, slot in enumerate(slots) if slot[1] in TAKES["inv"]]

    def nearest_free(x, y):
        free = [index for index in inverter_slots if index not in placement.taken]
        return min(free, key=lambda index: (abs(slots[index][2] - x) + abs(slots[index][3] - y), index))

    cluster_size = int(settings["cluster_loads"])
    spread_limit = float(settings["cluster_spread_um"])
    repeated = 0
    for driver in sorted(set(loads) | set(fixed_loads), key=str):
        if driver[0] == "input" and record["inputs"][driver[1]]["kind"] == "database":
            continue
        pin_loads = list(loads.get(driver, [])) + [(register, "D") for register in fixed_loads.get(driver, [])]
        points = [position(name) for name, pin in pin_loads]
        spread = max(x for x, y in points) - min(x for x, y in points) + max(y for x, y in points) - min(y for x, y in points)
        if len(pin_loads) <= cluster_size and (len(pin_loads) < 3 or spread <= spread_limit):
            continue
        # Clusters of loads, split along the longer side until each is small enough
        clusters = [sorted(zip(points, pin_loads))]
        while any(len(cluster) > cluster_size for cluster in clusters) or \
                any(len(cluster) >= 3 and max(p[0][0] for p in cluster) - min(p[0][0] for p in cluster)
                    + max(p[0][1] for p in cluster) - min(p[0][1] for p in cluster) > spread_limit for cluster in clusters):
            widest = max(clusters, key=lambda c: (len(c) > cluster_size, max(p[0][0] for p in c) - min(p[0][0] for p in c)
                                                  + max(p[0][1] for p in c) - min(p[0][1] for p in c)))
            if len(widest) < 2:
                break
            xs = [p[0][0] for p in widest]
            ys = [p[0][1] for p in widest]
            axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
            widest.sort(key=lambda p: (p[0][axis], p[1]))
            half = len(widest) // 2
            clusters.remove(widest)
            clusters += [widest[:half], widest[half:]]
        origin = driver[1] if driver[0] == "gate" else record["inputs"][driver[1]]["register"]
        x, y = position(origin)
        if os.environ.get("ECO_DEBUG"):
            print("repeat", repeated, origin, (x, y), [(load, point) for point, load in sorted(zip(points, pin_loads))])
        first = f"repeat_{repeated}_a"
        placement.items[first] = "inv"
        placement.place(first, nearest_free(x, y))
        gates[first] = ("inv", {"A": "?", "Y": "?"})
        loads[driver] = [(first, "A")]
        fixed_loads.pop(driver, None)
        loads[("gate", first)] = []
        for number, cluster in enumerate(clusters):
            second = f"repeat_{repeated}_b{number}"
            cx = sum(p[0][0] for p in cluster) / len(cluster)
            cy = sum(p[0][1] for p in cluster) / len(cluster)
            placement.items[second] = "inv"
            placement.place(second, nearest_free(cx, cy))
            gates[second] = ("inv", {"A": "?", "Y": "?"})
            loads[("gate", first)].append((second, "A"))
            loads[("gate", second)] = [load for point, load in cluster]
        repeated += 1
    load_source = {load: driver for driver, pin_loads in loads.items() for load in pin_loads}
    for driver, registers in fixed_loads.items():
        for register in registers:
            load_source[(register, "D")] = driver

    # CONNECTIONS
    # Database copies with free loads, nearest first
    remaining = {}

    def database_net(driver, name):
        x, y = placement.point(name) if name in placement.where else places[name][1:3]
        best = None
        for net in copies(driver):
            left = remaining.setdefault(net, free_loads(net))
            if left <= 0:
                continue
            entry = [copy for copy in copy_points.get(driver[1], []) if copy[0] == net]
            arrival, slope, slack = (entry[0][1], entry[0][2], entry[0][4]) if entry else (0.0, 0.0, 10.0)
            for px, py in pin_points(net):
                added = timing.derate * slope * (timing.wire * (abs(px - x) + abs(py - y)) + 0.003)
                at = arrival + added + timing.existing_weight * max(0.0, added - slack + timing.existing_margin)
                if best is None or at < best[0]:
                    best = (at, net)
        if best is None:
            raise SystemExit(f"{copies(driver)[:3]}: no free load left")
        remaining[best[1]] -= 1
        return best[1]

    flop_leaf = match_leaves(placement)
    missing = sorted(set(record["added"]) - set(flop_leaf))
    if missing:
        raise SystemExit(f"free clock loads ran out: {len(missing)} new flops have no free-running leaf "
                         f"with a free load within {clock_reach:.0f} um, the first {missing[0]}")

    # SCAN INPUT DELAY
    # A flop whose clock now comes later than its scan input's hold allows gets spare muxes,
    # each passing its A0 input, ahead of the scan input.
    mux_delay = float(settings["hold_mux_ns"])
    scan_delays = {}
    for register in sorted(flop_leaf):
        flop = slots[placement.where[register]][0]
        deficit = hold_margin - scan_hold(flop, flop_leaf[register][0])
        if deficit <= 0:
            continue
        chain = []
        x, y = places[flop][1:3]
        for _ in range(int(np.ceil(deficit / mux_delay))):
            free = [index for index, slot in enumerate(slots) if slot[1] == "mux2" and index not in placement.taken]
            index = min(free, key=lambda index: (abs(slots[index][2] - x) + abs(slots[index][3] - y), index))
            name = f"hold_{register}_{len(chain)}"
            placement.items[name] = "mux2"
            placement.place(name, index)
            chain.append(slots[index][0])
        scan_delays[register] = (flop, chain, deficit)

    lines = [f"# Generated by scripts/eco_metal.py from {args.cut_dir}; do not edit."]
    created = set()

    def slot_of(name):
        return slots[placement.where[name]][0]

    def term(driver, load):
        """The net that a load of the driver takes, as a Tcl word."""
        if driver[0] == "const":
            return f"[metal_tie {{{slot_of(load)}}} {driver[1]}]"
        if driver[0] == "gate":
            net = f"eco13_{driver[1].lstrip('_')}"
            if net not in created:
                created.add(net)
                lines.append(f"metal_net {net}")
            return net
        entry = record["inputs"][driver[1]]
        if entry["kind"] == "register":
            return f"[metal_q_net {{{slot_of(entry['register'])}}}]"
        return "{" + database_net(driver, load) + "}"

    used = []
    for name in sorted(gates):
        kind, pins = gates[name]
        slot = slots[placement.where[name]]
        used.append((slot[0], kind, name))
        terms = {}
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                continue
            terms[pin] = term(load_source[(name, pin)], name)
        spare_kind = slot[1]
        if spare_kind == kind:
            wiring = terms
        elif kind == "inv" and spare_kind in ("nand2", "nor2"):
            wiring = {"A": terms["A"], "B": terms["A"]}
        elif kind == "nand2" and spare_kind == "a21oi":
            wiring = {"A1": terms["A"], "A2": terms["B"], "B1": f"[metal_tie {{{slot[0]}}} 0]"}
        elif kind == "nor2" and spare_kind == "a21oi":
            wiring = {"A1": terms["A"], "A2": terms["A"], "B1": terms["B"]}
        elif kind == "buf" and spare_kind == "mux2":
            low = f"[metal_tie {{{slot[0]}}} 0]"
            wiring = {"A0": terms["A"], "A1": low, "S": low}
        else:
            raise SystemExit(f"{name}: {kind} on a {spare_kind} spare")
        for pin, net in sorted(wiring.items()):
            lines.append(f"metal_connect {{{slot[0]}}} {pin} {net}")
        lines.append(f"metal_connect {{{slot[0]}}} {'X' if spare_kind == 'mux2' else 'Y'} {term(('gate', name), name)}")

    for register in record["added"]:
        slot = slot_of(register)
        used.append((slot, "flop", register))
        lines.append(f"metal_flop {{{slot}}} {{{register}}} {{{flop_leaf[register][0]}}}")
    for register, (flop, chain, deficit) in sorted(scan_delays.items()):
        previous = f"[metal_scan_net {{{flop}}}]"
        for position, mux in enumerate(chain):
            net = f"eco13_scan_{flop}_{position}"
            lines.append(f"metal_net {net}")
            lines.append(f"metal_connect {{{mux}}} S [metal_tie {{{mux}}} 0]")
            lines.append(f"metal_connect {{{mux}}} A1 [metal_tie {{{mux}}} 0]")
            lines.append(f"metal_connect {{{mux}}} A0 {previous}")
            lines.append(f"metal_connect {{{mux}}} X {net}")
            used.append((mux, "mux2", f"hold {flop}"))
            previous = net
        lines.append(f"metal_connect {{{flop}}} SCD {previous}")
    for target in record["targets"]:
        driver = load_source.get((target["register"], target["pin"]), source(target["port"]))
        if target["register"] in record["added"]:
            lines.append(f"metal_connect {{{slot_of(target['register'])}}} {target['pin']} "
                         f"{term(driver, target['register'])}")
        else:
            lines.append(f"metal_connect {{{target['register']}}} {target['pin']} {term(driver, target['register'])}")

    args.out.write_text("\n".join(lines) + "\n")

    # RECORD
    groups = sorted({slots[placement.where[name]][4] for name in items})
    with open(args.out.with_suffix(".csv"), "w") as table:
        table.write("cell,function,takes,x_um,y_um\n")
        for slot_name, kind, name in sorted(used):
            master, x, y = places[slot_name]
            table.write(f"{slot_name},{kind},{name},{x:.2f},{y:.2f}\n")
    counts = {}
    for slot_name, kind, name in used:
        spare_kind = spare.match(slot_name).group(2)
        counts[spare_kind] = counts.get(spare_kind, 0) + 1
    with open(args.out.with_suffix(".clock.csv"), "w") as table:
        table.write("register,cell,leaf,distance_um\n")
        for register in sorted(flop_leaf):
            table.write(f"{register},{slot_of(register)},{flop_leaf[register][0]},{flop_leaf[register][1]:.1f}\n")
    print(f"spares used {len(used)} in {len(groups)} groups: " +
          ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) +
          f"; buffered inputs {len(buffers)}")
    print(f"deepest cone path {deepest} gates; weighted wire {placement.cost():.0f} um; clock leaves: longest "
          f"{max(d for leaf, d in flop_leaf.values()):.0f} um")

def points(args):
    """The nets, pins and clock leaves whose timing in the start the assignment reads."""
    config = tomllib.loads(args.config.read_text())
    record = json.loads((args.cut_dir / "eco_cut.json").read_text())
    base = Netlist(args.base)
    places = read_places(args.def_file)
    lines = []
    for name, entry in sorted(record["inputs"].items()):
        if entry["kind"] == "database":
            lines += [f"net {{{net}}}" for net in entry["nets"]]
    lines += [f"pin {{{register}/D}}" for register in record["changed"]]
    leaves = free_clock_leaves(base, places, "clk_pix", int(config["assign"]["fanout_limit"]))
    lines += [f"clock {{{net}}}" for net in sorted(leaves)]
    lines += [f"flop {{{name}}}" for name in sorted(places) if re.match(r"^spare_\d+_flop$", name)]
    args.out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("cut")
    step.add_argument("--base", required=True, help="netlist of the routed database")
    step.add_argument("--base-synth", required=True, help="synthesis of the previous release")
    step.add_argument("--synth", required=True, help="synthesis of the patched copy")
    step.add_argument("--liberty", required=True)
    step.add_argument("--config", required=True, type=Path)
    step.add_argument("--out-dir", required=True, type=Path)
    step = commands.add_parser("assign")
    step.add_argument("--cut-dir", required=True, type=Path, help="folder of the cut and the mapped cones")
    step.add_argument("--base", required=True, help="netlist of the routed database")
    step.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    step.add_argument("--config", required=True, type=Path)
    step.add_argument("--liberty", required=True)
    step.add_argument("--costing", required=True, type=Path, help="the start's timing at the joins, slow corner")
    step.add_argument("--fast-costing", required=True, type=Path, help="the same at the fast corner")
    step.add_argument("--out", required=True, type=Path, help="Tcl of the connections")
    step.add_argument("--jobs", type=int, default=1, help="processes for the annealing restarts")
    step = commands.add_parser("points")
    step.add_argument("--cut-dir", required=True, type=Path)
    step.add_argument("--base", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--config", required=True, type=Path)
    step.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if args.command == "cut":
        cut(args)
    elif args.command == "points":
        points(args)
    else:
        assign(args)


if __name__ == "__main__":
    sys.exit(main())
