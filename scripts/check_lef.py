import re
import sys

STRAP_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_UM = 0.001


class Unparsed(Exception):
    pass


def routing_layers(tech_lef):
    """The routing layers from the bottom up, each with its least spacing."""
    text = open(tech_lef).read()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n((?:.*\n)*?)END \1", text, re.M):
        spacing = re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers[name] = float(spacing.group(1)) if spacing else None
    return layers


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
}


def place(rect, x, y, orientation):
    if orientation not in ORIENTATIONS:
        raise Unparsed(f"pin orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    (ax, ay), (bx, by) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if layers and not location:
                raise Unparsed(f"{path}: pin {name} has shapes but no location")
            for layer, *corners in layers:
                rect = place([int(value) for value in corners], int(location.group(1)), int(location.group(2)),
                             location.group(3))
                shapes.append((layer, tuple(value / scale for value in rect)))
        if not shapes:
            raise Unparsed(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction and direction.group(1), "use": use and use.group(1), "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise Unparsed(f"{path}: {len(pins)} pins read of {section.group(1)}")
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return (width, height), pins


# LEF
def read_rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise Unparsed(f"LEF line {line.strip()!r}")
            shapes.append((layer, tuple(float(value) for value in words[1:])))
        else:
            raise Unparsed(f"LEF line {line.strip()!r}")
    return shapes


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        raise Unparsed(f"{path}: no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise Unparsed(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        ports = re.findall(r"^    PORT\n(.*?)^    END\n", pin, re.M | re.S)
        pins[name] = {"direction": direction and direction.group(1), "use": use and use.group(1),
                      "shapes": [shape for port in ports for shape in read_rects(port)]}
    if len(pins) != body.count("\n  PIN "):
        raise Unparsed(f"{path}: {len(pins)} pins read of {body.count(chr(10) + '  PIN ')}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    obstructions = read_rects(obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# GEOMETRY
def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [side for side, touches in (("west", abs(x0) < TOLERANCE_UM), ("east", abs(x1 - width) < TOLERANCE_UM),
                                        ("south", abs(y0) < TOLERANCE_UM), ("north", abs(y1 - height) < TOLERANCE_UM))
             if touches]
    return "+".join(sides) or "inside"


def inside(inner, outer):
    return all(inner[i] >= outer[i] - TOLERANCE_UM for i in (0, 1)) and \
        all(inner[i] <= outer[i] + TOLERANCE_UM for i in (2, 3))


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE_UM and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE_UM


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check(lef_path, def_path, tech_path):
    (def_width, def_height), def_pins = read_def(def_path)
    (width, height), lef_pins, obstructions = read_lef(lef_path, "mugwort_gl")
    spacings = routing_layers(tech_path)
    layers = list(spacings)
    if spacings.get(STRAP_LAYER) is None:
        raise Unparsed(f"{tech_path}: no routing layer {STRAP_LAYER} with a spacing")
    spacing = spacings[STRAP_LAYER]
    below = layers[:layers.index(STRAP_LAYER)]
    failures = []

    # OUTLINE
    if abs(width - def_width) > TOLERANCE_UM or abs(height - def_height) > TOLERANCE_UM:
        failures.append(f"size {width} x {height} against the DEF's {def_width} x {def_height}")

    # SIGNAL PINS BY EDGE AND LAYER
    signals = sorted(name for name in def_pins if name not in SUPPLIES)
    counts = {}
    for name in signals:
        for layer, rect in def_pins[name]["shapes"]:
            key = (edge(rect, def_width, def_height), layer)
            counts.setdefault(key, [0, 0])[0] += 1
        if name not in lef_pins:
            failures.append(f"pin {name} missing")
            continue
        for layer, rect in lef_pins[name]["shapes"]:
            key = (edge(rect, width, height), layer)
            counts.setdefault(key, [0, 0])[1] += 1
        if sorted(lef_pins[name]["shapes"]) != sorted(def_pins[name]["shapes"]) and \
                not all(any(layer == def_layer and inside(rect, def_rect)
                            for def_layer, def_rect in def_pins[name]["shapes"])
                        for layer, rect in lef_pins[name]["shapes"]):
            failures.append(f"pin {name} {lef_pins[name]['shapes']} against the DEF's {def_pins[name]['shapes']}")
        if not lef_pins[name]["shapes"]:
            failures.append(f"pin {name} has no shape")
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"pin {name} is {lef_pins[name]['direction']}, {def_pins[name]['direction']} in the DEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is not in the DEF")
    print(f"{'edge':8} {'layer':10} {'DEF':>5} {'LEF':>5}")
    for (side, layer), (in_def, in_lef) in sorted(counts.items()):
        print(f"{side:8} {layer:10} {in_def:5} {in_lef:5}")
        if side == "inside":
            failures.append(f"{in_def + in_lef} signal pin shapes on {layer} away from the edges")
        if in_def != in_lef:
            failures.append(f"{side} {layer}: {in_lef} pin shapes against {in_def} in the DEF")

    # SUPPLY STRAPS
    straps = []
    for name, use in SUPPLIES.items():
        if name not in lef_pins:
            failures.append(f"strap pin {name} missing")
            continue
        pin = lef_pins[name]
        shapes = [rect for layer, rect in pin["shapes"] if layer == STRAP_LAYER]
        theirs = [rect for layer, rect in def_pins.get(name, {"shapes": []})["shapes"] if layer == STRAP_LAYER]
        print(f"{name:8} {STRAP_LAYER:10} {len(theirs):5} {len(shapes):5}")
        if pin["use"] != use:
            failures.append(f"strap pin {name} has USE {pin['use']}")
        if not shapes or len(shapes) != len(pin["shapes"]):
            failures.append(f"strap pin {name} has shapes off {STRAP_LAYER}")
        if len(shapes) != len(theirs):
            failures.append(f"strap pin {name}: {len(shapes)} straps against {len(theirs)} in the DEF")
        for rect in shapes:
            if not any(inside(rect, other) for other in theirs):
                failures.append(f"strap pin {name} shape {rect} lies on no strap of the DEF")
        straps.extend(shapes)

    # OBSTRUCTIONS
    die = (0.0, 0.0, width, height)
    by_layer = {}
    for layer, rect in obstructions:
        by_layer.setdefault(layer, []).append(rect)
    for layer in below:
        if not any(inside(die, rect) for rect in by_layer.get(layer, [])):
            failures.append(f"obstruction on {layer} does not cover the block")
    for layer in sorted(set(by_layer) - set(below) - {STRAP_LAYER}):
        failures.append(f"obstruction on {layer}, above the strap layer")
    top = by_layer.get(STRAP_LAYER, [])
    if not top:
        failures.append(f"no obstruction on {STRAP_LAYER}")
    for rect in top:
        if any(overlap(rect, strap) for strap in straps):
            failures.append(f"{STRAP_LAYER} obstruction {rect} covers a strap pin")
    opened = sum((r[2] - r[0] + 2 * spacing) * (r[3] - r[1] + 2 * spacing) for r in straps)
    unblocked = area(die) - sum(area(rect) for rect in top)
    print(f"{STRAP_LAYER} open area {unblocked:.1f} um2, straps with their spacing {opened:.1f} um2")
    if unblocked > opened + 1:
        failures.append(f"{STRAP_LAYER} leaves {unblocked - opened:.1f} um2 open beside the straps")
    for layer in below + [STRAP_LAYER]:
        print(f"obstruction {layer:10} {len(by_layer.get(layer, [])):5} rectangles")
    return failures


def run(check, usage):
    """Runs a check on the files named in the usage line, and exits 1 if it finds a fault."""
    name, *files = usage.split()
    if len(sys.argv) != len(files) + 1:
        sys.exit(f"usage: {usage}")
    try:
        failures = check(*sys.argv[1:])
    except (OSError, Unparsed) as error:
        print(f"FAIL cannot check: {error}")
        sys.exit(1)
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"{name.removesuffix('.py')}: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    run(check, "check_lef.py BLOCK.lef ROUTED.def TECH.lef")
