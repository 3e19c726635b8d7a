"""scripts/compare_models.py on small Liberty files: equal models pass with zero differences, a
changed value is reported, and a missing arc or an unread file fails."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_models.py"

LIB = """library(zel_func_slow) {
  cell(zel) {
    pin("rec_valid") {
      direction : output;
      capacitance : 0.0161;
      timing() {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        cell_rise(template_14) {
 values("3.69314,4.41293",\\
 "3.74234,4.46213");
        }
      }
    }
    pin("rec_ready") {
      direction : input;
      capacitance : 0.0032;
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.512,0.611");
        }
      }
    }
  }
}
"""


def run(tmp_path, new_text):
    old, new = tmp_path / "old", tmp_path / "new"
    old.mkdir()
    new.mkdir()
    (old / "zel_func_slow.lib").write_text(LIB)
    (new / "zel_func_slow.lib").write_text(new_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(old), str(new)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_equal_models_pass(tmp_path):
    code, out = run(tmp_path, LIB)
    assert code == 0 and "2 arcs on 2 pins; largest arc difference 0.00000 ns" in out, out


def test_changed_value_is_reported(tmp_path):
    code, out = run(tmp_path, LIB.replace("4.46213", "4.47213"))
    assert code == 0 and "largest arc difference 0.01000 ns (rec_valid from clk_fab rising_edge cell_rise)" in out, out


def test_missing_arc_fails(tmp_path):
    start = LIB.index("      timing() {\n        related_pin : \"clk_fab\";\n        timing_type : setup_rising;")
    end = LIB.index("      }\n    }\n  }\n}")
    code, out = run(tmp_path, LIB[:start] + LIB[end + len("      }\n"):])
    assert code == 1 and "FAIL zel_func_slow.lib: only in" in out, out


def test_model_without_arcs_fails(tmp_path):
    code, out = run(tmp_path, "library(x) {\n}\n")
    assert code == 1 and "FAIL" in out, out


def test_table_with_other_breakpoints_is_listed(tmp_path):
    code, out = run(tmp_path, LIB.replace('values("0.512,0.611");', 'values("0.512,0.611,0.700");'))
    assert code == 0 and "1 tables with other breakpoints (rec_ready)" in out, out
