#!/usr/bin/env python3
"""Derive the partition's clock latency and port budgets from the routed top's pin tables."""

import argparse
import fnmatch
import math
import os
import re
import tomllib

PARTITIONS = [f"u_quad{index}" for index in range(4)]
ROLES = ("slow", "typical", "fast")

# typical and fast delays as shares of the slow ones, from the kit's buffers and flops
TYPICAL_SHARE = 0.63
FAST_SHARE = 0.42

PORT_MARGIN_NS = 0.2
SHIFT_MARGIN_SHARE = 0.05
SHIFT_PERIOD_NS = 40.0

# name, direction, partition ports, top port whose own budget is the floor
GROUPS = [
    ("dev_cap", "input", ["dev_cap*"], "dev_cap*"),
    ("dev_hold", "output", ["dev_hold*"], "dev_hold*"),
    ("exp", "input", ["exp_*"], None),
    ("cfg", "input", ["cfg_*"], None),
    ("rst_core_n", "input", ["rst_core_n"], None),
    ("drn_credit", "input", ["drn_credit"], None),
    ("drn_record", "output", ["drn_valid", "drn_dev*", "drn_data*"], None),
    ("evt", "output", ["evt_*"], None),
    ("scan_in", "input", ["scan_in*"], "scan_in*"),
    ("scan_out", "output", ["scan_out*"], "scan_out*"),
]
UNBUDGETED = {"scan_en"}

def fail(message):
    raise SystemExit(f"derive_budgets: {message}")


