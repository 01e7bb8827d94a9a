#!/usr/bin/env python3
"""Read the hand-off views alone, each level in a fresh timing session, and time them beside sign-off."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LEVELS = ("cfm_quad", "cfm_top")
PARTITION = "cfm_quad"
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
TIMED_CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SLICE_CLOCKS = {"func": ["clk_core", "clk_cfg", "clk_up"], "shift": ["scan_clk"]}
SETUP_CHECKS = ("setup", "output_setup", "recovery")
HOLD_CHECKS = ("hold", "output_hold", "removal")
COPIES = ("slice0", "slice1")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_read.tcl")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBLEM = re.compile(r"^\s*\[?(warning|error)\b", re.IGNORECASE)


class Session:
    def __init__(self, name, part, mode, corner, env, timed, timer="router"):
        self.timer = timer
        self.name = name if timer == "router" else f"{name}@{timer}"
        self.part = part
        self.mode = mode
        self.corner = corner
        self.env = env
        self.timed = timed
        self.sdc = os.path.basename(env.get("SDC", "")) or "-"
        self.log = None
        self.lines = []
        self.status = None
        self.seconds = 0.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, fromfile_prefix_chars="@")
    parser.add_argument("handoff", nargs="?", default="build/handoff", help="hand-off folder")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off report.json of a level (default build/signoff/LEVEL/report.json)")
    parser.add_argument("--out", default="build/checks/handoff", help="folder for logs, wrapper and report")
    parser.add_argument("--parts", nargs="+", default=list(LEVELS) + ["abstract"],
                        choices=list(LEVELS) + ["abstract"], help="levels to time, and the abstract's own views")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--abstract", default="cfm_top", help="level whose LEF and Liberty are checked as one cell")
    parser.add_argument("--clocks", nargs="+", action="append", default=[], metavar=("MODE", "PIN"),
                        help="a mode and the pins that must be clocks in its Liberty of that mode; repeatable")
    parser.add_argument("--constant-outputs", nargs="+", default=[], metavar="PIN",
                        help="outputs of the abstract that are tied off, so its Liberty gives them no timing group")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=SOURCE",
                        help="read SOURCE in place of FILE of the hand-off folder (or as a new FILE)")
    parser.add_argument("--drop", action="append", default=[], metavar="FILE", help="leave FILE of the hand-off folder out")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference from sign-off, ns")
    parser.add_argument("--compare-timer", default=None, metavar="NAME",
                        help="timer whose slack is held to sign-off's (router, or open when OPEN_TIMER is set)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    return parser.parse_args()


def overlay(handoff, out, swaps, drops):
    """A copy of the hand-off folder of links, with files swapped or left out."""
    folder = os.path.join(out, "handoff")
    shutil.rmtree(folder, ignore_errors=True)
    for root, _, files in os.walk(handoff):
        target = os.path.join(folder, os.path.relpath(root, handoff))
        os.makedirs(target, exist_ok=True)
        for name in files:
            os.symlink(os.path.abspath(os.path.join(root, name)), os.path.join(target, name))
    for name in drops:
        path = os.path.join(folder, name)
        if not os.path.lexists(path):
            raise SystemExit(f"handoff_check: --drop {name} is not in {handoff}")
        os.remove(path)
    for swap in swaps:
        name, _, source = swap.partition("=")
        if not source or not os.path.isfile(source):
            raise SystemExit(f"handoff_check: --swap {swap} names no file")
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if os.path.lexists(path):
            os.remove(path)
        shutil.copyfile(source, path)
    return folder


def netlist_ports(path, module):
    """Ports of a module by bit, with their direction."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def write_wrapper(path, module, ports):
    """Two copies of the abstract side by side, every pin at a port of its own."""
    buses = {}
    for bit, direction in ports.items():
        match = re.match(r"(.+)\[(\d+)\]$", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    wrapper = f"{module}_pair"
    names = [f"{copy}_{base}" for copy in COPIES for base in buses]
    lines = [f"module {wrapper} ({', '.join(names)});"]
    for copy in COPIES:
        for base, (direction, indices) in buses.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            lines.append(f"  {direction} {width}{copy}_{base};")
    for number, copy in enumerate(COPIES):
        connections = ", ".join(f".{base}({copy}_{base})" for base in buses)
        lines.append(f"  {module} u_slice{number} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return wrapper


def choose_sdc(folder, mode, corner):
    for name in (f"{mode}_{corner}.sdc", f"{mode}.sdc"):
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            return path
    return None


def signoff_figures(path):
    """Worst slack of each side by mode and corner name, from sign-off's slack items."""
    figures = {}
    with open(path) as handle:
        items = json.load(handle)["checks"]["slack"]["items"]
    for item in items:
        parts = item["name"].split("/")
        match = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?)", item.get("text", ""))
        if len(parts) != 3 or not match:
            continue
        check, mode, corner = parts
        side = "setup" if check in SETUP_CHECKS else "hold" if check in HOLD_CHECKS else None
        if side is None:
            continue
        key = (mode, corner, side)
        figures[key] = min(figures.get(key, float("inf")), float(match.group(1)))
    return figures


def run(commands, session, out):
    session.log = os.path.join(out, "logs", f"{session.name}.log")
    command = commands[session.timer]
    start = time.time()
    with open(session.log, "w") as log:
        try:
            session.status = subprocess.run(command + [SCRIPT], cwd=ROOT, env=dict(os.environ, **session.env),
                                            stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"{command[0]} not run: {error}\n")
    session.seconds = time.time() - start
    with open(session.log, errors="replace") as log:
        session.lines = log.read().splitlines()
    return session


def listing(names, limit=5):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def judge(session):
    """Problems, endpoints, drivers and worst slacks that a session's log tells."""
    found = {"problems": [], "open": [], "missing": [], "bounded": [], "no_load": [], "unloaded": [],
             "worst": {}, "lef_pin": {}, "lib_pin": {}}
    section = None
    done = False
    for line in session.lines:
        if not line.startswith("handoff_read: "):
            if section and PROBLEM.search(line):
                found["problems"].append(f"{section}: {line.strip()}")
            continue
        words = line.split()[1:]
        kind = words[0]
        if kind == "begin":
            section = " ".join(words[1:])
        elif kind == "end":
            section = None
        elif kind == "error":
            found["problems"].append(" ".join(words[1:]))
        elif kind == "unannotated":
            found["unloaded" if words[1] == "unloaded" else "missing"].append(words[3])
        elif kind == "unconstrained":
            found[{"max_delay": "bounded", "no_load": "no_load"}.get(words[1], "open")].append(words[2:])
        elif kind == "worst":
            found["worst"][words[1]] = float(words[2])
        elif kind in ("lef_pin", "lib_pin"):
            found[kind][words[1]] = words[2:]
        elif kind == "done":
            done = True
    if found["missing"]:
        found["problems"].append(f"{len(found['missing'])} loaded nets have no parasitics: {listing(found['missing'])}")
    if found["open"]:
        names = [words[0] for words in found["open"]]
        found["problems"].append(f"{len(names)} endpoints are unconstrained: {listing(names)}")
    found["done"] = done
    if not done:
        found["problems"].append(f"session ended early (exit {session.status}), see {session.log}")
    return found


def columns(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def pins_without_timing(path):
    """Output pins of a Liberty cell that have no timing group, by a plain reading of the text."""
    found, pin, depth, pin_depth, timed, output = [], None, 0, 0, False, False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match and pin is None:
                pin, pin_depth, timed, output = match.group(1), depth, False, False
            elif pin is not None and re.match(r"\s*timing\s*\(", line):
                timed = True
            elif pin is not None and re.match(r"\s*direction\s*:\s*output", line):
                output = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if output and not timed:
                    found.append(pin)
                pin = None
    return found


def compare_pins(pins, ports, clocks, lib_name):
    """Pins of a Liberty view against the LEF and the netlist, and exactly the mode's clocks as clocks."""
    problems = []
    lef = {name: fields[0].lower() for name, fields in pins["lef_pin"].items()
           if fields[1] not in ("POWER", "GROUND")}
    # a timer may list a bus beside its bits
    buses = {name.split("[")[0] for name in pins["lib_pin"] if "[" in name}
    lib = {name: fields[0].lower() for name, fields in pins["lib_pin"].items() if name not in buses}
    for other_name, other in (("LEF", lef), ("netlist", ports)):
        for name in sorted(set(lib) - set(other)):
            problems.append(f"{name} is in {lib_name} but not in the {other_name}")
        for name in sorted(set(other) - set(lib)):
            problems.append(f"{name} is in the {other_name} but not in {lib_name}")
        for name in sorted(set(lib) & set(other)):
            if lib[name] != other[name]:
                problems.append(f"{name} is {lib[name]} in {lib_name} but {other[name]} in the {other_name}")
    for clock in clocks:
        fields = pins["lib_pin"].get(clock)
        if fields is None or fields[1] != "1":
            problems.append(f"{clock} is not a clock in {lib_name}")
    for name, fields in sorted(pins["lib_pin"].items()):
        if fields[1] == "1" and name not in clocks:
            problems.append(f"{name} is a clock in {lib_name}, which is no clock of its mode")
    return problems


def main():
    arguments = parse_arguments()
    started = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    for variable in ("PNR", "PDK_ROOT", "PLATFORM_DIR"):
        if not os.environ.get(variable):
            raise SystemExit(f"handoff_check: {variable} is not set")
    if not os.path.isdir(arguments.handoff):
        raise SystemExit(f"handoff_check: {arguments.handoff} is not a folder")
    handoff = os.path.abspath(arguments.handoff)
    if arguments.swap or arguments.drop:
        handoff = overlay(handoff, out, arguments.swap, arguments.drop)

    # The router reads every set. The open timer that sign-off runs reads it
    # again where OPEN_TIMER names it, since the router's timer was seen to
    # take a reference pin's early arrival for an output delay, up to 0.053 ns
    # from sign-off's figure on the same files. Each timer's own thread count
    # would multiply by the sessions side by side.
    commands = {"router": shlex.split(os.environ["PNR"])}
    if os.environ.get("OPEN_TIMER"):
        commands["open"] = shlex.split(os.environ["OPEN_TIMER"])
    for command in commands.values():
        if "-threads" in command:
            command[command.index("-threads") + 1] = str(arguments.threads)
        else:
            command += ["-threads", str(arguments.threads)]
    compared = arguments.compare_timer or ("open" if "open" in commands else "router")
    if compared not in commands:
        raise SystemExit(f"handoff_check: no timer {compared}; set OPEN_TIMER for the open one")

    mode_clocks = dict(SLICE_CLOCKS)
    for entry in arguments.clocks:
        if entry[0] not in MODES or len(entry) < 2:
            raise SystemExit(f"handoff_check: --clocks {' '.join(entry)} is not MODE PIN...")
        mode_clocks[entry[0]] = entry[1:]

    reports = {}
    for pair in arguments.signoff:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"handoff_check: --signoff {pair} is not LEVEL=REPORT")
        reports[level] = path
    problems = []

    def need(name):
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
            return None
        return path

    # sessions of each level, mode and corner
    sessions, skipped = [], []
    for level in (part for part in LEVELS if part in arguments.parts):
        netlist = need(f"{level}/{level}.v")
        for corner in arguments.corners:
            lefs, libs = [], []
            if level != PARTITION:
                lefs = [need(f"{PARTITION}/{PARTITION}.lef")]
                libs = [need(f"{PARTITION}/{PARTITION}_{corner}.lib")]
            # the typical corner is read and annotated but not timed
            spef = f"{level}/{level}_{corner}.spef"
            if corner in TIMED_CORNERS:
                spef = need(spef)
            else:
                spef = os.path.join(handoff, spef) if os.path.isfile(os.path.join(handoff, spef)) else ""
            for mode in arguments.modes:
                sdc = choose_sdc(os.path.join(handoff, level, "sdc"), mode, corner)
                if sdc is None:
                    problems.append(f"{level}/sdc holds neither {mode}_{corner}.sdc nor {mode}.sdc")
                if None in lefs + libs or netlist is None or spef is None or sdc is None:
                    skipped.append(f"{level}_{mode}_{corner}")
                    continue
                env = dict(HANDOFF=handoff, CORNER=corner, DESIGN=level, NETLIST=netlist, SDC=sdc, SPEF=spef,
                           VIEW_LEFS=" ".join(lefs), VIEW_LIBS=" ".join(libs),
                           TIMED="1" if corner in TIMED_CORNERS else "0")
                for timer in commands:
                    sessions.append(Session(f"{level}_{mode}_{corner}", level, mode, corner, env, corner in TIMED_CORNERS,
                                            timer))

    # the abstract's own views, one session for each mode and corner
    ports = {}
    if "abstract" in arguments.parts:
        model = arguments.abstract
        lef = need(f"{model}/{model}.lef")
        netlist = need(f"{model}/{model}.v")
        wrapper_path = os.path.join(out, f"{model}_pair.v")
        if netlist:
            ports = netlist_ports(netlist, model)
            if not ports:
                problems.append(f"{model}/{model}.v declares no ports of {model}")
            wrapper = write_wrapper(wrapper_path, model, ports)
        for mode in arguments.modes:
            for corner in arguments.corners:
                library = need(f"{model}/{model}_{mode}_{corner}.lib")
                if None in (lef, netlist, library) or not ports:
                    skipped.append(f"abstract_{mode}_{corner}")
                    continue
                env = dict(HANDOFF=handoff, CORNER=corner, DESIGN=wrapper, WRAPPER=wrapper_path, MODEL=model,
                           VIEW_LEFS=lef, VIEW_LIBS=library, COPIES=" ".join(COPIES), TIMED="0")
                sdc = os.path.join(handoff, model, "sdc", f"slice_{mode}_{corner}.sdc")
                if os.path.isfile(sdc):
                    env.update(SDC=sdc, TIMED="1" if corner in TIMED_CORNERS else "0")
                for timer in commands:
                    sessions.append(Session(f"abstract_{mode}_{corner}", "abstract", mode, corner, env,
                                            env["TIMED"] == "1", timer))

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        finished = list(pool.map(lambda session: run(commands, session, out), sessions))

    # judgement
    figures, paths = {}, {}
    for level in LEVELS:
        path = paths[level] = reports.get(level, os.path.join("build", "signoff", level, "report.json"))
        try:
            figures[level] = signoff_figures(path)
        except (OSError, ValueError, KeyError) as error:
            figures[level] = {}
            if level in arguments.parts:
                problems.append(f"sign-off report of {level} not read: {path} ({error})")

    lines = [f"hand-off check of {arguments.handoff}"]
    lines += [f"with {source} in place of {name}" for name, _, source in (swap.partition("=") for swap in arguments.swap)]
    lines += [f"without {name}" for name in arguments.drop]
    lines += [f"sign-off figures of {level}: {paths[level]}" for level in LEVELS if level in arguments.parts]
    lines.append("")
    table = [("session", "sdc", "spef", "seconds", "problems")]
    rows = []
    timed = {}
    bounded, dangling, unloaded, constant = [], [], [], []
    for session in finished:
        found = judge(session)
        if session.part == "abstract":
            lib_name = os.path.basename(session.env["VIEW_LIBS"])
            found["problems"] += compare_pins(found, ports, mode_clocks[session.mode], lib_name)

            # A tied-off output has no arc, so each copy's port is an
            # unconstrained endpoint of the wrapper, and only those may be.
            tied = {f"{copy}_{name}" for copy in COPIES for name in arguments.constant_outputs}
            names = [words[0] for words in found["open"]]
            if names and set(names) <= tied:
                found["problems"] = [problem for problem in found["problems"]
                                     if not problem.endswith(f"endpoints are unconstrained: {listing(names)}")]

            # The timer warns once for the outputs that have no timing group,
            # which must be exactly the tied-off ones.
            untimed = pins_without_timing(session.env["VIEW_LIBS"])
            declared = set(arguments.constant_outputs)
            if set(untimed) == declared:
                found["problems"] = [problem for problem in found["problems"]
                                     if not ("STA-9716" in problem and "has no timing group" in problem)]
                if declared:
                    constant.append((session.name, sorted(declared)))
            else:
                for name in sorted(set(untimed) - declared):
                    found["problems"].append(f"output {name} has no timing group in {lib_name}")
                for name in sorted(declared - set(untimed)):
                    found["problems"].append(f"{name} is named as tied off but has a timing group in {lib_name}")
        problems += [f"{session.name}: {problem}" for problem in found["problems"]]
        table.append((session.name, session.sdc, os.path.basename(session.env.get("SPEF", "")) or "-",
                      f"{session.seconds:.1f}", str(len(found["problems"]))))
        bounded += [(session.name, *words) for words in found["bounded"]]
        dangling += [(session.name, words[0]) for words in found["no_load"]]
        if found["unloaded"]:
            unloaded.append((session.name, found["unloaded"]))
        if not session.timed:
            continue
        for side in ("setup", "hold"):
            value = found["worst"].get(side)
            if value is not None and abs(value) > 1e20:
                value = None
            key = (session.part, session.mode, session.corner, side)
            timed.setdefault(key, {})[session.timer] = value
            if not found["done"]:
                continue
            if value is None:
                problems.append(f"{session.name}: no {side} path timed")

    # worst slack of each timer beside sign-off's; the compared timer is held to it
    others = [timer for timer in commands if timer != compared]
    for key, values in timed.items():
        part, mode, corner, side = key
        value = values.get(compared)
        reference = None
        if part in LEVELS:
            reference = figures[part].get((mode, CORNER_NAMES[corner], side))
        flag = ""
        if value is None:
            flag = "not timed"
        elif part in LEVELS and reference is None:
            flag = "FAIL, no sign-off figure"
            problems.append(f"{part}_{mode}_{corner}: no sign-off figure for {side}")
        elif reference is not None and abs(value - reference) > arguments.tolerance:
            flag = "FLAG"
            problems.append(f"{part}_{mode}_{corner}: {side} {value:.4f} ns ({compared} timer) against sign-off "
                            f"{reference:.4f} ns, {value - reference:+.4f} ns apart")
        row = [part, mode, corner, side, "-" if value is None else f"{value:.4f}",
               "-" if reference is None else f"{reference:.4f}",
               "-" if value is None or reference is None else f"{value - reference:+.4f}"]
        for timer in others:
            other = values.get(timer)
            row += ["-" if other is None else f"{other:.4f}",
                    "-" if other is None or reference is None else f"{other - reference:+.4f}"]
        rows.append(tuple(row + [flag]))

    table += [(name, "-", "-", "-", "not run, inputs missing") for name in skipped]
    lines += columns(table)
    if bounded:
        lines += ["", "Endpoints that the timer counts as unconstrained, bounded by set_max_delay (constrained here):"]
        lines += [f"  {name}: {pin} from {start}, slack {slack} ns" for name, pin, slack, start in bounded]
    if dangling:
        lines += ["", "Input ports that the timer counts as unconstrained endpoints and that reach no cell (not endpoints):"]
        ports_by_name = {}
        for name, port in dangling:
            ports_by_name.setdefault(port, []).append(name)
        lines += [f"  {port} in {len(names)} sessions" for port, names in ports_by_name.items()]
    if constant:
        lines += ["", "Tied-off outputs, which the abstract's Liberty gives no timing group, so the wrapper's ports on them "
                  "are unconstrained (not counted):"]
        lines += [f"  {name}: {' '.join(pins)}" for name, pins in constant]
    if unloaded:
        lines += ["", "Drivers without a load, which the SPEF leaves out (not counted):"]
        lines += [f"  {name}: {len(names)}, {listing(names, 3)}" for name, names in unloaded]
    if rows:
        header = ["level", "mode", "corner", "check", compared, "sign-off", "diff"]
        for timer in others:
            header += [timer, "diff"]
        header = tuple(header + [""])
        lines += ["", f"Worst slack in ns, flagged where the {compared} timer is over {arguments.tolerance} ns "
                  "from sign-off (the abstract has no sign-off figure):", ""]
        lines += columns([header] + rows)

    lines += ["", f"sessions: {len(finished)}, {arguments.jobs} side by side, "
              f"{sum(session.seconds for session in finished):.0f} s in all, check took {time.time() - started:.0f} s"]
    problems = list(dict.fromkeys(problems))
    if problems:
        lines += ["", f"FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}"] + [f"  {problem}" for problem in problems]
    else:
        lines += ["", "PASS"]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
