"""Write the design file of a patched copy of the RTL.

The copy's design file is the project's, with the release's patch applied (it adds the bench's
runs for the release), and with each RTL file named inside the copy, so that the sign-off
configuration of the release reads the patched RTL and the committed bench and cases.
"""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", type=Path, help="design file of the patched copy, paths as committed")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    design = json.loads(args.patched.read_text())
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise SystemExit(f"{name}: not an RTL file of the copy")
        if not Path(args.copy, name).is_file():
            raise SystemExit(f"{args.copy}/{name}: missing in the copy")
        files.append(f"{args.copy}/{name}")
    design["files"] = files
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
