#!/usr/bin/env python3
"""Holds the clock report of the routed design to its counts, the SRAM clock rule and the port skew limit."""
import argparse
import csv
import sys
from pathlib import Path

SCENES = ("func_slow", "func_fast")
CLOCKS = ("clk_pix", "clk_fab")
GROUPS = ("flops", "sram")
BASES = ("mid", "early", "late")

# The specification's limit on a port register's clock against the mean arrival (ns)
PORT_SKEW_LIMIT = 0.5

# Rounding of the report's four decimals
TOLERANCE = 0.0002

# Fields of each record after its kind: name and type
LAYOUTS = {
    "database": (("item", str), ("count", int)),
    "latency": (("scene", str), ("clock", str), ("group", str), ("basis", str), ("count", int),
                ("least", float), ("mean", float), ("greatest", float)),
    "skew": (("scene", str), ("clock", str), ("kind", str), ("value", float), ("first", str), ("second", str)),
    "sram": (("scene", str), ("clock", str), ("pin", str), ("latency", float), ("registers", int), ("mean", float)),
    "port": (("scene", str), ("clock", str), ("count", int), ("worst", float), ("register", str),
             ("latency", float), ("mean", float)),
}


def parse(path):
    """Records by kind, and the lines that could not be read."""
    records = {kind: [] for kind in LAYOUTS}
    unread = []
    with open(path, newline="") as handle:
        for number, fields in enumerate(csv.reader(handle), 1):
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            layout = LAYOUTS.get(kind)
            if layout is None or len(values) != len(layout):
                unread.append(number)
                continue
            try:
                record = {name: kind_of(value) for (name, kind_of), value in zip(layout, values)}
            except ValueError:
                unread.append(number)
                continue
            if any(value == "" for value in values):
                unread.append(number)
                continue
            records[kind].append(record)
    return records, unread


def check(records):
    faults = []
    database = {}
    for record in records["database"]:
        if record["item"] in database:
            faults.append(f"database count {record['item']} given twice")
        database[record["item"]] = record["count"]
    for item in ("flops", "sram_clock_pins"):
        if item not in database:
            faults.append(f"no database count of {item}")
    if faults:
        return faults

    latency = {}
    for record in records["latency"]:
        key = (record["scene"], record["clock"], record["group"], record["basis"])
        if key in latency:
            faults.append(f"latency {' '.join(key)} given twice")
        latency[key] = record
        if not record["least"] - TOLERANCE <= record["mean"] <= record["greatest"] + TOLERANCE:
            faults.append(f"latency {' '.join(key)}: mean {record['mean']} outside {record['least']} to {record['greatest']}")

    skews = {(record["scene"], record["clock"], record["kind"]): record for record in records["skew"]}
    ports = {(record["scene"], record["clock"]): record for record in records["port"]}

    for scene in SCENES:
        flops = 0
        sram_pins = 0
        for clock in CLOCKS:
            for group in GROUPS:
                counts = set()
                for basis in BASES:
                    record = latency.get((scene, clock, group, basis))
                    if record is None:
                        faults.append(f"no {basis} latency of {clock} {group} at {scene}")
                    else:
                        counts.add(record["count"])
                if len(counts) > 1:
                    faults.append(f"{clock} {group} at {scene}: counts differ between bases ({sorted(counts)})")
            mid = latency.get((scene, clock, "flops", "mid"))
            if mid is not None:
                flops += mid["count"]
                if mid["count"] == 0:
                    faults.append(f"{clock} reaches no flop at {scene}")
                skew = skews.get((scene, clock, "range"))
                if skew is None:
                    faults.append(f"no range skew of {clock} at {scene}")
                elif abs(skew["value"] - (mid["greatest"] - mid["least"])) > TOLERANCE:
                    faults.append(f"range skew of {clock} at {scene} is not the latency's range")
            for kind in ("local_setup", "local_hold"):
                if (scene, clock, kind) not in skews:
                    faults.append(f"no {kind} skew of {clock} at {scene}")
            sram = latency.get((scene, clock, "sram", "mid"))
            if sram is not None:
                sram_pins += sram["count"]
                rows = [record for record in records["sram"] if (record["scene"], record["clock"]) == (scene, clock)]
                if len(rows) != sram["count"]:
                    faults.append(f"{clock} at {scene}: {len(rows)} SRAM pin rows against a count of {sram['count']}")
            port = ports.get((scene, clock))
            if port is None:
                faults.append(f"no port skew of {clock} at {scene}")
            elif port["count"] == 0:
                faults.append(f"{clock} has no port register at {scene}")
            elif port["worst"] > PORT_SKEW_LIMIT:
                faults.append(f"port skew of {clock} at {scene} is {port['worst']:.3f} ns, over {PORT_SKEW_LIMIT} ns "
                              f"({port['register']} at {port['latency']:.3f}, mean {port['mean']:.3f})")
        if flops != database["flops"]:
            faults.append(f"{flops} flops timed at {scene}, {database['flops']} in the database")
        if sram_pins != database["sram_clock_pins"]:
            faults.append(f"{sram_pins} SRAM clock pins timed at {scene}, {database['sram_clock_pins']} in the database")

    # A macro's clock pin must not come later than its read registers.
    for record in records["sram"]:
        where = f"{record['pin']} at {record['scene']}"
        if record["registers"] == 0:
            faults.append(f"{where}: no read register")
        elif record["latency"] > record["mean"]:
            faults.append(f"{where}: clock at {record['latency']:.3f} ns, later than its read registers' "
                          f"mean {record['mean']:.3f} ns")
    pins = [(record["scene"], record["pin"]) for record in records["sram"]]
    if len(pins) != len(set(pins)):
        faults.append("an SRAM clock pin is given twice")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock_report.csv of the routed design")
    args = parser.parse_args()

    if not Path(args.report).is_file():
        print(f"FAIL: no clock report {args.report}")
        return 1
    records, unread = parse(args.report)
    faults = [f"line {number}: not a clock report record" for number in unread] + check(records)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
