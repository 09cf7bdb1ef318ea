"""A layout in a new outline against the release whose pins it keeps: every
signal pin keeps its direction, use, layer and shape size, its edge and its
place in the order along that edge. The supply straps keep their layer and
width. Positions, the outline, antenna figures and obstructions follow the
layout and are listed, not judged."""
from check_lef import read_lef, run, edge
from compare_lef import MACRO


def along(side, rect):
    x0, y0, x1, y1 = rect
    return (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2


def placed(pins, width, height):
    sides = {}
    orders = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, rect = pin["shapes"][0]
        side = edge(rect, width, height)
        sides[name] = side
        orders.setdefault(side, []).append((along(side, rect), name))
    return sides, {side: [name for _, name in sorted(items)] for side, items in orders.items()}


def sizes(pin):
    return sorted((layer, round(x1 - x0, 3), round(y1 - y0, 3)) for layer, (x0, y0, x1, y1) in pin["shapes"])


def compare(reference_path, handoff_path):
    failures = []
    reference_size, reference_pins, _ = read_lef(reference_path, MACRO)
    size, pins, _ = read_lef(handoff_path, MACRO)

    # NAMES AND KINDS
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name} is not in the reference")
    common = sorted(set(pins) & set(reference_pins))
    for name in common:
        for key in ("direction", "use"):
            if pins[name][key] != reference_pins[name][key]:
                failures.append(f"pin {name} {key} {pins[name][key]} against the reference's {reference_pins[name][key]}")

    # SIGNAL PINS: SHAPE, EDGE AND ORDER
    reference_sides, reference_orders = placed(reference_pins, *reference_size)
    sides, orders = placed(pins, *size)
    for name in common:
        if pins[name]["use"] in ("POWER", "GROUND"):
            continue
        if sizes(pins[name]) != sizes(reference_pins[name]):
            failures.append(f"pin {name} shapes {sizes(pins[name])} against the reference's {sizes(reference_pins[name])}")
        if sides.get(name) != reference_sides.get(name):
            failures.append(f"pin {name} on the {sides.get(name)} edge against the reference's {reference_sides.get(name)}")
    for side in sorted(set(orders) | set(reference_orders)):
        ours = [name for name in orders.get(side, []) if reference_sides.get(name) == side]
        theirs = [name for name in reference_orders.get(side, []) if sides.get(name) == side]
        for position, (name, reference_name) in enumerate(zip(ours, theirs)):
            if name != reference_name:
                failures.append(f"pin {name} is number {position} on the {side} edge, where the reference has {reference_name}")
                break

    # SUPPLY STRAPS
    for name in common:
        if pins[name]["use"] not in ("POWER", "GROUND"):
            continue
        ours = sorted({(layer, round(x1 - x0, 3)) for layer, (x0, y0, x1, y1) in pins[name]["shapes"]})
        theirs = sorted({(layer, round(x1 - x0, 3)) for layer, (x0, y0, x1, y1) in reference_pins[name]["shapes"]})
        if ours != theirs:
            failures.append(f"supply {name} straps {ours} against the reference's {theirs}")
        print(f"supply {name}: {len(pins[name]['shapes'])} shapes (reference {len(reference_pins[name]['shapes'])})")

    # LISTED
    print(f"outline {size[0]} x {size[1]} (reference {reference_size[0]} x {reference_size[1]})")
    for side in sorted(orders):
        print(f"{side} edge: {len(orders[side])} pins, {orders[side][0]} to {orders[side][-1]}")
    return failures


if __name__ == "__main__":
    run(compare, "compare_lef_order.py REFERENCE.lef HANDOFF.lef")
