#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST TOP OUTPUT PORT...")
    netlist, top, output, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(netlist).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: module {top} not found in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)

    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    declared = set()

    def to_wire(match):
        declared.add(match.group(2))
        return match.group(1).replace("output", "wire", 1) + match.group(2) + ";"

    pattern = r"(\boutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)(" + "|".join(map(re.escape, ports)) + r")\s*;"
    body = re.sub(pattern, to_wire, body)
    if declared != ports:
        sys.exit(f"remove_ports.py: no output declaration for {' '.join(sorted(ports - declared))}")
    body = body.replace("wire wire", "wire")

    with open(output, "w") as result:
        result.write(text[:header.start()] + f"module {top}({kept});" + body + text[end:])


if __name__ == "__main__":
    main()
