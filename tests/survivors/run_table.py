#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMPARE_RESULT = re.compile(r"^RESULT .* pixels (\d+) valid_differences \d+ differences (\d+)$")
RESET_RESULT = re.compile(r"^RESULT .* reads (\d+) delivered (\d+) bad (\d+) first (.+)$")
LISTED = 8


# RUNS AND LOGS
def result_line(logs, name, pattern):
    """The matched RESULT line of one run, or the reason it cannot count."""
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
    match = pattern.match(results[0])
    if not match:
        return None, f"RESULT line not understood: {results[0]}"
    return match, None


def run_fields(runs, count, valid=lambda fields: True):
    for line in runs.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != count or not valid(fields):
            sys.exit(f"run line not understood: {line}")
        yield fields


def aligned(header, rows):
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def finish(table, lines, failed):
    text = "\n".join(lines) + "\n"
    table.write_text(text)
    print(text, end="")
    return 1 if failed else 0


# SURVIVOR COMPARISON
def compare_run(logs, name):
    match, reason = result_line(logs, name, COMPARE_RESULT)
    if reason:
        return None, reason
    if int(match.group(1)) == 0:
        return None, "no valid output pixel, so nothing was compared"
    return int(match.group(2)), None


def compare_table(args):
    groups = {}
    broken = []
    for group, required, name, plusargs in run_fields(args.runs, 4, lambda fields: fields[1] in ("none", "some", "any")):
        entry = groups.setdefault(group, {"required": required, "runs": 0, "differ": []})
        if entry["required"] != required:
            sys.exit(f"group {group} is required to be both {entry['required']} and {required}")
        differences, reason = compare_run(args.logs, name)
        if reason:
            broken.append(f"{name}: {reason}")
            continue
        entry["runs"] += 1
        if differences:
            entry["differ"].append(plusargs)
    if not groups:
        sys.exit("no runs listed")

    header = args.header.split("|") + ["runs", "runs with a difference", "required", "verdict"]
    rows = []
    failed = bool(broken)
    for group, entry in groups.items():
        differ = len(entry["differ"])
        required = entry["required"]
        if required == "none":
            verdict = "pass" if differ == 0 else "FAIL"
        elif required == "some":
            verdict = "pass" if differ > 0 else "FAIL"
        else:
            verdict = "-"
        failed |= verdict == "FAIL"
        rows.append(group.split("|") + [str(entry["runs"]), str(differ), required, verdict])
    if any(len(row) != len(header) for row in rows):
        sys.exit("a group has another number of columns than the header")
    lines = aligned(header, rows)

    for group, entry in groups.items():
        for plusargs in entry["differ"][:LISTED]:
            lines.append(f"differs ({group.replace('|', ', ')}): {plusargs}")
        if len(entry["differ"]) > LISTED:
            lines.append(f"differs ({group.replace('|', ', ')}): {len(entry['differ']) - LISTED} more")
    for reason in broken:
        lines.append(f"cannot run {reason}")
    lines.append("SURVIVOR RUNS " + ("FAIL" if failed else "PASS"))
    return finish(args.table, lines, failed)


# SNAPSHOT ACROSS A PIXEL RESET
def reset_run(logs, name):
    match, reason = result_line(logs, name, RESET_RESULT)
    if reason:
        return None, reason
    reads, delivered, bad, first = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
    if reads == 0:
        return None, "no counter read in the reset sweep"
    if (bad == 0) != (first == "none"):
        return None, f"RESULT line contradicts itself: {match.group(0)}"
    return (bad, delivered > 0, first), None


def reset_table(args):
    groups = {}
    broken = []
    for group, name, plusargs in run_fields(args.runs, 3):
        entry = groups.setdefault(group, {"runs": 0, "delivered": 0, "bad": [], "first": "-"})
        result, reason = reset_run(args.logs, name)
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

    header = ["reset after last luma pixel", "runs", "runs with field 3 read", "runs with a read outside the rule",
              "first bad read"]
    rows = [[group, str(entry["runs"]), str(entry["delivered"]), str(len(entry["bad"])), entry["first"]]
            for group, entry in groups.items()]
    lines = aligned(header, rows)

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
    return finish(args.table, lines, failed)


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    compare = kinds.add_parser("compare", help="RTL against a mutated copy, one verdict per group")
    compare.add_argument("--header", required=True, help="names of the group's columns, split by |")
    compare.set_defaults(table_of=compare_table)
    reset = kinds.add_parser("snapshot-reset", help="counter reads across a pixel reset")
    reset.set_defaults(table_of=reset_table)
    for kind in (compare, reset):
        kind.add_argument("runs", type=Path, help="tab-separated runs: group, required (compare only), name, plusargs")
        kind.add_argument("logs", type=Path)
        kind.add_argument("table", type=Path)
    args = parser.parse_args()
    return args.table_of(args)


if __name__ == "__main__":
    sys.exit(main())
