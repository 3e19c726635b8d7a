#!/usr/bin/env python3
"""Check the hand-off views against each other and against the routed database they came from."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"
SESSION_SCRIPT = ROOT / "flow" / "check_views.tcl"
KIT_REFERENCE = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEFS = [KIT_REFERENCE / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"] \
    + sorted((KIT_REFERENCE / "sg13g2_sram" / "lef").glob("*.lef"))

PARTS = ("lef", "liberty", "netlist", "gds", "constraints")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CLOCKS = ("clk_pix", "clk_fab")
HIGHEST_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_NETS = ("VDD", "VSS")

# Port groups of the session script that each mode must time; any other group is compared
# wherever the flat block has paths.
REQUIRED_GROUPS = {
    "func": ("pixel_in", "pass_in", "pass_out", "record_in", "record_out", "bist_in", "bist_out"),
    "shift": ("scan_in", "scan_out"),
}
INPUT_GROUPS = ("pixel_in", "pass_in", "record_in", "bist_in", "scan_in")

BUDGET_TOLERANCE = 1e-12          # seconds, hand-off against project constraints
MODEL_ALLOWANCE = 10e-12          # seconds, the model's table interpolation and the harness wires
GEOMETRY_TOLERANCE = 0.0005       # um, half the database unit
ANTENNA_TOLERANCE = 0.0005        # um2, half the last of the four decimals that the abstract carries


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, part, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {part}: {text}", flush=True)
        if not passed:
            self.failures += 1


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text(errors="replace")


# SETTINGS
def pin_edges(settings_path):
    """Glob pattern to die edge, from the flow's pin groups (the group's first word is its edge)."""
    text = read_text(settings_path)
    found = re.search(r"^set\s+pin_groups\s+\{\s*\n(.*?)^\}", text, re.M | re.S)
    if not found:
        raise ValueError(f"no pin_groups in {settings_path}")
    edges = []
    for group, patterns in re.findall(r"^\s*(\w+)\s+\{([^}]*)\}\s*$", found.group(1), re.M):
        edge = group.split("_")[0]
        if edge not in ("north", "south", "east", "west"):
            raise ValueError(f"pin group {group} names no edge")
        edges.extend((pattern, edge) for pattern in patterns.split())
    if not edges:
        raise ValueError(f"pin_groups in {settings_path} is empty")
    return edges


def rc_corner_scales(settings_path):
    """Wire capacitance scale of each RC corner, from the flow's settings."""
    found = re.search(r"^set\s+rc_corner_scale\s+\{([^}]*)\}", read_text(settings_path), re.M)
    if not found:
        raise ValueError(f"no rc_corner_scale in {settings_path}")
    words = found.group(1).split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


# LEF
def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def routing_layers(tech_path):
    """Routing layers of the technology LEF, bottom up."""
    text = re.sub(r"#[^\n]*", "", read_text(tech_path))
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    if not layers:
        raise ValueError(f"no routing layer in {tech_path}")
    return layers


def read_shapes(tokens, index, closing):
    """LAYER and RECT statements up to END (PORT) or END (OBS); returns the shapes and the next index."""
    shapes = []
    layer = None
    while True:
        word = tokens[index]
        if word == "END":
            return shapes, index + 1
        if word == "LAYER":
            layer = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == "RECT":
            values = []
            index += 1
            if tokens[index] == "MASK":
                index += 2
            while tokens[index] != ";":
                values.append(float(tokens[index]))
                index += 1
            if len(values) != 4 or layer is None:
                raise ValueError(f"unreadable RECT in {closing}")
            shapes.append((layer, tuple(values)))
            index += 1
        elif word in ("POLYGON", "VIA"):
            raise ValueError(f"{word} in {closing} is not handled by this check")
        else:
            index = skip_statement(tokens, index)


