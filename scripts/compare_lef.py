import re

from check_lef import Unparsed, read_lef, run

MACRO = "mugwort_gl"


def words(source):
    """Each statement as its words, with numbers read as numbers, comments left out."""
    lines = []
    for line in source.splitlines():
        line = line.split("#", 1)[0].replace(";", " ").split()
        if line:
            lines.append(tuple(float(word) if re.fullmatch(r"-?\d+(\.\d*)?", word) else word for word in line))
    return lines


def listed(statements):
    return "; ".join(" ".join(map(str, statement)) for statement in sorted(statements, key=str)) or "nothing"


def read_statements(path):
    """The file's and the macro's statements, and each pin's apart from its shapes."""
    source = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(MACRO)}\n(.*?)^END {re.escape(MACRO)}\n?", source, re.M | re.S)
    if not macro:
        raise Unparsed(f"{path}: no MACRO {MACRO}")
    outside = source[:macro.start()] + source[macro.end():]
    body = re.sub(r"^  OBS\n.*?^  END\n", "", macro.group(1), flags=re.M | re.S)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        pins[name] = set(words(re.sub(r"^    PORT\n.*?^    END\n", "", pin, flags=re.M | re.S)))
    header = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", body, flags=re.M | re.S)
    return words(outside), words(header), pins


def pin_failures(reference_pins, pins):
    """Missing and extra pins, and pins whose direction, use or shapes differ, with the count of moved pins."""
    failures = []
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name} is not in the reference")
    moved = 0
    for name in sorted(set(pins) & set(reference_pins)):
        for key in ("direction", "use"):
            if pins[name][key] != reference_pins[name][key]:
                failures.append(f"pin {name} {key} {pins[name][key]} against the reference's {reference_pins[name][key]}")
        if sorted(pins[name]["shapes"]) != sorted(reference_pins[name]["shapes"]):
            failures.append(f"pin {name} {sorted(pins[name]['shapes'])} against the reference's "
                            f"{sorted(reference_pins[name]['shapes'])}")
            moved += 1
    return failures, moved


def compare(reference_path, handoff_path):
    failures = []
    reference_size, reference_pins, reference_obstructions = read_lef(reference_path, MACRO)
    size, pins, obstructions = read_lef(handoff_path, MACRO)
    reference_file, reference_macro, reference_properties = read_statements(reference_path)
    file, macro, properties = read_statements(handoff_path)

    # OUTLINE AND HEADER
    if size != reference_size:
        failures.append(f"size {size[0]} x {size[1]} against the reference's {reference_size[0]} x {reference_size[1]}")
    for label, ours, theirs in (("file", file, reference_file), ("macro", macro, reference_macro)):
        if set(ours) != set(theirs):
            failures.append(f"{label} has {listed(set(ours) - set(theirs))} where the reference has {listed(set(theirs) - set(ours))}")

    # PINS
    pin_faults, moved = pin_failures(reference_pins, pins)
    failures += pin_faults
    for name in sorted(set(pins) & set(reference_pins)):
        ours, theirs = properties.get(name, set()), reference_properties.get(name, set())
        if ours != theirs:
            failures.append(f"pin {name} has {listed(ours - theirs)} where the reference has {listed(theirs - ours)}")

    # OBSTRUCTIONS
    by_layer = {}
    for layer, rect in obstructions:
        by_layer.setdefault(layer, [[], []])[0].append(rect)
    for layer, rect in reference_obstructions:
        by_layer.setdefault(layer, [[], []])[1].append(rect)
    for layer, (ours, theirs) in sorted(by_layer.items()):
        if sorted(ours) != sorted(theirs):
            failures.append(f"obstruction on {layer}: {len(set(ours) - set(theirs))} rectangles only in the hand-off, "
                            f"{len(set(theirs) - set(ours))} only in the reference")

    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    reference_shapes = sum(len(pin["shapes"]) for pin in reference_pins.values())
    print(f"{'':20} {'reference':>10} {'hand-off':>10}")
    print(f"{'size (um)':20} {reference_size[0]:>10} {size[0]:>10}")
    print(f"{'':20} {reference_size[1]:>10} {size[1]:>10}")
    print(f"{'pins':20} {len(reference_pins):10} {len(pins):10}")
    print(f"{'pin shapes':20} {reference_shapes:10} {shapes:10}")
    print(f"{'obstructions':20} {len(reference_obstructions):10} {len(obstructions):10}")
    print(f"{'pins with new shapes':20} {'':>10} {moved:10}")
    return failures


if __name__ == "__main__":
    run(compare, "compare_lef.py REFERENCE.lef HANDOFF.lef")
