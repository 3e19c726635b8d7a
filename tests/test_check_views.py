import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_views.py"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
LIBRARIES = {"slow": KIT / "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": KIT / "sg13g2_stdcell_fast_1p32V_m40C.lib"}
RC_SCALE = {"slow": 1.12, "fast": 0.88}
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", "python3")
WIDTH, HEIGHT = 100.0, 150.0

# A small block with one register behind every port group of the real one: name, direction, edge.
PORTS = [
    ("clk_pix", "input", "north"), ("clk_fab", "input", "north"), ("rst_pix_n", "input", "north"),
    ("scan_enable", "input", "north"), ("test_mode", "input", "north"),
    ("scan_in[0]", "input", "north"), ("scan_in[1]", "input", "north"),
    ("scan_out[0]", "output", "north"), ("scan_out[1]", "output", "north"),
    ("bist_enable", "input", "north"), ("bist_rdata", "output", "north"),
    ("pix_valid", "input", "west"), ("pass_in_valid", "input", "west"),
    ("pass_out_valid", "output", "east"), ("rec_ready", "input", "east"), ("rec_valid", "output", "east"),
]
REGISTERS = [
    ("ff_pix", "clk_pix_leaf", "pix_valid", "pix_q"),
    ("ff_pass1", "clk_pix_leaf", "pass_in_valid", "pass_q"),
    ("ff_pass2", "clk_pix_leaf", "pass_q", "pass_out_q"),
    ("ff_rec", "clk_fab_leaf", "rec_ready", "rec_q"),
    ("ff_bist", "clk_pix_leaf", "bist_enable", "bist_q"),
    ("ff_scan0", "clk_pix_leaf", "scan_in[0]", "scan_q0"),
    ("ff_scan1", "clk_fab_leaf", "scan_in[1]", "scan_q1"),
]
# Clock buffers, then the output port buffers: name, input, output
CLOCK_BUFFERS = [("cb_pix", "clk_pix", "clk_pix_leaf"), ("cb_fab", "clk_fab", "clk_fab_leaf")]
PORT_BUFFERS = [("ob_pass", "pass_out_q", "pass_out_valid"), ("ob_rec", "rec_q", "rec_valid"),
                ("ob_bist", "bist_q", "bist_rdata"), ("ob_scan0", "scan_q0", "scan_out[0]"),
                ("ob_scan1", "scan_q1", "scan_out[1]")]

PROJECT_SDC = """\
set pix_period 8.0
set fab_period 12.0
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 0.240 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.360 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {{clk_pix clk_fab}}]
if {{[info exists ::clock_tree_built] && $::clock_tree_built}} {{
  set_propagated_clock [all_clocks]
}}
set_case_analysis {scan} [get_ports scan_enable]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {{clk_pix clk_fab}}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {{pix_valid pass_in_valid rec_ready bist_enable scan_in* rst_pix_n}}]
set_load 0.020 [all_outputs]
source /opt/signoff/sdc.tcl
set pix_clock [at_mean_arrival clk_pix]
set fab_clock [at_mean_arrival clk_fab]
set pix_inputs [get_ports {{pix_valid pass_in_valid bist_enable scan_in[0]}}]
set_input_delay {{*}}$pix_clock -max [expr {{0.40 * $pix_period}}] $pix_inputs
set_input_delay {{*}}$pix_clock -min 0 $pix_inputs
set fab_inputs [get_ports {{rec_ready scan_in[1]}}]
set_input_delay {{*}}$fab_clock -max [expr {{0.40 * $fab_period}}] $fab_inputs
set_input_delay {{*}}$fab_clock -min 0 $fab_inputs
set pix_outputs [get_ports {{pass_out_valid bist_rdata scan_out[0]}}]
set_output_delay {{*}}$pix_clock -max [expr {{0.40 * $pix_period}}] $pix_outputs
set_output_delay {{*}}$pix_clock -min 0 $pix_outputs
set fab_outputs [get_ports {{rec_valid scan_out[1]}}]
set_output_delay {{*}}$fab_clock -max [expr {{0.40 * $fab_period}}] $fab_outputs
set_output_delay {{*}}$fab_clock -min 0 $fab_outputs
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]
"""

