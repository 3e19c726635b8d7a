#!/usr/bin/env python3
"""Holds the routed design to zero router and antenna violations and non-negative slack."""
import argparse
import re
import sys
from pathlib import Path

TIMING = re.compile(r"^(\S+)\s+(\S+)\s+(setup|hold)\s+WNS\s+(-?\d+\.\d+) ns\s+TNS\s+(-?\d+\.\d+) ns\s+(\d+) failing$")
COUNT = re.compile(r"^(router|antenna) violations: (\d+)$")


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
    for line in Path(args.summary).read_text().splitlines():
        match = COUNT.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    for kind, check in (("router", "routing"), ("antenna", "antenna")):
        if kind not in counts:
            faults.append(f"no {kind} violation count in {args.summary}")
        elif counts[kind] and not covered(keys, check):
            faults.append(f"{counts[kind]} {kind} violations")

    scenes = 0
    for line in Path(args.timing).read_text().splitlines():
        if not line.strip():
            continue
        match = TIMING.match(line.strip())
        if not match:
            faults.append(f"unread timing line: {line.strip()}")
            continue
        scenes += 1
        scene, clock, kind, wns = match.group(1), match.group(2), match.group(3), float(match.group(4))
        if wns < 0 and not covered(keys, "slack"):
            faults.append(f"{scene} {clock} {kind} WNS {wns:.3f} ns")
    if scenes == 0:
        faults.append(f"no timing lines in {args.timing}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{scenes} timing lines, router violations {counts.get('router')}, antenna violations {counts.get('antenna')}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
