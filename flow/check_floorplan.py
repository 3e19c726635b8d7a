#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
UTILIZATION_TOLERANCE = 0.015
ASPECT_TOLERANCE = 0.005
MIN_ROW_WIDTH = 14.0

PIN_SIDES = [
    ("pix_", "west"),
    ("pass_in_", "west"),
    ("pass_out_", "east"),
    ("rec_", "east"),
    ("clk_", "north"),
    ("rst_", "north"),
    ("scan_", "north"),
    ("test_mode", "north"),
    ("bist_", "north"),
]


# SETTINGS
def read_settings(path):
    """Numbers and the macro path table from the flow's settings script."""
    text = open(path).read()
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(-?[\d.]+(?:e-?\d+)?)\b", text, re.M):
        settings[name] = float(value)
    for name, body in re.findall(r"^set\s+(\w+)\s+\{[ \t]*\n(.*?)^\}", text, re.M | re.S):
        settings[name] = body
    for name, value in re.findall(r"^set\s+(\w+)\s+\{([^\n{}]*)\}", text, re.M):
        settings[name] = value
    paths = {}
    for key, pattern in re.findall(r"^\s*(\w+)\s+\{([^}]*)\}\s*$", settings["macro_paths"], re.M):
        paths[key] = pattern
    settings["macro_paths"] = paths
    masters = {}
    for key, master in re.findall(r"^\s*(\w+)\s+(\S+)\s*$", settings["macro_masters_by_name"], re.M):
        masters[key] = master
    settings["macro_masters_by_name"] = masters
    return settings


# LEF
def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": kind is not None and kind.group(1) == "BLOCK",
                "pins": pins,
            }
    return cells