MODEL_SESSION = """\
read_liberty {library}
read_verilog {views}/zel_final.v
link_design zel
read_spef {views}/zel_{corner}.spef
set ::clock_tree_built 1
read_sdc {model_sdc}
write_timing_model -library_name zel_{mode}_{corner} -cell_name zel {views}/zel_{mode}_{corner}.lib
"""


def instances():
    found = [("sg13g2_buf_8", name, {"A": source, "X": leaf}) for name, source, leaf in CLOCK_BUFFERS]
    for name, clock, data, output in REGISTERS:
        found.append(("sg13g2_dfrbpq_1", name, {"CLK": clock, "D": data, "RESET_B": "rst_pix_n", "Q": output}))
    found += [("sg13g2_buf_1", name, {"A": source, "X": port}) for name, source, port in PORT_BUFFERS]
    return found


def netlist(supplies):
    names = list(dict.fromkeys(name.split("[")[0] for name, _, _ in PORTS)) + (["VDD", "VSS"] if supplies else [])
    lines = [f"module zel ({', '.join(names)});"]
    for name, direction, _ in PORTS:
        if "[" not in name:
            lines.append(f" {direction} {name};")
    lines += [" input [1:0] scan_in;", " output [1:0] scan_out;"]
    if supplies:
        lines += [" inout VDD;", " inout VSS;"]
    lines += [f" wire {net};" for net in ("clk_pix_leaf", "clk_fab_leaf", "pix_q", "pass_q")]
    lines += [f" wire {source};" for _, source, _ in PORT_BUFFERS]
    for master, name, pins in instances():
        connections = dict(pins)
        if supplies:
            connections.update({"VDD": "VDD", "VSS": "VSS"})
        lines.append(f" {master} {name} (" + ", ".join(f".{pin}({net})" for pin, net in connections.items()) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(scale):
    nets = {}
    for name, direction, _ in PORTS:
        if direction == "input":
            nets.setdefault(name, {"driver": ("*P", name, "I"), "loads": []})
    for _, name, pins in instances():
        for pin, net in pins.items():
            if pin in ("X", "Q"):
                nets.setdefault(net, {"driver": None, "loads": []})["driver"] = ("*I", f"{name}:{pin}", "O")
            else:
                nets.setdefault(net, {"driver": None, "loads": []})["loads"].append(("*I", f"{name}:{pin}", "I"))
    for name, direction, _ in PORTS:
        if direction == "output":
            nets[name]["loads"].append(("*P", name, "O"))
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "zel"', '*DATE "x"', '*VENDOR "x"', '*PROGRAM "x"', '*VERSION "1"',
             '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS",
             f"*C_UNIT {scale} PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {'I' if direction == 'input' else 'O'}" for name, direction, _ in PORTS]
    for net, ends in nets.items():
        if ends["driver"] is None:
            continue
        nodes = [ends["driver"]] + ends["loads"]
        lines += ["", f"*D_NET {net} {0.002 * len(nodes):.4f}", "*CONN"]
        lines += [" ".join(node) for node in nodes]
        lines.append("*CAP")
        lines += [f"{index + 1} {node[1]} 0.002" for index, node in enumerate(nodes)]
        lines.append("*RES")
        lines += [f"{index + 1} {ends['driver'][1]} {node[1]} 20" for index, node in enumerate(ends["loads"])]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def pin_box(edge, index):
    offset = 10.0 + 6.0 * index
    return {"north": (offset, HEIGHT - 0.72, offset + 0.2, HEIGHT), "west": (0.0, offset, 0.72, offset + 0.2),
            "east": (WIDTH - 0.72, offset, WIDTH, offset + 0.2)}[edge]


def port_antennas():
    """Each port's gate and diffusion area in um2, summed from the kit's cell LEF over the instances on its net."""
    sys.path.insert(0, str(SCRIPT.parent))
    import check_views
    figures = check_views.cell_antennas(check_views.CELL_LEFS[:1])
    areas = {name: [0.0, 0.0] for name, _, _ in PORTS}
    for master, _, pins in instances():
        for pin, net in pins.items():
            if net in areas:
                gate, diff = figures[(master, pin)]
                areas[net][0] += gate
                areas[net][1] += diff
    return areas


