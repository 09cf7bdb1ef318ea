import re
from dataclasses import dataclass, field

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s*(?:\+\s*\w+\s+\S+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SWAPPED = {"E", "W", "FE", "FW"}
WIRE_TOKEN = re.compile(r"RECT\s*\([^)]*\)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
                        r"|\b(?:NEW|ROUTED|FIXED|COVER|NOSHIELD|VIRTUAL)\b|[+;]")


class LayoutError(Exception):
    pass


@dataclass
class Component:
    name: str
    master: str
    x: int
    y: int
    orient: str
    status: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)      # (layer, x0, y0, x1, y1), absolute

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))


@dataclass
class Layout:
    path: str
    units_per_micron: int = 0
    die: tuple = ()
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)       # net -> [(instance, pin)], ports as ("PIN", name)
    wires: dict = field(default_factory=dict)      # net -> routed length, nets with wires only
    routes: dict = field(default_factory=dict)     # net -> [(x0, y0, x1, y1)], nets asked for only

    def microns(self, value):
        return value / self.units_per_micron


def unescape(name):
    return name.replace("\\", "")


# Rectangle of a pin port, turned by the pin's orientation about its origin.
def oriented(rect, orient):
    x0, y0, x1, y1 = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# Routed length of a net's wire paths, read a line at a time. A path
# restarts at each NEW, a VIRTUAL point joins without wire, and RECT patches
# add nothing. Segments are kept where a list is given for them.
class WireLength:
    def __init__(self):
        self.restart()

    def restart(self, segments=None):
        self.point = None
        self.virtual = False
        self.length = 0
        self.segments = segments

    def read(self, text):
        for token in WIRE_TOKEN.finditer(text):
            word = token.group(0)
            if token.group(1) is None:
                if word == "VIRTUAL":
                    self.virtual = True
                elif not word.startswith("RECT"):
                    self.point = None
                continue
            previous = self.point
            x = previous[0] if token.group(1) == "*" else int(token.group(1))
            y = previous[1] if token.group(2) == "*" else int(token.group(2))
            if previous is not None and not self.virtual:
                self.length += abs(x - previous[0]) + abs(y - previous[1])
                if self.segments is not None and (x, y) != previous:
                    self.segments.append((previous[0], previous[1], x, y))
            self.point = (x, y)
            self.virtual = False


# Wire segments are kept for the nets whose name the test routes accepts.
def read_def(path, nets=False, wires=False, routes=None):
    layout = Layout(path)
    section = None
    pin_lines = []
    net = None
    collecting = False
    wire = WireLength()

    def finish_pin():
        if not pin_lines:
            return
        text = " ".join(pin_lines)
        pin_lines.clear()
        head = re.match(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)", text)
        if not head:
            raise LayoutError(f"{path}: cannot read the pin entry '{text[:80]}'")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        pin = Pin(unescape(head.group(1)), unescape(head.group(2)),
                  direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        # A pin with several ports repeats LAYER ... PLACED for each.
        for port in re.split(r"\+\s*PORT", text)[1:] or [text]:
            place = PLACEMENT.search(port)
            if not place:
                raise LayoutError(f"{path}: pin {pin.name} is not placed")
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for rect in RECT.finditer(port):
                x0, y0, x1, y1 = oriented(tuple(int(rect.group(k)) for k in range(2, 6)), orient)
                pin.shapes.append((rect.group(1), x + x0, y + y0, x + x1, y + y1))
        if not pin.shapes:
            raise LayoutError(f"{path}: pin {pin.name} has no shape")
        layout.pins[pin.name] = pin

    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    layout.units_per_micron = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise LayoutError(f"{path}: the die area is not a rectangle")
                    layout.die = tuple(numbers)
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                                  "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS") and len(words) > 1:
                    section = "skip:" + words[0]
                continue

            if words[0] == "END" and len(words) > 1 and section.endswith(words[1]):
                if section == "PINS":
                    finish_pin()
                section = None
                collecting = False
                continue

            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                place = PLACEMENT.search(line)
                if not place:
                    raise LayoutError(f"{path}: component {words[1]} is not placed")
                name = unescape(words[1])
                layout.components[name] = Component(name, words[2], int(place.group(2)),
                                                    int(place.group(3)), place.group(4), place.group(1))

            elif section == "PINS":
                if words[0] == "-":
                    finish_pin()
                pin_lines.append(line.strip())

            elif section == "NETS" and nets:
                rest = line
                if words[0] == "-":
                    net = unescape(words[1])
                    layout.nets[net] = []
                    collecting = True
                    wire.restart(layout.routes.setdefault(net, []) if routes and routes(net) else None)
                if collecting:
                    head = re.split(r"\s\+\s|;", line, maxsplit=1)
                    for instance, pin in CONNECTION.findall(head[0]):
                        layout.nets[net].append((unescape(instance), unescape(pin)))
                    rest = ""
                    if len(head) > 1:
                        collecting = False
                        rest = line[len(head[0]):]
                if (wires or wire.segments is not None) and rest and "(" in rest:
                    wire.read(rest)
                    if wires and wire.length:
                        layout.wires[net] = wire.length

    if not layout.units_per_micron or not layout.die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not layout.components or not layout.pins:
        raise LayoutError(f"{path}: no COMPONENTS or PINS section")
    if nets and not layout.nets:
        raise LayoutError(f"{path}: no NETS section")
    return layout


def read_lef_sizes(paths, units_per_micron):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (round(float(words[1]) * units_per_micron),
                                round(float(words[3].rstrip(";")) * units_per_micron))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise LayoutError(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes


def component_box(component, sizes):
    if component.master not in sizes:
        raise LayoutError(f"no LEF size for {component.master} ({component.name})")
    width, height = sizes[component.master]
    if component.orient in SWAPPED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


# Direction and port centre of every signal pin, in DEF units from the
# macro's origin.
def read_lef_pins(paths, units_per_micron):
    pins = {}
    for path in paths:
        macro = pin = None
        direction = ""
        box = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and pin is None and words[0] == "PIN" and len(words) > 1:
                    pin, direction, box = words[1], "", None
                elif macro and pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif macro and pin and words[0] in ("RECT", "POLYGON"):
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?", word)]
                    if words[0] == "RECT":
                        numbers = numbers[-4:]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if xs and ys:
                        corners = (min(xs), min(ys), max(xs), max(ys))
                        box = corners if box is None else (min(box[0], corners[0]), min(box[1], corners[1]),
                                                           max(box[2], corners[2]), max(box[3], corners[3]))
                elif macro and pin and words[:2] == ["END", pin]:
                    if box is not None:
                        pins[macro][pin] = (direction, round((box[0] + box[2]) / 2 * units_per_micron),
                                            round((box[1] + box[3]) / 2 * units_per_micron))
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not any(pins.values()):
        raise LayoutError(f"no MACRO with a PIN in {', '.join(paths)}")
    return pins


# Position of a point given in the master's frame, once the component is
# placed with its orientation.
def placed_point(component, sizes, x, y):
    width, height = sizes[component.master]
    frame = oriented((0, 0, width, height), component.orient)
    px, py, _, _ = oriented((x, y, x, y), component.orient)
    return component.x + px - frame[0], component.y + py - frame[1]