def read_block_lef(path):
    tokens = lef_tokens(read_text(path))
    macros = {}
    index = 0
    try:
        while index < len(tokens):
            if tokens[index] != "MACRO":
                index += 1
                continue
            name = tokens[index + 1]
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "SIZE":
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    index = skip_statement(tokens, index)
                elif word == "ORIGIN":
                    macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
                    index = skip_statement(tokens, index)
                elif word == "PIN":
                    pin_name = tokens[index + 1]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "gate_area": None,
                           "diff_area": None, "partial_metal": {}}
                    index += 2
                    while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                        if tokens[index] == "PORT":
                            shapes, index = read_shapes(tokens, index + 1, f"pin {pin_name}")
                            pin["shapes"].extend(shapes)
                        elif tokens[index] == "DIRECTION":
                            pin["direction"] = tokens[index + 1]
                            index = skip_statement(tokens, index)
                        elif tokens[index] == "USE":
                            pin["use"] = tokens[index + 1]
                            index = skip_statement(tokens, index)
                        elif tokens[index] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                            key = "gate_area" if tokens[index] == "ANTENNAGATEAREA" else "diff_area"
                            pin[key] = (pin[key] or 0.0) + float(tokens[index + 1])
                            index = skip_statement(tokens, index)
                        elif tokens[index] == "ANTENNAPARTIALMETALAREA":
                            if tokens[index + 2] != "LAYER":
                                raise ValueError(f"pin {pin_name}: partial metal area without a layer")
                            pin["partial_metal"][tokens[index + 3]] = float(tokens[index + 1])
                            index = skip_statement(tokens, index)
                        else:
                            index = skip_statement(tokens, index)
                    macro["pins"][pin_name] = pin
                    index += 2
                elif word == "OBS":
                    shapes, index = read_shapes(tokens, index + 1, "OBS")
                    macro["obstructions"].extend(shapes)
                else:
                    index = skip_statement(tokens, index)
            macros[name] = macro
            index += 2
    except IndexError:
        raise ValueError(f"{path} ends inside a statement") from None
    return macros


def covers(rectangles, box):
    """Whether the union of the rectangles covers the box (coordinate compression)."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {min(max(r[i], x0), x1) for r in rectangles for i in (0, 2)})
    ys = sorted({y0, y1} | {min(max(r[i], y0), y1) for r in rectangles for i in (1, 3)})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right - left < GEOMETRY_TOLERANCE or top - bottom < GEOMETRY_TOLERANCE:
                continue
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rectangles):
                return False
    return True


# DEF
def read_def_outline(path):
    """Die box in um and the pin names of the routed DEF (the file is read only up to END PINS)."""
    units = None
    die = None
    pins = set()
    in_pins = False
    with open(path, errors="replace") as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise ValueError("DIEAREA is not a rectangle")
                die = numbers
            elif line.startswith("PINS "):
                in_pins = True
            elif in_pins and line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    pins.add(found.group(1))
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    if not pins:
        raise ValueError(f"{path} has no PINS section")
    return tuple(value / units for value in die), pins


# NETLIST
def read_netlist(path):
    """Ports with direction and width, instances with master and connections, and assigns."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{path} has no module")
    module, _, body = found.groups()
    ports = {}
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            if not declared:
                raise ValueError(f"unreadable declaration in {path}: {statement[:80]}")
            direction, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = (direction, None)
                else:
                    ports[name] = (direction, (int(high), int(low)))
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not assigned:
                raise ValueError(f"unreadable assign in {path}: {statement[:80]}")
            assigns[assigned.group(1).strip()] = assigned.group(2).strip()
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"unreadable statement in {path}: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\\\S+|\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                pins[pin.lstrip("\\")] = re.sub(r"\s+", " ", net)
            instances[name] = (master, pins)
    return module, ports, instances, assigns


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


