#!/usr/bin/env python3
"""Compare two GDS files of one design layer by layer and cell by cell, without flattening the top."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

DEFAULT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                           "sg13g2.lyp")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
SHAPE_KINDS = ("polygon", "path", "box", "edge", "edge_pair", "text")
# the DEF reader keeps each component's name as GDS property 1 of its instance
NAME_PROPERTY = 1
LISTED = 5


class ReadError(Exception):
    pass


def family(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def layer_class(name):
    if family(name) in METALS:
        return "metal"
    if family(name) in CUTS:
        return "via"
    return "base"


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def listing(items):
    items = sorted(items)
    shown = ", ".join(items[:LISTED])
    return shown + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


def read_lyp(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReadError(f"map {path} is not read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source[1]), int(source[2])), name)
    return names


def read_edi_map(path):
    """Layer map of the DEF to GDS step, lines of NAME PURPOSES LAYER DATATYPE."""
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ReadError(f"line {number} of map {path} not read: {line.strip()}")
            first, purposes, number_text, datatype_text = fields
            key = (int(number_text), int(datatype_text))
            if first == "NAME":
                name = family(purposes) + ".label"
            elif set(purposes.split(",")) & {"NET", "VIA", "ALL"}:
                name = first
            else:
                name = f"{first}.{purposes.split(',')[0].lower()}"
            if key not in names or name == first:
                names[key] = name
    return names


def read_map(path):
    if not os.path.isfile(path):
        raise ReadError(f"map {path} is missing")
    with open(path) as handle:
        xml = handle.read(256).lstrip().startswith("<")
    names = read_lyp(path) if xml else read_edi_map(path)
    if not names:
        raise ReadError(f"map {path} names no layer")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"{path} is not read: {str(error).splitlines()[0]}")
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ReadError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path} has {len(tops)} top cells, name one with --top")
    return tops[0]


class Hierarchy:
    """Shapes per layer as placed below the top, from each cell's own shapes and its children's counts."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top.cell_index()
        keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes()}
        self.own = {}
        self.children = {}
        for cell_index in [self.top] + list(top.called_cells()):
            cell = layout.cell(cell_index)
            self.own[cell_index] = {key: cell.shapes(index).size() for index, key in keys.items()
                                    if cell.shapes(index).size()}
            children = defaultdict(int)
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.size()
            self.children[cell_index] = children
        self.placements = defaultdict(int)
        self.placements[self.top] = 1
        for cell_index in layout.each_cell_top_down():
            for child, count in self.children.get(cell_index, {}).items():
                self.placements[child] += self.placements[cell_index] * count
        self.cache = {}

    def counts(self, cell_index):
        if cell_index not in self.cache:
            counts = defaultdict(int, self.own[cell_index])
            for child, count in self.children[cell_index].items():
                for key, shapes in self.counts(child).items():
                    counts[key] += shapes * count
            self.cache[cell_index] = dict(counts)
        return self.cache[cell_index]

    def placed(self, name):
        cell = self.layout.cell(name)
        return self.placements[cell.cell_index()] if cell else 0


def instance_names(layout, cell):
    names = defaultdict(list)
    for instance in cell.each_inst():
        if instance.prop_id:
            value = dict(layout.properties(instance.prop_id)).get(NAME_PROPERTY)
            if value is not None:
                names[str(instance.cell_inst)].append(str(value))
    return names


