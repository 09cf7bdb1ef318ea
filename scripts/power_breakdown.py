#!/usr/bin/env python3
"""Sums the sign-off power of each instance by cell class, by unit and by
pipeline stage.

Usage: power_breakdown.py INSTANCES.tsv FINAL.def [REPORT.json]
           --lef CELLS.lef --lef SRAM.lef [--stages STAGES.tsv] > table.txt

INSTANCES.tsv is the sign-off command's power/instances.tsv (instance,
cell, internal, switching, leakage and total watts). The DEF gives the
place of each instance and the nets between them, and the LEF files give
the direction of each pin. Every instance of the table must be a component
of the DEF with the same cell, and the other way round. REPORT.json, if
given, is the sign-off report whose power figures are printed beside the
sums.

Units: a register, clock gate or SRAM belongs to the unit that its name
starts with (u_knee, u_recheck, ...). Synthesis flattens the logic, so in
the unit table every other cell is given the unit of the nearest register
by place, and the table says so.

Stages: STAGES.tsv (scripts/arithmetic_stages.tsv by default) lists the
endpoint registers of each arithmetic stage. Every pattern must match a
register, and no register may match two stages.
  registers      the stage that matches the name, else the unit's "other"
  clock gates    the stages of the registers they clock, through clock
                 buffers and the gates below them
  clock tree     clock buffers and inverters go to the "clock tree" of the
                 units whose registers they clock
  other cells    the stages of the first registers that the output reaches
                 through combinational logic at a D input (a clock gate's
                 enable and an SRAM input count too), else at a scan data
                 input, else the "other" of the units reached at reset or
                 scan enable, else the "other" of the unit by place
A cell that reaches several stages has its power and its count split
equally among them, so cell counts can be fractional. Physical cells are
left out of the stage tables.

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
import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def fail(message):
    sys.stderr.write("power_breakdown: " + message + "\n")
    sys.exit(1)


def cell_class(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "srams"
    if re.match(r"sg13g2_(s?dfrbp|sdfbbp|dfrbp|dllrq|dlhq|dllq|dfrbpq)", cell):
        return "flops"
    if cell in CLOCK_GATES or re.match(r"clk(buf|inv|load)", instance):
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


def read_instances(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read the instances table: %s" % error)
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail("%s: header is %s, expected %s" % (path, "\t".join(header), "\t".join(COLUMNS)))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail("%s line %d: %d columns where %d are expected: %s"
                     % (path, number, len(fields), len(COLUMNS), line.strip()))
            try:
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                fail("%s line %d: unparsed power figure: %s" % (path, number, line.strip()))
            rows.append((fields[0].replace("\\", ""), fields[1], *powers))
    if not rows:
        fail("no instances in " + path)
    return rows


def read_def(path):
    """Components with their cells and places, and the pins of every net."""
    cells = {}
    places = {}
    nets = []
    units = 1000.0
    section = None
    pending = ""
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read the DEF: %s" % error)
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                pending += line
                if ";" not in line:
                    continue
                statement, pending = pending, ""
                m = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not m:
                    continue
                name = m.group(1).replace("\\", "")
                cells[name] = m.group(2)
                m = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if m:
                    places[name] = (int(m.group(1)) / units, int(m.group(2)) / units)

            # NETS, connections only: they end at the first "+" or ";"
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    pending = line
                elif pending:
                    pending += line
                else:
                    continue
                cut = re.search(r"\s\+\s|;", pending)
                if not cut:
                    continue
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pending[:cut.start()])
                nets.append([(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins if inst != "PIN"])
                pending = ""
    if not places:
        fail("no placed components in " + path)
    if not nets:
        fail("no nets in " + path)
    return cells, places, nets


def read_lef(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            fail("cannot read a LEF file: %s" % error)
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1].replace("\\", "")
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not directions:
        fail("no pins in the LEF files " + ", ".join(paths))
    return directions


def pattern_regex(pattern):
    """The timing tool's cell pattern: * and ? are wildcards, \\ escapes."""
    out = ""
    escaped = False
    for char in pattern:
        if escaped:
            out += re.escape(char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "*":
            out += ".*"
        elif char == "?":
            out += "."
        else:
            out += re.escape(char)
    return re.compile(out + r"\Z")


def read_stages(path):
    stages = []
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read the stage table: %s" % error)
    with handle:
        if handle.readline().rstrip("\n") != "unit\tstage\tendpoints":
            fail("%s: unexpected header" % path)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[2].split():
                fail("%s line %d: expected unit, stage and endpoints" % (path, number))
            patterns = fields[2].split()
            units = {pattern.split(".")[0] for pattern in patterns}
            if len(units) != 1:
                fail("%s line %d: endpoints in more than one unit" % (path, number))
            stages.append((units.pop(), fields[1], [(pattern, pattern_regex(pattern)) for pattern in patterns]))
    if not stages:
        fail("no stages in " + path)
    return stages


def attribute_stages(rows, cells, nets, directions, stages, unit_by_place):
    """Maps every instance that is not physical to its (unit, stage) shares."""
    kind = {}
    for name, cell, *_ in rows:
        kind[name] = cell_class(name, cell)
        if kind[name] == "clock":
            kind[name] = "gate" if cell in CLOCK_GATES else "tree"

    # FANOUT OF EVERY OUTPUT PIN
    fanout = collections.defaultdict(list)
    for pins in nets:
        drivers, sinks = [], []
        for inst, pin in pins:
            direction = directions.get(cells[inst], {}).get(pin)
            if direction is None:
                fail("pin %s of %s (%s) has no direction in the LEF files" % (pin, inst, cells[inst]))
            if direction == "OUTPUT":
                drivers.append(inst)
            elif direction == "INPUT" and kind[inst] != "physical":
                sinks.append((inst, pin))
        for inst in drivers:
            fanout[inst].extend(sinks)

    # REGISTERS AND SRAMS
    label = {}
    matched = collections.Counter()
    for name, cell, *_ in rows:
        if kind[name] not in ("flops", "srams"):
            continue
        unit = unit_of_name(name) or unit_by_place(name)
        stage = "other"
        if kind[name] == "flops":
            hits = [(stage_unit, stage_name, pattern) for stage_unit, stage_name, patterns in stages
                    for pattern, regex in patterns if regex.match(name)]
            if len({hit[:2] for hit in hits}) > 1:
                fail("register %s matches the stages %s" % (name, ", ".join("%s %s" % hit[:2] for hit in hits)))
            if hits:
                unit, stage = hits[0][:2]
                matched.update(hit[2] for hit in hits)
        label[name] = (unit, stage)
    for stage_unit, stage_name, patterns in stages:
        for pattern, _ in patterns:
            if not matched[pattern]:
                fail("pattern %s of the stage %s of %s matches no register in the DEF" % (pattern, stage_name, stage_unit))

    # CLOCK GATES AND CLOCK TREE
    def clock_sinks(node):
        for inst, pin in fanout[node]:
            if kind[inst] == "tree" or (kind[inst] == "gate" and pin == "CLK"):
                yield inst, None
            elif kind[inst] in ("flops", "srams"):
                yield None, label[inst]

    clocked = {}
    cone(clocked, [n for n in kind if kind[n] in ("gate", "tree")], clock_sinks)

    # COMBINATIONAL CONES
    # Each cell carries the labels it reaches at data, scan data and other
    # inputs, kept apart so that the first kind found wins.
    def logic_sinks(node):
        for inst, pin in fanout[node]:
            what = kind[inst]
            if what in ("logic", "hold", "ports", "repair"):
                yield inst, None
            elif what == "flops":
                yield None, ("data" if pin == "D" else "scan" if pin == "SCD" else "control", label[inst])
            elif what == "srams":
                yield None, ("data", label[inst])
            elif what == "gate":
                for target in clocked[inst]:
                    yield None, ("data" if pin == "GATE" else "control", target)
            elif what == "tree":
                for target in clocked[inst]:
                    yield None, ("control", target)

    reached = {}
    cone(reached, [n for n in kind if kind[n] in ("logic", "hold", "ports", "repair")], logic_sinks)

    # SHARES
    shares = {}
    for name in kind:
        what = kind[name]
        if what == "physical":
            continue
        if what in ("flops", "srams"):
            targets = {label[name]}
        elif what == "gate":
            targets = set(clocked[name]) or {(unit_of_name(name) or unit_by_place(name), "other")}
        elif what == "tree":
            targets = {(unit, "clock tree") for unit, _ in clocked[name]} or {(unit_by_place(name), "clock tree")}
        else:
            found = reached[name]
            targets = ({target for how, target in found if how == "data"}
                       or {target for how, target in found if how == "scan"}
                       or {(unit, "other") for _, (unit, _) in found}
                       or {(unit_by_place(name), "other")})
        shares[name] = sorted(targets)
    return shares


def cone(memo, roots, sinks):
    """Forward closure: memo[node] holds the leaves that node reaches.

    sinks(node) yields (next node, None) or (None, leaf). The walk keeps its
    own stack, since repair chains are deeper than Python's recursion limit.
    A node met again while still open (a loop) adds nothing.
    """
    open_nodes = set()
    for root in roots:
        if root in memo:
            continue
        stack = [root]
        while stack:
            node = stack[-1]
            if node in memo:
                stack.pop()
                continue
            if node not in open_nodes:
                open_nodes.add(node)
                stack.extend(n for n, _ in sinks(node) if n is not None and n not in memo and n not in open_nodes)
                continue
            leaves = set()
            for nxt, leaf in sinks(node):
                if nxt is None:
                    leaves.add(leaf)
                elif nxt in memo:
                    leaves |= memo[nxt]
            memo[node] = frozenset(leaves)
            open_nodes.discard(node)
            stack.pop()


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by class, unit and pipeline stage.")
    parser.add_argument("instances")
    parser.add_argument("final_def")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, for pin directions")
    parser.add_argument("--stages", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "arithmetic_stages.tsv"))
    args = parser.parse_args()

    rows = read_instances(args.instances)
    stages = read_stages(args.stages)
    directions = read_lef(args.lef)
    cells, places, nets = read_def(args.final_def)

    # TABLE AGAINST DEF
    seen = set()
    for name, cell, *_ in rows:
        if name in seen:
            fail("instance %s is listed twice in %s" % (name, args.instances))
        seen.add(name)
        if name not in cells:
            fail("instance %s of %s is not a component of %s" % (name, args.instances, args.final_def))
        if cells[name] != cell:
            fail("instance %s is a %s in %s but a %s in the DEF" % (name, cell, args.instances, cells[name]))
    missing = [name for name in cells if name not in seen]
    if missing:
        fail("%d components of the DEF have no power in %s, first %s" % (len(missing), args.instances, missing[0]))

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

    def unit_by_place(name):
        return nearest(*places[name]) if name in places else "unplaced"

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

    # BY UNIT AND STAGE
    shares = attribute_stages(rows, cells, nets, directions, stages, unit_by_place)
    by_stage = collections.defaultdict(lambda: [0.0] * 5)
    by_stage_class = collections.defaultdict(lambda: [0.0] * 5)
    for name, cell, internal, switching, leakage, total_w in rows:
        if name not in shares:
            continue
        kind = cell_class(name, cell)
        part = 1.0 / len(shares[name])
        for unit, stage in shares[name]:
            for table, key in ((by_stage, (unit, stage)), (by_stage_class, (unit, stage, kind))):
                entry = table[key]
                entry[0] += part
                entry[1] += internal * part
                entry[2] += switching * part
                entry[3] += leakage * part
                entry[4] += total_w * part

    stage_order = {}
    for unit, stage, _ in stages:
        stage_order.setdefault(unit, []).append(stage)
    unit_order = list(stage_order) + sorted({unit for unit, _ in by_stage} - set(stage_order))

    def stage_keys(unit):
        found = {stage for u, stage in by_stage if u == unit}
        listed = [s for s in stage_order.get(unit, []) if s in found]
        return listed + sorted(found - set(listed) - {"clock tree", "other"}) \
            + [s for s in ("clock tree", "other") if s in found]

    def row(first, entry, width=48):
        return "%-*s %8.1f %9.3f %9.3f %9.4f %9.3f\n" % (
            width, first, entry[0], entry[1] * 1e3, entry[2] * 1e3, entry[3] * 1e3, entry[4] * 1e3)

    heading = " %8s %9s %9s %9s %9s\n" % ("cells", "internal", "switching", "leakage", "total")
    out.write("\nPower by unit and pipeline stage (mW). Cells reaching several stages are\n")
    out.write("split equally among them. Physical cells are left out.\n\n")
    out.write("%-14s %-33s" % ("unit", "stage") + heading)
    staged_total = 0.0
    for unit in unit_order:
        unit_sum = [0.0] * 5
        for stage in stage_keys(unit):
            entry = by_stage[(unit, stage)]
            out.write(row("%-14s %s" % (unit, stage), entry))
            unit_sum = [a + b for a, b in zip(unit_sum, entry)]
        out.write(row("%-14s %s" % (unit, "all"), unit_sum))
        staged_total += unit_sum[4]
    physical = by_class.get("physical", [0, 0, 0, 0, 0])
    out.write("%-48s %8d %9s %9s %9s %9.3f\n" % ("physical cells", physical[0], "", "", "", physical[4] * 1e3))
    out.write("%-48s %8s %9s %9s %9s %9.3f\n" % ("all", "", "", "", "", (staged_total + physical[4]) * 1e3))
    if abs(staged_total + physical[4] - total) > 1e-6 * abs(total):
        fail("the stage table sums to %.6f mW, the instances to %.6f" % ((staged_total + physical[4]) * 1e3, total * 1e3))

    for unit in ("u_knee", "u_recheck"):
        if unit not in stage_order:
            fail("no stages of %s in %s" % (unit, args.stages))
        out.write("\nPower of %s by stage and cell class (mW)\n\n" % unit)
        out.write("%-33s %-14s" % ("stage", "class") + heading)
        for stage in stage_keys(unit):
            for kind in order:
                entry = by_stage_class.get((unit, stage, kind))
                if entry:
                    out.write(row("%-33s %s" % (stage, kind), entry))

    if args.report:
        try:
            with open(args.report) as handle:
                figures = json.load(handle).get("figures", {})
        except (OSError, ValueError) as error:
            fail("cannot read the sign-off report: %s" % error)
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
