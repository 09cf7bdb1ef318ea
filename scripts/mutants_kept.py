#!/usr/bin/env python3
"""Holds a mutant table of the sign-off command to an earlier one of the same draw.

Usage: mutants_kept.py BEFORE.csv AFTER.csv

Both tables must list the same mutant numbers, each with the same draw and
change text, and every mutant caught before must be caught after. Prints
the count of each verdict on both sides and every mutant whose verdict
moved.
"""
import collections
import csv
import sys

COLUMNS = ["number", "draw", "verdict", "run", "change"]
VERDICTS = ["caught", "survived", "equivalent", "set aside"]


class Unreadable(Exception):
    pass


def read_table(path):
    with open(path, newline="", encoding="utf-8") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable("%s: header %s, expected %s" % (path, header, ",".join(COLUMNS)))
        rows = {}
        for line_number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise Unreadable("%s line %d: %d fields" % (path, line_number, len(fields)))
            row = dict(zip(COLUMNS, fields))
            if not row["number"].isdigit() or row["verdict"] not in VERDICTS or not row["change"]:
                raise Unreadable("%s line %d not understood: %s" % (path, line_number, ",".join(fields)))
            if row["number"] in rows:
                raise Unreadable("%s lists mutant %s twice" % (path, row["number"]))
            rows[row["number"]] = row
    if not rows:
        raise Unreadable("%s lists no mutant" % path)
    return rows


def verdict_counts(rows):
    counts = collections.Counter((row["draw"], row["verdict"]) for row in rows.values())
    draws = sorted({row["draw"] for row in rows.values()})
    return draws, counts


def main(arguments):
    if len(arguments) != 2:
        sys.exit("usage: mutants_kept.py BEFORE.csv AFTER.csv")
    try:
        before = read_table(arguments[0])
        after = read_table(arguments[1])
    except (OSError, Unreadable) as error:
        print("cannot compare: %s" % error)
        print("MUTANTS KEPT FAIL")
        return 1

    # COUNTS
    draws, before_counts = verdict_counts(before)
    _, after_counts = verdict_counts(after)
    print("%-8s %-11s %7s %7s" % ("draw", "verdict", "before", "after"))
    for draw in draws:
        for verdict in VERDICTS:
            print("%-8s %-11s %7d %7d" % (draw, verdict, before_counts[draw, verdict], after_counts[draw, verdict]))

    # SAME DRAW
    problems = []
    for number in sorted(set(before) | set(after), key=int):
        if number not in after:
            problems.append("mutant %s is missing after" % number)
        elif number not in before:
            problems.append("mutant %s is new after" % number)
        elif (before[number]["draw"], before[number]["change"]) != (after[number]["draw"], after[number]["change"]):
            problems.append("mutant %s is another mutant after: %s %s" % (number, after[number]["draw"], after[number]["change"]))
    if problems:
        print("the tables are not of the same draw:")
        for problem in problems[:10]:
            print("  " + problem)
        if len(problems) > 10:
            print("  and %d more" % (len(problems) - 10))

    # MOVED VERDICTS
    moved = [number for number in sorted(before, key=int)
             if number in after and before[number]["verdict"] != after[number]["verdict"]]
    lost = [number for number in moved if before[number]["verdict"] == "caught"]
    print("moved: %s" % (", ".join("%s %s -> %s" % (number, before[number]["verdict"], after[number]["verdict"])
                                   for number in moved) or "none"))
    for number in lost:
        print("  lost %s: %s" % (number, before[number]["change"]))

    failed = bool(problems or lost)
    caught_before = sum(1 for row in before.values() if row["verdict"] == "caught")
    print("MUTANTS KEPT %s: %d of %d caught before, %d of them lost"
          % ("FAIL" if failed else "PASS", caught_before, len(before), len(lost)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
