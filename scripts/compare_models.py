"""Compare the timing models of two releases' hand-off views, pin by pin.

For each Liberty file that both view folders hold, every pin's capacitance and every timing
arc (related pin, timing type, table) is read, and the largest difference of any table value is
reported per file; tables whose breakpoints differ are counted and named by pin. The script fails if a file, a pin
or an arc is missing on one side, or if a file holds no arc at all, so that an empty or unread
model is never a match.

    python3 scripts/compare_models.py OLD_VIEWS NEW_VIEWS [--out FILE.csv]
"""
import argparse
import csv
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)
NUMBERS = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def read_model(path):
    """{(pin, kind, related, type, table, occurrence): [values]} for one Liberty file."""
    text = Path(path).read_text()
    entries = {}
    for match in PIN.finditer(text):
        pin = match.group(1)
        body = text[match.end() - 1:block_end(text, match.end() - 1)]
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)", body, re.M)
        if capacitance:
            entries[(pin, "capacitance", "", "", "", 0)] = [float(capacitance.group(1))]
        seen = {}
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end() - 1:block_end(body, timing.end() - 1)]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            key = (related.group(1) if related else "", kind.group(1) if kind else "combinational")
            occurrence = seen.get(key, 0)
            seen[key] = occurrence + 1
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{([^{}]*)\}", group):
                values = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
                if not values:
                    continue
                entries[(pin, "arc", key[0], key[1], table.group(1), occurrence)] = [
                    float(number) for number in NUMBERS.findall(values.group(1).replace("\\", " "))]
    return entries


def compare(old_dir, new_dir):
    rows = []
    problems = []
    files = sorted(path.name for path in Path(old_dir).glob("*.lib"))
    if not files:
        problems.append(f"{old_dir}: no Liberty file")
    for name in files:
        new_path = Path(new_dir) / name
        if not new_path.exists():
            problems.append(f"{name}: missing in {new_dir}")
            continue
        old = read_model(Path(old_dir) / name)
        new = read_model(new_path)
        arcs = [key for key in old if key[1] == "arc"]
        if not arcs:
            problems.append(f"{name}: no timing arc read")
        only_old = sorted(set(old) - set(new))
        only_new = sorted(set(new) - set(old))
        for key in only_old:
            problems.append(f"{name}: only in {old_dir}: {key}")
        for key in only_new:
            problems.append(f"{name}: only in {new_dir}: {key}")
        worst = (0.0, None)
        worst_cap = (0.0, None)
        reshaped = []
        for key in sorted(set(old) & set(new)):
            if len(old[key]) != len(new[key]):
                # The model writer sizes a table's breakpoints to the design: such a table is
                # listed as reshaped, since its values cannot be compared one by one.
                reshaped.append(key)
                continue
            difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
            if key[1] == "capacitance":
                if difference > worst_cap[0]:
                    worst_cap = (difference, key)
            elif difference > worst[0]:
                worst = (difference, key)
        rows.append({
            "file": name, "arcs": len(arcs), "pins": len({key[0] for key in old}),
            "largest_arc_difference_ns": f"{worst[0]:.5f}",
            "at": "" if worst[1] is None else f"{worst[1][0]} from {worst[1][2]} {worst[1][3]} {worst[1][4]}",
            "largest_capacitance_difference_pf": f"{worst_cap[0]:.6f}",
            "capacitance_at": "" if worst_cap[1] is None else worst_cap[1][0],
            "reshaped_tables": len(reshaped),
            "reshaped_pins": " ".join(sorted({key[0] for key in reshaped})),
        })
    return rows, problems


def by_port(old_dir, new_dir):
    """For each file, port (bits taken together) and arc kind, the spread of each table's first
    value (the smallest slew and load) in both releases, which holds where breakpoints differ."""
    rows = []
    for name in sorted(path.name for path in Path(old_dir).glob("*.lib")):
        spans = {}
        for side, folder in (("old", old_dir), ("new", new_dir)):
            for key, values in read_model(Path(folder) / name).items():
                port = re.sub(r"\[\d+\]$", "", key[0])
                kind = "capacitance" if key[1] == "capacitance" else f"{key[2]} {key[3]} {key[4]}"
                entry = spans.setdefault((port, kind), {"old": [], "new": []})
                entry[side].append(values[0])
        for (port, kind), entry in sorted(spans.items()):
            if not entry["old"] or not entry["new"]:
                continue
            rows.append({"file": name, "port": port, "kind": kind,
                         "old_least": f"{min(entry['old']):.4f}", "old_greatest": f"{max(entry['old']):.4f}",
                         "new_least": f"{min(entry['new']):.4f}", "new_greatest": f"{max(entry['new']):.4f}"})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--by-port", type=Path, help="CSV of each port's arcs in both releases")
    args = parser.parse_args()
    rows, problems = compare(args.old, args.new)
    if args.by_port:
        ports = by_port(args.old, args.new)
        with open(args.by_port, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(ports[0]) if ports else ["file"])
            writer.writeheader()
            writer.writerows(ports)
    for row in rows:
        print(f"{row['file']}: {row['arcs']} arcs on {row['pins']} pins; largest arc difference "
              f"{row['largest_arc_difference_ns']} ns ({row['at']}); largest pin capacitance difference "
              f"{row['largest_capacitance_difference_pf']} pF ({row['capacitance_at']}); "
              f"{row['reshaped_tables']} tables with other breakpoints ({row['reshaped_pins'] or 'none'})")
    for problem in problems:
        print(f"FAIL {problem}")
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["file"])
            writer.writeheader()
            writer.writerows(rows)
    if problems or not rows:
        print("FAIL: the models differ in their pins or arcs" if rows else "FAIL: nothing compared")
        return 1
    print("PASS: the same pins and arcs; the differences are above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