# DEF
def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*$", body, flags=re.M) if item.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale

    def um(value):
        return float(value) / scale

    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(um(value) for value in die.groups())

    rows = []
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        rows.append({"x": um(x), "y": um(y), "width": int(count_x) * um(step_x), "site": site})
    design["rows"] = rows

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        fields = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components[fields[1]] = {
            "master": fields[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": um(placed.group(2)) if placed else None,
            "y": um(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = "+ SPECIAL" in item or re.search(r"\+\s+USE\s+(POWER|GROUND)", item) is not None
        pins[name] = {
            "layers": re.findall(r"\+\s+LAYER\s+(\S+)", item),
            "layer": layer.group(1) if layer else None,
            "x": um(placed.group(1)) if placed else None,
            "y": um(placed.group(2)) if placed else None,
            "supply": special,
        }
    design["pins"] = pins

    nets = {}
    net_layers = {}
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        head = item.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        net_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", item))
    design["nets"] = nets
    design["net_layers"] = net_layers

    special_layers = {}
    for item in statements(section(text, "SPECIALNETS")):
        name = item.split()[1]
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", item))
    design["special_layers"] = special_layers

    regions = {}
    for item in statements(section(text, "REGIONS")):
        name = item.split()[1]
        boxes = [tuple(um(value) for value in box) for box in
                 re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
        kind = re.search(r"\+\s+TYPE\s+(\w+)", item)
        regions[name] = {"boxes": boxes, "type": kind.group(1) if kind else None}
    design["regions"] = regions

    groups = {}
    for item in statements(section(text, "GROUPS")):
        fields = item.split("+")[0].split()
        region = re.search(r"\+\s+REGION\s+(\S+)", item)
        groups[fields[1]] = {"members": fields[2:], "region": region.group(1) if region else None}
    design["groups"] = groups

    blockages = []
    for item in statements(section(text, "BLOCKAGES")):
        if item.split()[1] != "PLACEMENT":
            continue
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            blockages.append(tuple(um(value) for value in box))
    design["blockages"] = blockages
    return design


# GEOMETRY
def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-4


class Checker:
    def __init__(self, design, cells, settings, record):
        self.design = design
        self.cells = cells
        self.settings = settings
        self.record = record
        self.misses = []
        self.notes = []

    def miss(self, text):
        self.misses.append(text)

    def box(self, name):
        component = self.design["components"][name]
        cell = self.cells[component["master"]]
        width, height = cell["width"], cell["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # OUTLINE AND UTILIZATION
    def check_outline(self):
        x0, y0, x1, y1 = self.design["die"]
        aspect = (y1 - y0) / (x1 - x0)
        target = self.settings["aspect_ratio"]
        self.notes.append("die %.2f x %.2f um, height/width %.4f" % (x1 - x0, y1 - y0, aspect))
        if abs(aspect - target) > ASPECT_TOLERANCE * target:
            self.miss("outline height/width is %.4f, not %.2f" % (aspect, target))

    def corridor(self):
        region = self.design["regions"].get("pass_corridor")
        if region is None or not region["boxes"]:
            return None
        return region["boxes"][0]

    def check_utilization(self):
        corridor = self.corridor()
        top = corridor[3] if corridor else self.design["die"][1]
        free = sum(row["width"] * self.settings["row_height"] for row in self.design["rows"] if row["y"] >= top - 1e-6)
        if self.record is None:
            self.miss("no floorplan record, so the utilization at the floorplan is unknown")
            return
        if self.record.get("area_source") != "netlist":
            self.miss("the outline was sized from the %s figure, not from the netlist" % self.record.get("area_source"))
        utilization = self.record["sized_area"] / free if free else float("inf")
        self.notes.append("utilization at the floorplan %.4f (%.0f um2 of cells, %.0f um2 of free rows)"
                          % (utilization, self.record["sized_area"], free))
        target = self.settings["target_utilization"]
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            self.miss("utilization at the floorplan is %.4f, target %.2f +- %.3f" % (utilization, target, UTILIZATION_TOLERANCE))

    # MACROS
    def macros(self):
        found = {}
        for key, pattern in self.settings["macro_paths"].items():
            master = self.settings["macro_masters_by_name"][key]
            names = [name for name, component in self.design["components"].items()
                     if component["master"] == master and re.search(pattern, plain(name))]
            if len(names) != 1:
                self.miss("macro %s: %d instances of %s match %s" % (key, len(names), master, pattern))
                continue
            found[key] = names[0]
        return found

    def check_macros(self, macros):
        settings = self.settings
        row_height = settings["row_height"]
        site = settings["site_width"]
        core_x = min(row["x"] for row in self.design["rows"]) if self.design["rows"] else 0.0
        core_y = min(row["y"] for row in self.design["rows"]) if self.design["rows"] else 0.0
        expected = {"LS0": "MX", "LS1": "MX", "LS2": "MX", "LS3": "MX", "LS4": "R0", "LS5": "R0", "LS6": "R0",
                    "GRID": "R0", "LINK1": "R0", "LINK0": "MX", "FIFO1": "R0", "FIFO0": "MX"}
        boxes = {}
        for key, name in macros.items():
            component = self.design["components"][name]
            orient = ORIENT.get(component["orient"], component["orient"])
            if orient != expected[key]:
                self.miss("macro %s (%s) is %s, not %s" % (key, plain(name), orient, expected[key]))
            if component["status"] not in ("FIXED", "FIRM"):
                self.miss("macro %s is %s, not fixed" % (key, component["status"]))
            box = self.box(name)
            boxes[key] = box
            if not on_grid(box[0], settings["manufacturing_grid"]) or not on_grid(box[1], settings["manufacturing_grid"]):
                self.miss("macro %s is off the manufacturing grid" % key)
            if not on_grid(box[0] - core_x, site) or not on_grid(box[1] - core_y, row_height):
                self.miss("macro %s at (%.3f, %.3f) is off the placement grid" % (key, box[0], box[1]))

        if len(boxes) != len(expected):
            return boxes
        south = [boxes[key] for key in ("LS0", "LS1", "LS2", "LS3")]
        north = [boxes[key] for key in ("LS4", "LS5", "LS6")]
        if len({round(box[1], 3) for box in south}) != 1 or len({round(box[1], 3) for box in north}) != 1:
            self.miss("the line store rows are not level")
        middle = (self.design["die"][1] + self.design["die"][3]) / 2
        if max(box[3] for box in south) > middle or min(box[1] for box in north) < middle:
            self.miss("LS0 to LS3 must stand along the south edge and LS4 to LS6 along the north edge")

        keys = list(boxes)
        for index, first in enumerate(keys):
            for second in keys[index + 1:]:
                a, b = boxes[first], boxes[second]
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                if gap < 10.0 - 1e-6:
                    self.miss("macros %s and %s are %.2f um apart, under 10 um" % (first, second, gap))

        # pin channels in front of every pin edge
        channel = settings["pin_channel"]
        for key, box in boxes.items():
            if expected[key] == "MX":
                front = (box[0], box[3], box[2], box[3] + channel)
            else:
                front = (box[0], box[1] - channel, box[2], box[1])
            for other, other_box in boxes.items():
                if other != key and overlap(front, other_box):
                    self.miss("macro %s stands in the pin channel of %s" % (other, key))

        clearance = channel + settings["column_clearance"]
        south_top = max(box[3] for box in south)
        north_bottom = min(box[1] for box in north)
        for key in ("GRID", "LINK0", "LINK1", "FIFO0", "FIFO1"):
            box = boxes[key]
            if box[1] < south_top + clearance - 1e-6 or box[3] > north_bottom - clearance + 1e-6:
                self.miss("east column macro %s is closer than %.0f um to a row's pin edge" % (key, clearance))
        return boxes

    # KEEP-OUTS
    def check_keepouts(self, boxes, macros):
        halo = self.settings["macro_halo"]
        rows = self.design["rows"]
        core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
                max(row["x"] + row["width"] for row in rows),
                max(row["y"] for row in rows) + self.settings["row_height"]) if rows else self.design["die"]
        for key, box in boxes.items():
            halo_box = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                        min(core[2], box[2] + halo), min(core[3], box[3] + halo))
            if not any(covers(blockage, halo_box) for blockage in self.design["blockages"]):
                self.miss("no placement blockage covers macro %s with its %.0f um halo" % (key, halo))
        for row in rows:
            if row["width"] < MIN_ROW_WIDTH - 1e-6:
                self.miss("row at (%.2f, %.2f) is %.2f um long, under %.0f um" % (row["x"], row["y"], row["width"], MIN_ROW_WIDTH))
            row_box = (row["x"], row["y"], row["x"] + row["width"], row["y"] + self.settings["row_height"])
            for key, box in boxes.items():
                if overlap(row_box, (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)):
                    self.miss("a row at (%.2f, %.2f) reaches into the halo of %s" % (row["x"], row["y"], key))
                    break

        corridor = self.corridor()
        if corridor is None:
            self.miss("no pass_corridor region")
            return
        region = self.design["regions"]["pass_corridor"]
        if region["type"] != "FENCE":
            self.miss("the pass_corridor region is %s, not an exclusive fence" % region["type"])
        height = corridor[3] - corridor[1]
        planned = self.settings["corridor_rows"] * self.settings["row_height"]
        if abs(height - planned) > 0.01 or abs(corridor[1] - core[1]) > 0.01:
            self.miss("the corridor is %.2f um tall from %.2f, not %.2f um from the core edge" % (height, corridor[1], planned))
        group = next((group for group in self.design["groups"].values() if group["region"] == "pass_corridor"), None)
        members = set(group["members"]) if group else set()
        stage1 = re.compile(self.settings["pass_stage1_pattern"])
        stage2 = re.compile(self.settings["pass_stage2_pattern"])
        width = corridor[2] - corridor[0]
        staged = 0
        for name in members:
            component = self.design["components"].get(name)
            if component is None:
                continue
            if stage1.search(plain(name)) or stage2.search(plain(name)):
                staged += 1
                box = self.box(name)
                if stage1.search(plain(name)) and box[2] > corridor[0] + width / 3:
                    self.miss("pass-through register %s is not at the west end" % plain(name))
                if stage2.search(plain(name)) and box[0] < corridor[2] - width / 3:
                    self.miss("pass-through register %s is not at the east end" % plain(name))
            elif not re.match(r"sg13g2_(buf|inv|tie|antenna)", component["master"]):
                self.miss("corridor group holds %s (%s), which is neither a stage nor a repeater" % (plain(name), component["master"]))
        if staged == 0:
            self.miss("the corridor holds no pass-through register")
        for name, component in self.design["components"].items():
            if component["x"] is None or self.cells.get(component["master"], {}).get("block"):
                continue
            box = self.box(name)
            if overlap(box, corridor) and name not in members:
                self.miss("%s stands in the corridor outside its group" % plain(name))
            for key, macro in boxes.items():
                if overlap(box, (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)):
                    self.miss("%s stands in the halo of %s" % (plain(name), key))
        self.notes.append("corridor %.2f um tall, %d registers and %d repeaters in its group" % (height, staged, len(members) - staged))

    # PINS
    def check_pins(self, boxes):
        x0, y0, x1, y1 = self.design["die"]
        corridor = self.corridor()
        for name, pin in self.design["pins"].items():
            if pin["supply"]:
                if pin["layers"] and set(pin["layers"]) != {"TopMetal1"}:
                    self.miss("supply pin %s is on %s, not TopMetal1" % (name, ",".join(sorted(set(pin["layers"])))))
                continue
            if pin["x"] is None:
                self.miss("pin %s is not placed" % name)
                continue
            if pin["layer"] not in ("Metal2", "Metal3", "Metal4"):
                self.miss("pin %s is on %s" % (name, pin["layer"]))
            side = {abs(pin["x"] - x0): "west", abs(pin["x"] - x1): "east",
                    abs(pin["y"] - y0): "south", abs(pin["y"] - y1): "north"}[
                min(abs(pin["x"] - x0), abs(pin["x"] - x1), abs(pin["y"] - y0), abs(pin["y"] - y1))]
            wanted = next((edge for prefix, edge in PIN_SIDES if name.startswith(prefix)), None)
            if wanted is None:
                self.miss("pin %s has no edge in the plan" % name)
                continue
            if side != wanted:
                self.miss("pin %s is on the %s edge, not the %s" % (name, side, wanted))
                continue
            if name.startswith(("pass_in_", "pass_out_")) and corridor and boxes.get("LS0"):
                if pin["y"] > boxes["LS0"][1]:
                    self.miss("pin %s at y %.2f is above the corridor" % (name, pin["y"]))
            if name.startswith("rec_") and boxes.get("FIFO0") and boxes.get("FIFO1"):
                if not boxes["FIFO0"][3] <= pin["y"] <= boxes["FIFO1"][1]:
                    self.miss("pin %s at y %.2f is outside the FIFO channel" % (name, pin["y"]))
            if wanted == "north" and boxes.get("LS5") and boxes.get("LS6"):
                if not boxes["LS5"][2] <= pin["x"] <= boxes["LS6"][0]:
                    self.miss("pin %s at x %.2f is outside the north row's gap" % (name, pin["x"]))
            if name.startswith("pix_"):
                middle = (y0 + y1) / 2
                if abs(pin["y"] - middle) > (y1 - y0) / 8:
                    self.miss("pin %s at y %.2f is far from mid-height" % (name, pin["y"]))

    # LAYERS
    def check_layers(self):
        for name, layers in self.design["net_layers"].items():
            above = layers - SIGNAL_LAYERS
            if above:
                self.miss("signal net %s is routed on %s" % (plain(name), ",".join(sorted(above))))
        for name, layers in self.design["special_layers"].items():
            supply = name in ("VDD", "VSS")
            if "TopMetal2" in layers:
                self.miss("net %s uses TopMetal2, which stays with the chip" % name)
            if not supply and layers - SIGNAL_LAYERS:
                self.miss("special net %s is on %s" % (name, ",".join(sorted(layers - SIGNAL_LAYERS))))

    # SCAN
    def check_scan(self):
        settings = self.settings
        nets = self.design["nets"]
        components = self.design["components"]
        driver_of = {}
        net_of = {}
        port_net = {}
        for net, terminals in nets.items():
            for owner, pin in terminals:
                if owner == "PIN":
                    port_net[pin] = net
                    continue
                net_of[(owner, pin)] = net
                master = components.get(owner, {}).get("master")
                if self.cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    driver_of[net] = (owner, pin)

        def source(net, through_gates):
            """Port or flop output behind a net, through buffers, inverters and, when asked, clock gates."""
            for _ in range(64):
                ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN" and port_net.get(pin) == net]
                driver = driver_of.get(net)
                if driver is None:
                    return ("PIN", ports[0]) if ports else None
                owner, pin = driver
                master = components[owner]["master"]
                if re.match(r"sg13g2_(buf|clkbuf|dlygate|inv|clkinv)", master):
                    net = net_of.get((owner, "A"))
                elif through_gates and re.match(r"sg13g2_s?lgcp", master):
                    net = net_of.get((owner, "CLK"))
                else:
                    return driver
                if net is None:
                    return None
            return None

        scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
        plain_flops = [name for name, component in components.items()
                       if re.match(r"sg13g2_df", component["master"])]
        for name in plain_flops[:10]:
            self.miss("flop %s (%s) is not a scan flop" % (plain(name), components[name]["master"]))
        first_stage = re.compile(settings["synchronizer_first_stage"])
        exclude = re.compile(settings["synchronizer_exclude"])
        chains = int(settings["scan_chains"])
        pix_chains = int(settings["scan_pix_chains"])
        limit = int(settings["scan_max_length"])
        seen = set()
        lengths = []
        for chain in range(chains):
            out_net = port_net.get("scan_out[%d]" % chain)
            if out_net is None:
                self.miss("scan_out[%d] is not connected" % chain)
                continue
            wanted_clock = "clk_pix" if chain < pix_chains else "clk_fab"
            flops = []
            node = source(out_net, False)
            while node is not None and node[0] != "PIN" and len(flops) <= limit + 1:
                owner, pin = node
                if owner not in scan_flops or pin != "Q":
                    self.miss("chain %d passes through %s/%s, which is no scan flop output" % (chain, plain(owner), pin))
                    break
                if owner in seen:
                    self.miss("flop %s sits on two chains or twice on one" % plain(owner))
                    break
                seen.add(owner)
                flops.append(owner)
                node = source(net_of.get((owner, "SCD")), False)
            else:
                if node != ("PIN", "scan_in[%d]" % chain):
                    self.miss("chain %d does not start at scan_in[%d]" % (chain, chain))
            lengths.append(len(flops))
            if len(flops) > limit:
                self.miss("chain %d holds more than %d flops" % (chain, limit))
            if flops and first_stage.search(plain(flops[0])) and not exclude.search(plain(flops[0])):
                self.miss("chain %d ends on the synchronizer first stage %s" % (chain, plain(flops[0])))
            for owner in flops:
                clock = source(net_of.get((owner, "CLK")), True)
                if clock != ("PIN", wanted_clock):
                    self.miss("chain %d holds %s, clocked from %s, not %s" % (chain, plain(owner), clock, wanted_clock))
                    break
        self.notes.append("scan chains: %s flops" % lengths)
        loose = scan_flops - seen
        if loose:
            self.miss("%d scan flops are on no chain, such as %s" % (len(loose), plain(sorted(loose)[0])))
        for owner in sorted(scan_flops):
            enable = source(net_of.get((owner, "SCE")), False)
            if enable != ("PIN", "scan_enable"):
                self.miss("scan enable of %s comes from %s" % (plain(owner), enable))
                break

    def run(self):
        self.check_outline()
        self.check_utilization()
        macros = self.macros()
        boxes = self.check_macros(macros)
        self.check_keepouts(boxes, macros)
        self.check_pins(boxes)
        self.check_layers()
        self.check_scan()
        return not self.misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
    parser.add_argument("--floorplan-record", help="floorplan.json of the floorplan stage")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the kit's cells and macros)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lefs(args.lef or DEFAULT_LEFS)
    design = read_def(args.def_file)
    record = json.load(open(args.floorplan_record)) if args.floorplan_record else None
    missing = sorted({component["master"] for component in design["components"].values()} - set(cells))
    if missing:
        print("FAIL: no LEF for %s" % ", ".join(missing))
        return 1
    checker = Checker(design, cells, settings, record)
    passed = checker.run()
    for note in checker.notes:
        print(note)
    for miss in checker.misses[:200]:
        print("MISS: %s" % miss)
    if len(checker.misses) > 200:
        print("... and %d more misses" % (len(checker.misses) - 200))
    print("PASS" if passed else "FAIL: %d misses" % len(checker.misses))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