# LIBERTY
def liberty_groups(text):
    """Nested groups of a Liberty file as (name, arguments, attributes, subgroups)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(tokens):
                raise ValueError(f"group {name} is not closed")
            word = tokens[position]
            if word == "}":
                position += 1
                return (name, arguments, attributes, children)
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[word] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(word, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.setdefault(word, values)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {word} in group {name}")

    if len(tokens) < 4 or tokens[0] != "library":
        raise ValueError("not a Liberty library")
    position = 1
    if tokens[position] != "(":
        raise ValueError("library has no name")
    name = tokens[position + 1].strip('"')
    position += 3
    if tokens[position] != "{":
        raise ValueError("library has no body")
    position += 1
    return group("library", [name])


def liberty_pins(path, cell_name):
    library = liberty_groups(read_text(path))
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path} has {len(cells)} cells named {cell_name}")
    pins = {}

    def collect(group, inherited):
        direction = group[2].get("direction", inherited)
        for child in group[3]:
            if child[0] == "pin":
                for name in child[1]:
                    pins[name] = {"direction": child[2].get("direction", direction),
                                  "clock": child[2].get("clock") == "true"}
            elif child[0] == "bus":
                collect(child, child[2].get("direction", direction))

    collect(cells[0], None)
    return library[1][0], pins


# TIMER SESSIONS
def run_session(tool, env, log):
    # A session's folder is emptied first, so that reports of an earlier run never stand in.
    shutil.rmtree(env["ZEL_CHECK_OUT"], ignore_errors=True)
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ, **env)
    with open(log, "w") as sink:
        result = subprocess.run(tool + [str(SESSION_SCRIPT)], env=full_env, stdout=sink,
                                stderr=subprocess.STDOUT, cwd=ROOT)
    complete = Path(env["ZEL_CHECK_OUT"]) / "complete.txt"
    if result.returncode != 0 or not complete.is_file():
        tail = read_text(log).strip().splitlines()[-5:]
        raise RuntimeError(f"session {Path(env['ZEL_CHECK_OUT']).name} failed (exit {result.returncode}): "
                           + " | ".join(tail))


def read_groups(folder, tag):
    """Group results of a session: {(group, delay, clock): figures}."""
    results = {}
    for line in read_text(Path(folder) / f"{tag}.groups.tsv").splitlines():
        fields = line.split("\t")
        if len(fields) != 11:
            raise ValueError(f"unreadable line in {folder}/{tag}.groups.tsv: {line}")
        group, delay, clock, startpoint, endpoint = fields[:5]
        slack, arrival, required, port_arrival, capture_latency, launch_edge = map(float, fields[5:])
        key = (group, delay, clock)
        if key in results:
            raise ValueError(f"{key} twice in {folder}")
        results[key] = {"slack": slack, "arrival": arrival, "required": required,
                        "port_arrival": port_arrival, "capture_latency": capture_latency,
                        "launch_edge": launch_edge, "startpoint": startpoint, "endpoint": endpoint}
    return results


def message_lines(path):
    """Warnings and errors among the captured messages of a command."""
    return [line.strip() for line in read_text(path).splitlines()
            if re.search(r"warning|error", line, re.I)]


def derates(sdc_text):
    """Late and early derates of the constraints, which must be the same on cells and nets."""
    found = {}
    pattern = r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([\d.]+)\s*$"
    for side, kind, value in re.findall(pattern, sdc_text, re.M):
        found[(side, kind)] = float(value)
    if len(found) != 4 or found[("early", "cell_delay")] != found[("early", "net_delay")] \
            or found[("late", "cell_delay")] != found[("late", "net_delay")]:
        raise ValueError(f"expected one early and one late derate on cells and nets, found {found}")
    return found[("early", "cell_delay")], found[("late", "cell_delay")]


# HARNESS
def write_harness(ports, path):
    names = list(ports)
    lines = [f"module zel_harness ({', '.join(names)});"]
    for name, (direction, width) in ports.items():
        range_text = "" if width is None else f" [{width[0]}:{width[1]}]"
        lines.append(f"  {direction}{range_text} {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  zel u_zel ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def harness_constraints(project_text):
    """The project's constraints on the harness ports: budgets referenced to the clocks at the
    model's pins, with the drivers and uncertainty kept and the derates and inner objects left out."""
    kept = []
    left_out = []
    dropped_variables = set()
    for line in project_text.splitlines():
        stripped = line.strip()
        clock_reference = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", stripped)
        if clock_reference:
            kept.append(f"set {clock_reference.group(1)} [list -clock {clock_reference.group(2)}]")
            continue
        uses_dropped = any(re.search(rf"\${variable}\b", stripped) for variable in dropped_variables)
        if re.match(r"source\s", stripped) or stripped.startswith("set_timing_derate") \
                or "get_pins" in stripped or uses_dropped:
            assigned = re.match(r"set\s+(\w+)\s", stripped)
            if assigned:
                dropped_variables.add(assigned.group(1))
            left_out.append(line)
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|clock_arrival::", stripped):
            raise ValueError(f"the harness constraints cannot resolve: {stripped}")
        kept.append(line)
    return "\n".join(kept) + "\n", left_out


# PARTS
def cell_antennas(paths):
    """(macro, pin) to (gate area, diffusion area) in um2, summed over the pin's statements."""
    figures = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path))
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                gate = sum(float(value) for value in re.findall(r"\bANTENNAGATEAREA\s+([\d.]+)", pin_body))
                diff = sum(float(value) for value in re.findall(r"\bANTENNADIFFAREA\s+([\d.]+)", pin_body))
                figures[(macro, pin)] = (gate, diff)
    if not figures:
        raise ValueError("no cell LEF with pins was read")
    return figures


def def_port_connections(path):
    """Port name to the (instance, pin) pairs on its net, and instance to master, from the routed DEF."""
    masters = {}
    ports = {}
    section = None
    connections = None
    collecting = False
    with open(path, errors="replace") as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                found = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                if found:
                    masters[found.group(1)] = found.group(2)
            elif section == "nets":
                if stripped.startswith("- "):
                    connections = []
                    collecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if collecting and connections is not None:
                    head = stripped.split("+", 1)[0].split(";", 1)[0]
                    connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if "+" in stripped or ";" in stripped:
                        collecting = False
                        pins = [pin for owner, pin in connections if owner == "PIN"]
                        for pin in pins:
                            ports[pin] = [(owner, name) for owner, name in connections if owner != "PIN"]
    if not ports:
        raise ValueError(f"{path} has no net on a pin")
    return ports, masters


