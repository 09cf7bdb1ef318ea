import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import LayoutError, component_box, placed_point, read_def, read_lef_pins, read_lef_sizes  # noqa: E402
from layout_units import UNITS, UNWIRED_PINS, unit_of_name, units_by_wiring  # noqa: E402

FILL = re.compile(r"^sg13g2_(fill|decap)")
DIODE = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_PINS = {"CLK", "GCLK", "A_CLK", "A_BIST_CLK"}
CONTROL_PINS = {"SCE", "RESET_B", "SET_B"}
SRAM_UNIT = "u_line_store"
PINS = "pins"
OTHER = "other"


@dataclass
class Block:
    layout: object
    cells: dict
    macros: dict
    sizes: dict
    boxes: dict
    lef_pins: dict
    unit: dict

    def um(self, value):
        return value / self.layout.units_per_micron

    def group_of(self, instance):
        if instance == "PIN":
            return PINS
        if instance in self.macros:
            return SRAM_UNIT
        return self.unit.get(instance, OTHER)

    def position(self, instance, pin):
        if instance == "PIN":
            x0, y0, x1, y1 = self.layout.pins[pin].box()
            return (x0 + x1) / 2, (y0 + y1) / 2
        component = self.layout.components[instance]
        lef_pin = self.lef_pins.get(component.master, {}).get(pin)
        if lef_pin is None:
            x0, y0, x1, y1 = self.boxes[instance]
            return (x0 + x1) / 2, (y0 + y1) / 2
        return placed_point(component, self.sizes, lef_pin[1], lef_pin[2])

    # A top-level input pin drives its net.
    def drives(self, instance, pin):
        if instance == "PIN":
            return self.layout.pins[pin].direction == "INPUT"
        return self.lef_pins.get(self.layout.components[instance].master, {}).get(pin, ("",))[0] == "OUTPUT"

    def is_repeater(self, instance):
        return (instance in self.cells and bool(REPEATER.match(self.cells[instance].master))
                and not instance.startswith("clkbuf_"))


def fail(message):
    sys.exit(f"unit_wires: {message}")


def table(rows, header):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]

    def line(row):
        return "  ".join(str(cell).rjust(width) if k else str(cell).ljust(width)
                         for k, (cell, width) in enumerate(zip(row, widths)))

    return "\n".join([line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows])


# Weighted percentile of (value, weight) pairs.
def percentile(pairs, share):
    pairs = sorted(pairs)
    total = sum(weight for _, weight in pairs)
    running = 0
    for value, weight in pairs:
        running += weight
        if running >= share * total:
            return value
    return pairs[-1][0]


# Bins of one unit that hold at least the given share of a bin's area in its
# cells, joined to their eight neighbours.
def clusters(areas, bin_area, fill):
    occupied = {key for key, area in areas.items() if area >= fill * bin_area}
    found = []
    while occupied:
        seed = occupied.pop()
        members = [seed]
        stack = [seed]
        while stack:
            column, row = stack.pop()
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbour = (column + dx, row + dy)
                    if neighbour in occupied:
                        occupied.remove(neighbour)
                        members.append(neighbour)
                        stack.append(neighbour)
        found.append(members)
    return found


class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def read_block(def_path, cells_lef, macro_lef):
    for path in (def_path, cells_lef, macro_lef):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    try:
        layout = read_def(def_path, nets=True, wires=True)
        scale = layout.units_per_micron
        macro_sizes = read_lef_sizes([macro_lef], scale)
        sizes = {**read_lef_sizes([cells_lef], scale), **macro_sizes}
        lef_pins = read_lef_pins([cells_lef, macro_lef], scale)
        macros = {name: component for name, component in layout.components.items()
                  if component.master in macro_sizes}
        cells = {name: component for name, component in layout.components.items()
                 if component.master not in macro_sizes and not FILL.match(component.master)}
        boxes = {name: component_box(component, sizes) for name, component in {**cells, **macros}.items()}
    except (LayoutError, OSError, ValueError) as error:
        fail(str(error))
    if not cells or not macros:
        fail(f"{def_path} holds {len(cells)} standard cells and {len(macros)} macros")
    return Block(layout, cells, macros, sizes, boxes, lef_pins, units_by_wiring(layout, set(cells) | set(macros)))


