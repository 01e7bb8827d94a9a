#!/usr/bin/env python3

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grade_groups import Unclassified, end_group, read_tsv, start_group, write_tsv  # noqa: E402

# Port and reset paths are held by the partition's port budgets, not by its own logic.
BUDGET_GROUPS = {"ports", "resets"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of one session and corner")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", help="groups as TSV")
    args = parser.parse_args()

    rows = read_tsv(args.endpoints)
    groups = defaultdict(list)
    read_slack = None
    unclassified = set()
    for row in rows:
        slack = float(row["slack_ns"])
        try:
            start, end = start_group(row), end_group(row)
        except Unclassified as error:
            unclassified.add(str(error))
            continue
        if end == "bank read data" and row["check"] == "setup" and (read_slack is None or slack < read_slack[0]):
            read_slack = (slack, row["endpoint"], row["startpoint"])
        if slack < 0:
            groups[start, end].append((slack, row["endpoint"], row["startpoint"]))
    if unclassified:
        for name in sorted(unclassified):
            print(f"endpoint_groups: no group for {name}")
        sys.exit(1)

    table = []
    for (start, end), members in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        worst = min(members)
        kind = "budget" if {start, end} & BUDGET_GROUPS else "design"
        table.append((start, end, kind, len(members), f"{sum(member[0] for member in members):.3f}",
                      f"{worst[0]:.3f}", worst[1], worst[2]))
    if args.out:
        write_tsv(args.out, ("start_group", "end_group", "kind", "endpoints", "tns_ns", "worst_ns", "worst_endpoint",
                             "worst_startpoint"), table)

    label = f"{args.label}: " if args.label else ""
    design = [row for row in table if row[2] == "design"]
    budget = [row for row in table if row[2] == "budget"]
    print(f"{label}{sum(row[3] for row in design)} failing endpoints of the design in {len(design)} groups, "
          f"{sum(row[3] for row in budget)} under port budgets in {len(budget)} groups")
    for row in table:
        print("  {:>26} -> {:<26} {:6} {:5} TNS {:>9} worst {:>7} {}".format(*row[:7]))
    if read_slack is None:
        print(f"{label}bank read: no setup endpoint of u_bank*.read_data_q within the report's slack limit")
    else:
        print(f"{label}bank read: setup slack {read_slack[0]:.3f} ns at {read_slack[1]} from {read_slack[2]}")


if __name__ == "__main__":
    main()