def check_pin_antennas(report, args, part, lef_pins):
    """Each signal pin's gate and diffusion areas against those recounted from the routed DEF."""
    figures = cell_antennas(args.cell_lefs)
    ports, masters = def_port_connections(Path(args.routed) / "zel.def")
    wrong = []
    unfigured = []
    metal = 0
    signal = [name for name, pin in sorted(lef_pins.items()) if pin["use"] not in ("POWER", "GROUND")]
    for name in signal:
        pin = lef_pins[name]
        if pin["gate_area"] is None and pin["diff_area"] is None:
            unfigured.append(name)
            continue
        metal += bool(pin["partial_metal"])
        gate = diff = 0.0
        for instance, cell_pin in ports.get(name, []):
            if instance not in masters:
                raise ValueError(f"net of {name} reaches {instance}, which is no component")
            cell_gate, cell_diff = figures.get((masters[instance], cell_pin), (0.0, 0.0))
            gate += cell_gate
            diff += cell_diff
        for key, expected in (("gate_area", gate), ("diff_area", diff)):
            if abs((pin[key] or 0.0) - expected) > ANTENNA_TOLERANCE:
                wrong.append(f"{name} {key.split('_')[0]} {pin[key] or 0.0:.4f} against {expected:.4f}")
    report.line(part, not unfigured, f"{len(signal)} signal pins carry antenna figures, {metal} with partial metal"
                if not unfigured else f"{len(unfigured)} pins without gate or diffusion area: {unfigured[:8]}")
    report.line(part, not wrong, "pin gate and diffusion areas equal those recounted from the routed DEF"
                if not wrong else f"{len(wrong)} pin antenna figures differ from the routed DEF: {wrong[:6]}")


def check_lef(report, args):
    part = "lef"
    macros = read_block_lef(Path(args.views) / "zel.lef")
    if list(macros) != ["zel"]:
        report.line(part, False, f"the abstract holds {list(macros)}, not the one macro zel")
        return
    macro = macros["zel"]
    die, def_pins = read_def_outline(Path(args.routed) / "zel.def")
    width, height = die[2] - die[0], die[3] - die[1]
    outline_ok = macro["size"] is not None and macro["origin"] == (0.0, 0.0) \
        and abs(macro["size"][0] - width) < GEOMETRY_TOLERANCE and abs(macro["size"][1] - height) < GEOMETRY_TOLERANCE
    report.line(part, outline_ok, f"outline {macro['size']} at origin {macro['origin']}, "
                f"routed die {width:.3f} x {height:.3f} um")

    _, ports, _, _ = read_netlist(Path(args.views) / "zel_final.v")
    bits = port_bits(ports)
    lef_pins = macro["pins"]
    missing = sorted(set(bits) - set(lef_pins))
    report.line(part, not missing, f"{len(bits)} netlist ports are pins" if not missing
                else f"ports without a pin: {missing[:8]}")
    unknown = sorted(set(lef_pins) - set(bits) - set(SUPPLY_NETS))
    report.line(part, not unknown, "no pin beyond the ports and supplies" if not unknown
                else f"pins that are no port: {unknown[:8]}")
    def_mismatch = sorted(set(lef_pins) ^ def_pins)
    report.line(part, not def_mismatch, f"pins equal the routed DEF's {len(def_pins)}" if not def_mismatch
                else f"pins that differ from the routed DEF: {def_mismatch[:8]}")

    layers = routing_layers(args.tech_lef)
    highest = layers.index(HIGHEST_SIGNAL_LAYER)
    edges = pin_edges(args.settings)
    wrong_layer = []
    wrong_edge = []
    no_shape = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            no_shape.append(name)
            continue
        for layer, _ in pin["shapes"]:
            if layer not in layers or layers.index(layer) > highest:
                wrong_layer.append(f"{name} on {layer}")
        planned = [edge for pattern, edge in edges if fnmatch.fnmatchcase(name, pattern)]
        if not planned:
            wrong_edge.append(f"{name} in no pin group")
            continue
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            touches = {"west": x0 <= GEOMETRY_TOLERANCE, "east": x1 >= width - GEOMETRY_TOLERANCE,
                       "south": y0 <= GEOMETRY_TOLERANCE, "north": y1 >= height - GEOMETRY_TOLERANCE}
            if not touches[planned[0]]:
                wrong_edge.append(f"{name} at ({x0}, {y0}) off the {planned[0]} edge")
    report.line(part, not no_shape, "every signal pin has a shape" if not no_shape
                else f"pins without a shape: {no_shape[:8]}")
    report.line(part, not wrong_layer, f"signal pins on {HIGHEST_SIGNAL_LAYER} or below" if not wrong_layer
                else f"{len(wrong_layer)} pin shapes above {HIGHEST_SIGNAL_LAYER}: {wrong_layer[:8]}")
    report.line(part, not wrong_edge, "every signal pin on its planned edge" if not wrong_edge
                else f"{len(wrong_edge)} pins off their edge: {wrong_edge[:8]}")
    check_pin_antennas(report, args, part, lef_pins)

    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = {pin["use"] for pin in supplies.values()}
    supply_layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    supply_ok = uses == {"POWER", "GROUND"} and supply_layers == {SUPPLY_LAYER}
    report.line(part, supply_ok, f"supply pins {sorted(supplies)} on {sorted(supply_layers)}")

    closed = []
    open_layers = []
    for layer in layers:
        rectangles = [box for shape_layer, box in macro["obstructions"] if shape_layer == layer]
        if layer == CHIP_LAYER:
            continue
        if rectangles and covers(rectangles, (0.0, 0.0, width, height)):
            closed.append(layer)
        else:
            open_layers.append(layer)
    chip_shapes = [box for layer, box in macro["obstructions"] if layer == CHIP_LAYER]
    chip_shapes += [box for pin in lef_pins.values() for layer, box in pin["shapes"] if layer == CHIP_LAYER]
    report.line(part, not open_layers and not chip_shapes,
                f"obstructions close {closed}, {CHIP_LAYER} free" if not open_layers and not chip_shapes
                else f"layers not closed: {open_layers}; shapes on {CHIP_LAYER}: {len(chip_shapes)}")