def print_units(block, bin_um, bin_fill):
    um = block.um
    scale = block.layout.units_per_micron
    column_edge = max(block.boxes[name][2] for name in block.macros)
    named = Counter(unit_of_name(name) for name in block.cells if unit_of_name(name))
    members = defaultdict(list)
    for name in block.cells:
        members[block.unit.get(name, OTHER)].append(name)
    print(f"unit_wires: {len(block.cells)} standard cells, {sum(named.values())} named by unit, "
          f"{len(block.cells) - sum(named.values()) - len(members[OTHER])} by wiring, "
          f"{len(members[OTHER])} others; {len(block.macros)} macros, column east edge at x {um(column_edge):.2f} um")
    print(f"unit_wires: lengths are {'routed wire' if block.layout.wires else 'half-perimeters of the pins'}, "
          f"in um, die coordinates; {OTHER} is the clock tree, the coarse clock gates and the reset synchronizer")

    bin_size = round(bin_um * scale)
    rows = []
    cluster_rows = []
    east_areas = {}
    for name in list(UNITS) + [OTHER]:
        if not members[name]:
            continue
        area = east = weighted_x = weighted_y = 0.0
        xs, ys = [], []
        bins = defaultdict(float)
        for cell in members[name]:
            x0, y0, x1, y1 = block.boxes[cell]
            cell_area = um(x1 - x0) * um(y1 - y0)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            area += cell_area
            if x >= column_edge:
                east += cell_area
            weighted_x += x * cell_area
            weighted_y += y * cell_area
            xs.append((x, cell_area))
            ys.append((y, cell_area))
            bins[(int(x // bin_size), int(y // bin_size))] += cell_area
        east_areas[name] = east
        corners = [block.boxes[cell] for cell in members[name]]
        box = [min(corner[0] for corner in corners), min(corner[1] for corner in corners),
               max(corner[2] for corner in corners), max(corner[3] for corner in corners)]
        middle = [percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95)]
        found = sorted(clusters(bins, bin_um * bin_um, bin_fill), key=lambda keys: -sum(bins[key] for key in keys))
        shares = [sum(bins[key] for key in keys) / area for keys in found]
        rows.append((name, len(members[name]), named[name], f"{area:.0f}", f"{east:.0f}",
                     " ".join(f"{um(value):.0f}" for value in box), " ".join(f"{um(value):.0f}" for value in middle),
                     f"{um(weighted_x / area):.0f} {um(weighted_y / area):.0f}", len(found),
                     " ".join(f"{100 * share:.0f}" for share in shares[:4]) + (" ..." if len(shares) > 4 else ""),
                     f"{100 * (1 - sum(shares)):.0f}"))

        for number, (keys, share) in enumerate(zip(found, shares), 1):
            if share < 0.02:
                continue
            cluster_area = sum(bins[key] for key in keys)
            centre_x = sum((key[0] + 0.5) * bins[key] for key in keys) / cluster_area * bin_um
            centre_y = sum((key[1] + 0.5) * bins[key] for key in keys) / cluster_area * bin_um
            edges = (min(key[0] for key in keys), min(key[1] for key in keys),
                     max(key[0] for key in keys) + 1, max(key[1] for key in keys) + 1)
            cluster_rows.append((name, number, f"{100 * share:.0f}", len(keys),
                                 " ".join(f"{edge * bin_um:.0f}" for edge in edges), f"{centre_x:.0f} {centre_y:.0f}"))

    print()
    print(f"UNITS (clusters: {bin_um:g} um bins holding at least {100 * bin_fill:g}% of the bin's area in the "
          f"unit's cells, joined to eight neighbours; loose: area outside them)")
    print(table(rows, ("unit", "cells", "named", "area um2", "east um2", "box x0 y0 x1 y1",
                       "middle 90% x0 y0 x1 y1", "centroid", "clusters", "cluster shares %", "loose %")))
    print(f"units east of the column: {sum(east_areas.get(name, 0.0) for name in UNITS):.0f} um2, "
          f"others {east_areas.get(OTHER, 0.0):.0f} um2")
    print()
    print("CLUSTERS of 2% of their unit or more (box and centre by bins)")
    print(table(cluster_rows, ("unit", "cluster", "share %", "bins", "box x0 y0 x1 y1", "centre")))


# Buffers, inverters and delay cells join the nets on both sides into one
# signal, so that a repaired or port-buffered wire is judged from its driver
# to its loads. Resets and scan enables reach every unit and carry no data,
# so their networks are left out whole.
def trace_signals(block):
    layout = block.layout
    clock_nets = {net for net, terminals in layout.nets.items()
                  if any(pin in CLOCK_PINS or instance.startswith("clkbuf_") for instance, pin in terminals)}
    groups = Groups()
    for net, terminals in layout.nets.items():
        if net in clock_nets:
            continue
        groups.find(net)
        for instance, pin in terminals:
            if block.is_repeater(instance):
                groups.join(net, ("repeater", instance))
    signal_nets = defaultdict(list)
    for net in layout.nets:
        if net not in clock_nets:
            signal_nets[groups.find(net)].append(net)

    def net_length(net):
        if layout.wires:
            return layout.wires.get(net, 0)
        points = [block.position(instance, pin) for instance, pin in layout.nets[net]
                  if instance == "PIN" or instance in layout.components]
        if len(points) < 2:
            return 0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    signals = []
    control = 0
    for nets in signal_nets.values():
        driver = None
        loads = []
        controls = False
        for net in nets:
            for instance, pin in layout.nets[net]:
                if instance != "PIN" and (instance not in layout.components or block.is_repeater(instance)):
                    continue
                controls = controls or pin in CONTROL_PINS
                if pin in UNWIRED_PINS or (instance in block.cells and DIODE.match(block.cells[instance].master)):
                    continue
                if block.drives(instance, pin):
                    driver = driver or (instance, pin, net)
                else:
                    loads.append((instance, pin))
        if controls:
            control += 1
            continue
        if driver is None or not loads:
            continue
        if driver[0] in block.cells and TIE.match(block.cells[driver[0]].master):
            continue
        driver_group = block.group_of(driver[0])
        load_groups = Counter(block.group_of(instance) for instance, _ in loads)
        if set(load_groups) == {driver_group}:
            continue
        start = block.position(driver[0], driver[1])
        reach = max(abs(x - start[0]) + abs(y - start[1]) for x, y in (block.position(*load) for load in loads))
        length = sum(net_length(net) for net in nets)
        registered = driver[0] in block.cells and bool(FLOP.match(block.cells[driver[0]].master))
        signals.append((block.um(length), block.um(reach), driver[2], driver_group, load_groups, len(nets),
                        registered))
    signals.sort(key=lambda signal: (-signal[0], signal[2]))
    return signals, control


def print_signals(signals, control, top):
    between_units = [signal for signal in signals if PINS not in ({signal[3]} | set(signal[4]))]
    at_pins = [signal for signal in signals if PINS in ({signal[3]} | set(signal[4]))]
    print()
    print(f"SIGNALS BETWEEN UNITS: {len(between_units)}, {sum(signal[0] for signal in between_units):.0f} um "
          f"of wire; between pins and units: {len(at_pins)}, {sum(signal[0] for signal in at_pins):.0f} um; "
          f"reset and scan enable networks left out: {control}")
    print("Repeaters are followed from the driver to the loads, the SRAMs count as the line store, "
          "and reach is from the driver pin to its farthest load.")

    header = ("length", "reach", "nets", "driver", "loads", "driver's net")

    def signal_rows(chosen):
        return [(f"{length:.0f}", f"{reach:.0f}", nets, driver_group,
                 ", ".join(f"{group} {count}" for group, count in load_groups.most_common()), name)
                for length, reach, name, driver_group, load_groups, nets, _ in chosen]

    print()
    print(f"LONGEST {top} BETWEEN UNITS")
    print(table(signal_rows(between_units[:top]), header))
    print()
    print(f"LONGEST {top // 3} AT PINS")
    print(table(signal_rows(at_pins[:top // 3]), header))

    # UNIT TO UNIT
    pairs = defaultdict(list)
    for length, reach, name, driver_group, load_groups, nets, registered in signals:
        for group in load_groups:
            if group != driver_group:
                pairs[(driver_group, group)].append((length, reach, registered))
    order = {name: rank for rank, name in enumerate([PINS] + list(UNITS) + [OTHER])}
    rows = []
    for (source, sink), values in sorted(pairs.items(), key=lambda item: (order[item[0][0]], order[item[0][1]])):
        lengths = [length for length, _, _ in values]
        reaches = [reach for _, reach, _ in values]
        registered = [length for length, _, flop in values if flop]
        rows.append((source, sink, len(values), len(registered),
                     f"{sum(registered) / len(registered):.0f}" if registered else "-",
                     f"{sum(lengths) / len(lengths):.0f}", f"{max(lengths):.0f}",
                     f"{sum(reaches) / len(reaches):.0f}", f"{max(reaches):.0f}"))
    print()
    print("UNIT TO UNIT (signals from the driver's unit with loads in the other, length of the whole signal)")
    print("A signal driven by a flop is registered. The others mostly cross where the attribution by")
    print("wiring cut a cone of logic between two units.")
    print(table(rows, ("from", "to", "signals", "registered", "registered mean", "mean length", "max length",
                       "mean reach", "max reach")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cells-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--bin", type=float, default=50.0, help="cluster bin size in um")
    parser.add_argument("--bin-fill", type=float, default=0.1,
                        help="share of a bin's area that a unit's cells must cover for the bin to count")
    parser.add_argument("--top", type=int, default=30)
    arguments = parser.parse_args()

    block = read_block(arguments.def_file, arguments.cells_lef, arguments.macro_lef)
    named = Counter(unit_of_name(cell) for cell in block.cells)
    missing = [name for name in UNITS if not named[name]]
    if missing:
        fail(f"no cells of {', '.join(missing)} in {arguments.def_file}")

    print(f"unit_wires: {arguments.def_file}")
    print_units(block, arguments.bin, arguments.bin_fill)
    signals, control = trace_signals(block)
    print_signals(signals, control, arguments.top)


if __name__ == "__main__":
    main()
