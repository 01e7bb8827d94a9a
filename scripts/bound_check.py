#!/usr/bin/env python3
"""Check each reset and crossing bound of the top against its clock's period."""

import argparse
import re
import sys

# each bounded route and the clock whose period bounds it
BOUNDS = {
    ("port", "rst_core_n", None): "clk_core",
    ("port", "rst_cfg_n", None): "clk_cfg",
    ("port", "rst_up_n", None): "clk_up",
    ("clock", "clk_core", "clk_up"): "clk_core",
    ("clock", "clk_up", "clk_core"): "clk_core",
}
FLOW_BOUNDS = {
    ("port", "test_mode", None): "clk_core",
}
TOLERANCE = 1e-6

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+)")
NUMBER = re.compile(r"\s([0-9]+\.?[0-9]*)$")
OBJECT = re.compile(r"\[get_(ports|clocks) \{?([^\]\}]+)\}?\]")


def objects(text):
    return [("port" if kind == "ports" else "clock", name.strip()) for kind, name in OBJECT.findall(text)]


def read_sdc(path):
    with open(path) as stream:
        text = stream.read()
    # the timer breaks long commands over lines
    lines = [" ".join(line.split()) for line in text.replace("\\\n", " ").splitlines()]
    periods = {}
    bounds = []
    for number, line in enumerate(lines, 1):
        match = CLOCK.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        if not line.startswith("set_max_delay"):
            continue
        value = NUMBER.search(line)
        if not value or "-from" not in line:
            bounds.append((number, None, None, line))
            continue
        rest = line.split("-from", 1)[1]
        start_text, _, end_text = rest.partition("-to")
        ends = objects(end_text)
        for kind, name in objects(start_text):
            end = ends[0][1] if kind == "clock" and len(ends) == 1 else None
            bounds.append((number, (kind, name, end), float(value.group(1)), line))
    return periods, bounds


def check(path, expected, problems, report):
    periods, bounds = read_sdc(path)
    for clock in ("clk_core", "clk_cfg", "clk_up"):
        if clock not in periods:
            problems.append(f"{path}: no create_clock for {clock}")
    found = set()
    for number, key, value, line in bounds:
        if key not in expected:
            problems.append(f"{path}:{number}: a bound that this check does not know: {line}")
            continue
        found.add(key)
        clock = expected[key]
        period = periods.get(clock)
        if period is None:
            continue
        verdict = "ok" if abs(value - period) <= TOLERANCE else "WRONG"
        report.append(f"{verdict:5} {key[1]}{' -> ' + key[2] if key[2] else ''}: {value:g} ns against {clock} {period:g} ns")
        if verdict != "ok":
            problems.append(f"{path}:{number}: {value:g} ns is not the {clock} period of {period:g} ns: {line}")
    for key in expected:
        if key not in found:
            problems.append(f"{path}: no bound from {key[1]}{' to ' + key[2] if key[2] else ''}")
    if "clk_core" in periods and "clk_cfg" in periods:
        twice = 2 * periods["clk_core"]
        verdict = "ok" if abs(periods["clk_cfg"] - twice) <= TOLERANCE else "WRONG"
        report.append(f"{verdict:5} clk_cfg {periods['clk_cfg']:g} ns against two clk_core periods {twice:g} ns")
        if verdict != "ok":
            problems.append(f"{path}: clk_cfg is {periods['clk_cfg']:g} ns, not two clk_core periods")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func", help="func.sdc as the timer wrote it")
    parser.add_argument("--flow", help="the flow's SDC as the timer wrote it")
    args = parser.parse_args()

    problems = []
    report = []
    check(args.func, BOUNDS, problems, report)
    if args.flow:
        check(args.flow, {**BOUNDS, **FLOW_BOUNDS}, problems, report)
    for line in report:
        print(f"bound-check: {line}")
    for problem in problems:
        print(f"bound-check: {problem}")
    if problems or not report:
        print(f"BOUNDS FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"BOUNDS PASS: {len(report)} bounds and periods agree")


if __name__ == "__main__":
    main()
