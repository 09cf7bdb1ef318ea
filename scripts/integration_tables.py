import argparse
import csv
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import LayoutError, read_def  # noqa: E402

INTERFACES = [
    ("luma stream", ("vin_y_",)),
    ("chroma stream", ("vin_c_",)),
    ("video output", ("vout_",)),
    ("AHB-Lite slave", ("ahb_",)),
    ("SRAM BIST", ("bist_",)),
    ("clocks and resets", ("clk_", "rst_")),
    ("scan", ("scan_",)),
]
EDGES = ("west", "east", "north", "south")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
DIODE = re.compile(r"^sg13g2_antenna")


def interface_of(name):
    for interface, prefixes in INTERFACES:
        if name.startswith(prefixes):
            return interface
    raise LayoutError(f"pin {name} belongs to no interface")


def edge_of(layout, pin):
    x0, y0, x1, y1 = pin.box()
    die_x0, die_y0, die_x1, die_y1 = layout.die
    touching = [edge for edge, hit in zip(EDGES, (x0 == die_x0, x1 == die_x1, y1 == die_y1, y0 == die_y0)) if hit]
    if len(touching) != 1:
        raise LayoutError(f"pin {pin.name} touches {len(touching)} die edges")
    return touching[0]


# Position along the edge: y on the west and east edges, x on the others.
def position(pin, edge):
    x0, y0, x1, y1 = pin.box()
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def smallest_gap(values):
    values = sorted(values)
    return min((b - a for a, b in zip(values, values[1:])), default=None)


# Bus bits as runs, highest first: vin_y_data[9:4,2].
def buses(names):
    groups = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name] = []
    listed = []
    for bus, bits in sorted(groups.items()):
        if not bits:
            listed.append(bus)
            continue
        runs = []
        for bit in sorted(bits, reverse=True):
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        listed.append(bus + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]")
    return listed


def table(header, rows):
    columns = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in columns)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, columns)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def um(layout, value):
    return f"{layout.microns(value):.2f}"


# SIGNAL PINS
def pin_table(layout):
    rows = defaultdict(list)
    sizes = {}
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin.shapes}
        if len(layers) != 1:
            raise LayoutError(f"pin {pin.name} has shapes on {len(layers)} layers")
        layer = layers.pop()
        edge = edge_of(layout, pin)
        rows[(interface_of(pin.name), edge, layer)].append(pin)
        x0, y0, x1, y1 = pin.box()
        along, depth = (y1 - y0, x1 - x0) if edge in ("west", "east") else (x1 - x0, y1 - y0)
        sizes[(edge, layer)] = (along, depth)

    order = [interface for interface, _ in INTERFACES]
    body = []
    for key in sorted(rows, key=lambda key: (order.index(key[0]), key[1])):
        interface, edge, layer = key
        pins = rows[key]
        places = [position(pin, edge) for pin in pins]
        gap = smallest_gap(places)
        body.append([interface, edge, layer, len(pins), f"{um(layout, min(places))} to {um(layout, max(places))}",
                     um(layout, gap) if gap is not None else ""])
    pins_table = table(["interface", "edge", "layer", "pins", "span along the edge (um)", "least pitch (um)"], body)

    edge_rows = []
    for edge, layer in sorted(sizes):
        pins = [pin for key, group in rows.items() if key[1:] == (edge, layer) for pin in group]
        along, depth = sizes[(edge, layer)]
        edge_rows.append([edge, layer, len(pins), um(layout, smallest_gap(position(pin, edge) for pin in pins) or 0),
                          f"{um(layout, along)} x {um(layout, depth)}"])
    edges_table = table(["edge", "layer", "pins", "least pitch (um)", "shape, along x into the edge (um)"], edge_rows)
    return pins_table, edges_table


# SUPPLY STRAPS
def strap_table(layout):
    body = []
    for name in ("VDD", "VSS"):
        if name not in layout.pins:
            raise LayoutError(f"no supply pin {name}")
        shapes = layout.pins[name].shapes
        layers = {shape[0] for shape in shapes}
        widths = {shape[3] - shape[1] for shape in shapes}
        if len(layers) != 1 or len(widths) != 1:
            raise LayoutError(f"the {name} straps differ in layer or width")
        centers = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        pitches = {round(b - a) for a, b in zip(centers, centers[1:])}
        if len(pitches) > 1:
            raise LayoutError(f"the {name} straps are not evenly spaced: {sorted(pitches)}")
        low, high = min(shape[2] for shape in shapes), max(shape[4] for shape in shapes)
        body.append([name, layers.pop(), len(shapes), um(layout, widths.pop()),
                     um(layout, pitches.pop()) if pitches else "", um(layout, centers[0]), um(layout, centers[-1]),
                     f"{um(layout, low)} to {um(layout, high)}"])
    return table(["net", "layer", "straps", "width (um)", "pitch (um)", "first x (um)", "last x (um)", "y (um)"], body)


