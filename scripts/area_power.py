"""Cell area, count and power of a routed netlist by unit and by class.

Usage: area_power.py NETLIST LIBERTY [LIBERTY ...] [--def DEF] [--power INSTANCES_TSV]

NETLIST is the flat routed netlist; the Liberty files give each cell's area and pin directions.
DEF gives the pass-through corridor's group. INSTANCES_TSV is the sign-off power run's table of
each instance (internal, switching, leakage and total power in watts).

Registers and macros keep their unit's instance path. Every other cell (logic, buffers, the
clock tree) is counted in the unit that most of its loads belong to, followed forward to the
first register, macro or port. Fill cells are left out.
"""
import argparse
import collections
import re
import sys

UNIT_PREFIXES = (
    ("u_contour.u_queue.", "record queue"),
    ("u_contour.", "contour"),
    ("g_lane[0].", "lane 0"),
    ("g_lane[1].", "lane 1"),
    ("u_correct.", "correction"),
    ("u_front.", "front"),
    ("u_fifo.", "record FIFO"),
    ("u_bist.", "BIST"),
    ("u_pass.", "pass-through"),
    ("u_tag_", "top level"),
    ("u_rst_", "top level"),
)
UNIT_ORDER = ["front", "lane 0", "lane 1", "correction", "contour", "record queue", "record FIFO",
              "BIST", "pass-through", "top level"]
CLASS_ORDER = ["scan flops", "clock gates", "combinational logic", "clock tree buffers",
               "hold buffers", "other repair buffers", "port and corridor buffers", "ties",
               "antenna diodes"]
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|split|wire)\d")
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"area": 0.0, "outputs": set()}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and pin is None:
                    cells[cell]["area"] = float(match.group(1))
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "output":
                        cells[cell]["outputs"].add(pin)
                    pin = None
    return cells


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}."""
    instances = {}
    text = open(path).read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement.replace("\n", " "))
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return instances


def read_corridor(path):
    members = set()
    if not path:
        return members
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUPS"):
                inside = True
                continue
            if line.startswith("END GROUPS"):
                break
            if inside:
                words = line.replace(";", " ").split()
                if words and words[0] == "-":
                    words = words[2:]
                members.update(plain(word) for word in words if not word.startswith("+"))
    return members


def named_unit(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def cell_class(name, master, corridor):
    if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dfr"):
        return "scan flops" if master.startswith("sg13g2_sdf") else "plain flops"
    if "gcp" in master:
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("port_buffer"):
        return "port and corridor buffers"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if name in corridor and BUFFER_MASTERS.match(master):
        return "port and corridor buffers"
    if REPAIR_NAMES.match(name) and BUFFER_MASTERS.match(master):
        return "other repair buffers"
    return "combinational logic"


def read_power(path):
    power = {}
    if not path:
        return power
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[plain(fields[0])] = float(fields[total])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--power")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    corridor = read_corridor(args.def_file)
    power = read_power(args.power)
    if not instances:
        sys.exit("no instances read from " + args.netlist)

    loads = collections.defaultdict(list)
    drives = {}
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in cells:
            sys.exit(f"{name}: cell {master} is in no Liberty file")
        outputs = cells[master]["outputs"]
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) in outputs or pin in outputs:
                drives[name] = drives.get(name, []) + [net]
            else:
                loads[net].append(name)

    sys.setrecursionlimit(1000000)
    unit_of = {}

    def unit(name):
        if name in unit_of:
            return unit_of[name]
        found = named_unit(name)
        if found is None:
            unit_of[name] = "top level"
            votes = collections.Counter()
            for net in drives.get(name, []):
                for load in loads.get(net, []):
                    votes[unit(load)] += 1
            found = votes.most_common(1)[0][0] if votes else "top level"
        unit_of[name] = found
        return found

    table = collections.defaultdict(lambda: [0, 0.0, 0.0])
    missing_power = 0
    for name, (master, _) in instances.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master.startswith("RM_"):
            group = ("macros", "macros")
        else:
            group = (unit(name), cell_class(name, master, corridor))
        entry = table[group]
        entry[0] += 1
        entry[1] += cells[master]["area"]
        if power:
            if name in power:
                entry[2] += power[name]
            else:
                missing_power += 1
    if power and missing_power:
        sys.exit(f"{missing_power} instances have no power figure in {args.power}")

    def print_table(title, key_index, order):
        totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for key, (count, area, watts) in table.items():
            for index in range(3):
                totals[key[key_index]][index] += (count, area, watts)[index]
        print(f"{title:<28}{'cells':>9}{'area um2':>12}{'power mW':>10}")
        keys = [key for key in order if key in totals] + sorted(key for key in totals if key not in order)
        for key in keys:
            count, area, watts = totals[key]
            power_text = f"{watts * 1e3:10.2f}" if power else f"{'':>10}"
            print(f"{key:<28}{count:9d}{area:12.0f}{power_text}")
        count = sum(value[0] for key, value in totals.items() if key != "macros")
        area = sum(value[1] for key, value in totals.items() if key != "macros")
        watts = sum(value[2] for key, value in totals.items())
        power_text = f"{watts * 1e3:10.2f}" if power else f"{'':>10}"
        print(f"{'standard cells (power: all)':<28}{count:9d}{area:12.0f}{power_text}")
        print()

    print_table("unit", 0, UNIT_ORDER + ["macros"])
    print_table("class", 1, CLASS_ORDER + ["macros"])


if __name__ == "__main__":
    main()
