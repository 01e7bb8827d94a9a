#!/usr/bin/env python3
"""Collect the outline, channel, pin order and gating targets into one table."""

import argparse
import os
import re
import sys


def read_lines(path):
    if not os.path.exists(path):
        raise SystemExit(f"targets: {path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", nargs="+", required=True, help="figures from outline_targets.tcl")
    parser.add_argument("--floorplan-log", nargs="+", required=True, help="logs of the floorplan check")
    parser.add_argument("--trunk-log", required=True, help="log of the trunk report")
    args = parser.parse_args()

    rows = []
    for path in args.outline:
        for number, line in enumerate(read_lines(path), 1):
            fields = line.split("\t")
            if len(fields) != 4 or fields[3] not in ("PASS", "FAIL"):
                raise SystemExit(f"targets: line {number} of {path} not read: {line}")
            rows.append(tuple(fields))

    for path in args.floorplan_log:
        lines = [line for line in read_lines(path) if "south pin order" in line]
        if len(lines) != 1:
            rows.append((f"south pin order in {os.path.basename(path)}", "not found", "neighbour's order", "FAIL"))
            continue
        passed = lines[0].startswith("check_floorplan: ok")
        detail = lines[0].split("south pin order", 1)[1].strip(" :")
        rows.append((f"south pin order, {detail}"[:60], "ok" if passed else "wrong", "neighbour's order",
                     "PASS" if passed else "FAIL"))

    share = [line for line in read_lines(args.trunk_log) if line.startswith("gated share of")]
    match = re.match(r"(gated share of \d+ clk_core flops)\s+([\d.]+)\s+(\d+)\s+%\s+(PASS|FAIL)$", share[0]) if len(share) == 1 else None
    if match:
        rows.append((match.group(1), match.group(2) + " %", ">= " + match.group(3) + " %", match.group(4)))
    else:
        rows.append(("gated share of clk_core flops", "not found", ">= 85 %", "FAIL"))

    print(f"{'target':60} {'value':>12} {'target':>18}  result")
    for figure, value, target, result in rows:
        print(f"{figure:60} {value:>12} {target:>18}  {result}")
    failed = sum(1 for row in rows if row[3] != "PASS")
    print(f"targets: {'FAIL' if failed else 'PASS'}, {failed} of {len(rows)} missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
