"""Picture and table of what a timing ECO changed: the cells of the
changed layout whose master differs from the start layout's, the cells
that it added and those that it removed, fill aside, drawn over the
changed layout. It refuses two layouts with no change between them, or
with a different die or set of macros."""
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import LayoutError, component_box, read_def, read_lef_sizes  # noqa: E402
from layout_picture import MACRO_COLOUR, TEXT_COLOUR, save_view, text_region  # noqa: E402

CELL_COLOUR = 0xe4e4e4
RESIZED_COLOUR = 0xd01c1c
SKEW_COLOUR = 0x1f4fd0
ADDED_COLOUR = 0x101010
OUTLINE_COLOUR = 0x909090
SKEW_PREFIX = "skew_buf"


def is_fill(master):
    return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("changed_def")
    parser.add_argument("png")
    parser.add_argument("--table", required=True)
    parser.add_argument("--cells-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    for path in (arguments.start_def, arguments.changed_def, arguments.cells_lef, arguments.macro_lef):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            sys.exit(f"change_picture: cannot read {path}")

    try:
        start = read_def(arguments.start_def)
        changed = read_def(arguments.changed_def)
        cell_sizes = read_lef_sizes([arguments.cells_lef], changed.units_per_micron)
        macro_sizes = read_lef_sizes([arguments.macro_lef], changed.units_per_micron)
    except LayoutError as error:
        sys.exit(f"change_picture: {error}")
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"change_picture: {error}")
    if start.die != changed.die:
        sys.exit(f"change_picture: the dies differ: {start.die} and {changed.die}")
    start_macros = {name: (c.x, c.y, c.orient) for name, c in start.components.items() if c.master in macro_sizes}
    macros = {name: (c.x, c.y, c.orient) for name, c in changed.components.items() if c.master in macro_sizes}
    if start_macros != macros or len(macros) != 5:
        sys.exit(f"change_picture: the SRAM macros differ or are not 5 ({len(start_macros)} and {len(macros)})")

    # CHANGES
    resized, added, removed, moved = [], [], [], []
    for name, component in changed.components.items():
        if is_fill(component.master) or component.master in macro_sizes:
            continue
        before = start.components.get(name)
        if before is None:
            added.append(name)
        elif before.master != component.master:
            resized.append(name)
        elif (before.x, before.y, before.orient) != (component.x, component.y, component.orient):
            moved.append(name)
    for name, component in start.components.items():
        if not is_fill(component.master) and name not in changed.components:
            removed.append(name)
    if not (resized or added or removed or moved):
        sys.exit(f"change_picture: no cell of {arguments.changed_def} differs from {arguments.start_def}")
    try:
        boxes = {name: component_box(changed.components[name], cell_sizes) for name in resized + added + moved}
        cells = [component_box(component, cell_sizes) for component in changed.components.values()
                 if component.master not in macro_sizes and not is_fill(component.master)]
    except (LayoutError, KeyError) as error:
        sys.exit(f"change_picture: {error}")

    # TABLE
    units = changed.units_per_micron
    with open(arguments.table, "w") as table:
        table.write("cell\tchange\tstart master\tmaster\tx_um\ty_um\n")
        for kind, names in (("resized", resized), ("added", added), ("moved", moved)):
            for name in sorted(names):
                component = changed.components[name]
                before = start.components.get(name)
                table.write(f"{name}\t{kind}\t{before.master if before else '-'}\t{component.master}\t"
                            f"{component.x / units:.2f}\t{component.y / units:.2f}\n")
        for name in sorted(removed):
            component = start.components[name]
            table.write(f"{name}\tremoved\t{component.master}\t-\t{component.x / units:.2f}\t{component.y / units:.2f}\n")

    # PICTURE
    picture = db.Layout()
    picture.dbu = 1.0 / units
    top = picture.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
        return layers[key]

    def um(value):
        return round(value * units)

    die = db.Box(*changed.die)
    top.shapes(layer("outline")).insert(die)
    for box in cells:
        top.shapes(layer("cells")).insert(db.Box(*box))
    for name in macros:
        top.shapes(layer("macros")).insert(db.Box(*component_box(changed.components[name], macro_sizes)))
    skew = [name for name in added if name.startswith(SKEW_PREFIX)]
    other = [name for name in added if not name.startswith(SKEW_PREFIX)]
    # A cell is about two pixels wide, so each changed one is drawn grown
    # by 4 um on every side to be seen.
    for key, names in (("resized", resized + moved), ("added", other), ("skew", skew)):
        for name in names:
            top.shapes(layer(key)).insert(db.Box(*boxes[name]).enlarged(um(4), um(4)))

    row = um(60)
    column = die.width() // 2
    legend = [("cells", "STANDARD CELLS"), ("macros", "SRAM MACROS"),
              ("resized", f"{len(resized)} CELLS RESIZED, {len(moved)} MOVED"),
              ("skew", f"{len(skew)} CLOCK BUFFERS FOR USEFUL SKEW"), ("added", f"{len(other)} OTHER CELLS ADDED")]
    for index, (key, name) in enumerate(legend):
        left = die.left + (index // 3) * column
        y = die.bottom - um(40) - (index % 3) * row
        top.shapes(layer(key)).insert(db.Box(left, y - um(36), left + um(90), y))
        text = text_region(name, 30, picture.dbu)
        top.shapes(layer("labels")).insert(text.moved(db.Vector(left + um(115), y - um(33))))

    colours = {"outline": OUTLINE_COLOUR, "cells": CELL_COLOUR, "macros": MACRO_COLOUR, "resized": RESIZED_COLOUR,
               "added": ADDED_COLOUR, "skew": SKEW_COLOUR, "labels": TEXT_COLOUR}
    width, height = save_view(picture, top, [(layer(key), colour, key) for key, colour in colours.items()],
                              arguments.png, arguments.width, OUTLINE_COLOUR)
    print(f"change_picture: {arguments.png} {width}x{height}; {len(resized)} resized, {len(moved)} moved, "
          f"{len(skew)} skew buffers and {len(other)} other cells added, {len(removed)} removed "
          f"({arguments.table})")


if __name__ == "__main__":
    main()
