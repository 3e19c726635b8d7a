#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

KIT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
LAYER_TABLE = KIT_TECH / "sg13g2.lyp"

# A metal-only change may touch these GDS layer numbers, every datatype that the kit's table
# lists for them, and nothing else: any other layer, or a pair that the kit does not list, fails.
METAL_LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
    "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}

MASK = (1 << 128) - 1
COLUMNS = ("layer", "datatype", "name", "metal_only", "changed", "flat_shapes_a", "flat_shapes_b",
           "cells_changed", "shapes_removed", "shapes_added", "instances_removed", "instances_added")


class CompareError(Exception):
    pass


def digest(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=16).digest(), "little")


# KIT LAYER TABLE
def read_layer_table(path):
    if not path.is_file():
        raise CompareError(f"layer table {path} is missing")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None or source is None:
            continue
        found = re.match(r"\s*(\d+)/(\d+)", source)
        if not found:
            raise CompareError(f"layer table {path}: cannot read source '{source}' of {name}")
        names[(int(found.group(1)), int(found.group(2)))] = name.strip()
    if not names:
        raise CompareError(f"layer table {path} holds no layers")

    # The numbers above must be the kit's, or the rule would pass the wrong masks.
    for base, number in METAL_LAYERS.items():
        listed = {name for (layer, _), name in names.items() if layer == number}
        if not listed:
            raise CompareError(f"layer table {path} has no layer {number} ({base})")
        wrong = sorted(name for name in listed if name.split(".")[0] != base)
        if wrong:
            raise CompareError(f"layer table {path} names layer {number} {', '.join(wrong)}, not {base}")
    return names


# SHAPES AND INSTANCES
def shape_key(shape):
    if shape.is_box():
        return "B" + str(shape.box)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "P" + str(shape.polygon)
    if shape.is_path():
        return "W" + str(shape.path)
    if shape.is_text():
        text = shape.text
        return f"T{text.string!r}|{text.trans}|{text.size}|{text.font}|{text.halign}|{text.valign}"
    return "S" + str(shape)


def placement_key(instance):
    # The array's text starts with the child's cell index, which is local to one file: drop it.
    # It rounds a complex transformation's angle and magnification, so those are added in full.
    array = instance.cell_inst
    key = str(array).split(" ", 1)[1]
    if array.is_complex():
        key += f"|{array.cplx_trans.angle!r}|{array.cplx_trans.mag!r}"
    return key


class Side:
    """One GDS file, summarised per cell and per (layer, datatype) pair."""

    def __init__(self, path, top_name):
        self.path = Path(path)
        if not self.path.is_file():
            raise CompareError(f"{self.path} is missing")
        self.layout = db.Layout()
        try:
            self.layout.read(str(self.path))
        except RuntimeError as error:
            raise CompareError(f"cannot read {self.path}: {error}")
        if not self.layout.has_cell(top_name):
            raise CompareError(f"{self.path} has no cell {top_name}")
        self.top = self.layout.cell(top_name).cell_index()

        # Two layer indexes of one pair are merged, as a mask sees them.
        self.pairs = defaultdict(list)
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.pairs[(info.layer, info.datatype)].append(index)

        self.cells = set(self.layout.cell(self.top).called_cells()) | {self.top}
        self.names = {index: self.layout.cell(index).name for index in self.cells}
        self.shapes = {}         # cell -> pair -> digest of every own shape
        self.instances = {}      # cell -> (child, digest of the placement) of every instance
        self.own = {}            # cell -> pair -> (shape digest, shape count)
        self.children = {}       # cell -> child -> (placement digest, copies)
        self.deep = {}           # cell -> pair -> digest of the flattened content
        self.flat = {}           # cell -> pair -> flattened shape count
        self.summarise()

        # The summary alone goes back from the worker process; the layout cannot be pickled.
        self.dbu = self.layout.dbu
        self.layout = None

    def summarise(self):
        for index in self.layout.each_cell_bottom_up():
            if index not in self.cells:
                continue
            cell = self.layout.cell(index)

            shapes = {}
            for pair, indexes in self.pairs.items():
                found = [digest(shape_key(shape))
                         for layer_index in indexes for shape in cell.shapes(layer_index).each()]
                if found:
                    shapes[pair] = found
            own = {pair: (sum(found) & MASK, len(found)) for pair, found in shapes.items()}
            self.shapes[index] = shapes
            self.own[index] = own

            instances = []
            children = defaultdict(lambda: [0, 0])
            for instance in cell.each_inst():
                placement = digest(placement_key(instance))
                instances.append((instance.cell_index, placement))
                entry = children[instance.cell_index]
                entry[0] += placement
                entry[1] += instance.size()
            self.instances[index] = instances
            self.children[index] = {child: (total & MASK, copies) for child, (total, copies) in children.items()}

            # Each child enters a layer's digest with its own flattened digest there and the digest of
            # all its placements in this cell. Equal digests therefore mean equal flattened content.
            # The converse does not hold: one set of shapes that is split differently into cells or
            # instances (an array against single instances, a copy of a cell under another name)
            # reports the layer as changed. That errs on the side of a change, never the other way.
            deep, flat = {}, {}
            layers = set(own)
            for child in self.children[index]:
                layers |= set(self.deep[child])
            for pair in layers:
                parts = []
                count = own.get(pair, (0, 0))[1]
                for child, (placement, copies) in self.children[index].items():
                    if pair in self.deep[child]:
                        parts.append((self.deep[child][pair], placement))
                        count += self.flat[child][pair] * copies
                parts.sort()
                deep[pair] = digest(repr((own.get(pair, (0, 0))[0], parts)))
                flat[pair] = count
            self.deep[index] = deep
            self.flat[index] = flat

    def cell_by_name(self):
        return {name: index for index, name in self.names.items()}

    def shape_counter(self, index, pair):
        if index is None:
            return Counter()
        return Counter(self.shapes[index].get(pair, []))

    def placements(self, index):
        if index is None:
            return Counter()
        return Counter((self.names[child], placement) for child, placement in self.instances[index])

    def placement_digests(self, index):
        if index is None:
            return {}
        return {self.names[child]: entry for child, entry in self.children[index].items()}


