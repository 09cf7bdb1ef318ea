import argparse
import os
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import LayoutError, component_box, read_def, read_lef_sizes  # noqa: E402
from layout_units import FIXED_OTHERS, UNITS as UNIT_NAMES, unit_of_name, units_by_wiring  # noqa: E402

# UNITS AND COLOURS
UNIT_COLOURS = {
    "u_flow": 0x1f77b4,
    "u_line_store": 0xff7f0e,
    "u_vinterp": 0xd62728,
    "u_procamp": 0x17becf,
    "u_hinterp": 0x2ca02c,
    "u_ycc_to_rgb": 0xe6c700,
    "u_knee": 0x9467bd,
    "u_rgb_to_ycc": 0xe377c2,
    "u_decimate": 0x8c564b,
    "u_recheck": 0xbcbd22,
    "u_output": 0x1a1a60,
    "u_regs": 0x9ec3e6,
}
UNITS = [(name, UNIT_COLOURS[name]) for name in UNIT_NAMES]
OTHERS = ("others", 0xb4b4b4)
MACRO_COLOUR = 0x505050
STRAP_COLOUR = 0xeceef4
PIN_COLOUR = 0x303030
CLOCK_PIN_COLOUR = 0xc00000
TEXT_COLOUR = 0x202020

PIN_GROUPS = [
    ("LUMA IN", ("vin_y_",), PIN_COLOUR),
    ("CHROMA IN", ("vin_c_",), PIN_COLOUR),
    ("VIDEO OUT", ("vout_",), PIN_COLOUR),
    ("BIST", ("bist_",), PIN_COLOUR),
    ("CLOCKS, RESETS", ("clk_", "rst_"), CLOCK_PIN_COLOUR),
    ("AHB, SCAN", ("ahb_", "scan_"), PIN_COLOUR),
]


def text_region(text, height, dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, dbu, height / (generator.height() * generator.dbu()))


