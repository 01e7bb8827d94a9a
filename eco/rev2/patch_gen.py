#!/usr/bin/env python3
"""Write revision 2's gate patch from release 1.2's final top netlist and DEF.

The logic of the change and the spare of each gate are fixed below. Each input of a new gate is
given by one net of the release; the script takes instead the copy of that signal (through
buffers, delay cells and inverter pairs) whose driver lies nearest the spare, has fewer than seven
loads and, where the slack file gives it, the most setup slack, so that no critical net takes a
long wire. Ties come from the nearest tie cell of the design with room.
"""

import argparse
import re
import sys

# each DROP_STICKY bit: the private gate pin that carries the byte strobe (or its complement)
# into that bit's next state, and the spare that serves it
STICKY = {
    0: ("_24623_", "A2", "spare_north03_aoi21_0"), 1: ("_24628_", "A2", "spare_north03_aoi22_0"),
    2: ("_24632_", "A2", "spare_north09_aoi22_0"), 3: ("_24634_", "B", "spare_north03_oai21_0"),
    4: ("_24640_", "A2", "spare_north09_aoi21_0"), 5: ("_24642_", "A1", "spare_north02_nand2_0"),
    6: ("_24645_", "A1", "spare_north02_nand2_1"), 7: ("_24649_", "A2", "spare_north02_nor2_1"),
    8: ("_24652_", "A1", "spare_north08_nand2_0"), 9: ("_24656_", "A2", "spare_north08_nor2_0"),
    10: ("_21451_", "A2", "spare_north08_nand2_1"), 11: ("_24616_", "A1", "spare_north04_nand2_0"),
    12: ("_21779_", "A1", "spare_north04_nand2_1"), 13: ("_24665_", "A1", "spare_north10_nand2_0"),
    14: ("_24668_", "A1", "spare_north08_nor2_1"), 15: ("_24671_", "A1", "spare_north10_nand2_1"),
}
# copies of write_bytes[b] in true polarity, as read from the release
STROBES = {0: "net12851", 1: "_10188_"}

# other gates: name, logic, spare, inputs (release nets, new nets, or TIEHI / TIELO)
GATES = [
    ("status_word_low", "nand2", "spare_north09_nand2_0", ["net17047", "net15850"]),
    ("status_word", "nor2", "spare_north09_nor2_0", ["net10893", "rev2_status_word_n"]),
    ("strobe_target", "mux2", "spare_north08_mux2_0", ["rev2_status_word", "_10150_", "TIEHI"]),
    ("seen_strobe_n", "nand2", "spare_north03_nand2_0", ["rev2_status_word", "net18104"]),
    ("seen_write", "nor2", "spare_north03_nor2_0", ["rev2_seen_strobe_n", "u_counters.write_strobe_seen"]),
    ("seen_data_n", "nand2", "spare_north09_oai21_0", ["net19305", "net17059"]),
    ("seen_keep", "mux2", "spare_north03_mux2_0", ["rev2_seen_write", "TIEHI", "rev2_seen_data_n"]),
    ("seen_hold_n", "nand2", "spare_north03_nand2_1", ["rev2_full_seen", "rev2_seen_keep"]),
    ("seen_hold", "nor2", "spare_north03_nor2_1", ["rev2_seen_hold_n", "net19176"]),
    ("seen_next", "mux2", "spare_north04_mux2_0", ["rev2_seen_hold", "_14905_", "TIEHI"]),
    ("full_seen", "flop", "spare_north09_flop_0", ["rev2_seen_next", "clknet_leaf_315_clock_own_tree", "TIEHI", "TIELO", "TIELO"]),
    ("id_bit1", "mux2", "spare_north10_mux2_0", ["_01770_", "_00978_", "TIEHI"]),
    ("status_read_n", "nand2", "spare_north09_nand2_1", ["_00655_", "rev2_full_seen"]),
    ("status_read", "nor2", "spare_north09_nor2_1", ["rev2_status_read_n", "_00575_"]),
    ("status_bit6", "mux2", "spare_north09_mux2_0", ["rev2_status_read", "_01238_", "TIEHI"]),
]
OUTPUTS = {"status_word_low": "rev2_status_word_n", "status_word": "rev2_status_word", "strobe_target": "rev2_strobe_target",
           "seen_strobe_n": "rev2_seen_strobe_n", "seen_write": "rev2_seen_write", "seen_data_n": "rev2_seen_data_n",
           "seen_keep": "rev2_seen_keep", "seen_hold_n": "rev2_seen_hold_n", "seen_hold": "rev2_seen_hold",
           "seen_next": "rev2_seen_next", "full_seen": "rev2_full_seen", "id_bit1": "rev2_id_bit1",
           "status_read_n": "rev2_status_read_n", "status_read": "rev2_status_read", "status_bit6": "rev2_status_bit6"}
MOVES = [("_29374_", "A1", "rev2_strobe_target"), ("_15126_", "C1", "TIELO"), ("_15444_", "A1", "rev2_id_bit1"),
         ("_15702_", "B1", "rev2_status_bit6")]

