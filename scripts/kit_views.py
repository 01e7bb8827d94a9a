#!/usr/bin/env python3
"""Write the table of kit files that the flow and sign-off read, with their revisions and checksums."""

import argparse
import difflib
import hashlib
import os
import re
import struct
import sys

KIT = "ihp-sg13g2/libs.ref"
CELLS = f"{KIT}/sg13g2_stdcell"
SRAMS = f"{KIT}/sg13g2_sram"
TECH = "ihp-sg13g2/libs.tech"
PLATFORM = "platforms/ihp-sg13g2"
SRAM_1P = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_2P = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                "fast_1p32V_m40C": "fast_1p32V_m55C"}

SYNTH = "synthesis"
EQUIV = "equivalence"
LAYOUT = "floorplan to ECO"
VIEWS = "partition views"
MERGE = "GDS merge"
CHECKS = "own checks"
HANDOFF = "hand-off"
HANDOFF_CHECK = "hand-off check"
SIM = "simulation"
SO_LAYOUT = "sign-off layout"
SO_TIMING = "sign-off timing"
SO_POWER = "sign-off power"
SO_PARASITICS = "sign-off parasitics"
SO_GATESIM = "sign-off gate simulation"
SO_BENCH = "sign-off bench"
SO_MACROS = "sign-off macros"
SO_DRC = "sign-off DRC"
SO_LVS = "sign-off LVS"
NO_NETLIST = "none, and no sign-off LVS log names a netlist"

READERS = (
    (SYNTH, "``synth-quad``, ``synth-top``, from ``SYNTH_LEF`` and ``LIBERTY_SLOW`` of the Makefile"),
    (EQUIV, "``equiv``, from ``LIBERTY_SLOW``"),
    (LAYOUT, "``flow/run_*.tcl`` and the pictures, through ``flow/kit.tcl`` (floorplan and placement at slow, "
             "``flow/corners.tcl`` at slow and fast from the clock tree on), and the flow's own extraction"),
    (VIEWS, "``flow/views.tcl``, one session for each of slow, typ and fast"),
    (MERGE, "``flow/gds.py`` with ``LEFS`` and ``GDS_FILES`` of ``flow/backend.mk``"),
    (CHECKS, "``scripts/checks.mk`` and ``check-floorplan``, through ``flow/kit.tcl`` at slow and fast"),
    (HANDOFF, "``scripts/handoff.mk``: plain SDC, slice views and the top's abstract, at slow, typ and fast"),
    (HANDOFF_CHECK, "``scripts/handoff_read.tcl``, through ``flow/kit.tcl`` at slow and fast"),
    (SIM, "``sim``, ``partition-checks``, ``scan-sim`` and ``four-state``, from ``SIM_MODELS``"),
    (SO_LAYOUT, "the import of each level's DEF, whose database every layout and timing check of sign-off uses"),
    (SO_TIMING, "timing, crossings and SDC checks, in every mode and corner"),
    (SO_POWER, "the power estimate at typ"),
    (SO_PARASITICS, "sign-off's own extraction at each corner"),
    (SO_GATESIM, "the bench on the synthesized and routed netlists"),
    (SO_BENCH, "bench, coverage, mutants and the power workload, on the RTL"),
    (SO_MACROS, "each placed SRAM's LEF and model against the layout"),
    (SO_DRC, "the KLayout rule deck on the level's merged GDS"),
    (SO_LVS, "extraction of the level's merged GDS and its comparison with the routed netlist"),
)

# view, copy, path under PDK_ROOT (kit) or FLOW_HOME (open flow), readers
FILES = []

# Makefile TECH_LEF and CELL_LEF feed synthesis. flow/kit.tcl and PLATFORM_LEFS of flow/backend.mk take the
# open flow's copies, as do scripts/check_floorplan.tcl, reset_crossing.tcl, timing_session.tcl,
# abstract_top.tcl and handoff_read.tcl. Sign-off: layout/export.tcl of both levels.
for view, name in (("technology LEF", "sg13g2_tech.lef"), ("standard-cell LEF", "sg13g2_stdcell.lef")):
    FILES.append((view, "kit", f"{CELLS}/lef/{name}", [SYNTH]))
    FILES.append((view, "open flow", f"{PLATFORM}/lef/{name}",
                  [LAYOUT, MERGE, CHECKS, HANDOFF, HANDOFF_CHECK, SO_LAYOUT]))

