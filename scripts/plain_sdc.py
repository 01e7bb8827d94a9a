#!/usr/bin/env python3
"""Turn the resolved constraints of each corner into plain SDC files for the hand-off."""

import argparse
import os
import re
import sys

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_load", "set_driving_cell",
    "set_input_transition", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_sense", "set_clock_sense", "set_ideal_network", "set_max_time_borrow",
}
OBJECTS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "list", "all_inputs", "all_outputs"}


def statements(text):
    """Logical lines with their first line number, comments left out."""
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def problems(text):
    found = []
    for number, line in statements(text):
        command = line.split()[0]
        if command not in COMMANDS:
            found.append(f"line {number}: {command} is no SDC command")
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare:
            found.append(f"line {number}: a variable or expression outside braces")
        for nested in re.findall(r"\[\s*([^\s\]]+)", bare):
            if nested not in OBJECTS:
                found.append(f"line {number}: [{nested} ...] is no SDC object query")
        if re.search(r"(^|[\s{\"])/[A-Za-z]", line) or "env(" in line:
            found.append(f"line {number}: names a path or an environment variable")
    return found


def body(path, units=True):
    """The written constraints without comments, with the session's units after current_design."""
    with open(path) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not any(line.startswith("create_clock") for line in lines):
        sys.exit(f"plain_sdc: {path} defines no clock")
    if units:
        try:
            with open(path + ".units") as handle:
                unit_line = handle.read().strip()
        except OSError:
            sys.exit(f"plain_sdc: {path}.units is missing")
        if not re.fullmatch(r"set_units -time \S+ -capacitance \S+ -resistance \S+", unit_line):
            sys.exit(f"plain_sdc: {path}.units holds no set_units line")
        at = 1 if lines and lines[0].startswith("current_design") else 0
        lines.insert(at, unit_line)
    return "\n".join(lines) + "\n"


REFERENCED = re.compile(r"^(set_(?:input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{([^}]+)\}\] (-min|-max) .*?)"
                        r"-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")

# which of the reference register's arrivals moves each delay: the side that
# leaves the view's slack at or under the slice's own
ARRIVAL_SIDE = {("set_input_delay", "-max"): 1, ("set_input_delay", "-min"): 0,
                ("set_output_delay", "-max"): 0, ("set_output_delay", "-min"): 1}


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"plain_sdc: line {number} of {path} is not clock, pin, early and late arrival")
            arrivals[fields[0], fields[1]] = (float(fields[2]), float(fields[3]))
    return arrivals


def slice_body(text, arrivals, path):
    """The level's constraints at its own pins, for its timing view used as one cell: every I/O delay
    counts from the clock at the pin, moved by the reference register's early or late arrival, and derates
    left to the view, whose arcs carry them."""
    lines = []
    for number, line in statements(text):
        if line.startswith("set_timing_derate"):
            continue
        match = REFERENCED.match(line)
        if match:
            command, value, clock_part, clock, side, pin, rest = match.groups()
            if (clock, pin) not in arrivals:
                sys.exit(f"plain_sdc: {path} line {number}: no arrival of {clock} at {pin}")
            # an input's data leaves later by the arrival, an output's is wanted earlier
            arrival = arrivals[clock, pin][ARRIVAL_SIDE[command, side]]
            line = f"{command} {float(value) + (arrival if command == 'set_input_delay' else -arrival):.6f} {clock_part}{rest}"
        elif "-reference_pin" in line:
            sys.exit(f"plain_sdc: {path} line {number}: a reference pin in a form not read here")
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="the project's SDC that the corners resolved")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "RESOLVED"), required=True)
    parser.add_argument("--out", required=True, help="folder of the hand-off SDC files")
    parser.add_argument("--check", action="store_true", help="only judge the files given as corners")
    parser.add_argument("--slice", action="store_true",
                        help="also write slice_<mode>_<corner>.sdc from each corner's RESOLVED.arrivals")
    parser.add_argument("--slice-extra", metavar="SDC", help="plain SDC appended to each slice file")
    args = parser.parse_args()

    failed = False
    bodies = {}
    for name, path in args.corner:
        bodies[name] = body(path, units=not args.check)
        for problem in problems(bodies[name]):
            print(f"plain_sdc: {path} {problem}")
            failed = True
    if failed:
        sys.exit(1)
    if args.check:
        return

    os.makedirs(args.out, exist_ok=True)
    for name in list(bodies):
        for stale in (f"{args.mode}.sdc", f"{args.mode}_{name}.sdc", f"slice_{args.mode}_{name}.sdc"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
    same = len(set(bodies.values())) == 1
    outputs = {f"{args.mode}.sdc": list(bodies)} if same else {f"{args.mode}_{name}.sdc": [name] for name in bodies}
    for file_name, corners in outputs.items():
        header = (
            f"# {args.level} in mode {args.mode} at the {', '.join(corners)} corner{'s' if len(corners) > 1 else ''}\n"
            f"# generated by scripts/plain_sdc.py from {args.source}, as the timing session on the\n"
            f"# routed layout and its parasitics resolved it; not to be edited\n"
        )
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write(header + bodies[corners[0]])
        print(f"plain_sdc: {args.level} {args.mode} {' '.join(corners)} -> {file_name}")

    if args.slice:
        for name, path in args.corner:
            file_name = f"slice_{args.mode}_{name}.sdc"
            text = slice_body(bodies[name], read_arrivals(path + ".arrivals"), path)
            if args.slice_extra:
                with open(args.slice_extra) as handle:
                    text += "".join(line + "\n" for _, line in statements(handle.read()))
            for problem in problems(text):
                sys.exit(f"plain_sdc: {file_name} {problem}")
            header = (
                f"# {args.level} as one cell in mode {args.mode} at the {name} corner, for its own timing view\n"
                f"# generated by scripts/plain_sdc.py from {args.source}: every I/O delay counts from the clock\n"
                f"# at the pin, moved by the early or late routed arrival at the reference register; not to be edited\n"
            )
            with open(os.path.join(args.out, file_name), "w") as handle:
                handle.write(header + text)
            print(f"plain_sdc: {args.level} {args.mode} {name} -> {file_name}")


if __name__ == "__main__":
    main()