# DETAIL OF A CHANGE
def detail(side_a, side_b, changed):
    counts = {pair: Counter() for pair in changed}
    cells_a, cells_b = side_a.cell_by_name(), side_b.cell_by_name()

    for name in sorted(set(cells_a) | set(cells_b)):
        index_a, index_b = cells_a.get(name), cells_b.get(name)
        own_a = side_a.own[index_a] if index_a is not None else {}
        own_b = side_b.own[index_b] if index_b is not None else {}
        for pair in changed:
            if own_a.get(pair, (0, 0))[0] == own_b.get(pair, (0, 0))[0]:
                continue
            counts[pair]["cells_changed"] += 1
            shapes_a, shapes_b = side_a.shape_counter(index_a, pair), side_b.shape_counter(index_b, pair)
            counts[pair]["shapes_removed"] += sum((shapes_a - shapes_b).values())
            counts[pair]["shapes_added"] += sum((shapes_b - shapes_a).values())

        # An instance counts on every layer that its cell holds after flattening.
        if side_a.placement_digests(index_a) == side_b.placement_digests(index_b):
            continue
        placements_a, placements_b = side_a.placements(index_a), side_b.placements(index_b)
        for placements, side, cells, column in ((placements_a - placements_b, side_a, cells_a, "instances_removed"),
                                                (placements_b - placements_a, side_b, cells_b, "instances_added")):
            for (child, _), number in placements.items():
                for pair in side.deep[cells[child]]:
                    if pair in counts:
                        counts[pair][column] += number
    return counts


# COMPARISON
def compare(path_a, path_b, top_name, report_path):
    names = read_layer_table(LAYER_TABLE)
    start = time.monotonic()
    with ProcessPoolExecutor(max_workers=2) as pool:
        futures = [pool.submit(Side, path, top_name) for path in (path_a, path_b)]
        side_a, side_b = (future.result() for future in futures)
    if abs(side_a.dbu - side_b.dbu) > 1e-12:
        raise CompareError(f"database units differ: {side_a.dbu} and {side_b.dbu} um")
    print(f"read and summarised both files in {time.monotonic() - start:.1f} s")

    deep_a, deep_b = side_a.deep[side_a.top], side_b.deep[side_b.top]
    pairs = sorted(set(deep_a) | set(deep_b))
    changed = [pair for pair in pairs if deep_a.get(pair) != deep_b.get(pair)]
    counts = detail(side_a, side_b, changed)

    metal_numbers = set(METAL_LAYERS.values())
    rows, refused = [], []
    for pair in pairs:
        name = names.get(pair, "unknown")
        metal_only = pair[0] in metal_numbers and pair in names
        if pair in counts and not metal_only:
            refused.append(f"{name} ({pair[0]}/{pair[1]})")
        row = {
            "layer": pair[0], "datatype": pair[1], "name": name,
            "metal_only": "yes" if metal_only else "no",
            "changed": "yes" if pair in counts else "no",
            "flat_shapes_a": side_a.flat[side_a.top].get(pair, 0),
            "flat_shapes_b": side_b.flat[side_b.top].get(pair, 0),
        }
        for column in COLUMNS[7:]:
            row[column] = counts.get(pair, Counter())[column]
        rows.append(row)

    report_path = Path(report_path)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    with open(report_path, "w", newline="") as report:
        writer = csv.DictWriter(report, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"compared {len(pairs)} layers in {time.monotonic() - start:.1f} s, report {report_path}")

    for pair in changed:
        print(f"changed {names.get(pair, 'unknown')} ({pair[0]}/{pair[1]})")
    if refused:
        print(f"FAIL: layers outside the metal and via stack changed: {', '.join(refused)}")
        return 1
    if changed:
        print(f"PASS: only metal and via layers changed ({len(changed)} layers)")
    else:
        print("PASS: no layer changed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one block layer by layer.")
    parser.add_argument("gds_a", help="earlier release")
    parser.add_argument("gds_b", help="later release")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("report", help="CSV report, one row per layer and datatype")
    args = parser.parse_args()
    try:
        return compare(args.gds_a, args.gds_b, args.top, args.report)
    except CompareError as error:
        print(f"ERROR: {error}")
        return 2
    except Exception:
        # Anything else, a worker that died included, must not look like a base layer change.
        traceback.print_exc()
        print("ERROR: the comparison stopped")
        return 2


if __name__ == "__main__":
    sys.exit(main())
