import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ZONES = {"a": "channel A", "b": "channel B", "c": "channel C", "m": "east of the column", "w": "west of the column"}
CLOCKS = ("pix", "fab")
FLOP_MASTER = re.compile(r"^sg13g2_s?dfrbpq?_[0-9]+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_[0-9]+$")


def read_lef(path):
    cells = {}
    macro = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"pins": {}, "size": None, "class": ""}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] != "-":
                    continue
                found = COMPONENT.match(line)
                if not found:
                    sys.exit(f"spare_list: line {number} of {path} is a component that cannot be read: {line.strip()}")
                name, master, _, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    statement = {"name": words[1], "pins": [], "open": True}
                    nets[words[1]] = statement
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if statement is None:
                    sys.exit(f"spare_list: line {number} of {path} lies outside a net")
                if statement["open"]:
                    head = line.split("+", 1)
                    statement["pins"].extend(CONNECTION.findall(head[0]))
                    if len(head) > 1:
                        statement["open"] = False
                if line.rstrip().endswith(";"):
                    statement["open"] = False
                    statement = None
    if units is None or not components or not nets:
        sys.exit(f"spare_list: {path} holds no units, components or nets")
    return units, components, nets


def read_request(path):
    modules = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["tile", "zone", "x_um", "y_um", "pool", "mix"]:
            sys.exit(f"spare_list: unexpected header in {path}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"spare_list: unreadable line in {path}: {line.strip()}")
            tile, zone, x, y, pool, mix = fields
            counts = Counter()
            for item in mix.split():
                kind, count = item.split(":")
                counts[kind] = int(count)
            modules[tile] = {"pool": None if pool == "-" else pool, "counts": counts, "zone": zone,
                             "place": (float(x), float(y))}
    if not modules:
        sys.exit(f"spare_list: {path} lists no modules")
    return modules


def read_used(path):
    used = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if "spare" not in header:
            sys.exit(f"spare_list: no spare column in {path}")
        for line in file:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"spare_list: unreadable line in {path}: {line.strip()}")
            used.setdefault(fields[header.index("spare")], []).append(dict(zip(header, fields)))
    return used