def check_gds(report, args):
    part = "gds"
    result = subprocess.run([args.klayout_python, str(Path(__file__).resolve()), "--gds-outline",
                             str(Path(args.views) / "zel.gds")], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"reading the GDS failed: {result.stderr.strip()[-300:]}")
    outline = json.loads(result.stdout)
    report.line(part, outline["top"] == ["zel"], f"top cells {outline['top']}")
    macro = read_block_lef(Path(args.views) / "zel.lef")["zel"]
    width, height = macro["size"]
    box = outline["box"]
    box_ok = box is not None and all(abs(a - b) < GEOMETRY_TOLERANCE for a, b in zip(box, (0.0, 0.0, width, height)))
    report.line(part, box_ok, f"bounding box {box} um against the LEF outline {width} x {height} um")


def gds_outline(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = None
    if len(tops) == 1:
        bbox = layout.top_cells()[0].dbbox()
        box = [bbox.left, bbox.bottom, bbox.right, bbox.top]
    print(json.dumps({"top": tops, "box": box}))


def check_netlist(report, args):
    part = "netlist"
    module, ports, instances, assigns = read_netlist(Path(args.views) / "zel_final.v")
    module_pg, ports_pg, instances_pg, assigns_pg = read_netlist(Path(args.views) / "zel_final_pg.v")
    supply_ports = {name for name in ports_pg if name not in ports}
    report.line(part, module == module_pg == "zel" and supply_ports == set(SUPPLY_NETS)
                and all(ports_pg[name] == ports[name] for name in ports),
                f"both netlists are module zel; the supply netlist adds the ports {sorted(supply_ports)}")
    missing = sorted(set(instances) ^ set(instances_pg))
    report.line(part, not missing, f"{len(instances)} instances in both" if not missing
                else f"{len(missing)} instances in one netlist only: {missing[:5]}")
    differing = []
    for name in set(instances) & set(instances_pg):
        master, pins = instances[name]
        master_pg, pins_pg = instances_pg[name]
        signal_pins_pg = {pin: net for pin, net in pins_pg.items() if net not in supply_ports}
        supplies_in_plain = [pin for pin, net in pins.items() if net in SUPPLY_NETS]
        if master != master_pg or pins != signal_pins_pg or supplies_in_plain:
            differing.append(name)
    report.line(part, not differing, "same masters and connections apart from supplies" if not differing
                else f"{len(differing)} instances differ: {sorted(differing)[:5]}")
    report.line(part, assigns == assigns_pg, f"{len(assigns)} assigns in both" if assigns == assigns_pg
                else "the assigns differ")
    unpowered = [name for name, (_, pins_pg) in instances_pg.items()
                 if not {net for net in pins_pg.values()} & set(SUPPLY_NETS)]
    report.line(part, not unpowered, "every instance of the supply netlist has a supply"
                if not unpowered else f"{len(unpowered)} instances without supply: {sorted(unpowered)[:5]}")


def compare_spef_copy(nominal, copy, scale):
    """Whether the copy is the nominal SPEF with only its capacitance unit scaled; a reason if not."""
    units = 0
    with open(nominal, errors="replace") as first, open(copy, errors="replace") as second:
        for number, (line, copied) in enumerate(zip(first, second), start=1):
            if line == copied:
                continue
            unit = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            copied_unit = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", copied)
            if unit and copied_unit and unit.group(2) == copied_unit.group(2) \
                    and abs(float(copied_unit.group(1)) - scale * float(unit.group(1))) <= 1e-9 * scale:
                units += 1
                continue
            return f"line {number} differs"
        if first.readline() or second.readline():
            return "the files differ in length"
    if units != 1 and scale != 1:
        return f"{units} capacitance units scaled"
    return None


def check_spef_copies(report, args):
    part = "netlist"
    scales = rc_corner_scales(args.settings)
    nominal = Path(args.views) / "zel.spef"
    if not nominal.is_file():
        raise FileNotFoundError(f"{nominal} is missing")
    for corner in args.corners:
        copy = Path(args.views) / f"zel_{corner}.spef"
        if not copy.is_file():
            raise FileNotFoundError(f"{copy} is missing")
        reason = compare_spef_copy(nominal, copy, scales[corner])
        report.line(part, reason is None, f"zel_{corner}.spef is zel.spef with the capacitance unit times {scales[corner]}"
                    + ("" if reason is None else f": {reason}"))


def flat_sessions(args, work, tags):
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            for tag in tags:
                sdc = args.constraints / f"zel_{mode}.sdc" if tag == "project" \
                    else Path(args.views) / f"zel_{mode}_{corner}_handoff.sdc"
                out = work / f"flat_{tag}_{mode}_{corner}"
                env = {"ZEL_CHECK_SESSION": "flat", "ZEL_CHECK_CORNER": corner, "ZEL_CHECK_OUT": str(out),
                       "ZEL_CHECK_NETLIST": str(Path(args.views) / "zel_final.v"),
                       "ZEL_CHECK_SPEF": str(Path(args.views) / f"zel_{corner}.spef"), "ZEL_CHECK_SDC": str(sdc)}
                sessions.append((args.flat_timer, env, work / f"{out.name}.log"))
    return sessions


def model_sessions(args, work):
    sessions = []
    ports = read_netlist(Path(args.views) / "zel_final.v")[1]
    harness = work / "zel_harness.v"
    write_harness(ports, harness)
    for mode in args.modes:
        text, left_out = harness_constraints(read_text(args.constraints / f"zel_{mode}.sdc"))
        (work / f"zel_{mode}_harness.sdc").write_text(text)
        (work / f"zel_{mode}_harness_left_out.txt").write_text("\n".join(left_out) + "\n")
        for corner in args.corners:
            out = work / f"model_{mode}_{corner}"
            env = {"ZEL_CHECK_SESSION": "model", "ZEL_CHECK_CORNER": corner, "ZEL_CHECK_OUT": str(out),
                   "ZEL_CHECK_LIBERTY": str(Path(args.views) / f"zel_{mode}_{corner}.lib"),
                   "ZEL_CHECK_HARNESS": str(harness), "ZEL_CHECK_SDC": str(work / f"zel_{mode}_harness.sdc")}
            sessions.append((args.model_timer, env, work / f"{out.name}.log"))
    return sessions


def run_sessions(sessions, jobs):
    errors = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, *session) for session in sessions]
        for future in futures:
            try:
                future.result()
            except Exception as error:
                errors.append(str(error))
    return errors


