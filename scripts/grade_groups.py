#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

SESSIONS = ("partition", "abstract", "flat")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
PERIODS = ("release", "grade")

# Period changes from the committed SDC to the copy, set from --period. A
# path launched and captured on clk_cfg moves by a whole clk_cfg period's
# change, any other clk_core or clk_cfg path by one clk_core period's, since
# clk_cfg is two clk_core periods with its rising edges aligned.
CORE_STEP = None
CONFIG_STEP = None
PERIOD_SHARE = None
SLACK_TOLERANCE = 5e-6

# Instance rules, tried in order on the name without its partition copy.
RULES = [
    (r".*\.u_\w*gate\.u_cell", "clock gating"),
    (r"u_bank\d\.u_sram\.u_macro", "bank pins"),
    (r"u_up_fifo\.u_sram_(high|low)\.u_macro", "FIFO SRAM pins"),
    (r"u_chan\d\.(head_q|head_valid_q|write_ptr_q|read_ptr_q|count_q|full_q)\b.*", "skid head and pointers"),
    (r"u_chan\d\.g_body\[\d+\]\.entry\b.*", "skid body"),
    (r"u_chan\d\.(cap_c[12]_q|bits_c3_q|active_c[12]_q|enable_c[12]_q|fail_c3_q|evt_(fail|drop|skip)_q"
     r"|stopped_q|hold_n_q)\b.*", "compare pipeline"),
    (r"evt_busy_q\b.*", "compare pipeline"),
    (r"(u_chan\d\.(linger_q|gate_enable_q)|settle_q|bank_gate_q|u_clock_root\.)\b.*", "clock gating"),
    (r"(exp_(addr|data|mask|valid)_c[23]_q|u_bcast\.)\b.*", "expected stream"),
    (r"u_alloc\..*", "allocator state"),
    (r"u_drain\..*", "drain state"),
    (r"u_bank\d\.read_data_q\b.*", "bank read data"),
    (r"u_drain_arb\..*", "drain arbiter"),
    (r"u_counters\..*", "counters"),
    (r"u_regs\..*", "registers and AXI4-Lite"),
    (r"(u_up_fifo\.|u_upload\.|up_ready_port\d+\b).*", "upload"),
    (r"u_rst_(core|cfg|up)\..*", "resets"),
    (r"u_quad\d", "partition pins"),
    (r"spare_\w+", "spares"),
]
COPY = re.compile(r"^(u_quad\d)/")


class Unclassified(Exception):
    pass


def instance_group(name):
    local = COPY.sub("", name)
    for pattern, group in RULES:
        if re.fullmatch(pattern, local):
            return group
    raise Unclassified(name)


def start_group(row):
    if row["startpoint"] == row["start_instance"]:
        return "resets" if row["startpoint"].startswith("rst_") else "ports"
    return instance_group(row["start_instance"])


def end_group(row):
    if row["check"] in ("recovery", "removal"):
        return "resets"
    if row["endpoint"] == row["end_instance"]:
        return "ports"
    return instance_group(row["end_instance"])


def read_tsv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def number(text):
    if text in ("-", "", "INF", "-INF"):
        return math.inf
    return float(text)


# The top's scan ports take half a period of their clock in func mode, so a
# path that starts or ends at one moves by half the change.
TOP_SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")


def step(row, session=None):
    if row["path_delay"] == "1":
        return 0.0
    clocks = (row["start_clock"], row["end_clock"])
    share = 1.0
    if session in ("abstract", "flat") and any(TOP_SCAN_PORT.match(row[key]) for key in ("startpoint", "endpoint")):
        share = 0.5
    if clocks == ("clk_cfg", "clk_cfg"):
        return CONFIG_STEP * share
    if set(clocks) <= {"clk_core", "clk_cfg"}:
        return CORE_STEP * share
    if clocks == ("clk_up", "clk_up"):
        return 0.0
    return None


