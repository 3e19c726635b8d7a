"""The metal ECO's cut finds a net of the patched synthesis in the routed database by its values
over shared sources. A near-constant net (a wide OR at one-probability 1/2) must not let a
database net stand for a function that reads it: these tests build two small netlists and
compare their simulations as the cut does."""
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import eco_metal  # noqa: E402
from eco_patch import Netlist  # noqa: E402

LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
           / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
WIDTH = 12


def flops(count, prefix):
    return "\n".join(f" sg13g2_dfrbpq_1 {prefix}{i} (.Q({prefix}_q{i}), .CLK(clk), .D(d), .RESET_B(rst));"
                     for i in range(count))


def netlist(tmp_path, name, body):
    path = tmp_path / f"{name}.v"
    path.write_text(f"module top (clk, rst, d, y);\n input clk;\n input rst;\n input d;\n output y;\n{body}\nendmodule\n")
    return Netlist(path)


@pytest.fixture(scope="module")
def functions():
    if not LIBERTY.exists():
        pytest.fail(f"{LIBERTY} is missing")
    return eco_metal.read_functions(LIBERTY)


def wide_or(prefix):
    # slot = OR of WIDTH register outputs, as a tree of OR2 gates
    lines, nets = [], [f"{prefix}_q{i}" for i in range(WIDTH)]
    level = 0
    while len(nets) > 1:
        following = []
        for i in range(0, len(nets) - 1, 2):
            out = f"or_{level}_{i}"
            lines.append(f" sg13g2_or2_1 u_{out} (.X({out}), .A({nets[i]}), .B({nets[i + 1]}));")
            following.append(out)
        if len(nets) % 2:
            following.append(nets[-1])
        nets, level = following, level + 1
    return "\n".join(lines), nets[0]


def simulations(tmp_path, functions):
    tree, slot = wide_or("k")
    base = netlist(tmp_path, "base", flops(WIDTH, "k") + "\n" + flops(1, "v") + "\n" + tree
                   + f"\n sg13g2_and2_1 u_y (.X(y), .A({slot}), .B(v_q0));")
    new = netlist(tmp_path, "new", flops(WIDTH, "k") + "\n" + flops(1, "v") + "\n" + tree
                  + f"\n sg13g2_and2_1 u_y (.X(slot_valid), .A({slot}), .B(v_q0));\n sg13g2_buf_1 u_b (.X(y), .A(slot_valid));")
    sources = {}
    return eco_metal.Simulation(base, functions, sources), eco_metal.Simulation(new, functions, sources)


def test_near_constant_or_is_told_apart(tmp_path, functions):
    base, new = simulations(tmp_path, functions)
    register = base.value("v_q0")
    gated = new.value("slot_valid")
    uniform = slice(0, eco_metal.BLOCK)
    # At a one-probability of 1/2 the OR of twelve sources is 1 in almost every bit ...
    assert bin(int.from_bytes(base.value("or_3_0")[uniform].tobytes(), "little")).count("0") < 2
    # ... but over all five blocks the gated net and the register differ.
    assert eco_metal.signature(gated) != eco_metal.signature(register)


def test_support_tells_gated_net_from_register(tmp_path, functions):
    base, new = simulations(tmp_path, functions)
    assert base.support("v_q0") == frozenset(["register v0"])
    assert new.support("slot_valid") == frozenset([f"register k{i}" for i in range(WIDTH)] + ["register v0"])
    assert base.support("y") == new.support("slot_valid")
    assert eco_metal.signature(base.value("y")) == eco_metal.signature(new.value("slot_valid"))
