#!/usr/bin/env python3
"""Writes the integration notes' pin tables from the PINS section of the routed DEF."""
import argparse
import re
import sys
import tomllib
from collections import OrderedDict
from pathlib import Path

SUPPLY_NETS = ("VDD", "VSS")
EDGE_TOLERANCE = 2.0     # um from the die edge


def read_pins(def_path):
    """Die size and every pin as a dict, read from the DEF up to the end of its PINS section."""
    scale = None
    die = None
    pins = []
    pin = None
    inside = False
    with open(def_path) as text:
        for line in text:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            head = re.match(r"\s+- (\S+) \+ NET \S+(.*)", line)
            if head:
                direction = re.search(r"DIRECTION (\w+)", head.group(2))
                use = re.search(r"USE (\w+)", head.group(2))
                pin = {"name": head.group(1), "direction": direction.group(1).lower() if direction else "",
                       "use": use.group(1).lower() if use else "", "shapes": []}
                pins.append(pin)
                continue
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape and pin is not None:
                pin["shapes"].append((shape.group(1),) + tuple(int(v) for v in shape.groups()[1:]))
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if place and pin is not None:
                if place.group(3) != "N":
                    raise ValueError(f"pin {pin['name']} has orientation {place.group(3)}; only N is read")
                pin["origin"] = (int(place.group(1)), int(place.group(2)))
    if scale is None or die is None or not inside:
        raise ValueError(f"{def_path} has no units, die area or PINS section")
    for pin in pins:
        x0, y0 = pin["origin"]
        pin["shapes"] = [(layer, (x0 + a) / scale, (y0 + b) / scale, (x0 + c) / scale, (y0 + d) / scale)
                         for layer, a, b, c, d in pin["shapes"]]
    return [value / scale for value in die], pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if x0 <= die[0] + EDGE_TOLERANCE:
        return "west"
    if x1 >= die[2] - EDGE_TOLERANCE:
        return "east"
    if y1 >= die[3] - EDGE_TOLERANCE:
        return "north"
    if y0 <= die[1] + EDGE_TOLERANCE:
        return "south"
    return "inside"


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


def port_of(name):
    """Port name and bit of a pin name such as pass_in_data[17]."""
    match = re.match(r"(.+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def signal_rows(die, pins):
    """One row per port: bits, direction, edge, layer and the span of its pin centres along the edge."""
    ports = OrderedDict()
    for pin in pins:
        if pin["name"] in SUPPLY_NETS:
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        port, bit = port_of(pin["name"])
        ports.setdefault(port, []).append((bit, pin))
    rows = []
    for port, members in ports.items():
        shapes = [pin["shapes"][0] for _, pin in members]
        edges = sorted({edge_of(shape, die) for shape in shapes})
        layers = sorted({shape[0] for shape in shapes})
        along = [centre(shape)[1] if edge_of(shape, die) in ("west", "east") else centre(shape)[0]
                 for shape in shapes]
        bits = [bit for bit, _ in members if bit is not None]
        width = f"{max(bits) - min(bits) + 1}" if bits else "1"
        rows.append((port, width, members[0][1]["direction"], ", ".join(edges), ", ".join(layers),
                     min(along), max(along)))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order.get(row[3].split(",")[0], 4), row[5], row[0]))
    return rows


def supply_rows(pins):
    """Per supply net: layer, strap width, strap centres and the straps' vertical extent."""
    rows = []
    for pin in pins:
        if pin["name"] not in SUPPLY_NETS:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        xs = sorted(round((shape[1] + shape[3]) / 2, 3) for shape in pin["shapes"])
        low = min(shape[2] for shape in pin["shapes"])
        high = max(shape[4] for shape in pin["shapes"])
        rows.append((pin["name"], ", ".join(layers), widths, xs, low, high))
    return rows


def pitch_text(values):
    steps = {round(b - a, 2) for a, b in zip(values, values[1:])}
    if len(steps) != 1:
        return "at uneven pitch"
    return f"every {steps.pop():.2f}"