def connected_pins(netlist):
    """Instance pins on a net that joins something else: another pin, a port or an assignment.
    An open output (an unused spare cell's), or a driver whose every load a metal-only ECO took
    away (a tie cell or a gate left in the base layers), carries no wire and no parasitics."""
    text = read_text(netlist)
    joined = {}
    for name, body in re.findall(r"^\s*\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net:
                joined.setdefault(net.lstrip("\\"), []).append(f"{name}/{pin}")
    outside = set()
    for _, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]*);", text, re.M):
        outside.update(part.strip().lstrip("\\") for part in names.split(","))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]*?)\s*;", text, re.M):
        outside.update(name.lstrip("\\") for name in (left, right))
    pins = set()
    for net, net_pins in joined.items():
        if len(net_pins) > 1 or net in outside or re.sub(r"\[\d+\]$", "", net) in outside:
            pins.update(net_pins)
    return pins


def check_annotation(report, args, work):
    part = "netlist"
    connected = connected_pins(Path(args.views) / "zel_final.v")
    for mode in args.modes:
        for corner in args.corners:
            folder = work / f"flat_project_{mode}_{corner}"
            text = read_text(folder / "annotation.txt")
            counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
            if len(counts) != 2:
                raise ValueError(f"unreadable annotation report in {folder}")
            listed = re.findall(r"^ (\S+/\S+)$", text, re.M)
            if len(listed) != sum(int(count) for count, _ in counts):
                raise ValueError(f"annotation report in {folder} lists {len(listed)} pins for its counts")
            # An output that no net joins to a load carries no parasitics; it is counted apart.
            open_outputs = [pin for pin in listed if pin.replace("\\", "") not in connected]
            unannotated = len(listed) - len(open_outputs)
            messages = message_lines(folder / "spef.txt")
            report.line(part, unannotated == 0 and not messages,
                        f"SPEF on the netlist at {corner} ({mode} session): {unannotated} drivers not fully annotated"
                        + f", {len(open_outputs)} open outputs"
                        + (f"; read messages: {messages[:3]}" if messages else ""))