def parse_mix(text):
    words = text.split()
    if len(words) % 2:
        sys.exit(f"spare_list: a mix must be pairs of type and count: {text}")
    return Counter({words[k]: int(words[k + 1]) for k in range(0, len(words), 2)})


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a layout by module and type, and checks them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--request", required=True, help="the modules that the flow inserted (spares.tsv)")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--pool-mix", required=True)
    parser.add_argument("--pool-units", required=True)
    parser.add_argument("--pool-need", required=True, help="flops, flops on clk_fab, cells")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--tile", type=float, required=True, help="how far a cell may stray from its module's place")
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--used", help="the spare cells that a change wired into the logic")
    parser.add_argument("--list", required=True, help="the table to write")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    units, components, nets = read_def(args.def_file)
    request = read_request(args.request)
    used = read_used(args.used) if args.used else {}
    base_mix = parse_mix(args.mix)
    pool_mix = parse_mix(args.pool_mix)
    pool_units = args.pool_units.split()
    need_flops, need_fabric, need_cells = (int(word) for word in args.pool_need.split())
    reach = args.reach * units
    failures = []

    def size(master):
        if master not in lef or lef[master]["size"] is None:
            sys.exit(f"spare_list: no LEF size for {master}")
        return lef[master]["size"]

    def centre(name):
        master, x, y, _ = components[name]
        width, height = size(master)
        return x + width * units / 2, y + height * units / 2

    def direction(name, pin):
        master = components[name][0]
        if master not in lef or pin not in lef[master]["pins"]:
            sys.exit(f"spare_list: no LEF pin {pin} on {master}")
        return lef[master]["pins"][pin]["direction"]

    # CONNECTIVITY
    net_of = {}
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if instance not in components:
                failures.append(f"net {net['name']} names {instance}, which is no component")
                continue
            net_of[(instance, pin)] = net["name"]

    def driver(net_name):
        for instance, pin in nets[net_name]["pins"]:
            if instance == "PIN":
                continue
            if instance in components and direction(instance, pin) == "OUTPUT":
                return instance, pin
        for instance, pin in nets[net_name]["pins"]:
            if instance == "PIN":
                return "PIN", pin
        return None

    def loads(net_name):
        return [(instance, pin) for instance, pin in nets[net_name]["pins"]
                if instance != "PIN" and instance in components and direction(instance, pin) != "OUTPUT"]

    # The source of a pin through buffers and inverters of the design.
    def source(instance, pin):
        for _ in range(64):
            net_name = net_of.get((instance, pin))
            if net_name is None:
                return None
            found = driver(net_name)
            if found is None or found[0] == "PIN":
                return found
            instance, pin = found
            if instance.startswith("spare_") or not PASS_THROUGH.match(components[instance][0]):
                return found
            pin = "A"
        return None

    # The loads of a pin through buffers and inverters of the design.
    def sinks(instance, pin):
        found = []
        net_name = net_of.get((instance, pin))
        if net_name is None:
            return found
        for load, load_pin in loads(net_name):
            if not load.startswith("spare_") and PASS_THROUGH.match(components[load][0]):
                for output, mterm in lef[components[load][0]]["pins"].items():
                    if mterm["direction"] == "OUTPUT":
                        found.extend(sinks(load, output))
            else:
                found.append((load, load_pin))
        return found

    # SPARE CELLS BY MODULE
    modules = defaultdict(lambda: defaultdict(list))
    for name in components:
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found:
            failures.append(f"{name} is named like a spare but not as spare_<tile>_<type>_<n>")
            continue
        tile, kind, _ = found.groups()
        modules[tile][kind].append(name)
    modules = {tile: dict(kinds) for tile, kinds in modules.items()}

    # USED CELLS
    # A used cell is wired into the logic and judged no further. Its module
    # keeps the rest: a tie may lose its loads, and the gate and first flop
    # of a module may part.
    for name in used:
        if name not in components or not SPARE_NAME.match(name):
            failures.append(f"used spare {name} is not a spare cell of the layout")
    used_tiles = {SPARE_NAME.match(name).group(1) for name in used if SPARE_NAME.match(name)}

    # COUNTS AGAINST THE REQUEST AND THE MIXES
    for tile in sorted(set(request) | set(modules)):
        counts = Counter({kind: len(names) for kind, names in modules.get(tile, {}).items()})
        if tile not in request:
            failures.append(f"module {tile}: {sum(counts.values())} cells that the flow did not insert")
            continue
        asked = request[tile]["counts"]
        if counts != asked:
            missing = asked - counts
            extra = counts - asked
            failures.append(f"module {tile}: cells by type differ from the request, missing "
                         f"{dict(missing) or 'none'}, extra {dict(extra) or 'none'}")
        if request[tile]["zone"] == "clock":
            clock = tile[len("clock"):]
            expected = Counter({f"{clock}gate": 1, f"{clock}flop": 1})
            what = "spare clock"
        else:
            mix = pool_mix if request[tile]["pool"] else base_mix
            expected = Counter(mix)
            for clock in CLOCKS:
                if mix.get(f"{clock}flop", 0):
                    expected[f"{clock}gate"] = 1
            what = "pool mix" if request[tile]["pool"] else "plain mix"
        functional = Counter({kind: count for kind, count in asked.items() if kind != "tie"})
        if functional != expected:
            failures.append(f"module {tile}: the request holds {dict(functional)}, the {what} asks {dict(expected)}")

    # The gate of each clock's spare clock, which the modules' gates hang on.
    clock_gate = {clock: f"spare_clock{clock}_{clock}gate_0" for clock in CLOCKS}
    module_gates = {clock: sorted(name for tile, kinds in modules.items() if not tile.startswith("clock")
                                  for name in kinds.get(f"{clock}gate", [])) for clock in CLOCKS}

    # INPUTS AND OUTPUTS
    fanout_worst = 0
    for tile, kinds in sorted(modules.items()):
        own = {name for names in kinds.values() for name in names}
        for kind, names in kinds.items():
            for name in names:
                if name in used:
                    continue
                master = components[name][0]
                for pin, mterm in lef[master]["pins"].items():
                    if mterm["use"] in ("POWER", "GROUND"):
                        continue
                    index = int(SPARE_NAME.match(name).group(3))
                    clock = kind[:3]
                    if mterm["direction"] == "OUTPUT":
                        net_name = net_of.get((name, pin))
                        others = [] if net_name is None else [item for item in nets[net_name]["pins"] if item != (name, pin)]
                        if kind == "tie":
                            bad = [item for item in others if item[0] not in own or item[0] == "PIN"]
                            fanout_worst = max(fanout_worst, len(others))
                            if (not others and tile not in used_tiles) or bad or len(others) > args.tie_fanout:
                                failures.append(f"{name} {pin} drives {len(others)} pins, {len(bad)} of them outside its module")
                        elif kind.endswith("gate"):
                            clocked = [item for item in sinks(name, pin) if item[0] not in used]
                            flops = sorted(item[0] for item in clocked)
                            wanted = sorted(kinds.get(f"{clock}flop", []))
                            if name == clock_gate.get(clock):
                                wanted = sorted(wanted + module_gates[clock])
                            wanted = [item for item in wanted if item not in used]
                            if flops != wanted or any(item[1] != "CLK" for item in clocked):
                                failures.append(f"{name} {pin} clocks {len(flops)} pins, not the {len(wanted)} that its module and clock ask")
                        elif kind.endswith("flop") and index == 0:
                            gate = f"spare_{tile}_{clock}gate_0"
                            if others != [(gate, "GATE")] and not (gate in used and not others):
                                failures.append(f"{name} {pin} drives {others}, not its gate's enable alone")
                        elif others:
                            failures.append(f"{name} {pin} is wired to {len(others)} pins, not left open")
                        continue
                    found = source(name, pin)
                    if kind.endswith("gate") and pin == "CLK":
                        wanted = ("PIN", f"clk_{clock}") if name == clock_gate.get(clock) else (clock_gate.get(clock), "GCLK")
                        if found != wanted:
                            failures.append(f"{name} CLK comes from {found}, not {wanted[0]} {wanted[1]}")
                    elif kind.endswith("gate") and pin == "GATE" and f"spare_{tile}_{clock}flop_0" in used:
                        net_name = net_of.get((name, pin))
                        found = None if net_name is None else driver(net_name)
                        if found is None or found[0] not in kinds.get("tie", []):
                            failures.append(f"{name} GATE comes from {found}, not from a tie cell of its module once its first flop is used")
                    elif kind.endswith("gate") and pin == "GATE":
                        if found != (f"spare_{tile}_{clock}flop_0", "Q"):
                            failures.append(f"{name} GATE comes from {found}, not its first flop")
                    elif kind.endswith("flop") and pin == "CLK":
                        if found != (f"spare_{tile}_{clock}gate_0", "GCLK"):
                            failures.append(f"{name} CLK comes from {found}, not its module's gate")
                    else:
                        net_name = net_of.get((name, pin))
                        found = None if net_name is None else driver(net_name)
                        if found is None or found[0] not in kinds.get("tie", []):
                            failures.append(f"{name} {pin} comes from {found}, not straight from a tie cell of its module")

    # MODULE PLACES AND REACH
    # Every cell stays within a tile's size of the place where the flow put
    # its module, the spare clocks' gates at their clock pins among them.
    strayed = []
    for tile, kinds in modules.items():
        if tile not in request:
            continue
        x0, y0 = (value * units for value in request[tile]["place"])
        for name in (name for names in kinds.values() for name in names):
            x, y = centre(name)
            if abs(x - x0) + abs(y - y0) > args.tile * units:
                strayed.append((abs(x - x0) + abs(y - y0), name))
    for distance, name in sorted(strayed, reverse=True)[:5]:
        failures.append(f"{name} lies {distance / units:.1f} um from its module's place")
    if len(strayed) > 5:
        failures.append(f"{len(strayed) - 5} more spare cells lie over {args.tile:g} um from their modules' places")
    places = {}
    for tile, kinds in modules.items():
        if tile.startswith("clock"):
            continue
        names = [name for names in kinds.values() for name in names]
        points = [centre(name) for name in names]
        places[tile] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    registers = defaultdict(list)
    cells = []
    for name, (master, x, y, _) in components.items():
        if name.startswith("spare_") or master not in lef or not lef[master]["class"].startswith("CORE"):
            continue
        if lef[master]["class"] == "CORE SPACER":
            continue
        point = centre(name)
        cells.append((name, point))
        unit = re.match(r"^(u_[a-z0-9_]+)\.", name.replace("\\", ""))
        if unit and FLOP_MASTER.match(master):
            registers[unit.group(1)].append(point)
    if not cells:
        failures.append("no standard cells found")
    worst = (0.0, None)
    beyond = []
    centres = list(places.values())
    for name, (x, y) in cells:
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > reach:
            beyond.append(name)
    if beyond:
        failures.append(f"{len(beyond)} standard cells lie beyond {args.reach:g} um of every module, {beyond[0]} among them")

    # The reach that the unused cells leave is stated, not judged.
    left_places = {}
    for tile, kinds in modules.items():
        points = [centre(name) for names in kinds.values() for name in names if name not in used]
        if tile.startswith("clock") or not points:
            continue
        left_places[tile] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    worst_left = (0.0, None)
    for name, (x, y) in cells:
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in left_places.values()), default=float("inf"))
        if nearest > worst_left[0]:
            worst_left = (nearest, name)

    def nearest_unit(point):
        best = ("-", 0)
        for unit, points in registers.items():
            count = sum(1 for x, y in points if abs(x - point[0]) + abs(y - point[1]) <= reach)
            if count > best[1]:
                best = (unit, count)
        return best

    # POOL
    pool = {"flops": 0, "fab": 0, "cells": 0}
    for tile, kinds in modules.items():
        unit = request.get(tile, {}).get("pool")
        if tile not in places:
            continue
        if not unit:
            continue
        count = sum(1 for x, y in registers.get(unit, []) if abs(x - places[tile][0]) + abs(y - places[tile][1]) <= reach)
        if unit not in pool_units or count == 0:
            failures.append(f"pool module {tile} has no register of {unit} within {args.reach:g} um")
        pool["flops"] += len(kinds.get("pixflop", [])) + len(kinds.get("fabflop", []))
        pool["fab"] += len(kinds.get("fabflop", []))
        pool["cells"] += sum(len(names) for kind, names in kinds.items() if kind != "tie")
    if pool["flops"] < need_flops or pool["fab"] < need_fabric or pool["cells"] < need_cells:
        failures.append(f"the pool carries {pool['flops']} flops, {pool['fab']} on clk_fab and {pool['cells']} cells, "
                     f"short of {need_flops}, {need_fabric} and {need_cells}")

    # TABLE
    kinds_seen = sorted({kind for kinds in modules.values() for kind in kinds})
    with open(args.list, "w") as table:
        table.write("module\tregion\tx_um\ty_um\tnearest_unit\tpool\t" + "\t".join(kinds_seen)
                    + ("\tused" if args.used else "") + "\n")
        for tile in sorted(modules, key=lambda item: (item[0], [int(n) for n in re.findall(r"[0-9]+", item)])):
            if tile.startswith("clock"):
                names = [name for names in modules[tile].values() for name in names]
                x = sum(centre(name)[0] for name in names) / len(names)
                y = sum(centre(name)[1] for name in names) / len(names)
                unit, region = "-", f"spare clock at clk_{tile[len('clock'):]}"
            else:
                x, y = places[tile]
                unit, count = nearest_unit(places[tile])
                region = ZONES[tile[0]] if tile[0] in "abc" else f"tile {tile}"
            table.write(f"{tile}\t{region}\t{x / units:.1f}\t{y / units:.1f}\t{unit}\t"
                        f"{request.get(tile, {}).get('pool') or '-'}\t"
                        + "\t".join(str(sum(1 for name in modules[tile].get(kind, []) if name not in used))
                                    for kind in kinds_seen)
                        + (f"\t{sum(1 for names in modules[tile].values() for name in names if name in used)}"
                           if args.used else "") + "\n")

    # SUMMARY
    all_spares = [name for kinds in modules.values() for names in kinds.values() for name in names]
    print(f"spare list of {args.def_file}, written to {args.list}")
    print(f"{'type':10s} {'cells':>6s} {'area um2':>10s}")
    for kind in kinds_seen:
        names = [name for kinds in modules.values() for name in kinds.get(kind, [])]
        area = sum(size(components[name][0])[0] * size(components[name][0])[1] for name in names)
        print(f"{kind:10s} {len(names):6d} {area:10.1f}")
    area = sum(size(components[name][0])[0] * size(components[name][0])[1] for name in all_spares)
    print(f"{'all':10s} {len(all_spares):6d} {area:10.1f}")
    by_zone = Counter("spare clock" if tile.startswith("clock") else ZONES.get(tile[0], tile[0]) for tile in modules)
    print("modules " + str(len(modules)) + ": " + ", ".join(f"{count} {zone}" for zone, count in sorted(by_zone.items())))
    print(f"flops on clk_pix {sum(len(k.get('pixflop', [])) for k in modules.values())}, "
          f"on clk_fab {sum(len(k.get('fabflop', [])) for k in modules.values())}")
    print(f"pool near {', '.join(pool_units)}: {sum(1 for t in modules if request.get(t, {}).get('pool'))} modules, "
          f"{pool['flops']} flops, {pool['fab']} on clk_fab, {pool['cells']} cells (at least {need_flops}, {need_fabric}, {need_cells})")
    print(f"farthest standard cell {worst[0] / units:.1f} um from a module ({worst[1]}), reach {args.reach:g} um")
    print(f"widest tie fanout {fanout_worst} (limit {args.tie_fanout})")
    if args.used:
        by_kind = Counter(SPARE_NAME.match(name).group(2) for name in used if SPARE_NAME.match(name))
        print(f"used spare cells {len(used)}" + (": " + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items()))
                                                 if used else ""))
        for name in sorted(used):
            print(f"  used {name}: " + "; ".join(row.get("function", "-") or "-" for row in used[name]))
        left = [name for name in all_spares if name not in used]
        print(f"spare cells left {len(left)}, flops on clk_pix "
              f"{sum(1 for name in left if SPARE_NAME.match(name).group(2) == 'pixflop')}, "
              f"on clk_fab {sum(1 for name in left if SPARE_NAME.match(name).group(2) == 'fabflop')}")
        print(f"farthest standard cell {worst_left[0] / units:.1f} um from the unused spares ({worst_left[1]}), "
              f"stated, not judged")
    for line in failures[:20]:
        print(f"  {line}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    print(f"spare check: {len(failures)} failures {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