def landing_rows(sources_path):
    """Per supply net: the landing points of the sign-off IR sources, grouped by strap."""
    sources = tomllib.loads(Path(sources_path).read_text())["power"]["sources"]
    rows = []
    for net in SUPPLY_NETS:
        straps = OrderedDict()
        for layer, x, y in sources[net]:
            straps.setdefault((layer, x), []).append(y)
        counts = sorted({len(ys) for ys in straps.values()})
        firsts = sorted({min(ys) for ys in straps.values()})
        lasts = sorted({max(ys) for ys in straps.values()})
        pitches = sorted({pitch_text(sorted(ys)) for ys in straps.values()})
        rows.append((net, sorted({layer for layer, _ in straps}), len(straps), counts, firsts, lasts, pitches,
                     len(sources[net])))
    return rows


def listed(values, unit=""):
    return ", ".join(f"{value:,.2f}{unit}" if isinstance(value, float) else str(value) for value in values)


def rst(die, pins, source, sources_path=None):
    lines = [
        f".. Generated by scripts/pin_table.py from {source}; do not edit.",
        "",
        f"The die is {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um with its origin at the lower-left corner.",
        "Positions are pin centres in um. In the table by port a west or east pin is given by its y,",
        "and a north pin by its x.",
        "",
        ".. list-table:: Signal pins by port",
        "   :header-rows: 1",
        "",
        "   * - port",
        "     - bits",
        "     - dir",
        "     - edge",
        "     - layer",
        "     - centres from (um)",
        "     - to (um)",
    ]
    for port, width, direction, edge, layer, first, last in signal_rows(die, pins):
        lines += [f"   * - ``{port}``", f"     - {width}", f"     - {direction}", f"     - {edge}",
                  f"     - {layer}", f"     - {first:,.2f}", f"     - {last:,.2f}"]

    lines += [
        "",
        ".. list-table:: Supply pins",
        "   :header-rows: 1",
        "",
        "   * - net",
        "     - layer",
        "     - strap width (um)",
        "     - straps",
        "     - strap centres x (um)",
        "     - y extent (um)",
    ]
    for name, layer, widths, xs, low, high in supply_rows(pins):
        lines += [f"   * - {name}", f"     - {layer}", f"     - {', '.join(f'{w:.2f}' for w in widths)}",
                  f"     - {len(xs)}", f"     - {xs[0]:,.2f} to {xs[-1]:,.2f}, {pitch_text(xs)}",
                  f"     - {low:,.2f} to {high:,.2f}"]

    if sources_path:
        lines += [
            "",
            f".. list-table:: Landing points of the chip's TopMetal2 straps, from {sources_path}",
            "   :header-rows: 1",
            "",
            "   * - net",
            "     - layer",
            "     - straps",
            "     - points per strap",
            "     - first y (um)",
            "     - last y (um)",
            "     - pitch along a strap (um)",
            "     - points",
        ]
        for net, layers, straps, counts, firsts, lasts, pitches, total in landing_rows(sources_path):
            lines += [f"   * - {net}", f"     - {', '.join(layers)}", f"     - {straps}",
                      f"     - {listed(counts)}", f"     - {listed(firsts)}", f"     - {listed(lasts)}",
                      f"     - {', '.join(pitches)}", f"     - {total}"]

    lines += [
        "",
        ".. csv-table:: Every signal pin",
        "   :header: pin, dir, layer, x, y, width, height",
        "   :widths: 34, 10, 12, 11, 11, 11, 11",
        "",
    ]
    for pin in pins:
        if pin["name"] in SUPPLY_NETS:
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = centre(pin["shapes"][0])
        lines.append(f"   ``{pin['name']}``, {pin['direction']}, {layer}, {x:.3f}, {y:.3f}, "
                     f"{x1 - x0:.2f}, {y1 - y0:.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF, build/zel/final/zel.def")
    parser.add_argument("output", help="reStructuredText include, doc/pins.rst")
    parser.add_argument("--sources", help="sign-off IR sources, signoff/zel.power.toml")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    if not pins:
        print(f"{args.def_file} lists no pins", file=sys.stderr)
        return 1
    source = "the routed DEF" + (f" and {args.sources}" if args.sources else "")
    Path(args.output).write_text(rst(die, pins, source, args.sources))
    signals = sum(1 for pin in pins if pin["name"] not in SUPPLY_NETS)
    print(f"{signals} signal pins, {len(pins) - signals} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
