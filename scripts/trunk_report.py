#!/usr/bin/env python3
"""Judge the clk_core trunk and tree from clock arrivals at both corners, and the gated share from the netlists."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, is_repeater  # noqa: E402

PIN_SPREAD_NS = 0.2
INSERTION_NS = 5.1
SKEW_NS = 0.6
GATED_SHARE = 0.85
PARTITIONS = [f"u_quad{index}" for index in range(4)]


def read_arrivals(path):
    if not os.path.exists(path):
        raise SystemExit(f"trunk_report: {path} is missing")
    rows = []
    session = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# session"):
                session = line.split()[2]
                continue
            if line.startswith("kind\t") or not line:
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise SystemExit(f"trunk_report: line {number} of {path} not read: {line}")
            kind, name, group, early, late = fields
            try:
                rows.append((kind, name, group, float(early), float(late)))
            except ValueError:
                raise SystemExit(f"trunk_report: line {number} of {path} not read: {line}")
    if session is None:
        raise SystemExit(f"trunk_report: {path} names no session")
    return session, rows


def middle(row):
    return (row[3] + row[4]) / 2


def corner_figures(top_path, partition_path):
    """Sinks of both levels as (kind, name, region, early, late)."""
    session, top = read_arrivals(top_path)
    pins = {row[2]: row for row in top if row[0] == "partition_pin"}
    gates = {row[2]: row for row in top if row[0] == "region_gate"}
    sinks = [row for row in top if row[0] in ("register", "macro")]
    if session == "abstract":
        if partition_path is None:
            raise SystemExit("trunk_report: an abstract top needs the partition's own arrivals")
        _, inner = read_arrivals(partition_path)
        for partition in PARTITIONS:
            if partition not in pins:
                raise SystemExit(f"trunk_report: no arrival at {partition}/clk_core in {top_path}")
            _, _, _, pin_early, pin_late = pins[partition]
            for kind, name, _, early, late in inner:
                if kind in ("register", "macro"):
                    sinks.append((kind, f"{partition}/{name}", partition, pin_early + early, pin_late + late))
    return session, pins, gates, sinks


def clock_root(netlist, instance, pin):
    """Walks back from a clock pin; returns (port, gated)."""
    gated = False
    master, pins = netlist.instances[instance]
    nets = pins.get(pin, [])
    for _ in range(128):
        if not nets or nets[0] is None:
            return None, gated
        net = netlist.resolve(nets[0])
        if net in netlist.ports:
            return net, gated
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, gated
        instance, _ = drivers[0]
        master, pins = netlist.instances[instance]
        if "slgcp" in master or "lgcp" in master:
            gated = True
            nets = pins.get("CLK", [])
        elif "mux2" in master:
            nets = pins.get("A0", [])
        elif is_repeater(master):
            nets = pins.get("A", [])
        else:
            return None, gated
    return None, gated


def flops(netlist):
    for name, (master, pins) in netlist.instances.items():
        if "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "lgcp" not in master:
            yield name


def gated_share(top_path, quad_path):
    quad = Netlist(quad_path, "cfm_quad")
    quad.finish({})
    quad_total = 0
    quad_inner = 0
    for flop in flops(quad):
        root, gated = clock_root(quad, flop, "CLK")
        if root != "clk_core":
            raise SystemExit(f"trunk_report: cfm_quad flop {flop} is clocked from {root}, not clk_core")
        quad_total += 1
        quad_inner += gated

    directions = {"cfm_quad": {"clk_core": "input"}}
    top = Netlist(top_path, "cfm_top")
    top.finish(directions)
    top_total = 0
    top_gated = 0
    for flop in flops(top):
        root, gated = clock_root(top, flop, "CLK")
        if root is None:
            raise SystemExit(f"trunk_report: cfm_top flop {flop} has no clock port behind it")
        if root == "clk_core":
            top_total += 1
            top_gated += gated
    copies = 0
    copies_gated = 0
    for name, (master, pins) in top.instances.items():
        if master == "cfm_quad":
            root, gated = clock_root(top, name, "clk_core")
            if root != "clk_core":
                raise SystemExit(f"trunk_report: {name} is clocked from {root}, not clk_core")
            copies += 1
            copies_gated += gated
    if copies != len(PARTITIONS):
        raise SystemExit(f"trunk_report: {copies} partition copies in {top_path}")
    total = top_total + copies * quad_total
    gated = top_gated + copies_gated * quad_total + (copies - copies_gated) * quad_inner
    return {"top_flops": top_total, "top_gated": top_gated, "quad_flops": quad_total,
            "quad_inner_gated": quad_inner, "total": total, "gated": gated}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, metavar=("SLOW", "FAST"), required=True, help="arrivals of the top")
    parser.add_argument("--partition", nargs=2, metavar=("SLOW", "FAST"), help="the partition's own arrivals")
    parser.add_argument("--netlists", nargs=2, metavar=("TOP", "QUAD"), required=True)
    args = parser.parse_args()

    results = []

    def judge(figure, value, limit, unit, passed):
        results.append((figure, value, limit, unit, passed))

    for index, corner in enumerate(("slow", "fast")):
        partition = args.partition[index] if args.partition else None
        session, pins, gates, sinks = corner_figures(args.top[index], partition)
        print(f"\n{corner} corner, {'flat' if session == 'flat' else 'top with the partition view, partition arrivals added'}")
        print(f"{'partition':10} {'pin early':>10} {'pin late':>10} {'gate early':>11} {'gate late':>10} {'region skew':>12} {'registers':>10}")
        for name in PARTITIONS:
            if name not in pins or name not in gates:
                judge(f"{corner} {name} pin and region gate", "missing", "", "", False)
                continue
            region = [middle(row) for row in sinks if row[0] == "register" and row[2] == name]
            skew = max(region) - min(region) if region else float("nan")
            print(f"{name:10} {pins[name][3]:10.3f} {pins[name][4]:10.3f} {gates[name][3]:11.3f} {gates[name][4]:10.3f} {skew:12.3f} {len(region):10d}")
            if not region:
                judge(f"{corner} registers behind the region gate of {name}", "none", "", "", False)
        found = [middle(pins[name]) for name in PARTITIONS if name in pins]
        if len(found) == len(PARTITIONS):
            spread = max(found) - min(found)
            judge(f"{corner} partition pin spread", f"{spread:.3f}", f"{PIN_SPREAD_NS}", "ns", spread <= PIN_SPREAD_NS)
        registers = [row for row in sinks if row[0] == "register"]
        if not registers:
            judge(f"{corner} clk_core registers", "none", "", "", False)
            continue
        insertion = max(row[4] for row in sinks)
        judge(f"{corner} insertion, latest of {len(sinks)} sinks", f"{insertion:.3f}", f"{INSERTION_NS}", "ns", insertion <= INSERTION_NS)
        values = [middle(row) for row in registers]
        skew = max(values) - min(values)
        judge(f"{corner} skew over {len(registers)} registers of both levels", f"{skew:.3f}", f"{SKEW_NS}", "ns", skew <= SKEW_NS)

    share = gated_share(*args.netlists)
    print(f"\ngated clk_core flops: {share['top_gated']} of {share['top_flops']} in the top, "
          f"{share['quad_flops']} in each partition behind its region gate "
          f"({share['quad_inner_gated']} also behind a channel or bank gate)")
    fraction = share["gated"] / share["total"] if share["total"] else 0.0
    judge(f"gated share of {share['total']} clk_core flops", f"{100 * fraction:.1f}", f"{100 * GATED_SHARE:.0f}", "%", fraction >= GATED_SHARE)

    print(f"\n{'figure':52} {'value':>8} {'target':>7}  result")
    for figure, value, limit, unit, passed in results:
        print(f"{figure:52} {value:>8} {limit:>7} {unit:2} {'PASS' if passed else 'FAIL'}")
    failed = sum(1 for result in results if not result[4])
    print(f"trunk_report: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} figures missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