def lef(moved=None, obstructions=("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"), antennas=None):
    moved = moved or {}
    antennas = port_antennas() if antennas is None else antennas
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "MACRO zel", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for index, (name, direction, edge) in enumerate(PORTS):
        layer, edge = moved.get(name, ("Metal2" if edge == "north" else "Metal3", edge))
        box = " ".join(f"{value:.2f}" for value in pin_box(edge, index))
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;"]
        if name in antennas:
            gate, diff = antennas[name]
            lines += [f"    ANTENNAPARTIALMETALAREA 0.2500 LAYER {layer} ;", f"    ANTENNADIFFAREA {diff:.4f} ;",
                      "    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} ;"]
        lines += ["    PORT", f"      LAYER {layer} ;", f"        RECT {box} ;", "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 40.0)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;",
                  f"        RECT {x} 5 {x + 3.2} 145 ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in obstructions:
        lines += [f"    LAYER {layer} ;", f"     RECT 0 0 {WIDTH} {HEIGHT} ;"]
    lines += ["  END", "END zel", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def routed_def():
    names = [name for name, _, _ in PORTS] + ["VDD", "VSS"]
    lines = ["VERSION 5.8 ;", "DESIGN zel ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {int(WIDTH * 1000)} {int(HEIGHT * 1000)} ) ;", f"PINS {len(names)} ;"]
    lines += [f"    - {name} + NET {name} ;" for name in names]
    lines.append("END PINS")
    found = instances()
    lines.append(f"COMPONENTS {len(found)} ;")
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for master, name, _ in found]
    lines.append("END COMPONENTS")
    nets = {}
    for _, name, pins in found:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {name} {pin} )")
    port_names = {name for name, _, _ in PORTS}
    lines.append(f"NETS {len(nets)} ;")
    for net, ends in nets.items():
        head = [f"( PIN {net} )"] if net in port_names else []
        # The first line carries two connections and the rest follow, as the routed DEF writes long nets.
        ends = head + ends
        lines.append(f"    - {net} {' '.join(ends[:2])}")
        lines.append(f"      {' '.join(ends[2:])} + USE SIGNAL")
        lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( 3000 * ) ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_gds(path, extra_top=False):
    code = (
        "import sys\nimport klayout.db as db\n"
        "layout = db.Layout()\nlayout.dbu = 0.001\n"
        "top = layout.create_cell('zel')\n"
        f"top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, {WIDTH}, {HEIGHT}))\n"
        + ("other = layout.create_cell('spare')\nother.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 1, 1))\n"
           if extra_top else "")
        + "layout.write(sys.argv[1])\n")
    subprocess.run([KLAYOUT_PYTHON, "-c", code, str(path)], check=True)


def handoff_text(project, corner):
    text = project.replace("source /opt/signoff/sdc.tcl\n", "")
    text = text.replace("if {[info exists ::clock_tree_built] && $::clock_tree_built} {\n  set_propagated_clock [all_clocks]\n}\n",
                        "set_propagated_clock [all_clocks]\n")
    text = text.replace("[at_mean_arrival clk_pix]", "[list -clock clk_pix -reference_pin [get_pins {ff_bist/CLK}]]")
    text = text.replace("[at_mean_arrival clk_fab]", "[list -clock clk_fab -reference_pin [get_pins {ff_rec/CLK}]]")
    return f"# {corner} corner\n" + text


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    """Views, routed DEF and constraints of the small block, with the models written by the timer."""
    base = tmp_path_factory.mktemp("block")
    views, routed, constraints = base / "views", base / "routed", base / "constraints"
    for folder in (views, routed, constraints):
        folder.mkdir()
    (views / "zel_final.v").write_text(netlist(False))
    (views / "zel_final_pg.v").write_text(netlist(True))
    (views / "zel.spef").write_text(spef(1))
    for corner, scale in RC_SCALE.items():
        (views / f"zel_{corner}.spef").write_text(spef(scale))
    (views / "zel.lef").write_text(lef())
    write_gds(views / "zel.gds")
    (routed / "zel.def").write_text(routed_def())
    for mode, scan in (("func", 0), ("shift", 1)):
        project = PROJECT_SDC.format(scan=scan)
        (constraints / f"zel_{mode}.sdc").write_text(project)
        # The timer's own model writer adds an output's set_load to arrivals that already carry it,
        # and has no slew axis on its checks and clock arcs, so the small block's model
        # constraints leave the load out and keep the port drivers.
        model_sdc = base / f"zel_{mode}_model.sdc"
        model_sdc.write_text("".join(line + "\n" for line in project.splitlines() if not line.startswith(
            ("set_timing_derate", "set_clock_uncertainty", "set_load"))))
        for corner in RC_SCALE:
            (views / f"zel_{mode}_{corner}_handoff.sdc").write_text(handoff_text(project, corner))
            script = base / f"model_{mode}_{corner}.tcl"
            script.write_text(MODEL_SESSION.format(library=LIBRARIES[corner], views=views, corner=corner, mode=mode,
                                                   model_sdc=model_sdc))
            subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], check=True, capture_output=True)
    return base


