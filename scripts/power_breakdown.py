#!/usr/bin/env python3
"""Sums the sign-off power of each instance by cell class and by unit.

Usage: power_breakdown.py INSTANCES.tsv FINAL.def [REPORT.json] > table.txt

INSTANCES.tsv is the sign-off command's power/instances.tsv (instance,
cell, internal, switching, leakage and total watts). The DEF gives the
place of each instance. A register or clock gate belongs to the unit that
its name starts with (u_knee, u_recheck, ...). Synthesis flattens the
logic, so every other cell is given the unit of the nearest register by
place, and the table says so. REPORT.json, if given, is the sign-off
report whose power figures are printed beside the sums.

Classes:
  flops          scan flip-flops and lockup latches
  clock          clock-tree buffers and inverters (clkbuf*, clkinv*,
                 clkload*) and clock gates (sg13g2_slgcp_1, sg13g2_lgcp_1)
  hold           cells of hold repair (hold*) and other delay cells
  ports          port buffers (input*, output*) and SRAM write drivers
  repair         buffers and gates of timing and limit repair (rebuffer*,
                 split*, remap*, fanout*, load_slew*, max_cap*, max_length*,
                 wire*, clone*)
  srams          the SRAM macros
  physical       fill, taps, antenna diodes, decaps and ties
  logic          every other cell
"""
import collections
import csv
import json
import math
import re
import sys


def fail(message):
    sys.stderr.write("power_breakdown: " + message + "\n")
    sys.exit(1)


def cell_class(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "srams"
    if re.match(r"sg13g2_(s?dfrbp|sdfbbp|dfrbp|dllrq|dlhq|dllq|dfrbpq)", cell):
        return "flops"
    if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1") or re.match(r"clk(buf|inv|load)", instance):
        return "clock"
    if instance.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold"
    if re.match(r"(input|output|write_driver)\d", instance):
        return "ports"
    if re.match(r"(rebuffer|split|remap|fanout|load_slew|max_cap|max_length|wire|clone)\d", instance):
        return "repair"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell) or re.match(r"(FILLER|TAP|ANTENNA|PHY)", instance):
        return "physical"
    return "logic"


def unit_of_name(instance):
    m = re.match(r"(u_[a-z0-9_]+?)(\.|$)", instance)
    if not m:
        return None
    unit = m.group(1)
    # the unit clock gates of the top level (u_gate_knee) belong to their unit
    g = re.match(r"u_gate_([a-z0-9_]+)$", unit)
    if g:
        return "u_" + g.group(1)
    return unit


def read_def(path):
    places = {}
    units = 1000.0
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components:
                continue
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending, ""
            m = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            if m:
                name = m.group(1).replace("\\", "")
                places[name] = (int(m.group(3)) / units, int(m.group(4)) / units)
    if not places:
        fail("no placed components in " + path)
    return places


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: power_breakdown.py INSTANCES.tsv FINAL.def [REPORT.json]")
    rows = []
    with open(sys.argv[1]) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            fail("instances table lacks columns " + ", ".join(sorted(need)))
        for row in reader:
            try:
                rows.append((row["instance"].replace("\\", ""), row["cell"], float(row["internal_w"]),
                             float(row["switching_w"]), float(row["leakage_w"]), float(row["total_w"])))
            except (TypeError, ValueError):
                fail("unparsed line: " + repr(row))
    if not rows:
        fail("no instances in " + sys.argv[1])
    places = read_def(sys.argv[2])

    # registers by unit, in 50 um buckets, for the nearest-register lookup
    bucket = 50.0
    grid = collections.defaultdict(list)
    for name, cell, *_ in rows:
        if cell_class(name, cell) in ("flops", "clock", "srams"):
            unit = unit_of_name(name)
            if unit and name in places:
                x, y = places[name]
                grid[(int(x // bucket), int(y // bucket))].append((x, y, unit))
    if not grid:
        fail("no register carries a unit name")

    def nearest(x, y):
        bx, by = int(x // bucket), int(y // bucket)
        best = None
        for ring in range(0, 60):
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for fx, fy, unit in grid.get((i, j), ()):
                        d = math.hypot(fx - x, fy - y)
                        if best is None or d < best[0]:
                            best = (d, unit)
            if best is not None and best[0] < ring * bucket:
                return best[1]
        return best[1] if best else "none"

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    unplaced = 0
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_class(name, cell)
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind == "physical":
            continue
        unit = unit_of_name(name)
        if unit is None or kind not in ("flops", "clock", "srams"):
            if name in places:
                unit = nearest(*places[name])
            else:
                unplaced += 1
                unit = "unplaced"
        by_unit[unit][kind] += total
        unit_cells[unit] += 1

    total = sum(e[4] for e in by_class.values())
    out = sys.stdout
    out.write("Power by cell class (mW, typical corner, sign-off workload)\n\n")
    out.write("%-10s %7s %9s %9s %9s %9s %6s\n" % ("class", "cells", "internal", "switching", "leakage", "total", "share"))
    order = ["flops", "clock", "logic", "hold", "repair", "ports", "srams", "physical"]
    for kind in order:
        e = by_class.get(kind, [0, 0, 0, 0, 0])
        out.write("%-10s %7d %9.3f %9.3f %9.4f %9.3f %5.1f%%\n" % (
            kind, e[0], e[1] * 1e3, e[2] * 1e3, e[3] * 1e3, e[4] * 1e3, 100 * e[4] / total))
    out.write("%-10s %7d %9s %9s %9s %9.3f\n\n" % ("all", sum(e[0] for e in by_class.values()), "", "", "", total * 1e3))

    out.write("Power by unit (mW). Registers, clock gates and SRAMs by name; other cells\n")
    out.write("by the unit of the nearest register by place.\n\n")
    cols = ["flops", "clock", "logic", "hold", "repair", "ports", "srams"]
    out.write("%-14s %6s " % ("unit", "cells") + " ".join("%7s" % c for c in cols) + " %8s\n" % "total")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = by_unit[unit]
        out.write("%-14s %6d " % (unit, unit_cells[unit]) + " ".join("%7.3f" % (values[c] * 1e3) for c in cols)
                  + " %8.3f\n" % (sum(values.values()) * 1e3))
    if unplaced:
        out.write("\n%d instances had no place in the DEF\n" % unplaced)

    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            figures = json.load(handle).get("figures", {})
        names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
        missing = [n for n in names if n not in figures]
        if missing:
            fail("sign-off report lacks " + ", ".join(missing))
        out.write("\nSign-off figures (mW)\n\n")
        for n in names:
            out.write("%-24s %9.3f\n" % (n, figures[n]))
        if abs(figures["power_mw"] - total * 1e3) > 0.01 * figures["power_mw"]:
            fail("instances sum to %.3f mW, the report says %.3f" % (total * 1e3, figures["power_mw"]))


if __name__ == "__main__":
    main()
