#!/usr/bin/env python3
"""Worst setup slack at the slow corner and worst hold slack at the fast
corner of an endpoint slack table (scripts/sdc_slacks.tcl), with the count
and sum of the endpoints below zero. It fails on a table that lacks either
side or holds a line that it cannot read."""
import sys


def main(path):
    rows = {("slow", "setup"): [], ("fast", "hold"): []}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["corner", "check", "group", "endpoint", "slack"]:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL {path} line {number}: {line.strip()!r}")
            corner, check, _group, endpoint, slack = fields
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"FAIL {path} line {number}: slack {slack!r}")
            if (corner, check) in rows:
                rows[(corner, check)].append((value, endpoint))
    for (corner, check), values in rows.items():
        if not values:
            sys.exit(f"FAIL {path}: no {check} slack at the {corner} corner")
        worst, endpoint = min(values)
        below = [value for value, _ in values if value < 0]
        print(f"{corner} {check}: worst {worst:.3f} ns at {endpoint}; "
              f"{len(below)} of {len(values)} endpoints below zero, {sum(below):.3f} ns in all")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: slack_summary.py SLACKS.tsv")
    main(sys.argv[1])
