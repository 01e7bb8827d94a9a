#!/usr/bin/env python3
"""Judge a level's spare cells on its final DEF against the level's spare plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

DEFAULT_LEF = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"),
                           "lef", "sg13g2_stdcell.lef")
TIE_MASTERS = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
TIE_FANOUT = 8
SCAN_PINS = ("SCD", "SCE")
LISTED = 5

# The delay cells (sg13g2_dlygate*) also match *dl*, so latches are taken as dlh* and dll* only.
REGISTER = re.compile(r"sg13g2_\w*(df|dl[hl])\w*$")
FILLER = re.compile(r"sg13g2_(fill|decap)_\w+$")


class ReadError(Exception):
    pass


def open_input(path, what):
    if not os.path.isfile(path):
        raise ReadError(f"{what} {path} is missing")
    return open(path)


def read_plan(path):
    kinds = {}
    regions = {}
    bounds = {}
    with open_input(path, "plan") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields[0] == "kind" and len(fields) == 4:
                    kinds[fields[1]] = (fields[2], int(fields[3]))
                elif fields[0] == "region" and len(fields) == 8:
                    x0, y0, x1, y1 = (float(value) for value in fields[2:6])
                    if x1 <= x0 or y1 <= y0:
                        raise ValueError
                    regions[fields[1]] = (x0, y0, x1, y1, int(fields[6]), int(fields[7]))
                elif fields[0] == "bound" and len(fields) == 3:
                    bounds[fields[1]] = float(fields[2])
                else:
                    raise ValueError
            except ValueError:
                raise ReadError(f"line {number} of {path} not read: {line.strip()}")
    if not kinds or not regions:
        raise ReadError(f"{path} holds no {'kind' if not kinds else 'region'} line")
    for kind in bounds:
        if kind != "*" and kind not in kinds:
            raise ReadError(f"{path} bounds {kind}, which is no kind of the plan")
    for kind in kinds:
        if kind not in bounds and "*" not in bounds:
            raise ReadError(f"{path} gives no bound for {kind}")
    return kinds, regions, {kind: bounds.get(kind, bounds.get("*")) for kind in kinds}


def read_patches(paths):
    """Spares that the patches take, as {spare: (gate, kind, where)}, and the lines that name none."""
    named = {}
    faults = []
    for path in paths:
        with open_input(path, "patch") as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split("#", 1)[0].split()
                if not fields or fields[0] != "gate":
                    continue
                where = f"{path}:{number}"
                if len(fields) == 3:
                    faults.append(f"{where}: gate {fields[1]} names no spare, the patch must name its spares")
                elif len(fields) != 4:
                    faults.append(f"{where}: expected gate NAME KIND SPARE, read {line.strip()}")
                elif fields[3] in named:
                    faults.append(f"{where}: {fields[3]} is taken by {named[fields[3]][2]} already")
                else:
                    named[fields[3]] = (fields[1], fields[2], where)
    return named, faults


def read_clocks(corner, path):
    """Rows of spare_clocks.tcl's table of spare flops at one corner, by spare."""
    rows = {}
    names = None
    with open_input(path, f"{corner} clock table") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if names is None:
                names = fields
                if names[:9] != ["spare", "state", "net", "leaf", "gate", "clock", "arrival_ns", "mean_ns", "offset_ns"]:
                    raise ReadError(f"line {number} of {path} is not the spare flop table's header")
                continue
            if len(fields) != len(names):
                raise ReadError(f"line {number} of {path} not read: {line}")
            rows[fields[0]] = dict(zip(names, fields))
    if names is None:
        raise ReadError(f"{path} holds no table")
    return rows


