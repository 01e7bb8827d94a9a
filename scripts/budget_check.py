#!/usr/bin/env python3
"""Hold the partition's clock latency and port budgets against what the top delivers at each copy's pins."""

import argparse
import fnmatch
import os
import re
import sys

from derive_budgets import GROUPS, UNBUDGETED, latency_of

# The latency moves no port's slack. It must lie this close to the latency that the top delivers, so
# that the partition's own runs report the top's absolute arrivals and the trunk is padded to it.
LATENCY_TOLERANCE_NS = 0.1


class Unread(Exception):
    pass


def read_lines(path):
    if not os.path.exists(path):
        raise Unread(f"{path} is missing")
    with open(path) as handle:
        return list(enumerate(handle.read().splitlines(), 1))


def read_table(path):
    header = {}
    rows = []
    for number, line in read_lines(path):
        if line.startswith("#"):
            words = line[1:].split()
            header.update(zip(words[::2], words[1::2]))
        elif line:
            rows.append((number, line.split("\t")))
    if not rows:
        raise Unread(f"{path} is empty")
    names = rows[0][1]
    table = []
    for number, fields in rows[1:]:
        if len(fields) != len(names):
            raise Unread(f"line {number} of {path} not read")
        table.append(dict(zip(names, fields)))
    return header, table


def arrivals(path):
    """Header and {name: (kind, group, early, late)} of a table of clock arrivals."""
    header, table = read_table(path)
    rows = {}
    for row in table:
        try:
            rows[row["name"]] = (row["kind"], row["group"], float(row["early"]), float(row["late"]))
        except (KeyError, ValueError):
            raise Unread(f"{path} is no table of clock arrivals")
    return header, rows


def internal_mean(path):
    """Mean clock arrival at the partition's registers, from its own pin."""
    _, rows = arrivals(path)
    values = [(early + late) / 2 for kind, _, early, late in rows.values() if kind == "register"]
    if not values:
        raise Unread(f"{path} holds no register arrivals")
    return sum(values) / len(values)


def trunk_arrivals(path):
    """Corner and {partition: (early, late)} at each copy's clk_core pin."""
    header, rows = arrivals(path)
    pins = {group: (early, late) for kind, group, early, late in rows.values() if kind == "partition_pin"}
    if not pins:
        raise Unread(f"{path} holds no partition pin arrival")
    return header.get("corner"), pins


def group_of(port):
    for name, _, patterns, _ in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def budget_for(budgets, direction, port):
    found = None
    for entry in budgets:
        if entry["direction"] == direction and fnmatch.fnmatchcase(port, entry["pattern"]):
            found = float(entry["budget"])
    return found


