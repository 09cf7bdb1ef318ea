#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^RESULT .* reads (\d+) delivered (\d+) bad (\d+) first (.+)$")
LISTED = 8


def read_run(logs, name):
    """Bad reads of one run and its first, or the reason it cannot count."""
    status_file = logs / f"{name}.status"
    log_file = logs / f"{name}.log"
    if not status_file.is_file() or not log_file.is_file():
        return None, "no log or exit status"
    status = status_file.read_text().strip()
    if status != "0":
        return None, f"simulator exit {status or 'missing'}"
    results = [line for line in log_file.read_text(errors="replace").splitlines() if line.startswith("RESULT")]
    if len(results) != 1:
        return None, f"{len(results)} RESULT lines, not one"
    match = RESULT.match(results[0])
    if not match:
        return None, f"RESULT line not understood: {results[0]}"
    reads, delivered, bad, first = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
    if reads == 0:
        return None, "no counter read in the reset sweep"
    if (bad == 0) != (first == "none"):
        return None, f"RESULT line contradicts itself: {results[0]}"
    return (bad, delivered > 0, first), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", type=Path, help="group, name and plusargs of each run")
    parser.add_argument("logs", type=Path)
    parser.add_argument("table", type=Path)
    args = parser.parse_args()

    groups = {}
    broken = []
    for line in args.runs.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"run line not understood: {line}")
        group, name, plusargs = fields
        entry = groups.setdefault(group, {"runs": 0, "delivered": 0, "bad": [], "first": "-"})
        result, reason = read_run(args.logs, name)
        if reason:
            broken.append(f"{name}: {reason}")
            continue
        bad, delivered, first = result
        entry["runs"] += 1
        entry["delivered"] += delivered
        if bad:
            if not entry["bad"]:
                entry["first"] = f"{first} ({name})"
            entry["bad"].append(plusargs)
    if not groups:
        sys.exit("no runs listed")

    # TABLE
    header = ["reset after last luma pixel", "runs", "runs with field 3 read", "runs with a read outside the rule",
              "first bad read"]
    rows = [[group, str(entry["runs"]), str(entry["delivered"]), str(len(entry["bad"])), entry["first"]]
            for group, entry in groups.items()]
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]

    # RUNS OUTSIDE THE RULE
    total = sum(len(entry["bad"]) for entry in groups.values())
    listed = [plusargs for entry in groups.values() for plusargs in entry["bad"]]
    for plusargs in listed[:LISTED]:
        lines.append(f"outside the rule: {plusargs}")
    if total > LISTED:
        lines.append(f"outside the rule: {total - LISTED} more")
    for reason in broken:
        lines.append(f"cannot run {reason}")
    runs = sum(entry["runs"] for entry in groups.values())
    failed = total > 0 or bool(broken)
    lines.append(f"SNAPSHOT IN RESET {'FAIL' if failed else 'PASS'}: {runs} runs, {total} with a read outside the rule, "
                 f"{len(broken)} that cannot run")

    text = "\n".join(lines) + "\n"
    args.table.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
