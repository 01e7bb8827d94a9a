#!/usr/bin/env python3
"""Correct a level's abstract LEF for hand-off and check it against the level's netlist and layout."""

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

NUMBER = r"-?\d+(?:\.\d+)?"
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "OUTPUT TRISTATE": "output", "INOUT": "inout"}
USES = ("SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG", "RESET", "SCAN", "TIEOFF")
ANTENNA_FIGURES = ("PARTIALMETALAREA", "PARTIALMETALSIDEAREA", "PARTIALCUTAREA", "GATEAREA", "DIFFAREA",
                   "MAXAREACAR", "MAXSIDEAREACAR", "MAXCUTCAR")
SIDES = ("south", "east", "north", "west")


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.use_line = None
        self.antenna = defaultdict(list)
        self.shapes = []


class Abstract:
    """The subset of LEF that the router writes for a block, one statement a line."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.dbu = None
        self.macro = None
        self.size = None
        self.pins = {}
        self.obs = []
        self.obs_lines = None
        self.read()

    def refuse(self, number, why):
        raise Unreadable(f"{self.path}:{number + 1}: {why}: {self.lines[number].strip()!r}")

    def micron(self, text):
        return round(float(text) * (self.dbu or 1000))

    def rect(self, number, fields):
        x1, y1, x2, y2 = (self.micron(value) for value in fields)
        if x1 == x2 or y1 == y2:
            self.refuse(number, "empty rectangle")
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def read(self):
        state = "library"
        pin = None
        layer = None
        for number, raw in enumerate(self.lines):
            line = " ".join(raw.split())
            if not line or line.startswith("#"):
                continue

            if state == "library":
                if re.fullmatch(rf"VERSION {NUMBER} ;", line) or re.fullmatch(r'DIVIDERCHAR "\S" ;', line):
                    continue
                if line.startswith("BUSBITCHARS"):
                    if line != 'BUSBITCHARS "[]" ;':
                        self.refuse(number, "bus bits other than [] do not match the netlist's names")
                    continue
                if line == "UNITS":
                    state = "units"
                    continue
                match = re.fullmatch(r"MACRO (\S+)", line)
                if match:
                    if self.macro:
                        self.refuse(number, "a second macro")
                    self.macro = match.group(1)
                    state = "macro"
                    continue
                if line == "END LIBRARY":
                    state = "done"
                    continue

            elif state == "units":
                match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
                if match:
                    self.dbu = int(match.group(1))
                    continue
                if line == "END UNITS":
                    state = "library"
                    continue

            elif state == "macro":
                match = re.fullmatch(rf"FOREIGN (\S+)(?: ({NUMBER}) ({NUMBER}))? ;", line)
                if match:
                    if match.group(2) and (float(match.group(2)) or float(match.group(3))):
                        self.refuse(number, "a foreign origin away from 0 0")
                    continue
                match = re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", line)
                if match:
                    if float(match.group(1)) or float(match.group(2)):
                        self.refuse(number, "an origin away from 0 0")
                    continue
                if re.fullmatch(r"CLASS BLOCK ;|SYMMETRY [XY90 ]+ ;", line):
                    continue
                match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", line)
                if match:
                    self.size = (self.micron(match.group(1)), self.micron(match.group(2)))
                    continue
                match = re.fullmatch(r"PIN (\S+)", line)
                if match:
                    if match.group(1) in self.pins:
                        self.refuse(number, "a pin given twice")
                    pin = Pin(match.group(1))
                    self.pins[pin.name] = pin
                    state = "pin"
                    continue
                if line == "OBS":
                    if self.obs_lines:
                        self.refuse(number, "a second OBS")
                    self.obs_lines = [number, None]
                    layer = None
                    state = "obs"
                    continue
                if line == f"END {self.macro}":
                    state = "library"
                    continue

            elif state == "pin":
                match = re.fullmatch(r"DIRECTION (INPUT|OUTPUT|OUTPUT TRISTATE|INOUT) ;", line)
                if match:
                    if pin.direction:
                        self.refuse(number, "a second DIRECTION")
                    pin.direction = DIRECTIONS[match.group(1)]
                    continue
                match = re.fullmatch(rf"USE ({'|'.join(USES)}) ;", line)
                if match:
                    if pin.use:
                        self.refuse(number, "a second USE")
                    pin.use, pin.use_line = match.group(1), number
                    continue
                match = re.fullmatch(rf"ANTENNA({'|'.join(ANTENNA_FIGURES)}) ({NUMBER})(?: LAYER (\S+))? ;", line)
                if match:
                    pin.antenna[match.group(1)].append((float(match.group(2)), match.group(3)))
                    continue
                if re.fullmatch(r"ANTENNAMODEL OXIDE\d ;|SHAPE ABUTMENT ;", line):
                    continue
                if line == "PORT":
                    layer = None
                    state = "port"
                    continue
                if line == f"END {pin.name}":
                    if not pin.direction or not pin.use:
                        self.refuse(number, "a pin without DIRECTION or USE")
                    if not pin.shapes:
                        self.refuse(number, "a pin without shapes")
                    state = "macro"
                    continue

            elif state in ("port", "obs"):
                match = re.fullmatch(r"LAYER (\S+) ;", line)
                if match:
                    layer = match.group(1)
                    if state == "obs":
                        self.obs.append([layer, number, number, []])
                    continue
                match = re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line)
                if match and layer:
                    rect = self.rect(number, match.groups())
                    if state == "port":
                        pin.shapes.append((layer, rect))
                    else:
                        self.obs[-1][2] = number
                        self.obs[-1][3].append(rect)
                    continue
                if line == "END":
                    if state == "obs":
                        self.obs_lines[1] = number
                    state = "pin" if state == "port" else "macro"
                    continue

            self.refuse(number, "not understood here")

        if state != "done":
            raise Unreadable(f"{self.path}: ends inside {state}, without END LIBRARY")
        if not self.macro or not self.size:
            raise Unreadable(f"{self.path}: no macro with a SIZE")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:signed\s+)?"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)", re.S)


class Netlist:
    """Ports of one module of a structural netlist, by bit, and the rest of its text."""

    def __init__(self, path, module):
        self.path = path
        with open(path) as handle:
            text = strip_comments(handle.read())
        match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise Unreadable(f"{path}: no module {module}")
        self.ports = {}
        self.body = []
        header = [entry.strip() for entry in match.group(1).split(",") if entry.strip()]
        if header and DECLARATION.match(header[0]):
            self.ansi(header)
            named = set()
        else:
            named = {self.unescape(entry) for entry in header}
        declared = set()
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            found = DECLARATION.fullmatch(statement)
            if found:
                for name in (self.unescape(word) for word in found.group(4).split(",")):
                    declared.add(name)
                    for bit in bits(name, found.group(2), found.group(3)):
                        self.ports[bit] = found.group(1)
            elif statement and not re.match(r"(wire|reg|tri|supply0|supply1)\b", statement):
                self.body.append(statement)
        if named != declared:
            odd = sorted(named ^ declared)
            raise Unreadable(f"{path}: module {module} lists and declares other ports ({' '.join(odd[:8])})")
        if not self.ports:
            raise Unreadable(f"{path}: module {module} has no ports")

    def unescape(self, word):
        word = word.strip()
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            raise Unreadable(f"{self.path}: port name {word!r} not understood")
        return word.lstrip("\\")

    def ansi(self, header):
        direction = width = None
        for entry in header:
            found = DECLARATION.fullmatch(entry)
            if found:
                direction, width = found.group(1), (found.group(2), found.group(3))
                entry = found.group(4)
            name = self.unescape(entry)
            for bit in bits(name, *width):
                self.ports[bit] = direction

    def connected(self, bit):
        """Whether the port bit appears anywhere but in its declaration; a whole-bus use counts."""
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        base = re.escape(match.group(1) if match else bit)
        mention = re.compile(rf"(?<![\w$\\]){base}(?![\w$])\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?")
        for statement in self.body:
            for found in mention.finditer(statement):
                if not match or found.group(1) is None:
                    return True
                low, high = sorted((int(found.group(1)), int(found.group(2) or found.group(1))))
                if low <= int(match.group(2)) <= high:
                    return True
        return False


def read_layout(path):
    layout = {"layers": [], "use": defaultdict(int), "shapes": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "dbu":
                    layout["dbu"] = int(fields[1])
                elif kind in ("die", "core"):
                    layout[kind] = tuple(int(value) for value in fields[1:5])
                elif kind == "grid":
                    layout["grid"] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
                elif kind == "layer":
                    layout["layers"].append((fields[1], fields[2]))
                elif kind == "use":
                    layout["use"][fields[1], fields[2]] += int(fields[3])
                elif kind in ("wire", "special", "stripe"):
                    net, sigtype, layer = fields[1:4]
                    layout["shapes"].append((kind, net, sigtype, layer, tuple(int(value) for value in fields[4:8])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: not understood: {line.strip()!r}")
    for key in ("dbu", "die", "core", "grid"):
        if key not in layout:
            raise Unreadable(f"{path}: no {key} line")
    return layout


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def side(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    for name, touches in (("south", y1 == 0), ("north", y2 == height), ("west", x1 == 0), ("east", x2 == width)):
        if touches:
            return name
    return None


def pin_side(pin, size):
    for _, rect in pin.shapes:
        found = side(rect, size)
        if found:
            return found, rect
    return None, pin.shapes[0][1]


def runs(names):
    """Neighbouring bits of one bus folded into name[first:last]."""
    folded = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and folded and folded[-1][0] == match.group(1) and folded[-1][2] is not None:
            base, first, last, step = folded[-1]
            index = int(match.group(2))
            if abs(index - last) == 1 and step in (0, index - last):
                folded[-1] = [base, first, index, index - last]
                continue
        folded.append([match.group(1), int(match.group(2)), int(match.group(2)), 0] if match else [name, None, None, 0])
    return [base if first is None else f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]"
            for base, first, last, _ in folded]


class Check:
    def __init__(self, args, supplies):
        self.args = args
        self.supplies = supplies
        self.problems = []
        self.stripe_table = []
        self.open_cuts = []

    def fail(self, text):
        self.problems.append(text)

    def pins(self, abstract, netlist):
        supplies = self.supplies
        clocks = set(self.args.clocks)
        for name in sorted(clocks - set(abstract.pins)):
            self.fail(f"clock pin {name} is not in the abstract")
        for name in supplies:
            if name not in abstract.pins:
                self.fail(f"supply pin {name} is not in the abstract")
        for name, pin in abstract.pins.items():
            if name in supplies:
                if pin.use not in ("SIGNAL", supplies[name]):
                    self.fail(f"supply pin {name} is USE {pin.use} in the abstract, not {supplies[name]}")
                if pin.direction != "inout":
                    self.fail(f"supply pin {name} is {pin.direction.upper()} in the abstract, not INOUT")
                continue
            if pin.use in ("POWER", "GROUND"):
                self.fail(f"pin {name} is USE {pin.use} but is not named as a supply pin")
            elif pin.use not in ("SIGNAL", "CLOCK"):
                self.fail(f"pin {name} is USE {pin.use}, which the netlist cannot confirm")
            elif pin.use == "CLOCK" and name not in clocks:
                self.fail(f"pin {name} is USE CLOCK but is not named as a clock pin")
            if name not in netlist.ports:
                self.fail(f"pin {name} is in the abstract but not in the netlist")
            elif netlist.ports[name] != pin.direction:
                self.fail(f"pin {name} is {pin.direction.upper()} in the abstract "
                          f"but {netlist.ports[name]} in the netlist")
        for name in sorted(set(netlist.ports) - set(abstract.pins)):
            self.fail(f"port {name} of the netlist has no pin in the abstract")

    def edges_and_antennas(self, abstract, netlist):
        supplies = self.supplies
        unloaded = set(self.args.unloaded)
        for name in sorted(unloaded - set(abstract.pins)):
            self.fail(f"unloaded pin {name} is not in the abstract")
        for name, pin in abstract.pins.items():
            if name in supplies:
                continue
            found, _ = pin_side(pin, abstract.size)
            if not found:
                self.fail(f"signal pin {name} does not touch the die boundary")
            for layer, rect in pin.shapes:
                if rect[0] < 0 or rect[1] < 0 or rect[2] > abstract.size[0] or rect[3] > abstract.size[1]:
                    self.fail(f"signal pin {name} has a {layer} shape outside the die")
            figures = pin.antenna
            if name in unloaded:
                if figures:
                    self.fail(f"pin {name} is named as unloaded but carries antenna figures")
                elif name in netlist.ports and netlist.connected(name):
                    self.fail(f"pin {name} is named as unloaded but the netlist connects it")
                continue
            lacking = []
            if "PARTIALMETALAREA" not in figures:
                lacking.append("ANTENNAPARTIALMETALAREA")
            if pin.direction == "input" and "GATEAREA" not in figures:
                lacking.append("ANTENNAGATEAREA")
            if pin.direction == "output" and "DIFFAREA" not in figures:
                lacking.append("ANTENNADIFFAREA")
            if pin.direction == "inout" and not ({"GATEAREA", "DIFFAREA"} & set(figures)):
                lacking.append("ANTENNAGATEAREA or ANTENNADIFFAREA")
            if lacking:
                self.fail(f"signal pin {name} has no {', '.join(lacking)}")

    def layout(self, abstract, layout):
        supplies = self.supplies
        dbu = layout["dbu"]
        if abstract.dbu and abstract.dbu != dbu:
            self.fail(f"the abstract has {abstract.dbu} units a micron and the layout {dbu}")
        die = layout["die"]
        if die[:2] != (0, 0):
            self.fail(f"the die starts at {microns(die[0], dbu)} {microns(die[1], dbu)}, not at 0 0")
        if abstract.size != (die[2] - die[0], die[3] - die[1]):
            self.fail(f"SIZE {microns(abstract.size[0], dbu)} BY {microns(abstract.size[1], dbu)} is not the die's")
        grid_layer = layout["grid"][0]
        order = [name for name, _ in layout["layers"]]
        if grid_layer not in order:
            self.fail(f"the grid layer {grid_layer} is not a layer of the kit")
            return
        below = order[:order.index(grid_layer)]

        # nothing but the supply stripes on the grid layer
        strays = defaultdict(int)
        for kind, net, sigtype, layer, rect in layout["shapes"]:
            if net not in supplies:
                strays[net, kind] += 1
        for (net, kind), count in sorted(strays.items()):
            what = "routed wire" if kind == "wire" else "special wire"
            self.fail(f"net {net} has {count} {what} shape{'s' if count > 1 else ''} on {grid_layer}")
        if layout["use"].get((grid_layer, "cells")):
            self.fail(f"cells of the slice have shapes on {grid_layer}")
        for name, pin in abstract.pins.items():
            if name not in supplies and any(layer == grid_layer for layer, _ in pin.shapes):
                self.fail(f"signal pin {name} has a shape on {grid_layer}")

        self.stripes(abstract, layout)

        # blockages below the grid layer, none on it
        blocked = {layer for layer, _, _, rects in abstract.obs if rects}
        used = {layer for (layer, _), count in layout["use"].items() if count}
        kinds = dict(layout["layers"])
        for layer in below:
            if layer in used and kinds[layer] == "ROUTING" and layer not in blocked:
                self.fail(f"the slice uses {layer} but the abstract has no OBS on it")
        above = order[order.index(grid_layer) + 1:]
        for layer in sorted(blocked & set(above)):
            self.fail(f"OBS on {layer}, above the grid layer")
        self.open_cuts = [layer for layer in below if layer in used and kinds[layer] == "CUT" and layer not in blocked]

    def stripes(self, abstract, layout):
        supplies = self.supplies
        dbu = layout["dbu"]
        grid_layer, width, pitch, offset = layout["grid"]
        width, pitch, offset = (round(value * dbu) for value in (width, pitch, offset))
        stripes = defaultdict(set)
        for kind, net, _, layer, rect in layout["shapes"]:
            if kind == "stripe" and net in supplies:
                stripes[net].add(rect)
        first = None
        for net in supplies:
            pin = abstract.pins.get(net)
            if not pin:
                continue
            shapes = {rect for layer, rect in pin.shapes if layer == grid_layer}
            others = sorted({layer for layer, _ in pin.shapes if layer != grid_layer})
            if others:
                self.fail(f"supply pin {net} has shapes on {' '.join(others)}, not only on {grid_layer}")
            if not stripes[net]:
                self.fail(f"the layout has no {grid_layer} stripes of {net}")
                continue
            if shapes != stripes[net]:
                self.fail(f"supply pin {net} on {grid_layer} differs from the layout's stripes "
                          f"({len(shapes - stripes[net])} extra, {len(stripes[net] - shapes)} missing)")
            horizontal = {rect[2] - rect[0] > rect[3] - rect[1] for rect in stripes[net]}
            if len(horizontal) != 1:
                self.fail(f"{net} has both horizontal and vertical stripes")
                continue
            horizontal = horizontal.pop()
            axis = 1 if horizontal else 0
            centers = sorted((rect[axis] + rect[axis + 2]) / 2 for rect in stripes[net])
            for rect in stripes[net]:
                if rect[axis + 2] - rect[axis] != width:
                    self.fail(f"a {net} stripe at {microns(rect[axis], dbu)} is "
                              f"{microns(rect[axis + 2] - rect[axis], dbu)} um wide, not {microns(width, dbu)}")
            steps = {round(b - a) for a, b in zip(centers, centers[1:])}
            if steps - {pitch}:
                self.fail(f"{net} stripes step by {' '.join(microns(step, dbu) for step in sorted(steps))} um, "
                          f"not {microns(pitch, dbu)}")
            first = centers[0] if first is None else min(first, centers[0])
            self.stripe_table.append((net, "y" if horizontal else "x", centers))

            # the nets' own vias and other metal on the grid layer must lie within their stripes
            outside = 0
            for kind, owner, _, layer, rect in layout["shapes"]:
                if owner == net and kind != "stripe" and not any(
                        s[0] <= rect[0] and s[1] <= rect[1] and rect[2] <= s[2] and rect[3] <= s[3]
                        for s in stripes[net]):
                    outside += 1
            if outside:
                self.fail(f"{net} has {outside} shapes on {grid_layer} outside its stripes")

        if self.stripe_table and len({entry[1] for entry in self.stripe_table}) == 1:
            axis = 1 if self.stripe_table[0][1] == "y" else 0
            origin = layout["core"][axis]
            if first != origin + offset:
                self.fail(f"the first stripe is at {microns(first, dbu)}, not at the core's "
                          f"{microns(origin, dbu)} plus {microns(offset, dbu)}")


def corrected(abstract, args, supplies, drop_layer):
    lines = list(abstract.lines)
    for name, pin in abstract.pins.items():
        use = supplies.get(name) or ("CLOCK" if name in args.clocks else pin.use)
        indent = re.match(r"\s*", lines[pin.use_line]).group(0)
        lines[pin.use_line] = f"{indent}USE {use} ;"

        # a pin that reaches nothing inside carries its own shapes' metal alone
        if name in args.unloaded:
            areas = defaultdict(int)
            for layer, rect in pin.shapes:
                areas[layer] += (rect[2] - rect[0]) * (rect[3] - rect[1])
            scale = (abstract.dbu or 1000) ** 2
            lines[pin.use_line] += "".join(f"\n{indent}ANTENNAPARTIALMETALAREA {area / scale:.6f} LAYER {layer} ;"
                                           for layer, area in sorted(areas.items()))
    dropped = set()
    for layer, start, end, _ in abstract.obs:
        if layer == drop_layer:
            dropped.update(range(start, end + 1))
    if abstract.obs_lines and all(start in dropped for _, start, _, _ in abstract.obs):
        dropped.update(range(abstract.obs_lines[0], abstract.obs_lines[1] + 1))
    return "\n".join(line for number, line in enumerate(lines) if number not in dropped)


def summary(abstract, check, supplies, dbu):
    name = abstract.macro
    print(f"{name}: die {microns(abstract.size[0], dbu)} x {microns(abstract.size[1], dbu)} um, "
          f"{len(abstract.pins)} pins")
    counts = defaultdict(int)
    for pin_name, pin in abstract.pins.items():
        use = supplies.get(pin_name) or ("CLOCK" if pin_name in check.args.clocks else pin.use)
        counts[pin.direction.upper(), use] += 1
    uses = [use for use in USES if any(key[1] == use for key in counts)]
    print(f"  {'':8}" + "".join(f"{use:>8}" for use in uses))
    for direction in ("INPUT", "OUTPUT", "INOUT"):
        if any(key[0] == direction for key in counts):
            print(f"  {direction:8}" + "".join(f"{counts[direction, use]:>8}" for use in uses))

    for net, axis, centers in check.stripe_table:
        positions = " ".join(microns(value, dbu) for value in centers)
        print(f"  {net}: {len(centers)} stripe{'s' if len(centers) > 1 else ''}, centered at {axis} {positions}")

    for clock in check.args.clocks:
        pin = abstract.pins.get(clock)
        if pin:
            found, rect = pin_side(pin, abstract.size)
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            layer = pin.shapes[0][0]
            print(f"  clock {clock}: {found or 'inside'} edge, {layer} at x {microns(x, dbu)} y {microns(y, dbu)}")

    by_side = defaultdict(list)
    for pin_name, pin in abstract.pins.items():
        if pin_name in supplies:
            continue
        found, rect = pin_side(pin, abstract.size)
        along = rect[0] + rect[2] if found in ("south", "north") else rect[1] + rect[3]
        by_side[found or "inside"].append((along, pin_name))
    for found in (*SIDES, "inside"):
        if by_side[found]:
            ordered = [pin_name for _, pin_name in sorted(by_side[found])]
            direction = "west to east" if found in ("south", "north") else "south to north"
            print(f"  {found} edge, {len(ordered)} pins {direction}: {' '.join(runs(ordered))}")

    cuts = check.open_cuts
    if cuts:
        print(f"  no OBS on the cut layers {' '.join(cuts)}, as the router writes none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("netlist", help="the level's routed Verilog netlist")
    parser.add_argument("-o", "--output", required=True, help="corrected LEF")
    parser.add_argument("--clocks", nargs="+", default=[], metavar="PIN", help="pins to mark USE CLOCK")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--layout", metavar="FACTS",
                        help="layout facts from abstract_top.tcl; adds the slice's checks and opens the grid layer")
    parser.add_argument("--unloaded", nargs="+", default=[], metavar="PIN",
                        help="input pins that connect to nothing inside, so carry no antenna figures")
    args = parser.parse_args()

    # The output must never be the raw abstract, which the top's own layout reads.
    inputs = [path for path in (args.abstract, args.netlist, args.layout) if path and os.path.exists(path)]
    if os.path.exists(args.output) and any(os.path.samefile(path, args.output) for path in inputs):
        parser.error(f"{args.output} is one of the inputs")
    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        abstract = Abstract(args.abstract)
        netlist = Netlist(args.netlist, abstract.macro)
        layout = read_layout(args.layout) if args.layout else None
    except (Unreadable, OSError) as error:
        print(f"abstract_lef: cannot read {error}", file=sys.stderr)
        sys.exit(2)

    supplies = {args.power: "POWER", args.ground: "GROUND"}
    check = Check(args, supplies)
    check.pins(abstract, netlist)
    if layout:
        check.edges_and_antennas(abstract, netlist)
        check.layout(abstract, layout)
    if check.problems:
        for problem in check.problems:
            print(f"abstract_lef: {problem}", file=sys.stderr)
        count = len(check.problems)
        print(f"abstract_lef: FAIL, {count} problem{'s' if count > 1 else ''} in {args.abstract}, "
              f"{args.output} not written", file=sys.stderr)
        sys.exit(1)

    text = corrected(abstract, args, supplies, layout["grid"][0] if layout else None)
    folder = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as handle:
        handle.write(text)
    os.replace(handle.name, args.output)
    os.chmod(args.output, 0o644)
    summary(abstract, check, supplies, abstract.dbu or 1000)


if __name__ == "__main__":
    main()
