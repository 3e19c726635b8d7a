import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "check_route.py"

SUMMARY = "signal wire length 100 um\nrouter violations: {router}\nantenna violations: {antenna}\n"
TIMING = (
    "func_slow  clk_pix setup WNS   {setup} ns  TNS     0.000 ns       0 failing\n"
    "func_fast  clk_pix hold  WNS   0.103 ns  TNS     0.000 ns       0 failing\n"
)


def check(tmp_path, router=0, antenna=0, setup="0.172", pending=""):
    summary = tmp_path / "final_summary.txt"
    timing = tmp_path / "timing_summary.txt"
    listed = tmp_path / "pending"
    summary.write_text(SUMMARY.format(router=router, antenna=antenna))
    timing.write_text(TIMING.format(setup=setup))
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


def test_negative_slack_fails_unless_listed(tmp_path):
    code, out = check(tmp_path, setup="-0.050")
    assert code == 1 and "setup WNS -0.050" in out
    code, out = check(tmp_path, setup="-0.050", pending="zel:slack:setup/func/slow_1p08V_125C  50 ps short\n")
    assert code == 0, out


def test_unread_line_fails(tmp_path):
    (tmp_path / "x").write_text("")
    code, out = check(tmp_path, setup="n/a")
    assert code == 1 and "unread timing line" in out
