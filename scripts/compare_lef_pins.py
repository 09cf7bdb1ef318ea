"""A new layout's LEF against the release it replaces: the outline and every
pin's direction, use and shapes must be equal. Pin figures that may follow
the layout (antenna areas) and the obstructions are listed, not judged."""
from check_lef import read_lef, run
from compare_lef import MACRO, listed, read_statements


def compare(reference_path, handoff_path):
    failures = []
    reference_size, reference_pins, reference_obstructions = read_lef(reference_path, MACRO)
    size, pins, obstructions = read_lef(handoff_path, MACRO)
    _, _, reference_properties = read_statements(reference_path)
    _, _, properties = read_statements(handoff_path)

    # OUTLINE AND PINS
    if size != reference_size:
        failures.append(f"size {size[0]} x {size[1]} against the reference's {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name} is not in the reference")
    changed = []
    for name in sorted(set(pins) & set(reference_pins)):
        for key in ("direction", "use"):
            if pins[name][key] != reference_pins[name][key]:
                failures.append(f"pin {name} {key} {pins[name][key]} against the reference's {reference_pins[name][key]}")
        if sorted(pins[name]["shapes"]) != sorted(reference_pins[name]["shapes"]):
            failures.append(f"pin {name} {sorted(pins[name]['shapes'])} against the reference's "
                            f"{sorted(reference_pins[name]['shapes'])}")
        ours, theirs = properties.get(name, set()), reference_properties.get(name, set())
        if ours != theirs:
            changed.append(f"{name}: {listed(ours - theirs)} (was {listed(theirs - ours)})")

    # LISTED
    print(f"pins {len(pins)} (reference {len(reference_pins)}), "
          f"obstruction rectangles {len(obstructions)} (reference {len(reference_obstructions)})")
    print(f"pins whose antenna or other figures differ: {len(changed)}")
    for line in changed:
        print(f"  {line}")
    return failures


if __name__ == "__main__":
    run(compare, "compare_lef_pins.py REFERENCE.lef HANDOFF.lef")