# Makefile LIBERTY_SLOW. flow/kit.tcl takes the kit's file of its corner, flow/corners.tcl slow and fast,
# views.tcl, plain_sdc.tcl and slice_views.tcl all three. Sign-off takes the kit's files from the [[corner]]
# and [[macro]] entries of signoff/<level>.setup.toml: timing/<mode>/<corner>/sta.tcl and
# crossings/<mode>/sdc.tcl, power/power.tcl at typ.
CELL_LIBERTY_KIT = {
    "slow_1p08V_125C": [SYNTH, EQUIV, LAYOUT, VIEWS, CHECKS, HANDOFF, HANDOFF_CHECK, SO_TIMING],
    "typ_1p20V_25C": [VIEWS, HANDOFF, HANDOFF_CHECK, SO_TIMING, SO_POWER],
    "fast_1p32V_m40C": [LAYOUT, VIEWS, CHECKS, HANDOFF, HANDOFF_CHECK, SO_TIMING],
}
CELL_LIBERTY_FLOW = {
    "slow_1p08V_125C": [],
    "typ_1p20V_25C": [],
    "fast_1p32V_m40C": [],
}
for corner in CELL_CORNERS:
    view = f"standard-cell Liberty, {corner}"
    FILES.append((view, "kit", f"{CELLS}/lib/sg13g2_stdcell_{corner}.lib", CELL_LIBERTY_KIT[corner]))
    FILES.append((view, "open flow", f"{PLATFORM}/lib/sg13g2_stdcell_{corner}.lib", CELL_LIBERTY_FLOW[corner]))

# CELL_GDS of flow/backend.mk. Sign-off's DRC and LVS read the merged GDS of each level.
FILES.append(("standard-cell GDS", "kit", f"{CELLS}/gds/sg13g2_stdcell.gds", []))
FILES.append(("standard-cell GDS", "open flow", f"{PLATFORM}/gds/sg13g2_stdcell.gds", [MERGE]))

# neither the flow nor the logs of lvs/ name a cell netlist
FILES.append(("standard-cell CDL", "kit", f"{CELLS}/cdl/sg13g2_stdcell.cdl", [NO_NETLIST]))
FILES.append(("standard-cell CDL", "open flow", f"{PLATFORM}/cdl/sg13g2_stdcell.cdl", [NO_NETLIST]))
FILES.append(("standard-cell SPICE", "kit", f"{CELLS}/spice/sg13g2_stdcell.spice", [NO_NETLIST]))

# SIM_MODELS of the Makefile. Sign-off writes its own cell models (gatesim/*/models.sv).
FILES.append(("standard-cell Verilog", "kit", f"{CELLS}/verilog/sg13g2_stdcell.v", [SIM]))
FILES.append(("standard-cell Verilog", "open flow", f"{PLATFORM}/verilog/sg13g2_stdcell.v", []))
FILES.append(("standard-cell primitives", "kit", f"{CELLS}/verilog/sg13g2_udp.v", [SIM]))

# 1P SRAM of cfm_quad. flow/kit.tcl and SRAM_LEF_DIR, SRAM_GDS_DIR of flow/backend.mk take the kit's views.
# Sign-off: layout/export.tcl, macros/<name>.tcl, timing and power as above, and the `line directives
# of bench, design, gatesim and macros models.sv.
FILES.append((f"{SRAM_1P} LEF", "kit", f"{SRAMS}/lef/{SRAM_1P}.lef", [LAYOUT, MERGE, CHECKS, HANDOFF_CHECK]))
FILES.append((f"{SRAM_1P} LEF", "open flow", f"{PLATFORM}/lef/{SRAM_1P}.lef", [SO_LAYOUT, SO_MACROS]))
SRAM_1P_LIBERTY_KIT = {
    "slow_1p08V_125C": [SYNTH, EQUIV, LAYOUT, VIEWS, CHECKS, HANDOFF, HANDOFF_CHECK, SO_TIMING],
    "typ_1p20V_25C": [VIEWS, HANDOFF, HANDOFF_CHECK, SO_TIMING, SO_POWER],
    "fast_1p32V_m40C": [LAYOUT, VIEWS, CHECKS, HANDOFF, HANDOFF_CHECK, SO_TIMING],
}
SRAM_1P_LIBERTY_FLOW = {
    "slow_1p08V_125C": [],
    "typ_1p20V_25C": [],
    "fast_1p32V_m40C": [],
}
for corner in CELL_CORNERS:
    name = f"{SRAM_1P}_{SRAM_CORNERS[corner]}.lib"
    view = f"{SRAM_1P} Liberty, {SRAM_CORNERS[corner]}"
    FILES.append((view, "kit", f"{SRAMS}/lib/{name}", SRAM_1P_LIBERTY_KIT[corner]))
    FILES.append((view, "open flow", f"{PLATFORM}/lib/{name}", SRAM_1P_LIBERTY_FLOW[corner]))
