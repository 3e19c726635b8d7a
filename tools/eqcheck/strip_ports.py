"""Turn output ports of the top module of a flat netlist into plain wires.

Usage: strip_ports.py NETLIST OUT PORT...
"""
import re
import sys


def strip(text, ports):
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration of {port}")

        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        if not match:
            raise SystemExit("strip_ports: no module header")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            raise SystemExit(f"strip_ports: {port} is not in the port list")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
