#!/usr/bin/env python3
"""Prints how far the placement estimate of hold slack lies above the
extracted slack, by endpoint class, from the tables of hold_correlation.tcl.

Usage: hold_correlation.py TABLE.tsv [TABLE.tsv ...]

Only endpoints whose extracted hold slack is under 0.4 ns count, since
repair never reaches the others. A positive difference means the estimate
was optimistic.
"""
import csv
import sys

NEAR_NS = 0.4
QUANTILES = (0.5, 0.9, 0.95, 0.99)


def endpoint_class(endpoint):
    if "u_macro" in endpoint:
        return "SRAM pins"
    if "/" not in endpoint:
        return "output ports"
    pin = endpoint.rsplit("/", 1)[1]
    return {"SCD": "scan data inputs", "D": "functional data inputs", "RESET_B": "resets",
            "GATE": "clock gate enables"}.get(pin, "other pins")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: hold_correlation.py TABLE.tsv [TABLE.tsv ...]")
    for path in sys.argv[1:]:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["endpoint", "estimated", "extracted"]:
                sys.exit(f"{path}: unexpected columns {reader.fieldnames}")
            classes = {}
            for row in reader:
                try:
                    estimated, extracted = float(row["estimated"]), float(row["extracted"])
                except (TypeError, ValueError):
                    sys.exit(f"{path}: unparsed line {row}")
                if extracted < NEAR_NS:
                    classes.setdefault(endpoint_class(row["endpoint"]), []).append(estimated - extracted)
        if not classes:
            sys.exit(f"{path}: no endpoint under {NEAR_NS} ns")
        print(f"{path}: estimate minus extraction, ns, endpoints under {NEAR_NS} ns extracted")
        print("%-24s %6s " % ("class", "count") + " ".join("%7s" % f"p{q * 100:g}" for q in QUANTILES) + " %7s" % "max")
        for name in sorted(classes, key=lambda n: -len(classes[n])):
            values = sorted(classes[name])
            count = len(values)
            cells = [values[min(count - 1, int(count * q))] for q in QUANTILES] + [values[-1]]
            print("%-24s %6d " % (name, count) + " ".join("%7.3f" % v for v in cells))
        print()


if __name__ == "__main__":
    main()
