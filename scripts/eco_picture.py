import argparse
import csv
import os
import sys
from collections import defaultdict

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import LayoutError, component_box, read_def, read_lef_sizes, unescape  # noqa: E402
from layout_picture import MACRO_COLOUR, TEXT_COLOUR, save_view, text_region  # noqa: E402
from spare_list import SPARE_NAME  # noqa: E402

# COLOURS
CELL_COLOUR = 0xe4e4e4
MODULE_COLOUR = 0xf7d7a8
USED_COLOUR = 0xd01c1c
NET_COLOUR = 0x1f4fd0
REACHED_COLOUR = 0x101010
OUTLINE_COLOUR = 0x909090
NEW_NET_PREFIX = "legalize_"


class TableError(Exception):
    pass


# Rows of the used-spare table, with the pins of each row as (pin, net).
def read_table(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != ["spare", "cell", "function", "pins"]:
            raise TableError(f"{path}: the header is not spare, cell, function, pins")
        rows = []
        for number, row in enumerate(reader, 2):
            if None in row or not all(row.values()):
                raise TableError(f"{path}: line {number} does not hold four fields")
            pins = [item.split("=", 1) for item in row["pins"].split()]
            if not pins or any(len(pin) != 2 or not all(pin) for pin in pins):
                raise TableError(f"{path}: line {number} has pins that are not PIN=NET: {row['pins']}")
            if not SPARE_NAME.match(row["spare"]):
                raise TableError(f"{path}: line {number} names {row['spare']}, which is not a spare cell")
            rows.append((row["spare"], row["cell"], [(pin, unescape(net)) for pin, net in pins]))
    if not rows:
        raise TableError(f"{path}: no spare cell is listed")
    return rows


# Every spare, master and pin of the table must be found in the DEF as
# listed, and every spare on a new net must be listed, so that a table of
# another run is never drawn.
def check_table(layout, rows, table_path):
    connected = {(instance, pin): net for net, pins in layout.nets.items() for instance, pin in pins}
    for spare, master, pins in rows:
        component = layout.components.get(spare)
        if component is None:
            raise TableError(f"{table_path} names {spare}, which {layout.path} lacks")
        if component.master != master:
            raise TableError(f"{table_path} lists {spare} as {master}, {layout.path} places {component.master}")
        for pin, net in pins:
            if net not in layout.nets:
                raise TableError(f"{table_path} names the net {net} on {spare} {pin}, which {layout.path} lacks")
            if connected.get((spare, pin)) != net:
                raise TableError(f"{table_path} puts {spare} {pin} on {net}, {layout.path} on "
                                 f"{connected.get((spare, pin), 'no net')}")
    listed = {spare for spare, _, _ in rows}
    for net, pins in layout.nets.items():
        if net.startswith(NEW_NET_PREFIX):
            for instance, pin in pins:
                if SPARE_NAME.match(instance) and instance not in listed:
                    raise TableError(f"{layout.path} puts {instance} {pin} on {net}, {table_path} lacks {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spare_table")
    parser.add_argument("png")
    parser.add_argument("--cells-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.spare_table, arguments.cells_lef, arguments.macro_lef):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            sys.exit(f"eco_picture: cannot read {path}")

    # TABLE AND LAYOUT
    try:
        rows = read_table(arguments.spare_table)
    except TableError as error:
        sys.exit(f"eco_picture: {error}")
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"eco_picture: {arguments.spare_table}: {error}")
    try:
        table_nets = {net for _, _, pins in rows for _, net in pins}
        layout = read_def(arguments.def_file, nets=True,
                          routes=lambda net: net.startswith(NEW_NET_PREFIX) or net in table_nets)
        check_table(layout, rows, arguments.spare_table)
        cell_sizes = read_lef_sizes([arguments.cells_lef], layout.units_per_micron)
        macro_sizes = read_lef_sizes([arguments.macro_lef], layout.units_per_micron)
        macros = [component for component in layout.components.values() if component.master in macro_sizes]
        cells = {name: component_box(component, cell_sizes) for name, component in layout.components.items()
                 if component.master not in macro_sizes and not component.master.startswith("sg13g2_fill")}
    except (LayoutError, TableError) as error:
        sys.exit(f"eco_picture: {error}")
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"eco_picture: {arguments.def_file}: {error}")
    if len(macros) != 5:
        sys.exit(f"eco_picture: found {len(macros)} SRAM macros in {arguments.def_file}, not 5")
    new_nets = sorted(net for net in layout.nets if net.startswith(NEW_NET_PREFIX))
    if not new_nets:
        sys.exit(f"eco_picture: {arguments.def_file} has no {NEW_NET_PREFIX}* net, so it holds no change")
    unrouted = sorted(net for net in layout.routes if not layout.routes[net])
    if unrouted:
        sys.exit(f"eco_picture: {len(unrouted)} changed nets have no wires in {arguments.def_file}, "
                 f"{unrouted[0]} the first")

    used = {spare for spare, _, _ in rows}
    modules = defaultdict(list)
    for name, box in cells.items():
        found = SPARE_NAME.match(name)
        if found:
            modules[found.group(1)].append(box)
    used_tiles = sorted({SPARE_NAME.match(spare).group(1) for spare in used})

    picture = db.Layout()
    picture.dbu = 1.0 / layout.units_per_micron
    top = picture.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
        return layers[key]

    def um(value):
        return round(value * layout.units_per_micron)

    die = db.Box(*layout.die)

    # DIE, CELLS AND MACROS
    top.shapes(layer("outline")).insert(die)
    for name, box in cells.items():
        if not SPARE_NAME.match(name):
            top.shapes(layer("cells")).insert(db.Box(*box))
    for macro in macros:
        top.shapes(layer("macros")).insert(db.Box(*component_box(macro, macro_sizes)))

    # SPARE MODULES
    module_boxes = {}
    for tile, boxes in modules.items():
        box = db.Box()
        for corners in boxes:
            box += db.Box(*corners)
        module_boxes[tile] = box
        top.shapes(layer("modules")).insert(box)

    # CHANGED NETS
    # The new nets are drawn wide and the older nets that gained or lost a
    # pin thin, so that the long address and data wires of the register bank
    # do not hide the new logic.
    wire_widths = {"new_nets": um(4), "nets": um(1)}
    segments = 0
    for net, route in layout.routes.items():
        key = "new_nets" if net.startswith(NEW_NET_PREFIX) else "nets"
        width = wire_widths[key]
        for x0, y0, x1, y1 in route:
            path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, width // 2, width // 2)
            top.shapes(layer(key)).insert(path)
        segments += len(route)

    # USED SPARES AND OTHER CELLS ON THE NEW NETS
    # A cell is a few microns wide, about two pixels, so each is drawn grown
    # by 3 um on every side to be seen.
    reached = {instance for net in new_nets for instance, _ in layout.nets[net]
               if instance in cells and not SPARE_NAME.match(instance)}
    for key, names in (("reached", reached), ("used", used)):
        for name in names:
            top.shapes(layer(key)).insert(db.Box(*cells[name]).enlarged(um(3), um(3)))

    # TILE LABELS
    # A label goes above its module, else below, right or left of it, on
    # the die and clear of other labels and of the marked cells. Where every
    # place is crowded, the one with the fewest overlaps is taken.
    label_height = 26
    margin = um(4)
    gap = um(6)
    marked = [db.Box(*cells[name]).enlarged(um(3), um(3)) for name in used | reached]
    taken = []
    for tile in used_tiles:
        module = module_boxes[tile]
        text = text_region(tile, label_height, picture.dbu)
        size = text.bbox()
        half_width, half_height = size.width() // 2 + margin, size.height() // 2 + margin
        centre = module.center()
        choices = [db.Point(centre.x, module.top + gap + half_height),
                   db.Point(centre.x, module.bottom - gap - half_height),
                   db.Point(module.right + gap + half_width, centre.y),
                   db.Point(module.left - gap - half_width, centre.y)]
        tags = [db.Box(point.x - half_width, point.y - half_height, point.x + half_width, point.y + half_height)
                for point in choices]
        tags = [tag for tag in tags if die.contains(tag.p1) and die.contains(tag.p2)] or tags
        tag = min(tags, key=lambda tag: 1000 * sum(tag.overlaps(other) for other in taken)
                  + sum(tag.overlaps(other) for other in marked))
        taken.append(tag)
        top.shapes(layer("tags")).insert(tag)
        top.shapes(layer("labels")).insert(text.moved(tag.center() - size.center()))

    # LEGEND
    # Two columns under the die, so that the die takes the whole width.
    row = um(60)
    column = die.width() // 2
    legend = [("cells", "STANDARD CELLS"), ("macros", "SRAM MACROS"), ("modules", "SPARE MODULES"),
              ("used", f"{len(used)} SPARE CELLS USED"), ("reached", f"{len(reached)} OTHER CELLS ON NEW NETS"),
              ("new_nets", f"{len(new_nets)} NEW NETS"),
              ("nets", f"{len(layout.routes) - len(new_nets)} NETS WITH NEW PINS"), ("tags", "TILE OF A USED MODULE")]
    for index, (key, name) in enumerate(legend):
        left = die.left + (index // 4) * column
        y = die.bottom - um(40) - (index % 4) * row
        sample = db.Box(left, y - um(36), left + um(90), y)
        if key in wire_widths:
            middle = sample.center().y
            top.shapes(layer(key)).insert(db.Path([db.Point(sample.left, middle), db.Point(sample.right, middle)],
                                                  wire_widths[key]))
        else:
            top.shapes(layer(key)).insert(sample)
        if key == "tags":
            text = text_region("m2x8", label_height, picture.dbu)
            top.shapes(layer("labels")).insert(text.moved(sample.center() - text.bbox().center()))
        text = text_region(name, 30, picture.dbu)
        top.shapes(layer("labels")).insert(text.moved(db.Vector(left + um(115), y - um(33))))

    # VIEW
    colours = {"outline": OUTLINE_COLOUR, "cells": CELL_COLOUR, "macros": MACRO_COLOUR, "modules": MODULE_COLOUR,
               "nets": NET_COLOUR, "new_nets": NET_COLOUR, "reached": REACHED_COLOUR, "used": USED_COLOUR,
               "tags": 0xffffff, "labels": TEXT_COLOUR}
    width, height = save_view(picture, top, [(layer(key), colour, key) for key, colour in colours.items()],
                              arguments.png, arguments.width, OUTLINE_COLOUR)

    print(f"eco_picture: {arguments.png} {width}x{height} from {arguments.def_file} and {arguments.spare_table}")
    print(f"eco_picture: {len(used)} used spares in tiles {' '.join(used_tiles)}, "
          f"{len(layout.routes)} nets ({len(new_nets)} new) in {segments} wire segments")


if __name__ == "__main__":
    main()