def save_view(picture, top, drawn, png, width, tag_frame):
    """Draws the layers in order, each (layer index, colour, key), and saves the whole cell as a PNG of the width
    given. The outline is dithered, and the outline and the tags get a frame line."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, colour, key in drawn:
        properties = lay.LayerPropertiesNode()
        info = picture.get_info(index)
        properties.source_layer = info.layer
        properties.source_datatype = info.datatype
        properties.fill_color = colour
        properties.frame_color = tag_frame if key == "tags" else colour
        properties.dither_pattern = 1 if key == "outline" else 0
        properties.width = 1 if key in ("outline", "tags") else 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier_levels = 1
    frame = top.dbbox().enlarged(20, 20)
    height = round(width * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image(png, width, height)
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--cells-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.cells_lef, arguments.macro_lef):
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: no file {path}")

    try:
        layout = read_def(arguments.def_file, nets=True)
        cell_sizes = read_lef_sizes([arguments.cells_lef], layout.units_per_micron)
        macro_sizes = read_lef_sizes([arguments.macro_lef], layout.units_per_micron)
        macros = sorted((component for component in layout.components.values() if component.master in macro_sizes),
                        key=lambda component: component.y)
        cells = {name: component for name, component in layout.components.items()
                 if component.master not in macro_sizes and not component.master.startswith("sg13g2_fill")}
        boxes = {name: component_box(component, cell_sizes) for name, component in cells.items()}
    except LayoutError as error:
        sys.exit(f"layout_picture: {error}")
    if len(macros) != 5:
        sys.exit(f"layout_picture: found {len(macros)} SRAM macros, not 5")
    unit = units_by_wiring(layout, set(cells) | {macro.name for macro in macros})
    named = sum(1 for name in cells if unit_of_name(name) and not name.startswith(FIXED_OTHERS))

    picture = db.Layout()
    picture.dbu = 1.0 / layout.units_per_micron
    top = picture.create_cell("picture")
    layer_number = iter(range(1, 100))
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = picture.layer(next(layer_number), 0)
        return layers[key]

    def um(value):
        return round(value * layout.units_per_micron)

    die_x0, die_y0, die_x1, die_y1 = layout.die

    # STRAPS, DIMMED
    for net in ("VDD", "VSS"):
        for shape in layout.pins[net].shapes:
            top.shapes(layer("straps")).insert(db.Box(*shape[1:]))

    # DIE OUTLINE
    top.shapes(layer("outline")).insert(db.Box(die_x0, die_y0, die_x1, die_y1))

    # STANDARD CELLS BY UNIT
    counts = Counter()
    for name, box in boxes.items():
        key = unit.get(name, OTHERS[0])
        counts[key] += 1
        top.shapes(layer(key)).insert(db.Box(*box))

    # MACROS AND CHANNELS
    labels = layer("labels")
    for slot, macro in enumerate(sorted(macros, key=lambda component: component.name)):
        box = db.Box(*component_box(macro, macro_sizes))
        top.shapes(layer("macros")).insert(box)
        text = text_region(f"S{slot}", 40, picture.dbu)
        top.shapes(layer("macro_labels")).insert(text.moved(box.center() - text.bbox().center()))
    macro_boxes = [db.Box(*component_box(macro, macro_sizes)) for macro in macros]
    # S0 stands on the core's south edge, and channel C reaches the north edge.
    core_top = die_y1 - (macro_boxes[0].bottom - die_y0)
    channel_spans = {"A": (macro_boxes[0].top, macro_boxes[1].bottom),
                     "B": (macro_boxes[2].top, macro_boxes[3].bottom),
                     "C": (macro_boxes[4].top, core_top)}
    for name, (low, high) in channel_spans.items():
        text = text_region(name, 56, picture.dbu)
        tag = db.Box(macro_boxes[0].left + um(20), (low + high) // 2 - um(40),
                     macro_boxes[0].left + um(100), (low + high) // 2 + um(40))
        top.shapes(layer("tags")).insert(tag)
        top.shapes(labels).insert(text.moved(tag.center() - text.bbox().center()))

    # PINS AND THEIR GROUPS
    tick = um(16)
    pin_labels = []
    half_widths = {PIN_COLOUR: um(1), CLOCK_PIN_COLOUR: um(4)}
    for title, prefixes, colour in PIN_GROUPS:
        group = [pin for pin in layout.pins.values() if pin.name.startswith(prefixes)]
        if not group:
            sys.exit(f"layout_picture: no pins for {title}")
        ticks = []
        half = half_widths[colour]
        for pin in group:
            x0, y0, x1, y1 = pin.box()
            if x0 == die_x0:
                side, shape = "west", db.Box(die_x0 - tick, y0 - half, die_x0, y1 + half)
            elif x1 == die_x1:
                side, shape = "east", db.Box(die_x1, y0 - half, die_x1 + tick, y1 + half)
            elif y1 == die_y1:
                side, shape = "north", db.Box(x0 - half, die_y1, x1 + half, die_y1 + tick)
            else:
                side, shape = "south", db.Box(x0 - half, die_y0 - tick, x1 + half, die_y0)
            top.shapes(layer(("pins", colour))).insert(shape)
            ticks.append((side, shape))
        side = ticks[0][0]
        middle = sum(shape.center().x if side in ("north", "south") else shape.center().y
                     for _, shape in ticks) // len(ticks)
        text = text_region(title, 30, picture.dbu)
        if side == "west":
            text = text.transformed(db.Trans(db.Trans.R90))
        elif side == "east":
            text = text.transformed(db.Trans(db.Trans.R270))
        pin_labels.append((side, middle, text, colour))

    # Labels along an edge stay inside its length and clear of each other.
    for side in ("north", "west", "east"):
        placed = sorted((label for label in pin_labels if label[0] == side), key=lambda label: label[1])
        along = (lambda box: (box.left, box.right)) if side == "north" else (lambda box: (box.bottom, box.top))
        low_limit, high_limit = (die_x0, die_x1) if side == "north" else (die_y0, die_y1)
        previous_end = low_limit
        for _, middle, text, colour in placed:
            low, high = along(text.bbox())
            start = max(middle - (high - low) // 2, previous_end + um(80))
            start = min(start, high_limit - (high - low))
            if side == "north":
                text = text.moved(db.Vector(start - low, die_y1 + tick + um(12) - text.bbox().bottom))
            elif side == "west":
                text = text.moved(db.Vector(die_x0 - tick - um(12) - text.bbox().right, start - low))
            else:
                text = text.moved(db.Vector(die_x1 + tick + um(12) - text.bbox().left, start - low))
            previous_end = start + (high - low)
            top.shapes(layer(("pin_labels", colour))).insert(text)

    # LEGEND
    left = die_x1 + um(140)
    row = um(64)
    y = die_y1 - um(10)

    def entry(key, name):
        nonlocal y
        top.shapes(layer(key)).insert(db.Box(left, y - um(36), left + um(70), y))
        text = text_region(name, 32, picture.dbu)
        top.shapes(labels).insert(text.moved(db.Vector(left + um(95), y - um(34))))
        y -= row

    for name, _ in UNITS + [OTHERS]:
        entry(name, name)
    for line in ("UNNAMED LOGIC TAKES THE", "UNIT THAT IT IS WIRED TO"):
        text = text_region(line, 24, picture.dbu)
        top.shapes(layer("notes")).insert(text.moved(db.Vector(left, y - um(24))))
        y -= um(38)
    y -= um(40)
    for key, name in (("macros", "SRAM MACRO"), (("pins", PIN_COLOUR), "PINS"),
                      (("pins", CLOCK_PIN_COLOUR), "CLOCK, RESET PINS"), ("straps", "TOPMETAL1 STRAPS")):
        entry(key, name)

    # VIEW
    colours = {"straps": STRAP_COLOUR, "outline": 0x909090, "macros": MACRO_COLOUR, "macro_labels": 0xffffff,
               "tags": 0xffffff, "labels": TEXT_COLOUR, "notes": 0x606060}
    colours.update(dict(UNITS))
    colours[OTHERS[0]] = OTHERS[1]
    for key in layers:
        if isinstance(key, tuple):
            colours[key] = key[1]
    drawing_order = ["straps", "outline"] + [name for name, _ in UNITS] + [OTHERS[0], "macros", "macro_labels",
                                                                           "tags", "labels", "notes"]
    drawing_order += [key for key in layers if isinstance(key, tuple)]
    width, height = save_view(picture, top, [(layers[key], colours[key], key) for key in drawing_order if key in layers],
                              arguments.png, arguments.width, 0x909090)

    placed = sum(counts.values())
    print(f"layout_picture: {arguments.png} {width}x{height} from {arguments.def_file}")
    print(f"layout_picture: {placed} standard cells, {named} named by unit, "
          f"{placed - named - counts[OTHERS[0]]} by wiring, {counts[OTHERS[0]]} others")


if __name__ == "__main__":
    main()
