#!/usr/bin/env python3
"""Distance from each signal pin to the cells on its net, in a placed or routed DEF.

Usage: port_reach.py --def LAYOUT.def --lef CELLS.lef [--lef ...] --limit UM --config SIGNOFF.toml [--skip PORT ...]

For every signal port with cells on its net, the Manhattan distance from
the pin's centre to the centre of the farthest such cell is printed,
worst first, and judged against the limit. Ports named with --skip (the
clock roots) are listed apart. A net without a cell, a cell without a LEF
size or a pin without a shape stops the script.
"""
import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import LayoutError, component_box, read_def, read_lef_sizes  # noqa: E402


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--skip", nargs="*", default=[])
    parser.add_argument("--config", required=True, help="sign-off configuration with the unread inputs")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
                  for name in entry.get("names", [])}
        if not unread:
            raise LayoutError(f"{args.config} lists no unread input")
        layout = read_def(args.layout, nets=True)
        sizes = read_lef_sizes(args.lef, layout.units_per_micron)
        rows = []
        for name, pin in sorted(layout.pins.items()):
            if pin.use not in ("SIGNAL", ""):
                continue
            loads = [(instance, terminal) for instance, terminal in layout.nets.get(pin.net, []) if instance != "PIN"]
            if not loads:
                if name in unread:
                    continue
                raise LayoutError(f"port {name} has no cell on its net {pin.net}")
            if not pin.shapes:
                raise LayoutError(f"port {name} has no shape")
            pin_x, pin_y = centre(pin.box())
            worst = None
            for instance, terminal in loads:
                if instance not in layout.components:
                    raise LayoutError(f"net {pin.net}: no component {instance}")
                x, y = centre(component_box(layout.components[instance], sizes))
                distance = layout.microns(abs(x - pin_x) + abs(y - pin_y))
                if worst is None or distance > worst[0]:
                    worst = (distance, instance, layout.components[instance].master)
            rows.append((worst[0], name, worst[1], worst[2]))
    except (LayoutError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"port_reach: {error}")
    rows.sort(reverse=True)
    judged = [row for row in rows if row[1] not in args.skip]
    if not judged:
        sys.exit("port_reach: no port to judge")
    over = [row for row in judged if row[0] > args.limit]
    print(f"{'port':24s} {'um':>8s}  farthest cell on the net")
    for distance, name, instance, master in judged[:10]:
        print(f"{name:24s} {distance:8.1f}  {instance} ({master}){'  FAIL' if distance > args.limit else ''}")
    for distance, name, instance, master in rows:
        if name in args.skip:
            print(f"{name:24s} {distance:8.1f}  {instance} ({master}), a clock root, not judged")
    verdict = "FAIL" if over else "PASS"
    print(f"port reach: {len(judged)} ports, farthest {judged[0][0]:.1f} um, {len(over)} over {args.limit:g} um {verdict}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
