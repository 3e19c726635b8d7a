"""Failing setup paths of a stage by class, from the endpoint list of flow/path_classes.tcl.

Classes, in the order that a path is tested against them:
  sram_read     from a macro's output (A_DOUT, B_DOUT) to its register
  macro_enable  into a macro's enable pin (A_MEN, A_WEN, A_REN, B_*, and their BIST twins)
  macro_input   into any other macro pin (address, data, byte mask)
  gate_enable   into a clock gate's enable (GATE of an sg13g2_*lgcp* cell)
  port          from an input port or to an output port
  logic:UNIT    between registers, by the endpoint's unit (first level of its name)
The table gives each class's count of failing endpoints, worst slack and total negative slack.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

ENABLE = re.compile(r"/(A|B)_(BIST_)?(MEN|WEN|REN)$")
MACRO_PIN = re.compile(r"u_macro/[AB]_")
OUTPUT = re.compile(r"u_macro/[AB]_DOUT")


def classify(row, gate_pins):
    start, end = row["start"], row["end"]
    if OUTPUT.search(start) or (MACRO_PIN.search(start) and "CLK" in start):
        return "sram_read"
    if ENABLE.search(end) and "u_macro" in end:
        return "macro_enable"
    if MACRO_PIN.search(end):
        return "macro_input"
    if end in gate_pins or re.search(r"/GATE$", end):
        return "gate_enable"
    if "/" not in start or "/" not in end:
        return "port"
    unit = re.split(r"[./]", end.lstrip("\\"), maxsplit=1)[0]
    return f"logic:{unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("paths", help="CSV of flow/path_classes.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="largest slack counted (ns)")
    args = parser.parse_args()
    table = defaultdict(lambda: [0, float("inf"), 0.0, ""])
    rows = 0
    with open(args.paths, newline="") as handle:
        for row in csv.DictReader(handle):
            rows += 1
            try:
                slack = float(row["slack_ns"])
            except ValueError:
                sys.exit(f"{args.paths}: unparsed slack {row['slack_ns']!r}")
            if slack >= args.limit:
                continue
            entry = table[classify(row, set())]
            entry[0] += 1
            if slack < entry[1]:
                entry[1] = slack
                entry[3] = f"{row['start']} -> {row['end']}"
            entry[2] += min(slack, 0.0)
    if rows == 0:
        sys.exit(f"{args.paths}: no paths")
    print(f"{'class':<24} {'endpoints':>9} {'worst ns':>9} {'TNS ns':>9}  worst path")
    for name, (count, worst, tns, path) in sorted(table.items(), key=lambda item: item[1][1]):
        print(f"{name:<24} {count:>9} {worst:>9.3f} {tns:>9.3f}  {path}")


if __name__ == "__main__":
    main()
