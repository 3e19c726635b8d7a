import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "dft" / "tests"
PLACE = Path(os.environ.get("ZEL_PLACE_DIR", ROOT / "build" / "zel" / "place"))
RUN_LIMIT_S = 150

sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402


def run(script, *args):
    command = [sys.executable, str(ROOT / "scripts" / script)] + [str(arg) for arg in args]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_LIMIT_S)
    return result.returncode, result.stdout + result.stderr


# PLACED DESIGN
# The placement may be rebuilt while the tests run, so they read a copy.

@pytest.fixture(scope="module")
def placed():
    target = BUILD / "placed"
    target.mkdir(parents=True, exist_ok=True)
    for name in ("zel.v", "zel.def", "scan_chains.txt"):
        source = PLACE / name
        assert source.is_file(), f"{source} is missing: the placed design must be built first (make place)"
        shutil.copy(source, target / name)
    return target


@pytest.fixture(scope="module")
def chains(placed):
    design = scan_shift.Design(*scan_shift.read_def(placed / "zel.def"))
    return scan_shift.trace_chains(design)


# NETLIST EDITS

def instance_span(text, name):
    """Start and end of one instance statement, found by its escaped name."""
    start = text.find("\\" + name + " ")
    assert start >= 0, f"{name} is not in the netlist"
    end = text.index(";", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", text[start:end])
    assert match, f"{name} has no {pin} connection"
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", lambda _: f".{pin}({net})", text[start:end])
    assert count == 1, f"{name} has {count} {pin} connections"
    return text[:start] + statement + text[end:]


def edited_netlist(placed, folder, edit):
    target = BUILD / folder
    target.mkdir(parents=True, exist_ok=True)
    text = (placed / "zel.v").read_text()
    edited = edit(text)
    assert edited != text
    (target / "zel.v").write_text(edited)
    return target / "zel.v"


def edited_rtl(folder, file_name, old, new):
    target = BUILD / folder / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT / "rtl", target)
    path = target / file_name
    text = path.read_text()
    assert text.count(old) == 1, f"{old!r} is not found once in {file_name}"
    path.write_text(text.replace(old, new))
    return target


# SCAN SHIFT

def scan_check(netlist, placed, work):
    return run("scan_shift.py", "--netlist", netlist, "--def", placed / "zel.def",
               "--record", placed / "scan_chains.txt", "--work", BUILD / work)


def test_scan_shift_placed(placed):
    code, log = scan_check(placed / "zel.v", placed, "scan")
    assert code == 0 and "SCAN PASS" in log, log


def test_scan_chains_trace_every_flop(chains):
    lengths = [len(flops) for flops, _ in chains]
    assert len(lengths) == 16
    assert max(lengths) <= scan_shift.MAX_LENGTH
    assert all(length > 0 for length in lengths)


def test_scan_shift_fails_on_swapped_links(placed, chains):
    # Chains 0 and 1 are equally long, so the swap leaves both lengths as they were.
    position = 100
    first = chains[0][0][position][0]
    second = chains[1][0][position][0]

    def swap(text):
        first_net = pin_net(text, first, "SCD")
        second_net = pin_net(text, second, "SCD")
        text = set_pin(text, first, "SCD", second_net)
        return set_pin(text, second, "SCD", first_net)

    netlist = edited_netlist(placed, "scan_swapped", swap)
    code, log = scan_check(netlist, placed, "scan_swapped/run")
    assert code != 0, log
    assert f"chain 0 position {position}, link broken: {first}" in log, log
    assert f"chain 1 position {position}, link broken: {second}" in log, log


def test_scan_shift_fails_on_broken_link(placed, chains):
    position = 200
    flop = chains[2][0][position][0]
    netlist = edited_netlist(placed, "scan_broken", lambda text: set_pin(text, flop, "SCD", "1'b0"))
    code, log = scan_check(netlist, placed, "scan_broken/run")
    assert code != 0, log
    assert f"chain 2 position {position}, link broken: {flop}" in log, log
    assert re.search(r"chain 2: length \d+, \d+ shifts, scan_out mismatches [1-9]", log), log


# FOUR-STATE RESET

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_reset_x_rtl(seed):
    code, log = run("reset_x_check.py", "--rtl", "--work", BUILD / f"x_rtl_{seed}", "--seed", seed)
    assert code == 0 and "XCHECK PASS" in log, log