def run_check(block, tmp_path, parts, corners="slow", modes="func", edit=None):
    """Copy the small block, apply edit to its copy, and run the check; returns the exit code and output."""
    copy = tmp_path / "block"
    shutil.copytree(block, copy)
    if edit:
        edit(copy)
    result = subprocess.run([sys.executable, str(SCRIPT), "--views", str(copy / "views"), "--routed", str(copy / "routed"),
                             "--work", str(copy / "work"), "--constraints", str(copy / "constraints"),
                             "--parts", parts, "--modes", modes, "--corners", corners, "--jobs", "2"],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def replace_in(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# LEF AND GDS
def test_lef_and_gds_pass(block, tmp_path):
    code, out = run_check(block, tmp_path, "lef,gds")
    assert code == 0, out
    assert "FAIL" not in out


def test_pin_above_metal5_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "lef", edit=lambda copy: (copy / "views" / "zel.lef").write_text(
        lef(moved={"pix_valid": ("TopMetal1", "west")})))
    assert code == 1 and "pix_valid on TopMetal1" in out, out


def test_pin_off_its_edge_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "lef", edit=lambda copy: (copy / "views" / "zel.lef").write_text(
        lef(moved={"rec_valid": ("Metal3", "west")})))
    assert code == 1 and "rec_valid" in out and "off the east edge" in out, out


def test_open_layer_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "lef", edit=lambda copy: (copy / "views" / "zel.lef").write_text(
        lef(obstructions=("Metal1", "Metal2", "Metal4", "Metal5", "TopMetal1"))))
    assert code == 1 and "layers not closed: ['Metal3']" in out, out


def test_wrong_pin_gate_area_fails(block, tmp_path):
    areas = port_antennas()
    areas["pix_valid"] = [areas["pix_valid"][0] + 0.01, areas["pix_valid"][1]]
    code, out = run_check(block, tmp_path, "lef", edit=lambda copy: (copy / "views" / "zel.lef").write_text(
        lef(antennas=areas)))
    assert code == 1 and "1 pin antenna figures differ" in out and "pix_valid gate" in out, out


def test_pin_without_antenna_figures_fails(block, tmp_path):
    areas = port_antennas()
    del areas["rec_valid"]
    code, out = run_check(block, tmp_path, "lef", edit=lambda copy: (copy / "views" / "zel.lef").write_text(
        lef(antennas=areas)))
    assert code == 1 and "1 pins without gate or diffusion area: ['rec_valid']" in out, out


def test_other_top_cell_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "gds",
                          edit=lambda copy: write_gds(copy / "views" / "zel.gds", extra_top=True))
    assert code == 1 and "FAIL gds: top cells" in out, out


def test_missing_view_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "lef,gds", edit=lambda copy: (copy / "views" / "zel.lef").unlink())
    assert code == 1 and "cannot check" in out and "zel.lef is missing" in out, out


# NETLIST AND SPEF
def test_netlist_and_spef_pass(block, tmp_path):
    code, out = run_check(block, tmp_path, "netlist")
    assert code == 0, out


def test_supply_netlist_with_other_connection_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "netlist", edit=lambda copy: replace_in(
        copy / "views" / "zel_final_pg.v", ".D(pass_q)", ".D(pix_q)"))
    assert code == 1 and "1 instances differ: ['ff_pass2']" in out, out


