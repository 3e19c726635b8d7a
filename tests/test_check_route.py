import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "check_route.py"

SUMMARY = ("signal wire length 100 um\nrouter violations: {router}\nantenna violations: {antenna}\n"
           "internal loads on output pin nets: {loads}\n")
SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
CHECKS = ("clk_pix", "clk_fab", "async", "max_delay", "gating")


def timing_lines(changed=None, dropped=None):
    """Every scene, check and side of the flow's slack summary; changed replaces one line's slack."""
    changed = changed or {}
    lines = []
    for scene in SCENES:
        for check in CHECKS:
            for side in ("setup", "hold"):
                key = (scene, check, side)
                if key == dropped:
                    continue
                empty = (check == "max_delay" and side == "hold") or (
                    check == "async" and side == "hold" and scene.startswith("shift"))
                slack = changed.get(key, "none" if empty else "0.172")
                if slack == "none":
                    lines.append(f"{scene:<10} {check:<9} {side:<5} no paths")
                else:
                    lines.append(f"{scene:<10} {check:<9} {side:<5} WNS {slack:>7} ns  TNS     0.000 ns       0 failing")
    return "\n".join(lines) + "\n"


def check(tmp_path, router=0, antenna=0, setup="0.172", pending="", changed=None, dropped=None, loads="0"):
    summary = tmp_path / "final_summary.txt"
    timing = tmp_path / "timing_summary.txt"
    listed = tmp_path / "pending"
    text = SUMMARY.format(router=router, antenna=antenna, loads=loads)
    if loads is None:
        text = "\n".join(line for line in text.splitlines() if "pin nets" not in line) + "\n"
    summary.write_text(text)
    changed = dict(changed or {})
    changed.setdefault(("func_slow", "clk_pix", "setup"), setup)
    timing.write_text(timing_lines(changed, dropped))
    listed.write_text(pending)
    result = subprocess.run([sys.executable, str(SCRIPT), str(summary), str(timing), "--pending", str(listed)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_route_passes(tmp_path):
    code, out = check(tmp_path)
    assert code == 0, out


def test_router_violation_fails(tmp_path):
    code, out = check(tmp_path, router=3)
    assert code == 1 and "3 router violations" in out


def test_internal_load_on_an_output_pin_net_fails(tmp_path):
    code, out = check(tmp_path, loads="2")
    assert code == 1 and "2 internal loads on output pin nets" in out


def test_missing_pin_load_count_fails(tmp_path):
    code, out = check(tmp_path, loads=None)
    assert code == 1 and "no count of internal loads" in out


def test_negative_slack_fails_unless_listed(tmp_path):
    code, out = check(tmp_path, setup="-0.050")
    assert code == 1 and "setup WNS -0.050" in out
    code, out = check(tmp_path, setup="-0.050", pending="zel:slack:setup/func/slow_1p08V_125C  50 ps short\n")
    assert code == 0, out


def test_unread_line_fails(tmp_path):
    (tmp_path / "x").write_text("")
    code, out = check(tmp_path, setup="n/a")
    assert code == 1 and "unread timing line" in out


def test_negative_gate_enable_fails(tmp_path):
    code, out = check(tmp_path, changed={("func_slow", "gating", "setup"): "-0.012"})
    assert code == 1 and "func_slow gating setup WNS -0.012" in out


def test_negative_recovery_and_bound_fail(tmp_path):
    code, out = check(tmp_path, changed={("func_fast", "async", "hold"): "-0.003",
                                         ("shift_slow", "max_delay", "setup"): "-0.200"})
    assert code == 1 and "func_fast async hold WNS -0.003" in out and "shift_slow max_delay setup WNS -0.200" in out


def test_missing_check_fails(tmp_path):
    code, out = check(tmp_path, dropped=("shift_fast", "gating", "hold"))
    assert code == 1 and "no hold line for gating in shift_fast" in out


def test_check_with_no_paths_fails(tmp_path):
    code, out = check(tmp_path, changed={("func_slow", "max_delay", "setup"): "none"})
    assert code == 1 and "nothing timed" in out
    code, out = check(tmp_path, changed={("func_fast", "async", "hold"): "none"})
    assert code == 1 and "nothing timed" in out