def read_lef(path):
    macros = {}
    macro = pin = None
    with open_input(path, "LEF") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                macro = {"class": "", "size": None, "pins": {}}
                macros[fields[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif fields[0] == "CLASS":
                macro["class"] = " ".join(field for field in fields[1:] if field != ";")
            elif fields[0] == "SIZE":
                try:
                    macro["size"] = (float(fields[1]), float(fields[3]))
                except (IndexError, ValueError):
                    raise ReadError(f"{path} has a SIZE line that is not read: {line.strip()}")
            elif fields[0] == "PIN" and len(fields) > 1:
                pin = fields[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif fields[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin:
                macro["pins"][pin]["use"] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] in macros:
                    macro = pin = None
    if not macros:
        raise ReadError(f"{path} holds no MACRO")
    return macros


def statements(lines, path, section):
    """Yield (line number, tokens) for each '- ... ;' statement up to END section."""
    tokens = []
    start = 0
    skipping = False
    for number, line in lines:
        # routing of a net is read only for the ';' that ends it
        if skipping and ";" not in line:
            continue
        words = line.split()
        if not tokens and not skipping and words[:2] == ["END", section]:
            return
        for word in words:
            if skipping:
                if word == ";":
                    skipping = False
                    yield start, tokens
                    tokens = []
                continue
            if not tokens:
                if word != "-":
                    raise ReadError(f"line {number} of {path} not read in {section}: {line.strip()}")
                start = number
            if word == ";":
                yield start, tokens
                tokens = []
            elif section == "NETS" and word == "+" and tokens.count("(") == tokens.count(")"):
                skipping = True
            else:
                tokens.append(word)
    raise ReadError(f"{path} ends inside {section}")


def read_def(path):
    components = {}
    nets = {}
    declared = {}
    dbu = None
    with open_input(path, "DEF") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    declared[words[0]] = int(words[1])
            except (IndexError, ValueError):
                raise ReadError(f"line {number} of {path} not read: {line.strip()}")
            if words[:1] == ["COMPONENTS"]:
                for start, tokens in statements(lines, path, "COMPONENTS"):
                    components[tokens[1]] = component(tokens, start, path)
            elif words[:1] == ["NETS"]:
                for start, tokens in statements(lines, path, "NETS"):
                    nets[tokens[1]] = connections(tokens, start, path)
    if dbu is None:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS line")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise ReadError(f"{path} has no {section} section")
        if declared[section] != len(found):
            raise ReadError(f"{path} declares {declared[section]} {section} and {len(found)} were read")
    return dbu, components, nets


def component(tokens, number, path):
    if len(tokens) < 3:
        raise ReadError(f"component at line {number} of {path} not read")
    entry = {"master": tokens[2], "location": None, "orient": "N"}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                entry["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                entry["orient"] = tokens[index + 5]
            except (IndexError, ValueError):
                raise ReadError(f"placement of {tokens[1]} at line {number} of {path} not read")
    return entry


def connections(tokens, number, path):
    pins = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "(" or ")" not in tokens[index:]:
            raise ReadError(f"net {tokens[1]} at line {number} of {path} not read")
        close = tokens.index(")", index)
        if close - index < 3:
            raise ReadError(f"net {tokens[1]} at line {number} of {path} not read")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return pins


def outline(entry, macros, dbu):
    width, height = (round(size * dbu) for size in macros[entry["master"]]["size"])
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["location"]
    return x, y, x + width, y + height


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def listing(items):
    items = sorted(items)
    shown = ", ".join(items[:LISTED])
    return shown + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--plan", required=True, help="the level's spare plan")
    parser.add_argument("--lef", default=DEFAULT_LEF, help="standard-cell LEF")
    parser.add_argument("--tsv", required=True, help="every figure as a table")
    parser.add_argument("--patch", action="append", default=[],
                        help="a metal-only patch whose gate lines name the spares it uses; repeatable")
    parser.add_argument("--clock-pin", default="CLK", help="the spare flops' clock pin")
    parser.add_argument("--clocks", nargs=2, action="append", default=[], metavar=("CORNER", "TABLE"),
                        help="spare_clocks.tcl's table of spare flops at a corner; repeatable")
    args = parser.parse_args()
    level = args.level

    try:
        kinds, regions, bounds = read_plan(args.plan)
        macros = read_lef(args.lef)
        dbu, components, nets = read_def(args.def_path)
        named, patch_faults = read_patches(args.patch)
        clock_tables = [(corner, read_clocks(corner, path)) for corner, path in args.clocks]
    except (ReadError, OSError) as error:
        print(f"{level} FAIL {error}")
        sys.exit(1)

    results = []
    records = []

    def judge(item, faults, detail):
        passed = not faults
        results.append((item, passed, detail if passed else listing(faults)))

    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    # spares by name
    region_names = "|".join(re.escape(name) for name in sorted(regions, key=len, reverse=True))
    kind_names = "|".join(re.escape(name) for name in sorted(list(kinds) + list(TIE_MASTERS), key=len, reverse=True))
    pattern = re.compile(rf"spare_(?P<cluster>(?P<region>{region_names})(?P<index>\d\d))_(?P<kind>{kind_names})_\d+$")
    spares = {}
    faults = []
    for name, entry in components.items():
        if not name.startswith("spare_"):
            continue
        match = pattern.match(name)
        if not match:
            faults.append(f"{name} is named for no region and kind of the plan")
            continue
        *_, columns, rows = regions[match["region"]]
        kind = match["kind"]
        master = TIE_MASTERS.get(kind) or kinds[kind][0]
        if int(match["index"]) >= columns * rows:
            faults.append(f"{name} is of cluster {match['cluster']}, which the plan does not have")
        elif entry["master"] != master:
            faults.append(f"{name} is {entry['master']}, not {master}")
        elif master not in macros or not macros[master]["size"]:
            faults.append(f"{name}: {master} is not in {args.lef}")
        elif entry["location"] is None:
            faults.append(f"{name} is not placed")
        else:
            spares[name] = {"cluster": match["cluster"], "kind": kind, "master": master,
                            "box": outline(entry, macros, dbu)}
    if not spares and not faults:
        faults.append("no spare cell in the DEF")
    judge("names", faults, f"{plural(len(spares), 'spare cell')}, each of its kind's master")

    # placement against the regions
    boxes = {name: tuple(round(value * dbu) for value in region[:4]) for name, region in regions.items()}
    found = defaultdict(int)
    faults = []
    for name, spare in spares.items():
        left, bottom, right, top = spare["box"]
        inside = [region for region, (x0, y0, x1, y1) in boxes.items()
                  if left >= x0 and bottom >= y0 and right <= x1 and top <= y1]
        if not inside:
            faults.append(f"{name} at ({left / dbu:.2f}, {bottom / dbu:.2f}) is outside every region")
            continue
        spare["region"] = inside[0]
        found[inside[0], spare["kind"]] += 1
    judge("placement", faults, "every spare cell lies inside a region")

    for region, (*_, columns, rows) in regions.items():
        missing = [f"{kind} missing" for kind in kinds if not found[region, kind]]
        judge(f"region {region}", missing, f"{plural(len(kinds), 'kind')} in {plural(columns * rows, 'cluster')}")
        for kind, (master, count) in list(kinds.items()) + [(tie, (TIE_MASTERS[tie], 0)) for tie in TIE_MASTERS]:
            planned = count * columns * rows if count else ""
            result = "" if not count else ("PASS" if found[region, kind] else "FAIL")
            records.append(("count", region, kind, found[region, kind], planned, master, result))

    # registers
    registers = {}
    faults = []
    for name, entry in components.items():
        if name.startswith("spare_") or not REGISTER.match(entry["master"]):
            continue
        if entry["location"] is None:
            faults.append(f"{name} is not placed")
        elif not macros.get(entry["master"], {}).get("size"):
            faults.append(f"{name}: {entry['master']} is not in {args.lef}")
        else:
            left, bottom, right, top = outline(entry, macros, dbu)
            registers[name] = ((left + right) / 2, (bottom + top) / 2)
    judge("registers", faults if registers else ["no register in the DEF"], f"{plural(len(registers), 'register')} placed")

    # nearest spare of each kind from every register
    worst = {}
    for kind in kinds:
        centres = [(name, (spare["box"][0] + spare["box"][2]) / 2, (spare["box"][1] + spare["box"][3]) / 2)
                   for name, spare in spares.items() if spare["kind"] == kind]
        if not centres or not registers:
            worst[kind] = None
            judge(f"distance {kind}", [f"no {'spare of the kind' if not centres else 'register'}"], "")
            records.append(("distance", "", kind, "", f"{bounds[kind]:g}", "", "FAIL"))
            continue
        far = (-1.0, "", "")
        for register, (x, y) in registers.items():
            nearest = min((abs(x - cx) + abs(y - cy), spare) for spare, cx, cy in centres)
            if nearest[0] > far[0]:
                far = (nearest[0], register, nearest[1])
        distance = far[0] / dbu
        worst[kind] = (distance, far[1], far[2])
        detail = f"{distance:.1f} um from {far[1]} to {far[2]}, bound {bounds[kind]:g}"
        judge(f"distance {kind}", [] if distance <= bounds[kind] else [detail], detail)
        records.append(("distance", "", kind, f"{distance:.1f}", f"{bounds[kind]:g}", f"{far[1]} {far[2]}",
                     "PASS" if distance <= bounds[kind] else "FAIL"))

    # connection audit
    def direction(inst, pin):
        return macros[spares[inst]["master"]]["pins"].get(pin, {}).get("direction")

    tie_of = {}
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst in spares and spares[inst]["kind"] in TIE_MASTERS
                   and direction(inst, pin) == "OUTPUT"]
        if drivers:
            tie_of[net] = (drivers, pins)

    scan_nets = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN" and pin.startswith("scan"):
                scan_nets.add(net)
            elif pin in SCAN_PINS and inst in components and inst not in spares:
                scan_nets.add(net)

    # A spare is in use once an input sits on a net that no tie drives or an output drives a pin. A used
    # spare that a patch names for its own kind is accepted whole, as its pins are the patch's to set.
    accepted = {name for name, (gate, kind, where) in named.items()
                if name in spares and spares[name]["kind"] == kind and kind in kinds}
    def driven(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return True
            master = components.get(inst, {}).get("master")
            if macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                return True
        return False

    tied = []
    opened = []
    polarity = []
    scan = []
    unclocked = []
    clock_nets = defaultdict(int)
    used = set()
    for name, spare in sorted(spares.items()):
        if spare["kind"] in TIE_MASTERS:
            continue
        flop = REGISTER.match(spare["master"])
        pin_faults = defaultdict(list)
        in_use = False
        for pin, figures in macros[spare["master"]]["pins"].items():
            if figures["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if figures["direction"] == "OUTPUT":
                if net and len(nets[net]) > 1:
                    pin_faults["opened"].append(f"{name}/{pin} drives {net}")
                    in_use = True
                if flop and net in scan_nets:
                    pin_faults["scan"].append(f"{name}/{pin} is on scan net {net}")
                continue
            if flop and pin in SCAN_PINS and net in scan_nets:
                pin_faults["scan"].append(f"{name}/{pin} is on scan net {net}")

            # A spare flop is clocked at build, so its clock pin is on a driven net other than a tie.
            if flop and pin == args.clock_pin:
                if not net:
                    unclocked.append(f"{name}/{pin} is unconnected")
                elif net in tie_of:
                    unclocked.append(f"{name}/{pin} is on tie net {net}, not on a clock")
                elif not driven(net):
                    unclocked.append(f"{name}/{pin} is on {net}, which nothing drives")
                else:
                    clock_nets[net] += 1
                continue
            drivers = tie_of.get(net, ([], []))[0]
            if net and not drivers:
                in_use = True
            if not net or len(drivers) != 1 or spares[drivers[0]]["cluster"] != spare["cluster"]:
                pin_faults["tied"].append(f"{name}/{pin} is on {net or 'no net'}, not on a tie of {spare['cluster']}")
            elif flop:
                wanted = "tiehi" if pin.endswith("_B") else "tielo"
                if spares[drivers[0]]["kind"] != wanted:
                    pin_faults["polarity"].append(f"{name}/{pin} is on {net}, not on a {wanted}")
        if in_use:
            used.add(name)
            if name in accepted:
                continue
        tied += pin_faults["tied"]
        opened += pin_faults["opened"]
        polarity += pin_faults["polarity"]
        scan += pin_faults["scan"]
    fanout = []
    for net, (drivers, pins) in sorted(tie_of.items()):
        cluster = spares[drivers[0]]["cluster"]
        loads = [(inst, pin) for inst, pin in pins if not (inst in spares and direction(inst, pin) == "OUTPUT")]
        strangers = [f"{inst}/{pin}" for inst, pin in loads if inst not in spares or spares[inst]["cluster"] != cluster]
        if len(drivers) > 1:
            fanout.append(f"{net} has {len(drivers)} ties")
        if len(loads) > TIE_FANOUT:
            fanout.append(f"{net} ties {len(loads)} inputs")
        if strangers:
            fanout.append(f"{net} also reaches {listing(strangers)}")

    # free and used spares
    free = defaultdict(int)
    for name, spare in spares.items():
        if "region" in spare and name not in used:
            free[spare["region"], spare["kind"]] += 1
    for region in regions:
        for kind, (master, count) in kinds.items():
            records.append(("free", region, kind, free[region, kind], found[region, kind], master, ""))
    for name in sorted(used):
        spare = spares[name]
        gate, _, where = named.get(name, ("", "", "named by no patch"))
        records.append(("used", spare.get("region", ""), spare["kind"], name, "", f"{gate} {where}".strip(),
                        "PASS" if name in accepted else "FAIL"))

    taken = accepted & used
    flops = sum(1 for name, spare in spares.items() if REGISTER.match(spare["master"]) and name not in taken)
    aside = f", {plural(len(taken), 'used spare')} of the patches aside" if taken else ""
    flops_taken = sum(1 for name in taken if REGISTER.match(spares[name]["master"]))
    flops_aside = f", {plural(flops_taken, 'used spare flop')} of the patches aside" if flops_taken else ""
    if args.patch:
        faults = list(patch_faults)
        for name, (gate, kind, where) in named.items():
            if kind not in kinds:
                faults.append(f"{where}: {kind} is no spare kind of the plan")
            elif name not in spares:
                faults.append(f"{where}: {name} is no spare cell of the DEF")
            elif spares[name]["kind"] != kind:
                faults.append(f"{where}: {name} is a {spares[name]['kind']} spare, not {kind}")
            elif name not in used:
                faults.append(f"{where}: {name} is named for {gate} but found unused, "
                              "no input off its ties and no output driving a pin")
        judge("patches", faults, f"{plural(len(taken), 'used spare')}, each named by a patch")
    judge("inputs tied", tied, "every spare input is on a tie of its own cluster" + aside)
    judge("outputs open", opened, "no spare output drives a pin" + aside)
    judge("flop ties", polarity,
          f"{plural(flops, 'spare flop')} with D, SCD and SCE low and RESET_B high" + flops_aside)
    spare_flops = sorted(name for name, spare in spares.items() if REGISTER.match(spare["master"]))
    judge("flop clocks", unclocked,
          f"{plural(len(spare_flops), 'spare flop')} on {plural(len(clock_nets), 'driven clock net')}, none on a tie")

    # arrival and gate of every spare flop at each corner, from the timing sessions
    arrivals = {}
    if clock_tables:
        faults = []
        for corner, rows in clock_tables:
            for name in spare_flops:
                row = rows.get(name)
                if row is None:
                    faults.append(f"{name} is not in the {corner} table")
                    continue
                if row["gate"] != "-":
                    faults.append(f"{name} is behind clock gate {row['gate']} at {corner}")
                try:
                    arrivals[name, corner] = (row["leaf"], row["gate"], float(row["arrival_ns"]),
                                              float(row["offset_ns"]), float(row["mean_ns"]))
                except ValueError:
                    faults.append(f"{name} has no clock arrival at {corner}")
            for name in sorted(set(rows) - set(spare_flops)):
                faults.append(f"{name} of the {corner} table is no spare flop of the DEF")
        corners = " and ".join(corner for corner, _ in clock_tables)
        judge("flop arrivals", faults,
              f"{plural(len(spare_flops), 'spare flop')} with no gate above, timed at {corners}")
        for name in spare_flops:
            for corner, _ in clock_tables:
                if (name, corner) in arrivals:
                    leaf, gate, arrival, offset, mean = arrivals[name, corner]
                    records.append(("clock", spares[name].get("region", ""), corner, f"{arrival:.3f}", f"{mean:.3f}",
                                    f"{name} {leaf} {gate} {offset:+.3f}", ""))
    judge("scan", scan, "no spare flop is on a scan net" + flops_aside)
    judge("tie nets", fanout, f"{plural(len(tie_of), 'tie net')}, each with at most {TIE_FANOUT} inputs of its own cluster")

    # area without fill and decap
    level_area = 0.0
    other = defaultdict(int)
    for name, entry in components.items():
        macro = macros.get(entry["master"])
        if not macro or not macro["size"]:
            other[entry["master"]] += 1
        elif not FILLER.match(entry["master"]) and macro["class"] != "CORE SPACER":
            level_area += macro["size"][0] * macro["size"][1]
    spare_area = defaultdict(float)
    for spare in spares.values():
        width, height = macros[spare["master"]]["size"]
        spare_area["ties" if spare["kind"] in TIE_MASTERS else spare["kind"]] += width * height
    total = sum(spare_area.values())
    share = 100 * total / level_area if level_area else 0.0
    records.append(("area", "", "spares", f"{total:.1f}", "", "um2, ties included", ""))
    records.append(("area", "", "ties", f"{spare_area['ties']:.1f}", "", "um2", ""))
    records.append(("area", "", "standard cells", f"{level_area:.1f}", "", "um2, without fill and decap", ""))
    records.append(("area", "", "share", f"{share:.2f}", "", "percent", ""))

    # report
    print(f"spare cells of {level}, {args.def_path} against {args.plan}\n")
    print("found/planned per region, by placed location")
    print(f"{'kind':8} {'master':18}" + "".join(f" {region:>9}" for region in regions) + f" {'total':>9}")
    for kind, master in [(kind, kinds[kind][0]) for kind in kinds] + list(TIE_MASTERS.items()):
        counts = [found[region, kind] for region in regions]
        cells = [f"{count}/{kinds[kind][1] * regions[region][4] * regions[region][5]}" if kind in kinds else str(count)
                 for region, count in zip(regions, counts)]
        print(f"{kind:8} {master:18}" + "".join(f" {cell:>9}" for cell in cells) + f" {sum(counts):9}")
    if used:
        print(f"\nfree/found per region, {plural(len(used), 'spare')} in use left out")
        print(f"{'kind':8} {'master':18}" + "".join(f" {region:>9}" for region in regions) + f" {'total':>9}")
        for kind, (master, count) in kinds.items():
            cells = [f"{free[region, kind]}/{found[region, kind]}" for region in regions]
            print(f"{kind:8} {master:18}" + "".join(f" {cell:>9}" for cell in cells)
                  + f" {sum(free[region, kind] for region in regions):9}")
    if named:
        print("\nspares that the patches name")
        print(f"{'spare':28} {'kind':8} {'cluster':10} {'gate':16} {'state':8} patch line")
        for name, (gate, kind, where) in named.items():
            cluster = spares[name]["cluster"] if name in spares else "-"
            state = "used" if name in used else "unused" if name in spares else "missing"
            print(f"{name:28} {kind:8} {cluster:10} {gate:16} {state:8} {where}")
    print(f"\nlargest distance from any of {len(registers)} registers to the nearest spare, used or free, "
          "Manhattan between cell centres")
    print(f"{'kind':8} {'worst um':>9} {'bound':>7}  register to nearest spare")
    for kind in kinds:
        if worst[kind]:
            distance, register, spare = worst[kind]
            print(f"{kind:8} {distance:9.1f} {bounds[kind]:7g}  {register} to {spare}")
        else:
            print(f"{kind:8} {'-':>9} {bounds[kind]:7g}  none")
    if clock_tables:
        corners = [corner for corner, _ in clock_tables]
        print("\nclock arrival of each spare flop, late rising edge, and its offset from the mean of the level's "
              "own registers")
        print(f"{'spare':26} {'leaf':28} {'gate':6}" + "".join(f" {corner + ' ns':>9} {'offset':>7}" for corner in corners))
        for name in spare_flops:
            leaf, gate = next((arrivals[name, corner][:2] for corner in corners if (name, corner) in arrivals), ("-", "-"))
            cells = []
            for corner in corners:
                if (name, corner) in arrivals:
                    _, _, arrival, offset, _ = arrivals[name, corner]
                    cells.append(f" {arrival:9.3f} {offset:+7.3f}")
                else:
                    cells.append(f" {'-':>9} {'-':>7}")
            print(f"{name:26} {leaf:28} {gate:6}" + "".join(cells))
        for corner in corners:
            offsets = [arrivals[name, corner][3] for name in spare_flops if (name, corner) in arrivals]
            means = [arrivals[name, corner][4] for name in spare_flops if (name, corner) in arrivals]
            if offsets:
                print(f"{corner}: register mean {means[0]:.3f} ns, spare flops {min(offsets):+.3f} to {max(offsets):+.3f} ns "
                      f"from it, mean {sum(offsets) / len(offsets):+.3f} ns")
    print(f"\nspare area {total:.1f} um2 ({spare_area['ties']:.1f} of it ties), "
          f"standard cells {level_area:.1f} um2 without fill and decap, share {share:.2f} %")
    if other:
        print("not counted as standard cells: " + ", ".join(f"{count} {master}" for master, count in sorted(other.items())))
    print()

    for item, passed, detail in results:
        print(f"{level} {'PASS' if passed else 'FAIL'} {item}: {detail}")
    failed = [item for item, passed, detail in results if not passed]

    try:
        with open(args.tsv, "w") as table:
            table.write("item\tplace\tkind\tfigure\tlimit\tdetail\tresult\n")
            for record in records:
                table.write("\t".join(str(field) for field in record) + "\n")
            for item, passed, detail in results:
                table.write(f"check\t\t{item}\t\t\t{detail}\t{'PASS' if passed else 'FAIL'}\n")
    except OSError as error:
        print(f"{level} FAIL {error}")
        sys.exit(1)

    if failed:
        print(f"{level} FAIL {len(failed)} of {len(results)} items: {', '.join(failed)}")
        sys.exit(1)
    print(f"{level} PASS {len(results)} items")


if __name__ == "__main__":
    main()
