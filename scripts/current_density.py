import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from layout_def import LayoutError, read_def

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 5000                # spatial bins of 5 um in DEF units
WORST = 3
NET_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                  "FREQUENCY")


class Unread(Exception):
    pass


# LIMITS
# The specification gives a density above a width and a fixed current
# below it. The technology LEF gives one density at every width.
def read_spec_limits(path):
    limits = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                narrow = (float(row["narrow_up_to_um"]), float(row["narrow_limit_ma"])) \
                    if row.get("narrow_up_to_um") else None
                limits[row["layer"]] = {"kind": row["kind"], "limit": float(row["limit"]), "narrow": narrow}
            except (KeyError, TypeError, ValueError):
                raise Unread(f"{path}: cannot read the row {row}")
    if not limits:
        raise Unread(f"{path}: no limit")
    return limits


def read_tech(path):
    layers, vias = [], {}
    block = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                    block = {"kind": keyword, "name": words[1], "type": None, "density": None, "rects": [],
                             "layer": None}
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = {"kind": keyword, "name": words[0]}
                continue
            if keyword == "END" and words[1:] == [block["name"]]:
                if block["kind"] == "LAYER":
                    layers.append(block)
                elif block["kind"] == "VIA":
                    vias[block["name"]] = block["rects"]
                block = None
            elif block["kind"] == "LAYER" and words[0] == "TYPE":
                block["type"] = words[1]
            elif block["kind"] == "LAYER" and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                try:
                    block["density"] = float(words[2])
                except (IndexError, ValueError):
                    raise Unread(f"{path}: cannot read '{line.strip()}' of {block['name']}")
            elif block["kind"] == "VIA" and words[0] == "LAYER":
                block["layer"] = words[1]
            elif block["kind"] == "VIA" and words[0] == "RECT":
                block["rects"].append((block["layer"], *[round(float(value) * 1000) for value in words[1:5]]))
            elif block["kind"] == "VIA" and words[0] in ("VIARULE", "POLYGON"):
                raise Unread(f"{path}: via {block['name']} has a {words[0].lower()}, which is not read")
    if block is not None:
        raise Unread(f"{path}: {block['kind']} {block['name']} has no END")
    layers = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not layers:
        raise Unread(f"{path}: no routing or cut layer")
    return layers, vias


