import csv
import re
import sys

INTERFACES = [
    ("video in", r"vin_"),
    ("video out", r"vout_"),
    ("AHB-Lite", r"ahb_|rst_fab_n$"),
    ("BIST", r"bist_"),
    ("scan", r"scan_"),
]
# The worst port of a figure is taken at the corner that binds it.
FIGURES = [
    ("input", "setup", "setup_or_late", max, "slow"),
    ("input", "hold", "hold_or_early", max, "fast"),
    ("output", "clock to output, late", "setup_or_late", max, "slow"),
    ("output", "clock to output, early", "hold_or_early", min, "fast"),
]


def read_ports(path):
    with open(path, newline="") as table:
        rows = {row["port"]: row for row in csv.DictReader(table, delimiter="\t")}
    if not rows:
        sys.exit(f"view_table: {path} holds no port")
    return rows


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: view_table.py SLOW_VIEW.tsv SLOW_BLOCK.tsv FAST_VIEW.tsv FAST_BLOCK.tsv")
    tables = {"slow": [read_ports(path) for path in sys.argv[1:3]], "fast": [read_ports(path) for path in sys.argv[3:5]]}
    for corner, (view, block) in tables.items():
        missing = sorted(set(block) ^ set(view))
        if missing:
            sys.exit(f"view_table: at {corner}, {len(missing)} ports are timed in only one of view and block, such as {missing[0]}")
    rows = []
    for interface, pattern in INTERFACES:
        for direction, figure, column, pick, binding in FIGURES:
            view = tables[binding][0]
            ports = [name for name, row in view.items() if re.match(pattern, name) and row["direction"] == direction]
            if not ports:
                continue
            port = pick(ports, key=lambda name: float(view[name][column]))
            row = [interface, figure, f"``{port}``"]
            for corner in ("slow", "fast"):
                ours, theirs = (float(table[port][column]) for table in tables[corner])
                row += [f"{ours:.3f}", f"{theirs:.3f}"]
            rows.append(row)

    header = ["interface", "figure", "worst port", "slow view", "slow block", "fast view", "fast block"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    print("\n".join(lines + [rule]))


if __name__ == "__main__":
    main()
