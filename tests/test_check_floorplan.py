"""The floorplan and scan check on small DEF files that hold the plan, and on ones that break it."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "flow" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"

ROW = 3.78
SITE = 0.48
HALO = 10.0
CORE = (7.68, 7.56, 1853.76, 2785.86)
DIE = (0.0, 0.0, 1861.44, 2793.42)
CORRIDOR_TOP = CORE[1] + 17 * ROW

SIZES = {
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": (416.64, 336.46),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (685.49, 219.77),
}

# Key, instance, master, x, y, DEF orientation
MACROS = [
    ("LS0", "u_front.u_ls0.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 7.68, 83.16, "FS"),
    ("LS1", "u_front.u_ls1.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 444.48, 83.16, "FS"),
    ("LS2", "u_front.u_ls2.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 1000.32, 83.16, "FS"),
    ("LS3", "u_front.u_ls3.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 1437.12, 83.16, "FS"),
    ("LS4", "u_front.u_ls4.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 7.68, 2445.66, "N"),
    ("LS5", "u_front.u_ls5.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 444.48, 2445.66, "N"),
    ("LS6", "u_front.u_ls6.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 1437.12, 2445.66, "N"),
    ("GRID", "u_correct.u_grid_sram.u_macro", "RM_IHPSG13_1P_1024x32_c2_bm_bist", 1437.12, 1988.28, "N"),
    ("LINK1", "u_contour.u_link1.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", 1437.12, 1530.90, "N"),
    ("LINK0", "u_contour.u_link0.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", 1437.12, 1349.46, "FS"),
    ("FIFO1", "u_fifo.u_fifo1.u_macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", 1167.84, 824.04, "N"),
    ("FIFO0", "u_fifo.u_fifo0.u_macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", 1167.84, 540.54, "FS"),
]


def dbu(value):
    return int(round(value * 1000))


def halo_boxes():
    boxes = []
    for _, _, master, x, y, _ in MACROS:
        width, height = SIZES[master]
        boxes.append((max(CORE[0], x - HALO), max(CORE[1], y - HALO),
                      min(CORE[2], x + width + HALO), min(CORE[3], y + height + HALO)))
    return boxes


def rows():
    """Core rows with the macro halos cut out and pieces under 14 um dropped."""
    pieces = []
    count = round((CORE[3] - CORE[1]) / ROW)
    for index in range(count):
        bottom = CORE[1] + index * ROW
        spans = [(CORE[0], CORE[2])]
        for box in halo_boxes():
            if bottom < box[3] - 0.01 and bottom + ROW > box[1] + 0.01:
                cut = []
                for start, end in spans:
                    if box[0] > start:
                        cut.append((start, min(end, box[0])))
                    if box[2] < end:
                        cut.append((max(start, box[2]), end))
                spans = [(start, end) for start, end in cut if end > start]
        for start, end in spans:
            first = CORE[0] + -(-(start - CORE[0] - 1e-6) // SITE) * SITE
            sites = int((end - first + 1e-6) // SITE)
            if sites * SITE >= 14.0:
                pieces.append((index, first, bottom, sites))
    return pieces


def free_area():
    return sum(sites * SITE * ROW for _, _, bottom, sites in rows() if bottom >= CORRIDOR_TOP - 1e-6)


def build(path, moved_pin=None, fab_flop_clock="clk_fab", ls6_orient="N", net_layer="Metal2"):
    """Write a DEF that holds the plan, with one optional fault."""
    components = []
    for _, name, master, x, y, orient in MACROS:
        components.append((name, master, "FIXED", x, y, orient))

    # Chain 0 runs through both pass-through stages; chain 15 is the clk_fab flop behind a clock gate.
    flops = {}
    for chain in range(16):
        flops[chain] = ["u_work.data_%d_reg" % chain]
        components.append((flops[chain][0], "sg13g2_sdfrbpq_1", "PLACED", 200.0 + 40 * chain, 1400.0 + ROW * (chain % 2), "N"))
    flops[0] = ["u_pass.stage1[0]$_DFF_P_", "u_pass.stage2[0]$_DFF_P_"] + flops[0]
    components.append(("u_pass.stage1[0]$_DFF_P_", "sg13g2_sdfrbpq_1", "FIXED", 12.48, CORE[1], "N"))
    components.append(("u_pass.stage2[0]$_DFF_P_", "sg13g2_sdfrbpq_1", "FIXED", 1820.16, CORE[1], "N"))
    components.append(("u_pass.repeater", "sg13g2_buf_4", "PLACED", 900.0, CORE[1] + ROW, "FS"))
    components.append(("u_fifo.u_gate", "sg13g2_slgcp_1", "PLACED", 900.0, 1200.0, "N"))
    components.append(("u_work.scan_enable_buffer", "sg13g2_buf_8", "PLACED", 1000.0, 1200.0, "N"))

    pins = [
        ("pix_valid", "INPUT", "west", 1396.71),
        ("pass_in_valid", "INPUT", "west", 40.0),
        ("pass_out_valid", "OUTPUT", "east", 40.0),
        ("rec_valid", "OUTPUT", "east", 790.0),
        ("clk_pix", "INPUT", "north", 900.0),
        ("clk_fab", "INPUT", "north", 910.0),
        ("scan_enable", "INPUT", "north", 920.0),
    ]
    for chain in range(16):
        pins.append(("scan_in[%d]" % chain, "INPUT", "north", 1000.0 + 4 * chain))
        pins.append(("scan_out[%d]" % chain, "OUTPUT", "north", 1100.0 + 4 * chain))
    if moved_pin:
        pins = [(name, direction, "east" if name == moved_pin else side, where) for name, direction, side, where in pins]

    nets = [
        ("clk_pix", [("PIN", "clk_pix")] + [(name, "CLK") for chain in range(15) for name in flops[chain]]),
        ("clk_fab", [("PIN", "clk_fab"), ("u_fifo.u_gate", "CLK")]),
        ("fab_gated", [("u_fifo.u_gate", "GCLK"), (flops[15][0], "CLK")]),
        ("scan_enable", [("PIN", "scan_enable"), ("u_work.scan_enable_buffer", "A")]),
        ("scan_enable_tree", [("u_work.scan_enable_buffer", "X")]
         + [(name, "SCE") for chain in range(16) for name in flops[chain]]),
        ("pass_in_valid", [("PIN", "pass_in_valid"), ("u_pass.stage1[0]$_DFF_P_", "D")]),
        ("pass_stage1", [("u_pass.stage1[0]$_DFF_P_", "Q"), ("u_pass.repeater", "A"), ("u_pass.stage2[0]$_DFF_P_", "SCD")]),
        ("pass_stage1_far", [("u_pass.repeater", "X"), ("u_pass.stage2[0]$_DFF_P_", "D")]),
        ("pix_valid", [("PIN", "pix_valid"), ("u_work.data_0_reg", "D")]),
        ("rec_valid", [("PIN", "rec_valid")]),
    ]
    if fab_flop_clock == "clk_pix":
        nets[0][1].append((flops[15][0], "CLK"))
        nets[2] = ("fab_gated", [("u_fifo.u_gate", "GCLK")])
    for chain in range(16):
        previous = ("PIN", "scan_in[%d]" % chain)
        for index, name in enumerate(flops[chain]):
            if previous != ("u_pass.stage1[0]$_DFF_P_", "Q"):
                nets.append(("scan_%d_%d" % (chain, index), [previous, (name, "SCD")]))
            previous = (name, "Q")
        nets.append(("scan_%d_out" % chain, [previous, ("PIN", "scan_out[%d]" % chain)]))

    # Stage 2 drives the pass-through output and the next scan flop
    for index, (name, terms) in enumerate(nets):
        if ("u_pass.stage2[0]$_DFF_P_", "Q") in terms:
            nets[index] = (name, terms + [("PIN", "pass_out_valid")])

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN zel ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in DIE)]
    for index, (row, x, y, sites) in enumerate(rows()):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append("ROW ROW_%d CoreSite %d %d %s DO %d BY 1 STEP %d 0 ;" % (index, dbu(x), dbu(y), orient, sites, dbu(SITE)))

    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, status, x, y, orient in components:
        if name == "u_front.u_ls6.u_macro":
            orient = ls6_orient
        lines.append("- %s %s + %s ( %d %d ) %s ;" % (name.replace("[", "\\[").replace("]", "\\]"), master, status, dbu(x), dbu(y), orient))
    lines.append("END COMPONENTS")

    lines.append("PINS %d ;" % (len(pins) + 2))
    for name, direction, side, where in pins:
        x, y, orient = {"west": (0.0, where, "E"), "east": (DIE[2], where, "W"),
                        "north": (where, DIE[3], "S"), "south": (where, 0.0, "N")}[side]
        layer = "Metal2" if side in ("north", "south") else "Metal3"
        lines.append("- %s + NET %s + DIRECTION %s + USE SIGNAL + PORT + LAYER %s ( -100 -100 ) ( 100 100 ) + PLACED ( %d %d ) %s ;"
                     % (name, name, direction, layer, dbu(x), dbu(y), orient))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append("- %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s + PORT + LAYER TopMetal1 ( -1600 -1000 ) ( 1600 1000 ) + FIXED ( 100000 100000 ) N ;"
                     % (supply, supply, use))
    lines.append("END PINS")

    lines.append("BLOCKAGES %d ;" % len(MACROS))
    for box in halo_boxes():
        lines.append("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in box))
    lines.append("END BLOCKAGES")

    lines.append("REGIONS 1 ;")
    lines.append("- pass_corridor ( %d %d ) ( %d %d ) + TYPE FENCE ;" % (dbu(CORE[0]), dbu(CORE[1]), dbu(CORE[2]), dbu(CORRIDOR_TOP)))
    lines.append("END REGIONS")

    lines.append("SPECIALNETS 2 ;")
    lines.append("- VDD ( * VDD ) + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 100000 7560 ) ( 100000 2785860 ) + USE POWER ;")
    lines.append("- VSS ( * VSS ) + ROUTED TopMetal1 3200 + SHAPE STRIPE ( 137800 7560 ) ( 137800 2785860 ) + USE GROUND ;")
    lines.append("END SPECIALNETS")

    lines.append("NETS %d ;" % len(nets))
    for name, terms in nets:
        text = " ".join("( %s %s )" % (owner.replace("[", "\\[").replace("]", "\\]") if owner != "PIN" else owner, pin)
                        for owner, pin in terms)
        route = "\n  + ROUTED %s ( 100000 1400000 ) ( 110000 * )" % net_layer if name == "pix_valid" else ""
        lines.append("- %s %s + USE SIGNAL%s ;" % (name, text, route))
    lines.append("END NETS")

    lines.append("GROUPS 1 ;")
    lines.append("- pass_corridor u_pass.stage1\\[0\\]$_DFF_P_ u_pass.stage2\\[0\\]$_DFF_P_ u_pass.repeater + REGION pass_corridor ;")
    lines.append("END GROUPS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def record(path, utilization=0.63, source="netlist"):
    Path(path).write_text(json.dumps({"area_source": source, "sized_area": utilization * free_area()}))


def run_check(def_path, record_path):
    result = subprocess.run([sys.executable, str(CHECK), str(def_path), "--settings", str(SETTINGS),
                             "--floorplan-record", str(record_path)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def record_file(tmp_path):
    path = tmp_path / "floorplan.json"
    record(path)
    return path


def test_plan_passes(tmp_path, record_file):
    build(tmp_path / "good.def")
    code, output = run_check(tmp_path / "good.def", record_file)
    assert code == 0, output
    assert "PASS" in output
    assert "scan chains: [3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1] flops" in output


@pytest.mark.parametrize("fault, message", [
    ({"moved_pin": "pix_valid"}, "pin pix_valid is on the east edge, not the west"),
    ({"moved_pin": "scan_in[3]"}, "pin scan_in[3] is on the east edge, not the north"),
    ({"fab_flop_clock": "clk_pix"}, "chain 15 holds u_work.data_15_reg, clocked from ('PIN', 'clk_pix'), not clk_fab"),
    ({"ls6_orient": "FS"}, "macro LS6 (u_front.u_ls6.u_macro) is MX, not R0"),
    ({"net_layer": "TopMetal1"}, "signal net pix_valid is routed on TopMetal1"),
])
def test_fault_fails(tmp_path, record_file, fault, message):
    build(tmp_path / "bad.def", **fault)
    code, output = run_check(tmp_path / "bad.def", record_file)
    assert code == 1, output
    assert message in output, output


def test_utilization_off_target_fails(tmp_path):
    build(tmp_path / "good.def")
    record(tmp_path / "floorplan.json", utilization=0.70)
    code, output = run_check(tmp_path / "good.def", tmp_path / "floorplan.json")
    assert code == 1
    assert "utilization at the floorplan is 0.7000" in output


def test_outline_from_plan_figure_fails(tmp_path):
    build(tmp_path / "good.def")
    record(tmp_path / "floorplan.json", source="plan")
    code, output = run_check(tmp_path / "good.def", tmp_path / "floorplan.json")
    assert code == 1
    assert "sized from the plan figure" in output


def test_missing_record_fails(tmp_path):
    build(tmp_path / "good.def")
    code, output = run_check(tmp_path / "good.def", tmp_path / "absent.json")
    assert code != 0
