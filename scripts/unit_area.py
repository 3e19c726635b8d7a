"""Cells and area of each unit, from a cell usage report that lists cells by module.

Usage: unit_area.py REPORT

The report has one section a module ("=== name ===") with a line "count area cell" for every
library cell and "count - module" for every instance of a kept module. Macros are counted apart
from standard cells, and flops are the cells whose names begin with the kit's flop prefixes.
"""
import re
import sys

MACRO_PREFIX = "RM_IHPSG13_"
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdf", "sg13g2_dfrbpq")
SECTION = re.compile(r"^=== (.+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")


def read_sections(lines):
    sections = {}
    name = None
    for line in lines:
        header = SECTION.match(line.strip())
        if header:
            name = header.group(1)
            sections[name] = []
            continue
        cell = CELL_LINE.match(line.rstrip())
        if name and cell and cell.group(3) != "cells":
            count, area, cell_name = cell.groups()
            sections[name].append((cell_name, int(count), float(area)))
    sections.pop("design hierarchy", None)
    return sections


def summarize(cells):
    totals = {"cells": 0, "area": 0.0, "flops": 0, "flop_area": 0.0, "macros": 0, "macro_area": 0.0}
    for name, count, area in cells:
        if name.startswith(MACRO_PREFIX):
            totals["macros"] += count
            totals["macro_area"] += area
            continue
        totals["cells"] += count
        totals["area"] += area
        if name.startswith(FLOP_PREFIXES):
            totals["flops"] += count
            totals["flop_area"] += area
    return totals


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        sections = read_sections(handle.readlines())

    header = f"{'unit':<22}{'cells':>9}{'flops':>8}{'cell um2':>12}{'flop um2':>12}{'macros':>8}{'macro um2':>12}"
    print(header)
    print("-" * len(header))
    grand = None
    for module, cells in sections.items():
        totals = summarize(cells)
        label = "zel (top level)" if module == "zel" else module
        print(f"{label:<22}{totals['cells']:>9}{totals['flops']:>8}{totals['area']:>12.0f}"
              f"{totals['flop_area']:>12.0f}{totals['macros']:>8}{totals['macro_area']:>12.0f}")
        if grand is None:
            grand = dict(totals)
        else:
            for key in grand:
                grand[key] += totals[key]
    print("-" * len(header))
    print(f"{'total':<22}{grand['cells']:>9}{grand['flops']:>8}{grand['area']:>12.0f}"
          f"{grand['flop_area']:>12.0f}{grand['macros']:>8}{grand['macro_area']:>12.0f}")


if __name__ == "__main__":
    main()