def compare(top_a, top_b):
    shapes = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    instances = []
    cells_only = {"A": [], "B": []}
    notes = []
    state = {"cell": "", "layer": None}

    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        state["cell"] = cell_a.name if cell_a else cell_b.name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape_event(side):
        def event(shape, prop_id):
            shapes[state["cell"]][state["layer"]][side] += 1
        return event

    def instance_event(side, layout):
        def event(array, prop_id):
            instances.append((side, state["cell"], array.cell_index, str(array), layout.cell(array.cell_index).name))
        return event

    def cell_event(side):
        def event(cell):
            cells_only[side].append(cell.name)
        return event

    def dbu_event(dbu_a, dbu_b):
        notes.append(f"database unit {dbu_a:g} against {dbu_b:g}")

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in SHAPE_KINDS:
        setattr(diff, f"on_{kind}_in_a_only", shape_event(1))
        setattr(diff, f"on_{kind}_in_b_only", shape_event(0))
    diff.on_instance_in_a_only = instance_event("A", top_a.layout())
    diff.on_instance_in_b_only = instance_event("B", top_b.layout())
    diff.on_cell_in_a_only = cell_event("A")
    diff.on_cell_in_b_only = cell_event("B")
    diff.on_dbu_differs = dbu_event

    # Net and instance names are properties, which a mask does not carry, so only geometry is compared.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames)
    diff.compare(top_a, top_b, flags, 0)

    # Names are compared in a second pass: an object whose geometry matches and whose name does not
    # counts once in each file there and not at all above.
    plain = len(instances) + sum(sum(pair) for layers in shapes.values() for pair in layers.values())
    named = db.LayoutDiff()
    count = [0]

    def named_event(item, prop_id):
        count[0] += 1

    for kind in SHAPE_KINDS + ("instance",):
        setattr(named, f"on_{kind}_in_a_only", named_event)
        setattr(named, f"on_{kind}_in_b_only", named_event)
    named.compare(top_a, top_b, flags & ~db.LayoutDiff.NoProperties, 0)
    renamed = max(0, count[0] - plain) // 2
    return shapes, instances, cells_only, notes, renamed


