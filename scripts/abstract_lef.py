#!/usr/bin/env python3
"""Correct a level's abstract LEF, cut its blockages back from the pins, and check it against the level's
netlist and layout."""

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
        self.size_line = None
        self.symmetry = None
        self.end_line = None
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
                if line == "CLASS BLOCK ;":
                    continue
                match = re.fullmatch(r"SYMMETRY ((?:(?:X|Y|R90) ?)+) ;", line)
                if match:
                    self.symmetry = match.group(1).strip()
                    continue
                match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", line)
                if match:
                    self.size = (self.micron(match.group(1)), self.micron(match.group(2)))
                    self.size_line = number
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
                    self.end_line = number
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


def read_tech(path):
    """Routing and cut layers of a technology LEF, bottom up, with the least spacing of each."""
    layers = []
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        values = [float(value) for value in re.findall(rf"\bSPACING\s+({NUMBER})\s*;", body)]
        for table in re.findall(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S):
            for row in re.findall(rf"\bWIDTH\s+{NUMBER}((?:\s+{NUMBER})+)", table):
                values.extend(float(value) for value in row.split())
        layers.append((name, kind.group(1), min(values) if values else None))
    if not layers:
        raise Unreadable(f"{path}: no routing or cut layers")
    return layers


def bloat(rect, by):
    return rect[0] - by, rect[1] - by, rect[2] + by, rect[3] + by


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def merged(spans):
    out = []
    for low, high in sorted(spans):
        if out and low <= out[-1][1]:
            out[-1][1] = max(out[-1][1], high)
        else:
            out.append([low, high])
    return out


def without(spans, holes):
    out = []
    for low, high in spans:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                out.append((low, hole_low))
            low = max(low, hole_high)
            if low >= high:
                break
        if low < high:
            out.append((low, high))
    return tuple(out)


