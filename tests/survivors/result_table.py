#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^RESULT .* pixels (\d+) valid_differences \d+ differences (\d+)$")
LISTED = 8


def read_run(logs, name):
    """Differences of one run, or the reason it cannot count."""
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
    if int(match.group(1)) == 0:
        return None, "no valid output pixel, so nothing was compared"
    return int(match.group(2)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", type=Path, help="group, required, name and plusargs of each run")
    parser.add_argument("logs", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("--header", required=True, help="names of the group's columns, split by |")
    args = parser.parse_args()

    groups = {}
    broken = []
    for line in args.runs.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("none", "some", "any"):
            sys.exit(f"run line not understood: {line}")
        group, required, name, plusargs = fields
        entry = groups.setdefault(group, {"required": required, "runs": 0, "differ": []})
        if entry["required"] != required:
            sys.exit(f"group {group} is required to be both {entry['required']} and {required}")
        differences, reason = read_run(args.logs, name)
        if reason:
            broken.append(f"{name}: {reason}")
            continue
        entry["runs"] += 1
        if differences:
            entry["differ"].append(plusargs)
    if not groups:
        sys.exit("no runs listed")

    # TABLE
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
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]

    # DIFFERING RUNS
    for group, entry in groups.items():
        for plusargs in entry["differ"][:LISTED]:
            lines.append(f"differs ({group.replace('|', ', ')}): {plusargs}")
        if len(entry["differ"]) > LISTED:
            lines.append(f"differs ({group.replace('|', ', ')}): {len(entry['differ']) - LISTED} more")
    for reason in broken:
        lines.append(f"cannot run {reason}")
    lines.append("SURVIVOR RUNS " + ("FAIL" if failed else "PASS"))

    text = "\n".join(lines) + "\n"
    args.table.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