def instance_changes(instances, layouts):
    """Pairs instances removed and added under one name as moved, and keeps the rest as they came."""
    names = {}
    for side, parent, cell_index, text, master in instances:
        if (side, parent) not in names:
            layout = layouts[side]
            names[side, parent] = instance_names(layout, layout.cell(parent))
    entries = []
    for side, parent, cell_index, text, master in instances:
        found = names[side, parent].get(text, [])
        entries.append({"side": side, "parent": parent, "cell": cell_index, "master": master,
                        "where": text.split(" ", 1)[1], "name": found.pop(0) if found else ""})
    removed = {(entry["parent"], entry["name"]): entry for entry in entries if entry["side"] == "A" and entry["name"]}
    moved = []
    for entry in entries:
        if entry["side"] == "B" and (entry["parent"], entry["name"]) in removed:
            before = removed.pop((entry["parent"], entry["name"]))
            before["paired"] = entry["paired"] = True
            moved.append((before, entry))
    rest = [entry for entry in entries if not entry.get("paired")]
    return moved, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a", help="the reference layout, such as the release's")
    parser.add_argument("gds_b", help="the layout held against it")
    parser.add_argument("--top", help="top cell, by default the only top cell of the first file")
    parser.add_argument("--map", default=DEFAULT_MAP, help="layer names, a KLayout .lyp or the platform's GDS map")
    parser.add_argument("--tsv", help="the table of every layer, cell and instance change")
    expect = parser.add_mutually_exclusive_group()
    expect.add_argument("--expect-only", nargs="+", metavar="LAYER",
                        help="layers (a name of the map or its family, such as Metal2) that may differ")
    expect.add_argument("--expect-none", action="store_true", help="fail on any difference")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        names = read_map(args.map)
        layout_a = read_gds(args.gds_a)
        layout_b = read_gds(args.gds_b)
        top_a = top_cell(layout_a, args.top, args.gds_a)
        top_b = top_cell(layout_b, top_a.name, args.gds_b)
    except (ReadError, OSError) as error:
        print(f"gds_layers FAIL {error}")
        sys.exit(1)
    loaded = time.monotonic()

    top = top_a.name
    hierarchy = {"A": Hierarchy(layout_a, top_a), "B": Hierarchy(layout_b, top_b)}
    counts_a = hierarchy["A"].counts(top_a.cell_index())
    counts_b = hierarchy["B"].counts(top_b.cell_index())
    unnamed = sorted(key for key in set(counts_a) | set(counts_b) if key not in names)
    if unnamed:
        print(f"gds_layers FAIL {plural(len(unnamed), 'layer')} with shapes but no name in {args.map}: "
              + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
        sys.exit(1)

    allowed = None
    if args.expect_only:
        known = set(names.values()) | {family(name) for name in names.values()}
        strange = [name for name in args.expect_only if name not in known]
        if strange:
            print(f"gds_layers FAIL --expect-only names {', '.join(strange)}, which {args.map} does not have")
            sys.exit(1)
        allowed = set(args.expect_only)

    def permitted(key):
        return allowed is not None and (names[key] in allowed or family(names[key]) in allowed)

    shapes, instances, cells_only, notes, renamed = compare(top_a, top_b)
    moved, rest = instance_changes(instances, {"A": layout_a, "B": layout_b})
    compared = time.monotonic()

    # Totals are of shapes as placed: a cell's own change counts once for every placement of the cell,
    # and an instance change counts every shape that the instance places.
    totals = defaultdict(lambda: [0, 0])
    for cell, layers in shapes.items():
        for key, (added, removed) in layers.items():
            totals[key][0] += added * hierarchy["B"].placed(cell)
            totals[key][1] += removed * hierarchy["A"].placed(cell)
    for entry in rest + [entry for pair in moved for entry in pair]:
        side = hierarchy[entry["side"]]
        entry["layers"] = side.counts(entry["cell"])
        for key, count in entry["layers"].items():
            totals[key][0 if entry["side"] == "B" else 1] += count * side.placed(entry["parent"])
    keys = sorted(set(counts_a) | set(counts_b))
    differing = [key for key in keys if any(totals[key])]

    rows = []
    print(f"layers of {top}, A {args.gds_a} against B {args.gds_b}, shapes as placed\n")
    print(f"{'layer':22} {'gds':>7} {'class':6} {'shapes A':>10} {'shapes B':>10} {'added':>8} {'removed':>8}")
    for key in keys:
        added, removed = totals[key]
        gds = f"{key[0]}/{key[1]}"
        print(f"{names[key]:22} {gds:>7} {layer_class(names[key]):6} {counts_a.get(key, 0):10} "
              f"{counts_b.get(key, 0):10} {added:8} {removed:8}")
        rows.append(("layer", "", names[key], gds, layer_class(names[key]), counts_a.get(key, 0), counts_b.get(key, 0),
                     added, removed, ""))

    other_cells = sorted(cell for cell, layers in shapes.items()
                         if cell != top and any(any(pair) for pair in layers.values()))
    print(f"\ncells other than {top} whose own shapes differ: {len(other_cells) or 'none'}")
    for cell in other_cells:
        placements = max(hierarchy["A"].placed(cell), hierarchy["B"].placed(cell))
        for key, (added, removed) in sorted(shapes[cell].items()):
            if added or removed:
                gds = f"{key[0]}/{key[1]}"
                print(f"  {cell:30} {names[key]:22} {gds:>7} added {added} removed {removed}, "
                      f"placed {placements} times")
                rows.append(("cell", cell, names[key], gds, layer_class(names[key]), "", "", added, removed,
                             f"placed {placements} times"))

    def drawn(entry):
        return sorted({names[key] for key in entry["layers"]}, key=lambda name: (layer_class(name), name))

    def wiring(entry):
        return bool(entry["layers"]) and all(permitted(key) for key in entry["layers"])

    print("\ncell and instance structure")
    for side, word in (("A", "removed (only in A)"), ("B", "added (only in B)")):
        print(f"  cells {word}: {listing(cells_only[side]) if cells_only[side] else 'none'}")
        for cell in cells_only[side]:
            rows.append(("cell_structure", cell, "", "", "", "", "", int(side == "B"), int(side == "A"), word))
    groups = defaultdict(list)
    for entry in rest:
        groups[entry["parent"], entry["master"], "added" if entry["side"] == "B" else "removed"].append(entry)
    if not groups and not moved:
        print("  instances: no change")
    for (parent, master, change), entries in sorted(groups.items()):
        layers = ", ".join(drawn(entries[0])) or "no shapes"
        print(f"  in {parent}: {len(entries)} {master} {change}, on {layers}")
        rows.append(("instance", parent, "", "", "", "", "", len(entries) if change == "added" else 0,
                     len(entries) if change == "removed" else 0, f"{master} on {layers}"))
    for before, after in moved:
        master = before["master"] if before["master"] == after["master"] else f"{before['master']} to {after['master']}"
        print(f"  in {before['parent']}: {before['name']} ({master}) moved from {before['where']} to {after['where']}")
        rows.append(("instance", before["parent"], "", "", "", "", "", 1, 1,
                     f"{before['name']} {master} moved from {before['where']} to {after['where']}"))
    renaming = []
    if renamed:
        renaming.append(f"names (GDS properties) differ on {plural(renamed, 'shape or instance')} of equal geometry")
    for note in notes + renaming:
        print(f"  {note}")
        rows.append(("layout", "", "", "", "", "", "", "", "", note))

    print("\nlayers that differ, by class")
    for kind in ("metal", "via", "base"):
        found = [names[key] for key in differing if layer_class(names[key]) == kind]
        print(f"  {kind:6} {', '.join(found) if found else 'none'}")

    def changed(key):
        return (f"{names[key]} ({key[0]}/{key[1]}, {layer_class(names[key])}) differs, "
                f"{totals[key][0]} added and {totals[key][1]} removed")

    faults = []
    if args.expect_none:
        faults += [changed(key) for key in differing]
        faults += [f"cell {cell} only in {side}" for side in "AB" for cell in cells_only[side]]
        faults += [f"{len(entries)} {master} {change} in {parent}"
                   for (parent, master, change), entries in groups.items()]
        faults += [f"{before['name']} moved in {before['parent']}" for before, after in moved]
        faults += notes + renaming
    elif allowed is not None:
        faults += [changed(key) for key in differing if not permitted(key)]
        structure = [f"{before['name']} ({before['master']}) moved in {before['parent']}" for before, after in moved]
        structure += [f"{len(entries)} {master} {change} in {parent}"
                      for (parent, master, change), entries in groups.items() if not wiring(entries[0])]
        for side in "AB":
            for cell in cells_only[side]:
                index = (layout_a if side == "A" else layout_b).cell(cell).cell_index()
                if not all(permitted(key) for key in hierarchy[side].counts(index)):
                    structure.append(f"cell {cell} only in {side}")
        faults += [f"structure: {item}" for item in structure] + notes

    if args.tsv:
        try:
            with open(args.tsv, "w") as table:
                table.write("section\tcell\tlayer\tgds\tclass\tshapes_a\tshapes_b\tadded\tremoved\tdetail\n")
                for row in rows:
                    table.write("\t".join(str(field) for field in row) + "\n")
        except OSError as error:
            print(f"gds_layers FAIL {error}")
            sys.exit(1)

    print(f"\nread {loaded - started:.1f} s, compared {compared - loaded:.1f} s")
    if faults:
        for fault in faults:
            print(f"gds_layers FAIL {fault}")
        allowance = "none allowed" if args.expect_none else "only " + ", ".join(args.expect_only) + " allowed"
        print(f"gds_layers FAIL {plural(len(faults), 'difference')}, {allowance}")
        sys.exit(1)
    if args.expect_none:
        print(f"gds_layers PASS no difference in {plural(len(keys), 'layer')} or in the cell structure")
    elif allowed is not None:
        print(f"gds_layers PASS {len(differing)} of {len(keys)} layers differ, all of them allowed, "
              "and every cell or instance change is on allowed layers alone")
    else:
        print(f"gds_layers: {plural(len(differing), 'layer')} of {len(keys)} differ")


if __name__ == "__main__":
    main()