def load_runs(folder):
    runs = {}
    missing = []
    for session in SESSIONS:
        for mode in MODES:
            for period in PERIODS:
                for corner in CORNERS:
                    path = os.path.join(folder, f"{session}_{mode}_{period}_{corner}")
                    if not os.path.exists(os.path.join(path, "summary.tsv")):
                        missing.append(path)
                        continue
                    runs[session, mode, period, corner] = path
    if missing:
        for path in missing:
            print(f"grade_groups: {path} has no summary, so its session failed or did not run")
        sys.exit(1)
    return runs


def endpoints(path):
    rows = {}
    for row in read_tsv(os.path.join(path, "endpoints.tsv")):
        key = (row["endpoint"], row["check"])
        row["slack"] = float(row["slack_ns"])
        if key not in rows or row["slack"] < rows[key]["slack"]:
            rows[key] = row
    return rows


def liberty_windows(items):
    rows = []
    for corner, path in items:
        with open(path) as stream:
            text = stream.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        unit = re.search(r"time_unit\s*:\s*\"?([\w.]+)", text).group(1)
        if unit != "1ns":
            sys.exit(f"grade_groups: {path} has time unit {unit}, not 1ns")
        windows = defaultdict(list)
        pin = kind = None
        table = ""
        for line in text.splitlines():
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([A-Z_]+)", line)
            if match:
                pin, kind = match.group(1), None
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                kind = match.group(1)
            if re.match(r"\s*values\s*\(", line) or table:
                table += line
                if ";" in line:
                    if kind in ("setup_rising", "hold_rising") and pin:
                        windows[pin, kind].extend(float(value) for value in
                                                  re.findall(r"-?\d+\.\d+(?:[eE]-?\d+)?", table))
                    table = ""
        for (pin, kind), values in sorted(windows.items()):
            rows.append((cell, corner, pin, kind.split("_")[0], f"{min(values):.4f}", f"{max(values):.4f}",
                         os.path.basename(path)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs")
    parser.add_argument("--sdc-numbers", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", required=True, help="clk_core=OLD:NEW, as the SDC copies were made")
    args = parser.parse_args()

    global CORE_STEP, CONFIG_STEP, PERIOD_SHARE
    match = re.fullmatch(r"clk_core=([0-9.]+):([0-9.]+)", args.period)
    if not match:
        sys.exit(f"grade_groups: --period {args.period} is not clk_core=OLD:NEW")
    old, new = float(match.group(1)), float(match.group(2))
    CORE_STEP = round(old - new, 6)
    CONFIG_STEP = round(2 * (old - new), 6)
    PERIOD_SHARE = 1 - new / old

    runs = load_runs(args.runs)
    failed = False

    # worst figures of every run
    summary = []
    for (session, mode, period, corner), path in sorted(runs.items()):
        row = read_tsv(os.path.join(path, "summary.tsv"))[0]
        summary.append((session, mode, period, corner, row["clocks"], row["setup_wns"], row["setup_tns"],
                        row["hold_wns"], row["hold_tns"], row["sdc"]))
    write_tsv(os.path.join(args.out, "summary.tsv"),
              ("session", "mode", "periods", "corner", "clocks", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns",
               "hold_tns_ns", "sdc"), summary)
    print("worst slack (ns)")
    for row in summary:
        print("  {:9} {:5} {:7} {:4}  setup {:>9} TNS {:>10}  hold {:>7}".format(*row[:4], *row[5:8]))

    # failing endpoints at the grade, grouped by start and end
    failing = []
    unclassified = set()
    for session in SESSIONS:
        for mode in MODES:
            for corner in CORNERS:
                release = endpoints(runs[session, mode, "release", corner])
                for key, row in endpoints(runs[session, mode, "grade", corner]).items():
                    if row["slack"] >= 0:
                        continue
                    try:
                        groups = (start_group(row), end_group(row))
                    except Unclassified as error:
                        unclassified.add(str(error))
                        continue
                    before = release.get(key)
                    failing.append((session, mode, corner, row["endpoint"], row["check"], row["startpoint"],
                                    row["start_clock"], row["end_clock"], *groups, f"{row['slack']:.6f}",
                                    f"{before['slack']:.6f}" if before else "-"))
    if unclassified:
        for name in sorted(unclassified):
            print(f"grade_groups: no group for {name}")
        sys.exit(1)
    failing.sort(key=lambda row: (row[0], row[1], row[2], float(row[10])))
    write_tsv(os.path.join(args.out, "failing_endpoints.tsv"),
              ("session", "mode", "corner", "endpoint", "check", "startpoint", "start_clock", "end_clock",
               "start_group", "end_group", "slack_grade_ns", "slack_release_ns"), failing)

    groups = defaultdict(list)
    for row in failing:
        groups[row[0], row[1], row[2], row[8], row[9]].append(row)
    group_rows = []
    for key, rows in sorted(groups.items()):
        worst = min(rows, key=lambda row: float(row[10]))
        group_rows.append((*key, len(rows), f"{sum(float(row[10]) for row in rows):.3f}", worst[10], worst[3],
                           worst[5]))
    write_tsv(os.path.join(args.out, "groups.tsv"),
              ("session", "mode", "corner", "start_group", "end_group", "endpoints", "tns_ns", "worst_ns",
               "worst_endpoint", "worst_startpoint"), group_rows)
    print("failing endpoints at the grade by start and end group")
    for row in group_rows:
        print("  {:9} {:5} {:4}  {:>24} -> {:<24} {:5} TNS {:>9} worst {:>10} {}".format(*row[:9]))
    if not group_rows:
        print("  none")

    # Cross-check: the release's endpoints within one period change of
    # failing must be exactly the grade's failing ones, each lower by it.
    cross = []
    for session in SESSIONS:
        for corner in CORNERS:
            release = endpoints(runs[session, "func", "release", corner])
            grade = endpoints(runs[session, "func", "grade", corner])
            for key in sorted(set(release) | set(grade)):
                before = release.get(key)
                after = grade.get(key)
                expected = step(before or after, session)
                predicted = before is not None and expected is not None and before["slack"] < expected
                fails = after is not None and after["slack"] < 0
                problem = ""
                if expected is None:
                    problem = "clocks outside the grade's rule"
                elif before is None or after is None:
                    if predicted or fails:
                        problem = "release only" if after is None else "grade only"
                elif (before["start_clock"], before["end_clock"]) != (after["start_clock"], after["end_clock"]):
                    problem = "worst path changed clocks"
                elif abs(before["slack"] - after["slack"] - expected) > SLACK_TOLERANCE:
                    problem = "slack moved by {:.6f}".format(before["slack"] - after["slack"])
                elif predicted != fails:
                    problem = "predicted and failing sets differ"
                if problem:
                    row = before or after
                    cross.append((session, corner, key[0], key[1], row["start_clock"], row["end_clock"],
                                  row["path_delay"], f"{before['slack']:.6f}" if before else "-",
                                  f"{after['slack']:.6f}" if after else "-",
                                  "-" if expected is None else f"{expected:.3f}", problem))
            counts = sum(1 for key in release if step(release[key], session) is not None
                         and release[key]["slack"] < step(release[key], session))
            fails = sum(1 for row in grade.values() if row["slack"] < 0)
            print(f"cross-check {session} {corner}: {counts} release endpoints within the period change, "
                  f"{fails} failing at the grade")
    write_tsv(os.path.join(args.out, "crosscheck.tsv"),
              ("session", "corner", "endpoint", "check", "start_clock", "end_clock", "path_delay",
               "slack_release_ns", "slack_grade_ns", "expected_change_ns", "problem"), cross)
    print(f"cross-check: {len(cross)} disagreements")
    for row in cross[:40]:
        print("  " + " ".join(row))

    # endpoints under bounds that the grade leaves as written
    bounds = []
    for line in read_tsv(args.sdc_numbers):
        if line["command"] != "set_max_delay":
            continue
        text = line["text"]
        port = re.search(r"-from \[get_ports (\w+)\]", text)
        clocks = re.search(r"-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]", text)
        bounds.append((line["line"], float(line["value"]), port.group(1) if port else None,
                       clocks.groups() if clocks else None, text))
    bound_rows = []
    if not bounds:
        # Every bound is written from its clock's period, so the copy moves it
        # with the period and none is left as written. Its endpoints must still pass.
        print("every set_max_delay of the SDC follows a clock's period; endpoints under them:")
        for session in ("abstract", "flat"):
            for corner in CORNERS:
                for period in PERIODS:
                    slacks = [float(row["slack_ns"]) for row in
                              read_tsv(os.path.join(runs[session, "func", period, corner], "bounds.tsv"))]
                    missed = sum(1 for slack in slacks if slack < 0)
                    print(f"  {session} {corner} {period}: {len(slacks)} endpoints, {missed} failing, worst "
                          f"{min(slacks):.3f}" if slacks else f"  {session} {corner} {period}: no endpoint")
                    if missed:
                        failed = True
    for session in ("abstract", "flat") if bounds else ():
        for corner in CORNERS:
            for period in PERIODS:
                tally = {bound[0]: [] for bound in bounds}
                for row in read_tsv(os.path.join(runs[session, "func", period, corner], "bounds.tsv")):
                    start = row["startpoint"]
                    found = [bound for bound in bounds
                             if (bound[2] and start == bound[2])
                             or (bound[3] and (row["start_clock"], row["end_clock"]) == bound[3]
                                 and not start.startswith("rst_"))]
                    if len(found) != 1:
                        print(f"grade_groups: {session} {corner} {row['endpoint']} from {start} matches "
                              f"{len(found)} bounds of the SDC")
                        failed = True
                        continue
                    tally[found[0][0]].append(float(row["slack_ns"]))
                for line, value, _, _, text in bounds:
                    slacks = tally[line]
                    bound_rows.append((session, corner, period, line, f"{value:g}", text, len(slacks),
                                       sum(1 for slack in slacks if slack < CORE_STEP),
                                       sum(1 for slack in slacks if slack < value * PERIOD_SHARE),
                                       f"{min(slacks):.3f}" if slacks else "-"))
    write_tsv(os.path.join(args.out, "bounds.tsv"),
              ("session", "corner", "periods", "sdc_line", "bound_ns", "text", "endpoints", "within_step",
               "within_bound_share", "worst_slack_ns"), bound_rows)
    print("endpoints under bounds left as written (release and grade alike)")
    for row in bound_rows:
        print("  {} {} {} line {} {} ns: {} endpoints, {} within the period change, worst {}".format(
            *row[:5], row[6], row[7], row[9]))

    # bank and FIFO SRAM pins: worst setup and hold of each pin group
    pin_rows = []
    for session in SESSIONS:
        for corner in CORNERS:
            for period in PERIODS:
                worst = {}
                for row in read_tsv(os.path.join(runs[session, "func", period, corner], "macro_pins.tsv")):
                    setup, hold = number(row["setup_slack_ns"]), number(row["hold_slack_ns"])
                    if math.isinf(setup) and math.isinf(hold):
                        continue
                    key = (row["macro"], row["cell"], re.sub(r"\[.*", "", row["pin"]))
                    entry = worst.setdefault(key, [0, math.inf, "", math.inf, ""])
                    entry[0] += 1
                    if setup < entry[1]:
                        entry[1:3] = setup, row["pin"]
                    if hold < entry[3]:
                        entry[3:5] = hold, row["pin"]
                for (macro, cell, group), (count, setup, setup_pin, hold, hold_pin) in sorted(worst.items()):
                    pin_rows.append((session, corner, period, macro, cell, group, count, f"{setup:.4f}", setup_pin,
                                     f"{hold:.4f}", hold_pin))
    write_tsv(os.path.join(args.out, "bank_pins.tsv"),
              ("session", "corner", "periods", "macro", "cell", "pin_group", "pins", "worst_setup_ns", "setup_pin",
               "worst_hold_ns", "hold_pin"), pin_rows)

    # delay cells on the paths to the bank pins, both corners side by side
    cells = {}
    for session in ("partition", "abstract"):
        for corner in CORNERS:
            for period in PERIODS:
                for row in read_tsv(os.path.join(runs[session, "func", period, corner], "delay_cells.tsv")):
                    cells[session, row["instance"], corner, period] = row
    delay_rows = []
    for session, instance in sorted({(key[0], key[1]) for key in cells}):
        first = next(row for key, row in cells.items() if key[:2] == (session, instance))
        kind = "hold repair" if re.search(r"(^|/)hold\d+$", instance) else "other"
        row = [session, instance, first["cell"], kind, first["net"], first["bank_pins"]]
        for corner in CORNERS:
            release = cells.get((session, instance, corner, "release"))
            grade = cells.get((session, instance, corner, "grade"))
            if release is None or grade is None:
                print(f"grade_groups: {session} {instance} reaches a bank pin at {corner} in one run only")
                failed = True
                row += ["-"] * 7
                continue
            for name in ("setup_delay_ns", "setup_position", "hold_delay_ns", "hold_position", "hold_slack_ns"):
                if release[name] != grade[name]:
                    print(f"grade_groups: {session} {instance} {name} differs at {corner}: "
                          f"{release[name]} and {grade[name]}")
                    failed = True
            row += [release["setup_delay_ns"], release["setup_position"], release["hold_delay_ns"],
                    release["hold_position"], release["setup_slack_ns"], grade["setup_slack_ns"],
                    release["hold_slack_ns"]]
        row += [first["setup_start"], first["setup_end"], first["hold_start"], first["hold_end"], first["reached"]]
        delay_rows.append(row)
    header = ["session", "instance", "cell", "kind", "net", "bank_pins"]
    for corner in CORNERS:
        header += [f"{name}_{corner}" for name in
                   ("setup_delay_ns", "setup_position", "hold_delay_ns", "hold_position", "setup_slack_release_ns",
                    "setup_slack_grade_ns", "hold_slack_ns")]
    header += ["setup_start", "setup_end", "hold_start", "hold_end", "reached"]
    write_tsv(os.path.join(args.out, "delay_cells.tsv"), header, delay_rows)

    # Worst setup and hold path of each bank pin. A delay cell on both is one
    # that hold repair put on the segment the grant path shares with a leg.
    def cell_delays(text):
        if text in ("-", ""):
            return {}
        return {item.rsplit(":", 1)[0]: float(item.rsplit(":", 1)[1]) for item in text.split(",")}

    path_rows = []
    path_summary = []
    for session in ("partition", "abstract"):
        for corner in CORNERS:
            release = {row["pin"]: row for row in
                       read_tsv(os.path.join(runs[session, "func", "release", corner], "bank_paths.tsv"))}
            grade = read_tsv(os.path.join(runs[session, "func", "grade", corner], "bank_paths.tsv"))
            failing = recovered = 0
            for row in grade:
                setup_cells = cell_delays(row["setup_delay_cells"])
                hold_cells = cell_delays(row["hold_delay_cells"])
                shared = sum(delay for cell, delay in setup_cells.items() if cell in hold_cells)
                setup = number(row["setup_slack_ns"])
                if setup < 0:
                    failing += 1
                    recovered += setup + shared >= 0
                path_rows.append((session, corner, row["pin"], release[row["pin"]]["setup_slack_ns"],
                                  row["setup_slack_ns"], row["setup_start"], f"{sum(setup_cells.values()):.4f}",
                                  row["hold_slack_ns"], row["hold_start"], f"{sum(hold_cells.values()):.4f}",
                                  f"{shared:.4f}", "-" if math.isinf(setup) else f"{setup + shared:.4f}",
                                  row["setup_delay_cells"], row["hold_delay_cells"]))
            path_summary.append((session, corner, len(grade), failing, recovered))
    write_tsv(os.path.join(args.out, "bank_paths.tsv"),
              ("session", "corner", "pin", "setup_release_ns", "setup_grade_ns", "setup_start", "setup_delay_cells_ns",
               "hold_slack_ns", "hold_start", "hold_delay_cells_ns", "shared_delay_cells_ns",
               "setup_grade_without_shared_ns", "setup_delay_cells", "hold_delay_cells"), path_rows)
    print("bank pins whose worst setup and hold paths share delay cells")
    for session, corner, pins, failing, recovered in path_summary:
        print(f"  {session} {corner}: {pins} pins, {failing} fail at the grade, "
              f"{recovered} of them pass without the shared delay cells")

    # Legs of the grant cone at both corners. A leg's room is its worst setup
    # slack to any end at the grade, and its hold slack without the delay
    # cells on its hold path is a first-order figure.
    legs = {}
    for corner in CORNERS:
        for period in PERIODS:
            for row in read_tsv(os.path.join(runs["partition", "func", period, corner], "legs.tsv")):
                legs[row["register"], corner, period] = row
    leg_rows = []
    leg_groups = defaultdict(list)
    for register in sorted({key[0] for key in legs}):
        group = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[*]", register))
        row = [register, group]
        for corner in CORNERS:
            release, grade = legs[register, corner, "release"], legs[register, corner, "grade"]
            hold = number(release["bank_hold_slack_ns"])
            cells_on_hold = number(release["bank_hold_delay_cells_ns"])
            without = hold - cells_on_hold if not math.isinf(hold) else math.inf
            figures = [hold, cells_on_hold, without, number(release["bank_setup_slack_ns"]),
                       number(grade["bank_setup_slack_ns"]), number(grade["bank_setup_delay_cells_ns"]),
                       number(grade["any_setup_slack_ns"])]
            row += ["-" if math.isinf(value) else f"{value:.4f}" for value in figures]
            row += [release["bank_hold_end"], grade["any_setup_end"]]
            leg_groups[group, corner].append(figures)
        leg_rows.append(row)
    header = ["register", "leg"]
    for corner in CORNERS:
        header += [f"{name}_{corner}" for name in
                   ("hold_slack_ns", "hold_delay_cells_ns", "hold_slack_without_ns", "bank_setup_release_ns",
                    "bank_setup_grade_ns", "bank_setup_delay_cells_ns", "room_grade_ns", "hold_end", "room_end")]
    write_tsv(os.path.join(args.out, "legs.tsv"), header, leg_rows)
    summary_rows = []
    for (group, corner), figures in sorted(leg_groups.items()):
        hold, cells_on_hold, without, setup_release, setup_grade, cells_on_setup, room = zip(*figures)
        def most(values):
            finite = [value for value in values if not math.isinf(value)]
            return max(finite) if finite else math.inf

        worst = (min(hold), most(cells_on_hold), min(without), min(setup_release), min(setup_grade),
                 most(cells_on_setup), min(room))
        summary_rows.append((group, corner, len(figures),
                             *["-" if math.isinf(value) else f"{value:.3f}" for value in worst]))
    write_tsv(os.path.join(args.out, "legs_summary.tsv"),
              ("leg", "corner", "registers", "worst_hold_ns", "most_hold_delay_cells_ns", "worst_hold_without_ns",
               "worst_bank_setup_release_ns", "worst_bank_setup_grade_ns", "most_setup_delay_cells_ns",
               "room_grade_ns"), summary_rows)
    print("grant cone legs (partition, func), worst of each leg")
    for row in summary_rows:
        print("  {:24} {:4} {:3}  hold {:>7} cells {:>6} without {:>7}  setup {:>7} / {:>7} cells {:>6} "
              "room {:>7}".format(*row))

    write_tsv(os.path.join(args.out, "liberty_windows.tsv"),
              ("cell", "corner", "pin", "check", "min_ns", "max_ns", "file"), liberty_windows(args.liberty))

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