def read_lines(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return list(enumerate(handle.read().splitlines(), 1))


def header_words(line):
    words = line[1:].split()
    return dict(zip(words[::2], words[1::2]))


def read_arrivals(path):
    """Header and rows (kind, name, group, early, late) of a table of clock arrivals."""
    header = {}
    rows = []
    for number, line in read_lines(path):
        if line.startswith("#"):
            header.update(header_words(line))
            continue
        if not line or line.startswith("kind\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"line {number} of {path} not read: {line}")
        kind, name, group, early, late = fields
        try:
            rows.append((kind, name, group, float(early), float(late)))
        except ValueError:
            fail(f"line {number} of {path} not read: {line}")
    return header, rows


def latency_of(arrivals):
    """Mean over the copies of the middle of early and late arrival at each clk_core pin."""
    middles = [(early + late) / 2 for early, late in arrivals.values()]
    return sum(middles) / len(middles)


def read_trunk(path, corner):
    """Early and late clock arrival at each copy's clk_core pin."""
    header, rows = read_arrivals(path)
    pins = {group: (early, late) for kind, _, group, early, late in rows if kind == "partition_pin"}
    if header.get("session") != "flat":
        fail(f"{path} is from the {header.get('session', 'unnamed')} session, not the flat routed top")
    if header.get("corner") != corner:
        fail(f"{path} is for corner {header.get('corner')}, not {corner}")
    for partition in PARTITIONS:
        if partition not in pins:
            fail(f"{path} has no arrival at {partition}/clk_core")
    return pins


def read_inner(path, corner):
    """Mean clock arrival at the partition's registers behind its own pin."""
    header, rows = read_arrivals(path)
    values = [(early + late) / 2 for kind, _, _, early, late in rows if kind == "register"]
    if header.get("session") != "partition" or header.get("corner") != corner:
        fail(f"{path} is not the partition's own arrivals at {corner}")
    if not values:
        fail(f"{path} holds no register arrivals")
    return sum(values) / len(values)


def group_of(port, direction):
    for name, group_direction, patterns, _ in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            if direction != group_direction:
                fail(f"{port} is an {direction}, but its group {name} is of {group_direction}s")
            return name
    return None


def read_pins(path, corner, inner):
    """Worst delivered figure of each group over the copies, as (delivered, pin), and each copy's clock middle."""
    header = {}
    names = None
    worst = {}
    clocks = {}
    seen = {name: set() for name, *_ in GROUPS}
    for number, line in read_lines(path):
        if line.startswith("#"):
            header.update(header_words(line))
            continue
        if not line:
            continue
        fields = line.split("\t")
        if names is None:
            names = fields
            if names != ["partition", "port", "direction", "time", "clock"]:
                fail(f"line {number} of {path} is not the pin table's header: {line}")
            continue
        if len(fields) != len(names):
            fail(f"line {number} of {path} not read: {line}")
        partition, port, direction, time, clock = fields
        if partition not in PARTITIONS:
            fail(f"line {number} of {path} names {partition}, which is no copy of the partition")
        if re.sub(r"\[\d+\]$", "", port) in UNBUDGETED:
            continue
        group = group_of(port, direction)
        if group is None:
            fail(f"{partition}/{port} belongs to no port group")
        if time == "unconstrained":
            fail(f"{partition}/{port} is not timed at the top")
        try:
            time, clock = float(time), float(clock)
        except ValueError:
            fail(f"line {number} of {path} not read: {line}")
        clocks[partition] = clock
        reference = clock + inner
        delivered = time - reference if direction == "input" else period_of(header, path) + reference - time
        seen[group].add(partition)
        if group not in worst or delivered > worst[group][0]:
            worst[group] = (delivered, f"{partition}/{port}")
    if header.get("corner") != corner:
        fail(f"{path} is for corner {header.get('corner')}, not {corner}")
    for name, copies in seen.items():
        missing = [partition for partition in PARTITIONS if partition not in copies]
        if missing:
            fail(f"no {name} pin of {', '.join(missing)} in {path}")
    return worst, clocks


def period_of(header, path):
    try:
        return float(header["period"])
    except (KeyError, ValueError):
        fail(f"{path} gives no period")


def top_entries(path):
    """[[timing.port]] entries of a sign-off configuration and its includes."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        try:
            config = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} not read: {error}")
    includes = config.get("include", [])
    entries = []
    for included in [includes] if isinstance(includes, str) else includes:
        entries += top_entries(included)
    return entries + config.get("timing", {}).get("port", [])


def top_budget(entries, name, mode, key, path):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if name in names and mode in entry.get("modes", [mode]) and key in entry:
            return float(entry[key][1])
    fail(f"{path} gives the top no {key} for {name} in {mode}")


def round_up(value):
    return math.ceil(round(value * 100, 6)) / 100


def round_near(value):
    return math.floor(round(value * 100, 6) + 0.5) / 100


def figure(delivered, margin, floor):
    """The delivered figure plus margin, never under the top's own budget."""
    return round_up(max(delivered + margin, floor))


def read_previous(path):
    """Budgets of an earlier derivation, as {role: {name: value}}."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    budgets = {}
    role = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("#") or words == ["set", "budgets", "{"] or words == ["}"]:
                if words == ["}"]:
                    role = None
                continue
            if len(words) == 2 and words[1] == "{" and words[0] in ROLES:
                role = words[0]
                budgets[role] = {}
            elif len(words) == 2 and role is not None:
                budgets[role][words[0]] = float(words[1])
            else:
                fail(f"line {number} of {path} not read")
    if sorted(budgets) != sorted(ROLES):
        fail(f"{path} does not give every role")
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "TRUNK", "PINS", "PARTITION_ARRIVALS"))
    parser.add_argument("--top-config", default="signoff/cfm_top.toml")
    parser.add_argument("--tcl", required=True, help="budgets for the partition's SDC")
    parser.add_argument("--toml", required=True, help="sign-off's port entries for the partition")
    parser.add_argument("--previous", help="an earlier derivation, whose figures are shown beside the new ones")
    args = parser.parse_args()
    previous = read_previous(args.previous) if args.previous else None

    corners = {name: paths for name, *paths in args.corner}
    if sorted(corners) != ["fast", "slow"]:
        fail(f"needs the slow and fast corners, not {', '.join(sorted(corners))}")

    # what the top delivers at the measured corners
    delivered = {}
    sources = {}
    for corner, (trunk_path, pins_path, arrivals_path) in corners.items():
        arrivals = read_trunk(trunk_path, corner)
        inner = read_inner(arrivals_path, corner)
        worst, clocks = read_pins(pins_path, corner, inner)

        # The flat session clocks each copy's pins at the leaf that the trunk table names. A pin table
        # of the abstract session, whose figures lie about 0.1 ns above the flat ones, shows here.
        for partition, clock in sorted(clocks.items()):
            middle = sum(arrivals[partition]) / 2
            if abs(clock - middle) > 0.001:
                fail(f"{pins_path} clocks {partition} at {clock:.4f} ns, not at the {middle:.4f} ns of the flat "
                     f"session in {trunk_path}")
        delivered[corner] = {"latency": latency_of(arrivals), **{name: value for name, (value, _) in worst.items()}}
        sources[corner] = {"latency": f"mean of {len(arrivals)} pin middles", **{name: pin for name, (_, pin) in worst.items()}}

    # the top's own budgets at the ports that feed the partition's
    entries = top_entries(args.top_config)
    floors = {"latency": 0.0,
              "shift_in": top_budget(entries, "*", "shift", "input_ns", args.top_config),
              "shift_out": top_budget(entries, "*", "shift", "output_ns", args.top_config)}
    for name, direction, _, top_port in GROUPS:
        floors[name] = top_budget(entries, top_port, "func", f"{direction}_ns", args.top_config) if top_port else 0.0

    # No check times the partition's pins in shift. The top's route from its
    # own ports, measured in func, is added to its shift budget instead.
    for corner, figures in delivered.items():
        routes = {name: figures[name] - floors[name] for name, _, _, top_port in GROUPS if top_port}
        figures["shift_in"] = floors["shift_in"] + max(routes["dev_cap"], routes["scan_in"])
        figures["shift_out"] = floors["shift_out"] + max(routes["dev_hold"], routes["scan_out"])
        sources[corner]["shift_in"] = "func route"
        sources[corner]["shift_out"] = "func route"

    # typical lies between the two in the kit's ratio of delays
    share = (TYPICAL_SHARE - FAST_SHARE) / (1 - FAST_SHARE)
    delivered["typical"] = {name: delivered["fast"][name] + share * (delivered["slow"][name] - delivered["fast"][name])
                            for name in delivered["slow"]}
    sources["typical"] = {name: "interpolated" for name in delivered["slow"]}

    margins = {"shift_in": SHIFT_MARGIN_SHARE * SHIFT_PERIOD_NS,
               "shift_out": SHIFT_MARGIN_SHARE * SHIFT_PERIOD_NS}
    names = ["latency"] + [name for name, *_ in GROUPS] + ["shift_in", "shift_out"]
    budgets = {}
    print(f"{'role':8} {'figure':11} {'delivered':>9} {'floor':>6} {'previous':>8} {'set':>6} {'change':>6} {'kept':>6}  worst")
    for role in ROLES:
        budgets[role] = {}
        for name in names:
            value = delivered[role][name]
            if previous is not None and name not in previous[role]:
                fail(f"{args.previous} gives {role} no {name}")
            # the latency moves no port's slack, so it keeps no margin either way
            if name == "latency":
                budgets[role][name] = round_near(value)
            else:
                budgets[role][name] = figure(value, margins.get(name, PORT_MARGIN_NS), floors[name])
            kept = budgets[role][name] - value
            shown = change = ""
            if previous is not None:
                shown = f"{previous[role][name]:.2f}"
                change = f"{budgets[role][name] - previous[role][name]:+.2f}"
            print(f"{role:8} {name:11} {value:9.3f} {floors[name]:6.2f} {shown:>8} "
                  f"{budgets[role][name]:6.2f} {change:>6} {kept:6.3f}  {sources[role][name]}")

    inputs = ", ".join(path for corner in ("slow", "fast") for path in corners[corner])
    stamp = f"generated by scripts/derive_budgets.py from {inputs} and {args.top_config}; do not edit, run make derive-budgets"

    with open(args.tcl, "w") as out:
        out.write(f"# {stamp}\n")
        out.write("set budgets {\n")
        for role in ROLES:
            out.write(f"  {role} {{\n")
            for name in names:
                out.write(f"    {name} {budgets[role][name]:.2f}\n")
            out.write("  }\n")
        out.write("}\n")

    # sign-off holds each group to its least figure over the roles
    least = {name: min(budgets[role][name] for role in ROLES) for name in names}
    with open(args.toml, "w") as out:
        out.write(f"# {stamp}\n")
        for name, direction, patterns, _ in GROUPS:
            pattern = f'"{patterns[0]}"' if len(patterns) == 1 else "[" + ", ".join(f'"{pattern}"' for pattern in patterns) + "]"
            out.write(f'\n[[timing.port]]\nname = {pattern}\nmodes = ["func"]\n{direction}_ns = [0.0, {least[name]:.2f}]\n')
        out.write(f'\n[[timing.port]]\nname = "*"\nmodes = ["shift"]\n'
                  f"input_ns = [0.0, {least['shift_in']:.2f}]\noutput_ns = [0.0, {least['shift_out']:.2f}]\n")

    print(f"derive_budgets: wrote {args.tcl} and {args.toml}")


if __name__ == "__main__":
    main()