def test_reset_x_netlist(placed):
    code, log = run("reset_x_check.py", "--netlist", placed / "zel.v", "--work", BUILD / "x_netlist")
    assert code == 0 and "XCHECK PASS" in log, log


def test_reset_x_fails_on_unreset_bist_rdata():
    rtl = edited_rtl("x_bist", "zel_bist.sv", "      bist_rdata <= '0;", "      bist_rdata <= bist_rdata;")
    code, log = run("reset_x_check.py", "--rtl", "--rtl-dir", rtl, "--work", BUILD / "x_bist" / "run")
    assert code != 0, log
    assert re.search(r"bist_rdata is x+", log), log


def test_reset_x_fails_on_unreset_rec_valid():
    rtl = edited_rtl("x_rec_valid", "zel_fifo_read.sv",
                     "    if (!rst_n) begin\n      rec_valid <= 1'b0;\n", "    if (!rst_n) begin\n")
    code, log = run("reset_x_check.py", "--rtl", "--rtl-dir", rtl, "--work", BUILD / "x_rec_valid" / "run")
    assert code != 0, log
    assert "rec_valid is x" in log, log


# PASS-THROUGH LATENCY

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_passthrough_rtl(seed):
    code, log = run("passthrough_netlist.py", "--rtl", "--work", BUILD / f"pass_rtl_{seed}", "--seed", seed)
    assert code == 0 and "PASSTHROUGH PASS" in log, log


def test_passthrough_netlist(placed):
    code, log = run("passthrough_netlist.py", "--netlist", placed / "zel.v", "--work", BUILD / "pass_netlist")
    assert code == 0 and "PASSTHROUGH PASS" in log, log


def test_passthrough_fails_on_one_stage(placed):
    netlist = edited_netlist(placed, "pass_one_stage",
                             lambda text: set_pin(text, "u_pass.stage2[5]$_DFF_P_", "D", "pass_in_data[5]"))
    code, log = run("passthrough_netlist.py", "--netlist", netlist, "--work", BUILD / "pass_one_stage" / "run")
    assert code != 0, log
    assert re.search(r"mismatches [1-9]", log), log


def test_passthrough_fails_on_reset_stage(placed):
    netlist = edited_netlist(placed, "pass_reset",
                             lambda text: set_pin(text, "u_pass.stage2[144]$_DFF_P_", "RESET_B", "rst_pix_n"))
    code, log = run("passthrough_netlist.py", "--netlist", netlist, "--work", BUILD / "pass_reset" / "run")
    assert code != 0, log
    assert re.search(r"rst_pix_n [1-9]\d*, rst_fab_n \d+, both \d+, mismatches [1-9]", log), log


# SCAN TRACE THROUGH A HOLD MUX
# A metal-only ECO delays a spare flop's scan input with spare muxes whose select is tied low.

def hold_mux_design(select_driver, scan_pin):
    masters = {"ff_a": "sg13g2_sdfrbpq_1", "ff_b": "sg13g2_sdfrbpq_1", "mux": "sg13g2_mux2_1",
               "tie": select_driver, "other": "sg13g2_nand2_1"}
    nets = {
        "a_q": [("ff_a", "Q"), ("mux", scan_pin)],
        "sel": [("tie" if select_driver != "sg13g2_nand2_1" else "other", "L_LO" if "tie" in select_driver else "Y"),
                ("mux", "S")],
        "delayed": [("mux", "X"), ("ff_b", "SCD")],
    }
    return scan_shift.Design(masters, nets)


def test_scan_trace_passes_a_mux_held_on_its_input():
    design = hold_mux_design("sg13g2_tielo", "A0")
    assert design.scan_sinks("a_q", 0) == [("ff_b", "SCD", 0)]


def test_scan_trace_stops_at_a_mux_held_on_its_other_input():
    design = hold_mux_design("sg13g2_tielo", "A1")
    assert design.scan_sinks("a_q", 0) == []


def test_scan_trace_stops_at_a_mux_whose_select_is_logic():
    design = hold_mux_design("sg13g2_nand2_1", "A0")
    assert design.scan_sinks("a_q", 0) == []