def test_spef_without_a_net_fails(block, tmp_path):
    def drop_net(copy):
        path = copy / "views" / "zel_slow.spef"
        text = path.read_text()
        start = text.index("*D_NET pass_q ")
        path.write_text(text[:start] + text[text.index("*END", start) + len("*END\n"):])
    code, out = run_check(block, tmp_path, "netlist", edit=drop_net)
    assert code == 1 and "FAIL netlist: SPEF on the netlist at slow" in out, out


def test_open_output_is_counted_apart(block, tmp_path):
    def add_open_cell(copy):
        replace_in(copy / "views" / "zel_final.v", "endmodule", " sg13g2_inv_1 spare_inv ();\nendmodule")
        replace_in(copy / "views" / "zel_final_pg.v", "endmodule",
                   " sg13g2_inv_1 spare_inv (.VDD(VDD), .VSS(VSS));\nendmodule")
    code, out = run_check(block, tmp_path, "netlist", edit=add_open_cell)
    assert code == 0 and "0 drivers not fully annotated, 1 open outputs" in out, out


def test_driver_without_load_is_counted_apart(block, tmp_path):
    # A tie cell whose every load a metal-only ECO took away drives a net that joins nothing else.
    def add_lone_tie(copy):
        replace_in(copy / "views" / "zel_final.v", "endmodule", " sg13g2_tiehi spare_tiehi (.L_HI(spare_high));\nendmodule")
        replace_in(copy / "views" / "zel_final_pg.v", "endmodule",
                   " sg13g2_tiehi spare_tiehi (.L_HI(spare_high), .VDD(VDD), .VSS(VSS));\nendmodule")
    code, out = run_check(block, tmp_path, "netlist", edit=add_lone_tie)
    assert code == 0 and "0 drivers not fully annotated, 1 open outputs" in out, out


# LIBERTY
def test_models_pass(block, tmp_path):
    code, out = run_check(block, tmp_path, "liberty", corners="slow,fast")
    assert code == 0, out
    assert "func slow record_in setup clk_fab" in out and "func fast scan_out hold clk_pix" in out


def test_model_without_clock_pin_fails(block, tmp_path):
    def drop_clock(copy):
        path = copy / "views" / "zel_func_slow.lib"
        text = path.read_text()
        start = text.index('pin("clk_fab")')
        end = text.index("clock : true;", start) + len("clock : true;")
        path.write_text(text[:start] + text[start:end].replace("clock : true;", "") + text[end:])
    code, out = run_check(block, tmp_path, "liberty", edit=drop_clock)
    assert code == 1 and "not clock pins: ['clk_fab']" in out, out


def test_model_of_the_other_corner_fails(block, tmp_path):
    def swap(copy):
        views = copy / "views"
        text = (views / "zel_func_fast.lib").read_text().replace("zel_func_fast", "zel_func_slow")
        (views / "zel_func_slow.lib").write_text(text)
    code, out = run_check(block, tmp_path, "liberty", edit=swap)
    assert code == 1 and "FAIL liberty: func slow pass_out setup clk_pix" in out, out


# CONSTRAINTS
def test_constraints_pass(block, tmp_path):
    code, out = run_check(block, tmp_path, "constraints", modes="func,shift")
    assert code == 0, out
    assert "shift slow scan_in setup clk_fab: hand-off" in out


def test_misspelt_pin_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "constraints", edit=lambda copy: replace_in(
        copy / "views" / "zel_func_slow_handoff.sdc", "{ff_bist/CLK}", "{ff_bsit/CLK}"))
    assert code == 1 and "FAIL constraints: handoff func at slow" in out and "'ff_bsit/CLK' not found" in out, out


def test_budget_procedures_left_in_fails(block, tmp_path):
    code, out = run_check(block, tmp_path, "constraints", edit=lambda copy: replace_in(
        copy / "views" / "zel_func_slow_handoff.sdc", "set_load 0.020", "source /opt/signoff/sdc.tcl\nset_load 0.020"))
    assert code == 1 and "still uses the budget procedures" in out, out
