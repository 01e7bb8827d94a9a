#!/usr/bin/env python3

import argparse
import os
import re
import sys

CLOCK = re.compile(r"(create_clock\s+-name\s+(\S+)\s+-period\s+)([0-9.]+)|(set\s+(\w+)_period\s+)([0-9.]+)\s*$")
SOURCE = re.compile(r"\[file join \[file dirname \[info script\]\] ([^\]]+)\]")
NUMBER = re.compile(r"(?<![\w.$\[])(\d+\.\d+|\d+)(?![\w.\]])")
BOUND_COMMANDS = ("set_max_delay", "set_min_delay", "set_multicycle_path")


def parse_periods(items):
    periods = {}
    for item in items:
        match = re.fullmatch(r"(\w+)=([0-9.]+):([0-9.]+)", item)
        if not match:
            sys.exit(f"grade_sdc: --period {item} is not CLOCK=OLD:NEW")
        periods[match.group(1)] = (float(match.group(2)), match.group(3))
    return periods


def resolve_sources(line, directory):
    def absolute(match):
        parts = match.group(1).split()
        return os.path.relpath(os.path.join(directory, *parts))
    return SOURCE.sub(absolute, line)


def period_share(value, old_periods):
    # a number within 50 ps of half, one or two periods
    shares = []
    for period in old_periods:
        for share in (0.5, 1.0, 2.0):
            if abs(value - share * period) <= 0.05:
                shares.append(f"{share:g} x {period:g} ns")
    return ", ".join(shares)


def scan_numbers(path, text, old_periods, rows, seen):
    if path in seen:
        return
    seen.add(path)
    directory = os.path.dirname(os.path.abspath(path))
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0].strip()
        if not code:
            continue
        source = SOURCE.search(code)
        if code.startswith("source") and source:
            nested = resolve_sources(code, directory).split(None, 1)[1]
            if os.path.exists(nested) and not nested.startswith("/opt/"):
                with open(nested) as stream:
                    scan_numbers(os.path.relpath(nested), stream.read(), old_periods, rows, seen)
            continue
        command = code.split()[0]
        if CLOCK.search(code):
            continue
        for token in NUMBER.findall(code):
            value = float(token)
            share = period_share(value, old_periods)
            if command in BOUND_COMMANDS or share:
                rows.append((path, number, command, token, share or "bound", code))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=OLD:NEW")
    parser.add_argument("--numbers", help="TSV of the numbers that were left as written")
    args = parser.parse_args()

    periods = parse_periods(args.period)
    with open(args.source) as stream:
        text = stream.read()
    directory = os.path.dirname(os.path.abspath(args.source))

    # The copy lives elsewhere, so files that the SDC finds beside itself are
    # named by their full path.
    lines = []
    changed = []
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        line = resolve_sources(line, directory)
        match = CLOCK.search(line)
        group = 3 if match and match.group(2) else 6
        if match and match.group(group - 1) in periods:
            clock = match.group(group - 1)
            old, new = periods[clock]
            if abs(float(match.group(group)) - old) > 1e-9:
                sys.exit(f"grade_sdc: {args.source}:{number} gives {clock} {match.group(group)} ns, not {old:g}")
            line = line[:match.start(group)] + new + line[match.end(group):]
            changed.append((clock, number, match.group(group), new))
        lines.append(line)
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    for clock, number, old, new in changed:
        print(f"grade_sdc: {args.source}:{number} {clock} {old} -> {new} ns")
    if not changed:
        print(f"grade_sdc: {args.source} defines none of {', '.join(periods)}, copied unchanged")

    if args.numbers:
        rows = []
        scan_numbers(args.source, text, [old for old, _ in periods.values()], rows, set())
        with open(args.numbers, "w") as stream:
            stream.write("file\tline\tcommand\tvalue\treason\ttext\n")
            for row in rows:
                stream.write("\t".join(str(item) for item in row) + "\n")


if __name__ == "__main__":
    main()