def check_constraints(report, args, work):
    part = "constraints"
    for mode in args.modes:
        for corner in args.corners:
            name = f"zel_{mode}_{corner}_handoff.sdc"
            text = read_text(Path(args.views) / name)
            sourced = [line for line in text.splitlines()
                      if re.search(r"^\s*source\b|/opt/|at_mean_arrival|mean_clock_arrival|clock_arrival::", line)]
            report.line(part, not sourced, f"{name} stands alone" if not sourced
                        else f"{name} still uses the budget procedures: {sourced[:3]}")
            for tag in ("project", "handoff"):
                folder = work / f"flat_{tag}_{mode}_{corner}"
                messages = message_lines(folder / "sdc.txt")
                report.line(part, not messages, f"{tag} {mode} reads on the routed netlist at {corner} with no message"
                            if not messages else f"{tag} {mode} at {corner}: {messages[:3]}")
            project = read_groups(work / f"flat_project_{mode}_{corner}", "flat")
            handoff = read_groups(work / f"flat_handoff_{mode}_{corner}", "flat")
            for key in sorted(set(project) | set(handoff)):
                group, delay, clock = key
                label = f"{mode} {corner} {group} {'setup' if delay == 'max' else 'hold'} {clock}"
                if key not in project or key not in handoff:
                    report.line(part, False, f"{label}: timed by one set of constraints only")
                    continue
                difference = handoff[key]["slack"] - project[key]["slack"]
                report.line(part, abs(difference) <= BUDGET_TOLERANCE,
                            f"{label}: hand-off {handoff[key]['slack'] * 1e9:.4f} ns, project "
                            f"{project[key]['slack'] * 1e9:.4f} ns ({difference * 1e12:+.2f} ps)")


def model_window(key, flat, model, clocks, early, late):
    """Bounds of the model's advantage over the flat block: the derates' share of the flat path,
    and the port drivers, which see the model's lumped pin in the harness and the routed net in
    the flat block."""
    group, delay, clock = key
    early_share = 1 / early - 1
    late_share = 1 - 1 / late
    if group in INPUT_GROUPS:
        data = flat["arrival"] - flat["port_arrival"]
        capture = flat["capture_latency"]
        if delay == "max":
            share = early_share * capture + late_share * data
        else:
            share = early_share * data + late_share * capture
        drivers = clocks[clock] + (model["arrival"] - model["port_arrival"])
    else:
        arrival = flat["arrival"] - flat["launch_edge"]
        share = late_share * arrival if delay == "max" else early_share * arrival
        drivers = clocks[clock]
    return -(drivers + MODEL_ALLOWANCE), share + drivers + MODEL_ALLOWANCE


def model_advantage(key, model, flat):
    """How much better the model's path fares than the flat one once the budget's reference is out."""
    group, delay, _ = key
    if group in INPUT_GROUPS:
        if delay == "max":
            return (model["slack"] + model["port_arrival"]) - (flat["slack"] + flat["port_arrival"])
        return (model["slack"] - model["port_arrival"]) - (flat["slack"] - flat["port_arrival"])
    if delay == "max":
        return (flat["arrival"] - flat["launch_edge"]) - (model["arrival"] - model["launch_edge"])
    return (model["arrival"] - model["launch_edge"]) - (flat["arrival"] - flat["launch_edge"])


def read_clocks(folder):
    clocks = {}
    for line in read_text(Path(folder) / "clocks.tsv").splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"unreadable line in {folder}/clocks.tsv: {line}")
        clocks[fields[0]] = max(float(fields[1]), float(fields[2]))
    return clocks


