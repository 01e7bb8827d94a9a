#!/usr/bin/env python3
"""Group a level's per-instance power by unit and by kind."""

import argparse
import collections
import json
import math
import os
import re
import sys

KINDS = ["clock tree", "register clock pins", "data switching", "SRAM accesses", "leakage", "partitions"]
UNPLACED = "unplaced"
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?dfr|sdfbb|dl[hl]r?q?_)")
MACRO_CELL = re.compile(r"RM_IHPSG13_")

# groups that a netlist walk passes through to reach the unit that a cell serves, and groups that
# serve no unit although they sit on nets (antenna diodes)
PASSING_UNITS = {"hold buffers", "repair buffers", "port buffers"}
SERVING_NONE = {"fill, tap and antenna cells"}
WALK_DEPTH = 24


class BreakdownError(Exception):
    pass


def read_units(path):
    rules = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["level", "pattern", "unit", "clock"]:
            raise BreakdownError(f"{path}: header {header} is not level, pattern, unit, clock")
        for number, line in enumerate(table, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[3] not in ("clock", "-"):
                raise BreakdownError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rules.append((fields[0], re.compile(fields[1]), fields[2], fields[3] == "clock"))
    return rules


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: header {header} is not sign-off's instance table")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} columns, not 6")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power column of {name} is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path}:{number}: {name} has a power that is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise BreakdownError(f"{path}:{number}: the parts of {name} do not add up to its total")
            if name in seen:
                raise BreakdownError(f"{path}:{number}: {name} is listed twice")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_figures(path):
    with open(path) as report_file:
        report = json.load(report_file)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    values = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise BreakdownError(f"{path}: figure {name} is missing")
        values[name] = float(value)
    top = report.get("top")
    if not top:
        raise BreakdownError(f"{path}: no top")
    return top, values


def classify(rows, rules, level):
    placed = {}
    first = {}
    for name, cell, *_ in rows:
        for index, (rule_level, pattern, unit, clock) in enumerate(rules):
            if rule_level not in ("*", level):
                continue
            match = pattern.fullmatch(name)
            if match:
                unit = match.expand(unit)
                placed[name] = (unit, clock)
                first[unit] = min(first.get(unit, index), index)
                break
    return placed, first


def unit_order(units, first):
    """Rule order, with the numbered units of one family (channel 0, channel 1) kept together."""
    family_first = {}
    for unit in units:
        match = re.match(r"(\D+) \d+\b", unit)
        if match and unit in first:
            family_first[match.group(1)] = min(family_first.get(match.group(1), first[unit]), first[unit])

    def key(unit):
        if unit not in first:
            return (len(first) + 1000, 0, 0, unit)
        match = re.match(r"(\D+) (\d+)\b", unit)
        if match:
            return (family_first[match.group(1)], int(match.group(2)), first[unit], unit)
        return (first[unit], 0, 0, unit)

    return sorted(units, key=key)


# structural netlist

ESCAPED = r"\\\S+\s"
IDENTIFIER = r"[A-Za-z_][\w$]*"
NAME = rf"(?:{ESCAPED}|{IDENTIFIER})"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [clean(part) for part in re.findall(rf"{ESCAPED}|[^,{{}}\s]+", text[1:-1])]
    return [clean(text)]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def read_netlist(path, directions):
    """Return driver and sink instances of each net, and each instance's nets."""
    with open(path) as netlist_file:
        text = re.sub(r"//[^\n]*", "", netlist_file.read())
    drivers = collections.defaultdict(set)
    sinks = collections.defaultdict(set)
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    joined = {}
    missing = set()
    for statement in re.split(r";", text):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            if first == "assign":
                match = ASSIGN.match(statement + ";")
                if not match:
                    raise BreakdownError(f"{path}: cannot read '{statement[:80]}'")
                joined[clean(match.group(1))] = clean(match.group(2))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise BreakdownError(f"{path}: cannot read '{statement[:80]}'")
        cell, instance = clean(match.group(1)), clean(match.group(2))
        pins = directions.get(cell)
        if pins is None:
            missing.add(cell)
            continue
        for pin, nets in CONNECTION.findall(match.group(3)):
            pin = clean(pin)
            direction = pins.get(pin)
            if direction is None:
                raise BreakdownError(f"{path}: pin {pin} of {cell} is in no LEF")
            for net in split_nets(nets):
                if direction == "output":
                    drivers[net].add(instance)
                    outputs[instance].add(net)
                else:
                    sinks[net].add(instance)
                    inputs[instance].add(net)
    if missing:
        raise BreakdownError(f"{path}: cells {', '.join(sorted(missing))} are in no LEF")
    for left, right in joined.items():
        sinks[right] |= sinks.pop(left, set())
        drivers[left] |= drivers.get(right, set())
    return drivers, sinks, outputs, inputs


def walk(start, placed, step):
    """Units that the nearest placed instances serve, from START along STEP."""
    seen = {start}
    frontier = [start]
    for _ in range(WALK_DEPTH):
        found = collections.Counter()
        following = []
        for instance in frontier:
            for neighbour in step(instance):
                if neighbour in seen:
                    continue
                seen.add(neighbour)
                unit = placed.get(neighbour)
                if unit and unit[0] in SERVING_NONE:
                    continue
                if unit and not unit[1] and unit[0] not in PASSING_UNITS:
                    found[unit[0]] += 1
                elif not unit or unit[0] in PASSING_UNITS:
                    following.append(neighbour)
        if found:
            return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = following
        if not frontier:
            break
    return None


def place_by_netlist(rows, placed, netlist):
    drivers, sinks, outputs, inputs = netlist

    def forward(instance):
        for net in outputs.get(instance, ()):
            yield from sinks.get(net, ())

    def backward(instance):
        for net in inputs.get(instance, ()):
            yield from drivers.get(net, ())

    found = {}
    for name, *_ in rows:
        if name in placed:
            continue
        unit = walk(name, placed, forward) or walk(name, placed, backward)
        if unit:
            found[name] = (unit, False)
    placed.update(found)
    return len(found)


def clock_shares(rows, placed, netlist):
    """Split each clock cell's dynamic power over the units of the sinks that it clocks."""
    drivers, sinks, outputs, inputs = netlist
    reached = {}

    def leaves(instance, trail):
        if instance in reached:
            return reached[instance]
        counts = collections.Counter()
        for net in outputs.get(instance, ()):
            for sink in sinks.get(net, ()):
                unit = placed.get(sink, (UNPLACED, False))
                if unit[0] in SERVING_NONE:
                    continue
                if unit[1]:
                    if sink not in trail:
                        counts.update(leaves(sink, trail | {sink}))
                else:
                    counts[unit[0]] += 1
        reached[instance] = counts
        return counts

    shares = collections.Counter()
    for name, cell, internal, switching, *_ in rows:
        unit = placed.get(name)
        if not unit or not unit[1]:
            continue
        counts = leaves(name, {name})
        dynamic = (internal + switching) * 1e3
        total = sum(counts.values())
        if total == 0:
            shares["(no sink)"] += dynamic
            continue
        for target, count in counts.items():
            shares[target] += dynamic * count / total
    return shares


def kind_split(cell, internal, switching, leakage, clock):
    parts = collections.Counter()
    parts["leakage"] += leakage
    if clock:
        parts["clock tree"] += internal + switching
    elif MACRO_CELL.match(cell):
        parts["SRAM accesses"] += internal
        parts["data switching"] += switching
    elif SEQUENTIAL_CELL.match(cell):
        parts["register clock pins"] += internal
        parts["data switching"] += switching
    else:
        parts["data switching"] += internal + switching
    return parts


def render(title, table, order, columns, total_label="total"):
    width = max([len(row) for row in order] + [len(total_label), 28])
    lines = [title, ""]
    lines.append(f"{'unit':<{width}}" + "".join(f"{column:>22}" for column in columns) + f"{'total':>12}")
    sums = collections.Counter()
    for row in order:
        values = table[row]
        lines.append(f"{row:<{width}}" + "".join(f"{values[column]:>22.4f}" for column in columns)
                     + f"{sum(values[column] for column in columns):>12.4f}")
        sums.update({column: values[column] for column in columns})
    lines.append(f"{total_label:<{width}}" + "".join(f"{sums[column]:>22.4f}" for column in columns)
                 + f"{sum(sums.values()):>12.4f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run, or of the placed estimate")
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("--units", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_units.tsv"))
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block's cell and the report.json of its own run, which the report counts")
    parser.add_argument("--uncounted-block", action="append", default=[], metavar="CELL=REPORT",
                        help="the same for a block that the report leaves out; the table adds it")
    parser.add_argument("--netlist", help="the level's netlist, to place unnamed cells and split the clock tree")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give every cell's pin directions")
    parser.add_argument("--unplaced", required=True, help="file for the names of instances in no unit")
    parser.add_argument("--tsv", help="file for the table by unit and kind, in mW")
    parser.add_argument("--rst", help="file for the same table as a reStructuredText list-table")
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    arguments = parser.parse_args()

    try:
        rules = read_units(arguments.units)
        rows = read_instances(arguments.instances)
        level, figures = read_figures(arguments.report)
        blocks = {}
        uncounted = set()
        for item in arguments.block + arguments.uncounted_block:
            cell, _, path = item.partition("=")
            if not path:
                raise BreakdownError(f"block {item} is not CELL=REPORT")
            blocks[cell] = read_figures(path)[1]["power_mw"]
            if item in arguments.uncounted_block:
                uncounted.add(cell)

        placed, first = classify(rows, rules, level)
        through_netlist = 0
        if arguments.netlist:
            if not arguments.lef:
                raise BreakdownError("--netlist needs --lef")
            netlist = read_netlist(arguments.netlist, read_lef_directions(arguments.lef))
            through_netlist = place_by_netlist(rows, placed, netlist)

        table = collections.defaultdict(collections.Counter)
        instance_sum = collections.Counter()
        block_sum = 0.0
        added_sum = 0.0
        block_count = collections.Counter()
        unplaced = []
        for name, cell, internal, switching, leakage, total in rows:
            unit, clock = placed.get(name, (UNPLACED, False))
            if unit == UNPLACED:
                unplaced.append((name, cell, total))
            instance_sum.update({"internal": internal, "switching": switching, "leakage": leakage, "total": total})
            if cell in blocks:
                if total != 0.0:
                    raise BreakdownError(f"{name} of block {cell} has {total} W of its own, which would count twice")
                table[unit]["partitions"] += blocks[cell]
                block_count[cell] += 1
                if cell in uncounted:
                    added_sum += blocks[cell]
                else:
                    block_sum += blocks[cell]
                continue
            parts = kind_split(cell, internal, switching, leakage, clock)
            for kind, value in parts.items():
                table[unit][kind] += value * 1e3
        for cell in blocks:
            if not block_count[cell]:
                raise BreakdownError(f"block {cell} has no instance in {arguments.instances}")
        hardened = {cell for _, cell, *_ in rows if cell not in blocks and not re.match(r"sg13g2_|RM_IHPSG13_", cell)}
        if hardened:
            raise BreakdownError(f"cells {', '.join(sorted(hardened))} are neither kit cells nor a --block")

        # totals against the run's own figures
        failures = []
        grand = sum(sum(values.values()) for values in table.values())
        checks = [("power_mw", instance_sum["total"] * 1e3 + block_sum, figures["power_mw"]),
                  ("grouped power_mw", grand - added_sum, figures["power_mw"]),
                  ("internal_power_mw", instance_sum["internal"] * 1e3, figures["internal_power_mw"]),
                  ("switching_power_mw", instance_sum["switching"] * 1e3, figures["switching_power_mw"]),
                  ("leakage_power_mw", instance_sum["leakage"] * 1e3, figures["leakage_power_mw"])]
        macro_sum = block_sum + sum(total for _, cell, *_, total in rows if MACRO_CELL.match(cell)) * 1e3
        checks.append(("macro_power_mw", macro_sum, figures["macro_power_mw"]))
        for label, measured, expected in checks:
            if abs(measured - expected) > arguments.tolerance_mw:
                failures.append(f"{label}: instances give {measured:.6f} mW, the report {expected:.6f} mW")

        with open(arguments.unplaced, "w") as unplaced_file:
            for name, cell, total in unplaced:
                unplaced_file.write(f"{name}\t{cell}\t{total:.6e}\n")

        order = unit_order(list(table), first)
        columns = [kind for kind in KINDS if kind != "partitions" or blocks]
        title = f"{level}: {len(rows)} instances, {figures['power_mw']:.3f} mW in the report"
        if added_sum:
            title += f", and {added_sum:.3f} mW of blocks that it leaves out"
        print(render(title, table, order, columns))
        print()
        clock_kind = sum(table[unit]["clock tree"] for unit in table)
        print(f"clock tree kind {clock_kind:.4f} mW; the report's clock_power_mw {figures['clock_power_mw']:.4f} mW")
        if arguments.netlist:
            print(f"{through_netlist} unnamed instances placed through the netlist")
            shares = clock_shares(rows, placed, netlist)
            print()
            print("clock tree by the unit that it clocks (mW)")
            for unit in sorted(shares, key=lambda unit: -shares[unit]):
                print(f"  {unit:<40}{shares[unit]:>12.4f}")
        unplaced_mw = sum(total for *_, total in unplaced) * 1e3
        print(f"{len(unplaced)} instances in no unit, {unplaced_mw:.4f} mW, listed in {arguments.unplaced}")
        for name, cell, total in sorted(unplaced, key=lambda item: -abs(item[2]))[:10]:
            print(f"  unplaced {name} ({cell}) {total * 1e3:.6f} mW")

        if arguments.tsv:
            with open(arguments.tsv, "w") as tsv:
                tsv.write("unit\t" + "\t".join(columns) + "\ttotal\n")
                for unit in order:
                    values = table[unit]
                    tsv.write(unit + "\t" + "\t".join(f"{values[column]:.6f}" for column in columns)
                              + f"\t{sum(values[column] for column in columns):.6f}\n")

        if arguments.rst:
            def cell(value):
                return f"{round(value, 3) + 0.0:.3f}"

            with open(arguments.rst, "w") as rst:
                rst.write(".. csv-table::\n   :header: " + ", ".join(f'"{name}"' for name in ["unit"] + columns + ["total"])
                          + "\n   :align: right\n\n")
                for unit in order:
                    values = [cell(table[unit][column]) for column in columns]
                    rst.write(f'   "{unit}", ' + ", ".join(values + [cell(sum(table[unit][column] for column in columns))]) + "\n")
                totals = [cell(sum(table[unit][column] for unit in order)) for column in columns]
                rst.write('   "total", ' + ", ".join(totals + [cell(grand)]) + "\n")

        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            return 1
        print(f"PASS totals within {arguments.tolerance_mw} mW of the report")
        return 0
    except (BreakdownError, OSError, json.JSONDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