# LEF units are microns, and the DEF's are 1000 a micron, which main checks.
def read_cells(paths, pin_names):
    cells = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "block": False, "pins": defaultdict(list)}
                    cells[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif pin is None:
                    if words[0] == "CLASS":
                        macro["block"] = words[1] == "BLOCK"
                    elif words[0] == "SIZE":
                        macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    elif words[0] == "PIN":
                        pin, layer = words[1], None
                elif words == ["END", pin]:
                    pin = None
                elif pin not in pin_names:
                    continue
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 5:
                        raise Unread(f"{path}: cannot read '{line.strip()}' of pin {pin}")
                    macro["pins"][pin].append((layer, *[round(float(value) * 1000) for value in words[1:5]]))
                elif words[0] in ("POLYGON", "PATH", "VIA"):
                    raise Unread(f"{path}: pin {pin} has a {words[0].lower()}, which is not read")
    return cells


# DEF SUPPLY WIRING
def via_rule(name, text):
    fields = {}
    for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                       ("ORIGIN", 2), ("OFFSET", 4)):
        found = re.search(r"\+\s*" + key + r"((?:\s+\S+){" + str(count) + "})", text)
        if found:
            fields[key] = found.group(1).split()
    if "PATTERN" in text:
        raise Unread(f"via {name} has a cut pattern, which is not read")
    if not all(key in fields for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
        raise Unread(f"via {name}: cannot read '{text.strip()}'")
    cut_x, cut_y = map(int, fields["CUTSIZE"])
    space_x, space_y = map(int, fields["CUTSPACING"])
    rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
    offset = list(map(int, fields.get("OFFSET", ["0"] * 4)))
    enclosure = list(map(int, fields["ENCLOSURE"]))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = fields["LAYERS"]
    rects = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        rects.append((layer, x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                      x + (width + 1) // 2 + enclose_x, y + (height + 1) // 2 + enclose_y))
    rects.extend([(cut, 0, 0, 0, 0)] * (rows * columns))
    return rects


def read_supply_wiring(path, nets):
    vias, wires, connections = {}, defaultdict(list), {}
    section = None
    via_text = []
    net = None

    def finish_via():
        if not via_text:
            return
        text = " ".join(via_text)
        via_text.clear()
        name = text.split()[1]
        if "VIARULE" in text:
            vias[name] = via_rule(name, text)
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not rects or "POLYGON" in text:
                raise Unread(f"{path}: cannot read via {name}")
            vias[name] = [(layer, *map(int, corners)) for layer, *corners in rects]

    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "SPECIALNETS") and len(words) > 1:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == "VIAS":
                    finish_via()
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    finish_via()
                via_text.append(line.strip())
                continue
            if words[0] == "-":
                net = words[1] if words[1] in nets else None
                if net:
                    connections[net] = re.findall(r"\(\s*\*\s+(\S+)\s*\)", line)
                continue
            if net is None:
                continue
            if words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                wires[net].append((words[2:], line.strip()))
            elif words[0] == "NEW":
                wires[net].append((words[1:], line.strip()))
            elif not (words == [";"] or words[0] == "+" and len(words) > 1 and words[1] in NET_PROPERTIES):
                raise Unread(f"{path}: cannot read '{line.strip()}' of {net}")
    return vias, wires, connections


def point(words, index, previous):
    end = words.index(")", index)
    values = words[index + 1:end]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
    return (x, y, extension), end + 1


# One routing statement: layer, width, options, then points and vias.
# Special wires end at their points unless an extension is given.
def wire_shapes(words, text, vias):
    shapes = []
    layer = words[0]
    if words[1:2] == ["+"] or len(words) < 2:
        raise Unread(f"cannot read the supply wire '{text}'")
    width = int(words[1])
    index = 2
    while index < len(words) and words[index] == "+":
        if words[index + 1] == "RECT":
            raise Unread(f"supply rectangles are not read: '{text}'")
        if words[index + 1] == "POLYGON":
            raise Unread(f"supply polygons are not read: '{text}'")
        index += 3
    previous = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "(":
            current, index = point(words, index, previous)
            if previous is not None and width:
                half = width // 2
                (x0, y0, extend0), (x1, y1, extend1) = sorted((previous, current), key=lambda item: item[:2])
                extend0, extend1 = extend0 or 0, extend1 or 0
                if x0 == x1:
                    shapes.append(("wire", layer, x0 - half, y0 - extend0, x0 + half, y1 + extend1))
                elif y0 == y1:
                    shapes.append(("wire", layer, x0 - extend0, y0 - half, x1 + extend1, y0 + half))
                else:
                    raise Unread(f"diagonal supply wire '{text}'")
            previous = current
            continue
        if word in vias:
            if previous is None:
                raise Unread(f"via without a point '{text}'")
            shapes.append(("via", word, previous[0], previous[1]))
            index += 1
            continue
        raise Unread(f"cannot read '{word}' in the supply wire '{text}'")
    return shapes


# GEOMETRY
ORIENT = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


def placed(rect, x, y, orient, size):
    turn = ORIENT[orient]
    ax, ay = turn(rect[0], rect[1], *size)
    bx, by = turn(rect[2], rect[3], *size)
    return x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, rect, kind):
        record = (rect, kind)
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[(layer, bx, by)].append(record)

    def holding(self, layer, x, y):
        return [record for record in self.bins.get((layer, x // BIN, y // BIN), ())
                if record[0][0] <= x <= record[0][2] and record[0][1] <= y <= record[0][3]]


def across(rect, start, end):
    if start[1] == end[1]:
        return rect[3] - rect[1]
    if start[0] == end[0]:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# A segment held whole by a shape takes the narrowest such shape across
# its run. A segment between two shapes (into a cell's own supply pin)
# takes the narrower of the two touching shapes.
def metal_width(shapes, layer, start, end):
    first = shapes.holding(layer, *start)
    second = shapes.holding(layer, *end)
    whole = [record for record in first if record in second]
    if whole:
        record = min(whole, key=lambda record: across(record[0], start, end))
        return across(record[0], start, end), record[1]
    best = None
    for a in first:
        for b in second:
            if touching(a[0], b[0]):
                width = min(min(a[0][2] - a[0][0], a[0][3] - a[0][1]), min(b[0][2] - b[0][0], b[0][3] - b[0][1]))
                if best is None or width > best[0]:
                    best = (width, f"{a[1]} to {b[1]}")
    return best if best else (None, None)


# A via segment joins a node of the lower layer to one of the upper, and
# the solver puts those nodes on the shapes that the via lands on, not
# always inside the via. The segment is matched to the nearest via whose
# two metals touch shapes holding its nodes.
VIA_REACH = 20000


def via_cuts(shapes, vias, lower, upper, low_point, high_point):
    low_shapes = [record[0] for record in shapes.holding(lower, *low_point)]
    high_shapes = [record[0] for record in shapes.holding(upper, *high_point)]
    found = []
    for bx in range((min(low_point[0], high_point[0]) - VIA_REACH) // BIN,
                    (max(low_point[0], high_point[0]) + VIA_REACH) // BIN + 1):
        for by in range((min(low_point[1], high_point[1]) - VIA_REACH) // BIN,
                        (max(low_point[1], high_point[1]) + VIA_REACH) // BIN + 1):
            for name, x, y, low_box, high_box, cuts in vias.get((lower, upper, bx, by), ()):
                if any(touching(low_box, rect) for rect in low_shapes) and \
                        any(touching(high_box, rect) for rect in high_shapes):
                    distance = abs(x - low_point[0]) + abs(y - low_point[1]) + \
                        abs(x - high_point[0]) + abs(y - high_point[1])
                    found.append((distance, cuts, name))
    if not found:
        return None, None
    distance, cuts, name = min(found)
    return cuts, name


# LIMITS OF EACH LAYER
# The stricter of the specification and every LEF given, at the segment's
# width. Below its narrow width the specification allows a fixed current.
class Limits:
    def __init__(self, spec, techs):
        first = techs[0][1]
        self.order = [layer["name"] for layer in first]
        self.kinds = {layer["name"]: "metal" if layer["type"] == "ROUTING" else "cut" for layer in first}
        self.spec = spec
        self.lef = {}
        for path, layers, _ in techs:
            for layer in layers:
                if layer["density"] is not None:
                    self.lef.setdefault(layer["name"], []).append(layer["density"])

    def known(self, layer):
        return layer in self.spec or layer in self.lef

    # mA per um of width or per cut, and where it comes from
    def at(self, layer, amount):
        found = []
        if layer in self.spec:
            entry = self.spec[layer]
            value = entry["limit"]
            if entry["narrow"] and self.kinds[layer] == "metal" and amount <= entry["narrow"][0]:
                value = entry["narrow"][1] / amount
            found.append((value, "specification"))
        if layer in self.lef:
            found.append((min(self.lef[layer]), "LEF"))
        value = min(found)[0]
        return value, " and ".join(source for limit, source in found if limit == value)

    def table(self, say, techs, spec_source):
        say(f"Limits: {spec_source} (spec), and DCCURRENTDENSITY AVERAGE of each technology LEF")
        say(f"{'layer':<10} {'unit':<7} {'spec':>6} " + " ".join(f"{'LEF ' + str(k + 1):>6}" for k in range(len(techs)))
            + "  used")
        for layer in self.order:
            values = [next((entry["density"] for entry in layers if entry["name"] == layer), None)
                      for _, layers, _ in techs]
            spec = self.spec.get(layer, {}).get("limit")
            used = "none" if not self.known(layer) else f"{self.at(layer, 1e9)[0]:g} ({self.at(layer, 1e9)[1]})"
            say(f"{layer:<10} {'mA/um' if self.kinds[layer] == 'metal' else 'mA/cut':<7} "
                f"{spec if spec is not None else '-':>6} "
                + " ".join(f"{value if value is not None else '-':>6}" for value in values) + f"  {used}")
        for index, (path, _, _) in enumerate(techs):
            say(f"  LEF {index + 1}: {path}")
        narrow = [f"{layer} up to {entry['narrow'][0]:g} um {entry['narrow'][1]:g} mA"
                  for layer, entry in self.spec.items() if entry["narrow"]]
        if narrow:
            say(f"  Narrow wires, specification: {', '.join(narrow)}. The LEF's density times the width "
                "is stricter there and is used.")


# SUPPLY SHAPES
def supply_shapes(layout, cells, vias_defined, wires, connections, limits, nets, failures):
    shapes = {net: Shapes() for net in nets}
    vias = {net: defaultdict(list) for net in nets}
    kinds, order = limits.kinds, limits.order
    for net in nets:
        if net not in connections:
            failures.append(f"{net} is not in the DEF's SPECIALNETS")
            continue
        for words, text in wires[net]:
            try:
                for shape in wire_shapes(words, text, vias_defined):
                    if shape[0] == "wire":
                        shapes[net].add(shape[1], shape[2:6], "wire")
                        continue
                    rects = vias_defined[shape[1]]
                    metals = [rect for rect in rects if kinds.get(rect[0]) == "metal"]
                    cut_layers = {rect[0] for rect in rects if kinds.get(rect[0]) == "cut"}
                    if len(metals) != 2 or len(cut_layers) != 1 or len({rect[0] for rect in metals}) != 2:
                        raise Unread(f"via {shape[1]} is not one cut layer between two metals")
                    x, y = shape[2], shape[3]
                    boxes = {}
                    for layer, x0, y0, x1, y1 in metals:
                        boxes[layer] = (x + x0, y + y0, x + x1, y + y1)
                        shapes[net].add(layer, boxes[layer], "via")
                    lower, upper = sorted(boxes, key=order.index)
                    cuts = sum(1 for rect in rects if rect[0] in cut_layers)
                    vias[net][(lower, upper, x // BIN, y // BIN)].append(
                        (shape[1], x, y, boxes[lower], boxes[upper], cuts))
            except Unread as error:
                failures.append(f"{net}: {error}")
        for pin in layout.pins.values():
            if pin.net == net:
                for layer, *rect in pin.shapes:
                    shapes[net].add(layer, tuple(rect), "pin")

    for component in layout.components.values():
        cell = cells.get(component.master)
        if cell is None or cell["size"] is None:
            failures.append(f"no LEF macro with a size for {component.master} ({component.name})")
            continue
        if component.orient not in ORIENT:
            failures.append(f"{component.name} has the orientation {component.orient}")
            continue
        for net in nets:
            for pin in connections.get(net, []):
                for layer, *rect in cell["pins"].get(pin, []):
                    shapes[net].add(layer, placed(rect, component.x, component.y, component.orient, cell["size"]),
                                    "macro pin" if cell["block"] else "cell pin")
    return shapes, vias


# SEGMENTS
def micron(point):
    return f"({point[0] / 1000:.3f}, {point[1] / 1000:.3f})"


class Judgement:
    def __init__(self):
        self.worst = defaultdict(list)
        self.counted = defaultdict(int)
        self.unchecked = defaultdict(int)
        self.held = defaultdict(dict)             # layer -> holder -> [segments, worst ratio]
        self.over = []
        self.unmatched = []
        self.unread = []
        self.rows = defaultdict(int)

    def add(self, layer, entry):
        self.counted[layer] += 1
        held = self.held[layer].setdefault(entry[6], [0, 0.0])
        held[0] += 1
        held[1] = max(held[1], entry[0])
        if entry[0] > 1:
            self.over.append((layer, entry))
        table = self.worst[layer]
        if len(table) < WORST or entry[0] > table[-1][0]:
            table.append(entry)
            table.sort(key=lambda item: -item[0])
            del table[WORST:]


def judge_file(path, net, shapes, vias, limits, judgement, failures):
    kinds, order = limits.kinds, limits.order
    try:
        file = open(path, newline="")
    except OSError as error:
        failures.append(f"cannot open {path}: {error.strerror}")
        return
    with file:
        reader = csv.reader(file)
        header = [column.strip() for column in next(reader, [])]
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            failures.append(f"{path} has the columns {header}, missing {missing or 'none'} of {COLUMNS}")
            return
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                start = (round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                end = (round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                current = float(row[6])
                if layer0 not in kinds or layer1 not in kinds or current != current or abs(current) == float("inf"):
                    raise ValueError
            except ValueError:
                judgement.unread.append(f"{path} line {number}: {','.join(row)}")
                continue
            judgement.rows[net] += 1

            if layer0 == layer1:
                layer = layer0
                width, holder = metal_width(shapes, layer, start, end)
                if not width:
                    judgement.unmatched.append(f"{net} {layer} {micron(start)} to {micron(end)}, {current:.3e} A")
                    continue
                amount = width / 1000
            else:
                low, high = sorted(((layer0, start), (layer1, end)), key=lambda item: order.index(item[0]))
                between = order[order.index(low[0]) + 1:order.index(high[0])]
                if len(between) != 1 or kinds[between[0]] != "cut":
                    judgement.unmatched.append(f"{net} {layer0} to {layer1} is not one cut layer apart")
                    continue
                layer = between[0]
                amount, holder = via_cuts(shapes, vias, low[0], high[0], low[1], high[1])
                if not amount:
                    judgement.unmatched.append(f"{net} {layer} {micron(low[1])} to {micron(high[1])}, "
                                               f"{current:.3e} A")
                    continue

            if not limits.known(layer):
                judgement.unchecked[layer] += 1
                continue
            density = abs(current) * 1000 / amount
            limit, source = limits.at(layer, amount)
            judgement.add(layer, (density / limit, net, current, amount, density, limit, holder, start, end))


# REPORT
def report(say, judgement, limits, nets, failures):
    kinds, order = limits.kinds, limits.order
    say()
    say("Worst segments by layer (current in mA, width in um or cuts, density and limit in mA/um or mA/cut)")
    say(f"{'layer':<10} {'net':<4} {'current':>9} {'width':>6} {'density':>8} {'limit':>6} {'ratio':>7}  "
        "held by, from and to (um)")
    for layer in order:
        for ratio, net, current, amount, density, limit, holder, start, end in judgement.worst.get(layer, []):
            width = f"{amount:.3f}" if kinds[layer] == "metal" else f"{amount:d}"
            say(f"{layer:<10} {net:<4} {current * 1000:9.5f} {width:>6} {density:8.5f} {limit:6.3f} {ratio:7.4f}  "
                f"{holder}, {micron(start)} {micron(end)}")
    say()
    say(f"{'layer':<10} {'segments':>9} {'worst ratio':>12}  held by")
    for layer in order:
        if judgement.counted.get(layer):
            say(f"{layer:<10} {judgement.counted[layer]:9d} {judgement.worst[layer][0][0]:12.4f}")
            for holder, (count, worst) in sorted(judgement.held[layer].items(), key=lambda item: -item[1][0]):
                say(f"{'':<10} {count:9d} {worst:12.4f}  {holder}")
    for layer in order:
        if judgement.unchecked.get(layer):
            say(f"{layer:<10} {judgement.unchecked[layer]:9d} {'unchecked':>12}  "
                "no limit in the specification or any LEF")
    idle = [layer for layer in order if limits.known(layer) and not judgement.counted.get(layer)]
    if idle:
        say(f"No segment on {', '.join(idle)}.")
    for net in nets:
        if net in judgement.rows and not judgement.rows[net]:
            failures.append(f"no segment of {net}")

    say()
    for layer, entry in judgement.over[:20]:
        say(f"over the limit: {entry[1]} {layer} ratio {entry[0]:.3f}, {micron(entry[7])} {micron(entry[8])}")
    for text in judgement.unread[:20]:
        say(f"unread: {text}")
    for text in judgement.unmatched[:20]:
        say(f"no supply shape holds: {text}")
    for text in failures:
        say(f"cannot check: {text}")
    passed = not (judgement.over or judgement.unread or judgement.unmatched or failures)
    say(f"{sum(judgement.counted.values())} segments judged, {len(judgement.over)} over the limit, "
        f"{len(judgement.unread)} unread, {len(judgement.unmatched)} without a shape, "
        f"{sum(judgement.unchecked.values())} without a limit")
    say(f"current density {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--spec-limits", required=True)
    parser.add_argument("--spec-source", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failures = []
    passed = False
    try:
        spec = read_spec_limits(args.spec_limits)
        techs = [(path, *read_tech(path)) for path in args.tech_lef]
        layout = read_def(args.def_path)
        if layout.units_per_micron != 1000:
            raise Unread(f"{args.def_path} has {layout.units_per_micron} units a micron, not 1000")
        def_vias, wires, connections = read_supply_wiring(args.def_path, set(args.nets))
        vias_defined = {name: rects for _, _, entries in techs for name, rects in entries.items()}
        vias_defined.update(def_vias)
        cells = read_cells(args.cell_lef, {name for net in args.nets for name in connections.get(net, [])})
    except (OSError, LayoutError, Unread) as error:
        say(f"cannot check: {error}")
        say("current density FAIL")
    else:
        limits = Limits(spec, techs)
        limits.table(say, techs, args.spec_source)
        shapes, vias = supply_shapes(layout, cells, vias_defined, wires, connections, limits, args.nets, failures)
        judgement = Judgement()
        for net in args.nets:
            judge_file(os.path.join(args.ir, f"{net}.current.csv"), net, shapes[net], vias[net], limits,
                       judgement, failures)
        passed = report(say, judgement, limits, args.nets, failures)

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
