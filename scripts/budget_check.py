#!/usr/bin/env python3
"""Hold the partition's port budgets against what the top delivers at each copy's pins."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

UNBUDGETED = {"scan_en"}

# The partition's assumed clock latency must lie this close to the trunk's late arrival at each copy's
# pin, at either corner, so that the partition's own timing sees the clock where the top puts it.
LATENCY_TOLERANCE_NS = 0.1


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"budget_check: {path} is missing")
    header = {}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                header.update(zip(words[::2], words[1::2]))
                continue
            if not line:
                continue
            rows.append((number, line.split("\t")))
    if not rows:
        raise SystemExit(f"budget_check: {path} is empty")
    names = rows[0][1]
    table = []
    for number, fields in rows[1:]:
        if len(fields) != len(names):
            raise SystemExit(f"budget_check: line {number} of {path} not read")
        table.append(dict(zip(names, fields)))
    return header, table


def internal_mean(path):
    """Mean clock arrival at the partition's registers, from its own pin."""
    values = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                values.append((float(fields[3]) + float(fields[4])) / 2)
    if not values:
        raise SystemExit(f"budget_check: {path} holds no register arrivals")
    return sum(values) / len(values)


def trunk_arrivals(path):
    """Late clock arrival at each copy's clk_core pin, from a table of clock arrivals of the top."""
    if not os.path.exists(path):
        raise SystemExit(f"budget_check: {path} is missing")
    arrivals = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                corner = dict(zip(words[::2], words[1::2])).get("corner", corner)
                continue
            if not line or line.startswith("kind\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise SystemExit(f"budget_check: line {number} of {path} not read")
            if fields[0] == "partition_pin":
                try:
                    arrivals[fields[2]] = float(fields[4])
                except ValueError:
                    raise SystemExit(f"budget_check: line {number} of {path} not read")
    if not arrivals:
        raise SystemExit(f"budget_check: {path} holds no partition pin arrival")
    return corner, arrivals


def budget_for(budgets, direction, port):
    found = None
    for entry in budgets:
        if entry["direction"] == direction and fnmatch.fnmatchcase(port, entry["pattern"]):
            found = float(entry["budget"])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "PINS", "BUDGETS", "PARTITION_ARRIVALS"))
    parser.add_argument("--trunk", nargs=2, action="append", default=[], metavar=("NAME", "ARRIVALS"),
                        help="the top's clock arrivals at a corner, with each copy's clk_core pin")
    parser.add_argument("--detail", required=True, help="every pin's row goes here")
    args = parser.parse_args()
    trunks = {name: path for name, path in args.trunk}

    misses = 0
    latency_faults = []
    problems = []
    with open(args.detail, "w") as detail:
        detail.write("corner\tpartition\tport\tdirection\tdelivered\tbudget\tresult\n")
        for name, pins_path, budgets_path, arrivals_path in args.corner:
            header, pins = read_table(pins_path)
            _, budgets = read_table(budgets_path)
            period = float(header["period"])
            inner = internal_mean(arrivals_path)
            latency = [float(entry["budget"]) for entry in budgets if entry["direction"] == "latency"]
            if not latency:
                problems.append(f"{name}: the partition's SDC sets no source latency")
                continue
            if name not in trunks:
                problems.append(f"{name}: no table of the trunk's arrivals, so the latency is not judged")
                trunk = {}
            else:
                trunk_corner, trunk = trunk_arrivals(trunks[name])
                if trunk_corner != name:
                    problems.append(f"{name}: {trunks[name]} is for corner {trunk_corner}")
            worst = {}
            pin_arrivals = {}
            for pin in pins:
                partition, port, direction = pin["partition"], pin["port"], pin["direction"]
                reference = float(pin["clock"]) + inner
                pin_arrivals[partition] = float(pin["clock"])
                base = re.sub(r"\[\d+\]$", "", port)
                budget = budget_for(budgets, direction, port)
                if budget is None:
                    if base in UNBUDGETED:
                        continue
                    problems.append(f"{name}: {partition}/{port} has no budget in the partition's SDC")
                    continue
                if pin["time"] == "unconstrained":
                    problems.append(f"{name}: {partition}/{port} is not timed at the top")
                    continue
                time = float(pin["time"])
                delivered = time - reference if direction == "input" else period + reference - time
                passed = budget >= delivered
                misses += not passed
                detail.write(f"{name}\t{partition}\t{port}\t{direction}\t{delivered:.3f}\t{budget:.3f}\t{'PASS' if passed else 'FAIL'}\n")
                key = (partition, base, direction)
                if key not in worst or budget - delivered < worst[key][1] - worst[key][0]:
                    worst[key] = (delivered, budget, port)

            assumed = latency[-1]
            print(f"\n{name} corner: clk_core latency assumed {assumed:.3f} ns, "
                  f"partition registers {inner:.3f} ns behind their pin")
            print(f"{'partition':9} {'pin mean':>8} {'pin late':>8} {'assumed':>7} {'distance':>8}  result")
            for partition, arrival in sorted(pin_arrivals.items()):
                if partition not in trunk:
                    if name in trunks:
                        problems.append(f"{name}: {trunks[name]} gives no arrival at {partition}/clk_core")
                    print(f"{partition:9} {arrival:8.3f} {'-':>8} {assumed:7.3f} {'-':>8}  not judged")
                    continue
                distance = assumed - trunk[partition]
                passed = round(abs(distance), 6) <= LATENCY_TOLERANCE_NS
                if not passed:
                    latency_faults.append(f"{name}: {partition} assumes a clk_core latency of {assumed:.3f} ns, "
                                          f"{distance:+.3f} ns from the trunk's {trunk[partition]:.3f} ns at its pin")
                detail.write(f"{name}\t{partition}\tclk_core\tlatency\t{trunk[partition]:.3f}\t{assumed:.3f}\t"
                             f"{'PASS' if passed else 'FAIL'}\n")
                print(f"{partition:9} {arrival:8.3f} {trunk[partition]:8.3f} {assumed:7.3f} {distance:+8.3f}  "
                      f"{'PASS' if passed else 'FAIL'}")
            print(f"\n{'partition':9} {'port':16} {'dir':6} {'delivered':>9} {'budget':>7} {'distance':>8}  worst bit        result")
            for (partition, base, direction), (delivered, budget, port) in sorted(worst.items()):
                result = "PASS" if budget >= delivered else "FAIL"
                print(f"{partition:9} {base:16} {direction:6} {delivered:9.3f} {budget:7.3f} {budget - delivered:+8.3f}  "
                      f"{port:16} {result}")

            # each group's least distance over the copies
            groups = {}
            for (partition, base, direction), (delivered, budget, port) in worst.items():
                distance = budget - delivered
                if (base, direction) not in groups or distance < groups[base, direction][0]:
                    groups[base, direction] = (distance, delivered, budget, f"{partition}/{port}")
            print(f"\n{'port':16} {'dir':6} {'delivered':>9} {'budget':>7} {'distance':>8}  nearest pin")
            for (base, direction), (distance, delivered, budget, pin) in sorted(groups.items()):
                print(f"{base:16} {direction:6} {delivered:9.3f} {budget:7.3f} {distance:+8.3f}  {pin}")

    for problem in latency_faults + problems:
        print(f"budget_check: FAIL {problem}")
    failed = misses + len(latency_faults) + len(problems)
    print(f"budget_check: {'FAIL' if failed else 'PASS'}, {misses} pins over budget, {len(latency_faults)} copies with the "
          f"latency more than {LATENCY_TOLERANCE_NS} ns from the trunk, {len(problems)} not judged")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
