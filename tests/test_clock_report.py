import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_clock_report.py"

FLOPS = {"clk_pix": 120, "clk_fab": 12}
SRAM_PINS = {
    "clk_pix": ["u_ls0.u_macro/A_CLK", "u_ls0.u_macro/A_BIST_CLK"],
    "clk_fab": ["u_fifo0.u_macro/B_CLK"],
}


def good_report():
    lines = [f"database,flops,{sum(FLOPS.values())}", f"database,sram_clock_pins,{sum(map(len, SRAM_PINS.values()))}"]
    for scene, scale in (("func_slow", 1.0), ("func_fast", 0.5)):
        for clock in FLOPS:
            mean = 1.9 * scale
            for basis, shift in (("mid", 0.0), ("early", -0.1), ("late", 0.1)):
                lines.append(f"latency,{scene},{clock},flops,{basis},{FLOPS[clock]},"
                             f"{mean + shift - 0.2:.4f},{mean + shift:.4f},{mean + shift + 0.2:.4f}")
                sram = 1.3 * scale + shift
                lines.append(f"latency,{scene},{clock},sram,{basis},{len(SRAM_PINS[clock])},"
                             f"{sram:.4f},{sram:.4f},{sram:.4f}")
            lines.append(f"skew,{scene},{clock},range,0.4000,reg_late,reg_early")
            lines.append(f"skew,{scene},{clock},local_setup,0.9000,reg_a/CLK,gate_b/CLK")
            lines.append(f"skew,{scene},{clock},local_hold,-0.7000,macro/A_CLK,reg_c/CLK")
            for pin in SRAM_PINS[clock]:
                lines.append(f"sram,{scene},{clock},{pin},{1.3 * scale:.4f},32,{1.85 * scale:.4f}")
            lines.append(f"port,{scene},{clock},40,0.1000,u_pass.stage2[3],{mean + 0.1:.4f},{mean:.4f}")
    return lines


def check(tmp_path, lines):
    report = tmp_path / "clock_report.csv"
    report.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(report)], capture_output=True, text=True)
    return result.returncode, result.stdout


def replaced(lines, prefix, new):
    found = [index for index, line in enumerate(lines) if line.startswith(prefix)]
    assert found, prefix
    changed = list(lines)
    changed[found[0]] = new
    return changed


def test_good_report_passes(tmp_path):
    code, out = check(tmp_path, good_report())
    assert code == 0, out


def test_missing_clock_fails(tmp_path):
    lines = [line for line in good_report() if ",clk_fab," not in line]
    code, out = check(tmp_path, lines)
    assert code == 1 and "no mid latency of clk_fab flops at func_slow" in out


def test_missing_corner_fails(tmp_path):
    lines = [line for line in good_report() if ",func_fast," not in line]
    code, out = check(tmp_path, lines)
    assert code == 1 and "at func_fast" in out


def test_flop_count_against_database_fails(tmp_path):
    lines = replaced(good_report(), "database,flops,", "database,flops,133")
    code, out = check(tmp_path, lines)
    assert code == 1 and "132 flops timed at func_slow, 133 in the database" in out


def test_missing_sram_pin_fails(tmp_path):
    lines = [line for line in good_report() if not line.startswith("sram,func_slow,clk_pix,u_ls0.u_macro/A_BIST_CLK")]
    code, out = check(tmp_path, lines)
    assert code == 1 and "1 SRAM pin rows against a count of 2" in out


def test_sram_count_against_database_fails(tmp_path):
    lines = replaced(good_report(), "database,sram_clock_pins,", "database,sram_clock_pins,4")
    code, out = check(tmp_path, lines)
    assert code == 1 and "3 SRAM clock pins timed at func_slow, 4 in the database" in out


def test_unparsed_line_fails(tmp_path):
    lines = good_report()
    lines.insert(5, "latency,func_slow,clk_pix,flops,mid,120,n/a,1.9,2.1")
    code, out = check(tmp_path, lines)
    assert code == 1 and "line 6: not a clock report record" in out
    code, out = check(tmp_path, good_report() + ["clk_pix mean 1.9"])
    assert code == 1 and "not a clock report record" in out


def test_late_sram_clock_fails(tmp_path):
    lines = replaced(good_report(), "sram,func_fast,clk_fab,", "sram,func_fast,clk_fab,u_fifo0.u_macro/B_CLK,0.9300,32,0.9250")
    code, out = check(tmp_path, lines)
    assert code == 1 and "u_fifo0.u_macro/B_CLK at func_fast: clock at 0.930 ns, later than" in out


def test_sram_without_read_register_fails(tmp_path):
    lines = replaced(good_report(), "sram,func_slow,clk_pix,", "sram,func_slow,clk_pix,u_ls0.u_macro/A_CLK,1.3000,0,0.0000")
    code, out = check(tmp_path, lines)
    assert code == 1 and "no read register" in out


def test_port_skew_over_limit_fails(tmp_path):
    lines = replaced(good_report(), "port,func_slow,clk_fab,", "port,func_slow,clk_fab,73,0.5100,u_fifo.u_read.rec_data[29],2.4100,1.9000")
    code, out = check(tmp_path, lines)
    assert code == 1 and "port skew of clk_fab at func_slow is 0.510 ns, over 0.5 ns" in out


def test_range_skew_must_match_latencies(tmp_path):
    lines = replaced(good_report(), "skew,func_slow,clk_pix,range,", "skew,func_slow,clk_pix,range,0.2500,reg_late,reg_early")
    code, out = check(tmp_path, lines)
    assert code == 1 and "range skew of clk_pix at func_slow" in out


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.csv")], capture_output=True, text=True)
    assert result.returncode == 1 and "no clock report" in result.stdout