FILES.append((f"{SRAM_1P} GDS", "kit", f"{SRAMS}/gds/{SRAM_1P}.gds", [MERGE]))
FILES.append((f"{SRAM_1P} GDS", "open flow", f"{PLATFORM}/gds/{SRAM_1P}.gds", []))
FILES.append((f"{SRAM_1P} Verilog", "kit", f"{SRAMS}/verilog/{SRAM_1P}.v", [SIM]))
FILES.append((f"{SRAM_1P} Verilog", "open flow", f"{PLATFORM}/verilog/{SRAM_1P}.v",
              [SO_BENCH, SO_GATESIM, SO_MACROS]))
FILES.append((f"{SRAM_1P} core model", "kit", f"{SRAMS}/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              [SIM, SO_BENCH, SO_GATESIM, SO_MACROS]))
FILES.append((f"{SRAM_1P} CDL", "kit", f"{SRAMS}/cdl/{SRAM_1P}.cdl", [NO_NETLIST]))
FILES.append((f"{SRAM_1P} CDL", "open flow", f"{PLATFORM}/cdl/{SRAM_1P}.cdl", [NO_NETLIST]))

# 2P SRAM of cfm_top, which the open flow's platform lacks. Sign-off reads it at both levels.
FILES.append((f"{SRAM_2P} LEF", "kit", f"{SRAMS}/lef/{SRAM_2P}.lef",
              [LAYOUT, MERGE, CHECKS, HANDOFF, HANDOFF_CHECK, SO_LAYOUT, SO_MACROS]))
SRAM_2P_LIBERTY = {
    "slow_1p08V_125C": [SYNTH, EQUIV, LAYOUT, CHECKS, HANDOFF, HANDOFF_CHECK, SO_TIMING],
    "typ_1p20V_25C": [HANDOFF, HANDOFF_CHECK, SO_TIMING, SO_POWER],
    "fast_1p32V_m40C": [LAYOUT, CHECKS, HANDOFF, HANDOFF_CHECK, SO_TIMING],
}
for corner in CELL_CORNERS:
    FILES.append((f"{SRAM_2P} Liberty, {SRAM_CORNERS[corner]}", "kit",
                  f"{SRAMS}/lib/{SRAM_2P}_{SRAM_CORNERS[corner]}.lib", SRAM_2P_LIBERTY[corner]))
FILES.append((f"{SRAM_2P} GDS", "kit", f"{SRAMS}/gds/{SRAM_2P}.gds", [MERGE]))
FILES.append((f"{SRAM_2P} Verilog", "kit", f"{SRAMS}/verilog/{SRAM_2P}.v", [SIM, SO_BENCH, SO_GATESIM, SO_MACROS]))
FILES.append((f"{SRAM_2P} core model", "kit", f"{SRAMS}/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              [SIM, SO_BENCH, SO_GATESIM, SO_MACROS]))
FILES.append((f"{SRAM_2P} CDL", "kit", f"{SRAMS}/cdl/{SRAM_2P}.cdl", [NO_NETLIST]))

# flow/finish.tcl, parasitics/<corner>.tcl, drc/*.log.cmd and lvs/extract.log.cmd
FILES.append(("extraction rules", "kit", f"{TECH}/librelane/openrcx/IHP_rcx_patterns.rules", [SO_PARASITICS]))
FILES.append(("extraction rules", "open flow", f"{PLATFORM}/IHP_rcx_patterns.rules", [LAYOUT]))
FILES.append(("DRC rule deck", "kit", f"{TECH}/klayout/tech/drc/ihp-sg13g2.drc", [SO_DRC]))
FILES.append(("magic set-up", "kit", f"{TECH}/magic/ihp-sg13g2.magicrc", [SO_LVS]))

NOTES = """\
Sign-off's readers are those named by the tool scripts, command lines and logs of the last whole sign-off run of
each level. Sign-off times with its own copy of the 1P SRAM Liberty that its configuration names, the kit's,
which it checks and copies as given. The open flow's copy differs from the kit's only where its
``max_capacitance`` of ``A_DOUT`` reads the string "6.4e-14" in place of 0.064. For power sign-off writes a further copy of each SRAM's typical Liberty, with the ``A_CLK`` to
``A_DOUT`` arcs turned combinational.

DRC and LVS read the merged GDS of the level, so they see the cell and SRAM layouts that the GDS merge took from
the files above. DRC leaves the SRAMs out as black boxes. LVS extracts every cell from that GDS and compares the
connections with the routed netlist, and no log of it names a CDL or SPICE netlist of the cells. LVS also reports
that each SRAM equals its own GDS file, but no log names that file. In the same way, the gate simulation writes
its cell models from a Liberty and the macros check compares each SRAM's Liberty with its LEF, and neither log
names the Liberty file."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, lines=80):
    with open(path, errors="replace") as handle:
        return [line for _, line in zip(range(lines), handle)]


def liberty_revision(path):
    text = "".join(head(path))
    revision = re.search(r"^\s*revision\s*:\s*\"?(?:\$Revision:)?\s*([^\"$;]+?)\s*\$?\"?\s*;", text, re.M)
    date = re.search(r"^\s*date\s*:\s*\"(?:\$Date:)?\s*([^\"$]+?)\s*\$?\"\s*;", text, re.M)
    if not revision:
        raise ValueError("no revision attribute")
    found = revision.group(1)
    if date:
        found += " (" + " ".join(date.group(1).split()) + ")"
    return found


def text_revision(path):
    for line in head(path, 40):
        for pattern, label in ((r"\$Revision:\s*([^$]+?)\s*\$", "{}"), (r"Generated on\s+(.+?)\s*$", "generated {}"),
                               (r"^\W*date\s*:\s*(.+?)\s*$", "dated {}")):
            found = re.search(pattern, line, re.I)
            if found:
                return label.format(" ".join(found.group(1).split()))
    return "none stated"


def gds_revision(path):
    with open(path, "rb") as handle:
        data = handle.read(512)
    position = 0
    while position + 4 <= len(data):
        size, record = struct.unpack(">HB", data[position:position + 3])
        if size < 4:
            break
        if record == 0x01:
            stamp = struct.unpack(">6h", data[position + 4:position + 16])
            if not any(stamp):
                return "none stated"
            year = stamp[0] + 1900 if stamp[0] < 1900 else stamp[0]
            return "library date {:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(year, *stamp[1:])
        position += size
    raise ValueError("no BGNLIB record in the GDS header")


def revision(path):
    if path.endswith(".lib"):
        return liberty_revision(path)
    if path.endswith(".gds"):
        return gds_revision(path)
    return text_revision(path)


def rows(roots):
    table, problems = [], []
    digests = {}
    for view, copy, path, _ in FILES:
        full = os.path.join(roots[copy], path)
        if not os.path.isfile(full):
            problems.append(f"{full} is missing")
            continue
        try:
            stated = revision(full)
        except (ValueError, struct.error) as error:
            problems.append(f"{full}: {error}")
            continue
        digests[view, copy] = sha256(full)
        table.append([view, copy, path, stated])
    if problems:
        return None, problems
    for row, (view, copy, _, readers) in zip(table, FILES):
        other = "open flow" if copy == "kit" else "kit"
        digest = digests[view, copy]
        if (view, other) not in digests:
            same = f"{copy} only"
        else:
            same = "yes" if digests[view, other] == digest else "no"
        row += [digest[:12], same, ", ".join(readers) or "none"]
    return table, []


def list_table(header, table, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + table:
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)]
    return lines


def document(table):
    lines = [
        ".. This file is generated by scripts/kit_views.py and must not be edited by hand.",
        "",
        "Kit views",
        "---------",
        "",
        "The flow and sign-off read the IHP SG13G2 views from two places, the kit under ``$PDK_ROOT`` and the open",
        "flow's platform under ``$FLOW_HOME``. The table below lists each file that a step reads, and its copy in",
        "the other place where there is one. Paths are relative to ``$PDK_ROOT`` for the kit and to ``$FLOW_HOME``",
        "for the open flow. The revision is the one that the file states (Liberty ``revision`` and ``date``, the",
        "date of a GDS library, a generation line in the header of a text file). The checksum is the start of the",
        "file's sha256.",
        "",
    ]
    cells = [[row[0], row[1], f"``{row[2]}``", row[3], f"``{row[4]}``", row[5], row[6]] for row in table]
    lines += list_table(["view", "copy", "path", "revision", "sha256", "same bytes", "read by"], cells,
                        (14, 7, 30, 13, 10, 6, 20))
    lines += ["", "Readers", "~~~~~~~", ""]
    lines += list_table(["reader", "what reads"], [list(reader) for reader in READERS], (20, 80))
    lines += ["", "Indirect reads", "~~~~~~~~~~~~~~", ""] + NOTES.splitlines()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="FILE", help="fail if FILE differs from the table as it would be written now")
    arguments = parser.parse_args()

    roots = {"kit": os.environ.get("PDK_ROOT", "/opt/pdk"), "open flow": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    table, problems = rows(roots)
    if problems:
        for problem in problems:
            print(f"kit_views: {problem}", file=sys.stderr)
        return 1
    text = document(table)

    if not arguments.check:
        sys.stdout.write(text)
        return 0
    try:
        with open(arguments.check) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"kit_views: {error}", file=sys.stderr)
        return 1
    if committed != text:
        sys.stderr.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                   arguments.check, "now"))
        print(f"kit_views: {arguments.check} is out of date", file=sys.stderr)
        return 1
    print(f"kit_views: {arguments.check} is up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