def judge_corner(name, pins_path, budgets_path, arrivals_path, trunk_path, detail):
    """Rows (group, assumed, delivered, distance, worst, passed) of one corner, pins over budget, problems."""
    header, pins = read_table(pins_path)
    _, budgets = read_table(budgets_path)
    if header.get("corner") != name:
        raise Unread(f"{pins_path} is for corner {header.get('corner')}")
    try:
        period = float(header["period"])
    except (KeyError, ValueError):
        raise Unread(f"{pins_path} gives no period")
    inner = internal_mean(arrivals_path)
    rows = []
    problems = []

    # latency
    latency = [float(entry["budget"]) for entry in budgets if entry["direction"] == "latency"]
    copies = sorted({pin["partition"] for pin in pins})
    if not latency:
        problems.append(f"{name}: the partition's SDC sets no source latency")
    elif trunk_path is None:
        problems.append(f"{name}: no table of the trunk's arrivals, so the latency is not judged")
    else:
        trunk_corner, trunk = trunk_arrivals(trunk_path)
        if trunk_corner != name:
            raise Unread(f"{trunk_path} is for corner {trunk_corner}")
        missing = [partition for partition in copies if partition not in trunk]
        if missing:
            raise Unread(f"{trunk_path} gives no arrival at {missing[0]}/clk_core")
        assumed = latency[-1]
        delivered = latency_of(trunk)
        distance = assumed - delivered
        middles = {partition: sum(trunk[partition]) / 2 for partition in copies}
        worst = max(copies, key=lambda partition: abs(assumed - middles[partition]))
        passed = round(abs(distance), 6) <= LATENCY_TOLERANCE_NS
        rows.append(("latency", assumed, delivered, distance, f"{worst}/clk_core {middles[worst]:.3f}", passed))
        for partition in copies:
            detail.write(f"{name}\t{partition}\tclk_core\tlatency\t{middles[partition]:.3f}\t{assumed:.3f}\t-\n")

    # port groups, each at its pin nearest its budget
    over = 0
    nearest = {}
    seen = {group: set() for group, *_ in GROUPS}
    for pin in pins:
        partition, port, direction = pin["partition"], pin["port"], pin["direction"]
        if re.sub(r"\[\d+\]$", "", port) in UNBUDGETED:
            continue
        group = group_of(port)
        budget = budget_for(budgets, direction, port)
        if group is None or budget is None:
            problems.append(f"{name}: {partition}/{port} has no budget in the partition's SDC")
            continue
        if pin["time"] == "unconstrained":
            problems.append(f"{name}: {partition}/{port} is not timed at the top")
            continue
        try:
            time, clock = float(pin["time"]), float(pin["clock"])
        except ValueError:
            raise Unread(f"{pins_path} has an unread row for {partition}/{port}")
        reference = clock + inner
        delivered = time - reference if direction == "input" else period + reference - time
        distance = budget - delivered
        over += distance < 0
        seen[group].add(partition)
        detail.write(f"{name}\t{partition}\t{port}\t{direction}\t{delivered:.3f}\t{budget:.3f}\t"
                     f"{'PASS' if distance >= 0 else 'FAIL'}\n")
        if group not in nearest or distance < nearest[group][2]:
            nearest[group] = (budget, delivered, distance, f"{partition}/{port}")
    for group, *_ in GROUPS:
        missing = [partition for partition in copies if partition not in seen[group]]
        if missing:
            problems.append(f"{name}: no {group} pin of {', '.join(missing)}")
        if group in nearest:
            budget, delivered, distance, pin = nearest[group]
            rows.append((group, budget, delivered, distance, pin, distance >= 0))
    return rows, over, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "PINS", "BUDGETS", "PARTITION_ARRIVALS"))
    parser.add_argument("--trunk", nargs=2, action="append", default=[], metavar=("NAME", "ARRIVALS"),
                        help="the top's clock arrivals at a corner, with each copy's clk_core pin")
    parser.add_argument("--detail", required=True, help="every pin's row goes here")
    args = parser.parse_args()
    trunks = {name: path for name, path in args.trunk}

    table = []
    over = 0
    problems = []
    with open(args.detail, "w") as detail:
        detail.write("corner\tpartition\tpin\tdirection\tdelivered\tassumed\tresult\n")
        for name, pins_path, budgets_path, arrivals_path in args.corner:
            try:
                rows, corner_over, corner_problems = judge_corner(name, pins_path, budgets_path, arrivals_path,
                                                                   trunks.get(name), detail)
            except Unread as error:
                problems.append(f"{name}: {error}")
                continue
            table += [(name, *row) for row in rows]
            over += corner_over
            problems += corner_problems

    print(f"{'corner':6} {'group':11} {'assumed':>7} {'delivered':>9} {'distance':>8}  {'worst pin':28} result")
    for corner, group, assumed, delivered, distance, worst, passed in table:
        print(f"{corner:6} {group:11} {assumed:7.3f} {delivered:9.3f} {distance:+8.3f}  {worst:28} "
              f"{'PASS' if passed else 'FAIL'}")

    misses = []
    for corner, group, assumed, delivered, distance, worst, passed in table:
        if passed:
            continue
        if group == "latency":
            misses.append(f"{corner} latency: assumed {assumed:.3f} ns, {distance:+.3f} ns from the {delivered:.3f} ns "
                          f"that the copies' pins deliver, more than {LATENCY_TOLERANCE_NS} ns")
        else:
            misses.append(f"{corner} {group}: {worst} delivers {delivered:.3f} ns against an assumed {assumed:.3f} ns")
    for problem in misses + problems:
        print(f"budget_check: FAIL {problem}")
    failed = len(misses) + len(problems)
    print(f"budget_check: {'FAIL' if failed else 'PASS'}, {len(misses)} of {len(table)} assumptions not met, "
          f"{over} pins over budget, {len(problems)} not judged")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