# input pins by logic and spare kind; a NAND or NOR on a larger gate repeats an input
PINS = {
    ("nand2", "nand2"): [["A"], ["B"]], ("nor2", "nor2"): [["A"], ["B"]],
    ("nand2", "oai21"): [["A1", "A2"], ["B1"]], ("nor2", "aoi21"): [["A1", "A2"], ["B1"]],
    ("nor2", "aoi22"): [["A1", "A2"], ["B1", "B2"]], ("mux2", "mux2"): [["S"], ["A0"], ["A1"]],
    ("flop", "flop"): [["D"], ["CLK"], ["RESET_B"], ["SCE"], ["SCD"]],
}
OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "oai21": "Y", "aoi21": "Y", "aoi22": "Y", "mux2": "X", "flop": "Q"}
OUTPUT_PINS = {"Y", "X", "Q", "L_HI", "L_LO"}
REPEATERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
MAX_LOADS = 7


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|cfm_quad)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin.group(1): (pin.group(2) or "").strip().lstrip("\\") for pin in pin_pattern.finditer(match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if len(instances) < 1000:
        sys.exit(f"patch_gen: {path} gave only {len(instances)} instances")
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = inside and re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        sys.exit(f"patch_gen: no placed component read from {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="release 1.2's final top netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.2's final top DEF")
    parser.add_argument("--candidates", help="write the nets whose slack the choice needs, and stop")
    parser.add_argument("--slacks", help="net, setup slack and hold slack of each candidate, from eco/rev2/slacks.tcl")
    parser.add_argument("--out", help="the patch")
    args = parser.parse_args()

    instances, drivers, loads = read_netlist(args.netlist)
    places = read_places(args.def_path)

    def root(net):
        parity = 0
        while net in drivers:
            name, _ = drivers[net]
            cell, pins = instances[name]
            if REPEATERS.match(cell):
                net = pins["A"]
            elif INVERTERS.match(cell):
                net, parity = pins["A"], parity ^ 1
            else:
                break
        return net, parity

    copies = {}
    for net in drivers:
        copies.setdefault(root(net), []).append(net)

    def same(net, invert=False):
        base, parity = root(net)
        found = copies.get((base, parity ^ invert), [])
        if not found:
            sys.exit(f"patch_gen: no {'complement' if invert else 'copy'} of {net} in the netlist")
        return found

    # the gates with their logic and release inputs
    logic = []
    for bit, (instance, pin, spare) in STICKY.items():
        on = instances[instance][1][pin]
        data = f"u_regs.write_data[{bit}]"
        if root(on) == root(STROBES[bit // 8]):
            logic.append((f"sticky_{bit}", "nor2", spare, [(on, True), (data, True)]))
        else:
            logic.append((f"sticky_{bit}", "nand2", spare, [(on, True), (data, False)]))
    for name, kind, spare, inputs in GATES:
        logic.append((name, kind, spare, [(net, False) for net in inputs]))

    wanted = sorted({candidate for _, _, _, inputs in logic for net, invert in inputs
                     if net in drivers and not net.startswith("clknet_") for candidate in same(net, invert)})
    if args.candidates:
        with open(args.candidates, "w") as handle:
            for net in wanted:
                name, pin = drivers[net]
                handle.write(f"{net} {name} {pin}\n")
        print(f"patch_gen: {len(wanted)} candidate nets in {args.candidates}")
        return

    if not args.slacks or not args.out:
        sys.exit("patch_gen: give --slacks and --out, or --candidates")
    slack = {}
    for line in open(args.slacks):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"patch_gen: line not read from {args.slacks}: {line.strip()}")
        slack[fields[0]] = float(fields[1])
    missing = [net for net in wanted if net not in slack]
    if missing:
        sys.exit(f"patch_gen: {args.slacks} lacks {len(missing)} candidates, first {missing[0]}")

    added = {}
    moved = {}
    for instance, pin in [(STICKY[bit][0], STICKY[bit][1]) for bit in STICKY] + [(m[0], m[1]) for m in MOVES]:
        old = instances[instance][1][pin]
        moved[old] = moved.get(old, 0) + 1

    def load_count(net):
        return len(loads.get(net, [])) - moved.get(net, 0) + added.get(net, 0)

    def choose(net, invert, at):
        best = None
        for candidate in same(net, invert):
            if candidate not in drivers or drivers[candidate][0] not in places or load_count(candidate) >= MAX_LOADS:
                continue
            x, y = places[drivers[candidate][0]]
            flop_output = instances[drivers[candidate][0]][0].startswith("sg13g2_sdfrbpq")
            cost = abs(x - at[0]) + abs(y - at[1]) + (300 if flop_output else 0) + 2000 * max(0.0, 1.0 - slack[candidate])
            if best is None or cost < best[0]:
                best = (cost, candidate)
        if best is None:
            sys.exit(f"patch_gen: no copy of {net} with fewer than {MAX_LOADS} loads")
        added[best[1]] = added.get(best[1], 0) + 1
        return best[1]

    ties = {"TIEHI": [], "TIELO": []}
    for name, (cell, pins) in instances.items():
        if cell in ("sg13g2_tiehi", "sg13g2_tielo") and not name.startswith("spare_") and name in places:
            ties["TIEHI" if cell == "sg13g2_tiehi" else "TIELO"].append((name, pins["L_HI" if cell == "sg13g2_tiehi" else "L_LO"]))

    def tie(kind, at, room):
        best = None
        for name, net in ties[kind]:
            if load_count(net) > room:
                continue
            x, y = places[name]
            distance = abs(x - at[0]) + abs(y - at[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            sys.exit(f"patch_gen: no {kind} cell with room")
        added[best[1]] = added.get(best[1], 0) + 1
        return best[1]

    # pins that leave the release for a tie take it first, beside their instance
    resolved_moves = []
    for instance, pin, target in MOVES:
        if target in ties:
            target = tie(target, places[instance], 5)
        resolved_moves.append((instance, pin, instances[instance][1][pin], target))

    blocks = {}
    for name, kind, spare, inputs in logic:
        spare_kind = spare.split("_")[2]
        groups = PINS.get((kind, spare_kind))
        if groups is None:
            sys.exit(f"patch_gen: {name} is a {kind} and cannot stand on {spare}")
        if spare not in places:
            sys.exit(f"patch_gen: no spare {spare} in the DEF")
        at = places[spare]
        connections = []
        for group, (net, invert) in zip(groups, inputs):
            if net in ties:
                net = tie(net, at, 5)
            elif not net.startswith("rev2_") and not net.startswith("clknet_"):
                net = choose(net, invert, at)
            connections += [(pin, net) for pin in group]
        output = OUTPUTS.get(name, f"rev2_{name}")
        connections.append((OUTPUT_PIN[spare_kind], output))
        blocks[name] = (spare_kind, spare, output, connections)

    lines = []
    write = lines.append

    def gate(name):
        spare_kind, spare, output, connections = blocks[name]
        write(f"gate {name} {spare_kind} {spare}")
        write(f"net {output}")
        for pin, net in connections:
            write(f"connect {name} {pin} {net}")

    def move(instance, pin):
        for entry in resolved_moves + sticky_moves:
            if entry[0] == instance and entry[1] == pin:
                write(f"move {instance} {pin} {entry[2]} {entry[3]}")

    sticky_moves = [(instance, pin, instances[instance][1][pin], f"rev2_sticky_{bit}") for bit, (instance, pin, _) in STICKY.items()]
    write("# Generated by eco/rev2/patch_gen.py from release 1.2's final top netlist and DEF; edit the generator.")
    write("# Revision 2 of the top as a metal-only change on the spare cells of release 1.2, read by")
    write("# eco/rev2/run_eco.tcl. Statements as in eco/cfm_top_trial.patch, except that each gate names its")
    write("# spare and each move names the net that the pin is on in release 1.2's final netlist:")
    write("#   move INSTANCE PIN FROM_NET TO_NET")
    write("# Nets named rev2_* are new. Where a gate of another kind stands in for a NAND or NOR, two of its")
    write("# inputs share a net.")
    write("")
    write("# DROP_STICKY clears only the bits written 1. In each bit's next-state logic the byte strobe, or its")
    write("# complement, reaches one gate that serves that bit alone. That pin now takes strobe and data bit:")
    write("# NOR of the complements where it was on the strobe, NAND of strobe and data where it was on the")
    write("# complement.")
    for bit, (instance, pin, _) in STICKY.items():
        write("")
        gate(f"sticky_{bit}")
        move(instance, pin)
    write("")
    write("# STATUS raises write_strobe too: word 4 joins word 3 (_10150_) at the strobe's decode, from copies")
    write("# of three decodes of the release (word bits 0, 1, 8 and 9 low; bits 6 and 7 low; not bit 2 high with")
    write("# bits 3, 4 and 5 low). Each multiplexer that stands for an OR takes a tie-high net beside it.")
    for name in ("status_word_low", "status_word", "strobe_target"):
        gate(name)
    move("_29374_", "A1")
    write("")
    write("# FIFO_FULL_SEEN: set while the FIFO is full (_14905_ is STATUS bit 5's next state, which is full and")
    write("# out of reset), cleared at the first clk_core edge of a STATUS write with byte 0 strobed and data")
    write("# bit 6 set, and by the core's synchronous reset. The flop takes clk_core leaf 315, which clocks")
    write("# u_counters with no gate above it, and stays out of the scan chains on tie-low nets.")
    for name in ("seen_strobe_n", "seen_write", "seen_data_n", "seen_keep", "seen_hold_n", "seen_hold", "seen_next", "full_seen"):
        gate(name)
    write("")
    write("# ID 0x43464D02: bit 0 loses its word-0 term to a tie, bit 1 gains one (_01770_ decodes read word 0)")
    move("_15126_", "C1")
    gate("id_bit1")
    move("_15444_", "A1")
    write("")
    write("# STATUS bit 6 on a read of word 4 (_00655_) that takes place (_00575_ is its complement)")
    for name in ("status_read_n", "status_read", "status_bit6"):
        gate(name)
    move("_15702_", "B1")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch_gen: {len(blocks)} gates and {len(resolved_moves) + len(sticky_moves)} moves in {args.out}")


if __name__ == "__main__":
    main()