def columns(rects, holes):
    """The area of rects less holes as columns, each as wide as the same spans of y allow."""
    edges = sorted({x for rect in (*rects, *holes) for x in (rect[0], rect[2])})
    out = []
    current = None
    for left, right in zip(edges, edges[1:]):
        spans = merged((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        spans = without(spans, merged((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right))
        if current and current[2] == spans and spans:
            current[1] = right
            continue
        if current:
            out.extend((current[0], low, current[1], high) for low, high in current[2])
        current = [left, right, spans]
    if current:
        out.extend((current[0], low, current[1], high) for low, high in current[2])
    return out


def region(rects, holes=()):
    """Rectangles that cover rects less holes, in columns or in rows, whichever needs fewer.

    The result depends on the area alone, so the same area is always written the same way.
    """
    if not rects:
        return []
    flip = lambda rect: (rect[1], rect[0], rect[3], rect[2])
    tall = columns(list(rects), list(holes))
    wide = [flip(rect) for rect in columns([flip(r) for r in rects], [flip(h) for h in holes])]
    return sorted(wide if len(wide) <= len(tall) else tall, key=lambda rect: (rect[1], rect[0]))


def spacings(tech, dbu):
    return {name: round(value * dbu) for name, _, value in tech if value is not None}


def blockages(abstract, tech, drop_layer, keep):
    """The OBS to write, by layer. A routing layer's blockage loses a halo of the layer's spacing round
    every pin shape on it, and a cut layer between two blocked routing layers is blocked wherever
    either of them is.

    The halo of a pin on the die edge reaches the edge and is the pin's way in. A pin inside the die
    gets its halo alone, and the access check fails on it unless it is open from above.
    """
    kinds = {name: kind for name, kind, _ in tech}
    spacing = spacings(tech, abstract.dbu or 1000)
    written = defaultdict(list)
    for layer, _, _, rects in abstract.obs:
        if layer not in kinds:
            raise Unreadable(f"{abstract.path}: OBS on {layer}, which the technology LEF has not")
        if layer != drop_layer:
            written[layer].extend(rects)
    order = [name for name, _, _ in tech]
    if keep:
        return {layer: written[layer] for layer in sorted(written, key=order.index)}
    shapes = defaultdict(list)
    for pin in abstract.pins.values():
        for layer, rect in pin.shapes:
            shapes[layer].append(rect)

    obs = {}
    for layer, rects in written.items():
        holes = []
        if kinds[layer] == "ROUTING" and shapes[layer]:
            if layer not in spacing:
                raise Unreadable(f"the technology LEF gives no spacing for {layer}")
            holes = [bloat(rect, spacing[layer]) for rect in shapes[layer]]
        obs[layer] = region(rects, holes)

    blocked = {layer for layer, _, _, rects in abstract.obs if rects}
    for index, (name, kind, _) in enumerate(tech):
        below = [layer for layer, other, _ in tech[:index] if other == "ROUTING"]
        above = [layer for layer, other, _ in tech[index + 1:] if other == "ROUTING"]
        if kind == "CUT" and below and above and below[-1] in blocked and above[0] in blocked:
            obs[name] = region(obs.get(name, []) + obs.get(below[-1], []) + obs.get(above[0], []))
    return {layer: obs[layer] for layer in sorted(obs, key=order.index) if obs[layer]}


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

    def access(self, abstract, tech, obs):
        """Every pin clear of OBS on its own layer by that layer's spacing, with a way in."""
        dbu = abstract.dbu or 1000
        spacing = spacings(tech, dbu)
        order = [name for name, _, _ in tech]
        width, height = abstract.size

        def open_to_edge(layer, rect):
            x1, y1, x2, y2 = bloat(rect, spacing[layer])
            sweeps = ((x1, 0, x2, y2), (x1, y1, x2, height), (0, y1, x2, y2), (x1, y1, width, y2))
            return any(not any(overlaps(sweep, other) for other in obs.get(layer, ())) for sweep in sweeps)

        def open_from_above(layer, rect):
            above = order[order.index(layer) + 1:]
            if len(above) < 2:
                return False
            cut, upper = above[:2]
            halo = bloat(rect, spacing[cut])
            return not any(overlaps(halo, other) for other in obs.get(cut, ())) and open_to_edge(upper, rect)

        for name, pin in abstract.pins.items():
            covered = False
            reached = False
            for layer, rect in pin.shapes:
                if layer not in spacing:
                    self.fail(f"pin {name} has a shape on {layer}, which has no spacing in the technology LEF")
                    covered = True
                    continue
                halo = bloat(rect, spacing[layer])
                if any(overlaps(halo, other) for other in obs.get(layer, ())):
                    place = " ".join(microns(value, dbu) for value in rect)
                    self.fail(f"pin {name} is covered by OBS on {layer}: its shape at {place} "
                              f"has OBS closer than {microns(spacing[layer], dbu)} um")
                    covered = True
                elif open_to_edge(layer, rect) or open_from_above(layer, rect):
                    reached = True
            if not covered and not reached:
                layers = " ".join(sorted({layer for layer, _ in pin.shapes}))
                self.fail(f"pin {name} has no way in on {layers}: OBS lies between it and every die edge "
                          f"and over it")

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

    def layout(self, abstract, layout, obs):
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
        kinds = dict(layout["layers"])
        first_metal = next(index for index, name in enumerate(order) if kinds[name] == "ROUTING")
        below = order[first_metal:order.index(grid_layer)]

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

        # blockages on every layer below the grid layer that the slice uses, none above it
        blocked = set(obs)
        used = {layer for (layer, _), count in layout["use"].items() if count}
        for layer in below:
            if layer in used and layer not in blocked:
                self.fail(f"the slice uses {layer} but the abstract has no OBS on it")
        above = order[order.index(grid_layer) + 1:]
        for layer in sorted(blocked & set(above)):
            self.fail(f"OBS on {layer}, above the grid layer")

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


# A mirrored block keeps every layer's preferred direction and the direction of its gates, so it is as
# legal as one in R0. X Y is stated for that reason, although the floorplans place both levels in R0
# only. R90 would turn both directions and is left out.
SYMMETRY = "X Y"


def obs_section(obs, dbu):
    lines = ["  OBS"]
    for layer, rects in obs.items():
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {' '.join(microns(value, dbu) for value in rect)} ;" for rect in rects)
    lines.append("  END")
    return "\n".join(lines)


def corrected(abstract, args, supplies, drop_layer, obs):
    lines = list(abstract.lines)
    if not abstract.symmetry:
        lines[abstract.size_line] += f"\n  SYMMETRY {SYMMETRY} ;"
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
    if obs is not None:
        section = obs_section(obs, abstract.dbu or 1000) if obs else None
        if abstract.obs_lines:
            dropped.update(range(abstract.obs_lines[0] + 1, abstract.obs_lines[1] + 1))
            if section:
                lines[abstract.obs_lines[0]] = section
            else:
                dropped.add(abstract.obs_lines[0])
        elif section:
            lines[abstract.end_line] = f"{section}\n{lines[abstract.end_line]}"
    else:
        for layer, start, end, _ in abstract.obs:
            if layer == drop_layer:
                dropped.update(range(start, end + 1))
        if abstract.obs_lines and all(start in dropped for _, start, _, _ in abstract.obs):
            dropped.update(range(abstract.obs_lines[0], abstract.obs_lines[1] + 1))
    return "\n".join(line for number, line in enumerate(lines) if number not in dropped)


def summary(abstract, check, supplies, dbu, tech, obs):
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

    spacing = spacings(tech, dbu)
    shapes = defaultdict(int)
    for pin in abstract.pins.values():
        for layer, _ in pin.shapes:
            shapes[layer] += 1
    whole = [(0, 0, *abstract.size)]
    for layer, rects in obs.items():
        if rects == whole:
            print(f"  OBS {layer}: the whole die")
        elif shapes[layer]:
            print(f"  OBS {layer}: {len(rects)} rectangles, clear of {shapes[layer]} pin shapes "
                  f"by {microns(spacing[layer], dbu)} um")
        else:
            print(f"  OBS {layer}: {len(rects)} rectangles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("netlist", help="the level's routed Verilog netlist")
    parser.add_argument("-o", "--output", required=True, help="corrected LEF")
    parser.add_argument("--tech", required=True, metavar="LEF",
                        help="technology LEF, for the layers and their spacings")
    parser.add_argument("--clocks", nargs="+", default=[], metavar="PIN", help="pins to mark USE CLOCK")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--layout", metavar="FACTS",
                        help="layout facts from abstract_top.tcl; adds the slice's checks and opens the grid layer")
    parser.add_argument("--unloaded", nargs="+", default=[], metavar="PIN",
                        help="input pins that connect to nothing inside, so carry no antenna figures")
    parser.add_argument("--keep-obs", action="store_true",
                        help="check the OBS as written, for an abstract whose OBS is cut back already")
    args = parser.parse_args()

    inputs = [path for path in (args.abstract, args.netlist, args.layout, args.tech) if path and os.path.exists(path)]
    if os.path.exists(args.output) and any(os.path.samefile(path, args.output) for path in inputs):
        parser.error(f"{args.output} is one of the inputs")
    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        abstract = Abstract(args.abstract)
        netlist = Netlist(args.netlist, abstract.macro)
        layout = read_layout(args.layout) if args.layout else None
        tech = read_tech(args.tech)
        drop_layer = layout["grid"][0] if layout else None
        obs = blockages(abstract, tech, drop_layer, args.keep_obs)
    except (Unreadable, OSError) as error:
        print(f"abstract_lef: cannot read {error}", file=sys.stderr)
        sys.exit(2)

    supplies = {args.power: "POWER", args.ground: "GROUND"}
    check = Check(args, supplies)
    check.pins(abstract, netlist)
    check.access(abstract, tech, obs)
    if layout:
        check.edges_and_antennas(abstract, netlist)
        check.layout(abstract, layout, obs)
    if check.problems:
        for problem in check.problems:
            print(f"abstract_lef: {problem}", file=sys.stderr)
        count = len(check.problems)
        print(f"abstract_lef: FAIL, {count} problem{'s' if count > 1 else ''} in {args.abstract}, "
              f"{args.output} not written", file=sys.stderr)
        sys.exit(1)

    text = corrected(abstract, args, supplies, drop_layer, None if args.keep_obs else obs)
    folder = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as handle:
        handle.write(text)
    os.replace(handle.name, args.output)
    os.chmod(args.output, 0o644)
    summary(abstract, check, supplies, abstract.dbu or 1000, tech, obs)


if __name__ == "__main__":
    main()
