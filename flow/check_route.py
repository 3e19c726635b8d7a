#!/usr/bin/env python3
"""Holds the routed design to zero router and antenna violations and non-negative slack."""
import argparse
import re
import sys
from pathlib import Path

TIMING = re.compile(r"^(\S+)\s+(\S+)\s+(setup|hold)\s+WNS\s+(-?\d+\.\d+) ns\s+TNS\s+(-?\d+\.\d+) ns\s+(\d+) failing$")
EMPTY = re.compile(r"^(\S+)\s+(\S+)\s+(setup|hold)\s+no paths$")

# Every check that sign-off times, in both modes at both corners.
SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
CHECKS = ("clk_pix", "clk_fab", "async", "max_delay", "gating")

# Checks that have nothing to time by the constraints: every set_max_delay bound has a
# set_false_path -hold beside it, and in shift mode test_mode takes the reset synchronizers out,
# so removal is timed only from the reset ports, which are false for hold.
EMPTY_BY_CONSTRAINT = {(scene, "max_delay", "hold") for scene in SCENES} | {
    ("shift_slow", "async", "hold"), ("shift_fast", "async", "hold")}
COUNT = re.compile(r"^(router|antenna) violations: (\d+)$")
PIN_LOADS = re.compile(r"^internal loads on output pin nets: (\d+)$")


def pending_keys(path):
    """Keys of the sign-off pending list that cover slack or routing items."""
    if not path.is_file():
        return []
    keys = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def covered(keys, check):
    return any(key in (f"zel:{check}", f"zel:{check}:*") or key.startswith(f"zel:{check}:") for key in keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="final_summary.txt of the routed stage")
    parser.add_argument("timing", help="timing_summary.txt of the routed stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(Path(args.pending))
    faults = []
    counts = {}
    pin_loads = None
    for line in Path(args.summary).read_text().splitlines():
        match = COUNT.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        match = PIN_LOADS.match(line.strip())
        if match:
            pin_loads = int(match.group(1))
    # An output's buffer drives its pin alone, so no cell inside the block loads the pin's net.
    if pin_loads is None:
        faults.append(f"no count of internal loads on output pin nets in {args.summary}")
    elif pin_loads:
        faults.append(f"{pin_loads} internal loads on output pin nets")
    for kind, check in (("router", "routing"), ("antenna", "antenna")):
        if kind not in counts:
            faults.append(f"no {kind} violation count in {args.summary}")
        elif counts[kind] and not covered(keys, check):
            faults.append(f"{counts[kind]} {kind} violations")

    seen = set()
    for line in Path(args.timing).read_text().splitlines():
        if not line.strip():
            continue
        match = TIMING.match(line.strip())
        empty = EMPTY.match(line.strip())
        if empty:
            seen.add(empty.groups())
            if empty.groups() not in EMPTY_BY_CONSTRAINT:
                faults.append(f"nothing timed: {line.strip()}")
            continue
        if not match:
            faults.append(f"unread timing line: {line.strip()}")
            continue
        scene, check, kind, wns = match.group(1), match.group(2), match.group(3), float(match.group(4))
        seen.add((scene, check, kind))
        if wns < 0 and not covered(keys, "slack"):
            faults.append(f"{scene} {check} {kind} WNS {wns:.3f} ns")
    for scene in SCENES:
        for check in CHECKS:
            for kind in ("setup", "hold"):
                if (scene, check, kind) not in seen:
                    faults.append(f"no {kind} line for {check} in {scene}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(seen)} timing lines, router violations {counts.get('router')}, antenna violations {counts.get('antenna')}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
