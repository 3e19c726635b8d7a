#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "dft" / "tb_passthrough.sv"
SIM = ROOT / "tools" / "sim"


def main():
    parser = argparse.ArgumentParser(description="Pass-through latency through reset pulses, on a netlist or the RTL.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file")
    source.add_argument("--netlist", help="simulate this netlist")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=110)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.rtl:
        sources = [ROOT / name for name in json.loads((ROOT / args.design).read_text())["files"]]
    else:
        sources = [Path(args.netlist)]
    missing = [str(name) for name in sources if not name.is_file()]
    if missing:
        print("PASSTHROUGH FAIL: missing " + ", ".join(missing))
        return 1

    command = [str(SIM)] + [str(name.resolve()) for name in sources] + [str(BENCH), "--top", "tb_passthrough",
                                                                        f"+seed={args.seed}"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"PASSTHROUGH FAIL: the simulation ran past {args.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (work / "passthrough.log").write_text(log)
    print("\n".join(log.splitlines()[-14:]))
    if result.returncode != 0 or "PASSTHROUGH PASS" not in log:
        if "PASSTHROUGH FAIL" not in log:
            print(f"PASSTHROUGH FAIL: the simulator exited {result.returncode}; see {work / 'passthrough.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