def check_liberty(report, args, work):
    part = "liberty"
    ports = port_bits(read_netlist(Path(args.views) / "zel_final.v")[1])
    for mode in args.modes:
        early, late = derates(read_text(args.constraints / f"zel_{mode}.sdc"))
        for corner in args.corners:
            name = f"zel_{mode}_{corner}.lib"
            library, pins = liberty_pins(Path(args.views) / name, "zel")
            report.line(part, library == f"zel_{mode}_{corner}", f"{name} holds library {library}")
            wrong = [port for port, direction in ports.items()
                     if port not in pins or pins[port]["direction"] != direction]
            report.line(part, not wrong, f"{name}: every port with its direction" if not wrong
                        else f"{name}: {len(wrong)} ports missing or with another direction: {wrong[:5]}")
            clocks = [clock for clock in CLOCKS if not pins.get(clock, {}).get("clock")]
            report.line(part, not clocks, f"{name}: {', '.join(CLOCKS)} are clock pins" if not clocks
                        else f"{name}: not clock pins: {clocks}")
            folder = work / f"model_{mode}_{corner}"
            messages = message_lines(folder / "liberty.txt") + message_lines(folder / "sdc.txt")
            report.line(part, not messages, f"{name} and the harness constraints read with no message"
                        if not messages else f"{name}: {messages[:3]}")

            model = read_groups(folder, "model")
            drivers = read_clocks(folder)
            flat = read_groups(work / f"flat_project_{mode}_{corner}", "flat")
            for group in REQUIRED_GROUPS[mode]:
                for delay in ("max", "min"):
                    if not any(key[0] == group and key[1] == delay for key in flat):
                        report.line(part, False, f"{mode} {corner} {group}: the flat block has no {delay} path")
            for key in sorted(set(model) | set(flat)):
                group, delay, clock = key
                label = f"{mode} {corner} {group} {'setup' if delay == 'max' else 'hold'} {clock}"
                if key not in model or key not in flat:
                    report.line(part, False, f"{label}: timed in the {'model' if key in model else 'flat block'} only")
                    continue
                low, high = model_window(key, flat[key], model[key], drivers, early, late)
                advantage = model_advantage(key, model[key], flat[key])
                report.line(part, low <= advantage <= high,
                            f"{label}: model {model[key]['slack'] * 1e9:.3f} ns, flat {flat[key]['slack'] * 1e9:.3f} ns, "
                            f"advantage {advantage * 1e12:+.1f} ps within [{low * 1e12:.1f}, {high * 1e12:.1f}] ps")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--gds-outline":
        gds_outline(sys.argv[2])
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--routed", required=True, help="folder of the routed database (zel.def)")
    parser.add_argument("--work", required=True, help="folder for the timer sessions")
    parser.add_argument("--parts", default=",".join(PARTS), help="comma-separated parts to check")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions at once")
    parser.add_argument("--modes", default=",".join(MODES), help="comma-separated modes")
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma-separated corners")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the project's constraints")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--tech-lef", default=str(TECH_LEF))
    parser.add_argument("--cell-lefs", default=",".join(str(path) for path in CELL_LEFS),
                        help="comma-separated LEFs of the cells and macros, for their pins' antenna areas")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--flat-timer", default="openroad -exit -no_init -no_splash -threads 1")
    parser.add_argument("--model-timer", default="sta -exit -no_init -no_splash")
    args = parser.parse_args()
    args.flat_timer = args.flat_timer.split()
    args.cell_lefs = [Path(path) for path in args.cell_lefs.split(",") if path]
    args.model_timer = args.model_timer.split()
    args.modes = [mode for mode in args.modes.split(",") if mode]
    args.corners = [corner for corner in args.corners.split(",") if corner]
    args.constraints = Path(args.constraints).resolve()
    args.views = Path(args.views).resolve()
    args.routed = Path(args.routed).resolve()
    if set(args.modes) - set(MODES) or set(args.corners) - set(CORNERS):
        parser.error(f"modes are {MODES} and corners {CORNERS}")
    parts = args.parts.split(",")
    unknown = [part for part in parts if part not in PARTS]
    if unknown:
        parser.error(f"unknown parts {unknown}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Report()

    sessions = []
    try:
        tags = []
        if {"netlist", "liberty", "constraints"} & set(parts):
            tags.append("project")
        if "constraints" in parts:
            tags.append("handoff")
        sessions += flat_sessions(args, work, tags)
        if "liberty" in parts:
            sessions += model_sessions(args, work)
        for error in run_sessions(sessions, args.jobs):
            report.line("timer", False, error)
    except Exception as error:
        report.line("timer", False, f"cannot run the sessions: {error}")

    checks = {"lef": lambda: check_lef(report, args), "gds": lambda: check_gds(report, args),
              "netlist": lambda: (check_netlist(report, args), check_spef_copies(report, args),
                                  check_annotation(report, args, work)),
              "liberty": lambda: check_liberty(report, args, work),
              "constraints": lambda: check_constraints(report, args, work)}
    for part in parts:
        try:
            checks[part]()
        except Exception as error:
            report.line(part, False, f"cannot check: {error}")

    print(f"{'PASS' if report.failures == 0 else 'FAIL'} views: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
