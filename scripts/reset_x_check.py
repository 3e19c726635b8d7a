#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "dft" / "tb_reset_x.sv"
SIM = ROOT / "tools" / "sim"

# OUTPUTS
# A control output must be known once reset has acted, and the bench checks each one from the
# point given here. A data output is qualified by the valid named beside it and is not checked.
CONTROL_OUTPUTS = {
    "rec_valid": "known from the assertion of both resets on",
    "pass_out_valid": "known from the second clk_pix edge on, since pass_in_valid is defined from the start",
    "bist_rdata": "zero from the release on, also under random BIST requests with a reset pin high",
}
DATA_OUTPUTS = {
    "rec_data": "rec_valid",
    "pass_out_data": "pass_out_valid",
    "pass_out_byte_enable": "pass_out_valid",
    "scan_out": "scan_enable (chain data, defined only in shift mode)",
}


def rtl_files(rtl_dir, design):
    """The design file's RTL list, taken from rtl_dir when one is given."""
    files = json.loads((ROOT / design).read_text())["files"]
    if rtl_dir is None:
        return [ROOT / name for name in files]
    return [Path(rtl_dir) / Path(name).name for name in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file")
    source.add_argument("--netlist", help="simulate this netlist")
    parser.add_argument("--rtl-dir", help="folder with a copy of the RTL files")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=110)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = rtl_files(args.rtl_dir, args.design) if args.rtl else [Path(args.netlist)]
    missing = [str(name) for name in sources if not name.is_file()]
    if missing:
        print("XCHECK FAIL: missing " + ", ".join(missing))
        return 1

    for name, rule in CONTROL_OUTPUTS.items():
        print(f"control output {name}: {rule}")
    for name, valid in DATA_OUTPUTS.items():
        print(f"data output {name}: qualified by {valid}")

    command = [str(SIM)] + [str(name.resolve()) for name in sources] + [str(BENCH), "--top", "tb_reset_x",
                                                                        f"+seed={args.seed}"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"XCHECK FAIL: the simulation ran past {args.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (work / "reset_x.log").write_text(log)
    lines = [line for line in log.splitlines()
             if re.search(r"low for|is |unknown|XCHECK", line)]
    print("\n".join(lines[:60]))
    if result.returncode != 0 or "XCHECK PASS" not in log:
        if "XCHECK FAIL" not in log:
            print(f"XCHECK FAIL: the simulator exited {result.returncode}; see {work / 'reset_x.log'}")
            print("\n".join(log.splitlines()[-15:]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