# SCAN CHAINS
def chain_table(layout, path):
    chains = defaultdict(list)
    with open(path) as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows or rows[0] != ["chain", "position", "instance", "clock"]:
        raise LayoutError(f"{path}: the header is not chain, position, instance, clock")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
            raise LayoutError(f"{path}:{number}: cannot read '{chr(9).join(row)}'")
        chain, place, instance, clock = int(row[0]), int(row[1]), row[2].replace("\\", ""), row[3]
        if place != len(chains[chain]):
            raise LayoutError(f"{path}:{number}: chain {chain} skips to position {place}")
        component = layout.components.get(instance)
        if component is None or not SCAN_FLOP.match(component.master):
            raise LayoutError(f"{path}:{number}: {instance} is no scan flop of the layout")
        chains[chain].append(clock)
    if sorted(chains) != list(range(len(chains))):
        raise LayoutError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    # Spare flops lie in no chain until a change links them in.
    flops = sum(1 for name, component in layout.components.items()
                if SCAN_FLOP.match(component.master) and not name.startswith("spare_"))
    listed = sum(len(clocks) for clocks in chains.values())
    if flops != listed:
        raise LayoutError(f"{path} lists {listed} flops, the layout holds {flops} scan flops besides the spares")

    body = []
    for chain in sorted(chains):
        clocks = set(chains[chain])
        if len(clocks) != 1:
            raise LayoutError(f"chain {chain} mixes the clocks {sorted(clocks)}")
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in layout.pins:
                raise LayoutError(f"chain {chain} has no port {port}")
        body.append([chain, clocks.pop(), len(chains[chain]), f"scan_in[{chain}]", f"scan_out[{chain}]"])
    return table(["chain", "clock", "flops", "input", "output"], body), listed


# ANTENNA STATE AT THE PINS
def antenna_table(layout):
    groups = defaultdict(list)
    drivers = defaultdict(int)
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.net not in layout.nets:
            raise LayoutError(f"pin {pin.name} has no net {pin.net}")
        loads = [layout.components[instance].master for instance, _ in layout.nets[pin.net] if instance != "PIN"]
        if pin.direction == "OUTPUT":
            if len(loads) != 1:
                raise LayoutError(f"output {pin.name} has {len(loads)} cells on its net, not one driver")
            groups["output, one driving cell"].append(pin.name)
            drivers[re.sub(r"\d*_\d+$", "", loads[0])] += 1
        elif not loads:
            groups["input, wired to nothing"].append(pin.name)
        elif any(DIODE.match(master) for master in loads):
            groups["input, with a diode"].append(pin.name)
        else:
            groups["input, gates only"].append(pin.name)
    listed = ("input, with a diode", "input, wired to nothing")
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(drivers.items()))
    body = [[state, len(names), ", ".join(buses(names)) if state in listed else kinds if state.startswith("output")
             else "the others"] for state, names in sorted(groups.items())]
    return table(["pins", "count", "ports"], body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("chains")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.chains):
        if not os.path.isfile(path):
            sys.exit(f"integration_tables: no file {path}")

    try:
        layout = read_def(arguments.def_file, nets=True)
        pins, edges = pin_table(layout)
        straps = strap_table(layout)
        chains, flops = chain_table(layout, arguments.chains)
        antenna = antenna_table(layout)
    except LayoutError as error:
        sys.exit(f"integration_tables: {error}")

    with open(arguments.def_file, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()[:12]
    width, height = (layout.microns(value) for value in layout.die[2:])
    print(f".. {arguments.def_file} (sha256 {digest}), die {width:.2f} x {height:.2f} um")
    for title, text in (("Signal pins", pins), ("Pins by edge", edges), ("Supply straps", straps),
                        (f"Scan chains ({flops} flops)", chains), ("Antenna state at the pins", antenna)):
        print(f"\n{title}\n\n{text}")


if __name__ == "__main__":
    main()
